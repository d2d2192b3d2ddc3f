`timescale 1ns/1ps

module kse_tb;

  // REGISTER MAP
  localparam logic [12:0] CONFIG = 13'h0000;
  localparam logic [12:0] CONTROL = 13'h0004;
  localparam logic [12:0] STATUS = 13'h0008;
  localparam logic [12:0] NUM_PARTICLES = 13'h000C;
  localparam logic [12:0] NUM_WAVEVECTORS = 13'h0010;
  localparam logic [12:0] COEF_BASE = 13'h0800;
  localparam logic [12:0] SF_BASE = 13'h1000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int LATENCY_LIMIT = 23;
  localparam int MAX_RECORDS = 32768;

  // force_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_LONG = 2;

  // PORTS
  logic clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic particle_valid;
  logic particle_ready;
  logic [103:0] particle_data;
  logic force_valid;
  logic force_ready;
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
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  kse_top dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .particle_valid(particle_valid),
    .particle_ready(particle_ready),
    .particle_data(particle_data),
    .force_valid(force_valid),
    .force_ready(force_ready),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  real period_ns = 0.833;
  real high_ns = 0.416;
  real low_ns = 0.417;
  real quarter_ns = 0.208;
  int edges = 0;
  int edge_limit = 400000;
  int errors = 0;
  event drive_ev;
  event sample_ev;

  // CASE DATA
  logic [31:0] meta [0:7];
  logic [103:0] case_particles [0:4095];
  logic [33:0] case_coef [0:255];
  logic [63:0] case_sf [0:255];
  logic [111:0] case_force [0:MAX_RECORDS-1];
  string case_name = "";
  int case_n = 0;
  int case_k = 0;
  int case_lanes = 0;
  int case_batches = 0;
  int case_records = 0;
  int lanes_read = 0;

  // shadows of both memories
  logic [63:0] sf_expected [0:255];
  bit sf_known [0:255];
  logic [31:0] coef_expected [0:511];
  bit coef_known [0:511];

  // RANDOM NUMBERS
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // The AXI port is released at most 12 edges after a reset pin rises, so a request waiting from
  // the first axi_clk edge after the rise sees a ready before edge 13.
  localparam int AXI_RELEASE_LIMIT = 13;
  int release_rise = -1;
  int release_max = 0;

  // The units behind the particle and force ports leave reset on the fifth edge after the core
  // reset pin rises (synchronizer two edges, root, region and unit register one each), so
  // neither port may be high before that edge.
  localparam int UNIT_RELEASE = 5;
  bit port_watch = 0;
  int ready_first = -1;
  int valid_first = -1;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edges, message);
    if (errors >= 25) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_bench();
    if (release_max > 0)
      $display("AXI port released at most %0d edges after a reset pin rose", release_max);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // RESET BOOKKEEPING
  // Edge numbers are the value of edges at the time a pin changed, so its first edge after the change is one more.
  bit monitor_on = 0;
  int first_core_fall = -1;
  int core_fall = -1000;
  int core_rise = -1000;
  int phase_skip_rise = -1000;
  int core_previous_end = -1000;
  int axi_fall = -1000;
  int axi_rise = -1000;
  int axi_previous_end = -1000;
  int reset_epoch = 0;

  // Outputs are judged from eight edges after the first core reset falls, unless a test sets a later edge.
  int known_from = -1;
  int last_unknown = -1;

  function automatic int judged_from();
    return known_from >= 0 ? known_from : first_core_fall + 8;
  endfunction

  function automatic bit window(int e, int fall, int rise, bit low, int previous_end);
    if (e <= previous_end)
      return 1;
    if (e < fall + 7)
      return 0;
    return low || e <= rise + 4;
  endfunction

  function automatic bit core_window(int e);
    return window(e, core_fall, core_rise, core_rst_n !== 1'b1, core_previous_end);
  endfunction

  function automatic bit axi_window(int e);
    return core_window(e) || window(e, axi_fall, axi_rise, axi_rst_n !== 1'b1, axi_previous_end);
  endfunction

  function automatic string reset_place(int e);
    return $sformatf("%0d (core fall %0d rise %0d, AXI fall %0d rise %0d)", e, e - core_fall, e - core_rise,
                     e - axi_fall, e - axi_rise);
  endfunction

  // A response on offer may be dropped by a reset, from the fall of either pin until the ports are released.
  function automatic bit axi_calm(int e);
    return core_rst_n === 1'b1 && axi_rst_n === 1'b1 && e > core_rise + 8 && e > axi_rise + 8;
  endfunction

  // Transfers up to six edges after a core reset falls belong to the run that it cuts.
  function automatic bit core_settled(int e);
    return monitor_on && e > core_fall + 6;
  endfunction

  function automatic void note_fall(bit core, bit axi);
    reset_epoch++;
    if (core) begin
      if (core_rise >= core_fall)
        core_previous_end = core_rise + 4;
      core_fall = edges;
      if (first_core_fall < 0)
        first_core_fall = edges;
      monitor_on = 1;
    end
    if (axi) begin
      if (axi_rise >= axi_fall)
        axi_previous_end = axi_rise + 4;
      axi_fall = edges;
    end
  endfunction

  // PARTICLE SOURCE
  bit source_armed = 0;
  bit source_gaps = 0;
  bit source_garbage = 0;
  int source_n = 1;
  int source_total = 0;
  int source_count = 0;
  int gap_left = 0;
  int pass_first [0:15];
  int pass_last [0:15];
  int pass_two_edge [0:MAX_RECORDS-1];

  function automatic logic [103:0] random_word();
    return {random_next(), random_next(), random_next(), random_next()};
  endfunction

  function automatic void take_particle(int e);
    int pass;
    int j;
    if (source_armed && source_count < source_total) begin
      pass = source_count / source_n;
      j = source_count % source_n;
      if (j == 0)
        pass_first[pass] = e;
      if (j == source_n - 1)
        pass_last[pass] = e;
      if (pass % 2 == 1)
        pass_two_edge[(pass / 2) * source_n + j] = e;
      source_count++;
    end else if (core_settled(e)) begin
      fail("particle port took a word outside a pass");
    end
  endfunction

  initial begin
    particle_valid = 1'b0;
    particle_data = '0;
    forever begin
      @(sample_ev);
      if (particle_valid === 1'b1 && particle_ready === 1'b1)
        take_particle(edges + 1);
      @(drive_ev);
      if (source_garbage) begin
        particle_valid = random_next() % 2 == 0;
        particle_data = random_word();
      end else if (source_armed && source_count < source_total) begin
        if (source_gaps && gap_left == 0 && random_next() % 8 == 0)
          gap_left = random_range(1, random_next() % 4 == 0 ? 40 : 3);
        if (gap_left > 0) begin
          gap_left--;
          particle_valid = 1'b0;
          particle_data = random_word();
        end else begin
          particle_valid = 1'b1;
          particle_data = case_particles[source_count % source_n];
        end
      end else begin
        // An idle source stays valid, so a ready outside a pass shows as a transfer.
        particle_valid = 1'b1;
        particle_data = random_word();
      end
    end
  end

  // FORCE SINK
  bit sink_armed = 0;
  bit sink_garbage = 0;
  int sink_total = 0;
  int sink_count = 0;
  int ready_mode = READY_ALWAYS;
  int hold_tail = 0;
  bit ready_level = 1;
  int ready_left = 0;
  bit track_latency = 0;
  int latency_max = 0;
  int latency_min = 1000000;
  int last_force_edge = 0;
  bit held_valid = 0;
  bit held_ready = 0;
  logic [111:0] held_data = '0;

  function automatic void take_force(int e);
    int latency;
    if (sink_armed && sink_count < sink_total) begin
      if (force_data !== case_force[sink_count])
        fail($sformatf("%s record %0d: expected %h seen %h", case_name, sink_count, case_force[sink_count], force_data));
      if (track_latency) begin
        latency = e - pass_two_edge[sink_count];
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("%s record %0d: latency %0d over %0d", case_name, sink_count, latency, LATENCY_LIMIT));
      end
      last_force_edge = e;
      sink_count++;
    end else if (core_settled(e)) begin
      fail($sformatf("force record %h with none expected", force_data));
    end
  endfunction

  function automatic logic next_ready();
    logic level;
    case (ready_mode)
      READY_TOGGLE: level = random_next() % 2 == 0;
      READY_LONG: begin
        if (ready_left == 0) begin
          ready_level = !ready_level;
          ready_left = ready_level ? random_range(1, 40) : random_range(1, random_next() % 3 == 0 ? 300 : 30);
        end
        ready_left--;
        level = ready_level;
      end
      default: level = 1'b1;
    endcase
    if (hold_tail > 0 && sink_armed && sink_count >= sink_total - hold_tail)
      level = 1'b0;
    return level;
  endfunction

  initial begin
    force_ready = 1'b0;
    forever begin
      @(sample_ev);
      if (force_valid === 1'b1 && force_ready === 1'b1)
        take_force(edges + 1);

      // a record on offer stays until taken
      if (held_valid && !held_ready && core_settled(edges + 1) && core_rst_n === 1'b1) begin
        if (force_valid !== 1'b1)
          fail("force_valid fell before its record was taken");
        else if (force_data !== held_data)
          fail("force_data changed before its record was taken");
      end
      held_valid = force_valid === 1'b1;
      held_ready = force_ready === 1'b1;
      held_data = force_data;

      @(drive_ev);
      force_ready = sink_garbage ? random_next() % 2 == 0 : next_ready();
    end
  end

  // PORT MONITOR
  logic previous_phase = 1'bx;
  logic [39:0] previous_axi_out = '0;
  bit previous_axi_valid = 0;
  int last_axi_sample = -1;
  logic held_bvalid = 0;
  logic held_bready = 0;
  logic [1:0] held_bresp = 0;
  logic held_rvalid = 0;
  logic held_rready = 0;
  logic [33:0] held_r = 0;
  int held_epoch = 0;

  function automatic logic [39:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid};
  endfunction

  function automatic void sample_tick();
    int e;
    bit phase_checks;
    logic [39:0] outputs;
    e = edges + 1;
    outputs = axi_outputs();
    phase_checks = monitor_on && first_core_fall >= 0 && e > judged_from();
    if ($isunknown({axi_phase, particle_ready, force_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      last_unknown = e;

    // no unknown control output after the first reset
    if (phase_checks) begin
      if ($isunknown({axi_phase, particle_ready, force_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail($sformatf("control output unknown after reset: axi_phase %b particle_ready %b force_valid %b AXI awready wready bvalid arready rvalid %b",
                       axi_phase, particle_ready, force_valid,
                       {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}));
      if (force_valid === 1'b1 && $isunknown(force_data))
        fail("force_data unknown while valid");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        fail("read response unknown while valid");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("write response unknown while valid");
    end

    // axi_phase alternates and AXI outputs move only on axi_clk edges
    if (phase_checks) begin
      // The divider is cleared once as each core reset ends, which may give
      // two low cycles in a row shortly after the pin rises.
      if (axi_phase === previous_phase) begin
        if (axi_phase === 1'b0 && e > core_rise && e <= core_rise + 8 && core_rise != phase_skip_rise)
          phase_skip_rise = core_rise;
        else
          fail($sformatf("axi_phase %b in two cycles in a row, before edge %s", axi_phase, reset_place(e)));
      end
      if (previous_axi_valid && outputs !== previous_axi_out && previous_phase !== 1'b1)
        fail("AXI output changed on a clk edge that is not an axi_clk edge");
    end
    previous_axi_valid = phase_checks;
    previous_axi_out = outputs;
    previous_phase = axi_phase;

    // ports behind a reset accept nothing
    if (monitor_on && core_window(e)) begin
      if (particle_ready !== 1'b0)
        fail($sformatf("particle_ready not low before edge %s", reset_place(e)));
      if (force_valid !== 1'b0)
        fail($sformatf("force_valid not low before edge %s", reset_place(e)));
    end
    if (monitor_on && axi_window(e) && (known_from < 0 || e > known_from)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI awready wready arready bvalid rvalid %b not low before edge %s",
                       {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}, reset_place(e)));
    end

    // release of the particle and force ports, judged until the units are out of reset
    if (port_watch && monitor_on && e >= core_fall + 7) begin
      if (core_rst_n !== 1'b1 || e <= core_rise + UNIT_RELEASE) begin
        if (particle_ready !== 1'b0)
          fail($sformatf("particle_ready %b while the units behind it are in reset, before edge %s", particle_ready,
                         reset_place(e)));
        if (force_valid !== 1'b0)
          fail($sformatf("force_valid %b while the units behind it are in reset, before edge %s", force_valid,
                         reset_place(e)));
      end else begin
        if (particle_ready === 1'b1 && ready_first < 0)
          ready_first = e;
        if (force_valid === 1'b1 && valid_first < 0)
          valid_first = e;
      end
    end

    // release of the AXI port after a reset
    if (release_rise >= 0 && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1)) begin
      if (e - release_rise > release_max)
        release_max = e - release_rise;
      if (e - release_rise > AXI_RELEASE_LIMIT)
        fail($sformatf("AXI port released %0d edges after a reset pin rose", e - release_rise));
      release_rise = -1;
    end

    // AXI handshake rules, judged at axi_clk edges
    if (phase_checks && s_axi_awready !== s_axi_wready)
      fail("s_axi_awready and s_axi_wready differ");
    if (phase_checks && axi_phase === 1'b1) begin
      if (held_epoch == reset_epoch && axi_calm(e)) begin
        if (held_bvalid && !held_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
          fail("write response withdrawn or changed before it was taken");
        if (held_rvalid && !held_rready && (s_axi_rvalid !== 1'b1 || {s_axi_rdata, s_axi_rresp} !== held_r))
          fail("read response withdrawn or changed before it was taken");
      end
      held_bvalid = s_axi_bvalid === 1'b1;
      held_bready = s_axi_bready === 1'b1;
      held_bresp = s_axi_bresp;
      held_rvalid = s_axi_rvalid === 1'b1;
      held_rready = s_axi_rready === 1'b1;
      held_r = {s_axi_rdata, s_axi_rresp};
      held_epoch = reset_epoch;
    end
  endfunction

  // CLOCK
  task automatic clock_loop();
    #(low_ns);
    forever begin
      clk = 1'b1;
      edges = edges + 1;
      if (edges > edge_limit) begin
        $display("watchdog: no end after %0d edges", edge_limit);
        $display("BENCH FAIL");
        $finish;
      end
      #(quarter_ns);
      ->drive_ev;
      #(high_ns - quarter_ns);
      clk = 1'b0;
      #(quarter_ns);
      sample_tick();
      ->sample_ev;
      #(low_ns - quarter_ns);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(drive_ev);
  endtask

  // AXI MASTER
  bit axi_slow_ready = 0;

  function automatic logic response_ready();
    return axi_slow_ready ? random_next() % 3 == 0 : 1'b1;
  endfunction

  task automatic axi_edge();
    bit hit;
    do begin
      @(sample_ev);
      hit = axi_phase === 1'b1;
      @(drive_ev);
    end while (!hit);
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit complete);
    int epoch;
    int guard;
    bit address_taken;
    bit data_taken;
    complete = 0;
    response = 2'bxx;
    address_taken = 0;
    data_taken = 0;
    guard = 0;
    axi_edge();
    epoch = reset_epoch;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = response_ready();
    forever begin
      @(sample_ev);
      guard++;
      if (reset_epoch != epoch || guard > 3000) begin
        if (reset_epoch == epoch)
          fail($sformatf("write to %h got no response", address));
        @(drive_ev);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (axi_phase === 1'b1) begin
        if (s_axi_bvalid === 1'b1 && !(address_taken && data_taken))
          fail($sformatf("write response to %h before the write was taken", address));
        else if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          response = s_axi_bresp;
          complete = 1;
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          address_taken = 1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          data_taken = 1;
        @(drive_ev);
        if (address_taken) begin
          s_axi_awvalid = 1'b0;
          s_axi_awaddr = 13'(random_next());
        end
        if (data_taken) begin
          s_axi_wvalid = 1'b0;
          s_axi_wdata = random_next();
          s_axi_wstrb = 4'(random_next());
        end
        if (complete) begin
          s_axi_bready = 1'b0;
          return;
        end
        s_axi_bready = response_ready();
      end else begin
        @(drive_ev);
      end
    end
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit complete);
    int epoch;
    int guard;
    bit address_taken;
    complete = 0;
    response = 2'bxx;
    data = 'x;
    address_taken = 0;
    guard = 0;
    axi_edge();
    epoch = reset_epoch;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = response_ready();
    forever begin
      @(sample_ev);
      guard++;
      if (reset_epoch != epoch || guard > 3000) begin
        if (reset_epoch == epoch)
          fail($sformatf("read of %h got no response", address));
        @(drive_ev);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (axi_phase === 1'b1) begin
        if (s_axi_rvalid === 1'b1 && !address_taken)
          fail($sformatf("read response to %h before the address was taken", address));
        else if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          data = s_axi_rdata;
          response = s_axi_rresp;
          complete = 1;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          address_taken = 1;
        @(drive_ev);
        if (address_taken) begin
          s_axi_arvalid = 1'b0;
          s_axi_araddr = 13'(random_next());
        end
        if (complete) begin
          s_axi_rready = 1'b0;
          return;
        end
        s_axi_rready = response_ready();
      end else begin
        @(drive_ev);
      end
    end
  endtask

  task automatic write_expect(logic [12:0] address, logic [31:0] data, logic [1:0] expected, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit complete;
    axi_write(address, data, strobe, response, complete);
    if (complete && response !== expected)
      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_expect(logic [12:0] address, logic [31:0] expected, logic [1:0] expected_response,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0] response;
    bit complete;
    axi_read(address, data, response, complete);
    if (complete && (response !== expected_response || (data & mask) !== (expected & mask)))
      fail($sformatf("read %h: %h %b, expected %h %b", address, data, response, expected, expected_response));
  endtask

  task automatic read_value(logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit complete;
    axi_read(address, data, response, complete);
    if (complete && response !== OKAY)
      fail($sformatf("read %h: response %b", address, response));
  endtask

  // RUN CONTROL
  bit run_started = 0;

  task automatic load_case(string name);
    string prefix;
    prefix = {"tests/cases/", name};
    $readmemh({prefix, "_meta.hex"}, meta);
    $readmemh({prefix, "_particles.hex"}, case_particles);
    $readmemh({prefix, "_coef.hex"}, case_coef);
    $readmemh({prefix, "_sf.hex"}, case_sf);
    $readmemh({prefix, "_force.hex"}, case_force);
    case_name = name;
    case_n = meta[0];
    case_k = meta[1];
    case_lanes = meta[2];
    case_batches = meta[3];
    case_records = meta[4];
    if (case_n < 1 || case_n > 4096 || case_k < 1 || case_k > 256 || case_records != case_n * case_batches)
      fail($sformatf("case %s did not load", name));
    if (lanes_read != 0 && lanes_read != case_lanes)
      fail($sformatf("case %s is made for %0d lanes, CONFIG gives %0d", name, case_lanes, lanes_read));
  endtask

  task automatic write_coefs(int low, int high);
    for (int e = low; e < high; e++) begin
      write_expect(COEF_BASE + 13'(8 * e), {14'b0, case_coef[e][17:0]}, OKAY);
      write_expect(COEF_BASE + 13'(8 * e + 4), {16'b0, case_coef[e][33:18]}, OKAY);
      coef_expected[2 * e] = {14'b0, case_coef[e][17:0]};
      coef_expected[2 * e + 1] = {16'b0, case_coef[e][33:18]};
      coef_known[2 * e] = 1;
      coef_known[2 * e + 1] = 1;
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    read_value(STATUS, value);
    if (value[31:11] !== 0 || value[7:2] !== 0)
      fail($sformatf("STATUS reserved bits set: %h", value));
    if (run_started && sink_armed && sink_count < sink_total && value[0] !== 1'b1)
      fail($sformatf("STATUS %h shows no run while %0d records are outstanding", value, sink_total - sink_count));
    if (value[0] === 1'b1 && value[1] === 1'b1)
      fail("STATUS shows BUSY and DONE together");
    if (run_started && value[10:8] > 3'(case_batches - 1))
      fail($sformatf("STATUS %h: batch beyond the last of %0d", value, case_batches));
  endtask

  task automatic arm_run();
    source_n = case_n;
    source_total = 2 * case_batches * case_n;
    source_count = 0;
    sink_total = case_records;
    sink_count = 0;
    latency_max = 0;
    latency_min = 1000000;
    track_latency = ready_mode == READY_ALWAYS && hold_tail == 0;
    for (int p = 0; p < 16; p++) begin
      pass_first[p] = 0;
      pass_last[p] = 0;
    end
    source_armed = 1;
    sink_armed = 1;
  endtask

  task automatic start_run();
    write_expect(NUM_PARTICLES, case_n, OKAY);
    write_expect(NUM_WAVEVECTORS, case_k, OKAY);
    arm_run();
    write_expect(CONTROL, 32'h1, OKAY);
    run_started = 1;
  endtask

  task automatic disarm();
    source_armed = 0;
    sink_armed = 0;
    run_started = 0;
  endtask

  task automatic finish_run();
    logic [31:0] status;
    int guard;
    int tries;
    guard = 0;
    while (sink_count < sink_total && guard < 8 * source_total + 1000 * case_batches + 30000) begin
      @(drive_ev);
      guard++;
    end
    if (sink_count < sink_total)
      fail($sformatf("%s: %0d of %0d records, %0d of %0d particles taken", case_name, sink_count, sink_total,
                     source_count, source_total));
    tries = 0;
    do begin
      read_status(status);
      tries++;
    end while (status[1] !== 1'b1 && tries < 100);
    if (status[1:0] !== 2'b10)
      fail($sformatf("%s: STATUS %h at the end of the run", case_name, status));
    if (status[10:8] !== 3'(case_batches - 1))
      fail($sformatf("%s: BATCH %0d, expected %0d", case_name, status[10:8], case_batches - 1));
    if (source_count != source_total)
      fail($sformatf("%s: %0d of %0d particles taken", case_name, source_count, source_total));
    disarm();
    for (int e = 0; e < case_k; e++) begin
      sf_expected[e] = case_sf[e];
      sf_known[e] = 1;
    end
  endtask

  task automatic forget_run();
    for (int e = 0; e < case_k; e++)
      sf_known[e] = 0;
  endtask

  task automatic check_sf(int low, int high);
    for (int e = low; e < high; e++) begin
      if (sf_known[e]) begin
        read_expect(SF_BASE + 13'(8 * e), sf_expected[e][31:0], OKAY);
        read_expect(SF_BASE + 13'(8 * e + 4), sf_expected[e][63:32], OKAY);
      end
    end
  endtask

  task automatic run_case(string name, bit coefs, int sf_checked = 256);
    load_case(name);
    if (coefs)
      write_coefs(0, case_k);
    start_run();
    finish_run();
    check_sf(0, sf_checked < case_k ? sf_checked : case_k);
  endtask

  // Short sum after every reset; its entries come from the mid-run table.
  task automatic short_sum();
    bit stale;
    load_case("short");
    stale = 0;
    for (int e = 0; e < case_k; e++)
      if (!coef_known[2 * e] || !coef_known[2 * e + 1] || coef_expected[2 * e] !== {14'b0, case_coef[e][17:0]}
          || coef_expected[2 * e + 1] !== {16'b0, case_coef[e][33:18]})
        stale = 1;
    if (stale)
      write_coefs(0, case_k);
    start_run();
    finish_run();
    check_sf(0, case_k);
  endtask

  task automatic read_config();
    logic [31:0] value;
    read_value(CONFIG, value);
    lanes_read = value[7:0];
    if (value[31:24] !== 8'd0 || value[23:16] !== 8'd16 || value[15:8] !== 8'd32 || lanes_read < 1 || lanes_read > 2)
      fail($sformatf("CONFIG reads %h", value));
  endtask

  // RESETS
  // The pin changes at a random point of the cycle and stays low for exactly the given number of edges.
  task automatic pulse_reset(bit core, bit axi, int length);
    real offset;
    offset = (high_ns - 0.02) * real'(random_next() % 1000) / 1000.0;
    #(offset);
    if (core)
      core_rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
    note_fall(core, axi);
    if (core) begin
      if (run_started)
        forget_run();
      disarm();
    end
    #(period_ns * length);
    if (core) begin
      core_rst_n = 1'b1;
      core_rise = edges;
    end
    if (axi) begin
      axi_rst_n = 1'b1;
      axi_rise = edges;
    end
    release_rise = edges;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    note_fall(1, 1);
    cycles(10);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rise = edges;
    axi_rise = edges;
    cycles(10);
  endtask

  // Requests presented at the first axi_clk edge after a reset pin rises.
  task automatic access_after_core_reset();
    logic [31:0] value;
    int k;
    k = random_range(2, 256);
    fork
      write_expect(NUM_WAVEVECTORS, k, OKAY);
      read_value(STATUS, value);
    join
    if (value !== 32'h0)
      fail($sformatf("STATUS %h after a core reset", value));
    read_expect(NUM_PARTICLES, 1, OKAY);
    read_expect(NUM_WAVEVECTORS, k, OKAY);
  endtask

  // RANDOM START
  task automatic random_start(int count);
    source_garbage = 1;
    sink_garbage = 1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (count) begin
      @(drive_ev);
      s_axi_awaddr = 13'(random_next());
      s_axi_awvalid = random_next() % 2 == 0;
      s_axi_wdata = random_next();
      s_axi_wstrb = 4'(random_next());
      s_axi_wvalid = random_next() % 2 == 0;
      s_axi_bready = random_next() % 2 == 0;
      s_axi_araddr = 13'(random_next());
      s_axi_arvalid = random_next() % 2 == 0;
      s_axi_rready = random_next() % 2 == 0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic end_garbage();
    source_garbage = 0;
    sink_garbage = 0;
    ready_mode = READY_ALWAYS;
  endtask

  // TESTS

  task automatic print_figures();
    int streaming;
    int turn_one;
    int turn_two;
    int turn_one_max;
    int turn_two_max;
    real terms;
    streaming = 0;
    turn_one_max = 0;
    turn_two_max = 0;
    for (int p = 0; p < 2 * case_batches; p++)
      streaming += pass_last[p] - pass_first[p] + 1;
    for (int b = 0; b < case_batches; b++) begin
      turn_one = pass_first[2 * b + 1] - pass_last[2 * b];
      turn_two = b + 1 < case_batches ? pass_first[2 * b + 2] - pass_last[2 * b + 1] : 0;
      $display("batch %0d: pass one %0d cycles, turnaround %0d, pass two %0d cycles, turnaround %0d", b,
               pass_last[2 * b] - pass_first[2 * b] + 1, turn_one, pass_last[2 * b + 1] - pass_first[2 * b + 1] + 1,
               turn_two);
      if (turn_one > turn_one_max)
        turn_one_max = turn_one;
      if (turn_two > turn_two_max)
        turn_two_max = turn_two;
    end
    terms = 2.0 * case_k * case_n / real'(streaming);
    $display("FIGURE terms_per_cycle %0.3f", terms);
    $display("FIGURE lanes_per_tile %0d", lanes_read);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE turnaround_after_pass_one_cycles %0d", turn_one_max);
    $display("FIGURE turnaround_after_pass_two_cycles %0d", turn_two_max);
    $display("FIGURE turnaround_per_batch_cycles %0d", turn_one_max + turn_two_max);
    $display("FIGURE cycles %0d", last_force_edge - pass_first[0] + 1);
    if (latency_min != latency_max)
      $display("pass-two latency ranged from %0d to %0d", latency_min, latency_max);
    if (terms < 16.0 * lanes_read)
      fail($sformatf("terms per cycle %0.3f under %0d", terms, 16 * lanes_read));
  endtask

  task automatic test_workload();
    power_up();
    read_config();
    load_case("workload");
    write_coefs(0, case_k);
    ready_mode = READY_ALWAYS;
    start_run();
    finish_run();
    print_figures();
    check_sf(0, case_k);
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    power_up();
    read_config();
    load_case("bp");
    write_coefs(0, case_k);

    // long stalls, source gaps, and the last records held back
    source_gaps = 1;
    ready_mode = seed % 2 == 1 ? READY_LONG : READY_TOGGLE;
    hold_tail = random_range(1, 6);
    start_run();
    while (sink_count < sink_total - hold_tail)
      @(drive_ev);
    cycles(random_range(50, 300));
    for (int i = 0; i < 4; i++) begin
      read_status(status);
      if (status[1:0] !== 2'b01 || status[10:8] !== 3'(case_batches - 1))
        fail($sformatf("STATUS %h with %0d records held at the port", status, sink_total - sink_count));
      cycles(random_range(10, 100));
    end
    if (force_valid !== 1'b1)
      fail("no record on offer while records are outstanding");
    hold_tail = 0;
    finish_run();
    check_sf(0, case_k);

    // a fresh run with a ready that toggles every cycle
    ready_mode = READY_TOGGLE;
    short_sum();
    source_gaps = 0;
    ready_mode = READY_ALWAYS;
    run_case("k1", 1);
  endtask

  task automatic test_batches();
    power_up();
    read_config();

    // entries 40 to 255 never written
    run_case("k40", 1);

    run_case("k256_n1", 1);
    run_case("k256_n7", 0);

    // Entries 40 to 255 now hold the K = 256 table, which must not leak into the next K = 40 sum.
    load_case("k40");
    write_coefs(0, case_k);
    start_run();
    finish_run();
    check_sf(0, 72);

    run_case("k1", 1);
    check_sf(1, 40);

    // two sums back to back, same positions, new charges
    run_case("pair_a", 1);
    run_case("pair_b", 0);
  endtask

  task automatic test_n4096();
    power_up();
    read_config();
    ready_mode = READY_ALWAYS;
    run_case("n4096", 1);
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] word;
    logic [1:0] response;
    logic [1:0] read_response;
    bit complete;
    bit read_complete;
    int e;
    power_up();
    axi_slow_ready = 1;

    // reset values and read-only registers
    read_config();
    read_expect(CONTROL, 0, OKAY);
    read_expect(STATUS, 0, OKAY);
    read_expect(NUM_PARTICLES, 1, OKAY);
    read_expect(NUM_WAVEVECTORS, 1, OKAY);
    write_expect(CONFIG, 32'hFFFF_FFFF, SLVERR);
    write_expect(STATUS, 32'hFFFF_FFFF, SLVERR);
    read_expect(CONFIG, {8'd0, 8'd16, 8'd32, 8'(lanes_read)}, OKAY);
    read_expect(STATUS, 0, OKAY);
    write_expect(CONTROL, 32'hFFFF_FFFE, OKAY);
    cycles(40);
    read_expect(STATUS, 0, OKAY);

    // outside the map
    for (int i = 0; i < 8; i++) begin
      logic [12:0] address;
      case (i)
        0: address = 13'h0014;
        1: address = 13'h0018;
        2: address = 13'h0100;
        3: address = 13'h0400;
        4: address = 13'h07FC;
        5: address = 13'h1800;
        6: address = 13'h1A04;
        default: address = 13'h1FFC;
      endcase
      read_expect(address, 0, DECERR);
      write_expect(address, 32'h5A5A_5A5A, DECERR);
    end

    // N and K limits
    write_expect(NUM_PARTICLES, 4096, OKAY);
    read_expect(NUM_PARTICLES, 4096, OKAY);
    write_expect(NUM_PARTICLES, 0, SLVERR);
    write_expect(NUM_PARTICLES, 4097, SLVERR);
    write_expect(NUM_PARTICLES, 8191, SLVERR);
    read_expect(NUM_PARTICLES, 4096, OKAY);
    write_expect(NUM_WAVEVECTORS, 256, OKAY);
    write_expect(NUM_WAVEVECTORS, 0, SLVERR);
    write_expect(NUM_WAVEVECTORS, 257, SLVERR);
    write_expect(NUM_WAVEVECTORS, 511, SLVERR);
    read_expect(NUM_WAVEVECTORS, 256, OKAY);

    // strobes and alignment
    write_expect(NUM_PARTICLES, 7, SLVERR, 4'b0001);
    write_expect(NUM_PARTICLES, 7, SLVERR, 4'b0111);
    write_expect(NUM_PARTICLES, 7, SLVERR, 4'b0000);
    write_expect(13'h000D, 7, SLVERR);
    write_expect(13'h000E, 7, SLVERR);
    read_expect(NUM_PARTICLES, 4096, OKAY);
    read_expect(13'h0002, 0, SLVERR, 32'h0);
    read_expect(13'h0803, 0, SLVERR, 32'h0);

    // coefficient words: each word alone, reserved bits clear
    for (int i = 0; i < 24; i++) begin
      e = i < 4 ? (i == 0 ? 0 : i == 1 ? 255 : i == 2 ? 127 : 128) : random_range(0, 255);
      word = random_next();
      write_expect(COEF_BASE + 13'(8 * e), word, OKAY);
      coef_expected[2 * e] = {14'b0, word[17:0]};
      coef_known[2 * e] = 1;
      word = random_next();
      write_expect(COEF_BASE + 13'(8 * e + 4), word, OKAY);
      coef_expected[2 * e + 1] = {16'b0, word[15:0]};
      coef_known[2 * e + 1] = 1;
      word = random_next();
      write_expect(COEF_BASE + 13'(8 * e), word, OKAY);
      coef_expected[2 * e] = {14'b0, word[17:0]};
      read_expect(COEF_BASE + 13'(8 * e + 4), coef_expected[2 * e + 1], OKAY);
      read_expect(COEF_BASE + 13'(8 * e), coef_expected[2 * e], OKAY);
      write_expect(COEF_BASE + 13'(8 * e + 4), random_next(), SLVERR, 4'b1110);
      write_expect(COEF_BASE + 13'(8 * e + 2), random_next(), SLVERR);
      read_expect(COEF_BASE + 13'(8 * e + 4), coef_expected[2 * e + 1], OKAY);
      read_expect(COEF_BASE + 13'(8 * e), coef_expected[2 * e], OKAY);
    end

    // AW and W on their own are not taken
    axi_edge();
    s_axi_awaddr = NUM_PARTICLES;
    s_axi_awvalid = 1'b1;
    repeat (6) begin
      @(sample_ev);
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
        fail("write address taken without its data");
      @(drive_ev);
    end
    s_axi_awvalid = 1'b0;
    cycles(2);
    axi_edge();
    s_axi_wdata = 33;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    repeat (6) begin
      @(sample_ev);
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
        fail("write data taken without its address");
      @(drive_ev);
    end
    s_axi_wvalid = 1'b0;
    cycles(2);

    // a write and a read waiting together are served write first
    for (int i = 0; i < 6; i++) begin
      logic [12:0] address;
      logic [31:0] written;
      logic [31:0] expected;
      e = random_range(0, 255);
      case (i % 3)
        0: begin address = NUM_PARTICLES; written = random_range(1, 4096); expected = written; end
        1: begin address = NUM_WAVEVECTORS; written = random_range(1, 256); expected = written; end
        default: begin
          address = COEF_BASE + 13'(8 * e + 4 * (i % 2));
          written = random_next();
          expected = i % 2 == 1 ? {16'b0, written[15:0]} : {14'b0, written[17:0]};
        end
      endcase
      fork
        axi_write(address, written, 4'hF, response, complete);
        axi_read(address, data, read_response, read_complete);
      join
      if (!complete || !read_complete || response !== OKAY || read_response !== OKAY || data !== expected)
        fail($sformatf("write and read of %h together: read %h, expected %h", address, data, expected));
      if (address >= COEF_BASE) begin
        coef_expected[(address - COEF_BASE) / 4] = expected;
        coef_known[(address - COEF_BASE) / 4] = 1;
      end
    end

    // A write queued behind a read of another location, and a read behind a write. A write that
    // arrives one axi_clk cycle after a window read waits for the window engine, so its address,
    // data and strobe must be held while the master has moved on.
    for (int i = 0; i < 12; i++) begin
      logic [31:0] written;
      logic [31:0] held;
      logic [3:0] strobe;
      int delay;
      e = random_range(0, 23);
      while (!coef_known[e])
        e = random_range(0, 511);
      read_value(NUM_PARTICLES, held);
      written = random_range(1, 4096);
      strobe = i % 3 == 1 ? 4'b1011 : 4'hF;
      delay = i % 2 == 0 ? (i / 2) % 3 : i % 4;
      fork
        begin
          if (i % 2 == 1)
            repeat (delay) axi_edge();
          axi_read(COEF_BASE + 13'(4 * e), data, read_response, read_complete);
        end
        begin
          if (i % 2 == 0)
            repeat (delay) axi_edge();
          axi_write(NUM_PARTICLES, written, strobe, response, complete);
        end
      join
      if (read_response !== OKAY || data !== coef_expected[e])
        fail($sformatf("read of coefficient word %0d beside a write: %h %b, expected %h", e, data, read_response,
                       coef_expected[e]));
      if (response !== (strobe == 4'hF ? OKAY : SLVERR))
        fail($sformatf("write beside a read with strobe %b: response %b", strobe, response));
      read_expect(NUM_PARTICLES, strobe == 4'hF ? written : held, OKAY);
    end

    // sum, with every kind of request during it
    load_case("axi_a");
    write_coefs(0, case_k);
    ready_mode = READY_TOGGLE;
    start_run();
    write_expect(CONTROL, 32'h1, SLVERR);
    read_expect(COEF_BASE, 0, SLVERR);
    read_expect(COEF_BASE + 13'd12, 0, SLVERR);
    write_expect(COEF_BASE + 13'd16, 32'h0003_FFFF, SLVERR);
    write_expect(COEF_BASE + 13'd4, 32'h0000_8000, SLVERR);
    read_expect(SF_BASE + 13'd8, 0, SLVERR);
    write_expect(SF_BASE, 32'h1234_5678, SLVERR);
    write_expect(NUM_PARTICLES, 17, OKAY);
    write_expect(NUM_WAVEVECTORS, 33, OKAY);
    read_expect(NUM_PARTICLES, 17, OKAY);
    read_expect(NUM_WAVEVECTORS, 33, OKAY);
    read_config();
    read_status(value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("STATUS %h during a run", value));
    finish_run();
    check_sf(0, case_k);
    read_expect(COEF_BASE + 13'd16, coef_expected[4], OKAY);
    read_expect(COEF_BASE + 13'd4, coef_expected[1], OKAY);
    write_expect(SF_BASE + 13'd8, 32'h1234_5678, SLVERR);
    write_expect(SF_BASE + 13'd12, 32'h1234_5678, SLVERR);
    check_sf(0, 2);

    // the next START takes N and K written during the last run
    load_case("axi_b");
    arm_run();
    write_expect(CONTROL, 32'h1, OKAY);
    run_started = 1;
    read_status(value);
    if (value[1] !== 1'b0)
      fail($sformatf("DONE not cleared by START: STATUS %h", value));
    finish_run();
    check_sf(0, case_k);

    // START and a window read waiting together: START goes first
    load_case("short");
    write_coefs(0, case_k);
    write_expect(NUM_PARTICLES, case_n, OKAY);
    write_expect(NUM_WAVEVECTORS, case_k, OKAY);
    arm_run();
    fork
      axi_write(CONTROL, 1, 4'hF, response, complete);
      axi_read(COEF_BASE, data, read_response, read_complete);
    join
    run_started = 1;
    if (response !== OKAY || read_response !== SLVERR || data !== 0)
      fail($sformatf("START with a window read: %b, read %b %h", response, read_response, data));
    finish_run();
    check_sf(0, case_k);

    // every coefficient word still as written
    for (int i = 0; i < 512; i++)
      if (coef_known[i] && (i < 80 || random_next() % 8 == 0))
        read_expect(COEF_BASE + 13'(4 * i), coef_expected[i], OKAY);
    axi_slow_ready = 0;
  endtask

  // Core reset at a point of a running sum: 0 pass one, 1 after pass one, 2 pass two, 3 between batches.
  task automatic core_reset_in_run(int point);
    int target;
    load_case("mid");
    start_run();
    case (point)
      0: target = random_range(1, case_n - 1);
      1: target = case_n;
      2: target = case_n + random_range(1, case_n - 1);
      default: target = 2 * case_n;
    endcase
    while (source_count < target)
      @(drive_ev);
    if (point == 1)
      cycles(random_range(1, 80));
    if (point == 3)
      cycles(random_range(1, 40));
    pulse_reset(1, 0, random_range(4, 12));
    access_after_core_reset();
    short_sum();
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    bit complete;
    power_up();
    read_config();
    load_case("mid");
    write_coefs(0, case_k);
    ready_mode = seed % 2 == 0 ? READY_ALWAYS : READY_TOGGLE;
    for (int point = 0; point < 4; point++)
      core_reset_in_run(point);
    core_reset_in_run(random_range(0, 3));

    // a core reset right after each particle of a one-batch sum
    load_case("short");
    for (int target = 0; target <= 2 * case_n; target++) begin
      load_case("short");
      start_run();
      while (source_count < target)
        @(drive_ev);
      pulse_reset(1, 0, random_range(4, 6));
      access_after_core_reset();
      short_sum();
    end

    // core reset during an AXI write and during a read
    for (int i = 0; i < 4; i++) begin
      fork
        if (i % 2 == 0)
          axi_write(i < 2 ? NUM_PARTICLES : COEF_BASE + 13'd2000, 32'h0000_0123, 4'hF, response, complete);
        else
          axi_read(SF_BASE, data, response, complete);
        begin
          axi_edge();
          cycles(random_range(0, 12));
          pulse_reset(1, 0, random_range(4, 8));
          coef_known[500] = 0;
          access_after_core_reset();
        end
      join
      short_sum();
    end
  endtask

  // AXI reset cutting a write (kind 0), a read (kind 1) or a coefficient write (kind 2) after a given number of edges.
  task automatic axi_reset_in_transfer(int kind, int offset, bit core, bit axi, int length);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] word;
    logic [1:0] response;
    bit complete;
    logic [12:0] address;
    int k;
    address = kind == 2 ? COEF_BASE + 13'd1600 : NUM_PARTICLES;
    if (kind == 2)
      write_expect(address, {16'b0, 16'(random_next())}, OKAY);
    read_value(address, old_value);
    word = kind == 2 ? {16'b0, 16'(random_next())} : 32'(random_range(2, 4096));
    fork
      if (kind == 1)
        axi_read(SF_BASE + 13'd8, data, response, complete);
      else
        axi_write(address, word, 4'hF, response, complete);
      begin
        axi_edge();
        cycles(offset);
        pulse_reset(core, axi, length);
        if (core) begin
          access_after_core_reset();
        end else begin
          k = random_range(1, 256);
          fork
            read_value(address, new_value);
            write_expect(NUM_WAVEVECTORS, k, OKAY);
          join
          read_expect(NUM_WAVEVECTORS, k, OKAY);
          if (new_value !== old_value && !(kind != 1 && new_value === word))
            fail($sformatf("%h reads %h after an AXI reset, expected %h or %h", address, new_value, old_value, word));
        end
      end
    join
    coef_known[400] = 0;
  endtask

  task automatic measure_write(output int length);
    int first;
    first = edges;
    write_expect(NUM_PARTICLES, 5, OKAY);
    length = edges - first;
  endtask

  task automatic test_reset_axi();
    logic [31:0] status;
    int length;
    power_up();
    read_config();
    load_case("mid");
    write_coefs(0, case_k);

    // AXI reset alone while a sum runs and STATUS is being read
    ready_mode = READY_TOGGLE;
    start_run();
    while (source_count < case_n + 10)
      @(drive_ev);
    fork
      read_value(STATUS, status);
      begin
        cycles(random_range(0, 6));
        pulse_reset(0, 1, random_range(4, 10));
        read_status(status);
        if (status[0] !== 1'b1)
          fail($sformatf("STATUS %h: an AXI reset ended the run", status));
      end
    join
    finish_run();
    check_sf(0, case_k);

    // AXI reset alone at each edge of a write, a read and a coefficient write
    ready_mode = READY_ALWAYS;
    measure_write(length);
    $display("AXI write takes %0d edges", length);
    for (int offset = 0; offset <= length + 2; offset++) begin
      axi_reset_in_transfer(offset % 3, offset, 0, 1, 4 + random_next() % 3);
      short_sum();
    end

    // A coefficient write at every edge as well, so that the reset also meets the window
    // engine between taking the write and writing the word back.
    for (int offset = 0; offset <= length + 2; offset++)
      axi_reset_in_transfer(2, offset, 0, 1, 4 + random_next() % 3);
    short_sum();
  endtask

  task automatic test_reset_min();
    int length;
    random_start(random_range(20, 200));
    cycles(random_range(0, 3));
    pulse_reset(1, 1, 4);
    end_garbage();
    access_after_core_reset();
    read_config();
    load_case("mid");
    write_coefs(0, case_k);
    short_sum();

    // each reset alone and both together, at minimum length, at each edge of an AXI transfer
    measure_write(length);
    $display("AXI write takes %0d edges", length);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length + 2; offset++) begin
        axi_reset_in_transfer((offset + seed) % 3, offset, kind != 1, kind != 0, 4);
        short_sum();
      end
    end

    // Both resets together at minimum length cut a running sum.
    load_case("mid");
    start_run();
    while (source_count < random_range(1, 2 * case_n))
      @(drive_ev);
    pulse_reset(1, 1, 4);
    access_after_core_reset();
    short_sum();
  endtask

  // RELEASE ORDER
  // Both resets cut a running sum, falling in either order up to three cycles apart, and rise
  // apart by the given number of cycles, the core pin first or last. Each pin stays low for at
  // least four cycles.
  task automatic two_resets(bit core_first, int gap);
    real offset;
    int skew;
    bit core_falls_first;
    skew = random_range(0, 3);
    core_falls_first = random_next() % 2 == 0;
    offset = (high_ns - 0.02) * real'(random_next() % 1000) / 1000.0;
    #(offset);
    if (skew == 0) begin
      core_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      note_fall(1, 1);
    end else if (core_falls_first) begin
      core_rst_n = 1'b0;
      note_fall(1, 0);
    end else begin
      axi_rst_n = 1'b0;
      note_fall(0, 1);
    end

    // The run goes on through an AXI reset alone and ends with the core reset.
    if (skew == 0 || core_falls_first) begin
      if (run_started)
        forget_run();
      disarm();
    end
    if (skew > 0) begin
      #(period_ns * skew);
      if (core_falls_first) begin
        axi_rst_n = 1'b0;
        note_fall(0, 1);
      end else begin
        core_rst_n = 1'b0;
        note_fall(1, 0);
        if (run_started)
          forget_run();
        disarm();
      end
    end
    #(period_ns * random_range(4, 8));
    if (core_first) begin
      core_rst_n = 1'b1;
      core_rise = edges;
      ready_first = -1;
      valid_first = -1;
      #(period_ns * gap);
      axi_rst_n = 1'b1;
      axi_rise = edges;
    end else begin
      axi_rst_n = 1'b1;
      axi_rise = edges;
      #(period_ns * gap);
      core_rst_n = 1'b1;
      core_rise = edges;
      ready_first = -1;
      valid_first = -1;
    end
    release_rise = edges;
  endtask

  // The next sum is requested from the first axi_clk edge after the later pin rises, and the
  // first edges at which particle_ready and force_valid are high are measured from each rise.
  task automatic test_release(bit core_first);
    int rounds;
    int ready_least;
    int valid_least;
    string order;
    power_up();
    read_config();
    load_case("mid");
    write_coefs(0, case_k);
    port_watch = 1;
    rounds = 8;
    ready_least = 1000000;
    valid_least = 1000000;
    order = core_first ? "core_rst_n first" : "axi_rst_n first";
    for (int round = 0; round < rounds; round++) begin
      int target;
      load_case("mid");
      ready_mode = round % 2 == 0 ? READY_ALWAYS : READY_TOGGLE;
      start_run();
      target = round % 4 == 0 ? random_range(1, case_n - 1) : case_n + random_range(25, case_n - 1);
      while (source_count < target)
        @(drive_ev);
      if (force_valid !== 1'b1 && target > case_n + 24 && ready_mode == READY_ALWAYS)
        fail("no record on offer when the resets fall in pass two");
      two_resets(core_first, round + 1);
      short_sum();
      if (ready_first < 0 || valid_first < 0)
        fail("particle_ready or force_valid never rose after the resets");
      $display("release %0d, %s by %0d cycles: core_rst_n low from edge %0d to %0d, axi_rst_n from %0d to %0d; particle_ready first high before edge %0d after core_rst_n rose (%0d after axi_rst_n), force_valid before edge %0d (%0d)",
               round, order, round + 1, core_fall, core_rise, axi_fall, axi_rise, ready_first - core_rise,
               ready_first - axi_rise, valid_first - core_rise, valid_first - axi_rise);
      if (ready_first - core_rise < ready_least)
        ready_least = ready_first - core_rise;
      if (valid_first - core_rise < valid_least)
        valid_least = valid_first - core_rise;
    end
    port_watch = 0;
    $display("release, %s: particle_ready first high before edge %0d and force_valid before edge %0d after core_rst_n rose, at the earliest; both must be low at every edge up to %0d",
             order, ready_least, valid_least, UNIT_RELEASE);
  endtask

  // Core reset alone at minimum length from an unknown start, with the AXI reset pin held high.
  // Before the reset ends the divider, and so the AXI front end, may be unknown.
  task automatic test_fourstate();
    note_fall(1, 0);
    known_from = edge_limit;
    cycles(4);
    core_rst_n = 1'b1;
    core_rise = edges;
    known_from = core_rise + 12;
    cycles(12);
    read_config();
    short_sum();
    $display("control outputs known from edge %0d, %0d after the core reset pin rose", last_unknown + 1,
             last_unknown + 1 - core_rise);
  endtask

  // MAIN
  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    quarter_ns = real'(period_ps / 4) / 1000.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    for (int i = 0; i < 8; i++)
      void'(random_next());
    for (int e = 0; e < 256; e++)
      sf_known[e] = 0;
    for (int i = 0; i < 512; i++)
      coef_known[i] = 0;

    clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    core_rst_n = test_name == "reset_min" ? 1'b1 : 1'b0;
    axi_rst_n = test_name == "fourstate" ? 1'b1 : core_rst_n;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, real'(period_ps) / 1000.0);

    fork
      clock_loop();
    join_none

    case (test_name)
      "workload": begin edge_limit = 60000; test_workload(); end
      "backpressure": begin edge_limit = 100000; test_backpressure(); end
      "batches": begin edge_limit = 100000; test_batches(); end
      "n4096": begin edge_limit = 120000; test_n4096(); end
      "axi": begin edge_limit = 100000; test_axi(); end
      "reset_core": begin edge_limit = 100000; test_reset_core(); end
      "reset_axi": begin edge_limit = 100000; test_reset_axi(); end
      "reset_min": begin edge_limit = 150000; test_reset_min(); end
      "release_core_first": begin edge_limit = 30000; test_release(1); end
      "release_axi_first": begin edge_limit = 30000; test_release(0); end
      "fourstate": begin edge_limit = 5000; test_fourstate(); end
      default: fail($sformatf("no test %s", test_name));
    endcase
    cycles(20);
    $display("test %s done after %0d edges", test_name, edges);
    finish_bench();
  end

endmodule
