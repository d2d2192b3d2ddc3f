// Particle port: input register, pass and credit counters, and the spine entry.
module kse_particle_in #(
  parameter FIFO_DEPTH = 32
) (
  input  wire         clk,
  input  wire         rst_root,

  // particle port
  input  wire         particle_valid,
  output wire         particle_ready,
  input  wire [103:0] particle_data,

  // pass control
  input  wire         pass_start,
  input  wire         pass_start_two,
  input  wire [12:0]  pass_count,
  output wire         pass_done,
  output wire         credits_full,
  input  wire         credit_return,

  // words from the sequencer and the turnaround
  input  wire         read_valid,
  input  wire [3:0]   read_tile,
  input  wire         read_lane,
  input  wire         load_valid,
  input  wire [3:0]   load_tile,
  input  wire         load_lane,
  input  wire [65:0]  load_data,

  // spine entry
  output wire         spine_valid,
  output wire [1:0]   spine_op,
  output wire [3:0]   spine_tile,
  output wire         spine_lane,
  output wire [87:0]  spine_data,
  output wire         ride_force,
  output wire         ride_read,
  output wire [15:0]  ride_id,
  output wire [15:0]  ride_q
);

  localparam OP_PASS_ONE = 2'd0;
  localparam OP_PASS_TWO = 2'd1;
  localparam OP_LOAD     = 2'd2;
  localparam OP_READ     = 2'd3;

  reg         rst_region_q;
  reg         rst_q;
  reg         ready_q;
  reg         two_q;      // pass two in progress
  reg [12:0]  remaining_q;
  reg [5:0]   credit_q;
  reg         done_q;
  reg         xfer_q;
  reg         xfer_two_q;
  reg [103:0] data_q;

  wire        transfer;
  wire        take;
  wire        remaining_more;
  wire        credit_more;
  wire        two_next;
  wire        ready_d;
  wire [5:0]  credit_given;

  // RESET
  always @(posedge clk) begin
    rst_region_q <= rst_root;
    rst_q        <= rst_region_q;
  end

  // INPUT REGISTER
  assign transfer = particle_valid & ready_q;
  assign take     = transfer & two_q;

  always @(posedge clk) begin
    data_q <= particle_data;
  end

  always @(posedge clk) begin
    if (rst_q) begin
      xfer_q     <= 1'b0;
      xfer_two_q <= 1'b0;
    end else begin
      xfer_q     <= transfer;
      xfer_two_q <= two_q;
    end
  end

  // PASS COUNTER
  always @(posedge clk) begin
    if (rst_q) begin
      remaining_q <= 13'd0;
      two_q       <= 1'b0;
    end else if (pass_start) begin
      remaining_q <= pass_count;
      two_q       <= pass_start_two;
    end else if (transfer) begin
      remaining_q <= remaining_q - 13'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_q) begin
      done_q <= 1'b0;
    end else begin
      done_q <= transfer & (remaining_q == 13'd1);
    end
  end

  // CREDITS
  assign credit_given = credit_q + {5'd0, credit_return};

  always @(posedge clk) begin
    if (rst_q) begin
      credit_q <= FIFO_DEPTH[5:0];
    end else if (take) begin
      credit_q <= credit_given - 6'd1;
    end else begin
      credit_q <= credit_given;
    end
  end

  // READY
  // Only a few gates stand between particle_valid and the ready register.
  assign remaining_more = pass_start | (remaining_q > 13'd1) | ((remaining_q == 13'd1) & ~transfer);
  assign credit_more    = (credit_q > 6'd1) | credit_return | ((credit_q == 6'd1) & ~take);
  assign two_next       = pass_start ? pass_start_two : two_q;
  assign ready_d        = remaining_more & (~two_next | credit_more);

  // The port register is cleared one cycle ahead of the units behind it.
  always @(posedge clk) begin
    if (rst_region_q | rst_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  // SPINE ENTRY
  // Particles, reads and loads never meet, because ready is low while words are sent.
  assign spine_valid = xfer_q | read_valid | load_valid;
  assign spine_op    = xfer_q ? (xfer_two_q ? OP_PASS_TWO : OP_PASS_ONE) : (read_valid ? OP_READ : OP_LOAD);
  assign spine_tile  = read_valid ? read_tile : load_tile;
  assign spine_lane  = read_valid ? read_lane : load_lane;
  assign spine_data  = xfer_q ? data_q[87:0] : {22'd0, load_data};

  assign ride_force = xfer_q & xfer_two_q;
  assign ride_read  = read_valid;
  assign ride_id    = data_q[103:88];
  assign ride_q     = data_q[87:72];

  assign particle_ready = ready_q;
  assign pass_done      = done_q;
  assign credits_full   = (credit_q == FIFO_DEPTH[5:0]);

endmodule
