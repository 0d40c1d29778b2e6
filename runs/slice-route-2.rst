slice-route-2: the current slice flow to the end
================================================

``make gds-slice abstract-slice`` ran every stage of the slice from synthesis with 8 threads on
a clean build folder, with the flow that has 2.7 um M5 straps, 12-sink clock leaves, buffered
scan outputs, the repair stage after routing and the threshold-swap stage after it. Stage times
were 48 s for synthesis, 57 s for the clock tree, 180 s for global routing, 1,651 s for detailed
routing, 2,126 s for the repair stage (extraction, repair and a second detailed route) and 55 s
for the swaps.

Global routing had no overflow. The first detailed route ended with no violation, and its
extraction read setup -12.1 ps at SS and hold +4.5 ps at FF::

    [INFO RSZ-0094] Found 24 endpoints with setup violations.
    [INFO RSZ-0051] Resized 26 instances: 2 up, 0 up match, 0 down, 24 VT
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    cells added, resized or moved: 31

The second route also ended clean. Its extraction read setup -0.5 ps, and the swap stage moved
two cells on the worst path to a faster threshold (``u_mac_array/_20007_`` XNOR2x2 and
``u_weights/_548_`` INVx1 to L), which left +5.5 ps at SS and +5.5 ps of hold at FF.

=====================  ===============  ===============  ===============
figure                 global route     detailed route   6_final
=====================  ===============  ===============  ===============
WNS / TNS at SS        -24.2 / -175 ps  -12.1 ps         +5.5 / 0 ps
hold at FF             +6.4 ps          +4.5 ps          +5.5 ps
overflow / violations  0                0                0
=====================  ===============  ===============  ===============

The worst path now runs from the vector store into the MAC array, where the launching flop is
clocked 49.5 ps after the capturing one (301.5 ps against 252.0 ps at SS). Setup slack at SS by
class, from ``flow/path_classes.tcl`` on ``6_final``::

    multiplier (into the MAC array)       5.5 ps  u_vector_store/vector[32] -> u_mac_array/g_channel[0].middle_q[45]
    interpolator                         39.2 ps  frac_col_line[8] -> u_interpolate/lower_q[19]
    vector store                        183.8 ps  entry_line[24] -> u_vector_store/vector[23]
    broadcast (from the ports)           34.2 ps  win_slot[0] -> win_slot_q[0]
    return (to the ports)               388.6 ps  u_mac_array/sum_data[17] -> sum_data[17]

The views for the top were written one corner a session. Their clock insertion is 251.1 ps
(maximum) at SS, 199.2 ps at TT and 168.9 ps at FF.
