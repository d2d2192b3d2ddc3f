// Structure-factor memory with registered pins, shared by the run and AXI reads.
module kse_sram_sf (
  input  wire        clk,
  input  wire        rst_root,
  input  wire        run_ce,
  input  wire        run_we,
  input  wire [7:0]  run_addr,
  input  wire [63:0] run_wdata,
  input  wire        axi_ce,
  input  wire [7:0]  axi_addr,
  output wire [63:0] rd_data
);

  reg        rst_region_q;
  reg        rst_q;
  reg        ce_q;
  reg        we_q;
  reg [7:0]  addr_q;
  reg [63:0] wdata_q;

  // RESET
  always @(posedge clk) begin
    rst_region_q <= rst_root;
    rst_q        <= rst_region_q;
  end

  // PIN REGISTERS
  // The run and AXI never request in the same cycle, and the run wins if they did.
  always @(posedge clk) begin
    if (rst_q) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= run_ce | axi_ce;
      we_q <= run_ce & run_we;
    end
  end

  always @(posedge clk) begin
    addr_q  <= run_ce ? run_addr : axi_addr;
    wdata_q <= run_wdata;
  end

  fakeram_256x64 u_ram (
    .rd_out  (rd_data),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

endmodule
