=========================
Nickeline-DCN integration
=========================

Nickeline-DCN reaches the chip as one hard macro, ``nickeline_dcn``, which
the chip places twice, once for each vision cluster. Both instances use the
same views. The macro holds four hardened ``dcn_slice`` partitions and 38
memory macros, runs its datapath on ``core_clk`` at 0.937 ns (1.067 GHz) and
its AHB-Lite slave on ``hclk`` at 2.5 ns, and takes feature and descriptor
streams on its west edge and sends results from its east edge. Its function,
word formats and register map are given in the Nickeline-DCN specification and
the Nickeline-DCN interface. This document gives what the chip needs to place,
supply, time and test the macro.

The views are written by ``make handoff`` from the databases after the kit
update (see `Rebuilding the views`_), which are signed off on the updated kit
(runs eco-slice-11 and eco-top-4). The top's ECO carries the RTL change in
``eco/command_reset.patch`` (run eco-function-1). Figures come from the runs
named beside them. Where a run on the frozen databases and the installed kit is named, the
ECO kept the property that it measures (outline, pins, grid, chains).

Outline and placement
=====================

The macro is 407.214 um by 175.5 um (71,466 um2), with its origin at the
south-west corner, and is placed in R0, so that the streams enter from the
west as the camera pipeline requires. Its abstract blocks M1 to M9 over the
whole outline, so the chip routes no signal and no supply across it. The four
slices stand in a row along the south edge at x = 20.544, 112.560, 204.576
and 296.592 um, each 82.08 um by 144.18 um, and the north spine (30 um) and
the west (20 um) and east (28 um) columns belong to the top level. The two
partial-sum memories stand against the east edge at the south end of the east
column.

A signal pin is 0.024 um wide and reaches 0.084 um into the outline. Pins
on the west and east edges are on M4, pins on the north edge are on M5, and
the south edge has none. Positions below run from the south-west corner, along
y on the west and east edges and along x on the north edge, and are taken from
the abstract of the test run (`Rebuilding the views`_). The kit-update ECO
must keep the outline, the pins and their order, and its sign-off checks
them.

====================================  ===  =====  =========  =====  =====  ====================
Ports                                 Dir  Width  Clock      Edge   Layer  Position (um)
====================================  ===  =====  =========  =====  =====  ====================
feat_valid, feat_data                 in   257    core_clk   west   M4     y 8.220, 8.796 to
                                                                           82.236
feat_ready                            out  1      core_clk   west   M4     y 8.508
desc_valid, desc_data                 in   257    core_clk   west   M4     y 93.756, 94.332 to
                                                                           167.772
desc_ready                            out  1      core_clk   west   M4     y 94.044
res_valid, res_data                   out  33     core_clk   east   M4     y 87.420 to 96.636
core_clk                              in   1                 north  M5     x 203.196
core_rst_n                            in   1      async      north  M5     x 203.484
scan_en, test_mode                    in   2      static     north  M5     x 219.612, 219.900
scan_in                               in   20     per chain  north  M5     x 220.188 to 225.660
scan_out                              out  20     per chain  north  M5     x 225.948 to 231.420
hclk, hresetn                         in   2                 north  M5     x 312.348, 312.636
hsel, haddr, htrans, hwrite, hsize,   in   52     hclk       north  M5     x 312.924 to 327.612
hready, hwdata
hrdata, hreadyout, hresp              out  34     hclk       north  M5     x 327.900 to 337.404
====================================  ===  =====  =========  =====  =====  ====================

Within a group the pins stand 0.288 um apart in bit order, the highest bit
nearest the group's valid pin.

Clocks
======

================  =============  ===========  ====================  ==========
Clock             Period (func)  Period       Uncertainty, setup    Entry
                                 (shift)      and hold
================  =============  ===========  ====================  ==========
``core_clk``      0.937 ns       10 ns        30 ps, 10 ps          x 203.196
``hclk``          2.5 ns         10 ns        75 ps, 10 ps          x 312.348
================  =============  ===========  ====================  ==========

The two clocks are asynchronous. A signal between them inside the macro
passes a two-flop synchronizer or crosses as held data, and the functional
constraints bound both directions to 937 ps with ``-ignore_clock_latency`` and
no hold check. The chip must not time ``core_clk`` against ``hclk`` at the
macro's ports. In ``shift`` mode both clocks run at 100 MHz.

