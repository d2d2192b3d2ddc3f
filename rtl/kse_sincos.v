// Sine and cosine of a lane phase from a quarter-wave table with linear interpolation.
module kse_sincos (
  input  wire        clk,
  input  wire        scan_en,
  input  wire [2:0]  enable,     // word at stage 2, stage 3, stage 4
  input  wire [23:0] phase,
  output wire [17:0] sine,
  output wire [17:0] cosine
);

  // QUARTER-WAVE TABLE
  // Entry i is floor(131071 * sin(pi * i / 128) + 1/2).
  function [16:0] sine_table;
    input [5:0] index;
    begin
      case (index)
        6'd0: sine_table = 17'd0;
        6'd1: sine_table = 17'd3217;
        6'd2: sine_table = 17'd6431;
        6'd3: sine_table = 17'd9642;
        6'd4: sine_table = 17'd12847;
        6'd5: sine_table = 17'd16044;
        6'd6: sine_table = 17'd19232;
        6'd7: sine_table = 17'd22408;
        6'd8: sine_table = 17'd25571;
        6'd9: sine_table = 17'd28718;
        6'd10: sine_table = 17'd31848;
        6'd11: sine_table = 17'd34958;
        6'd12: sine_table = 17'd38048;
        6'd13: sine_table = 17'd41115;
        6'd14: sine_table = 17'd44156;
        6'd15: sine_table = 17'd47172;
        6'd16: sine_table = 17'd50159;
        6'd17: sine_table = 17'd53115;
        6'd18: sine_table = 17'd56040;
        6'd19: sine_table = 17'd58931;
        6'd20: sine_table = 17'd61786;
        6'd21: sine_table = 17'd64605;
        6'd22: sine_table = 17'd67384;
        6'd23: sine_table = 17'd70123;
        6'd24: sine_table = 17'd72819;
        6'd25: sine_table = 17'd75472;
        6'd26: sine_table = 17'd78079;
        6'd27: sine_table = 17'd80639;
        6'd28: sine_table = 17'd83151;
        6'd29: sine_table = 17'd85612;
        6'd30: sine_table = 17'd88022;
        6'd31: sine_table = 17'd90379;
        6'd32: sine_table = 17'd92681;
        6'd33: sine_table = 17'd94928;
        6'd34: sine_table = 17'd97117;
        6'd35: sine_table = 17'd99248;
        6'd36: sine_table = 17'd101319;
        6'd37: sine_table = 17'd103329;
        6'd38: sine_table = 17'd105277;
        6'd39: sine_table = 17'd107162;
        6'd40: sine_table = 17'd108982;
        6'd41: sine_table = 17'd110736;
        6'd42: sine_table = 17'd112423;
        6'd43: sine_table = 17'd114043;
        6'd44: sine_table = 17'd115594;
        6'd45: sine_table = 17'd117076;
        6'd46: sine_table = 17'd118487;
        6'd47: sine_table = 17'd119826;
        6'd48: sine_table = 17'd121094;
        6'd49: sine_table = 17'd122288;
        6'd50: sine_table = 17'd123409;
        6'd51: sine_table = 17'd124456;
        6'd52: sine_table = 17'd125427;
        6'd53: sine_table = 17'd126323;
        6'd54: sine_table = 17'd127143;
        6'd55: sine_table = 17'd127886;
        6'd56: sine_table = 17'd128553;
        6'd57: sine_table = 17'd129141;
        6'd58: sine_table = 17'd129652;
        6'd59: sine_table = 17'd130085;
        6'd60: sine_table = 17'd130440;
        6'd61: sine_table = 17'd130716;
        6'd62: sine_table = 17'd130913;
        6'd63: sine_table = 17'd131032;
      endcase
    end
  endfunction

  // TABLE STEPS
  // Entry i is the next entry minus entry i, with 131071 taken after entry 63.
  function [11:0] slope_table;
    input [5:0] index;
    begin
      case (index)
        6'd0: slope_table = 12'd3217;
        6'd1: slope_table = 12'd3214;
        6'd2: slope_table = 12'd3211;
        6'd3: slope_table = 12'd3205;
        6'd4: slope_table = 12'd3197;
        6'd5: slope_table = 12'd3188;
        6'd6: slope_table = 12'd3176;
        6'd7: slope_table = 12'd3163;
        6'd8: slope_table = 12'd3147;
        6'd9: slope_table = 12'd3130;
        6'd10: slope_table = 12'd3110;
        6'd11: slope_table = 12'd3090;
        6'd12: slope_table = 12'd3067;
        6'd13: slope_table = 12'd3041;
        6'd14: slope_table = 12'd3016;
        6'd15: slope_table = 12'd2987;
        6'd16: slope_table = 12'd2956;
        6'd17: slope_table = 12'd2925;
        6'd18: slope_table = 12'd2891;
        6'd19: slope_table = 12'd2855;
        6'd20: slope_table = 12'd2819;
        6'd21: slope_table = 12'd2779;
        6'd22: slope_table = 12'd2739;
        6'd23: slope_table = 12'd2696;
        6'd24: slope_table = 12'd2653;
        6'd25: slope_table = 12'd2607;
        6'd26: slope_table = 12'd2560;
        6'd27: slope_table = 12'd2512;
        6'd28: slope_table = 12'd2461;
        6'd29: slope_table = 12'd2410;
        6'd30: slope_table = 12'd2357;
        6'd31: slope_table = 12'd2302;
        6'd32: slope_table = 12'd2247;
        6'd33: slope_table = 12'd2189;
        6'd34: slope_table = 12'd2131;
        6'd35: slope_table = 12'd2071;
        6'd36: slope_table = 12'd2010;
        6'd37: slope_table = 12'd1948;
        6'd38: slope_table = 12'd1885;
        6'd39: slope_table = 12'd1820;
        6'd40: slope_table = 12'd1754;
        6'd41: slope_table = 12'd1687;
        6'd42: slope_table = 12'd1620;
        6'd43: slope_table = 12'd1551;
        6'd44: slope_table = 12'd1482;
        6'd45: slope_table = 12'd1411;
        6'd46: slope_table = 12'd1339;
        6'd47: slope_table = 12'd1268;
        6'd48: slope_table = 12'd1194;
        6'd49: slope_table = 12'd1121;
        6'd50: slope_table = 12'd1047;
        6'd51: slope_table = 12'd971;
        6'd52: slope_table = 12'd896;
        6'd53: slope_table = 12'd820;
        6'd54: slope_table = 12'd743;
        6'd55: slope_table = 12'd667;
        6'd56: slope_table = 12'd588;
        6'd57: slope_table = 12'd511;
        6'd58: slope_table = 12'd433;
        6'd59: slope_table = 12'd355;
        6'd60: slope_table = 12'd276;
        6'd61: slope_table = 12'd197;
        6'd62: slope_table = 12'd119;
        6'd63: slope_table = 12'd39;
      endcase
    end
  endfunction

  // MIRROR
  // The cosine phase is a quarter turn on, so its mirrored offset is the complement of
  // the sine offset and its quadrant is one higher.
  wire [21:0] sin_offset = phase[21:0] ^ {22{phase[22]}};
  wire [5:0]  sin_index = sin_offset[21:16];
  wire [5:0]  cos_index = ~sin_index;

  // STAGE 3 TABLE READ
  reg  [16:0] sin_base_q;
  reg  [11:0] sin_slope_q;
  reg  [16:0] cos_base_q;
  reg  [11:0] cos_slope_q;
  reg  [15:0] fraction_q;     // sine fraction, complemented for cosine
  reg         sin_negative_q;
  reg         cos_negative_q;
  wire        table_clk;

  kse_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (enable[0]),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  always @(posedge table_clk) begin
    sin_base_q <= sine_table(sin_index);
    sin_slope_q <= slope_table(sin_index);
    cos_base_q <= sine_table(cos_index);
    cos_slope_q <= slope_table(cos_index);
    fraction_q <= sin_offset[15:0];
    sin_negative_q <= phase[23];
    cos_negative_q <= phase[23] ^ phase[22];
  end

  // STAGE 4 INTERPOLATION
  wire [15:0] cos_fraction = ~fraction_q;
  wire [32:0] sin_interpolated = {sin_base_q, 16'd0} + sin_slope_q * fraction_q;
  wire [32:0] cos_interpolated = {cos_base_q, 16'd0} + cos_slope_q * cos_fraction;

  reg  [16:0] sin_magnitude_q;
  reg  [16:0] cos_magnitude_q;
  reg         sin_sign_q;
  reg         cos_sign_q;
  wire        magnitude_clk;

  kse_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (enable[1]),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  always @(posedge magnitude_clk) begin
    sin_magnitude_q <= sin_interpolated[32:16];
    cos_magnitude_q <= cos_interpolated[32:16];
    sin_sign_q <= sin_negative_q;
    cos_sign_q <= cos_negative_q;
  end

  // STAGE 5 QUADRANT SIGN
  wire [17:0] sin_positive = {1'b0, sin_magnitude_q};
  wire [17:0] cos_positive = {1'b0, cos_magnitude_q};

  reg  [17:0] sine_q;
  reg  [17:0] cosine_q;
  wire        sign_clk;

  kse_clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (enable[2]),
    .test_enable (scan_en),
    .gclk        (sign_clk)
  );

  always @(posedge sign_clk) begin
    sine_q <= sin_sign_q ? 18'd0 - sin_positive : sin_positive;
    cosine_q <= cos_sign_q ? 18'd0 - cos_positive : cos_positive;
  end

  assign sine = sine_q;
  assign cosine = cosine_q;

endmodule
