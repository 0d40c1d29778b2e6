proc extract_layout {name} {
  global build_dir kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef -corner slow $build_dir/$name.spef
  read_spef -corner fast $build_dir/$name.spef
}

proc needs_repair {} {
  if {[worst_slack -corner slow -max] < 0 || [worst_slack -corner fast -min] < 0} { return 1 }
  tee -quiet -variable report { report_check_types -max_slew -max_capacitance -violators }
  return [regexp {VIOLATED} $report]
}

# Nets that the replacements or a repair create carry no extracted parasitics, and the repair
# takes them for bare pins. Round 1 of eco-slice-2 repaired that way to +5 ps and extracted at
# -234 ps. The first repair therefore times every net from placement, and later rounds, on the
# extracted layout, only resize cells and swap pins, which creates no net.
proc repair_changes {start_cells setup_margin source} {
  if {$source eq "placement"} {
    estimate_parasitics -placement
    repair_design -slew_margin 5 -cap_margin 5
    report_changes $start_cells repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000 -skip_gate_cloning
  } else {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000 -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal
  }
  report_changes $start_cells repair_setup
  repair_timing -hold -hold_margin 3 -max_buffer_percent 2
  report_changes $start_cells repair_hold
  global_connect
}

# guides of every signal net, to route the unchanged ones again as they were
proc net_guides {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} { dict set nets [$net getName] $guides }
  }
  return $nets
}

proc restore_guides {net guides} {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach entry $guides {
    lassign $entry layer via_layer box congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

# legal rows with the cells of the round's start locked, then a new route
# Detailed routing does not take up the routed database where it left off: kept wires next to
# the changed ones gave 157,060 markers at 30% of its first pass in the slice. Guides kept from
# the incremental global route, with every wire gone, started the router at 15,438 markers and
# left 5 after 41 passes and four hours (eco-slice-1). So every signal wire goes, the changed nets
# take the guides of a new global route with the flow's settings, and every other net takes its
# guides from the round's start. From a new global route alone, the slice's weight broadcast and
# one upper clock net came out up to twice as long as frozen (eco-slice-3), and kept wires broke
# the router's connectivity check on five clock nets (eco-slice-4).
proc route_changes {round_cells round_nets round_guides round} {
  global build_dir flavours signal_layers
  set block [ord::get_db_block]
  set locked [lock_unchanged $round_cells]
  detailed_placement -max_displacement {1000 400}
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # new cells that legalization moved away are timed again in their rows, and only resized
  if {$round == 1} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10000 -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal
    set locked [lock_unchanged $round_cells]
    detailed_placement -max_displacement {1000 400}
    foreach inst $locked { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
  set changed [report_changes $round_cells "legalized, round $round"]
  set reroute {}
  foreach net [nets_to_reroute $changed $round_nets] { dict set reroute [$net getName] 1 }
  puts "round $round: [dict size $reroute] nets with changed cells or pins"

  # The incremental global route stays open through the repair, since a cell swap without it
  # crashed in the global router's callback (eco-top-1, round 2). Its guides give way to the
  # full route below, so congestion at its end is no error; it stopped round 3 of eco-slice-6
  # with GRT-0116.
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/eco_congestion_$round.rpt

  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  filler_placement [concat {*}[lmap flavour $flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
  global_connect
  check_placement -verbose
  set top_layer [lindex $signal_layers 1]
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  set_macro_extension 2
  global_route -congestion_iterations 30 -congestion_report_file $build_dir/eco_congestion_full_$round.rpt -verbose

  set kept 0
  dict for {name guides} $round_guides {
    if {[dict exists $reroute $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    restore_guides $net $guides
    incr kept
  }
  puts "round $round: $kept nets on the guides of the round's start"
  detailed_route -output_drc $build_dir/eco_route_drc_$round.rpt -save_guide_updates -verbose 1 -droute_end_iter 30
  if {![design_is_routed -verbose]} { error "some nets are not routed in round $round" }
}
