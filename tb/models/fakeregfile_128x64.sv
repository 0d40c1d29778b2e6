// accesses of every instance for the testbench, traced while it sets enabled
package fakeregfile_128x64_trace;

  typedef struct packed {
    logic [15:0] place;
    logic        write;
    logic [6:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } access_t;

  bit enabled = 0;
  string places [$];
  logic [$bits(access_t)-1:0] accesses [$];

  function automatic int attach(string name);
    places.push_back(name);
    return places.size() - 1;
  endfunction

  function automatic void record(int place, logic write, logic [6:0] address, logic [63:0] data, logic [63:0] mask);
    access_t access;
    access.place = 16'(place);
    access.write = write;
    access.address = address;
    access.data = data;
    access.mask = mask;
    accesses.push_back(access);
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // access trace
  import fakeregfile_128x64_trace::*;

  int place;

  initial begin
    place = attach($sformatf("%m"));
  end

  always @(posedge wclk) begin
    if (enabled && wen_in) begin
      record(place, 1'b1, waddr_in, wdata_in, wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (enabled && ren_in) begin
      record(place, 1'b0, raddr_in, '0, '0);
    end
  end

endmodule
