Kit update reference
--------------------

The kit update is derived from the installed platform at build time by
``scripts/kit_update.py`` (``make kit-update``), which writes the updated kit
to ``build/kit_update``. It finds the banned cells by querying the Liberty
and LEF views rather than from a list, marks them ``dont_use`` in copies of
every Liberty file and scales the wire capacitance in the flow's RC settings
and in the extraction rules. The banned cells stay timed in the copies, so
the frozen netlists can still be read and analysed.

The query reads the cell Liberty of the R, L and SL flavours (73 files at
the three corners, including the multi-bit flop views) and the cell LEFs. A
combinational cell is banned when its output functions are those of a full
adder (a majority and a three-input parity output, either polarity), a half
adder (AND and XOR of two inputs, either polarity) or a majority of three
inputs (either polarity). A flop is any cell with an ``ff`` or ``ff_bank``
group that is not an integrated clock gate. Flops form a family when their
inputs, clock, next state, clear, preset and outputs are the same functions.
The drive of a family member is the slope of its clock-to-output delay
against load at the middle input slew, and the member with the largest
slope, the weakest, is banned. Every ban must agree over the three corners,
and the script stops if two drives of a family lie within 3% of each other,
if a banned cell has no LEF macro, or if a flop's successor has other pins.

Banned cells
~~~~~~~~~~~~

The list below is the one found by ``python3 scripts/kit_update.py`` on the
installed platform (its ``summary.txt`` and ``banned.tsv``). Each cell is
banned at R, L and SL, so 45 cells are banned in all.

==================  ===================  ===========================  =====================
Kind                Family               Banned cell (each flavour)   Successor in the ECO
==================  ===================  ===========================  =====================
Full adder          FA                   FAx1                         gates
Half adder          HA                   HAxp5                        gates
Majority            MAJ                  MAJx2, MAJx3                 gates
Majority, inverted  MAJI                 MAJIxp5                      gates
Flop                DFFHQN               DFFHQNx1                     DFFHQNx2
Flop                DFFLQN               DFFLQNx1                     DFFLQNx2
Flop                SDFH                 SDFHx1                       SDFHx2
Flop                SDFL                 SDFLx1                       SDFLx2
Flop, multi-bit     DFFHQNV2X            DFFHQNV2Xx1                  DFFHQNV2Xx2
Flop, multi-bit     DFFHQNH2V2X          DFFHQNH2V2Xx1                DFFHQNH2V2Xx2
Flop, multi-bit     DFFHQNV4X            DFFHQNV4Xx1                  DFFHQNV4Xx2
Flop, single drive  DFFASRHQN            DFFASRHQNx1                  none
Flop, single drive  DFFHQ                DFFHQx4                      none
Flop, single drive  DFFLQ                DFFLQx4                      none
==================  ===================  ===========================  =====================

A family that has a single drive loses that drive, since it is also the
family's smallest, and so the family leaves the kit. An instance of such a cell has no drive
of its own function to move to, so the ECO stops with an error when it meets
one. Neither level uses them, because the flow already keeps DFFHQx4,
DFFLQx4 and DFFASRHQNx1 out of synthesis and repair.

The frozen databases hold the following banned instances, as counted from
each level's ``6_final.def`` by ``scripts/eco_changes.py`` with the frozen
layout given as its own result (slice-route-2 and top-route-3):

======================  =========  =============
Cell                    dcn_slice  nickeline_dcn
======================  =========  =============
SDFHx1_ASAP7_75t_L      2,957      5,071
DFFHQNx1_ASAP7_75t_L    0          17
MAJx2_ASAP7_75t_R       1,418      1,494
MAJx2_ASAP7_75t_L       258        3
MAJx2_ASAP7_75t_SL      6          273
Total                   4,639      6,858
Instances, no fill      30,204     47,802
======================  =========  =============

Every flop of both levels is an SDFHx1 or a DFFHQNx1, so the update resizes
every register. Synthesis maps no full or half adder, because the flow runs
without the kit's adder map, but ABC maps the carries of the multiplier
trees to MAJx2.

Wire capacitance
~~~~~~~~~~~~~~~~

The update raises the capacitance of every wire by 10% on M1 to M4 and by 6%
on M5 to M7. The script applies it in two places.

