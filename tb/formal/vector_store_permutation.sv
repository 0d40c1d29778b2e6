// Two vector stores from a start of zeros, one addressed by the tap entry and one by the entry
// with bit 1 inverted, as in the slice mutant of the entry delay line (entry_line[5] inverted).
// With CONSISTENT at 0 only the reads of the second store are permuted, which must fail.
module vector_store_permutation #(
  parameter bit CONSISTENT = 1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        hit,
  input  logic [3:0]  entry,
  input  logic [63:0] interpolated
);

  logic        valid_q = 1'b0;
  logic [3:0]  entry_q = 4'd0;
  logic [3:0]  entry_permuted_q = 4'd0;
  logic [63:0] vector;
  logic [63:0] vector_permuted;

  // last stage of the slice's valid and entry lines
  always_ff @(posedge clk) begin
    valid_q <= valid;
    entry_q <= entry;
    entry_permuted_q <= (CONSISTENT || hit) ? entry ^ 4'b0010 : entry;
  end

  dcn_vector_store u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .valid        (valid_q),
    .hit          (hit),
    .entry        (entry_q),
    .interpolated (interpolated),
    .vector       (vector)
  );

  dcn_vector_store u_store_permuted (
    .clk          (clk),
    .scan_en      (scan_en),
    .valid        (valid_q),
    .hit          (hit),
    .entry        (entry_permuted_q),
    .interpolated (interpolated),
    .vector       (vector_permuted)
  );

  always_comb begin
    assert (vector == vector_permuted);
  end

endmodule
