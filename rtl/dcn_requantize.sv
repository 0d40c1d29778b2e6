module dcn_requantize
  import dcn_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,
  input  logic                                    total_valid,
  input  logic [OUT_CHANNELS-1:0][PSUM_WIDTH-1:0] total_data,
  input  logic [15:0]                             cfg_scale,
  input  logic [4:0]                              cfg_shift,
  input  logic [7:0]                              cfg_zero_point,
  output logic                                    scaled_valid,
  output logic [OUT_CHANNELS-1:0][10:0]           scaled_value,
  output logic [OUT_CHANNELS-1:0]                 scaled_high,
  output logic [OUT_CHANNELS-1:0]                 scaled_low
);

  localparam int HALF_WIDTH = PSUM_WIDTH + 8;
  localparam int PRODUCT_WIDTH = PSUM_WIDTH + 16;

  logic                                       product_valid;
  logic                                       rounded_valid;
  logic [OUT_CHANNELS-1:0][HALF_WIDTH-1:0]    product_low;
  logic [OUT_CHANNELS-1:0][HALF_WIDTH-1:0]    product_high;
  logic [OUT_CHANNELS-1:0][PRODUCT_WIDTH-1:0] rounded;
  logic [PRODUCT_WIDTH-1:0]                   round_bit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      product_valid <= total_valid;
      rounded_valid <= product_valid;
      scaled_valid <= rounded_valid;
    end
  end

  // stage 1, the scale as two bytes
  always_ff @(posedge core_clk) begin
    if (total_valid) begin
      for (int o = 0; o < OUT_CHANNELS; o++) begin
        logic signed [HALF_WIDTH-1:0] value;
        logic signed [HALF_WIDTH-1:0] scale_low;
        logic signed [HALF_WIDTH-1:0] scale_high;
        value = HALF_WIDTH'(signed'(total_data[o]));
        scale_low = HALF_WIDTH'(cfg_scale[7:0]);
        scale_high = HALF_WIDTH'(cfg_scale[15:8]);
        product_low[o] <= value * scale_low;
        product_high[o] <= value * scale_high;
      end
    end
  end

  // stage 2, product and rounding bit
  assign round_bit = (cfg_shift == 5'd0) ? '0 : PRODUCT_WIDTH'(1) << (cfg_shift - 5'd1);

  always_ff @(posedge core_clk) begin
    if (product_valid) begin
      for (int o = 0; o < OUT_CHANNELS; o++) begin
        logic signed [HALF_WIDTH-1:0]    low_term;
        logic signed [HALF_WIDTH-1:0]    high_term;
        logic signed [PRODUCT_WIDTH-1:0] low_wide;
        logic signed [PRODUCT_WIDTH-1:0] high_wide;
        low_term = product_low[o];
        high_term = product_high[o];
        low_wide = PRODUCT_WIDTH'(low_term);
        high_wide = PRODUCT_WIDTH'(high_term) << 8;
        rounded[o] <= low_wide + high_wide + round_bit;
      end
    end
  end

  // stage 3, shift and zero point
  always_ff @(posedge core_clk) begin
    if (rounded_valid) begin
      for (int o = 0; o < OUT_CHANNELS; o++) begin
        logic signed [PRODUCT_WIDTH-1:0] rounded_term;
        logic signed [PRODUCT_WIDTH-1:0] shifted;
        logic signed [10:0]              near;
        logic signed [10:0]              zero_point;
        logic                            fits;
        rounded_term = rounded[o];
        shifted = rounded_term >>> cfg_shift;
        fits = shifted[PRODUCT_WIDTH-1:9] == '0 || shifted[PRODUCT_WIDTH-1:9] == '1;
        near = 11'(signed'(shifted[9:0]));
        zero_point = 11'(signed'(cfg_zero_point));
        scaled_value[o] <= near + zero_point;
        scaled_high[o] <= !fits && !shifted[PRODUCT_WIDTH-1];
        scaled_low[o] <= !fits && shifted[PRODUCT_WIDTH-1];
      end
    end
  end

endmodule
