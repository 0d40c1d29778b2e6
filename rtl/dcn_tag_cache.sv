module dcn_tag_cache
  import dcn_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        clear,
  input  logic        lookup_valid,
  input  logic [13:0] lookup_tag,
  output logic        lookup_hit,
  output logic [3:0]  lookup_entry
);

  localparam int INDEX_WIDTH = 4;
  localparam int NODES = 2 * CACHE_ENTRIES - 1;

  logic [CACHE_ENTRIES-1:0]       entry_valid;
  logic [CACHE_ENTRIES-1:0][13:0] entry_tag;
  logic [INDEX_WIDTH-1:0]         pointer;

  logic [CACHE_ENTRIES-1:0] match;
  logic [CACHE_ENTRIES-1:0] older;
  logic [INDEX_WIDTH:0]     older_first;
  logic [INDEX_WIDTH:0]     any_first;
  logic                     allocate;

  // Lowest set request as {found, index}. The grant chain of the register ring thesis
  // (FMIFO), figure 3.4, is built as a tree so that 16 entries take four select levels.
  function automatic logic [INDEX_WIDTH:0] first_request(input logic [CACHE_ENTRIES-1:0] request);
    logic [NODES-1:0]                  found;
    logic [NODES-1:0][INDEX_WIDTH-1:0] index;

    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      found[CACHE_ENTRIES-1+e] = request[e];
      index[CACHE_ENTRIES-1+e] = INDEX_WIDTH'(e);
    end
    for (int n = CACHE_ENTRIES - 2; n >= 0; n--) begin
      found[n] = found[2*n+1] | found[2*n+2];
      index[n] = found[2*n+1] ? index[2*n+1] : index[2*n+2];
    end
    return {found[0], index[0]};
  endfunction

  // parallel compares
  always_comb begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      match[e] = entry_valid[e] && (entry_tag[e] == lookup_tag);
      older[e] = INDEX_WIDTH'(e) >= pointer;
    end
  end

  // First match as in the register ring thesis (FMIFO), section 3.2. Entries from the
  // pointer upwards were allocated before those below it, so a match there wins.
  assign older_first = first_request(match & older);
  assign any_first = first_request(match);

  assign lookup_hit = any_first[INDEX_WIDTH];

  always_comb begin
    if (!lookup_hit) begin
      lookup_entry = pointer;
    end else if (older_first[INDEX_WIDTH]) begin
      lookup_entry = older_first[INDEX_WIDTH-1:0];
    end else begin
      lookup_entry = any_first[INDEX_WIDTH-1:0];
    end
  end

  // FIFO replacement as in the quantitative architecture notes, chapter 2, block replacement
  assign allocate = lookup_valid && !lookup_hit;

  // The clear comes with the load of a pass's first pixel, one cycle ahead of its tap 0
  // lookup, and wins over the allocation of the previous pixel's last tap at that edge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      entry_valid <= '0;
      pointer <= '0;
    end else if (allocate) begin
      entry_valid[pointer] <= 1'b1;
      pointer <= pointer + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      entry_tag[pointer] <= lookup_tag;
    end
  end

  // allocation keeps the valid tags distinct
  assert property (@(posedge core_clk) disable iff (!core_rst_n) (match & (match - 1'b1)) == '0);

endmodule
