module dcn_tap_issue
  import dcn_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             sort_valid,
  input  logic [8:0][13:0] sort_tag,
  input  logic [8:0][3:0]  sort_tap,
  input  logic [8:0]       sort_group_first,
  input  logic [8:0][7:0]  quant_m,
  input  logic [6:0]       quant_x,
  input  logic [6:0]       quant_base,
  input  logic [2:0]       quant_pass,
  input  logic             quant_first_pass,
  input  logic             quant_last_pass,
  input  logic             quant_pass_start,
  output logic             tap_valid,
  output logic [2:0]       tap_row,
  output logic [6:0]       tap_slot,
  output logic [1:0]       tap_frac_row,
  output logic [1:0]       tap_frac_col,
  output logic             tap_hit,
  output logic [3:0]       tap_entry,
  output logic [5:0]       tap_waddr,
  output logic [7:0]       side_m,
  output logic             side_last,
  output logic [6:0]       pixel_x,
  output logic             pixel_first_pass,
  output logic             pixel_last_pass
);

  // side data runs from the broadcast register (cycle 7+i) to the slice sum (cycle 20+i)
  localparam int SIDE_STAGES = 14;
  localparam int MIDDLE_STAGE = 6;

  logic [8:0]       queue_valid;
  logic [8:0][13:0] queue_tag;
  logic [8:0][3:0]  queue_tap;
  logic [8:0]       queue_first;

  logic [8:0][7:0] issue_m;
  logic [6:0]      issue_base;
  logic [5:0]      issue_weight_base;
  logic [6:0]      issue_x;
  logic            issue_first_pass;
  logic            issue_last_pass;

  logic [6:0] flight_x;
  logic       flight_first_pass;
  logic       flight_last_pass;
  logic [6:0] middle_x;
  logic       middle_first_pass;
  logic       middle_last_pass;

  logic [SIDE_STAGES-1:0][7:0] side_m_line;
  logic [SIDE_STAGES-1:0]      side_last_line;

  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic [13:0] head_tag;
  logic        lookup_hit;
  logic [3:0]  lookup_entry;

  // issue queue, tap i at the head in cycle 6+i
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_valid <= '0;
    end else if (sort_valid) begin
      queue_valid <= '1;
    end else begin
      queue_valid <= {1'b0, queue_valid[8:1]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (sort_valid) begin
      queue_tag <= sort_tag;
      queue_tap <= sort_tap;
      queue_first <= sort_group_first;
    end else begin
      queue_tag <= {queue_tag[8], queue_tag[8:1]};
      queue_tap <= {queue_tap[8], queue_tap[8:1]};
      queue_first <= {queue_first[8], queue_first[8:1]};
    end
  end

  // pixel fields for the nine issue cycles
  always_ff @(posedge core_clk) begin
    if (sort_valid) begin
      issue_m <= quant_m;
      issue_base <= quant_base;
      issue_weight_base <= {quant_pass, 3'd0} + {3'd0, quant_pass};
      issue_x <= quant_x;
      issue_first_pass <= quant_first_pass;
      issue_last_pass <= quant_last_pass;
    end
  end

  assign head_valid = queue_valid[0];
  assign head_first = queue_first[0];
  assign head_last = queue_valid[0] && !queue_valid[1];
  assign head_tag = queue_tag[0];

  // tag lookup, select and allocate
  dcn_tag_cache u_tag_cache (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .clear        (sort_valid && quant_pass_start),
    .lookup_valid (head_valid && head_first),
    .lookup_tag   (head_tag),
    .lookup_hit   (lookup_hit),
    .lookup_entry (lookup_entry)
  );

  // broadcast register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= head_valid;
    end
  end

  // a tap after the first of its group reuses the entry still on the broadcast register
  always_ff @(posedge core_clk) begin
    tap_row <= head_tag[13:11];
    tap_slot <= issue_base + head_tag[10:4];
    tap_frac_row <= head_tag[3:2];
    tap_frac_col <= head_tag[1:0];
    tap_waddr <= issue_weight_base + {2'd0, queue_tap[0]};
    if (head_first) begin
      tap_hit <= lookup_hit;
      tap_entry <= lookup_entry;
    end else begin
      tap_hit <= 1'b1;
    end
  end

  // side data delay line
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      side_last_line <= '0;
    end else begin
      side_last_line <= {side_last_line[SIDE_STAGES-2:0], head_last};
    end
  end

  always_ff @(posedge core_clk) begin
    side_m_line <= {side_m_line[SIDE_STAGES-2:0], issue_m[queue_tap[0]]};
  end

  assign side_m = side_m_line[SIDE_STAGES-1];
  assign side_last = side_last_line[SIDE_STAGES-1];

  // Pixel fields move on with the last tap. Each copy holds for nine cycles or more, which
  // covers the partial-sum read (cycle 29) through the write (cycle 32).
  always_ff @(posedge core_clk) begin
    if (head_last) begin
      flight_x <= issue_x;
      flight_first_pass <= issue_first_pass;
      flight_last_pass <= issue_last_pass;
    end
    if (side_last_line[MIDDLE_STAGE]) begin
      middle_x <= flight_x;
      middle_first_pass <= flight_first_pass;
      middle_last_pass <= flight_last_pass;
    end
    if (side_last) begin
      pixel_x <= middle_x;
      pixel_first_pass <= middle_first_pass;
      pixel_last_pass <= middle_last_pass;
    end
  end

  // the next pixel arrives only after the last tap of this one has issued
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !sort_valid || queue_valid[8:1] == '0);

endmodule
