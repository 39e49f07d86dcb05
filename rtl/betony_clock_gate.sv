module betony_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_mode,
  output logic gated_clk
);

  // the reset opens the gate so that gated flops see their synchronous reset
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
