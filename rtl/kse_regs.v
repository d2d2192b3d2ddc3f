// Core-domain register unit: decodes AXI requests, holds the registers and serves the windows.
module kse_regs #(
  parameter LANES      = 2,
  parameter FIFO_DEPTH = 32
) (
  input  wire        clk,
  input  wire        rst_root,
  input  wire        axi_rst_root,
  input  wire        scan_en,

  // write request from the AXI slave
  input  wire        wr_req,
  input  wire [12:0] wr_addr,
  input  wire [31:0] wr_data,
  input  wire        wr_strb_ok,
  output wire        wr_ack,
  output wire [1:0]  wr_resp,

  // read request from the AXI slave
  input  wire        rd_req,
  input  wire [12:0] rd_addr,
  output wire        rd_ack,
  output wire [1:0]  rd_resp,
  output wire [31:0] rd_data,

  // the responses as they stand after the coming edge, for the AXI front end's copies
  output wire        wr_ack_next,
  output wire [1:0]  wr_resp_next,
  output wire        rd_ack_next,
  output wire [1:0]  rd_resp_next,
  output wire [31:0] rd_data_next,

  // sequencer
  input  wire        busy,
  input  wire        done,
  input  wire [3:0]  batch,
  output wire        start,
  output wire [12:0] num_particles,
  output wire [8:0]  num_wavevectors,

  // coefficient memory
  output wire        coef_ce,
  output wire        coef_we,
  output wire [7:0]  coef_addr,
  output wire [33:0] coef_wdata,
  input  wire [33:0] coef_data,

  // structure-factor memory
  output wire        sf_ce,
  output wire [7:0]  sf_addr,
  input  wire [63:0] sf_data
);

  localparam RESP_OKAY   = 2'b00;
  localparam RESP_SLVERR = 2'b10;
  localparam RESP_DECERR = 2'b11;

  localparam E_IDLE    = 3'd0;
  localparam E_READ    = 3'd1;
  localparam E_WAIT    = 3'd2;
  localparam E_CAPTURE = 3'd3;
  localparam E_WRITE   = 3'd4;

  reg         rst_region_q;
  reg         rst_q;
  reg         axi_rst_region_q;
  reg         axi_rst_q;

  reg         wr_armed_q;
  reg         rd_armed_q;
  reg         wr_ack_q;
  reg         rd_ack_q;
  reg  [1:0]  wr_resp_q;
  reg  [1:0]  rd_resp_q;
  reg  [31:0] rd_data_q;
  reg         wr_ack_d;
  reg         rd_ack_d;
  reg  [1:0]  wr_resp_d;
  reg  [1:0]  rd_resp_d;
  reg  [31:0] rd_data_d;

  reg  [2:0]  engine_q;
  reg         orphan_q;
  reg         op_write_q;
  reg         op_sf_q;
  reg         op_word_q;
  reg  [7:0]  op_entry_q;
  reg  [17:0] op_wdata_q;
  reg  [33:0] mem_word_q;

  reg         start_q;
  reg  [12:0] num_particles_q;
  reg  [8:0]  num_wavevectors_q;

  wire        handshake_rst;
  wire        busy_view;
  wire        take_wr;
  wire        take_rd;
  wire        take;
  wire [12:0] addr;
  wire        in_regs;
  wire        in_coef;
  wire        in_sf;
  wire        aligned;
  wire [2:0]  reg_index;
  wire        particles_ok;
  wire        wavevectors_ok;

  reg  [1:0]  wr_decision;
  reg  [1:0]  rd_decision;
  reg  [31:0] reg_value;
  wire        wr_memory;
  wire        rd_memory;
  wire        write_start;
  wire        write_particles;
  wire        write_wavevectors;
  wire        finish;
  wire        acknowledge;

  reg  [31:0] status_value;
  wire [31:0] config_value;
  wire [31:0] mem_field;
  wire        rd_data_load;
  wire        rd_data_gclk;
  wire        mem_word_gclk;
  wire        particles_gclk;
  wire        wavevectors_gclk;

  // RESET
  always @(posedge clk) begin
    rst_region_q     <= rst_root;
    rst_q            <= rst_region_q;
    axi_rst_region_q <= axi_rst_root;
    axi_rst_q        <= axi_rst_region_q;
  end

  assign handshake_rst = rst_q | axi_rst_q;

  // TAKING REQUESTS
  // After a reset a channel takes nothing until its request has been seen low,
  // so a request that the AXI slave had raised before its own reset is dropped.
  always @(posedge clk) begin
    if (handshake_rst) begin
      wr_armed_q <= 1'b0;
      rd_armed_q <= 1'b0;
    end else begin
      wr_armed_q <= wr_armed_q | ~wr_req;
      rd_armed_q <= rd_armed_q | ~rd_req;
    end
  end

  // A START that was just taken counts as busy until the sequencer shows it.
  assign busy_view = busy | start_q;

  assign take_wr = (engine_q == E_IDLE) & ~handshake_rst & wr_armed_q & wr_req & ~wr_ack_q;
  assign take_rd = (engine_q == E_IDLE) & ~handshake_rst & rd_armed_q & rd_req & ~rd_ack_q & ~take_wr;
  assign take    = take_wr | take_rd;
  assign addr    = take_wr ? wr_addr : rd_addr;

  // DECODE
  assign in_regs   = (addr[12:5] == 8'd0) & (addr[4:2] <= 3'd4);
  assign in_coef   = (addr[12:11] == 2'b01);
  assign in_sf     = (addr[12:11] == 2'b10);
  assign aligned   = (addr[1:0] == 2'b00);
  assign reg_index = addr[4:2];

  // The whole written word is the count, so a value with reserved bits set is
  // out of range like any other.
  assign particles_ok   = (wr_data != 32'd0) & (wr_data <= 32'd4096);
  assign wavevectors_ok = (wr_data != 32'd0) & (wr_data <= 32'd256);

  always @(*) begin
    if (~(in_regs | in_coef | in_sf)) begin
      wr_decision = RESP_DECERR;
    end else if (~aligned | ~wr_strb_ok) begin
      wr_decision = RESP_SLVERR;
    end else if (in_regs) begin
      case (reg_index)
        3'd1:    wr_decision = (wr_data[0] & busy_view) ? RESP_SLVERR : RESP_OKAY;
        3'd3:    wr_decision = particles_ok ? RESP_OKAY : RESP_SLVERR;
        3'd4:    wr_decision = wavevectors_ok ? RESP_OKAY : RESP_SLVERR;
        default: wr_decision = RESP_SLVERR;
      endcase
    end else if (in_coef) begin
      wr_decision = busy_view ? RESP_SLVERR : RESP_OKAY;
    end else begin
      wr_decision = RESP_SLVERR;
    end
  end

  always @(*) begin
    if (~(in_regs | in_coef | in_sf)) begin
      rd_decision = RESP_DECERR;
    end else if (~aligned) begin
      rd_decision = RESP_SLVERR;
    end else if (in_regs) begin
      rd_decision = RESP_OKAY;
    end else begin
      rd_decision = busy_view ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign wr_memory = take_wr & in_coef & (wr_decision == RESP_OKAY);
  assign rd_memory = take_rd & (in_coef | in_sf) & (rd_decision == RESP_OKAY);

  assign write_start       = take_wr & in_regs & (reg_index == 3'd1) & (wr_decision == RESP_OKAY) & wr_data[0];
  assign write_particles   = take_wr & in_regs & (reg_index == 3'd3) & (wr_decision == RESP_OKAY);
  assign write_wavevectors = take_wr & in_regs & (reg_index == 3'd4) & (wr_decision == RESP_OKAY);

  // REGISTER READ VALUES
  assign config_value = {8'd0, 8'd16, FIFO_DEPTH[7:0], LANES[7:0]};

  // A START taken in the last cycle shows at once, before the sequencer has it.
  always @(*) begin
    status_value                   = 32'd0;
    status_value[0]                = busy_view;
    status_value[1]                = done & ~start_q;
    status_value[11:8]             = start_q ? 4'd0 : batch;
  end

  always @(*) begin
    case (reg_index)
      3'd0:    reg_value = config_value;
      3'd2:    reg_value = status_value;
      3'd3:    reg_value = {19'd0, num_particles_q};
      3'd4:    reg_value = {23'd0, num_wavevectors_q};
      default: reg_value = 32'd0;
    endcase
  end

  // WINDOW ENGINE
  // A window access reads the memory word and, for a coefficient write, writes
  // it back with one of its two fields replaced.
  always @(posedge clk) begin
    if (rst_q) begin
      engine_q <= E_IDLE;
    end else begin
      case (engine_q)
        E_IDLE: begin
          if (wr_memory | rd_memory) begin
            engine_q <= E_READ;
          end
        end
        E_READ: begin
          engine_q <= E_WAIT;
        end
        E_WAIT: begin
          engine_q <= E_CAPTURE;
        end
        E_CAPTURE: begin
          engine_q <= op_write_q ? E_WRITE : E_IDLE;
        end
        default: begin
          engine_q <= E_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (take) begin
      op_write_q <= take_wr;
      op_sf_q    <= in_sf;
      op_word_q  <= addr[2];
      op_entry_q <= addr[10:3];
      op_wdata_q <= wr_data[17:0];
    end
  end

  // A window access taken before an AXI reset is completed without a response.
  always @(posedge clk) begin
    if (rst_q | (engine_q == E_IDLE)) begin
      orphan_q <= 1'b0;
    end else if (axi_rst_q) begin
      orphan_q <= 1'b1;
    end
  end

  assign finish = ((engine_q == E_CAPTURE) & ~op_write_q) | (engine_q == E_WRITE);

  assign coef_ce    = ((engine_q == E_READ) & ~op_sf_q) | (engine_q == E_WRITE);
  assign coef_we    = (engine_q == E_WRITE);
  assign coef_addr  = op_entry_q;
  assign coef_wdata = op_word_q ? {op_wdata_q[15:0], mem_word_q[17:0]} : {mem_word_q[33:18], op_wdata_q};
  assign sf_ce      = (engine_q == E_READ) & op_sf_q;
  assign sf_addr    = op_entry_q;

  kse_clock_gate u_gate_mem_word (
    .clk         (clk),
    .enable      ((engine_q == E_CAPTURE) & op_write_q),
    .test_enable (scan_en),
    .gclk        (mem_word_gclk)
  );

  always @(posedge mem_word_gclk) begin
    mem_word_q <= coef_data;
  end

  // RESPONSES
  assign acknowledge = finish & ~orphan_q & ~axi_rst_q;

  // Each response register's next value is also an output, so that the front end's copy,
  // which loads only on edges at which axi_clk does not rise, takes a change on the edge
  // where the register takes it.
  always @(*) begin
    if (handshake_rst) begin
      wr_ack_d = 1'b0;
    end else if (take_wr & ~wr_memory) begin
      wr_ack_d = 1'b1;
    end else if (acknowledge & op_write_q) begin
      wr_ack_d = 1'b1;
    end else if (~wr_req) begin
      wr_ack_d = 1'b0;
    end else begin
      wr_ack_d = wr_ack_q;
    end
  end

  always @(*) begin
    if (handshake_rst) begin
      rd_ack_d = 1'b0;
    end else if (take_rd & ~rd_memory) begin
      rd_ack_d = 1'b1;
    end else if (acknowledge & ~op_write_q) begin
      rd_ack_d = 1'b1;
    end else if (~rd_req) begin
      rd_ack_d = 1'b0;
    end else begin
      rd_ack_d = rd_ack_q;
    end
  end

  always @(*) begin
    if (handshake_rst) begin
      wr_resp_d = RESP_OKAY;
    end else if (take_wr) begin
      wr_resp_d = wr_decision;
    end else begin
      wr_resp_d = wr_resp_q;
    end
  end

  always @(*) begin
    if (handshake_rst) begin
      rd_resp_d = RESP_OKAY;
    end else if (take_rd) begin
      rd_resp_d = rd_decision;
    end else begin
      rd_resp_d = rd_resp_q;
    end
  end

  always @(posedge clk) begin
    wr_ack_q  <= wr_ack_d;
    rd_ack_q  <= rd_ack_d;
    wr_resp_q <= wr_resp_d;
    rd_resp_q <= rd_resp_d;
  end

  // READ DATA
  assign mem_field = op_sf_q ? (op_word_q ? sf_data[63:32] : sf_data[31:0])
                             : (op_word_q ? {16'd0, coef_data[33:18]} : {14'd0, coef_data[17:0]});

  assign rd_data_load = (take_rd & ~rd_memory) | ((engine_q == E_CAPTURE) & ~op_write_q);

  kse_clock_gate u_gate_rd_data (
    .clk         (clk),
    .enable      (rd_data_load),
    .test_enable (scan_en),
    .gclk        (rd_data_gclk)
  );

  always @(*) begin
    if (engine_q == E_CAPTURE) begin
      rd_data_d = mem_field;
    end else if (in_regs & aligned) begin
      rd_data_d = reg_value;
    end else begin
      rd_data_d = 32'd0;
    end
  end

  always @(posedge rd_data_gclk) begin
    rd_data_q <= rd_data_d;
  end

  // REGISTER FILE
  always @(posedge clk) begin
    if (rst_q) begin
      start_q <= 1'b0;
    end else begin
      start_q <= write_start;
    end
  end

  kse_clock_gate u_gate_particles (
    .clk         (clk),
    .enable      (write_particles | rst_q),
    .test_enable (scan_en),
    .gclk        (particles_gclk)
  );

  always @(posedge particles_gclk) begin
    if (rst_q) begin
      num_particles_q <= 13'd1;
    end else begin
      num_particles_q <= wr_data[12:0];
    end
  end

  kse_clock_gate u_gate_wavevectors (
    .clk         (clk),
    .enable      (write_wavevectors | rst_q),
    .test_enable (scan_en),
    .gclk        (wavevectors_gclk)
  );

  always @(posedge wavevectors_gclk) begin
    if (rst_q) begin
      num_wavevectors_q <= 9'd1;
    end else begin
      num_wavevectors_q <= wr_data[8:0];
    end
  end

  assign wr_ack          = wr_ack_q;
  assign wr_resp         = wr_resp_q;
  assign rd_ack          = rd_ack_q;
  assign rd_resp         = rd_resp_q;
  assign rd_data         = rd_data_q;
  assign wr_ack_next     = wr_ack_d;
  assign wr_resp_next    = wr_resp_d;
  assign rd_ack_next     = rd_ack_d;
  assign rd_resp_next    = rd_resp_d;
  assign rd_data_next    = rd_data_load ? rd_data_d : rd_data_q;
  assign start           = start_q;
  assign num_particles   = num_particles_q;
  assign num_wavevectors = num_wavevectors_q;

endmodule
