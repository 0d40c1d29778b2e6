module dcn_slice
  import dcn_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              win_valid,
  input  logic [2:0]                        win_row,
  input  logic [6:0]                        win_slot,
  input  logic [63:0]                       win_data,
  input  logic                              wgt_valid,
  input  logic [5:0]                        wgt_addr,
  input  logic [1:0]                        wgt_quarter,
  input  logic                              tap_valid,
  input  logic [2:0]                        tap_row,
  input  logic [6:0]                        tap_slot,
  input  logic [1:0]                        tap_frac_row,
  input  logic [1:0]                        tap_frac_col,
  input  logic                              tap_hit,
  input  logic [3:0]                        tap_entry,
  input  logic [5:0]                        tap_waddr,
  output logic                              sum_valid,
  output logic [MAC_WIDTH*OUT_CHANNELS-1:0] sum_data,
  input  logic                              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                              test_mode,
  input  logic [3:0]                        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                        scan_out
);

  // tap lines are indexed by cycles after the input register
  localparam int FRAC_DELAY = 4;
  localparam int WEIGHT_DELAY = 5;
  localparam int VECTOR_DELAY = 6;
  localparam int MAC_DELAY = 7;

  logic                               win_valid_q;
  logic [2:0]                         win_row_q;
  logic [6:0]                         win_slot_q;
  logic [63:0]                        win_data_q;
  logic                               wgt_valid_q;
  logic [5:0]                         wgt_addr_q;
  logic [1:0]                         wgt_quarter_q;
  logic [MAC_DELAY:0]                 valid_line;
  logic [2:0]                         tap_row_q;
  logic [6:0]                         tap_slot_q;
  logic [FRAC_DELAY:0][1:0]           frac_row_line;
  logic [FRAC_DELAY:0][1:0]           frac_col_line;
  logic [VECTOR_DELAY:0]              hit_line;
  logic [VECTOR_DELAY:0][3:0]         entry_line;
  logic [WEIGHT_DELAY:0][5:0]         waddr_line;
  logic [63:0]                        neighbour_00;
  logic [63:0]                        neighbour_01;
  logic [63:0]                        neighbour_10;
  logic [63:0]                        neighbour_11;
  logic [63:0]                        interpolated;
  logic [63:0]                        vector;
  logic [64*OUT_CHANNELS-1:0]         weights;

  // input register, control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      win_valid_q <= 1'b0;
      wgt_valid_q <= 1'b0;
      valid_line <= '0;
    end else begin
      win_valid_q <= win_valid;
      wgt_valid_q <= wgt_valid;
      valid_line <= {valid_line[MAC_DELAY-1:0], tap_valid};
    end
  end

  // input register and tap lines, data
  always_ff @(posedge core_clk) begin
    win_row_q <= win_row;
    win_slot_q <= win_slot;
    win_data_q <= win_data;
    wgt_addr_q <= wgt_addr;
    wgt_quarter_q <= wgt_quarter;
    tap_row_q <= tap_row;
    tap_slot_q <= tap_slot;
    frac_row_line <= {frac_row_line[FRAC_DELAY-1:0], tap_frac_row};
    frac_col_line <= {frac_col_line[FRAC_DELAY-1:0], tap_frac_col};
    hit_line <= {hit_line[VECTOR_DELAY-1:0], tap_hit};
    entry_line <= {entry_line[VECTOR_DELAY-1:0], tap_entry};
    waddr_line <= {waddr_line[WEIGHT_DELAY-1:0], tap_waddr};
  end

  // only misses read the window, a hit takes its vector from the store
  dcn_window u_window (
    .clk          (core_clk),
    .write_valid  (win_valid_q),
    .write_row    (win_row_q),
    .write_slot   (win_slot_q),
    .write_data   (win_data_q),
    .read_valid   (valid_line[0] && !hit_line[0]),
    .read_row     (tap_row_q),
    .read_slot    (tap_slot_q),
    .neighbour_00 (neighbour_00),
    .neighbour_01 (neighbour_01),
    .neighbour_10 (neighbour_10),
    .neighbour_11 (neighbour_11)
  );

  dcn_interpolate u_interpolate (
    .clk          (core_clk),
    .frac_row     (frac_row_line[FRAC_DELAY]),
    .frac_col     (frac_col_line[FRAC_DELAY]),
    .neighbour_00 (neighbour_00),
    .neighbour_01 (neighbour_01),
    .neighbour_10 (neighbour_10),
    .neighbour_11 (neighbour_11),
    .vector       (interpolated)
  );

  dcn_vector_store u_vector_store (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .valid        (valid_line[VECTOR_DELAY]),
    .hit          (hit_line[VECTOR_DELAY]),
    .entry        (entry_line[VECTOR_DELAY]),
    .interpolated (interpolated),
    .vector       (vector)
  );

  dcn_weights u_weights (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_valid   (wgt_valid_q),
    .write_address (wgt_addr_q),
    .write_quarter (wgt_quarter_q),
    .write_data    (win_data_q),
    .read_valid    (valid_line[WEIGHT_DELAY]),
    .read_address  (waddr_line[WEIGHT_DELAY]),
    .weights       (weights)
  );

  dcn_mac_array u_mac_array (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .valid     (valid_line[MAC_DELAY]),
    .vector    (vector),
    .weights   (weights),
    .sum_valid (sum_valid),
    .sum_data  (sum_data)
  );

  assign scan_out = '0;

  // the weight macro has a single port, and a weight load never overlaps a tap
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(wgt_valid_q && valid_line[WEIGHT_DELAY]));

  assert property (@(posedge core_clk) disable iff (!core_rst_n) sum_valid || sum_data == '0);

endmodule
