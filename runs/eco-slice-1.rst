eco-slice-1: the slice's first ECO round on the updated kit, not finished
=========================================================================

``make eco-slice`` (6 threads) ran ``eco/eco.tcl`` on the frozen database of slice-route-2
with the kit of ``make kit-update``. The run was stopped when the session ended, in the
detailed route of its first round, so no ECO database, view or sign-off of it exists.

The frozen layout, extracted with the updated rules and timed with the updated Liberty, reads
setup -17.8 ps at SS (TNS -135.3 ps) and hold +5.0 ps at FF, against +5.5 ps and +5.5 ps on the
installed kit. The worst path is the multiplier path of slice-route-2, from the vector store
into the MAC array, now 25 ps slower in its wires.

Replacement and repair::

    banned flops: flop 2957 logic 0 gates 0
    banned logic: flop 0 logic 1682 gates 3652, 985 majority cells in the fast form
    [INFO RSZ-0051] Resized 117 instances: 18 up, 0 up match, 0 down, 99 VT
    changes after legalized, round 1: replacing 6609 added 3 removed 0 resized 101 moved 0, beyond the replacements 104 (0.34% of 30204)

Every one of the 4,639 banned instances was replaced (2,957 SDFHx1 resized to SDFHx2 and 1,682
MAJx2 decomposed into 3,652 gates), and the repair changed 104 instances beyond them, 0.34% of
30,204 against the 8% allowed. Legalization with the unchanged cells locked moved cells by 0.2
um on average and 31.9 um at most, and the incremental global route had no overflow (M3 at
64.6%).

Detailed routing did not converge. It started from 15,438 violations, twice the frozen route's
7,058, and after 41 iterations in more than four hours still had 5, where the frozen route
ended clean after its fifth. The fast form of the majority replacement puts three cells where
one stood, 985 times, most of them in the MAC array, whose unchanged cells were locked, and the
wider SDFHx2 flops land beside them. Next: the compact AO222 form for every majority cell
(one cell for one) with the slack margin left to the repair, judged at the first router pass
before it runs to the end.

=====================  ============  ===================
figure                 frozen        ECO, round 1
=====================  ============  ===================
setup at SS            +5.5 ps       -17.8 ps before repair
hold at FF             +5.5 ps       +5.0 ps before repair
banned instances       4,639         0 after replacement
changed beyond them    -             104 (0.34%)
router violations      0             5 after 41 iterations
=====================  ============  ===================