- ``build/kit_update/setRC.tcl`` repeats the platform's ``set_layer_rc`` for
  each layer with the capacitance scaled. The averaged ``set_wire_rc`` figures
  for signal and clock wires take the larger factor, 1.10. Resistance and via
  resistance are unchanged.
- ``build/kit_update/rcx_patterns.rules`` scales the coupling and fringe
  columns of every OVER, UNDER, DIAGUNDER and OVER-UNDER table of Metal 1 to
  7, which is 2,005 of the 2,938 table rows. The resistance tables and M8 and
  M9 are unchanged.

Extracted with the scaled rules, the frozen slice's nets carry between 6%
and 12% more wire capacitance than with the kit's rules, 10% at the median
and 8.9% in total (nets over 0.5 fF, probe extraction of the frozen slice
with both rule files).

ECO stage
~~~~~~~~~

The ECO is ``eco/eco.tcl``, run once for each level by ``make eco-slice`` and
``make eco-top``. It reads ``build/LEVEL/6_final.odb`` with the updated
Liberty at the slow and fast corners and the updated RC, and writes
``build/LEVEL_eco``. The top reads the slice through the views written from
the slice's ECO database, one corner a session, into ``build/dcn_slice_eco``,
and the ECO stops if their size or pins differ from the abstract in the
top's frozen database. The steps are:

1. Extract the frozen layout with the updated rules and record setup at SS
   and hold at FF (``eco_start.figures``).
2. Remove the fill and start the incremental global route.
3. At the top, add the gates of the RTL change and move their pins (see `RTL
   change at the top`_), ahead of the replacements so that these also take
   any banned cell that the change brings.
4. Resize every banned flop to its family's successor, which has the same
   pins, with ``swapMaster``.
5. Replace every banned logic cell by allowed gates of the same function and
   flavour, on the same nets (table below). A majority cell whose output has
   less than 100 ps of setup slack after the flop resizing takes the fast
   form, the others the compact one.
6. Time every net from placement, then repair slew and capacitance, setup
   with a margin of 20 ps and no gate cloning, and hold with a margin of
   3 ps, at both corners. Nets that the replacements create carry no
   extracted parasitics, and a repair on the extracted ones alone took them
   for bare pins (run eco-slice-2).
7. Lock every cell that is unchanged since the start, legalize, repair setup
   once more by resizing alone with the cells in their rows, legalize again,
   and unlock.
8. Remove every signal wire, finish the incremental global route (congestion
   is allowed there, since its guides are replaced), place the fill, and
   route again as the flow does, with a new global route and up to the
   router's full schedule of 64 passes (round 3 of eco-slice-9 stopped at
   30 with one marker). Only the nets with a changed cell or pin keep the
   new guides. Every other net gets back the guides it had at the round's
   start, unless those guides are in pieces (run eco-top-3, DRT-0218), since the new global route drew one net of the slice's tree 50%
   longer (run eco-slice-3) and the weight broadcast up to twice as long
   (run eco-slice-5). Detailed routing cannot continue a routed database:
   with the unchanged wires kept it reported 157,060 markers at 30% of its
   first pass in the slice, and with the clock wires alone kept it stopped
   with DRT-0206.
9. Write ``6_final.odb``, ``.def`` and ``.v``, then extract with the updated
   rules into ``6_final.spef``.
10. If setup, hold, slew or capacitance still fails, a new session reads that
   database and its parasitics, repairs slew and capacitance, gives a
   buffer still over the slew limit the drive of 6, repairs setup by resizing
   and pin swaps alone with a margin of 30 ps, and repeats steps 7 to 9.
   There are at most four rounds (``ECO_ROUNDS``), each in a session of its
   own with a log of its own (``eco_roundN.log``), because a repair on
   extracted parasitics in the session that had estimated them from
   placement stopped with EST-0104 (run eco-slice-5).

``eco/gds.sh`` streams the GDS as ``flow/gds.sh`` does.