``core_clk`` feeds the top level's tree, which is balanced against the trees
of the four slices. Across both levels the register clocks spread over
74.7 ps at SS and 67.9 ps at FF against a target of 100 ps (``make
hierarchy-checks-eco`` on the sign-off runs of eco-top-4 and eco-slice-11).

The port budgets of the SDC are counted from the clock as it arrives at the
register nearest the mean arrival of each clock (``at_mean_arrival``), not
from the clock port. The chip therefore sees the macro's insertion delay as
part of its clock path to these budgets.

=============================================  =========  =========================
Ports                                          Clock      Budget (max, min)
=============================================  =========  =========================
feat_valid, feat_data, desc_valid, desc_data   core_clk   input 400 ps, 0
feat_ready, desc_ready, res_valid, res_data    core_clk   output 450 ps, 0
AHB-Lite inputs and hresetn                    hclk       input 1.1 ns, 0
hrdata, hreadyout, hresp                       hclk       output 1.1 ns, 0
scan_in[18:0], scan_out[18:0], func mode       core_clk   400 ps in, 450 ps out
scan_in[19], scan_out[19], func mode           hclk       1.1 ns in and out
scan ports, shift mode                         per chain  4 ns in and out
core_rst_n, shift mode                         core_clk   input 400 ps, 0
=============================================  =========  =========================

In sign-off the inputs are driven by ``BUFx2_ASAP7_75t_R`` and the outputs
loaded with 4 fF. No path runs from an input to an output.

Resets
======

Both resets are active low. No flop of the macro has an asynchronous reset,
so both clocks must run while a reset is asserted. ``core_rst_n`` may be
asserted at any time and is sampled as data by a three-flop synchronizer on
``core_clk`` and by a two-flop synchronizer on ``hclk``. ``hresetn`` must be
released on an ``hclk`` edge, as the AHB-Lite fabric releases it, and is timed
as an ``hclk`` input. The functional constraints bound ``core_rst_n`` to one
``core_clk`` period from the port inside the macro and check no hold on it.
In ``shift`` mode, with ``test_mode`` at 1, ``core_rst_n`` bypasses the
synchronizers and is timed as a scan input.

================  ======================  ====================================================
Reset             Minimum                 Effect
================  ======================  ====================================================
core_rst_n alone  8 ``core_clk`` cycles   Clears the pipeline, the group state and the
                                          counters of both levels. The configuration, the
                                          command handshake and a waiting command are kept.
                                          ``feat_ready`` and ``desc_ready`` fall on a
                                          ``core_clk`` edge no later than the fourth edge
                                          after the pin falls, and results in flight may
                                          appear up to the sixth edge.
hresetn alone     2 ``hclk`` cycles       Clears the AHB-Lite data phase and response. The
                                          configuration and a waiting command are kept, and
                                          the streams keep running.
both together     both low at once for    Clears both domains and runs the joint clear, which
                  8 ``hclk`` cycles       loads the reset values of the registers and drops a
                                          waiting command. Software must wait for
                                          CLEAR_PENDING = 0 before its first command.
================  ======================  ====================================================

After the release of ``core_rst_n`` the core waits 32 ``core_clk`` cycles
before it takes a command. Two resets that overlap for less than the joint
length may be taken as joint or as separate, as may an ``hresetn`` that is low
at an ``hclk`` edge less than three ``hclk`` cycles after ``core_rst_n``
rises. No command is created or lost either way, apart from the drop by a
joint clear. At power-up both resets must be asserted together for the joint
length with both clocks running, and the configuration is undefined until the
joint clear has completed. The reasons for each length are given under Resets
in the specification.

Power
=====

The macro has one supply, VDD at 0.7 V nominal, and its ground VSS. Its supply
pins are the M9 straps of its grid, which run the full height of the outline,
and the chip feeds them from bumps placed directly above. Each slice has its
own grid on M1, M2, M5 and M6 with its pins on the M6 straps, and the top level
adds a mesh on M7, M8 and M9 that takes those pins. The Power grid chapter of
the specification derives both grids.

Feed points
-----------

The sign-off analysis of the top level feeds each rail from ideal sources on
the M9 straps under 16 um bumps, a 3 by 3 set of feed points 6 um apart under
each bump, so the drop from the bumps outwards belongs to the chip. The chip's
bump map must put a bump of each rail where the analysis put it.

