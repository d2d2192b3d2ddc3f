// Top level of the reciprocal-space Ewald engine: sixteen tiles on a four-pair spine.
module kse_top (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         axi_rst_n,

  // particle port
  input  wire         particle_valid,
  output wire         particle_ready,
  input  wire [103:0] particle_data,

  // force port
  output wire         force_valid,
  input  wire         force_ready,
  output wire [111:0] force_data,

  // AXI4-Lite
  output wire         axi_phase,
  input  wire [12:0]  s_axi_awaddr,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  input  wire [12:0]  s_axi_araddr,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,

  // test
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [31:0]  scan_in,
  output wire [31:0]  scan_out
);

  // Hierarchical parameter references are not legal, so this copy must match
  // the default of kse_tile.
  localparam LANES      = 2;
  localparam FIFO_DEPTH = 32;

  // clocks and resets
  wire         div_clk;
  wire         axi_clk;
  wire         core_rst_n_sync;
  wire         axi_rst_n_sync;
  wire         front_load;
  reg          rst_core_root_q;
  reg          rst_core_seen_q;
  reg          rst_front_q;
  reg          rst_axi_root_q;

  // particle input and sequencer
  wire         pass_start;
  wire         pass_start_two;
  wire [12:0]  pass_count;
  wire         pass_done;
  wire         credits_full;
  wire         read_valid;
  wire [3:0]   read_tile;
  wire         read_lane;
  wire         load_valid;
  wire [3:0]   load_tile;
  wire         load_lane;
  wire [65:0]  load_data;
  wire         fetch_valid;
  wire         fetch_scale;
  wire         fetch_zero;
  wire [4:0]   fetch_slot;
  wire         fetch_last;
  wire         seq_coef_ce;
  wire [7:0]   seq_coef_addr;
  wire         seq_sf_ce;
  wire         seq_sf_we;
  wire [7:0]   seq_sf_addr;
  wire         busy;
  wire         done;
  wire [3:0]   batch;

  // register unit
  wire         start;
  wire [12:0]  num_particles;
  wire [8:0]   num_wavevectors;
  wire         wr_req;
  wire [12:0]  wr_addr;
  wire [31:0]  wr_data;
  wire         wr_strb_ok;
  wire         rd_req;
  wire [12:0]  rd_addr;
  wire         wr_ack_next;
  wire [1:0]   wr_resp_next;
  wire         rd_ack_next;
  wire [1:0]   rd_resp_next;
  wire [31:0]  rd_data_next;
  wire         regs_coef_ce;
  wire         regs_coef_we;
  wire [7:0]   regs_coef_addr;
  wire [33:0]  regs_coef_wdata;
  wire         regs_sf_ce;
  wire [7:0]   regs_sf_addr;

  // memories
  wire [33:0]  coef_data;
  wire [63:0]  sf_data;

  // spine entry
  wire         entry_valid;
  wire [1:0]   entry_op;
  wire [3:0]   entry_tile;
  wire         entry_lane;
  wire [87:0]  entry_data;
  wire         entry_ride_force;
  wire         entry_ride_read;
  wire [15:0]  entry_ride_id;
  wire [15:0]  entry_ride_q;

  // force output
  wire         east_ret_valid;
  wire [31:0]  east_ret_re;
  wire [31:0]  east_ret_im;
  wire         east_ret_credit;

  // column pair 0
  wire         pair0_valid;
  wire [1:0]   pair0_op;
  wire [3:0]   pair0_tile;
  wire         pair0_lane;
  wire [87:0]  pair0_data;
  wire [3:0]   pair0_select;
  wire         pair0_rst_n;
  wire [183:0] pair0_result_x;
  wire [183:0] pair0_result_y;
  wire [183:0] pair0_result_z;
  wire [47:0]  pair0_sum_x;
  wire [47:0]  pair0_sum_y;
  wire [47:0]  pair0_sum_z;
  wire         pair0_ride_force;
  wire         pair0_ride_read;
  wire [15:0]  pair0_ride_id;
  wire [15:0]  pair0_ride_q;
  wire         pair0_ret_valid;
  wire [31:0]  pair0_ret_re;
  wire [31:0]  pair0_ret_im;
  wire         pair0_ret_credit;

  // column pair 1
  wire         pair1_valid;
  wire [1:0]   pair1_op;
  wire [3:0]   pair1_tile;
  wire         pair1_lane;
  wire [87:0]  pair1_data;
  wire [3:0]   pair1_select;
  wire         pair1_rst_n;
  wire [183:0] pair1_result_x;
  wire [183:0] pair1_result_y;
  wire [183:0] pair1_result_z;
  wire [47:0]  pair1_sum_x;
  wire [47:0]  pair1_sum_y;
  wire [47:0]  pair1_sum_z;
  wire         pair1_ride_force;
  wire         pair1_ride_read;
  wire [15:0]  pair1_ride_id;
  wire [15:0]  pair1_ride_q;
  wire         pair1_ret_valid;
  wire [31:0]  pair1_ret_re;
  wire [31:0]  pair1_ret_im;
  wire         pair1_ret_credit;

  // column pair 2
  wire         pair2_valid;
  wire [1:0]   pair2_op;
  wire [3:0]   pair2_tile;
  wire         pair2_lane;
  wire [87:0]  pair2_data;
  wire [3:0]   pair2_select;
  wire         pair2_rst_n;
  wire [183:0] pair2_result_x;
  wire [183:0] pair2_result_y;
  wire [183:0] pair2_result_z;
  wire [47:0]  pair2_sum_x;
  wire [47:0]  pair2_sum_y;
  wire [47:0]  pair2_sum_z;
  wire         pair2_ride_force;
  wire         pair2_ride_read;
  wire [15:0]  pair2_ride_id;
  wire [15:0]  pair2_ride_q;
  wire         pair2_ret_valid;
  wire [31:0]  pair2_ret_re;
  wire [31:0]  pair2_ret_im;
  wire         pair2_ret_credit;

  // column pair 3
  wire         pair3_valid;
  wire [1:0]   pair3_op;
  wire         pair3_lane;
  wire [87:0]  pair3_data;
  wire [3:0]   pair3_select;
  wire         pair3_rst_n;
  wire [183:0] pair3_result_x;
  wire [183:0] pair3_result_y;
  wire [183:0] pair3_result_z;
  wire [47:0]  pair3_sum_x;
  wire [47:0]  pair3_sum_y;
  wire [47:0]  pair3_sum_z;
  wire         pair3_ride_force;
  wire         pair3_ride_read;
  wire [15:0]  pair3_ride_id;
  wire [15:0]  pair3_ride_q;
  wire         pair3_ret_valid;
  wire [31:0]  pair3_ret_re;
  wire [31:0]  pair3_ret_im;
  wire         pair3_ret_credit;

  // CLOCKS
  kse_clock_div u_clock_div (
    .clk        (clk),
    .rst_next   (~core_rst_n_sync),
    .rst        (rst_core_root_q),
    .div_clk    (div_clk),
    .axi_phase  (axi_phase),
    .front_load (front_load)
  );

  kse_clock_mux u_clock_mux (
    .clk       (clk),
    .div_clk   (div_clk),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  // RESETS
  kse_sync u_sync_core (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  kse_sync u_sync_axi (
    .clk (clk),
    .d   (axi_rst_n),
    .q   (axi_rst_n_sync)
  );

  always @(posedge clk) begin
    rst_core_root_q <= ~core_rst_n_sync;
    rst_core_seen_q <= rst_core_root_q;
  end

  // The register unit and the AXI front end take both resets from roots of their own, which
  // load only on edges at which axi_clk does not rise, so no AXI register samples a reset on
  // the edge where it changes. The core one also loads on every edge while the core root is
  // set, when its input is high, so that it is known from power-up. The divider is cleared on
  // the edge after the core root falls, so that root holds one edge longer, and the first
  // axi_clk edge after the clear still finds it set.
  always @(posedge clk) begin
    if (front_load | rst_core_root_q) begin
      rst_front_q <= ~core_rst_n_sync | rst_core_seen_q;
    end
  end

  always @(posedge clk) begin
    if (front_load) begin
      rst_axi_root_q <= ~axi_rst_n_sync;
    end
  end

  // AXI FRONT END AND REGISTERS
  kse_axi_slave u_axi_slave (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .front_load    (front_load),
    .rst_root      (rst_front_q),
    .axi_rst_root  (rst_axi_root_q),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb_ok    (wr_strb_ok),
    .wr_ack_next   (wr_ack_next),
    .wr_resp_next  (wr_resp_next),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_ack_next   (rd_ack_next),
    .rd_resp_next  (rd_resp_next),
    .rd_data_next  (rd_data_next)
  );

  kse_regs #(
    .LANES      (LANES),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_regs (
    .clk             (clk),
    .rst_root        (rst_front_q),
    .axi_rst_root    (rst_axi_root_q),
    .scan_en         (scan_en),
    .wr_req          (wr_req),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_strb_ok      (wr_strb_ok),
    .wr_ack          (),                // the front end copies the next values below
    .wr_resp         (),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_ack          (),
    .rd_resp         (),
    .rd_data         (),
    .wr_ack_next     (wr_ack_next),
    .wr_resp_next    (wr_resp_next),
    .rd_ack_next     (rd_ack_next),
    .rd_resp_next    (rd_resp_next),
    .rd_data_next    (rd_data_next),
    .busy            (busy),
    .done            (done),
    .batch           (batch),
    .start           (start),
    .num_particles   (num_particles),
    .num_wavevectors (num_wavevectors),
    .coef_ce         (regs_coef_ce),
    .coef_we         (regs_coef_we),
    .coef_addr       (regs_coef_addr),
    .coef_wdata      (regs_coef_wdata),
    .coef_data       (coef_data),
    .sf_ce           (regs_sf_ce),
    .sf_addr         (regs_sf_addr),
    .sf_data         (sf_data)
  );

  // SEQUENCER AND TURNAROUND
  kse_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst_root        (rst_core_root_q),
    .start           (start),
    .num_particles   (num_particles),
    .num_wavevectors (num_wavevectors),
    .busy            (busy),
    .done            (done),
    .batch           (batch),
    .pass_count      (pass_count),
    .pass_done       (pass_done),
    .credits_full    (credits_full),
    .read_valid      (read_valid),
    .read_tile       (read_tile),
    .read_lane       (read_lane),
    .return_valid    (pair0_ret_valid),
    .coef_ce         (seq_coef_ce),
    .coef_addr       (seq_coef_addr),
    .sf_ce           (seq_sf_ce),
    .sf_we           (seq_sf_we),
    .sf_addr         (seq_sf_addr),
    .fetch_valid     (fetch_valid),
    .fetch_scale     (fetch_scale),
    .fetch_zero      (fetch_zero),
    .fetch_slot      (fetch_slot),
    .fetch_last      (fetch_last)
  );

  kse_turnaround #(
    .LANES (LANES)
  ) u_turnaround (
    .clk            (clk),
    .rst_root       (rst_core_root_q),
    .scan_en        (scan_en),
    .fetch_valid    (fetch_valid),
    .fetch_scale    (fetch_scale),
    .fetch_zero     (fetch_zero),
    .fetch_slot     (fetch_slot),
    .fetch_last     (fetch_last),
    .coef_data      (coef_data),
    .sf_data        (sf_data),
    .load_valid     (load_valid),
    .load_tile      (load_tile),
    .load_lane      (load_lane),
    .load_data      (load_data),
    .pass_start     (pass_start),
    .pass_start_two (pass_start_two)
  );

  // MEMORIES
  kse_sram_coef u_sram_coef (
    .clk       (clk),
    .rst_root  (rst_core_root_q),
    .run_ce    (seq_coef_ce),
    .run_addr  (seq_coef_addr),
    .axi_ce    (regs_coef_ce),
    .axi_we    (regs_coef_we),
    .axi_addr  (regs_coef_addr),
    .axi_wdata (regs_coef_wdata),
    .rd_data   (coef_data)
  );

  kse_sram_sf u_sram_sf (
    .clk       (clk),
    .rst_root  (rst_core_root_q),
    .run_ce    (seq_sf_ce),
    .run_we    (seq_sf_we),
    .run_addr  (seq_sf_addr),
    .run_wdata ({pair0_ret_im, pair0_ret_re}),
    .axi_ce    (regs_sf_ce),
    .axi_addr  (regs_sf_addr),
    .rd_data   (sf_data)
  );

  // PARTICLE INPUT
  kse_particle_in #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_particle_in (
    .clk            (clk),
    .rst_root       (rst_core_root_q),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .pass_start     (pass_start),
    .pass_start_two (pass_start_two),
    .pass_count     (pass_count),
    .pass_done      (pass_done),
    .credits_full   (credits_full),
    .credit_return  (pair0_ret_credit),
    .read_valid     (read_valid),
    .read_tile      (read_tile),
    .read_lane      (read_lane),
    .load_valid     (load_valid),
    .load_tile      (load_tile),
    .load_lane      (load_lane),
    .load_data      (load_data),
    .spine_valid    (entry_valid),
    .spine_op       (entry_op),
    .spine_tile     (entry_tile),
    .spine_lane     (entry_lane),
    .spine_data     (entry_data),
    .ride_force     (entry_ride_force),
    .ride_read      (entry_ride_read),
    .ride_id        (entry_ride_id),
    .ride_q         (entry_ride_q)
  );

  // SPINE

  kse_spine_stage #(
    .PAIR (0)
  ) u_spine_0 (
    .clk           (clk),
    .rst_root      (rst_core_root_q),
    .in_valid      (entry_valid),
    .in_op         (entry_op),
    .in_tile       (entry_tile),
    .in_lane       (entry_lane),
    .in_data       (entry_data),
    .bcast_valid   (pair0_valid),
    .bcast_op      (pair0_op),
    .bcast_tile    (pair0_tile),
    .bcast_lane    (pair0_lane),
    .bcast_data    (pair0_data),
    .bcast_select  (pair0_select),
    .tile_rst_n    (pair0_rst_n),
    .result_x      (pair0_result_x),
    .result_y      (pair0_result_y),
    .result_z      (pair0_result_z),
    .sum_in_x      (48'd0),
    .sum_in_y      (48'd0),
    .sum_in_z      (48'd0),
    .sum_x         (pair0_sum_x),
    .sum_y         (pair0_sum_y),
    .sum_z         (pair0_sum_z),
    .ride_in_force (entry_ride_force),
    .ride_in_read  (entry_ride_read),
    .ride_in_id    (entry_ride_id),
    .ride_in_q     (entry_ride_q),
    .ride_force    (pair0_ride_force),
    .ride_read     (pair0_ride_read),
    .ride_id       (pair0_ride_id),
    .ride_q        (pair0_ride_q),
    .ret_in_valid  (pair1_ret_valid),
    .ret_in_re     (pair1_ret_re),
    .ret_in_im     (pair1_ret_im),
    .ret_in_credit (pair1_ret_credit),
    .ret_valid     (pair0_ret_valid),
    .ret_re        (pair0_ret_re),
    .ret_im        (pair0_ret_im),
    .ret_credit    (pair0_ret_credit)
  );

  kse_spine_stage #(
    .PAIR (1)
  ) u_spine_1 (
    .clk           (clk),
    .rst_root      (rst_core_root_q),
    .in_valid      (pair0_valid),
    .in_op         (pair0_op),
    .in_tile       (pair0_tile),
    .in_lane       (pair0_lane),
    .in_data       (pair0_data),
    .bcast_valid   (pair1_valid),
    .bcast_op      (pair1_op),
    .bcast_tile    (pair1_tile),
    .bcast_lane    (pair1_lane),
    .bcast_data    (pair1_data),
    .bcast_select  (pair1_select),
    .tile_rst_n    (pair1_rst_n),
    .result_x      (pair1_result_x),
    .result_y      (pair1_result_y),
    .result_z      (pair1_result_z),
    .sum_in_x      (pair0_sum_x),
    .sum_in_y      (pair0_sum_y),
    .sum_in_z      (pair0_sum_z),
    .sum_x         (pair1_sum_x),
    .sum_y         (pair1_sum_y),
    .sum_z         (pair1_sum_z),
    .ride_in_force (pair0_ride_force),
    .ride_in_read  (pair0_ride_read),
    .ride_in_id    (pair0_ride_id),
    .ride_in_q     (pair0_ride_q),
    .ride_force    (pair1_ride_force),
    .ride_read     (pair1_ride_read),
    .ride_id       (pair1_ride_id),
    .ride_q        (pair1_ride_q),
    .ret_in_valid  (pair2_ret_valid),
    .ret_in_re     (pair2_ret_re),
    .ret_in_im     (pair2_ret_im),
    .ret_in_credit (pair2_ret_credit),
    .ret_valid     (pair1_ret_valid),
    .ret_re        (pair1_ret_re),
    .ret_im        (pair1_ret_im),
    .ret_credit    (pair1_ret_credit)
  );

  kse_spine_stage #(
    .PAIR (2)
  ) u_spine_2 (
    .clk           (clk),
    .rst_root      (rst_core_root_q),
    .in_valid      (pair1_valid),
    .in_op         (pair1_op),
    .in_tile       (pair1_tile),
    .in_lane       (pair1_lane),
    .in_data       (pair1_data),
    .bcast_valid   (pair2_valid),
    .bcast_op      (pair2_op),
    .bcast_tile    (pair2_tile),
    .bcast_lane    (pair2_lane),
    .bcast_data    (pair2_data),
    .bcast_select  (pair2_select),
    .tile_rst_n    (pair2_rst_n),
    .result_x      (pair2_result_x),
    .result_y      (pair2_result_y),
    .result_z      (pair2_result_z),
    .sum_in_x      (pair1_sum_x),
    .sum_in_y      (pair1_sum_y),
    .sum_in_z      (pair1_sum_z),
    .sum_x         (pair2_sum_x),
    .sum_y         (pair2_sum_y),
    .sum_z         (pair2_sum_z),
    .ride_in_force (pair1_ride_force),
    .ride_in_read  (pair1_ride_read),
    .ride_in_id    (pair1_ride_id),
    .ride_in_q     (pair1_ride_q),
    .ride_force    (pair2_ride_force),
    .ride_read     (pair2_ride_read),
    .ride_id       (pair2_ride_id),
    .ride_q        (pair2_ride_q),
    .ret_in_valid  (pair3_ret_valid),
    .ret_in_re     (pair3_ret_re),
    .ret_in_im     (pair3_ret_im),
    .ret_in_credit (pair3_ret_credit),
    .ret_valid     (pair2_ret_valid),
    .ret_re        (pair2_ret_re),
    .ret_im        (pair2_ret_im),
    .ret_credit    (pair2_ret_credit)
  );

  kse_spine_stage #(
    .PAIR (3)
  ) u_spine_3 (
    .clk           (clk),
    .rst_root      (rst_core_root_q),
    .in_valid      (pair2_valid),
    .in_op         (pair2_op),
    .in_tile       (pair2_tile),
    .in_lane       (pair2_lane),
    .in_data       (pair2_data),
    .bcast_valid   (pair3_valid),
    .bcast_op      (pair3_op),
    .bcast_tile    (),
    .bcast_lane    (pair3_lane),
    .bcast_data    (pair3_data),
    .bcast_select  (pair3_select),
    .tile_rst_n    (pair3_rst_n),
    .result_x      (pair3_result_x),
    .result_y      (pair3_result_y),
    .result_z      (pair3_result_z),
    .sum_in_x      (pair2_sum_x),
    .sum_in_y      (pair2_sum_y),
    .sum_in_z      (pair2_sum_z),
    .sum_x         (pair3_sum_x),
    .sum_y         (pair3_sum_y),
    .sum_z         (pair3_sum_z),
    .ride_in_force (pair2_ride_force),
    .ride_in_read  (pair2_ride_read),
    .ride_in_id    (pair2_ride_id),
    .ride_in_q     (pair2_ride_q),
    .ride_force    (pair3_ride_force),
    .ride_read     (pair3_ride_read),
    .ride_id       (pair3_ride_id),
    .ride_q        (pair3_ride_q),
    .ret_in_valid  (east_ret_valid),
    .ret_in_re     (east_ret_re),
    .ret_in_im     (east_ret_im),
    .ret_in_credit (east_ret_credit),
    .ret_valid     (pair3_ret_valid),
    .ret_re        (pair3_ret_re),
    .ret_im        (pair3_ret_im),
    .ret_credit    (pair3_ret_credit)
  );

  // FORCE OUTPUT
  kse_force_out #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_force_out (
    .clk         (clk),
    .rst_root    (rst_core_root_q),
    .scan_en     (scan_en),
    .sum_x       (pair3_sum_x),
    .sum_y       (pair3_sum_y),
    .sum_z       (pair3_sum_z),
    .ride_force  (pair3_ride_force),
    .ride_read   (pair3_ride_read),
    .ride_id     (pair3_ride_id),
    .ride_q      (pair3_ride_q),
    .force_valid (force_valid),
    .force_ready (force_ready),
    .force_data  (force_data),
    .ret_valid   (east_ret_valid),
    .ret_re      (east_ret_re),
    .ret_im      (east_ret_im),
    .ret_credit  (east_ret_credit)
  );

  // TILES
  // Tile t stands in column t/2, row t%2 (north when odd), and belongs to column pair t/4.
  kse_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (pair0_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .bcast_valid  (pair0_valid),
    .bcast_op     (pair0_op),
    .bcast_select (pair0_select[0]),
    .bcast_lane   (pair0_lane),
    .bcast_data   (pair0_data),
    .result_x     (pair0_result_x[45:0]),
    .result_y     (pair0_result_y[45:0]),
    .result_z     (pair0_result_z[45:0])
  );

  kse_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (pair0_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .bcast_valid  (pair0_valid),
    .bcast_op     (pair0_op),
    .bcast_select (pair0_select[1]),
    .bcast_lane   (pair0_lane),
    .bcast_data   (pair0_data),
    .result_x     (pair0_result_x[91:46]),
    .result_y     (pair0_result_y[91:46]),
    .result_z     (pair0_result_z[91:46])
  );

  kse_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (pair0_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .bcast_valid  (pair0_valid),
    .bcast_op     (pair0_op),
    .bcast_select (pair0_select[2]),
    .bcast_lane   (pair0_lane),
    .bcast_data   (pair0_data),
    .result_x     (pair0_result_x[137:92]),
    .result_y     (pair0_result_y[137:92]),
    .result_z     (pair0_result_z[137:92])
  );

  kse_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (pair0_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .bcast_valid  (pair0_valid),
    .bcast_op     (pair0_op),
    .bcast_select (pair0_select[3]),
    .bcast_lane   (pair0_lane),
    .bcast_data   (pair0_data),
    .result_x     (pair0_result_x[183:138]),
    .result_y     (pair0_result_y[183:138]),
    .result_z     (pair0_result_z[183:138])
  );

  kse_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (pair1_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .bcast_valid  (pair1_valid),
    .bcast_op     (pair1_op),
    .bcast_select (pair1_select[0]),
    .bcast_lane   (pair1_lane),
    .bcast_data   (pair1_data),
    .result_x     (pair1_result_x[45:0]),
    .result_y     (pair1_result_y[45:0]),
    .result_z     (pair1_result_z[45:0])
  );

  kse_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (pair1_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .bcast_valid  (pair1_valid),
    .bcast_op     (pair1_op),
    .bcast_select (pair1_select[1]),
    .bcast_lane   (pair1_lane),
    .bcast_data   (pair1_data),
    .result_x     (pair1_result_x[91:46]),
    .result_y     (pair1_result_y[91:46]),
    .result_z     (pair1_result_z[91:46])
  );

  kse_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (pair1_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .bcast_valid  (pair1_valid),
    .bcast_op     (pair1_op),
    .bcast_select (pair1_select[2]),
    .bcast_lane   (pair1_lane),
    .bcast_data   (pair1_data),
    .result_x     (pair1_result_x[137:92]),
    .result_y     (pair1_result_y[137:92]),
    .result_z     (pair1_result_z[137:92])
  );

  kse_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (pair1_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .bcast_valid  (pair1_valid),
    .bcast_op     (pair1_op),
    .bcast_select (pair1_select[3]),
    .bcast_lane   (pair1_lane),
    .bcast_data   (pair1_data),
    .result_x     (pair1_result_x[183:138]),
    .result_y     (pair1_result_y[183:138]),
    .result_z     (pair1_result_z[183:138])
  );

  kse_tile u_tile_8 (
    .clk          (clk),
    .rst_n        (pair2_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:16]),
    .scan_out     (scan_out[17:16]),
    .bcast_valid  (pair2_valid),
    .bcast_op     (pair2_op),
    .bcast_select (pair2_select[0]),
    .bcast_lane   (pair2_lane),
    .bcast_data   (pair2_data),
    .result_x     (pair2_result_x[45:0]),
    .result_y     (pair2_result_y[45:0]),
    .result_z     (pair2_result_z[45:0])
  );

  kse_tile u_tile_9 (
    .clk          (clk),
    .rst_n        (pair2_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:18]),
    .scan_out     (scan_out[19:18]),
    .bcast_valid  (pair2_valid),
    .bcast_op     (pair2_op),
    .bcast_select (pair2_select[1]),
    .bcast_lane   (pair2_lane),
    .bcast_data   (pair2_data),
    .result_x     (pair2_result_x[91:46]),
    .result_y     (pair2_result_y[91:46]),
    .result_z     (pair2_result_z[91:46])
  );

  kse_tile u_tile_10 (
    .clk          (clk),
    .rst_n        (pair2_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[21:20]),
    .scan_out     (scan_out[21:20]),
    .bcast_valid  (pair2_valid),
    .bcast_op     (pair2_op),
    .bcast_select (pair2_select[2]),
    .bcast_lane   (pair2_lane),
    .bcast_data   (pair2_data),
    .result_x     (pair2_result_x[137:92]),
    .result_y     (pair2_result_y[137:92]),
    .result_z     (pair2_result_z[137:92])
  );

  kse_tile u_tile_11 (
    .clk          (clk),
    .rst_n        (pair2_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:22]),
    .scan_out     (scan_out[23:22]),
    .bcast_valid  (pair2_valid),
    .bcast_op     (pair2_op),
    .bcast_select (pair2_select[3]),
    .bcast_lane   (pair2_lane),
    .bcast_data   (pair2_data),
    .result_x     (pair2_result_x[183:138]),
    .result_y     (pair2_result_y[183:138]),
    .result_z     (pair2_result_z[183:138])
  );

  kse_tile u_tile_12 (
    .clk          (clk),
    .rst_n        (pair3_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[25:24]),
    .scan_out     (scan_out[25:24]),
    .bcast_valid  (pair3_valid),
    .bcast_op     (pair3_op),
    .bcast_select (pair3_select[0]),
    .bcast_lane   (pair3_lane),
    .bcast_data   (pair3_data),
    .result_x     (pair3_result_x[45:0]),
    .result_y     (pair3_result_y[45:0]),
    .result_z     (pair3_result_z[45:0])
  );

  kse_tile u_tile_13 (
    .clk          (clk),
    .rst_n        (pair3_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:26]),
    .scan_out     (scan_out[27:26]),
    .bcast_valid  (pair3_valid),
    .bcast_op     (pair3_op),
    .bcast_select (pair3_select[1]),
    .bcast_lane   (pair3_lane),
    .bcast_data   (pair3_data),
    .result_x     (pair3_result_x[91:46]),
    .result_y     (pair3_result_y[91:46]),
    .result_z     (pair3_result_z[91:46])
  );

  kse_tile u_tile_14 (
    .clk          (clk),
    .rst_n        (pair3_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[29:28]),
    .scan_out     (scan_out[29:28]),
    .bcast_valid  (pair3_valid),
    .bcast_op     (pair3_op),
    .bcast_select (pair3_select[2]),
    .bcast_lane   (pair3_lane),
    .bcast_data   (pair3_data),
    .result_x     (pair3_result_x[137:92]),
    .result_y     (pair3_result_y[137:92]),
    .result_z     (pair3_result_z[137:92])
  );

  kse_tile u_tile_15 (
    .clk          (clk),
    .rst_n        (pair3_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:30]),
    .scan_out     (scan_out[31:30]),
    .bcast_valid  (pair3_valid),
    .bcast_op     (pair3_op),
    .bcast_select (pair3_select[3]),
    .bcast_lane   (pair3_lane),
    .bcast_data   (pair3_data),
    .result_x     (pair3_result_x[183:138]),
    .result_y     (pair3_result_y[183:138]),
    .result_z     (pair3_result_z[183:138])
  );

endmodule
