`timescale 1ns/1ps

// Every delay comes from the period plusarg and is at least 10 ps, never zero.
// verilator lint_off ZERODLY

module kse_reset_edge_tb;

  // REGISTER MAP
  localparam logic [12:0] CONFIG = 13'h0000;
  localparam logic [12:0] NUM_WAVEVECTORS = 13'h0010;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd16, 8'd32, 8'd2};
  localparam logic [31:0] WAVEVECTORS_RESET = 32'd1;
  localparam logic [1:0] OKAY = 2'b00;

  // A request driven after an axi_clk edge is seen at the next one, where the registered ready
  // rises, and transfers at the one after that.
  localparam int TRANSFER_DELAY = 4;  // clk edges
  localparam int RESET_CYCLES = 4;    // shortest pin pulse, clk cycles
  localparam int FIRST_D = -2;
  localparam int LAST_D = 6;
  localparam int PASSES = 2;
  localparam int SETTLE_EDGES = 24;
  localparam int WAIT_LIMIT = 200;
  localparam int EDGE_LIMIT = 20000;

  // checks
  localparam int SETUP = 0;
  localparam int OUTCOME = 1;  // the write's value and the responses
  localparam int CLOSED = 2;   // no transfer while the front end is in reset
  localparam int LOADS = 3;    // no load between the clocks on an axi_clk edge
  localparam string CHECK_NAMES [0:3] = '{"set-up", "outcome", "closed", "loads"};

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
  int faults [0:3] = '{0, 0, 0, 0};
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

  function automatic void fail(int check, string message);
    errors++;
    faults[check]++;
    $error("%s, edge %0d: %s", CHECK_NAMES[check], edges, message);
  endfunction

  function automatic string relative(int at, int origin);
    if (at < 0)
      return "none";
    return $sformatf("%0d (r%s%0d)", at, at >= origin ? "+" : "-", at >= origin ? at - origin : origin - at);
  endfunction

  // EDGE RECORDS
  // Entry e holds what was seen in the cycle before clk edge e.
  bit axi_edge [0:EDGE_LIMIT + 1];
  logic front_reset [0:EDGE_LIMIT + 1];

  // last transfer of each channel
  int aw_edge = -1;
  int w_edge = -1;
  int ar_edge = -1;
  int b_edge = -1;
  int r_edge = -1;
  int r_count = 0;
  logic [1:0] b_resp;
  logic [1:0] r_resp;
  logic [31:0] r_data;

  // transfers of the case in progress
  bit case_open = 0;
  string case_channel [$];
  int case_edge [$];
  logic [33:0] case_value [$];

  // HANDSHAKE MONITOR
  // Called on the falling clk edge, so every value is the one that the next rising edge takes.
  function automatic void note(string channel, int at, logic [33:0] value);
    if (front_reset[at] !== 1'b0)
      fail(CLOSED, $sformatf("%s transfer at edge %0d while u_axi_slave.rst_q is %b", channel, at, front_reset[at]));
    if (case_open) begin
      case_channel.push_back(channel);
      case_edge.push_back(at);
      case_value.push_back(value);
    end
  endfunction

  function automatic void sample_handshakes();
    int next;
    next = edges + 1;
    axi_edge[next] = axi_phase === 1'b1;
    front_reset[next] = dut.u_axi_slave.rst_q;
    if (!axi_edge[next])
      return;
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
      aw_edge = next;
      note("AW", next, {2'b00, 19'd0, s_axi_awaddr});
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      w_edge = next;
      note("W", next, {2'b00, s_axi_wdata});
    end
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      ar_edge = next;
      note("AR", next, {2'b00, 19'd0, s_axi_araddr});
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      b_edge = next;
      b_resp = s_axi_bresp;
      note("B", next, {s_axi_bresp, 32'd0});
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      r_edge = next;
      r_count++;
      r_resp = s_axi_rresp;
      r_data = s_axi_rdata;
      note("R", next, {s_axi_rresp, s_axi_rdata});
    end
  endfunction

  // LOADS BETWEEN THE CLOCKS
  // The registers are compared across every axi_clk edge from the one after the start reset's
  // root is set, since the state is undefined before the first core reset.
`ifndef RESET_EDGE_NO_LOAD_CHECK
  localparam int CROSSING_FROM = 4;
  logic [39:0] crossing_before;
  int crossing_compared = 0;

  function automatic logic [39:0] crossing_registers();
    return {dut.rst_front_q, dut.rst_axi_root_q,
            dut.u_axi_slave.core_wr_ack_q, dut.u_axi_slave.core_wr_resp_q,
            dut.u_axi_slave.core_rd_ack_q, dut.u_axi_slave.core_rd_resp_q,
            dut.u_axi_slave.core_rd_data_q};
  endfunction

  function automatic string crossing_names(logic [39:0] changed);
    string names;
    names = "";
    if (changed[39] !== 1'b0) names = {names, " rst_front_q"};
    if (changed[38] !== 1'b0) names = {names, " rst_axi_root_q"};
    if (changed[37] !== 1'b0) names = {names, " core_wr_ack_q"};
    if (changed[36:35] !== 2'b00) names = {names, " core_wr_resp_q"};
    if (changed[34] !== 1'b0) names = {names, " core_rd_ack_q"};
    if (changed[33:32] !== 2'b00) names = {names, " core_rd_resp_q"};
    if (changed[31:0] !== 32'd0) names = {names, " core_rd_data_q"};
    return names;
  endfunction

  function automatic void check_crossing();
    logic [39:0] now;
    now = crossing_registers();
    if (edges >= CROSSING_FROM && axi_edge[edges]) begin
      crossing_compared++;
      if (now !== crossing_before)
        fail(LOADS, $sformatf("axi_clk edge %0d changed%s (%h to %h)", edges,
                              crossing_names(now ^ crossing_before), crossing_before, now));
    end
    crossing_before = now;
  endfunction
`endif

  // CLOCK
  function automatic void release_transferred();
    if (aw_edge == edges)
      s_axi_awvalid = 1'b0;
    if (w_edge == edges)
      s_axi_wvalid = 1'b0;
    if (ar_edge == edges)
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
      sample_handshakes();
`ifndef RESET_EDGE_NO_LOAD_CHECK
      check_crossing();
`endif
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

  task automatic present_write(logic [12:0] address, logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
  endtask

  task automatic present_read(logic [12:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    int count;
    int guard;
    count = r_count;
    to_axi_edge();
    present_read(address);
    guard = 0;
    while (r_count == count && guard < WAIT_LIMIT) begin
      @(drive_ev);
      guard++;
    end
    if (r_count == count) begin
      fail(SETUP, $sformatf("read of %h got no response", address));
      s_axi_arvalid = 1'b0;
      data = 'x;
      response = 'x;
    end else begin
      data = r_data;
      response = r_resp;
    end
  endtask

  // RESET PULSE
  // The pin changes inside a clk cycle, so r and r' are the edges after the recorded ones.
  int fall_after = -1;
  int rise_after = -1;

  task automatic pulse_pin(bit core, int delay_ps);
    #(delay_ps / 1000.0);
    if (core)
      core_rst_n = 1'b0;
    else
      axi_rst_n = 1'b0;
    fall_after = edges;
    #((RESET_CYCLES * period_ps) / 1000.0);
    if (core)
      core_rst_n = 1'b1;
    else
      axi_rst_n = 1'b1;
    rise_after = edges;
  endtask

  // PREDICTED RESET EDGES
  // With r the first clk edge after a pin falls, the AXI-side root is set at m, the first edge
  // from r + 2 at which axi_clk does not rise, and the port closes on m + 1. With r' the first
  // edge after the pin rises, the roots fall at n, the first such edge from r' + 2, rst_q falls
  // at n + 1 and the ready outputs can rise from n + 3. After a core reset the divider is
  // cleared on r' + 3, and the front end's copy must still be set at the first axi_clk edge
  // after that, so n comes later.
  function automatic int first_quiet_edge(int from);
    int e;
    e = from;
    while (axi_edge[e])
      e++;
    return e;
  endfunction

  function automatic int first_axi_edge(int from);
    int e;
    e = from;
    while (!axi_edge[e])
      e++;
    return e;
  endfunction

  // CASES
  int data_offset = 0;
  int case_count = 0;
  int case_failures = 0;

  task automatic run_case(int index, bit core, int d, int pass);
    logic [31:0] previous;
    logic [31:0] readback;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    string kind;
    string verdict;
    string served;
    int faults_before [0:3];
    int base;
    int r_planned;
    int present_at;
    int delay_ps;
    int r;
    int r_release;
    int m;
    int close_edge;
    int n;
    int open_after;
    int write_at;
    int read_at;
    int rise_seen;
    int fall_seen;
    int end_at;
    int limit;
    bit edges_fit;
    bit expect_known;
    bit b_served;
    bit r_served;

    kind = core ? "core" : "axi ";
    for (int c = 0; c < 4; c++)
      faults_before[c] = faults[c];

    // value before the case
    read_register(NUM_WAVEVECTORS, previous, response);
    if (response !== OKAY)
      fail(SETUP, $sformatf("NUM_WAVEVECTORS read before the case: response %b", response));
    data = 32'(10 + index + data_offset);

    // The request is presented four edges before r + d, and r + d must be an axi_clk edge, so r
    // is one for even d and falls between two of them for odd d.
    to_axi_edge();
    base = edges;
    r_planned = base + 8 + (d % 2 != 0 ? 1 : 0);
    present_at = r_planned + d - TRANSFER_DELAY;
    // The two passes differ only in where the pin falls inside the cycle before r.
    if (pass == 0)
      delay_ps = random_range(10, (period_ps - quarter_ps) / 2);
    else
      delay_ps = random_range((period_ps - quarter_ps) / 2, period_ps - quarter_ps - 10);

    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    fall_after = -1;
    rise_after = -1;
    case_channel.delete();
    case_edge.delete();
    case_value.delete();
    case_open = 1;

    limit = r_planned + WAIT_LIMIT;
    end_at = -1;
    forever begin
      @(drive_ev);
      if (edges == present_at) begin
        if (!axi_edge[edges])
          fail(SETUP, $sformatf("edge %0d planned for the request is no axi_clk edge", edges));
        present_write(NUM_WAVEVECTORS, data);
        present_read(CONFIG);
      end
      if (edges == r_planned - 1)
        fork
          pulse_pin(core, delay_ps);
        join_none
      if (end_at < 0 && rise_after >= 0 && aw_edge >= 0 && w_edge >= 0 && ar_edge >= 0) begin
        end_at = rise_after + 1;
        if (aw_edge > end_at)
          end_at = aw_edge;
        if (ar_edge > end_at)
          end_at = ar_edge;
        end_at = end_at + SETTLE_EDGES;
      end
      if (end_at >= 0 && edges >= end_at)
        break;
      if (edges >= limit) begin
        fail(OUTCOME, $sformatf("%s d=%0d: requests not transferred by edge %0d (AW %0d, W %0d, AR %0d)",
                                kind, d, edges, aw_edge, w_edge, ar_edge));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        break;
      end
    end
    case_open = 0;
    fall_seen = fall_after;
    rise_seen = rise_after;
    write_at = aw_edge;
    read_at = ar_edge;

    // value after the case
    read_register(NUM_WAVEVECTORS, readback, response);
    if (response !== OKAY)
      fail(OUTCOME, $sformatf("NUM_WAVEVECTORS read after the case: response %b", response));

    // predicted edges
    r = fall_seen + 1;
    r_release = rise_seen + 1;
    if (fall_seen < 0 || rise_seen < 0 || r != r_planned)
      fail(SETUP, $sformatf("reset pulse at edges %0d to %0d, planned r = %0d", r, r_release, r_planned));
    m = first_quiet_edge(r + 2);
    close_edge = m + 1;
    if (core)
      n = first_quiet_edge(first_axi_edge(r_release + 3) + 1);
    else
      n = first_quiet_edge(r_release + 2);
    open_after = n + 3;
    edges_fit = axi_edge[close_edge] && axi_edge[n + 1] && axi_edge[n + 3];
    if (!edges_fit)
      fail(CLOSED, $sformatf("%s d=%0d: m + 1 = %0d, n + 1 = %0d or n + 3 = %0d is no axi_clk edge", kind, d,
                             close_edge, n + 1, n + 3));

    // nothing transfers between the closing edge and the release
    for (int i = 0; i < case_edge.size(); i++)
      if (case_edge[i] > close_edge && case_edge[i] <= open_after)
        fail(CLOSED, $sformatf("%s d=%0d: %s transfer at %s, port closed after %s until %s", kind, d,
                               case_channel[i], relative(case_edge[i], r), relative(close_edge, r),
                               relative(open_after, r)));

    // rst_q against the same edges
    begin
      int set_edge;
      int clear_edge;
      set_edge = -1;
      clear_edge = -1;
      for (int e = r; e < r_release + 16; e++) begin
        if (set_edge < 0 && front_reset[e] === 1'b0 && front_reset[e + 1] === 1'b1)
          set_edge = e;
        if (set_edge >= 0 && clear_edge < 0 && front_reset[e] === 1'b1 && front_reset[e + 1] === 1'b0)
          clear_edge = e;
      end
      if (set_edge != close_edge || clear_edge != n + 1)
        fail(CLOSED, $sformatf("%s d=%0d: rst_q set at %s and cleared at %s, expected %s and %s", kind, d,
                               relative(set_edge, r), relative(clear_edge, r), relative(close_edge, r),
                               relative(n + 1, r)));
    end

    // the write's outcome
    if (write_at != w_edge)
      fail(OUTCOME, $sformatf("%s d=%0d: AW at %0d and W at %0d", kind, d, write_at, w_edge));
    expect_known = 1;
    if (write_at < 0 || (write_at > close_edge && write_at <= open_after)) begin
      expect_known = 0;
      expected = 'x;
    end else if (write_at > open_after || !core)
      expected = data;
    else
      expected = WAVEVECTORS_RESET;
    if (!expect_known)
      fail(OUTCOME, $sformatf("%s d=%0d: no outcome is defined for a write at %s", kind, d, relative(write_at, r)));
    else if (readback !== expected)
      fail(OUTCOME, $sformatf("%s d=%0d: write of %0d at %s reads back %0d, expected %0d", kind, d, data,
                              relative(write_at, r), readback, expected));

    // responses
    b_served = 0;
    r_served = 0;
    for (int i = 0; i < case_edge.size(); i++) begin
      if (case_channel[i] == "B") begin
        if (case_value[i][33:32] !== OKAY)
          fail(OUTCOME, $sformatf("%s d=%0d: B at %s with response %b", kind, d, relative(case_edge[i], r),
                                  case_value[i][33:32]));
        if (case_edge[i] > open_after) begin
          if (write_at <= close_edge)
            fail(OUTCOME, $sformatf("%s d=%0d: B at %s for a write cut by the reset", kind, d,
                                    relative(case_edge[i], r)));
          b_served = 1;
        end
      end
      if (case_channel[i] == "R") begin
        if (case_value[i] !== {OKAY, CONFIG_VALUE})
          fail(OUTCOME, $sformatf("%s d=%0d: R at %s gives %h, expected %h", kind, d, relative(case_edge[i], r),
                                  case_value[i], {OKAY, CONFIG_VALUE}));
        if (case_edge[i] > open_after) begin
          if (read_at <= close_edge)
            fail(OUTCOME, $sformatf("%s d=%0d: R at %s for a read cut by the reset", kind, d,
                                    relative(case_edge[i], r)));
          r_served = 1;
        end
      end
    end
    if (write_at > open_after && !b_served)
      fail(OUTCOME, $sformatf("%s d=%0d: no B for the write at %s", kind, d, relative(write_at, r)));
    if (read_at > open_after && !r_served)
      fail(OUTCOME, $sformatf("%s d=%0d: no R for the read at %s", kind, d, relative(read_at, r)));

    // case line
    served = "";
    for (int c = OUTCOME; c <= LOADS; c++)
      served = {served, $sformatf(" %s %s", CHECK_NAMES[c], faults[c] == faults_before[c] ? "pass" : "FAIL")};
`ifdef RESET_EDGE_NO_LOAD_CHECK
    served = {served.substr(0, served.len() - 6), " not run"};
`endif
    verdict = "PASS";
    for (int c = 0; c < 4; c++)
      if (faults[c] != faults_before[c])
        verdict = "FAIL";
`ifdef RESET_EDGE_NO_LOAD_CHECK
    verdict = verdict == "PASS" ? "INCOMPLETE" : verdict;
`endif
    if (verdict != "PASS")
      case_failures++;
    case_count++;
    $display("case %2d %s d=%s%0d r %s axi edge, fall +%0d ps | AW/W at %s, AR at %s | predicted: closes %s, rst_q clear %s, open after %s | before %0d, data %0d, read %0d, expected %0s |%s | %s",
             index, kind, d < 0 ? "-" : "+", d < 0 ? -d : d, axi_edge[r] ? "on " : "off", quarter_ps + delay_ps,
             relative(write_at, r), relative(read_at, r), relative(close_edge, r), relative(n + 1, r),
             relative(open_after, r), previous, data, readback,
             expect_known ? $sformatf("%0d", expected) : "-", served, verdict);
  endtask

  // MAIN
  initial begin
    int order [$];
    int cases;
    int release_ps;
    bit release_on_axi;
    logic [31:0] value;
    logic [1:0] response;
    int base;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    quarter_ps = period_ps / 4;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    data_offset = random_range(0, 63);
    $display("reset edge bench, seed %0d, period %0d ps", seed, period_ps);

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
    fork
      clock_loop();
    join_none

    // START RESET
    // Both pins rise together, in the cycle before an axi_clk edge for odd seeds and before an
    // edge without one for even seeds.
    repeat (10)
      @(drive_ev);
    release_on_axi = seed % 2 == 1;
    while ((axi_phase === 1'b1) != release_on_axi)
      @(drive_ev);
    release_ps = random_range(10, period_ps - quarter_ps - 10);
    #(release_ps / 1000.0);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("start reset released before edge %0d (%s axi_clk edge)", edges + 1, release_on_axi ? "an" : "no");
    repeat (SETTLE_EDGES)
      @(drive_ev);

    // NO RESET
    // A write and a read presented together after an axi_clk edge both transfer four edges later.
    to_axi_edge();
    base = edges;
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    present_write(NUM_WAVEVECTORS, 32'd7);
    present_read(CONFIG);
    repeat (SETTLE_EDGES)
      @(drive_ev);
    if (aw_edge != base + TRANSFER_DELAY || w_edge != base + TRANSFER_DELAY || ar_edge != base + TRANSFER_DELAY)
      fail(SETUP, $sformatf("without a reset, AW at %0d, W at %0d and AR at %0d, expected %0d", aw_edge, w_edge,
                            ar_edge, base + TRANSFER_DELAY));
    if (b_edge <= aw_edge || b_resp !== OKAY || r_edge <= ar_edge || r_resp !== OKAY || r_data !== CONFIG_VALUE)
      fail(SETUP, $sformatf("without a reset, B at %0d (%b), R at %0d (%b, %h)", b_edge, b_resp, r_edge, r_resp, r_data));
    $display("no reset: presented after edge %0d, AW/W at %0d, AR at %0d, B at %0d, R at %0d", base, aw_edge,
             ar_edge, b_edge, r_edge);
    read_register(NUM_WAVEVECTORS, value, response);
    if (value !== 32'd7 || response !== OKAY)
      fail(SETUP, $sformatf("without a reset, NUM_WAVEVECTORS reads %h (%b), expected 7", value, response));

    // CASE LOOP
    cases = PASSES * 2 * (LAST_D - FIRST_D + 1);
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
      int pass;
      int kind;
      int d;
      pass = order[i] / (2 * (LAST_D - FIRST_D + 1));
      kind = (order[i] / (LAST_D - FIRST_D + 1)) % 2;
      d = FIRST_D + order[i] % (LAST_D - FIRST_D + 1);
      run_case(i, kind == 1, d, pass);
      repeat (random_range(2, 12))
        @(drive_ev);
    end

    // SUMMARY
    $display("%0d cases, %0d failed; faults: set-up %0d, outcome %0d, closed %0d, loads %0d", case_count,
             case_failures, faults[SETUP], faults[OUTCOME], faults[CLOSED], faults[LOADS]);
`ifdef RESET_EDGE_NO_LOAD_CHECK
    $display("the loads check was not compiled in, so the run cannot pass");
    $display("BENCH FAIL");
    $fatal(1, "loads check not run");
`else
    $display("loads check compared %0d axi_clk edges", crossing_compared);
    if (crossing_compared == 0)
      fail(LOADS, "no axi_clk edge was compared");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
`endif
  end

endmodule
