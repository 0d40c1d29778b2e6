module dcn_result_out
  import dcn_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scaled_valid,
  input  logic [OUT_CHANNELS-1:0][10:0] scaled_value,
  input  logic [OUT_CHANNELS-1:0]       scaled_high,
  input  logic [OUT_CHANNELS-1:0]       scaled_low,
  output logic                          res_valid,
  output logic [31:0]                   res_data
);

  logic [OUT_CHANNELS-1:0][7:0] clamped;

  // clamp to INT8
  always_comb begin
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      logic signed [10:0] value;
      value = scaled_value[o];
      if (scaled_low[o]) begin
        clamped[o] = 8'h80;
      end else if (scaled_high[o] || value > 11'sd127) begin
        clamped[o] = 8'h7f;
      end else if (value < -11'sd128) begin
        clamped[o] = 8'h80;
      end else begin
        clamped[o] = value[7:0];
      end
    end
  end

  // result register, zero between results
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= scaled_valid;
    end
  end

  // the reset also clears the data, so a result caught by it never shows without its valid
  always_ff @(posedge core_clk) begin
    res_data <= '0;
    if (scaled_valid && core_rst_n) begin
      res_data[8*OUT_CHANNELS-1:0] <= clamped;
    end
  end

endmodule
