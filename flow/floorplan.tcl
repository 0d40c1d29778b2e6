source flow/common.tcl

read_physical
read_libraries slow
read_verilog $build_dir/1_synth.v
link_design $design_name
read_constraints
check_constraints

source flow/$level/floorplan.tcl
check_macros

# taps, with rows cut back around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows under placement blockages go, with their taps, since no cell may use them
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

save_stage 2_floorplan
