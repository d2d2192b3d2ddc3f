diff -ruN a/rtl/kse_regs.v b/rtl/kse_regs.v
--- a/rtl/kse_regs.v
+++ b/rtl/kse_regs.v
@@ -105,6 +105,8 @@
   wire        write_start;
   wire        write_particles;
   wire        write_wavevectors;
+  wire        clear_cycles;
+  wire        clear_stalls;
   wire        finish;
   wire        acknowledge;
 
@@ -170,6 +172,8 @@
         3'd1:    wr_decision = (wr_data[0] & busy_view) ? RESP_SLVERR : RESP_OKAY;
         3'd3:    wr_decision = particles_ok ? RESP_OKAY : RESP_SLVERR;
         3'd4:    wr_decision = wavevectors_ok ? RESP_OKAY : RESP_SLVERR;
+        3'd5:    wr_decision = RESP_OKAY;
+        3'd6:    wr_decision = RESP_OKAY;
         default: wr_decision = RESP_SLVERR;
       endcase
     end else if (in_coef) begin
@@ -197,6 +201,8 @@
   assign write_start       = take_wr & in_regs & (reg_index == 3'd1) & (wr_decision == RESP_OKAY) & wr_data[0];
   assign write_particles   = take_wr & in_regs & (reg_index == 3'd3) & (wr_decision == RESP_OKAY);
   assign write_wavevectors = take_wr & in_regs & (reg_index == 3'd4) & (wr_decision == RESP_OKAY);
+  assign clear_cycles      = take_wr & in_regs & (reg_index == 3'd5) & (wr_decision == RESP_OKAY);
+  assign clear_stalls      = take_wr & in_regs & (reg_index == 3'd6) & (wr_decision == RESP_OKAY);
 
   // REGISTER READ VALUES
   assign config_value = {8'd0, 8'd16, FIFO_DEPTH[7:0], LANES[7:0]};
@@ -397,9 +403,10 @@
   // RUN COUNTERS
   // START clears both, and it is only taken while BUSY is low. A stall reaches
   // this unit five edges after it was seen at the force port, always before
-  // BUSY falls, so the stall count needs no BUSY term.
+  // BUSY falls, so the stall count needs no BUSY term. A write to a counter
+  // clears it alone, also during a run, and wins over that edge's increment.
   always @(posedge clk) begin
-    if (rst_q | write_start) begin
+    if (rst_q | write_start | clear_cycles) begin
       run_cycles_q <= 32'd0;
     end else if (busy_view & ~&run_cycles_q) begin
       run_cycles_q <= run_cycles_q + 32'd1;
@@ -407,7 +414,7 @@
   end
 
   always @(posedge clk) begin
-    if (rst_q | write_start) begin
+    if (rst_q | write_start | clear_stalls) begin
       force_stalls_q <= 32'd0;
     end else if (force_stall & ~&force_stalls_q) begin
       force_stalls_q <= force_stalls_q + 32'd1;
diff -ruN a/tb/kse_clear_tb.sv b/tb/kse_clear_tb.sv
--- a/tb/kse_clear_tb.sv
+++ b/tb/kse_clear_tb.sv
@@ -0,0 +1,682 @@
+`timescale 1ns/1ps
+
+module kse_clear_tb;
+
+  // REGISTER MAP
+  localparam logic [12:0] CONTROL = 13'h0004;
+  localparam logic [12:0] STATUS = 13'h0008;
+  localparam logic [12:0] NUM_PARTICLES = 13'h000C;
+  localparam logic [12:0] NUM_WAVEVECTORS = 13'h0010;
+  localparam logic [12:0] RUN_CYCLES = 13'h0014;
+  localparam logic [12:0] FORCE_STALLS = 13'h0018;
+  localparam logic [12:0] COEF_BASE = 13'h0800;
+
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+  localparam logic [31:0] FULL = 32'hFFFF_FFFF;
+
+  // Through the AXI port a clear follows START by eight edges at the least.
+  localparam int CLEAR_AFTER_START = 8;
+
+  // PORTS
+  logic clk;
+  logic core_rst_n;
+  logic axi_rst_n;
+  logic particle_valid;
+  logic particle_ready;
+  logic [103:0] particle_data;
+  logic force_valid;
+  logic force_ready;
+  logic [111:0] force_data;
+  logic axi_phase;
+  logic [12:0] s_axi_awaddr;
+  logic s_axi_awvalid;
+  logic s_axi_awready;
+  logic [31:0] s_axi_wdata;
+  logic [3:0] s_axi_wstrb;
+  logic s_axi_wvalid;
+  logic s_axi_wready;
+  logic [1:0] s_axi_bresp;
+  logic s_axi_bvalid;
+  logic s_axi_bready;
+  logic [12:0] s_axi_araddr;
+  logic s_axi_arvalid;
+  logic s_axi_arready;
+  logic [31:0] s_axi_rdata;
+  logic [1:0] s_axi_rresp;
+  logic s_axi_rvalid;
+  logic s_axi_rready;
+  logic [31:0] scan_out;
+
+  kse_top dut (
+    .clk(clk),
+    .core_rst_n(core_rst_n),
+    .axi_rst_n(axi_rst_n),
+    .particle_valid(particle_valid),
+    .particle_ready(particle_ready),
+    .particle_data(particle_data),
+    .force_valid(force_valid),
+    .force_ready(force_ready),
+    .force_data(force_data),
+    .axi_phase(axi_phase),
+    .s_axi_awaddr(s_axi_awaddr),
+    .s_axi_awvalid(s_axi_awvalid),
+    .s_axi_awready(s_axi_awready),
+    .s_axi_wdata(s_axi_wdata),
+    .s_axi_wstrb(s_axi_wstrb),
+    .s_axi_wvalid(s_axi_wvalid),
+    .s_axi_wready(s_axi_wready),
+    .s_axi_bresp(s_axi_bresp),
+    .s_axi_bvalid(s_axi_bvalid),
+    .s_axi_bready(s_axi_bready),
+    .s_axi_araddr(s_axi_araddr),
+    .s_axi_arvalid(s_axi_arvalid),
+    .s_axi_arready(s_axi_arready),
+    .s_axi_rdata(s_axi_rdata),
+    .s_axi_rresp(s_axi_rresp),
+    .s_axi_rvalid(s_axi_rvalid),
+    .s_axi_rready(s_axi_rready),
+    .test_mode(1'b0),
+    .scan_en(1'b0),
+    .scan_in(32'd0),
+    .scan_out(scan_out)
+  );
+
+  // BENCH STATE
+  int unsigned seed = 1;
+  int unsigned random_state = 1;
+  real period_ns = 0.714;
+  real high_ns = 0.357;
+  real low_ns = 0.357;
+  real quarter_ns = 0.178;
+  int edges = 0;
+  localparam int EDGE_LIMIT = 40000;
+  int errors = 0;
+  event drive_ev;
+  event sample_ev;
+
+  // short case
+  logic [31:0] meta [0:7];
+  logic [103:0] case_particles [0:4095];
+  logic [33:0] case_coef [0:255];
+  int case_n = 0;
+  int case_k = 0;
+  int case_records = 0;
+
+  function automatic int unsigned random_next();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  function automatic int random_range(int low, int high);
+    return low + int'(random_next() % (high - low + 1));
+  endfunction
+
+  function automatic void fail(string message);
+    errors++;
+    $display("ERROR edge %0d: %s", edges, message);
+    if (errors >= 10) begin
+      $display("BENCH FAIL");
+      $finish;
+    end
+  endfunction
+
+  function automatic string counter_name(logic [12:0] address);
+    return address == RUN_CYCLES ? "RUN_CYCLES" : "FORCE_STALLS";
+  endfunction
+
+  // EDGE TRACE
+  // The counters and the write response register as they stand after each edge, and whether the
+  // register unit takes a write at that edge.
+  logic [31:0] cycles_at [0:EDGE_LIMIT];
+  logic [31:0] stalls_at [0:EDGE_LIMIT];
+  logic [1:0] response_at [0:EDGE_LIMIT];
+  bit take_at [0:EDGE_LIMIT];
+
+  function automatic logic [31:0] counter_at(logic [12:0] address, int e);
+    return address == RUN_CYCLES ? cycles_at[e] : stalls_at[e];
+  endfunction
+
+  // PARTICLE SOURCE AND FORCE SINK
+  bit source_armed = 0;
+  int source_count = 0;
+  int sink_count = 0;
+  bit sink_ready = 1;
+
+  initial begin
+    particle_valid = 1'b0;
+    particle_data = '0;
+    force_ready = 1'b0;
+    forever begin
+      @(sample_ev);
+      if (particle_valid === 1'b1 && particle_ready === 1'b1)
+        source_count++;
+      if (force_valid === 1'b1 && force_ready === 1'b1)
+        sink_count++;
+      @(drive_ev);
+      particle_valid = source_armed && source_count < 2 * case_n;
+      particle_data = case_particles[source_count % (case_n > 0 ? case_n : 1)];
+      force_ready = sink_ready;
+    end
+  end
+
+  // CLOCK
+  task automatic clock_loop();
+    #(low_ns);
+    forever begin
+      clk = 1'b1;
+      edges = edges + 1;
+      if (edges >= EDGE_LIMIT) begin
+        $display("watchdog: no end after %0d edges", EDGE_LIMIT);
+        $display("BENCH FAIL");
+        $finish;
+      end
+      #(quarter_ns);
+      ->drive_ev;
+      #(high_ns - quarter_ns);
+      clk = 1'b0;
+      #(quarter_ns);
+      take_at[edges + 1] = dut.u_regs.take_wr === 1'b1;
+      cycles_at[edges] = dut.u_regs.run_cycles_q;
+      stalls_at[edges] = dut.u_regs.force_stalls_q;
+      response_at[edges] = dut.u_regs.wr_resp_q;
+      ->sample_ev;
+      #(low_ns - quarter_ns);
+    end
+  endtask
+
+  task automatic cycles(int count);
+    repeat (count) @(drive_ev);
+  endtask
+
+  // AXI MASTER
+  int write_edge = -1;
+  int read_edge = -1;
+  int epoch = 0;
+
+  task automatic axi_edge();
+    bit hit;
+    do begin
+      @(sample_ev);
+      hit = axi_phase === 1'b1;
+      @(drive_ev);
+    end while (!hit);
+  endtask
+
+  task automatic axi_write(logic [12:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
+    bit taken;
+    int guard;
+    int start_epoch;
+    taken = 0;
+    guard = 0;
+    response = 2'bxx;
+    axi_edge();
+    start_epoch = epoch;
+    s_axi_awaddr = address;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = data;
+    s_axi_wstrb = strobe;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    forever begin
+      @(sample_ev);
+      guard++;
+      if (epoch != start_epoch || guard > 1000) begin
+        if (epoch == start_epoch)
+          fail($sformatf("write to %h got no response", address));
+        @(drive_ev);
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+        s_axi_bready = 1'b0;
+        return;
+      end
+      if (axi_phase === 1'b1) begin
+        if (taken && s_axi_bvalid === 1'b1) begin
+          response = s_axi_bresp;
+          @(drive_ev);
+          s_axi_bready = 1'b0;
+          return;
+        end
+        if (s_axi_awready === 1'b1) begin
+          taken = 1;
+          write_edge = edges + 1;
+        end
+        @(drive_ev);
+        if (taken) begin
+          s_axi_awvalid = 1'b0;
+          s_axi_wvalid = 1'b0;
+        end
+      end else begin
+        @(drive_ev);
+      end
+    end
+  endtask
+
+  task automatic axi_read(logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
+    bit taken;
+    int guard;
+    taken = 0;
+    guard = 0;
+    axi_edge();
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b1;
+    forever begin
+      @(sample_ev);
+      guard++;
+      if (guard > 1000) begin
+        fail($sformatf("read of %h got no response", address));
+        data = 'x;
+        response = 2'bxx;
+        return;
+      end
+      if (axi_phase === 1'b1) begin
+        if (taken && s_axi_rvalid === 1'b1) begin
+          data = s_axi_rdata;
+          response = s_axi_rresp;
+          @(drive_ev);
+          s_axi_rready = 1'b0;
+          return;
+        end
+        if (s_axi_arready === 1'b1) begin
+          taken = 1;
+          read_edge = edges + 1;
+        end
+        @(drive_ev);
+        if (taken)
+          s_axi_arvalid = 1'b0;
+      end else begin
+        @(drive_ev);
+      end
+    end
+  endtask
+
+  task automatic write_expect(logic [12:0] address, logic [31:0] data, logic [1:0] expected, logic [3:0] strobe = 4'hF);
+    logic [1:0] response;
+    axi_write(address, data, strobe, response);
+    if (response !== expected)
+      fail($sformatf("write %h to %h with strobe %b: response %b, expected %b", data, address, strobe, response,
+                     expected));
+  endtask
+
+  // RUNS
+  // Every record waits at the port while sink_ready is low, so from the first record on both
+  // counters gain one at every edge.
+  int start_edge = -1;
+
+  task automatic start_run(bit ready);
+    write_expect(NUM_PARTICLES, case_n, OKAY);
+    write_expect(NUM_WAVEVECTORS, case_k, OKAY);
+    source_count = 0;
+    sink_count = 0;
+    sink_ready = ready;
+    source_armed = 1;
+    write_expect(CONTROL, 32'h1, OKAY);
+    start_edge = write_edge + 1;
+  endtask
+
+  task automatic wait_stalls();
+    while (force_valid !== 1'b1)
+      @(drive_ev);
+    cycles(random_range(8, 30));
+  endtask
+
+  task automatic wait_done();
+    logic [31:0] status;
+    logic [1:0] response;
+    int tries;
+    sink_ready = 1;
+    tries = 0;
+    do begin
+      axi_read(STATUS, status, response);
+      tries++;
+    end while (status[1:0] !== 2'b10 && tries < 200);
+    if (status[1:0] !== 2'b10 || sink_count != case_records)
+      fail($sformatf("run did not end: STATUS %h, %0d of %0d records", status, sink_count, case_records));
+    source_armed = 0;
+  endtask
+
+  // The counters are overwritten a quarter cycle after an edge, so they stand at the new values
+  // after that edge and count on from the next.
+  task automatic preset(logic [31:0] cycles_value, logic [31:0] stalls_value);
+    dut.u_regs.run_cycles_q = cycles_value;
+    dut.u_regs.force_stalls_q = stalls_value;
+  endtask
+
+  // EDGE CHECKS
+  // A counter that gains one at every edge from first to last stands at previous + (e - first + 1)
+  // after edge e, held at all ones. A clear taken at first is given as previous = -1.
+  task automatic expect_counting(logic [12:0] address, int first, int last, longint previous, string place);
+    longint value;
+    for (int e = first; e <= last; e++) begin
+      value = previous + longint'(e - first + 1);
+      if (value > longint'(FULL))
+        value = FULL;
+      if (counter_at(address, e) !== 32'(value)) begin
+        fail($sformatf("%s: %s after edge %0d is %h, expected %h", place, counter_name(address), e,
+                       counter_at(address, e), 32'(value)));
+        return;
+      end
+    end
+  endtask
+
+  task automatic expect_held(logic [12:0] address, int first, int last, logic [31:0] value, string place);
+    for (int e = first; e <= last; e++) begin
+      if (counter_at(address, e) !== value) begin
+        fail($sformatf("%s: %s after edge %0d is %h, expected %h", place, counter_name(address), e,
+                       counter_at(address, e), value));
+        return;
+      end
+    end
+  endtask
+
+  // A clear taken at C, with the write response loaded at the same edge: the counter is 0 after C
+  // and, while both counters gain one at every edge, 1, 2, ... after the edges that follow, while
+  // the other counter goes on.
+  task automatic expect_clear(logic [12:0] address, int clear_edge, string place);
+    logic [12:0] other;
+    other = address == RUN_CYCLES ? FORCE_STALLS : RUN_CYCLES;
+    if (!take_at[clear_edge] || take_at[clear_edge - 1] || response_at[clear_edge] !== OKAY)
+      fail($sformatf("%s: the clear of %s is not taken at edge %0d with OKAY", place, counter_name(address),
+                     clear_edge));
+    expect_counting(address, clear_edge - 2, clear_edge - 1, counter_at(address, clear_edge - 3), place);
+    expect_counting(address, clear_edge, clear_edge + 5, -1, place);
+    expect_counting(other, clear_edge - 2, clear_edge + 5, counter_at(other, clear_edge - 3), place);
+    $display("%0s: %0s %0d, 0, %0d after edges C - 1, C = %0d, C + 1; %0s %0d, %0d", place, counter_name(address),
+             counter_at(address, clear_edge - 1), counter_at(address, clear_edge + 1), clear_edge, counter_name(other),
+             counter_at(other, clear_edge - 1), counter_at(other, clear_edge));
+  endtask
+
+  // A preset at the transfer edge W of the next write, which then stands after W, one edge before
+  // the write is taken.
+  logic [12:0] preset_address = RUN_CYCLES;
+  bit preset_armed = 0;
+
+  initial begin
+    forever begin
+      @(drive_ev);
+      if (preset_armed && write_edge == edges) begin
+        if (preset_address == RUN_CYCLES)
+          dut.u_regs.run_cycles_q = FULL - 32'd1;
+        else
+          dut.u_regs.force_stalls_q = FULL - 32'd1;
+        preset_armed = 0;
+      end
+    end
+  end
+
+  task automatic clear(logic [12:0] address, output int clear_edge);
+    write_expect(address, random_next(), OKAY);
+    clear_edge = write_edge + 1;
+    cycles(6);
+  endtask
+
+  // START, and a clear presented on AW and W as soon as START has transferred.
+  task automatic start_then_clear(logic [12:0] address, output int clear_edge);
+    int transfers;
+    int responses;
+    int guard;
+    write_expect(NUM_PARTICLES, case_n, OKAY);
+    write_expect(NUM_WAVEVECTORS, case_k, OKAY);
+    source_count = 0;
+    sink_count = 0;
+    sink_ready = 0;
+    source_armed = 1;
+    axi_edge();
+    s_axi_awaddr = CONTROL;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = 32'h1;
+    s_axi_wstrb = 4'hF;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    transfers = 0;
+    responses = 0;
+    guard = 0;
+    while (responses < 2 && guard < 400) begin
+      @(sample_ev);
+      guard++;
+      if (axi_phase === 1'b1) begin
+        if (s_axi_bvalid === 1'b1) begin
+          if (s_axi_bresp !== OKAY)
+            fail($sformatf("START and a clear behind it: response %b", s_axi_bresp));
+          responses++;
+        end
+        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
+          transfers++;
+          if (transfers == 1)
+            start_edge = edges + 2;
+          else
+            clear_edge = edges + 2;
+        end
+        @(drive_ev);
+        if (transfers == 1 && s_axi_awaddr == CONTROL) begin
+          s_axi_awaddr = address;
+          s_axi_wdata = random_next();
+        end else if (transfers == 2) begin
+          s_axi_awvalid = 1'b0;
+          s_axi_wvalid = 1'b0;
+        end
+      end else begin
+        @(drive_ev);
+      end
+    end
+    s_axi_bready = 1'b0;
+    if (responses < 2)
+      fail("START and a clear behind it: no responses");
+    cycles(6);
+  endtask
+
+  // RESETS
+  // The pin falls at a random point of the cycle and stays low for exactly the given number of edges.
+  int rise_edge = -1;
+
+  task automatic pulse_reset(bit core, bit axi, int length);
+    #((high_ns - 0.02) * real'(random_next() % 1000) / 1000.0);
+    if (core)
+      core_rst_n = 1'b0;
+    if (axi)
+      axi_rst_n = 1'b0;
+    epoch++;
+    if (core)
+      source_armed = 0;
+    #(period_ns * length);
+    core_rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    rise_edge = edges;
+  endtask
+
+  // A clear of a counter in a run, cut by a reset at the given number of edges after it is
+  // presented. With the AXI reset alone the counter is 0 after W + 1 exactly when the unit took
+  // the write there, and it counts on from either. A core reset leaves both counters at 0 until
+  // the next START, and a clear in the first axi_clk edge after the pins rise is served.
+  task automatic clear_cut_by_reset(logic [12:0] address, int offset, bit core, bit axi);
+    logic [1:0] response;
+    int transfer;
+    start_run(0);
+    wait_stalls();
+    write_edge = -1;
+    fork
+      axi_write(address, random_next(), 4'hF, response);
+      begin
+        axi_edge();
+        cycles(offset);
+        pulse_reset(core, axi, 4);
+      end
+    join
+    transfer = write_edge;
+    if (core) begin
+      write_expect(address == RUN_CYCLES ? FORCE_STALLS : RUN_CYCLES, random_next(), OKAY);
+      cycles(10);
+      expect_held(RUN_CYCLES, rise_edge + 4, edges - 1, 32'd0, "after a core reset");
+      expect_held(FORCE_STALLS, rise_edge + 4, edges - 1, 32'd0, "after a core reset");
+      $display("clear of %0s, %0s %0d edges after it was presented: both 0 from edge %0d", counter_name(address),
+               axi ? "both resets" : "core reset", offset, rise_edge + 4);
+    end else begin
+      cycles(12);
+      if (transfer >= 0 && take_at[transfer + 1]) begin
+        expect_counting(address, transfer + 1, edges - 1, -1, "clear cut by an AXI reset");
+      end else begin
+        if (transfer >= 0 && counter_at(address, transfer + 1) === 32'd0)
+          fail($sformatf("%s cleared at edge %0d without a take", counter_name(address), transfer + 1));
+        expect_counting(address, (transfer >= 0 ? transfer : rise_edge) + 1, edges - 1,
+                        counter_at(address, transfer >= 0 ? transfer : rise_edge), "clear dropped by an AXI reset");
+      end
+      $display("clear of %0s, AXI reset %0d edges after it was presented: %0s", counter_name(address), offset,
+               transfer < 0 ? "not transferred" : take_at[transfer + 1] ? "taken" : "dropped");
+      wait_done();
+    end
+  endtask
+
+  // MAIN
+  initial begin
+    int period_ps;
+    int clear_edge;
+    int mark;
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", period_ns));
+    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    high_ns = real'(period_ps / 2) / 1000.0;
+    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
+    quarter_ns = real'(period_ps / 4) / 1000.0;
+    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
+    if (random_state == 0)
+      random_state = 1;
+    $display("counter clear seed %0d period %0.3f ns", seed, real'(period_ps) / 1000.0);
+
+    clk = 1'b0;
+    s_axi_awaddr = '0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wdata = '0;
+    s_axi_wstrb = '0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_araddr = '0;
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b0;
+    core_rst_n = 1'b0;
+    axi_rst_n = 1'b0;
+    fork
+      clock_loop();
+    join_none
+
+    cycles(10);
+    core_rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    cycles(20);
+
+    $readmemh("tests/cases/short_meta.hex", meta);
+    $readmemh("tests/cases/short_particles.hex", case_particles);
+    $readmemh("tests/cases/short_coef.hex", case_coef);
+    case_n = meta[0];
+    case_k = meta[1];
+    case_records = meta[4];
+    for (int e = 0; e < case_k; e++) begin
+      write_expect(COEF_BASE + 13'(8 * e), {14'b0, case_coef[e][17:0]}, OKAY);
+      write_expect(COEF_BASE + 13'(8 * e + 4), {16'b0, case_coef[e][33:18]}, OKAY);
+    end
+    write_expect(NUM_PARTICLES, case_n, OKAY);
+    write_expect(NUM_WAVEVECTORS, case_k, OKAY);
+
+    // each counter in a run, on an edge at which both gain one
+    start_run(0);
+    wait_stalls();
+    clear(RUN_CYCLES, clear_edge);
+    expect_clear(RUN_CYCLES, clear_edge, "in a run");
+    cycles(random_range(0, 9));
+    clear(FORCE_STALLS, clear_edge);
+    expect_clear(FORCE_STALLS, clear_edge, "in a run");
+
+    // partial strobes and unaligned addresses: refused, and both count on
+    for (int i = 0; i < 8; i++) begin
+      if (i < 4)
+        write_expect(i % 2 == 0 ? RUN_CYCLES : FORCE_STALLS, 32'h0, SLVERR, i < 2 ? 4'b0111 : 4'b1000);
+      else
+        write_expect((i % 2 == 0 ? RUN_CYCLES : FORCE_STALLS) + 13'(1 + i % 3), 32'h0, SLVERR);
+      cycles(4);
+      if (!take_at[write_edge + 1] || response_at[write_edge + 1] !== SLVERR)
+        fail($sformatf("refused clear not taken with SLVERR at edge %0d", write_edge + 1));
+      expect_counting(RUN_CYCLES, write_edge - 4, edges - 1, cycles_at[write_edge - 5], "refused clears");
+      expect_counting(FORCE_STALLS, write_edge - 4, edges - 1, stalls_at[write_edge - 5], "refused clears");
+    end
+
+    // at saturation, each counter alone
+    @(drive_ev);
+    preset(FULL - 32'(random_range(2, 6)), FULL - 32'(random_range(2, 6)));
+    cycles(random_range(10, 20));
+    expect_held(RUN_CYCLES, edges - 3, edges - 1, FULL, "saturated");
+    expect_held(FORCE_STALLS, edges - 3, edges - 1, FULL, "saturated");
+    clear(RUN_CYCLES, clear_edge);
+    expect_clear(RUN_CYCLES, clear_edge, "at saturation");
+    clear(FORCE_STALLS, clear_edge);
+    expect_clear(FORCE_STALLS, clear_edge, "at saturation");
+
+    // on the edge that would saturate the counter, and the same edge without a clear
+    mark = edges;
+    @(drive_ev);
+    preset(FULL - 32'd1, FULL - 32'd1);
+    cycles(3);
+    expect_held(RUN_CYCLES, mark + 2, edges - 1, FULL, "saturating");
+    expect_held(FORCE_STALLS, mark + 2, edges - 1, FULL, "saturating");
+    for (int i = 0; i < 2; i++) begin
+      preset_address = i == 0 ? RUN_CYCLES : FORCE_STALLS;
+      preset_armed = 1;
+      clear(i == 0 ? RUN_CYCLES : FORCE_STALLS, clear_edge);
+      if (counter_at(i == 0 ? RUN_CYCLES : FORCE_STALLS, clear_edge - 1) !== FULL - 32'd1)
+        fail("the preset before the clear's edge did not act");
+      expect_counting(i == 0 ? RUN_CYCLES : FORCE_STALLS, clear_edge, clear_edge + 5, -1,
+                      "a clear on the edge that saturates");
+      $display("clear of %0s taken at %0d, on the edge that would saturate it: %0d after it",
+               counter_name(i == 0 ? RUN_CYCLES : FORCE_STALLS), clear_edge,
+               counter_at(i == 0 ? RUN_CYCLES : FORCE_STALLS, clear_edge));
+    end
+    wait_done();
+
+    // idle after the run: a clear holds the counter at 0, and the next START counts from S
+    cycles(random_range(5, 20));
+    clear(RUN_CYCLES, clear_edge);
+    expect_held(RUN_CYCLES, clear_edge, edges - 1, 32'd0, "cleared while idle");
+    if (stalls_at[clear_edge] === 32'd0 || stalls_at[clear_edge] !== stalls_at[clear_edge - 1])
+      fail("FORCE_STALLS changed by a clear of RUN_CYCLES while idle");
+    clear(FORCE_STALLS, clear_edge);
+    cycles(random_range(5, 40));
+    expect_held(RUN_CYCLES, clear_edge - 1, edges - 1, 32'd0, "both cleared while idle");
+    expect_held(FORCE_STALLS, clear_edge, edges - 1, 32'd0, "both cleared while idle");
+
+    // right behind START, at the earliest edge that the port allows
+    for (int i = 0; i < 2; i++) begin
+      start_then_clear(i == 0 ? RUN_CYCLES : FORCE_STALLS, clear_edge);
+      if (clear_edge - start_edge != CLEAR_AFTER_START)
+        fail($sformatf("START taken at %0d, the clear behind it at %0d", start_edge, clear_edge));
+      expect_held(RUN_CYCLES, start_edge, start_edge, 32'd0, "START");
+      if (i == 0) begin
+        expect_counting(RUN_CYCLES, start_edge + 1, clear_edge - 1, 32'd0, "before a clear right behind START");
+        expect_counting(RUN_CYCLES, clear_edge, edges - 1, -1, "a clear right behind START");
+      end else begin
+        expect_counting(RUN_CYCLES, start_edge + 1, edges - 1, 32'd0, "a clear of FORCE_STALLS right behind START");
+        expect_held(FORCE_STALLS, start_edge, edges - 1, 32'd0, "a clear of FORCE_STALLS right behind START");
+      end
+      if (!take_at[clear_edge] || response_at[clear_edge] !== OKAY)
+        fail($sformatf("the clear right behind START is not taken at edge %0d", clear_edge));
+      $display("START taken at %0d, clear of %0s behind it at %0d (S + %0d)", start_edge,
+               counter_name(i == 0 ? RUN_CYCLES : FORCE_STALLS), clear_edge, clear_edge - start_edge);
+      wait_done();
+    end
+
+    // each reset alone and both together, at minimum length, around a clear in a run
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = 0; offset <= 12; offset += kind == 1 ? 1 : 3)
+        clear_cut_by_reset((offset + kind) % 2 == 0 ? RUN_CYCLES : FORCE_STALLS, offset, kind != 1, kind != 0);
+
+    cycles(10);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else begin
+      $display("%0d errors", errors);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/kse_tb.sv b/tb/kse_tb.sv
--- a/tb/kse_tb.sv
+++ b/tb/kse_tb.sv
@@ -231,11 +231,14 @@
 
   // RUN COUNTERS
   // Edges as the ports show them: S of the last START taken since the last core reset (-1 for
-  // none), P + 6 of its run once the last record has left, every stall edge, and the edges that
-  // transferred the last write and the last read address.
+  // none), P + 6 of its run once the last record has left, every stall edge, the take edges of
+  // the clears of each counter since S, and the edges that transferred the last write and the
+  // last read address.
   int count_start = -1;
   int count_end = -1;
   int stall_edges [$];
+  int cycles_clears [$];
+  int stalls_clears [$];
   int write_edge = -1;
   int write_presented = -1;
   int read_edge = -1;
@@ -246,25 +249,50 @@
   function automatic void note_start(int start_edge);
     count_start = start_edge;
     count_end = -1;
+    while (cycles_clears.size() > 0 && cycles_clears[0] <= start_edge)
+      void'(cycles_clears.pop_front());
+    while (stalls_clears.size() > 0 && stalls_clears[0] <= start_edge)
+      void'(stalls_clears.pop_front());
     while (stall_edges.size() > 0 && stall_edges[0] <= start_edge)
       void'(stall_edges.pop_front());
   endfunction
 
+  // A clear taken at C leaves its counter at 0 after C, and it counts on from C + 1. Against a
+  // stall at c, which reaches the counter at c + 5, it keeps the stalls with c > C - 5.
+  function automatic int last_clear(bit stalls, int read_at);
+    int last;
+    last = -1;
+    if (stalls) begin
+      foreach (stalls_clears[i])
+        if (stalls_clears[i] <= read_at && stalls_clears[i] > last)
+          last = stalls_clears[i];
+    end else begin
+      foreach (cycles_clears[i])
+        if (cycles_clears[i] <= read_at && cycles_clears[i] > last)
+          last = cycles_clears[i];
+    end
+    return last;
+  endfunction
+
   function automatic logic [31:0] expected_cycles(int read_at);
+    int from;
+    int last;
     if (count_start < 0)
       return 0;
-    if (count_end >= 0 && count_end < read_at)
-      return 32'(count_end - count_start);
-    return 32'(read_at - count_start);
+    from = last_clear(0, read_at) > count_start ? last_clear(0, read_at) : count_start;
+    last = count_end >= 0 && count_end < read_at ? count_end : read_at;
+    return last > from ? 32'(last - from) : 32'd0;
   endfunction
 
   function automatic logic [31:0] expected_stalls(int read_at);
     int count;
+    int after;
     count = 0;
     if (count_start < 0)
       return 0;
+    after = last_clear(1, read_at) - 5 > count_start ? last_clear(1, read_at) - 5 : count_start;
     foreach (stall_edges[i])
-      if (stall_edges[i] > count_start && stall_edges[i] <= read_at - 5)
+      if (stall_edges[i] > after && stall_edges[i] <= read_at - 5)
         count++;
     return 32'(count);
   endfunction
@@ -293,6 +321,10 @@
              && (!write || (strobe == 4'hF && address < SF_BASE));
     if (write && address == CONTROL && data[0] && strobe == 4'hF && !busy_at(take))
       start_take = take;
+    if (write && address == RUN_CYCLES && strobe == 4'hF)
+      cycles_clears.push_back(take);
+    if (write && address == FORCE_STALLS && strobe == 4'hF)
+      stalls_clears.push_back(take);
     unit_free = take + (!window ? 1 : write ? WRITE_HOLD : READ_HOLD);
     return take;
   endfunction
@@ -305,6 +337,8 @@
       count_start = -1;
       count_end = -1;
       stall_edges.delete();
+      cycles_clears.delete();
+      stalls_clears.delete();
       if (core_rise >= core_fall)
         core_previous_end = core_rise + 4;
       core_fall = edges;
@@ -1436,11 +1470,11 @@
     cycles(40);
     read_expect(STATUS, 0, OKAY);
 
-    // run counters before any run
+    // run counters before any run: a full write clears, a partial or unaligned one is refused
     read_expect(RUN_CYCLES, 0, OKAY);
     read_expect(FORCE_STALLS, 0, OKAY);
-    write_expect(RUN_CYCLES, 32'hFFFF_FFFF, SLVERR);
-    write_expect(FORCE_STALLS, 32'hFFFF_FFFF, SLVERR);
+    write_expect(RUN_CYCLES, 32'hFFFF_FFFF, OKAY);
+    write_expect(FORCE_STALLS, 32'hFFFF_FFFF, OKAY);
     write_expect(RUN_CYCLES, 32'h1, SLVERR, 4'b0001);
     read_expect(13'h0016, 0, SLVERR, 32'h0);
     write_expect(13'h0019, 32'h1, SLVERR);
@@ -1604,9 +1638,9 @@
     check_counters("right after START");
     write_expect(CONTROL, 32'h1, SLVERR);
     check_counters("after a START while BUSY");
-    write_expect(RUN_CYCLES, 32'h0, SLVERR);
-    write_expect(FORCE_STALLS, 32'h0, SLVERR);
-    check_counters("after writes to the counters in a run");
+    write_expect(RUN_CYCLES, 32'h0, OKAY);
+    write_expect(FORCE_STALLS, 32'h0, OKAY);
+    check_counters("after clears of the counters in a run");
     read_expect(COEF_BASE, 0, SLVERR);
     read_expect(COEF_BASE + 13'd12, 0, SLVERR);
     write_expect(COEF_BASE + 13'd16, 32'h0003_FFFF, SLVERR);
@@ -1630,10 +1664,8 @@
     probe_gap = 0;
     check_sf(0, case_k);
 
-    // writes to the counters after the run change nothing, also with a read waiting beside them
-    write_expect(RUN_CYCLES, 32'h0, SLVERR);
-    write_expect(FORCE_STALLS, 32'hFFFF_FFFF, SLVERR);
-    check_counters("after writes to the counters at the end of a run");
+    // Clears after the run, with a read waiting beside each. The read is taken after the clear,
+    // so it returns 0.
     for (int i = 0; i < 2; i++) begin
       logic [12:0] address;
       address = i == 0 ? RUN_CYCLES : FORCE_STALLS;
@@ -1641,10 +1673,11 @@
         axi_write(address, 32'h0, 4'hF, response, complete);
         axi_read(address, data, read_response, read_complete);
       join
-      if (response !== SLVERR || read_response !== OKAY
+      if (response !== OKAY || read_response !== OKAY || data !== 32'd0
           || data !== (i == 0 ? expected_cycles(read_take - 1) : expected_stalls(read_take - 1)))
         fail($sformatf("write and read of %h together: %b, read %h %b", address, response, data, read_response));
     end
+    check_counters("after clears at the end of a run");
     read_expect(COEF_BASE + 13'd16, coef_expected[4], OKAY);
     read_expect(COEF_BASE + 13'd4, coef_expected[1], OKAY);
     write_expect(SF_BASE + 13'd8, 32'h1234_5678, SLVERR);
@@ -2031,6 +2064,368 @@
              last_unknown + 1 - core_rise);
   endtask
 
+  // COUNTER CLEAR
+  // Through the AXI port a clear can follow START by no less than eight edges: the slave takes
+  // the next write only once START's response has been taken.
+  localparam int CLEAR_AFTER_START = 8;
+
+  function automatic string counter_name(logic [12:0] address);
+    return address == RUN_CYCLES ? "RUN_CYCLES" : "FORCE_STALLS";
+  endfunction
+
+  function automatic logic [31:0] expected_counter(logic [12:0] address, int read_at);
+    return address == RUN_CYCLES ? expected_cycles(read_at) : expected_stalls(read_at);
+  endfunction
+
+  // A clear and a counter read presented lag axi_clk edges apart, the read first for a negative
+  // lag. With the unit idle the clear is taken at C = W + 1 and the read at C + 1, C + 2 or C - 2.
+  task automatic clear_beside_read(logic [12:0] address, logic [12:0] read_address, int lag, string place);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    bit complete;
+    bit read_complete;
+    int clear_take;
+    fork
+      begin
+        if (lag < 0)
+          axi_edge();
+        axi_write(address, random_next(), 4'hF, response, complete);
+        clear_take = write_take;
+      end
+      begin
+        if (lag > 0)
+          axi_edge();
+        axi_read(read_address, data, read_response, read_complete);
+      end
+    join
+    if (!complete || !read_complete)
+      return;
+    counter_reads++;
+    expected = expected_counter(read_address, read_take - 1);
+    if (response !== OKAY || read_response !== OKAY || data !== expected)
+      fail($sformatf("%s: clear of %s at edge %0d taken at %0d (%b), %s read at %0d taken at %0d gives %h %b, expected %h",
+                     place, counter_name(address), write_edge, clear_take, response, counter_name(read_address),
+                     read_edge, read_take, data, read_response, expected));
+    if (read_edge - write_edge != 2 * lag || clear_take != write_edge + 1
+        || read_take != clear_take + (lag == 0 ? 1 : lag > 0 ? 2 : -2))
+      fail($sformatf("%s: clear at edge %0d taken at %0d, read at %0d taken at %0d, planned %0d axi_clk edges apart",
+                     place, write_edge, clear_take, read_edge, read_take, lag));
+    if (read_address == address && address == RUN_CYCLES && lag >= 0
+        && data !== (lag > 0 && busy_at(clear_take + 1) ? 32'd1 : 32'd0))
+      fail($sformatf("%s: RUN_CYCLES read at C + %0d gives %h", place, read_take - clear_take, data));
+    $display("%0s: clear of %0s taken at %0d, %0s read taken at C %0s %0d reads %0d", place, counter_name(address),
+             clear_take, counter_name(read_address), read_take < clear_take ? "-" : "+",
+             read_take < clear_take ? clear_take - read_take : read_take - clear_take, data);
+  endtask
+
+  // START, and a clear presented on AW and W as soon as START has transferred, while its
+  // response is still to come.
+  task automatic start_then_clear(logic [12:0] address);
+    logic [1:0] start_response;
+    logic [1:0] clear_response;
+    int transfers;
+    int responses;
+    int start_at;
+    int clear_at;
+    int guard;
+    write_expect(NUM_PARTICLES, case_n, OKAY);
+    write_expect(NUM_WAVEVECTORS, case_k, OKAY);
+    arm_run();
+    axi_edge();
+    s_axi_awaddr = CONTROL;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = 32'h1;
+    s_axi_wstrb = 4'hF;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    transfers = 0;
+    responses = 0;
+    start_at = -1;
+    clear_at = -1;
+    guard = 0;
+    while (responses < 2 && guard < 400) begin
+      @(sample_ev);
+      guard++;
+      if (axi_phase === 1'b1) begin
+        if (s_axi_bvalid === 1'b1) begin
+          if (responses == 0) begin
+            start_response = s_axi_bresp;
+            if (start_response === OKAY)
+              note_start(start_at);
+          end else begin
+            clear_response = s_axi_bresp;
+          end
+          responses++;
+        end
+        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
+          transfers++;
+          if (transfers == 1)
+            start_at = write_take;
+          else
+            clear_at = write_take;
+        end
+        @(drive_ev);
+        if (transfers == 1 && s_axi_awaddr == CONTROL) begin
+          s_axi_awaddr = address;
+          s_axi_wdata = random_next();
+        end else if (transfers == 2) begin
+          s_axi_awvalid = 1'b0;
+          s_axi_wvalid = 1'b0;
+        end
+      end else begin
+        @(drive_ev);
+      end
+    end
+    s_axi_bready = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    start_take = -1;
+    run_started = 1;
+    if (responses < 2 || start_response !== OKAY || clear_response !== OKAY)
+      fail($sformatf("START and a clear of %s behind it: %0d responses, %b and %b", counter_name(address), responses,
+                     start_response, clear_response));
+    if (clear_at - start_at != CLEAR_AFTER_START)
+      fail($sformatf("START taken at %0d, the clear of %s behind it at %0d, expected S + %0d", start_at,
+                     counter_name(address), clear_at, CLEAR_AFTER_START));
+    $display("START taken at %0d, clear of %0s right behind it taken at %0d (S + %0d)", start_at, counter_name(address),
+             clear_at, clear_at - start_at);
+    check_counters("a clear right behind START");
+  endtask
+
+  // The last record of the running sum is held, then taken at an edge P of the bench's choice,
+  // and a clear is timed to be taken at the edge of its counter's last increment (P + 6 for
+  // RUN_CYCLES, P + 4 for FORCE_STALLS, whose last stall is at P - 1) moved by offset. The record
+  // waits from well before the clear, so every edge up to P - 1 is a stall edge.
+  task automatic clear_at_end(logic [12:0] address, int offset);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0] response;
+    bit complete;
+    int latency;
+    int release_edge;
+    int last;
+    int target;
+    hold_tail = 1;
+    track_latency = 0;
+    while (sink_count < sink_total - 1 || force_valid !== 1'b1)
+      @(drive_ev);
+    write_expect(NUM_PARTICLES, case_n, OKAY);
+    latency = write_edge - write_presented;
+    if (latency % 2 != 0)
+      fail($sformatf("an AXI write transfers %0d edges after it is presented", latency));
+
+    // P at least eight edges ahead, with the parity that puts the clear's transfer on an axi_clk edge
+    axi_edge();
+    last = address == RUN_CYCLES ? 6 : 4;
+    release_edge = edges + 8;
+    if ((release_edge + last + offset - 1 - edges) % 2 != 0)
+      release_edge++;
+    target = release_edge + last + offset - 1;
+    ready_release = release_edge;
+    while (edges < target - latency - 2)
+      @(drive_ev);
+    axi_write(address, random_next(), 4'hF, response, complete);
+    if (write_edge != target || response !== OKAY)
+      fail($sformatf("clear of %s transferred at edge %0d (%b), planned for %0d", counter_name(address), write_edge,
+                     response, target));
+    while (sink_count < sink_total)
+      @(drive_ev);
+    ready_release = -1;
+    hold_tail = 0;
+    if (count_end != release_edge + 6)
+      fail($sformatf("last record taken at edge %0d, planned for %0d", count_end - 6, release_edge));
+    finish_run();
+    read_value(address, data);
+    expected = release_edge + last > target + 1 ? 32'(release_edge + last - target - 1) : 32'd0;
+    if (data !== expected)
+      fail($sformatf("%s cleared at P + %0d reads %0d after the run, expected %0d", counter_name(address),
+                     target + 1 - release_edge, data, expected));
+    $display("last record at edge %0d, clear of %0s taken at %0d (P + %0d): %0d after the run", release_edge,
+             counter_name(address), target + 1, target + 1 - release_edge, data);
+  endtask
+
+  // A clear cut by a reset at the given number of edges after it is presented, while every record
+  // of a run waits at the port, so that both counters gain one at every edge. A core reset leaves
+  // both at 0. With the AXI reset alone the unit has either taken the clear at W + 1 or dropped it:
+  // a read in the first axi_clk edge after the reset tells which, and both counters must follow it
+  // to the edge from then on.
+  task automatic clear_cut_by_reset(logic [12:0] address, int offset, bit core, bit axi);
+    logic [31:0] data;
+    logic [31:0] kept;
+    logic [31:0] dropped;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    bit complete;
+    bit read_complete;
+    int clears_before;
+    int take;
+    load_case("short");
+    hold_tail = case_records;
+    start_run();
+    while (force_valid !== 1'b1)
+      @(drive_ev);
+    cycles(random_range(6, 20));
+    clears_before = address == RUN_CYCLES ? cycles_clears.size() : stalls_clears.size();
+    fork
+      axi_write(address, random_next(), 4'hF, response, complete);
+      begin
+        axi_edge();
+        cycles(offset);
+        pulse_reset(core, axi, 4);
+        hold_tail = core ? 0 : hold_tail;
+
+        // requests in the first axi_clk edge after the pins rise: the cut counter is read, and
+        // the other one cleared
+        fork
+          axi_read(address, data, read_response, read_complete);
+          write_expect(address == RUN_CYCLES ? FORCE_STALLS : RUN_CYCLES, random_next(), OKAY);
+        join
+      end
+    join
+    if (!read_complete || read_response !== OKAY)
+      fail($sformatf("%s read after a reset: response %b", counter_name(address), read_response));
+    if (address == RUN_CYCLES ? cycles_clears.size() > clears_before : stalls_clears.size() > clears_before) begin
+      kept = expected_counter(address, read_take - 1);
+      take = address == RUN_CYCLES ? cycles_clears[clears_before] : stalls_clears[clears_before];
+      if (address == RUN_CYCLES)
+        cycles_clears.delete(clears_before);
+      else
+        stalls_clears.delete(clears_before);
+      dropped = expected_counter(address, read_take - 1);
+      if (data === kept) begin
+        if (address == RUN_CYCLES)
+          cycles_clears.insert(clears_before, take);
+        else
+          stalls_clears.insert(clears_before, take);
+      end else if (complete && response === OKAY) begin
+        fail($sformatf("clear of %s answered OKAY but dropped: read %h at %0d, expected %h", counter_name(address), data,
+                       read_take, kept));
+      end else if (data !== dropped) begin
+        fail($sformatf("%s read at %0d after a clear taken at %0d and a reset: %h, expected %h if taken, %h if dropped",
+                       counter_name(address), read_take, take, data, kept, dropped));
+      end
+      $display("clear of %0s transferred, reset %0s%0s %0d edges after it was presented: %0s at edge %0d", counter_name(address),
+               core ? "core" : "", axi ? " AXI" : "", offset, data === kept ? "taken" : "dropped", take);
+    end else if (data !== expected_counter(address, read_take - 1)) begin
+      fail($sformatf("%s read at %0d after a clear cut by a reset before its transfer: %h, expected %h",
+                     counter_name(address), read_take, data, expected_counter(address, read_take - 1)));
+    end
+    check_counters("after a clear cut by a reset");
+    if (core) begin
+      if (expected_cycles(edges) != 0 || expected_stalls(edges) != 0)
+        fail("counters not 0 after a core reset");
+      short_sum();
+    end else begin
+      hold_tail = 0;
+      finish_run();
+      check_sf(0, case_k);
+    end
+  endtask
+
+  task automatic test_counter_clear();
+    logic [12:0] address;
+    logic [3:0] strobe;
+    int length;
+
+    // from a random start, both resets at minimum length, and a clear in the first axi_clk edge
+    random_start(random_range(20, 200));
+    cycles(random_range(0, 3));
+    pulse_reset(1, 1, 4);
+    end_garbage();
+    fork
+      write_expect(RUN_CYCLES, random_next(), OKAY);
+      read_expect(FORCE_STALLS, 0, OKAY);
+    join
+    check_counters("after a clear in the first cycle after both resets");
+    read_config();
+
+    // before any run
+    write_expect(FORCE_STALLS, 32'hFFFF_FFFF, OKAY);
+    write_expect(RUN_CYCLES, 32'h0, SLVERR, 4'b0111);
+    check_counters("after clears before any run");
+
+    // during a sum with random stalls, a read of either counter beside each clear
+    load_case("mid");
+    write_coefs(0, case_k);
+    ready_mode = READY_TOGGLE;
+    start_run();
+    cycles(random_range(20, 60));
+    for (int i = 0; i < 12; i++) begin
+      address = i % 2 == 0 ? RUN_CYCLES : FORCE_STALLS;
+      clear_beside_read(address, i % 4 < 2 ? address : (address == RUN_CYCLES ? FORCE_STALLS : RUN_CYCLES),
+                        i / 4 - 1, "in a run");
+      cycles(random_range(0, 40));
+      check_counters("after a clear in a run");
+    end
+
+    // partial strobes and unaligned addresses are refused and change nothing
+    for (int i = 0; i < 20; i++) begin
+      address = i % 2 == 0 ? RUN_CYCLES : FORCE_STALLS;
+      case (i / 2)
+        0: strobe = 4'b0001;
+        1: strobe = 4'b0010;
+        2: strobe = 4'b0100;
+        3: strobe = 4'b1000;
+        4: strobe = 4'b0011;
+        5: strobe = 4'b1100;
+        6: strobe = 4'b0111;
+        7: strobe = 4'b1110;
+        8: strobe = 4'b1011;
+        default: strobe = 4'b0000;
+      endcase
+      write_expect(address, 32'h0, SLVERR, strobe);
+      check_counter(address, $sformatf("after a clear with strobe %b", strobe));
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      write_expect(RUN_CYCLES + 13'(offset), 32'h0, SLVERR);
+      write_expect(FORCE_STALLS + 13'(offset), 32'h0, SLVERR);
+      check_counters($sformatf("after clears at offset %0d from the counters", offset));
+    end
+    finish_run();
+    check_sf(0, case_k);
+
+    // idle after the run, and the next START
+    clear_beside_read(RUN_CYCLES, RUN_CYCLES, 0, "after the run");
+    cycles(random_range(10, 100));
+    check_counters("idle after a clear");
+    clear_beside_read(FORCE_STALLS, FORCE_STALLS, 1, "after the run");
+    cycles(random_range(10, 100));
+    check_counters("idle after both clears");
+    short_sum();
+
+    // right behind START
+    ready_mode = READY_ALWAYS;
+    load_case("short");
+    start_then_clear(RUN_CYCLES);
+    finish_run();
+    hold_tail = case_records;
+    start_then_clear(FORCE_STALLS);
+    while (force_valid !== 1'b1)
+      @(drive_ev);
+    cycles(random_range(10, 30));
+    check_counters("stalls after a clear right behind START");
+    hold_tail = 0;
+    finish_run();
+
+    // on the edge of the last increment of a run, and either side of it
+    for (int offset = -1; offset <= 1; offset++) begin
+      for (int i = 0; i < 2; i++) begin
+        load_case("short");
+        start_run();
+        clear_at_end(i == 0 ? RUN_CYCLES : FORCE_STALLS, offset);
+      end
+    end
+
+    // each reset alone and both together at minimum length, at each edge of a clear in a run
+    measure_write(length);
+    $display("AXI write takes %0d edges", length);
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = 0; offset <= length + 2; offset++)
+        clear_cut_by_reset((offset + seed) % 2 == 0 ? RUN_CYCLES : FORCE_STALLS, offset, kind != 1, kind != 0);
+  endtask
+
   // MAIN
   initial begin
     int period_ps;
@@ -2064,7 +2459,7 @@
     s_axi_araddr = '0;
     s_axi_arvalid = 1'b0;
     s_axi_rready = 1'b0;
-    core_rst_n = test_name == "reset_min" ? 1'b1 : 1'b0;
+    core_rst_n = test_name == "reset_min" || test_name == "counter_clear" ? 1'b1 : 1'b0;
     axi_rst_n = test_name == "fourstate" ? 1'b1 : core_rst_n;
     $display("test %s seed %0d period %0.3f ns", test_name, seed, real'(period_ps) / 1000.0);
 
@@ -2084,6 +2479,7 @@
       "release_core_first": begin edge_limit = 30000; test_release(1); end
       "release_axi_first": begin edge_limit = 30000; test_release(0); end
       "fourstate": begin edge_limit = 5000; test_fourstate(); end
+      "counter_clear": begin edge_limit = 150000; test_counter_clear(); end
       default: fail($sformatf("no test %s", test_name));
     endcase
     cycles(20);
