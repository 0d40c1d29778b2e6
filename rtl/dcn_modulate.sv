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
  output logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0]   mod_sum,
  output logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0]   mod_carry,
  output logic [OUT_CHANNELS-1:0]                      mod_round
);

  // rows are as wide as the tap sum plus the byte that the rounding drops
  localparam int WIDTH = TAP_SUM_WIDTH + 8;
  localparam int ROWS = 7;
  localparam int LEFT = 2;
  localparam int DIGITS = 5;
  localparam int ROW_WIDTH = SLICE_SUM_WIDTH + 2;

  logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0] upper_sum;
  logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0] upper_carry;
  logic [OUT_CHANNELS-1:0]                    byte_carry;
  logic [DIGITS-1:0]                          digit_one;
  logic [DIGITS-1:0]                          digit_two;
  logic [DIGITS-1:0]                          digit_negative;
  logic [WIDTH-1:0]                           negate_row;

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

  // Booth rows flip their sign bit, which adds 2^22 at each row position. The correction
  // takes the offsets back and shares a row with the rounding constant 128.
  function automatic logic [WIDTH-1:0] booth_correction();
    logic [WIDTH-1:0] offsets;
    offsets = '0;
    for (int k = 0; k < DIGITS; k++) begin
      offsets = offsets + (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * k));
    end
    return '0 - offsets;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_ROW = booth_correction() | WIDTH'(128);

  // radix-4 digits of the unsigned m
  always_comb begin
    logic [10:0] m_bits;
    m_bits = {2'b00, side_m, 1'b0};
    negate_row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0] window;
      window = m_bits[2*k +: 3];
      digit_one[k] = window[1] ^ window[0];
      digit_two[k] = (window == 3'b100) || (window == 3'b011);
      digit_negative[k] = window[2] && (window[1:0] != 2'b11);
      negate_row[2*k] = digit_negative[k];
    end
  end

  // The product S * m + 128 leaves this stage in carry-save form. The accumulator adds the
  // two halves above bit 8 and the carry out of the low byte, which is exactly (S * m + 128) >>> 8.
  always_comb begin
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      logic signed [SLICE_SUM_WIDTH-1:0] value;
      logic [ROW_WIDTH-1:0]              single;
      logic [ROW_WIDTH-1:0]              double;
      logic [ROWS-1:0][WIDTH-1:0]        rows;
      logic [LEFT-1:0][WIDTH-1:0]        reduced;
      value = slice_sum_data[o];
      single = ROW_WIDTH'(value);
      double = single << 1;
      for (int k = 0; k < DIGITS; k++) begin
        logic [ROW_WIDTH-1:0] magnitude;
        logic [ROW_WIDTH-1:0] signed_row;
        magnitude = digit_one[k] ? single : (digit_two[k] ? double : '0);
        signed_row = digit_negative[k] ? ~magnitude : magnitude;
        rows[k] = WIDTH'(signed_row ^ {1'b1, {(ROW_WIDTH-1){1'b0}}}) << (2 * k);
      end
      rows[DIGITS] = negate_row;
      rows[DIGITS+1] = CONSTANT_ROW;
      reduced = compress(rows);
      upper_sum[o] = reduced[0][WIDTH-1:8];
      upper_carry[o] = reduced[1][WIDTH-1:8];
      byte_carry[o] = 9'(reduced[0][7:0]) + 9'(reduced[1][7:0]) > 9'd255;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mod_valid <= 1'b0;
      mod_last <= 1'b0;
    end else begin
      mod_valid <= slice_sum_valid;
      mod_last <= side_last;
    end
  end

  always_ff @(posedge core_clk) begin
    mod_sum <= upper_sum;
    mod_carry <= upper_carry;
    mod_round <= byte_carry;
  end

  // the last tap of a pixel always carries a slice sum
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !side_last || slice_sum_valid);

endmodule
