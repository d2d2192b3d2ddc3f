// Hardened tile of the wavenumber engine, holding LANES wavevector lanes.
module kse_tile #(
  parameter LANES = 2               // 1 or 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,
  input  wire         bcast_valid,
  input  wire [1:0]   bcast_op,
  input  wire         bcast_select,
  input  wire         bcast_lane,
  input  wire [87:0]  bcast_data,
  output wire [45:0]  result_x,
  output wire [45:0]  result_y,
  output wire [45:0]  result_z
);

  localparam OP_PASS_ONE = 2'd0;
  localparam OP_PASS_TWO = 2'd1;
  localparam OP_LOAD = 2'd2;
  localparam OP_READ = 2'd3;

  // Chains are stitched into the netlist after placement.
  assign scan_out = 2'b00;

  // STAGE 0 INPUT REGISTERS
  reg        reset_q;
  reg        in_valid_q;
  reg [1:0]  in_op_q;
  reg        in_select_q;
  reg        in_lane_q;
  reg [87:0] in_data_q;

  always @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  always @(posedge clk) begin
    if (reset_q) begin
      in_valid_q <= 1'b0;
      in_op_q <= 2'd0;
      in_select_q <= 1'b0;
      in_lane_q <= 1'b0;
    end else begin
      in_valid_q <= bcast_valid;
      in_op_q <= bcast_op;
      in_select_q <= bcast_select;
      in_lane_q <= bcast_lane;
    end
  end

  always @(posedge clk) begin
    in_data_q <= bcast_data;
  end

  // WORD DECODE
  wire pass_one_0 = in_valid_q & (in_op_q == OP_PASS_ONE);
  wire pass_two_0 = in_valid_q & (in_op_q == OP_PASS_TWO);
  wire load_0 = in_valid_q & (in_op_q == OP_LOAD) & in_select_q;
  wire read_0 = in_valid_q & (in_op_q == OP_READ) & in_select_q;

  // WORD PIPELINE
  // Bit s of each flag vector marks the word at stage s.
  reg [6:1] pass_one_q;
  reg [8:1] pass_two_q;
  reg [6:1] load_q;
  reg [7:1] read_q;
  reg [7:1] lane_q;

  always @(posedge clk) begin
    if (reset_q) begin
      pass_one_q <= 6'd0;
      pass_two_q <= 8'd0;
      load_q <= 6'd0;
      read_q <= 7'd0;
      lane_q <= 7'd0;
    end else begin
      pass_one_q <= {pass_one_q[5:1], pass_one_0};
      pass_two_q <= {pass_two_q[7:1], pass_two_0};
      load_q <= {load_q[5:1], load_0};
      read_q <= {read_q[6:1], read_0};
      lane_q <= {lane_q[6:1], in_lane_q};
    end
  end

  wire [5:0] busy = {pass_one_q[5:1] | pass_two_q[5:1], pass_one_0 | pass_two_0};

  // CHARGE DELAY
  // The charge reaches the products at stage 5, and only pass one uses it.
  reg  [79:0] charge_q;
  wire        charge_clk;

  kse_clock_gate u_charge_gate (
    .clk         (clk),
    .enable      (pass_one_0 | (|pass_one_q[4:1])),
    .test_enable (scan_en),
    .gclk        (charge_clk)
  );

  always @(posedge charge_clk) begin
    charge_q <= {charge_q[63:0], in_data_q[87:72]};
  end

  // LANES
  wire [46*LANES-1:0] term_x;
  wire [46*LANES-1:0] term_y;
  wire [43*LANES-1:0] term_z;
  wire [LANES-1:0]    read_7;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      assign read_7[lane] = read_q[7] & (lane_q[7] == lane);

      kse_lane u_lane (
        .clk        (clk),
        .scan_en    (scan_en),
        .load       (load_0 & (in_lane_q == lane)),
        .load_word  (in_data_q[65:0]),
        .x          (in_data_q[23:0]),
        .y          (in_data_q[47:24]),
        .z          (in_data_q[71:48]),
        .busy       (busy),
        .pass_two   (pass_two_q[5]),
        .charge     (charge_q[79:64]),
        .accumulate (pass_one_q[6]),
        .clear      (load_q[6] & (lane_q[6] == lane)),
        .difference (pass_two_q[6]),
        .scale      (pass_two_q[7]),
        .read       (read_7[lane]),
        .term_x     (term_x[46*lane +: 46]),
        .term_y     (term_y[46*lane +: 46]),
        .term_z     (term_z[43*lane +: 43])
      );
    end
  endgenerate

  // STAGE 8 TERM FLAGS
  reg [LANES-1:0] term_valid_q;

  always @(posedge clk) begin
    if (reset_q) begin
      term_valid_q <= {LANES{1'b0}};
    end else begin
      term_valid_q <= read_7 | {LANES{pass_two_q[7]}};
    end
  end

  // LANE SUM
  // Terms of lanes without a word are masked, so the sum is zero outside results.
  reg [45:0] sum_x;
  reg [45:0] sum_y;
  reg [45:0] sum_z;
  reg [42:0] masked_z;
  integer    index;

  always @(*) begin
    sum_x = 46'd0;
    sum_y = 46'd0;
    sum_z = 46'd0;
    for (index = 0; index < LANES; index = index + 1) begin
      masked_z = term_z[43*index +: 43] & {43{pass_two_q[8]}};
      sum_x = sum_x + (term_x[46*index +: 46] & {46{term_valid_q[index]}});
      sum_y = sum_y + (term_y[46*index +: 46] & {46{term_valid_q[index]}});
      sum_z = sum_z + {{3{masked_z[42]}}, masked_z};
    end
  end

  // STAGE 9 OUTPUT REGISTERS
  // The output registers have no reset. They load the zero sum in the cycle after a
  // result, and during reset, so they return to zero and then hold.
  reg         result_hold_q;
  reg  [45:0] result_x_q;
  reg  [45:0] result_y_q;
  reg  [45:0] result_z_q;
  wire        result_clk;

  always @(posedge clk) begin
    if (reset_q) begin
      result_hold_q <= 1'b1;
    end else begin
      result_hold_q <= |term_valid_q;
    end
  end

  kse_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((|term_valid_q) | result_hold_q),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always @(posedge result_clk) begin
    result_x_q <= sum_x;
    result_y_q <= sum_y;
    result_z_q <= sum_z;
  end

  assign result_x = result_x_q;
  assign result_y = result_y_q;
  assign result_z = result_z_q;

endmodule
