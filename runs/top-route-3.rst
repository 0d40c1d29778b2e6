top-route-3: the top rebuilt with its logic mapped as written
=============================================================

The top was rebuilt from synthesis on the views of slice-route-2, with the clock trunk of
top-clock-1, its own grid and its port buffers (8 threads). Three attempts decided the flow.

Target alone. The first attempt only lowered ABC's delay target from 937 to 750 ps. The
placement read -59.3 ps and the tree -64.3 ps, the same as before, because the stock script
maps with ``&nf`` after restructuring and uses the target only to size and buffer. The worst
paths were the requantizer's rounding add, a carry chain of 26 cells::

    u_requantize.partial_q[6]/QN -> OA221 OA31 OR5 AND5 OR4 AO32 MAJ OR3 AND3 MAJ ... MAJ XNOR2 -> rounded_q[46]/D
    -59.3   slack (VIOLATED)

That attempt was stopped at global routing (top-route-3a in ``runs/runs.csv``).

Mapping as written. The RTL writes that add, like every sum of the top, as a prefix adder,
and the stock script's restructuring passes undo it. Synthesized with ``strash; &nf`` and the
sizing steps alone, the requantizer's rounding add takes 449 ps at SS before wires instead of
896 ps, and the top's worst path before wires has +149 ps instead of +9 ps, for 4% more cell
area (37,153 cells against 34,790). The slice keeps the stock script.

Repair after routing. Detailed routing ended with no violation after 34 minutes, and its
extraction read -20.1 ps of setup at SS (22 endpoints, requantizer stage 1) and +3.7 ps of
hold at FF. The repair stage changed 610 cells, but its incremental global route stopped after
1.9 hours::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The top now keeps its routing (``flow/nickeline_dcn/route_repair.tcl``), and the close stage
swapped 28 cells to a faster threshold, which left +5.5 ps. The final stage then renamed five
delay buffers of the clock balance that bore the names of their own output nets, which the
sign-off's netlist reader refused.

====================  ==================  ==================
figure                top-route-3a        top-route-3
====================  ==================  ==================
cells after synthesis 34,790              37,153
WNS at placement      -59.3 ps            +11.2 ps
WNS / hold, tree      -64.3 / +5.1 ps     +4.8 / +4.3 ps
WNS / hold, GR        not reached         +8.7 / +6.9 ps
overflow              not reached         0
router violations     not reached         0
WNS / hold, routed    not reached         -20.1 / +3.7 ps
WNS / hold, 6_final   not reached         +5.1 / +3.7 ps
====================  ==================  ==================

The tree stage inserted 1,990 hold buffers. The seven branches reached their registers at
463.8 to 486.6 ps at SS against the target of 474.7 ps, from one to five delay buffers each.
