top-route-5: the top's memories and stray flops on the register tree, slew margin at global route
===================================================================================================

top-signoff-4 left two misses at the top: 7 slew pins after routing, and 112.7 ps of clock
skew across the hierarchy at SS. The skew came from five sinks. One west port flop was clocked
at 387.9 ps, 24 ps ahead of every other sink, because the tree builder had hung it on a net
above the leaves (``clkbuf_3_0__f_clk_branch_west``). The two partial-sum memories were clocked
at 489.2 ps and 500.6 ps, 27 to 38 ps after the latest register, because their buffers hung on a
leaf net up to 63 um away. Without those five sinks the spread was 50.6 ps.

Changes, all in the top's files or behind a setting of the top:

- ``trunk_balance.tcl`` moves every flop on a net above the leaves to the nearest leaf net (186
  flops), and hangs each memory clock buffer from the nearest leaf net or the net above it,
  whichever the placement estimate puts nearer the target. All four chose the net above
  (529.3 ps against 568.5 ps estimated for the leaf, target 474.7 ps).
- The repair at global route takes slew with a 30% margin at the top (``route_slew_margin``).
- The close stage also swaps the drivers of slew misses to a faster threshold.

``make gds-top`` (8 threads) then ran from synthesis:

==================  ==================  ==================
figure              top-route-4         top-route-5
==================  ==================  ==================
WNS at placement    +11.3 ps            +11.3 ps
WNS / hold, tree    -0.2 / +4.3 ps      +0.8 / +4.8 ps
WNS / hold, GR      -26.8 / +5.6 ps     +10.4 / +6.2 ps
router markers      0                   1 (short on M6)
WNS / hold, routed  -15.6 / +2.9 ps     -10.9 / +3.4 ps
threshold swaps     47                  38, and 1 for slew
WNS / hold, final   +5.0 / +2.9 ps      +5.1 / +3.4 ps
==================  ==================  ==================

The router reached one marker at its 12th pass and kept it for 35 more. Its 47th pass then ran
for 40 minutes without a line of output and the run was stopped. The passes are now bounded at
30, and the route ended with the one marker, a short on M6 in the west column::

    violation type: Short
        srcs: net:_06927_ net:net13509
        bbox = (4.8370, 137.7920) - (4.9070, 137.8240) on Layer M6

``_06927_`` runs from an OA21 at (4.5, 137.7) to a quantizer flop 19 um north, and ``net13509``
from a hold buffer to the input buffer of a west port. Two attempts to route the marker's nets
again on the routed database stopped with the same error, once with the two nets and once with
the 1,160 nets of every cell within 5 um::

    [ERROR DRT-1231] Pin u_feature_in.lane_data\[41\]$_DFFE_PP_/SI does not have access point

A third attempt also took the nets of that flop when the error came. The router then ran, but
ended its 30 passes with 150 markers, from 318 at its first::

    Error: repair_route.tcl, 6 150 router markers left after routing the marker nets again

The committed flow therefore keeps the short, and top-signoff-5 judges it.
