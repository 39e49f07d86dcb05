module betony_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset
);

  logic stage_one;
  logic stage_two;

  always_ff @(posedge clk) begin
    stage_one <= !reset_n_async;
    stage_two <= stage_one;
  end

  assign reset = test_mode ? !reset_n_async : stage_two;

endmodule
