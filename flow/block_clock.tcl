# hardened blocks on the register tree
# Each block's clock pin joins the tree net whose arrival, with the wire to the pin, comes
# closest to the top's mean register arrival less the block's own insertion delay, so the
# registers on both sides of the block's ports are clocked together. The tree builder's own
# balancing against that delay put 85 delay buffers in the tree and 2.9 ns on the slices.
proc view_insertion {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    error "$lib states no clock insertion delay"
  }
  return $value
}

proc iterm_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# arrival at each register clock pin and tree buffer output, keyed by database name
set arrivals {}
foreach pin [concat [sta::all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -hier -filter "ref_name =~ BUF*"] -filter "direction == output"]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  dict set arrivals [iterm_key $iterm] [get_property $pin arrival_max_rise]
}

# the free tree's nets and the mean of its registers
set total 0.0
set count 0
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated_tree_net $net $port_net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $arrivals [iterm_key $driver]]} {
    lassign [centre [$driver getInst]] x y
    lappend taps [list $net [dict get $arrivals [iterm_key $driver]] $x $y]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $arrivals [iterm_key $iterm]]} {
      set total [expr {$total + [dict get $arrivals [iterm_key $iterm]]}]
      incr count
    }
  }
}
set register_mean [expr {$total / $count}]
puts [format "top registers: %d, mean arrival %.1f ps at the slow corner" $count $register_mean]

# Each pin gets a buffer just above it in the spine, which drives the block's root buffer. The wire from the
# tap to that buffer is taken at 0.6 ps a micron, and the buffer at 25 ps.
set micron [$block getDbUnitsPerMicron]
set pin_buffer_delay 25.0
set targets {}
foreach iterm $block_clock_pins {
  set master [[[$iterm getInst] getMaster] getName]
  set view [string map {@corner slow} [lindex $block_views [expr {[lsearch -exact $block_views $master] + 2}]]]
  set target [expr {$register_mean - [view_insertion $view]}]
  dict set targets $iterm $target
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_error 1e18
  foreach tap $taps {
    lassign $tap net time x y
    set reach [expr {(abs($x - $px) + abs($y - $py)) / double($micron)}]
    set error [expr {abs($time + 0.6 * $reach + $pin_buffer_delay - $target)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  $iterm connect [lindex $best 0]
  puts [format "%s/%s on %s, arrival %.1f ps there for a target of %.1f" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[lindex $best 0] getName] [lindex $best 1] $target]
}

# the resizer places the pin buffers once the tree's parasitics are estimated again
estimate_parasitics -placement
foreach iterm $block_clock_pins {
  lassign [$iterm getAvgXY] found px py
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr {double($px) / $micron}] [expr {double($py) / $micron + 2.0}]] -buffer_name clkbuf_block
}
estimate_parasitics -placement

foreach iterm $block_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "%s arrives at %.1f ps for a target of %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [dict get $targets $iterm]]
}
