top-signoff-5: the top of top-route-5
======================================

``signoff run signoff/nickeline_dcn.toml -j 6 --record`` on the databases of top-route-5, with
the views of slice-route-2, ended in SIGNOFF FAIL after 31 minutes with 26 checks passed::

    SIGNOFF FAIL nickeline_dcn (not signed off): 26 passed; failed: routing, lvs, electrical

``electrical`` failed only on its stale pending row for the slew misses of top-signoff-4, which
are gone: no pin of the top exceeds 0.32 ns at any corner. The one real miss is the short that
the router left (top-route-5)::

    fail rules/Short/M6: 1 in .../routing/violations.txt: _06927_ and net13509 at 4.872 137.808 um
    fail shorts: 1 shorts: _06927_ to net13509

Every other check passes: setup and hold in both modes at every corner, port skew, clock slew,
the static drop, DRC (0 markers beyond 159,597 stock ones), equivalence, every simulation,
coverage and mutants. The project's checks on the same outputs:

=========================  ==============================================  ========
check                      figure                                          verdict
=========================  ==============================================  ========
flat timing, func SS, FF   setup +5.1 ps, hold +12.4 ps and +2.4 ps        met
flat timing, shift SS, FF  setup +41.0 ps, hold +12.4 ps and +2.4 ps       met
hierarchy skew             52.3 ps at SS, 48.7 ps at FF (limit 100)        met
SLVT share                 slice 0.7%, top 8.1%, design 2.8%               met
=========================  ==============================================  ========

Partition utilization, channel width and the scan shift were not run on this database.

=====================  ==================  ==================
figure                 top-signoff-4       top-signoff-5
=====================  ==================  ==================
setup at SS            +5.0 ps             +5.1 ps
hold at FF             +2.9 ps             +3.4 ps
slew misses            7, 0.346 ns         0
hierarchy skew, SS     112.7 ps            52.3 ps
port skew              41.2 ps             23.3 ps
clock slew at TT       29.4 ps             57.8 ps
shorts                 0                   1
placed cells           44,708              44,775
=====================  ==================  ==================

The clock slew at TT rose to 57.8 ps against the 60 ps allowed. The 186 flops moved onto leaf
nets are the likely cause, which has not been checked.
