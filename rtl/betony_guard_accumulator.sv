module betony_guard_accumulator
  import betony_crc_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_mode,
  input  logic                         read_valid,
  input  logic [$clog2(STREAMS)-1:0]   read_stream,
  input  logic                         read_bypass,
  input  logic                         read_seed,
  input  logic                         read_guard64,
  input  logic                         read_restore,
  input  logic                         read_restore_pi,
  input  logic                         read_fold,
  input  logic [63:0]                  restore_value,
  input  logic [STREAMS-1:0]           update_select,
  input  logic [63:0]                  beat_crc,
  input  logic                         head_load,
  input  logic [63:0]                  head_next,
  input  logic [63:0]                  head_crc,
  input  logic                         capture_valid,
  input  logic [2:0]                   capture_id,
  input  logic [2:0]                   forward_id,
  output logic [63:0]                  forward_value,
  input  logic [2:0]                   save_id,
  output logic [63:0]                  value,
  output logic [63:0]                  save_state
);

  localparam matrix64_t ADVANCE64 = crc64_power(64);
  localparam matrix16_t ADVANCE16 = crc16_power(64);
  localparam matrix64_t FOLD64 = crc64_power(128);
  localparam matrix16_t FOLD16 = crc16_power(128);

  logic         read_clk;
  logic [63:0]  stored [STREAMS];
  logic [63:0]  read_state;
  logic [63:0]  read_head;
  logic         read_advance;
  logic [63:0]  state;
  logic         seed;
  logic         guard64;
  logic [63:0]  fold64;
  logic [63:0]  fold64_high;
  logic [15:0]  fold16;
  logic         pick_advance;
  logic [63:0]  restored_pi;
  logic [63:0]  head_plain;
  logic [63:0]  head_fold64;
  logic [15:0]  head_fold16;
  logic         pick_window;
  logic [63:0]  advance64;
  logic [15:0]  advance16;
  logic [63:0]  advance;
  logic [63:0]  state_next;
  logic [63:0]  folded64;
  logic [63:0]  folded64_high;
  logic [15:0]  folded16;
  logic [63:0]  head_advance64;
  logic [15:0]  head_advance16;

  // Only the beat at stage 7 advances a state, so one x^512 product serves every stream. The
  // stream's state is read a stage early, and where the beat ahead writes that stream in the same
  // cycle its new state is taken instead. A restoring beat takes its restored value over both.
  assign read_state = (restore_value & {64{read_restore}})
                    | (state_next & {64{read_bypass & ~read_restore}})
                    | (stored[read_stream] & {64{~read_bypass & ~read_restore}});
  assign read_head = head_load ? head_next : head_crc;
  assign read_advance = !read_restore_pi && !read_fold;

  // The state and the head's crc are registered once more for each product of the value, each
  // copy zero unless its product is the one chosen, so that the value is a plain sum of products
  // with no select after them. The fold product of the state has two copies, one for each half.
  // The advance product is shared with the loop and keeps its select.
  always_ff @(posedge read_clk) begin
    state <= read_state;
    seed <= read_seed;
    guard64 <= read_guard64;
    fold64 <= read_state & {64{!read_restore_pi && read_fold && read_guard64}};
    fold64_high <= read_state & {64{!read_restore_pi && read_fold && read_guard64}};
    fold16 <= read_state[15:0] & {16{!read_restore_pi && read_fold && !read_guard64}};
    pick_advance <= read_advance;
    restored_pi <= read_state & {64{read_restore_pi}};
    head_plain <= read_head & {64{read_advance}};
    head_fold64 <= read_head & {64{!read_restore_pi && read_fold && read_guard64}};
    head_fold16 <= read_head[15:0] & {16{!read_restore_pi && read_fold && !read_guard64}};
    pick_window <= !read_restore_pi && read_fold;
  end

  betony_clock_gate u_read_gate (.clk, .enable(read_valid), .reset, .test_mode, .gated_clk(read_clk));

  // stage 7: crc-16 lives in bits 15:0
  assign advance64 = multiply64(ADVANCE64, state);
  assign advance16 = multiply16(ADVANCE16, state[15:0]);
  assign advance = guard64 ? advance64 : {48'h0, advance16};

  // the seed of a segment that starts in the beat is already in the beat's crc
  assign state_next = (advance & {64{~seed}}) ^ beat_crc;

  // The segment's guard before the finishing shift. A fold beat's data part takes one more beat
  // of zeros, H2 = (S * x^512 + crc(B)) * x^512 + crc(window), with the window's crc in beat_crc.
  // A restored pi state passes unchanged.
  assign folded64 = multiply64(FOLD64, fold64);
  assign folded64_high = multiply64(FOLD64, fold64_high);
  assign folded16 = multiply16(FOLD16, fold16);
  assign head_advance64 = multiply64(ADVANCE64, head_fold64);
  assign head_advance16 = multiply16(ADVANCE16, head_fold16);

  // sum grouped by arrival, the advance product last as it comes through its select
  logic [63:0] fold_sum;
  logic [63:0] short_sum;

  assign fold_sum = {folded64_high[63:32], folded64[31:0]} ^ head_advance64;
  assign short_sum = ({48'h0, folded16} ^ {48'h0, head_advance16})
                   ^ ((restored_pi ^ head_plain) ^ (beat_crc & {64{pick_window}}));
  assign value = (fold_sum ^ short_sum) ^ (advance & {64{pick_advance}});

  // stream states
  for (genvar s = 0; s < STREAMS; s++) begin : stream
    logic        state_clk;
    logic [63:0] stream_state;

    betony_clock_gate u_state_gate (.clk, .enable(update_select[s]), .reset, .test_mode, .gated_clk(state_clk));

    always_ff @(posedge state_clk) begin
      stream_state <= state_next;
    end

    assign stored[s] = stream_state;
  end

  // states saved by evictions, read by a restore that follows its eviction closely and by the row write
  logic [63:0] saved [8];

  for (genvar k = 0; k < 8; k++) begin : saved_state
    logic        saved_clk;
    logic [63:0] saved_value;

    betony_clock_gate u_saved_gate (.clk, .enable(capture_valid && capture_id == 3'(k)), .reset, .test_mode, .gated_clk(saved_clk));

    always_ff @(posedge saved_clk) begin
      saved_value <= read_state;
    end

    assign saved[k] = saved_value;
  end

  assign forward_value = saved[forward_id];
  assign save_state = saved[save_id];

endmodule
