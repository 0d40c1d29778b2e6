# top ports, test control and the reset chain
# The top keeps its routing after detailed routing (route_repair.tcl), so what the repair after
# routing would have mended is taken here, at placement.

# output ports get buffers beside their pins, as the inputs do
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# test_mode is held by case analysis, so buffer_ports leaves it out: its tree gets a port buffer
insert_buffer -net [get_nets test_mode] -buffer_cell BUFx6f_ASAP7_75t_R -buffer_name test_mode_port_buffer \
  -net_name test_mode_port

# In shift mode core_rst_n is a tester input with no minimum delay, and the reset chain's first
# stage is clocked about 470 ps after the port. The functional constraints treat the reset as
# asynchronous, so no hold repair sees that path: five delay buffers give it about 110 ps at SS
# and 55 ps at FF against misses of 55 ps and 45 ps (top-signoff-3).
for {set index 0} {$index < 5} {incr index} {
  insert_buffer -load_pins [get_pins {u_core_reset/stage[0]$_DFF_P_/D}] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name core_rst_n_delay_$index -net_name core_rst_n_delay_$index
}

# The slice broadcast lanes reached 0.43 ns of slew after routing against 0.32 ns, 34% over
# their estimate here, so the top's drivers are sized with that margin.
repair_design -slew_margin 40 -cap_margin 20
