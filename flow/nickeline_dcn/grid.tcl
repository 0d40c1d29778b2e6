# upper mesh
# The sign-off analysis draws each slice's current at the middle of its M6 pins, which is
# the slice's centre line, so the mesh is laid out from those lines. The slices stand
# 92.016 um apart, and the M7 and M9 pitches divide that exactly, so every slice sees the
# same pattern.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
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

# M7, a pair every 11.502 um with one at each slice centre line
# The slice current reaches M7 over M6 at 1.32 ohm/um, so the straps stand only 0.048 um
# either side of the line.
set m7_pitch [expr {$slice_pitch / 8}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -starts_with POWER \
  -offset [phase [expr {$first_centre - 0.32}] $m7_pitch]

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
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -starts_with POWER \
    -offset [format %.4f [expr {$centre - 0.096}]] -number_of_straps 1
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -starts_with POWER \
    -offset [format %.4f [expr {$centre - 0.32}]] -number_of_straps 1
}

# M8 over the slice pins
# Every 5.4 um a rail, like the M6 pins, and placed so that each pin runs 0.31 um from the
# edge of its own rail's strap. 1.7 um leaves the 1.0 um spacing that wide M8 needs.
set pin_vdd 1.437
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -starts_with POWER \
  -offset [format %.4f [expr {$pin_vdd + 1.158}]]

# M9, 1.874 um every 5.751 um a rail, the two rails 1.0 um apart at each slice centre line
set m9_pitch [expr {$slice_pitch / 16}]
add_pdn_stripe -grid core -layer M9 -width 1.874 -spacing 1.0 -pitch $m9_pitch -starts_with POWER \
  -offset [phase [expr {$first_centre - 1.437}] $m9_pitch]

# pdngen's own cut pitches break the deck's V6 and V8 spacing. V6 keeps the 0.34 by 0.08 um
# of top-signoff-2, 6 cuts at each M6 crossing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, joined from M7 to their M6 pins
set block_masters {}
foreach {name lef lib} $block_views { lappend block_masters $name }
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $block_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.34 0.08}
