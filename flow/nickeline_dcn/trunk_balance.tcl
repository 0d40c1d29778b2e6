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

# Registers that the tree builder hung on a net above the leaves are clocked a whole leaf early:
# one west port register reached 387.9 ps at SS where the rest of the top and the slices lay
# between 412 and 463 ps (top-signoff-4). Each flop there joins the leaf net nearest to it. A
# leaf net drives flops and no tree buffer; clock gates stay where the tree put them.
proc drives_tree_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set true_leaves [lmap driver $leaf_drivers { expr {[drives_tree_buffer [$driver getNet]] ? [continue] : $driver} }]

proc nearest_leaf {x y} {
  global true_leaves
  set nearest ""
  set best 1e18
  foreach driver $true_leaves {
    lassign [centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  return $nearest
}

set moved 0
foreach driver $leaf_drivers {
  set net [$driver getNet]
  if {![drives_tree_buffer $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [centre [$iterm getInst]] x y
    set leaf [nearest_leaf $x $y]
    $iterm disconnect
    $iterm connect [$leaf getNet]
    incr moved
    puts "[[$iterm getInst] getName] from [$net getName] to [[$leaf getInst] getName]"
  }
}
puts "$moved flops moved from upper tree nets to leaves"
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

# memories beside the registers
# Each memory's buffer hangs from the leaf net nearest to it or from the net above that leaf,
# whichever brings its clock pin nearer the target. From the leaf net, with the buffer's 25 fF
# load and a wire of up to 63 um, the partial-sum memories came 27 to 38 ps after the latest
# register of the top and 113 ps after the earliest (top-signoff-4).
foreach inst [$block getInsts] {
  if {![string match *clkbuf_memory* [$inst getName]]} continue
  set input [$inst findITerm A]
  set output_net [[$inst findITerm Y] getNet]
  set pins {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [pin_of $iterm] }
  }
  lassign [centre $inst] x y
  set leaf [nearest_leaf $x $y]
  set candidates [list [$leaf getNet] [[[$leaf getInst] findITerm A] getNet]]
  set best ""
  set best_error 1e18
  foreach net $candidates {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
    puts [format "%s from %s: %.1f ps for %.1f ps" [$inst getName] [$net getName] $arrival $target]
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best $net
    }
  }
  $input disconnect
  $input connect $best
  puts "[$inst getName] from [$best getName]"
}
estimate_parasitics -placement
