proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "the database has no master $name" }
  return $master
}

# gates of the same function as a banned cell, by output role
# Each gate is {cell {pin net ...}}; nets named n1, n2 ... are new and local to the cell. A
# majority output takes either one AO222 (compact) or NAND2(NAND2(a,b), OAI21(a,b,c)) (nand_oai).
proc replacement_gates {entry pins form} {
  set inputs [dict get $entry inputs]
  foreach input $inputs {
    if {[dict get $pins $input] eq "NULL"} { error "input $input is unconnected" }
  }
  lassign [lmap input $inputs { dict get $pins $input }] a b c
  set gates {}
  set local 0
  foreach {pin role} [dict get $entry outputs] {
    set out [dict get $pins $pin]
    if {$out eq "NULL"} continue
    lassign $role function sense
    switch [llength $inputs]/$function/$sense/$form {
      3/carry/true/nand_oai {
        set both n[incr local]
        set either n[incr local]
        lappend gates [list NAND2xp5 [list A $a B $b Y $both]] [list OAI21xp5 [list A1 $a A2 $b B $c Y $either]] \
          [list NAND2x1 [list A $both B $either Y $out]]
      }
      3/carry/true/compact { lappend gates [list AO222x2 [list A1 $a A2 $b B1 $b B2 $c C1 $a C2 $c Y $out]] }
      3/carry/inverted/compact { lappend gates [list AOI222xp33 [list A1 $a A2 $b B1 $b B2 $c C1 $a C2 $c Y $out]] }
      3/sum/true/compact - 3/sum/inverted/compact {
        set half n[incr local]
        lappend gates [list XOR2xp5 [list A $a B $b Y $half]]
        lappend gates [list [expr {$sense eq "true" ? "XOR2xp5" : "XNOR2xp5"}] [list A $half B $c Y $out]]
      }
      2/carry/true/compact { lappend gates [list AND2x2 [list A $a B $b Y $out]] }
      2/carry/inverted/compact { lappend gates [list NAND2xp5 [list A $a B $b Y $out]] }
      2/sum/true/compact { lappend gates [list XOR2xp5 [list A $a B $b Y $out]] }
      2/sum/inverted/compact { lappend gates [list XNOR2xp5 [list A $a B $b Y $out]] }
      default { error "no $form replacement for a [llength $inputs]-input $function output ($sense)" }
    }
  }
  return $gates
}

# A decomposed cell keeps its name on its first gate; the others and any new net take the name
# with _ban_ and a number, by which the change count knows them.
proc decompose {inst entry form} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set flavour [lindex [regexp -inline {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] 1]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set gates [replacement_gates $entry $pins $form]
  odb::dbInst_destroy $inst

  set locals {}
  set index 0
  foreach gate $gates {
    lassign $gate cell connections
    set gate_name [expr {$index == 0 ? $name : "${name}_ban_$index"}]
    set new [odb::dbInst_create $block [eco_master ${cell}_ASAP7_75t_$flavour] $gate_name]
    incr index
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    foreach {pin net} $connections {
      if {[regexp {^n\d+$} $net]} {
        if {![dict exists $locals $net]} {
          dict set locals $net [odb::dbNet_create $block ${name}_ban_$net]
        }
        set net [dict get $locals $net]
      }
      set iterm [$new findITerm $pin]
      if {$iterm eq "NULL"} { error "$cell has no pin $pin" }
      $iterm connect $net
    }
  }
  return [llength $gates]
}

# every banned instance, flops by their family's next drive, logic by allowed gates
proc replace_banned {banned forms} {
  set block [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} { lappend targets $inst }
  }
  set counts {flop 0 logic 0 gates 0}
  foreach inst $targets {
    set entry [dict get $banned [[$inst getMaster] getName]]
    if {[dict get $entry kind] eq "flop"} {
      if {[dict get $entry successor] eq ""} {
        error "[$inst getName] is a [[$inst getMaster] getName], whose family has no allowed drive"
      }
      if {![$inst swapMaster [eco_master [dict get $entry successor]]]} {
        error "[$inst getName] cannot take [dict get $entry successor]"
      }
      dict incr counts flop
    } else {
      set form [expr {[dict exists $forms [$inst getName]] ? [dict get $forms [$inst getName]] : "compact"}]
      dict incr counts gates [decompose $inst $entry $form]
      dict incr counts logic
    }
  }
  return $counts
}

proc banned_left {banned} {
  set left {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} { lappend left [$inst getName] }
  }
  return $left
}
