module betony_guard_path
  import betony_crc_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_mode,
  input  logic                         s3_valid,
  input  logic [$clog2(STREAMS)-1:0]   s3_stream,
  input  logic [511:0]                 s3_data,
  input  logic                         s3_guard64,
  input  logic                         s3_check,
  input  logic                         s3_pi_active,
  input  logic [1:0]                   s3_tail_mode,
  input  logic [5:0]                   s3_start_byte,
  input  logic                         s3_end_valid,
  input  logic [6:0]                   s3_end_byte,
  input  logic                         s3_fold_valid,
  input  logic [5:0]                   s3_fold_len,
  input  logic [511:0]                 s3_fold_bytes,
  input  logic [127:0]                 s3_pi_bytes,
  input  logic [15:0]                  s3_pi_mask,
  input  logic                         s3_pi_last,
  input  logic [15:0]                  s3_app_tag,
  input  logic [15:0]                  s3_app_mask,
  input  logic [47:0]                  s3_ref_expected,
  input  logic [2:0]                   s3_check_enable,
  input  logic                         s3_restore_valid,
  input  logic [63:0]                  s3_restore_value,
  input  logic                         s3_restore_phase,
  input  logic                         s3_flush,
  input  logic                         s3_forward,
  input  logic [2:0]                   s3_evict_id,
  input  logic [2:0]                   save_id,
  output logic                         s10_valid,
  output logic [$clog2(STREAMS)-1:0]   s10_stream,
  output logic [127:0]                 s10_pi,
  output logic                         s10_result_valid,
  output logic [2:0]                   s10_error,
  output logic [63:0]                  save_value
);

  localparam int SW = $clog2(STREAMS);
  localparam seed_table_t SEED64 = crc64_seed_table();

  logic                    stage4_clk;
  logic                    stage5_clk;
  logic                    stage6_clk;
  logic                    stage7_clk;
  logic                    head_clk;
  logic                    tail_clk;
  logic [63:0]             head_mask;
  logic [63:0]             tail_mask;
  logic [63:0]             data_mask;
  logic [63:0]             fold_mask;
  logic                    head_enable;
  logic                    tail_enable;
  logic [5:0]              end_offset;
  logic [1:0]              app_present;
  logic [1:0][7:0]         app_received;
  logic [1:0]              app_byte_mismatch;
  logic [1:0]              app_byte_escape;
  logic [5:0][7:0]         ref_received;
  logic [5:0]              ref_present;
  logic [5:0]              ref_byte_mismatch;
  beat_info_t              info;
  logic                    s4_valid;
  logic [SW-1:0]           s4_stream;
  logic [4:0]              s4_mark;
  logic [4:0]              s5_mark;
  logic [4:0]              s6_mark;
  logic [4:0]              s7_mark;
  logic [63:0]             forward_value;
  beat_info_t              s4_info;
  logic [63:0]             s4_field;
  logic [63:0]             s4_restore_value;
  logic                    s5_valid;
  logic [SW-1:0]           s5_stream;
  beat_info_t              s5_info;
  logic [63:0]             s5_field;
  logic [63:0]             s5_restore_value;
  logic [63:0]             s5_seed;
  logic                    s6_valid;
  logic [SW-1:0]           s6_stream;
  finish_info_t            s6_info;
  logic [63:0]             s6_field;
  logic [STREAMS-1:0]      s6_update_select;
  logic                    head_valid;
  logic                    tail_valid;
  logic                    head_guard64;
  logic                    tail_guard64;
  logic [63:0]             head_sum64;
  logic [15:0]             head_sum16;
  logic [63:0]             tail_sum64;
  logic [15:0]             tail_sum16;
  logic [63:0]             tail_sum;
  logic [63:0]             head_next;
  logic [63:0]             head_crc;
  logic [63:0]             tail_crc;
  logic [63:0]             seed_value;
  logic [63:0]             value;
  logic [63:0]             save_state;
  logic                    s7_valid;
  logic [SW-1:0]           s7_stream;
  finish_info_t            s7_info;
  logic [63:0]             s7_field;
  logic [63:0]             s7_value;
  logic                    save_phase;
  logic [63:0]             save_pi_state;

  // stage 4: byte masks, bit i set for byte i below the limit
  function automatic logic [63:0] bytes_below(logic [6:0] limit);
    logic [7:0]  group_above;
    logic [7:0]  group_equal;
    logic [7:0]  low_above;
    logic [63:0] result;
    for (int g = 0; g < 8; g++) begin
      group_above[g] = limit[5:3] > 3'(g);
      group_equal[g] = limit[5:3] == 3'(g);
      low_above[g] = limit[2:0] > 3'(g);
    end
    for (int i = 0; i < 64; i++) begin
      result[i] = limit[6] | group_above[i / 8] | (group_equal[i / 8] & low_above[i % 8]);
    end
    return result;
  endfunction

  assign head_mask = bytes_below(s3_end_byte);
  assign tail_mask = s3_tail_mode[1] ? ~bytes_below({1'b0, s3_start_byte}) : 64'hffff_ffff_ffff_ffff;
  assign data_mask = s3_fold_valid ? 64'h0 : tail_mask;
  assign fold_mask = s3_fold_valid ? bytes_below({1'b0, s3_fold_len}) : 64'h0;
  assign head_enable = s3_valid & s3_pi_active & s3_end_valid;
  assign tail_enable = s3_valid & s3_pi_active & (s3_fold_valid | (|s3_tail_mode));
  assign end_offset = s3_fold_valid ? s3_fold_len : s3_end_byte[5:0];

  // stage 4: tag bytes of the received pi, compared ahead of the guard
  assign app_present = s3_guard64 ? {s3_pi_mask[8], s3_pi_mask[9]} : {s3_pi_mask[2], s3_pi_mask[3]};

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      app_received[j] = s3_guard64 ? s3_pi_bytes[8 * (9 - j) +: 8] : s3_pi_bytes[8 * (3 - j) +: 8];
      app_byte_mismatch[j] = app_present[j] & (|((app_received[j] ^ s3_app_tag[8 * j +: 8]) & s3_app_mask[8 * j +: 8]));
      app_byte_escape[j] = !app_present[j] || app_received[j] == 8'hff;
    end
    for (int j = 0; j < 6; j++) begin
      ref_received[j] = s3_guard64 ? s3_pi_bytes[8 * (15 - j) +: 8] : s3_pi_bytes[8 * (7 - j) +: 8];
      ref_present[j] = s3_guard64 ? s3_pi_mask[15 - j] : (j < 4) && s3_pi_mask[7 - j];
      ref_byte_mismatch[j] = ref_present[j] & (ref_received[j] != s3_ref_expected[8 * j +: 8]);
    end
  end

  always_comb begin
    info.late.active = s3_pi_active;
    info.late.check = s3_check;
    info.late.guard64 = s3_guard64;
    info.late.start = s3_tail_mode[1];
    info.late.finish = s3_end_valid;
    info.late.shift = s3_end_valid ? 6'd0 - end_offset : 6'd0;
    info.late.guard_present = s3_guard64 ? s3_pi_mask[7:0] : {6'h0, s3_pi_mask[1:0]};
    info.late.pi_present = |s3_pi_mask;
    info.late.pi_last = s3_pi_last;
    info.late.app_mismatch = |app_byte_mismatch;
    info.late.app_escape = &app_byte_escape;
    info.late.ref_mismatch = |ref_byte_mismatch;
    info.late.check_enable = s3_check_enable;
    info.late.restore = s3_pi_active & s3_restore_valid;
    info.late.restore_phase = s3_restore_phase;
    info.update = |s3_tail_mode;
    info.start_byte = s3_start_byte;
    info.fold = s3_fold_valid;
  end

  // head and tail trees, stages 4 to 6
  betony_guard_tree u_head_tree (
    .clk,
    .reset,
    .test_mode,
    .enable(head_enable),
    .data(s3_data),
    .byte_mask(head_mask),
    .other_data(512'h0),
    .other_mask(64'h0),
    .guard64(s3_guard64),
    .crc_valid(head_valid),
    .crc_guard64(head_guard64),
    .crc64(head_sum64),
    .crc16(head_sum16)
  );

  betony_guard_tree u_tail_tree (
    .clk,
    .reset,
    .test_mode,
    .enable(tail_enable),
    .data(s3_data),
    .byte_mask(data_mask),
    .other_data(s3_fold_bytes),
    .other_mask(fold_mask),
    .guard64(s3_guard64),
    .crc_valid(tail_valid),
    .crc_guard64(tail_guard64),
    .crc64(tail_sum64),
    .crc16(tail_sum16)
  );

  betony_clock_gate u_head_gate (.clk, .enable(head_valid), .reset, .test_mode, .gated_clk(head_clk));
  betony_clock_gate u_tail_gate (.clk, .enable(tail_valid), .reset, .test_mode, .gated_clk(tail_clk));

  // stage 6: the command's polynomial; a fold beat carries its data part over the metadata window
  // at stage 7, where its x^512 product runs beside the state's
  assign head_next = head_guard64 ? head_sum64 : {48'h0, head_sum16};

  always_ff @(posedge head_clk) begin
    head_crc <= head_next;
  end

  // a segment that starts in the beat takes its seed here, so that the loop needs no select for it;
  // the seed is looked up a stage ahead
  assign seed_value = (s4_info.late.start & s4_info.late.guard64) ? SEED64[s4_info.start_byte] : 64'h0;
  assign tail_sum = tail_guard64 ? tail_sum64 : {48'h0, tail_sum16};

  always_ff @(posedge tail_clk) begin
    tail_crc <= s5_seed ^ tail_sum;
  end

  // stage registers 4 to 7
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  // accumulator selects, decoded a stage early for the clock gates
  always_ff @(posedge clk) begin
    if (reset) begin
      s6_update_select <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        s6_update_select[s] <= s5_valid & s5_info.late.active & s5_info.update & (s5_stream == SW'(s));
      end
    end
  end

  betony_clock_gate u_stage4_gate (.clk, .enable(s3_valid), .reset, .test_mode, .gated_clk(stage4_clk));
  betony_clock_gate u_stage5_gate (.clk, .enable(s4_valid), .reset, .test_mode, .gated_clk(stage5_clk));
  betony_clock_gate u_stage6_gate (.clk, .enable(s5_valid), .reset, .test_mode, .gated_clk(stage6_clk));
  betony_clock_gate u_stage7_gate (.clk, .enable(s6_valid), .reset, .test_mode, .gated_clk(stage7_clk));

  // check carries the received guard bytes, generate the tags to insert
  always_ff @(posedge stage4_clk) begin
    s4_stream <= s3_stream;
    s4_info <= info;
    s4_field <= s3_check ? s3_pi_bytes[63:0] : {s3_ref_expected, s3_app_tag};
    s4_restore_value <= s3_restore_value;
    s4_mark <= {s3_flush, s3_forward, s3_evict_id};
  end

  always_ff @(posedge stage5_clk) begin
    s5_stream <= s4_stream;
    s5_info <= s4_info;
    s5_field <= s4_field;
    s5_restore_value <= s4_mark[3] ? forward_value : s4_restore_value;
    s5_mark <= s4_mark;
    s5_seed <= seed_value;
  end

  always_ff @(posedge stage6_clk) begin
    s6_stream <= s5_stream;
    s6_mark <= s5_mark;
    s6_info <= s5_info.late;
    s6_field <= s5_field;
  end

  // stage 7: stream accumulators
  // A restored state is taken by its own beat as it enters stage 7, after every older beat of the
  // stream has passed the accumulator, so a stream may carry beats of two commands.
  betony_guard_accumulator #(.STREAMS(STREAMS)) u_accumulator (
    .clk,
    .reset,
    .test_mode,
    .read_valid(s5_valid),
    .read_stream(s5_stream),
    .read_bypass(s6_update_select[s5_stream]),
    .read_seed(s5_info.late.start),
    .read_guard64(s5_info.late.guard64),
    .read_restore(s5_info.late.restore),
    .read_restore_pi(s5_info.late.restore & s5_info.late.restore_phase),
    .read_fold(s5_info.fold),
    .restore_value(s5_restore_value),
    .update_select(s6_update_select),
    .beat_crc(tail_crc),
    .head_load(head_valid),
    .head_next,
    .head_crc,
    .capture_valid(s5_valid & s5_mark[4]),
    .capture_id(s5_mark[2:0]),
    .forward_id(s4_mark[2:0]),
    .forward_value,
    .save_id,
    .value,
    .save_state
  );

  always_ff @(posedge stage7_clk) begin
    s7_stream <= s6_stream;
    s7_mark <= s6_mark;
    s7_info <= s6_info;
    s7_field <= s6_field;
    s7_value <= value;
  end

  // stages 8 to 10; a restored pi state rides in the value registers to stage 9, where it is loaded
  betony_guard_finish #(.STREAMS(STREAMS)) u_finish (
    .clk,
    .reset,
    .test_mode,
    .s7_valid,
    .s7_stream,
    .s7_info,
    .s7_field,
    .s7_value,
    .s7_flush(s7_mark[4]),
    .s7_forward(s7_mark[3]),
    .s7_evict_id(s7_mark[2:0]),
    .save_id,
    .s10_valid,
    .s10_stream,
    .s10_pi,
    .s10_result_valid,
    .s10_error,
    .save_phase,
    .save_pi_state
  );

  assign save_value = save_phase ? save_pi_state : save_state;

endmodule
