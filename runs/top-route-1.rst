top-route-1: the top's clock tree and first global routes
=========================================================

The top was taken to global routing on the views of slice-route-1, in several attempts that
each stopped at the clock tree or at global routing.

Slices as macro sinks. The tree builder first took the four slice clock pins as macro sinks with
the insertion delay of their Liberty views, and balanced the two trees against each other::

    [INFO CTS-0036]  inserted 85 delay buffers
     2912.3 source latency u_slice0/core_clk ^
    -1432.2 target latency u_slice_sum.return_data[35]$_DFF_P_/CLK ^

The slice pins were clocked 2.9 ns after the root and the top's registers 1.4 ns after it, and
setup missed by 2 ns. The slice pins now leave the clock net for the build, like the memories,
and each joins the free tree net whose arrival, with the wire and a buffer beside the pin, comes
closest to the top's mean register arrival less the slice's insertion delay
(``flow/block_clock.tcl``). The earliest tap near the slices is the root net, so the slices come
out 60 to 100 ps after their target of 94 ps::

    top registers: 4675, mean arrival 377.3 ps at the slow corner
    u_slice0/core_clk arrives at 211.7 ps for a target of 93.9
    u_slice2/core_clk arrives at 161.1 ps for a target of 93.9

A second move of each pin buffer, to the tap that its measured delay called for, chose the
clock port's own net, whose driver is the SDC's BUFx2, and put the slices 220 to 370 ps late. It
was taken out.

The west column. The tree reaches the 1,787 registers of the west column 110 ps after those
of the rest of the top (mean 490 ps against about 380 ps), which puts the west port registers
130 ps into hold against the port budget. Moving every leaf buffer more than 15 ps from the mean
to an earlier tap loaded the upper tree and widened the spread to 298 to 721 ps. Two rounds
limited to two new loads a tap left it at 252 to 586 ps. Neither was kept, and the west
column's lateness stands as a miss of the tree.

Spine congestion. With the 20 um spine of the plan, the first global route (30 iterations, then
a 5-iteration run for the map) overflowed in the middle of the spine::

    M2              518543        190527           36.74%             5 /  1 / 571
    M4              485155        168138           34.66%             4 /  0 / 402
    M6              315265         93702           29.72%             4 /  0 / 463
    Total          2696374        815472           30.24%            14 /  5 / 1503

1,290 of the 1,503 overflows lie between x = 160 and 240 um and above y = 130 um, where the
AHB-Lite wires ran from the middle of the north edge to the slave at the east end. The spine is
now 30 um and the AHB-Lite pins stand above its east end. A run at 4 threads then routed
globally without overflow::

    Total          3206629        699341           21.81%             0 /  0 /  0

================  ================  ================
figure            20 um spine       30 um spine
================  ================  ================
overflow          1,503             0
die               407.2 x 165.5 um  407.2 x 175.5 um
WNS after repair  not reached       -6.6 ps (estimate)
hold              not reached       -28.3 ps
================  ================  ================

The figures of this record come from runs at 4 threads and were not carried further; top-route-2
is the run at the flow's 8 threads.
