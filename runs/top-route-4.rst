top-route-4: ports, test control and the reset chain mended at placement
========================================================================

top-signoff-3 left three misses that the repair after routing would have taken, had it not
stopped with GRT-0232 at the top: 42 slew misses on the ``test_mode`` port net and on BUFx2
drivers of the slice broadcast lanes, 9 output ports without a buffer, and the shift-mode hold
miss at the reset chain's first stage. A trial of a lighter repair after routing (slew, hold
and these three, no setup repair) on the routed database of top-route-3 changed 820 cells and
then sat in its incremental global route for 29 minutes, and was stopped. The three are now
taken at placement instead (``flow/nickeline_dcn/place_repair.tcl``):

- ``buffer_ports -outputs`` (89 BUFx4 output buffers),
- a BUFx6f port buffer ahead of the ``test_mode`` tree,
- five BUFx2 delay buffers in front of ``u_core_reset/stage[0]``, for about 110 ps at SS and
  55 ps at FF against misses of 55 ps and 45 ps,
- a second slew repair with a 40% margin, since the lanes reached 0.43 ns against 0.32 ns
  after routing (520 buffers in 273 nets, 83 cells resized).

``make gds-top`` then ran from placement with 8 threads: placement 131 s, tree 306 s, global
route 269 s, detailed route 1,833 s (no violation after the eighth pass), close 87 s.

====================  ==================  ==================
figure                top-route-3         top-route-4
====================  ==================  ==================
WNS at placement      +11.2 ps            +11.3 ps
WNS / hold, tree      +4.8 / +4.3 ps      -0.2 / +4.3 ps
WNS / hold, GR        +8.7 / +6.9 ps      -26.8 / +5.6 ps
overflow              0                   0
router violations     0                   0
WNS / hold, routed    -20.1 / +3.7 ps     -15.6 / +2.9 ps
threshold swaps       28                  47
WNS / hold, 6_final   +5.1 / +3.7 ps      +5.0 / +2.9 ps
====================  ==================  ==================

The worst path at global route ran from ``u_requantize.digit_one_q[1]`` to
``u_requantize.partial_q[68]``, with the launching flop clocked 70 ps after the capturing one
(414.7 ps against 344.5 ps at SS); the tree inserted 1,948 hold buffers.
