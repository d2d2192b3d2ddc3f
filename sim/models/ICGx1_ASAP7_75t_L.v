// Behavioural integrated clock gate for the project's own simulations.
module ICGx1_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latch;

  // ENABLE LATCH, OPEN WHILE CLK IS LOW
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
