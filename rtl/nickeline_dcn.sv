module nickeline_dcn
  import dcn_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [255:0] feat_data,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,

  output logic         res_valid,
  output logic [31:0]  res_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // core reset
  logic early_reset_n;
  logic reset_n;

  dcn_reset_sync u_core_reset (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .raw_reset_n   (core_rst_n),
    .early_reset_n (early_reset_n),
    .reset_n       (reset_n)
  );

  // register file on hclk
  logic              request_toggle;
  logic              clear_request;
  logic              held_commit;
  logic              held_load;
  logic [6:0]        held_width_m1;
  logic [2:0]        held_passes;
  logic [11:0]       held_rows_m1;
  logic [15:0]       held_scale;
  logic [4:0]        held_shift;
  logic [7:0]        held_zero_point;
  logic [3:0][31:0]  held_bias;
  logic              acknowledge_toggle;
  logic              clear_acknowledge;
  logic              status_group_active;
  logic              status_load_active;

  dcn_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .core_rst_n         (core_rst_n),
    .request_toggle     (request_toggle),
    .clear_request      (clear_request),
    .held_commit        (held_commit),
    .held_load          (held_load),
    .held_width_m1      (held_width_m1),
    .held_passes        (held_passes),
    .held_rows_m1       (held_rows_m1),
    .held_scale         (held_scale),
    .held_shift         (held_shift),
    .held_zero_point    (held_zero_point),
    .held_bias          (held_bias),
    .acknowledge_toggle (acknowledge_toggle),
    .clear_acknowledge  (clear_acknowledge),
    .core_group_active  (status_group_active),
    .core_load_active   (status_load_active)
  );

  // configuration crossing
  logic              group_active;
  logic              load_active;
  logic              cmd_take;
  logic              cmd_valid;
  logic              cmd_commit;
  logic              cmd_load;
  logic [6:0]        cfg_width_m1;
  logic [2:0]        cfg_passes;
  logic [11:0]       cfg_rows_m1;
  logic [15:0]       cfg_scale;
  logic [4:0]        cfg_shift;
  logic [7:0]        cfg_zero_point;
  logic [3:0][31:0]  cfg_bias;

  dcn_config_cdc u_config_cdc (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .request_toggle      (request_toggle),
    .clear_request       (clear_request),
    .held_commit         (held_commit),
    .held_load           (held_load),
    .held_width_m1       (held_width_m1),
    .held_passes         (held_passes),
    .held_rows_m1        (held_rows_m1),
    .held_scale          (held_scale),
    .held_shift          (held_shift),
    .held_zero_point     (held_zero_point),
    .held_bias           (held_bias),
    .acknowledge_toggle  (acknowledge_toggle),
    .clear_acknowledge   (clear_acknowledge),
    .status_group_active (status_group_active),
    .status_load_active  (status_load_active),
    .group_active        (group_active),
    .load_active         (load_active),
    .cmd_take            (cmd_take),
    .cmd_valid           (cmd_valid),
    .cmd_commit          (cmd_commit),
    .cmd_load            (cmd_load),
    .cfg_width_m1        (cfg_width_m1),
    .cfg_passes          (cfg_passes),
    .cfg_rows_m1         (cfg_rows_m1),
    .cfg_scale           (cfg_scale),
    .cfg_shift           (cfg_shift),
    .cfg_zero_point      (cfg_zero_point),
    .cfg_bias            (cfg_bias)
  );

  // feature stream and group control
  logic          desc_accept;
  logic          desc_complete;
  logic          group_run;
  logic          group_clear;
  logic          column_done;
  logic          win_valid;
  logic [2:0]    win_row;
  logic [6:0]    win_slot;
  logic          wgt_valid;
  logic [5:0]    wgt_addr;
  logic [1:0]    wgt_quarter;
  logic [255:0]  lane_data;

  dcn_feature_in u_feature_in (
    .core_clk      (core_clk),
    .early_reset_n (early_reset_n),
    .reset_n       (reset_n),
    .feat_valid    (feat_valid),
    .feat_ready    (feat_ready),
    .feat_data     (feat_data),
    .cfg_width_m1  (cfg_width_m1),
    .cfg_passes    (cfg_passes),
    .cfg_rows_m1   (cfg_rows_m1),
    .cmd_valid     (cmd_valid),
    .cmd_load      (cmd_load),
    .cmd_take      (cmd_take),
    .group_active  (group_active),
    .load_active   (load_active),
    .desc_accept   (desc_accept),
    .desc_complete (desc_complete),
    .group_run     (group_run),
    .group_clear   (group_clear),
    .column_done   (column_done),
    .win_valid     (win_valid),
    .win_row       (win_row),
    .win_slot      (win_slot),
    .wgt_valid     (wgt_valid),
    .wgt_addr      (wgt_addr),
    .wgt_quarter   (wgt_quarter),
    .lane_data     (lane_data)
  );

  // descriptor stream
  logic          pix_valid;
  logic [251:0]  pix_desc;
  logic [6:0]    pix_x;
  logic [6:0]    pix_width_m1;
  logic [6:0]    pix_base;
  logic [2:0]    pix_pass;
  logic          pix_first_pass;
  logic          pix_last_pass;
  logic          pix_pass_start;

  dcn_descriptor_in u_descriptor_in (
    .core_clk       (core_clk),
    .early_reset_n  (early_reset_n),
    .reset_n        (reset_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data[251:0]),
    .cfg_width_m1   (cfg_width_m1),
    .cfg_passes     (cfg_passes),
    .cfg_rows_m1    (cfg_rows_m1),
    .group_run      (group_run),
    .group_clear    (group_clear),
    .column_done    (column_done),
    .desc_accept    (desc_accept),
    .desc_complete  (desc_complete),
    .pix_valid      (pix_valid),
    .pix_desc       (pix_desc),
    .pix_x          (pix_x),
    .pix_width_m1   (pix_width_m1),
    .pix_base       (pix_base),
    .pix_pass       (pix_pass),
    .pix_first_pass (pix_first_pass),
    .pix_last_pass  (pix_last_pass),
    .pix_pass_start (pix_pass_start)
  );

  // quantize
  logic             quant_valid;
  logic [8:0][13:0] quant_tag;
  logic [8:0][7:0]  quant_m;
  logic [6:0]       quant_x;
  logic [6:0]       quant_base;
  logic [2:0]       quant_pass;
  logic             quant_first_pass;
  logic             quant_last_pass;
  logic             quant_pass_start;

  dcn_quantize u_quantize (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .pix_valid        (pix_valid),
    .pix_desc         (pix_desc),
    .pix_x            (pix_x),
    .pix_width_m1     (pix_width_m1),
    .pix_base         (pix_base),
    .pix_pass         (pix_pass),
    .pix_first_pass   (pix_first_pass),
    .pix_last_pass    (pix_last_pass),
    .pix_pass_start   (pix_pass_start),
    .quant_valid      (quant_valid),
    .quant_tag        (quant_tag),
    .quant_m          (quant_m),
    .quant_x          (quant_x),
    .quant_base       (quant_base),
    .quant_pass       (quant_pass),
    .quant_first_pass (quant_first_pass),
    .quant_last_pass  (quant_last_pass),
    .quant_pass_start (quant_pass_start)
  );

  // sorting network
  logic             sort_valid;
  logic [8:0][13:0] sort_tag;
  logic [8:0][3:0]  sort_tap;
  logic [8:0]       sort_group_first;

  dcn_sort9 u_sort9 (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .quant_valid      (quant_valid),
    .quant_tag        (quant_tag),
    .sort_valid       (sort_valid),
    .sort_tag         (sort_tag),
    .sort_tap         (sort_tap),
    .sort_group_first (sort_group_first)
  );

  // tap issue and tag cache
  logic        tap_valid;
  logic [2:0]  tap_row;
  logic [6:0]  tap_slot;
  logic [1:0]  tap_frac_row;
  logic [1:0]  tap_frac_col;
  logic        tap_hit;
  logic [3:0]  tap_entry;
  logic [5:0]  tap_waddr;
  logic [7:0]  side_m;
  logic        side_last;
  logic [6:0]  pixel_x;
  logic        pixel_first_pass;
  logic        pixel_last_pass;

  dcn_tap_issue u_tap_issue (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .sort_valid       (sort_valid),
    .sort_tag         (sort_tag),
    .sort_tap         (sort_tap),
    .sort_group_first (sort_group_first),
    .quant_m          (quant_m),
    .quant_x          (quant_x),
    .quant_base       (quant_base),
    .quant_pass       (quant_pass),
    .quant_first_pass (quant_first_pass),
    .quant_last_pass  (quant_last_pass),
    .quant_pass_start (quant_pass_start),
    .tap_valid        (tap_valid),
    .tap_row          (tap_row),
    .tap_slot         (tap_slot),
    .tap_frac_row     (tap_frac_row),
    .tap_frac_col     (tap_frac_col),
    .tap_hit          (tap_hit),
    .tap_entry        (tap_entry),
    .tap_waddr        (tap_waddr),
    .side_m           (side_m),
    .side_last        (side_last),
    .pixel_x          (pixel_x),
    .pixel_first_pass (pixel_first_pass),
    .pixel_last_pass  (pixel_last_pass)
  );

  // slices
  logic [SLICES-1:0]                             sum_valid;
  logic [SLICES-1:0][MAC_WIDTH*OUT_CHANNELS-1:0] sum_data;

  dcn_slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .win_valid    (win_valid),
    .win_row      (win_row),
    .win_slot     (win_slot),
    .win_data     (lane_data[63:0]),
    .wgt_valid    (wgt_valid),
    .wgt_addr     (wgt_addr),
    .wgt_quarter  (wgt_quarter),
    .tap_valid    (tap_valid),
    .tap_row      (tap_row),
    .tap_slot     (tap_slot),
    .tap_frac_row (tap_frac_row),
    .tap_frac_col (tap_frac_col),
    .tap_hit      (tap_hit),
    .tap_entry    (tap_entry),
    .tap_waddr    (tap_waddr),
    .sum_valid    (sum_valid[0]),
    .sum_data     (sum_data[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  dcn_slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .win_valid    (win_valid),
    .win_row      (win_row),
    .win_slot     (win_slot),
    .win_data     (lane_data[127:64]),
    .wgt_valid    (wgt_valid),
    .wgt_addr     (wgt_addr),
    .wgt_quarter  (wgt_quarter),
    .tap_valid    (tap_valid),
    .tap_row      (tap_row),
    .tap_slot     (tap_slot),
    .tap_frac_row (tap_frac_row),
    .tap_frac_col (tap_frac_col),
    .tap_hit      (tap_hit),
    .tap_entry    (tap_entry),
    .tap_waddr    (tap_waddr),
    .sum_valid    (sum_valid[1]),
    .sum_data     (sum_data[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  dcn_slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .win_valid    (win_valid),
    .win_row      (win_row),
    .win_slot     (win_slot),
    .win_data     (lane_data[191:128]),
    .wgt_valid    (wgt_valid),
    .wgt_addr     (wgt_addr),
    .wgt_quarter  (wgt_quarter),
    .tap_valid    (tap_valid),
    .tap_row      (tap_row),
    .tap_slot     (tap_slot),
    .tap_frac_row (tap_frac_row),
    .tap_frac_col (tap_frac_col),
    .tap_hit      (tap_hit),
    .tap_entry    (tap_entry),
    .tap_waddr    (tap_waddr),
    .sum_valid    (sum_valid[2]),
    .sum_data     (sum_data[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  dcn_slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .win_valid    (win_valid),
    .win_row      (win_row),
    .win_slot     (win_slot),
    .win_data     (lane_data[255:192]),
    .wgt_valid    (wgt_valid),
    .wgt_addr     (wgt_addr),
    .wgt_quarter  (wgt_quarter),
    .tap_valid    (tap_valid),
    .tap_row      (tap_row),
    .tap_slot     (tap_slot),
    .tap_frac_row (tap_frac_row),
    .tap_frac_col (tap_frac_col),
    .tap_hit      (tap_hit),
    .tap_entry    (tap_entry),
    .tap_waddr    (tap_waddr),
    .sum_valid    (sum_valid[3]),
    .sum_data     (sum_data[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // slice sum and modulation
  logic                                         slice_sum_valid;
  logic [OUT_CHANNELS-1:0][SLICE_SUM_WIDTH-1:0] slice_sum_data;
  logic                                         mod_valid;
  logic                                         mod_last;
  logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0]   mod_sum;
  logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0]   mod_carry;
  logic [OUT_CHANNELS-1:0]                      mod_round;

  dcn_slice_sum u_slice_sum (
    .core_clk        (core_clk),
    .core_rst_n      (reset_n),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .slice_sum_valid (slice_sum_valid),
    .slice_sum_data  (slice_sum_data)
  );

  dcn_modulate u_modulate (
    .core_clk        (core_clk),
    .core_rst_n      (reset_n),
    .slice_sum_valid (slice_sum_valid),
    .slice_sum_data  (slice_sum_data),
    .side_m          (side_m),
    .side_last       (side_last),
    .mod_valid       (mod_valid),
    .mod_last        (mod_last),
    .mod_sum         (mod_sum),
    .mod_carry       (mod_carry),
    .mod_round       (mod_round)
  );

  // tap sum, partial sums and requantization
  logic                                       acc_final;
  logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0] acc_data;
  logic                                       total_valid;
  logic [OUT_CHANNELS-1:0][PSUM_WIDTH-1:0]    total_data;
  logic                                       scaled_valid;
  logic [OUT_CHANNELS-1:0][10:0]              scaled_value;
  logic [OUT_CHANNELS-1:0]                    scaled_high;
  logic [OUT_CHANNELS-1:0]                    scaled_low;

  dcn_tap_accumulate u_tap_accumulate (
    .core_clk   (core_clk),
    .core_rst_n (reset_n),
    .mod_valid  (mod_valid),
    .mod_last   (mod_last),
    .mod_sum    (mod_sum),
    .mod_carry  (mod_carry),
    .mod_round  (mod_round),
    .acc_final  (acc_final),
    .acc_data   (acc_data)
  );

  dcn_partial_sum u_partial_sum (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .acc_final        (acc_final),
    .acc_data         (acc_data),
    .pixel_x          (pixel_x),
    .pixel_first_pass (pixel_first_pass),
    .pixel_last_pass  (pixel_last_pass),
    .cfg_bias         (cfg_bias[OUT_CHANNELS-1:0]),
    .total_valid      (total_valid),
    .total_data       (total_data)
  );

  dcn_requantize u_requantize (
    .core_clk       (core_clk),
    .core_rst_n     (reset_n),
    .total_valid    (total_valid),
    .total_data     (total_data),
    .cfg_scale      (cfg_scale),
    .cfg_shift      (cfg_shift),
    .cfg_zero_point (cfg_zero_point),
    .scaled_valid   (scaled_valid),
    .scaled_value   (scaled_value),
    .scaled_high    (scaled_high),
    .scaled_low     (scaled_low)
  );

  dcn_result_out u_result_out (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .scaled_valid (scaled_valid),
    .scaled_value (scaled_value),
    .scaled_high  (scaled_high),
    .scaled_low   (scaled_low),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // top scan chains are stitched in the flow
  assign scan_out[19:16] = '0;

endmodule
