module betony_realign #(
    parameter int STREAMS = 8
) (
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         test_mode,

    // descriptor at stage 3
    input  logic                         s3_valid,
    input  logic [1:0]                   s3_kind,
    input  logic [$clog2(STREAMS)-1:0]   s3_stream,
    input  logic [10:0]                  s3_tag,
    input  logic                         s3_first,
    input  logic                         s3_last,
    input  logic [511:0]                 s3_data,
    input  logic [6:0]                   s3_in_bytes,
    input  logic [1:0]                   s3_op,
    input  logic                         s3_guard64,
    input  logic                         s3_remove_valid,
    input  logic [6:0]                   s3_remove_start,
    input  logic [6:0]                   s3_remove_end,
    input  logic                         s3_insert_valid,
    input  logic [6:0]                   s3_insert_at,
    input  logic [4:0]                   s3_insert_size,
    input  logic                         s3_sector_end_valid,
    input  logic [6:0]                   s3_sector_end_at,
    input  logic                         s3_sector_checked,
    input  logic                         s3_hold,
    input  logic [15:0]                  s3_sector_index,
    input  logic                         s3_length_error,
    input  logic                         s3_md_valid,
    input  logic [511:0]                 s3_md_bytes,
    input  logic [6:0]                   s3_md_in_bytes,
    input  logic                         s3_md_tag_error,
    input  logic [5:0]                   s3_md_offset,
    input  logic [15:0]                  s3_sectors_after,
    input  logic [12:0]                  s3_partial_bytes,
    input  logic                         s3_restore_valid,
    input  logic [2:0]                   s3_restore_errors,
    input  logic                         s3_restore_protocol,
    input  logic                         s3_forward,
    input  logic [2:0]                   s3_evict_id,

    // guard path at stage 10
    input  logic                         s10_valid,
    input  logic [$clog2(STREAMS)-1:0]   s10_stream,
    input  logic [127:0]                 s10_pi,
    input  logic                         s10_result_valid,
    input  logic [2:0]                   s10_error,

    // front end
    output logic                         save_soon,
    output logic [2:0]                   save_next_id,
    output logic                         save_valid,
    output logic [2:0]                   save_id,
    output logic [2:0]                   save_errors,
    output logic                         save_protocol,
    output logic [STREAMS-1:0]           stream_held,
    output logic [STREAMS-1:0]           stream_release,
    input  logic                         setup_status_valid,
    input  logic [10:0]                  setup_status_tag,

    // egress, beat 0 ahead of beat 1
    output logic [1:0]                   beat_valid,
    output logic [1023:0]                beat_data,
    output logic [21:0]                  beat_tag,
    output logic [1:0]                   beat_first,
    output logic [1:0]                   beat_last,
    output logic [11:0]                  beat_end,
    output logic [1:0]                   beat_error,

    // outgoing metadata buffer
    output logic [3:0]                   md_push_count,
    output logic [511:0]                 md_push_words,
    output logic [10:0]                  md_push_tag,

    // status queue, push 0 ahead of push 1
    output logic [1:0]                   status_push_valid,
    output logic [95:0]                  status_push_data,

    // first-error log events, in port order
    output logic [2:0]                   log_valid,
    output logic [32:0]                  log_tag,
    output logic [14:0]                  log_kind,
    output logic [47:0]                  log_sector
);

    localparam int SW = $clog2(STREAMS);
    localparam int COPIES = 8;

    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [1:0] KIND_FLUSH = 2'd1;
    localparam logic [1:0] KIND_PROTOCOL = 2'd2;
    localparam logic [1:0] KIND_NONE = 2'd3;

    // Whether a residue length L, at most 63, reaches a bound given as L + value >= target. The
    // bound is formed a stage ahead, so that the decision compares L alone instead of adding first.
    typedef struct packed {
        logic       reached;
        logic       beyond;
        logic [5:0] bound;
    } reach_t;

    function automatic reach_t reach_of(logic [6:0] value, logic [7:0] target);
        logic signed [9:0] bound;
        bound = $signed({2'b00, target}) - $signed({3'b000, value});
        reach_of.reached = bound <= 10'sd0;
        reach_of.beyond = bound >= 10'sd64;
        reach_of.bound = bound[5:0];
    endfunction

    function automatic logic reaches(reach_t reach, logic [5:0] length);
        return reach.reached || (!reach.beyond && length >= reach.bound);
    endfunction

    typedef struct packed {
        logic [1:0]    kind;
        logic [SW-1:0] stream;
        logic [10:0]   tag;
        logic          first;
        logic          last;
        logic [6:0]    in_bytes;
        logic [1:0]    op;
        logic          guard64;
        logic          remove_valid;
        logic [6:0]    remove_start;
        logic [6:0]    remove_end;
        logic          insert_valid;
        logic [6:0]    insert_at;
        logic          insert_wide;
        logic          end_valid;
        logic [6:0]    end_at;
        logic          checked;
        logic          hold;
        logic [15:0]   sector_index;
        logic          length_error;
        logic          md_valid;
        logic [6:0]    md_in_bytes;
        logic          md_tag_error;
        logic [5:0]    md_offset;
        logic [15:0]   sectors_after;
        logic [12:0]   partial_bytes;
        logic          restore_valid;
        logic [2:0]    restore_errors;
        logic          restore_protocol;
        logic          restore_forward;
        logic [2:0]    evict_id;
    } carry_t;

    typedef struct packed {
        logic [1:0]    kind;
        logic [SW-1:0] stream;
        logic [10:0]   tag;
        logic          first;
        logic          last;
        logic [1:0]    op;
        logic          guard64;
        logic [63:0]   low_bytes;
        logic [63:0]   high_bytes;
        logic [4:0]    removed;
        logic [6:0]    edited_bytes;
        logic          insert_valid;
        logic [6:0]    insert_at;
        logic          insert_wide;
        logic          end_valid;
        logic [6:0]    end_index;
        reach_t        total_1;
        reach_t        total_64;
        reach_t        total_65;
        reach_t        total_128;
        reach_t        total_129;
        reach_t        end_64;
        reach_t        end_128;
        logic          checked;
        logic          hold;
        logic [15:0]   sector_index;
        logic          length_error;
        logic          md_valid;
        logic [6:0]    md_in_bytes;
        logic          md_tag_error;
        logic [5:0]    md_offset;
        logic [15:0]   sectors_after;
        logic [12:0]   partial_bytes;
        logic          restore_valid;
        logic [2:0]    restore_errors;
        logic          restore_protocol;
        logic          restore_forward;
        logic [2:0]    evict_id;
    } prepare_t;

    typedef struct packed {
        logic               data;
        logic               flush;
        logic               protocol_error;
        logic [STREAMS-1:0] select;
        logic [10:0]        tag;
        logic               first;
        logic               last;
        logic [5:0]         length;
        logic [4*COPIES-1:0] shift_low;
        logic [4*COPIES-1:0] shift_middle;
        logic [4*COPIES-1:0] shift_high;
        logic               release_held;
        logic               emit_first;
        logic               residue_from_first;
        logic [1:0]         slot_valid;
        logic [11:0]        slot_end;
        logic [1:0]         slot_last;
        logic               insert_valid;
        logic [6:0]         insert_at;
        logic               insert_wide;
        logic               md_valid;
        logic [5:0]         md_offset;
        logic               md_wide;
        logic               end_first;
        logic               end_second;
        logic               end_residue;
        logic               hold_slot;
        logic               hold_no_end;
        logic               hold_pending;
        logic               checked;
        logic [15:0]        sector_index;
        logic               length_error;
        logic               md_tag_error;
        logic [3:0]         md_words;
        logic [1:0]         op;
        logic [15:0]        sectors_after;
        logic [12:0]        partial_bytes;
        logic               restore_valid;
        logic [2:0]         restore_errors;
        logic               restore_protocol;
        logic               restore_forward;
        logic [2:0]         evict_id;
    } decide_t;

    typedef struct packed {
        logic               data;
        logic               flush;
        logic               protocol_error;
        logic [STREAMS-1:0] select;
        logic [10:0]        tag;
        logic               first;
        logic               last;
        logic               release_held;
        logic               emit_first;
        logic               residue_from_first;
        logic [1:0]         slot_valid;
        logic [11:0]        slot_end;
        logic [1:0]         slot_last;
        logic [62:0]        keep;
        logic [127:0]       pi_bytes;
        logic [3:0]         rotate_low;
        logic [3:0]         rotate_high;
        logic               end_first;
        logic               end_second;
        logic               end_residue;
        logic               hold_slot;
        logic               hold_no_end;
        logic               hold_pending;
        logic               checked;
        logic [15:0]        sector_index;
        logic               length_error;
        logic               md_valid;
        logic [5:0]         md_offset;
        logic               md_wide;
        logic               md_tag_error;
        logic [3:0]         md_words;
        logic [1:0]         op;
        logic [15:0]        sectors_after;
        logic [12:0]        partial_bytes;
        logic               restore_valid;
        logic [2:0]         restore_errors;
        logic               restore_protocol;
        logic               restore_forward;
        logic [2:0]         evict_id;
    } place_t;

    logic [2:0] saved_errors [8];
    logic [7:0] saved_protocol;

    // stages 4 to 7: carry

    carry_t       entry;
    logic         entry_valid;
    logic         carry_valid;
    carry_t       carry;
    logic         carry_data_enable;
    logic [511:0] carry_data;
    logic         carry_meta_enable;
    logic [511:0] carry_meta;

    assign entry_valid = s3_valid && (s3_kind != KIND_NONE);

    assign entry.kind = s3_kind;
    assign entry.stream = s3_stream;
    assign entry.tag = s3_tag;
    assign entry.first = s3_first;
    assign entry.last = s3_last;
    assign entry.in_bytes = s3_in_bytes;
    assign entry.op = s3_op;
    assign entry.guard64 = s3_guard64;
    assign entry.remove_valid = s3_remove_valid;
    assign entry.remove_start = s3_remove_start;
    assign entry.remove_end = s3_remove_end;
    assign entry.insert_valid = s3_insert_valid;
    assign entry.insert_at = s3_insert_at;
    assign entry.insert_wide = s3_insert_size[4];
    assign entry.end_valid = s3_sector_end_valid;
    assign entry.end_at = s3_sector_end_at;
    assign entry.checked = s3_sector_checked;
    assign entry.hold = s3_hold;
    assign entry.sector_index = s3_sector_index;
    assign entry.length_error = s3_length_error;
    assign entry.md_valid = s3_md_valid;
    assign entry.md_in_bytes = s3_md_in_bytes;
    assign entry.md_tag_error = s3_md_tag_error;
    assign entry.md_offset = s3_md_offset;
    assign entry.sectors_after = s3_sectors_after;
    assign entry.partial_bytes = s3_partial_bytes;
    assign entry.restore_valid = s3_restore_valid;
    assign entry.restore_errors = s3_restore_errors;
    assign entry.restore_protocol = s3_restore_protocol;
    assign entry.restore_forward = s3_forward;
    assign entry.evict_id = s3_evict_id;

    betony_descriptor_pipe #(
        .DEPTH        (4),
        .CONTROL_WIDTH($bits(carry_t)),
        .DATA_WIDTH   (512),
        .META_WIDTH   (512)
    ) u_carry (
        .clk            (clk),
        .reset          (reset),
        .test_mode      (test_mode),
        .in_valid       (entry_valid),
        .in_control     (entry),
        .in_data_enable (s3_kind == KIND_DATA),
        .in_data        (s3_data),
        .in_meta_enable ((s3_kind == KIND_DATA) && s3_md_valid),
        .in_meta        (s3_md_bytes),
        .out_valid      (carry_valid),
        .out_control    (carry),
        .out_data_enable(carry_data_enable),
        .out_data       (carry_data),
        .out_meta_enable(carry_meta_enable),
        .out_meta       (carry_meta)
    );

    // stage 8: byte masks and amounts of the edit

    prepare_t prepare_next;
    logic [6:0] keep_below;
    logic [6:0] move_from;

    // an insert splits the beat at its point, a remove cuts out [start, end)
    assign keep_below = carry.insert_valid ? carry.insert_at : (carry.remove_valid ? carry.remove_start : 7'd64);
    assign move_from = carry.remove_valid ? carry.remove_end : keep_below;

    always_comb begin
        prepare_next.kind = carry.kind;
        prepare_next.stream = carry.stream;
        prepare_next.tag = carry.tag;
        prepare_next.first = carry.first;
        prepare_next.last = carry.last;
        prepare_next.op = carry.op;
        prepare_next.guard64 = carry.guard64;
        for (int i = 0; i < 64; i++) begin
            prepare_next.low_bytes[i] = (7'(i) < keep_below) && (7'(i) < carry.in_bytes);
            prepare_next.high_bytes[i] = (7'(i) >= move_from) && (7'(i) < carry.in_bytes);
        end
        prepare_next.removed = carry.remove_valid ? 5'(carry.remove_end - carry.remove_start) : 5'd0;
        prepare_next.edited_bytes = carry.in_bytes;
        if (carry.insert_valid)
            prepare_next.edited_bytes = carry.in_bytes + (carry.insert_wide ? 7'd16 : 7'd8);
        if (carry.remove_valid)
            prepare_next.edited_bytes = carry.in_bytes - (carry.remove_end - carry.remove_start);
        if (carry.kind != KIND_DATA)
            prepare_next.edited_bytes = 7'd0;
        prepare_next.insert_valid = carry.insert_valid;
        prepare_next.insert_at = carry.insert_at;
        prepare_next.insert_wide = carry.insert_wide;
        prepare_next.end_valid = carry.end_valid;
        prepare_next.end_index = carry.end_at - 7'd1;
        prepare_next.total_1 = reach_of(prepare_next.edited_bytes, 8'd1);
        prepare_next.total_64 = reach_of(prepare_next.edited_bytes, 8'd64);
        prepare_next.total_65 = reach_of(prepare_next.edited_bytes, 8'd65);
        prepare_next.total_128 = reach_of(prepare_next.edited_bytes, 8'd128);
        prepare_next.total_129 = reach_of(prepare_next.edited_bytes, 8'd129);
        prepare_next.end_64 = reach_of(prepare_next.end_index, 8'd64);
        prepare_next.end_128 = reach_of(prepare_next.end_index, 8'd128);
        prepare_next.checked = carry.checked;
        prepare_next.hold = carry.hold;
        prepare_next.sector_index = carry.sector_index;
        prepare_next.length_error = carry.length_error;
        prepare_next.md_valid = carry.md_valid;
        prepare_next.md_in_bytes = carry.md_in_bytes;
        prepare_next.md_tag_error = carry.md_tag_error;
        prepare_next.md_offset = carry.md_offset;
        prepare_next.sectors_after = carry.sectors_after;
        prepare_next.partial_bytes = carry.partial_bytes;
        prepare_next.restore_valid = carry.restore_valid;
        prepare_next.restore_errors = carry.restore_errors;
        prepare_next.restore_protocol = carry.restore_protocol;
        prepare_next.restore_forward = carry.restore_forward;
        prepare_next.evict_id = carry.evict_id;
    end

    logic         prepare_valid;
    logic         prepare_data_enable;
    logic         prepare_meta_enable;
    prepare_t     prepare;
    logic [511:0] prepare_data;
    logic [511:0] prepare_meta;
    logic         prepare_control_clk;
    logic         prepare_data_clk;
    logic         prepare_meta_clk;

    always_ff @(posedge clk) begin
        if (reset)
            prepare_valid <= 1'b0;
        else
            prepare_valid <= carry_valid;
    end

    betony_clock_gate u_prepare_control_gate (
        .clk      (clk),
        .enable   (carry_valid),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(prepare_control_clk)
    );

    always_ff @(posedge prepare_control_clk) begin
        prepare <= prepare_next;
        prepare_data_enable <= carry_data_enable;
        prepare_meta_enable <= carry_meta_enable;
    end

    betony_clock_gate u_prepare_data_gate (
        .clk      (clk),
        .enable   (carry_valid & carry_data_enable),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(prepare_data_clk)
    );

    always_ff @(posedge prepare_data_clk) begin
        prepare_data <= carry_data;
    end

    betony_clock_gate u_prepare_meta_gate (
        .clk      (clk),
        .enable   (carry_valid & carry_meta_enable),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(prepare_meta_clk)
    );

    always_ff @(posedge prepare_meta_clk) begin
        prepare_meta <= carry_meta;
    end

    // stage 9: edit the beat and decide which beats leave

    logic [639:0] edited;
    logic [511:0] md_bytes;
    logic [3:0]   md_words;

    betony_realign_edit u_edit (
        .data        (prepare_data),
        .low_bytes   (prepare.low_bytes),
        .high_bytes  (prepare.high_bytes),
        .insert_valid(prepare.insert_valid),
        .insert_wide (prepare.insert_wide),
        .removed     (prepare.removed),
        .edited      (edited)
    );

    betony_realign_metadata u_metadata (
        .bytes_in  (prepare_meta),
        .in_bytes  (prepare.md_in_bytes),
        .operation (prepare.op),
        .guard64   (prepare.guard64),
        .offset    (prepare.md_offset),
        .bytes_out (md_bytes),
        .word_count(md_words)
    );

    logic [5:0] residue_length [STREAMS];
    logic       held_ahead [STREAMS];
    logic       decide_data;
    logic       decide_flush;
    logic [5:0] length_now;
    logic       held_now;
    logic [7:0] total;
    logic [1:0] count;
    logic [5:0] first_end;
    logic [5:0] second_end;
    logic [7:0] end_position;
    logic       end_upper;
    logic       end_leaves;
    logic       hold_slot;
    logic       hold_pending;
    decide_t    decide_next;

    assign decide_data = prepare.kind == KIND_DATA;
    assign decide_flush = prepare.kind == KIND_FLUSH;

    always_comb begin
        length_now = '0;
        held_now = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
            if (prepare.stream == SW'(s)) begin
                length_now = residue_length[s];
                held_now = held_ahead[s];
            end
        end
    end

    // bytes on hand and beats that leave now. Every input beat but the last carries 64 bytes and a
    // pi is 8 or 16 bytes, so a residue is a multiple of the pi size and at most 128 bytes are on hand.
    // The counts come from the bounds, for each stream's residue length, and the stream picks one;
    // only the low six bits of the total are added.
    typedef struct packed {
        logic [1:0] count;
        logic [5:0] total_low;
        logic       total_full;
        logic       total_exact;
        logic       end_upper;
        logic       end_leaves;
    } decision_t;

    function automatic decision_t decision_for(prepare_t ahead, logic [5:0] length);
        decision_t result;
        result.count = 2'd0;
        if (ahead.kind == KIND_DATA && ahead.last) begin
            if (reaches(ahead.total_129, length))
                result.count = 2'd3;
            else if (reaches(ahead.total_65, length))
                result.count = 2'd2;
            else if (reaches(ahead.total_1, length))
                result.count = 2'd1;
        end else if (ahead.kind == KIND_DATA) begin
            if (reaches(ahead.total_128, length))
                result.count = 2'd2;
            else if (reaches(ahead.total_64, length))
                result.count = 2'd1;
        end else if (ahead.kind == KIND_FLUSH) begin
            result.count = {1'b0, length != 6'd0};
        end
        result.total_low = length + ahead.edited_bytes[5:0];
        result.total_full = reaches(ahead.total_64, length);
        result.total_exact = result.total_full && !reaches(ahead.total_65, length);

        // the sector's last output byte, counted from the residue's first byte: for a data beat,
        // end_upper is bit 6 of its position, and end_leaves compares it with the beat count
        result.end_upper = reaches(ahead.end_64, length) && !reaches(ahead.end_128, length);
        if (ahead.last)
            result.end_leaves = result.end_upper ? reaches(ahead.total_65, length) && !reaches(ahead.total_129, length)
                                                 : reaches(ahead.total_1, length);
        else
            result.end_leaves = result.end_upper ? reaches(ahead.total_128, length) : reaches(ahead.total_64, length);
        return result;
    endfunction

    decision_t  decision_of [STREAMS];
    decision_t  decision;
    logic [5:0] total_low;

    for (genvar s = 0; s < STREAMS; s++) begin : g_decision
        assign decision_of[s] = decision_for(prepare, residue_length[s]);
    end

    always_comb begin
        decision = decision_for(prepare, 6'd0);
        for (int s = 0; s < STREAMS; s++) begin
            if (prepare.stream == SW'(s))
                decision = decision_of[s];
        end
    end

    assign count = decision.count;
    assign total_low = decision.total_low;
    assign end_upper = decision.end_upper;
    assign end_leaves = decision.end_leaves;
    assign first_end = decision.total_full ? 6'd0 : total_low;
    assign second_end = total_low;

    // the sums that the bounds stand for
    assign total = 8'(length_now) + 8'(prepare.edited_bytes);
    assign end_position = 8'(length_now) + 8'(prepare.end_index);

`ifndef SYNTHESIS
    // the retimed copies stand for their sources only once a reset has acted, so their
    // checks wait for one
    bit reset_seen = 1'b0;

    always @(posedge clk) if (reset === 1'b1) reset_seen <= 1'b1;

    assert property (@(posedge clk) disable iff (reset || !reset_seen)
        !prepare_valid || (total_low == total[5:0] && decision.total_full == (total >= 8'd64)));
    assert property (@(posedge clk) disable iff (reset || !reset_seen)
        !(prepare_valid && decide_data) || count == (prepare.last ? 2'((total + 8'd63) >> 6) : total[7:6]));
    assert property (@(posedge clk) disable iff (reset || !reset_seen)
        !(prepare_valid && decide_data)
        || (end_upper == end_position[6] && end_leaves == (end_position[6] ? (count == 2'd2) : (count != 2'd0))));
`endif

    // A beat that stops inside a stripped PI holds the output beat that it completes, since a last beat of PI
    // bytes alone would leave nothing to carry out_last. With the PI last in the metadata the held beat also
    // ends its output sector.
    assign hold_slot = decide_data && prepare.hold && decision.total_exact;
    assign hold_pending = decide_data && prepare.end_valid && prepare.hold && !end_leaves;

    always_comb begin
        decide_next.data = decide_data;
        decide_next.flush = decide_flush;
        decide_next.protocol_error = prepare.kind == KIND_PROTOCOL;
        for (int s = 0; s < STREAMS; s++) begin
            decide_next.select[s] = prepare.stream == SW'(s);
        end
        decide_next.tag = prepare.tag;
        decide_next.first = prepare.first;
        decide_next.last = prepare.last;
        decide_next.length = length_now;
        for (int c = 0; c < COPIES; c++) begin
            decide_next.shift_low[4*c +: 4] = decide_data ? 4'b0001 << length_now[1:0] : 4'b0000;
            decide_next.shift_middle[4*c +: 4] = decide_data ? 4'b0001 << length_now[3:2] : 4'b0000;
            decide_next.shift_high[4*c +: 4] = decide_data ? 4'b0001 << length_now[5:4] : 4'b0000;
        end
        decide_next.release_held = decide_data && held_now;
        decide_next.emit_first = count != 2'd0;
        decide_next.residue_from_first = (count == 2'd0) || hold_slot;
        if (decide_data && held_now) begin
            decide_next.slot_valid = {count != 2'd0, 1'b1};
            decide_next.slot_end = {first_end, 6'd0};
            decide_next.slot_last = {count == 2'd1, count == 2'd0} & {2{prepare.last}};
        end else begin
            decide_next.slot_valid = {count == 2'd2, (count != 2'd0) && !hold_slot};
            decide_next.slot_end = {second_end, first_end};
            decide_next.slot_last = {count == 2'd2, count == 2'd1} & {2{prepare.last && decide_data}};
        end
        decide_next.insert_valid = decide_data && prepare.insert_valid;
        decide_next.insert_at = prepare.insert_at;
        decide_next.insert_wide = prepare.insert_wide;
        decide_next.md_valid = decide_data && prepare.md_valid;
        decide_next.md_offset = prepare.md_offset;
        decide_next.md_wide = prepare.guard64;
        decide_next.end_first = decide_data && prepare.end_valid && !prepare.hold && end_leaves && !end_upper;
        decide_next.end_second = decide_data && prepare.end_valid && !prepare.hold && end_leaves && end_upper;
        decide_next.end_residue = decide_data && prepare.end_valid && !prepare.hold && !end_leaves;
        decide_next.hold_slot = hold_slot;
        decide_next.hold_no_end = hold_slot && !prepare.end_valid;
        decide_next.hold_pending = hold_pending;
        decide_next.checked = prepare.checked;
        decide_next.sector_index = prepare.sector_index;
        decide_next.length_error = prepare.length_error;
        decide_next.md_tag_error = prepare.md_tag_error;
        decide_next.md_words = md_words;
        decide_next.op = prepare.op;
        decide_next.sectors_after = prepare.sectors_after;
        decide_next.partial_bytes = prepare.partial_bytes;
        decide_next.restore_valid = prepare.restore_valid;
        decide_next.restore_errors = prepare.restore_errors;
        decide_next.restore_protocol = prepare.restore_protocol;
        decide_next.restore_forward = prepare.restore_forward;
        decide_next.evict_id = prepare.evict_id;
    end

    // residue length and held beat, as the next beat of the stream finds them
    always_ff @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++) begin
            if (reset) begin
                residue_length[s] <= 6'd0;
                held_ahead[s] <= 1'b0;
            end else if (prepare_valid && (prepare.stream == SW'(s))) begin
                if (decide_flush || (decide_data && prepare.last))
                    residue_length[s] <= 6'd0;
                else if (decide_data)
                    residue_length[s] <= total_low;
                if (decide_data)
                    held_ahead[s] <= hold_slot;
            end
        end
    end

    logic         decide_valid;
    decide_t      decide;
    logic [639:0] decide_edited;
    logic [511:0] decide_md_bytes;
    logic         decide_control_clk;
    logic         decide_data_clk;
    logic         decide_meta_clk;

    always_ff @(posedge clk) begin
        if (reset)
            decide_valid <= 1'b0;
        else
            decide_valid <= prepare_valid;
    end

    betony_clock_gate u_decide_control_gate (
        .clk      (clk),
        .enable   (prepare_valid),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(decide_control_clk)
    );

    always_ff @(posedge decide_control_clk) begin
        decide <= decide_next;
    end

    betony_clock_gate u_decide_data_gate (
        .clk      (clk),
        .enable   (prepare_valid & prepare_data_enable),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(decide_data_clk)
    );

    always_ff @(posedge decide_data_clk) begin
        decide_edited <= edited;
    end

    betony_clock_gate u_decide_meta_gate (
        .clk      (clk),
        .enable   (prepare_valid & prepare_meta_enable),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(decide_meta_clk)
    );

    always_ff @(posedge decide_meta_clk) begin
        decide_md_bytes <= md_bytes;
    end

    // stage 10: place the edited beat behind its stream's residue

    logic [663:0]  shifted_low;
    logic [759:0]  shifted_middle;
    logic [1023:0] shifted;
    logic [7:0]    pi_start;
    logic [143:0]  pi_span;
    logic [3:0]    pi_rotate;
    place_t        place_next;

    // residue length as three radix-4 steps; each copy of the one-hot selects drives 16 bytes,
    // and the selects are all zero for a beat without data, which empties the window
    for (genvar j = 0; j < 83; j++) begin : shift_step_low
        logic [3:0][7:0] tap;
        for (genvar k = 0; k < 4; k++) begin : step
            if (j - k >= 0 && j - k < 80) begin : present
                assign tap[k] = decide_edited[8*(j-k) +: 8] & {8{decide.shift_low[4*(j/16) + k]}};
            end else begin : absent
                assign tap[k] = 8'd0;
            end
        end
        assign shifted_low[8*j +: 8] = tap[0] | tap[1] | tap[2] | tap[3];
    end

    for (genvar j = 0; j < 95; j++) begin : shift_step_middle
        logic [3:0][7:0] tap;
        for (genvar k = 0; k < 4; k++) begin : step
            if (j - 4*k >= 0 && j - 4*k < 83) begin : present
                assign tap[k] = shifted_low[8*(j-4*k) +: 8] & {8{decide.shift_middle[4*(j/16) + k]}};
            end else begin : absent
                assign tap[k] = 8'd0;
            end
        end
        assign shifted_middle[8*j +: 8] = tap[0] | tap[1] | tap[2] | tap[3];
    end

    for (genvar j = 0; j < 128; j++) begin : shift_step_high
        logic [3:0][7:0] tap;
        for (genvar k = 0; k < 4; k++) begin : step
            if (j - 16*k >= 0 && j - 16*k < 95) begin : present
                assign tap[k] = shifted_middle[8*(j-16*k) +: 8] & {8{decide.shift_high[4*(j/16) + k]}};
            end else begin : absent
                assign tap[k] = 8'd0;
            end
        end
        assign shifted[8*j +: 8] = tap[0] | tap[1] | tap[2] | tap[3];
    end

    assign pi_start = 8'(decide.length) + 8'(decide.insert_at);
    assign pi_span = (decide.insert_wide ? 144'hffff : 144'hff) << pi_start;

    always_comb begin
        place_next.data = decide.data;
        place_next.flush = decide.flush;
        place_next.protocol_error = decide.protocol_error;
        place_next.select = decide.select;
        place_next.tag = decide.tag;
        place_next.first = decide.first;
        place_next.last = decide.last;
        place_next.release_held = decide.release_held;
        place_next.emit_first = decide.emit_first;
        place_next.residue_from_first = decide.residue_from_first;
        place_next.slot_valid = decide.slot_valid;
        place_next.slot_end = decide.slot_end;
        place_next.slot_last = decide.slot_last;
        for (int j = 0; j < 63; j++) begin
            place_next.keep[j] = 6'(j) < decide.length;
        end
        place_next.pi_bytes = decide.insert_valid ? pi_span[127:0] : 128'd0;
        pi_rotate = decide.md_valid ? decide.md_offset[3:0] : pi_start[3:0];
        place_next.rotate_low = 4'b0001 << pi_rotate[1:0];
        place_next.rotate_high = 4'b0001 << pi_rotate[3:2];
        place_next.end_first = decide.end_first;
        place_next.end_second = decide.end_second;
        place_next.end_residue = decide.end_residue;
        place_next.hold_slot = decide.hold_slot;
        place_next.hold_no_end = decide.hold_no_end;
        place_next.hold_pending = decide.hold_pending;
        place_next.checked = decide.checked;
        place_next.sector_index = decide.sector_index;
        place_next.length_error = decide.length_error;
        place_next.md_valid = decide.md_valid;
        place_next.md_offset = decide.md_offset;
        place_next.md_wide = decide.md_wide;
        place_next.md_tag_error = decide.md_tag_error;
        place_next.md_words = decide.md_words;
        place_next.op = decide.op;
        place_next.sectors_after = decide.sectors_after;
        place_next.partial_bytes = decide.partial_bytes;
        place_next.restore_valid = decide.restore_valid;
        place_next.restore_errors = decide.restore_forward ? saved_errors[decide.evict_id] : decide.restore_errors;
        place_next.restore_protocol = decide.restore_forward ? saved_protocol[decide.evict_id]
                                                             : decide.restore_protocol;
        place_next.restore_forward = decide.restore_forward;
        place_next.evict_id = decide.evict_id;
    end

    logic          place_valid;
    place_t        place;
    logic [1023:0] place_window;
    logic          place_control_clk;
    logic          place_window_clk;

    always_ff @(posedge clk) begin
        if (reset)
            place_valid <= 1'b0;
        else
            place_valid <= decide_valid;
    end

    betony_clock_gate u_place_control_gate (
        .clk      (clk),
        .enable   (decide_valid),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(place_control_clk)
    );

    always_ff @(posedge place_control_clk) begin
        place <= place_next;
    end

    // a flush loads an empty window, so that only the residue leaves
    betony_clock_gate u_place_window_gate (
        .clk      (clk),
        .enable   (decide_valid & (decide.data | decide.flush)),
        .reset    (reset),
        .test_mode(test_mode),
        .gated_clk(place_window_clk)
    );

    // A beat with separate metadata has no residue and no insert, so the upper half of its window is
    // empty and carries the outgoing metadata bytes instead.
    always_ff @(posedge place_window_clk) begin
        place_window[511:0] <= shifted[511:0];
        place_window[1023:512] <= shifted[1023:512] | (decide_md_bytes & {512{decide.md_valid}});
    end

    // stage 11: merge, flags, status and log

    logic [STREAMS-1:0]     select;
    logic                   update;
    logic                   update_data;
    logic [STREAMS*512-1:0] residues;
    logic [STREAMS-1:0]     stream_held_beat;
    logic [STREAMS-1:0]     stream_pending;
    logic [STREAMS-1:0]     stream_flagged;
    logic [STREAMS-1:0]     stream_first;
    logic [STREAMS-1:0]     stream_held_no_end;
    logic [2:0]             stream_errors [STREAMS];
    logic [STREAMS-1:0]     stream_protocol;
    logic [15:0]            stream_sector [STREAMS];
    logic [3:0]             stream_kind [STREAMS];
    logic [10:0]            stream_tag [STREAMS];

    logic         held;
    logic         pending;
    logic         flagged;
    logic         first_pending;
    logic         held_no_end;
    logic [2:0]   errors;
    logic         protocol;
    logic [15:0]  record_sector;
    logic [3:0]   record_kind;
    logic [10:0]  stream_command_tag;

    logic [511:0] first_beat;
    logic [511:0] second_beat;
    logic [511:0] residue_next;

    logic         held_next;
    logic         pending_next;
    logic         flagged_next;
    logic         first_next;
    logic [2:0]   errors_next;
    logic         protocol_next;
    logic         record_write;
    logic [15:0]  record_sector_next;
    logic [3:0]   record_kind_next;

    // the stream is selected ahead of the valid, so that reads need not wait for it; every
    // write and every output that counts is qualified by the valid
    assign update = place_valid && (place.data || place.flush);
    assign update_data = place_valid && place.data;
    assign select = place.select;

    always_comb begin
        held = 1'b0;
        pending = 1'b0;
        flagged = 1'b0;
        first_pending = 1'b0;
        held_no_end = 1'b0;
        errors = 3'd0;
        protocol = 1'b0;
        record_sector = 16'd0;
        record_kind = 4'd0;
        stream_command_tag = 11'd0;
        for (int s = 0; s < STREAMS; s++) begin
            held = held | (select[s] & stream_held_beat[s]);
            pending = pending | (select[s] & stream_pending[s]);
            flagged = flagged | (select[s] & stream_flagged[s]);
            first_pending = first_pending | (select[s] & stream_first[s]);
            held_no_end = held_no_end | (select[s] & stream_held_no_end[s]);
            errors = errors | (stream_errors[s] & {3{select[s]}});
            protocol = protocol | (select[s] & stream_protocol[s]);
            record_sector = record_sector | (stream_sector[s] & {16{select[s]}});
            record_kind = record_kind | (stream_kind[s] & {4{select[s]}});
            stream_command_tag = stream_command_tag | (stream_tag[s] & {11{select[s]}});
        end
    end

    // generate inserts the pi into the outgoing metadata at its offset
    // a byte below the offset wraps to 64 or more, above the pi size
    logic [63:0] md_pi_bytes;

    for (genvar i = 0; i < 64; i++) begin : md_pi
        logic [6:0] distance;

        assign distance = 7'(i) - {1'b0, place.md_offset};
        assign md_pi_bytes[i] = (place.op == 2'd1) && (distance < (place.md_wide ? 7'd16 : 7'd8));
    end

    betony_realign_merge #(
        .STREAMS(STREAMS)
    ) u_merge (
        .residues          (residues),
        .select            (select),
        .keep              (place.keep),
        .window            (place_window),
        .pi                (s10_pi),
        .rotate_low        (place.rotate_low),
        .rotate_high       (place.rotate_high),
        .pi_bytes          (place.pi_bytes),
        .metadata          (place_window[1023:512]),
        .metadata_pi_bytes (md_pi_bytes),
        .release_held      (place.release_held),
        .residue_from_first(place.residue_from_first),
        .first_beat        (first_beat),
        .second_beat       (second_beat),
        .residue_next      (residue_next),
        .metadata_words    (md_push_words)
    );

    // sector results: {md tag, guard, application tag, reference tag}
    logic [2:0] checked_errors;
    logic [3:0] end_kind;
    logic       end_fails;
    logic [2:0] result_errors;
    logic       result_fails;
    logic       residue_fails;
    logic [3:0] residue_kind;
    logic       first_error;
    logic       second_error;
    logic       held_error;
    logic [2:0] partial_errors;

    assign checked_errors = (place.checked && s10_result_valid) ? s10_error : 3'd0;
    assign end_kind = {place.md_valid & place.md_tag_error, checked_errors};
    assign end_fails = |end_kind;
    // a command's first beat ends no sector, and the guard path may still report the stream's last command there
    assign result_errors = (s10_result_valid && !(place.data && place.first)) ? s10_error : 3'd0;
    assign result_fails = |result_errors;

    // a sector end already in the residue leaves with the residue's first byte
    assign residue_fails = flagged || (pending && result_fails);
    assign residue_kind = pending ? {record_kind[3], result_errors} : record_kind;

    assign first_error = (place.emit_first && residue_fails)
                       || (place.end_first && end_fails)
                       || (place.slot_last[0] && !place.release_held && place.length_error)
                       || (place.slot_last[1] && place.release_held && place.length_error);
    assign second_error = (place.end_second && end_fails)
                        || (place.slot_last[1] && !place.release_held && place.length_error);
    // a held beat that ends no sector takes only the length error
    assign held_error = (result_fails && !held_no_end) || (place.slot_last[0] && place.length_error);

    // a check that ends in a beat with no sector end belongs to the partial sector of a length error
    assign partial_errors = ((place.release_held && !held_no_end) || place.end_first || place.end_second
                             || pending) ? 3'd0 : result_errors;

    // egress beats
    logic first_flag;

    assign first_flag = place.data ? (place.first || (first_pending && !place.restore_valid)) : first_pending;

    assign beat_valid = place.slot_valid & {2{update}};
    assign beat_data = {second_beat, first_beat};
    assign beat_tag = place.data ? {place.tag, place.tag} : {stream_command_tag, stream_command_tag};
    assign beat_first = {1'b0, first_flag};
    assign beat_last = place.slot_last;
    assign beat_end = place.slot_end;
    assign beat_error = place.release_held ? {first_error, held_error} : {second_error, first_error};

    // next state of the beat's stream
    always_comb begin
        held_next = 1'b0;
        pending_next = 1'b0;
        flagged_next = 1'b0;
        first_next = first_flag && !place.slot_valid[0];
        errors_next = errors;
        protocol_next = protocol;
        record_write = 1'b0;
        record_sector_next = record_sector;
        record_kind_next = record_kind;
        if (place.data) begin
            held_next = place.hold_slot;
            pending_next = place.hold_pending;
            flagged_next = (!place.emit_first && residue_fails) || (place.end_residue && end_fails);
            if (place.first)
                errors_next = 3'd0;
            else if (place.restore_valid)
                errors_next = place.restore_errors;
            errors_next = errors_next | result_errors;
            if (place.first)
                protocol_next = 1'b0;
            else if (place.restore_valid)
                protocol_next = place.restore_protocol;
            protocol_next = protocol_next | (place.md_valid & place.md_tag_error);
            if (place.end_residue || place.hold_slot || place.hold_pending) begin
                record_write = 1'b1;
                record_sector_next = place.sector_index;
                record_kind_next = end_kind;
            end else if (pending) begin
                record_write = 1'b1;
                record_kind_next = residue_kind;
            end
        end
    end

    for (genvar s = 0; s < STREAMS; s++) begin : stream
        betony_realign_stream u_stream (
            .clk               (clk),
            .reset             (reset),
            .test_mode         (test_mode),
            .update            (update & select[s]),
            .residue_write     (update_data & select[s]),
            .residue_next      (residue_next),
            .held_next         (held_next),
            .pending_next      (pending_next),
            .flagged_next      (flagged_next),
            .first_next        (first_next),
            .held_no_end_next  (place.data && place.hold_no_end),
            .errors_next       (errors_next),
            .protocol_next     (protocol_next),
            .record_write      (update_data & select[s] & record_write),
            .record_sector_next(record_sector_next),
            .record_kind_next  (record_kind_next),
            .tag_next          (place.tag),
            .residue           (residues[512*s +: 512]),
            .held              (stream_held_beat[s]),
            .pending           (stream_pending[s]),
            .flagged           (stream_flagged[s]),
            .first_pending     (stream_first[s]),
            .held_no_end       (stream_held_no_end[s]),
            .errors            (stream_errors[s]),
            .protocol          (stream_protocol[s]),
            .record_sector     (stream_sector[s]),
            .record_kind       (stream_kind[s]),
            .tag               (stream_tag[s])
        );
    end

    assign stream_held = stream_held_beat | stream_pending;
    assign stream_release = select & {STREAMS{update_data & place.last}};

    // error summaries saved by evictions, as the flush passes the victim's last beat; the row is
    // written in the next cycle
    assign save_soon = place_valid && place.flush;
    assign save_next_id = place.evict_id;

    always_ff @(posedge clk) begin
        if (reset)
            save_valid <= 1'b0;
        else
            save_valid <= save_soon;
    end

    always_ff @(posedge clk) begin
        if (save_soon) begin
            save_id <= place.evict_id;
            saved_errors[place.evict_id] <= errors;
            saved_protocol[place.evict_id] <= protocol;
        end
    end

    assign save_errors = saved_errors[save_id];
    assign save_protocol = saved_protocol[save_id];

    // Outgoing metadata. The word count has a register of its own, loaded with the place registers,
    // because place_valid drives the whole stage and the count feeds the buffer's arithmetic.
    logic [3:0] place_push_count;

    always_ff @(posedge clk) begin
        if (reset)
            place_push_count <= 4'd0;
        else
            place_push_count <= (decide_valid && decide.data && decide.md_valid) ? decide.md_words : 4'd0;
    end

    assign md_push_count = place_push_count;

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (reset || !reset_seen)
        md_push_count == ((update_data && place.md_valid) ? place.md_words : 4'd0));
`endif
    assign md_push_tag = place.tag;

    // status words: {op, partial, sectors, setup, protocol, length, reference, application, guard, tag}
    logic command_done;
    logic protocol_status;

    assign command_done = update_data && place.last;
    assign protocol_status = place_valid && place.protocol_error;

    always_comb begin
        status_push_valid = {setup_status_valid, command_done || protocol_status};
        status_push_data = '0;
        status_push_data[10:0] = place.tag;
        if (command_done) begin
            status_push_data[11] = errors_next[2];
            status_push_data[12] = errors_next[1];
            status_push_data[13] = errors_next[0];
            status_push_data[14] = place.length_error;
            status_push_data[15] = protocol_next;
            status_push_data[32:17] = place.sectors_after;
            status_push_data[45:33] = place.partial_bytes;
            status_push_data[47:46] = place.op;
        end else begin
            status_push_data[15] = 1'b1;
        end
        status_push_data[58:48] = setup_status_tag;
        status_push_data[63] = 1'b1;
        status_push_data[64] = 1'b1;
    end

    // log events in port order: sector failure, length error, protocol error, refused setup
    logic [3:0]  event_valid;
    logic [10:0] event_tag [4];
    logic [4:0]  event_kind [4];
    logic [15:0] event_sector [4];
    logic [1:0]  event_position [4];

    always_comb begin
        event_valid[0] = 1'b0;
        event_tag[0] = place.data ? place.tag : stream_command_tag;
        event_kind[0] = 5'd0;
        event_sector[0] = record_sector;
        if (update && place.release_held && !held_no_end && result_fails) begin
            event_valid[0] = 1'b1;
            event_kind[0] = {record_kind[3], 1'b0, result_errors[0], result_errors[1], result_errors[2]};
        end else if (update && place.emit_first && residue_fails) begin
            event_valid[0] = 1'b1;
            event_kind[0] = {residue_kind[3], 1'b0, residue_kind[0], residue_kind[1], residue_kind[2]};
        end else if (update_data && (place.end_first || place.end_second) && end_fails) begin
            event_valid[0] = 1'b1;
            event_kind[0] = {end_kind[3], 1'b0, end_kind[0], end_kind[1], end_kind[2]};
            event_sector[0] = place.sector_index;
        end

        event_valid[1] = command_done && place.length_error;
        event_tag[1] = place.tag;
        event_kind[1] = {2'b01, partial_errors[0], partial_errors[1], partial_errors[2]};
        event_sector[1] = place.sectors_after;

        event_valid[2] = protocol_status;
        event_tag[2] = place.tag;
        event_kind[2] = 5'b10000;
        event_sector[2] = 16'd0;

        event_valid[3] = setup_status_valid;
        event_tag[3] = setup_status_tag;
        event_kind[3] = 5'b10000;
        event_sector[3] = 16'd0;
    end

    assign event_position[0] = 2'd0;
    assign event_position[1] = 2'(event_valid[0]);
    assign event_position[2] = 2'(event_valid[0]) + 2'(event_valid[1]);
    assign event_position[3] = 2'(event_valid[0]) + 2'(event_valid[1]) + 2'(event_valid[2]);

    always_comb begin
        log_valid = 3'd0;
        log_tag = '0;
        log_kind = '0;
        log_sector = '0;
        for (int k = 0; k < 3; k++) begin
            for (int e = 0; e < 4; e++) begin
                if (event_valid[e] && (event_position[e] == 2'(k))) begin
                    log_valid[k] = 1'b1;
                    log_tag[11*k +: 11] = event_tag[e];
                    log_kind[5*k +: 5] = event_kind[e];
                    log_sector[16*k +: 16] = event_sector[e];
                end
            end
        end
    end

    // contract checks
    assert property (@(posedge clk) disable iff (reset)
        !(decide_valid && decide.md_valid) || ((decide.length == 6'd0) && !decide.insert_valid));
    assert property (@(posedge clk) disable iff (reset)
        !(prepare_valid && decide_data) || (total <= 8'd128));
    assert property (@(posedge clk) disable iff (reset)
        !(prepare_valid && hold_slot) || ((count == 2'd1) && (!end_position[6] || !prepare.end_valid)));
    assert property (@(posedge clk) disable iff (reset)
        !(prepare_valid && decide_data && held_now) || (count != 2'd2));
    assert property (@(posedge clk) disable iff (reset)
        !(prepare_valid && decide_data && prepare.hold) || !prepare.last);
    assert property (@(posedge clk) disable iff (reset)
        !update_data || (s10_valid && select[s10_stream]));
    assert property (@(posedge clk) disable iff (reset)
        !(update_data && (held || pending)) || s10_result_valid || (place.last && place.length_error));
    assert property (@(posedge clk) disable iff (reset)
        !(update_data && place.checked && (place.end_first || place.end_second || place.end_residue)) || s10_result_valid);
    assert property (@(posedge clk) disable iff (reset)
        !(update && (held || pending)) || place.data);

endmodule
