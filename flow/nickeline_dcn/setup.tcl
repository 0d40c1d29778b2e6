set design_name nickeline_dcn

# The slice enters as a hardened block: its files are read for its port list only.
set rtl_files {
  rtl/dcn_pkg.sv
  rtl/dcn_sync.sv
  rtl/dcn_reset_sync.sv
  rtl/dcn_clock_gate.sv
  rtl/dcn_sram_2p_128x64.sv
  rtl/dcn_ahb_regs.sv
  rtl/dcn_config_cdc.sv
  rtl/dcn_feature_in.sv
  rtl/dcn_descriptor_in.sv
  rtl/dcn_quantize.sv
  rtl/dcn_sort9.sv
  rtl/dcn_tag_cache.sv
  rtl/dcn_tap_issue.sv
  rtl/dcn_slice_sum.sv
  rtl/dcn_modulate.sv
  rtl/dcn_tap_accumulate.sv
  rtl/dcn_partial_sum.sv
  rtl/dcn_requantize.sv
  rtl/dcn_result_out.sv
  rtl/dcn_sram_1p_64x256.sv
  rtl/dcn_window.sv
  rtl/dcn_interpolate.sv
  rtl/dcn_vector_store.sv
  rtl/dcn_weights.sv
  rtl/dcn_mac_array.sv
  rtl/dcn_slice.sv
  rtl/nickeline_dcn.sv
}
set block_views {
  dcn_slice build/dcn_slice/dcn_slice.lef build/dcn_slice/dcn_slice_@corner.lib
}

# synthesis
# The synchronizers keep their own modules so that no register merges across them.
set synth_keep_modules {dcn_sync dcn_reset_sync dcn_clock_gate dcn_sram_*}
# ABC maps the top's logic as synthesis wrote it, without the restructuring passes of the
# stock script. Those passes turned the requantizer's 48-bit prefix add into a carry chain
# 26 cells deep (896 ps at SS before wires, against 449 ps as written), and every sum of the
# top is such an adder. The 750 ps target leaves room for the wires and the clock offsets.
set synth_abc_script "+strash;&get,-n;&nf,{D};&put;topo;buffer,-c;upsize,{D};dnsize,{D}"
set synth_clock_period 750

# constraints
set sdc_func constraints/nickeline_dcn_func.sdc
set sdc_shift constraints/nickeline_dcn_shift.sdc

# floorplan
set slice_width 82.08
set slice_height 144.18
set slice_channel 9.936
set west_column 20.0
set east_column 28.0
# The spine was planned at 20 um and widened to 30 um after the first global route
# overflowed 1,503 times there, on M2, M4 and M6.
set spine_height 30.0
set macro_halo 2.0
set signal_layers {M1 M7}
set clock_layers {M4 M7}

# scan
set scan_chains {
  {core_clk scan_in[16] scan_out[16]}
  {core_clk scan_in[17] scan_out[17]}
  {core_clk scan_in[18] scan_out[18]}
  {hclk scan_in[19] scan_out[19]}
}

# power grid
set grid_pin_layer M9

# placement
set place_density 0.55

# routing
# The top keeps its routing after detailed routing (route_repair.tcl), so the repair at global
# route takes slew with a wider margin: a 44-load broadcast net met the limit there with 10%
# and read 0.324 ns against 0.32 ns after routing (top-signoff-4).
set route_slew_margin 30
