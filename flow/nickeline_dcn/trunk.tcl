# core_clk trunk along the spine
# The root buffer stands under the clock pin at the middle of the north edge. Two half-trunk
# buffers a quarter of the die to either side, and four tap buffers at the middle of each
# quarter, put every tap the same distance from the root. The half trunks drive the buffers at
# the slices' clock pins, and each tap drives the register branch of its part of the spine,
# and the outer taps the west and east columns' branches too. The tree builder makes the
# local tree under each branch. trunk_balance.tcl then delays the register branches, so that
# the top's registers are clocked with the registers inside the slices.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
set quarter [expr {$die_width / 4}]
set trunk_y [expr {$die_height - $spine_height / 2}]
set trunk_cell BUFx24_ASAP7_75t_L
# The branch and pin buffers are of a size that the tree builder does not use, or it takes
# their nets for trees it has built already and skips them.
set pin_cell BUFx16f_ASAP7_75t_L

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# register clock pins by region
# The west and east columns each get a branch of their own, beside the spine's branch of the
# same quarter, since a tree over a whole quarter reached the narrow columns up to 70 ps late.
# The east column's registers crowd at its north end, so the part beside the slices, with
# the partial-sum memories, is a branch of its own as well: one tree over the whole column
# spread its registers over 80 ps.
set core [$block getCoreArea]
set west_edge [expr {double([$core xMin]) / $micron + $west_column}]
set east_edge [expr {double([$core xMax]) / $micron - $east_column}]
set port_net [[$block findBTerm core_clk] getNet]
set spine_bottom [expr {double([$core yMax]) / $micron - $spine_height}]
set regions {west spine_0 spine_1 spine_2 spine_3 east_north east_south}
set region_loads [dict create]
foreach region $regions { dict set region_loads $region {} }
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $micron}]
  if {$x < $west_edge} {
    set region west
  } elseif {$x > $east_edge} {
    set region [expr {double($y) / $micron > $spine_bottom ? "east_north" : "east_south"}]
  } else {
    set region spine_[expr {min(3, int($x / $quarter))}]
  }
  dict lappend region_loads $region [pin_of $iterm]
}

# register branches, the columns' beside the outer taps
set branches {}
foreach region $regions {
  switch -glob $region {
    west { set index 0; set x [expr {$west_edge / 2}] }
    east_* { set index 3; set x [expr {($east_edge + $die_width) / 2}] }
    default { set index [string index $region end]; set x [expr {($index + 0.5) * $quarter}] }
  }
  insert_buffer -buffer_cell $pin_cell -load_pins [dict get $region_loads $region] \
    -location [list $x [expr {$trunk_y - 2.0}]] -buffer_name clk_branch_$region -net_name clk_branch_$region
  lappend branches [[[$block findInst [get_name [get_cells clk_branch_$region*]]] findITerm Y] getNet]
}

# taps
for {set index 0} {$index < 4} {incr index} {
  set loads [get_pins clk_branch_spine_$index*/A]
  if {$index == 0} { lappend loads {*}[get_pins clk_branch_west*/A] }
  if {$index == 3} { lappend loads {*}[get_pins clk_branch_east_*/A] }
  insert_buffer -buffer_cell $trunk_cell -load_pins $loads \
    -location [list [expr {($index + 0.5) * $quarter}] $trunk_y] -buffer_name clk_tap_$index -net_name clk_tap_$index
}

# half trunks and root
insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins {clk_tap_0*/A clk_tap_1*/A}] \
  -location [list $quarter $trunk_y] -buffer_name clk_half_west -net_name clk_half_west
insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins {clk_tap_2*/A clk_tap_3*/A}] \
  -location [list [expr {3 * $quarter}] $trunk_y] -buffer_name clk_half_east -net_name clk_half_east
insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins {clk_half_west*/A clk_half_east*/A}] \
  -location [list [expr {$die_width / 2}] [expr {$die_height - 2.0}]] -buffer_name clk_root -net_name clk_trunk

# slice pins, each from the half trunk of its side
# They leave the trunk one buffer ahead of the taps, since the registers inside a slice are
# clocked a whole slice insertion delay after its pin.
foreach iterm $block_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set half [expr {$x / $micron < 2 * $quarter ? "west" : "east"}]
  $iterm connect [[[$block findInst [get_name [get_cells clk_half_$half*]]] findITerm Y] getNet]
  set index [expr {min(3, int($x / $micron / $quarter))}]
  insert_buffer -buffer_cell $pin_cell -load_pins [pin_of $iterm] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron + 2.0}]] \
    -buffer_name clk_slice_$index -net_name clk_slice_$index
}

# local trees
set tree_nets [lmap net $branches { $net getName }]
set hclk_net [[$block findBTerm hclk] getNet]
lappend tree_nets [$hclk_net getName]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets
