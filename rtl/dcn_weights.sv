module dcn_weights
  import dcn_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         write_valid,
  input  logic [5:0]                   write_address,
  input  logic [1:0]                   write_quarter,
  input  logic [63:0]                  write_data,
  input  logic                         read_valid,
  input  logic [5:0]                   read_address,
  output logic [64*OUT_CHANNELS-1:0]   weights
);

  logic [2:0]       stage_clk;
  logic [2:0][63:0] stage;
  logic             word_write;
  logic [255:0]     read_data;

  // staging of quarters 0 to 2
  for (genvar quarter = 0; quarter < 3; quarter++) begin : g_quarter
    dcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_quarter == 2'(quarter))),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[quarter])
    );

    logic [63:0] quarter_q;

    always_ff @(posedge stage_clk[quarter]) begin
      quarter_q <= write_data;
    end

    assign stage[quarter] = quarter_q;
  end

  // word write with quarter 3, reads otherwise
  assign word_write = write_valid && (write_quarter == 2'd3);

  dcn_sram_1p_64x256 u_sram (
    .clk          (clk),
    .enable       (word_write || read_valid),
    .write_enable (word_write),
    .address      (word_write ? write_address : read_address),
    .write_data   ({write_data, stage}),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    weights <= read_data[64*OUT_CHANNELS-1:0];
  end

endmodule
