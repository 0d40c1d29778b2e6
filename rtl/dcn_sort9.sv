module dcn_sort9
  import dcn_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             quant_valid,
  input  logic [8:0][13:0] quant_tag,
  output logic             sort_valid,
  output logic [8:0][13:0] sort_tag,
  output logic [8:0][3:0]  sort_tap,
  output logic [8:0]       sort_group_first
);

  typedef struct packed {
    logic [8:0][13:0] tag;
    logic [8:0][3:0]  tap;
    logic [35:0]      ahead;
  } order_t;

  // 25 compare-exchange elements in 7 layers, split 1/3/3 over the register stages
  localparam int ELEMENTS = 25;
  localparam int LOWER [ELEMENTS] = '{0, 1, 2, 4, 0, 2, 3, 5, 0, 1, 4, 7, 1, 3, 5, 0, 2, 3, 6, 2, 4, 6, 1, 3, 5};
  localparam int UPPER [ELEMENTS] = '{3, 7, 5, 8, 7, 4, 8, 6, 2, 3, 5, 8, 4, 6, 7, 1, 4, 5, 8, 3, 5, 7, 2, 4, 6};
  localparam int LAYER [ELEMENTS] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 6, 6, 6};

  // position of the pair i < j in the packed order matrix
  function automatic int pair(input int i, input int j);
    return i * (17 - i) / 2 + j - i - 1;
  endfunction

  // a <= b as a prefix tree, four levels for 14 bits whatever the adder mapping
  function automatic logic not_above(input logic [13:0] a, input logic [13:0] b);
    logic [15:0] below;
    logic [15:0] equal;
    below = {2'b00, ~a & b};
    equal = {2'b11, ~(a ^ b)};
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i = i + 2 * span) begin
        below[i] = below[i+span] | (equal[i+span] & below[i]);
        equal[i] = equal[i+span] & equal[i];
      end
    end
    return below[0] | equal[0];
  endfunction

  // ahead for the pair i < j says the tap on wire i sorts before the tap on wire j.
  // Ties keep the lower input ahead, which makes the order total.
  function automatic order_t compare_all(input logic [8:0][13:0] tag);
    order_t result;
    result.tag = tag;
    for (int t = 0; t < 9; t++) begin
      result.tap[t] = 4'(t);
    end
    for (int i = 0; i < 9; i++) begin
      for (int j = i + 1; j < 9; j++) begin
        result.ahead[pair(i, j)] = not_above(tag[i], tag[j]);
      end
    end
    return result;
  endfunction

  // The taps are compared once, in the first stage. The order matrix then travels with
  // the data, each layer takes its decisions from it and selects the matrix for the next
  // layer, so the later stages hold no comparator and a layer costs one 4:1 select.
  function automatic order_t exchange(input order_t stage_in, input int first, input int last);
    logic [8:0][8:0]  ahead;
    logic [8:0][8:0]  ahead_next;
    logic [8:0]       take;
    int               partner [9];
    logic [8:0][13:0] current_tag;
    logic [8:0][3:0]  current_tap;
    order_t           result;

    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 9; j++) begin
        if (i < j) begin
          ahead[i][j] = stage_in.ahead[pair(i, j)];
        end else if (i > j) begin
          ahead[i][j] = !stage_in.ahead[pair(j, i)];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end

    current_tag = stage_in.tag;
    current_tap = stage_in.tap;
    result = stage_in;
    for (int layer = LAYER[first]; layer <= LAYER[last]; layer++) begin
      for (int w = 0; w < 9; w++) begin
        partner[w] = w;
        take[w] = 1'b0;
      end
      for (int e = first; e <= last; e++) begin
        if (LAYER[e] == layer) begin
          partner[LOWER[e]] = UPPER[e];
          partner[UPPER[e]] = LOWER[e];
          take[LOWER[e]] = !ahead[LOWER[e]][UPPER[e]];
          take[UPPER[e]] = !ahead[LOWER[e]][UPPER[e]];
        end
      end

      for (int x = 0; x < 9; x++) begin
        for (int y = 0; y < 9; y++) begin
          case ({take[x], take[y]})
            2'b00: ahead_next[x][y] = ahead[x][y];
            2'b01: ahead_next[x][y] = ahead[x][partner[y]];
            2'b10: ahead_next[x][y] = ahead[partner[x]][y];
            default: ahead_next[x][y] = ahead[partner[x]][partner[y]];
          endcase
        end
      end

      for (int w = 0; w < 9; w++) begin
        if (take[w]) begin
          result.tag[w] = current_tag[partner[w]];
          result.tap[w] = current_tap[partner[w]];
        end
      end
      ahead = ahead_next;
      current_tag = result.tag;
      current_tap = result.tap;
    end

    for (int i = 0; i < 9; i++) begin
      for (int j = i + 1; j < 9; j++) begin
        result.ahead[pair(i, j)] = ahead[i][j];
      end
    end
    return result;
  endfunction

  order_t           stage1;
  order_t           stage2;
  order_t           sorted;
  logic [8:0][13:0] stage3_tag;
  logic [8:0][3:0]  stage3_tap;
  logic             stage1_valid;
  logic             stage2_valid;
  logic             sorted_in_order;

  // valids
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      sort_valid <= 1'b0;
    end else begin
      stage1_valid <= quant_valid;
      stage2_valid <= stage1_valid;
      sort_valid <= stage2_valid;
    end
  end

  // compares and layer 1, layers 2 to 4, layers 5 to 7
  assign sorted = exchange(stage2, 15, 24);

  always_ff @(posedge core_clk) begin
    stage1 <= exchange(compare_all(quant_tag), 0, 3);
    stage2 <= exchange(stage1, 4, 14);
    stage3_tag <= sorted.tag;
    stage3_tap <= sorted.tap;
  end

  assign sort_tag = stage3_tag;
  assign sort_tap = stage3_tap;

  // group flags, registered by the issue stage
  always_comb begin
    sort_group_first[0] = 1'b1;
    for (int i = 1; i < 9; i++) begin
      sort_group_first[i] = stage3_tag[i] != stage3_tag[i-1];
    end
  end

  // the last order matrix only serves this check
  assign sorted_in_order = &sorted.ahead;

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !stage2_valid || sorted_in_order);

endmodule
