# cells and nets as the ECO found them
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend pins PIN/[$bterm getName] }
  return [lsort $pins]
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

# A cell replaces a banned one if it has that cell's name, or the name with _ban_ and a number.
proc replacing_banned {name start_cells} {
  global kit_banned
  regsub {_ban_\d+$} $name {} origin
  return [expr {[dict exists $start_cells $origin] && [dict exists $kit_banned [lindex [dict get $start_cells $origin] 0]]}]
}

# changed cells since the start, apart from fill; returns the changed instances
proc report_changes {start_cells label} {
  set block [ord::get_db_block]
  set counts {replacing 0 added 0 removed 0 resized 0 moved 0}
  set changed {}
  set present {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] old_master old_location old_orient
      if {$old_master eq $master && $old_location eq [$inst getLocation] && $old_orient eq [$inst getOrient]} continue
      set kind [expr {$old_master ne $master ? "resized" : "moved"}]
    } else {
      set kind added
    }
    lappend changed $inst
    dict incr counts [expr {[replacing_banned $name $start_cells] ? "replacing" : $kind}]
  }
  dict for {name state} $start_cells {
    if {![dict exists $present $name] && ![dict exists $::kit_banned [lindex $state 0]]} { dict incr counts removed }
  }
  set beyond [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
  puts [format "changes after %s: %s, beyond the replacements %d (%.2f%% of %d)" $label $counts $beyond \
    [expr {100.0 * $beyond / [dict size $start_cells]}] [dict size $start_cells]]
  return $changed
}

proc lock_unchanged {start_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

# nets on a changed cell, and nets whose pins differ from the start (a removed buffer's, say)
proc nets_to_reroute {changed start_nets} {
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
    if {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne [net_pins $net]} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# The top's database holds the frozen slice abstract, so the ECO views must keep its size and pins.
proc check_abstract {name lef} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "the database has no block $name" }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $lef]
  set text [read $handle]
  close $handle
  # Tcl takes the whole expression as non-greedy after a first '.*?', so the sizes are spelt out.
  if {![regexp "MACRO $name\\s.*?SIZE (\[0-9.\]+) BY (\[0-9.\]+) " $text -> width height]} { error "$lef has no SIZE for $name" }
  if {round($width * $micron) != [$master getWidth] || round($height * $micron) != [$master getHeight]} {
    error "$lef gives $name $width x $height, the database [$master getWidth] x [$master getHeight]"
  }
  set faults 0
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set start [string first "PIN $pin\n" $text]
    set end [string first "END $pin\n" $text $start]
    if {$start < 0 || $end < 0} { incr faults; puts "$lef has no pin $pin"; continue }
    set lef_boxes {}
    set layer ""
    foreach line [split [string range $text $start $end] \n] {
      if {[regexp {LAYER\s+(\S+)} $line -> layer]} continue
      if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        lappend lef_boxes [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $micron)} }]]
      }
    }
    set db_boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend db_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $lef_boxes] ne [lsort $db_boxes]} { incr faults; puts "pin $pin of $name differs from $lef" }
  }
  if {$faults} { error "$faults pins of $name differ from the frozen abstract" }
  puts "$lef: size and [llength [$master getMTerms]] pins as in the frozen database"
}

# setup at the slow corner and hold at the fast one
proc record_corner_figures {stage} {
  global build_dir
  set handle [open $build_dir/$stage.figures w]
  puts $handle "stage $stage"
  puts $handle "wns_ss_ps [format %.1f [worst_slack -corner slow -max]]"
  puts $handle "tns_ss_ps [format %.1f [total_negative_slack -corner slow -max]]"
  puts $handle "hold_ff_ps [format %.1f [worst_slack -corner fast -min]]"
  puts $handle "hold_ss_ps [format %.1f [worst_slack -corner slow -min]]"
  close $handle
  puts [exec cat $build_dir/$stage.figures]
}
