# register branches delayed to the slices
# A slice's registers are clocked at its pin's arrival plus the insertion delay that its
# slow view states. Each register branch gets buffers behind its branch buffer until the
# mean arrival of its registers comes within half a buffer of that time.
proc view_insertion {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    error "$lib states no clock insertion delay"
  }
  return $value
}

# register clock pins below a net, through the tree's buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } else {
        lappend sinks [pin_of $iterm]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# The memories' buffers move down to the leaf nets beside them. The net above a leaf spans
# a whole quarter here, and the wire from it to the east column put 190 ps on a memory.
foreach inst [$block getInsts] {
  if {![string match *clkbuf_memory* [$inst getName]]} continue
  set input [$inst findITerm A]
  lassign [centre $inst] x y
  set nearest ""
  set best 1e18
  foreach driver $leaf_drivers {
    lassign [centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  $input disconnect
  $input connect [$nearest getNet]
}
estimate_parasitics -placement

# One target for every branch: the mean over the slices of pin arrival plus insertion delay.
set slice_view [string map {@corner slow} [lindex $block_views 2]]
set slice_insertion [view_insertion $slice_view]
set total 0.0
for {set index 0} {$index < 4} {incr index} {
  set pin [get_pins u_slice$index/core_clk]
  set total [expr {$total + [get_property $pin arrival_max_rise] + $slice_insertion}]
  puts [format "u_slice%d: pin %.1f ps, registers %.1f ps" $index [get_property $pin arrival_max_rise] \
    [expr {[get_property $pin arrival_max_rise] + $slice_insertion}]]
}
set target [expr {$total / 4}]

set delay_cell BUFx4_ASAP7_75t_L
set delay_step 22.0
foreach branch_net $branches {
  set branch [[$branch_net getFirstOutput] getInst]
  lassign [$branch getLocation] bx by
  for {set added 0} {$added < 20} {incr added} {
    set net [[$branch findITerm Y] getNet]
    set sinks [tree_sinks $net]
    set mean [mean_arrival $sinks]
    if {$target - $mean < $delay_step / 2} break
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] \
      -location [list [expr {double($bx) / $micron}] [expr {double($by) / $micron - 1.0 - $added * 0.27}]] \
      -buffer_name [$branch getName]_delay -net_name [$branch getName]_delay
    estimate_parasitics -placement
  }
  puts [format "%s: %d registers at %.1f ps for %.1f ps, %d delay buffers" [$branch getName] \
    [llength $sinks] $mean $target $added]
}
