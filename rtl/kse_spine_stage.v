// One column pair of the spine: broadcast register, group adder, ride and return registers.
module kse_spine_stage #(
  parameter PAIR = 0
) (
  input  wire         clk,
  input  wire         rst_root,

  // broadcast from the west
  input  wire         in_valid,
  input  wire [1:0]   in_op,
  input  wire [3:0]   in_tile,
  input  wire         in_lane,
  input  wire [87:0]  in_data,

  // broadcast register, to the four tiles and the next pair
  output wire         bcast_valid,
  output wire [1:0]   bcast_op,
  output wire [3:0]   bcast_tile,
  output wire         bcast_lane,
  output wire [87:0]  bcast_data,
  output wire [3:0]   bcast_select,
  output wire         tile_rst_n,

  // tile results, tile j of the pair in bits [46j +: 46]
  input  wire [183:0] result_x,
  input  wire [183:0] result_y,
  input  wire [183:0] result_z,

  // running sum
  input  wire [47:0]  sum_in_x,
  input  wire [47:0]  sum_in_y,
  input  wire [47:0]  sum_in_z,
  output wire [47:0]  sum_x,
  output wire [47:0]  sum_y,
  output wire [47:0]  sum_z,

  // id and charge riding with the sum
  input  wire         ride_in_force,
  input  wire         ride_in_read,
  input  wire [15:0]  ride_in_id,
  input  wire [15:0]  ride_in_q,
  output wire         ride_force,
  output wire         ride_read,
  output wire [15:0]  ride_id,
  output wire [15:0]  ride_q,

  // return path from the east
  input  wire         ret_in_valid,
  input  wire [31:0]  ret_in_re,
  input  wire [31:0]  ret_in_im,
  input  wire         ret_in_credit,
  output wire         ret_valid,
  output wire [31:0]  ret_re,
  output wire [31:0]  ret_im,
  output wire         ret_credit
);

  localparam RIDE_DEPTH = 4;

  reg         rst_region_n_q;  // drives the tiles' rst_n
  reg         rst_q;

  reg         valid_q;
  reg [1:0]   op_q;
  reg [3:0]   tile_q;
  reg         lane_q;
  reg [87:0]  data_q;
  reg [3:0]   select_q;

  reg [47:0]  cs_sum_x_q;
  reg [47:0]  cs_carry_x_q;
  reg [47:0]  cs_sum_y_q;
  reg [47:0]  cs_carry_y_q;
  reg [47:0]  cs_sum_z_q;
  reg [47:0]  cs_carry_z_q;
  reg [47:0]  sum_x_q;
  reg [47:0]  sum_y_q;
  reg [47:0]  sum_z_q;

  reg [RIDE_DEPTH-1:0] ride_force_q;
  reg [RIDE_DEPTH-1:0] ride_read_q;
  reg [15:0]           ride_id_q [0:RIDE_DEPTH-1];
  reg [15:0]           ride_q_q  [0:RIDE_DEPTH-1];

  reg         ret_valid_q;
  reg [31:0]  ret_re_q;
  reg [31:0]  ret_im_q;
  reg         ret_credit_q;

  wire [3:0]  select_d;
  wire [47:0] cs_sum_x;
  wire [47:0] cs_carry_x;
  wire [47:0] cs_sum_y;
  wire [47:0] cs_carry_y;
  wire [47:0] cs_sum_z;
  wire [47:0] cs_carry_z;

  integer i;

  // RESET
  always @(posedge clk) begin
    rst_region_n_q <= ~rst_root;
    rst_q          <= ~rst_region_n_q;
  end

  assign tile_rst_n = rst_region_n_q;

  // BROADCAST REGISTER
  assign select_d[0] = in_valid & (in_tile == 4 * PAIR + 0);
  assign select_d[1] = in_valid & (in_tile == 4 * PAIR + 1);
  assign select_d[2] = in_valid & (in_tile == 4 * PAIR + 2);
  assign select_d[3] = in_valid & (in_tile == 4 * PAIR + 3);

  always @(posedge clk) begin
    if (rst_q) begin
      valid_q  <= 1'b0;
      select_q <= 4'd0;
    end else begin
      valid_q  <= in_valid;
      select_q <= select_d;
    end
  end

  always @(posedge clk) begin
    op_q   <= in_op;
    tile_q <= in_tile;
    lane_q <= in_lane;
    data_q <= in_data;
  end

  assign bcast_valid  = valid_q;
  assign bcast_op     = op_q;
  assign bcast_tile   = tile_q;
  assign bcast_lane   = lane_q;
  assign bcast_data   = data_q;
  assign bcast_select = select_q;

  // GROUP ADDER, 4:2 COMPRESSION
  // The tile outputs arrive late across the tile edge, so this cycle only
  // compresses them to carry-save form and resolves no carry chain.
  function [95:0] compress;
    input [183:0] results;
    reg   [47:0]  a;
    reg   [47:0]  b;
    reg   [47:0]  c;
    reg   [47:0]  d;
    reg   [47:0]  sum1;
    reg   [47:0]  carry1;
    reg   [47:0]  sum2;
    reg   [47:0]  carry2;
    begin
      a      = {{2{results[45]}}, results[45:0]};
      b      = {{2{results[91]}}, results[91:46]};
      c      = {{2{results[137]}}, results[137:92]};
      d      = {{2{results[183]}}, results[183:138]};
      sum1   = a ^ b ^ c;
      carry1 = {(a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0]), 1'b0};
      sum2   = sum1 ^ carry1 ^ d;
      carry2 = {(sum1[46:0] & carry1[46:0]) | (sum1[46:0] & d[46:0]) | (carry1[46:0] & d[46:0]), 1'b0};
      compress = {carry2, sum2};
    end
  endfunction

  assign {cs_carry_x, cs_sum_x} = compress(result_x);
  assign {cs_carry_y, cs_sum_y} = compress(result_y);
  assign {cs_carry_z, cs_sum_z} = compress(result_z);

  always @(posedge clk) begin
    cs_sum_x_q   <= cs_sum_x;
    cs_carry_x_q <= cs_carry_x;
    cs_sum_y_q   <= cs_sum_y;
    cs_carry_y_q <= cs_carry_y;
    cs_sum_z_q   <= cs_sum_z;
    cs_carry_z_q <= cs_carry_z;
  end

  // GROUP ADDER, RESOLUTION
  always @(posedge clk) begin
    sum_x_q <= cs_sum_x_q + cs_carry_x_q + sum_in_x;
    sum_y_q <= cs_sum_y_q + cs_carry_y_q + sum_in_y;
    sum_z_q <= cs_sum_z_q + cs_carry_z_q + sum_in_z;
  end

  assign sum_x = sum_x_q;
  assign sum_y = sum_y_q;
  assign sum_z = sum_z_q;

  // RIDE
  always @(posedge clk) begin
    if (rst_q) begin
      ride_force_q <= {RIDE_DEPTH{1'b0}};
      ride_read_q  <= {RIDE_DEPTH{1'b0}};
    end else begin
      ride_force_q <= {ride_force_q[RIDE_DEPTH-2:0], ride_in_force};
      ride_read_q  <= {ride_read_q[RIDE_DEPTH-2:0], ride_in_read};
    end
  end

  always @(posedge clk) begin
    ride_id_q[0] <= ride_in_id;
    ride_q_q[0]  <= ride_in_q;
    for (i = 1; i < RIDE_DEPTH; i = i + 1) begin
      ride_id_q[i] <= ride_id_q[i-1];
      ride_q_q[i]  <= ride_q_q[i-1];
    end
  end

  assign ride_force = ride_force_q[RIDE_DEPTH-1];
  assign ride_read  = ride_read_q[RIDE_DEPTH-1];
  assign ride_id    = ride_id_q[RIDE_DEPTH-1];
  assign ride_q     = ride_q_q[RIDE_DEPTH-1];

  // RETURN
  always @(posedge clk) begin
    if (rst_q) begin
      ret_valid_q  <= 1'b0;
      ret_credit_q <= 1'b0;
    end else begin
      ret_valid_q  <= ret_in_valid;
      ret_credit_q <= ret_in_credit;
    end
  end

  always @(posedge clk) begin
    ret_re_q <= ret_in_re;
    ret_im_q <= ret_in_im;
  end

  assign ret_valid  = ret_valid_q;
  assign ret_re     = ret_re_q;
  assign ret_im     = ret_im_q;
  assign ret_credit = ret_credit_q;

endmodule
