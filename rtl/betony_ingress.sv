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
  input  logic                 format_update,
  input  logic [3:0]           format_update_index,
  output logic [15:0]          format_busy,
  output logic                 format_unsure,
  input  logic                 format_waiting,

  // incoming metadata buffer
  input  logic [5:0]           mdi_queued,
  input  logic [5:0]           mdi_queued_plus_one,
  input  logic [5:0]           mdi_queued_kept,
  input  logic [5:0]           mdi_queued_popped,
  input  logic                 mdi_entering,
  input  logic [5:0]           mdi_arriving,
  input  logic                 mdi_lagging,
  input  logic [511:0]         mdi_head_words,
  input  logic [87:0]          mdi_head_tags,
  output logic                 mdi_pop,
  output logic [3:0]           mdi_pop_words,

  // room behind stage 11
  input  logic [7:0]           egress_occupancy,
  input  logic                 egress_empty,
  input  logic                 out_valid,
  input  logic                 out_ready,
  input  logic [5:0]           mdo_free,
  input  logic [4:0]           status_free,

  // back end and guard path
  input  logic [2:0]           save_errors,
  input  logic                 save_protocol,
  input  logic [STREAMS-1:0]   stream_held,
  input  logic [63:0]          save_value,
  input  logic                 save_soon,
  input  logic [2:0]           save_next_id,
  input  logic                 save_valid,
  input  logic [2:0]           save_id,

  // descriptor at stage 3
  output logic                 s3_valid,
  output logic [1:0]           s3_kind,
  output logic                 s3_flush,
  output logic                 s3_forward,
  output logic [2:0]           s3_evict_id,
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
  output logic                 s3_restore_protocol,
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
  logic         pin_hold;
  logic         in_open;
  logic         cmd_ready_flop;
  logic         s1_valid;
  logic [511:0] s1_data;
  logic [10:0]  s1_tag;
  logic         s1_first;
  logic         s1_last;
  logic [6:0]   s1_bytes;
  logic         skid_valid;
  logic [10:0]  skid_tag;
  logic         in_transfer;
  logic         next_valid;
  logic         s1_take;
  logic         s1_free;
  logic         s1_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic [6:0]   pin_bytes;
  logic         hold_input;
  logic         setup_hold;

  // the readies drop with the synchronized reset itself, a cycle before the flops clear; the waits found on
  // the pins are registered as compares and joined to the ready after the edge
  assign in_open = in_ready_flop && !pin_hold;
  assign in_ready = in_open && !reset;
  assign cmd_ready = cmd_ready_flop && !reset;
  assign in_transfer = in_valid && in_ready;
  assign next_valid = skid_valid || in_transfer;
  assign s1_free = !s1_valid || s1_take;
  assign s1_load = s1_free && next_valid;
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
      in_ready_flop <= !skid_valid_next && !hold_input && !setup_hold;
    end
  end

  // the beats in stage 1 and in the skid register sit in two entries written in turn, so that their registers
  // are enabled from the registered ready alone and never wait for the stage-2 decision; the tag is kept
  // decoded as well, for the lookup of the command state
  logic         entry_write;
  logic         entry_read;
  logic         entry_read_data;
  logic         entry_read_match;
  logic [10:0]  entry_tag [2];
  logic         entry_first [2];
  logic         entry_last [2];
  logic [6:0]   entry_bytes [2];
  logic         entry_rows_wanted [2];
  logic [127:0] entry_high [2];
  logic [15:0]  entry_low [2];
  logic         s1_new;
  logic         needs_rows_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_write <= 1'b0;
      entry_read <= 1'b0;
      entry_read_data <= 1'b0;
      entry_read_match <= 1'b0;
    end else begin
      entry_write <= entry_write ^ in_transfer;
      entry_read <= entry_read ^ s1_take;
      entry_read_data <= entry_read_data ^ s1_take;
      entry_read_match <= entry_read_match ^ s1_take;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic         entry_clk;
    logic [511:0] data;

    // with the ready high the skid register is empty, so the entry written next holds no beat
    betony_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_open && entry_write == 1'(k)),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    // the fields that the decision reads stay on the ungated clock, which arrives earlier than a large
    // gated group's
    always_ff @(posedge clk) begin
      if (in_open && entry_write == 1'(k)) begin
        entry_tag[k] <= in_tag;
        entry_first[k] <= in_first;
        entry_last[k] <= in_last;
        entry_bytes[k] <= pin_bytes;
        entry_high[k] <= 128'd1 << in_tag[10:4];
        entry_low[k] <= 16'd1 << in_tag[3:0];
      end
    end
  end

  // the data select and the compares against the pending and metadata entries have copies of the entry
  // pointer of their own, which keep their load off the decision
  assign s1_data = entry_read_data ? g_entry[1].data : g_entry[0].data;
  assign s1_tag = entry_read ? entry_tag[1] : entry_tag[0];
  assign s1_first = entry_read ? entry_first[1] : entry_first[0];
  assign s1_last = entry_read ? entry_last[1] : entry_last[0];
  assign s1_bytes = entry_read ? entry_bytes[1] : entry_bytes[0];
  assign skid_tag = entry_read ? entry_tag[0] : entry_tag[1];

  // the entry that takes the pins' tag at the edge, for compares made a cycle ahead; each compare is formed
  // against the pins and against the entry's own tag, so that the pins meet one compare and not one per entry
  logic [1:0] entry_loading;

  for (genvar k = 0; k < 2; k++) begin : g_entry_next
    assign entry_loading[k] = in_open && entry_write == 1'(k);
  end

  // a beat asks for rows as it arrives, and afterwards as the lookup of its last cycle found
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_new <= 1'b0;
      needs_rows_held <= 1'b0;
    end else begin
      s1_new <= s1_load;
      needs_rows_held <= s1_needs_rows;
    end
  end

  assign s1_rows_wanted = s1_new ? (entry_read ? entry_rows_wanted[1] : entry_rows_wanted[0]) : needs_rows_held;

  // command port, registered at the pins, checked, then written
  logic         command_valid;
  logic [127:0] command_data;
  logic [127:0] command_high;
  logic [15:0]  command_low;
  logic         setup_open;
  logic         setup_refused;
  logic         context_write;
  logic         setup_refuse;
  logic [10:0]  write_tag;
  logic [116:0] write_row;
  logic         status_room;
  logic         command_clk;
  logic         write_clk;
  logic         write_defer;
  logic         reread_defer;
  logic         restore_risk;
  logic         skid_write_bank;
  logic         skid_defer;
  logic         context_held;
  logic         resume_held;
  logic         write_deferred;
  logic         context_store;
  logic         read_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      context_write <= 1'b0;
      write_deferred <= 1'b0;
      setup_refuse <= 1'b0;
      cmd_ready_flop <= 1'b0;
    end else if (write_defer) begin
      command_valid <= command_valid || (cmd_valid && cmd_ready);
      write_deferred <= reread_defer;
      setup_refuse <= 1'b0;
      cmd_ready_flop <= 1'b0;
    end else begin
      command_valid <= cmd_valid && cmd_ready;
      context_write <= command_valid && !setup_refused;
      write_deferred <= 1'b0;
      setup_refuse <= command_valid && setup_refused;
      // a read that lost its bank is repeated next cycle and may hold the write back, and so may a beat in
      // the skid register after this edge, so the port pauses
      cmd_ready_flop <= status_room && !read_blocked && !(command_valid && skid_valid_next);
    end
  end

  betony_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (cmd_valid && cmd_ready),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_data <= cmd_data;
    command_high <= 128'd1 << cmd_data[127:121];
    command_low <= 16'd1 << cmd_data[120:117];
  end

  betony_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (command_valid && !write_defer),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_tag <= command_data[127:117];
    write_row <= command_data[116:0];
  end

  // A beat that came in no later than the setup is taken first, although the command state changes only as
  // the beat leaves stage 1. A first beat there opens the tag and a last beat closes it, the newer entry
  // deciding. A one-beat command opens and closes, so it leaves the tag as it found it. Both entries compare,
  // and the entry pointer chooses last.
  logic [1:0] setup_same;
  logic [1:0] setup_behind;
  logic [1:0] setup_closing;
  logic [1:0] setup_last;
  logic       s1_opens;
  logic       s1_closes;
  logic       skid_opens;
  logic       skid_closes;

  for (genvar k = 0; k < 2; k++) begin : g_setup_behind
    assign setup_same[k] = entry_tag[k] == command_data[127:117];
    assign setup_behind[k] = entry_first[k] && !entry_last[k] && setup_same[k];
    assign setup_closing[k] = entry_last[k] && !entry_first[k] && setup_same[k];
    assign setup_last[k] = entry_last[k] && setup_same[k];
  end

  assign s1_opens = s1_valid && (entry_read ? setup_behind[1] : setup_behind[0]);
  assign s1_closes = s1_valid && (entry_read ? setup_closing[1] : setup_closing[0]);
  assign skid_opens = skid_valid && (entry_read ? setup_behind[0] : setup_behind[1]);
  assign skid_closes = skid_valid && (entry_read ? setup_closing[0] : setup_closing[1]);
  assign setup_refused = skid_opens || (!skid_closes && (s1_opens || (!s1_closes && setup_open)));

  // An accepted setup must not reach a last beat that came in ahead of it, so its write waits while such a
  // beat has not yet registered its context row. The entries are marked when the setup is checked, and a mark
  // clears at the edge after its beat settles, which keeps the stage-1 take decision off the memories' pins.
  logic [1:0] setup_ahead;
  logic [1:0] entry_settled;

  for (genvar k = 0; k < 2; k++) begin : g_setup_ahead
    assign entry_settled[k] = s1_valid && entry_read == 1'(k) && (context_held || s1_take);

    always_ff @(posedge clk) begin
      if (reset) begin
        setup_ahead[k] <= 1'b0;
      end else if (write_defer) begin
        setup_ahead[k] <= setup_ahead[k] && !entry_settled[k];
      end else begin
        setup_ahead[k] <= command_valid && !setup_refused && setup_last[k] && !entry_settled[k]
                          && (entry_read == 1'(k) ? s1_valid : skid_valid);
      end
    end
  end

  assign setup_status_valid = setup_refuse;
  assign setup_status_tag = write_tag;

  // context and resume rows are read for the beat on its way into stage 1, and registered at the end of its
  // first cycle there; a beat whose read lost its bank to a write reads again from stage 1
  logic         evict;
  logic [STREAMS-1:0] evict_stream;
  logic [2:0]   evict_id;
  logic [10:0]  evict_tag;
  logic [10:0]  save_tag;
  logic [95:0]  resume_write_row;
  logic         reread;
  logic [127:0] context_data;
  logic [15:0]  context_format;
  logic [15:0]  format_separate;
  logic         context_separate;
  logic [95:0]  resume_data;
  logic         row_capture;
  logic         capture_context_ok;
  logic         capture_resume_ok;
  logic         read_kept;
  logic         store_seen;
  logic         save_seen;
  logic         rows_context_valid;
  logic         rows_resume_valid;
  logic [116:0] context_row;
  logic [95:0]  resume_row;
  logic         s1_needs_rows;
  logic         s1_rows_wanted;
  logic         save_through;
  logic [2:0]   saved_id;

  // bank compares against the stage-1 tag, made for both entries ahead of the entry pointer
  logic [1:0] entry_write_bank;
  logic [1:0] entry_busy;
  logic [1:0] entry_store_bank;
  logic [1:0] entry_save_bank;
  logic [1:0] entry_save_tag;
  logic [1:0] entry_save_bank_now;
  logic       s1_store_bank;
  logic       s1_save_bank;
  logic       s1_write_bank;
  logic       s1_busy;
  logic       skid_busy;

  for (genvar k = 0; k < 2; k++) begin : g_entry_bank
    assign entry_write_bank[k] = write_tag[10:8] == entry_tag[k][10:8];
    assign entry_busy[k] = context_store && entry_write_bank[k];
    assign entry_save_tag[k] = save_tag == entry_tag[k];
    assign entry_save_bank_now[k] = save_tag[10:8] == entry_tag[k][10:8];
  end

  assign s1_write_bank = entry_read ? entry_write_bank[1] : entry_write_bank[0];
  assign s1_busy = entry_read ? entry_busy[1] : entry_busy[0];
  assign skid_busy = entry_read ? entry_busy[0] : entry_busy[1];

  assign context_held = rows_context_valid || (row_capture && capture_context_ok);
  assign resume_held = rows_resume_valid || (row_capture && capture_resume_ok);
  // a beat in stage 1 reads again a row that it uses and lacks, from flops only; a first beat uses no resume
  // row, nor does a restore from a pending entry. Rows read for a beat that left with the same edge are marked
  // as not held by the next one.
  assign reread = s1_valid && s1_rows_wanted && !(context_held && (resume_held || forward_hit || s1_first));

  // A repeated context read takes the bank from a setup write once, so that the beat waits one cycle only. A
  // beat in the skid register reads as it moves to stage 1, which only the late decision shows, so a write to
  // its bank waits for it, unless the port may still add a setup behind the write.
  assign reread_defer = !write_deferred && reread && !context_held && s1_write_bank;
  assign skid_write_bank = entry_read ? entry_write_bank[0] : entry_write_bank[1];
  assign skid_defer = skid_valid && skid_write_bank && !(command_valid && cmd_ready_flop);
  assign write_defer = context_write && (reread_defer || |setup_ahead || skid_defer);
  assign context_store = context_write && !write_defer;

  // A restore needs an evicted command. While one is open or being evicted, or a beat in stage 1 may start an
  // eviction, the input closes in each cycle in which a setup may be written, so that no restore on the pins
  // loses its context read to the write.
  assign restore_risk = evict || evicted_open != 12'd0 || (s1_valid && s1_rows_wanted && !free_any);
  assign setup_hold = restore_risk && (command_valid || write_defer);
  // a beat on the pins counts as reading the written bank, so that the port's ready does not wait for the tag
  assign read_blocked = reread ? s1_busy : (skid_valid ? skid_busy : next_valid && context_store);

  // the memories read whenever a beat may arrive, and the flags above tell which reads are kept; the
  // tag from the pins is used only where neither a reread nor the skid register supplies it
  logic         read_any;
  logic         read_pin;
  logic [10:0]  held_tag;

  assign read_any = reread || skid_valid || in_open;
  assign read_pin = !reread && !skid_valid;
  assign held_tag = reread ? s1_tag : skid_tag;

  betony_context_memory u_context (
    .clk          (clk),
    .read_enable  (read_any),
    .read_pin     (read_pin),
    .pin_tag      (in_tag),
    .held_tag     (held_tag),
    .read_data    (context_data),
    .read_format  (context_format),
    .format_flags (format_separate),
    .read_flag    (context_separate),
    .write_enable (context_store),
    .write_tag    (write_tag),
    .write_data   ({11'd0, write_row})
  );

  betony_resume_memory u_resume (
    .clk          (clk),
    .read_enable  (read_any),
    .read_pin     (read_pin),
    .pin_tag      (in_tag),
    .held_tag     (held_tag),
    .read_data    (resume_data),
    .write_enable (save_valid),
    .write_tag    (save_tag),
    .write_data   (resume_write_row)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      row_capture <= 1'b0;
      read_kept <= 1'b0;
      store_seen <= 1'b0;
      save_seen <= 1'b0;
      rows_context_valid <= 1'b0;
      rows_resume_valid <= 1'b0;
    end else begin
      row_capture <= reread || s1_load;
      read_kept <= (reread || next_valid) && !(reread && s1_load);
      store_seen <= context_store;
      save_seen <= save_valid;
      if (s1_load) begin
        rows_context_valid <= 1'b0;
        rows_resume_valid <= 1'b0;
      end else begin
        if (row_capture) begin
          rows_context_valid <= context_held;
        end
        if (row_capture || save_through) begin
          rows_resume_valid <= resume_held || save_through;
        end
      end
    end
  end

  // the banks written in the cycle of a read, compared with the entries' tags after the edge; a kept read was
  // for the tag now in stage 1
  (* keep *)
  logic pin_store_bank;
  (* keep *)
  logic pin_save_bank;

  assign pin_store_bank = write_tag[10:8] == in_tag[10:8];
  assign pin_save_bank = save_tag[10:8] == in_tag[10:8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      entry_store_bank[k] <= entry_loading[k] ? pin_store_bank : entry_write_bank[k];
      entry_save_bank[k] <= entry_loading[k] ? pin_save_bank : entry_save_bank_now[k];
    end
    saved_id <= save_id;
  end

  assign s1_store_bank = entry_read_match ? entry_store_bank[1] : entry_store_bank[0];
  assign s1_save_bank = entry_read_match ? entry_save_bank[1] : entry_save_bank[0];

  // A beat in the skid register reads its rows again as it moves, and a resume row write of another command
  // can take the bank in that cycle. Its row read in the cycle before is then kept and used in place of the
  // lost read, so that a restore moving on loses no cycle.
  logic        skid_read;
  logic        skid_save_bank;
  logic        skid_save_other;
  logic        resume_copy_take;
  logic        resume_copied;
  logic [95:0] resume_copy;

  assign skid_save_bank = entry_read ? entry_save_bank_now[0] : entry_save_bank_now[1];
  assign skid_save_other = !(entry_read ? entry_save_tag[0] : entry_save_tag[1]);
  assign resume_copy_take = save_valid && skid_valid && skid_read && skid_save_bank && skid_save_other;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_read <= 1'b0;
      resume_copied <= 1'b0;
    end else begin
      skid_read <= !reread && skid_valid_next && !save_valid;
      resume_copied <= resume_copy_take && s1_free;
    end
  end

  always_ff @(posedge clk) begin
    if (resume_copy_take) begin
      resume_copy <= resume_data;
    end
  end

  assign capture_context_ok = read_kept && !(store_seen && s1_store_bank);
  assign capture_resume_ok = (read_kept && !(save_seen && s1_save_bank)) || resume_copied;

  // A pending entry serves its command for one cycle after its row is written, and in that cycle the written
  // row is loaded into the row held for the command's beat in stage 1, over a capture whose read came before
  // the write or lost the bank to it. The row's sources hold, since saves are two cycles apart at least.
  assign save_through = save_seen && s1_valid && (entry_read_match ? entry_save_tag[1] : entry_save_tag[0]);

  // a repeated read replaces only the row that is not yet held, so that a read that loses its bank again
  // does not drop a row already taken
  logic context_capture;
  logic resume_capture;

  assign context_capture = row_capture && !rows_context_valid;
  assign resume_capture = row_capture && !rows_resume_valid;

  always_ff @(posedge clk) begin
    if (context_capture) begin
      context_row <= context_data[116:0];
    end
  end

  always_ff @(posedge clk) begin
    if (resume_capture || save_through) begin
      resume_row <= (save_through || resume_copied) ? (save_through ? resume_write_row : resume_copy) : resume_data;
    end
  end

  // Context fields of the registered row, with its format entry. The entry and its terms are selected as the
  // row is captured, so that the lookup and its arithmetic stay off the row's paths. A format write decided in
  // that cycle does not reach the row, since the beat came in ahead of it, and a beat that came in ahead of an
  // earlier write takes the entry that it found, kept for it in its stage-1 entry.
  typedef struct packed {
    logic [10:0] entry;
    logic        fits;
    logic [6:0]  limit;
    logic [3:0]  words_full;
    logic [3:0]  words_less;
    logic [12:0] length_full;
    logic [12:0] length_less;
  } format_terms_t;

  // a format entry kept for the beat in each stage-1 entry, filled below by a write decided after its transfer
  logic [1:0]    kept_valid;
  logic [3:0]    kept_index [2];
  logic [10:0]   kept_entry [2];

  context_t      fetched;
  logic [47:0]   fetched_seed;
  format_terms_t fetched_terms;
  format_terms_t fetched_terms_next;
  format_terms_t terms_next [16];
  format_terms_t kept_terms;
  logic          s1_kept_valid;
  logic [3:0]    s1_kept_index;
  logic [10:0]   s1_kept_entry;

  assign s1_kept_valid = entry_read ? kept_valid[1] : kept_valid[0];
  assign s1_kept_index = entry_read ? kept_index[1] : kept_index[0];
  assign s1_kept_entry = entry_read ? kept_entry[1] : kept_entry[0];

  betony_format_terms u_kept_terms (
    .entry       (s1_kept_entry),
    .fits        (kept_terms.fits),
    .limit       (kept_terms.limit),
    .words_full  (kept_terms.words_full),
    .words_less  (kept_terms.words_less),
    .length_full (kept_terms.length_full),
    .length_less (kept_terms.length_less)
  );

  assign kept_terms.entry = s1_kept_entry;

  // Each entry as the beat in stage 1 found it, so that the late row selects only among finished values.
  // The entries are kept as nets, because synthesis otherwise folds the kept entry into the late select.
  for (genvar k = 0; k < 16; k++) begin : g_terms_next
    format_terms_t table_terms;
    (* keep *)
    format_terms_t entry_terms;

    betony_format_terms u_terms (
      .entry       (formats[11*k +: 11]),
      .fits        (table_terms.fits),
      .limit       (table_terms.limit),
      .words_full  (table_terms.words_full),
      .words_less  (table_terms.words_less),
      .length_full (table_terms.length_full),
      .length_less (table_terms.length_less)
    );

    assign table_terms.entry = formats[11*k +: 11];
    assign entry_terms = (s1_kept_valid && s1_kept_index == 4'(k)) ? kept_terms : table_terms;
    assign terms_next[k] = entry_terms;
    assign format_separate[k] = entry_terms.entry[8];
  end

  // The format's one-hot selects the entry's terms as an and-or. The one-hot is kept in four copies, each
  // for a quarter of the terms, so that no copy drives all of them.
  localparam int TERMS_BITS = $bits(format_terms_t);

  logic [TERMS_BITS-1:0] terms_selected;

  for (genvar c = 0; c < 4; c++) begin : g_format_select
    (* keep *)
    logic [15:0] format_select;

    assign format_select = context_format;

    for (genvar b = c * TERMS_BITS / 4; b < (c + 1) * TERMS_BITS / 4; b++) begin : g_bit
      logic [15:0] entry_bits;

      for (genvar f = 0; f < 16; f++) begin : g_entry
        assign entry_bits[f] = terms_next[f][b];
      end

      assign terms_selected[b] = |(format_select & entry_bits);
    end
  end

  assign fetched_terms_next = terms_selected;

  always_ff @(posedge clk) begin
    if (context_capture) begin
      fetched_terms <= fetched_terms_next;
    end
  end

  betony_context_decode u_decode (
    .row           (context_row),
    .entry         (fetched_terms.entry),
    .fits          (fetched_terms.fits),
    .limit         (fetched_terms.limit),
    .words_full    (fetched_terms.words_full),
    .words_less    (fetched_terms.words_less),
    .length_full   (fetched_terms.length_full),
    .length_less   (fetched_terms.length_less),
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

  // metadata words of a restored beat
  logic [3:0] restore_words_in;
  logic [3:0] restore_words_out;

  assign restore_words_in = fetched.md_words_in;
  assign restore_words_out = fetched.md_words_out;

  // streams and command state
  logic [STREAMS-1:0]    match;
  logic [STREAMS-1:0]    free_pick;
  logic                  free_any;
  logic                  free_two;
  logic [STREAMS-1:0]    victim_pick;
  logic                  victim_any;
  logic [STREAMS-1:0]    stream_valid;
  logic [STREAMS-1:0]    stream_fresh;
  logic [11*STREAMS-1:0] stream_tags;
  logic [STREAMS-1:0]    exclude;
  logic                  assign_valid;
  logic                  advance_valid;
  logic [STREAMS-1:0]    context_loaded;
  logic [STREAMS-1:0]    stage3_stream;
  logic                  beat_open;
  logic [1:0]            entry_open;
  logic                  open_write;
  logic                  open_value;
  logic                  take_hit;
  logic                  take_new;
  logic                  take_restore;
  logic [STREAMS-1:0]    stream_hold_open;
  logic [STREAMS-1:0]    stream_hold_next;

  assign exclude = evict ? evict_stream : '0;

  betony_stream_table #(
    .STREAMS (STREAMS)
  ) u_streams (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .lookup_tags    ({entry_tag[1], entry_tag[0]}),
    .lookup_select  (entry_read),
    .exclude        (exclude),
    .match          (match),
    .free_pick      (free_pick),
    .free_any       (free_any),
    .free_two       (free_two),
    .victim_pick    (victim_pick),
    .victim_any     (victim_any),
    .valid          (stream_valid),
    .fresh          (stream_fresh),
    .tags           (stream_tags),
    .assign_valid   (assign_valid),
    .assign_stream  (free_pick),
    .assign_tag     (s1_tag),
    .assign_open    (!s1_last),
    .assign_fresh   (take_new),
    .advance_valid  (advance_valid),
    .advance_stream (match),
    .advance_last   (s1_last),
    .context_loaded (context_loaded),
    .drop           (exclude),
    .stage3_stream  (stage3_stream),
    .hold_open      (stream_hold_next),
    .held           (stream_held)
  );

  betony_command_state u_commands (
    .clk         (clk),
    .reset       (reset),
    .beat_tags   ({entry_tag[1], entry_tag[0]}),
    .beat_high   ({entry_high[1], entry_high[0]}),
    .beat_low    ({entry_low[1], entry_low[0]}),
    .beat_select (entry_read),
    .beat_open   (beat_open),
    .entry_open  (entry_open),
    .setup_tag   (command_data[127:117]),
    .setup_high  (command_high),
    .setup_low   (command_low),
    .setup_open  (setup_open),
    .write       (open_write),
    .write_tag   (s1_tag),
    .write_open  (open_value)
  );

  // per-stream state, the offset advances at stage 2 and the progress at stage 3
  context_t    stream_context [STREAMS];
  progress_t   stream_progress [STREAMS];
  logic [12:0] stream_offset [STREAMS];
  logic [6:0]  wrap_high [STREAMS];
  logic [STREAMS-1:0] md_beat;
  logic [12:0] offset_next [STREAMS];

  // Sums and differences on the stream position are written in parallel prefix form, since
  // synthesis maps a plain + or - to a ripple of full adders.
  function automatic logic [16:0] prefix_sum_carry(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] carry_generate;
    logic [15:0] carry_propagate;
    logic [15:0] carry;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    carry_generate = generate_bits;
    carry_propagate = propagate_bits;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      for (int i = 15; i >= distance; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - distance];
      end
    end
    carry[0] = carry_in;
    for (int i = 1; i < 16; i++) begin
      carry[i] = carry_generate[i - 1] | (carry_propagate[i - 1] & carry_in);
    end
    return {carry_generate[15] | (carry_propagate[15] & carry_in), propagate_bits ^ carry};
  endfunction

  function automatic logic [15:0] prefix_sum(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
    return 16'(prefix_sum_carry(a, b, carry_in));
  endfunction

  // one up or down, toggling each bit below which every bit is one, or zero going down
  function automatic logic [11:0] step_count(input logic [11:0] value, input logic down);
    logic [11:0] level;

    level = value ^ {12{down}};
    for (int distance = 1; distance < 12; distance = distance * 2) begin
      for (int i = 11; i >= distance; i--) begin
        level[i] = level[i] & level[i - distance];
      end
    end
    return value ^ {level[10:0], 1'b1};
  endfunction

  function automatic logic [31:0] prefix_increment(input logic [31:0] value);
    logic [31:0] ones_below;

    ones_below = value;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int i = 31; i >= distance; i--) begin
        ones_below[i] = ones_below[i] & ones_below[i - distance];
      end
    end
    return value ^ {ones_below[30:0], 1'b1};
  endfunction

  // bit 15 is set where a < b for operands below 2^15
  function automatic logic [15:0] prefix_difference(input logic [15:0] a, input logic [15:0] b);
    return prefix_sum(a, ~b, 1'b1);
  endfunction

  for (genvar s = 0; s < STREAMS; s++) begin : g_offset
    logic [12:0] ahead;
    logic [15:0] past_end;

    // every beat but a command's last carries 64 bytes, so the next offset does not wait for the lookup
    assign ahead[5:0] = stream_offset[s][5:0];
    for (genvar i = 0; i < 7; i++) begin : g_ahead
      if (i == 0) begin : g_first
        assign ahead[6] = ~stream_offset[s][6];
      end else begin : g_next
        assign ahead[6 + i] = stream_offset[s][6 + i] ^ (&stream_offset[s][6 +: i]);
      end
    end

    // One subtraction of the sector length less a beat gives both the sector end compare and the wrapped
    // offset. It is split at bit 6, and the low part's borrow picks one of two high parts formed beside it.
    logic [15:0] low_difference;
    logic [15:0] high_clear;
    logic [15:0] high_borrow;

    assign low_difference = prefix_difference(16'(stream_offset[s][5:0]), 16'(stream_context[s].sector_length[5:0]));
    assign high_clear = prefix_difference(16'(stream_offset[s][12:6]), 16'(wrap_high[s]));
    assign high_borrow = prefix_sum(16'(stream_offset[s][12:6]), ~16'(wrap_high[s]), 1'b0);
    assign past_end = low_difference[15] ? {high_borrow[9:0], low_difference[5:0]}
                                         : {high_clear[9:0], low_difference[5:0]};
    assign offset_next[s] = (!stream_fresh[s] && !past_end[15]) ? past_end[12:0] : ahead;
    // in the separate layout a sector's data is 512 or 4,096 bytes
    assign md_beat[s] = !stream_fresh[s] && stream_context[s].separate
                        && stream_offset[s] == (stream_context[s].sector4k ? 13'd4032 : 13'd448);
  end

  // stage 2 decision
  logic         hit;
  logic [12:0]  hit_offset;
  logic [3:0]   hit_words_in;
  logic [3:0]   hit_words_out;
  logic         hit_md;
  logic         egress_room;
  logic         status_ok;
  logic [6:0]   mdo_space;
  logic         protocol_error;
  logic         context_ready;
  logic         rows_ready;
  logic         restore_hazard;
  logic         start_evict;
  logic         slot_valid;
  logic [1:0]   slot_kind;
  logic [STREAMS-1:0] slot_stream;
  logic         s2_valid;
  logic         s2_restore;
  logic [STREAMS-1:0] s2_stream;

  // the received PI's first byte is byte (base + j) mod 64 of the beat, or of the metadata in the separate
  // layout; a stream's first beat loads its context one cycle late for its second beat, which holds no PI
  logic [5:0] stream_pi_base [STREAMS];
  logic [5:0] hit_pi_base;
  logic       hit_separate;

  for (genvar s = 0; s < STREAMS; s++) begin : g_pi_base
    assign stream_pi_base[s] = 6'(prefix_difference(16'(stream_context[s].md_offset),
                                                    16'(stream_context[s].separate ? 6'd0 : stream_offset[s][5:0])));
  end

  // the next beat's PI start and sector stop, relative to its byte 0; while a stream's context is being
  // loaded its beat is the command's second, far from any sector end, and a large stop stands for both
  logic signed [14:0] stream_pi_start [STREAMS];
  logic signed [14:0] stream_sector_stop [STREAMS];
  logic signed [14:0] hit_pi_start;
  logic signed [14:0] hit_sector_stop;

  for (genvar s = 0; s < STREAMS; s++) begin : g_position
    logic [15:0] start_low;
    logic [8:0]  start_high;
    logic [8:0]  start_high_up;

    // The data size is a multiple of 64 and the metadata offset lies below 64, so the pi start splits
    // into the offsets' difference in the beat and 8 or 64 less the offset's beat count less the borrow.
    // The upper part is formed for both borrows from registers alone and picked by the borrow.
    assign start_low = prefix_difference(16'(stream_context[s].separate ? 6'd0 : stream_context[s].md_offset),
                                         16'(stream_offset[s][5:0]));
    assign start_high = 9'(prefix_sum(16'({2'b11, ~stream_offset[s][12:6]}),
                                      stream_context[s].sector4k ? 16'd64 : 16'd8, 1'b0));
    assign start_high_up = 9'(prefix_sum(16'({2'b11, ~stream_offset[s][12:6]}),
                                         stream_context[s].sector4k ? 16'd64 : 16'd8, 1'b1));
    assign stream_pi_start[s] = stream_fresh[s] ? 15'sd4095
                                                : {start_low[15] ? start_high : start_high_up, start_low[5:0]};
    assign stream_sector_stop[s] = stream_fresh[s] ? 15'sd4095
                                                   : 15'(prefix_difference(16'(stream_context[s].sector_length),
                                                                           16'(stream_offset[s])));
  end

  always_comb begin
    hit_pi_start = '0;
    hit_sector_stop = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (match[s]) begin
        hit_pi_start = hit_pi_start | stream_pi_start[s];
        hit_sector_stop = hit_sector_stop | stream_sector_stop[s];
      end
    end
  end

  // the context that stage 3 reads: a hit's stream context, or the registered row for a restore and for the
  // second beat of a command whose stream loads its context in this cycle
  context_t hit_context;
  logic     context_from_row;

  assign context_from_row = !hit || |(match & stream_fresh);

  always_comb begin
    hit_context = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (match[s]) begin
        hit_context = hit_context | stream_context[s];
      end
    end
  end

  always_comb begin
    hit_offset = '0;
    hit_words_in = '0;
    hit_words_out = '0;
    hit_md = 1'b0;
    hit_pi_base = '0;
    hit_separate = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (match[s]) begin
        hit_offset = hit_offset | stream_offset[s];
        hit_words_in = hit_words_in | stream_context[s].md_words_in;
        hit_words_out = hit_words_out | stream_context[s].md_words_out;
        hit_md = hit_md | md_beat[s];
        hit_pi_base = hit_pi_base | stream_pi_base[s];
        hit_separate = hit_separate | stream_context[s].separate;
      end
    end
  end

  // a restored beat's position comes from its resume row; in the separate layout the offset there is a
  // multiple of 64, so its bit 0 carries the command's metadata-tag protocol error
  logic [12:0] restore_offset;
  logic        restore_protocol;
  logic        restore_md;
  logic [3:0]  beat_words_in;
  logic [3:0]  beat_words_out;

  // evictions whose rows are not yet written; a restore of such a command takes the offset and sectors
  // from here and the saved guard state and errors on its way down the pipeline
  logic [7:0]  pending_valid;
  logic [7:0]  pending_live;
  logic [10:0] pending_tag [8];
  logic [12:0] pending_offset [8];
  logic [15:0] pending_sectors [8];
  logic [7:0]  pending_separate;
  logic        forward_hit;
  logic [2:0]  forward_id;
  logic [12:0] forward_offset;
  logic [15:0] forward_sectors;
  logic [15:0] restore_sectors;

  // the entries' tags are compared with the live pending entries a cycle ahead, from the values that both
  // take at the edge; each entry's forward values are then chosen from flops, and the entry pointer chooses last
  logic [10:0] pending_tag_next [8];
  logic [7:0]  pending_live_next;
  logic [7:0]  pending_equal [2];
  logic [1:0]  entry_forward_hit;
  logic [2:0]  entry_forward_id [2];
  logic [12:0] entry_forward_offset [2];
  logic [15:0] entry_forward_sectors [2];

  for (genvar k = 0; k < 8; k++) begin : g_pending_next
    assign pending_tag_next[k] = (evict && evict_id == 3'(k)) ? evict_tag : pending_tag[k];
  end

  (* keep *)
  logic [7:0] pending_pin_equal;

  for (genvar k = 0; k < 8; k++) begin : g_pending_pin
    assign pending_pin_equal[k] = pending_tag_next[k] == in_tag;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 8; k++) begin
        pending_equal[e][k] <= !reset && pending_live_next[k]
                               && (entry_loading[e] ? pending_pin_equal[k] : pending_tag_next[k] == entry_tag[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_forward_id[e] = '0;
      entry_forward_offset[e] = '0;
      entry_forward_sectors[e] = '0;
      for (int k = 0; k < 8; k++) begin
        if (pending_equal[e][k]) begin
          entry_forward_id[e] = entry_forward_id[e] | 3'(k);
          entry_forward_offset[e] = entry_forward_offset[e] | pending_offset[k];
          entry_forward_sectors[e] = entry_forward_sectors[e] | pending_sectors[k];
        end
      end
      entry_forward_hit[e] = |pending_equal[e];
    end
  end

  assign forward_id = entry_read_match ? entry_forward_id[1] : entry_forward_id[0];
  assign forward_offset = entry_read_match ? entry_forward_offset[1] : entry_forward_offset[0];
  assign forward_sectors = entry_read_match ? entry_forward_sectors[1] : entry_forward_sectors[0];

  logic [12:0] row_offset;

  assign forward_hit = entry_read_match ? entry_forward_hit[1] : entry_forward_hit[0];
  assign row_offset = {resume_row[76:65], resume_row[64] && !fetched.separate};
  assign restore_offset = forward_hit ? forward_offset : row_offset;
  assign restore_sectors = forward_hit ? forward_sectors : resume_row[92:77];
  assign restore_protocol = resume_row[64] && fetched.separate;
  assign restore_md = rows_ready && fetched.separate
                      && restore_offset[12:1] == (fetched.sector4k ? 12'd2016 : 12'd224);

  // a restore's positions are formed from the resume row and from the pending entry alike, and the forward
  // hit, which waits for the tag compares, chooses last
  logic [5:0] row_pi_base;
  logic [5:0] forward_pi_base;

  assign row_pi_base = 6'(prefix_difference(16'(fetched.md_offset),
                                            16'(fetched.separate ? 6'd0 : row_offset[5:0])));
  assign forward_pi_base = 6'(prefix_difference(16'(fetched.md_offset),
                                                16'(fetched.separate ? 6'd0 : forward_offset[5:0])));

  logic [12:0]        restore_covered_end;
  logic signed [14:0] row_pi_start;
  logic signed [14:0] row_sector_stop;
  logic signed [14:0] forward_pi_start;
  logic signed [14:0] forward_sector_stop;
  logic signed [14:0] restore_pi_start;
  logic signed [14:0] restore_sector_stop;

  // the metadata offset lies below 64 and the data size is a multiple of 512, so the covered end is an or
  assign restore_covered_end = (fetched.sector4k ? 13'd4096 : 13'd512)
                               | (fetched.separate ? 13'd0 : 13'(fetched.md_offset));
  assign row_pi_start = 15'(prefix_difference(16'(restore_covered_end), 16'(row_offset)));
  assign row_sector_stop = 15'(prefix_difference(16'(fetched.sector_length), 16'(row_offset)));
  assign forward_pi_start = 15'(prefix_difference(16'(restore_covered_end), 16'(forward_offset)));
  assign forward_sector_stop = 15'(prefix_difference(16'(fetched.sector_length), 16'(forward_offset)));
  assign restore_pi_start = forward_hit ? forward_pi_start : row_pi_start;
  assign restore_sector_stop = forward_hit ? forward_sector_stop : row_sector_stop;
  assign beat_words_in = hit ? hit_words_in : restore_words_in;
  assign beat_words_out = hit ? hit_words_out : restore_words_out;

  assign hit = |match;
  assign s1_needs_rows = !hit && (s1_first != beat_open);
  assign protocol_error = s1_first ^ (!hit && !beat_open);
  assign context_ready = context_held;
  assign rows_ready = rows_context_valid && (rows_resume_valid || forward_hit);

  // a restored beat is taken while its rows arrive, so that a restored last beat's second output beat still
  // leaves within the limit; its context and positions are formed at stage 3 from the registered rows. It must
  // not need metadata, which only the rows tell, and a forwarded one stays three cycles behind its own flush,
  // which saves the pi comparison state at stage 9 for the restore's stage 8
  logic        restore_early;
  logic        metadata_clear;
  logic [7:0]  evict_entry_last;
  logic        evict_metadata;
  logic        restored_metadata;
  logic        pin_evict;
  logic        evict_ahead;
  logic [11:0] evicted_open;
  (* keep *)
  logic [11:0] open_after_evict;
  (* keep *)
  logic [11:0] open_after_restore;

  // evicted commands whose next beat is a sector's last data beat in the separate layout, by tag in four
  // entries and by count beyond them
  logic [3:0]  metadata_valid;
  logic [10:0] metadata_tag [4];
  logic [3:0]  metadata_match;
  logic [3:0]  metadata_free;
  logic [11:0] metadata_overflow;
  logic        s2_metadata_match;

  // the entries' tags against the metadata entries, compared a cycle ahead; the pins' tag, which comes later
  // than the choice of the entry that takes the evicted tag, meets the chosen tag, and an entry's own tag meets
  // both tags with the choice after the compares
  logic [1:0] evict_equal;

  for (genvar e = 0; e < 2; e++) begin : g_evict_equal
    assign evict_equal[e] = evict_tag == entry_tag[e];
  end

  for (genvar k = 0; k < 4; k++) begin : g_metadata_match
    logic        take_evicted;
    logic [10:0] tag_next;
    logic [1:0]  equal;
    (* keep *)
    logic        pin_equal;

    assign take_evicted = evict && evict_metadata && metadata_free[k];
    assign tag_next = take_evicted ? evict_tag : metadata_tag[k];
    assign pin_equal = tag_next == in_tag;

    always_ff @(posedge clk) begin
      equal[0] <= entry_loading[0] ? pin_equal : (take_evicted ? evict_equal[0] : metadata_tag[k] == entry_tag[0]);
      equal[1] <= entry_loading[1] ? pin_equal : (take_evicted ? evict_equal[1] : metadata_tag[k] == entry_tag[1]);
    end

    assign metadata_match[k] = metadata_valid[k] && (entry_read_match ? equal[1] : equal[0]);
  end

  assign metadata_clear = s1_bytes != 7'd64 || (metadata_overflow == 12'd0 && metadata_match == 4'd0);
  assign restore_early = row_capture && context_held && (resume_held || forward_hit)
                         && !(forward_hit && evict_entry_last[forward_id]) && metadata_clear;

  // a restored beat fixes its stream's offset at stage 3, so the stream's next beat waits for it
  assign restore_hazard = s2_valid && s2_restore && |(s2_stream & match);

  // a sector's last data beat waits for its metadata and for room behind it; each stream compares its own
  // word counts, and the word entering the incoming buffer chooses between two compares
  logic [STREAMS-1:0] stream_md_wait;
  logic               restore_md_wait;
  logic               md_wait;

  for (genvar s = 0; s < STREAMS; s++) begin : g_md_wait
    logic in_short;
    logic out_short;

    assign in_short = mdi_entering ? 6'(stream_context[s].md_words_in) > mdi_queued_plus_one
                                   : 6'(stream_context[s].md_words_in) > mdi_queued;
    assign out_short = 7'(stream_context[s].md_words_out) > mdo_space;
    assign stream_md_wait[s] = md_beat[s] && (in_short || out_short);
  end

  logic restore_in_short;

  assign restore_in_short = mdi_entering ? 6'(restore_words_in) > mdi_queued_plus_one
                                         : 6'(restore_words_in) > mdi_queued;
  assign restore_md_wait = restore_md && (restore_in_short || 7'(restore_words_out) > mdo_space);
  assign md_wait = s1_bytes == 7'd64 && (hit ? |(match & stream_md_wait) : restore_md_wait);

  // The command-state lookup arrives late, so each flag that depends on it is formed from the other terms for a
  // closed and for an open tag, kept as nets, and the lookup chooses last. A beat with a protocol error needs a
  // status word, and any other beat needs one only as a command's last.
  logic blocked_clean;
  logic blocked_error;
  logic evict_ready;
  (* keep *)
  logic new_ready;
  (* keep *)
  logic restore_ready;
  (* keep *)
  logic take_found;
  (* keep *)
  logic take_closed;
  (* keep *)
  logic take_open;
  (* keep *)
  logic evict_closed;
  (* keep *)
  logic evict_open;
  (* keep *)
  logic evict_stage;
  (* keep *)
  logic slot_stage;

  assign blocked_clean = !s1_valid || !egress_room || (s1_last && !status_ok);
  assign blocked_error = !s1_valid || !egress_room || !status_ok;
  assign take_hit = hit && !s1_first && !blocked_clean && !restore_hazard && !md_wait;
  assign new_ready = !hit && s1_first && !blocked_clean && context_ready && free_any;
  assign restore_ready = !hit && !s1_first && !blocked_clean && (rows_ready || restore_early) && free_any
                         && !md_wait;
  assign take_found = take_hit || (hit && s1_first && !blocked_error);
  assign take_closed = !hit && (s1_first ? new_ready : !blocked_error);
  assign take_open = !hit && (s1_first ? !blocked_error : restore_ready);
  assign evict_ready = !hit && !blocked_clean && !evict && !free_any && victim_any && !pending_valid[evict_next];
  assign evict_closed = evict_ready && s1_first;
  assign evict_open = evict_ready && !s1_first;

  assign take_new = new_ready && !beat_open;
  assign take_restore = restore_ready && beat_open;
  assign s1_take = take_found || (beat_open ? take_open : take_closed);

  // an eviction started from the pins waits for their tag, so it joins the slot last
  assign evict_stage = beat_open ? evict_open : evict_closed;
  assign start_evict = evict_stage || pin_evict;
  assign advance_valid = take_hit;
  assign assign_valid = take_new || take_restore;
  assign open_write = take_new ? !s1_last : ((take_hit || take_restore) && s1_last);
  assign open_value = take_new;

  assign slot_stage = s1_take || evict_stage;
  assign slot_valid = slot_stage || pin_evict;
  assign slot_kind = start_evict ? 2'd1 : (protocol_error ? 2'd2 : 2'd0);
  assign slot_stream = start_evict ? victim_pick : ((take_new || take_restore) ? free_pick : match);

  // the buffer forms its next pointers from the word count and takes the late pop as a final choice
  logic [3:0] mdi_pop_count;

  (* keep *)
  logic pop_found;
  (* keep *)
  logic pop_restore;

  assign pop_found = take_hit && hit_md && s1_bytes == 7'd64;
  assign pop_restore = restore_ready && restore_md && s1_bytes == 7'd64;
  assign mdi_pop = pop_found || (beat_open && pop_restore);
  assign mdi_pop_words = beat_words_in;
  assign mdi_pop_count = mdi_pop ? beat_words_in : 4'd0;

  // eviction takes the next cycle
  logic       evict_clk;
  logic [2:0] evict_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      evict <= 1'b0;
      evict_next <= '0;
    end else begin
      evict <= start_evict;
      if (start_evict) begin
        evict_next <= evict_next + 3'd1;
      end
    end
  end

  betony_clock_gate u_evict_gate (
    .clk       (clk),
    .enable    (start_evict),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_stream <= victim_pick;
    evict_id <= evict_next;
  end

  // an entry is freed when its command's beat is taken, and a restore that needed metadata without an entry
  // takes one off the count at stage 3
  assign evict_metadata = |(evict_stream & md_beat);

  always_comb begin
    metadata_free = '0;
    for (int k = 3; k >= 0; k--) begin
      if (!metadata_valid[k]) begin
        metadata_free = '0;
        metadata_free[k] = 1'b1;
      end
    end
  end

  logic overflow_up;
  logic overflow_down;

  assign overflow_up = evict && evict_metadata && metadata_free == 4'd0;
  assign overflow_down = restored_metadata && !s2_metadata_match;

  // both counts are formed ahead of the late restore decision, and kept as nets so that synthesis does not
  // fold the decision into the sum as a carry
  assign open_after_evict = evicted_open + 12'(evict);
  assign open_after_restore = evicted_open + 12'(evict) - 12'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_entry_last <= '0;
      evicted_open <= '0;
      metadata_valid <= '0;
      metadata_overflow <= '0;
    end else begin
      evict_entry_last <= evict ? 8'd1 << evict_id : 8'd0;
      evicted_open <= take_restore ? open_after_restore : open_after_evict;
      for (int k = 0; k < 4; k++) begin
        if (evict && evict_metadata && metadata_free[k]) begin
          metadata_valid[k] <= 1'b1;
        end else if (take_restore && metadata_match[k]) begin
          metadata_valid[k] <= 1'b0;
        end
      end
      if (overflow_up != overflow_down) begin
        metadata_overflow <= step_count(metadata_overflow, overflow_down);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_metadata_tag
    always_ff @(posedge clk) begin
      if (evict && evict_metadata && metadata_free[k]) begin
        metadata_tag[k] <= evict_tag;
      end
    end
  end

  // the victim's position and sectors are final when it is evicted, since its beats have left stage 3;
  // its guard state and errors are saved further down, as the flush passes the victim's last beat
  logic [12:0] evict_offset;
  logic [15:0] evict_sectors;
  logic        evict_separate;

  always_comb begin
    evict_tag = '0;
    evict_offset = '0;
    evict_sectors = '0;
    evict_separate = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (evict_stream[s]) begin
        evict_tag = evict_tag | stream_tags[11*s +: 11];
        evict_offset = evict_offset | stream_offset[s];
        evict_sectors = evict_sectors | stream_progress[s].sectors_done;
        evict_separate = evict_separate | stream_context[s].separate;
      end
    end
  end

  // an entry is held until its row is written; a newer eviction of the same command takes over the
  // lookup, and an entry is reused only once written, since its saved state is still on its way
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pending_live_next[k] = pending_live[k];
      if (evict && evict_id == 3'(k)) begin
        pending_live_next[k] = 1'b1;
      end else if ((save_seen && saved_id == 3'(k)) || (evict && pending_tag[k] == evict_tag)) begin
        pending_live_next[k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= '0;
      pending_live <= '0;
    end else begin
      pending_live <= pending_live_next;
      for (int k = 0; k < 8; k++) begin
        if (evict && evict_id == 3'(k)) begin
          pending_valid[k] <= 1'b1;
        end else if (save_seen && saved_id == 3'(k)) begin
          pending_valid[k] <= 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_pending
    always_ff @(posedge clk) begin
      if (evict && evict_id == 3'(k)) begin
        pending_tag[k] <= evict_tag;
        pending_offset[k] <= evict_offset;
        pending_sectors[k] <= evict_sectors;
        pending_separate[k] <= evict_separate;
      end
    end
  end

  // the entry of the row written next cycle
  logic [15:0] save_sectors;
  logic [12:0] save_offset;
  logic        save_separate;

  always_ff @(posedge clk) begin
    if (save_soon) begin
      save_tag <= pending_tag[save_next_id];
      save_sectors <= pending_sectors[save_next_id];
      save_offset <= pending_offset[save_next_id];
      save_separate <= pending_separate[save_next_id];
    end
  end

  always_comb begin
    resume_write_row = {save_errors, save_sectors, save_offset, save_value};
    resume_write_row[64] = save_offset[0] || (save_separate && save_protocol);
  end

  // reference field of sector n, counted below the storage tag
  function automatic logic [47:0] low_mask(input logic [5:0] width);
    logic [47:0] mask;
    for (int b = 0; b < 48; b++) begin
      mask[b] = b < 32'(width);
    end
    return mask;
  endfunction

  // A sector count is added to the seed's low half, and the carry picks the seed's high half as it is or its
  // masked increment, formed from registers. A restore adds for both of its sources, and the forward hit chooses
  // the low sum and the carry.
  logic [47:0] seed_mask;
  logic [31:0] seed_high_next;
  logic [31:0] seed_high_carried;
  logic [16:0] row_count_low;
  logic [16:0] forward_count_low;
  logic [16:0] restore_count_low;
  logic [47:0] restore_reference;

  assign seed_mask = low_mask(fetched.count_width);
  assign seed_high_next = prefix_increment(fetched_seed[47:16]);
  assign seed_high_carried = (fetched_seed[47:16] & ~seed_mask[47:16]) | (seed_high_next & seed_mask[47:16]);
  assign row_count_low = prefix_sum_carry(fetched_seed[15:0], resume_row[92:77], 1'b0);
  assign forward_count_low = prefix_sum_carry(fetched_seed[15:0], forward_sectors, 1'b0);
  assign restore_count_low = forward_hit ? forward_count_low : row_count_low;
  assign restore_reference = {restore_count_low[16] ? seed_high_carried : fetched_seed[47:16],
                              (fetched_seed[15:0] & ~seed_mask[15:0]) | (restore_count_low[15:0] & seed_mask[15:0])};

  // the restored guard field goes down with the restored beat
  logic [63:0] restore_guard;
  logic [2:0]  restore_errors;
  logic        restore_protocol_held;
  logic        restore_clk;

  // the restore registers and the stage-2 registers load on enables that rest on flops, supersets of the
  // decision; their contents are used only with a beat that was taken
  betony_clock_gate u_restore_gate (
    .clk       (clk),
    .enable    (rows_ready),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (restore_clk)
  );

  always_ff @(posedge restore_clk) begin
    restore_guard <= resume_row[63:0];
    restore_errors <= resume_row[95:93];
    restore_protocol_held <= restore_protocol;
  end

  // offset - base + j as one carry-save layer and one prefix sum
  function automatic logic [5:0] byte_select(input logic [5:0] offset, input logic [5:0] base,
                                             input logic [5:0] j);
    logic [5:0] inverse;
    logic [5:0] constant;
    logic [5:0] sum_bits;
    logic [5:0] carry_bits;

    inverse = ~base;
    constant = j + 6'd1;
    sum_bits = offset ^ inverse ^ constant;
    carry_bits = {(offset[4:0] & inverse[4:0]) | (offset[4:0] & constant[4:0]) | (inverse[4:0] & constant[4:0]),
                  1'b0};
    return 6'(prefix_sum(16'(sum_bits), 16'(carry_bits), 1'b0));
  endfunction

  // the PI byte selects of both sources are formed ahead of the late choice; a new command's first beat
  // has no match, so its offset and base are zero
  logic [5:0] hit_pi_select [16];
  logic [5:0] restore_pi_select [16];

  for (genvar j = 0; j < 16; j++) begin : g_pi_select
    assign hit_pi_select[j] = 6'(prefix_sum(16'(hit_pi_base), 16'(j), 1'b0));
    assign restore_pi_select[j] = forward_hit ? 6'(prefix_sum(16'(forward_pi_base), 16'(j), 1'b0))
                                              : 6'(prefix_sum(16'(row_pi_base), 16'(j), 1'b0));
  end

  // stage 2 registers
  logic [1:0]    s2_kind;
  logic [10:0]   s2_tag;
  logic          s2_first;
  logic          s2_last;
  logic [6:0]    s2_bytes;
  logic [511:0]  s2_data;
  logic [12:0]   s2_offset;
  logic [95:0]   s2_pi_select;
  context_t      held_context;
  logic signed [14:0] s2_pi_start;
  logic signed [14:0] s2_sector_stop;
  logic          s2_fresh;
  logic          s2_forward;
  logic          s2_early;
  logic [2:0]    s2_mark_id;
  logic          s2_md_taken;
  logic [3:0]    s2_md_count;
  logic [511:0]  s2_md_words;
  logic [87:0]   s2_md_tags;
  logic          s2_data_clk;
  logic          s2_md_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= slot_valid;
    end
  end

  // The stage-2 registers load every cycle on the ungated clock; they are read only with a slot in stage 2. The
  // positions take a restore's values for every later beat without a stream, before the decision is known. Such a
  // beat that is not restored either leaves no slot or is a protocol error, whose descriptor's valid flags mask
  // every field formed from them.
  (* keep *)
  logic restore_positions;

  assign restore_positions = !hit && !s1_first;

  always_ff @(posedge clk) begin
    s2_kind <= slot_kind;
    s2_stream <= slot_stream;
    s2_tag <= s1_tag;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_bytes <= s1_bytes;
    s2_offset <= restore_positions ? restore_offset : hit_offset;
    for (int j = 0; j < 16; j++) begin
      s2_pi_select[6*j +: 6] <= restore_positions ? restore_pi_select[j] : hit_pi_select[j];
    end
    s2_pi_start <= restore_positions ? restore_pi_start : hit_pi_start;
    held_context <= context_from_row ? fetched : hit_context;
    s2_sector_stop <= restore_positions ? restore_sector_stop : hit_sector_stop;
    s2_fresh <= take_new;
    s2_restore <= take_restore;
    s2_forward <= take_restore && forward_hit;
    s2_early <= take_restore && !rows_ready;
    s2_metadata_match <= |metadata_match;
    s2_mark_id <= start_evict ? evict_next : forward_id;
    s2_md_taken <= mdi_pop_count != 4'd0;
    s2_md_count <= mdi_pop_count;
  end

  betony_clock_gate u_s2_data_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (s2_data_clk)
  );

  always_ff @(posedge s2_data_clk) begin
    s2_data <= s1_data;
  end

  betony_clock_gate u_s2_md_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (s2_md_clk)
  );

  always_ff @(posedge s2_md_clk) begin
    s2_md_words <= mdi_head_words;
    s2_md_tags <= mdi_head_tags;
  end

  // a restore taken as its rows arrive has its offset, sectors and PI byte selects registered from the rows and
  // the pending entries in its capture cycle, so that stage 3 only chooses among flops
  logic [5:0]  early_md_offset;
  logic [92:64] early_resume_row;
  logic [12:0] early_offset_held;
  logic        early_borrow;
  logic [15:0] early_sectors_held;
  logic [5:0]  early_select [16];
  logic [5:0]  early_separate_select [16];
  logic [15:0] s2_early_lane;
  logic [7:0]  s2_pi_metadata_lane;
  logic [15:0] separate_lane;

  assign early_md_offset = context_capture ? context_data[116:111] : context_row[116:111];
  assign early_resume_row = (resume_capture && !resume_copied) ? resume_data[92:64]
                            : (resume_capture ? resume_copy[92:64] : resume_row[92:64]);

  always_ff @(posedge clk) begin
    early_offset_held <= forward_hit ? forward_offset : early_resume_row[76:64];
    early_borrow <= forward_hit ? early_md_offset < forward_offset[5:0] : early_md_offset < early_resume_row[69:64];
    early_sectors_held <= forward_hit ? forward_sectors : early_resume_row[92:77];
  end

  // copies of the early flag, the PI source flag and the row's layout for the byte select, one for each eight
  // bytes of the source and each two PI bytes, so that none drives the whole select
  always_ff @(posedge clk) begin
    s2_early_lane <= {16{take_restore && !rows_ready}};
    s2_pi_metadata_lane <= {8{take_restore ? fetched.separate : hit_separate}};
    separate_lane <= {16{context_capture ? context_separate : fetched_terms.entry[8]}};
  end

  for (genvar j = 0; j < 16; j++) begin : g_early_select
    logic [5:0] forward_select;
    logic [5:0] resume_select;

    assign forward_select = byte_select(early_md_offset, forward_offset[5:0], 6'(j));
    assign resume_select = byte_select(early_md_offset, early_resume_row[69:64], 6'(j));

    always_ff @(posedge clk) begin
      early_select[j] <= forward_hit ? forward_select : resume_select;
    end

    always_ff @(posedge clk) begin
      if (row_capture) begin
        early_separate_select[j] <= context_data[116:111] + 6'(j);
      end
    end
  end

  assign stage3_stream = s2_valid ? s2_stream : '0;

  // stage 3, the beat's command, position and progress
  context_t    beat_context;
  progress_t   beat_progress;
  progress_t   held_progress;
  logic        data_slot;
  logic        flush_slot;

  assign data_slot = s2_valid && s2_kind == 2'd0;
  assign flush_slot = s2_valid && s2_kind == 2'd1;

  // a restore taken as its rows arrived forms its context and positions here from the registered rows and the
  // offset, sectors and selects registered beside them
  context_t           stage_context;
  logic [12:0]        stage_offset;
  logic [95:0]        stage_pi_select;
  logic [7:0]         stage_pi_metadata;
  logic signed [14:0] stage_pi_start;
  logic signed [14:0] stage_sector_stop;
  logic [12:0]        early_offset;
  logic [15:0]        early_sectors;
  logic [16:0]        early_count_low;
  logic [47:0]        early_reference;
  logic [5:0]         early_low;
  logic               early_low_borrow;
  logic [6:0]         early_base;
  logic [8:0]         early_high;
  logic [8:0]         early_high_borrowed;
  logic signed [14:0] early_pi_start;
  logic               fetched_inserting;

  // bit 0 of a resume row's offset in the separate layout is the protocol error
  assign early_offset = {early_offset_held[12:1], early_offset_held[0] && (s2_forward || !fetched.separate)};
  assign early_sectors = early_sectors_held;
  assign early_count_low = prefix_sum_carry(fetched_seed[15:0], early_sectors, 1'b0);
  assign early_reference = {early_count_low[16] ? seed_high_carried : fetched_seed[47:16],
                            (fetched_seed[15:0] & ~seed_mask[15:0]) | (early_count_low[15:0] & seed_mask[15:0])};

  // The PI start splits at the beat boundary, as at stage 2. In the extended layout the low difference and
  // its borrow were registered with the rows, the low difference being the select of PI byte 0. The upper
  // part is formed for both borrows from flops and picked by the borrow.
  assign early_low = fetched.separate ? 6'(prefix_difference(16'd0, 16'(early_offset[5:0]))) : early_select[0];
  assign early_low_borrow = fetched.separate ? early_offset[5:0] != 6'd0 : early_borrow;
  assign early_base = fetched.sector4k ? 7'd64 : 7'd8;
  assign early_high = 9'(prefix_difference(16'(early_base), 16'(early_offset[12:6])));
  assign early_high_borrowed = 9'(prefix_sum(16'(early_base), ~16'(early_offset[12:6]), 1'b0));
  assign early_pi_start = {early_low_borrow ? early_high_borrowed : early_high, early_low};

  assign stage_context = s2_early ? fetched : held_context;
  assign stage_offset = s2_early ? early_offset : s2_offset;

  for (genvar l = 0; l < 8; l++) begin : g_stage_pi_metadata
    assign stage_pi_metadata[l] = s2_early_lane[l] ? separate_lane[l] : s2_pi_metadata_lane[l];
  end

  assign stage_pi_start = s2_early ? early_pi_start : s2_pi_start;
  // an early restore's sector stop is formed for both input lengths, and the pi decision picks last
  assign fetched_inserting = fetched.pi_active && fetched.operation == 2'd1;
  assign stage_sector_stop = !s2_early ? s2_sector_stop
                             : fetched_inserting
                             ? 15'(prefix_difference(16'(fetched_terms.length_less), 16'(early_offset)))
                             : 15'(prefix_difference(16'(fetched_terms.length_full), 16'(early_offset)));

  for (genvar j = 0; j < 16; j++) begin : g_stage_pi_select
    assign stage_pi_select[6*j +: 6] = !s2_early_lane[8 + j/2] ? s2_pi_select[6*j +: 6]
                                       : separate_lane[8 + j/2] ? early_separate_select[j] : early_select[j];
  end

  assign restored_metadata = data_slot && s2_restore && stage_context.separate
                             && stage_offset[12:1] == (stage_context.sector4k ? 12'd2016 : 12'd224);

  always_comb begin
    held_progress = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (s2_stream[s]) begin
        held_progress = held_progress | stream_progress[s];
      end
    end
  end

  // a command's first beat takes its context from the row registered at stage 2
  assign beat_context = s2_fresh ? fetched : stage_context;

  always_comb begin
    beat_progress = held_progress;
    if (s2_early) begin
      beat_progress.sectors_done = early_sectors;
      beat_progress.reference_field = early_reference;
    end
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

  // the stream's context is loaded at the end of its first beat, so the layout works from flops except for
  // a restore taken early
  betony_beat_layout u_layout (
    .offset           (stage_offset),
    .pi_start         (stage_pi_start),
    .sector_stop      (stage_sector_stop),
    .bytes            (s2_bytes),
    .last             (s2_last),
    .data             (s2_data),
    .md_bytes         (s2_md_words),
    .pi_select        (stage_pi_select),
    .pi_metadata      (stage_pi_metadata),
    .pi_active        (stage_context.pi_active),
    .operation        (stage_context.operation),
    .separate         (stage_context.separate),
    .guard64          (stage_context.guard64),
    .meta_bytes       (stage_context.meta_bytes),
    .md_offset        (stage_context.md_offset),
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
  logic [12:0] restored_ahead;
  logic [15:0] restored_past;
  logic [12:0] restored_next;

  assign out_total = 8'(beat_progress.residue) + 8'(out_bytes);
  // a held beat ends its output sector at the PI start, so the compare takes the PI start beside the residue
  assign held_beat = hold && 7'(stage_pi_start) == 7'd64 - 7'(beat_progress.residue);
  assign restored_ahead = {stage_offset[12:6] + 7'd1, stage_offset[5:0]};
  assign restored_past = prefix_difference(16'(restored_ahead), 16'(stage_context.sector_length));
  assign restored_next = restored_past[15] ? restored_ahead : restored_past[12:0];

  // an early restore's next reference is summed from the seed beside its own reference, so that one sum stands
  // before the register
  logic [16:0] early_next_low;
  logic [47:0] early_next_reference;
  logic [47:0] counted_field;
  logic [47:0] counted_next;

  assign early_next_low = prefix_sum_carry(fetched_seed[15:0], early_sectors, 1'b1);
  assign early_next_reference = {early_next_low[16] ? seed_high_carried : fetched_seed[47:16],
                                 (fetched_seed[15:0] & ~seed_mask[15:0]) | (early_next_low[15:0] & seed_mask[15:0])};
  assign counted_field = s2_fresh ? fetched_seed : held_progress.reference_field;
  assign counted_next = (counted_field & ~low_mask(stage_context.count_width))
                        | ((counted_field + 48'd1) & low_mask(stage_context.count_width));
  assign reference_next = (s2_early && !s2_fresh) ? early_next_reference : counted_next;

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

  // per-stream updates; a restore writes the context and progress at stage 2, which wins over the stage-3
  // write of the flushed victim, and a stage-2 offset write wins over a restored beat's stage-3 fix-up
  assign context_loaded = (data_slot && s2_fresh) ? s2_stream : '0;

  // a restore taken early writes its stream's context at stage 3, unless it was the command's last beat, whose
  // stream may be taken at stage 2 in the same cycle
  logic [STREAMS-1:0] early_loaded;

  assign early_loaded = (data_slot && s2_early && !s2_last) ? s2_stream : '0;

  // the sector length less one beat, in beats, is loaded beside each stream's context for its offset's wrap
  logic [6:0] fetched_wrap_high;

  assign fetched_wrap_high = 7'(prefix_sum(16'(fetched.sector_length[12:6]), 16'hffff, 1'b0));

  // The stream that a restore would take loads the restore's context and progress in every cycle, so that these
  // wide registers wait for neither the decision nor the command-state lookup. A stream that stays free holds
  // nothing that is read: a free stream's context and progress are read again only after a first beat or a
  // restore has loaded them.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic capture_here;
    logic context_here;
    logic progress_here;
    (* keep *)
    logic new_here;
    logic new_take;
    logic hit_take;
    logic offset_fix;

    assign capture_here = free_pick[s];
    assign context_here = capture_here || context_loaded[s] || early_loaded[s];
    assign progress_here = capture_here || ((data_slot || flush_slot) && s2_stream[s]);
    assign new_here = new_ready && free_pick[s];
    assign new_take = new_here && !beat_open;
    assign hit_take = take_hit && match[s];
    assign offset_fix = data_slot && s2_restore && s2_stream[s];

    // the stream registers take their late enables as flop enables, on the ungated clock
    always_ff @(posedge clk) begin
      if (context_here) begin
        stream_context[s] <= fetched;
        wrap_high[s] <= fetched_wrap_high;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_here) begin
        stream_progress[s].sectors_done <= restore_sectors;
        stream_progress[s].reference_field <= restore_reference;
        stream_progress[s].residue <= 6'd0;
        stream_progress[s].release_pending <= 1'b0;
      end else if (progress_here) begin
        stream_progress[s] <= progress_next;
      end
    end

    always_ff @(posedge clk) begin
      if (new_take) begin
        stream_offset[s] <= 13'd64;
      end else if (hit_take) begin
        stream_offset[s] <= offset_next[s];
      end else if (offset_fix) begin
        stream_offset[s] <= restored_next;
      end
    end
  end

  // a stream whose last beat stopped inside a stripped pi keeps its held beat, residue or pending sector
  // end until its next beat, so it cannot be evicted; the victim choice takes the hold as it stands after
  // this edge, so that the stream can be evicted while its next beat is in stage 2
  assign stream_hold_next = data_slot ? (stream_hold_open & ~s2_stream) | (hold ? s2_stream : '0) : stream_hold_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_hold_open <= '0;
    end else begin
      stream_hold_open <= stream_hold_next;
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
    s3_flush <= flush_slot;
    s3_forward <= data_slot && s2_restore && s2_forward;
    s3_evict_id <= s2_mark_id;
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
    s3_fold_len <= stage_context.md_offset;
    s3_pi_bytes <= pi_bytes;
    s3_pi_mask <= data_slot ? pi_mask : 16'd0;
    s3_pi_last <= data_slot && pi_last;
    s3_app_tag <= beat_context.app_tag;
    s3_app_mask <= beat_context.app_mask;
    s3_ref_expected <= beat_progress.reference_field;
    s3_check_enable <= beat_context.check_enable;
    s3_restore_valid <= data_slot && s2_restore;
    s3_restore_value <= s2_early ? resume_row[63:0] : restore_guard;
    s3_restore_phase <= !stage_context.separate
                        && stage_offset >= (stage_context.sector4k ? 13'd4096 : 13'd512)
                                           + 13'(stage_context.md_offset);
    s3_restore_errors <= s2_early ? resume_row[95:93] : restore_errors;
    s3_restore_protocol <= s2_early ? resume_row[64] && fetched.separate : restore_protocol_held;
    s3_remove_valid <= data_slot && remove_valid;
    s3_remove_start <= remove_start;
    s3_remove_end <= remove_end;
    s3_insert_valid <= data_slot && insert_valid;
    s3_insert_at <= insert_at;
    s3_insert_size <= stage_context.guard64 ? 5'd16 : 5'd8;
    s3_sector_end_valid <= data_slot && sector_end_valid;
    s3_sector_end_at <= sector_end_at;
    s3_sector_checked <= beat_context.pi_active && beat_context.operation[1];
    s3_hold <= data_slot && hold;
    s3_sector_index <= beat_progress.sectors_done;
    s3_length_error <= data_slot && length_error;
    s3_md_valid <= data_slot && stage_context.separate && completes && stage_context.meta_bytes != 7'd0;
    s3_md_in_bytes <= (stage_context.pi_active && stage_context.operation == 2'd1)
                      ? stage_context.meta_bytes - (stage_context.guard64 ? 7'd16 : 7'd8)
                      : stage_context.meta_bytes;
    s3_md_tag_error <= data_slot && md_tag_error;
    s3_md_offset <= stage_context.md_offset;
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

  // formats in use, from a command's first beat to its last; a beat changes one count at most, so one
  // step serves them all
  logic [11:0] format_users [16];
  logic [3:0]  users_index;
  logic [11:0] users_stepped;

  assign users_index = s2_fresh ? fetched.format_index : stage_context.format_index;
  assign users_stepped = step_count(format_users[users_index], s2_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 16; k++) begin
        format_users[k] <= '0;
      end
    end else if (data_slot && s2_fresh != s2_last) begin
      for (int k = 0; k < 16; k++) begin
        if (users_index == 4'(k)) begin
          format_users[k] <= users_stepped;
        end
      end
    end
  end

  // Each stage-1 entry learns its beat's format from the context read made for it, kept unless the bank was
  // written in that cycle, or for a beat on a stream from its stream. A first or last beat whose format is not
  // known yet makes a format write wait, and the write's wait closes the input so that the beats settle.
  logic       format_read_valid;
  logic       format_read_entry;
  logic       format_read_ok;
  logic [1:0] entry_format_valid;
  logic [3:0] entry_format [2];
  logic       stream_format_valid;
  logic [3:0] stream_format;
  logic [3:0] match_format;

  always_comb begin
    match_format = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (match[s]) begin
        match_format = match_format | stream_context[s].format_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      format_read_valid <= 1'b0;
      stream_format_valid <= 1'b0;
    end else begin
      format_read_valid <= reread || skid_valid || in_transfer;
      stream_format_valid <= s1_valid && hit && !s1_take;
    end
    format_read_entry <= reread ? entry_read : (skid_valid ? !entry_read : entry_write);
    stream_format <= match_format;
  end

  assign format_read_ok = format_read_valid && !(store_seen && entry_store_bank[format_read_entry]);

  for (genvar k = 0; k < 2; k++) begin : g_entry_format
    always_ff @(posedge clk) begin
      if (reset || entry_loading[k]) begin
        entry_format_valid[k] <= 1'b0;
      end else if (format_read_ok && format_read_entry == 1'(k)) begin
        entry_format_valid[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (format_read_ok && format_read_entry == 1'(k)) begin
        entry_format[k] <= context_data[104:101];
      end
    end
  end

  // beats at ingress that open or close a command, and their formats
  logic [1:0] entry_held;
  logic [1:0] entry_known;
  logic [1:0] entry_opens;
  logic [1:0] entry_closes;
  logic [3:0] held_format [2];
  logic [15:0] busy_now;
  logic       unsure_now;
  logic       s2_opens;
  logic       s2_closes;

  // A last beat closes a command only if its tag is open. The beat in the skid register finds its tag as the
  // beat in stage 1 leaves it, which opens or closes that tag when both beats have the same one.
  logic       tags_same;
  logic       s1_open;
  logic       s1_changes;
  logic [1:0] entry_tag_open;

  assign tags_same = entry_tag[0] == entry_tag[1];
  assign s1_open = entry_read ? entry_open[1] : entry_open[0];
  assign s1_changes = s1_valid && tags_same && (s1_open ? s1_last && !s1_first : s1_first && !s1_last);

  for (genvar k = 0; k < 2; k++) begin : g_entry_held
    logic on_stream;

    assign on_stream = entry_read == 1'(k) && stream_format_valid && !entry_format_valid[k];
    assign entry_held[k] = entry_read == 1'(k) ? s1_valid : skid_valid;
    assign entry_known[k] = entry_format_valid[k] || on_stream;
    assign held_format[k] = on_stream ? stream_format : entry_format[k];
    assign entry_tag_open[k] = entry_read == 1'(k) ? entry_open[k] : entry_open[k] ^ s1_changes;
    assign entry_opens[k] = entry_held[k] && entry_first[k] && !entry_last[k];
    assign entry_closes[k] = entry_held[k] && entry_last[k] && !entry_first[k] && entry_tag_open[k];
  end

  assign unsure_now = |(entry_held & ~entry_known & {entry_first[1] || entry_last[1], entry_first[0] || entry_last[0]});
  assign s2_opens = data_slot && s2_fresh && !s2_last;
  assign s2_closes = data_slot && s2_last && !s2_fresh;

  // A format is busy while the commands that use it and are open at the ports, counted at stage 2 and
  // corrected by the first and last beats at stage 2 and at ingress, number more than zero.
  for (genvar k = 0; k < 16; k++) begin : g_busy
    logic [1:0] opens;
    logic [1:0] closes;

    assign opens = 2'(s2_opens && users_index == 4'(k))
                 + 2'(entry_opens[0] && held_format[0] == 4'(k))
                 + 2'(entry_opens[1] && held_format[1] == 4'(k));
    assign closes = 2'(s2_closes && users_index == 4'(k))
                  + 2'(entry_closes[0] && held_format[0] == 4'(k))
                  + 2'(entry_closes[1] && held_format[1] == 4'(k));
    assign busy_now[k] = opens > closes || format_users[k] > 12'(closes - opens);
  end

  // The check is registered and used a cycle late, which keeps the command-state lookups off the table write. The
  // counts move with the beats and change only as beats arrive, whose formats are not known in their first cycle,
  // so a write also waits for a cycle after its formats were unsure, and the registered check is then exact.
  logic unsure_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      format_busy <= '0;
      unsure_held <= 1'b0;
    end else begin
      format_busy <= busy_now;
      unsure_held <= unsure_now;
    end
  end

  assign format_unsure = unsure_now || unsure_held;

  // A write decided now does not reach the beats at ingress, which came in ahead of it. The entry as it was
  // is kept for each one on that format until another beat takes its stage-1 entry; an earlier kept entry
  // stays, being older still.
  logic [10:0] entry_before;

  assign entry_before = formats[11*format_update_index +: 11];

  for (genvar k = 0; k < 2; k++) begin : g_kept
    logic keep_now;

    assign keep_now = format_update && entry_held[k] && entry_known[k] && held_format[k] == format_update_index
                      && !kept_valid[k];

    always_ff @(posedge clk) begin
      if (reset || entry_loading[k]) begin
        kept_valid[k] <= 1'b0;
      end else if (keep_now) begin
        kept_valid[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (keep_now) begin
        kept_index[k] <= format_update_index;
        kept_entry[k] <= entry_before;
      end
    end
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
  logic        slot_status;
  logic [3:0]  slot_words;

  // a status word for the slot, formed for both lookup results
  (* keep *)
  logic status_open;
  (* keep *)
  logic status_closed;

  assign status_open = (take_found || take_open) && (s1_last || s1_first);
  assign status_closed = (take_found || take_closed) && (s1_last || (s1_first ^ !hit));
  assign slot_status = beat_open ? status_open : status_closed;
  assign slot_words = mdi_pop ? beat_words_out : 4'd0;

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

  // every count and flag is formed for both outcomes of this cycle's decision, which only chooses at the end
  logic [3:0] slots_kept;
  logic [4:0] status_kept;
  logic [6:0] words_kept;
  logic [6:0] claimed_kept;
  logic [6:0] claimed_taken;
  logic       room_kept;
  logic       room_taken;
  logic       status_ok_kept;
  logic       status_ok_taken;
  logic [6:0] space_kept;
  logic [6:0] space_taken;

  assign slots_kept = slots_ahead - 4'(later_slot[LATER_STAGES-1]);
  assign status_kept = status_ahead - 5'(later_status[LATER_STAGES-1]);
  assign words_kept = words_ahead - 7'(later_words[LATER_STAGES-1]);

  // the counts for a slot taken are kept as nets, so that synthesis does not fold the late decision into the
  // sums as a carry
  (* keep *)
  logic [3:0] slots_taken;
  (* keep *)
  logic [4:0] status_taken;
  (* keep *)
  logic [6:0] words_taken;

  assign slots_taken = slots_kept + 4'd1;
  assign status_taken = status_kept + 5'd1;
  assign words_taken = words_kept + 7'(beat_words_out);

  // three output beats at most for each slot, counted for one more slot than in flight
  assign room_kept = 9'(egress_occupancy) + 9'd3 * 9'(slots_kept + 4'd2) <= 9'(EGRESS_BEATS);
  assign room_taken = 9'(egress_occupancy) + 9'd3 * 9'(slots_kept + 4'd3) <= 9'(EGRESS_BEATS);

  // Status words owed but not yet in the queue's free count: beats ahead, setups since their acceptance.
  // A beat keeps room for two setups accepted before it is counted, and a setup for the two setups and
  // two beats that its registered ready cannot see.
  logic [2:0] setups_unseen;
  logic       command_decided;
  logic [6:0] status_owed;
  logic       command_ok_kept;
  logic       command_ok_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      setups_unseen <= '0;
      command_decided <= 1'b0;
    end else begin
      setups_unseen <= setups_unseen + 3'(cmd_valid && cmd_ready) - 3'(command_decided);
      command_decided <= command_valid && !write_defer;
    end
  end

  assign status_owed = 7'(status_kept) + 7'(setups_unseen);
  assign status_ok_kept = 7'(status_free) >= status_owed + 7'd4;
  assign status_ok_taken = 7'(status_free) >= status_owed + 7'd5;
  assign command_ok_kept = 7'(status_free) >= status_owed + 7'd6;
  assign command_ok_taken = 7'(status_free) >= status_owed + 7'd7;

  // the buffer counts a push one cycle after the slot leaves stage 11, so that slot's words stay claimed
  assign claimed_kept = words_kept + 7'(later_words[LATER_STAGES-1]);
  assign claimed_taken = claimed_kept + 7'(beat_words_out);
  assign space_kept = 7'(mdo_free) >= claimed_kept ? 7'(mdo_free) - claimed_kept : 7'd0;
  assign space_taken = 7'(mdo_free) >= claimed_taken ? 7'(mdo_free) - claimed_taken : 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_ahead <= '0;
      status_ahead <= '0;
      words_ahead <= '0;
      status_room <= 1'b0;
    end else begin
      slots_ahead <= slot_valid ? slots_taken : slots_kept;
      status_ahead <= slot_status ? status_taken : status_kept;
      words_ahead <= mdi_pop ? words_taken : words_kept;
      status_room <= slot_status ? command_ok_taken : command_ok_kept;
    end
  end

  // the flags for both outcomes are registered, and the registered decision chooses between them
  logic       room_kept_held;
  logic       room_taken_held;
  logic       status_ok_kept_held;
  logic       status_ok_taken_held;
  logic [6:0] space_kept_held;
  logic [6:0] space_taken_held;
  logic       md_popped;

  always_ff @(posedge clk) begin
    if (reset) begin
      room_kept_held <= 1'b0;
      room_taken_held <= 1'b0;
      status_ok_kept_held <= 1'b0;
      status_ok_taken_held <= 1'b0;
      space_kept_held <= '0;
      space_taken_held <= '0;
      md_popped <= 1'b0;
    end else begin
      room_kept_held <= room_kept;
      room_taken_held <= room_taken;
      status_ok_kept_held <= status_ok_kept;
      status_ok_taken_held <= status_ok_taken;
      space_kept_held <= space_kept;
      space_taken_held <= space_taken;
      md_popped <= mdi_pop;
    end
  end

  assign egress_room = s2_valid ? room_taken_held : room_kept_held;
  assign status_ok = s2_status ? status_ok_taken_held : status_ok_kept_held;
  assign mdo_space = md_popped ? space_taken_held : space_kept_held;

  // ingress waits that are known while the beat is still on the pins; the ready falls for the next cycle,
  // so that no later beat queues behind the waiting one. The input delay leaves the pins time for the tag and
  // end compares only, so these are registered with the state they need, and the waits are formed from them
  // after the edge, in front of the ready.
  logic [STREAMS-1:0] pin_match;
  logic               pin_behind;
  logic               pin_conflict;
  logic               new_wait;
  logic               s1_restore_wait;

  for (genvar s = 0; s < STREAMS; s++) begin : g_pin_match
    assign pin_match[s] = stream_valid[s] && !exclude[s] && stream_tags[11*s +: 11] == in_tag;
  end

  assign pin_behind = s1_valid && s1_tag == in_tag;
  assign pin_conflict = (context_write && write_tag[10:8] == in_tag[10:8])
                        || (save_valid && save_tag[10:8] == in_tag[10:8]);
  assign new_wait = !(free_two || (free_any && !(s1_valid && s1_needs_rows)));
  assign s1_restore_wait = s1_valid && !hit && !s1_first && beat_open && !take_restore;

  // the last cycle's transfer, its compares and the state they are judged with
  logic               ahead_transfer;
  logic               ahead_first;
  logic               ahead_last;
  logic [STREAMS-1:0] ahead_match;
  logic               ahead_behind;
  logic               ahead_conflict;
  logic               ahead_skid;
  logic               ahead_new_wait;
  logic               ahead_restore;
  logic               ahead_rows_wanted;
  logic               ahead_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_transfer <= 1'b0;
    end else begin
      ahead_transfer <= in_transfer;
    end
  end

  always_ff @(posedge clk) begin
    ahead_first <= in_first;
    ahead_last <= in_last;
    ahead_match <= pin_match;
    ahead_behind <= pin_behind;
    ahead_conflict <= pin_conflict;
    ahead_skid <= skid_valid;
    ahead_new_wait <= new_wait;
    ahead_rows_wanted <= in_first || !(|pin_match || pin_behind);
  end

  assign ahead_restore = !ahead_first && !(|ahead_match || ahead_behind);
  assign ahead_wait = ahead_transfer && !ahead_skid
                      && (ahead_restore || (ahead_first && ahead_new_wait)
                          || ((ahead_first || ahead_restore) && ahead_conflict));

  // a restored last beat on the pins that will find no free stream starts the eviction in its transfer cycle
  // while stage 1 is empty, so that it can take the stream in its first cycle there; while no stream is free
  // after this cycle's take and an evicted command is open, a transfer or a beat left waiting in stage 1 is
  // followed by a cycle without a transfer, so that stage 1 is empty when such a beat arrives
  (* keep *)
  logic pin_evict_ready;

  assign pin_evict_ready = in_open && !reset && !s1_valid && !evict && !free_any && victim_any && egress_room
                           && !pending_valid[evict_next];
  assign pin_evict = pin_evict_ready && in_valid && !in_first && !(|pin_match);
  assign evict_ahead = (in_transfer || (s1_valid && !s1_take)) && new_wait && evicted_open != 12'd0;

  // gaps, one for every output beat beyond one per slot, and after an egress stall until egress is empty
  logic       extra_beat;
  logic       extra_seen;
  logic       extra_paid;
  logic [5:0] owed;
  logic [5:0] owed_seen;
  logic [5:0] owed_next;
  logic       input_gap;
  logic       spare_gap;
  logic       drain;
  logic       stall_seen;

  // extra-beat look-ahead
  logic [STREAMS-1:0] ahead_over;
  logic [STREAMS-1:0] ahead_last_early;
  logic [STREAMS-1:0] ahead_release;
  logic [STREAMS-1:0] ahead_full_here;
  logic [STREAMS-1:0] ahead_full_after;
  logic [STREAMS-1:0] ahead_extra_stream;
  logic               ahead_extra;
  logic               entry_extra [2];
  logic               entry_extra_held [2];
  logic               entry_marked [2];
  logic               entry_paid [2];
  logic               s1_extra;
  logic               s1_paid;
  logic               skid_extra;
  logic               skid_paid;
  logic               s2_extra;
  logic               s2_paid;
  logic               pay_s1;
  logic               pay_s2;
  logic               extra_pending;

  for (genvar s = 0; s < STREAMS; s++) begin : g_extra
    logic               inserting;
    logic               stripping;
    logic               release_rule;
    logic [6:0]         pi_size;
    logic [6:0]         residue;
    logic               residue_high;
    logic [6:0]         last_room;
    logic               room_left;
    (* keep *)
    logic               high_over;
    (* keep *)
    logic               high_equal;
    (* keep *)
    logic               low_over;
    logic               bytes_over;
    logic               last_early;
    logic               full_here;
    logic               full_after;
    logic               last_extra;
    logic               full_extra;
    logic [2:0]         insert_near;
    logic               insert_here;
    logic               insert_after;

    assign pi_size = stream_context[s].guard64 ? 7'd16 : 7'd8;
    assign inserting = stream_context[s].pi_active && stream_context[s].operation == 2'd1
                       && !stream_context[s].separate;
    assign stripping = stream_context[s].pi_active && stream_context[s].operation == 2'd3
                       && !stream_context[s].separate;
    assign release_rule = stripping && 7'(stream_context[s].md_offset) + pi_size == stream_context[s].meta_bytes;
    assign residue = 7'(stream_progress[s].residue);
    assign residue_high = residue + pi_size >= 7'd64;

    // Insertion point in the beat at the stream's offset, and in the two after it. With 64 * base data
    // bytes, the pi starts 64 * (base - high - 1 + below) + 1 to 64 * (base - high + below) bytes past
    // the offset, high being the offset's beat count and below set where the pi's metadata offset lies
    // above the offset's byte in its beat, so each flag compares the beat count alone.
    logic [6:0] offset_high;
    logic       pi_below;
    logic [3:0] start_beat;

    assign offset_high = stream_offset[s][12:6];
    assign pi_below = prefix_difference(16'(stream_offset[s][5:0]), 16'(stream_context[s].md_offset))[15];

    for (genvar m = 0; m < 4; m++) begin : g_start
      assign start_beat[m] = offset_high == (stream_context[s].sector4k ? 7'(64 - m) : 7'(8 - m));
    end

    for (genvar k = 0; k < 3; k++) begin : g_near
      assign insert_near[k] = inserting && !stream_fresh[s] && (pi_below ? start_beat[k] : start_beat[k + 1]);
    end

    // the flags follow the offset; a new command's first beats are far from any insertion point
    always_ff @(posedge clk) begin
      if (reset || (take_new && free_pick[s])) begin
        insert_here <= 1'b0;
        insert_after <= 1'b0;
      end else if (take_hit && match[s]) begin
        insert_here <= insert_near[1];
        insert_after <= insert_near[2];
      end else begin
        insert_here <= insert_near[0];
        insert_after <= insert_near[1];
      end
    end

    // bytes that a last beat may carry without a second output beat; the residue may still lack a beat in
    // flight, so an insertion counts in full and a small residue in strip may have wrapped
    always_comb begin
      if (inserting) begin
        last_room = residue_high ? 7'd0 : 7'd64 - residue - pi_size;
      end else if (stripping && residue < pi_size) begin
        last_room = 7'd0;
      end else begin
        last_room = 7'd64 - residue;
      end
    end

    // everything but the pins is settled first, since in_end, in_tag and in_last arrive late in the cycle;
    // an end count of zero stands for 64 bytes. The end compare is split into halves kept as nets, because
    // synthesis otherwise builds it as a chain from the late pins.
    assign room_left = !last_room[6];
    assign high_over = in_end[5:3] > last_room[5:3];
    assign high_equal = in_end[5:3] == last_room[5:3];
    assign low_over = in_end[2:0] > last_room[2:0];
    assign bytes_over = room_left && (in_end == 6'd0 || high_over || (high_equal && low_over));
    assign last_early = stream_fresh[s] || early_loaded[s]
                        || (release_rule && (stream_progress[s].release_pending || (s2_valid && s2_stream[s])));
    // a stream loaded by an early restore still holds the free stream's loads in its first cycle; its residue
    // is empty then, so it has no extra beat to mark
    assign full_here = residue_high && insert_here && !early_loaded[s];
    assign full_after = residue_high && insert_after && !early_loaded[s];

    always_ff @(posedge clk) begin
      ahead_over[s] <= bytes_over;
      ahead_last_early[s] <= last_early;
      ahead_release[s] <= release_rule;
      ahead_full_here[s] <= full_here;
      ahead_full_after[s] <= full_after;
    end

    assign last_extra = ahead_last_early[s] || ahead_over[s] || (ahead_behind && ahead_release[s]);
    assign full_extra = ahead_full_here[s] || (ahead_behind && ahead_full_after[s]);
    assign ahead_extra_stream[s] = ahead_match[s] && (ahead_last ? last_extra : full_extra);
  end

  // the ready is registered, so a beat that can make an extra output beat is marked as it arrives and the next
  // cycle is left without a transfer; a beat with no stream is a restore, whose residue is empty
  assign ahead_extra = ahead_transfer && !ahead_first && (|ahead_extra_stream || (!(|ahead_match) && ahead_last));
  assign pin_hold = ahead_wait || ahead_extra || ahead_md_hold || md_hold_held;

  // the mark and the row request of the entry written in the last cycle are formed now, and held from then
  // on; a mark written in a reset cycle comes out clear, since no transfer is seen then
  logic entry_rows_held [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      entry_marked[k] <= in_open && entry_write == 1'(k);
      entry_rows_held[k] <= entry_rows_wanted[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (reset) begin
        entry_extra_held[k] <= 1'b0;
        entry_paid[k] <= 1'b0;
      end else begin
        entry_extra_held[k] <= entry_extra[k];
        if (in_open && entry_write == 1'(k)) begin
          entry_paid[k] <= 1'b0;
        end else if (pay_s1 && entry_read == 1'(k)) begin
          entry_paid[k] <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry_extra
    assign entry_extra[k] = entry_marked[k] ? ahead_extra : entry_extra_held[k];
    assign entry_rows_wanted[k] = entry_marked[k] ? ahead_rows_wanted : entry_rows_held[k];
  end

  assign s1_extra = entry_read ? entry_extra[1] : entry_extra[0];
  assign s1_paid = entry_read ? entry_paid[1] : entry_paid[0];
  assign skid_extra = entry_read ? entry_extra[0] : entry_extra[1];
  assign skid_paid = entry_read ? entry_paid[0] : entry_paid[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_extra <= 1'b0;
      s2_paid <= 1'b0;
    end else begin
      s2_extra <= s1_take && s1_extra;
      s2_paid <= s1_paid || pay_s1;
    end
  end

  assign extra_beat = out_beats == 2'd2;
  assign input_gap = !in_transfer && !skid_valid;
  assign owed_seen = owed + 6'(extra_seen && !extra_paid);
  assign spare_gap = input_gap && owed_seen == 6'd0;
  assign owed_next = owed_seen - 6'(input_gap && owed_seen != 6'd0);

  // a gap that no counted extra beat owes pays the oldest marked beat, which then owes nothing at stage 3; a
  // beat still waiting in stage 1 is paid only as it leaves, since a gap ahead of its slot frees no port slot
  assign pay_s2 = spare_gap && data_slot && s2_extra && !s2_paid;
  assign pay_s1 = spare_gap && !pay_s2 && s1_take && s1_extra && !s1_paid;

  assign extra_pending = (s1_valid && s1_extra && !s1_paid && !pay_s1)
                         || (skid_valid && skid_extra && !skid_paid)
                         || (data_slot && s2_extra && !s2_paid && !pay_s2);

  always_ff @(posedge clk) begin
    if (reset) begin
      extra_seen <= 1'b0;
      extra_paid <= 1'b0;
      owed <= '0;
      drain <= 1'b0;
      stall_seen <= 1'b0;
    end else begin
      extra_seen <= extra_beat;
      extra_paid <= data_slot && s2_extra && (s2_paid || pay_s2);
      owed <= owed_next;
      stall_seen <= out_valid && !out_ready;
      drain <= stall_seen || (drain && !egress_empty);
    end
  end

  // Sector ends ahead of the input. The flags are used a cycle late, when the offset may have stepped once, so
  // a stream counts while its sector ends within its next four beats. A stream whose restore is in stage 2
  // holds no offset yet and counts as a full sector instead.
  logic [STREAMS-1:0] end_here;
  logic [STREAMS-1:0] end_after;
  logic [STREAMS-1:0] end_near;
  logic [STREAMS-1:0] restoring;

  for (genvar s = 0; s < STREAMS; s++) begin : g_end_near
    logic [12:0] end_offset;
    logic        separate_open;

    assign end_offset = stream_context[s].sector4k ? 13'd4032 : 13'd448;
    assign restoring[s] = data_slot && s2_restore && s2_stream[s];
    assign separate_open = stream_valid[s] && !stream_fresh[s] && !restoring[s] && stream_context[s].separate;
    assign end_here[s] = separate_open && stream_offset[s] == end_offset;
    assign end_after[s] = separate_open && stream_offset[s] == end_offset - 13'd64;
    assign end_near[s] = end_here[s] || end_after[s]
                         || (separate_open && stream_offset[s][12:7] == end_offset[12:7] - 6'd1);
  end

  // the beat transferred in the last cycle, from the compares registered with it; its position is not known
  // behind a beat without a stream or on a stream whose restore is in stage 2
  logic [STREAMS-1:0] ahead_end_here;
  logic [STREAMS-1:0] ahead_end_after;
  logic [STREAMS-1:0] ahead_unsure;
  logic [STREAMS-1:0] ahead_end_stream;
  logic               ahead_end_restore;
  logic               ahead_end_unknown;

  always_ff @(posedge clk) begin
    ahead_end_here <= end_here;
    ahead_end_after <= end_after;
    ahead_unsure <= restoring;
  end

  assign ahead_end_stream = ahead_transfer ? ahead_match & (ahead_behind ? ahead_end_after : ahead_end_here) : '0;
  assign ahead_end_restore = ahead_transfer && ahead_restore;
  assign ahead_end_unknown = ahead_transfer && !ahead_first
                             && (|(ahead_match & ahead_unsure) || (ahead_behind && !(|ahead_match)));

  // sector-end marks of the two entries
  logic [STREAMS-1:0] entry_end_stream [2];
  logic               entry_end_restore [2];
  logic               entry_end_unknown [2];
  logic [STREAMS-1:0] entry_end_stream_held [2];
  logic               entry_end_restore_held [2];
  logic               entry_end_unknown_held [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      entry_end_stream_held[k] <= entry_end_stream[k];
      entry_end_restore_held[k] <= entry_end_restore[k];
      entry_end_unknown_held[k] <= entry_end_unknown[k];
    end
  end

  // Words and room that each entry's beat will take. A restore takes a full sector while its command, or more
  // commands than are kept by tag, await a separate-layout sector end.
  logic [1:0]         entry_valid;
  logic [3:0]         entry_claim_in [2];
  logic [3:0]         entry_claim_out [2];
  logic [3:0]         entry_awaited [2];
  logic [STREAMS-1:0] claimed_streams;
  logic [3:0]         awaited_here;
  logic               restore_here;
  logic               unknown_here;
  logic [4:0]         claims_in;
  logic [4:0]         claims_out;

  for (genvar k = 0; k < 2; k++) begin : g_entry_claim
    logic [3:0] words_in;
    logic [3:0] words_out;
    logic       restore_full;

    assign entry_end_stream[k] = entry_marked[k] ? ahead_end_stream : entry_end_stream_held[k];
    assign entry_end_restore[k] = entry_marked[k] ? ahead_end_restore : entry_end_restore_held[k];
    assign entry_end_unknown[k] = entry_marked[k] ? ahead_end_unknown : entry_end_unknown_held[k];
    assign entry_valid[k] = entry_read == 1'(k) ? s1_valid : skid_valid;

    for (genvar m = 0; m < 4; m++) begin : g_awaited
      assign entry_awaited[k][m] = metadata_valid[m] && g_metadata_match[m].equal[k];
    end

    always_comb begin
      words_in = '0;
      words_out = '0;
      for (int s = 0; s < STREAMS; s++) begin
        if (entry_end_stream[k][s]) begin
          words_in = words_in | stream_context[s].md_words_in;
          words_out = words_out | stream_context[s].md_words_out;
        end
      end
    end

    assign restore_full = entry_end_unknown[k]
                          || (entry_end_restore[k] && (metadata_overflow != 12'd0 || entry_awaited[k] != 4'd0));
    assign entry_claim_in[k] = (!entry_valid[k] || entry_bytes[k] != 7'd64) ? 4'd0
                               : (restore_full ? 4'd8 : words_in);
    assign entry_claim_out[k] = (!entry_valid[k] || entry_bytes[k] != 7'd64) ? 4'd0
                                : (restore_full ? 4'd8 : words_out);
  end

  assign claims_in = 5'(entry_claim_in[0]) + 5'(entry_claim_in[1]);
  assign claims_out = 5'(entry_claim_out[0]) + 5'(entry_claim_out[1]);
  assign claimed_streams = (entry_valid[0] ? entry_end_stream[0] : '0) | (entry_valid[1] ? entry_end_stream[1] : '0);
  assign awaited_here = (entry_valid[0] && entry_end_restore[0] ? entry_awaited[0] : 4'd0)
                        | (entry_valid[1] && entry_end_restore[1] ? entry_awaited[1] : 4'd0);
  assign restore_here = (entry_valid[0] && entry_end_restore[0]) || (entry_valid[1] && entry_end_restore[1]);
  assign unknown_here = (entry_valid[0] && entry_end_unknown[0]) || (entry_valid[1] && entry_end_unknown[1]);

  // Words and room left for sector ends not yet at ingress. Each stream compares them with its sector's words,
  // for one sector end and for two, with and without a full sector taken by the beat that the next cycle finds
  // transferred. The results are used in the next cycle, which gates a transfer two cycles on. The later of two
  // sector ends may wait a cycle, so it gets one more incoming word.
  logic signed [7:0] left_in;
  logic signed [7:0] left_out;
  logic              full_one [2];
  logic              full_two [2];
  logic              full_one_held [2];
  logic              full_two_held [2];

  assign left_in = 8'(mdi_arriving) - 8'(s2_md_taken ? s2_md_count : 4'd0) - 8'(claims_in);
  assign left_out = 8'(mdo_space) - 8'(claims_out);

  function automatic logic words_short(input logic [4:0] words_in, input logic [4:0] words_out,
                                       input logic signed [7:0] room_in, input logic signed [7:0] room_out,
                                       input logic lagging);
    return (lagging && $signed(8'(words_in)) > room_in) || $signed(8'(words_out)) > room_out;
  endfunction

  for (genvar b = 0; b < 2; b++) begin : g_full_short
    assign full_one[b] = words_short(5'd8 + 5'(8 * b), 5'd8 + 5'(8 * b), left_in, left_out, mdi_lagging);
    assign full_two[b] = words_short(5'd16 + 5'(8 * b), 5'd16 + 5'(8 * b), left_in + 8'sd1, left_out, mdi_lagging);
  end

  logic [STREAMS-1:0] near_held;
  logic [STREAMS-1:0] claimed_held;
  logic [STREAMS-1:0] one_held [2];
  logic [STREAMS-1:0] two_held [2];

  for (genvar s = 0; s < STREAMS; s++) begin : g_end_short
    logic [4:0] words_in;
    logic [4:0] words_out;

    assign words_in = 5'(stream_context[s].md_words_in);
    assign words_out = 5'(stream_context[s].md_words_out);

    for (genvar b = 0; b < 2; b++) begin : g_claim
      logic one;
      logic two;

      always_ff @(posedge clk) begin
        one <= words_short(words_in + 5'(8 * b), words_out + 5'(8 * b), left_in, left_out, mdi_lagging);
        two <= words_short(5'(2 * words_in) + 5'(8 * b), 5'(2 * words_out) + 5'(8 * b), left_in + 8'sd1, left_out,
                           mdi_lagging);
      end

      assign one_held[b][s] = one;
      assign two_held[b][s] = two;
    end
  end

  // candidates with a full sector: evicted commands that await a sector end, and beats whose position is not
  // known
  logic [3:0] evicted_held;
  logic       restore_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      near_held <= '0;
      claimed_held <= '0;
      evicted_held <= '0;
      restore_held <= 1'b0;
    end else begin
      near_held <= end_near;
      claimed_held <= claimed_streams;
      restore_held <= restore_here;
      evicted_held <= 4'($countones(metadata_valid & ~awaited_here)) + (metadata_overflow != 12'd0 ? 4'd2 : 4'd0)
                      + 4'(unknown_here);
    end
    for (int b = 0; b < 2; b++) begin
      full_one_held[b] <= full_one[b];
      full_two_held[b] <= full_two[b];
    end
  end

  // gap ahead of a sector end; with the ready high two sector ends may come
  logic [STREAMS-1:0] candidate;
  logic [STREAMS-1:0] candidate_later;
  logic [4:0]         full_count;
  logic               two_ends;
  logic               end_short;
  logic               claim;

  // claim of the beat transferred in the last cycle
  logic [1:0] marked_claim;

  for (genvar k = 0; k < 2; k++) begin : g_marked_claim
    assign marked_claim[k] = entry_marked[k] && entry_bytes[k] == 7'd64
                             && (|ahead_end_stream || ahead_end_unknown
                                 || (ahead_end_restore && (metadata_overflow != 12'd0 || entry_awaited[k] != 4'd0)));
  end

  assign claim = |marked_claim;
  assign candidate = near_held & ~claimed_held & ~ahead_end_stream;
  assign full_count = 5'(evicted_held) + 5'($countones(restoring))
                      + 5'(in_ready_flop && (restore_held || ahead_end_restore));

  for (genvar s = 0; s < STREAMS; s++) begin : g_candidate_later
    if (s == STREAMS - 1) begin : g_last
      assign candidate_later[s] = 1'b0;
    end else begin : g_rest
      assign candidate_later[s] = |candidate[STREAMS-1:s+1];
    end
  end

  assign two_ends = in_ready_flop && (|(candidate & candidate_later) || (|candidate && full_count != 5'd0)
                                      || full_count > 5'd1);
  assign end_short = two_ends ? (|(candidate & two_held[claim]) || (full_count != 5'd0 && full_two_held[claim]))
                              : (|(candidate & one_held[claim]) || (full_count != 5'd0 && full_one_held[claim]));

  // A beat behind a sector end that waits for its metadata would count from that metadata and still enter stage 1
  // only after the wait, so the input closes while a beat waits there for its metadata. The hold comes from
  // registers: for a beat from the pins from its stream's sector-end flags and word compares made a cycle ahead for
  // either pop, and after that from the wait of the last cycle. Words that enter in the cycle are not counted. A
  // beat right behind a restore of its command has no known position and holds the input too, while a command's
  // second beat is never a sector end.
  logic               ahead_full;
  logic               ahead_after_restore;
  logic [STREAMS-1:0] short_kept;
  logic [STREAMS-1:0] short_popped;
  logic [STREAMS-1:0] here_kept_held;
  logic [STREAMS-1:0] here_popped_held;
  logic [STREAMS-1:0] after_kept_held;
  logic [STREAMS-1:0] after_popped_held;
  logic [STREAMS-1:0] ahead_short;
  logic               ahead_md_hold;
  logic               restore_md_unknown;
  logic               skid_md_short;
  logic               md_hold_held;

  for (genvar s = 0; s < STREAMS; s++) begin : g_md_short
    assign short_kept[s] = 6'(stream_context[s].md_words_in) > mdi_queued_kept
                           || 7'(stream_context[s].md_words_out) > space_kept;
    assign short_popped[s] = 6'(stream_context[s].md_words_in) > mdi_queued_popped
                             || 7'(stream_context[s].md_words_out) > space_taken;
  end

  always_ff @(posedge clk) begin
    ahead_full <= !in_last || in_end == 6'd0;
    ahead_after_restore <= pin_behind && !s1_first;
    here_kept_held <= end_here & short_kept;
    here_popped_held <= end_here & short_popped;
    after_kept_held <= end_after & short_kept;
    after_popped_held <= end_after & short_popped;
  end

  assign ahead_short = ahead_behind ? (md_popped ? after_popped_held : after_kept_held)
                                    : (md_popped ? here_popped_held : here_kept_held);
  assign ahead_md_hold = ahead_transfer && !ahead_skid && ahead_full && !ahead_first
                         && (|(ahead_match & (ahead_short | ahead_unsure)) || (ahead_after_restore && !(|ahead_match)));

  // a restore that may need metadata learns it from its rows, and a sector end moving from the skid register is
  // judged against the words left after this cycle's pop
  assign restore_md_unknown = !hit && !s1_first && beat_open && s1_bytes == 7'd64 && !rows_ready && !metadata_clear;
  assign skid_md_short = mdi_pop ? 6'(entry_claim_in[!entry_read]) > mdi_queued_popped
                                   || 7'(entry_claim_out[!entry_read]) > space_taken
                                 : 6'(entry_claim_in[!entry_read]) > mdi_queued_kept
                                   || 7'(entry_claim_out[!entry_read]) > space_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      md_hold_held <= 1'b0;
    end else begin
      md_hold_held <= (s1_valid && !s1_first && ((md_wait && (hit || beat_open)) || restore_md_unknown))
                      || (skid_valid && skid_md_short);
    end
  end

  // an output stall closes the input from the cycle after it is registered, which the egress credit allows
  // the cycle of a resume row write is kept free of reads from the pins
  assign hold_input = s1_restore_wait || owed_next != 6'd0 || extra_pending || drain || stall_seen || save_soon
                      || evict_ahead || format_waiting || end_short;

endmodule
