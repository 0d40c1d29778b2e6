module dcn_ahb_regs (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic [31:0]       hrdata,
  output logic              hreadyout,
  output logic              hresp,

  input  logic              core_rst_n,

  output logic              request_toggle,
  output logic              clear_request,
  output logic              held_commit,
  output logic              held_load,
  output logic [6:0]        held_width_m1,
  output logic [2:0]        held_passes,
  output logic [11:0]       held_rows_m1,
  output logic [15:0]       held_scale,
  output logic [4:0]        held_shift,
  output logic [7:0]        held_zero_point,
  output logic [3:0][31:0]  held_bias,

  input  logic              acknowledge_toggle,
  input  logic              clear_acknowledge,
  input  logic              core_group_active,
  input  logic              core_load_active
);

  localparam logic [2:0] INDEX_CTRL = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;
  localparam logic [2:0] INDEX_SHAPE = 3'd2;
  localparam logic [2:0] INDEX_REQUANT = 3'd3;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // core side levels
  logic core_reset_seen_n;
  logic acknowledge_seen;
  logic clear_acknowledge_seen;
  logic group_active_seen;
  logic load_active_seen;

  dcn_sync #(
    .WIDTH(5)
  ) u_core_sync (
    .clk(hclk),
    .data_in({core_rst_n, acknowledge_toggle, clear_acknowledge, core_group_active, core_load_active}),
    .data_out({core_reset_seen_n, acknowledge_seen, clear_acknowledge_seen, group_active_seen, load_active_seen})
  );

  // joint clear
  logic joint_reset;
  logic clear_release;
  logic clear_request_next;

  assign joint_reset = !hresetn && !core_reset_seen_n;
  assign clear_request_next = joint_reset || (clear_request && !clear_release);

  always_ff @(posedge hclk) begin
    clear_request <= clear_request_next;
    if (!hresetn) begin
      clear_release <= 1'b0;
    end else begin
      clear_release <= clear_request && clear_acknowledge_seen && !clear_release;
    end
  end

  // address phase
  logic       address_phase;
  logic [2:0] address_index;
  logic       address_error;
  logic       write_phase;

  assign address_phase = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
  assign address_index = haddr[4:2];
  assign address_error = (haddr[11:5] != 7'd0) || (haddr[1:0] != 2'd0) || (hsize != 3'b010) || (hwrite && address_index == INDEX_STATUS);
  assign write_phase = address_phase && hwrite && !address_error;

  // a command in this data phase counts, so back-to-back commands see each other
  logic request_toggle_next;
  logic command_blocked;

  assign command_blocked = (request_toggle_next != acknowledge_seen) || clear_request_next || clear_acknowledge_seen;

  // data phase
  logic       data_write;
  logic [2:0] data_index;
  logic       data_address_error;
  logic       data_command_free;
  logic       data_command_blocked;
  logic       data_shape_check;
  logic       error_second;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_address_error <= 1'b0;
      data_command_free <= 1'b0;
      data_command_blocked <= 1'b0;
      data_shape_check <= 1'b0;
    end else begin
      data_write <= write_phase;
      data_address_error <= address_phase && address_error;
      data_command_free <= write_phase && address_index == INDEX_CTRL && !command_blocked;
      data_command_blocked <= write_phase && address_index == INDEX_CTRL && command_blocked;
      data_shape_check <= write_phase && address_index == INDEX_SHAPE;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      data_index <= address_index;
    end
  end

  // CTRL and SHAPE writes are refused on their write data, so they take one
  // wait state and the response comes from a register, not from hwdata
  logic command_bits;
  logic passes_zero;
  logic data_checked;
  logic data_refused;
  logic response_error;

  assign command_bits = hwdata[1:0] != 2'd0;
  assign passes_zero = hwdata[10:8] == 3'd0;
  assign data_checked = data_command_free || data_command_blocked || data_shape_check;
  assign data_refused = (data_command_blocked && command_bits) || (data_shape_check && passes_zero);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      response_error <= 1'b0;
      error_second <= 1'b0;
    end else begin
      response_error <= data_refused;
      error_second <= data_address_error || response_error;
    end
  end

  assign hreadyout = !(data_checked || data_address_error || response_error);
  assign hresp = data_address_error || response_error || error_second;

  // register writes
  logic command_write;
  logic shape_write;
  logic requant_write;
  logic bias_write;

  assign command_write = data_command_free && command_bits;
  assign shape_write = data_shape_check && !passes_zero;
  assign requant_write = data_write && data_index == INDEX_REQUANT;
  assign bias_write = data_write && data_index[2];

  // writable set
  logic [6:0]        width_m1;
  logic [2:0]        passes;
  logic [11:0]       rows_m1;
  logic [15:0]       scale;
  logic [4:0]        shift;
  logic [7:0]        zero_point;
  logic [3:0][31:0]  bias;

  always_ff @(posedge hclk) begin
    if (joint_reset) begin
      width_m1 <= 7'd0;
      passes <= 3'd1;
      rows_m1 <= 12'd0;
      scale <= 16'd0;
      shift <= 5'd0;
      zero_point <= 8'd0;
      bias <= '0;
    end else begin
      if (shape_write) begin
        width_m1 <= hwdata[6:0];
        passes <= hwdata[10:8];
        rows_m1 <= hwdata[27:16];
      end
      if (requant_write) begin
        scale <= hwdata[15:0];
        shift <= hwdata[20:16];
        zero_point <= hwdata[31:24];
      end
      if (bias_write) begin
        bias[data_index[1:0]] <= hwdata;
      end
    end
  end

  // command and held set
  always_comb begin
    request_toggle_next = request_toggle;
    if (command_write) begin
      request_toggle_next = !request_toggle;
    end
    if (clear_request && clear_acknowledge_seen) begin
      request_toggle_next = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    request_toggle <= request_toggle_next;
  end

  always_ff @(posedge hclk) begin
    if (joint_reset) begin
      held_commit <= 1'b0;
      held_load <= 1'b0;
      held_width_m1 <= 7'd0;
      held_passes <= 3'd1;
      held_rows_m1 <= 12'd0;
      held_scale <= 16'd0;
      held_shift <= 5'd0;
      held_zero_point <= 8'd0;
      held_bias <= '0;
    end else if (command_write) begin
      held_commit <= hwdata[0];
      held_load <= hwdata[1];
      if (hwdata[0]) begin
        held_width_m1 <= width_m1;
        held_passes <= passes;
        held_rows_m1 <= rows_m1;
        held_scale <= scale;
        held_shift <= shift;
        held_zero_point <= zero_point;
        held_bias <= bias;
      end
    end
  end

  // read data, with the write of this cycle bypassed so a read right behind it sees the new value
  logic [31:0] stored_value;
  logic [31:0] field_mask;
  logic        read_bypass;
  logic [31:0] read_value;

  always_comb begin
    stored_value = 32'd0;
    field_mask = 32'hffff_ffff;
    case (address_index)
      INDEX_STATUS: begin
        stored_value[0] = (request_toggle_next != acknowledge_seen) && !(clear_request_next || clear_acknowledge_seen);
        stored_value[1] = clear_request_next || clear_acknowledge_seen;
        stored_value[2] = group_active_seen;
        stored_value[3] = load_active_seen;
      end
      INDEX_SHAPE: begin
        stored_value[6:0] = width_m1;
        stored_value[10:8] = passes;
        stored_value[27:16] = rows_m1;
        field_mask = 32'h0fff_077f;
      end
      INDEX_REQUANT: begin
        stored_value[15:0] = scale;
        stored_value[20:16] = shift;
        stored_value[31:24] = zero_point;
        field_mask = 32'hff1f_ffff;
      end
      3'd4,
      3'd5,
      3'd6,
      3'd7: begin
        stored_value = bias[address_index[1:0]];
      end
      default: begin
        stored_value = 32'd0;
      end
    endcase
  end

  assign read_bypass = (shape_write || requant_write || bias_write) && data_index == address_index;
  assign read_value = read_bypass ? hwdata & field_mask : stored_value;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (address_phase && !hwrite && !address_error) begin
      hrdata <= read_value;
    end else begin
      hrdata <= 32'd0;
    end
  end

endmodule
