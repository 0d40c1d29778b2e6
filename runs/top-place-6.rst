top-place-6: registered AHB-Lite response and a shorter requantize add
======================================================================

Two RTL changes answered the two long paths of top-place-5. CTRL and SHAPE writes now take one
wait state, in which the slave samples ``hwdata``, so ``hresp`` and ``hreadyout`` come from
registers and the ``hwdata`` to ``hresp`` path is gone. The requantizer now finishes its
3:2 reduction in stage 1 and leaves two rows for the 48-bit add of stage 2. The slices are the
views of slice-place-5, unchanged. ``make place-top`` gave::

    stage 5_place
    wns_ps -3.6
    tns_ps -9.7
    hold_ps -9.4
    cells 40923
    utilization_pct 44.5

Five endpoints are below zero, all in the requantizer's first stage, fed by the applied
configuration::

    u_config_cdc.cfg_scale[6]  -> u_requantize.partial_q[201]      -3.6
    u_config_cdc.cfg_scale[10] -> u_requantize.partial_q[365]      -3.3
    u_config_cdc.cfg_scale[10] -> u_requantize.partial_q[315]      -1.8
    u_config_cdc.cfg_scale[1]  -> u_requantize.partial_q[9]        -1.0
    u_config_cdc.cfg_shift[1]  -> u_requantize.scaled_value[41]    -0.1

The scale is a Booth-coded multiplier operand whose register stands in the configuration
crossing. It is constant while a group runs, but no multicycle path is claimed for it, so the
fix for the next run is to place the applied scale next to the requantizer or to register the
Booth digits once per command.

================  ==============  ==============
figure            top-place-5     top-place-6
================  ==============  ==============
WNS (flow)        -31.5 ps        -3.6 ps
TNS               -170.5 ps       -9.7 ps
hclk worst path   -31.5 ps        met
cells             41,166          40,923
utilization       44.6%           44.5%
================  ==============  ==============

As before, these are estimates: clocks are ideal, the slices are placed views and the
partial-sum memories use their typical view with a 10% derate. The bench was not run on this
RTL before the placement; it was run afterwards (see the run table in the README).
