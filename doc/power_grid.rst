Power grid
==========

The slice grid has rails on M1 and M2, straps on M5 and M6, and its power
pins on the M6 straps. The top adds a mesh on M7, M8 and M9, laid out from
the slice centre lines and fed from 16 um bumps that alternate between the
rails every 20 um up each column, so each rail has a bump every 40 um. The static
drop limit is 3% of the supply on each rail across the hierarchy, split as
2.5% for the top and 0.5% for the slice. The analysis runs at the typical
supply of 0.7 V, so the slice may drop 3.5 mV and the top 17.5 mV.

Analysis model
--------------

The sign-off analysis takes each instance as one current sink. A memory is
joined, by links of 1 milliohm, to the middle of each of its M4 supply pins,
so its whole current enters the grid at the centre line of the macro. The
top treats a slice in the same way: the 137.1 mA of each slice enter at its
centre line (x = 61.6 um for ``u_slice0``), split over its 27 M6 pins of
each rail, and the pins themselves count as top-level wires. The top grid
is sized for this model. It is pessimistic for a wide block, since the slice
draws its current all along each M6 pin, and at top-signoff-2 it put 31.4 mV
of the 50.7 mV at ``u_slice0`` on the 4.2 um of M6 between the centre line
and the nearest M7 strap. The slice's own drop (0.5%) is analysed at the slice
with every M6 pin fed, and comes on top of the top's figure.

Loads
-----

============================  ==========  ========
Load (TT, sign-off workload)  Power       Current
============================  ==========  ========
Block                         421.7 mW    602 mA
Slice                         95.9 mW     137 mA
Memories in a slice           79.2 mW     113 mA
One window memory (128x64)    8.9 mW      12.7 mA
============================  ==========  ========

The powers are those of slice-signoff-2 and top-signoff-2. A memory's power
is its Liberty clock and pin energy plus the fixed 3 mW (128x64) or 5 mW
(64x256) of the analysis settings.

Sheet and via resistances
-------------------------

The analysis uses the kit's values: M1 1.268, M2 0.832, M4 0.487, M5 0.463,
M6 0.38 and M7 to M9 0.401 ohm a square, and 17.2 ohm a cut for V1 to V3,
11.8 for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8. An 18 nm rail on M2 is
therefore 46 ohm/um, and a 1.6 um strap on M9 0.25 ohm/um.

Measured drop
-------------

The split below follows the path that feeds the worst node, taken from the
node voltages of the sign-off grid solved again (write_pg_spice on the
routed databases with the sign-off resistances and instance power, solved in
ngspice). That solution reproduces the sign-off figures exactly (slice
7.03 mV VDD and 7.34 mV VSS, top 59.8 mV VDD).

=====================  =============================  =========================  ===========================
Segment                Slice, cell at x = 70.1 um     Slice, east window         Top, partial-sum memory
                       (VDD)                          memory (VSS)               (VDD)
=====================  =============================  =========================  ===========================
M2 rail and V1         4.97 mV                        ..                         ..
M2 to M5 stack         1.30 mV                        ..                         ..
M4 pins of the memory  ..                             2.58 mV                    3.37 mV
V4, two cuts a pin     ..                             3.26 mV                    3.75 mV
M5 and V5              0.76 mV                        1.50 mV                    0.96 mV
M6 and V6              ..                             ..                         3.37 mV
M7 and V7              ..                             ..                         0.73 mV
M8 and V8              ..                             ..                         19.86 mV
M9                     ..                             ..                         27.80 mV
Total                  7.03 mV (1.00%)                7.34 mV (1.05%)            59.8 mV (8.55%)
=====================  =============================  =========================  ===========================

In the slice of slice-signoff-2 the M5 straps stood every 5.4 um, and one
strap crossed each window memory, so each pin took its share of 12.7 mA
through a single 2-cut V4 array. The worst cell sat west of the east stack,
where the strap at x = 71.2 um lies in the memory halo without vias to the
rails, so its rail was fed 4.3 um away from one side.

