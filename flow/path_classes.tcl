source flow/common.tcl

# the updated kit for an ECO database, the installed one otherwise
set rc_script $platform_dir/setRC.tcl
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  set library_dir $::env(KIT_DIR)/lib
  set rc_script $::env(KIT_DIR)/setRC.tcl
}
if {[info exists block_views] && [info exists ::env(BLOCK_DIR)]} {
  set views {}
  foreach {name lef lib} $block_views {
    lappend views $name $::env(BLOCK_DIR)/[file tail $lef] $::env(BLOCK_DIR)/[file tail $lib]
  }
  set block_views $views
}

# one corner a session, so each view gives its own delays
open_stage 6_final slow
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints
source $rc_script
set_propagated_clock [all_clocks]

proc class_slack {name args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    puts [format "%-32s %8s" $name "no path"]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-32s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst setup slack at SS by path class
puts "setup slack at SS by class, [file tail $build_dir]/6_final"
switch $design_name {
  dcn_slice {
    class_slack "multiplier (into the MAC array)" -to [get_pins u_mac_array/*/D]
    class_slack "interpolator" -to [get_pins u_interpolate/*/D]
    class_slack "vector store" -to [get_pins u_vector_store/*/D]
    class_slack "broadcast (from the ports)" -from [get_ports {win_* wgt_* tap_*}]
    class_slack "return (to the ports)" -to [get_ports {sum_valid sum_data*}]
  }
  nickeline_dcn {
    class_slack "requantizer" -to [get_pins u_requantize.*/D]
    class_slack "slice sum" -to [get_pins u_slice_sum.*/D]
    class_slack "tap accumulate" -to [get_pins u_tap_accumulate.*/D]
    class_slack "pass add" -to [get_pins u_partial_sum.*/D]
    class_slack "broadcast (to the slices)" -to [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]
    class_slack "return (from the slices)" -from [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]
  }
}
