top-place-3: the requantizer's product add
==========================================

First complete placement of the top (flat synthesis, 41,549 cells, 45.0% of the rows)::

    stage 5_place
    wns_ps -56.2
    tns_ps -887.3
    hold_ps -9.4

The failing endpoints are almost all in ``dcn_requantize``::

    u_requantize.rounded_q[190]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  879.1  935.3  -56.2 (VIOLATED)
    u_requantize.rounded_q[185]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  884.2  939.8  -55.7 (VIOLATED)
    u_partial_sum.pass_data[124]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  882.0  926.0  -44.0 (VIOLATED)
    u_slice0/scan_en (dcn_slice)          113.6  149.7  -36.1 (VIOLATED)
    u_tap_accumulate.acc_data[99]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  878.5  889.2  -10.8 (VIOLATED)

The worst path starts at ``u_requantize.partial_q`` (the three carry-save rows of the Booth
product, registered in cycle 32) and ends at ``u_requantize.rounded_q`` (cycle 33). It is the
final 3:2 compression and the 48-bit carry-propagate add of ``prefix_add``, 29 cells deep, nearly
all SLVT already, so sizing cannot recover it. That add is long in the RTL: it needs either the
3:2 level moved into stage 1 (``LEFT`` = 2) or the add split over stages 2 and 3.

``u_slice*/scan_en`` fails because the slice's Liberty view asks for the enable 113 ps after the
clock: inside the slice the enable ran through a chain of 30 repeaters (slice-place-1). The
failing scan input ``SI`` on ``u_partial_sum.pass_data`` is a chain link between flops that are
far apart in the east column.

A second run, top-place-4, kept ``dcn_slice_sum``, ``dcn_modulate``, ``dcn_tap_accumulate``,
``dcn_partial_sum`` and ``dcn_requantize`` as modules in synthesis, as the slice does. It was
worse everywhere (312 failing endpoints in ``dcn_requantize``, WNS -540 ps on the scan enable and
-378 ps on configuration wires into ``u_partial_sum``) and was reverted.

================  ==============  ==============
figure            top-place-3     top-place-4
================  ==============  ==============
WNS (flow)        -56.2 ps        -540.0 ps
TNS               -887.3 ps       -419,236 ps
cells             41,549          42,971
utilization       45.0%           47.0%
================  ==============  ==============

Timing through the slices rests on their placed views with ideal clocks, and the partial-sum
memories on their typical view with a 10% derate, so these figures are estimates.
