// One wavevector lane: phase, sine and cosine, the shared products and the accumulators.
module kse_lane (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        load,          // stage 0 load word for this lane
  input  wire [65:0] load_word,
  input  wire [23:0] x,
  input  wire [23:0] y,
  input  wire [23:0] z,
  input  wire [5:0]  busy,          // pass word at stages 0 to 5
  input  wire        pass_two,      // stage 5
  input  wire [15:0] charge,        // stage 5
  input  wire        accumulate,    // stage 6 pass one
  input  wire        clear,         // stage 6 load for this lane
  input  wire        difference,    // stage 6 pass two
  input  wire        scale,         // stage 7 pass two
  input  wire        read,          // stage 7 read of this lane
  output wire [45:0] term_x,
  output wire [45:0] term_y,
  output wire [42:0] term_z
);

  function [45:0] operand_row;
    input [2:0]  triplet;
    input [23:0] value;
    reg   [45:0] extended;
    reg          one;
    reg          two;
    begin
      extended = {{22{value[23]}}, value};
      one = triplet[1] ^ triplet[0];
      two = (triplet == 3'b100) | (triplet == 3'b011);
      operand_row = (({46{one}} & extended) | ({46{two}} & {extended[44:0], 1'b0})) ^ {46{triplet[2]}};
    end
  endfunction

  function [42:0] scale_row;
    input [2:0]  triplet;
    input [36:0] value;
    reg   [42:0] extended;
    reg          one;
    reg          two;
    begin
      extended = {{6{value[36]}}, value};
      one = triplet[1] ^ triplet[0];
      two = (triplet == 3'b100) | (triplet == 3'b011);
      scale_row = (({43{one}} & extended) | ({43{two}} & {extended[41:0], 1'b0})) ^ {43{triplet[2]}};
    end
  endfunction

  function [45:0] sum46;
    input [45:0] a;
    input [45:0] b;
    input [45:0] c;
    begin
      sum46 = a ^ b ^ c;
    end
  endfunction

  function [45:0] carry46;
    input [45:0] a;
    input [45:0] b;
    input [45:0] c;
    reg   [45:0] majority;
    begin
      majority = (a & b) | (a & c) | (b & c);
      carry46 = {majority[44:0], 1'b0};
    end
  endfunction

  // INDICES AND FACTORS
  reg  [5:0]  kx_q;
  reg  [5:0]  ky_q;
  reg  [5:0]  kz_q;
  reg  [23:0] re_factor_q;
  reg  [23:0] im_factor_q;
  wire        load_clk;

  kse_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  always @(posedge load_clk) begin
    kx_q <= load_word[5:0];
    ky_q <= load_word[11:6];
    kz_q <= load_word[17:12];
    re_factor_q <= load_word[41:18];
    im_factor_q <= load_word[65:42];
  end

  // STAGES 1 TO 5 PHASE, SINE AND COSINE
  wire [23:0] phase;
  wire [17:0] sine;
  wire [17:0] cosine;

  kse_phase u_phase (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (busy[1:0]),
    .kx      (kx_q),
    .ky      (ky_q),
    .kz      (kz_q),
    .x       (x),
    .y       (y),
    .z       (z),
    .phase   (phase)
  );

  kse_sincos u_sincos (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (busy[4:2]),
    .phase   (phase),
    .sine    (sine),
    .cosine  (cosine)
  );

  // STAGE 6 PRODUCTS IN CARRY-SAVE FORM
  // Both multipliers serve both passes: sine takes the charge or re', cosine the charge
  // or im'. Rows are sign-extended and summed modulo 2^46, so the carry-save pair adds
  // straight into the accumulators, and its low 42 bits give the pass-two difference.
  wire [23:0] charge_extended = {{8{charge[15]}}, charge};
  wire [23:0] sin_operand = pass_two ? re_factor_q : charge_extended;
  wire [23:0] cos_operand = pass_two ? im_factor_q : charge_extended;
  wire [35:0] sin_cos = {cosine, sine};
  wire [47:0] operands = {cos_operand, sin_operand};
  wire [91:0] product_sum;
  wire [91:0] product_carry;

  genvar multiplier;
  genvar digit;
  generate
    for (multiplier = 0; multiplier < 2; multiplier = multiplier + 1) begin : g_multiplier
      wire [17:0]      factor = sin_cos[18*multiplier +: 18];
      wire [18:0]      digits = {factor, 1'b0};
      wire [23:0]      value = operands[24*multiplier +: 24];
      wire [46*10-1:0] rows;

      // Row d carries the sign bit of digit d-1 in its cleared low bits.
      for (digit = 0; digit < 9; digit = digit + 1) begin : g_digit
        wire [45:0] partial = operand_row(digits[2*digit +: 3], value);
        wire [45:0] previous_sign = ({45'd0, digits[2*digit]} << (2*digit)) >> 2;

        assign rows[46*digit +: 46] = (partial << (2*digit)) | previous_sign;
      end

      // The top digit's sign bit has no row above it, so it takes a tenth row.
      assign rows[46*9 +: 46] = {29'd0, factor[17], 16'd0};

      // Carry-save tree
      wire [45:0] sum_1a = sum46(rows[45:0], rows[91:46], rows[137:92]);
      wire [45:0] carry_1a = carry46(rows[45:0], rows[91:46], rows[137:92]);
      wire [45:0] sum_1b = sum46(rows[183:138], rows[229:184], rows[275:230]);
      wire [45:0] carry_1b = carry46(rows[183:138], rows[229:184], rows[275:230]);
      wire [45:0] sum_1c = sum46(rows[321:276], rows[367:322], rows[413:368]);
      wire [45:0] carry_1c = carry46(rows[321:276], rows[367:322], rows[413:368]);

      wire [45:0] sum_2a = sum46(sum_1a, carry_1a, sum_1b);
      wire [45:0] carry_2a = carry46(sum_1a, carry_1a, sum_1b);
      wire [45:0] sum_2b = sum46(carry_1b, sum_1c, carry_1c);
      wire [45:0] carry_2b = carry46(carry_1b, sum_1c, carry_1c);

      wire [45:0] sum_3 = sum46(sum_2a, carry_2a, sum_2b);
      wire [45:0] carry_3 = carry46(sum_2a, carry_2a, sum_2b);

      wire [45:0] sum_4 = sum46(sum_3, carry_3, carry_2b);
      wire [45:0] carry_4 = carry46(sum_3, carry_3, carry_2b);

      assign product_sum[46*multiplier +: 46] = sum46(sum_4, carry_4, rows[459:414]);
      assign product_carry[46*multiplier +: 46] = carry46(sum_4, carry_4, rows[459:414]);
    end
  endgenerate

  reg  [45:0] sin_product_sum_q;
  reg  [45:0] sin_product_carry_q;
  reg  [45:0] cos_product_sum_q;
  reg  [45:0] cos_product_carry_q;
  wire        product_clk;

  kse_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (busy[5]),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always @(posedge product_clk) begin
    sin_product_sum_q <= product_sum[45:0];
    sin_product_carry_q <= product_carry[45:0];
    cos_product_sum_q <= product_sum[91:46];
    cos_product_carry_q <= product_carry[91:46];
  end

  // STAGE 7 ACCUMULATORS
  reg  [45:0] re_acc_q;
  reg  [45:0] im_acc_q;
  wire        acc_clk;
  wire [45:0] re_sum = re_acc_q + cos_product_sum_q + cos_product_carry_q;
  wire [45:0] im_sum = im_acc_q + sin_product_sum_q + sin_product_carry_q;

  kse_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (accumulate | clear),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always @(posedge acc_clk) begin
    if (clear) begin
      re_acc_q <= 46'd0;
      im_acc_q <= 46'd0;
    end else begin
      re_acc_q <= re_sum;
      im_acc_q <= im_sum;
    end
  end

  // STAGE 7 PASS-TWO DIFFERENCE
  wire [41:0] full_difference = sin_product_sum_q[41:0] + sin_product_carry_q[41:0] - cos_product_sum_q[41:0] - cos_product_carry_q[41:0];

  reg  [36:0] difference_q;     // d >>> 5
  wire        difference_clk;

  kse_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  always @(posedge difference_clk) begin
    difference_q <= full_difference[41:5];
  end

  // STAGE 8 INDEX SCALING AND READ
  // Each index is split into three Booth digits, as in the phase products.
  wire [17:0]  indices = {kz_q, ky_q, kx_q};
  wire [128:0] scaled;

  genvar axis;
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : g_axis
      wire [5:0]  k = indices[6*axis +: 6];
      wire [42:0] row_0 = scale_row({k[1:0], 1'b0}, difference_q);
      wire [42:0] row_1 = scale_row(k[3:1], difference_q);
      wire [42:0] row_2 = scale_row(k[5:3], difference_q);

      assign scaled[43*axis +: 43] = row_0 + {row_1[40:0], 1'b0, k[1]} + {row_2[38:0], 1'b0, k[3], 2'b00} + {38'd0, k[5], 4'd0};
    end
  endgenerate

  wire [42:0] scaled_x = scaled[42:0];
  wire [42:0] scaled_y = scaled[85:43];
  wire [42:0] scaled_z = scaled[128:86];

  reg  [45:0] term_x_q;
  reg  [45:0] term_y_q;
  reg  [42:0] term_z_q;
  wire        term_clk;
  wire        term_z_clk;

  kse_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (scale | read),
    .test_enable (scan_en),
    .gclk        (term_clk)
  );

  always @(posedge term_clk) begin
    if (read) begin
      term_x_q <= re_acc_q;
      term_y_q <= im_acc_q;
    end else begin
      term_x_q <= {{3{scaled_x[42]}}, scaled_x};
      term_y_q <= {{3{scaled_y[42]}}, scaled_y};
    end
  end

  kse_clock_gate u_term_z_gate (
    .clk         (clk),
    .enable      (scale),
    .test_enable (scan_en),
    .gclk        (term_z_clk)
  );

  always @(posedge term_z_clk) begin
    term_z_q <= scaled_z;
  end

  assign term_x = term_x_q;
  assign term_y = term_y_q;
  assign term_z = term_z_q;

endmodule
