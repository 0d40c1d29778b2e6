source flow/common.tcl

open_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer instances
# Slang gives every kept module the path of its one instance, so the instance path of each
# dcn_sync and dcn_reset_sync is rebuilt from the parent modules of the synthesized netlist.
set handle [open $build_dir/1_synth.v]
set netlist [read $handle]
close $handle
set parents {}
set module ""
foreach line [split $netlist \n] {
  if {[regexp {^module \\?(\S+)} $line -> module]} continue
  if {[regexp {^\s+\\?(\S+\$\S+)\s+\\?(\S+)\s+\($} $line -> child instance]} {
    dict set parents $child [list $module $instance]
  }
}

proc instance_path {module} {
  global parents
  if {![dict exists $parents $module]} { return "" }
  lassign [dict get $parents $module] parent instance
  set prefix [instance_path $parent]
  return [expr {$prefix eq "" ? $instance : "$prefix/$instance"}]
}

set synchronizers {}
foreach module [dict keys $parents] {
  if {[regexp {^(dcn_sync|dcn_reset_sync)\$} $module]} { lappend synchronizers [instance_path $module]/ }
}
puts "synchronizers kept off the chains: [llength $synchronizers]"

proc in_synchronizer {name} {
  foreach prefix $::synchronizers {
    if {[string first $prefix [string map {\\ {}} $name]] == 0} { return 1 }
  }
  return 0
}

# swap to scan flops
# SDFH keeps the drive and threshold flavour of the DFFHQN it replaces, with the scan
# input left open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  if {[in_synchronizer [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, plain synchronizer flops: $kept"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![in_synchronizer [$inst getName]]} {
    error "[$inst getName] is a flop left without scan"
  }
}

save_stage 3_scan
