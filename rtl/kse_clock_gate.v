// Clock gate wrapper around the kit's integrated clock gate cell.
module kse_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
