top-signoff-1: the first routed top, and a scan chain that changed its logic
============================================================================

The first top routed to GDS (8 threads, the 30 um spine, the views of slice-route-1) ended at
``6_final`` with WNS -11.4 ps, TNS -58.2 ps and hold -59.5 ps in the flow's own extraction, after
a detailed route of 26 minutes with no violation left. Its sign-off run was stopped after 12 of
its checks' groups, once it showed that the final netlist was not the design::

    FAIL  equiv   fail registers: 1 of 5088 registers' next states differ from the synthesised netlist: u_ahb_regs.scale[10]
    FAIL  gatesim fail final/test=random,seed=2: ... ahb read 00c: expected 0f1f375d, got 0f1f335d

Bit 10 of REQUANT read wrong. The chain reordering after the tree had moved the input of the
buffer in front of ``scan_out[19]`` to the new last flop of the chain, and that buffer also drove
the hold path of ``u_ahb_regs.scale[10]``, the chain's old last flop. The reordering now gives the
port a buffer of its own on the new last flop, leaves the old buffers where they are, and
removes them only when nothing else loads them. The synthesized netlist passed every gate-level
run and equivalence.

The other misses of that run, which the rebuilt top (top-signoff-2) is checked against:

    slack setup/func/SS: -0.011442 ns, u_partial_sum.pass_data[100] to u_requantize.partial_q[348]
    slack hold/func/FF: -0.059329 ns, desc_data[0] to u_descriptor_in.pix_desc[0]; 492 endpoints
    slack setup/shift/SS: -0.15987 ns, core_rst_n to u_config_cdc.cfg_bias[127]; 222 endpoints
    clocks port_skew/func/SS/core_clk: 0.084813 ns (at most 0.04685); 98 of 577 port registers
    clocks slew/func/TT: 84.167 ps (at most 60), u_requantize.rounded_q[42]/CLK; 24 pins
    electrical slew/func/SS: 77 pins over; worst u_core_reset/_11_/A1 0.6161 ns (at most 0.32)
    electrical port_buffers: 67 ports meet logic with no buffer or pad between

The hold misses are the west port registers, which the tree clocks about 110 ps after the top's
mean (top-route-1). In shift mode the test-mode bypass hands ``core_rst_n`` straight to every
reset, which cannot reach 5,000 registers within the 937 ps that the locked limits allow a
bound on an asynchronous input. Power, IR drop, DRC and the hierarchy check were not reached.
