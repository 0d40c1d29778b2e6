eco-top-4: the top's ECO with the command-path RTL change
==========================================================

``make eco-top`` ran on 12 threads on the frozen database of top-route-9 and on the slice's
views of eco-slice-11. Both rest on databases rebuilt from an empty build folder on a new
machine: slice-route-6 and top-route-9 repeat the frozen figures (+5.5 ps and +5.1 ps of setup),
and eco-slice-11 repeats eco-slice-10 round for round (+7.3 ps setup, +4.2 ps hold, 1.95%
changed) and passes sign-off. Unlike eco-top-3, the stage applied the RTL change of
``eco/command_reset.patch`` (eco-function-1) in round 1, ahead of the banned-cell replacements.
``make function-patch`` on the frozen routed netlist gave the same 27 cells and 38 pin moves as
before.

Round 1 applied the patch, replaced the 6,858 banned instances with 8,638 cells and routed with
no marker. Round 2 resized 579 cells and added 2, and left -21.1 ps at SS. Round 3 resized 84 cells and
met setup and hold. Round 4 found nothing to repair::

    function patch: 27 cells added, 38 pins moved, 10 cells left without loads removed
    changes after round 3: replacing 8638 added 106 removed 10 resized 558 moved 0, beyond the replacements 674 (1.40% of 48122)
    wns_ss_ps 8.5
    hold_ff_ps 3.4
    round 4: timing and electrical limits met, nothing to repair

=====================  ============  ============  ============  ============
figure                 frozen, kit   round 1       round 2       round 3
=====================  ============  ============  ============  ============
setup at SS            -17.1 ps      -35.9 ps      -21.1 ps      +8.5 ps
TNS at SS              -131.1 ps     -1,485.1 ps   -74.9 ps      0.0 ps
hold at FF             +2.9 ps       +0.4 ps       +3.5 ps       +3.4 ps
router markers         0             0             0             0
changed beyond banned  -             0.43%         1.25%         1.40%
=====================  ============  ============  ============  ============

The figures are the stage's own, on its extraction with the slice's views of eco-slice-11. The
frozen start reads 4.5 ps worse at SS than in eco-top-3, which started on eco-slice-9's views.
Nets that kept new guides because theirs were in pieces were 28, 18 and 13 in rounds 1 to 3, and
the router's three runs took 25, 22 and 21 minutes. The stage took 5,445 s.
