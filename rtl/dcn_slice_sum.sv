module dcn_slice_sum
  import dcn_pkg::*;
(
  input  logic                                          core_clk,
  input  logic                                          core_rst_n,
  input  logic [SLICES-1:0]                             sum_valid,
  input  logic [SLICES-1:0][MAC_WIDTH*OUT_CHANNELS-1:0] sum_data,
  output logic                                          slice_sum_valid,
  output logic [OUT_CHANNELS-1:0][SLICE_SUM_WIDTH-1:0]  slice_sum_data
);

  logic                                          return_valid;
  logic [SLICES-1:0][MAC_WIDTH*OUT_CHANNELS-1:0] return_data;
  logic                                          receive_valid;
  logic [SLICES-1:0][MAC_WIDTH*OUT_CHANNELS-1:0] receive_data;
  logic [OUT_CHANNELS-1:0][SLICE_SUM_WIDTH-1:0]  total;

  // return register in the spine, receive register in the east column
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_valid <= 1'b0;
      receive_valid <= 1'b0;
      slice_sum_valid <= 1'b0;
    end else begin
      return_valid <= &sum_valid;
      receive_valid <= return_valid;
      slice_sum_valid <= receive_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_data <= sum_data;
    receive_data <= return_data;
  end

  localparam int ROWS = SLICES;
  localparam int WIDTH = SLICE_SUM_WIDTH;
  localparam int LEFT = 2;

  // Each slice sum enters as unsigned with its sign bit flipped, which adds 2^18, so the rows
  // need no sign extension. The four offsets make 2^20, which flipping bit 20 takes back.
  localparam logic [MAC_WIDTH-1:0] SIGN_BIT = {1'b1, {(MAC_WIDTH-1){1'b0}}};
  localparam logic [WIDTH-1:0]     SIGN_CORRECTION = {1'b1, {(WIDTH-1){1'b0}}};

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

  // four-way add, two carry-save levels and one carry-propagate adder
  always_comb begin
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      logic [ROWS-1:0][WIDTH-1:0] rows;
      logic [LEFT-1:0][WIDTH-1:0] reduced;
      for (int k = 0; k < SLICES; k++) begin
        rows[k] = WIDTH'(receive_data[k][MAC_WIDTH*o +: MAC_WIDTH] ^ SIGN_BIT);
      end
      reduced = compress(rows);
      total[o] = prefix_add(reduced[0], reduced[1], 1'b0) ^ SIGN_CORRECTION;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_sum_data <= total;
  end

  // the slices run in lock step
  assert property (@(posedge core_clk) disable iff (!core_rst_n) sum_valid == '0 || sum_valid == '1);

endmodule
