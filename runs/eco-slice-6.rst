eco-slice-6: frozen guides for every unchanged net, one session a round
=======================================================================

Two changes after eco-slice-5. Every net whose cells and pins did not change gets back the
guides it had at the round's start, not only the clock nets (18,208 nets in round 1, 30,695 in
round 2), and only the 13,119 nets on a changed cell or pin keep the guides of the new global
route. Each round runs in a session of its own, so that the repair on extracted parasitics no
longer meets the placement estimate of round 1 (EST-0104 in eco-slice-5).

``make eco-slice`` (6 threads) ran on the slice of slice-route-3, beside the top's flow. The
router was clean in both rounds, after 9 passes in round 1 and 12 in round 2, about 35 minutes
each. Round 2 repaired 163 endpoints on the extracted layout by 325 resizes (246 of them
threshold swaps) and 31 pin swaps, and brought TNS from -4,953.7 ps to -712.4 ps. Its worst
path did not move::

    3   23.5  264.4  108.0 1126.9 ^ u_mac_array/_18942__ban_2/Y (NAND2x1_ASAP7_75t_SL)
    1    0.9   20.0   79.7 1206.5 v u_mac_array/_18945_/Y (XOR2x2_ASAP7_75t_L)
                            -81.1   slack (VIOLATED)

``_18942__ban_2`` is the last gate of the fast form of a majority cell, and drives the carry net
``u_mac_array/_10299_`` to three cells 34 um north. The frozen MAJx2 drove the same net over
44.4 um of wire. Its new global route goes east on M6 to x = 54 um and back, for 122.7 um, so
the NAND2 sees 23.5 fF. The repair of round 2 estimated +5.0 ps on the extracted layout of
round 1, and the path read -81.1 ps again once the nets of the 273 changed cells had been
routed anew. Nets on replacements in the MAC array take detours of this kind where the fast
forms add cells and nets: the ECO's global route had 31,327 nets, the flow's first 29,137.

Round 3 stopped at the end of the incremental global route that each round still ran::

    [ERROR GRT-0116] Global routing finished with congestion.

Its guides were replaced by the full global route in any case, so its end now allows
congestion. Leaving it out instead crashed the top's second round (eco-top-1).
The database of round 2 stands, with its GDS and views written by the commands of
``make eco-slice``, and the top's ECO reads those.

``signoff run signoff/dcn_slice_eco.toml -j 4`` on that database (eco-slice-6 sign-off) failed on
setup alone among the design's checks, with 48 of 6,837 endpoints missing::

    fail setup/func/SS: -0.081118 ns (at least 0), u_vector_store/vector[45]$_DFF_P_/QN to
         u_mac_array/g_channel[1].middle_q[50]$_DFF_P_/D; 48 of 6837 endpoints miss, by 0.7124 ns in all
    SIGNOFF FAIL dcn_slice_eco (not signed off): 28 passed; failed: slack, record

Hold, slew, the frozen outline and pins, routing, DRC, LVS, the drop, equivalence and the gate
simulations passed. ``record`` fails because ``runs/signoff.csv`` has no row for this
configuration yet, which a passing run with ``--record`` will write. ``make eco-changes``'s
script counts no banned cell left and 331 instances changed beyond the 6,609 replacing cells
(1.10%), against 8% allowed.

=====================  ============  ============  ============  ============
figure                 frozen, kit   eco-slice-5   eco-slice-6   eco-slice-6
                                     round 1       round 1       round 2
=====================  ============  ============  ============  ============
setup at SS            -17.8 ps      -98.1 ps      -85.0 ps      -81.1 ps
TNS at SS              -135.3 ps     -4,658.6 ps   -4,953.7 ps   -712.4 ps
hold at FF             +5.0 ps       -10.5 ps      -10.2 ps      +5.1 ps
router markers         0             0             0             0
changed beyond banned  -             0.46%         0.46%         1.10%
=====================  ============  ============  ============  ============

Not done: routing the changed nets of the MAC array without detours. Giving each changed net its
frozen guides beside the new ones, so that the router could take the old path, stopped the
router before its first pass::

    [ERROR DRT-0229] genGuides_split split_indices is empty on M2.

A global route that favours critical nets (``-critical_nets_percentage 30``) drew the rerouted
nets 0.1% shorter in all, no real change, in a probe that stopped at the global route. Both
trials ran outside the committed scripts.
