eco-slice-5: the slice's frozen clock guides restored, broadcast wires still slow
==================================================================================

``make eco-slice`` (8 threads) with the first repair timed from placement (eco-slice-3) and the
93 clock nets between unchanged cells routed along their frozen guides. The router was clean
after its seventh pass (32 minutes), with 138 instances changed beyond the 4,639 replacements
(0.46%). The clock is back near the frozen tree: the worst path's launching leaf is clocked at
336.2 ps, where eco-slice-3 had 388.9 ps. The round still read -98.1 ps of setup at SS, TNS
-4,658.6 ps, and -10.5 ps of hold at FF.

The worst paths now lose their time in the weight broadcast into the MAC array, whose new wires
are longer and slower than the frozen ones::

     1   28.9   48.5   29.8  478.2 v u_mac_array/place2368/Y (BUFx6f_ASAP7_75t_L)
               149.9   49.0  527.2 v u_mac_array/wire5958/A (BUFx16f_ASAP7_75t_R)
    17   32.4   23.9   70.2  597.3 v u_mac_array/wire5958/Y (BUFx16f_ASAP7_75t_R)
               195.1   64.1  661.4 v u_mac_array/_21186_/A (NAND2x1_ASAP7_75t_SL)

A broadcast net of the same kind, ``u_mac_array/net2123``, took 38.5 um of M3 in eco-slice-3
against 16.5 um in the frozen route. The new global route draws the long data nets worse than
the frozen flow did, where the repair at global route routed them twice more.

The second round stopped at the start of its repair on the extracted layout::

    [ERROR EST-0104] inconsistent parasitics state

The first repair had set the parasitics source to placement, and the second read extracted
parasitics into the same session. No ECO database of this run exists.

Next: give every net whose pins did not change its frozen guides back, as the clock nets now
get, so that only the 13,119 changed nets take new routes; and read the extracted parasitics
into the later repairs without the placement estimate in the same session.

=====================  ============  ============  ============
figure                 frozen, kit   eco-slice-3   eco-slice-5
=====================  ============  ============  ============
setup at SS            -17.8 ps      -100.7 ps     -98.1 ps
TNS at SS              -135.3 ps     -7,036.2 ps   -4,658.6 ps
hold at FF             +5.0 ps       -54.2 ps      -10.5 ps
router markers         0             0             0
changed beyond banned  -             138 (0.46%)   138 (0.46%)
=====================  ============  ============  ============
