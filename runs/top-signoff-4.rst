top-signoff-4: the top with its ports, test control and reset chain mended
===========================================================================

``signoff run signoff/nickeline_dcn.toml -j 6 --record`` on the databases of top-route-4, with
the views of slice-route-2, ended in SIGNOFF FAIL after 26 minutes with 26 checks passed::

    SIGNOFF FAIL nickeline_dcn (not signed off): 26 passed; failed: slack, electrical, levels

``slack`` and ``levels`` failed only because their rows in ``signoff/pending`` no longer
matched a miss; both rows are gone. Setup and hold pass in both modes at every corner (setup
+5.0 ps at SS, hold +2.9 ps at FF), and so do port buffers, port skew (41.2 ps against 46.9 ps),
clock slew (29.4 ps at TT), the static drop (10.05 mV, 1.44%), DRC (161,214 stock markers, 0
others), LVS, equivalence, the bench, every gate-level run, coverage and mutants (30 of 30, 20
of 20 in control). The one miss left::

    slew/func/SS: 7 pins over; worst u_slice_sum.return_data[223]$_DFF_P_/SI 0.3463 ns (at most 0.32)

These are a scan link and two cloned gates in the slice-sum return registers, which the
repair after routing would have resized. The project's checks on the same outputs:

=========================  ==============================================  ========
check                      figure                                          verdict
=========================  ==============================================  ========
flat timing, func SS, FF   setup +5.0 ps, hold +13.6 ps and +2.9 ps        met
flat timing, shift SS, FF  setup +22.5 ps, hold +13.6 ps and +2.9 ps       met
hierarchy skew             112.7 ps at SS, 64.7 ps at FF (limit 100)       missed
SLVT share                 slice 0.7%, top 8.2%, design 2.8%               met
partition utilization      slice 53.8% at placement                        met
channel width              9.9 um between each pair of slices              met
scan shift, reset          20 chains (top-route-3 netlist), xprop          met
=========================  ==============================================  ========

At SS the west port registers are clocked first (387.9 ps) and the partial-sum memories last
(500.6 ps). Power at TT is 425.1 mW. Placed cells are 4 x 28,595 + 44,708 = 159,088.
