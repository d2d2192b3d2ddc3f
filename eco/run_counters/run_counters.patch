diff -ruN a/rtl/kse_force_out.v b/rtl/kse_force_out.v
--- a/rtl/kse_force_out.v
+++ b/rtl/kse_force_out.v
@@ -24,7 +24,8 @@
   output wire         ret_valid,
   output wire [31:0]  ret_re,
   output wire [31:0]  ret_im,
-  output wire         ret_credit
+  output wire         ret_credit,
+  output wire         ret_stall
 );
 
   localparam ENTRIES = FIFO_DEPTH - 1;  // the output register holds one more record
@@ -63,6 +64,7 @@
   reg          out_valid_q;
   reg  [111:0] out_q;
   reg          credit_q;
+  reg          stall_q;
 
   wire         round_gclk;
 
@@ -282,6 +284,15 @@
     end
   end
 
+  // A record waiting at the port, counted by the register unit.
+  always @(posedge clk) begin
+    if (rst_q) begin
+      stall_q <= 1'b0;
+    end else begin
+      stall_q <= out_valid_q & ~force_ready;
+    end
+  end
+
   assign force_valid = out_valid_q;
   assign force_data  = out_q;
 
@@ -289,5 +300,6 @@
   assign ret_re     = round_re_q;
   assign ret_im     = round_im_q;
   assign ret_credit = credit_q;
+  assign ret_stall  = stall_q;
 
 endmodule
diff -ruN a/rtl/kse_regs.v b/rtl/kse_regs.v
--- a/rtl/kse_regs.v
+++ b/rtl/kse_regs.v
@@ -27,6 +27,7 @@
   input  wire        busy,
   input  wire        done,
   input  wire [3:0]  batch,
+  input  wire        force_stall,    // a force record waited at the port, five edges ago
   output wire        start,
   output wire [12:0] num_particles,
   output wire [8:0]  num_wavevectors,
@@ -79,6 +80,8 @@
   reg         start_q;
   reg  [12:0] num_particles_q;
   reg  [8:0]  num_wavevectors_q;
+  reg  [31:0] run_cycles_q;
+  reg  [31:0] force_stalls_q;
 
   wire        handshake_rst;
   wire        busy_view;
@@ -146,7 +149,7 @@
   assign addr    = take_wr ? wr_addr : rd_addr;
 
   // DECODE
-  assign in_regs   = (addr[12:5] == 8'd0) & (addr[4:2] <= 3'd4);
+  assign in_regs   = (addr[12:5] == 8'd0) & (addr[4:2] <= 3'd6);
   assign in_coef   = (addr[12:11] == 2'b01);
   assign in_sf     = (addr[12:11] == 2'b10);
   assign aligned   = (addr[1:0] == 2'b00);
@@ -212,6 +215,8 @@
       3'd2:    reg_value = status_value;
       3'd3:    reg_value = {19'd0, num_particles_q};
       3'd4:    reg_value = {23'd0, num_wavevectors_q};
+      3'd5:    reg_value = run_cycles_q;
+      3'd6:    reg_value = force_stalls_q;
       default: reg_value = 32'd0;
     endcase
   end
@@ -389,6 +394,26 @@
     end
   end
 
+  // RUN COUNTERS
+  // START clears both, and it is only taken while BUSY is low. A stall reaches
+  // this unit five edges after it was seen at the force port, always before
+  // BUSY falls, so the stall count needs no BUSY term.
+  always @(posedge clk) begin
+    if (rst_q | write_start) begin
+      run_cycles_q <= 32'd0;
+    end else if (busy_view & ~&run_cycles_q) begin
+      run_cycles_q <= run_cycles_q + 32'd1;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_q | write_start) begin
+      force_stalls_q <= 32'd0;
+    end else if (force_stall & ~&force_stalls_q) begin
+      force_stalls_q <= force_stalls_q + 32'd1;
+    end
+  end
+
   assign wr_ack          = wr_ack_q;
   assign wr_resp         = wr_resp_q;
   assign rd_ack          = rd_ack_q;
diff -ruN a/rtl/kse_spine_stage.v b/rtl/kse_spine_stage.v
--- a/rtl/kse_spine_stage.v
+++ b/rtl/kse_spine_stage.v
@@ -49,10 +49,12 @@
   input  wire [31:0]  ret_in_re,
   input  wire [31:0]  ret_in_im,
   input  wire         ret_in_credit,
+  input  wire         ret_in_stall,
   output wire         ret_valid,
   output wire [31:0]  ret_re,
   output wire [31:0]  ret_im,
-  output wire         ret_credit
+  output wire         ret_credit,
+  output wire         ret_stall
 );
 
   localparam RIDE_DEPTH = 4;
@@ -86,6 +88,7 @@
   reg [31:0]  ret_re_q;
   reg [31:0]  ret_im_q;
   reg         ret_credit_q;
+  reg         ret_stall_q;
 
   wire [3:0]  select_d;
   wire [47:0] cs_sum_x;
@@ -215,9 +218,11 @@
     if (rst_q) begin
       ret_valid_q  <= 1'b0;
       ret_credit_q <= 1'b0;
+      ret_stall_q  <= 1'b0;
     end else begin
       ret_valid_q  <= ret_in_valid;
       ret_credit_q <= ret_in_credit;
+      ret_stall_q  <= ret_in_stall;
     end
   end
 
@@ -230,5 +235,6 @@
   assign ret_re     = ret_re_q;
   assign ret_im     = ret_im_q;
   assign ret_credit = ret_credit_q;
+  assign ret_stall  = ret_stall_q;
 
 endmodule
diff -ruN a/rtl/kse_top.v b/rtl/kse_top.v
--- a/rtl/kse_top.v
+++ b/rtl/kse_top.v
@@ -123,6 +123,7 @@
   wire [31:0]  east_ret_re;
   wire [31:0]  east_ret_im;
   wire         east_ret_credit;
