module dcn_modulate
  import dcn_pkg::*;
(
  input  logic                                         core_clk,
  input  logic                                         core_rst_n,
  input  logic                                         slice_sum_valid,
  input  logic [OUT_CHANNELS-1:0][SLICE_SUM_WIDTH-1:0] slice_sum_data,
  input  logic [7:0]                                   side_m,
  input  logic                                         side_last,
  output logic                                         mod_valid,
  output logic                                         mod_last,
  output logic [OUT_CHANNELS-1:0][SLICE_SUM_WIDTH-1:0] mod_data
);

  localparam int PRODUCT_WIDTH = SLICE_SUM_WIDTH + 9;

  logic [OUT_CHANNELS-1:0][SLICE_SUM_WIDTH-1:0] scaled;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mod_valid <= 1'b0;
      mod_last <= 1'b0;
    end else begin
      mod_valid <= slice_sum_valid;
      mod_last <= side_last;
    end
  end

  // m carries eight fraction bits, rounded half up
  always_comb begin
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      logic signed [PRODUCT_WIDTH-1:0] sum_wide;
      logic signed [PRODUCT_WIDTH-1:0] m_wide;
      sum_wide = PRODUCT_WIDTH'(signed'(slice_sum_data[o]));
      m_wide = PRODUCT_WIDTH'(side_m);
      scaled[o] = SLICE_SUM_WIDTH'((sum_wide * m_wide + PRODUCT_WIDTH'(128)) >>> 8);
    end
  end

  always_ff @(posedge core_clk) begin
    mod_data <= scaled;
  end

  // the last tap of a pixel always carries a slice sum
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !side_last || slice_sum_valid);

endmodule
