eco-top-1: the top's first ECO on the updated kit
=================================================

The top's ECO ran for the first time, with ``ECO_ROUNDS=2`` and 8 threads, on the frozen
database of top-route-6 and the slice's ECO views of eco-slice-6. It was started by the command
line of ``make eco-top``, since the slice's ECO stage had stopped in its third round (GRT-0116)
and make would have run it again.

The first start stopped in the check of the slice's ECO abstract, which had never run before.
Tcl takes a whole expression as non-greedy once its first quantifier is ``.*?``, so the size
was read as 82.08 x 1 um; and the pin rectangles, written with two spaces in the LEF, matched
no pattern, so all 201 pins read as moved::

    Error: eco.tcl, 42 build/dcn_slice_eco/dcn_slice.lef gives dcn_slice 82.08 x 1, the database 82080 x 144180
    Error: eco.tcl, 42 201 pins of dcn_slice differ from the frozen abstract

With both patterns corrected the check passed (``size and 201 pins as in the frozen
database``), and the ECO went on. On the updated kit the frozen top read -18.1 ps of setup at SS.
It resized 5,088 banned flops and replaced 1,770 banned logic cells by 3,550 gates, 890
majority cells taking the fast form. The router was clean after its seventh pass.

=====================  ============  ============
figure                 frozen, kit   round 1
=====================  ============  ============
setup at SS            -18.1 ps      -31.5 ps
TNS at SS              -132.2 ps     -1,651.0 ps
hold at FF             +2.9 ps       +8.6 ps
router markers         0             0
changed beyond banned  -             171 (0.36%)
=====================  ============  ============

After round 1 the worst paths run through the requantizer's multiplier, from
``u_requantize.digit_one_q`` to ``u_requantize.partial_q``, launched at 438.0 ps and captured at
367.4 ps, across eight replacement and repair buffers and the fast forms of two majority cells::

    438.0 ^ u_requantize.digit_one_q[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    920.4 ^ _36380__ban_2/Y (NAND2x1_ASAP7_75t_SL)
   1302.9 ^ u_requantize.partial_q[276]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
    -31.5   slack (VIOLATED)

Round 2 crashed at the first cell swap of its repair on the extracted layout::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -31.527 |    -4977.6 |    -1651.0 |    173 | u_requantize.partial_q\[276\]$_DFF_P_/D
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The ECO scripts of this run no longer opened an incremental global route (see eco-slice-6). In
a short trial on the slice's round-2 database the same repair crashed the same way without the
incremental global route, and ran with it, ending it with congestion allowed. The ECO now does
so. The database of round 1 stands; round 2 was not run again.

Sign-off of round 1
-------------------

``signoff run signoff/nickeline_dcn_eco.toml -j 8`` on the database and GDS of round 1 (the GDS
written by ``eco/gds.sh`` as ``make eco-top`` does)::

    SIGNOFF FAIL nickeline_dcn_eco (not signed off): 26 passed; failed: macros, slack, electrical, levels, record

- ``slack``: setup -31.5 ps at SS, 142 of 10,758 endpoints, TNS -1.651 ns. Hold passes.
- ``electrical``: 5 slew pins over 0.32 ns at SS in both modes, worst ``place7691/Y`` at
  0.3293 ns, the repair buffers that the round's repair on the placement estimate sized.
- ``macros``: the slice's ECO LEF differs from the abstract held in the top's database in 12
  items, all obstructions (the threshold implant layers among them), since the slice's ECO
  changed its cells' flavours. The ECO keeps the frozen abstract in the database and checks
  only its size and pins. It must take the obstructions of the ECO view as well.
- ``levels``: the slice's ECO sign-off fails (eco-slice-6). ``record``: no row in
  ``runs/signoff.csv`` for this configuration yet.

DRC, LVS, routing, the frozen outline and pins, the drop, equivalence, every simulation,
coverage and mutants passed. The change count of ``make eco-changes`` finds no banned cell left
and 171 instances changed beyond the 8,638 replacing cells (0.36%).

Round 2 again
-------------

Round 2 ran again in a session of its own, with the incremental global route back in the ECO
(commit ``969ecc1``), on a copy of round 1's database and parasitics in a folder of its own, so
that the signed-off round 1 stayed in place. Its repair on the extracted layout resized 254
cells (187 threshold swaps) and swapped pins on 77, and the router was clean after its seventh
pass. The worst path is still in the requantizer (``u_requantize.digit_two_q[3]`` to
``u_requantize.partial_q[16]``). This round has not been signed off.

=====================  ============  ============  ============
figure                 frozen, kit   round 1       round 2
=====================  ============  ============  ============
setup at SS            -18.1 ps      -31.5 ps      -27.9 ps
TNS at SS              -132.2 ps     -1,651.0 ps   -217.6 ps
hold at FF             +2.9 ps       +8.6 ps       +6.4 ps
router markers         0             0             0
changed beyond banned  -             171 (0.36%)   311 (0.65%)
=====================  ============  ============  ============
