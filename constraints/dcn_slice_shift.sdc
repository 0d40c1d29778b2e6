# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# shift with the scan chains enabled
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have typical views only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan ports
# The chains enter and leave through the top's own ports, so the shift budgets are the
# top's 4000 ps each way less 500 ps of spine wiring.
set_input_delay {*}$outside -max 3500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports keep their budgets in ps
set_input_delay {*}$outside -max 560 [get_ports {win_* wgt_* tap_* core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {win_* wgt_* tap_* core_rst_n}]
set_output_delay {*}$outside -max 200 [get_ports {sum_valid sum_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sum_valid sum_data[*]}]