At the top the worst node is the partial-sum memory east of the last bump
column (x = 374.5 um). Its current crosses about 29 um of 1.6 um M8 and
18.6 um of 1.6 um M9 to reach a feed point, which is 47.5 mV of the 59.8 mV.
At the slice centres (41 to 53 mV on VDD) the largest part is the M6 pin itself:
at ``u_slice0`` 31.4 mV of the 50.7 mV fall on the 4.2 um of M6 between the
nearest M7 strap and the centre line, carrying 5.6 mA, followed by 6.7 mV in
one 6-cut V6 array and 9.5 mV in M8. The M6 part comes from the lumped
sink, not from the grid.

Slice grid
----------

====================  ===================================================
Layer                 Shapes
====================  ===================================================
M1, M2                rails, 18 nm, every row
M5                    pairs of 0.12 um straps 0.072 um apart, every 2.7 um
                      (offset 1.25 um), and one more pair inside each
                      inner halo edge of the window stacks
M6                    pairs of 0.288 um straps 0.096 um apart, every 5.4 um,
                      the power pins
V4                    2 cuts at each memory pin crossing
V5                    one array at each M5 and M6 crossing
====================  ===================================================

The memories decide the slice grid. They carry 83% of the slice's current,
the window memories on M4 pins 0.096 um wide, and the V4 array where a 0.12 um strap
crosses a pin holds only two cuts (5.9 ohm). With a strap every 2.7 um, three
straps of each rail cross every window memory, and the offset of 1.25 um puts
a pair within 0.14 um of the centre line of both stacks (x = 4.72 um and
77.36 um), where the analysis draws the memory current, so no M4 length is
left in the path. The rails end at the memory halos, and with the regular
pitch the last 1.6 to 1.9 um of a row next to a stack is fed from one side
only. The added pair stands 0.15 um to 0.2 um inside each halo edge that faces
the logic. M6 stays at 5.4 um: the V5 arrays into it cost 0.7 mV at the
memories, and a finer M6 would take signal tracks from the slice for little
gain.

Wider M5 straps over the memories would give V4 more cuts, but in a macro
grid they overlap the core straps of the other rail, since pdngen does not
cut core straps over a memory, with or without obstructions on M5.

Estimated drop of the slice
---------------------------

The figures below are flow estimates, not sign-off. They come from the pdn
stage of flow/pdn.tcl run on the placement of slice-signoff-2 (its supply
wires removed), and analyze_power_grid with that run's instance power
(95.9 mW) and the sign-off resistances, fed on all M6 pins.

================================  ===========  ===========
Grid                              VDD          VSS
================================  ===========  ===========
slice-signoff-2 (M5 every 5.4)    7.03 mV      7.34 mV
M5 every 2.7, offset 0.3          3.28 mV      3.34 mV
M5 every 2.7, offset 1.25         2.69 mV      2.88 mV
as above, with the halo pairs     2.69 mV      2.69 mV
================================  ===========  ===========

With the chosen grid the worst node on both rails is a west window memory
(V4 1.97 mV, V5 0.72 mV). The worst standard cell drops 1.58 mV on VDD and
1.72 mV on VSS. The memory drop follows from the memory positions and powers
alone, so 0.81 mV (0.12%) remains for a rebuilt layout.

Routing cost
------------

A pair of 0.12 um straps with a signal track's spacing on each side blocks
about 8 of the 1,710 M5 tracks across the slice. The regular pairs keep
their number (30 a rail), and the two added pairs take about 16 tracks
(0.9%), in the columns beside the inner edges of the window stacks. M6 is
unchanged.

Top grid
--------

====================  ===================================================
Layer                 Shapes
====================  ===================================================
M5                    the core pairs of the slice grid, and one more pair
                      over the partial-sum memories, 0.096 um either side
                      of their centre line (x = 402.48 um)
M7                    pairs of 0.544 um straps 0.096 um apart, every
                      11.502 um, with a pair 0.048 um either side of each
                      slice centre line, and one more pair over the
                      partial-sum memories
M8                    1.7 um straps every 5.4 um a rail, 1.0 um apart
M9                    1.874 um straps every 5.751 um a rail, 1.0 um apart,
                      VDD west and VSS east of each slice centre line
V6                    cut pitch 0.34 um by 0.08 um, 6 cuts a crossing
V8                    cut pitch 0.114 um
====================  ===================================================

