source flow/common.tcl

open_stage_corners 6_5_close
global_connect

# A netlist may not hold an instance and a net of one name. The top's clock balance named
# five delay buffers as their own output nets, so such an instance takes a suffix.
set block [ord::get_db_block]
set net_names {}
foreach net [$block getNets] { dict set net_names [$net getName] 1 }
foreach inst [$block getInsts] {
  if {![dict exists $net_names [$inst getName]]} continue
  set name [$inst getName]
  if {![$inst rename ${name}_cell]} { error "$name cannot be renamed" }
  puts "instance $name renamed ${name}_cell, after the net of its name"
}
check_macros
check_supplies

# netlist and layout, written before extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build_dir/6_final.v

# extracted timing at both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
record_figures 6_final
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/6_final_hold.rpt
report_clock_skew -digits 1
