module dcn_window (
  input  logic        clk,
  input  logic        write_valid,
  input  logic [2:0]  write_row,
  input  logic [6:0]  write_slot,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [2:0]  read_row,
  input  logic [6:0]  read_slot,
  output logic [63:0] neighbour_00,
  output logic [63:0] neighbour_01,
  output logic [63:0] neighbour_10,
  output logic [63:0] neighbour_11
);

  // banks are indexed {row parity, slot parity}, macros {bank, row div 4}
  logic [7:0]       write_enable;
  logic [6:0]       write_address;
  logic [1:0]       row_pair_even;
  logic [5:0]       slot_pair_even;
  logic [3:0][6:0]  bank_address;
  logic [3:0]       bank_half;
  logic [7:0]       read_enable;
  logic [3:0][6:0]  bank_address_q;
  logic [3:0]       bank_half_q;
  logic [7:0]       read_enable_q;
  logic [3:0]       bank_half_qq;
  logic [7:0][63:0] macro_data;
  logic [3:0][63:0] bank_data_q;
  logic [2:0]       row_parity_line;
  logic [2:0]       slot_parity_line;

  // write decode
  assign write_address = {write_row[1], write_slot[6:1]};

  // read address per bank, next row and slot taken modulo 8 and 128
  assign row_pair_even = read_row[2:1] + 2'(read_row[0]);
  assign slot_pair_even = read_slot[6:1] + 6'(read_slot[0]);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam bit ODD_ROWS = (bank / 2) == 1;
    localparam bit ODD_SLOTS = (bank % 2) == 1;

    logic [1:0] row_pair;
    logic [5:0] slot_pair;
    logic       write_bank;

    assign row_pair = ODD_ROWS ? read_row[2:1] : row_pair_even;
    assign slot_pair = ODD_SLOTS ? read_slot[6:1] : slot_pair_even;
    assign bank_address[bank] = {row_pair[0], slot_pair};
    assign bank_half[bank] = row_pair[1];
    assign read_enable[2*bank] = read_valid && !row_pair[1];
    assign read_enable[2*bank+1] = read_valid && row_pair[1];

    assign write_bank = write_valid && (write_row[0] == ODD_ROWS) && (write_slot[0] == ODD_SLOTS);
    assign write_enable[2*bank] = write_bank && !write_row[2];
    assign write_enable[2*bank+1] = write_bank && write_row[2];

    // one macro of every bank per neighbourhood read
    always_ff @(posedge clk) begin
      if (read_valid) begin
        assert (read_enable[2*bank] != read_enable[2*bank+1]);
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      // flow control keeps a read and a write of one macro address apart
      always_ff @(posedge clk) begin
        if (read_enable_q[2*bank+half] && write_enable[2*bank+half]) begin
          assert (bank_address_q[bank] != write_address);
        end
      end

      dcn_sram_2p_128x64 u_sram (
        .clk           (clk),
        .read_enable   (read_enable_q[2*bank+half]),
        .read_address  (bank_address_q[bank]),
        .read_data     (macro_data[2*bank+half]),
        .write_enable  (write_enable[2*bank+half]),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end
  end

  always_ff @(posedge clk) begin
    bank_address_q <= bank_address;
    bank_half_q <= bank_half;
    read_enable_q <= read_enable;
    bank_half_qq <= bank_half_q;
    row_parity_line <= {row_parity_line[1:0], read_row[0]};
    slot_parity_line <= {slot_parity_line[1:0], read_slot[0]};
  end

  // macro select
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data_q[bank] <= bank_half_qq[bank] ? macro_data[2*bank+1] : macro_data[2*bank];
    end
  end

  // bank to position
  always_ff @(posedge clk) begin
    neighbour_00 <= bank_data_q[{row_parity_line[2], slot_parity_line[2]}];
    neighbour_01 <= bank_data_q[{row_parity_line[2], !slot_parity_line[2]}];
    neighbour_10 <= bank_data_q[{!row_parity_line[2], slot_parity_line[2]}];
    neighbour_11 <= bank_data_q[{!row_parity_line[2], !slot_parity_line[2]}];
  end

endmodule
