source flow/common.tcl

# The last setup misses after routing are closed by threshold swaps, which keep every cell's
# footprint and pins, so the routing stays as it is. The first session extracts, times and
# chooses the swaps; the second applies them to the routed database, since extraction drops
# the router's patches from the session's copy.
open_stage_corners 6_4_repair
set swap_file $build_dir/6_5_close.swaps

if {[info exists ::env(CLOSE_APPLY)]} {
  set handle [open $swap_file]
  set swaps [read $handle]
  close $handle
  foreach {instance master} $swaps {
    replace_cell [get_cells $instance] [lindex [get_lib_cells */$master] 0]
    puts "$instance to $master"
  }
  puts "[expr {[llength $swaps] / 2}] threshold swaps"
  save_stage 6_5_close
  exit
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_5_close.spef
read_spef -corner slow $build_dir/6_5_close.spef
read_spef -corner fast $build_dir/6_5_close.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# faster flavour of a cell, or nothing: R to L, L to SL
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$faster]]} { return $faster }
    }
  }
  return ""
}

# On the worst path, the slowest data cell that has a faster flavour is swapped, unless the
# swap opens a hold miss. One cell a round, at most 60 rounds, until 5 ps of setup slack.
set hold_floor [expr {min(0.0, [sta::worst_slack -min])}]
set swaps {}
set refused {}
for {set round 0} {$round < 60 && [sta::worst_slack -max] < 5.0} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set best ""
  set best_delay -1
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous_arrival}]
    set previous_arrival $arrival
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $cell ref_name]] || $name in $refused} continue
    if {[faster_master [get_property $cell ref_name]] eq ""} continue
    if {$delay > $best_delay} {
      set best $cell
      set best_delay $delay
    }
  }
  if {$best eq ""} break
  set old [get_property $best ref_name]
  set new [faster_master $old]
  replace_cell $best [lindex [get_lib_cells */$new] 0]
  if {[sta::worst_slack -min] < $hold_floor} {
    replace_cell $best [lindex [get_lib_cells */$old] 0]
    lappend refused [get_full_name $best]
    continue
  }
  lappend swaps [get_full_name $best] $new
}
# Drivers of pins over the slew limit take a faster flavour too, flops included. A scan link
# from a small flop read 0.338 ns at SS against 0.32 ns at the top, where the routing is kept
# (top-signoff-4); the swap keeps the footprint and pins, as above.
for {set round 0} {$round < 3} {incr round} {
  tee -quiet -variable report { report_check_types -max_slew -violators }
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    if {$name in $refused} continue
    set cell [get_cells $name]
    set old [get_property $cell ref_name]
    set new [faster_master $old]
    if {$new eq ""} continue
    replace_cell $cell [lindex [get_lib_cells */$new] 0]
    if {[sta::worst_slack -min] < $hold_floor} {
      replace_cell $cell [lindex [get_lib_cells */$old] 0]
      lappend refused $name
      continue
    }
    lappend swaps $name $new
    incr swapped
  }
  puts "slew round $round: [dict size $drivers] drivers, $swapped swapped"
  if {$swapped == 0} break
}
report_check_types -max_slew -max_capacitance -violators

puts "[expr {[llength $swaps] / 2}] swaps chosen"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set handle [open $swap_file w]
puts $handle $swaps
close $handle
