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
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# upper mesh of the top
# M7 straps cross the slices and take their M6 pins, M8 and M9 carry the current from the
# bumps. The cut pitches keep the V6 and V8 arrays at the deck's spacing.
if {$grid_top_layer eq "M9"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  set block_masters {}
  foreach {name lef lib} $block_views { lappend block_masters $name }
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $block_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# memories, M4 pins up to the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_supplies unplaced

save_stage 4_pdn
