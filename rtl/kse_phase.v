// Lane phase: the three index products of a particle summed modulo one turn.
module kse_phase (
  input  wire        clk,
  input  wire        scan_en,
  input  wire [1:0]  enable,     // word at stage 0, stage 1
  input  wire [5:0]  kx,
  input  wire [5:0]  ky,
  input  wire [5:0]  kz,
  input  wire [23:0] x,
  input  wire [23:0] y,
  input  wire [23:0] z,
  output wire [23:0] phase
);

  function [23:0] index_row;
    input [2:0]  triplet;
    input [23:0] value;
    reg          one;
    reg          two;
    begin
      one = triplet[1] ^ triplet[0];
      two = (triplet == 3'b100) | (triplet == 3'b011);
      index_row = (({24{one}} & value) | ({24{two}} & {value[22:0], 1'b0})) ^ {24{triplet[2]}};
    end
  endfunction

  function [23:0] sum24;
    input [23:0] a;
    input [23:0] b;
    input [23:0] c;
    begin
      sum24 = a ^ b ^ c;
    end
  endfunction

  function [23:0] carry24;
    input [23:0] a;
    input [23:0] b;
    input [23:0] c;
    reg   [23:0] majority;
    begin
      majority = (a & b) | (a & c) | (b & c);
      carry24 = {majority[22:0], 1'b0};
    end
  endfunction

  // BOOTH ROWS
  // Every row is taken modulo 2^24, so the position needs no sign extension. The sign
  // bit of a negative digit goes into the cleared low bits of the next row, and the
  // sign bits of the three top digits are counted into a tenth row.
  wire [17:0]     index = {kz, ky, kx};
  wire [71:0]     position = {z, y, x};
  wire [24*9-1:0] rows;
  wire [2:0]      top_negative;

  genvar product;
  generate
    for (product = 0; product < 3; product = product + 1) begin : g_product
      wire [5:0]  k = index[6*product +: 6];
      wire [23:0] value = position[24*product +: 24];
      wire [23:0] row_0 = index_row({k[1:0], 1'b0}, value);
      wire [23:0] row_1 = index_row(k[3:1], value);
      wire [23:0] row_2 = index_row(k[5:3], value);

      assign rows[72*product +: 24] = row_0;
      assign rows[72*product + 24 +: 24] = {row_1[21:0], 1'b0, k[1]};
      assign rows[72*product + 48 +: 24] = {row_2[19:0], 1'b0, k[3], 2'b00};
      assign top_negative[product] = k[5];
    end
  endgenerate

  wire [1:0]  top_count = {1'b0, top_negative[0]} + {1'b0, top_negative[1]} + {1'b0, top_negative[2]};
  wire [23:0] correction = {18'd0, top_count, 4'd0};

  // CARRY-SAVE TREE
  wire [23:0] sum_1a = sum24(rows[23:0], rows[47:24], rows[71:48]);
  wire [23:0] carry_1a = carry24(rows[23:0], rows[47:24], rows[71:48]);
  wire [23:0] sum_1b = sum24(rows[95:72], rows[119:96], rows[143:120]);
  wire [23:0] carry_1b = carry24(rows[95:72], rows[119:96], rows[143:120]);
  wire [23:0] sum_1c = sum24(rows[167:144], rows[191:168], rows[215:192]);
  wire [23:0] carry_1c = carry24(rows[167:144], rows[191:168], rows[215:192]);

  wire [23:0] sum_2a = sum24(sum_1a, carry_1a, sum_1b);
  wire [23:0] carry_2a = carry24(sum_1a, carry_1a, sum_1b);
  wire [23:0] sum_2b = sum24(carry_1b, sum_1c, carry_1c);
  wire [23:0] carry_2b = carry24(carry_1b, sum_1c, carry_1c);

  wire [23:0] sum_3 = sum24(sum_2a, carry_2a, sum_2b);
  wire [23:0] carry_3 = carry24(sum_2a, carry_2a, sum_2b);

  wire [23:0] sum_4 = sum24(sum_3, carry_3, carry_2b);
  wire [23:0] carry_4 = carry24(sum_3, carry_3, carry_2b);

  wire [23:0] sum_5 = sum24(sum_4, carry_4, correction);
  wire [23:0] carry_5 = carry24(sum_4, carry_4, correction);

  // STAGE 1 CARRY-SAVE PHASE
  reg  [23:0] phase_sum_q;
  reg  [23:0] phase_carry_q;
  wire        sum_clk;

  kse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (enable[0]),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always @(posedge sum_clk) begin
    phase_sum_q <= sum_5;
    phase_carry_q <= carry_5;
  end

  // STAGE 2 PHASE
  reg  [23:0] phase_q;
  wire        phase_clk;

  kse_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (enable[1]),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  always @(posedge phase_clk) begin
    phase_q <= phase_sum_q + phase_carry_q;
  end

  assign phase = phase_q;

endmodule
