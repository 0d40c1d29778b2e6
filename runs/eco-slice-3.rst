eco-slice-3: the first repair timed from placement, and the slice's clock rerouted
===================================================================================

``make eco-slice`` (8 threads) with the first repair on placement estimates, no gate cloning,
and a sizing pass after legalization (eco-slice-2). The repair now saw the replacements: it
started at -96.3 ps, ended at +20.1 ps, and the pass after legalization left +10.4 ps with 138
instances changed beyond the replacements (0.46%). Routing was clean after the router's tenth
pass. The extracted round read -100.7 ps of setup at SS and -54.2 ps of hold at FF, and the run
was stopped during its second round.

The worst path has 100 ps more clock skew than the frozen slice, not slower logic::

     7   45.4   19.8   30.3  258.2 ^ clkbuf_4_1__f_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
               198.0   65.8  323.9 ^ clkbuf_leaf_137_core_clk_regs/A (BUFx8_ASAP7_75t_L)

The launching leaf is clocked at 388.9 ps and the capturing one at 255.3 ps. The tree's net
``clknet_4_1__leaf_core_clk_regs`` connects only clock buffers that the ECO does not touch, but
the new route drew it 195 um long against 127 um in the frozen slice (M4 53.6 um against 20.9
um, M6 95.3 um against 59.9 um), and its wire capacitance doubled from 19.8 fF to 38.8 fF.

The guides of the new global route already hold the detour (M4 75.8 um against 26.8 um), so
the router only followed them.

eco-slice-4 let the 93 clock nets between unchanged cells keep their frozen wires. The router
then stopped at the end of its first pass::

    Error: clknet_4_0__leaf_core_clk_regs 9 pin not visited #guides = 127
    [ERROR DRT-0206] checkConnectivity error.

Fix (eco-slice-5): every wire goes as before, and after the new global route those clock nets
get their frozen guides back, so that the router draws them along the frozen topology.

=====================  ============  ============
figure                 frozen, kit   round 1
=====================  ============  ============
setup at SS            -17.8 ps      -100.7 ps
TNS at SS              -135.3 ps     -7,036.2 ps
hold at FF             +5.0 ps       -54.2 ps
router markers         0             0
changed beyond banned  -             138 (0.46%)
=====================  ============  ============
