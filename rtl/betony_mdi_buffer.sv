module betony_mdi_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         mdi_valid,
  output logic         mdi_ready,
  input  logic [63:0]  mdi_data,
  input  logic [10:0]  mdi_tag,
  output logic [511:0] head_words,
  output logic [87:0]  head_tags,
  output logic [5:0]   queued,
  output logic [5:0]   queued_plus_one,
  output logic         entering,
  output logic [5:0]   queued_kept,
  output logic [5:0]   queued_popped,
  output logic [5:0]   arriving,
  output logic         lagging,
  input  logic         pop,
  input  logic [3:0]   pop_words
);

  // words travel as {tag, data}
  localparam int WORD = 75;

  // port registers, reloaded every cycle
  logic            pin_valid;
  logic [WORD-1:0] pin_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= mdi_valid && mdi_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_word <= {mdi_tag, mdi_data};
  end

  // state
  logic [3:0]      head;
  logic [5:0]      count;
  logic [5:0]      count_plus_one;
  logic [3:0]      tail;
  logic [2:0]      landing_count;
  logic [1:0]      landing_head;
  logic [1:0]      landing_tail;
  logic [WORD-1:0] landing_word [4];
  logic [8:0]      ram_count;
  logic [7:0]      ram_write_pointer;
  logic [7:0]      ram_read_pointer;
  logic            read_issued;
  logic            refill_valid;
  logic [WORD-1:0] refill_word;
  logic [1:0]      in_flight;

  assign in_flight = 2'(read_issued) + 2'(refill_valid);

  // one word enters the flop queue per cycle, the oldest waiting one
  logic            room;
  logic            ram_idle;
  logic            write_refill;
  logic            write_landing;
  logic            write_pin;
  logic            queue_write;
  logic            queue_second;
  logic            second_from_pin;
  logic [WORD-1:0] queue_word;
  logic [WORD-1:0] second_word;
  logic [WORD-1:0] landing_first;
  logic            ram_read;
  logic            ram_write;

  assign landing_first = landing_word[landing_head];
  // a full queue takes its next word a cycle after a pop, so that the late pop reaches no gate
  assign room = count != 6'd16;
  assign ram_idle = ram_count == 9'd0 && !read_issued && !refill_valid;
  assign write_refill = refill_valid;
  // with the memory idle and room in the queue the queue is not full, so no write to the memory competes
  assign write_landing = ram_idle && landing_count != 3'd0 && room;
  assign write_pin = ram_idle && landing_count == 3'd0 && pin_valid && room;
  assign queue_write = write_refill || write_landing || write_pin;

  // the landing queue drains two words a cycle, since with the port busy every cycle a single write would
  // keep a word in it for good, and a sector's last data beat would then wait two cycles past its metadata
  assign queue_second = write_landing && count <= 6'd14 && (landing_count != 3'd1 || pin_valid);
  assign second_from_pin = queue_second && landing_count == 3'd1;
  assign second_word = second_from_pin ? pin_word : landing_word[landing_head + 2'd1];

  // the choice of word rests on flops alone
  always_comb begin
    if (refill_valid) begin
      queue_word = refill_word;
    end else if (landing_count != 3'd0) begin
      queue_word = landing_first;
    end else begin
      queue_word = pin_word;
    end
  end

  // overflow memory; a refill read is issued whenever room for it is reserved in the flop queue,
  // and a write only while the queue is full. Writing whenever the memory was not reading would
  // keep words going through it at half rate for as long as the port stays busy.
  // Neither depends on the pop, so the late pop never reaches the memory pins.
  logic        queue_full;
  logic        spill;
  logic        run_room;
  logic [63:0] ram_read_data;

  assign queue_full = 6'(count) + 6'(in_flight) >= 6'd16;
  assign ram_read = ram_count != 9'd0 && !queue_full;
  assign spill = queue_full && (!ram_idle || landing_count >= 3'd2);
  assign ram_write = landing_count != 3'd0 && spill && ram_count != 9'd256 && run_room;

  betony_sram_256x64 u_ram (
    .clk        (clk),
    .enable     (ram_read || ram_write),
    .write      (ram_write),
    .address    (ram_write ? ram_write_pointer : ram_read_pointer),
    .write_data (landing_first[63:0]),
    .read_data  (ram_read_data)
  );

  // tags of the words in the overflow memory, one entry for each run of equal tags, with the
  // run's words still in the memory less one. Reads and writes never meet in one cycle, so the
  // newest and the oldest run share one update.
  // A word that finds every run taken waits in the landing queue and ready falls.
  logic [10:0] run_tag [32];
  logic [7:0]  run_left [32];
  logic [4:0]  run_head;
  logic [4:0]  run_tail;
  logic [4:0]  run_last;
  logic [5:0]  run_count;
  logic [10:0] last_tag;
  logic        run_extend;
  logic        run_push;
  logic        run_pop;
  logic [7:0]  head_left;
  logic [7:0]  last_left;
  logic [7:0]  left_next;
  logic [10:0] issued_tag;

  assign run_last = run_tail - 5'd1;
  // each landing word is compared with the newest run's tag, and the landing head picks a result
  logic [3:0] landing_same;

  for (genvar i = 0; i < 4; i++) begin : g_landing_same
    assign landing_same[i] = last_tag == landing_word[i][WORD-1:64];
  end

  assign run_extend = run_count != 6'd0 && landing_same[landing_head];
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
      tag <= landing_first[WORD-1:64];
    end

    always_ff @(posedge left_clk) begin
      left <= left_next;
    end

    assign run_tag[i] = tag;
    assign run_left[i] = left;
  end

  // newest run, kept apart so that a write needs no choice among the runs
  logic last_tag_clk;
  logic last_left_clk;

  betony_clock_gate u_last_tag_gate (
    .clk       (clk),
    .enable    (run_push),
    .reset     (1'b0),
    .test_mode (test_mode),
    .gated_clk (last_tag_clk)
  );

  betony_clock_gate u_last_left_gate (
    .clk       (clk),
    .enable    (ram_write || (ram_read && run_head == run_last)),
    .reset     (1'b0),
    .test_mode (test_mode),
    .gated_clk (last_left_clk)
  );

  always_ff @(posedge last_tag_clk) begin
    last_tag <= landing_first[WORD-1:64];
  end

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
  // the retimed copies stand for their sources only once a reset has acted, so their
  // checks wait for one
  bit reset_seen = 1'b0;

  always @(posedge clk) if (reset === 1'b1) reset_seen <= 1'b1;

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

  // a read and a write never meet in one cycle, and the counts they lead to are kept like the run count's
  logic [8:0] ram_up_mark;
  logic [8:0] ram_down_mark;
  logic [8:0] ram_count_up;
  logic [8:0] ram_count_down;

  assign ram_count_up = ram_up_mark ^ 9'd1;
  assign ram_count_down = ~ram_down_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_up_mark <= '0;
      ram_down_mark <= '0;
    end else if (ram_write) begin
      ram_up_mark <= (ram_count_up + 9'd1) ^ 9'd1;
      ram_down_mark <= ~ram_count;
    end else if (ram_read) begin
      ram_up_mark <= ram_count ^ 9'd1;
      ram_down_mark <= ~(ram_count_down - 9'd1);
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    ram_count_up == ram_count + 9'd1 && ram_count_down == ram_count - 9'd1);
`endif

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
      ram_write_pointer <= ram_write_pointer + 8'(ram_write);
      ram_read_pointer <= ram_read_pointer + 8'(ram_read);
    end
  end

  // landing queue between the port and the overflow memory
  logic       landing_push;
  logic       landing_pop;
  logic [1:0] landing_pops;

  assign landing_push = pin_valid && !write_pin && !second_from_pin;
  assign landing_pop = write_landing || ram_write;
  assign landing_pops = 2'(landing_pop) + 2'(queue_second && !second_from_pin);

  for (genvar i = 0; i < 4; i++) begin : g_landing
    logic            gated_clk;
    logic [WORD-1:0] word;

    betony_clock_gate u_gate (
      .clk       (clk),
      .enable    (landing_push && landing_tail == i),
      .reset     (1'b0),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= pin_word;
    end

    assign landing_word[i] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing_count <= '0;
      landing_head <= '0;
      landing_tail <= '0;
    end else begin
      landing_count <= landing_count + 3'(landing_push) - 3'(landing_pops);
      landing_head <= landing_head + landing_pops;
      landing_tail <= landing_tail + 2'(landing_push);
    end
  end

  // ready stays low while the landing queue could not take every word already accepted
  always_ff @(posedge clk) begin
    if (reset) begin
      mdi_ready <= 1'b0;
    end else begin
      mdi_ready <= 4'(landing_count) + 4'(pin_valid) + 4'(mdi_ready) < 4'd4;
    end
  end

  // flop queue, eight banks of two rows; entry 8r+b is row r of bank b
  logic [WORD-1:0] queue_entry [16];

  for (genvar i = 0; i < 16; i++) begin : g_queue
    logic            gated_clk;
    logic            second_here;
    logic [WORD-1:0] word;

    assign second_here = queue_second && tail + 4'd1 == 4'(i);

    betony_clock_gate u_gate (
      .clk       (clk),
      .enable    ((queue_write && tail == i) || second_here),
      .reset     (1'b0),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= second_here ? second_word : queue_word;
    end

    assign queue_entry[i] = word;
  end

  // head words, chosen from the head pointer; the next pointer and count are formed from the word
  // count, and the late pop only chooses between the candidates
  logic [3:0]      head_popped;
  logic [3:0]      head_next;
  logic [WORD-1:0] bank_word [8];
  logic [5:0]      count_kept;
  logic [5:0]      count_kept_plus_one;
  logic [5:0]      count_popped;
  logic [5:0]      count_popped_plus_one;

  assign head_next = pop ? head_popped : head;
  assign count_kept = queue_second ? count + 6'd2 : (queue_write ? count_plus_one : count);
  assign count_kept_plus_one = queue_second ? count_plus_one + 6'd2
                               : (queue_write ? count_plus_one + 6'd1 : count_plus_one);

  // pop_words is as late as pop, so each result is formed for every word count and pop_words
  // only selects among them
  logic [3:0] head_after [16];
  logic [5:0] count_after [16];
  logic [5:0] count_after_plus_one [16];

  for (genvar k = 0; k < 16; k++) begin : g_pop_words
    assign head_after[k] = head + 4'(k);
    assign count_after[k] = count_kept - 6'(k);
    assign count_after_plus_one[k] = count_kept_plus_one - 6'(k);
  end

  assign head_popped = head_after[pop_words];
  assign count_popped = count_after[pop_words];
  assign count_popped_plus_one = count_after_plus_one[pop_words];

  for (genvar b = 0; b < 8; b++) begin : g_head_bank
    logic row;

    assign row = head[3] ^ (b < head[2:0]);
    assign bank_word[b] = row ? queue_entry[8 + b] : queue_entry[b];
  end

  // a word that enters the queue in this cycle may be taken in it, after the words held
  for (genvar j = 0; j < 8; j++) begin : g_head_word
    logic [WORD-1:0] word;

    assign word = (queue_write && count == 6'(j)) ? queue_word : bank_word[3'(head[2:0] + 3'(j))];
    assign head_words[64*j +: 64] = word[63:0];
    assign head_tags[11*j +: 11] = word[WORD-1:64];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      count_plus_one <= 6'd1;
    end else begin
      head <= head_next;
      tail <= tail + 4'(queue_write) + 4'(queue_second);
      count <= pop ? count_popped : count_kept;
      count_plus_one <= pop ? count_popped_plus_one : count_kept_plus_one;
    end
  end

  // the words that a pop may take are the queued ones and the one entering, given apart so that the
  // credit compares run beside the entering choice
  logic [5:0] available;

  assign available = queue_write ? count_plus_one : count;
  assign queued = count;
  assign queued_plus_one = count_plus_one;
  assign entering = queue_write;
  assign queued_kept = count_kept;
  assign queued_popped = count_popped;

  // Words that a beat in stage 1 four cycles from now can take, before any pop: those entering now, refills
  // issued up to two cycles on, and the landing queue while the macro is idle. The buffer lags while a word that
  // has arrived is not among them.
  logic [2:0] landing_left;
  logic [2:0] landing_soon;
  logic [8:0] ram_left;
  logic [1:0] ram_soon;
  logic [5:0] arriving_sum;

  assign landing_left = landing_count + 3'(landing_push) - 3'(landing_pops);
  assign landing_soon = (ram_idle && !ram_write) ? landing_left : 3'd0;
  assign ram_left = ram_count + 9'(ram_write) - 9'(ram_read);
  assign ram_soon = ram_left > 9'd2 ? 2'd2 : 2'(ram_left);
  assign arriving_sum = count_kept + 6'(read_issued) + 6'(ram_read) + 6'(ram_soon) + 6'(landing_soon);

  always_ff @(posedge clk) begin
    if (reset) begin
      arriving <= '0;
      lagging <= 1'b0;
    end else begin
      arriving <= arriving_sum > 6'd16 ? 6'd16 : arriving_sum;
      lagging <= ram_left > 9'(ram_soon) || landing_left != landing_soon || arriving_sum > 6'd16;
    end
  end

  always_ff @(posedge clk) begin
    assert (reset !== 1'b0 || !pop || (pop_words <= 4'd8 && 6'(pop_words) <= available))
      else $error("metadata in: pop of %0d words with %0d available", pop_words, available);
    assert (reset !== 1'b0 || !(landing_push && landing_pops == 2'd0 && landing_count == 3'd4))
      else $error("metadata in: landing queue overflow");
  end

endmodule