==========================  ===============================================  ===============================================
Grid                        M9 straps                                        Bumps of each rail
==========================  ===============================================  ===============================================
top-route-4, the routed     1.874 um wide, every 5.751 um a rail, VDD west   columns at x = 15.57 + 46.008k (k = 0 to 7) and
database                    and VSS east of each slice centre line           x = 399.2 um, alternating every 20 um from
                                                                             y = 8 um with VSS first, 36 bumps a rail
==========================  ===============================================  ===============================================

The handoff LEF gives the straps of the database it was written from, and
the ECO keeps them.

Drop and power
--------------

The static drop limit is 3% of the supply on each rail across both levels,
split as 2.5% (17.5 mV) for the top level and 0.5% (3.5 mV) for the slice,
at the typical supply of 0.7 V. The top level takes each slice as one
current sink on its centre line, and the drop inside the slice comes on top
of the top's.

On the updated kit the top level dropped at most 10.16 mV (1.45%, eco-top-4)
and the slice 2.69 mV (0.38%, eco-slice-11), so the two levels together stay
at 1.84% of the supply. On the installed kit the figures were 10.05 mV and
2.69 mV (top-signoff-7, slice-signoff-4). The drop maps of VDD on M1 are
``runs/nickeline_dcn_ir_VDD.png`` and ``runs/dcn_slice_ir_VDD.png``.

==================================  ==========  ========  ==================
Load (TT, sign-off workload)        Power       Current   Run
==================================  ==========  ========  ==================
Macro                               429.9 mW    614 mA    eco-top-4
One slice                           97.8 mW     140 mA    eco-slice-11
Memories of one slice               79.3 mW     113 mA    slice-signoff-4
One window memory (128x64)          8.9 mW      12.7 mA   slice-signoff-2
==================================  ==========  ========  ==================

A memory's power is its Liberty clock and pin energy plus the fixed 3 mW
(128x64) or 5 mW (64x256) that the sign-off settings add.

Timing views
============

=========================================  ==============================  =======================
File (``build/handoff/LEVEL/``)            Contents                        Corner
=========================================  ==============================  =======================
``LEVEL.lef``                              abstract, pins, supply pins     ..
                                           and blockages
``LEVEL_SS.lib``                           timing model                    SS, 0.63 V, 100 C
``LEVEL_TT.lib``                           timing model                    TT, 0.70 V, 25 C
``LEVEL_FF.lib``                           timing model                    FF, 0.77 V, 0 C
``LEVEL_rc_nominal.spef``                  extracted parasitics            the kit's one RC corner
``LEVEL.v``                                netlist without fill, taps      ..
                                           and decaps
``LEVEL.gds``                              layout                          ..
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``    constraints of each mode        ..
=========================================  ==============================  =======================

LEVEL is ``nickeline_dcn`` for the macro that the chip places and
``dcn_slice`` for the partition. The chip needs the slice's views only for
flat analysis, where the top level's netlist and SPEF hold each slice as an
instance of ``dcn_slice`` and the slice's SPEF is read once for every
instance. The macro's GDS already holds the slices' layout.

The kit has one set of extraction rules, so each level has one SPEF, with
which its Liberty views at all three corners were written. Each Liberty view
is written in an OpenROAD session of its own by ``write_timing_model`` on the
extracted layout with propagated clocks and the functional constraints, whose
port drivers are left out so that the chip's drivers are timed at the
chip. The views model the paths at the ports only, so the internal misses
(`What is open`_) do not appear in them. The ``area`` of a view (36,445.7 um2
for the macro) is not the outline, which the LEF gives. Sign-off times setup
at SS, and hold at FF and at SS.

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the macro's
views must not be used to balance the chip's tree. Where the earliest or
latest clock pin is a slice's ``core_clk``, they stop at that pin and leave
out the slice's own tree, which lies inside the slice's arcs. The views of
``build/handoff`` give 102.7 to 117.6 ps at FF and 147.6 to 433.5 ps at SS.
``report_clock_latency`` in a session with the same views, SPEF and
constraints reads the following insertion delays of ``core_clk``, the slice's
internal latency included.

