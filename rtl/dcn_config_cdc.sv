module dcn_config_cdc (
  input  logic              core_clk,
  input  logic              reset_n,

  input  logic              request_toggle,
  input  logic              clear_request,
  input  logic              held_commit,
  input  logic              held_load,
  input  logic [6:0]        held_width_m1,
  input  logic [2:0]        held_passes,
  input  logic [11:0]       held_rows_m1,
  input  logic [15:0]       held_scale,
  input  logic [4:0]        held_shift,
  input  logic [7:0]        held_zero_point,
  input  logic [3:0][31:0]  held_bias,

  output logic              acknowledge_toggle,
  output logic              clear_acknowledge,
  output logic              status_group_active,
  output logic              status_load_active,

  input  logic              group_active,
  input  logic              load_active,
  input  logic              cmd_take,
  output logic              cmd_valid,
  output logic              cmd_commit,
  output logic              cmd_load,

  output logic [6:0]        cfg_width_m1,
  output logic [2:0]        cfg_passes,
  output logic [11:0]       cfg_rows_m1,
  output logic [15:0]       cfg_scale,
  output logic [4:0]        cfg_shift,
  output logic [7:0]        cfg_zero_point,
  output logic [3:0][31:0]  cfg_bias
);

  // fabric side levels
  logic request_seen;
  logic clear_request_seen;

  dcn_sync #(
    .WIDTH(2)
  ) u_fabric_sync (
    .clk(core_clk),
    .data_in({request_toggle, clear_request}),
    .data_out({request_seen, clear_request_seen})
  );

  // post-reset guard
  logic [5:0] guard_count;
  logic       guard_done;

  assign guard_done = guard_count[5];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      guard_count <= 6'd0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 6'd1;
    end
  end

  // handshake state survives a core reset alone, only the joint clear touches it
  logic       taken_toggle;
  logic [2:0] taken_delay;

  always_ff @(posedge core_clk) begin
    clear_acknowledge <= clear_request_seen;
    if (clear_request_seen) begin
      taken_toggle <= 1'b0;
    end else if (cmd_take) begin
      taken_toggle <= !taken_toggle;
    end
  end

  // the acknowledge trails the take by three cycles so that the group and load
  // status, which cross on their own synchronizers, change before it in hclk
  always_ff @(posedge core_clk) begin
    if (clear_request_seen) begin
      taken_delay <= 3'd0;
      acknowledge_toggle <= 1'b0;
    end else begin
      taken_delay <= {taken_delay[1:0], taken_toggle};
      acknowledge_toggle <= taken_delay[2];
    end
  end

  assign cmd_valid = reset_n && guard_done && !clear_request_seen && !clear_acknowledge && (request_seen != taken_toggle);
  assign cmd_commit = held_commit;
  assign cmd_load = held_load;

  // applied set
  always_ff @(posedge core_clk) begin
    if (clear_request_seen) begin
      cfg_width_m1 <= 7'd0;
      cfg_passes <= 3'd1;
      cfg_rows_m1 <= 12'd0;
      cfg_scale <= 16'd0;
      cfg_shift <= 5'd0;
      cfg_zero_point <= 8'd0;
      cfg_bias <= '0;
    end else if (cmd_take && held_commit) begin
      cfg_width_m1 <= held_width_m1;
      cfg_passes <= held_passes;
      cfg_rows_m1 <= held_rows_m1;
      cfg_scale <= held_scale;
      cfg_shift <= held_shift;
      cfg_zero_point <= held_zero_point;
      cfg_bias <= held_bias;
    end
  end

  // status launched from flops
  always_ff @(posedge core_clk) begin
    status_group_active <= group_active;
    status_load_active <= load_active;
  end

endmodule
