`timescale 1ns/1ps

module kse_capture_check #(
  parameter CHAINS = 2,
  parameter INPUTS = 1
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  output logic [INPUTS-1:0] inputs,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 2048;
  localparam int MAX_PATTERNS = 16;
  localparam int MAX_FLOPS = 65536;
  localparam int SHOWN = 8;   // mismatches printed per chain
  localparam real PERIOD_NS = 10.0;

  logic [31:0] meta [0:3];
  logic [CHAINS-1:0] load [0:MAX_PATTERNS*MAX_LENGTH-1];
  logic [CHAINS-1:0] expected [0:MAX_PATTERNS*MAX_LENGTH-1];
  logic [CHAINS-1:0] care [0:MAX_PATTERNS*MAX_LENGTH-1];
  logic [INPUTS-1:0] held [0:MAX_PATTERNS-1];
  string flop_name [0:MAX_FLOPS-1];
  int chain_start [0:CHAINS];
  int chain_length [0:CHAINS-1];
  int compared [0:CHAINS-1];
  int masked [0:CHAINS-1];
  int mismatched [0:CHAINS-1];
  string folder;
  int length;
  int patterns;
  int failures;

  task automatic read_tables();
    int file;
    int chain;
    int position;
    string name;
    int count;
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] != CHAINS || meta[3] != INPUTS || meta[1] > MAX_LENGTH || meta[2] > MAX_PATTERNS || meta[2] == 0) begin
      $display("tables in %s are for %0d chains and %0d inputs, %0d long, %0d patterns; the bench has %0d and %0d",
               folder, meta[0], meta[3], meta[1], meta[2], CHAINS, INPUTS);
      $display("CAPTURE FAIL");
      $finish;
    end
    length = meta[1];
    patterns = meta[2];
    $readmemh({folder, "/load.hex"}, load, 0, patterns * length - 1);
    $readmemh({folder, "/expect.hex"}, expected, 0, patterns * length - 1);
    $readmemh({folder, "/care.hex"}, care, 0, patterns * length - 1);
    $readmemh({folder, "/inputs.hex"}, held, 0, patterns - 1);

    // flop names in chain order, for the messages
    for (int c = 0; c < CHAINS; c++)
      chain_length[c] = 0;
    file = $fopen({folder, "/flops.txt"}, "r");
    if (file == 0) begin
      $display("no %s/flops.txt", folder);
      $display("CAPTURE FAIL");
      $finish;
    end
    count = 0;
    while ($fscanf(file, "%d %d %s", chain, position, name) == 3 && count < MAX_FLOPS) begin
      flop_name[count] = name;
      chain_length[chain]++;
      count++;
    end
    $fclose(file);
    chain_start[0] = 0;
    for (int c = 0; c < CHAINS; c++)
      chain_start[c + 1] = chain_start[c] + chain_length[c];
    if (count == 0 || chain_start[CHAINS] != count) begin
      $display("flop list in %s does not read", folder);
      $display("CAPTURE FAIL");
      $finish;
    end
  endtask

  // sample u of an unload shows flop length - u of the chain, counted from its scan input
  task automatic judge(int pattern, int sample);
    int index;
    int flop;
    logic seen;
    logic wanted;
    index = pattern * length + sample;
    for (int c = 0; c < CHAINS; c++) begin
      if (sample >= chain_length[c])
        continue;
      if (care[index][c] !== 1'b1) begin
        masked[c]++;
        continue;
      end
      compared[c]++;
      seen = scan_out[c];
      wanted = expected[index][c];
      if (seen !== wanted) begin
        flop = chain_length[c] - sample;
        mismatched[c]++;
        if (mismatched[c] <= SHOWN)
          $display("pattern %0d chain %0d flop %0d %s: captured %b, expected %b", pattern, c, flop,
                   flop_name[chain_start[c] + flop - 1], seen, wanted);
      end
    end
  endtask

  task automatic tick();
    #(PERIOD_NS / 2);
    clk = 1'b1;
    #(PERIOD_NS / 2);
    clk = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    inputs = '0;
    failures = 0;
    if (!$value$plusargs("capture=%s", folder)) begin
      $display("no +capture=FOLDER given");
      $display("CAPTURE FAIL");
      $finish;
    end
    read_tables();
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      masked[c] = 0;
      mismatched[c] = 0;
    end

    // Each pass shifts out the last capture while it shifts in the next load. Inputs change at
    // the falling edge and outputs are read just before the rising edge.
    for (int p = 0; p <= patterns; p++) begin
      if (p < patterns)
        inputs = held[p];
      for (int t = 0; t < length; t++) begin
        scan_in = p < patterns ? load[p * length + t] : '0;
        #(PERIOD_NS / 2 - 0.1);
        if (p > 0)
          judge(p - 1, t);
        #0.1;
        clk = 1'b1;
        #(PERIOD_NS / 2);
        clk = 1'b0;
      end
      if (p < patterns) begin
        scan_en = 1'b0;
        tick();
        scan_en = 1'b1;
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d masked, %0d wrong", c, chain_length[c], compared[c],
               masked[c], mismatched[c]);
      if (mismatched[c] > 0 || compared[c] == 0)
        failures++;
    end
    $display("%0d of %0d chains capture correctly over %0d patterns", CHAINS - failures, CHAINS, patterns);
    if (failures == 0)
      $display("CAPTURE PASS");
    else
      $display("CAPTURE FAIL");
    $finish;
  end

endmodule
