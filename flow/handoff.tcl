# one view a session: VIEW is spef (with the LEF) or liberty at CORNER (SS, TT or FF)
set ::env(BUILD_DIR) $::env(SOURCE_DIR)
source flow/common.tcl
set out_dir $::env(HANDOFF_DIR)
set view $::env(VIEW)
file mkdir $out_dir

# the updated kit for an ECO database, the installed one otherwise
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : ""}]
if {$kit_dir ne ""} {
  set library_dir $kit_dir/lib
  set rc_dir $kit_dir
} else {
  set rc_dir $platform_dir
}

# The kit has one set of extraction rules, so one SPEF serves every Liberty corner.
set spef $out_dir/${design_name}_rc_nominal.spef

switch $view {
  spef {
    # the abstract first, since extraction drops the router's patches
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
    write_spef $spef
  }
  liberty {
    set code $::env(CORNER)
    set corner_names {}
    dict for {name value} $corner_codes { dict set corner_names $value $name }
    if {![dict exists $corner_names $code]} { error "corner $code is none of [dict keys $corner_names]" }
    set corner [dict get $corner_names $code]

    # hardened blocks by the views handed off beside this level
    if {[info exists block_views]} {
      set views {}
      foreach {name lef lib} $block_views {
        lappend views $name $::env(BLOCK_DIR)/$name.lef $::env(BLOCK_DIR)/${name}_$code.lib
      }
      set block_views $views
    }
    open_stage 6_final $corner
    read_spef $spef

    # The views must not count the port driver into every arc, so the drivers are skipped here.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_constraints
    if {$kit_dir ne ""} { source $kit_dir/setRC.tcl }
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${design_name}_$code -cell_name $design_name $out_dir/${design_name}_$code.lib
  }
  default { error "view $view is none of spef, liberty" }
}
