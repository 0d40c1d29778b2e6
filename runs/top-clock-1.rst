top-clock-1: the top's clock trunk
==================================

The clock stage of the top was run four times on the placement of top-route-2 and the slice
views of slice-route-1, each in a scratch folder, to replace the tree builder's single tree by
a trunk (``flow/nickeline_dcn/trunk.tcl`` and ``trunk_balance.tcl``). Figures are arrivals at
register clock pins at SS, late derate included, on the placement estimate of the clock stage,
from a single-corner session per corner. They are not routed figures.

Quarter taps. A root under the clock pin drives two half trunks a quarter of the die to either
side, and each drives two taps at the middle of its quarters. The tree builder then made one
local tree under each tap, and each quarter's register branch got delay buffers until its
registers met the slices' registers (pin arrival plus the 283.4 ps of the slow view)::

    quarter 0: slice pin 254.0 ps, slice registers 537.4 ps, 2048 registers at 540.0 ps, 2 delay buffers
    quarter 3: slice pin 258.3 ps, slice registers 541.8 ps, 1143 registers at 535.6 ps, 2 delay buffers

The slice pins hung on the taps, so the whole block was clocked 540 ps after its pin. Taking
the pin buffers from the half trunks saved one level (pins at 214 to 231 ps, registers at about
510 ps).

Memories. A partial-sum memory hung on the net above its leaf had 190 ps between that net and
its pin buffer (a level-3 net spanning the quarter, 18 loads and 43 fF), and on the leaf itself
it loaded the leaf with 25 fF. Each memory pin now has its own BUFx12 beside the macro on the
nearest leaf net.

Columns. The means of the quarters agreed within 17 ps, but their spreads did not. The west
column's 939 registers trailed their quarter's tree by up to 70 ps, and the east column's by up
to 100 ps:

=====================  ==========================  ==========================
Registers              One branch a quarter        Own branches
=====================  ==========================  ==========================
West column            491.8 to 576.3 (quarter 0)  486.0 to 501.9
West port registers    487.3 to 548.1              486.0 to 510.6
East column            465.7 to 617.3 (quarter 3)  476.1 to 558.2
Requantizer            465.7 to 613.2              476.1 to 514.9
Spine, quarters 1, 2   499.8 to 516.6              501.2 to 515.0
=====================  ==========================  ==========================

The kept version has seven branches: the west column, the four quarters of the spine, and the
north and south parts of the east column, the south part holding the partial-sum memories. The
latest east-column pins (558 ps) are the memories' own buffers. At FF the same branches run
from 320.6 to 393.9 ps against a mean of 316.3 ps.

Setup at this stage misses by 32.7 ps between the requantizer's partial-sum and rounding
registers, where the capture register is clocked 50 ps before the launch register within the
east column. The clock stage inserted 3,545 hold buffers, most of them on the west ports and on
scan links between branches.
