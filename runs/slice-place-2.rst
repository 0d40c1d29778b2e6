slice-place-2: SLVT near its ceiling
====================================

With ``scan_en`` on its own budget the slice met timing (WNS +5.4 ps, TNS 0), but a second
synthesis of the revised interpolator and MAC array mapped 36.9% of the cells to SLVT, and the
placed slice still held 31.2%::

    slvt 7881 of 25268 = 31.19

The limit is 32% of the cells, and hold repair and the clock tree add cells later. ABC picks the
fastest flavour wherever it can, whatever the slack. Synthesis now maps to LVT and RVT only, and
SLVT is left to ``repair_timing``, which swaps flavour only on the paths that need it.

================  ==============  ==============
figure            slice-place-2   slice-place-3
================  ==============  ==============
WNS (flow)        +5.4 ps         +7.0 ps
worst reg to reg  +77.4 ps        +17.4 ps
SLVT              31.2%           0.06%
cells             25,268          25,521
================  ==============  ==============

Without SLVT the MAC array's first carry-save stage lost 60 ps and ``repair_timing`` stopped at
zero slack, which led to slice-place-4.
