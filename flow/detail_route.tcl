source flow/common.tcl

open_stage 6_2_global_route
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]

# The top's router reached one marker by its 12th pass, kept it for 35 more and then spent 40
# minutes in one pass without end (top-route-5), so the passes are bounded and what is left
# stands in the marker report.
detailed_route -output_drc $build_dir/6_3_route_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 30

if {![design_is_routed -verbose]} { error "some nets are not routed" }

save_stage 6_3_route
