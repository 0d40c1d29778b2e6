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

  localparam int WIDTH = PSUM_WIDTH + 16;
  localparam int ROWS = 11;
  localparam int DIGITS = 9;
  localparam int ROW_WIDTH = PSUM_WIDTH + 2;
  localparam int LEFT = 2;

  logic                                            product_valid;
  logic                                            rounded_valid;
  logic [OUT_CHANNELS-1:0][LEFT-1:0][WIDTH-1:0]    partial;
  logic [OUT_CHANNELS-1:0][LEFT-1:0][WIDTH-1:0]    partial_q;
  logic [OUT_CHANNELS-1:0][WIDTH-1:0]              rounded;
  logic [OUT_CHANNELS-1:0][WIDTH-1:0]              rounded_q;
  logic [WIDTH-1:0]                                constant_row;
  logic [WIDTH-1:0]                                constant_row_q;
  logic [DIGITS-1:0]                               digit_one;
  logic [DIGITS-1:0]                               digit_two;
  logic [DIGITS-1:0]                               digit_negative;
  logic [DIGITS-1:0]                               digit_one_q;
  logic [DIGITS-1:0]                               digit_two_q;
  logic [DIGITS-1:0]                               digit_negative_q;
  logic [WIDTH-1:0]                                negate_row;
  logic [WIDTH-1:0]                                negate_row_q;
  logic [OUT_CHANNELS-1:0][10:0]                   shifted_value;
  logic [OUT_CHANNELS-1:0]                         shifted_high;
  logic [OUT_CHANNELS-1:0]                         shifted_low;

  // carry-save reduction, three rows into two per level
  function automatic logic [LEFT-1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows_in);
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int                         count;
    int                         produced;

    rows = rows_in;
    count = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > LEFT) begin
        next = '0;
        produced = 0;
        for (int i = 0; i + 2 < ROWS; i = i + 3) begin
          if (i + 2 < count) begin
            next[produced] = rows[i] ^ rows[i+1] ^ rows[i+2];
            next[produced+1] = ((rows[i] & rows[i+1]) | (rows[i] & rows[i+2]) | (rows[i+1] & rows[i+2])) << 1;
            produced = produced + 2;
          end
        end
        for (int i = 0; i < ROWS; i++) begin
          if (i >= count - count % 3 && i < count) begin
            next[produced] = rows[i];
            produced = produced + 1;
          end
        end
        rows = next;
        count = produced;
      end
    end
    return rows[LEFT-1:0];
  endfunction

  // Kogge-Stone adder, written out so that the carry depth stays logarithmic
  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic carry_in);
    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    half_sum = a ^ b;
    group_generate = a & b;
    group_propagate = half_sum;
    group_generate[0] = group_generate[0] | (half_sum[0] & carry_in);
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = WIDTH - 1; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    return half_sum ^ {group_generate[WIDTH-2:0], carry_in};
  endfunction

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

  // Booth rows flip their sign bit, which adds 2^33 at each row position. This constant
  // takes the offsets back, so that no row needs sign extension.
  function automatic logic [WIDTH-1:0] booth_correction();
    logic [WIDTH-1:0] offsets;
    offsets = '0;
    for (int k = 0; k < DIGITS; k++) begin
      offsets = offsets + (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * k));
    end
    return '0 - offsets;
  endfunction

  localparam logic [WIDTH-1:0] BOOTH_CORRECTION = booth_correction();

  // The rounding bit sits below bit 31 and the correction above bit 32, so they share a row
  assign constant_row = BOOTH_CORRECTION | ((cfg_shift == 5'd0) ? '0 : WIDTH'(1) << (cfg_shift - 5'd1));

  // radix-4 digits of the unsigned scale
  always_comb begin
    logic [18:0] scale_bits;
    scale_bits = {2'b00, cfg_scale, 1'b0};
    negate_row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0] window;
      window = scale_bits[2*k +: 3];
      digit_one[k] = window[1] ^ window[0];
      digit_two[k] = (window == 3'b100) || (window == 3'b011);
      digit_negative[k] = window[2] && (window[1:0] != 2'b11);
      negate_row[2*k] = digit_negative[k];
    end
  end

  // The scale's digits and the constant row are registered, so that the path from the
  // configuration registers into stage 1 carries no recoding. The applied configuration
  // changes only while the engine is idle, so the cycle of delay is never seen.
  always_ff @(posedge core_clk) begin
    digit_one_q <= digit_one;
    digit_two_q <= digit_two;
    digit_negative_q <= digit_negative;
    negate_row_q <= negate_row;
    constant_row_q <= constant_row;
  end

  // stage 1, nine Booth rows and two constant rows reduced to two rows
  always_comb begin
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      logic signed [PSUM_WIDTH-1:0] value;
      logic [ROW_WIDTH-1:0]         single;
      logic [ROW_WIDTH-1:0]         double;
      logic [ROWS-1:0][WIDTH-1:0]   rows;
      value = total_data[o];
      single = ROW_WIDTH'(value);
      double = single << 1;
      for (int k = 0; k < DIGITS; k++) begin
        logic [ROW_WIDTH-1:0] magnitude;
        logic [ROW_WIDTH-1:0] signed_row;
        magnitude = digit_one_q[k] ? single : (digit_two_q[k] ? double : '0);
        signed_row = digit_negative_q[k] ? ~magnitude : magnitude;
        rows[k] = WIDTH'(signed_row ^ {1'b1, {(ROW_WIDTH-1){1'b0}}}) << (2 * k);
      end
      rows[DIGITS] = negate_row_q;
      rows[DIGITS+1] = constant_row_q;
      partial[o] = compress(rows);
    end
  end

  // The stage registers load every cycle. Their inputs only change with a new pixel,
  // because the pass-add register holds, so they spend no enable.
  always_ff @(posedge core_clk) begin
    partial_q <= partial;
  end

  // stage 2, product plus rounding bit
  always_comb begin
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      rounded[o] = prefix_add(partial_q[o][0], partial_q[o][1], 1'b0);
    end
  end

  always_ff @(posedge core_clk) begin
    rounded_q <= rounded;
  end

  // stage 3, shift and zero point; a shifted value outside ten bits saturates anyway
  always_comb begin
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      logic signed [WIDTH-1:0] rounded_term;
      logic signed [WIDTH-1:0] shifted;
      logic signed [10:0]      near;
      logic signed [10:0]      zero_point;
      logic                    fits;
      rounded_term = rounded_q[o];
      shifted = rounded_term >>> cfg_shift;
      fits = shifted[WIDTH-1:9] == '0 || shifted[WIDTH-1:9] == '1;
      near = 11'(signed'(shifted[9:0]));
      zero_point = 11'(signed'(cfg_zero_point));
      shifted_value[o] = near + zero_point;
      shifted_high[o] = !fits && !shifted[WIDTH-1];
      shifted_low[o] = !fits && shifted[WIDTH-1];
    end
  end

  always_ff @(posedge core_clk) begin
    scaled_value <= shifted_value;
    scaled_high <= shifted_high;
    scaled_low <= shifted_low;
  end

endmodule
