source flow/common.tcl

open_stage 3_scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 and M2 follow the rails. M5 straps run every ten rows and M6 every twenty: the rails
# themselves are 18 nm wide, and with M5 every twenty rows the slice dropped 1.0% on them.
# The M5 offset puts a pair within 0.14 um of the middle of each window macro in the slice,
# where its M4 pins are fed from both ends. The drop analysis also takes a macro's current
# at the middle of its pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.25
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M5 pairs at the halo edges
# The rails stop at a memory's halo, and the nearest strap can be 1.9 um away, so the
# last cells of a row hang on 18 nm of M2 from one side. One more pair stands just inside
# each halo edge that faces the logic, unless a regular pair already stands within 0.6 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set left [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
  set right [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
  if {$left > $core_left + 1} { lappend edges [format %.3f [expr {$left - 0.402 - $core_left}]] }
  if {$right < $core_right - 1} { lappend edges [format %.3f [expr {$right + 0.26 - $core_left}]] }
}
foreach offset [lsort -unique -real $edges] {
  set phase [expr {fmod($offset - 1.25, 2.7)}]
  if {$phase < 0.6 || $phase > 2.1} continue
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the level's own upper mesh
if {[file exists flow/$level/grid.tcl]} { source flow/$level/grid.tcl }

# memories, M4 pins up to the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_supplies unplaced

save_stage 4_pdn
