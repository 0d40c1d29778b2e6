source flow/common.tcl

open_stage_corners 5_place
read_constraints
set_dont_use $dont_use_cells
source flow/$level/clock.tcl
set block [ord::get_db_block]

# memories leave the clock net for the build
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_memory_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lappend memory_clock_pins $iterm
    $iterm disconnect
  }
}

# hardened blocks as well, by their pins on the clock port's net
set port_net [[$block findBTerm core_clk] getNet]
set block_clock_pins {}
if {[info exists block_views]} {
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] ni $tree_memory_masters} {
      lappend block_clock_pins $iterm
    }
  }
  foreach iterm $block_clock_pins { $iterm disconnect }
}

estimate_parasitics -placement
set trunk [file exists flow/$level/trunk.tcl]
if {$trunk} {
  source flow/$level/trunk.tcl
} else {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
}

# memories beside the nearest leaf
# A leaf net is one that a tree buffer drives into register clock pins, and whose buffers
# lead back to the clock port through no clock gate, because the memories run ungated.
proc ungated_tree_net {net port_net} {
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}

set leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  if {![ungated_tree_net $net $port_net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend leaf_drivers $driver
      break
    }
  }
}
set micron [$block getDbUnitsPerMicron]
foreach iterm $memory_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach driver $leaf_drivers {
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  # A memory clock pin loads 25 fF, as much as the leaf's twelve registers together, so each
  # gets a buffer of its own beside the macro, driven from the net that drives the leaf.
  set parent [[[$nearest getInst] findITerm A] getNet]
  $iterm connect $parent
  set box [[$iterm getInst] getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -3.0 : 3.0}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
    -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr {double($x) / $micron + $side}] [expr {double($y) / $micron}]] -buffer_name clkbuf_memory
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [[$nearest getInst] getName], [expr {$best / 1000.0}] um from it"
}

# constraints against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$trunk} {
  source flow/$level/trunk_balance.tcl
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
report_clock_skew -digits 1
report_clock_latency -digits 1 > $build_dir/6_1_cts_latency.rpt
source flow/scan_reorder.tcl
estimate_parasitics -placement

# setup, then hold at both corners
# The hold margin covers the paths across the slice's edge, which time 4 to 6 ps worse flat
# than in the slice alone. Scan paths from one flop's QN to the next SI have about 20 ps of
# hold slack before skew, so a wider margin buffers nearly every chain link.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin 6 -max_buffer_percent 20
global_connect
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose

check_constraints
check_macros
check_supplies
estimate_parasitics -placement
record_figures 6_1_cts
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/6_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/6_1_cts_hold.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 6_1_cts
