module dcn_quantize
  import dcn_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             pix_valid,
  input  logic [251:0]     pix_desc,
  input  logic [6:0]       pix_x,
  input  logic [6:0]       pix_width_m1,
  input  logic [6:0]       pix_base,
  input  logic [2:0]       pix_pass,
  input  logic             pix_first_pass,
  input  logic             pix_last_pass,
  input  logic             pix_pass_start,
  output logic             quant_valid,
  output logic [8:0][13:0] quant_tag,
  output logic [8:0][7:0]  quant_m,
  output logic [6:0]       quant_x,
  output logic [6:0]       quant_base,
  output logic [2:0]       quant_pass,
  output logic             quant_first_pass,
  output logic             quant_last_pass,
  output logic             quant_pass_start
);

  localparam int ROW_LIMIT = 4 * (WINDOW_ROWS - 1);

  logic [8:0][13:0] tag;

  // column bounds common to the nine taps, with x and W-1 split into eights
  logic       near_left;
  logic       near_right;
  logic [2:0] room_right;
  logic [6:0] left_column;
  logic [6:0] right_column;
  logic [3:0] x_eights;
  logic [3:0] width_eights;

  assign x_eights = pix_x[6:3];
  assign width_eights = pix_width_m1[6:3];
  assign near_left = x_eights == 4'd0;
  assign near_right = (width_eights == x_eights) || ((width_eights == x_eights + 4'd1) && (pix_width_m1[2:0] < pix_x[2:0]));
  assign room_right = pix_width_m1[2:0] - pix_x[2:0];
  assign left_column = near_left ? 7'd0 : {x_eights - 4'd1, pix_x[2:0]};
  assign right_column = near_right ? pix_width_m1 : {x_eights + 4'd1, pix_x[2:0]};

  // per-tap quarter-pixel position, clamp and tag
  for (genvar t = 0; t < 9; t++) begin : g_tap
    localparam int KY = t / 3;
    localparam int KX = t % 3;
    localparam int ROW_OFFSET = 4 * (KY + 2);

    logic signed [9:0] dy;
    logic signed [9:0] dx;
    logic [1:0]        col_frac;
    logic signed [8:0] reach;
    logic [4:0]        row_sum;
    logic [4:0]        row_pos;
    logic [6:0]        col_sum;
    logic [8:0]        col_pos;
    logic              row_low;
    logic              row_high;
    logic              far_left;
    logic              far_right;
    logic              edge_left;
    logic              edge_right;
    logic              col_low;
    logic              col_high;

    assign dy = pix_desc[28*t +: 10];
    assign dx = pix_desc[28*t + 10 +: 10];

    // rows clamp against constants
    assign row_sum = dy[4:0] + 5'(ROW_OFFSET);
    assign row_low = dy < 10'(-ROW_OFFSET);
    assign row_high = dy > 10'(ROW_LIMIT - ROW_OFFSET);
    assign row_pos = row_low ? 5'd0 : (row_high ? 5'(ROW_LIMIT) : row_sum);

    // Columns are tested in whole pixels from x (reach), so every bound is a constant or a
    // three-bit compare that runs beside the column adder.
    assign col_frac = dx[1:0];
    assign reach = 9'(signed'(dx[9:2])) + 9'(KX - 1);
    assign far_left = reach < -9'sd8;
    assign far_right = (reach > 9'sd8) || ((reach == 9'sd8) && (col_frac != 2'd0));
    assign edge_left = near_left && reach[8] && (reach[2:0] <= ~pix_x[2:0]);
    assign edge_right = near_right && !reach[8] && ((reach > 9'sd7) || (reach[2:0] > room_right) || ((reach[2:0] == room_right) && (col_frac != 2'd0)));
    assign col_low = far_left || edge_left;
    assign col_high = far_right || edge_right;
    assign col_sum = pix_x + reach[6:0];
    assign col_pos = col_low ? {left_column, 2'd0} : (col_high ? {right_column, 2'd0} : {col_sum, col_frac});

    assign tag[t] = {row_pos[4:2], col_pos[8:2], row_pos[1:0], col_pos[1:0]};
  end

  // quantize register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quant_valid <= 1'b0;
    end else begin
      quant_valid <= pix_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    quant_tag <= tag;
  end

  // pixel fields hold until the next pixel, at least nine cycles on, so the issue stage reads them here
  always_ff @(posedge core_clk) begin
    if (pix_valid) begin
      for (int t = 0; t < 9; t++) begin
        quant_m[t] <= pix_desc[28*t + 20 +: 8];
      end
      quant_x <= pix_x;
      quant_base <= pix_base;
      quant_pass <= pix_pass;
      quant_first_pass <= pix_first_pass;
      quant_last_pass <= pix_last_pass;
      quant_pass_start <= pix_pass_start;
    end
  end

endmodule
