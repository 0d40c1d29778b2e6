# The repair after routing routes every net again. At the top its incremental global route
# stopped with GRT-0232 after 1.9 hours (top-route-3), so the top keeps its routing and the
# close stage takes the last setup misses by threshold swaps.
set skip_route_repair 1

# markers left by the router
# The router's passes are bounded, and the top's route of top-route-5 ended with one short on
# M6. The nets of each marker lose their wires and are routed again, the rest staying as they are.
set marker_nets {}
set handle [open $build_dir/6_3_route_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] { dict set marker_nets [string map {\\ ""} $name] 1 }
}
close $handle

if {[dict size $marker_nets]} {
  set block [ord::get_db_block]
  foreach name [dict keys $marker_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "marker net $name is not in the design" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "routed again: $name"
  }
  set top_layer [lindex $signal_layers 1]
  set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]
  detailed_route -output_drc $build_dir/6_4_repair_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 30
  if {![design_is_routed -verbose]} { error "some nets are not routed" }
  set handle [open $build_dir/6_4_repair_drc.rpt]
  set left [regexp -all {violation type} [read $handle]]
  close $handle
  if {$left} { error "$left router markers left after routing the marker nets again" }
}
