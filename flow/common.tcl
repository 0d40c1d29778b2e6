set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/platform.tcl
source flow/$level/setup.tcl

proc read_libraries {corner} {
  global memory_libs block_views platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [cell_libraries $corner] { read_liberty $lib }
  foreach lib $memory_libs { read_liberty $lib }
  if {[info exists block_views]} {
    foreach {name lef lib} $block_views { read_liberty [string map [list @corner $corner] $lib] }
  }
}

proc read_physical {} {
  global cell_lefs memory_lefs tech_lef block_views
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }
  if {[info exists block_views]} {
    foreach {name lef lib} $block_views { read_lef $lef }
  }
}

proc open_stage {name {corner slow}} {
  global build_dir
  read_libraries $corner
  read_db $build_dir/$name.odb
}

# setup at the slow corner and hold at the fast one, in one session
# The memories have typical views only, so both corners read those, with the SDC's derates.
proc open_stage_corners {name} {
  global build_dir memory_libs block_views platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [cell_libraries $corner] { read_liberty -corner $corner $lib }
    foreach lib $memory_libs { read_liberty -corner $corner $lib }
    if {[info exists block_views]} {
      foreach {block lef lib} $block_views { read_liberty -corner $corner [string map [list @corner $corner] $lib] }
    }
  }
  read_db $build_dir/$name.odb
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# The flow reads the functional constraints and fails on any warning they raise, so a
# constraint that matches nothing stops the run. scan_en is then left free, so the scan
# paths get the same repair as functional ones.
proc read_constraints {} {
  global sdc_func
  tee -quiet -variable messages [list read_sdc $sdc_func]
  set warnings [regexp -all -inline -line {^\[?(WARNING|ERROR).*$} $messages]
  if {[llength $warnings]} {
    puts $messages
    error "$sdc_func raised [llength $warnings] warnings"
  }
  unset_case_analysis [get_ports scan_en]
  source $::platform_dir/setRC.tcl
}

proc check_constraints {} {
  tee -quiet -variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup found unconstrained or unclocked paths"
  }
}

# macros inside the core, on the manufacturing grid, fixed and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[$block getTech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] illegal macros"
  }
}

# every supply pin on a supply net, and each net a connected grid
# Before legalization the cells are off the rails, so only the grid itself is traced.
proc check_supplies {{mode legal}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} { puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins unconnected" }
  foreach net {VDD VSS} {
    set options [expr {$mode eq "legal" ? {} : {-floorplanning}}]
    if {![check_power_grid -net $net -error_file $::build_dir/grid_$net.rpt {*}$options]} {
      error "$net grid is not connected"
    }
  }
}

# fanout trees by place
# repair_design strings a net's loads along its Steiner tree, a buffer every fifteen loads,
# which put 850 ps on the scan enable of a slice. The loads are split by place into groups
# of at most limit, each behind its own buffer, level by level up to the port.
proc split_by_place {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

proc build_fanout_tree {port limit buffer_cell} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]

  # buffers that placement already put on the net
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $buffers]} { remove_buffers {*}$buffers }
  set net [[$block findBTerm $port] getNet]

  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
        [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    if {[llength $loads] <= $limit} break
    incr level
    foreach group [split_by_place $loads $limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins [lmap load $group { lindex $load 2 }] \
        -location [list $x $y] -buffer_name ${port}_tree
    }
  }
  puts "$port tree: [llength $buffers] buffers removed, $level levels built"
}

# centres of an instance and a port, in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of_port {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# figures for the run table
proc record_figures {stage} {
  global build_dir
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $micron / $micron}]
  }
  set handle [open $build_dir/$stage.figures w]
  puts $handle "stage $stage"
  puts $handle "wns_ps [format %.1f [worst_slack -max]]"
  puts $handle "tns_ps [format %.1f [total_negative_slack -max]]"
  puts $handle "hold_ps [format %.1f [worst_slack -min]]"
  puts $handle "cells $cells"
  puts $handle "cell_area_um2 [format %.1f $cell_area]"
  puts $handle "utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area) / $row_area}]]"
  close $handle
  puts [exec cat $build_dir/$stage.figures]
}
