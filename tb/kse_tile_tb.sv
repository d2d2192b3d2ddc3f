`timescale 1ns/1ps

module kse_tile_tb;

  localparam int MAX_CYCLES = 1024;

  logic clk;
  logic rst_n;
  logic bcast_valid;
  logic [1:0] bcast_op;
  logic bcast_select;
  logic bcast_lane;
  logic [87:0] bcast_data;
  logic [1:0] scan_out;
  logic [45:0] result_x;
  logic [45:0] result_y;
  logic [45:0] result_z;

  kse_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .bcast_valid(bcast_valid),
    .bcast_op(bcast_op),
    .bcast_select(bcast_select),
    .bcast_lane(bcast_lane),
    .bcast_data(bcast_data),
    .result_x(result_x),
    .result_y(result_y),
    .result_z(result_z)
  );

  // CASE DATA
  // A word holds the reset in bit 93, then valid, op, select, lane and the data. An expected
  // value holds whether the cycle is checked in bit 138, then x, y and z.
  logic [31:0] meta [0:3];
  logic [93:0] words [0:MAX_CYCLES-1];
  logic [138:0] expected [0:MAX_CYCLES-1];

  real period_ns = 0.833;
  real high_ns;
  real low_ns;
  real quarter_ns;
  int errors = 0;
  int checked = 0;
  int results = 0;

  // CLOCK PERIOD CHECK
  int rises = 0;
  realtime last_rise;
  realtime rise_gap;

  always @(posedge clk) begin
    rises++;
    rise_gap = $realtime - last_rise;
    last_rise = $realtime;
    if (rises == 2)
      $display("rising edges %0.3f ns apart", rise_gap);

    // Half a picosecond covers the rounding of period_ns to the 1 ps precision.
    if (rises >= 2)
      assert (rise_gap > period_ns - 0.0005 && rise_gap < period_ns + 0.0005)
      else begin
        errors++;
        $error("rising edges %0.4f ns apart at cycle %0d, period_ns is %0.4f", rise_gap, rises - 1, period_ns);
      end
  end

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));

    // The period is split in whole picoseconds, so that the rounding of each delay to the
    // 1 ps precision cannot lengthen or shorten it.
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    quarter_ns = real'(period_ps / 4) / 1000.0;

    $readmemh("tests/cases/tile_meta.hex", meta);
    $readmemh("tests/cases/tile_words.hex", words);
    $readmemh("tests/cases/tile_results.hex", expected);
    $display("tile case: %0d words, %0d cycles, %0d lanes", meta[0], meta[1], meta[2]);
    if (meta[1] > MAX_CYCLES || meta[0] > meta[1]) begin
      $display("BENCH FAIL");
      $finish;
    end

    // Inputs change a quarter period after the rising edge, outputs are read a quarter before it.
    clk = 1'b0;
    {rst_n, bcast_valid, bcast_op, bcast_select, bcast_lane, bcast_data} = '0;
    #(low_ns);
    for (int s = 0; s < int'(meta[1]); s++) begin
      clk = 1'b1;
      #(quarter_ns);
      if (s < int'(meta[0]))
        {rst_n, bcast_valid, bcast_op, bcast_select, bcast_lane, bcast_data} = words[s] ^ {1'b1, 93'd0};
      else
        {rst_n, bcast_valid} = 2'b10;
      #(high_ns - quarter_ns);
      clk = 1'b0;
      #(quarter_ns);
      if (expected[s][138]) begin
        checked++;
        if (expected[s][137:0] != 0)
          results++;
        if ({result_x, result_y, result_z} !== expected[s][137:0]) begin
          errors++;
          if (errors <= 20)
            $display("ERROR cycle %0d: expected x %h y %h z %h seen x %h y %h z %h", s, expected[s][137:92],
                     expected[s][91:46], expected[s][45:0], result_x, result_y, result_z);
        end
      end
      #(low_ns - quarter_ns);
    end

    $display("%0d cycles checked, %0d results, %0d errors", checked, results, errors);
    if (errors == 0 && results > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
