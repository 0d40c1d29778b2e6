module dcn_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_reset_n,
  output logic early_reset_n,
  output logic reset_n
);

  // plain flops, the raw reset is sampled as data
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= raw_reset_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  // scan drives the reset from the port
  assign early_reset_n = test_mode ? raw_reset_n : stage[1];
  assign reset_n = test_mode ? raw_reset_n : stage[2];

endmodule
