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

save_stage 2_floorplan
