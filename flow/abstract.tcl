source flow/common.tcl

open_stage 5_place

# The views must not count the port driver into every arc, so the drivers are skipped here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
estimate_parasitics -placement

# one corner a session
write_timing_model -library_name ${design_name}_slow -cell_name $design_name $build_dir/${design_name}_slow.lib
write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
