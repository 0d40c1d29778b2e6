if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/$::env(LEVEL)_eco }
source flow/common.tcl

# The ECO keeps the hardened blocks' masters of the frozen database, whose obstructions come from
# the frozen abstracts. The layout is therefore read back from its DEF with the blocks' ECO
# abstracts, which is sound only while every ECO obstruction lies inside a frozen one.
proc obstructions {lef} {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> section]} { error "$lef has no OBS section" }
  set boxes {}
  set layer ""
  foreach line [split $section \n] {
    if {[regexp {LAYER\s+(\S+)} $line -> layer]} { continue }
    if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne ""} {
      error "$lef: unread line in OBS: $line"
    }
  }
  return $boxes
}

proc inside {box boxes} {
  lassign $box layer x0 y0 x1 y1
  foreach other $boxes {
    lassign $other other_layer ox0 oy0 ox1 oy1
    if {$other_layer eq $layer && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} { return 1 }
  }
  return 0
}

set views {}
foreach {name lef lib} $block_views {
  set frozen_lef [expr {[info exists ::env(FROZEN_BLOCK_LEF)] ? $::env(FROZEN_BLOCK_LEF) : $lef}]
  set eco_lef build/${name}_eco/[file tail $lef]
  set frozen [obstructions $frozen_lef]
  set eco [obstructions $eco_lef]
  foreach box $eco {
    if {![inside $box $frozen]} { error "$eco_lef: obstruction $box is not inside one of $frozen_lef" }
  }
  puts "$eco_lef: [llength $eco] obstructions, each inside one of $frozen_lef"
  lappend views $name $eco_lef $lib
}
set block_views $views

read_physical
read_def $build_dir/6_final.def
check_macros
check_supplies
write_db $build_dir/6_final_blocks.odb
