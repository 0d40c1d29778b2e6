module dcn_mac_array
  import dcn_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              valid,
  input  logic [63:0]                       vector,
  input  logic [64*OUT_CHANNELS-1:0]        weights,
  output logic                              sum_valid,
  output logic [MAC_WIDTH*OUT_CHANNELS-1:0] sum_data
);

  localparam int PRODUCT_ROWS = 8 * SLICE_CHANNELS;

  localparam int LEVELS = 6;

  // the products and four levels run before the middle register, the last two with the final add
  localparam int REGISTER_LEVEL = 4;

  // rows taken per compressor, 4 on a 4:2 level and 3 on a 3:2 level
  function automatic int level_inputs(int level);
    case (level)
      3, 4: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int rows_after(int level);
    int count;
    count = PRODUCT_ROWS;
    for (int step = 0; step < level; step++) begin
      count = count / level_inputs(step) * 2 + count % level_inputs(step);
    end
    return count;
  endfunction

  localparam int MIDDLE_ROWS = rows_after(REGISTER_LEVEL);

  // Baugh-Wooley sign correction of the eight products, 8 * (2^8 - 2^15) modulo the sum width
  localparam logic [MAC_WIDTH-1:0] SIGN_OFFSET = MAC_WIDTH'(SLICE_CHANNELS * (256 - 32768));

  // Kogge-Stone carry tree, written out so that mapping keeps a logarithmic carry path
  function automatic logic [MAC_WIDTH-1:0] add(logic [MAC_WIDTH-1:0] first, logic [MAC_WIDTH-1:0] second);
    logic [MAC_WIDTH-1:0] half_sum;
    logic [MAC_WIDTH-1:0] carry_generate;
    logic [MAC_WIDTH-1:0] carry_propagate;
    half_sum = first ^ second;
    carry_generate = first & second;
    carry_propagate = half_sum;
    for (int span = 1; span < MAC_WIDTH; span = span * 2) begin
      for (int position = MAC_WIDTH - 1; position >= span; position--) begin
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position-span]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position-span];
      end
    end
    return half_sum ^ {carry_generate[MAC_WIDTH-2:0], 1'b0};
  endfunction

  logic valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      valid_q <= valid;
      sum_valid <= valid_q;
    end
  end

  for (genvar channel = 0; channel < OUT_CHANNELS; channel++) begin : g_channel
    logic [PRODUCT_ROWS-1:0][MAC_WIDTH-1:0] products;
    logic [MIDDLE_ROWS-1:0][MAC_WIDTH-1:0]  middle_q;

    // partial products
    // bits that pair a sign bit with a magnitude bit are inverted, which removes all sign extension
    for (genvar product = 0; product < SLICE_CHANNELS; product++) begin : g_product
      for (genvar row = 0; row < 8; row++) begin : g_row
        localparam logic [7:0] INVERT = (row == 7) ? 8'h7f : 8'h80;

        logic [7:0] bits;

        assign bits = (vector[8*product+:8] & {8{weights[64*channel+8*product+row]}}) ^ INVERT;

        if (product == 0 && row == 0) begin : g_offset
          assign products[0] = MAC_WIDTH'(bits) | SIGN_OFFSET;
        end else begin : g_plain
          assign products[8*product+row] = MAC_WIDTH'(bits) << row;
        end
      end
    end

    // carry-save levels
    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / level_inputs(level - 1);

      logic [INPUTS-1:0][MAC_WIDTH-1:0]              source;
      logic [rows_after(level)-1:0][MAC_WIDTH-1:0] rows;

      if (level == 1) begin : g_products
        assign source = products;
      end else if (level == REGISTER_LEVEL + 1) begin : g_registered
        assign source = middle_q;
      end else begin : g_direct
        assign source = g_level[level-1].rows;
      end

      if (level_inputs(level - 1) == 4) begin : g_four
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [MAC_WIDTH-1:0] first;
          logic [MAC_WIDTH-1:0] second;
          logic [MAC_WIDTH-1:0] third;
          logic [MAC_WIDTH-1:0] fourth;
          logic [MAC_WIDTH-1:0] parity;
          logic [MAC_WIDTH-2:0] inner_carry;
          logic [MAC_WIDTH-1:0] carry_in;
          logic [MAC_WIDTH-2:0] carry_out;
          assign first = source[4*group];
          assign second = source[4*group+1];
          assign third = source[4*group+2];
          assign fourth = source[4*group+3];
          assign parity = (first ^ second) ^ (third ^ fourth);
          assign inner_carry = (first[MAC_WIDTH-2:0] & second[MAC_WIDTH-2:0])
                               | (first[MAC_WIDTH-2:0] & third[MAC_WIDTH-2:0])
                               | (second[MAC_WIDTH-2:0] & third[MAC_WIDTH-2:0]);
          assign carry_in = {inner_carry, 1'b0};
          assign carry_out = (parity[MAC_WIDTH-2:0] & carry_in[MAC_WIDTH-2:0]) | (~parity[MAC_WIDTH-2:0] & fourth[MAC_WIDTH-2:0]);
          assign rows[2*group] = parity ^ carry_in;
          assign rows[2*group+1] = {carry_out, 1'b0};
        end
      end else begin : g_three
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [MAC_WIDTH-1:0] first;
          logic [MAC_WIDTH-1:0] second;
          logic [MAC_WIDTH-1:0] third;
          logic [MAC_WIDTH-2:0] majority;
          assign first = source[3*group];
          assign second = source[3*group+1];
          assign third = source[3*group+2];
          assign majority = (first[MAC_WIDTH-2:0] & second[MAC_WIDTH-2:0])
                            | (first[MAC_WIDTH-2:0] & third[MAC_WIDTH-2:0])
                            | (second[MAC_WIDTH-2:0] & third[MAC_WIDTH-2:0]);
          assign rows[2*group] = first ^ second ^ third;
          assign rows[2*group+1] = {majority, 1'b0};
        end
      end

      for (genvar rest = 0; rest < INPUTS - level_inputs(level - 1) * GROUPS; rest++) begin : g_pass
        assign rows[2*GROUPS+rest] = source[level_inputs(level - 1)*GROUPS+rest];
      end
    end

    always_ff @(posedge clk) begin
      middle_q <= g_level[REGISTER_LEVEL].rows;
    end

    // final add
    always_ff @(posedge clk) begin
      sum_data[MAC_WIDTH*channel+:MAC_WIDTH] <= add(g_level[LEVELS].rows[0], g_level[LEVELS].rows[1]);
    end
  end

endmodule
