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

  // four-way add
  always_comb begin
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      logic signed [SLICE_SUM_WIDTH-1:0] channel_sum;
      channel_sum = '0;
      for (int k = 0; k < SLICES; k++) begin
        logic signed [MAC_WIDTH-1:0] part;
        part = receive_data[k][MAC_WIDTH*o +: MAC_WIDTH];
        channel_sum = channel_sum + SLICE_SUM_WIDTH'(part);
      end
      total[o] = channel_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_sum_data <= total;
  end

  // the slices run in lock step
  assert property (@(posedge core_clk) disable iff (!core_rst_n) sum_valid == '0 || sum_valid == '1);

endmodule