The top's ECO keeps the slice's master of the frozen database, whose
obstructions come from the frozen abstract, while the obstructions of the
slice's ECO abstract end 48 nm further in at each side (eco-slice-11). The last
step of ``make eco-top``, ``eco/block_views.tcl``, therefore reads the top's
``6_final.def`` back with the slice's ECO abstract into
``6_final_blocks.odb``, which sign-off reads. It first checks that every
obstruction of the ECO abstract lies inside one of the frozen abstract, since
only then does the top's routing stand unchanged.

RTL change at the top
~~~~~~~~~~~~~~~~~~~~~

The top carries one RTL change, ``eco/command_reset.patch`` (run
eco-function-1). ``make function-rtl`` applies it to a copy of ``rtl/`` in
``build/nickeline_dcn_function/rtl``, and ``make function-synth`` synthesizes
that copy with the flow's synthesis script into
``build/nickeline_dcn_function/1_synth.v``. No tool computes the gates that
take a laid-out netlist to a new synthesis, so ``eco/function_patch.py``
(``make function-patch``) finds them:

#. Both netlists are simulated on 65,536 random patterns of their inputs,
   register states and macro outputs, matched by name, with ``scan_en`` and
   ``test_mode`` at 0. The scan outputs are not compared, since the layout's
   chains drive them and the synthesis ties them low. Each block of 4,096 patterns leans each input towards
   0 or 1, so that wide conditions such as a take during the core reset
   occur.
#. From the D pin of each register whose next state differs, the two
   netlists are followed back together, through buffers, while the driving
   cells have the same function. Where the functions part, the synthesis's
   cone is copied down to nets whose values some net of the layout already
   carries, and the layout's pin moves to the copy. A buffer tree whose loads
   mostly move is moved whole at its root.
#. The patched layout netlist is simulated again on two new sets of patterns
   and must agree with the synthesis at every register and output, else the
   step fails. Left out a group of 12 moves, it reported 360 registers that
   differ.

``eco/function.tcl`` adds the cells at the centre of the cells they connect,
moves the pins and removes the cells that then drive nothing. Sign-off of the
ECO database reads the patched RTL (``designs/nickeline_dcn_eco.json``) and
proves the layout equal to the patched synthesis.

================================  =============================================
Banned function                   Replacement
================================  =============================================
Majority, compact                 AO222x2 (A·B + B·C + A·C)
Majority, fast                    NAND2x1(NAND2xp5(A, B), OAI21xp5(A, B, C))
Majority, inverted                AOI222xp33
Full adder carry (CON)            AOI222xp33
Full adder sum (SN)               XNOR2xp5(XOR2xp5(A, B), CI)
Half adder carry (CON)            NAND2xp5
Half adder sum (SN)               XNOR2xp5
================================  =============================================

A replacement keeps the banned cell's name on its first gate, and further
gates and new nets take the name with ``_ban_`` and a number. At the slow
corner the AO222x2 is about 20 ps slower than MAJx2 on a falling output,
while the fast form is about as fast as the cell it replaces but takes three
cells. ``make eco-replace-test`` replaces every banned function in a small
netlist (``eco/test/replace_cells.v``) and proves the result equal to it in
Yosys.

Limits and checks
~~~~~~~~~~~~~~~~~

==========================  ================================================  ============================
Limit                       Check                                             Command
==========================  ================================================  ============================
No banned instance          ``eco_changes``, each level                       ``make eco-changes``
At most 8% changed          ``eco_changes``: added, removed, resized and      ``make eco-changes``
                            moved instances beyond the replacements, over
                            the start's instances without fill
Macros and slices unmoved   ``eco_changes``                                   ``make eco-changes``
Outline and pins            signoff ``frozen`` (pins, pin order, outline)     ``make signoff-eco-slice``
Every sign-off bar          signoff, on the updated Liberty and rules         ``make signoff-eco-slice``,
                                                                              ``make signoff-eco-top``
==========================  ================================================  ============================

A replacing instance is one that has a banned start instance's name, or that
name followed by ``_ban_`` and a number. Taps count as instances, and a tap
that moves counts as changed. The sign-off configurations
``signoff/dcn_slice_eco.toml`` and ``signoff/nickeline_dcn_eco.toml`` include
the same locked limits as the frozen ones, give the updated Liberty and
extraction rules in their ``[[corner]]`` entries and compare with the frozen
``6_final.odb`` in ``[frozen]``.
