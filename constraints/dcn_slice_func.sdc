# core_clk
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# tap and window broadcast from the spine
# The top launches tap_* and win_* from its broadcast register beside the west column and
# repeats them along the north spine. The farthest slice sits about 360 um from that
# register: 55 ps clock to output, 6 repeater stages of 60 um at 60 ps, and 45 ps down
# to the pin leave the pin at 460 ps. A budget of 560 ps keeps 100 ps for the top's
# clock skew and detours, and leaves the slice 937 - 560 - 30 = 347 ps to its input register.
set broadcast_inputs [get_ports {win_* wgt_* tap_*}]
set_input_delay {*}$outside -max 560 $broadcast_inputs
set_input_delay {*}$outside -min 0 $broadcast_inputs

# synchronized reset from the top
# reset_n leaves the top's reset synchronizer in the spine and fans out to the four
# slices and the top's own control registers, so it gets the broadcast budget.
set_input_delay {*}$outside -max 560 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# slice sums to the return register
# The return register stands in the spine right above the slice, at most 20 um from the
# pins: 40 ps of wire and buffer, 25 ps of setup and 100 ps for the top's skew make 165 ps,
# rounded up to 200 ps. The slice keeps 937 - 200 - 30 = 707 ps from its output register.
set sum_outputs [get_ports {sum_valid sum_data[*]}]
set_output_delay {*}$outside -max 200 $sum_outputs
set_output_delay {*}$outside -min 0 $sum_outputs

# test ports
# scan_en is held low here and switches only around a shift, so the flow, which leaves it
# free, times its tree against the whole functional cycle.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
