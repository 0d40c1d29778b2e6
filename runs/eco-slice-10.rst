eco-slice-10: the slice's ECO by make, routed clean
=====================================================

``make eco-slice`` ran on 7 threads with the scripts of commit ``766c41b``, on the frozen
database of slice-route-4. Two changes separate it from eco-slice-9. The detailed router may run
its whole schedule of 64 passes instead of stopping at 30, where eco-slice-9's round 3 had left
one M3 spacing marker. A net keeps the guides of the round's start only while they form one
piece, since the frozen top's saved guides of one net stopped the top's first round with
DRT-0218 (eco-top-3). The first start of this run, with only the first change, was stopped after
30 minutes to take up the second.

Round 1 replaced the same 4,639 banned instances with 6,609 cells as eco-slice-9. One net kept
new guides in round 1, 18 in round 2 and 6 in round 3, since theirs were in pieces. The router
ended each round with no marker, after 9, 15 and 10 passes, so the longer schedule was not
reached. Round 3 resized 88 cells and met setup and hold, and round 4 found nothing to repair::

    changes after round 3: replacing 6609 added 26 removed 0 resized 564 moved 0, beyond the replacements 590 (1.95% of 30204)
    wns_ss_ps 7.3
    hold_ff_ps 4.2
    round 4: timing and electrical limits met, nothing to repair

=====================  ============  ============  ============  ============
figure                 frozen, kit   round 1       round 2       round 3
=====================  ============  ============  ============  ============
setup at SS            -17.8 ps      -59.7 ps      -22.0 ps      +7.3 ps
TNS at SS              -135.3 ps     -4,174.8 ps   -85.7 ps      0.0 ps
hold at FF             +5.0 ps       -8.7 ps       +5.0 ps       +4.2 ps
router markers         0             0             0             0
changed beyond banned  -             0.46%         1.77%         1.95%
=====================  ============  ============  ============  ============

The stage took 9,697 s, and the GDS and the three timing views another minute. The LEF is equal
to eco-slice-9's. The Liberty views differ from eco-slice-9's by up to a few picoseconds and a
few hundredths of a femtofarad, and the top's ECO stage (eco-top-3) ran on eco-slice-9's views.

``make signoff`` with ``SIGNOFF_STEPS=signoff-eco-slice`` passed the sign-off and the change
count, and a second run with ``--record`` and a third with ``--release`` (each with its own
``--out``) passed as well::

    SIGNOFF PASS dcn_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco_changes PASS: no banned cell left and at most 8% changed at every level

Sign-off read +7.3 ps of setup at SS, +4.2 ps of hold at FF, a static drop of 2.69 mV (0.38%),
no DRC violation and 97.8 mW at TT. The layout of round 3 (M2, M3, M4 and M6) is
``runs/dcn_slice_eco_layout.png``.
