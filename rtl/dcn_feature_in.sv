module dcn_feature_in
  import dcn_pkg::*;
(
  input  logic          core_clk,
  input  logic          early_reset_n,
  input  logic          reset_n,

  input  logic          feat_valid,
  output logic          feat_ready,
  input  logic [255:0]  feat_data,

  input  logic [6:0]    cfg_width_m1,
  input  logic [2:0]    cfg_passes,
  input  logic [11:0]   cfg_rows_m1,

  input  logic          cmd_valid,
  input  logic          cmd_load,
  output logic          cmd_take,
  output logic          group_active,
  output logic          load_active,

  input  logic          desc_accept,
  input  logic          desc_complete,
  output logic          group_run,
  output logic          group_clear,
  output logic          column_done,

  output logic          win_valid,
  output logic [2:0]    win_row,
  output logic [6:0]    win_slot,
  output logic          wgt_valid,
  output logic [5:0]    wgt_addr,
  output logic [1:0]    wgt_quarter,
  output logic [255:0]  lane_data
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    LOAD = 2'd1,
    RUN = 2'd2,
    DRAIN = 2'd3
  } group_state_t;

  // a pixel counts as read 13 cycles after acceptance and the margin and ready registers add two more,
  // so an overwriting beat is accepted 16 cycles after the pixel at the earliest and written at 19,
  // after the pixel's last tap read at 17
  localparam int READ_DELAY = 13;

  // counted from the registered acceptance, so IDLE starts one cycle after the last result
  localparam logic [5:0] FLIGHT_CYCLES = 6'(RESULT_LATENCY - 1);

  group_state_t state;
  logic         accept;

  assign accept = feat_valid && feat_ready;
  assign cmd_take = state == IDLE && cmd_valid;
  assign group_active = state != IDLE;
  assign load_active = state == LOAD;
  assign group_run = state == RUN;
  assign group_clear = state == IDLE || state == LOAD;

  // weight beat sequence
  logic [5:0] weight_word;
  logic [1:0] weight_quarter;
  logic [5:0] weight_last_word;
  logic       weight_last_beat;

  assign weight_last_beat = weight_word == weight_last_word && weight_quarter == 2'd3;

  always_ff @(posedge core_clk) begin
    weight_last_word <= {cfg_passes, 3'b000} + {3'b000, cfg_passes} - 6'd1;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n || state != LOAD) begin
      weight_word <= 6'd0;
      weight_quarter <= 2'd0;
    end else if (accept) begin
      weight_quarter <= weight_quarter + 2'd1;
      if (weight_quarter == 2'd3) begin
        weight_word <= weight_word + 6'd1;
      end
    end
  end

  // window beat sequence
  logic [2:0]  row;
  logic [6:0]  slot;
  logic        beats_done;
  logic        last_column;
  logic        advance;
  logic        advance_armed;
  logic        advanced;
  logic        advanced_twice;

  // advance_armed is feat_ready for the last row of a column, so the column step is one gate behind feat_valid
  assign advance = feat_valid && advance_armed;

  always_ff @(posedge core_clk) begin
    if (!reset_n || group_clear) begin
      row <= 3'd0;
      slot <= 7'd0;
      beats_done <= 1'b0;
      advanced <= 1'b0;
      advanced_twice <= 1'b0;
    end else begin
      if (accept && state == RUN) begin
        row <= row + 3'd1;
      end
      if (advance) begin
        slot <= slot + 7'd1;
      end
      beats_done <= beats_done || (advance && last_column);
      advanced <= advance;
      advanced_twice <= advanced;
    end
  end

  assign column_done = advanced;

  // pixels whose reads are done
  logic [READ_DELAY-1:0] accept_delay;
  logic                  read_done;

  assign read_done = accept_delay[READ_DELAY-1];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      accept_delay <= '0;
    end else begin
      accept_delay <= {accept_delay[READ_DELAY-2:0], desc_accept};
    end
  end

  // column bookkeeping runs one cycle behind the beat that closes a column, on the lagged column gl = g - advanced
  logic [6:0]  column_left;
  logic [2:0]  pass_left;
  logic [11:0] tile_left;
  logic        pass_end;
  logic [6:0]  column_left_next;
  logic [2:0]  pass_left_next;
  logic [11:0] tile_left_next;
  logic        next_last_column;

  assign pass_end = column_left == 7'd0;
  assign column_left_next = pass_end ? cfg_width_m1 : column_left - 7'd1;
  assign pass_left_next = !pass_end ? pass_left : (pass_left == 3'd0 ? cfg_passes - 3'd1 : pass_left - 3'd1);
  assign tile_left_next = pass_end && pass_left == 3'd0 ? tile_left - 12'd1 : tile_left;
  assign next_last_column = column_left_next == 7'd0 && pass_left_next == 3'd0 && tile_left_next == 12'd0;

  // slot overwrite gate, with gate_margin = read pixels + 128 - gl and gate_left = W-1 - column of gl-128 in its pass
  logic       wrapped;
  logic [6:0] gate_left;
  logic [7:0] gate_margin;
  logic       gate_current_ok;
  logic       gate_next_ok;
  logic       wrapped_next;
  logic [6:0] gate_left_next;
  logic [3:0] reach_current;
  logic [3:0] reach_next;

  assign wrapped_next = wrapped || (advanced ? slot == 7'd0 : slot == 7'd127);
  assign gate_left_next = !wrapped || gate_left == 7'd0 ? cfg_width_m1 : gate_left - 7'd1;
  assign reach_current = !wrapped ? 4'd0 : (gate_left > 7'd9 ? 4'd9 : gate_left[3:0]);
  assign reach_next = !wrapped_next ? 4'd0 : (gate_left_next > 7'd9 ? 4'd9 : gate_left_next[3:0]);

  always_ff @(posedge core_clk) begin
    if (!reset_n || group_clear) begin
      column_left <= cfg_width_m1;
      pass_left <= cfg_passes - 3'd1;
      tile_left <= cfg_rows_m1;
      last_column <= cfg_width_m1 == 7'd0 && cfg_passes == 3'd1 && cfg_rows_m1 == 12'd0;
      wrapped <= 1'b0;
      gate_left <= cfg_width_m1;
      gate_margin <= 8'(WINDOW_SLOTS);
      gate_current_ok <= 1'b1;
      gate_next_ok <= 1'b1;
    end else begin
      if (advanced) begin
        column_left <= column_left_next;
        pass_left <= pass_left_next;
        tile_left <= tile_left_next;
        last_column <= next_last_column;
        wrapped <= wrapped_next;
        gate_left <= gate_left_next;
      end
      gate_margin <= gate_margin + {7'd0, read_done} - {7'd0, advanced};
      gate_current_ok <= gate_margin > {4'd0, reach_current};
      gate_next_ok <= gate_margin > {4'd0, reach_next} + 8'd1;
    end
  end

  // flight counter for the drain
  logic [5:0] flight;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      flight <= 6'd0;
    end else if (accept_delay[0]) begin
      flight <= FLIGHT_CYCLES;
    end else if (flight != 6'd0) begin
      flight <= flight - 6'd1;
    end
  end

  // group state
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_take && cmd_load) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (accept && weight_last_beat) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (beats_done && desc_complete) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (flight == 6'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ready is computed one cycle ahead. The gate flags describe gl and gl+1 one cycle late, so a beat
  // within two cycles of a column step takes the gl+1 flag.
  logic ready_next;
  logic gate_ok;

  assign gate_ok = advance || advanced || advanced_twice ? gate_next_ok : gate_current_ok;

  always_comb begin
    case (state)
      LOAD: ready_next = 1'b1;
      RUN: ready_next = !beats_done && !(advance && last_column) && gate_ok;
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!early_reset_n || !reset_n) begin
      feat_ready <= 1'b0;
      advance_armed <= 1'b0;
    end else begin
      feat_ready <= ready_next;
      advance_armed <= ready_next && state == RUN && (accept ? row == 3'd6 : row == 3'd7);
    end
  end

  // west port register
  logic          beat_valid;
  logic          beat_weight;
  logic [2:0]    beat_row;
  logic [6:0]    beat_slot;
  logic [5:0]    beat_word;
  logic [1:0]    beat_quarter;
  logic [255:0]  beat_data;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // sampled every cycle to keep the accept fanout small, beat_valid qualifies it
  always_ff @(posedge core_clk) begin
    beat_weight <= state == LOAD;
    beat_row <= row;
    beat_slot <= slot;
    beat_word <= weight_word;
    beat_quarter <= weight_quarter;
    beat_data <= feat_data;
  end

  // broadcast register
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      win_valid <= 1'b0;
      wgt_valid <= 1'b0;
    end else begin
      win_valid <= beat_valid && !beat_weight;
      wgt_valid <= beat_valid && beat_weight;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid) begin
      win_row <= beat_row;
      win_slot <= beat_slot;
      wgt_addr <= beat_word;
      wgt_quarter <= beat_quarter;
      lane_data <= beat_data;
    end
  end

endmodule
