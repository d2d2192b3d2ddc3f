`timescale 1ns/1ps

module kse_scan_check #(
  parameter CHAINS = 2
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN = 256;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  // Each entry holds the inversion in bit 20 and the length in bits 19:0.
  logic [20:0] expected [0:CHAINS-1];
  logic shifted_in [0:CHAINS-1][0:MAX_CYCLES-1];
  logic shifted_out [0:CHAINS-1][0:MAX_CYCLES-1];
  int unsigned state [0:CHAINS-1];
  string table_file;
  int longest;
  int cycles;
  int failures;

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // first cycle at which the chain output is known
  function automatic int first_known(int chain);
    for (int t = 0; t < cycles; t++)
      if (!$isunknown(shifted_out[chain][t]))
        return t;
    return -1;
  endfunction

  // shifts at which the output matches the input, as seen over the whole pattern
  function automatic bit lines_up(int chain, int length, logic inverted);
    for (int t = length; t < length + PATTERN; t++)
      if (shifted_out[chain][t] !== (shifted_in[chain][t - length] ^ inverted))
        return 0;
    return 1;
  endfunction

  function automatic void judge(int chain);
    int length;
    logic inverted;
    int seen_length;
    int found_length;
    logic found_inverted;
    length = int'(expected[chain][19:0]);
    inverted = expected[chain][20];
    seen_length = first_known(chain);
    found_length = -1;
    found_inverted = 1'b0;
    for (int d = 1; d + PATTERN <= cycles && found_length < 0; d++) begin
      if (lines_up(chain, d, 1'b0)) begin
        found_length = d;
        found_inverted = 1'b0;
      end else if (lines_up(chain, d, 1'b1)) begin
        found_length = d;
        found_inverted = 1'b1;
      end
    end
    if (length == 0) begin
      $display("chain %0d: no expected length", chain);
      failures++;
    end else if (found_length != length || found_inverted !== inverted || seen_length != length) begin
      $display("chain %0d: expected %0d flops %0s, output known after %0d cycles, pattern found %0s", chain, length,
               inverted ? "inverted" : "not inverted", seen_length,
               found_length < 0 ? "nowhere" : $sformatf("after %0d cycles %0s", found_length,
                                                         found_inverted ? "inverted" : "not inverted"));
      failures++;
    end else begin
      $display("chain %0d: %0d flops, %0s", chain, length, inverted ? "inverted" : "not inverted");
    end
  endfunction

  initial begin
    clk = 1'b0;
    scan_in = '0;
    failures = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      expected[c] = '0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(table_file, expected);
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E37_79B9 ^ (c * 32'h85EB_CA6B + 1);
      if (int'(expected[c][19:0]) > longest)
        longest = int'(expected[c][19:0]);
    end
    cycles = longest + PATTERN + 8;
    if (cycles > MAX_CYCLES) begin
      $display("chains of %0d flops are longer than the bench holds", longest);
      $display("SCAN FAIL");
      $finish;
    end

    // Inputs change at the falling edge, outputs are read just before the rising edge.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        shifted_in[c][t] = next_bit(c);
        scan_in[c] = shifted_in[c][t];
      end
      #(PERIOD_NS / 2 - 0.1);
      for (int c = 0; c < CHAINS; c++)
        shifted_out[c][t] = scan_out[c];
      #0.1;
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++)
      judge(c);
    $display("%0d of %0d chains shift correctly over %0d cycles", CHAINS - failures, CHAINS, cycles);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
