# outline
set margin 0.54
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# window banks
# Macro h of bank (rp, cp) is u_window.g_bank[2rp+cp].g_half[h]. Each stack holds one column
# parity, so a 2x2 read takes two macros from each stack. The fakeregfile pins sit on its
# left edge: the west stack is mirrored so both stacks face the datapath between them.
set bank_gap 1.08
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend banks $inst }
}
if {[llength $banks] != 8} { error "expected 8 window banks, found [llength $banks]" }

foreach inst $banks {
  if {![regexp {g_bank\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]} [$inst getName] -> bank half]} {
    error "unexpected window bank name [$inst getName]"
  }
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set slot_parity [expr {$bank % 2}]
  set row_parity [expr {$bank / 2}]
  set level [expr {2 * $half + $row_parity}]
  set y [expr {$core_bottom + $level * ($height + $bank_gap)}]
  if {$slot_parity == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
  }
}

# weight memory
# It sits on the south edge between the stacks, pins facing the west stack. Those pins and the
# west stack's share the channel between them, so the memory stands 8.64 um from the east
# stack, whose channel carries that stack's pins alone.
set weight_memory {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend weight_memory $inst }
}
if {[llength $weight_memory] != 1} { error "expected one weight memory, found [llength $weight_memory]" }
set master [[lindex $weight_memory 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set east_channel 8.64
set x [expr {round(($core_right - $bank_width - $east_channel - $width) / 0.054) * 0.054}]
place_macro -macro_name [[lindex $weight_memory 0] getName] -location [list $x $core_bottom] -orientation R0

# Its 520 signal pins share one 46.8 um edge, and global routing overflowed where they turn
# from M4 onto the vertical layers. A strip beside that edge, 4.32 um wide, is kept free of
# cells. It ends on a row boundary above the halo, so no row is left half covered.
set micron [$block getDbUnitsPerMicron]
set escape 4.32
set row_height 0.27
set strip_top [expr {$core_bottom + ceil(([ord::dbu_to_microns [$master getHeight]] + $macro_halo) / $row_height) * $row_height}]
odb::dbBlockage_create $block \
  [expr {round(($x - $escape) * $micron)}] [expr {round($core_bottom * $micron)}] \
  [expr {round($x * $micron)}] [expr {round($strip_top * $micron)}]

# pins, all on the north edge facing the spine
# Window and weight writes come first from the west, tap records next, and the sums leave
# towards the east column.
set right [expr {$die_width - 2}]
set_io_pin_constraint -region top:2-34 -group -order \
  -pin_names [concat win_valid {win_row[*]} {win_slot[*]} {win_data[*]} wgt_valid {wgt_addr[*]} {wgt_quarter[*]}]
set_io_pin_constraint -region top:34-42 -group -order \
  -pin_names {core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*]}
set_io_pin_constraint -region top:42-52 -group -order \
  -pin_names {tap_valid tap_row[*] tap_slot[*] tap_frac_row[*] tap_frac_col[*] tap_hit tap_entry[*] tap_waddr[*]}
set_io_pin_constraint -region top:52-$right -group -order \
  -pin_names {sum_valid sum_data[*]}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
