# functional patch from eco/function_patch.py: new cells, moved pins, then the cells left without loads

# The netlist spells names as Verilog does, the database escapes their brackets.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc function_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [database_name $name]]
  if {$net eq "NULL" && [string match eco_function_* $name]} { set net [odb::dbNet_create $block $name] }
  if {$net eq "NULL"} { error "function patch: no net $name" }
  return $net
}

proc function_inst {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} { error "function patch: no instance $name" }
  return $inst
}

# A new cell starts at the centre of the cells that it connects, taking nets of up to 30 pins only,
# and legalization moves it into a row.
proc place_near_connections {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 30} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
      lassign [$owner getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { error "function patch: [$inst getName] has no placed neighbour" }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Combinational cells that drove only the moved pins go, and then those that drove only them.
proc remove_unloaded_logic {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    if {[llength [lsearch -all -inline [lmap iterm [$driver getITerms] { $iterm getIoType }] OUTPUT]] > 1} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm getIoType] eq "INPUT" && ![$input isSpecial]} { lappend nets $input }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

proc apply_function_patch {path} {
  source $path
  set block [ord::get_db_block]
  set created {}
  foreach entry $function_cells {
    lassign $entry name cell pins
    set inst [odb::dbInst_create $block [eco_master $cell] $name]
    if {$inst eq "NULL"} { error "function patch: cannot create $name" }
    foreach {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "function patch: $cell has no pin $pin" }
      $iterm connect [function_net $net]
    }
    lappend created $inst
  }
  set left {}
  foreach entry $function_moves {
    lassign $entry name pin net
    set iterm [[function_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "function patch: $name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { lappend left [$iterm getNet] }
    $iterm disconnect
    $iterm connect [function_net $net]
  }
  foreach inst $created { place_near_connections $inst }
  set removed [remove_unloaded_logic [lsort -unique $left]]
  puts "function patch: [llength $created] cells added, [llength $function_moves] pins moved, $removed cells left without loads removed"
}
