`timescale 1ns/1ps

module kse_top_capture_tb;

  logic clk;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic [174:0] inputs;
  logic particle_ready;
  logic force_valid;
  logic [111:0] force_data;
  logic axi_phase;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;

  // same order as the capture tables' input list
  kse_top dut (
    .clk(clk),
    .core_rst_n(inputs[174]),
    .axi_rst_n(inputs[173]),
    .particle_valid(inputs[172]),
    .particle_ready(particle_ready),
    .particle_data(inputs[171:68]),
    .force_valid(force_valid),
    .force_ready(inputs[67]),
    .force_data(force_data),
    .axi_phase(axi_phase),
    .s_axi_awaddr(inputs[66:54]),
    .s_axi_awvalid(inputs[53]),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(inputs[52:21]),
    .s_axi_wstrb(inputs[20:17]),
    .s_axi_wvalid(inputs[16]),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(inputs[15]),
    .s_axi_araddr(inputs[14:2]),
    .s_axi_arvalid(inputs[1]),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(inputs[0]),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kse_capture_check #(.CHAINS(32), .INPUTS(175)) check (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .inputs(inputs),
    .scan_out(scan_out)
  );

endmodule
