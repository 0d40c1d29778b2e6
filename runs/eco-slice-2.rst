eco-slice-2: the slice's ECO with a new route each round
=========================================================

``make eco-slice`` (8 threads) ran the slice ECO on the frozen database of slice-route-2 with
the routing of each round done as the flow does it: every signal wire destroyed, a new global
route with the flow's layer adjustment of 0.25 and macro extension, then the router. The
replacements were those of eco-slice-1 (4,639 banned instances, 985 majority cells in the fast
form). The run took 82 minutes and ended after its second round, as the script then allowed.

Routing now converged. The first round started the router at 11,336 markers and ended clean
after its ninth pass in 36 minutes, where eco-slice-1 had 5 markers left after 41 passes. The
second round also ended clean. No overflow in either global route.

Timing did not. The first repair before routing read +5.0 ps, but the round extracted at
-234.4 ps::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    0* | ... | -178.720 | -11457.9 | -8430.0 | 173 | u_mac_array/g_channel\[1\].middle_q\[67\]$_DFF_P_/D

The repair had the extracted parasitics of the frozen nets only, so the 3,652 replacing gates
and every buffer it added counted as bare pins. The second round repaired on the extracted
layout, cloned nine gates and read -83.8 ps after routing. Its worst path runs from the vector
store into the MAC array through one of those clones, whose input wire takes 210 ps::

    11   39.5   80.0   29.0  432.7 ^ u_mac_array/place2488/Y (BUFx6f_ASAP7_75t_L)
     6   16.7   78.8  210.2  642.9 ^ clone6176/Y (BUFx4_ASAP7_75t_R)

Fix: the first repair times every net from placement, without gate cloning, and new cells are
timed and resized again after legalization. Later rounds repair on the extracted layout by
resizing and pin swaps only, which creates no net, and the script allows three rounds.

=====================  ============  ============  ============
figure                 frozen, kit   round 1       round 2
=====================  ============  ============  ============
setup at SS            -17.8 ps      -234.4 ps     -83.8 ps
TNS at SS              -135.3 ps     -9,105.8 ps   -4,421.4 ps
hold at FF             +5.0 ps       -10.1 ps      -10.5 ps
router markers         0             0             0
changed beyond banned  -             104 (0.34%)   516 (1.60%)
=====================  ============  ============  ============
