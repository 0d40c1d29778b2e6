eco-slice-8: the slice's ECO by make with kept guides and the 30 ps margin
==========================================================================

``make eco-slice`` ran from the frozen database with the scripts of commit ``4e4d320`` on 10
threads: kept guides for nets whose cells were swapped in place, the design repair on the
extracted layout, blockages in the strip inside the die edge added after the global route and
inset by their layer's spacing, and a 30 ps setup margin in the extracted rounds.

Round 1 replaced every banned instance and routed without a router marker in 38 minutes. It
read -62.6 ps of setup at SS (TNS -4,197.7 ps) and -8.8 ps of hold at FF. Round 2 reached an
estimated +29.9 ps with 756 resizes and 54 pin swaps, routed 200 nets anew and kept 1,089 on
their guides, and read -18.3 ps (TNS -28.3 ps), hold +6.1 ps, with 1.94% of instances changed.

Round 3 went back to -20.6 ps (TNS -64.4 ps). Its pin swaps fell on loads of the vector
broadcast, and a swap changes the names of a net's pins, so those nets lost their guides and
were routed anew, as in eco-top-2. The run was stopped in round 4 for the pin-owner check of
commit ``b3f52e9``, and is followed by eco-slice-9.

=====================  ============  ============  ============  ============
figure                 frozen, kit   round 1       round 2       round 3
=====================  ============  ============  ============  ============
setup at SS            -17.8 ps      -62.6 ps      -18.3 ps      -20.6 ps
TNS at SS              -135.3 ps     -4,197.7 ps   -28.3 ps      -64.4 ps
hold at FF             +5.0 ps       -8.8 ps       +6.1 ps       +5.1 ps
router markers         0             0             0             0
changed beyond banned  -             -             1.94%         2.13%
=====================  ============  ============  ============  ============

No round of this run was signed off. Slew and capacitance were read only from the flow's own
reports after each round.
