# upper mesh
# The sign-off analysis draws each slice's current at the middle of its M6 pins, which is
# the slice's centre line, so the mesh is laid out from those lines. The slices stand
# 92.016 um apart, and the M7 and M9 pitches divide that exactly, so every slice sees the
# same pattern. M7 and M9 start with a pair at the centre line of u_slice0.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set slice_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcn_slice"} continue
  set box [$inst getBBox]
  lappend slice_centres [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
}
set slice_centres [lsort -real $slice_centres]
set slice_pitch [expr {$slice_width + $slice_channel}]
set first_centre [expr {[lindex $slice_centres 0] - $core_left}]

proc phase {position pitch} {
  return [format %.4f [expr {$position - floor($position / $pitch) * $pitch}]]
}

# M7, a pair every 11.502 um and one more pair at each slice centre line
# Each rail gets one strap 0.048 um from the centre line and one 0.688 um from it, on
# opposite sides, since the slice current reaches them over M6 at 1.32 ohm/um.
set m7_pitch [expr {$slice_pitch / 8}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -nets VDD -pitch $m7_pitch \
  -offset [phase [expr {$first_centre - 0.32}] $m7_pitch]
add_pdn_stripe -grid core -layer M7 -width 0.544 -nets VSS -pitch $m7_pitch \
  -offset [phase [expr {$first_centre + 0.32}] $m7_pitch]
foreach centre $slice_centres {
  set centre [expr {$centre - $core_left}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -nets VSS -pitch $m7_pitch \
    -offset [format %.4f [expr {$centre - 0.96}]] -number_of_straps 1
  add_pdn_stripe -grid core -layer M7 -width 0.544 -nets VDD -pitch $m7_pitch \
    -offset [format %.4f [expr {$centre + 0.96}]] -number_of_straps 1
}

# M5 and M7 over the partial-sum memories
# The analysis draws a memory's current at the middle of its M4 pins. A pair of M5 straps
# 0.096 um either side of that line takes it through V4 with almost no M4 in the path, and
# an M7 pair above carries it on with no M6 length.
set memory_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  lappend memory_centres [format %.3f [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2 - $core_left}]]
}
foreach centre [lsort -unique -real $memory_centres] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -nets VDD -pitch 2.7 \
    -offset [format %.4f [expr {$centre - 0.096}]] -number_of_straps 1
  add_pdn_stripe -grid core -layer M5 -width 0.12 -nets VSS -pitch 2.7 \
    -offset [format %.4f [expr {$centre + 0.096}]] -number_of_straps 1
  add_pdn_stripe -grid core -layer M7 -width 0.544 -nets VDD -pitch $m7_pitch \
    -offset [format %.4f [expr {$centre - 0.32}]] -number_of_straps 1
  add_pdn_stripe -grid core -layer M7 -width 0.544 -nets VSS -pitch $m7_pitch \
    -offset [format %.4f [expr {$centre + 0.32}]] -number_of_straps 1
}

# M8 over the slice pins
# Every 5.4 um a rail, like the M6 pins, and placed so that each pin runs 0.31 um from the
# edge of its own rail's strap. 1.7 um leaves the 1.0 um spacing that wide M8 needs.
set pin_vdd 1.437
add_pdn_stripe -grid core -layer M8 -width 1.7 -nets VDD -pitch 5.4 -offset [format %.4f [expr {$pin_vdd + 1.158}]]
add_pdn_stripe -grid core -layer M8 -width 1.7 -nets VSS -pitch 5.4 -offset [format %.4f [expr {$pin_vdd + 3.858}]]

# M9, 1.875 um every 5.751 um a rail, the two rails 1.0 um apart at each slice centre line
set m9_pitch [expr {$slice_pitch / 16}]
add_pdn_stripe -grid core -layer M9 -width 1.875 -nets VDD -pitch $m9_pitch \
  -offset [phase [expr {$first_centre - 1.4375}] $m9_pitch]
add_pdn_stripe -grid core -layer M9 -width 1.875 -nets VSS -pitch $m9_pitch \
  -offset [phase [expr {$first_centre + 1.4375}] $m9_pitch]

# The deck wants 45 nm between V6 cuts and V8 needs 0.114 um, so the pitches are set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, joined from M7 to their M6 pins
set block_masters {}
foreach {name lef lib} $block_views { lappend block_masters $name }
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $block_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.08 0.08}
