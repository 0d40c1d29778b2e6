source flow/common.tcl

open_stage_corners 6_3_route

# a level that closes its last misses by threshold swaps alone keeps its routing as it is
if {[file exists flow/$level/route_repair.tcl]} { source flow/$level/route_repair.tcl }
if {[info exists skip_route_repair] && $skip_route_repair} {
  save_stage 6_4_repair
  exit
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]

# extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_4_repair_before.spef
read_spef -corner slow $build_dir/6_4_repair_before.spef
read_spef -corner fast $build_dir/6_4_repair_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# a clean routing is kept as it is, since the repair routes every net again
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && $electrical == 0} {
  puts "no violation after routing, routing kept"
  save_stage 6_4_repair
  exit
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
global_connect
detailed_placement -max_displacement {1000 400}

# Detailed routing cannot take up a routed database where it left off: it routes every net
# again over the old wires (911,543 markers after its first pass in the slice). So the
# signal wires go, the updated guides stay, and the router starts clean.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr touched
}
puts "cells added, resized or moved: $touched"
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build_dir/6_4_congestion.rpt

filler_placement [concat {*}[lmap flavour $flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/6_4_repair_drc.rpt -save_guide_updates -verbose 1
if {![design_is_routed -verbose]} { error "some nets are not routed" }

check_macros
check_supplies
save_stage 6_4_repair
