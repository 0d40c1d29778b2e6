# outline
# The width is the west column, four slices with three channels, and the east column. The
# height is a slice and the north spine.
set margin 0.54
set core_width [expr {$west_column + 4 * $slice_width + 3 * $slice_channel + $east_column}]
set core_height [expr {$slice_height + $spine_height}]
set die_width [expr {ceil((2 * $margin + $core_width) / 0.054) * 0.054}]
set die_height [expr {ceil((2 * $margin + $core_height) / 0.27) * 0.27}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# slices in a row along the south, pins up to the spine
set slice_left [expr {$core_left + $west_column}]
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "dcn_slice"} { error "u_slice$index is not a dcn_slice" }
  set x [expr {$slice_left + $index * ($slice_width + $slice_channel)}]
  place_macro -macro_name u_slice$index -location [list $x $core_bottom] -orientation R0
}
set slice_right [expr {$slice_left + 4 * $slice_width + 3 * $slice_channel}]

# partial-sum memories
# Both stand against the east edge at the south end of the east column, pins facing west
# to the accumulation logic. The result pins use the east edge above them.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend memories $inst }
}
if {[llength $memories] != 2} { error "expected two partial-sum memories, found [llength $memories]" }
set y $core_bottom
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
  set y [expr {$y + $height + 2 * $macro_halo}]
}
set memory_top $y

# channels between slices carry wires only
set micron [$block getDbUnitsPerMicron]
for {set index 0} {$index < 3} {incr index} {
  set x [expr {$slice_left + ($index + 1) * $slice_width + $index * $slice_channel}]
  odb::dbBlockage_create $block \
    [expr {round($x * $micron)}] [expr {round($core_bottom * $micron)}] \
    [expr {round(($x + $slice_channel) * $micron)}] [expr {round(($core_bottom + $slice_height) * $micron)}]
}

# pins
# Feature and descriptor streams enter on the west edge, results leave on the east edge,
# and the AHB-Lite slave, clocks and scan use the north edge with core_clk at its middle.
# The AHB-Lite pins stand above the east end of the spine, where the slave is, since from the
# middle of the edge their 70 wires overflowed the spine there at the first global route.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region left:2-[expr {$die_height / 2}] -group -order \
  -pin_names {feat_valid feat_ready feat_data[*]}
set_io_pin_constraint -region left:[expr {$die_height / 2}]-[expr {$die_height - 2}] -group -order \
  -pin_names {desc_valid desc_ready desc_data[*]}
set_io_pin_constraint -region right:[expr {$memory_top + 2}]-[expr {$die_height - 2}] -group -order \
  -pin_names {res_valid res_data[*]}
set_io_pin_constraint -region top:[expr {$die_width - 120}]-[expr {$die_width - 12}] -group -order \
  -pin_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hrdata[*] hreadyout hresp}
set_io_pin_constraint -region top:[expr {$middle - 4}]-[expr {$middle + 4}] -group -order \
  -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region top:[expr {$middle + 8}]-[expr {$middle + 40}] -group -order \
  -pin_names {scan_en test_mode scan_in[*] scan_out[*]}
# Each west group spreads over its half of the edge, one pin every six M4 tracks (0.288 um).
# At two tracks the 516 west pins filled 52 um of the 175 um edge, and the router's one
# short of top-route-5 lay inside that field.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 6 -min_distance_in_tracks
