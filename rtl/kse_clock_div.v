// Divide-by-two register for the AXI clock and its phase output.
module kse_clock_div (
  input  wire clk,
  input  wire rst_next,   // synchronized core reset, one edge ahead of rst
  input  wire rst,        // core reset root register
  output wire div_clk,
  output wire axi_phase,
  output wire front_load  // the edge that ends this cycle is not a rising edge of axi_clk
);

  reg div_q;
  reg phase_q;
  reg rst_seen_q;
  reg load_q;

  // The divider runs through the reset, so the AXI domain always has a clock,
  // and is cleared once in the first cycle after the reset root falls. That
  // cycle is defined even when the reset was held from power-up, so the
  // divider leaves every reset in a known state.
  wire clear = rst_seen_q & ~rst;
  wire clear_next = rst & ~rst_next;
  wire div_next = ~clear & ~div_q;

  always @(posedge clk) begin
    rst_seen_q <= rst;
  end

  always @(posedge clk) begin
    div_q <= div_next;
  end

  // axi_clk rises at the end of a cycle in which the divider is low and not
  // being cleared.
  always @(posedge clk) begin
    phase_q <= ~div_next & ~clear_next;
  end

  // Its own register, so that the divider's data net gains no load.
  always @(posedge clk) begin
    load_q <= div_next | clear_next;
  end

  assign div_clk = div_q;
  assign axi_phase = phase_q;
  assign front_load = load_q;

endmodule
