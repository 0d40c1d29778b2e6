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
# -234 ps. The first repair therefore times every net from placement, and the timing repair of
# later rounds, on the extracted layout, only resizes cells and swaps pins, which creates no net.
# Their design repair still runs, since the added capacitance took five frozen nets of the top
# past the slew limit that the placement estimate had met (eco-top-1).
proc repair_changes {start_cells setup_margin source} {
  if {$source eq "placement"} {
    estimate_parasitics -placement
    repair_design -slew_margin 5 -cap_margin 5
    upsize_slew_drivers
    report_changes $start_cells repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000 -skip_gate_cloning
  } else {
    repair_design -slew_margin 5 -cap_margin 5
    upsize_slew_drivers
    report_changes $start_cells repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000 -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal
  }
  report_changes $start_cells repair_setup
  repair_timing -hold -hold_margin 3 -max_buffer_percent 2
  report_changes $start_cells repair_hold
  global_connect
}

# The top's buffers into the slices drive some 200 um of wire, and three of them stayed over the
# slew limit after the design repair on the extracted layout (round 3 of eco-top-2). A buffer
# that still drives a slew miss takes the drive of 6 in its place, which keeps its route.
proc upsize_slew_drivers {} {
  tee -quiet -variable report { report_check_types -max_slew -violators }
  set block [ord::get_db_block]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/Y\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour] || $drive >= 6} continue
    puts "slew: $name [[$inst getMaster] getName] to BUFx6f_ASAP7_75t_$flavour"
    replace_cell $name BUFx6f_ASAP7_75t_$flavour
  }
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

proc pin_owners {pins} {
  return [lsort [lmap pin $pins { regsub {/[^/]+$} $pin {} }]]
}

# A net that reaches the cells of the round's start, each pin still on one of its guides, keeps
# them. A threshold swap, a pin swap or a resize in place then keeps the route that the repair
# was timed on. Round 2 of eco-slice-6 routed every net of its 325 resized cells anew, and its
# worst net, repaired on the extracted detour of round 1, took a new detour of 122.7 um. Pin
# swaps on the loads of the slice's vector broadcast still sent those nets to new routes while
# pin names were compared (eco-slice-8, -18.3 ps after a repair to +30 ps).
proc guides_cover_pins {net round_nets round_guides} {
  set name [$net getName]
  if {![dict exists $round_guides $name] || ![dict exists $round_nets $name]} { return 0 }
  if {[pin_owners [dict get $round_nets $name]] ne [pin_owners [net_pins $net]]} { return 0 }
  set boxes [lmap guide [dict get $round_guides $name] { lindex $guide 2 }]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set covered 0
    foreach box $boxes {
      if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} { return 0 }
  }
  return 1
}

# Guides on one layer join where they meet along an edge, and guides on neighbouring layers
# where they overlap. The saved guides of the frozen top left the M1 guide of one net's two pins
# only abutting the M2 guide beside it, and the router stopped on that net with DRT-0218 (round 1
# of eco-top-3). Such a net takes the guides of the new global route.
proc guides_connected {guides} {
  set shapes [lmap guide $guides {
    lassign $guide layer via_layer box
    list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set count [llength $shapes]
  set reached [list 0]
  set queue [list 0]
  while {[llength $queue]} {
    set queue [lassign $queue index]
    lassign [lindex $shapes $index] level x0 y0 x1 y1
    for {set other 0} {$other < $count} {incr other} {
      if {$other in $reached} continue
      lassign [lindex $shapes $other] other_level ox0 oy0 ox1 oy1
      set dx [expr {min($x1, $ox1) - max($x0, $ox0)}]
      set dy [expr {min($y1, $oy1) - max($y0, $oy0)}]
      set step [expr {abs($level - $other_level)}]
      if {($step == 0 && $dx >= 0 && $dy >= 0 && $dx + $dy > 0) || ($step == 1 && $dx > 0 && $dy > 0)} {
        lappend reached $other
        lappend queue $other
      }
    }
  }
  return [expr {[llength $reached] == $count}]
}

# The frozen layout leaves a strip inside the die edge empty, and the abstract that the parent
# holds obstructs only the area inside it. The ECO's router ran wires through that strip on M5
# and M6 (eco-slice-6), so the ECO view's obstructions differed from the parent's copy. Routing
# blockages keep the strip empty while the detailed router runs. The global router takes such a
# strip for a blocked edge gcell and ended with overflow (eco-slice-7).
proc edge_keepout {} {
  global start_bbox signal_layers
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign $start_bbox x0 y0 x1 y1
  set die [$block getDieArea]
  set strips {}
  if {$x0 > [$die xMin]} { lappend strips [list [$die xMin] [$die yMin] $x0 [$die yMax]] }
  if {$y0 > [$die yMin]} { lappend strips [list [$die xMin] [$die yMin] [$die xMax] $y0] }
  if {$x1 < [$die xMax]} { lappend strips [list $x1 [$die yMin] [$die xMax] [$die yMax]] }
  if {$y1 < [$die yMax]} { lappend strips [list [$die xMin] $y1 [$die xMax] [$die yMax]] }
  set obstructions {}
  set blocking 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq [lindex $signal_layers 0]} { set blocking 1 }
    if {$blocking} {
      foreach strip $strips {
        lassign [inset $strip [$layer getSpacing] $die] sx0 sy0 sx1 sy1
        if {$sx1 > $sx0 && $sy1 > $sy0} { lappend obstructions [odb::dbObstruction_create $block $layer $sx0 $sy0 $sx1 $sy1] }
      }
    }
    if {[$layer getName] eq [lindex $signal_layers 1]} break
  }
  puts "edge keep-out: [llength $strips] strips outside $start_bbox, [llength $obstructions] blockages"
  return $obstructions
}

# A strip stops one spacing short of the frozen layout, since the router keeps that spacing from
# a blockage (two markers against a flush strip on M5 in eco-slice-7).
proc inset {strip spacing die} {
  lassign $strip x0 y0 x1 y1
  if {$x0 > [$die xMin]} { incr x0 $spacing }
  if {$y0 > [$die yMin]} { incr y0 $spacing }
  if {$x1 < [$die xMax]} { incr x1 -$spacing }
  if {$y1 < [$die yMax]} { incr y1 -$spacing }
  return [list $x0 $y0 $x1 $y1]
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
  set in_place 0
  foreach net [nets_to_reroute $changed $round_nets] {
    if {[guides_cover_pins $net $round_nets $round_guides]} {
      incr in_place
      continue
    }
    dict set reroute [$net getName] 1
  }
  puts "round $round: [dict size $reroute] nets with changed cells or pins, $in_place more kept on their guides"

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
  set pieces 0
  dict for {name guides} $round_guides {
    if {[dict exists $reroute $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {![guides_connected $guides]} {
      incr pieces
      continue
    }
    restore_guides $net $guides
    incr kept
  }
  puts "round $round: $kept nets on the guides of the round's start, $pieces on new ones since theirs were in pieces"
  set keepout [edge_keepout]
  # The router runs its whole schedule of 64 passes, since it stops early once no marker is left.
  # Round 3 of eco-slice-9 stopped at pass 30 with one M3 spacing marker between VDD's M2-M5 via
  # stack and the output of a new NAND2 beside it.
  detailed_route -output_drc $build_dir/eco_route_drc_$round.rpt -save_guide_updates -verbose 1 -droute_end_iter 64
  if {![design_is_routed -verbose]} { error "some nets are not routed in round $round" }
  foreach obstruction $keepout { odb::dbObstruction_destroy $obstruction }
}
