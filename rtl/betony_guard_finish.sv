module betony_guard_finish
  import betony_crc_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_mode,
  input  logic                         s7_valid,
  input  logic [$clog2(STREAMS)-1:0]   s7_stream,
  input  finish_info_t                 s7_info,
  input  logic [63:0]                  s7_field,
  input  logic [63:0]                  s7_value,
  input  logic                         s7_flush,
  input  logic                         s7_forward,
  input  logic [2:0]                   s7_evict_id,
  input  logic [2:0]                   save_id,
  output logic                         s10_valid,
  output logic [$clog2(STREAMS)-1:0]   s10_stream,
  output logic [127:0]                 s10_pi,
  output logic                         s10_result_valid,
  output logic [2:0]                   s10_error,
  output logic                         save_phase,
  output logic [63:0]                  save_pi_state
);

  localparam int SW = $clog2(STREAMS);
  localparam logic [3:0] FLAGS_START = 4'h8;

  logic                    stage8_clk;
  logic                    stage9_clk;
  logic                    stage10_clk;
  logic                    s8_valid;
  logic [SW-1:0]           s8_stream;
  finish_info_t            s8_info;
  logic [63:0]             s8_field;
  logic [2:0][63:0]        s8_value;
  logic                    s9_valid;
  logic [SW-1:0]           s9_stream;
  finish_info_t            s9_info;
  logic [63:0]             s9_field;
  logic [2:0][63:0]        s9_value;
  logic [2:0][2:0][63:0]   step_in64;
  logic [2:0][2:0][15:0]   step_in16;
  logic [1:0][63:0]        step_out64;
  logic [1:0][15:0]        step_out16;
  logic [1:0][1:0]         step_digit;
  logic [2:0][63:0]        step_offset64;
  logic [2:0][15:0]        step_offset16;
  logic [63:0]             offset64;
  logic [15:0]             offset16;
  logic [63:0]             stage8_next;
  logic [63:0]             stage9_next;
  logic [STREAMS-1:0]      phase;
  logic [63:0]             pi_state [STREAMS];
  logic [STREAMS-1:0]      s8_restore_select;
  logic                    s8_flush;
  logic [2:0]              s8_evict_id;
  logic                    s9_flush;
  logic [2:0]              s9_evict_id;
  logic [7:0]              saved_phase;
  logic [63:0]             saved_pi [8];
  logic                    forward_pi;
  logic [STREAMS-1:0]      s9_beat_select;
  logic [STREAMS-1:0]      s9_write_select;
  logic [63:0]             present64;
  logic [15:0]             present16;
  logic [63:0]             guard_image;
  logic [3:0]              s9_digit64;
  logic [3:0]              s9_digit16;
  logic [63:0]             prior;
  logic                    prior_phase;
  logic [63:0]             expected;
  logic [7:0]              held_mismatch;
  logic                    guard_mismatch;
  logic                    first;
  logic [3:0]              prior_flags;
  logic [2:0]              tag_mismatch;
  logic                    escape;
  logic [2:0]              error_clean;
  logic [2:0]              error_dirty;
  logic                    work;
  logic                    complete;
  logic                    held;
  logic [7:0]              flags_clean;
  logic [7:0]              flags_dirty;
  logic [63:0]             state_clean;
  logic [63:0]             state_dirty;
  logic [63:0]             state_next;
  logic [2:0]              error_next;
  logic [127:0]            pi_next;
  logic [3:0]              s9_pick64;
  logic [3:0]              s9_pick16;
  logic                    s9_pick_prior;
  logic [3:0][63:0]        image64_candidate;
  logic [3:0][15:0]        image16_candidate;
  logic                    held_guard_mismatch;

  // received guard in crc register order with the final xor, straight from the field bits
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      offset64[56 - 8 * j +: 8] = ~s9_field[8 * j +: 8];
    end
  end

  assign offset16 = {s9_field[7:0], s9_field[15:8]};

  // removal of x^(8*shift), two shift bits in each of stages 8, 9 and 10
  // The two polynomials stay apart up to each stage register, so that the guard select ends the path.
  // The stage 8 and 9 values are registered three times, one copy for each power product, as each
  // bit feeds about a hundred parity trees.
  for (genvar c = 0; c < 3; c++) begin : step_copy
    assign step_in64[0][c] = s7_value;
    assign step_in64[1][c] = s8_value[c];
    assign step_in64[2][c] = s9_value[c];
    assign step_in16[0][c] = s7_value[15:0];
    assign step_in16[1][c] = s8_value[c][15:0];
    assign step_in16[2][c] = s9_value[c][15:0];
  end
  assign step_digit[0] = s7_info.shift[1:0];
  assign step_digit[1] = s8_info.shift[3:2];
  assign step_offset64[0] = 64'h0;
  assign step_offset64[1] = 64'h0;
  assign step_offset64[2] = offset64;
  assign step_offset16[0] = 16'h0;
  assign step_offset16[1] = 16'h0;
  assign step_offset16[2] = offset16;

  for (genvar step = 0; step < 3; step++) begin : removal
    localparam int UNIT = step == 0 ? 1 : (step == 1 ? 4 : 16);
    localparam matrix64_t ONE64 = crc64_power(-UNIT);
    localparam matrix64_t TWO64 = crc64_power(-2 * UNIT);
    localparam matrix64_t THREE64 = crc64_power(-3 * UNIT);
    localparam matrix16_t ONE16 = crc16_power(-UNIT);
    localparam matrix16_t TWO16 = crc16_power(-2 * UNIT);
    localparam matrix16_t THREE16 = crc16_power(-3 * UNIT);

    logic [3:0][63:0] product64;
    logic [3:0][15:0] product16;
    logic [3:0][63:0] candidate64;
    logic [3:0][15:0] candidate16;

    assign product64[0] = step_in64[step][0];
    assign product64[1] = multiply64(ONE64, step_in64[step][0]);
    assign product64[2] = multiply64(TWO64, step_in64[step][1]);
    assign product64[3] = multiply64(THREE64, step_in64[step][2]);
    assign product16[0] = step_in16[step][0];
    assign product16[1] = multiply16(ONE16, step_in16[step][0]);
    assign product16[2] = multiply16(TWO16, step_in16[step][1]);
    assign product16[3] = multiply16(THREE16, step_in16[step][2]);

    for (genvar d = 0; d < 4; d++) begin : offset
      assign candidate64[d] = product64[d] ^ step_offset64[step];
      assign candidate16[d] = product16[d] ^ step_offset16[step];
    end

    if (step < 2) begin : select
      assign step_out64[step] = candidate64[step_digit[step]];
      assign step_out16[step] = candidate16[step_digit[step]];
    end
  end

  // the last step's compare is made for each digit before the select, which then picks one bit
  logic [3:0] mismatch64;
  logic [3:0] mismatch16;

  for (genvar d = 0; d < 4; d++) begin : compare
    assign mismatch64[d] = |(removal[2].candidate64[d] & present64);
    assign mismatch16[d] = |(removal[2].candidate16[d] & present16);
  end

  // crc-16 in bits 15:0, the bits above are not used
  assign stage8_next = s7_info.guard64 ? step_out64[0] : {48'h0, step_out16[0]};
  assign stage9_next = s8_info.guard64 ? step_out64[1] : {48'h0, step_out16[1]};

  // stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
      s10_valid <= 1'b0;
      s10_result_valid <= 1'b0;
      s10_error <= 3'b000;
    end else begin
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
      s10_valid <= s9_valid;
      s10_result_valid <= work & (complete | held);
      s10_error <= work ? error_next : 3'b000;
    end
  end

  // stream selects, decoded a stage early for the clock gates
  always_ff @(posedge clk) begin
    if (reset) begin
      s8_restore_select <= '0;
      s9_beat_select <= '0;
      s9_write_select <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        s8_restore_select[s] <= s7_valid & s7_info.active & s7_info.restore & (s7_stream == SW'(s));
        s9_beat_select[s] <= s8_valid & s8_info.active & (s8_stream == SW'(s));
        s9_write_select[s] <= s8_valid & s8_info.active & s8_info.check & (s8_info.finish | s8_info.pi_present) & (s8_stream == SW'(s));
      end
    end
  end

  // a restore close behind its eviction takes the saved pi state in place of the row's
  assign forward_pi = s7_forward && s7_info.restore && s7_info.restore_phase;

  betony_clock_gate u_stage8_gate (.clk, .enable(s7_valid), .reset, .test_mode, .gated_clk(stage8_clk));
  betony_clock_gate u_stage9_gate (.clk, .enable(s8_valid), .reset, .test_mode, .gated_clk(stage9_clk));
  betony_clock_gate u_stage10_gate (.clk, .enable(s9_valid), .reset, .test_mode, .gated_clk(stage10_clk));

  always_ff @(posedge stage8_clk) begin
    s8_stream <= s7_stream;
    s8_info <= s7_info;
    s8_field <= s7_field;
    s8_value[0] <= forward_pi ? saved_pi[s7_evict_id] : stage8_next;
    s8_value[1] <= forward_pi ? saved_pi[s7_evict_id] : stage8_next;
    s8_value[2] <= forward_pi ? saved_pi[s7_evict_id] : stage8_next;
    s8_flush <= s7_flush;
    s8_evict_id <= s7_evict_id;
  end

  // stage 10's choice among the last step's digits, the polynomials and the held state, one-hot
  always_ff @(posedge stage9_clk) begin
    s9_stream <= s8_stream;
    s9_flush <= s8_flush;
    s9_evict_id <= s8_evict_id;
    s9_info <= s8_info;
    s9_field <= s8_field;
    s9_value[0] <= stage9_next;
    s9_value[1] <= stage9_next;
    s9_value[2] <= stage9_next;
    for (int d = 0; d < 4; d++) begin
      s9_pick64[d] <= s8_info.finish && s8_info.guard64 && s8_info.shift[5:4] == 2'(d);
      s9_pick16[d] <= s8_info.finish && !s8_info.guard64 && s8_info.shift[5:4] == 2'(d);
    end
    s9_pick_prior <= !s8_info.finish;
    for (int d = 0; d < 4; d++) begin
      s9_digit64[d] <= s8_info.guard64 && s8_info.shift[5:4] == 2'(d);
      s9_digit16[d] <= !s8_info.guard64 && s8_info.shift[5:4] == 2'(d);
    end
  end

  // stage 10: the offset enters the last shift, so its output is the difference to the received guard
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      present64[56 - 8 * j +: 8] = {8{s9_info.guard_present[j]}};
    end
  end

  assign present16 = {{8{s9_info.guard_present[0]}}, {8{s9_info.guard_present[1]}}};

  // stream state read through the select that also enables its update
  always_comb begin
    prior = 64'h0;
    prior_phase = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      prior = prior | (pi_state[s] & {64{s9_beat_select[s]}});
      prior_phase = prior_phase | (phase[s] & s9_beat_select[s]);
    end
  end

  // the expected guard for each digit, taken from the products since the offset cancels
  for (genvar d = 0; d < 4; d++) begin : image
    logic [63:0] final_product64;
    logic [15:0] final_product16;

    assign final_product64 = removal[2].product64[d] ^ CRC64_INIT;
    assign final_product16 = removal[2].product16[d];

    for (genvar j = 0; j < 8; j++) begin : byte_order
      assign image64_candidate[d][8 * j +: 8] = final_product64[56 - 8 * j +: 8];
    end

    assign image16_candidate[d] = {final_product16[7:0], final_product16[15:8]};
  end

  always_comb begin
    expected = prior & {64{s9_pick_prior}};
    for (int d = 0; d < 4; d++) begin
      expected = expected | (image64_candidate[d] & {64{s9_pick64[d]}}) | ({48'h0, image16_candidate[d]} & {64{s9_pick16[d]}});
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      held_mismatch[j] = prior[8 * j +: 8] != s9_field[8 * j +: 8];
    end
  end

  assign held_guard_mismatch = |(s9_info.guard_present & held_mismatch);
  assign guard_mismatch = |(mismatch64 & s9_pick64) | |(mismatch16 & s9_pick16) | (held_guard_mismatch & s9_pick_prior);

  // flags and errors for both outcomes of the guard compare, which arrives last
  assign first = s9_info.guard_present[0];
  assign prior_flags = first ? FLAGS_START : prior[3:0];
  assign escape = prior_flags[3] & s9_info.app_escape;
  assign tag_mismatch = {prior_flags[2], prior_flags[1] | s9_info.app_mismatch, prior_flags[0] | s9_info.ref_mismatch};
  assign error_clean = tag_mismatch & s9_info.check_enable & {3{~escape}};
  assign error_dirty = (tag_mismatch | 3'b100) & s9_info.check_enable & {3{~escape}};

  assign work = s9_valid & s9_info.active;
  assign complete = s9_info.check & s9_info.pi_last;
  // a beat that starts the next segment may still end the sector's output, so it reports the result too
  assign held = s9_info.check & prior_phase & ~s9_info.finish & ~first & prior[4];

  assign flags_clean = complete ? {4'h1, 1'b0, error_clean} : {4'h0, escape, tag_mismatch};
  assign flags_dirty = complete ? {4'h1, 1'b0, error_dirty} : {4'h0, escape, tag_mismatch | 3'b100};
  assign state_clean = {expected[63:8], s9_info.pi_present ? flags_clean : expected[7:0]};
  assign state_dirty = {expected[63:8], s9_info.pi_present ? flags_dirty : expected[7:0]};
  assign state_next = guard_mismatch ? state_dirty : state_clean;
  assign error_next = complete ? (guard_mismatch ? error_dirty : error_clean) : (held ? prior[2:0] : 3'b000);

  // Generated pi, bytes 8 to 15 only used by the 16-byte pi. The generated guard is the expected
  // image of the digit in the shift, picked by one-hot flops in place of the last step's select.
  always_comb begin
    guard_image = '0;
    for (int d = 0; d < 4; d++) begin
      guard_image = guard_image | (image64_candidate[d] & {64{s9_digit64[d]}}) | ({48'h0, image16_candidate[d]} & {64{s9_digit16[d]}});
    end
  end

  assign pi_next[63:16] = guard_image[63:16] | ({s9_field[23:16], s9_field[31:24], s9_field[39:32], s9_field[47:40], s9_field[7:0], s9_field[15:8]} & {48{!s9_info.guard64}});
  assign pi_next[15:0] = guard_image[15:0];
  assign pi_next[127:64] = {s9_field[23:16], s9_field[31:24], s9_field[39:32], s9_field[47:40], s9_field[55:48], s9_field[63:56], s9_field[7:0], s9_field[15:8]};

  always_ff @(posedge stage10_clk) begin
    s10_stream <= s9_stream;
    s10_pi <= pi_next;
  end

  // Pi state, one word per stream, with byte j of the word against pi byte j. Bytes 7 to 1 hold the
  // expected guard bytes 7 to 1 (8-byte pi: byte 1 only, bytes 7 to 2 zero). Byte 0 holds expected
  // guard byte 0 until the first pi byte has been received, then the flags:
  //   bit 0  reference tag mismatch, or its final error once complete
  //   bit 1  application tag mismatch, or its final error once complete
  //   bit 2  guard mismatch, or its final error once complete
  //   bit 3  every application tag byte so far was 0xff (zero once complete)
  //   bit 4  complete, the last pi byte has been checked
  //   bits 7 to 5 zero
  // A beat that carries pi byte 0 reads byte 0 as a guard byte, any other beat reads the flags.
  // A restore at stage 9 belongs to a later beat than the one at stage 10, so it wins.
  for (genvar s = 0; s < STREAMS; s++) begin : stream
    logic        state_clk;
    logic        stream_phase;
    logic [63:0] stream_state;

    always_ff @(posedge clk) begin
      if (reset) begin
        stream_phase <= 1'b0;
      end else if (s8_restore_select[s]) begin
        stream_phase <= s8_info.restore_phase;
      end else if (s9_beat_select[s] & s9_info.start) begin
        stream_phase <= 1'b0;
      end else if (s9_beat_select[s] & s9_info.finish) begin
        stream_phase <= 1'b1;
      end
    end

    betony_clock_gate u_state_gate (.clk, .enable((s8_restore_select[s] & s8_info.restore_phase) | s9_write_select[s]),
                                    .reset, .test_mode, .gated_clk(state_clk));

    always_ff @(posedge state_clk) begin
      stream_state <= s8_restore_select[s] ? s8_value[0] : state_next;
    end

    assign phase[s] = stream_phase;
    assign pi_state[s] = stream_state;
  end

  // pi states saved by evictions, taken as the flush passes stage 9, where the stream's last beat ahead
  // of it has already written its state
  for (genvar k = 0; k < 8; k++) begin : saved_state
    logic        saved_clk;
    logic        saved_phase_value;
    logic [63:0] saved_pi_value;

    betony_clock_gate u_saved_gate (.clk, .enable(s9_valid && s9_flush && s9_evict_id == 3'(k)), .reset, .test_mode,
                                    .gated_clk(saved_clk));

    always_ff @(posedge saved_clk) begin
      saved_phase_value <= phase[s9_stream];
      saved_pi_value <= pi_state[s9_stream];
    end

    assign saved_phase[k] = saved_phase_value;
    assign saved_pi[k] = saved_pi_value;
  end

  assign save_phase = saved_phase[save_id];
  assign save_pi_state = saved_pi[save_id];

endmodule
