set block [ord::get_db_block]

# clock arrival of every register at the fast corner, where hold binds
set arrival {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    dict set arrival [[$iterm getInst] getName] [dict get $corners fast]
  }
}

# the scan flop whose SI a net drives, directly or through buffers
proc next_scan_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} { return [$iterm getInst] }
      if {[string match BUF* [$master getName]]} {
        lappend ::link_buffers [$iterm getInst]
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc flop_arrival {flop} {
  return [dict get $::arrival [$flop getName]]
}

# chain order after the tree
# A chain link goes from one flop's QN to the next flop's SI with no logic between, so it
# misses hold wherever the next flop is clocked later. Each chain keeps its flops and is
# walked leaf net by leaf net, latest leaf first, and by location within a leaf, so every
# link is launched no earlier than it is captured, give or take one leaf's own skew.
set link_buffers {}
set report [open $build_dir/scan_chains.txt w]
foreach chain $scan_chains {
  lassign $chain clock input output
  set net [[$block findBTerm $input] getNet]
  set flops {}
  while {[set next [next_scan_flop $net]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]

  # the output port must hang on the last flop, directly or through buffers
  set port [$block findBTerm $output]
  set behind [$port getNet]
  while {$behind ne $net} {
    set driver [$behind getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "$output is not driven by the last flop of its chain"
    }
    set behind [[[$driver getInst] findITerm A] getNet]
  }

  # leaf groups, latest first
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ranked {}
  dict for {leaf members} $groups {
    set total 0.0
    foreach flop $members { set total [expr {$total + [flop_arrival $flop]}] }
    lappend ranked [list [expr {$total / [llength $members]}] $leaf]
  }

  # nearest neighbour within a leaf, from where the chain stands
  lassign [centre_of_port $input] x y
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set left [dict get $groups [lindex $entry 1]]
    while {[llength $left]} {
      set best 0
      set best_distance 1e18
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [centre [lindex $left $index]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      lassign [centre $flop] x y
    }
  }

  # stitch again
  set net $head_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The port takes a buffer of its own on the new last flop. A buffer that stood in front of
  # it may drive logic as well, so it stays where it is, and goes below only if nothing else loads it.
  # The port's old net keeps the port's name, which the netlist would then give two drivers.
  set old_net [$port getNet]
  $port disconnect
  $old_net rename scan_chain_end_[lsearch -exact $scan_chains $chain]
  set index [lsearch -exact $scan_chains $chain]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] scan_out_buffer_$index]
  set output_net [odb::dbNet_create $block scan_out_net_$index]
  lassign [centre_of_port $output] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  $port connect $output_net
  set old_buffers {}
  while {$old_net ne $net} {
    set driver [$old_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set old_buffers [linsert $old_buffers 0 [$driver getInst]]
    set old_net [[[$driver getInst] findITerm A] getNet]
  }
  lappend link_buffers {*}$old_buffers
  puts $report "$input $output $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

# buffers that only served the old links
set removed 0
set seen {}
foreach buffer [lreverse $link_buffers] {
  if {[dict exists $seen $buffer]} continue
  dict set seen $buffer 1
  set out [[$buffer findITerm Y] getNet]
  set loads [llength [lsearch -all -inline -not [lmap iterm [$out getITerms] { $iterm isInputSignal }] 0]]
  if {$loads == 0 && [llength [$out getBTerms]] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    incr removed
  }
}
puts "scan link buffers removed: $removed"
puts [exec cat $build_dir/scan_chains.txt]
