// Turnaround datapath: scales the memory words by G and forms the lane load words.
module kse_turnaround #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst_root,
  input  wire        scan_en,

  // fetch from the sequencer, one cycle after the memory request
  input  wire        fetch_valid,
  input  wire        fetch_scale,  // 1 scale and load, 0 index load
  input  wire        fetch_zero,   // slot at K or above
  input  wire [4:0]  fetch_slot,
  input  wire        fetch_last,

  // memory read data, two cycles after the request
  input  wire [33:0] coef_data,
  input  wire [63:0] sf_data,

  // load word to the spine entry
  output wire        load_valid,
  output wire [3:0]  load_tile,
  output wire        load_lane,
  output wire [65:0] load_data,

  // start of the pass behind the last load word
  output wire        pass_start,
  output wire        pass_start_two
);

  reg         rst_region_q;
  reg         rst_q;

  // stage valid and slot information
  reg  [2:0]  valid_q;
  reg  [2:0]  scale_q;
  reg  [2:0]  last_q;
  reg         read_zero_q;
  reg  [4:0]  slot_q [0:2];

  // capture
  reg  [17:0] index_q;
  reg  [15:0] factor_q;
  reg  [31:0] sf_re_q;
  reg  [31:0] sf_im_q;

  // partial products
  reg  [17:0] prod_index_q;
  reg  [32:0] re_low_q;
  reg  [38:0] re_high_q;
  reg  [32:0] im_low_q;
  reg  [38:0] im_high_q;

  // load word
  reg  [3:0]  tile_q;
  reg         lane_q;
  reg  [65:0] word_q;
  reg         load_valid_q;

  wire        use_index;
  wire        use_factor;
  wire [40:0] re_low;
  wire [40:0] im_low;
  wire [39:0] re_high;
  wire [39:0] im_high;
  wire [38:0] re_upper;
  wire [38:0] im_upper;
  wire        capture_gclk;
  wire        product_gclk;
  wire        word_gclk;
  wire [3:0]  word_tile;

  // RESET
  always @(posedge clk) begin
    rst_region_q <= rst_root;
    rst_q        <= rst_region_q;
  end

  // STAGE CONTROL
  always @(posedge clk) begin
    if (rst_q) begin
      valid_q <= 3'd0;
    end else begin
      valid_q <= {valid_q[1:0], fetch_valid};
    end
  end

  always @(posedge clk) begin
    scale_q     <= {scale_q[1:0], fetch_scale};
    last_q      <= {last_q[1:0], fetch_last};
    read_zero_q <= fetch_zero;
    slot_q[0]   <= fetch_slot;
    slot_q[1]   <= slot_q[0];
    slot_q[2]   <= slot_q[1];
  end

  // CAPTURE
  // Memory data is registered before the multiply because the macro output is late.
  // Slots at K and above take zero in place of the data, which was not read.
  assign use_index  = ~read_zero_q;
  assign use_factor = ~read_zero_q & scale_q[0];

  kse_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (valid_q[0]),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always @(posedge capture_gclk) begin
    index_q  <= use_index ? coef_data[17:0] : 18'd0;
    factor_q <= use_factor ? coef_data[33:18] : 16'd0;
    sf_re_q  <= use_factor ? sf_data[31:0] : 32'd0;
    sf_im_q  <= use_factor ? sf_data[63:32] : 32'd0;
  end

  // PARTIAL PRODUCTS
  // G is split into bytes, so each product has eight rows. The low byte of the
  // low product never carries into the factor and is not kept, nor is the sign
  // bit of the high product.
  assign re_low  = $signed(sf_re_q) * $signed({1'b0, factor_q[7:0]});
  assign im_low  = $signed(sf_im_q) * $signed({1'b0, factor_q[7:0]});
  assign re_high = $signed(sf_re_q) * $signed(factor_q[15:8]);
  assign im_high = $signed(sf_im_q) * $signed(factor_q[15:8]);

  kse_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (scan_en),
    .gclk        (product_gclk)
  );

  always @(posedge product_gclk) begin
    prod_index_q <= index_q;
    re_low_q     <= re_low[40:8];
    re_high_q    <= re_high[38:0];
    im_low_q     <= im_low[40:8];
    im_high_q    <= im_high[38:0];
  end

  // LOAD WORD
  // upper holds bits 46 to 8 of R·G, and the factor is its bits 45 to 22.
  assign re_upper  = re_high_q + {{6{re_low_q[32]}}, re_low_q};
  assign im_upper  = im_high_q + {{6{im_low_q[32]}}, im_low_q};
  assign word_tile = (LANES == 1) ? slot_q[2][3:0] : slot_q[2][4:1];

  kse_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (valid_q[2]),
    .test_enable (scan_en),
    .gclk        (word_gclk)
  );

  always @(posedge word_gclk) begin
    word_q <= {im_upper[37:14], re_upper[37:14], prod_index_q};
    tile_q <= word_tile;
    lane_q <= (LANES == 1) ? 1'b0 : slot_q[2][0];
  end

  always @(posedge clk) begin
    if (rst_q) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= valid_q[2];
    end
  end

  assign load_valid = load_valid_q;
  assign load_tile  = tile_q;
  assign load_lane  = lane_q;
  assign load_data  = word_q;

  // The pass starts on the edge at which its last load word enters the spine.
  assign pass_start     = valid_q[2] & last_q[2];
  assign pass_start_two = scale_q[2];

endmodule
