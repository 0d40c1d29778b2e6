# core_clk trunk along the spine
# The root buffer stands under the clock pin at the middle of the north edge. Two half-trunk
# buffers a quarter of the die to either side, and four tap buffers at the middle of each
# quarter, put every tap the same distance from the root. The half trunks drive the buffers at
# the slices' clock pins, and each tap drives the register branch of its quarter, whose local
# tree the tree builder makes. trunk_balance.tcl then delays the register branches, so that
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

# register clock pins of each quarter
set port_net [[$block findBTerm core_clk] getNet]
set quarter_loads {{} {} {} {}}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set index [expr {min(3, int($x / $micron / $quarter))}]
  lset quarter_loads $index [concat [lindex $quarter_loads $index] [list [pin_of $iterm]]]
}

# register branches and taps
set taps {}
set branches {}
for {set index 0} {$index < 4} {incr index} {
  set x [expr {($index + 0.5) * $quarter}]
  insert_buffer -buffer_cell $pin_cell -load_pins [lindex $quarter_loads $index] \
    -location [list $x [expr {$trunk_y - 2.0}]] -buffer_name clk_branch_$index -net_name clk_branch_$index
  insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins clk_branch_$index*/A] \
    -location [list $x $trunk_y] -buffer_name clk_tap_$index -net_name clk_tap_$index
  lappend branches [[[$block findInst [get_name [get_cells clk_branch_$index*]]] findITerm Y] getNet]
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
