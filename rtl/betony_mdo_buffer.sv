module betony_mdo_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [3:0]   push_count,
  input  logic [511:0] push_words,
  input  logic [10:0]  push_tag,
  output logic [5:0]   free_words,
  output logic         mdo_valid,
  input  logic         mdo_ready,
  output logic [63:0]  mdo_data,
  output logic [10:0]  mdo_tag
);

  // words travel as {tag, data}
  localparam int WORD = 75;
  localparam int QUEUE = 32;

  // state
  logic [4:0]      push_head;
  logic [4:0]      push_tail;
  logic [5:0]      push_held;
  logic [2:0]      output_count;
  logic [1:0]      output_head;
  logic [1:0]      output_tail;
  logic [WORD-1:0] output_word [4];
  logic [8:0]      ram_count;
  logic [7:0]      ram_write_pointer;
  logic [7:0]      ram_read_pointer;
  logic            read_issued;
  logic            refill_valid;
  logic [WORD-1:0] refill_word;
  logic [1:0]      in_flight;
  logic [WORD-1:0] push_first;

  assign in_flight = 2'(read_issued) + 2'(refill_valid);

  // Push queue, eight banks of four rows so that eight words land through one rotation. It holds
  // 32 words, enough for the sectors in the pipeline and the one behind them at the port's rate.
  // Each word notes whether it has the tag of the word pushed before it, which is all that the
  // run tags ask of the oldest word.
  logic [WORD-1:0] push_entry [QUEUE];
  logic [QUEUE-1:0] push_same;
  logic [10:0]     pushed_tag;
  logic            pushed_any;
  logic            push_follows;

  assign push_follows = pushed_any && pushed_tag == push_tag;

  for (genvar b = 0; b < 8; b++) begin : g_push_bank
    logic [2:0]      offset;
    logic            write_bank;
    logic [1:0]      row;
    logic [WORD-1:0] word;
    logic            same;

    assign offset = 3'(b) - push_tail[2:0];
    assign write_bank = 4'(offset) < push_count;
    assign row = push_tail[4:3] + 2'(b < push_tail[2:0]);
    assign word = {push_tag, push_words[64*offset +: 64]};
    assign same = offset != 3'd0 || push_follows;

    for (genvar r = 0; r < 4; r++) begin : g_row
      logic            gated_clk;
      logic [WORD-1:0] data;
      logic            data_same;

      betony_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_bank && row == r),
        .reset     (1'b0),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= word;
        data_same <= same;
      end

      assign push_entry[8*r + b] = data;
      assign push_same[8*r + b] = data_same;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pushed_any <= 1'b0;
    end else if (push_count != 4'd0) begin
      pushed_any <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_count != 4'd0) begin
      pushed_tag <= push_tag;
    end
  end

  // The head is also kept one-hot, so that choosing the oldest word needs no decoder in front of
  // its 75-bit selects. The register holds it with bit 0 inverted, so that it clears to zero.
  logic [QUEUE-1:0] head_mark;
  logic [QUEUE-1:0] head_select;

  assign head_select = head_mark ^ QUEUE'(1);

  always_comb begin
    push_first = '0;
    for (int i = 0; i < QUEUE; i++) begin
      push_first = push_first | (push_entry[i] & {WORD{head_select[i]}});
    end
  end

`ifndef SYNTHESIS
  // the retimed copies stand for their sources only once a reset has acted, so their
  // checks wait for one
  bit reset_seen = 1'b0;

  always @(posedge clk) if (reset === 1'b1) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (reset || !reset_seen) head_select == QUEUE'(1) << push_head);
`endif

  // the oldest pushed word goes straight to the output queue while the memory is idle. A refill
  // read is issued whenever room for it is reserved in the output queue, and a write only while
  // that queue is full, so that words stop going through the memory once the port drains it.
  logic ram_idle;
  logic output_full;
  logic move_direct;
  logic ram_read;
  logic ram_write;
  logic push_pop;
  logic run_room;

  assign ram_idle = ram_count == 9'd0 && !read_issued && !refill_valid;
  assign output_full = 3'(output_count) + 3'(in_flight) >= 3'd4;
  assign move_direct = ram_idle && push_held != 6'd0 && !output_full;
  assign ram_read = ram_count != 9'd0 && !output_full;
  assign ram_write = output_full && push_held != 6'd0 && ram_count != 9'd256 && run_room;
  assign push_pop = move_direct || ram_write;

  // the pop decision comes last, so the counts are prepared for both of its outcomes
  logic [4:0] head_step;
  logic [5:0] held_stay;
  logic [5:0] held_pop;
  logic [5:0] free_stay;
  logic [5:0] free_pop;

  assign head_step = push_head + 5'd1;
  assign held_stay = push_held + 6'(push_count);
  assign held_pop = held_stay - 6'd1;
  // push_count comes late from stage 11, so the free count is formed for every count and the
  // push count only selects among the results
  logic [5:0] free_kept [16];
  logic [5:0] free_popped [16];

  for (genvar k = 0; k < 16; k++) begin : g_free
    assign free_kept[k] = free_words - 6'(k);
    assign free_popped[k] = free_words + 6'd1 - 6'(k);
  end

  assign free_stay = free_kept[push_count];
  assign free_pop = free_popped[push_count];

  always_ff @(posedge clk) begin
    if (reset) begin
      push_head <= '0;
      head_mark <= '0;
      push_tail <= '0;
      push_held <= '0;
      free_words <= 6'(QUEUE);
    end else begin
      push_head <= push_pop ? head_step : push_head;
      head_mark <= (push_pop ? {head_select[QUEUE-2:0], head_select[QUEUE-1]} : head_select) ^ QUEUE'(1);
      push_tail <= push_tail + 5'(push_count);
      push_held <= push_pop ? held_pop : held_stay;
      free_words <= push_pop ? free_pop : free_stay;
    end
  end

  // overflow memory; a refill read wins over a write, and is issued only with room reserved
  logic [63:0] ram_read_data;

  betony_sram_256x64 u_ram (
    .clk        (clk),
    .enable     (ram_read || ram_write),
    .write      (ram_write),
    .address    (ram_write ? ram_write_pointer : ram_read_pointer),
    .write_data (push_first[63:0]),
    .read_data  (ram_read_data)
  );

  // tags of the words in the overflow memory, one entry for each run of equal tags, with the
  // run's words still in the memory less one. Reads and writes never meet in one cycle, so the
  // newest and the oldest run share one update.
  // A word that finds every run taken waits in the push queue, so free_words stays exact.
  logic [10:0] run_tag [32];
  logic [7:0]  run_left [32];
  logic [4:0]  run_head;
  logic [4:0]  run_tail;
  logic [4:0]  run_last;
  logic [5:0]  run_count;
  logic        run_extend;
  logic        run_push;
  logic        run_pop;
  logic [7:0]  head_left;
  logic [7:0]  last_left;
  logic [7:0]  left_next;
  logic [10:0] issued_tag;

  assign run_last = run_tail - 5'd1;
  assign run_extend = run_count != 6'd0 && (push_same & head_select) != '0;
  assign run_room = run_extend || run_count != 6'd32;
  assign run_push = ram_write && !run_extend;
  assign run_pop = ram_read && head_left == 8'd0;
  assign left_next = !ram_write ? head_left - 8'd1 : run_extend ? last_left + 8'd1 : 8'd0;

  for (genvar i = 0; i < 32; i++) begin : g_run
    logic        tag_clk;
    logic        left_clk;
    logic [10:0] tag;
    logic [7:0]  left;

    betony_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (run_push && run_tail == i),
      .reset     (1'b0),
      .test_mode (test_mode),
      .gated_clk (tag_clk)
    );

    betony_clock_gate u_left_gate (
      .clk       (clk),
      .enable    ((ram_write && (run_extend ? run_last : run_tail) == i) || (ram_read && run_head == i)),
      .reset     (1'b0),
      .test_mode (test_mode),
      .gated_clk (left_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= push_first[WORD-1:64];
    end

    always_ff @(posedge left_clk) begin
      left <= left_next;
    end

    assign run_tag[i] = tag;
    assign run_left[i] = left;
  end

  // newest run's count, kept apart so that a write needs no choice among the runs
  logic last_left_clk;

  betony_clock_gate u_last_left_gate (
    .clk       (clk),
    .enable    (ram_write || (ram_read && run_head == run_last)),
    .reset     (1'b0),
    .test_mode (test_mode),
    .gated_clk (last_left_clk)
  );

  always_ff @(posedge last_left_clk) begin
    last_left <= left_next;
  end

  // The oldest run's count is kept in a register of its own, so that a read's pop does not wait for
  // the choice among the runs. A pop reads no other run in its cycle, since reads and writes never meet.
  // The register has no reset, like the runs, and is first loaded when the first run is pushed.
  logic [4:0] run_head_step;
  logic       head_written;

  assign run_head_step = run_head + 5'd1;
  assign head_written = ram_read || (ram_write && (run_extend ? run_last : run_tail) == run_head);

  always_ff @(posedge clk) begin
    if (run_pop) begin
      head_left <= run_left[run_head_step];
    end else if (head_written) begin
      head_left <= left_next;
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (reset || !reset_seen) run_count == 6'd0 || head_left == run_left[run_head]);
`endif

  // A push and a pop never meet in one cycle, so the count one higher and one lower are kept in
  // registers, and the late decisions only pick one. The registers hold them with bits inverted so
  // that they clear to zero.
  logic [5:0] run_up_mark;
  logic [5:0] run_down_mark;
  logic [5:0] run_count_up;
  logic [5:0] run_count_down;

  assign run_count_up = run_up_mark ^ 6'd1;
  assign run_count_down = ~run_down_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_up_mark <= '0;
      run_down_mark <= '0;
    end else if (run_push) begin
      run_up_mark <= (run_count_up + 6'd1) ^ 6'd1;
      run_down_mark <= ~run_count;
    end else if (run_pop) begin
      run_up_mark <= run_count ^ 6'd1;
      run_down_mark <= ~(run_count_down - 6'd1);
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    run_count_up == run_count + 6'd1 && run_count_down == run_count - 6'd1);
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      run_head <= '0;
      run_tail <= '0;
      run_count <= '0;
    end else begin
      run_head <= run_head + 5'(run_pop);
      run_tail <= run_tail + 5'(run_push);
      run_count <= run_push ? run_count_up : (run_pop ? run_count_down : run_count);
    end
  end

  // a read and a write never meet in one cycle
  logic [8:0] ram_count_up;
  logic [8:0] ram_count_down;
  logic [7:0] ram_write_step;

  assign ram_count_up = ram_count + 9'd1;
  assign ram_count_down = ram_count - 9'd1;
  assign ram_write_step = ram_write_pointer + 8'd1;

  // refill pipeline, memory output registered first
  always_ff @(posedge clk) begin
    issued_tag <= run_tag[run_head];
    refill_word <= {issued_tag, ram_read_data};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      refill_valid <= 1'b0;
      ram_count <= '0;
      ram_write_pointer <= '0;
      ram_read_pointer <= '0;
    end else begin
      read_issued <= ram_read;
      refill_valid <= read_issued;
      ram_count <= ram_write ? ram_count_up : (ram_read ? ram_count_down : ram_count);
      ram_write_pointer <= ram_write ? ram_write_step : ram_write_pointer;
      ram_read_pointer <= ram_read_pointer + 8'(ram_read);
    end
  end

  // output queue ahead of the port registers
  logic output_push;
  logic output_pop;

  assign output_push = move_direct || refill_valid;
  assign output_pop = output_count != 3'd0 && (!mdo_valid || mdo_ready);

  for (genvar i = 0; i < 4; i++) begin : g_output
    logic            gated_clk;
    logic [WORD-1:0] word;

    betony_clock_gate u_gate (
      .clk       (clk),
      .enable    (output_push && output_tail == i),
      .reset     (1'b0),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= refill_valid ? refill_word : push_first;
    end

    assign output_word[i] = word;
  end

  // mdo_ready comes late from the pins, so it picks between counts formed for both of its values
  logic       pop_ready;
  logic       pop_waiting;
  logic [2:0] count_kept;
  logic [2:0] count_popped;
  logic [2:0] count_ready;
  logic [2:0] count_waiting;
  logic [1:0] head_ready;
  logic [1:0] head_waiting;

  assign pop_ready = output_count != 3'd0;
  assign pop_waiting = output_count != 3'd0 && !mdo_valid;
  assign count_kept = output_count + 3'(output_push);
  assign count_popped = count_kept - 3'd1;
  assign count_ready = pop_ready ? count_popped : count_kept;
  assign count_waiting = pop_waiting ? count_popped : count_kept;
  assign head_ready = output_head + 2'(pop_ready);
  assign head_waiting = output_head + 2'(pop_waiting);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_count <= '0;
      output_head <= '0;
      output_tail <= '0;
    end else begin
      output_count <= mdo_ready ? count_ready : count_waiting;
      output_head <= mdo_ready ? head_ready : head_waiting;
      output_tail <= output_tail + 2'(output_push);
    end
  end

  // port registers
  logic port_clk;

  betony_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (output_pop),
    .reset     (1'b0),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    {mdo_tag, mdo_data} <= output_word[output_head];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mdo_valid <= 1'b0;
    end else if (!mdo_valid || mdo_ready) begin
      mdo_valid <= output_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    assert (reset !== 1'b0 || 7'(push_held) + 7'(push_count) - 7'(push_pop) <= 7'(QUEUE))
      else $error("metadata out: push of %0d words with %0d free", push_count, free_words);
  end

endmodule