+  wire         east_ret_stall;
 
   // column pair 0
   wire         pair0_valid;
@@ -146,6 +147,7 @@
   wire [31:0]  pair0_ret_re;
   wire [31:0]  pair0_ret_im;
   wire         pair0_ret_credit;
+  wire         pair0_ret_stall;
 
   // column pair 1
   wire         pair1_valid;
@@ -169,6 +171,7 @@
   wire [31:0]  pair1_ret_re;
   wire [31:0]  pair1_ret_im;
   wire         pair1_ret_credit;
+  wire         pair1_ret_stall;
 
   // column pair 2
   wire         pair2_valid;
@@ -192,6 +195,7 @@
   wire [31:0]  pair2_ret_re;
   wire [31:0]  pair2_ret_im;
   wire         pair2_ret_credit;
+  wire         pair2_ret_stall;
 
   // column pair 3
   wire         pair3_valid;
@@ -214,6 +218,7 @@
   wire [31:0]  pair3_ret_re;
   wire [31:0]  pair3_ret_im;
   wire         pair3_ret_credit;
+  wire         pair3_ret_stall;
 
   // CLOCKS
   kse_clock_div u_clock_div (
@@ -318,6 +323,7 @@
     .busy            (busy),
     .done            (done),
     .batch           (batch),
+    .force_stall     (pair0_ret_stall),
     .start           (start),
     .num_particles   (num_particles),
     .num_wavevectors (num_wavevectors),
@@ -481,10 +487,12 @@
     .ret_in_re     (pair1_ret_re),
     .ret_in_im     (pair1_ret_im),
     .ret_in_credit (pair1_ret_credit),
+    .ret_in_stall  (pair1_ret_stall),
     .ret_valid     (pair0_ret_valid),
     .ret_re        (pair0_ret_re),
     .ret_im        (pair0_ret_im),
-    .ret_credit    (pair0_ret_credit)
+    .ret_credit    (pair0_ret_credit),
+    .ret_stall     (pair0_ret_stall)
   );
 
   kse_spine_stage #(
@@ -525,10 +533,12 @@
     .ret_in_re     (pair2_ret_re),
     .ret_in_im     (pair2_ret_im),
     .ret_in_credit (pair2_ret_credit),
+    .ret_in_stall  (pair2_ret_stall),
     .ret_valid     (pair1_ret_valid),
     .ret_re        (pair1_ret_re),
     .ret_im        (pair1_ret_im),
-    .ret_credit    (pair1_ret_credit)
+    .ret_credit    (pair1_ret_credit),
+    .ret_stall     (pair1_ret_stall)
   );
 
   kse_spine_stage #(
@@ -569,10 +579,12 @@
     .ret_in_re     (pair3_ret_re),
     .ret_in_im     (pair3_ret_im),
     .ret_in_credit (pair3_ret_credit),
+    .ret_in_stall  (pair3_ret_stall),
     .ret_valid     (pair2_ret_valid),
     .ret_re        (pair2_ret_re),
     .ret_im        (pair2_ret_im),
-    .ret_credit    (pair2_ret_credit)
+    .ret_credit    (pair2_ret_credit),
+    .ret_stall     (pair2_ret_stall)
   );
 
   kse_spine_stage #(
@@ -613,10 +625,12 @@
     .ret_in_re     (east_ret_re),
     .ret_in_im     (east_ret_im),
     .ret_in_credit (east_ret_credit),
+    .ret_in_stall  (east_ret_stall),
     .ret_valid     (pair3_ret_valid),
     .ret_re        (pair3_ret_re),
     .ret_im        (pair3_ret_im),
-    .ret_credit    (pair3_ret_credit)
+    .ret_credit    (pair3_ret_credit),
+    .ret_stall     (pair3_ret_stall)
   );
 
   // FORCE OUTPUT
@@ -639,7 +653,8 @@
     .ret_valid   (east_ret_valid),
     .ret_re      (east_ret_re),
     .ret_im      (east_ret_im),
-    .ret_credit  (east_ret_credit)
+    .ret_credit  (east_ret_credit),
+    .ret_stall   (east_ret_stall)
   );
 
   // TILES
