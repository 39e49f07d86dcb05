module betony_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n_async,
  input  logic              test_mode,
  output logic              reset,
  output logic [COPIES-1:0] reset_copy
);

  logic              stage_one;
  logic              stage_two;
  logic [COPIES-1:0] stage_two_copy;

  // The copies of the second stage serve single loads far from the main reset tree. They sample the
  // same first stage as stage_two, so they equal it in every cycle.
  always_ff @(posedge clk) begin
    stage_one <= !reset_n_async;
    stage_two <= stage_one;
    stage_two_copy <= {COPIES{stage_one}};
  end

  assign reset = test_mode ? !reset_n_async : stage_two;
  assign reset_copy = test_mode ? {COPIES{!reset_n_async}} : stage_two_copy;

endmodule
