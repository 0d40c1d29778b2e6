set design_name dcn_slice

set rtl_files {
  rtl/dcn_pkg.sv
  rtl/dcn_sram_2p_128x64.sv
  rtl/dcn_sram_1p_64x256.sv
  rtl/dcn_clock_gate.sv
  rtl/dcn_window.sv
  rtl/dcn_interpolate.sv
  rtl/dcn_vector_store.sv
  rtl/dcn_weights.sv
  rtl/dcn_mac_array.sv
  rtl/dcn_slice.sv
}

# synthesis
# Every unit keeps its own module, so ABC maps the multiplier trees one unit at a time.
set synth_keep_modules {dcn_window dcn_interpolate dcn_vector_store dcn_weights dcn_mac_array dcn_clock_gate dcn_sram_*}
set synth_clock_period 937

# constraints
set sdc_func constraints/dcn_slice_func.sdc
set sdc_shift constraints/dcn_slice_shift.sdc

# floorplan
set die_width 82.08
set die_height 144.18
set macro_halo 2.0
set signal_layers {M1 M6}
set clock_layers {M4 M6}

# scan
set scan_chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
  {core_clk scan_in[2] scan_out[2]}
  {core_clk scan_in[3] scan_out[3]}
}

# power grid
set grid_pin_layer M6
set grid_top_layer M6

# placement
set place_density 0.62
set target_utilization 0.52
