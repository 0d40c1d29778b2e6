module nickeline_dcn_scan_tb;

  logic core_clk;
  logic hclk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  scan_shift_driver #(.CHAINS(20)) u_driver (
    .core_clk (core_clk),
    .hclk     (hclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  nickeline_dcn u_dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .feat_valid (1'b0),
    .feat_ready (),
    .feat_data  (256'd0),
    .desc_valid (1'b0),
    .desc_ready (),
    .desc_data  (256'd0),
    .res_valid  (),
    .res_data   (),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
