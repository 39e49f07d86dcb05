module betony_ingress #(
  parameter int STREAMS = 8,
  parameter int SW = (STREAMS > 1) ? $clog2(STREAMS) : 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  // ingress data
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [511:0]         in_data,
  input  logic [10:0]          in_tag,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [5:0]           in_end,

  // command setup
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [127:0]         cmd_data,
  output logic                 setup_status_valid,
  output logic [10:0]          setup_status_tag,

  // format table
  input  logic [175:0]         formats,
  output logic [15:0]          format_busy,

  // incoming metadata buffer
  input  logic [5:0]           mdi_count,
  input  logic [511:0]         mdi_head_words,
  input  logic [87:0]          mdi_head_tags,
  output logic [3:0]           mdi_pop_count,

  // room behind stage 11
  input  logic [7:0]           egress_occupancy,
  input  logic                 out_valid,
  input  logic                 out_ready,
  input  logic [5:0]           mdo_free,
  input  logic [4:0]           status_free,

  // back end and guard path
  input  logic [2:0]           save_errors,
  input  logic [STREAMS-1:0]   stream_held,
  input  logic [STREAMS-1:0]   stream_release,
  input  logic [63:0]          save_value,
  output logic [SW-1:0]        save_stream,

  // descriptor at stage 3
  output logic                 s3_valid,
  output logic [1:0]           s3_kind,
  output logic [SW-1:0]        s3_stream,
  output logic [10:0]          s3_tag,
  output logic                 s3_first,
  output logic                 s3_last,
  output logic [511:0]         s3_data,
  output logic [6:0]           s3_in_bytes,
  output logic [1:0]           s3_op,
  output logic                 s3_separate,
  output logic                 s3_guard64,
  output logic                 s3_check,
  output logic                 s3_pi_active,
  output logic [1:0]           s3_tail_mode,
  output logic [5:0]           s3_start_byte,
  output logic                 s3_end_valid,
  output logic [6:0]           s3_end_byte,
  output logic                 s3_fold_valid,
  output logic [5:0]           s3_fold_len,
  output logic [511:0]         s3_fold_bytes,
  output logic [127:0]         s3_pi_bytes,
  output logic [15:0]          s3_pi_mask,
  output logic                 s3_pi_last,
  output logic [15:0]          s3_app_tag,
  output logic [15:0]          s3_app_mask,
  output logic [47:0]          s3_ref_expected,
  output logic [2:0]           s3_check_enable,
  output logic                 s3_restore_valid,
  output logic [63:0]          s3_restore_value,
  output logic                 s3_restore_phase,
  output logic [2:0]           s3_restore_errors,
  output logic                 s3_remove_valid,
  output logic [6:0]           s3_remove_start,
  output logic [6:0]           s3_remove_end,
  output logic                 s3_insert_valid,
  output logic [6:0]           s3_insert_at,
  output logic [4:0]           s3_insert_size,
  output logic                 s3_sector_end_valid,
  output logic [6:0]           s3_sector_end_at,
  output logic                 s3_sector_checked,
  output logic                 s3_hold,
  output logic [15:0]          s3_sector_index,
  output logic                 s3_length_error,
  output logic                 s3_md_valid,
  output logic [511:0]         s3_md_bytes,
  output logic [6:0]           s3_md_in_bytes,
  output logic                 s3_md_tag_error,
  output logic [5:0]           s3_md_offset,
  output logic [15:0]          s3_sectors_after,
  output logic [12:0]          s3_partial_bytes
);

  localparam int EGRESS_BEATS = 130;
  localparam int LATER_STAGES = 8;

  typedef struct packed {
    logic [3:0]  format_index;
    logic        sector4k;
    logic [6:0]  meta_bytes;
    logic        separate;
    logic        guard64;
    logic        pi_active;
    logic [1:0]  operation;
    logic [15:0] app_tag;
    logic [15:0] app_mask;
    logic [2:0]  check_enable;
    logic [5:0]  count_width;
    logic [5:0]  md_offset;
    logic [12:0] sector_length;
    logic [3:0]  md_words_in;
    logic [3:0]  md_words_out;
  } context_t;

  typedef struct packed {
    logic [15:0] sectors_done;
    logic [47:0] reference_field;
    logic [5:0]  residue;
    logic        release_pending;
  } progress_t;

  // stage 1, input registers with a skid register behind the registered ready
  logic         in_ready_flop;
  logic         cmd_ready_flop;
  logic         s1_valid;
  logic [511:0] s1_data;
  logic [10:0]  s1_tag;
  logic         s1_first;
  logic         s1_last;
  logic [6:0]   s1_bytes;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [10:0]  skid_tag;
  logic         skid_first;
  logic         skid_last;
  logic [6:0]   skid_bytes;
  logic         in_transfer;
  logic         s1_take;
  logic         s1_free;
  logic         s1_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic [6:0]   pin_bytes;
  logic         s1_clk;
  logic         skid_clk;

  // the readies drop with the synchronized reset itself, a cycle before the flops clear
  assign in_ready = in_ready_flop && !reset;
  assign cmd_ready = cmd_ready_flop && !reset;
  assign in_transfer = in_valid && in_ready;
  assign s1_free = !s1_valid || s1_take;
  assign s1_load = s1_free && (skid_valid || in_transfer);
  assign skid_load = in_transfer && (skid_valid || !s1_free);
  assign skid_valid_next = skid_load || (skid_valid && !s1_free);
  assign pin_bytes = (in_last && in_end != 6'd0) ? {1'b0, in_end} : 7'd64;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready_flop <= 1'b0;
    end else begin
      s1_valid <= s1_load || (s1_valid && !s1_take);
      skid_valid <= skid_valid_next;
      in_ready_flop <= !skid_valid_next;
    end
  end

  betony_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (s1_load),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= skid_valid ? skid_data : in_data;
    s1_tag <= skid_valid ? skid_tag : in_tag;
    s1_first <= skid_valid ? skid_first : in_first;
    s1_last <= skid_valid ? skid_last : in_last;
    s1_bytes <= skid_valid ? skid_bytes : pin_bytes;
  end

  betony_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_tag <= in_tag;
    skid_first <= in_first;
    skid_last <= in_last;
    skid_bytes <= pin_bytes;
  end

  // command port, registered at the pins, checked, then written
  logic         command_valid;
  logic [127:0] command_data;
  logic         setup_open;
  logic         setup_refused;
  logic         context_write;
  logic         setup_refuse;
  logic [10:0]  write_tag;
  logic [116:0] write_row;
  logic         status_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      context_write <= 1'b0;
      setup_refuse <= 1'b0;
      cmd_ready_flop <= 1'b0;
    end else begin
      command_valid <= cmd_valid && cmd_ready;
      context_write <= command_valid && !setup_refused;
      setup_refuse <= command_valid && setup_refused;
      cmd_ready_flop <= status_room;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      command_data <= cmd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      write_tag <= command_data[127:117];
      write_row <= command_data[116:0];
    end
  end

  // a first beat that came in no later than the setup is taken first
  assign setup_refused = setup_open
                         || (s1_valid && s1_first && s1_tag == command_data[127:117])
                         || (skid_valid && skid_first && skid_tag == command_data[127:117]);

  assign setup_status_valid = setup_refuse;
  assign setup_status_tag = write_tag;

  // context and resume memories, read for every beat at stage 2
  logic         context_conflict;
  logic         context_read;
  logic [127:0] context_row;
  logic         evict;
  logic [SW-1:0] evict_index;
  logic [STREAMS-1:0] evict_stream;
  logic [10:0]  evict_tag;
  logic         resume_read;
  logic [95:0]  resume_row;
  logic [95:0]  resume_write_row;

  assign context_conflict = context_write && write_tag[10:8] == s1_tag[10:8];
  assign context_read = s1_valid && !context_conflict;
  assign resume_read = s1_valid && !evict;

  betony_context_memory u_context (
    .clk          (clk),
    .read_enable  (context_read),
    .read_tag     (s1_tag),
    .read_data    (context_row),
    .write_enable (context_write),
    .write_tag    (write_tag),
    .write_data   ({11'd0, write_row})
  );

  betony_resume_memory u_resume (
    .clk          (clk),
    .read_enable  (resume_read),
    .read_tag     (s1_tag),
    .read_data    (resume_row),
    .write_enable (evict),
    .write_tag    (evict_tag),
    .write_data   (resume_write_row)
  );

  // context fields of the row read in the previous cycle
  context_t    fetched;
  logic [47:0] fetched_seed;

  betony_context_decode u_decode (
    .row           (context_row[116:0]),
    .formats       (formats),
    .format_index  (fetched.format_index),
    .sector4k      (fetched.sector4k),
    .meta_bytes    (fetched.meta_bytes),
    .separate      (fetched.separate),
    .guard64       (fetched.guard64),
    .pi_active     (fetched.pi_active),
    .operation     (fetched.operation),
    .app_tag       (fetched.app_tag),
    .app_mask      (fetched.app_mask),
    .check_enable  (fetched.check_enable),
    .count_width   (fetched.count_width),
    .md_offset     (fetched.md_offset),
    .sector_length (fetched.sector_length),
    .md_words_in   (fetched.md_words_in),
    .md_words_out  (fetched.md_words_out),
    .seed          (fetched_seed)
  );

  // streams and command state
  logic [STREAMS-1:0]    match;
  logic [STREAMS-1:0]    free_pick;
  logic                  free_any;
  logic [STREAMS-1:0]    victim_pick;
  logic                  victim_any;
  logic [STREAMS-1:0]    stream_fresh;
  logic [STREAMS-1:0]    stream_restored;
  logic [11*STREAMS-1:0] stream_tags;
  logic                  assign_valid;
  logic [STREAMS-1:0]    assign_stream;
  logic                  assign_fresh;
  logic                  assign_restored;
  logic                  advance_valid;
  logic [STREAMS-1:0]    context_loaded;
  logic [STREAMS-1:0]    stage3_stream;
  logic                  beat_open;
  logic                  open_write;
  logic                  open_value;
  logic                  capture;
  logic [STREAMS-1:0]    capture_stream;

  betony_stream_table #(
    .STREAMS (STREAMS)
  ) u_streams (
    .clk             (clk),
    .reset           (reset),
    .lookup_tag      (s1_tag),
    .exclude         (evict ? evict_stream : '0),
    .match           (match),
    .free_pick       (free_pick),
    .free_any        (free_any),
    .victim_pick     (victim_pick),
    .victim_any      (victim_any),
    .fresh           (stream_fresh),
    .restored        (stream_restored),
    .tags            (stream_tags),
    .assign_valid    (assign_valid),
    .assign_stream   (assign_stream),
    .assign_tag      (s1_tag),
    .assign_fresh    (assign_fresh),
    .assign_restored (assign_restored),
    .assign_closing  (s1_last && !capture),
    .advance_valid   (advance_valid),
    .advance_stream  (match),
    .advance_last    (s1_last),
    .context_loaded  (context_loaded),
    .drop            (evict ? evict_stream : '0),
    .release_stream  (stream_release),
    .stage3_stream   (stage3_stream),
    .held            (stream_held)
  );

  betony_command_state u_commands (
    .clk        (clk),
    .reset      (reset),
    .beat_tag   (s1_tag),
    .beat_open  (beat_open),
    .setup_tag  (command_data[127:117]),
    .setup_open (setup_open),
    .write      (open_write),
    .write_tag  (s1_tag),
    .write_open (open_value)
  );

  // per-stream state, the offset advances at stage 2 and the progress at stage 3
  context_t    stream_context [STREAMS];
  progress_t   stream_progress [STREAMS];
  logic [12:0] stream_offset [STREAMS];
  logic [STREAMS-1:0] md_beat;
  logic [12:0] offset_next [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_offset
    logic [12:0] ahead;

    // every beat but a command's last carries 64 bytes, so the next offset does not wait for the lookup
    assign ahead = stream_offset[s] + 13'd64;
    assign offset_next[s] = (!stream_fresh[s] && ahead >= stream_context[s].sector_length)
                            ? ahead - stream_context[s].sector_length : ahead;
    assign md_beat[s] = !stream_fresh[s] && stream_context[s].separate
                        && ahead == stream_context[s].sector_length;
  end

  // stage 2 decision
  logic         hit;
  logic [12:0]  hit_offset;
  logic [3:0]   hit_words_in;
  logic [3:0]   hit_words_out;
  logic         hit_md;
  logic         hit_restored;
  logic         gap_hold;
  logic         egress_room;
  logic         status_ok;
  logic         mdo_ok;
  logic         status_need;
  logic         blocked;
  logic         protocol_error;
  logic         take_hit;
  logic         take_new;
  logic         start_evict;
  logic         start_restore;
  logic         slot_valid;
  logic [1:0]   slot_kind;
  logic [STREAMS-1:0] slot_stream;

  always_comb begin
    hit_offset = '0;
    hit_words_in = '0;
    hit_words_out = '0;
    hit_md = 1'b0;
    hit_restored = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (match[s]) begin
        hit_offset = hit_offset | stream_offset[s];
        hit_words_in = hit_words_in | stream_context[s].md_words_in;
        hit_words_out = hit_words_out | stream_context[s].md_words_out;
        hit_md = hit_md | md_beat[s];
        hit_restored = hit_restored | stream_restored[s];
      end
    end
  end

  assign hit = |match;
  assign status_need = s1_last || protocol_error;
  assign blocked = !s1_valid || capture || gap_hold || !egress_room || (status_need && !status_ok);
  assign protocol_error = hit ? s1_first : (s1_first == beat_open);

  // a sector's last data beat waits for its metadata and for room behind it
  assign take_hit = hit && !s1_first && !blocked
                    && !(hit_md && s1_bytes == 7'd64 && (6'(hit_words_in) > mdi_count || !mdo_ok));
  assign take_new = !hit && s1_first && !beat_open && !blocked && !context_conflict && free_any;
  assign start_evict = !hit && !blocked && !evict && !context_conflict && !free_any && victim_any
                       && s1_first != beat_open;
  assign start_restore = !hit && !s1_first && beat_open && !blocked && !evict && !context_conflict
                         && (free_any || victim_any);

  assign s1_take = (protocol_error && !blocked) || take_hit || take_new;
  assign advance_valid = take_hit;
  assign assign_valid = take_new || capture;
  assign assign_stream = capture ? capture_stream : free_pick;
  assign assign_fresh = !capture;
  assign assign_restored = capture;
  assign open_write = take_new ? !s1_last : (take_hit && s1_last);
  assign open_value = take_new;

  assign slot_valid = s1_take || start_evict;
  assign slot_kind = start_evict ? 2'd1 : (protocol_error ? 2'd2 : 2'd0);
  assign slot_stream = start_evict ? victim_pick : (take_new ? free_pick : match);

  assign mdi_pop_count = (take_hit && hit_md && s1_bytes == 7'd64) ? hit_words_in : 4'd0;

  // eviction takes the next cycle, and a restore captures the rows read in this one
  always_ff @(posedge clk) begin
    if (reset) begin
      evict <= 1'b0;
      capture <= 1'b0;
    end else begin
      evict <= start_evict;
      capture <= start_restore;
    end
  end

  always_ff @(posedge clk) begin
    if (start_evict) begin
      evict_stream <= victim_pick;
    end
    if (start_restore) begin
      capture_stream <= free_any ? free_pick : victim_pick;
    end
  end

  always_comb begin
    evict_tag = '0;
    evict_index = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (evict_stream[s]) begin
        evict_tag = evict_tag | stream_tags[11*s +: 11];
        evict_index = evict_index | SW'(s);
      end
    end
  end

  assign save_stream = evict_index;

  always_comb begin
    resume_write_row = {save_errors, 16'd0, 13'd0, save_value};
    for (int s = 0; s < STREAMS; s++) begin
      if (evict_stream[s]) begin
        resume_write_row[92:77] = resume_write_row[92:77] | stream_progress[s].sectors_done;
        resume_write_row[76:64] = resume_write_row[76:64] | stream_offset[s];
      end
    end
  end

  // reference field of sector n, counted below the storage tag
  function automatic logic [47:0] low_mask(input logic [5:0] width);
    logic [47:0] mask;
    for (int b = 0; b < 48; b++) begin
      mask[b] = b < 32'(width);
    end
    return mask;
  endfunction

  logic [47:0] restore_reference;
  logic [47:0] restore_count;

  assign restore_count = fetched_seed + 48'(resume_row[92:77]);
  assign restore_reference = (fetched_seed & ~low_mask(fetched.count_width))
                             | (restore_count & low_mask(fetched.count_width));

  // restored guard field, consumed by the beat that follows the capture
  logic [63:0] restore_guard;
  logic [2:0]  restore_errors;

  always_ff @(posedge clk) begin
    if (capture) begin
      restore_guard <= resume_row[63:0];
      restore_errors <= resume_row[95:93];
    end
  end

  // stage 2 registers
  logic          s2_valid;
  logic [1:0]    s2_kind;
  logic [STREAMS-1:0] s2_stream;
  logic [10:0]   s2_tag;
  logic          s2_first;
  logic          s2_last;
  logic [6:0]    s2_bytes;
  logic [511:0]  s2_data;
  logic [12:0]   s2_offset;
  logic          s2_fresh;
  logic          s2_restore;
  logic          s2_md_taken;
  logic [3:0]    s2_md_count;
  logic [511:0]  s2_md_words;
  logic [87:0]   s2_md_tags;
  logic          s2_clk;
  logic          s2_data_clk;
  logic          s2_md_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= slot_valid;
    end
  end

  betony_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (slot_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_kind <= slot_kind;
    s2_stream <= slot_stream;
    s2_tag <= s1_tag;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_bytes <= s1_bytes;
    s2_offset <= take_new ? 13'd0 : hit_offset;
    s2_fresh <= take_new;
    s2_restore <= take_hit && hit_restored;
    s2_md_taken <= mdi_pop_count != 4'd0;
    s2_md_count <= mdi_pop_count;
  end

  betony_clock_gate u_s2_data_gate (
    .clk       (clk),
    .enable    (s1_take),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (s2_data_clk)
  );

  always_ff @(posedge s2_data_clk) begin
    s2_data <= s1_data;
  end

  betony_clock_gate u_s2_md_gate (
    .clk       (clk),
    .enable    (mdi_pop_count != 4'd0),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (s2_md_clk)
  );

  always_ff @(posedge s2_md_clk) begin
    s2_md_words <= mdi_head_words;
    s2_md_tags <= mdi_head_tags;
  end

  assign stage3_stream = s2_valid ? s2_stream : '0;

  // stage 3, the beat's command, position and progress
  context_t    beat_context;
  context_t    held_context;
  progress_t   beat_progress;
  progress_t   held_progress;
  logic        data_slot;
  logic        flush_slot;

  assign data_slot = s2_valid && s2_kind == 2'd0;
  assign flush_slot = s2_valid && s2_kind == 2'd1;

  always_comb begin
    held_context = '0;
    held_progress = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (s2_stream[s]) begin
        held_context = held_context | stream_context[s];
        held_progress = held_progress | stream_progress[s];
      end
    end
  end

  // a command's first beat takes its context from the memory read at stage 2
  assign beat_context = s2_fresh ? fetched : held_context;

  always_comb begin
    beat_progress = held_progress;
    if (s2_fresh) begin
      beat_progress.sectors_done = 16'd0;
      beat_progress.reference_field = fetched_seed;
      beat_progress.residue = 6'd0;
      beat_progress.release_pending = 1'b0;
    end
  end

  logic [1:0]   layout_tail_mode;
  logic [5:0]   start_byte;
  logic         layout_end_valid;
  logic [6:0]   end_byte;
  logic         layout_fold_valid;
  logic [127:0] pi_bytes;
  logic [15:0]  layout_pi_mask;
  logic         layout_pi_last;
  logic         layout_remove_valid;
  logic [6:0]   remove_start;
  logic [6:0]   remove_end;
  logic         layout_insert_valid;
  logic [6:0]   insert_at;
  logic         layout_sector_end_valid;
  logic [6:0]   sector_end_at;
  logic         layout_hold;
  logic         layout_length_error;
  logic         layout_completes;
  logic [12:0]  layout_partial_bytes;
  logic [6:0]   layout_out_bytes;
  logic [1:0]   tail_mode;
  logic         end_valid;
  logic         fold_valid;
  logic [15:0]  pi_mask;
  logic         pi_last;
  logic         remove_valid;
  logic         insert_valid;
  logic         sector_end_valid;
  logic         hold;
  logic         length_error;
  logic         completes;
  logic [12:0]  partial_bytes;
  logic [6:0]   out_bytes;

  // the stream's context is loaded at the end of its first beat, so the layout works from flops
  betony_beat_layout u_layout (
    .offset           (s2_offset),
    .bytes            (s2_bytes),
    .last             (s2_last),
    .data             (s2_data),
    .md_bytes         (s2_md_words),
    .pi_active        (held_context.pi_active),
    .operation        (held_context.operation),
    .separate         (held_context.separate),
    .guard64          (held_context.guard64),
    .sector4k         (held_context.sector4k),
    .meta_bytes       (held_context.meta_bytes),
    .md_offset        (held_context.md_offset),
    .sector_length    (held_context.sector_length),
    .tail_mode        (layout_tail_mode),
    .start_byte       (start_byte),
    .end_valid        (layout_end_valid),
    .end_byte         (end_byte),
    .fold_valid       (layout_fold_valid),
    .pi_bytes         (pi_bytes),
    .pi_mask          (layout_pi_mask),
    .pi_last          (layout_pi_last),
    .remove_valid     (layout_remove_valid),
    .remove_start     (remove_start),
    .remove_end       (remove_end),
    .insert_valid     (layout_insert_valid),
    .insert_at        (insert_at),
    .sector_end_valid (layout_sector_end_valid),
    .sector_end_at    (sector_end_at),
    .hold             (layout_hold),
    .length_error     (layout_length_error),
    .completes        (layout_completes),
    .partial_bytes    (layout_partial_bytes),
    .out_bytes        (layout_out_bytes)
  );

  // a first beat starts a sector at byte 0 and cannot end one, since a sector is at least 512 bytes
  always_comb begin
    tail_mode = layout_tail_mode;
    end_valid = layout_end_valid;
    fold_valid = layout_fold_valid;
    pi_mask = layout_pi_mask;
    pi_last = layout_pi_last;
    remove_valid = layout_remove_valid;
    insert_valid = layout_insert_valid;
    sector_end_valid = layout_sector_end_valid;
    hold = layout_hold;
    length_error = layout_length_error;
    completes = layout_completes;
    partial_bytes = layout_partial_bytes;
    out_bytes = layout_out_bytes;
    if (s2_fresh) begin
      tail_mode = fetched.pi_active ? 2'd2 : 2'd0;
      end_valid = 1'b0;
      fold_valid = 1'b0;
      pi_mask = '0;
      pi_last = 1'b0;
      remove_valid = 1'b0;
      insert_valid = 1'b0;
      sector_end_valid = 1'b0;
      hold = 1'b0;
      length_error = s2_last;
      completes = 1'b0;
      partial_bytes = s2_last ? 13'(s2_bytes) : 13'd0;
      out_bytes = s2_bytes;
    end
  end

  // metadata tags of the words taken
  logic md_tag_error;

  always_comb begin
    md_tag_error = 1'b0;
    for (int w = 0; w < 8; w++) begin
      if (w < 32'(s2_md_count) && s2_md_tags[11*w +: 11] != s2_tag) begin
        md_tag_error = 1'b1;
      end
    end
  end

  // progress after the beat, and the output beats that it will make
  logic [47:0] reference_next;
  logic [7:0]  out_total;
  logic        held_beat;
  logic [1:0]  out_beats;
  progress_t   progress_next;

  assign reference_next = (held_progress.reference_field & ~low_mask(held_context.count_width))
                          | ((held_progress.reference_field + 48'd1) & low_mask(held_context.count_width));
  assign out_total = 8'(beat_progress.residue) + 8'(out_bytes);
  assign held_beat = hold && 7'(beat_progress.residue) + sector_end_at == 7'd64;

  always_comb begin
    progress_next.sectors_done = beat_progress.sectors_done + 16'(completes);
    progress_next.reference_field = completes ? reference_next : beat_progress.reference_field;
    progress_next.residue = s2_last ? 6'd0 : out_total[5:0];
    progress_next.release_pending = held_beat;
    if (flush_slot) begin
      progress_next = beat_progress;
      progress_next.residue = 6'd0;
      progress_next.release_pending = 1'b0;
    end
  end

  always_comb begin
    if (flush_slot) begin
      out_beats = 2'(beat_progress.residue != 6'd0);
    end else if (data_slot) begin
      out_beats = out_total[7:6] + 2'(s2_last && out_total[5:0] != 6'd0) - 2'(held_beat)
                  + 2'(beat_progress.release_pending);
    end else begin
      out_beats = 2'd0;
    end
  end

  // per-stream updates, a capture wins over the stage-3 write of a flushed victim
  assign context_loaded = (data_slot && s2_fresh) ? s2_stream : '0;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic capture_here;
    logic progress_here;
    logic offset_here;

    assign capture_here = capture && capture_stream[s];
    assign progress_here = (data_slot || flush_slot) && s2_stream[s];
    assign offset_here = (take_hit && match[s]) || (take_new && free_pick[s]);

    always_ff @(posedge clk) begin
      if (capture_here) begin
        stream_context[s] <= fetched;
      end else if (context_loaded[s]) begin
        stream_context[s] <= fetched;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_here) begin
        stream_progress[s].sectors_done <= resume_row[92:77];
        stream_progress[s].reference_field <= restore_reference;
        stream_progress[s].residue <= 6'd0;
        stream_progress[s].release_pending <= 1'b0;
      end else if (progress_here) begin
        stream_progress[s] <= progress_next;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_here) begin
        stream_offset[s] <= resume_row[76:64];
      end else if (offset_here) begin
        stream_offset[s] <= take_new ? 13'd64 : offset_next[s];
      end
    end
  end

  // stage 3 registers, the descriptor
  logic s3_clk;
  logic s3_data_clk;
  logic s3_md_clk;
  logic [SW-1:0] s2_index;

  always_comb begin
    s2_index = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (s2_stream[s]) begin
        s2_index = s2_index | SW'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  betony_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_kind <= s2_kind;
    s3_stream <= s2_index;
    s3_tag <= s2_tag;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_in_bytes <= s2_bytes;
    s3_op <= beat_context.pi_active ? beat_context.operation : 2'd0;
    s3_separate <= beat_context.separate;
    s3_guard64 <= beat_context.guard64;
    s3_check <= beat_context.operation[1];
    s3_pi_active <= data_slot && beat_context.pi_active;
    s3_tail_mode <= data_slot ? tail_mode : 2'd0;
    s3_start_byte <= start_byte;
    s3_end_valid <= data_slot && end_valid;
    s3_end_byte <= end_byte;
    s3_fold_valid <= data_slot && fold_valid;
    s3_fold_len <= held_context.md_offset;
    s3_pi_bytes <= pi_bytes;
    s3_pi_mask <= data_slot ? pi_mask : 16'd0;
    s3_pi_last <= data_slot && pi_last;
    s3_app_tag <= beat_context.app_tag;
    s3_app_mask <= beat_context.app_mask;
    s3_ref_expected <= beat_progress.reference_field;
    s3_check_enable <= beat_context.check_enable;
    s3_restore_valid <= s2_restore;
    s3_restore_value <= restore_guard;
    s3_restore_phase <= !held_context.separate
                        && s2_offset >= (held_context.sector4k ? 13'd4096 : 13'd512) + 13'(held_context.md_offset);
    s3_restore_errors <= restore_errors;
    s3_remove_valid <= data_slot && remove_valid;
    s3_remove_start <= remove_start;
    s3_remove_end <= remove_end;
    s3_insert_valid <= data_slot && insert_valid;
    s3_insert_at <= insert_at;
    s3_insert_size <= held_context.guard64 ? 5'd16 : 5'd8;
    s3_sector_end_valid <= data_slot && sector_end_valid;
    s3_sector_end_at <= sector_end_at;
    s3_sector_checked <= beat_context.pi_active && beat_context.operation[1];
    s3_hold <= data_slot && hold;
    s3_sector_index <= beat_progress.sectors_done;
    s3_length_error <= data_slot && length_error;
    s3_md_valid <= data_slot && held_context.separate && completes && held_context.meta_bytes != 7'd0;
    s3_md_in_bytes <= (held_context.pi_active && held_context.operation == 2'd1)
                      ? held_context.meta_bytes - (held_context.guard64 ? 7'd16 : 7'd8)
                      : held_context.meta_bytes;
    s3_md_tag_error <= data_slot && md_tag_error;
    s3_md_offset <= held_context.md_offset;
    s3_sectors_after <= data_slot ? progress_next.sectors_done : 16'd0;
    s3_partial_bytes <= data_slot ? partial_bytes : 13'd0;
  end

  betony_clock_gate u_s3_data_gate (
    .clk       (clk),
    .enable    (data_slot),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (s3_data_clk)
  );

  always_ff @(posedge s3_data_clk) begin
    s3_data <= s2_data;
  end

  betony_clock_gate u_s3_md_gate (
    .clk       (clk),
    .enable    (s2_valid && s2_md_taken),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (s3_md_clk)
  );

  always_ff @(posedge s3_md_clk) begin
    s3_md_bytes <= s2_md_words;
  end

  assign s3_fold_bytes = s3_md_bytes;

  // formats in use, from a command's first beat to its last
  logic [11:0] format_users [16];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 16; k++) begin
        format_users[k] <= '0;
      end
    end else if (data_slot) begin
      for (int k = 0; k < 16; k++) begin
        if (s2_fresh && !s2_last && fetched.format_index == 4'(k)) begin
          format_users[k] <= format_users[k] + 12'd1;
        end else if (!s2_fresh && s2_last && held_context.format_index == 4'(k)) begin
          format_users[k] <= format_users[k] - 12'd1;
        end
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_busy
    assign format_busy[k] = format_users[k] != 12'd0
                            || (data_slot && s2_fresh && fetched.format_index == 4'(k));
  end

  // room behind stage 2, counted for every slot until it leaves stage 11
  logic [LATER_STAGES-1:0] later_slot;
  logic [LATER_STAGES-1:0] later_status;
  logic [3:0]  later_words [LATER_STAGES];
  logic        s2_status;
  logic [3:0]  s2_words;
  logic [3:0]  slots_ahead;
  logic [4:0]  status_ahead;
  logic [6:0]  words_ahead;
  logic [3:0]  slots_next;
  logic [4:0]  status_next;
  logic [6:0]  words_next;
  logic        slot_status;
  logic [3:0]  slot_words;

  assign slot_status = s1_take && (s1_last || protocol_error);
  assign slot_words = (take_hit && hit_md && s1_bytes == 7'd64) ? hit_words_out : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      later_slot <= '0;
      later_status <= '0;
      s2_status <= 1'b0;
      s2_words <= '0;
      for (int k = 0; k < LATER_STAGES; k++) begin
        later_words[k] <= '0;
      end
    end else begin
      s2_status <= slot_status;
      s2_words <= slot_words;
      later_slot <= {later_slot[LATER_STAGES-2:0], s2_valid};
      later_status <= {later_status[LATER_STAGES-2:0], s2_status};
      later_words[0] <= s2_words;
      for (int k = 1; k < LATER_STAGES; k++) begin
        later_words[k] <= later_words[k-1];
      end
    end
  end

  assign slots_next = slots_ahead + 4'(slot_valid) - 4'(later_slot[LATER_STAGES-1]);
  assign status_next = status_ahead + 5'(slot_status) - 5'(later_status[LATER_STAGES-1]);
  assign words_next = words_ahead + 7'(slot_words) - 7'(later_words[LATER_STAGES-1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_ahead <= '0;
      status_ahead <= '0;
      words_ahead <= '0;
      egress_room <= 1'b0;
      status_ok <= 1'b0;
      mdo_ok <= 1'b0;
      status_room <= 1'b0;
    end else begin
      slots_ahead <= slots_next;
      status_ahead <= status_next;
      words_ahead <= words_next;
      // three output beats at most for each slot, counted for one more slot than in flight
      egress_room <= 9'(egress_occupancy) + 9'd3 * 9'(slots_next + 4'd2) <= 9'(EGRESS_BEATS);
      // two setups may be refused while a status-making beat is admitted
      status_ok <= 6'(status_free) >= 6'(status_next) + 6'd4;
      status_room <= 6'(status_free) >= 6'(status_next) + 6'd4;
      mdo_ok <= 7'(mdo_free) >= words_next + 7'd8;
    end
  end

  // gaps, one for every output beat beyond one per slot and for every cycle that egress stalled
  logic [5:0] owed;
  logic [5:0] owed_after_slot;
  logic [5:0] owed_after_gap;
  logic       stalled;

  always_ff @(posedge clk) begin
    if (reset) begin
      stalled <= 1'b0;
    end else begin
      stalled <= out_valid && !out_ready;
    end
  end

  always_comb begin
    owed_after_slot = owed;
    if (s2_valid) begin
      if (out_beats != 2'd0) begin
        owed_after_slot = owed + 6'(out_beats) - 6'd1;
      end else if (owed != 6'd0) begin
        owed_after_slot = owed - 6'd1;
      end
    end
    owed_after_gap = owed_after_slot;
    if (!slot_valid && owed_after_slot != 6'd0) begin
      owed_after_gap = owed_after_slot - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
    end else if (owed_after_gap != 6'd63) begin
      owed <= owed_after_gap + 6'(stalled);
    end else begin
      owed <= owed_after_gap;
    end
  end

  assign gap_hold = owed != 6'd0;

endmodule
