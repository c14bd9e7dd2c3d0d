// Clock gate of one register group.
module smem_clock_gate (
  input  clk,
  input  enable,
  input  reset,
  input  test_enable,
  output gated_clk
);

  // The reset opens the gate so that a synchronous reset reaches the gated flops.
  ICGx1_ASAP7_75t_R u_gate (
    .GCLK (gated_clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
