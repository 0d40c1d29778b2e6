source flow/platform.tcl
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} { set library_dir $::env(KIT_DIR)/lib }
set mode $::env(MODE)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)
set out_dir $::env(OUT_DIR)
file delete -force $out_dir
file mkdir $out_dir

# libraries of the corner
# The clock gates' CLK to GCLK arc has a when condition on ENA and SE, by which OpenSTA stops the
# rising edge once either input is held at 1. The session reads a copy without it, so the gated
# registers stay timed in both modes, as in sign-off.
proc without_gate_condition {lib} {
  global out_dir
  set handle [open $lib]
  if {[string match *.gz $lib]} { zlib push gunzip $handle }
  set text [read $handle]
  close $handle
  if {![regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
    error "$lib holds no clock gate condition to remove"
  }
  set copy $out_dir/[regsub {\.gz$} [file tail $lib] {}]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

set corner_names {}
dict for {name code} $corner_codes { dict set corner_names $code $name }
if {![dict exists $corner_names $corner]} { error "corner $corner is none of [dict keys $corner_names]" }
suppress_msg 1212
foreach lib [cell_libraries [dict get $corner_names $corner]] {
  if {[string match *_SEQ_* [file tail $lib]]} { set lib [without_gate_condition $lib] }
  read_liberty $lib
}
foreach lib $memory_libs { read_liberty $lib }
set_cmd_units -time ps -capacitance fF

# both levels, linked flat
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes nickeline_dcn
set slices [lsort [lmap cell [get_cells -filter "ref_name == dcn_slice" *] { get_full_name $cell }]]
if {![llength $slices]} { error "$::env(TOP_NETLIST) holds no dcn_slice instance" }

# parasitics, the slice's for every copy
foreach spef [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp -line {^\*DIVIDER\s+[/|]\s*$} $header]} { error "$spef states no hierarchy divider that sta reads" }
}
# A parasitic net that misses its netlist only warns, and is taken as a fault here.
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach slice $slices { read_spef -path $slice $::env(SLICE_SPEF) }
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -inline -line {^Warning.*$} $messages]
if {[llength $warnings]} { error "[llength $warnings] warnings on the parasitics, first [lindex $warnings 0]" }

# Unread input ports (desc_data[255:252], htrans[0]) drive nothing and are left out of
# extraction. Every other driver must be annotated.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set handle [open $out_dir/annotation.rpt]
set annotation [split [read $handle] \n]
close $handle
set counts [lmap line $annotation { if {![regexp {^Found (\d+) } $line -> count]} continue; set count }]
if {[llength $counts] != 2} { error "unparsed $out_dir/annotation.rpt" }
set unannotated {}
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "unparsed line in $out_dir/annotation.rpt: $line" }
  # the tree's dummy loads drive no pin
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  if {[llength [get_fanout -from $pin -flat -endpoints_only]]} { lappend unannotated $name }
}
if {[llength $unannotated]} { error "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]" }

# constraints of the mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $::env(SDC)
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# memory derates
# The top's constraints derate its partial-sum memories alone. The slices' window and weight
# memories have typical views only too, so they get the slice constraints' 10% here.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# checks as in sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# slack
set figures [open $out_dir/figures.tmp w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "clocks $clocks"
puts $figures "slices [llength $slices]"
puts $figures "top_netlist $::env(TOP_NETLIST)"
puts $figures "slice_netlist $::env(SLICE_NETLIST)"
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e9} { error "no $check path is timed" }
  puts $figures "${check}_wns_ps [format %.1f $worst]"
  puts $figures "${check}_tns_ps [format %.1f [total_negative_slack -$side]]"
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold.rpt

# core clock at every register and memory clock pin
# The arrivals are taken with the clocks propagated, also where the slack above was timed on
# ideal clocks.
set_propagated_clock [all_clocks]
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
foreach memory [get_cells -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $memory -filter "is_clock == 1"] { dict set sinks [get_full_name $pin] $pin }
}
set arrivals [open $out_dir/arrivals.txt w]
set late {}
set early {}
set unclocked {}
dict for {name pin} $sinks {
  set reaching [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $reaching]} { lappend unclocked $name }
  if {"core_clk" ni $reaching} continue
  set latest [get_property $pin arrival_max_rise]
  set earliest [get_property $pin arrival_min_rise]
  foreach time [list $latest $earliest] {
    if {![string is double -strict $time] || abs($time) > 1e9} { error "no core_clk arrival at $name ($time)" }
  }
  puts $arrivals "$name $latest $earliest"
  lappend late [list $latest $name]
  lappend early [list $earliest $name]
}
close $arrivals
if {[llength $unclocked]} { error "no clock reaches [llength $unclocked] register clock pins, first [lindex $unclocked 0]" }
if {![llength $late]} { error "core_clk reaches no register" }
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
puts $figures "core_clk_sinks [llength $late]"
puts $figures "late_first_ps [format %.1f [lindex $late 0 0]] [lindex $late 0 1]"
puts $figures "late_last_ps [format %.1f [lindex $late end 0]] [lindex $late end 1]"
puts $figures "late_skew_ps [format %.1f [expr {[lindex $late end 0] - [lindex $late 0 0]}]]"
puts $figures "early_skew_ps [format %.1f [expr {[lindex $early end 0] - [lindex $early 0 0]}]]"
close $figures
file rename -force $out_dir/figures.tmp $out_dir/figures.txt
