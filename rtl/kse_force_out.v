// East end of the spine: readback rounding, charge multiply and the force FIFO.
module kse_force_out #(
  parameter FIFO_DEPTH = 32
) (
  input  wire         clk,
  input  wire         rst_root,
  input  wire         scan_en,

  // sum and ride from the last column pair
  input  wire [47:0]  sum_x,
  input  wire [47:0]  sum_y,
  input  wire [47:0]  sum_z,
  input  wire         ride_force,
  input  wire         ride_read,
  input  wire [15:0]  ride_id,
  input  wire [15:0]  ride_q,

  // force port
  output wire         force_valid,
  input  wire         force_ready,
  output wire [111:0] force_data,

  // return path to the west
  output wire         ret_valid,
  output wire [31:0]  ret_re,
  output wire [31:0]  ret_im,
  output wire         ret_credit
);

  localparam ENTRIES = FIFO_DEPTH - 1;  // the output register holds one more record
  localparam integer LAST = ENTRIES - 1;

  reg          rst_region_q;
  reg          rst_q;

  reg          round_valid_q;
  reg  [31:0]  round_re_q;
  reg  [31:0]  round_im_q;

  reg          mul_valid_q;
  reg  [15:0]  mul_id_q;
  reg  [23:0]  low_low_x_q;
  reg  [32:0]  low_high_x_q;
  reg  [32:0]  high_low_x_q;
  reg  [30:0]  high_high_x_q;
  reg  [23:0]  low_low_y_q;
  reg  [32:0]  low_high_y_q;
  reg  [32:0]  high_low_y_q;
  reg  [30:0]  high_high_y_q;
  reg  [23:0]  low_low_z_q;
  reg  [32:0]  low_high_z_q;
  reg  [32:0]  high_low_z_q;
  reg  [30:0]  high_high_z_q;

  reg          rec_valid_q;
  reg  [111:0] rec_q;

  reg  [111:0] head;
  reg  [4:0]   wr_ptr_q;
  reg  [4:0]   rd_ptr_q;
  reg  [5:0]   count_q;

  reg          out_valid_q;
  reg  [111:0] out_q;
  reg          credit_q;

  wire         round_gclk;

  wire [31:0]  low_low_x;
  wire [31:0]  low_low_y;
  wire [31:0]  low_low_z;
  wire [31:0]  high_high_x;
  wire [31:0]  high_high_y;
  wire [31:0]  high_high_z;
  wire [54:0]  upper_x;
  wire [54:0]  upper_y;
  wire [54:0]  upper_z;

  wire [5:0]   count_up;
  wire [5:0]   count_down;
  wire [4:0]   wr_ptr_up;
  wire [4:0]   rd_ptr_up;
  wire         pop;
  wire         out_free;
  wire         fifo_empty;
  wire         bypass;
  wire         fifo_write;
  wire         fifo_read;
  wire         out_load;
  wire         out_gclk;
  wire [111:0] entry [0:ENTRIES-1];

  integer i;
  genvar  e;

  // RESET
  always @(posedge clk) begin
    rst_region_q <= rst_root;
    rst_q        <= rst_region_q;
  end

  // READBACK ROUNDING
  kse_clock_gate u_gate_round (
    .clk         (clk),
    .enable      (ride_read),
    .test_enable (scan_en),
    .gclk        (round_gclk)
  );

  // Adding 2^13 ahead of the shift by 14 carries into bit 14 exactly when bit 13 is set.
  always @(posedge round_gclk) begin
    round_re_q <= sum_x[45:14] + {31'd0, sum_x[13]};
    round_im_q <= sum_y[45:14] + {31'd0, sum_y[13]};
  end

  always @(posedge clk) begin
    if (rst_q) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= ride_read;
    end
  end

  // CHARGE MULTIPLY, PARTIAL PRODUCTS
  // The sum is split into 24-bit halves and the charge into bytes, so each of
  // the four products of this stage is at most 25 x 9 bits. Bits that can
  // never reach the force are not kept.
  assign low_low_x   = sum_x[23:0] * ride_q[7:0];
  assign low_low_y   = sum_y[23:0] * ride_q[7:0];
  assign low_low_z   = sum_z[23:0] * ride_q[7:0];
  assign high_high_x = $signed(sum_x[47:24]) * $signed(ride_q[15:8]);
  assign high_high_y = $signed(sum_y[47:24]) * $signed(ride_q[15:8]);
  assign high_high_z = $signed(sum_z[47:24]) * $signed(ride_q[15:8]);

  always @(posedge clk) begin
    low_low_x_q   <= low_low_x[31:8];
    low_high_x_q  <= $signed({1'b0, sum_x[23:0]}) * $signed(ride_q[15:8]);
    high_low_x_q  <= $signed(sum_x[47:24]) * $signed({1'b0, ride_q[7:0]});
    high_high_x_q <= high_high_x[30:0];
    low_low_y_q   <= low_low_y[31:8];
    low_high_y_q  <= $signed({1'b0, sum_y[23:0]}) * $signed(ride_q[15:8]);
    high_low_y_q  <= $signed(sum_y[47:24]) * $signed({1'b0, ride_q[7:0]});
    high_high_y_q <= high_high_y[30:0];
    low_low_z_q   <= low_low_z[31:8];
    low_high_z_q  <= $signed({1'b0, sum_z[23:0]}) * $signed(ride_q[15:8]);
    high_low_z_q  <= $signed(sum_z[47:24]) * $signed({1'b0, ride_q[7:0]});
    high_high_z_q <= high_high_z[30:0];
    mul_id_q      <= ride_id;
  end

  always @(posedge clk) begin
    if (rst_q) begin
      mul_valid_q <= 1'b0;
    end else begin
      mul_valid_q <= ride_force;
    end
  end

  // CHARGE MULTIPLY, SUM AND SHIFT
  // upper holds bits 62 to 8 of S·q, and F is its bits 62 to 31.
  assign upper_x = {high_high_x_q, 24'd0}
                 + {{6{high_low_x_q[32]}}, high_low_x_q, 16'd0}
                 + {{22{low_high_x_q[32]}}, low_high_x_q}
                 + {31'd0, low_low_x_q};
  assign upper_y = {high_high_y_q, 24'd0}
                 + {{6{high_low_y_q[32]}}, high_low_y_q, 16'd0}
                 + {{22{low_high_y_q[32]}}, low_high_y_q}
                 + {31'd0, low_low_y_q};
  assign upper_z = {high_high_z_q, 24'd0}
                 + {{6{high_low_z_q[32]}}, high_low_z_q, 16'd0}
                 + {{22{low_high_z_q[32]}}, low_high_z_q}
                 + {31'd0, low_low_z_q};

  always @(posedge clk) begin
    rec_q <= {upper_z[54:23], upper_y[54:23], upper_x[54:23], mul_id_q};
  end

  always @(posedge clk) begin
    if (rst_q) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= mul_valid_q;
    end
  end

  // FIFO CONTROL
  // A record goes straight to the output register when the FIFO is empty and
  // the output register is free, so the FIFO adds no latency without backpressure.
  assign pop        = out_valid_q & force_ready;
  assign out_free   = ~out_valid_q | force_ready;
  assign fifo_empty = (count_q == 6'd0);
  assign bypass     = out_free & fifo_empty;
  assign fifo_write = rec_valid_q & ~bypass;
  assign fifo_read  = out_free & ~fifo_empty;
  assign out_load   = out_free & (rec_valid_q | ~fifo_empty);

  // force_ready arrives late, so it only selects among counts formed in advance.
  assign count_up   = count_q + 6'd1;
  assign count_down = count_q - 6'd1;
  assign wr_ptr_up  = (wr_ptr_q == LAST[4:0]) ? 5'd0 : wr_ptr_q + 5'd1;
  assign rd_ptr_up  = (rd_ptr_q == LAST[4:0]) ? 5'd0 : rd_ptr_q + 5'd1;

  always @(posedge clk) begin
    if (rst_q) begin
      wr_ptr_q <= 5'd0;
      rd_ptr_q <= 5'd0;
      count_q  <= 6'd0;
    end else begin
      if (fifo_write) begin
        wr_ptr_q <= wr_ptr_up;
      end
      if (fifo_read) begin
        rd_ptr_q <= rd_ptr_up;
      end
      if (fifo_write & ~fifo_read) begin
        count_q <= count_up;
      end else if (fifo_read & ~fifo_write) begin
        count_q <= count_down;
      end
    end
  end

  // FIFO ENTRIES
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      localparam [4:0] INDEX = e;

      wire       entry_gclk;
      reg [111:0] data_q;

      kse_clock_gate u_gate (
        .clk         (clk),
`ifdef KSE_GRADE_1400
        // At 714 ps force_ready comes too late for the entries' gates, so the entry at the
        // write pointer, which is free, also takes the records that bypass the FIFO.
        .enable      (rec_valid_q & (wr_ptr_q == INDEX)),
`else
        .enable      (fifo_write & (wr_ptr_q == INDEX)),
`endif
        .test_enable (scan_en),
        .gclk        (entry_gclk)
      );

      always @(posedge entry_gclk) begin
        data_q <= rec_q;
      end

      assign entry[e] = data_q;
    end
  endgenerate

  always @(*) begin
    head = entry[0];
    for (i = 1; i < ENTRIES; i = i + 1) begin
      if (rd_ptr_q == i[4:0]) begin
        head = entry[i];
      end
    end
  end

  // OUTPUT REGISTER
  kse_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always @(posedge out_gclk) begin
    out_q <= fifo_empty ? rec_q : head;
  end

  // The port register is cleared one cycle ahead of the units behind it.
  always @(posedge clk) begin
    if (rst_region_q | rst_q) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ~out_free | rec_valid_q | ~fifo_empty;
    end
  end

  // CREDIT RETURN
  always @(posedge clk) begin
    if (rst_q) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  assign force_valid = out_valid_q;
  assign force_data  = out_q;

  assign ret_valid  = round_valid_q;
  assign ret_re     = round_re_q;
  assign ret_im     = round_im_q;
  assign ret_credit = credit_q;

endmodule
