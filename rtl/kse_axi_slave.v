// AXI4-Lite front end on axi_clk, passing one write and one read at a time to the register unit.
module kse_axi_slave (
  input  wire        clk,
  input  wire        axi_clk,
  input  wire        front_load,    // the next core edge is not a rising edge of axi_clk
  input  wire        rst_root,      // core reset, front end's root, core_clk
  input  wire        axi_rst_root,  // AXI reset root, core_clk

  // AXI4-Lite
  input  wire [12:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [12:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,

  // requests to the register unit
  output wire        wr_req,
  output wire [12:0] wr_addr,
  output wire [31:0] wr_data,
  output wire        wr_strb_ok,
  input  wire        wr_ack_next,   // the register unit's responses after the coming edge
  input  wire [1:0]  wr_resp_next,
  output wire        rd_req,
  output wire [12:0] rd_addr,
  input  wire        rd_ack_next,
  input  wire [1:0]  rd_resp_next,
  input  wire [31:0] rd_data_next
);

  reg         rst_q;

  reg         core_wr_ack_q;
  reg  [1:0]  core_wr_resp_q;
  reg         core_rd_ack_q;
  reg  [1:0]  core_rd_resp_q;
  reg  [31:0] core_rd_data_q;

  reg         wr_ready_q;
  reg         wr_req_q;
  reg  [12:0] wr_addr_q;
  reg  [31:0] wr_data_q;
  reg         wr_strb_ok_q;
  reg         bvalid_q;
  reg  [1:0]  bresp_q;

  reg         ar_ready_q;
  reg         rd_req_q;
  reg  [12:0] rd_addr_q;
  reg         rvalid_q;
  reg  [1:0]  rresp_q;
  reg  [31:0] rdata_q;

  wire        port_rst;
  wire        wr_idle;
  wire        wr_transfer;
  wire        rd_idle;
  wire        rd_transfer;

  // CORE-SIDE RESPONSE REGISTERS
  // Copies of the register unit's responses, loaded only on core edges at which axi_clk does
  // not rise, as the reset roots are, so every AXI register samples a value that settled an
  // edge before. Each copy loads the value that the unit's register takes on the same edge,
  // so a response that the unit gives on such an edge reaches the AXI side on the next
  // axi_clk edge, and one given on an axi_clk edge a core edge later.
  always @(posedge clk) begin
    if (front_load) begin
      core_wr_ack_q  <= wr_ack_next;
      core_wr_resp_q <= wr_resp_next;
      core_rd_ack_q  <= rd_ack_next;
      core_rd_resp_q <= rd_resp_next;
      core_rd_data_q <= rd_data_next;
    end
  end

  // RESET
  // The port registers are cleared straight from the roots, and the rest of the front end one
  // axi_clk edge later. A transfer on the edge that closes the port is still held, and the
  // register unit, whose own reset comes an edge after that, takes it.
  always @(posedge axi_clk) begin
    rst_q <= rst_root | axi_rst_root;
  end

  assign port_rst = rst_root | axi_rst_root | rst_q;

  // WRITE CHANNEL
  // The slave waits for the acknowledge of the last request to fall before it
  // takes the next one.
  assign wr_idle     = ~wr_ready_q & ~wr_req_q & ~bvalid_q & ~core_wr_ack_q;
  assign wr_transfer = wr_ready_q & s_axi_awvalid & s_axi_wvalid;

  always @(posedge axi_clk) begin
    if (port_rst) begin
      wr_ready_q <= 1'b0;
    end else if (wr_ready_q) begin
      wr_ready_q <= ~wr_transfer;
    end else begin
      wr_ready_q <= wr_idle & s_axi_awvalid & s_axi_wvalid;
    end
  end

  always @(posedge axi_clk) begin
    if (wr_transfer) begin
      wr_addr_q    <= s_axi_awaddr;
      wr_data_q    <= s_axi_wdata;
      wr_strb_ok_q <= (s_axi_wstrb == 4'b1111);
    end
  end

  always @(posedge axi_clk) begin
    if (rst_q) begin
      wr_req_q <= 1'b0;
    end else if (wr_transfer) begin
      wr_req_q <= 1'b1;
    end else if (core_wr_ack_q) begin
      wr_req_q <= 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (port_rst) begin
      bvalid_q <= 1'b0;
    end else if (wr_req_q & core_wr_ack_q) begin
      bvalid_q <= 1'b1;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (rst_q) begin
      bresp_q <= 2'b00;
    end else if (wr_req_q & core_wr_ack_q) begin
      bresp_q <= core_wr_resp_q;
    end
  end

  // READ CHANNEL
  assign rd_idle     = ~ar_ready_q & ~rd_req_q & ~rvalid_q & ~core_rd_ack_q;
  assign rd_transfer = ar_ready_q & s_axi_arvalid;

  always @(posedge axi_clk) begin
    if (port_rst) begin
      ar_ready_q <= 1'b0;
    end else if (ar_ready_q) begin
      ar_ready_q <= ~rd_transfer;
    end else begin
      ar_ready_q <= rd_idle & s_axi_arvalid;
    end
  end

  always @(posedge axi_clk) begin
    if (rd_transfer) begin
      rd_addr_q <= s_axi_araddr;
    end
  end

  always @(posedge axi_clk) begin
    if (rst_q) begin
      rd_req_q <= 1'b0;
    end else if (rd_transfer) begin
      rd_req_q <= 1'b1;
    end else if (core_rd_ack_q) begin
      rd_req_q <= 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (port_rst) begin
      rvalid_q <= 1'b0;
    end else if (rd_req_q & core_rd_ack_q) begin
      rvalid_q <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (rst_q) begin
      rresp_q <= 2'b00;
    end else if (rd_req_q & core_rd_ack_q) begin
      rresp_q <= core_rd_resp_q;
    end
  end

  always @(posedge axi_clk) begin
    if (rd_req_q & core_rd_ack_q) begin
      rdata_q <= core_rd_data_q;
    end
  end

  assign s_axi_awready = wr_ready_q;
  assign s_axi_wready  = wr_ready_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_arready = ar_ready_q;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rvalid  = rvalid_q;

  assign wr_req     = wr_req_q;
  assign wr_addr    = wr_addr_q;
  assign wr_data    = wr_data_q;
  assign wr_strb_ok = wr_strb_ok_q;
  assign rd_req     = rd_req_q;
  assign rd_addr    = rd_addr_q;

endmodule
