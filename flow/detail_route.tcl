source flow/common.tcl

open_stage 6_2_global_route
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]

detailed_route -output_drc $build_dir/6_3_route_drc.rpt -save_guide_updates -verbose 1

if {![design_is_routed -verbose]} { error "some nets are not routed" }

save_stage 6_3_route
