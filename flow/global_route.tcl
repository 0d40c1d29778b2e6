source flow/common.tcl

open_stage_corners 6_1_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# routing layers
# M1 carries the cell pins only, and the tree's wires stay on the wider upper layers.
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_macro_extension 2

global_route -congestion_iterations 30 -congestion_report_file $build_dir/6_2_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Two rounds, because the nets that the first round touches are routed again at its end, and
# in the slice that cost the weight broadcast 105 ps after the repair had met timing.
# A level may ask for a wider slew margin (route_slew_margin in its setup.tcl).
set slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 10}]
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10000
  repair_timing -hold -hold_margin 6 -max_buffer_percent 20
  global_connect
  detailed_placement -max_displacement {1000 400}
  global_route -end_incremental -congestion_report_file $build_dir/6_2_congestion_repair$round.rpt
  estimate_parasitics -global_routing
  puts "repair round $round"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# filler
# Fill goes in ahead of detailed routing, so the router sees every row's final content. Each
# threshold flavour has its own implant layer, so each gets fill of its own flavour.
filler_placement [concat {*}[lmap flavour $flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose

check_macros
check_supplies
estimate_parasitics -global_routing
record_figures 6_2_global_route
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/6_2_global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/6_2_global_route_hold.rpt

save_stage 6_2_global_route
