# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# hclk at the shift rate
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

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
# the partial-sum memories have typical views only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# feature and descriptor streams, west edge
set west_inputs [get_ports {feat_valid feat_data[*] desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max 400 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
# the readys take the east output budget
set_output_delay {*}$core_outside -max 450 [get_ports {feat_ready desc_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {feat_ready desc_ready}]

# results, east edge
set_output_delay {*}$core_outside -max 450 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# AHB-Lite slave on hclk, north edge
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$fabric_outside -max 1100 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric_outside -max 1100 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# core reset
# With test_mode set, core_rst_n passes the synchronizers through their bypass, and the tester
# drives it in step with the shift clock. It is timed as a synchronous input on core_clk with
# the west inputs' budget, since the fabric side's synchronizer samples it under the
# crossings' 937 ps bound in this mode too.
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# crossings between core_clk and hclk
# Configuration crosses as held data qualified by a synchronized toggle, and status returns
# through two-flop synchronizers. The held data is stable for at least two cycles of the
# receiving clock before the toggle is seen, so one core cycle bounds the skew between the
# data and its qualifier, and hold does not apply between the asynchronous clocks.
set_max_delay 937 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Status and the acknowledge toggle enter two-flop synchronizers on hclk. One core cycle
# bounds their skew against each other, and hold does not apply between the asynchronous clocks.
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# scan ports
# A shift cycle gives the tester 4000 ps on each side of the chains.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[19]}]
