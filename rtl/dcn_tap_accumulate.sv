module dcn_tap_accumulate
  import dcn_pkg::*;
(
  input  logic                                         core_clk,
  input  logic                                         core_rst_n,
  input  logic                                         mod_valid,
  input  logic                                         mod_last,
  input  logic [OUT_CHANNELS-1:0][SLICE_SUM_WIDTH-1:0] mod_data,
  output logic                                         acc_final,
  output logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0]   acc_data
);

  logic restart;

  // the tap after a last tap starts a new pixel
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      restart <= 1'b1;
    end else if (mod_valid) begin
      restart <= mod_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mod_valid) begin
      for (int o = 0; o < OUT_CHANNELS; o++) begin
        logic signed [SLICE_SUM_WIDTH-1:0] term;
        logic signed [TAP_SUM_WIDTH-1:0]   base;
        term = mod_data[o];
        base = restart ? '0 : acc_data[o];
        acc_data[o] <= base + TAP_SUM_WIDTH'(term);
      end
    end
  end

  // the final tap enters the accumulator, so the partial sum is read now
  assign acc_final = mod_valid && mod_last;

endmodule
