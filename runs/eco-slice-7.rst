eco-slice-7: kept guides for cells swapped in place, and the die-edge strip
==========================================================================

Three changes after eco-slice-6. A net on a changed cell keeps the guides of the round's start
when its pins are the same and each pin still lies on one of those guides, which holds for a
threshold swap and for most resizes in place. The rounds on the extracted layout run the design
repair as well as the timing repair, for the five frozen nets of the top that the added
capacitance took past the slew limit (eco-top-1). Routing blockages keep the detailed router out
of the strip between the die edge and the frozen layout, which the parent's copy of the abstract
leaves unobstructed.

The first start, with the blockages in place before the global route, ended that route with
overflow in the edge gcells, which the blockages leave without capacity::

    M4              195671         59096           30.20%             1 /  0 /  6
    M5              220153         96388           43.78%             0 /  1 /  4
    M6              189144         21683           11.46%             1 /  0 /  6
    [ERROR GRT-0116] Global routing finished with congestion.

With the blockages added after the global route, round 1 kept 2,915 of the 13,119 nets on
changed cells on their frozen guides and routed 10,204 anew. It read -64.1 ps of setup at SS
(TNS -4,157.4 ps), against -85.0 ps in eco-slice-6, and hold -9.0 ps at FF. The router kept two
markers to the end of its 30 passes, both on net ``net2685``, whose M5 wire ended flush with the
strip at y = 0.373 um::

    violation type: Metal Spacing
        srcs: obstruction: ... net:net2685
        bbox = (30.6240, 0.3730) - (30.6480, 0.4370) on Layer M5

The blockages now stop one minimum spacing of their layer short of the frozen layout.

A trial of one more round on the round-2 database of eco-slice-6, with the new scripts, kept
86 of 132 nets on changed cells on their guides. Its repair on the extracted layout ended at
+5.0 ps; routed and extracted, the round read -21.0 ps (TNS -232.9 ps), hold +5.0 ps at FF.
Its worst path starts on the vector broadcast, whose frozen buffer tree has one net that was
routed anew in each round because a load on it changed::

    net                     frozen     eco-slice-6   trial
    u_mac_array/net2526     125.9 um   139.5 um      154.7 um
    u_mac_array/net2445     125.6 um   131.2 um      135.0 um

=====================  ============  ============  ============  ============
figure                 frozen, kit   eco-slice-6   eco-slice-7   trial, round 3
                                     round 2       round 1       on eco-slice-6
=====================  ============  ============  ============  ============
setup at SS            -17.8 ps      -81.1 ps      -64.1 ps      -21.0 ps
TNS at SS              -135.3 ps     -712.4 ps     -4,157.4 ps   -232.9 ps
hold at FF             +5.0 ps       +5.1 ps       -9.0 ps       +5.0 ps
router markers         0             0             2             0
=====================  ============  ============  ============  ============

The new routes of a round took 26 ps back from the slack that its repair had reached, so the
timing repair of the extracted rounds now aims at a 30 ps margin instead of 5 ps. The run was
stopped in its second round for that change and the inset of the blockages, and the next run
(eco-slice-8) starts again from the frozen database.
