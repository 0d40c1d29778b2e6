top-place-5: flat top with the scan enable trees
================================================

The top was synthesized flat again (top-place-4 was reverted), the slices came from
slice-place-5 with their own ``scan_en`` trees, and the top's ``scan_en`` got the same tree::

    stage 5_place
    wns_ps -31.5
    tns_ps -170.5
    hold_ps -9.2
    cells 41166
    utilization_pct 44.6

Two paths remain, both long in the RTL.

``hclk``: ``hwdata[10]`` to ``hresp`` (and ``hreadyout``), -31.5 ps. The AHB-Lite slave decides the
error response of a SHAPE write with PASSES = 0 from ``hwdata[10:8]`` in the same data-phase cycle,
so an input with a 1,100 ps budget reaches an output with a 1,100 ps budget through four gates,
in 225 ps after uncertainty::

    1100.0 1100.0 ^ input external delay
      97.2 1197.2 ^ hwdata[10] (in)
      42.3 1239.4 v _55028_/Y (NOR3x2_ASAP7_75t_SL)
      ...
      22.3 1355.9 v place12358/Y (BUFx6f_ASAP7_75t_SL)
                      -31.5   slack (VIOLATED)

``core_clk``: ``u_requantize.partial_q`` to ``u_requantize.rounded_q``, -29.4 ps, nine endpoints
below zero, the product add of requantize stage 2 (cycle 33) as in top-place-3. The configuration
wires into ``u_partial_sum`` that failed in top-place-4 pass here.

================  ==============  ==============
figure            top-place-3     top-place-5
================  ==============  ==============
WNS (flow)        -56.2 ps        -31.5 ps
TNS               -887.3 ps       -170.5 ps
worst core path   -56.2 ps        -29.4 ps
slice scan_en     -36.1 ps        met
cells             41,549          41,166
utilization       45.0%           44.6%
SLVT              6.2%            8.7%
================  ==============  ==============

The top is within 5% of the period (-47 ps). Timing into and out of the slices rests on their
placed views at the slow corner with ideal clocks, and the partial-sum memories on their typical
view with a 10% derate, so these figures are estimates. Stage times: synthesis 68 s, floorplan
8 s, scan 7 s, power grid 32 s, global placement 171 s, placement 297 s.
