// Clock select for the AXI domain: the divided clock in function, clk in test.
module kse_clock_mux (
  input  wire clk,
  input  wire div_clk,
  input  wire test_mode,
  output wire axi_clk
);

  wire test_mode_n;
  wire mux_out;

  INVx1_ASAP7_75t_L u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (div_clk),
    .B2 (test_mode_n),
    .Y  (mux_out)
  );

  // axi_clk is defined as a generated clock on the output of this buffer
  BUFx4_ASAP7_75t_L u_buf (
    .A (mux_out),
    .Y (axi_clk)
  );

endmodule
