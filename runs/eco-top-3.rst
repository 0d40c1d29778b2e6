eco-top-3: the top's ECO stage on the slice's views of eco-slice-9
===================================================================

The top's ECO stage ran on 7 threads with the command line that ``make eco-top`` gives it, on
the frozen database of top-route-7 and on copies of the slice's views of eco-slice-9. It was
started beside the slice's ECO (eco-slice-10), outside make, so that the two levels ran at the
same time.

The first start, with the scripts of commit ``6219b87``, stopped in round 1 when the detailed
router read the guides::

    [ERROR DRT-0218] Guide is not connected to design for net _04913_

The net joins two flops that round 1 had resized from ``SDFHx1`` to ``SDFHx2``, and it kept the
guides that the frozen router had saved. Those guides are in two pieces, since the M1 guide that
holds ``u_requantize.constant_row_q[31]/SI`` and ``_48371_/A`` only abuts the M2 guide beside
it. A probe of the frozen databases found 39 nets of the top and 27 of the slice whose saved
guides are in pieces. From commit ``766c41b`` a net keeps the guides of the round's start only
while they form one piece, and takes those of the new global route otherwise (28 nets in round 1,
17 in round 2 and 13 in round 3).

The second start replaced 6,858 banned instances (5,071 ``SDFHx1`` and 17 ``DFFHQNx1`` flops,
1,770 majority cells, of which 890 took the fast NAND2 and OAI21 form) with 8,638 cells. Round 2
gave the buffer ``place7953``, which drives three slices' ``tap_entry[0]`` across the spine and
stayed over the slew limit after the design repair, the drive of 6, and read -4.7 ps at SS.
Round 3 resized 58 cells and met setup and hold, and round 4 found nothing to repair::

    changes after round 3: replacing 8638 added 79 removed 0 resized 592 moved 0, beyond the replacements 671 (1.39% of 48122)
    wns_ss_ps 4.9
    hold_ff_ps 3.4
    round 4: timing and electrical limits met, nothing to repair

=====================  ============  ============  ============  ============
figure                 frozen, kit   round 1       round 2       round 3
=====================  ============  ============  ============  ============
setup at SS            -12.6 ps      -37.1 ps      -4.7 ps       +4.9 ps
TNS at SS              -126.7 ps     -1,025.8 ps   -6.2 ps       0.0 ps
hold at FF             +2.9 ps       +3.4 ps       +3.8 ps       +3.4 ps
router markers         0             0             0             0
changed beyond banned  -             0.36%         1.32%         1.39%
=====================  ============  ============  ============  ============

The figures are the stage's own, on its extraction with the slice's views of eco-slice-9, and
round 3 left no slew or capacitance miss. The stage took 8,484 s.

A ``make signoff`` step started after the slice's run, ``signoff-eco-top``, saw the slice's
views of eco-slice-10 in the top's ECO stage and began the stage again, which removed the top's
``6_final.odb``. It was stopped after a minute, together with two sign-off runs in the same
process group, and the database was written again from the stage's ``6_final.def`` (read with the
tech, cell, memory and slice LEFs), which the same session had written before extraction. The
GDS had already been streamed from that DEF and the handoff views written from the original
database.

Sign-off then ran as ``signoff run signoff/nickeline_dcn_eco.toml -j 8 --record`` with the
``--out`` of the make step, on that database and on the slice's views and report of
eco-slice-10, and passed::

    SIGNOFF PASS nickeline_dcn_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

A second run with ``--release`` and its own ``--out`` passed as well::

    SIGNOFF PASS nickeline_dcn_eco: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off read +4.9 ps of setup at SS, +3.4 ps of hold at FF, a static drop of 10.16 mV (1.45%), no DRC
violation and 429.9 mW at TT. ``scripts/eco_changes.py`` on both levels found no banned instance
left and 671 instances (1.39%) changed beyond the replacements at the top.

The stage's database rests on eco-slice-9's views, so ``make eco-top`` from the committed files
runs the stage again on eco-slice-10's views. That run has not been made.
