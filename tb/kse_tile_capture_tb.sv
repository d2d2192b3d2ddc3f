`timescale 1ns/1ps

module kse_tile_capture_tb;

  logic clk;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [93:0] inputs;
  logic [45:0] result_x;
  logic [45:0] result_y;
  logic [45:0] result_z;

  // same order as the capture tables' input list
  kse_tile dut (
    .clk(clk),
    .rst_n(inputs[93]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bcast_valid(inputs[92]),
    .bcast_op(inputs[91:90]),
    .bcast_select(inputs[89]),
    .bcast_lane(inputs[88]),
    .bcast_data(inputs[87:0]),
    .result_x(result_x),
    .result_y(result_y),
    .result_z(result_z)
  );

  kse_capture_check #(.CHAINS(2), .INPUTS(94)) check (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .inputs(inputs),
    .scan_out(scan_out)
  );

endmodule
