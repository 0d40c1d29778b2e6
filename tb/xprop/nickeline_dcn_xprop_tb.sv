`timescale 1ns/1ps

module nickeline_dcn_xprop_tb;

  // Power-up is a joint reset (both low together for at least 8 hclk cycles), since only that
  // clears the configuration and the command handshake. Each domain is then reset alone for a
  // little more than its minimum length (8 core_clk, 2 hclk cycles). Every output is checked on
  // each falling edge of its clock from SETTLE_CYCLES cycles after the power-up release to the end.
  localparam int POWER_UP_CORE_CYCLES = 36;
  localparam int POWER_UP_HCLK_CYCLES = 12;
  localparam int CORE_RESET_CYCLES = 10;
  localparam int HCLK_RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_HCLK_CYCLES = 400;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_SHAPE = 12'h008;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h100;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4685 core_clk = !core_clk;
  always #1.25 hclk = !hclk;

  // ports
  logic feat_valid = 1'b0;
  logic [255:0] feat_data = '0;
  wire feat_ready;
  logic desc_valid = 1'b0;
  logic [255:0] desc_data = '0;
  wire desc_ready;
  wire res_valid;
  wire [31:0] res_data;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // one slave on the bus
  assign hready = hreadyout;

  nickeline_dcn u_dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .feat_valid (feat_valid),
    .feat_ready (feat_ready),
    .feat_data  (feat_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   ()
  );

  // checked outputs by clock
  wire [6:0] core_outputs = {u_dut.sum_valid, res_valid, desc_ready, feat_ready};
  wire [1:0] hclk_outputs = {hresp, hreadyout};
  string core_names [7] = '{"feat_ready", "desc_ready", "res_valid", "sum_valid[0]", "sum_valid[1]", "sum_valid[2]", "sum_valid[3]"};
  string hclk_names [2] = '{"hreadyout", "hresp"};

  int core_cycle = 0;
  int hclk_cycle = 0;
  int core_known [7];
  int hclk_known [2];
  int violations = 0;
  bit core_checking = 1'b0;
  bit hclk_checking = 1'b0;

  initial begin
    foreach (core_known[index]) core_known[index] = -1;
    foreach (hclk_known[index]) hclk_known[index] = -1;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  always @(negedge core_clk) begin
    foreach (core_known[index]) begin
      if ($isunknown(core_outputs[index])) begin
        core_known[index] = -1;
        if (core_checking) begin
          violations++;
          if (violations <= 20) $display("violation: %s is %b at core_clk cycle %0d", core_names[index], core_outputs[index], core_cycle);
        end
      end else if (core_known[index] < 0) begin
        core_known[index] = core_cycle;
      end
    end
  end

  always @(negedge hclk) begin
    foreach (hclk_known[index]) begin
      if ($isunknown(hclk_outputs[index])) begin
        hclk_known[index] = -1;
        if (hclk_checking) begin
          violations++;
          if (violations <= 20) $display("violation: %s is %b at hclk cycle %0d", hclk_names[index], hclk_outputs[index], hclk_cycle);
        end
      end else if (hclk_known[index] < 0) begin
        hclk_known[index] = hclk_cycle;
      end
    end
  end

  // power-up release, away from the sampling edges
  initial begin
    repeat (POWER_UP_CORE_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    $display("core_rst_n released after core_clk cycle %0d", POWER_UP_CORE_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (POWER_UP_HCLK_CYCLES) @(posedge hclk);
    #0.2 hresetn = 1'b1;
    $display("hresetn released after hclk cycle %0d", POWER_UP_HCLK_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge hclk);
    hclk_checking = 1'b1;
  end

  // AHB-Lite transfer with zero or more wait states
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    while (hready !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
  endtask

  task automatic register_traffic();
    transfer(1'b0, ADDRESS_STATUS, 32'd0);
    transfer(1'b0, ADDRESS_SHAPE, 32'd0);
    transfer(1'b1, ADDRESS_UNMAPPED, 32'd0);
    transfer(1'b1, ADDRESS_SHAPE, 32'h0000_0100);
    transfer(1'b1, ADDRESS_CTRL, 32'h0000_0001);
    repeat (40) @(posedge hclk);
    transfer(1'b0, ADDRESS_STATUS, 32'd0);
  endtask

  // idle streams, register transfers with a commit, then each domain reset alone
  initial begin
    wait (core_checking && hclk_checking);
    repeat (20) @(posedge hclk);
    register_traffic();

    repeat (20) @(posedge hclk);
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    $display("core_rst_n low alone for %0d core_clk cycles, released at core_clk cycle %0d", CORE_RESET_CYCLES, core_cycle);
    repeat (60) @(posedge hclk);
    register_traffic();

    repeat (20) @(posedge hclk);
    #0.2 hresetn = 1'b0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #0.2 hresetn = 1'b1;
    $display("hresetn low alone for %0d hclk cycles, released at hclk cycle %0d", HCLK_RESET_CYCLES, hclk_cycle);
    repeat (20) @(posedge hclk);
    register_traffic();
  end

  initial begin
    wait (core_checking && hclk_checking);
    repeat (RUN_HCLK_CYCLES) @(posedge hclk);
    foreach (core_known[index]) begin
      $display("%-12s known from core_clk cycle %0d", core_names[index], core_known[index]);
    end
    foreach (hclk_known[index]) begin
      $display("%-12s known from hclk cycle %0d", hclk_names[index], hclk_known[index]);
    end
    if (violations == 0) begin
      $display("xprop PASSED: no control output unknown from %0d cycles after the power-up release", SETTLE_CYCLES);
    end else begin
      $display("xprop FAILED: %0d unknown control output samples", violations);
    end
    $finish;
  end

endmodule
