module scan_shift_driver #(
  parameter int CHAINS = 4,
  parameter int DEPTH = 65536
) (
  output logic              core_clk,
  output logic              hclk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // one word a shift cycle: hclk pulse, core_clk pulse, scan_in
  logic [CHAINS+1:0] stimulus [DEPTH];

  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift bench needs +stimulus, +response and +cycles");
    end
    if (cycles > DEPTH) begin
      $fatal(1, "%0d shift cycles exceed the bench depth of %0d", cycles, DEPTH);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    // 10 ns shift cycle: input at 0, output sampled at 4, clock high from 5 to 10
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle][CHAINS-1:0];
      #4;
      $fdisplay(response, "%b", scan_out);
      #1;
      core_clk = stimulus[cycle][CHAINS];
      hclk = stimulus[cycle][CHAINS+1];
      #5;
      core_clk = 1'b0;
      hclk = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
