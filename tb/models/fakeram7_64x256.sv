// accesses of every instance for the testbench, traced while it sets enabled
package fakeram7_64x256_trace;

  typedef struct packed {
    logic [15:0]  place;
    logic         write;
    logic [5:0]   address;
    logic [255:0] data;
  } access_t;

  bit enabled = 0;
  string places [$];
  logic [$bits(access_t)-1:0] accesses [$];

  function automatic int attach(string name);
    places.push_back(name);
    return places.size() - 1;
  endfunction

  function automatic void record(int place, logic write, logic [5:0] address, logic [255:0] data);
    access_t access;
    access.place = 16'(place);
    access.write = write;
    access.address = address;
    access.data = data;
    accesses.push_back(access);
  endfunction

endpackage

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // access trace
  import fakeram7_64x256_trace::*;

  int place;

  initial begin
    place = attach($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (enabled && ce_in) begin
      record(place, we_in, addr_in, we_in ? wd_in : '0);
    end
  end

endmodule
