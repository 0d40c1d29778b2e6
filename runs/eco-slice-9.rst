eco-slice-9: the slice's ECO by make with the pin-owner check
==============================================================

``make eco-slice`` ran on 7 threads, from a frozen database that make had rebuilt from
synthesis on an empty build folder (its final report read +5.5 ps at SS, as slice-signoff-4),
with the scripts of commit ``b3f52e9``. A net on swapped pins now keeps its guides when it
reaches the same cells.

Round 1 replaced 4,639 banned instances (2,957 ``SDFHx1`` flops, 1,682 majority cells, of which
985 took the fast NAND2 and OAI21 form) with 6,609 cells. Round 2 read -15.5 ps at SS, and
round 3, which routed 14 nets anew and kept 226 others on their guides, met setup and hold.
Round 4 found nothing to repair::

    changes after round 3: replacing 6609 added 28 removed 0 resized 624 moved 0, beyond the replacements 652 (2.16% of 30204)
    wns_ss_ps 11.8
    hold_ff_ps 5.9
    round 4: timing and electrical limits met, nothing to repair

=====================  ============  ============  ============  ============
figure                 frozen, kit   round 1       round 2       round 3
=====================  ============  ============  ============  ============
setup at SS            -17.8 ps      -62.6 ps      -15.5 ps      +11.8 ps
TNS at SS              -135.3 ps     -4,197.7 ps   -40.6 ps      0.0 ps
hold at FF             +5.0 ps       -8.8 ps       +6.6 ps       +5.9 ps
router markers         0             0             0             1
changed beyond banned  -             0.46%         1.94%         2.16%
=====================  ============  ============  ============  ============

``make eco-changes-slice``'s script read no banned instance left and 652 instances (2.16%)
changed beyond the replacements.

Sign-off (``signoff run signoff/dcn_slice_eco.toml --record``) passed setup (+11.8 ps at SS),
hold (+5.9 ps at FF), slew and capacitance, DRC, LVS, IR drop, equivalence and the benches, and
failed on two items. The router's one marker stands in the routing check::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M3: 1 ...: VDD and u_mac_array/_19418__ban_n1 at 15.431 17.550 um
    ERROR frozen       0 of 1 items passed
            error run: files.odb: there is no file build/dcn_slice_eco/6_final.odb

The second is a fault of the run. A ``make eco-top`` started at the same moment with another
thread count saw a changed command for the slice's ECO stage, removed its database and began the
stage again, and was stopped. The database was then written again from the round's DEF, which
the same session had written, and ``signoff run --only frozen,routing`` on it passed the frozen
check (3 of 3) and repeated the routing marker.

A trial on that database removed the marker net's wire, gave it guides by a global route of its
own, and ran the detailed router with every other wire kept, in a session outside make. The
router's first pass over the kept wires found 197 markers, and it stayed at 191 from its first to
its sixth pass, so the trial was stopped after 20 minutes and no repair was added to the ECO.
The marker stays open. The top level's ECO was not started on these views in this run.

The routed layout of round 3 (M2, M3, M4 and M6) is ``runs/dcn_slice_eco_layout.png``.
