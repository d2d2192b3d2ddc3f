`timescale 1ns/1ps

module kse_top_scan_tb;

  logic clk;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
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

  kse_top dut (
    .clk(clk),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .particle_valid(1'b0),
    .particle_ready(particle_ready),
    .particle_data(104'd0),
    .force_valid(force_valid),
    .force_ready(1'b0),
    .force_data(force_data),
    .axi_phase(axi_phase),
    .s_axi_awaddr(13'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(13'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kse_scan_check #(.CHAINS(32)) check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