diff -ruN a/tb/kse_counters_tb.sv b/tb/kse_counters_tb.sv
--- a/tb/kse_counters_tb.sv
+++ b/tb/kse_counters_tb.sv
@@ -0,0 +1,463 @@
+`timescale 1ns/1ps
+
+module kse_counters_tb;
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
+  localparam logic [31:0] FULL = 32'hFFFF_FFFF;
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
+  real period_ns = 0.833;
+  real high_ns = 0.416;
+  real low_ns = 0.417;
+  real quarter_ns = 0.208;
+  int edges = 0;
+  int edge_limit = 20000;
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
+  // COUNTER MODEL
+  // Both counters stand at their mark values after edge mark_edge, which is the START's edge S,
+  // the edge before a preset, or -1 after a core reset. RUN_CYCLES then gains one at each edge
+  // up to P + 6, and FORCE_STALLS one at each edge five after a stall edge.
+  int mark_edge = -1;
+  logic [31:0] cycles_mark = '0;
+  logic [31:0] stalls_mark = '0;
+  int run_end = -1;
+  int stall_edges [$];
+  int write_edge = -1;
+  int read_edge = -1;
+
+  function automatic logic [31:0] saturate(longint value);
+    return value > longint'(FULL) ? FULL : 32'(value);
+  endfunction
+
+  function automatic logic [31:0] expected_cycles(int read_at);
+    int last;
+    if (mark_edge < 0)
+      return 0;
+    last = run_end >= 0 && run_end < read_at ? run_end : read_at;
+    return saturate(longint'(cycles_mark) + longint'(last - mark_edge));
+  endfunction
+
+  function automatic logic [31:0] expected_stalls(int read_at);
+    longint count;
+    if (mark_edge < 0)
+      return 0;
+    count = 0;
+    foreach (stall_edges[i])
+      if (stall_edges[i] > mark_edge - 5 && stall_edges[i] <= read_at - 5)
+        count++;
+    return saturate(longint'(stalls_mark) + count);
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
+      if (force_valid === 1'b1 && force_ready === 1'b1) begin
+        sink_count++;
+        if (sink_count == case_records)
+          run_end = edges + 1 + 6;
+      end
+      if (force_valid === 1'b1 && force_ready === 1'b0)
+        stall_edges.push_back(edges + 1);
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
+      if (edges > edge_limit) begin
+        $display("watchdog: no end after %0d edges", edge_limit);
+        $display("BENCH FAIL");
+        $finish;
+      end
+      #(quarter_ns);
+      ->drive_ev;
+      #(high_ns - quarter_ns);
+      clk = 1'b0;
+      #(quarter_ns);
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
+  task automatic axi_edge();
+    bit hit;
+    do begin
+      @(sample_ev);
+      hit = axi_phase === 1'b1;
+      @(drive_ev);
+    end while (!hit);
+  endtask
+
+  task automatic axi_write(logic [12:0] address, logic [31:0] data, output logic [1:0] response);
+    bit taken;
+    int guard;
+    taken = 0;
+    guard = 0;
+    axi_edge();
+    s_axi_awaddr = address;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    forever begin
+      @(sample_ev);
+      guard++;
+      if (guard > 1000) begin
+        fail($sformatf("write to %h got no response", address));
+        response = 2'bxx;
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
+  task automatic write_okay(logic [12:0] address, logic [31:0] data);
+    logic [1:0] response;
+    axi_write(address, data, response);
+    if (response !== OKAY)
+      fail($sformatf("write %h to %h: response %b", data, address, response));
+  endtask
+
+  task automatic check_counters(string place);
+    logic [31:0] data;
+    logic [1:0] response;
+    axi_read(RUN_CYCLES, data, response);
+    if (response !== OKAY || data !== expected_cycles(read_edge))
+      fail($sformatf("%s: RUN_CYCLES read at edge %0d gives %h %b, expected %h", place, read_edge, data, response,
+                     expected_cycles(read_edge)));
+    axi_read(FORCE_STALLS, data, response);
+    if (response !== OKAY || data !== expected_stalls(read_edge))
+      fail($sformatf("%s: FORCE_STALLS read at edge %0d gives %h %b, expected %h", place, read_edge, data, response,
+                     expected_stalls(read_edge)));
+  endtask
+
+  // RUNS
+  task automatic start_run(bit ready);
+    source_count = 0;
+    sink_count = 0;
+    sink_ready = ready;
+    source_armed = 1;
+    write_okay(CONTROL, 32'h1);
+    mark_edge = write_edge + 1;
+    cycles_mark = '0;
+    stalls_mark = '0;
+    run_end = -1;
+  endtask
+
+  task automatic wait_done();
+    logic [31:0] status;
+    logic [1:0] response;
+    int tries;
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
+    @(drive_ev);
+    dut.u_regs.run_cycles_q = cycles_value;
+    dut.u_regs.force_stalls_q = stalls_value;
+    mark_edge = edges;
+    cycles_mark = cycles_value;
+    stalls_mark = stalls_value;
+  endtask
+
+  // MAIN
+  initial begin
+    int period_ps;
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", period_ns));
+    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    high_ns = real'(period_ps / 2) / 1000.0;
+    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
+    quarter_ns = real'(period_ps / 4) / 1000.0;
+    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
+    if (random_state == 0)
+      random_state = 1;
+    $display("counters seed %0d period %0.3f ns", seed, real'(period_ps) / 1000.0);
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
+      write_okay(COEF_BASE + 13'(8 * e), {14'b0, case_coef[e][17:0]});
+      write_okay(COEF_BASE + 13'(8 * e + 4), {16'b0, case_coef[e][33:18]});
+    end
+    write_okay(NUM_PARTICLES, case_n);
+    write_okay(NUM_WAVEVECTORS, case_k);
+
+    // carry into the top bits, then a random value, with a record held at the port
+    start_run(0);
+    while (force_valid !== 1'b1)
+      @(drive_ev);
+    cycles(random_range(5, 20));
+    check_counters("before the presets");
+    preset(32'h7FFF_FFF0 | (random_next() & 32'h7), 32'h7FFF_FFF8 | (random_next() & 32'h3));
+    cycles(random_range(12, 30));
+    check_counters("past bit 31");
+    preset(random_next() & 32'hFFFF_F000, random_next() & 32'hFFFF_F000);
+    cycles(random_range(1, 30));
+    check_counters("from a random value");
+
+    // both saturate and hold, through the end of the run
+    preset(FULL - 32'(random_range(3, 12)), FULL - 32'(random_range(3, 12)));
+    cycles(random_range(20, 40));
+    check_counters("saturated");
+    cycles(random_range(20, 60));
+    check_counters("held at saturation");
+    sink_ready = 1;
+    wait_done();
+    check_counters("held after the run");
+    cycles(random_range(10, 50));
+    check_counters("held while idle");
+
+    // the next START clears both
+    start_run(1);
+    check_counters("after the next START");
+    wait_done();
+    check_counters("end of the next run");
+
+    // a core reset clears a saturated counter
+    start_run(0);
+    while (force_valid !== 1'b1)
+      @(drive_ev);
+    preset(FULL - 32'd2, FULL - 32'd2);
+    cycles(20);
+    check_counters("saturated before a core reset");
+    core_rst_n = 1'b0;
+    mark_edge = -1;
+    source_armed = 0;
+    cycles(6);
+    core_rst_n = 1'b1;
+    cycles(20);
+    check_counters("after a core reset");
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
@@ -8,6 +8,8 @@
   localparam logic [12:0] STATUS = 13'h0008;
   localparam logic [12:0] NUM_PARTICLES = 13'h000C;
   localparam logic [12:0] NUM_WAVEVECTORS = 13'h0010;
+  localparam logic [12:0] RUN_CYCLES = 13'h0014;
+  localparam logic [12:0] FORCE_STALLS = 13'h0018;
   localparam logic [12:0] COEF_BASE = 13'h0800;
   localparam logic [12:0] SF_BASE = 13'h1000;
 
@@ -164,6 +166,8 @@
   function automatic void finish_bench();
     if (release_max > 0)
       $display("AXI port released at most %0d edges after a reset pin rose", release_max);
+    if (counter_reads > 0)
+      $display("run counters checked at %0d reads, FORCE_STALLS up to %0d", counter_reads, stalls_seen_max);
     if (errors == 0)
       $display("BENCH PASS");
     else begin
@@ -225,9 +229,82 @@
     return monitor_on && e > core_fall + 6;
   endfunction
 
+  // RUN COUNTERS
+  // Edges as the ports show them: S of the last START taken since the last core reset (-1 for
+  // none), P + 6 of its run once the last record has left, every stall edge, and the edges that
+  // transferred the last write and the last read address.
+  int count_start = -1;
+  int count_end = -1;
+  int stall_edges [$];
+  int write_edge = -1;
+  int write_presented = -1;
+  int read_edge = -1;
+  int ready_release = -1;
+  int counter_reads = 0;
+  int stalls_seen_max = 0;
+
+  function automatic void note_start(int start_edge);
+    count_start = start_edge;
+    count_end = -1;
+    while (stall_edges.size() > 0 && stall_edges[0] <= start_edge)
+      void'(stall_edges.pop_front());
+  endfunction
+
+  function automatic logic [31:0] expected_cycles(int read_at);
+    if (count_start < 0)
+      return 0;
+    if (count_end >= 0 && count_end < read_at)
+      return 32'(count_end - count_start);
+    return 32'(read_at - count_start);
+  endfunction
+
+  function automatic logic [31:0] expected_stalls(int read_at);
+    int count;
+    count = 0;
+    if (count_start < 0)
+      return 0;
+    foreach (stall_edges[i])
+      if (stall_edges[i] > count_start && stall_edges[i] <= read_at - 5)
+        count++;
+    return 32'(count);
+  endfunction
+
+  // Take edges of the register unit, worked out from the transfers at the port. A window access
+  // that completes holds the unit for four edges (read) or five (write) from its take. A refused
+  // one changes nothing, so it holds the unit no longer than a register access does.
+  localparam int READ_HOLD = 4;
+  localparam int WRITE_HOLD = 5;
+  int unit_free = -1;
+  int write_take = -1;
+  int read_take = -1;
+  int start_take = -1;
+
+  function automatic bit busy_at(int take);
+    if (start_take >= 0 && take > start_take)
+      return 1;
+    return count_start >= 0 && take > count_start && (count_end < 0 || take <= count_end);
+  endfunction
+
+  function automatic int unit_take(int transfer, logic [12:0] address, bit write, logic [3:0] strobe, logic [31:0] data);
+    int take;
+    bit window;
+    take = transfer + 1 > unit_free ? transfer + 1 : unit_free;
+    window = address >= COEF_BASE && address < 13'h1800 && address[1:0] == 2'b00 && !busy_at(take)
+             && (!write || (strobe == 4'hF && address < SF_BASE));
+    if (write && address == CONTROL && data[0] && strobe == 4'hF && !busy_at(take))
+      start_take = take;
+    unit_free = take + (!window ? 1 : write ? WRITE_HOLD : READ_HOLD);
+    return take;
+  endfunction
+
   function automatic void note_fall(bit core, bit axi);
     reset_epoch++;
+    start_take = -1;
     if (core) begin
+      unit_free = -1;
+      count_start = -1;
+      count_end = -1;
+      stall_edges.delete();
       if (core_rise >= core_fall)
         core_previous_end = core_rise + 4;
       core_fall = edges;
@@ -339,6 +416,8 @@
       end
       last_force_edge = e;
       sink_count++;
+      if (sink_count == sink_total)
+        count_end = e + 6;
     end else if (core_settled(e)) begin
       fail($sformatf("force record %h with none expected", force_data));
     end
@@ -359,7 +438,7 @@
       default: level = 1'b1;
     endcase
     if (hold_tail > 0 && sink_armed && sink_count >= sink_total - hold_tail)
-      level = 1'b0;
+      level = ready_release >= 0 && edges + 1 == ready_release;
     return level;
   endfunction
 
@@ -369,6 +448,8 @@
       @(sample_ev);
       if (force_valid === 1'b1 && force_ready === 1'b1)
         take_force(edges + 1);
+      if (force_valid === 1'b1 && force_ready === 1'b0)
+        stall_edges.push_back(edges + 1);
 
       // a record on offer stays until taken
       if (held_valid && !held_ready && core_settled(edges + 1) && core_rst_n === 1'b1) begin
@@ -501,6 +582,14 @@
       held_r = {s_axi_rdata, s_axi_rresp};
       held_epoch = reset_epoch;
     end
+
+    // take edges of the requests that transfer here, the write first
+    if (axi_phase === 1'b1) begin
+      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
+        write_take = unit_take(e, s_axi_awaddr, 1, s_axi_wstrb, s_axi_wdata);
+      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
+        read_take = unit_take(e, s_axi_araddr, 0, 4'hF, 32'd0);
+    end
   endfunction
 
   // CLOCK
@@ -531,6 +620,7 @@
 
   // AXI MASTER
   bit axi_slow_ready = 0;
+  bit write_response_held = 0;
 
   function automatic logic response_ready();
     return axi_slow_ready ? random_next() % 3 == 0 : 1'b1;
@@ -558,12 +648,13 @@
     guard = 0;
     axi_edge();
     epoch = reset_epoch;
+    write_presented = edges;
     s_axi_awaddr = address;
     s_axi_awvalid = 1'b1;
     s_axi_wdata = data;
     s_axi_wstrb = strobe;
     s_axi_wvalid = 1'b1;
-    s_axi_bready = response_ready();
+    s_axi_bready = !write_response_held && response_ready();
     forever begin
       @(sample_ev);
       guard++;
@@ -574,6 +665,7 @@
         s_axi_awvalid = 1'b0;
         s_axi_wvalid = 1'b0;
         s_axi_bready = 1'b0;
+        start_take = -1;
         return;
       end
       if (axi_phase === 1'b1) begin
@@ -583,8 +675,10 @@
           response = s_axi_bresp;
           complete = 1;
         end
-        if (s_axi_awvalid && s_axi_awready === 1'b1)
+        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
           address_taken = 1;
+          write_edge = edges + 1;
+        end
         if (s_axi_wvalid && s_axi_wready === 1'b1)
           data_taken = 1;
         @(drive_ev);
@@ -599,9 +693,12 @@
         end
         if (complete) begin
           s_axi_bready = 1'b0;
+          if (address == CONTROL && data[0] && strobe == 4'hF && response === OKAY)
+            note_start(write_take);
+          start_take = -1;
           return;
         end
-        s_axi_bready = response_ready();
+        s_axi_bready = !write_response_held && response_ready();
       end else begin
         @(drive_ev);
       end
@@ -642,8 +739,10 @@
           response = s_axi_rresp;
           complete = 1;
         end
-        if (s_axi_arvalid && s_axi_arready === 1'b1)
+        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
           address_taken = 1;
+          read_edge = edges + 1;
+        end
         @(drive_ev);
         if (address_taken) begin
           s_axi_arvalid = 1'b0;
@@ -686,6 +785,39 @@
       fail($sformatf("read %h: response %b", address, response));
   endtask
 
+  // RUN COUNTER READS
+  // A read taken at T returns the counter as it stood after edge T - 1.
+  int probe_gap = 0;
+
+  task automatic check_counter(logic [12:0] address, string place);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0] response;
+    bit complete;
+    axi_read(address, data, response, complete);
+    if (!complete)
+      return;
+    counter_reads++;
+    expected = address == RUN_CYCLES ? expected_cycles(read_take - 1) : expected_stalls(read_take - 1);
+    if (address == FORCE_STALLS && expected > stalls_seen_max)
+      stalls_seen_max = expected;
+    if (response !== OKAY || data !== expected)
+      fail($sformatf("%s: %s read at edge %0d, taken at %0d, gives %h %b, expected %h (START taken at %0d, run end at %0d)",
+                     place, address == RUN_CYCLES ? "RUN_CYCLES" : "FORCE_STALLS", read_edge, read_take, data, response,
+                     expected, count_start, count_end));
+  endtask
+
+  task automatic check_counters(string place);
+    check_counter(RUN_CYCLES, place);
+    check_counter(FORCE_STALLS, place);
+  endtask
+
+  // reads at random moments of a wait loop
+  task automatic probe_counters(string place);
+    if (probe_gap > 0 && random_next() % probe_gap == 0)
+      check_counters(place);
+  endtask
+
   // RUN CONTROL
   bit run_started = 0;
 
@@ -769,6 +901,7 @@
     int tries;
     guard = 0;
     while (sink_count < sink_total && guard < 8 * source_total + 1000 * case_batches + 30000) begin
+      probe_counters({"during ", case_name});
       @(drive_ev);
       guard++;
     end
@@ -786,13 +919,202 @@
       fail($sformatf("%s: BATCH %0d, expected %0d", case_name, status[10:8], case_batches - 1));
     if (source_count != source_total)
       fail($sformatf("%s: %0d of %0d particles taken", case_name, source_count, source_total));
+    check_counters({"end of ", case_name});
     disarm();
+    keep_sf();
+  endtask
+
+  task automatic keep_sf();
     for (int e = 0; e < case_k; e++) begin
       sf_expected[e] = case_sf[e];
       sf_known[e] = 1;
     end
   endtask
 
+  // START with a counter read presented on the same axi_clk edge. The unit takes the write
+  // first, so the read returns the cleared counter and not the last run's.
+  task automatic start_with_read(logic [12:0] address);
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    bit complete;
+    bit read_complete;
+    write_expect(NUM_PARTICLES, case_n, OKAY);
+    write_expect(NUM_WAVEVECTORS, case_k, OKAY);
+    arm_run();
+    fork
+      axi_write(CONTROL, 32'h1, 4'hF, response, complete);
+      axi_read(address, data, read_response, read_complete);
+    join
+    run_started = 1;
+    if (write_edge != read_edge)
+      fail($sformatf("START and the counter read transferred at edges %0d and %0d, not together", write_edge, read_edge));
+    if (response !== OKAY || read_response !== OKAY || data !== 32'd0)
+      fail($sformatf("%s read beside START: %h %b, START %b", address == RUN_CYCLES ? "RUN_CYCLES" : "FORCE_STALLS",
+                     data, read_response, response));
+  endtask
+
+  // The last record of the running sum is held, then taken at an edge P of the bench's choice,
+  // and the next sum's START is timed to be taken at P + 7, the first edge after BUSY falls
+  // (in_time), or at P + 6, its last edge, where it must be refused. N and K of the next sum
+  // are written during the running one.
+  task automatic start_at_end(string next, bit in_time);
+    logic [1:0] response;
+    bit complete;
+    int latency;
+    int release_edge;
+    int late;
+    late = in_time ? 0 : 1;
+    hold_tail = 1;
+    track_latency = 0;
+    while (sink_count < sink_total - 1 || force_valid !== 1'b1)
+      @(drive_ev);
+
+    // N and K for the next sum; the second write gives the AXI latency
+    $readmemh({"tests/cases/", next, "_meta.hex"}, meta);
+    write_expect(NUM_PARTICLES, meta[0], OKAY);
+    write_expect(NUM_WAVEVECTORS, meta[1], OKAY);
+    latency = write_edge - write_presented;
+    check_counters("last record held");
+
+    // Release the last record at P, at least two axi_clk edges ahead, with the parity that puts
+    // the START transfer on an axi_clk edge.
+    axi_edge();
+    release_edge = edges + 4;
+    if ((6 - late - latency) % 2 != 0)
+      release_edge++;
+    if (latency > 5 - late)
+      fail($sformatf("an AXI write takes %0d edges, too long to time a START after P", latency));
+    ready_release = release_edge;
+    while (sink_count < sink_total)
+      @(drive_ev);
+    ready_release = -1;
+    hold_tail = 0;
+    if (count_end != release_edge + 6)
+      fail($sformatf("last record taken at edge %0d, planned for %0d", count_end - 6, release_edge));
+    if (in_time) begin
+      disarm();
+      keep_sf();
+      load_case(next);
+      arm_run();
+    end
+
+    while (edges < release_edge + 4 - late - latency)
+      @(drive_ev);
+    axi_write(CONTROL, 32'h1, 4'hF, response, complete);
+    if (write_edge != release_edge + 6 - late)
+      fail($sformatf("START transferred at edge %0d, planned for %0d", write_edge, release_edge + 6 - late));
+    if (response !== (in_time ? OKAY : SLVERR))
+      fail($sformatf("START taken at P + %0d: response %b", 7 - late, response));
+    $display("last record at edge %0d, START taken at edge %0d (P + %0d): response %b", release_edge, write_edge + 1,
+             write_edge + 1 - release_edge, response);
+    if (in_time) begin
+      run_started = 1;
+      check_counters("START taken in the first cycle after BUSY fell");
+    end else begin
+      finish_run();
+    end
+  endtask
+
+  // REGISTER UNIT OCCUPANCY
+  // A coefficient write and a counter read presented lag axi_clk edges apart. A write that the
+  // unit completes holds it until five edges after the write's take, and the read waits.
+  task automatic counter_behind_write(logic [12:0] address, int lag, logic [1:0] expected, string place);
+    logic [31:0] word;
+    logic [1:0] response;
+    bit complete;
+    int entry;
+    int take;
+    entry = random_range(128, 255);
+    word = random_next();
+    fork
+      axi_write(COEF_BASE + 13'(8 * entry), word, 4'hF, response, complete);
+      begin
+        repeat (lag) axi_edge();
+        check_counter(address, place);
+      end
+    join
+    if (response !== expected)
+      fail($sformatf("%s: coefficient write beside a counter read: response %b, expected %b", place, response, expected));
+    if (read_edge - write_edge != 2 * lag)
+      fail($sformatf("%s: write and read transferred at edges %0d and %0d, planned %0d apart", place, write_edge,
+                     read_edge, 2 * lag));
+    take = read_edge + 1 + (lag == 0 ? 1 : 0);
+    if (expected == OKAY && take < write_edge + 1 + WRITE_HOLD)
+      take = write_edge + 1 + WRITE_HOLD;
+    if (read_take != take)
+      fail($sformatf("%s: read taken at edge %0d, expected %0d", place, read_take, take));
+    if (expected == OKAY) begin
+      coef_expected[2 * entry] = {14'b0, word[17:0]};
+      coef_known[2 * entry] = 1;
+    end
+    $display("%0s: write at edge %0d (%0s), %0s at %0d taken at %0d (A + %0d), read %0d", place, write_edge,
+             expected == OKAY ? "OKAY" : "SLVERR", address == RUN_CYCLES ? "RUN_CYCLES" : "FORCE_STALLS", read_edge,
+             read_take, read_take - read_edge,
+             address == RUN_CYCLES ? expected_cycles(read_take - 1) : expected_stalls(read_take - 1));
+  endtask
+
+  // A write response held on B keeps nothing busy, so a counter read is taken at A + 1.
+  task automatic counter_beside_held_response(logic [12:0] address, string place);
+    logic [1:0] response;
+    bit complete;
+    int guard;
+    write_response_held = 1;
+    fork
+      axi_write(CONTROL, 32'h0, 4'hF, response, complete);
+      begin
+        guard = 0;
+        do begin
+          @(sample_ev);
+          guard++;
+        end while (s_axi_bvalid !== 1'b1 && guard < 100);
+        @(drive_ev);
+        check_counter(address, place);
+        if (s_axi_bvalid !== 1'b1 || complete)
+          fail($sformatf("%s: write response not held during the counter read", place));
+        if (read_take != read_edge + 1)
+          fail($sformatf("%s: read at edge %0d taken at %0d", place, read_edge, read_take));
+        $display("%0s: write at edge %0d, its response held, %0s at %0d taken at %0d, read %0d", place, write_edge,
+                 address == RUN_CYCLES ? "RUN_CYCLES" : "FORCE_STALLS", read_edge, read_take,
+                 address == RUN_CYCLES ? expected_cycles(read_take - 1) : expected_stalls(read_take - 1));
+        write_response_held = 0;
+      end
+    join
+    if (response !== OKAY)
+      fail($sformatf("%s: CONTROL write of 0: response %b", place, response));
+  endtask
+
+  // START presented one axi_clk edge after a window read, which the idle unit takes at once and
+  // which holds it for four edges. START waits for it, and the run's counters start from there.
+  task automatic start_behind_read(logic [12:0] address, logic [31:0] expected);
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    bit complete;
+    bit read_complete;
+    int take;
+    fork
+      axi_read(address, data, read_response, read_complete);
+      begin
+        axi_edge();
+        axi_write(CONTROL, 32'h1, 4'hF, response, complete);
+      end
+    join
+    run_started = 1;
+    if (read_response !== OKAY || data !== expected)
+      fail($sformatf("window read of %h before START: %h %b, expected %h", address, data, read_response, expected));
+    if (response !== OKAY)
+      fail($sformatf("START behind a window read: response %b", response));
+    if (write_edge - read_edge != 2)
+      fail($sformatf("window read and START transferred at edges %0d and %0d, planned 2 apart", read_edge, write_edge));
+    take = write_edge + 1 > read_edge + 1 + READ_HOLD ? write_edge + 1 : read_edge + 1 + READ_HOLD;
+    if (count_start != take)
+      fail($sformatf("START at edge %0d behind a window read at %0d taken at %0d, expected %0d", write_edge, read_edge,
+                     count_start, take));
+    $display("window read of %h at edge %0d, START at %0d taken at %0d (W + %0d)", address, read_edge, write_edge,
+             count_start, count_start - write_edge);
+  endtask
+
   task automatic forget_run();
     for (int e = 0; e < case_k; e++)
       sf_known[e] = 0;
@@ -818,6 +1140,13 @@
 
   // Short sum after every reset; its entries come from the mid-run table.
   task automatic short_sum();
+    short_coefs();
+    start_run();
+    finish_run();
+    check_sf(0, case_k);
+  endtask
+
+  task automatic short_coefs();
     bit stale;
     load_case("short");
     stale = 0;
@@ -827,9 +1156,6 @@
         stale = 1;
     if (stale)
       write_coefs(0, case_k);
-    start_run();
-    finish_run();
-    check_sf(0, case_k);
   endtask
 
   task automatic read_config();
@@ -988,14 +1314,19 @@
     source_gaps = 1;
     ready_mode = seed % 2 == 1 ? READY_LONG : READY_TOGGLE;
     hold_tail = random_range(1, 6);
+    probe_gap = 150;
     start_run();
-    while (sink_count < sink_total - hold_tail)
+    check_counters("right after START");
+    while (sink_count < sink_total - hold_tail) begin
+      probe_counters("during the bp sum");
       @(drive_ev);
+    end
     cycles(random_range(50, 300));
     for (int i = 0; i < 4; i++) begin
       read_status(status);
       if (status[1:0] !== 2'b01 || status[10:8] !== 3'(case_batches - 1))
         fail($sformatf("STATUS %h with %0d records held at the port", status, sink_total - sink_count));
+      check_counters("records held at the port");
       cycles(random_range(10, 100));
     end
     if (force_valid !== 1'b1)
@@ -1004,9 +1335,26 @@
     finish_run();
     check_sf(0, case_k);
 
-    // a fresh run with a ready that toggles every cycle
+    // A short sum with force_ready low from START until every record waits, released up to its
+    // last record, which then ends the run just before the next START.
     ready_mode = READY_TOGGLE;
+    short_coefs();
+    hold_tail = case_records;
+    start_with_read(FORCE_STALLS);
+    while (source_count < source_total)
+      @(drive_ev);
+    cycles(random_range(20, 60));
+    if (force_valid !== 1'b1)
+      fail("no record waiting with force_ready held low");
+    check_counters("every record of a run held");
+    start_at_end("short", seed % 2 == 1);
+    if (seed % 2 == 1)
+      finish_run();
+    check_sf(0, case_k);
+
+    // a fresh run with a ready that toggles every cycle
     short_sum();
+    probe_gap = 0;
     source_gaps = 0;
     ready_mode = READY_ALWAYS;
     run_case("k1", 1);
@@ -1015,12 +1363,22 @@
   task automatic test_batches();
     power_up();
     read_config();
+    probe_gap = 400;
 
     // entries 40 to 255 never written
     run_case("k40", 1);
 
     run_case("k256_n1", 1);
-    run_case("k256_n7", 0);
+
+    // a RUN_CYCLES read waiting with START, a START while BUSY, and a read soon after
+    load_case("k256_n7");
+    start_with_read(RUN_CYCLES);
+    check_counters("soon after START");
+    cycles(random_range(100, 600));
+    write_expect(CONTROL, 32'h1, SLVERR);
+    check_counters("after a START while BUSY");
+    finish_run();
+    check_sf(0, case_k);
 
     // Entries 40 to 255 now hold the K = 256 table, which must not leak into the next K = 40 sum.
     load_case("k40");
@@ -1032,16 +1390,24 @@
     run_case("k1", 1);
     check_sf(1, 40);
 
-    // two sums back to back, same positions, new charges
+    // Two sums back to back, same positions, new charges, and pair_b once more with its START
+    // taken in the first cycle after BUSY falls.
     run_case("pair_a", 1);
-    run_case("pair_b", 0);
+    load_case("pair_b");
+    start_run();
+    start_at_end("pair_b", 1);
+    finish_run();
+    check_sf(0, case_k);
+    probe_gap = 0;
   endtask
 
   task automatic test_n4096();
     power_up();
     read_config();
     ready_mode = READY_ALWAYS;
+    probe_gap = 5000;
     run_case("n4096", 1);
+    probe_gap = 0;
   endtask
 
   task automatic test_axi();
@@ -1070,12 +1436,22 @@
     cycles(40);
     read_expect(STATUS, 0, OKAY);
 
+    // run counters before any run
+    read_expect(RUN_CYCLES, 0, OKAY);
+    read_expect(FORCE_STALLS, 0, OKAY);
+    write_expect(RUN_CYCLES, 32'hFFFF_FFFF, SLVERR);
+    write_expect(FORCE_STALLS, 32'hFFFF_FFFF, SLVERR);
+    write_expect(RUN_CYCLES, 32'h1, SLVERR, 4'b0001);
+    read_expect(13'h0016, 0, SLVERR, 32'h0);
+    write_expect(13'h0019, 32'h1, SLVERR);
+    check_counters("after writes to the counters");
+
     // outside the map
     for (int i = 0; i < 8; i++) begin
       logic [12:0] address;
       case (i)
-        0: address = 13'h0014;
-        1: address = 13'h0018;
+        0: address = 13'h001C;
+        1: address = 13'h0020;
         2: address = 13'h0100;
         3: address = 13'h0400;
         4: address = 13'h07FC;
@@ -1223,8 +1599,14 @@
     load_case("axi_a");
     write_coefs(0, case_k);
     ready_mode = READY_TOGGLE;
+    probe_gap = 200;
     start_run();
+    check_counters("right after START");
     write_expect(CONTROL, 32'h1, SLVERR);
+    check_counters("after a START while BUSY");
+    write_expect(RUN_CYCLES, 32'h0, SLVERR);
+    write_expect(FORCE_STALLS, 32'h0, SLVERR);
+    check_counters("after writes to the counters in a run");
     read_expect(COEF_BASE, 0, SLVERR);
     read_expect(COEF_BASE + 13'd12, 0, SLVERR);
     write_expect(COEF_BASE + 13'd16, 32'h0003_FFFF, SLVERR);
@@ -1235,12 +1617,34 @@
     write_expect(NUM_WAVEVECTORS, 33, OKAY);
     read_expect(NUM_PARTICLES, 17, OKAY);
     read_expect(NUM_WAVEVECTORS, 33, OKAY);
+    check_counters("after N and K written in a run");
+    counter_behind_write(RUN_CYCLES, 0, SLVERR, "refused coefficient write with RUN_CYCLES on the same edge");
+    counter_behind_write(FORCE_STALLS, 1, SLVERR, "refused coefficient write, FORCE_STALLS one axi_clk later");
+    counter_beside_held_response(RUN_CYCLES, "RUN_CYCLES with a write response held");
+    counter_beside_held_response(FORCE_STALLS, "FORCE_STALLS with a write response held");
     read_config();
     read_status(value);
     if (value[1:0] !== 2'b01)
       fail($sformatf("STATUS %h during a run", value));
     finish_run();
+    probe_gap = 0;
     check_sf(0, case_k);
+
+    // writes to the counters after the run change nothing, also with a read waiting beside them
+    write_expect(RUN_CYCLES, 32'h0, SLVERR);
+    write_expect(FORCE_STALLS, 32'hFFFF_FFFF, SLVERR);
+    check_counters("after writes to the counters at the end of a run");
+    for (int i = 0; i < 2; i++) begin
+      logic [12:0] address;
+      address = i == 0 ? RUN_CYCLES : FORCE_STALLS;
+      fork
+        axi_write(address, 32'h0, 4'hF, response, complete);
+        axi_read(address, data, read_response, read_complete);
+      join
+      if (response !== SLVERR || read_response !== OKAY
+          || data !== (i == 0 ? expected_cycles(read_take - 1) : expected_stalls(read_take - 1)))
+        fail($sformatf("write and read of %h together: %b, read %h %b", address, response, data, read_response));
+    end
     read_expect(COEF_BASE + 13'd16, coef_expected[4], OKAY);
     read_expect(COEF_BASE + 13'd4, coef_expected[1], OKAY);
     write_expect(SF_BASE + 13'd8, 32'h1234_5678, SLVERR);
@@ -1250,14 +1654,22 @@
     // the next START takes N and K written during the last run
     load_case("axi_b");
     arm_run();
-    write_expect(CONTROL, 32'h1, OKAY);
-    run_started = 1;
+    if (seed % 2 == 0)
+      start_behind_read(SF_BASE + 13'd12, sf_expected[1][63:32]);
+    else
+      start_behind_read(COEF_BASE + 13'd4, coef_expected[1]);
     read_status(value);
     if (value[1] !== 1'b0)
       fail($sformatf("DONE not cleared by START: STATUS %h", value));
+    check_counters("after the START of axi_b");
     finish_run();
     check_sf(0, case_k);
 
+    // counter reads behind coefficient writes while idle
+    for (int lag = 0; lag < 4; lag++)
+      counter_behind_write(lag % 2 == 0 ? RUN_CYCLES : FORCE_STALLS, lag, OKAY,
+                           $sformatf("coefficient write, counter read %0d axi_clk edges later", lag));
+
     // START and a window read waiting together: START goes first
     load_case("short");
     write_coefs(0, case_k);
@@ -1300,6 +1712,7 @@
       cycles(random_range(1, 40));
     pulse_reset(1, 0, random_range(4, 12));
     access_after_core_reset();
+    check_counters("after a core reset in a run");
     short_sum();
   endtask
 
@@ -1307,6 +1720,7 @@
     logic [31:0] data;
     logic [1:0] response;
     bit complete;
+    int reset_at;
     power_up();
     read_config();
     load_case("mid");
@@ -1316,6 +1730,28 @@
       core_reset_in_run(point);
     core_reset_in_run(random_range(0, 3));
 
+    // A core reset of minimum length in pass two, with stalls counted and a stall at every edge
+    // on its way to the counter. Both counters read 0 from then on until the next START.
+    load_case("mid");
+    ready_mode = READY_TOGGLE;
+    start_run();
+    reset_at = case_n + random_range(30, case_n - 1);
+    while (source_count < reset_at)
+      @(drive_ev);
+    check_counters("before a core reset");
+    if (expected_stalls(read_take - 1) == 0)
+      fail("no stall counted before the core reset");
+    hold_tail = sink_total;
+    cycles(random_range(10, 20));
+    pulse_reset(1, 0, 4);
+    hold_tail = 0;
+    access_after_core_reset();
+    check_counters("after a core reset");
+    cycles(random_range(50, 200));
+    check_counters("idle after a core reset");
+    short_sum();
+    ready_mode = seed % 2 == 0 ? READY_ALWAYS : READY_TOGGLE;
+
     // a core reset right after each particle of a one-batch sum
     load_case("short");
     for (int target = 0; target <= 2 * case_n; target++) begin
@@ -1418,6 +1854,9 @@
           fail($sformatf("STATUS %h: an AXI reset ended the run", status));
       end
     join
+    check_counters("after an AXI reset in a run");
+    cycles(random_range(20, 200));
+    check_counters("later in the run");
     finish_run();
     check_sf(0, case_k);
 
