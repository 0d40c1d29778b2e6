top-signoff-2: the top routed and signed off once
=================================================

top-route-2 rebuilt the top from the clock tree with the corrected chain reordering (8 threads,
views of slice-route-1). Global routing had no overflow, detailed routing ended with no
violation after 26 minutes, and ``6_final`` read WNS -12.8 ps, TNS -21.8 ps and hold -45.9 ps in
the flow's extraction. The reordering had left the port's old net under the port's name, so the
netlist gave ``scan_out[19]`` two drivers (the check ``structure:drivers``). That net was renamed
on the routed database by a one-line script before the sign-off run, and the flow now renames
it when the chain is reordered. The layout was not touched.

``signoff run signoff/nickeline_dcn.toml -j 14 --record`` ended in SIGNOFF FAIL with 24 checks
passed, among them equivalence and every gate-level run on the final netlist, DRC (no marker
outside the 17 rules that stock blocks break too), LVS, routing, power and coverage. The misses::

    slack setup/func/SS: -0.012835 ns, u_partial_sum.pass_data[114] to u_requantize.partial_q[358]; 4 endpoints
    slack hold/func/FF: -0.045912 ns, feat_data[247] to u_feature_in.beat_data[247]; 493 endpoints
    slack setup/shift/SS: -0.16776 ns, core_rst_n to u_config_cdc.cfg_bias[127]; 222 endpoints
    clocks port_skew/func/SS/core_clk: 0.085943 ns (at most 0.04685); 123 of 577 port registers
    clocks slew/func/TT: 89.726 ps (at most 60), u_requantize.rounded_q[42]/CLK; 24 pins
    electrical slew/func/SS: 71 pins over; worst u_core_reset/_11_/A1 0.5886 ns (at most 0.32)
    electrical port_buffers: 67 ports meet logic with no buffer or pad between
    ir drop/VDD: 8.5467 % (at most 2.5), 59.8 mV at u_partial_sum.g_macro[0].u_sram/u_macro (402.494, 17.52)
    ir drop/VSS: 7.3827 % (at most 2.5), 51.7 mV at u_slice2 (245.616, 71.793)
    levels dcn_slice: build/signoff/dcn_slice/report.json says FAIL

Power at the typical corner is 421.7 mW, of which 401.5 mW is the slices' (95.9 mW each, from
their own run) and the partial-sum memories'. The project's checks on the same outputs:

=========================  ==============================================  ========
check                      figure                                          verdict
=========================  ==============================================  ========
flat timing, func SS       setup -37.6 ps (TNS -2,463 ps), inside slices    missed
flat timing, func FF       hold -39.0 ps at the top's west ports           missed
flat timing, shift SS      setup -179.0 ps through the reset bypass         missed
hierarchy skew             167.3 ps at SS, 118.5 ps at FF (limit 100)       missed
SLVT share                 slice 0.4%, top 3.9%, design 1.3%                met
partition utilization      slice 53.7% at placement, 57.7% routed           met
channel width              9.9 um between each pair of slices               met
scan shift                 20 chains of 405 to 1,556 flops                  met
four-state reset           no control output unknown after reset           met
=========================  ==============================================  ========

The slice's placement figure is that of the current flow's placement, whose routing was stopped;
the routed figure is slice-route-1's. The hold and port skew misses come from the tree reaching
the west column late (top-route-1). The static drop is worst at the east edge, beyond the last
column of bumps at x = 384.5 um, and under the slices, and was not analysed further in this run.
