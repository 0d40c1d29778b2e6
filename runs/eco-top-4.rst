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

Sign-off
--------

The first sign-off, ``signoff run signoff/nickeline_dcn_eco.toml -j 8 --record``, failed on one
item and was stopped during DRC::

    FAIL  macros       10 of 11 items passed, 616 s
            fail lef/dcn_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...

The ECO keeps the slice's master of the frozen database, whose obstructions span x = 0.133 to
82.019 um on the six Vt layers and M1 to M6, while those of eco-slice-11's abstract span 0.181
to 81.971 um. eco-top-3 had passed this check because its database was written again by hand
from its DEF with the slice's ECO abstract. ``eco/block_views.tcl``, now the last step of
``make eco-top``, does the same as a stage: it checks that every obstruction of the ECO
abstract lies inside one of the frozen abstract, reads the top's ``6_final.def`` with the ECO
abstract and writes ``6_final_blocks.odb``, which the ECO configuration names. Given a copy of
the ECO abstract whose obstructions begin at 0.2 um as the frozen one, the check stopped the
stage.

On that database, sign-off with ``--record`` and a second run with ``--release`` (each with its
own ``--out``) read +8.5 ps of setup at SS, +3.6 ps of hold at FF, a static drop of 10.16 mV
(1.45%), no DRC violation and 429.9 mW at TT::

    SIGNOFF PASS nickeline_dcn_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS nickeline_dcn_eco: 31 passed; not applicable: antenna, rebuilt, faults

Function checks on the patched RTL and the netlists of this run passed: bench 14 of 14,
gate-level simulation 20 of 20, coverage 4 of 4, mutants 2 of 2, and the equivalence of the
patched synthesis with the routed netlist (6 of 6), which is the formal counterpart of the
simulation check of ``eco/function_patch.py``. ``make hierarchy-checks-eco`` on the sign-off
runs of eco-slice-11 and this run passed::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  verdict
    func   SS              7.3          0.0         12.5          0.0  met
    func   FF            189.0          0.0          2.7          0.0  met
    shift  SS             16.4          0.0         12.5          0.0  met
    shift  FF            206.4          0.0          2.7          0.0  met
    func   SS      16573         74.7          72.8  met   (late and early skew, ps)
    func   FF      16573         67.9          62.3  met
    nickeline_dcn    46585   11229   30031    5325     11.4  met   (cells, LVT, RVT, SLVT, SLVT %)

The scan shift passed on all 20 chains of this run's netlist with eco-slice-11's, and
``scripts/eco_changes.py`` found no banned instance left and 674 instances (1.40%) changed
beyond the replacements.

``make handoff`` then wrote the views of eco-slice-11 and this run into ``build/handoff`` in
208 s of stage time.
