module betony_guard_accumulator
  import betony_crc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        update,
  input  logic        seed,
  input  logic        guard64,
  input  logic [63:0] seed_value,
  input  logic [63:0] beat_crc,
  input  logic        restore,
  input  logic [63:0] restore_value,
  output logic [63:0] state,
  output logic [63:0] advance64,
  output logic [15:0] advance16
);

  localparam matrix64_t ADVANCE64 = crc64_power(64);
  localparam matrix16_t ADVANCE16 = crc16_power(64);

  logic        state_clk;
  logic [63:0] advance;
  logic [63:0] base;
  logic [63:0] state_next;

  // crc-16 lives in bits 15:0
  assign advance64 = multiply64(ADVANCE64, state);
  assign advance16 = multiply16(ADVANCE16, state[15:0]);
  assign advance = guard64 ? advance64 : {48'h0, advance16};
  assign base = seed ? seed_value : advance;

  // a restore comes from a later beat than any update in the same cycle, so it wins
  assign state_next = restore ? restore_value : base ^ beat_crc;

  betony_clock_gate u_state_gate (.clk, .enable(update | restore), .reset, .test_mode, .gated_clk(state_clk));

  always_ff @(posedge state_clk) begin
    state <= state_next;
  end

endmodule
