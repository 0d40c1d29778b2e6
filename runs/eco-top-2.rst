eco-top-2: trial rounds on the top's round-2 database
====================================================

Rounds 3, 4 and 5 of the top's ECO ran as trials, each in a session of its own with 5 threads,
on copies of the round-2 database of eco-top-1 (run again) and its parasitics, with the slice's
views of eco-slice-6. They were started by the ECO's command line with ``ECO_ROUND`` set, outside
make, beside the slice's ECO.

Round 3 used the scripts of commit ``4e4d320``: kept guides for nets whose pins are those of the
round's start, the design repair on the extracted layout, and a setup margin of 30 ps. Its repair
reached +30.1 ps on the extracted layout with 366 resizes and 135 pin swaps, and routed 256 nets
anew while 787 kept their guides. Extracted again, the round read -22.1 ps. Its worst paths
start on the requantizer's digit buffers, which drive 24 to 36 loads each, and the wire from
``place8003`` to its first load took 133 ps::

     24   44.9   14.6   23.2  681.2 v place8003/Y (BUFx16f_ASAP7_75t_SL)
      1    0.7   21.0  133.1  814.3 v _43666_/Y (OR3x1_ASAP7_75t_SL)
                             -22.1   slack (VIOLATED)

A pin swap on one load changes the names of a net's pins, so each such high-fanout net was routed
anew, and its new route was slower than the one the repair had timed. From commit ``b3f52e9``
a net keeps its guides when it reaches the same cells and every pin lies on a guide.

Round 4 ran with that check. The repair resized 79 cells and swapped pins on 36; the round routed
3 nets anew and kept 239 on their guides, and setup at SS read +10.2 ps with no failing endpoint.

Three buffers that drive slice inputs across some 200 um of the top stayed over the slew limit
of 0.32 ns at SS in every round (``place7691/Y`` 0.331 ns, ``place7966/Y`` 0.326 ns,
``place7953/Y`` 0.326 ns), since the design repair on the extracted layout left them as they
were. A buffer still over the limit after that repair now takes the drive of 6 in place (round 5).

=====================  ============  ============  ============  ============
figure                 frozen, kit   eco-top-1     round 3       round 4
                                     round 2
=====================  ============  ============  ============  ============
setup at SS            -18.1 ps      -27.9 ps      -22.1 ps      +10.2 ps
TNS at SS              -132.2 ps     -217.6 ps     -66.6 ps      0.0 ps
hold at FF             +2.9 ps       +6.4 ps       +7.9 ps       +6.2 ps
slew pins over 0.32    0             5             3             3
router markers         0             0             0             0
changed beyond banned  -             311 (0.65%)   543 (1.13%)   602 (1.25%)
=====================  ============  ============  ============  ============

These rounds rest on the slice's views of eco-slice-6, which are not signed off, and were not
signed off themselves. The top's ECO has not been run through make with these scripts.