The model draws each slice's current on its centre line, so the mesh is
laid out from those lines. The slices stand 92.016 um apart, which is 8 M7
pitches and 16 M9 pitches, so every slice sees the same pattern. Each M6 pin
carries about 5.1 mA of its rail to the centre line, and M6 costs 1.32 ohm/um
there, so the M7 pair stands across the line with no M6 length in the path.
The M8 straps follow the slice pins at 5.4 um and stand 0.31 um from the pins
of their own rail, which keeps the M7 length between V6 and V7 short. M8 may
be at most 2.0 um wide (the technology LEF), and wide M8 and M9 need 1.0 um of
spacing, so each rail covers a third of either layer. M9 is kept to the same
width as M8.

The partial-sum memories draw 12.7 mA each (5.9 mW and the fixed 3 mW) at
their centre line. The M5 pair and the M7 pair over that line take it from
the M4 pins to M7 without M4 or M6 length.

Feed points
-----------

Bumps of 16 um stand in columns over the four slice centre lines and halfway
between them (46.008 um apart, from x = 15.57 um to 337.63 um), and in a last
column against the east edge (x = 399.2 um) over the partial-sum memories. Up
each column the rails alternate every 20 um from y = 8 um, VSS first, which
puts a bump of each rail within 13 um of the middle of both memories. Each
rail has 36 bumps. ``scripts/bump_sources.py`` writes the ``[power]`` sources
from the grid, a 3 by 3 grid of feed points over each M9 strap of the rail
under a bump, 6 um apart, which makes 324 feed points a rail.

Estimated drop of the top
-------------------------

The figures below are flow estimates, not sign-off. They come from the pdn
stage of flow/pdn.tcl run on the routed layout of top-signoff-2 with its
supply wires removed, and analyze_power_grid with that run's instance power
(421.7 mW, each slice 95.9 mW) and the sign-off resistances, fed at the
sources above. The split follows the worst node's feeding path in the same
grid solved again in ngspice (write_pg_spice), and was taken on VDD only.
The new M7 straps cross signal wires of that routed layout, which the
analysis does not see, so the top must be routed again on this grid before
sign-off.

================================  ===========  ===========
Grid                              VDD          VSS
================================  ===========  ===========
top-signoff-2                     59.8 mV      51.7 mV
this grid                         10.4 mV      10.1 mV
as above, V6 cut pitch 0.08 um    6.44 mV      6.36 mV
================================  ===========  ===========

With the chosen grid the worst node on both rails is the sink of a slice
(``u_slice3`` on VDD, 10.38 mV, and the other three within 0.1 mV of it). The
partial-sum memories drop 6.46 mV on VDD. The split of the worst VDD path
against the worst path of top-signoff-2:

=====================  ==============================  ==============================
Segment                top-signoff-2, partial-sum      this grid, ``u_slice3``
                       memory (VDD)                    centre line (VDD)
=====================  ==============================  ==============================
M4 pins and V4         7.12 mV                         ..
V5                     0.96 mV                         ..
M6                     0.87 mV                         0.01 mV
V6                     2.50 mV                         7.83 mV (6 cuts, 5.7 mA)
M7 and V7              0.73 mV                         1.97 mV
M8 and V8              19.86 mV                        0.48 mV
M9                     27.80 mV                        0.10 mV
Total                  59.8 mV (8.55%)                 10.38 mV (1.48%)
=====================  ==============================  ==============================

V6 into the slice pins is the largest part. At the V6 cut pitch of 0.08 um
in both directions, which keeps the 45 nm spacing that the deck asks for,
each crossing holds 21 cuts and the drop falls to 6.44 mV. That pitch has
not been through the deck, so the grid keeps the pitch of top-signoff-2.

The margin to the limit of 17.5 mV is 7.1 mV on VDD and 7.4 mV on VSS.

Routing cost at the top
-----------------------

The top routes signals on M2 to M7. Counting every M7 track whose wire would
come within the 0.072 um spacing of a supply strap, the grid of
top-signoff-2 blocked 866 of the 6,363 M7 tracks (13.6%) and this grid blocks
778 (12.2%), since its pairs stand 0.096 um apart instead of 0.256 um and
11.502 um apart instead of 10.8 um. M8 and M9 carry no signals.