======  ===============================  ==================================
Corner  Earliest                         Latest
======  ===============================  ==================================
FF      221.4 ps (``u_slice3``, 97.5     304.2 ps (``u_slice1``, 123.5
        to its pin)                      to its pin)
SS      336.2 ps (``u_slice3``, 140.3    455.2 ps (a partial-sum memory's
        to its pin)                      ``rclk``)
======  ===============================  ==================================

Both SDC files source the sign-off's clock-arrival procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``. A chip flow without them
must replace each such reference by ``-clock core_clk`` or ``-clock hclk``,
which counts the budgets from the clock port instead.

Memory views
------------

The kit provides the memory macros ``fakeregfile_128x64`` and
``fakeram7_64x256`` with typical views only (0.7 V, 25 C). All corners read
those views with a derate of 10% (0.90 early, 1.10 late) in place of the
cells' 5%, so a timing figure of a path through one of the 38 macros, and a
view arc that contains such a path, is an estimate at SS and FF. The
same holds for the memories' power. The kit has no layout for these macros
either, and they are empty cells in the GDS, so the chip's layout merge must
supply them.

Scan and test
=============

The macro is fully scanned apart from 17 plain flops in its synchronizers,
which sample asynchronous inputs. In ``shift`` mode both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` is also the test enable of the clock gates,
and ``test_mode`` passes ``core_rst_n`` around the synchronizers so that the
tester controls the reset. In functional mode both are held at 0.

===============  ========  ==============================  ===================
Chains           Clock     Owner                           Scan flops
===============  ========  ==============================  ===================
4k to 4k + 3     core_clk  slice k (``u_slice0`` to        740, 739, 739, 739
                           ``u_slice3``)
16, 17, 18       core_clk  top level                       1,556, 1,555, 1,555
19               hclk      top level                       405
===============  ========  ==============================  ===================

The lengths are those of ``make scan-sim-top`` on the netlist of
top-route-4, which shifted through all 20 chains. The ECO resizes flops in
place and keeps the chains, and the same target on the ECO netlists of
eco-top-4 and eco-slice-11 (``SCAN_TOP_NETLIST`` and ``SCAN_SLICE_NETLIST``)
shifted through all 20 chains again. Every scan flop is an
SDFH cell with only a QN output, so each cell inverts the chain, and a chain
of odd length (all but chains 0, 4, 8, 12 and 16) returns its pattern
inverted. A chain does not mix clocks.

Rebuilding the views
====================

``make handoff`` writes both levels into ``build/handoff``, the slice first,
since the top level's Liberty views read the slice's views of the same
corner. For each level it extracts the layout and writes the abstract in one
OpenROAD session, writes the Liberty views in one session each, and copies
the GDS, the netlist and the SDC of each mode. Each SPEF, Liberty view and
copy is a stage of ``flow/stage.sh`` (the LEF comes with the SPEF), so it is
written again only when the content of its inputs or its command changes. The folder also gets ``README.txt``, with the sources
and the size of each view, and ``SHA256SUMS``. ``make handoff-slice`` and
``make handoff-top`` write one level.

==================================  ===========================  ==================================
Variable                            Default                      Meaning
==================================  ===========================  ==================================
``HANDOFF_SOURCE_dcn_slice``        ``build/dcn_slice_eco``      database folder of the slice
``HANDOFF_SOURCE_nickeline_dcn``    ``build/nickeline_dcn_eco``  database folder of the top level
``HANDOFF_KIT``                     ``build/kit_update``         updated kit, empty for a database
                                                                 built on the installed kit
``HANDOFF_DIR``                     ``build/handoff``            output folder
``HANDOFF_THREADS``                 4                            threads of each session
==================================  ===========================  ==================================

``make handoff`` runs no stage of the ECO itself, and stops on a missing
input. On the frozen databases of slice-route-2 and top-route-3 and the
installed kit (``HANDOFF_KIT`` empty, ``HANDOFF_DIR=build/handoff_frozen``),
it wrote both levels in 159 s with 4 threads. On the ECO databases of
eco-slice-11 and eco-top-4 with its defaults, its stages took 208 s
together, beside other runs.

What is open
============

Both levels are signed off on the installed kit and on the updated kit, and
``signoff run --release`` passes at both levels on the updated kit (eco-slice-11
and eco-top-4). No item that reaches the chip is open.
