source flow/common.tcl

open_stage 5_1_global_place
read_constraints
set_dont_use $dont_use_cells

# port buffers and test control trees
# Each input that switches meets a buffer at its pin. buffer_ports leaves out the inputs
# that the constraints hold by case analysis, so scan_en and test_mode get fanout trees.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
build_fanout_tree scan_en 16 BUFx6f_ASAP7_75t_R
build_fanout_tree test_mode 16 BUFx6f_ASAP7_75t_R
global_connect

# electrical repair, then legal rows
repair_tie_fanout -separation 1 $tie_low_cell/L
repair_tie_fanout -separation 1 $tie_high_cell/H
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
if {[file exists flow/$level/place_repair.tcl]} { source flow/$level/place_repair.tcl }
global_connect
# Repeaters on nets that cross a hardened slice land on it and move up to half its width away.
detailed_placement -max_displacement {1000 400}

# setup with ideal clocks
# The margin keeps room for the clock tree and the later wire and cell changes of the kit.
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_passes 10000
global_connect
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose

check_constraints
check_macros
check_supplies
estimate_parasitics -placement
record_figures 5_place
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/5_place_hold.rpt
report_tns -digits 1
report_worst_slack -max -digits 1

save_stage 5_place
