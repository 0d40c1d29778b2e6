slice-route-1: clock tree, routing and GDS of the slice
=======================================================

The first run past placement took the slice through ``make gds-slice`` with the new stages
(clock tree, global route with repair and fill, detailed route, extraction, netlist and GDS).
Three attempts stopped before detailed routing, and each gave one change to the flow.

Memory clock pins. The memories leave ``core_clk`` for the tree build and join the nearest leaf
afterwards. The first build joined three window macros to the gated leaves of the vector store
and the weight staging, which would have clocked them only when those registers load::

    u_window/g_bank\[0\].g_half\[0\].u_sram/u_macro/wclk on clknet_3_0_0_u_weights\/stage_clk\[2\]

A leaf now qualifies only when its buffers lead back to the clock port through no clock gate.

Hold buffers on the scan chains. With a hold margin of 15 ps the tree stage inserted 4,996 hold
buffers, most of them on the links from one flop's ``QN`` to the next flop's ``SI``, which have
about 20 ps of hold slack before skew. With a margin of 6 ps it was 3,481. The chains are now
walked again after the tree, leaf net by leaf net with the latest leaf first, so that almost no
link is captured later than it is launched (``flow/scan_reorder.tcl``)::

    scan_in[0] scan_out[0] core_clk 740 ...
    [INFO RSZ-0032] Inserted 2199 hold buffers.

Of the remaining buffers, 147 end on ``SI`` pins, against 998 before.

Global route overflow. The first global route overflowed 56 times, at the pin edge of the weight
memory, where its 520 pins and the west window stack's pins share one 15.5 um channel. A 4.32 um
strip free of cells along that edge made it worse (228 overflows), since the cells moved into the
rest of the channel. Moving the weight memory east, so that the west channel is 22.4 um and the
east one, which carries only the east stack's pins, 8.64 um, removed every overflow::

    Total          1088892        372959           34.25%             0 /  0 /  0

Detailed routing ended with no violation after 28 minutes at 8 threads. The extracted timing of
``6_final`` at the slow corner missed setup by 37.6 ps (TNS -610.4 ps) and hold at the fast
corner by 5.4 ps.

==================  ===================  ==================
figure              first attempt        slice-route-1
==================  ===================  ==================
hold buffers        4,996                2,199
overflow            56                   0
router violations   not reached          0
WNS / TNS (SS)      not reached          -37.6 / -610.4 ps
hold (FF)           not reached          -5.4 ps
placed cells        not reached          28,487
==================  ===================  ==================

The worst setup paths run from the weight register ``u_weights/weights`` into the MAC array.
The launching flops are clocked 60 ps after the capturing ones, and an ``SDFHx1`` drives 15 fF
on its ``QN``. The repair at global route had reached +10 ps, and the slack was lost between that
repair and the last incremental global route of the stage. slice-signoff-1 lists the run's misses.
