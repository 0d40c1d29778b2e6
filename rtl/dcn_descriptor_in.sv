module dcn_descriptor_in (
  input  logic          core_clk,
  input  logic          early_reset_n,
  input  logic          reset_n,

  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [251:0]  desc_data,

  input  logic [6:0]    cfg_width_m1,
  input  logic [2:0]    cfg_passes,
  input  logic [11:0]   cfg_rows_m1,

  input  logic          group_run,
  input  logic          group_clear,
  input  logic          column_done,
  output logic          desc_accept,
  output logic          desc_complete,

  output logic          pix_valid,
  output logic [251:0]  pix_desc,
  output logic [6:0]    pix_x,
  output logic [6:0]    pix_width_m1,
  output logic [6:0]    pix_base,
  output logic [2:0]    pix_pass,
  output logic          pix_first_pass,
  output logic          pix_last_pass,
  output logic          pix_pass_start
);

  logic accept;

  assign accept = desc_valid && desc_ready;
  assign desc_accept = accept;

  // pixel position, stepped one cycle after the acceptance
  logic [6:0]  x;
  logic [6:0]  x_left;
  logic [2:0]  pass;
  logic [11:0] tile_left;
  logic [6:0]  base;
  logic        pass_end;
  logic        last_pass;

  assign pass_end = x_left == 7'd0;
  assign last_pass = pass == cfg_passes - 3'd1;

  // pixel record, sampled every cycle so only pix_valid and the spacing see the late accept
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    pix_desc <= desc_data;
    pix_x <= x;
    pix_width_m1 <= cfg_width_m1;
    pix_base <= base;
    pix_pass <= pass;
    pix_first_pass <= pass == 3'd0;
    pix_last_pass <= last_pass;
    pix_pass_start <= x == 7'd0;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n || group_clear) begin
      x <= 7'd0;
      x_left <= cfg_width_m1;
      pass <= 3'd0;
      tile_left <= cfg_rows_m1;
      base <= 7'd0;
      desc_complete <= 1'b0;
    end else if (pix_valid) begin
      x <= pass_end ? 7'd0 : x + 7'd1;
      x_left <= pass_end ? cfg_width_m1 : x_left - 7'd1;
      if (pass_end) begin
        pass <= last_pass ? 3'd0 : pass + 3'd1;
        base <= base + cfg_width_m1 + 7'd1;
        if (last_pass) begin
          tile_left <= tile_left - 12'd1;
        end
      end
      desc_complete <= pass_end && last_pass && tile_left == 12'd0;
    end
  end

  // window margin is written columns minus accepted pixels since the group start. It takes the
  // acceptance one cycle late, which the spacing covers.
  logic [7:0] window_margin;
  logic [3:0] reach;
  logic       window_ok;

  // a pixel that reaches column W-1 also reads the zero-weight neighbour in slot base+W, which holds
  // column 0 of the next pass. That column must be complete before acceptance, or its write can meet
  // the read in one cycle. The last pass of the group has no next column.
  logic group_last_pass;

  assign group_last_pass = last_pass && tile_left == 12'd0;

  always_ff @(posedge core_clk) begin
    if (!reset_n || group_clear) begin
      window_margin <= 8'd0;
      reach <= 4'd9;
      window_ok <= 1'b0;
    end else begin
      window_margin <= window_margin + {7'd0, column_done} - {7'd0, pix_valid};
      reach <= x_left > 7'd8 ? 4'd9 : x_left[3:0] + {3'd0, !group_last_pass};
      window_ok <= window_margin > {4'd0, reach};
    end
  end

  // acceptance spacing
  logic [3:0] spacing;

  always_ff @(posedge core_clk) begin
    if (!reset_n || group_clear) begin
      spacing <= 4'd0;
    end else if (accept) begin
      spacing <= 4'd8;
    end else if (spacing != 4'd0) begin
      spacing <= spacing - 4'd1;
    end
  end

  // ready, one cycle ahead
  logic ready_next;

  assign ready_next = group_run && !desc_complete && !accept && spacing[3:1] == 3'd0 && window_ok;

  always_ff @(posedge core_clk) begin
    if (!early_reset_n || !reset_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

endmodule
