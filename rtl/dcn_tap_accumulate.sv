module dcn_tap_accumulate
  import dcn_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       mod_valid,
  input  logic                                       mod_last,
  input  logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0] mod_sum,
  input  logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0] mod_carry,
  input  logic [OUT_CHANNELS-1:0]                    mod_round,
  output logic                                       acc_final,
  output logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0] acc_data
);

  localparam int WIDTH = TAP_SUM_WIDTH;

  logic                                       restart;
  logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0] next_sum;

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

  // the tap after a last tap starts a new pixel
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      restart <= 1'b1;
    end else if (mod_valid) begin
      restart <= mod_last;
    end
  end

  // accumulator plus the carry-save tap, one carry-save level and one adder
  always_comb begin
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      logic [WIDTH-1:0] base;
      logic [WIDTH-1:0] partial;
      logic [WIDTH-1:0] carries;
      base = restart ? '0 : acc_data[o];
      partial = base ^ mod_sum[o] ^ mod_carry[o];
      carries = ((base & mod_sum[o]) | (base & mod_carry[o]) | (mod_sum[o] & mod_carry[o])) << 1;
      next_sum[o] = prefix_add(partial, carries, mod_round[o]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (mod_valid) begin
      acc_data <= next_sum;
    end
  end

  // the final tap enters the accumulator, so the partial sum is read now
  assign acc_final = mod_valid && mod_last;

endmodule
