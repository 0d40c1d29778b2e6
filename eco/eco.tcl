if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/$::env(LEVEL)_eco }
source flow/common.tcl
source eco/replace.tcl
source eco/state.tcl
source eco/route.tcl
source eco/function.tcl

# the updated kit and the frozen database
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit_update"}]
set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/$level/6_final.odb"}]
set library_dir $kit_dir/lib
source $kit_dir/banned.tcl
file mkdir $build_dir

# Each round runs in a session of its own. The first replaces the banned cells and repairs on the
# placement estimate; a later round reads the layout that the round before extracted. Both in one
# session stopped the second round's repair with EST-0104 (eco-slice-5).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]

# hardened blocks by their ECO views
if {[info exists block_views]} {
  set views {}
  foreach {name lef lib} $block_views {
    set folder [expr {[info exists ::env(ECO_BLOCK_DIR)] ? $::env(ECO_BLOCK_DIR) : "build/${name}_eco"}]
    lappend views $name $folder/[file tail $lef] $folder/[file tail $lib]
  }
  set block_views $views
}

source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [cell_libraries $corner] { read_liberty -corner $corner $lib }
  foreach lib $memory_libs { read_liberty -corner $corner $lib }
  if {[info exists block_views]} {
    foreach {name lef lib} $block_views { read_liberty -corner $corner [string map [list @corner $corner] $lib] }
  }
}
read_db [expr {$round == 1 ? $start_db : "$build_dir/6_final.odb"}]
set block [ord::get_db_block]
if {$round == 1} {
  set frozen_bbox [$block getBBox]
  set start_bbox [list [$frozen_bbox xMin] [$frozen_bbox yMin] [$frozen_bbox xMax] [$frozen_bbox yMax]]
}
if {[info exists block_views]} {
  foreach {name lef lib} $block_views { check_abstract $name $lef }
}

set ::clock_tree_built 1
read_constraints
source $kit_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]
define_process_corner -ext_model_index 0 X

if {$round == 1} {
  # the frozen layout under the updated kit
  extract_layout eco_start
  record_corner_figures eco_start
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/eco_start_setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/eco_start_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_start_electrical.rpt

  remove_fillers
  set start_cells [cell_state]
  set handle [open $build_dir/eco_start_cells.tcl w]
  puts $handle [list set start_cells $start_cells]
  puts $handle [list set start_bbox $start_bbox]
  close $handle
  set round_cells $start_cells
  set round_nets [net_state]
  set round_guides [net_guides]
  global_route -start_incremental

  # The top's RTL change goes in first, so that the replacements below also take any banned
  # cell that its synthesis brings.
  if {[info exists ::env(ECO_FUNCTION_PATCH)]} { apply_function_patch $::env(ECO_FUNCTION_PATCH) }

  # banned flops take the next drive of their family
  set flops {}
  set logic {}
  dict for {cell entry} $kit_banned {
    if {[dict get $entry kind] eq "flop"} { dict set flops $cell $entry } else { dict set logic $cell $entry }
  }
  puts "banned flops: [replace_banned $flops {}]"

  # Majority cells with little setup slack become two NAND2 and an OAI21, which is about as fast as
  # the cell; the rest become one AO222, some 20 ps slower on a falling output.
  set fast_slack_ps [expr {[info exists ::env(ECO_FAST_SLACK_PS)] ? $::env(ECO_FAST_SLACK_PS) : 100}]
  set forms {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $logic $master] || [dict get $logic $master kind] ne "majority"} continue
    foreach {pin role} [dict get $logic $master outputs] {
      set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
      if {$slack < $fast_slack_ps && $role eq "carry true"} { dict set forms [$inst getName] nand_oai }
    }
  }
  puts "banned logic: [replace_banned $logic $forms], [dict size $forms] majority cells in the fast form"
  global_connect
  if {[llength [banned_left $kit_banned]]} { error "banned instances left: [lrange [banned_left $kit_banned] 0 9]" }

  repair_changes $start_cells 20 placement
} else {
  # the round before, as extracted
  source $build_dir/eco_start_cells.tcl
  read_spef -corner slow $build_dir/6_final.spef
  read_spef -corner fast $build_dir/6_final.spef
  if {![needs_repair]} {
    puts "round $round: timing and electrical limits met, nothing to repair"
    exit
  }
  remove_fillers
  set round_cells [cell_state]
  set round_nets [net_state]
  set round_guides [net_guides]
  global_route -start_incremental
  # A round's new routes took 26 ps back from the slack that its repair reached (round 3 of
  # eco-slice-7, +5.0 ps estimated, -21.0 ps extracted), so the margin covers that.
  repair_changes $start_cells 30 extracted
}

route_changes $round_cells $round_nets $round_guides $round
check_macros
check_supplies
if {[llength [banned_left $kit_banned]]} { error "banned instances left after routing" }

# netlist and layout, written before extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build_dir/6_final.v
extract_layout 6_final
record_corner_figures eco_round$round
report_changes $start_cells "round $round"

record_corner_figures 6_final
record_figures 6_final_cells
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/6_final_electrical.rpt
