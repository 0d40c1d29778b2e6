slice-signoff-1: first full sign-off of the slice
=================================================

``signoff run signoff/dcn_slice.toml -j 6`` on the database and GDS of slice-route-1 ended in
SIGNOFF FAIL, with 13 checks passed. Nine checks failed only because a row in
``signoff/pending`` still said that they could not run before routing (routing, power, drc, lvs,
corners, parasitics, sdc, constrained, exceptions); those rows were removed. DRC found no marker
outside the 14 rules that stock blocks break too, and LVS traced every net.

The misses of the design itself were::

    gatesim synth/test=workload fail fails from seed2, ones: %Error: dcn_slice_sum.sv:115: Assertion failed
    ir drop/VDD fail 1.0044 % (at most 0.5), 7.03 mV at clkbuf_leaf_69_core_clk_regs (70.146, 67.77)
    ir drop/VSS fail 1.0481 % (at most 0.5), 7.34 mV at u_window/g_bank[3].g_half[0].u_sram/u_macro
    slack setup/func/SS fail -0.03761 ns (at least 0), u_weights/weights[156]$_DFF_P_/QN to u_mac_array/...
    slack hold/func/FF fail -0.00538 ns (at least 0), u_window/read_enable_q[5]$_DFF_P_/QN to .../ren_in
    clocks slew/func/TT fail 101.81 ps (at most 60), u_mac_array/g_channel[1].middle_q[110]$_DFF_P_/CLK
    electrical slew/func/SS fail 34 pins over; worst u_interpolate/_7255_/A1 0.3362 ns (at most 0.32)
    electrical port_buffers fail 3 ports meet logic with no buffer or pad between: scan_out[0], ...

Causes and the changes that followed:

- The lock-step assertion of ``dcn_slice_sum`` fired at time 0 of every gate-level run started
  from all ones, before the first reset had reached the reset synchronizer. The testbench now
  turns the design's assertions off until the joint power-on reset has been applied.
- The static drop sits on the 18 nm M1 and M2 rails between M5 straps 5.4 um apart. The M5 straps
  now run every 2.7 um.
- Leaves of 20 sinks within 40 um left 140 clock pins over 60 ps of slew. The leaves are now at
  most 12 sinks within 25 um.
- The scan outputs of three chains were taken straight from a flop that also drives logic. The
  chain reordering now puts a buffer in front of such a port.
- Setup, hold and the 34 slew misses are left to a repair stage on the routed database
  (``flow/repair_route.tcl``), which extracts the layout, repairs with those parasitics and
  routes again.

Not judged in this run: the record check, which needs ``runs/signoff.csv``.

Power at the typical corner was 95.9 mW, of which 79.2 mW is the memories' (their Liberty power
and the 3 mW and 5 mW that the specification assumes). Placed cells 28,487, utilization 66.2% of
the core with the macros, wire 217,851 um.

slice-signoff-2 ran the same database again with the testbench change and ``--record``. The
gate-level runs passed (20 of 20), the rows for checks that now pass were gone, and every
failure left was one of the rows above: SIGNOFF OPEN apart from the record check, which failed
only on its own pending row while it wrote ``runs/signoff.csv`` for the first time.
