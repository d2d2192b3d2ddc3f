`timescale 1ns/1ps

module kse_response_edge_tb;

  // REGISTER MAP
  localparam logic [12:0] CONFIG = 13'h0000;
  localparam logic [12:0] CONTROL = 13'h0004;
  localparam logic [12:0] STATUS = 13'h0008;
  localparam logic [12:0] NUM_PARTICLES = 13'h000C;
  localparam logic [12:0] NUM_WAVEVECTORS = 13'h0010;
  localparam logic [12:0] RUN_CYCLES = 13'h0014;
  localparam logic [12:0] FORCE_STALLS = 13'h0018;
  localparam logic [12:0] MAP_GAP = 13'h0020;
  localparam logic [12:0] COEF_BASE = 13'h0800;
  localparam logic [12:0] SF_BASE = 13'h1000;
  localparam logic [12:0] OUTSIDE = 13'h1800;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd16, 8'd32, 8'd2};

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

`ifdef KSE_GRADE_1400
  localparam bit GRADE = 1;
  localparam logic [1:0] CLEAR_RESPONSE = OKAY;
`else
  localparam bit GRADE = 0;
  localparam logic [1:0] CLEAR_RESPONSE = SLVERR;
`endif

  // EXPECTED EDGES
  // Offsets in clk edges from the transfer (W or A) or from the edge that takes the request.
  localparam int TAKE_AFTER = 1;            // unit takes the request
  localparam int REGISTER_VALID = 2;        // B or R of a register or refused access
  localparam int WINDOW_WRITE_VALID = 6;
  localparam int WINDOW_READ_VALID = 6;
  localparam int RESPONSE_TAKEN = 2;        // from valid, ready held high
  localparam int START_READY = 6;           // AWREADY after START's transfer
  localparam int START_NEXT_TRANSFER = 8;
  localparam int START_NEXT_TAKEN = 8;      // from S
  localparam int WINDOW_NEXT_TAKEN = 12;    // from T of the window write
  localparam int WINDOW_READ_FREE = 4;      // next take after a window read taken at T
  localparam int WINDOW_WRITE_FREE = 5;     // next take after a window write taken at T
  localparam int AXI_PERIOD = 2;            // clk edges per axi_clk cycle

  localparam int START_CASES = 2;           // one for each counter
  localparam int COEF_ENTRIES = 4;
  localparam int RUN_PARTICLES = 20;
  localparam int RUN_WAVEVECTORS = 4;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_EDGES = 24;
  localparam int TAIL_EDGES = 6;
  localparam int WAIT_LIMIT = 200;
  localparam int EDGE_LIMIT = 20000;

  // PORTS
  logic clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic particle_ready;
  logic force_valid;
  logic [111:0] force_data;
  logic axi_phase;
  logic [12:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [12:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] scan_out;

  kse_top dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .particle_valid(1'b0),
    .particle_ready(particle_ready),
    .particle_data(104'd0),
    .force_valid(force_valid),
    .force_ready(1'b1),
    .force_data(force_data),
    .axi_phase(axi_phase),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // BENCH STATE
  int unsigned seed = 1;
  int unsigned random_state = 1;
  real period_ns = 0.833;
  int period_ps = 833;
  int high_ps = 416;
  int low_ps = 417;
  int quarter_ps = 208;
  int edges = 0;
  int errors = 0;
  event drive_ev;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("edge %0d: %s", edges, message);
  endfunction

  // EDGE RECORDS
  // Entries at e hold what clk edge e takes (transfers, take_wr and take_rd) or what stands
  // just after it (valid and ready outputs).
  localparam int AW = 0;
  localparam int AR = 1;
  localparam int B = 2;
  localparam int R = 3;
  localparam int TAKE_WR = 4;
  localparam int TAKE_RD = 5;
  localparam int BVALID = 6;
  localparam int RVALID = 7;
  localparam int AWREADY = 8;

  bit axi_edge [0:EDGE_LIMIT + 1];
  bit marks [0:8][0:EDGE_LIMIT + 1];
  logic [1:0] b_resp_at [0:EDGE_LIMIT + 1];
  logic [1:0] r_resp_at [0:EDGE_LIMIT + 1];
  logic [31:0] r_data_at [0:EDGE_LIMIT + 1];

  function automatic int first_mark(int kind, int from, int to);
    for (int e = from; e <= to; e++)
      if (marks[kind][e])
        return e;
    return -1;
  endfunction

  function automatic int count_marks(int kind, int from, int to);
    int count;
    count = 0;
    for (int e = from; e <= to; e++)
      if (marks[kind][e])
        count++;
    return count;
  endfunction

  // HANDSHAKE MONITOR
  // Called on the falling clk edge, so every value is the one that the next rising edge takes.
  function automatic void sample_edges();
    int next;
    next = edges + 1;
    axi_edge[next] = axi_phase === 1'b1;
    marks[TAKE_WR][next] = dut.u_regs.take_wr === 1'b1;
    marks[TAKE_RD][next] = dut.u_regs.take_rd === 1'b1;
    marks[BVALID][edges] = s_axi_bvalid === 1'b1;
    marks[RVALID][edges] = s_axi_rvalid === 1'b1;
    marks[AWREADY][edges] = s_axi_awready === 1'b1;
    if (!axi_edge[next])
      return;
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      marks[AW][next] = 1;
    else if ((s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) || (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1))
      fail($sformatf("AW and W do not transfer together at edge %0d", next));
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
      marks[AR][next] = 1;
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      marks[B][next] = 1;
      b_resp_at[next] = s_axi_bresp;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      marks[R][next] = 1;
      r_resp_at[next] = s_axi_rresp;
      r_data_at[next] = s_axi_rdata;
    end
  endfunction

  // CLOCK
  function automatic void release_transferred();
    if (marks[AW][edges]) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (marks[AR][edges])
      s_axi_arvalid = 1'b0;
  endfunction

  task automatic clock_loop();
    #(low_ps / 1000.0);
    forever begin
      edges = edges + 1;
      if (edges > EDGE_LIMIT)
        $fatal(1, "no end after %0d edges", EDGE_LIMIT);
      clk = 1'b1;
      #(quarter_ps / 1000.0);
      release_transferred();
      ->drive_ev;
      #((high_ps - quarter_ps) / 1000.0);
      clk = 1'b0;
      sample_edges();
      #(low_ps / 1000.0);
    end
  endtask

  // AXI MASTER
  // Tasks return a quarter cycle after a rising clk edge. Valid is held until its transfer and
  // dropped by the clock loop after that edge. bready and rready stay high.
  task automatic to_axi_edge();
    do
      @(drive_ev);
    while (!axi_edge[edges]);
  endtask

  // Phase 1 presents the request half an axi_clk period after the edge.
  task automatic to_phase(int phase);
    to_axi_edge();
    if (phase == 1)
      @(drive_ev);
  endtask

  task automatic present_write(logic [12:0] address, logic [31:0] data, logic [3:0] strobe);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
  endtask

  task automatic present_read(logic [12:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
  endtask

  // Waits for count responses of the kind after edge from, then a few edges more.
  task automatic wait_responses(int kind, int count, int from, string name);
    while (count_marks(kind, from + 1, edges) < count && edges < from + WAIT_LIMIT)
      @(drive_ev);
    if (count_marks(kind, from + 1, edges) < count) begin
      fail($sformatf("%s: %0d of %0d responses by edge %0d", name, count_marks(kind, from + 1, edges), count,
                     edges));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end
    repeat (TAIL_EDGES)
      @(drive_ev);
  endtask

  // EDGE CHECKS
  function automatic string offset(int at, string origin_name, int origin);
    if (at < 0 || origin < 0)
      return "none";
    return $sformatf("%s %s %0d", origin_name, at >= origin ? "+" : "-", at >= origin ? at - origin : origin - at);
  endfunction

  function automatic void expect_edge(string name, string what, int measured, int expected, string origin_name,
                                      int origin);
    if (measured != expected || measured < 0)
      fail($sformatf("%s: %s at edge %0d (%s), expected edge %0d (%s)", name, what, measured,
                     offset(measured, origin_name, origin), expected, offset(expected, origin_name, origin)));
  endfunction

  function automatic void expect_count(string name, string what, int measured, int expected);
    if (measured != expected)
      fail($sformatf("%s: %0d %s, expected %0d", name, measured, what, expected));
  endfunction

  // REGISTER MODEL
  logic [31:0] config_read;
  logic [31:0] particles_model;
  logic [31:0] wavevectors_model;
  logic [17:0] coef_low [0:COEF_ENTRIES - 1];
  logic [15:0] coef_high [0:COEF_ENTRIES - 1];
  bit coef_low_known [0:COEF_ENTRIES - 1];
  bit coef_high_known [0:COEF_ENTRIES - 1];

  function automatic logic [12:0] coef_address(int entry, int word);
    return COEF_BASE + 13'(8 * entry + 4 * word);
  endfunction

  function automatic void model_write(logic [12:0] address, logic [31:0] data);
    int entry;
    if (address == NUM_PARTICLES)
      particles_model = data;
    else if (address == NUM_WAVEVECTORS)
      wavevectors_model = data;
    else if (address >= COEF_BASE && address < COEF_BASE + 13'(8 * COEF_ENTRIES)) begin
      entry = (address - COEF_BASE) / 8;
      if (address[2]) begin
        coef_high[entry] = data[15:0];
        coef_high_known[entry] = 1;
      end else begin
        coef_low[entry] = data[17:0];
        coef_low_known[entry] = 1;
      end
    end
  endfunction

  // Read data of an OKAY read, or known = 0 where it is undefined.
  function automatic logic [31:0] model_read(logic [12:0] address, output bit known);
    int entry;
    known = 1;
    if (address == CONFIG)
      return config_read;
    if (address == NUM_PARTICLES)
      return particles_model;
    if (address == NUM_WAVEVECTORS)
      return wavevectors_model;
    if (address >= COEF_BASE && address < COEF_BASE + 13'(8 * COEF_ENTRIES)) begin
      entry = (address - COEF_BASE) / 8;
      known = address[2] ? coef_high_known[entry] : coef_low_known[entry];
      return address[2] ? {16'd0, coef_high[entry]} : {14'd0, coef_low[entry]};
    end
    if (address >= SF_BASE && address < OUTSIDE) begin
      known = 0;
      return 'x;
    end
    // CONTROL, and STATUS and the counters of an idle block after a core reset
    return 32'd0;
  endfunction

  function automatic void model_reset();
    particles_model = 32'd1;
    wavevectors_model = 32'd1;
  endfunction

  // CASES
  int case_count = 0;
  int case_failures = 0;

  function automatic void close_case(string name, int phase, int errors_before, string measured);
    string verdict;
    verdict = errors == errors_before ? "PASS" : "FAIL";
    if (errors != errors_before)
      case_failures++;
    case_count++;
    $display("case %3d %s, phase %0d | %s | %s", case_count, name, phase, measured, verdict);
  endfunction

  task automatic write_case(string name, logic [12:0] address, logic [31:0] data, logic [3:0] strobe,
                            logic [1:0] response, int valid_after, int phase);
    int errors_before;
    int begin_at;
    int end_at;
    int transfer;
    int take;
    int valid;
    int taken;
    name = {"write ", name};
    errors_before = errors;
    to_phase(phase);
    begin_at = edges;
    present_write(address, data, strobe);
    wait_responses(B, 1, begin_at, name);
    end_at = edges;

    transfer = first_mark(AW, begin_at + 1, end_at);
    take = first_mark(TAKE_WR, transfer + 1, end_at);
    valid = first_mark(BVALID, transfer + 1, end_at);
    taken = first_mark(B, transfer + 1, end_at);
    if (transfer < 0)
      fail($sformatf("%s: no transfer", name));
    else begin
      expect_edge(name, "unit take", take, transfer + TAKE_AFTER, "W", transfer);
      expect_edge(name, "B valid", valid, transfer + valid_after, "W", transfer);
      expect_edge(name, "B taken", taken, transfer + valid_after + RESPONSE_TAKEN, "W", transfer);
      expect_count(name, "takes", count_marks(TAKE_WR, begin_at + 1, end_at), 1);
      expect_count(name, "responses", count_marks(B, begin_at + 1, end_at), 1);
      if (taken >= 0 && b_resp_at[taken] !== response)
        fail($sformatf("%s: response %b, expected %b", name, b_resp_at[taken], response));
    end
    if (response == OKAY)
      model_write(address, data);
    close_case(name, phase, errors_before,
               $sformatf("W %0d, take %s, B valid %s, B %s, %b", transfer, offset(take, "W", transfer),
                         offset(valid, "W", transfer), offset(taken, "W", transfer),
                         taken >= 0 ? b_resp_at[taken] : 2'bxx));
  endtask

  task automatic read_case(string name, logic [12:0] address, logic [1:0] response, int valid_after, int phase);
    int errors_before;
    int begin_at;
    int end_at;
    int transfer;
    int take;
    int valid;
    int taken;
    logic [31:0] expected;
    bit known;
    name = {"read ", name};
    errors_before = errors;
    known = 1;
    expected = 32'd0;
    if (response == OKAY)
      expected = model_read(address, known);
    to_phase(phase);
    begin_at = edges;
    present_read(address);
    wait_responses(R, 1, begin_at, name);
    end_at = edges;

    transfer = first_mark(AR, begin_at + 1, end_at);
    take = first_mark(TAKE_RD, transfer + 1, end_at);
    valid = first_mark(RVALID, transfer + 1, end_at);
    taken = first_mark(R, transfer + 1, end_at);
    if (transfer < 0)
      fail($sformatf("%s: no transfer", name));
    else begin
      expect_edge(name, "unit take", take, transfer + TAKE_AFTER, "A", transfer);
      expect_edge(name, "R valid", valid, transfer + valid_after, "A", transfer);
      expect_edge(name, "R taken", taken, transfer + valid_after + RESPONSE_TAKEN, "A", transfer);
      expect_count(name, "takes", count_marks(TAKE_RD, begin_at + 1, end_at), 1);
      expect_count(name, "responses", count_marks(R, begin_at + 1, end_at), 1);
      if (taken >= 0 && r_resp_at[taken] !== response)
        fail($sformatf("%s: response %b, expected %b", name, r_resp_at[taken], response));
      if (taken >= 0 && known && r_data_at[taken] !== expected)
        fail($sformatf("%s: data %h, expected %h", name, r_data_at[taken], expected));
    end
    close_case(name, phase, errors_before,
               $sformatf("A %0d, take %s, R valid %s, R %s, %b, data %h%s", transfer, offset(take, "A", transfer),
                         offset(valid, "A", transfer), offset(taken, "A", transfer),
                         taken >= 0 ? r_resp_at[taken] : 2'bxx, taken >= 0 ? r_data_at[taken] : 32'hx,
                         known ? "" : " (not checked)"));
  endtask

  // A write queued behind START or behind a coefficient write. The second write is presented
  // in the drive slot right after the first one's transfer edge.
  task automatic queued_case(string name, bit after_start, logic [12:0] first_address, logic [31:0] first_data,
                             logic [12:0] second_address, logic [31:0] second_data, logic [1:0] second_response,
                             int phase);
    int errors_before;
    int begin_at;
    int end_at;
    int first_transfer;
    int first_take;
    int first_valid;
    int first_taken;
    int ready;
    int second_transfer;
    int second_take;
    int second_valid;
    int second_taken;
    int first_valid_after;
    name = {"queued ", name};
    errors_before = errors;
    first_valid_after = after_start ? REGISTER_VALID : WINDOW_WRITE_VALID;
    to_phase(phase);
    begin_at = edges;
    present_write(first_address, first_data, 4'hF);
    while (!marks[AW][edges] && edges < begin_at + WAIT_LIMIT)
      @(drive_ev);
    if (marks[AW][edges])
      present_write(second_address, second_data, 4'hF);
    wait_responses(B, 2, begin_at, name);
    end_at = edges;

    first_transfer = first_mark(AW, begin_at + 1, end_at);
    first_take = first_mark(TAKE_WR, first_transfer + 1, end_at);
    first_valid = first_mark(BVALID, first_transfer + 1, end_at);
    first_taken = first_mark(B, first_transfer + 1, end_at);
    ready = first_mark(AWREADY, first_transfer + 1, end_at);
    second_transfer = first_mark(AW, first_transfer + 1, end_at);
    second_take = first_mark(TAKE_WR, first_take + 1, end_at);
    second_valid = first_mark(BVALID, second_transfer + 1, end_at);
    second_taken = first_mark(B, second_transfer + 1, end_at);
    if (first_transfer < 0 || second_transfer < 0)
      fail($sformatf("%s: transfers at %0d and %0d", name, first_transfer, second_transfer));
    else begin
      expect_edge(name, "first take", first_take, first_transfer + TAKE_AFTER, "W", first_transfer);
      expect_edge(name, "first B valid", first_valid, first_transfer + first_valid_after, "W", first_transfer);
      expect_edge(name, "first B taken", first_taken, first_transfer + first_valid_after + RESPONSE_TAKEN, "W",
                  first_transfer);
      if (after_start) begin
        expect_edge(name, "AWREADY", ready, first_transfer + START_READY, "W", first_transfer);
        expect_edge(name, "second transfer", second_transfer, first_transfer + START_NEXT_TRANSFER, "W",
                    first_transfer);
        expect_edge(name, "second take", second_take, first_take + START_NEXT_TAKEN, "S", first_take);
      end else
        expect_edge(name, "second take", second_take, first_take + WINDOW_NEXT_TAKEN, "T", first_take);
      expect_edge(name, "second B valid", second_valid, second_transfer + REGISTER_VALID, "W2", second_transfer);
      expect_edge(name, "second B taken", second_taken, second_transfer + REGISTER_VALID + RESPONSE_TAKEN, "W2",
                  second_transfer);
      expect_count(name, "takes", count_marks(TAKE_WR, begin_at + 1, end_at), 2);
      expect_count(name, "responses", count_marks(B, begin_at + 1, end_at), 2);
      if (first_taken >= 0 && b_resp_at[first_taken] !== OKAY)
        fail($sformatf("%s: first response %b, expected %b", name, b_resp_at[first_taken], OKAY));
      if (second_taken >= 0 && b_resp_at[second_taken] !== second_response)
        fail($sformatf("%s: second response %b, expected %b", name, b_resp_at[second_taken], second_response));
    end
    model_write(first_address, first_data);
    if (second_response == OKAY)
      model_write(second_address, second_data);
    close_case(name, phase, errors_before,
               $sformatf("W %0d, take %s, B valid %s, B %s, AWREADY %s | W2 %s, take %s, B valid %s, B %s, %b",
                         first_transfer, offset(first_take, "W", first_transfer),
                         offset(first_valid, "W", first_transfer), offset(first_taken, "W", first_transfer),
                         offset(ready, "W", first_transfer), offset(second_transfer, "W", first_transfer),
                         offset(second_take, after_start ? "S" : "T", first_take),
                         offset(second_valid, "W2", second_transfer), offset(second_taken, "W2", second_transfer),
                         second_taken >= 0 ? b_resp_at[second_taken] : 2'bxx));
  endtask

  // First axi_clk edge after edge at, with origin on an axi_clk edge.
  function automatic int next_axi_edge(int at, int origin);
    return origin + AXI_PERIOD * ((at - origin) / AXI_PERIOD + 1);
  endfunction

  // Register read back
  task automatic check_read(string name, logic [12:0] address, logic [31:0] expected);
    int begin_at;
    int taken;
    to_axi_edge();
    begin_at = edges;
    present_read(address);
    wait_responses(R, 1, begin_at, {name, " read back"});
    taken = first_mark(R, begin_at + 1, edges);
    if (taken < 0 || r_resp_at[taken] !== OKAY || r_data_at[taken] !== expected)
      fail($sformatf("%s: reads back %h (%b), expected %h", name, taken >= 0 ? r_data_at[taken] : 32'hx,
                     taken >= 0 ? r_resp_at[taken] : 2'bxx, expected));
  endtask

  // A window read, and a write transferred gap axi_clk edges after it. The write's address
  // decodes differently from the read's, so its decision must not reach R.
  task automatic behind_read_case(string name, logic [12:0] read_address, logic [12:0] write_address,
                                  logic [31:0] write_data, logic [1:0] write_response, int gap, int phase);
    int errors_before;
    int begin_at;
    int end_at;
    int read_transfer;
    int read_take;
    int read_valid;
    int read_taken;
    int write_transfer;
    int write_take;
    int write_valid;
    int write_taken;
    int expected_take;
    logic [31:0] expected;
    bit known;
    name = $sformatf("window read %s, write at A + %0d", name, AXI_PERIOD * gap);
    errors_before = errors;
    expected = model_read(read_address, known);
    to_phase(phase);
    begin_at = edges;
    present_read(read_address);
    repeat (AXI_PERIOD * gap)
      @(drive_ev);
    present_write(write_address, write_data, 4'hF);
    wait_responses(R, 1, begin_at, name);
    wait_responses(B, 1, begin_at, name);
    end_at = edges;

    read_transfer = first_mark(AR, begin_at + 1, end_at);
    read_take = first_mark(TAKE_RD, read_transfer + 1, end_at);
    read_valid = first_mark(RVALID, read_transfer + 1, end_at);
    read_taken = first_mark(R, read_transfer + 1, end_at);
    write_transfer = first_mark(AW, begin_at + 1, end_at);
    write_take = first_mark(TAKE_WR, write_transfer + 1, end_at);
    write_valid = first_mark(BVALID, write_transfer + 1, end_at);
    write_taken = first_mark(B, write_transfer + 1, end_at);
    if (read_transfer < 0 || write_transfer < 0)
      fail($sformatf("%s: transfers at %0d and %0d", name, read_transfer, write_transfer));
    else begin
      expect_edge(name, "read take", read_take, read_transfer + TAKE_AFTER, "A", read_transfer);
      expect_edge(name, "R valid", read_valid, read_transfer + WINDOW_READ_VALID, "A", read_transfer);
      expect_edge(name, "R taken", read_taken, read_transfer + WINDOW_READ_VALID + RESPONSE_TAKEN, "A",
                  read_transfer);
      expect_edge(name, "write transfer", write_transfer, read_transfer + AXI_PERIOD * gap, "A", read_transfer);
      expected_take = read_transfer + TAKE_AFTER + WINDOW_READ_FREE;
      if (write_transfer + TAKE_AFTER > expected_take)
        expected_take = write_transfer + TAKE_AFTER;
      expect_edge(name, "write take", write_take, expected_take, "W", write_transfer);
      expect_edge(name, "B valid", write_valid, next_axi_edge(expected_take, write_transfer), "W", write_transfer);
      expect_edge(name, "B taken", write_taken, next_axi_edge(expected_take, write_transfer) + RESPONSE_TAKEN, "W",
                  write_transfer);
      expect_count(name, "read takes", count_marks(TAKE_RD, begin_at + 1, end_at), 1);
      expect_count(name, "write takes", count_marks(TAKE_WR, begin_at + 1, end_at), 1);
      expect_count(name, "R responses", count_marks(R, begin_at + 1, end_at), 1);
      expect_count(name, "B responses", count_marks(B, begin_at + 1, end_at), 1);
      if (read_taken >= 0 && r_resp_at[read_taken] !== OKAY)
        fail($sformatf("%s: R response %b, expected %b", name, r_resp_at[read_taken], OKAY));
      if (read_taken >= 0 && known && r_data_at[read_taken] !== expected)
        fail($sformatf("%s: data %h, expected %h", name, r_data_at[read_taken], expected));
      if (write_taken >= 0 && b_resp_at[write_taken] !== write_response)
        fail($sformatf("%s: B response %b, expected %b", name, b_resp_at[write_taken], write_response));
    end
    if (write_response == OKAY)
      model_write(write_address, write_data);
    if (write_address == NUM_WAVEVECTORS && write_response == OKAY)
      check_read(name, NUM_WAVEVECTORS, wavevectors_model);
    close_case(name, phase, errors_before,
               $sformatf("A %0d, take %s, R valid %s, R %s, %b, data %h%s | W %s, take %s, B valid %s, B %s, %b",
                         read_transfer, offset(read_take, "A", read_transfer), offset(read_valid, "A", read_transfer),
                         offset(read_taken, "A", read_transfer), read_taken >= 0 ? r_resp_at[read_taken] : 2'bxx,
                         read_taken >= 0 ? r_data_at[read_taken] : 32'hx, known ? "" : " (not checked)",
                         offset(write_transfer, "A", read_transfer), offset(write_take, "W", write_transfer),
                         offset(write_valid, "W", write_transfer), offset(write_taken, "W", write_transfer),
                         write_taken >= 0 ? b_resp_at[write_taken] : 2'bxx));
  endtask

  // A register read transferred one axi_clk edge after a coefficient write (A = W + 2). The
  // write taken at T = W + 1 frees the unit at T + 5 = A + 4, where the read is taken and
  // completes, so R is valid on the next axi_clk edge, A + 6.
  task automatic behind_write_case(string name, logic [12:0] write_address, logic [31:0] write_data,
                                   logic [12:0] read_address, logic [1:0] read_response, int phase);
    int errors_before;
    int begin_at;
    int end_at;
    int write_transfer;
    int write_take;
    int write_valid;
    int write_taken;
    int read_transfer;
    int read_take;
    int read_valid;
    int read_taken;
    int expected_take;
    logic [31:0] expected;
    bit known;
    name = {"window write ", name};
    errors_before = errors;
    known = 1;
    expected = 32'd0;
    if (read_response == OKAY)
      expected = model_read(read_address, known);
    to_phase(phase);
    begin_at = edges;
    present_write(write_address, write_data, 4'hF);
    repeat (AXI_PERIOD)
      @(drive_ev);
    present_read(read_address);
    wait_responses(B, 1, begin_at, name);
    wait_responses(R, 1, begin_at, name);
    end_at = edges;

    write_transfer = first_mark(AW, begin_at + 1, end_at);
    write_take = first_mark(TAKE_WR, write_transfer + 1, end_at);
    write_valid = first_mark(BVALID, write_transfer + 1, end_at);
    write_taken = first_mark(B, write_transfer + 1, end_at);
    read_transfer = first_mark(AR, begin_at + 1, end_at);
    read_take = first_mark(TAKE_RD, read_transfer + 1, end_at);
    read_valid = first_mark(RVALID, read_transfer + 1, end_at);
    read_taken = first_mark(R, read_transfer + 1, end_at);
    if (read_transfer < 0 || write_transfer < 0)
      fail($sformatf("%s: transfers at %0d and %0d", name, write_transfer, read_transfer));
    else begin
      expect_edge(name, "write take", write_take, write_transfer + TAKE_AFTER, "W", write_transfer);
      expect_edge(name, "B valid", write_valid, write_transfer + WINDOW_WRITE_VALID, "W", write_transfer);
      expect_edge(name, "B taken", write_taken, write_transfer + WINDOW_WRITE_VALID + RESPONSE_TAKEN, "W",
                  write_transfer);
      expect_edge(name, "read transfer", read_transfer, write_transfer + AXI_PERIOD, "W", write_transfer);
      expected_take = write_transfer + TAKE_AFTER + WINDOW_WRITE_FREE;
      if (read_transfer + TAKE_AFTER > expected_take)
        expected_take = read_transfer + TAKE_AFTER;
      expect_edge(name, "read take", read_take, expected_take, "A", read_transfer);
      expect_edge(name, "R valid", read_valid, next_axi_edge(expected_take, read_transfer), "A", read_transfer);
      expect_edge(name, "R taken", read_taken, next_axi_edge(expected_take, read_transfer) + RESPONSE_TAKEN, "A",
                  read_transfer);
      expect_count(name, "write takes", count_marks(TAKE_WR, begin_at + 1, end_at), 1);
      expect_count(name, "read takes", count_marks(TAKE_RD, begin_at + 1, end_at), 1);
      expect_count(name, "B responses", count_marks(B, begin_at + 1, end_at), 1);
      expect_count(name, "R responses", count_marks(R, begin_at + 1, end_at), 1);
      if (write_taken >= 0 && b_resp_at[write_taken] !== OKAY)
        fail($sformatf("%s: B response %b, expected %b", name, b_resp_at[write_taken], OKAY));
      if (read_taken >= 0 && r_resp_at[read_taken] !== read_response)
        fail($sformatf("%s: R response %b, expected %b", name, r_resp_at[read_taken], read_response));
      if (read_taken >= 0 && known && r_data_at[read_taken] !== expected)
        fail($sformatf("%s: data %h, expected %h", name, r_data_at[read_taken], expected));
    end
    model_write(write_address, write_data);
    close_case(name, phase, errors_before,
               $sformatf("W %0d, take %s, B valid %s, B %s, %b | A %s, take %s, R valid %s, R %s, %b, data %h",
                         write_transfer, offset(write_take, "W", write_transfer),
                         offset(write_valid, "W", write_transfer), offset(write_taken, "W", write_transfer),
                         write_taken >= 0 ? b_resp_at[write_taken] : 2'bxx,
                         offset(read_transfer, "W", write_transfer), offset(read_take, "A", read_transfer),
                         offset(read_valid, "A", read_transfer), offset(read_taken, "A", read_transfer),
                         read_taken >= 0 ? r_resp_at[read_taken] : 2'bxx,
                         read_taken >= 0 ? r_data_at[read_taken] : 32'hx));
  endtask

  // CORE RESET
  // A START leaves the block busy, since no particles are sent, and only a core reset brings it
  // back to idle for the next case.
  task automatic core_reset();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(drive_ev);
    core_rst_n = 1'b1;
    repeat (SETTLE_EDGES)
      @(drive_ev);
    model_reset();
  endtask

  // START, then a counter clear behind it, on an idle block set up for a short run. START goes
  // in phase 0 only, since the clear's edges are given for a START presented right after an
  // axi_clk edge.
  task automatic start_case(logic [12:0] counter);
    string name;
    name = counter == RUN_CYCLES ? "START, RUN_CYCLES clear" : "START, FORCE_STALLS clear";
    write_case("NUM_PARTICLES run", NUM_PARTICLES, RUN_PARTICLES, 4'hF, OKAY, REGISTER_VALID, random_range(0, 1));
    write_case("NUM_WAVEVECTORS run", NUM_WAVEVECTORS, RUN_WAVEVECTORS, 4'hF, OKAY, REGISTER_VALID,
               random_range(0, 1));
    queued_case(name, 1, CONTROL, 32'h1, counter, 32'h0, CLEAR_RESPONSE, 0);
    to_axi_edge();
    check_busy(name);
    core_reset();
  endtask

  // STATUS in a run: BUSY set, DONE clear.
  task automatic check_busy(string name);
    int begin_at;
    int taken;
    begin_at = edges;
    present_read(STATUS);
    wait_responses(R, 1, begin_at, {name, " STATUS"});
    taken = first_mark(R, begin_at + 1, edges);
    if (taken < 0 || r_resp_at[taken] !== OKAY || r_data_at[taken][1:0] !== 2'b01)
      fail($sformatf("%s: STATUS after START reads %h (%b), expected BUSY", name,
                     taken >= 0 ? r_data_at[taken] : 32'hx, taken >= 0 ? r_resp_at[taken] : 2'bxx));
  endtask

  // CASE LIST
  // Single accesses, each in both phases, the queued writes behind a coefficient write, and
  // the writes behind a window read and a read behind a coefficient write.
  localparam int SINGLE_CASES = 45;

  task automatic run_single(int index, int phase);
    int entry;
    int word;
    entry = random_range(0, COEF_ENTRIES - 1);
    word = random_range(0, 1);
    case (index)
      // register writes
      0: write_case("NUM_PARTICLES", NUM_PARTICLES, random_range(1, 4096), 4'hF, OKAY, REGISTER_VALID, phase);
      1: write_case("NUM_WAVEVECTORS", NUM_WAVEVECTORS, random_range(1, 256), 4'hF, OKAY, REGISTER_VALID, phase);
      2: write_case("CONTROL 0", CONTROL, 32'h0, 4'hF, OKAY, REGISTER_VALID, phase);
      3: write_case("RUN_CYCLES", RUN_CYCLES, random_next(), 4'hF, CLEAR_RESPONSE, REGISTER_VALID, phase);
      4: write_case("FORCE_STALLS", FORCE_STALLS, random_next(), 4'hF, CLEAR_RESPONSE, REGISTER_VALID, phase);
      // refused writes
      5: write_case("CONFIG", CONFIG, random_next(), 4'hF, SLVERR, REGISTER_VALID, phase);
      6: write_case("STATUS", STATUS, random_next(), 4'hF, SLVERR, REGISTER_VALID, phase);
      7: write_case("NUM_PARTICLES 4097", NUM_PARTICLES, 32'd4097, 4'hF, SLVERR, REGISTER_VALID, phase);
      8: write_case("NUM_WAVEVECTORS 0", NUM_WAVEVECTORS, 32'd0, 4'hF, SLVERR, REGISTER_VALID, phase);
      9: write_case("NUM_PARTICLES + 2", NUM_PARTICLES + 13'd2, 32'd5, 4'hF, SLVERR, REGISTER_VALID, phase);
      10: write_case("NUM_WAVEVECTORS strobes 0011", NUM_WAVEVECTORS, 32'd3, 4'b0011, SLVERR, REGISTER_VALID, phase);
      11: write_case("FORCE_STALLS strobes 0001", FORCE_STALLS, 32'd0, 4'b0001, SLVERR, REGISTER_VALID, phase);
      12: write_case("map gap 0x0020", MAP_GAP, random_next(), 4'hF, DECERR, REGISTER_VALID, phase);
      13: write_case("outside 0x1800", OUTSIDE, random_next(), 4'hF, DECERR, REGISTER_VALID, phase);
      14: write_case("outside 0x1FFE", 13'h1FFE, random_next(), 4'b1100, DECERR, REGISTER_VALID, phase);
      15: write_case("SF window", SF_BASE + 13'(8 * random_range(0, 255) + 4 * word), random_next(), 4'hF, SLVERR,
                     REGISTER_VALID, phase);
      16: write_case("COEF strobes 0111", coef_address(entry, word), random_next(), 4'b0111, SLVERR, REGISTER_VALID,
                     phase);
      17: write_case("COEF + 1", coef_address(entry, word) + 13'd1, random_next(), 4'hF, SLVERR, REGISTER_VALID,
                     phase);
      // window writes
      18: write_case("COEF word 0", coef_address(entry, 0), random_next(), 4'hF, OKAY, WINDOW_WRITE_VALID, phase);
      19: write_case("COEF word 1", coef_address(entry, 1), random_next(), 4'hF, OKAY, WINDOW_WRITE_VALID, phase);
      // register reads
      20: read_case("CONFIG", CONFIG, OKAY, REGISTER_VALID, phase);
      21: read_case("CONTROL", CONTROL, OKAY, REGISTER_VALID, phase);
      22: read_case("STATUS", STATUS, OKAY, REGISTER_VALID, phase);
      23: read_case("NUM_PARTICLES", NUM_PARTICLES, OKAY, REGISTER_VALID, phase);
      24: read_case("NUM_WAVEVECTORS", NUM_WAVEVECTORS, OKAY, REGISTER_VALID, phase);
      25: read_case("RUN_CYCLES", RUN_CYCLES, OKAY, REGISTER_VALID, phase);
      // refused reads
      26: read_case("CONFIG + 1", CONFIG + 13'd1, SLVERR, REGISTER_VALID, phase);
      27: read_case("NUM_WAVEVECTORS + 2", NUM_WAVEVECTORS + 13'd2, SLVERR, REGISTER_VALID, phase);
      28: read_case("COEF + 2", coef_address(entry, word) + 13'd2, SLVERR, REGISTER_VALID, phase);
      29: read_case("map gap 0x0020", MAP_GAP, DECERR, REGISTER_VALID, phase);
      30: read_case("outside 0x1800", OUTSIDE, DECERR, REGISTER_VALID, phase);
      31: read_case("outside 0x1FFD", 13'h1FFD, DECERR, REGISTER_VALID, phase);
      // window reads
      32: read_case("COEF", coef_address(entry, word), OKAY, WINDOW_READ_VALID, phase);
      33: read_case("SF", SF_BASE + 13'(8 * random_range(0, 255) + 4 * word), OKAY, WINDOW_READ_VALID, phase);
      // writes behind a coefficient write
      34: queued_case("COEF, RUN_CYCLES clear", 0, coef_address(entry, word), random_next(), RUN_CYCLES, 32'h0,
                      CLEAR_RESPONSE, phase);
      35: queued_case("COEF, FORCE_STALLS clear", 0, coef_address(entry, word), random_next(), FORCE_STALLS, 32'h0,
                      CLEAR_RESPONSE, phase);
      36: queued_case("COEF, NUM_WAVEVECTORS", 0, coef_address(entry, word), random_next(), NUM_WAVEVECTORS,
                      random_range(1, 256), OKAY, phase);
      // writes behind a window read
      37: behind_read_case("COEF, outside 0x1800", coef_address(entry, word), OUTSIDE, random_next(), DECERR, 1,
                           phase);
      38: behind_read_case("COEF, NUM_WAVEVECTORS", coef_address(entry, word), NUM_WAVEVECTORS, random_range(1, 256),
                           OKAY, 1, phase);
      39: behind_read_case("COEF, COEF + 2", coef_address(entry, word), coef_address(entry, word) + 13'd2,
                           random_next(), SLVERR, 1, phase);
      40: behind_read_case("COEF, map gap 0x0020", coef_address(entry, word), MAP_GAP, random_next(), DECERR, 2,
                           phase);
      41: behind_read_case("COEF, NUM_WAVEVECTORS", coef_address(entry, word), NUM_WAVEVECTORS, random_range(1, 256),
                           OKAY, 2, phase);
      42: behind_read_case("COEF, COEF + 2", coef_address(entry, word), coef_address(entry, word) + 13'd2,
                           random_next(), SLVERR, 2, phase);
      43: behind_read_case("SF, outside 0x1800", SF_BASE + 13'(8 * random_range(0, 255) + 4 * word), OUTSIDE,
                           random_next(), DECERR, 1, phase);
      // read behind a coefficient write
      44: behind_write_case("COEF, CONFIG", coef_address(entry, word), random_next(), CONFIG, OKAY, phase);
      default: fail($sformatf("no case %0d", index));
    endcase
  endtask

  // MAIN
  initial begin
    int order [$];
    int cases;
    int release_ps;
    int first_read;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    quarter_ps = period_ps / 4;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    $display("response edge bench, seed %0d, period %0d ps, %s top", seed, period_ps, GRADE ? "grade" : "1.2 GHz");

    clk = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    model_reset();
    for (int e = 0; e < COEF_ENTRIES; e++) begin
      coef_low_known[e] = 0;
      coef_high_known[e] = 0;
    end
    fork
      clock_loop();
    join_none

    // START RESET
    repeat (10)
      @(drive_ev);
    release_ps = random_range(10, period_ps - quarter_ps - 10);
    #(release_ps / 1000.0);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (SETTLE_EDGES)
      @(drive_ev);

    // FIRST CONFIG READ
    to_axi_edge();
    first_read = edges;
    present_read(CONFIG);
    wait_responses(R, 1, first_read, "first CONFIG read");
    first_read = first_mark(R, first_read + 1, edges);
    config_read = first_read >= 0 ? r_data_at[first_read] : 'x;
    if (first_read < 0 || r_resp_at[first_read] !== OKAY || config_read !== CONFIG_VALUE)
      fail($sformatf("first CONFIG read gives %h (%b), expected %h", config_read,
                     first_read >= 0 ? r_resp_at[first_read] : 2'bxx, CONFIG_VALUE));

    // COEFFICIENT ENTRIES
    for (int e = 0; e < COEF_ENTRIES; e++)
      for (int word = 0; word < 2; word++)
        write_case($sformatf("COEF entry %0d word %0d", e, word), coef_address(e, word), random_next(), 4'hF, OKAY,
                   WINDOW_WRITE_VALID, (e + word) % 2);

    // CASE LOOP
    // Every single case in both phases, and each START case once, in an order set by the seed.
    cases = 2 * SINGLE_CASES + START_CASES;
    for (int i = 0; i < cases; i++)
      order.push_back(i);
    for (int i = cases - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      if (order[i] < 2 * SINGLE_CASES)
        run_single(order[i] % SINGLE_CASES, order[i] / SINGLE_CASES);
      else
        start_case((order[i] - 2 * SINGLE_CASES) % 2 == 0 ? RUN_CYCLES : FORCE_STALLS);
      repeat (random_range(0, 5))
        @(drive_ev);
    end

    // SUMMARY
    $display("%0d cases, %0d failed, %0d errors", case_count, case_failures, errors);
    if (errors == 0 && case_count > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
