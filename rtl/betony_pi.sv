module betony_pi #(
  parameter int STREAMS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // west, ingress data
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [10:0]  in_tag,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [5:0]   in_end,

  // east, egress data
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [10:0]  out_tag,
  output logic         out_first,
  output logic         out_last,
  output logic [5:0]   out_end,
  output logic         out_error,

  // north, command setup and status
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [47:0]  sts_data,

  // north, separate metadata
  input  logic         mdi_valid,
  output logic         mdi_ready,
  input  logic [63:0]  mdi_data,
  input  logic [10:0]  mdi_tag,
  output logic         mdo_valid,
  input  logic         mdo_ready,
  output logic [63:0]  mdo_data,
  output logic [10:0]  mdo_tag,

  // south, register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // south, test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SW = (STREAMS > 1) ? $clog2(STREAMS) : 1;

  // resets, each synchronized into both clocks
  logic core_reset;
  logic core_reset_in_reg;
  logic reg_reset_in_clk;
  logic reg_reset;

  betony_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset         (core_reset)
  );

  betony_reset_sync u_core_reset_reg_sync (
    .clk           (reg_clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset         (core_reset_in_reg)
  );

  betony_reset_sync u_reg_reset_core_sync (
    .clk           (clk),
    .reset_n_async (reg_rst_n),
    .test_mode     (test_mode),
    .reset         (reg_reset_in_clk)
  );

  betony_reset_sync u_reg_reset_sync (
    .clk           (reg_clk),
    .reset_n_async (reg_rst_n),
    .test_mode     (test_mode),
    .reset         (reg_reset)
  );

  // handshakes drop with the synchronized reset itself, a cycle before the flops behind them clear
  logic mdi_ready_flop;
  logic out_valid_flop;
  logic sts_valid_flop;
  logic mdo_valid_flop;

  assign mdi_ready = mdi_ready_flop && !core_reset;
  assign out_valid = out_valid_flop && !core_reset;
  assign sts_valid = sts_valid_flop && !core_reset;
  assign mdo_valid = mdo_valid_flop && !core_reset;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // front end to the guard path and the back end
  logic                 s3_valid;
  logic [1:0]           s3_kind;
  logic [SW-1:0]        s3_stream;
  logic [10:0]          s3_tag;
  logic                 s3_first;
  logic                 s3_last;
  logic [511:0]         s3_data;
  logic [6:0]           s3_in_bytes;
  logic [1:0]           s3_op;
  logic                 s3_separate;
  logic                 s3_guard64;
  logic                 s3_check;
  logic                 s3_pi_active;
  logic [1:0]           s3_tail_mode;
  logic [5:0]           s3_start_byte;
  logic                 s3_end_valid;
  logic [6:0]           s3_end_byte;
  logic                 s3_fold_valid;
  logic [5:0]           s3_fold_len;
  logic [511:0]         s3_fold_bytes;
  logic [127:0]         s3_pi_bytes;
  logic [15:0]          s3_pi_mask;
  logic                 s3_pi_last;
  logic [15:0]          s3_app_tag;
  logic [15:0]          s3_app_mask;
  logic [47:0]          s3_ref_expected;
  logic [2:0]           s3_check_enable;
  logic                 s3_restore_valid;
  logic [63:0]          s3_restore_value;
  logic                 s3_restore_phase;
  logic [2:0]           s3_restore_errors;
  logic                 s3_restore_protocol;
  logic                 s3_remove_valid;
  logic [6:0]           s3_remove_start;
  logic [6:0]           s3_remove_end;
  logic                 s3_insert_valid;
  logic [6:0]           s3_insert_at;
  logic [4:0]           s3_insert_size;
  logic                 s3_sector_end_valid;
  logic [6:0]           s3_sector_end_at;
  logic                 s3_sector_checked;
  logic                 s3_hold;
  logic [15:0]          s3_sector_index;
  logic                 s3_length_error;
  logic                 s3_md_valid;
  logic [511:0]         s3_md_bytes;
  logic [6:0]           s3_md_in_bytes;
  logic                 s3_md_tag_error;
  logic [5:0]           s3_md_offset;
  logic [15:0]          s3_sectors_after;
  logic [12:0]          s3_partial_bytes;

  // eviction
  logic                 save_soon;
  logic [2:0]           save_next_id;
  logic                 save_valid;
  logic [2:0]           save_id;
  logic                 s3_flush;
  logic                 s3_forward;
  logic [2:0]           s3_evict_id;
  logic [63:0]          save_value;
  logic [2:0]           save_errors;
  logic                 save_protocol;
  logic [STREAMS-1:0]   stream_held;
  logic                 setup_status_valid;
  logic [10:0]          setup_status_tag;

  // guard path at stage 10
  logic                 s10_valid;
  logic [SW-1:0]        s10_stream;
  logic [127:0]         s10_pi;
  logic                 s10_result_valid;
  logic [2:0]           s10_error;

  // stage 11 outputs
  logic [1:0]           beat_valid;
  logic [1023:0]        beat_data;
  logic [21:0]          beat_tag;
  logic [1:0]           beat_first;
  logic [1:0]           beat_last;
  logic [11:0]          beat_end;
  logic [1:0]           beat_error;
  logic [3:0]           md_push_count;
  logic [511:0]         md_push_words;
  logic [10:0]          md_push_tag;
  logic [1:0]           status_push_valid;
  logic [95:0]          status_push_data;
  logic [2:0]           log_valid;
  logic [32:0]          log_tag;
  logic [14:0]          log_kind;
  logic [47:0]          log_sector;

  // queues and registers
  logic [7:0]           egress_occupancy;
  logic                 egress_empty;
  logic [5:0]           mdi_queued;
  logic [5:0]           mdi_queued_plus_one;
  logic [5:0]           mdi_queued_kept;
  logic [5:0]           mdi_queued_popped;
  logic                 mdi_entering;
  logic [5:0]           mdi_arriving;
  logic                 mdi_lagging;
  logic [511:0]         mdi_head_words;
  logic [87:0]          mdi_head_tags;
  logic                 mdi_pop;
  logic [3:0]           mdi_pop_words;
  logic [5:0]           mdo_free;
  logic [4:0]           status_free;
  logic [175:0]         formats;
  logic                 format_update;
  logic [3:0]           format_update_index;
  logic [15:0]          format_busy;
  logic                 format_unsure;
  logic                 format_waiting;

  // stages 1 to 3
  betony_ingress #(
    .STREAMS (STREAMS)
  ) u_ingress (
    .clk                 (clk),
    .reset               (core_reset),
    .test_mode           (test_mode),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_tag              (in_tag),
    .in_first            (in_first),
    .in_last             (in_last),
    .in_end              (in_end),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .setup_status_valid  (setup_status_valid),
    .setup_status_tag    (setup_status_tag),
    .formats             (formats),
    .format_update       (format_update),
    .format_update_index (format_update_index),
    .format_busy         (format_busy),
    .format_unsure       (format_unsure),
    .format_waiting      (format_waiting),
    .mdi_queued          (mdi_queued),
    .mdi_queued_plus_one (mdi_queued_plus_one),
    .mdi_queued_kept     (mdi_queued_kept),
    .mdi_queued_popped   (mdi_queued_popped),
    .mdi_entering        (mdi_entering),
    .mdi_arriving        (mdi_arriving),
    .mdi_lagging         (mdi_lagging),
    .mdi_head_words      (mdi_head_words),
    .mdi_head_tags       (mdi_head_tags),
    .mdi_pop             (mdi_pop),
    .mdi_pop_words       (mdi_pop_words),
    .egress_occupancy    (egress_occupancy),
    .egress_empty        (egress_empty),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .mdo_free            (mdo_free),
    .status_free         (status_free),
    .save_errors         (save_errors),
    .save_protocol       (save_protocol),
    .stream_held         (stream_held),
    .save_value          (save_value),
    .save_soon           (save_soon),
    .save_next_id        (save_next_id),
    .save_valid          (save_valid),
    .save_id             (save_id),
    .s3_valid            (s3_valid),
    .s3_kind             (s3_kind),
    .s3_flush            (s3_flush),
    .s3_forward          (s3_forward),
    .s3_evict_id         (s3_evict_id),
    .s3_stream           (s3_stream),
    .s3_tag              (s3_tag),
    .s3_first            (s3_first),
    .s3_last             (s3_last),
    .s3_data             (s3_data),
    .s3_in_bytes         (s3_in_bytes),
    .s3_op               (s3_op),
    .s3_separate         (s3_separate),
    .s3_guard64          (s3_guard64),
    .s3_check            (s3_check),
    .s3_pi_active        (s3_pi_active),
    .s3_tail_mode        (s3_tail_mode),
    .s3_start_byte       (s3_start_byte),
    .s3_end_valid        (s3_end_valid),
    .s3_end_byte         (s3_end_byte),
    .s3_fold_valid       (s3_fold_valid),
    .s3_fold_len         (s3_fold_len),
    .s3_fold_bytes       (s3_fold_bytes),
    .s3_pi_bytes         (s3_pi_bytes),
    .s3_pi_mask          (s3_pi_mask),
    .s3_pi_last          (s3_pi_last),
    .s3_app_tag          (s3_app_tag),
    .s3_app_mask         (s3_app_mask),
    .s3_ref_expected     (s3_ref_expected),
    .s3_check_enable     (s3_check_enable),
    .s3_restore_valid    (s3_restore_valid),
    .s3_restore_value    (s3_restore_value),
    .s3_restore_phase    (s3_restore_phase),
    .s3_restore_errors   (s3_restore_errors),
    .s3_restore_protocol (s3_restore_protocol),
    .s3_remove_valid     (s3_remove_valid),
    .s3_remove_start     (s3_remove_start),
    .s3_remove_end       (s3_remove_end),
    .s3_insert_valid     (s3_insert_valid),
    .s3_insert_at        (s3_insert_at),
    .s3_insert_size      (s3_insert_size),
    .s3_sector_end_valid (s3_sector_end_valid),
    .s3_sector_end_at    (s3_sector_end_at),
    .s3_sector_checked   (s3_sector_checked),
    .s3_hold             (s3_hold),
    .s3_sector_index     (s3_sector_index),
    .s3_length_error     (s3_length_error),
    .s3_md_valid         (s3_md_valid),
    .s3_md_bytes         (s3_md_bytes),
    .s3_md_in_bytes      (s3_md_in_bytes),
    .s3_md_tag_error     (s3_md_tag_error),
    .s3_md_offset        (s3_md_offset),
    .s3_sectors_after    (s3_sectors_after),
    .s3_partial_bytes    (s3_partial_bytes)
  );

  // stages 4 to 10
  betony_guard_path #(
    .STREAMS (STREAMS)
  ) u_guard_path (
    .clk              (clk),
    .reset            (core_reset),
    .test_mode        (test_mode),
    .s3_valid         (s3_valid),
    .s3_stream        (s3_stream),
    .s3_data          (s3_data),
    .s3_guard64       (s3_guard64),
    .s3_check         (s3_check),
    .s3_pi_active     (s3_pi_active),
    .s3_tail_mode     (s3_tail_mode),
    .s3_start_byte    (s3_start_byte),
    .s3_end_valid     (s3_end_valid),
    .s3_end_byte      (s3_end_byte),
    .s3_fold_valid    (s3_fold_valid),
    .s3_fold_len      (s3_fold_len),
    .s3_fold_bytes    (s3_fold_bytes),
    .s3_pi_bytes      (s3_pi_bytes),
    .s3_pi_mask       (s3_pi_mask),
    .s3_pi_last       (s3_pi_last),
    .s3_app_tag       (s3_app_tag),
    .s3_app_mask      (s3_app_mask),
    .s3_ref_expected  (s3_ref_expected),
    .s3_check_enable  (s3_check_enable),
    .s3_restore_valid (s3_restore_valid),
    .s3_restore_value (s3_restore_value),
    .s3_restore_phase (s3_restore_phase),
    .s3_flush         (s3_flush),
    .s3_forward       (s3_forward),
    .s3_evict_id      (s3_evict_id),
    .save_id          (save_id),
    .s10_valid        (s10_valid),
    .s10_stream       (s10_stream),
    .s10_pi           (s10_pi),
    .s10_result_valid (s10_result_valid),
    .s10_error        (s10_error),
    .save_value       (save_value)
  );

  // stage 11
  betony_realign #(
    .STREAMS (STREAMS)
  ) u_realign (
    .clk                 (clk),
    .reset               (core_reset),
    .test_mode           (test_mode),
    .s3_valid            (s3_valid),
    .s3_kind             (s3_kind),
    .s3_stream           (s3_stream),
    .s3_tag              (s3_tag),
    .s3_first            (s3_first),
    .s3_last             (s3_last),
    .s3_data             (s3_data),
    .s3_in_bytes         (s3_in_bytes),
    .s3_op               (s3_op),
    .s3_guard64          (s3_guard64),
    .s3_remove_valid     (s3_remove_valid),
    .s3_remove_start     (s3_remove_start),
    .s3_remove_end       (s3_remove_end),
    .s3_insert_valid     (s3_insert_valid),
    .s3_insert_at        (s3_insert_at),
    .s3_insert_size      (s3_insert_size),
    .s3_sector_end_valid (s3_sector_end_valid),
    .s3_sector_end_at    (s3_sector_end_at),
    .s3_sector_checked   (s3_sector_checked),
    .s3_hold             (s3_hold),
    .s3_sector_index     (s3_sector_index),
    .s3_length_error     (s3_length_error),
    .s3_md_valid         (s3_md_valid),
    .s3_md_bytes         (s3_md_bytes),
    .s3_md_in_bytes      (s3_md_in_bytes),
    .s3_md_tag_error     (s3_md_tag_error),
    .s3_md_offset        (s3_md_offset),
    .s3_sectors_after    (s3_sectors_after),
    .s3_partial_bytes    (s3_partial_bytes),
    .s3_restore_valid    (s3_restore_valid),
    .s3_restore_errors   (s3_restore_errors),
    .s3_restore_protocol (s3_restore_protocol),
    .s3_forward          (s3_forward),
    .s3_evict_id         (s3_evict_id),
    .s10_valid           (s10_valid),
    .s10_stream          (s10_stream),
    .s10_pi              (s10_pi),
    .s10_result_valid    (s10_result_valid),
    .s10_error           (s10_error),
    .save_soon           (save_soon),
    .save_next_id        (save_next_id),
    .save_valid          (save_valid),
    .save_id             (save_id),
    .save_errors         (save_errors),
    .save_protocol       (save_protocol),
    .stream_held         (stream_held),
    .stream_release      (),
    .setup_status_valid  (setup_status_valid),
    .setup_status_tag    (setup_status_tag),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_tag            (beat_tag),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_end            (beat_end),
    .beat_error          (beat_error),
    .md_push_count       (md_push_count),
    .md_push_words       (md_push_words),
    .md_push_tag         (md_push_tag),
    .status_push_valid   (status_push_valid),
    .status_push_data    (status_push_data),
    .log_valid           (log_valid),
    .log_tag             (log_tag),
    .log_kind            (log_kind),
    .log_sector          (log_sector)
  );

  // stage 12, expansion buffer and output registers
  betony_egress u_egress (
    .clk        (clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_tag   (beat_tag),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_end   (beat_end),
    .beat_error (beat_error),
    .out_valid  (out_valid_flop),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_end    (out_end),
    .out_error  (out_error),
    .occupancy  (egress_occupancy),
    .empty      (egress_empty)
  );

  // separate metadata
  betony_mdi_buffer u_mdi_buffer (
    .clk             (clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .mdi_valid       (mdi_valid),
    .mdi_ready       (mdi_ready_flop),
    .mdi_data        (mdi_data),
    .mdi_tag         (mdi_tag),
    .head_words      (mdi_head_words),
    .head_tags       (mdi_head_tags),
    .queued          (mdi_queued),
    .queued_plus_one (mdi_queued_plus_one),
    .queued_kept     (mdi_queued_kept),
    .queued_popped   (mdi_queued_popped),
    .entering        (mdi_entering),
    .arriving        (mdi_arriving),
    .lagging         (mdi_lagging),
    .pop             (mdi_pop),
    .pop_words       (mdi_pop_words)
  );

  betony_mdo_buffer u_mdo_buffer (
    .clk        (clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .push_count (md_push_count),
    .push_words (md_push_words),
    .push_tag   (md_push_tag),
    .free_words (mdo_free),
    .mdo_valid  (mdo_valid_flop),
    .mdo_ready  (mdo_ready),
    .mdo_data   (mdo_data),
    .mdo_tag    (mdo_tag)
  );

  // command status
  betony_status_queue u_status_queue (
    .clk        (clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .push_valid (status_push_valid),
    .push_data  (status_push_data),
    .free_count (status_free),
    .sts_valid  (sts_valid_flop),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data)
  );

  // register port
  betony_regs u_regs (
    .reg_clk             (reg_clk),
    .reg_handshake_reset (reg_reset || core_reset_in_reg),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .clk                 (clk),
    .core_reset          (core_reset),
    .clk_handshake_reset (core_reset || reg_reset_in_clk),
    .formats             (formats),
    .format_update       (format_update),
    .format_update_index (format_update_index),
    .format_busy         (format_busy),
    .format_unsure       (format_unsure),
    .format_waiting      (format_waiting),
    .log_valid           (log_valid),
    .log_tag             (log_tag),
    .log_kind            (log_kind),
    .log_sector          (log_sector),
    .streams             (4'(STREAMS))
  );

endmodule
