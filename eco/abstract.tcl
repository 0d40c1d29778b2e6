if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/$::env(LEVEL)_eco }
source flow/common.tcl
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit_update"}]
set library_dir $kit_dir/lib

# one corner a session, or every view takes the slow clock to output
set corner $::env(CORNER)
open_stage 6_final $corner
read_spef $build_dir/6_final.spef

# The views must not count the port driver into every arc, so the drivers are skipped here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
source $kit_dir/setRC.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $build_dir/${design_name}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef }
