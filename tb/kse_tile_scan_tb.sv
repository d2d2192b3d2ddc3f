`timescale 1ns/1ps

module kse_tile_scan_tb;

  logic clk;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [45:0] result_x;
  logic [45:0] result_y;
  logic [45:0] result_z;

  kse_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bcast_valid(1'b0),
    .bcast_op(2'd0),
    .bcast_select(1'b0),
    .bcast_lane(1'b0),
    .bcast_data(88'd0),
    .result_x(result_x),
    .result_y(result_y),
    .result_z(result_z)
  );

  kse_scan_check #(.CHAINS(2)) check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
