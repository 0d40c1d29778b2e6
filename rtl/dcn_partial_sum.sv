module dcn_partial_sum
  import dcn_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       acc_final,
  input  logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0] acc_data,
  input  logic [6:0]                                 pixel_x,
  input  logic                                       pixel_first_pass,
  input  logic                                       pixel_last_pass,
  input  logic [OUT_CHANNELS-1:0][PSUM_WIDTH-1:0]    cfg_bias,
  output logic                                       total_valid,
  output logic [OUT_CHANNELS-1:0][PSUM_WIDTH-1:0]    total_data
);

  localparam logic signed [PSUM_WIDTH-1:0] PSUM_MAX = {1'b0, {(PSUM_WIDTH-1){1'b1}}};
  localparam logic signed [PSUM_WIDTH-1:0] PSUM_MIN = {1'b1, {(PSUM_WIDTH-1){1'b0}}};
  localparam int WIDTH = PSUM_WIDTH + 1;

  logic                                       read_enable;
  logic [3:0][PSUM_WIDTH-1:0]                 read_word;
  logic                                       write_enable;
  logic [3:0][PSUM_WIDTH-1:0]                 write_word;
  logic                                       read_done;
  logic                                       addend_valid;
  logic [OUT_CHANNELS-1:0][TAP_SUM_WIDTH-1:0] tap_sum;
  logic [OUT_CHANNELS-1:0][PSUM_WIDTH-1:0]    addend;
  logic [OUT_CHANNELS-1:0][PSUM_WIDTH-1:0]    saturated;
  logic                                       pass_valid;
  logic [OUT_CHANNELS-1:0][PSUM_WIDTH-1:0]    pass_data;

  // partial-sum memory, channels 0 and 1 in macro 0, channels 2 and 3 in macro 1
  assign read_enable = acc_final && !pixel_first_pass;

  for (genvar h = 0; h < 2; h++) begin : g_macro
    dcn_sram_2p_128x64 u_sram (
      .clk           (core_clk),
      .read_enable   (read_enable),
      .read_address  (pixel_x),
      .read_data     ({read_word[2*h+1], read_word[2*h]}),
      .write_enable  (write_enable),
      .write_address (pixel_x),
      .write_data    ({write_word[2*h+1], write_word[2*h]})
    );
  end

  always_comb begin
    write_word = '0;
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      write_word[o] = pass_data[o];
    end
  end

  // read data and the final tap sum, then the pass add
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
      addend_valid <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      read_done <= acc_final;
      addend_valid <= read_done;
      pass_valid <= addend_valid;
    end
  end

  // loaded once a pixel, which also keeps the requantizer quiet between results
  always_ff @(posedge core_clk) begin
    if (read_done) begin
      tap_sum <= acc_data;
      for (int o = 0; o < OUT_CHANNELS; o++) begin
        addend[o] <= pixel_first_pass ? cfg_bias[o] : read_word[o];
      end
    end
  end

  // pass add, saturated to 32 bits
  always_comb begin
    for (int o = 0; o < OUT_CHANNELS; o++) begin
      logic signed [TAP_SUM_WIDTH-1:0] tap_term;
      logic signed [PSUM_WIDTH-1:0]    addend_term;
      logic signed [WIDTH-1:0]         wide;
      tap_term = tap_sum[o];
      addend_term = addend[o];
      wide = WIDTH'(tap_term) + WIDTH'(addend_term);
      if (wide[PSUM_WIDTH] != wide[PSUM_WIDTH-1]) begin
        saturated[o] = wide[PSUM_WIDTH] ? PSUM_MIN : PSUM_MAX;
      end else begin
        saturated[o] = wide[PSUM_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    pass_data <= saturated;
  end

  // write back unless this is the last pass, which goes on to the requantizer
  assign write_enable = pass_valid && !pixel_last_pass;
  assign total_valid = pass_valid && pixel_last_pass;
  assign total_data = pass_data;

  // pixels are nine cycles apart, so a read (cycle 29) never meets a write (cycle 32)
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(read_enable && write_enable));

endmodule
