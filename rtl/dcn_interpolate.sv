module dcn_interpolate
  import dcn_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  frac_row,
  input  logic [1:0]  frac_col,
  input  logic [63:0] neighbour_00,
  input  logic [63:0] neighbour_01,
  input  logic [63:0] neighbour_10,
  input  logic [63:0] neighbour_11,
  output logic [63:0] vector
);

  // rows of (4 - frac) * first + frac * second
  function automatic logic [35:0] blend_rows(logic [11:0] first, logic [11:0] second, logic [1:0] frac);
    logic [11:0] row_a;
    logic [11:0] row_b;
    logic [11:0] row_c;
    row_a = (frac == 2'd0) ? first << 2 : (frac == 2'd3) ? first : first << 1;
    row_b = !frac[0] ? 12'd0 : frac[1] ? second : first;
    row_c = (frac == 2'd0) ? 12'd0 : frac[1] ? second << 1 : second;
    return {row_a, row_b, row_c};
  endfunction

  // 3:2 compressor
  function automatic logic [23:0] reduce_three(logic [35:0] rows);
    logic [11:0] first;
    logic [11:0] second;
    logic [11:0] third;
    logic [10:0] majority;
    {first, second, third} = rows;
    majority = (first[10:0] & second[10:0]) | (first[10:0] & third[10:0]) | (second[10:0] & third[10:0]);
    return {first ^ second ^ third, majority, 1'b0};
  endfunction

  // 4:2 compressor
  function automatic logic [23:0] reduce_four(logic [35:0] rows, logic [11:0] fourth);
    logic [11:0] first;
    logic [11:0] second;
    logic [11:0] third;
    logic [11:0] parity;
    logic [11:0] carry_in;
    logic [10:0] carry_out;
    {first, second, third} = rows;
    parity = (first ^ second) ^ (third ^ fourth);
    carry_in = {(first[10:0] & second[10:0]) | (first[10:0] & third[10:0]) | (second[10:0] & third[10:0]), 1'b0};
    carry_out = (parity[10:0] & carry_in[10:0]) | (~parity[10:0] & fourth[10:0]);
    return {parity ^ carry_in, carry_out, 1'b0};
  endfunction

  // Kogge-Stone adder, written out so that mapping keeps a logarithmic carry path
  function automatic logic [11:0] add(logic [23:0] rows);
    logic [11:0] half_sum;
    logic [11:0] carry_generate;
    logic [11:0] carry_propagate;
    half_sum = rows[23:12] ^ rows[11:0];
    carry_generate = rows[23:12] & rows[11:0];
    carry_propagate = half_sum;
    for (int span = 1; span < 12; span = span * 2) begin
      for (int position = 11; position >= span; position--) begin
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position-span]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position-span];
      end
    end
    return half_sum ^ {carry_generate[10:0], 1'b0};
  endfunction

  logic [SLICE_CHANNELS-1:0][9:0] upper_q;
  logic [SLICE_CHANNELS-1:0][9:0] lower_q;
  logic [1:0]                     frac_row_q;

  // horizontal blend of both rows
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < SLICE_CHANNELS; channel++) begin
      logic [35:0] upper_rows;
      logic [35:0] lower_rows;
      upper_rows = blend_rows(12'($signed(neighbour_00[8*channel+:8])), 12'($signed(neighbour_01[8*channel+:8])), frac_col);
      lower_rows = blend_rows(12'($signed(neighbour_10[8*channel+:8])), 12'($signed(neighbour_11[8*channel+:8])), frac_col);
      upper_q[channel] <= 10'(add(reduce_three(upper_rows)));
      lower_q[channel] <= 10'(add(reduce_three(lower_rows)));
    end
    frac_row_q <= frac_row;
  end

  // vertical blend, rounding constant as a fourth row
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < SLICE_CHANNELS; channel++) begin
      logic [35:0] rows;
      rows = blend_rows(12'($signed(upper_q[channel])), 12'($signed(lower_q[channel])), frac_row_q);
      vector[8*channel+:8] <= 8'(add(reduce_four(rows, 12'd8)) >> 4);
    end
  end

endmodule
