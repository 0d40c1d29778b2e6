top-route-6: the west pins spread over their edge, routing clean
=================================================================

top-route-5 left one short on M6 at (4.87, 137.81) um, between a hold buffer's net into a west
port's input buffer and an OA21's net climbing north. The floorplan of that run had placed the
516 west pins in two groups at the place pins' minimum distance of two M4 tracks (0.096 um), so
that the feature stream took y 32.6 to 57.3 um and the descriptor stream y 118.3 to 143.0 um.
The short lay inside the descriptor group, where 258 port nets, their input buffers and the hold
buffers in front of the port registers met in 25 um of the edge.

The minimum distance is now six tracks (0.288 um), which spreads each group over its half of
the edge: the feature pins over y 8.2 to 82.2 um and the descriptor pins over y 93.8 to
167.8 um (``doc/integration.rst`` gives the new positions). The build folder was empty on a new
machine, so ``make gds-top`` (8 threads) ran from synthesis on the slice of slice-route-3.

The router was clean after its sixth pass, against one marker kept from the 12th to the 47th
pass in top-route-5::

    [INFO DRT-0199]   Number of violations = 10052.
    [INFO DRT-0199]   Number of violations = 1131.
    [INFO DRT-0199]   Number of violations = 576.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

==================  ==================  ==================
figure              top-route-5         top-route-6
==================  ==================  ==================
WNS at placement    +11.3 ps            +11.3 ps
WNS / hold, tree    +0.8 / +4.8 ps      +2.0 / +4.2 ps
WNS / hold, GR      +10.4 / +6.2 ps     +10.3 / +7.2 ps
router markers      1 (short on M6)     0
router passes       47, stopped         6, in 28 min
WNS / hold, routed  -10.9 / +3.4 ps     -18.8 / +3.1 ps
threshold swaps     39                  45, 2 of them for slew
WNS / hold, final   +5.1 / +3.4 ps      +5.1 / +3.1 ps
==================  ==================  ==================
