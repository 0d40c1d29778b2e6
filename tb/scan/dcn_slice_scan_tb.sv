module dcn_slice_scan_tb;

  logic core_clk;
  logic hclk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .core_clk (core_clk),
    .hclk     (hclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  dcn_slice u_dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .win_valid    (1'b0),
    .win_row      (3'd0),
    .win_slot     (7'd0),
    .win_data     (64'd0),
    .wgt_valid    (1'b0),
    .wgt_addr     (6'd0),
    .wgt_quarter  (2'd0),
    .tap_valid    (1'b0),
    .tap_row      (3'd0),
    .tap_slot     (7'd0),
    .tap_frac_row (2'd0),
    .tap_frac_col (2'd0),
    .tap_hit      (1'b0),
    .tap_entry    (4'd0),
    .tap_waddr    (6'd0),
    .sum_valid    (),
    .sum_data     (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
