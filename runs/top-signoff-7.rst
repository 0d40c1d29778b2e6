top-signoff-7: both levels signed off from an empty build folder
================================================================

The build folder was empty on a new machine, so every result below was made again from the
committed files. ``make gds-slice abstract-slice`` (8 threads) rebuilt the slice from synthesis
(slice-route-3) with the same figures as slice-route-2: setup +5.5 ps at SS and hold +5.5 ps at
FF after close, 28,595 placed cells. ``make gds-top`` then built the top with its west pins
spread out (top-route-6), and the make targets of the sign-off steps ran one by one:

========================  ========================================================  =======
make target               result                                                    verdict
========================  ========================================================  =======
``signoff-slice`` (-j 4)  SIGNOFF PASS dcn_slice: 29 passed (slice-signoff-4)       pass
``signoff-top`` (-j 6)    SIGNOFF FAIL on three stale pending rows (top-signoff-6)  fail
``signoff-top`` (-j 6)    SIGNOFF PASS nickeline_dcn: 30 passed (top-signoff-7)     pass
``scan-sim-slice``        4 chains of 739 flops shift                               pass
``scan-sim-top``          20 chains of 405 to 1,556 flops shift                     pass
``xprop``                 no control output unknown after reset                     pass
``hierarchy-checks``      flat timing, skew, SLVT, utilization, channels            pass
========================  ========================================================  =======

top-signoff-6 failed only on the pending rows of the short of top-route-5, which is gone::

    fail pending/rules/Short/M6: nothing fails under the pending row
         nickeline_dcn:routing:rules/Short/M6: remove the row

With the rows removed, top-signoff-7 passed every check in 34 minutes::

    SIGNOFF PASS nickeline_dcn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks across the hierarchy, on the outputs of slice-signoff-4 and
top-signoff-7:

=========================  ==============================================  ========
check                      figure                                          verdict
=========================  ==============================================  ========
flat timing, func SS, FF   setup +5.1 ps, hold +10.5 ps and +0.3 ps        met
flat timing, shift SS, FF  setup +30.1 ps, hold +10.5 ps and +0.3 ps       met
hierarchy skew             71.2 ps at SS, 56.0 ps at FF (limit 100)        met
SLVT share                 slice 0.7%, top 9.3%, design 3.1%               met
partition utilization      53.8% at the slice's placement                  met
channel width              9.936 um, three channels                        met
=========================  ==============================================  ========

=====================  ==================  ==================
figure                 top-signoff-5       top-signoff-7
=====================  ==================  ==================
setup at SS            +5.1 ps             +5.1 ps
hold at FF             +3.4 ps             +3.1 ps
flat hold at FF        +2.4 ps             +0.3 ps
hierarchy skew, SS     52.3 ps             71.2 ps
port skew              23.3 ps             21.4 ps
clock slew at TT       57.8 ps             28.5 ps
shorts                 1                   0
static drop            1.44%               1.44% (10.05 mV)
power at TT            425.1 mW            425.0 mW
placed cells           44,775              44,709
=====================  ==================  ==================

The flat hold at FF of 0.3 ps is the thinnest margin of the design. The hierarchy skew rose by
19 ps at SS, with the latest sink a partial-sum memory clock pin at 463.0 ps. The steps ran as
separate make targets, not as one ``make signoff``, whose later steps (the ECO of both levels)
were not run to the end here.

Setup slack at SS by path class on the top's ``6_final`` of top-route-6, from
``flow/path_classes.tcl`` (the slice's classes are in ``runs/slice-route-2.rst`` and are
unchanged in slice-route-3)::

    requantizer                           5.1 ps  u_requantize.digit_two_q[4]$_DFF_P_/QN -> u_requantize.partial_q[358]$_DFF_P_/D
    slice sum                            76.8 ps  u_slice_sum.receive_data[97]$_DFF_P_/QN -> u_slice_sum.slice_sum_data[38]$_DFF_P_/D
    tap accumulate                       56.8 ps  u_tap_accumulate.restart$_SDFFE_PN1P_/QN -> u_tap_accumulate.acc_data[74]$_DFFE_PP_/D
    pass add                             37.8 ps  u_partial_sum.tap_sum[50]$_DFFE_PP_/QN -> u_partial_sum.pass_data[77]$_DFF_P_/D
    broadcast (to the slices)            27.5 ps  scan_en -> u_slice3/scan_en

The multiplier classes of both levels close with about 5 ps, not the 40 ps that the
specification aims at for the kit update, and it is there that both ECOs miss.
