set block [ord::get_db_block]

# clock port behind a register, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} { error "[$inst getName] has no clock port behind it" }
  dict lappend domains $clock [concat [centre $inst] [list $inst]]
}

# chains by location
# Each clock's flops are cut into vertical strips, one a chain, in the order of the chains'
# ports along the edge. A chain runs south along the west half of its strip and back north
# along the east half, so it starts and ends near its pins.
set chains_by_clock {}
foreach chain $scan_chains {
  lassign $chain clock input output
  set x [lindex [centre_of_port $input] 0]
  dict lappend chains_by_clock $clock [list $x $input $output]
}

set report [open $build_dir/scan_chains.txt w]
dict for {clock flops} $domains {
  if {![dict exists $chains_by_clock $clock]} { error "no scan chain is given for clock $clock" }
  set ports [lsort -integer -index 0 [dict get $chains_by_clock $clock]]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $ports]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $ports $index] x input output
    set strip [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -increasing -index 1 [lrange $strip $half end]]]

    set net [[$block findBTerm $input] getNet]
    foreach entry $order {
      set flop [lindex $entry 2]
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # the RTL ties the scan output low, the last flop takes its place
    set port [$block findBTerm $output]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }

    set first [lindex [lindex $order 0] 2]
    set last [lindex [lindex $order end] 2]
    puts $report "$input $output $clock [llength $order] [$first getName] [$last getName]"
  }
}
close $report

puts [exec cat $build_dir/scan_chains.txt]
