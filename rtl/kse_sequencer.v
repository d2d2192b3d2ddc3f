// Batch sequencer: index loads, both passes, readback and the scaled loads.
module kse_sequencer #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst_root,

  // register unit
  input  wire        start,
  input  wire [12:0] num_particles,
  input  wire [8:0]  num_wavevectors,
  output wire        busy,
  output wire        done,
  output wire [3:0]  batch,

  // particle port
  output wire [12:0] pass_count,
  input  wire        pass_done,
  input  wire        credits_full,

  // read words to the spine entry
  output wire        read_valid,
  output wire [3:0]  read_tile,
  output wire        read_lane,

  // returned read results
  input  wire        return_valid,

  // memory requests
  output wire        coef_ce,
  output wire [7:0]  coef_addr,
  output wire        sf_ce,
  output wire        sf_we,
  output wire [7:0]  sf_addr,

  // fetch information to the turnaround
  output wire        fetch_valid,
  output wire        fetch_scale,
  output wire        fetch_zero,
  output wire [4:0]  fetch_slot,
  output wire        fetch_last
);

  localparam SLOTS      = 16 * LANES;
  localparam SLOT_BITS  = (LANES == 1) ? 4 : 5;
  localparam BATCH_BITS = 8 - SLOT_BITS;

  // A load word enters the spine five edges after its memory request. After
  // this wait the first index load enters 15 edges after the last pass-two
  // particle, one edge after that particle left the last tile output register.
  localparam DRAIN_CYCLES = 9;

  localparam S_IDLE     = 4'd0;
  localparam S_INDEX    = 4'd1;
  localparam S_PASS_ONE = 4'd2;
  localparam S_READBACK = 4'd3;
  localparam S_RETURN   = 4'd4;
  localparam S_SCALE    = 4'd5;
  localparam S_PASS_TWO = 4'd6;
  localparam S_DRAIN    = 4'd7;
  localparam S_FINISH   = 4'd8;

  reg                  rst_region_q;
  reg                  rst_q;

  reg [3:0]            state_q;
  reg                  busy_q;
  reg                  done_q;
  reg [BATCH_BITS-1:0] batch_q;
  reg [12:0]           run_n_q;
  reg [8:0]            run_k_q;
  reg [SLOT_BITS-1:0]  slot_q;
  reg [SLOT_BITS-1:0]  ret_slot_q;
  reg [3:0]            drain_q;

  reg                  read_valid_q;
  reg [3:0]            read_tile_q;
  reg                  read_lane_q;

  reg                  fetch_valid_q;
  reg                  fetch_scale_q;
  reg                  fetch_zero_q;
  reg [4:0]            fetch_slot_q;
  reg                  fetch_last_q;

  wire [7:0]           entry;
  wire [7:0]           ret_entry;
  wire                 in_range;
  wire                 ret_in_range;
  wire [8:0]           next_base;
  wire                 last_batch;
  wire                 last_slot;
  wire                 issuing;
  wire                 reading;
  reg  [4:0]           slot_wide;
  reg  [3:0]           batch_wide;

  // RESET
  always @(posedge clk) begin
    rst_region_q <= rst_root;
    rst_q        <= rst_region_q;
  end

  // SLOTS AND ENTRIES
  always @(*) begin
    slot_wide                  = 5'd0;
    slot_wide[SLOT_BITS-1:0]   = slot_q;
    batch_wide                 = 4'd0;
    batch_wide[BATCH_BITS-1:0] = batch_q;
  end

  assign entry        = {batch_q, slot_q};
  assign ret_entry    = {batch_q, ret_slot_q};
  assign in_range     = {1'b0, entry} < run_k_q;
  assign ret_in_range = {1'b0, ret_entry} < run_k_q;
  assign next_base    = {{1'b0, batch_q} + 1'b1, {SLOT_BITS{1'b0}}};
  assign last_batch   = next_base >= run_k_q;
  assign last_slot    = (slot_q == SLOTS - 1);
  assign issuing      = (state_q == S_INDEX) | (state_q == S_SCALE);
  assign reading      = ((state_q == S_PASS_ONE) & pass_done) | (state_q == S_READBACK);

  // STATE
  always @(posedge clk) begin
    if (rst_q) begin
      state_q <= S_IDLE;
      busy_q  <= 1'b0;
      done_q  <= 1'b0;
      batch_q <= {BATCH_BITS{1'b0}};
      slot_q  <= {SLOT_BITS{1'b0}};
      drain_q <= 4'd0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (start) begin
            state_q <= S_INDEX;
            busy_q  <= 1'b1;
            done_q  <= 1'b0;
            batch_q <= {BATCH_BITS{1'b0}};
            slot_q  <= {SLOT_BITS{1'b0}};
          end
        end
        S_INDEX: begin
          slot_q <= slot_q + 1'b1;
          if (last_slot) begin
            state_q <= S_PASS_ONE;
          end
        end
        S_PASS_ONE: begin
          if (pass_done) begin
            slot_q  <= slot_q + 1'b1;
            state_q <= S_READBACK;
          end
        end
        S_READBACK: begin
          slot_q <= slot_q + 1'b1;
          if (last_slot) begin
            state_q <= S_RETURN;
          end
        end
        S_RETURN: begin
          if (return_valid & (ret_slot_q == SLOTS - 1)) begin
            state_q <= S_SCALE;
          end
        end
        S_SCALE: begin
          slot_q <= slot_q + 1'b1;
          if (last_slot) begin
            state_q <= S_PASS_TWO;
          end
        end
        S_PASS_TWO: begin
          if (pass_done) begin
            if (last_batch) begin
              state_q <= S_FINISH;
            end else begin
              state_q <= S_DRAIN;
              batch_q <= batch_q + 1'b1;
              drain_q <= DRAIN_CYCLES - 1;
            end
          end
        end
        S_DRAIN: begin
          drain_q <= drain_q - 4'd1;
          if (drain_q == 4'd0) begin
            state_q <= S_INDEX;
          end
        end
        S_FINISH: begin
          if (credits_full) begin
            state_q <= S_IDLE;
            busy_q  <= 1'b0;
            done_q  <= 1'b1;
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // RUN SIZE
  always @(posedge clk) begin
    if ((state_q == S_IDLE) & start) begin
      run_n_q <= num_particles;
      run_k_q <= num_wavevectors;
    end
  end

  // RETURN COUNTER
  always @(posedge clk) begin
    if (rst_q) begin
      ret_slot_q <= {SLOT_BITS{1'b0}};
    end else if (return_valid) begin
      ret_slot_q <= ret_slot_q + 1'b1;
    end
  end

  // READ WORDS
  always @(posedge clk) begin
    if (rst_q) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= reading;
    end
  end

  always @(posedge clk) begin
    read_tile_q <= (LANES == 1) ? slot_wide[3:0] : slot_wide[4:1];
    read_lane_q <= (LANES == 1) ? 1'b0 : slot_q[0];
  end

  // MEMORY REQUESTS
  // Read results come back only during readback, when no fetch is issued.
  assign coef_ce   = issuing & in_range;
  assign coef_addr = entry;
  assign sf_ce     = return_valid | ((state_q == S_SCALE) & in_range);
  assign sf_we     = return_valid & ret_in_range;
  assign sf_addr   = return_valid ? ret_entry : entry;

  // FETCH INFORMATION
  always @(posedge clk) begin
    if (rst_q) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= issuing;
    end
  end

  always @(posedge clk) begin
    fetch_scale_q <= (state_q == S_SCALE);
    fetch_zero_q  <= ~in_range;
    fetch_slot_q  <= slot_wide;
    fetch_last_q  <= last_slot;
  end

  assign busy        = busy_q;
  assign done        = done_q;
  assign batch       = batch_wide;
  assign pass_count  = run_n_q;
  assign read_valid  = read_valid_q;
  assign read_tile   = read_tile_q;
  assign read_lane   = read_lane_q;
  assign fetch_valid = fetch_valid_q;
  assign fetch_scale = fetch_scale_q;
  assign fetch_zero  = fetch_zero_q;
  assign fetch_slot  = fetch_slot_q;
  assign fetch_last  = fetch_last_q;

endmodule
