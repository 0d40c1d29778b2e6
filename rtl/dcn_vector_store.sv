module dcn_vector_store
  import dcn_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        hit,
  input  logic [3:0]  entry,
  input  logic [63:0] interpolated,
  output logic [63:0] vector
);

  logic [CACHE_ENTRIES-1:0]       entry_write;
  logic [CACHE_ENTRIES-1:0]       entry_clk;
  logic [CACHE_ENTRIES-1:0][63:0] store;
  logic                           use_store;
  logic                           use_interpolated;

  // entry write on a miss
  always_comb begin
    for (int index = 0; index < CACHE_ENTRIES; index++) begin
      entry_write[index] = valid && !hit && (entry == 4'(index));
    end
  end

  for (genvar index = 0; index < CACHE_ENTRIES; index++) begin : g_entry
    dcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [63:0] entry_q;

    always_ff @(posedge entry_clk[index]) begin
      entry_q <= interpolated;
    end

    assign store[index] = entry_q;
  end

  // vector select
  // idle cycles load zeros, which makes every mac sum exactly zero while sum_valid is low
  assign use_store = valid && hit;
  assign use_interpolated = valid && !hit;

  always_ff @(posedge clk) begin
    vector <= ({64{use_store}} & store[entry]) | ({64{use_interpolated}} & interpolated);
  end

endmodule
