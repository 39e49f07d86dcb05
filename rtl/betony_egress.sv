module betony_egress (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,
  input  logic [1:0]    beat_valid,
  input  logic [1023:0] beat_data,
  input  logic [21:0]   beat_tag,
  input  logic [1:0]    beat_first,
  input  logic [1:0]    beat_last,
  input  logic [11:0]   beat_end,
  input  logic [1:0]    beat_error,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [511:0]  out_data,
  output logic [10:0]   out_tag,
  output logic          out_first,
  output logic          out_last,
  output logic [5:0]    out_end,
  output logic          out_error,
  output logic [7:0]    occupancy,
  output logic          empty
);

  // a beat is {tag, first, last, end, error, data}
  localparam int SIDE = 20;
  localparam int BEAT = SIDE + 512;

  logic [BEAT-1:0] beat [2];

  // the flags of a beat that is not valid are zero, so that the output flags are known whenever
  // out_valid is low
  for (genvar i = 0; i < 2; i++) begin : g_beat
    assign beat[i] = {beat_tag[11*i +: 11], beat_first[i] & beat_valid[i], beat_last[i] & beat_valid[i],
                      beat_end[6*i +: 6], beat_error[i] & beat_valid[i], beat_data[512*i +: 512]};
  end

  logic [1:0] beat_count;

  assign beat_count = 2'(beat_valid[0]) + 2'(beat_valid[1]);

  // state
  localparam int PLACES = 4;

  logic [PLACES-1:0] queue_valid;
  logic [BEAT-1:0]   output_beat;
  logic [BEAT-1:0]   ring_beat [PLACES-1];
  logic [1:0]        ring_head;
  logic              read_valid;
  logic [BEAT-1:0]   read_beat;
  logic [7:0]        allocated;
  logic [7:0]        unread;
  logic [6:0]        write_entry;
  logic [6:0]        read_entry;
  logic              read_issued;
  logic [6:0]        issued_entry;

  // Output queue of four registers, the output registers at its head. Its room is counted as if
  // nothing left in this cycle, so that out_ready reaches only the queue's data selects and valid
  // flags, never a clock gate, a pointer or the memory. Four places let two close beats that each
  // make two output beats pass without going through the memory.
  logic       pop;
  logic [2:0] queued;
  logic [2:0] room;
  logic       path_empty;
  logic [1:0] bypass_count;
  logic       read_move;
  logic       arrival_select;
  logic [1:0] arrive_count;
  logic [2:0] filled;
  logic [PLACES-1:0] queue_valid_next;

  assign pop = queue_valid[0] && out_ready;
  assign queued = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(queue_valid[3]);
  assign room = 3'(PLACES) - queued;
  assign path_empty = allocated == 8'd0;
  assign bypass_count = !path_empty ? 2'd0 : (3'(beat_count) < room ? beat_count : 2'(room));
  assign read_move = read_valid && !queue_valid[PLACES - 1];
  assign arrive_count = read_move ? 2'd1 : bypass_count;
  assign filled = queued + 3'(arrive_count);

  // out_ready picks between the flags prepared for a beat leaving and for none
  logic [PLACES-1:0] valid_kept;
  logic [PLACES-1:0] valid_popped;
  logic [PLACES-1:0] valid_ready;

  always_comb begin
    for (int k = 0; k < PLACES; k++) begin
      valid_kept[k] = filled > 3'(k);
      valid_popped[k] = filled > 3'(k + 1);
    end
  end

  assign valid_ready = queue_valid[0] ? valid_popped : valid_kept;
  assign queue_valid_next = out_ready ? valid_ready : valid_kept;

  assert property (@(posedge clk) disable iff (reset)
    (queue_valid & (queue_valid + 4'd1)) == 4'd0);

  // The output register holds place 0, and places 1 to 3 are a ring of three registers whose head
  // holds place 1. A beat lands in the same ring register whether or not a beat leaves, and a pop
  // only moves the head, so out_ready reaches the output register only through its clock gates. Registers
  // beyond the queue's new count hold nothing that is read.
  localparam int FLAG_FIRST = 520;
  localparam int FLAG_LAST = 519;
  localparam int FLAG_ERROR = 512;
  localparam logic [BEAT-1:0] FLAGS = (BEAT'(1) << FLAG_FIRST) | (BEAT'(1) << FLAG_LAST) | (BEAT'(1) << FLAG_ERROR);
  localparam int GROUP = 28;

  logic            output_load;
  logic [BEAT-1:0] arrival;
  logic [BEAT-1:0] output_next;

  // The selects of the ring and the output register for the next cycle, registered so that each leaves a
  // flop. For each ring register: the first arrival lands, the second lands; then the output register takes
  // ring register 0, 1 or 2, or the first arrival.
  function automatic logic [1:0] place_of(logic [1:0] head, int i);
    case (head)
      2'd0: return 2'(i + 1);
      2'd1: return 2'((i + 2) % 3 + 1);
      default: return 2'((i + 1) % 3 + 1);
    endcase
  endfunction

  function automatic logic [9:0] selects_for(logic [PLACES-1:0] valid, logic [1:0] head);
    logic [PLACES:0] count;
    logic [9:0]      result;
    count[0] = !valid[0];
    for (int n = 1; n < PLACES; n++) begin
      count[n] = valid[n - 1] && !valid[n];
    end
    count[PLACES] = valid[PLACES - 1];
    for (int i = 0; i < PLACES - 1; i++) begin
      result[i] = count[place_of(head, i)];
      result[3 + i] = count[place_of(head, i) - 2'd1];
      result[6 + i] = valid[1] && head == 2'(i);
    end
    result[9] = !valid[1];
    return result;
  endfunction

  // the register holds the selects relative to those of the empty queue, so that all zeros is the empty queue
  localparam logic [9:0] EMPTY_SELECTS = 10'b10_0000_1000;

  logic [1:0] ring_head_step;
  logic [9:0] selects_held;
  logic [9:0] selects;
  logic [9:0] selects_kept;
  logic [9:0] selects_popped;
  logic [9:0] selects_ready;

  // both outcomes of the pop are formed from flops, so out_ready only picks one
  assign ring_head_step = ring_head == 2'd2 ? 2'd0 : ring_head + 2'd1;
  assign selects_kept = selects_for(valid_kept, ring_head) ^ EMPTY_SELECTS;
  assign selects_popped = selects_for(valid_popped, ring_head_step) ^ EMPTY_SELECTS;
  assign selects_ready = queue_valid[0] ? selects_popped : selects_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      selects_held <= '0;
    end else begin
      selects_held <= out_ready ? selects_ready : selects_kept;
    end
  end

  assign selects = selects_held ^ EMPTY_SELECTS;

`ifndef SYNTHESIS
  // the retimed copies stand for their sources only once a reset has acted, so their
  // checks wait for one
  bit reset_seen = 1'b0;

  always @(posedge clk) if (reset === 1'b1) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (reset || !reset_seen) selects == selects_for(queue_valid, ring_head));
`endif
  assert property (@(posedge clk) EMPTY_SELECTS == selects_for('0, 2'd0));

  assign arrival = arrival_select ? read_beat : beat[0];
  assign output_next = (ring_beat[0] & {BEAT{selects[6]}})
                     | (ring_beat[1] & {BEAT{selects[7]}})
                     | (ring_beat[2] & {BEAT{selects[8]}})
                     | (arrival & {BEAT{selects[9]}});

  // The output register loads when it is empty or its beat leaves. out_ready drives only the enables of
  // its clock gates, one for each group of bits, in place of a select at every bit.
  assign output_load = !queue_valid[0] || out_ready;

  for (genvar g = 0; g < BEAT / GROUP; g++) begin : g_output
    logic gated_clk;

    betony_clock_gate u_gate (
      .clk       (clk),
      .enable    (output_load),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      output_beat[GROUP*g +: GROUP] <= output_next[GROUP*g +: GROUP] & ~(reset ? FLAGS[GROUP*g +: GROUP] : '0);
    end
  end

  // a ring register loads only when an arrival lands in it, and holds a queued beat otherwise
  for (genvar i = 0; i < PLACES - 1; i++) begin : g_ring
    logic [BEAT-1:0] landing;
    logic [BEAT-1:0] held;

    // each ring place is a vector of its own: as one array loaded through many gated clocks, synthesis of the
    // RTL takes it for a memory with a write port per clock, which no gate mapping can build
    assign ring_beat[i] = held;

    assign landing = selects[3 + i] ? beat[1] : arrival;

    for (genvar g = 0; g < BEAT / GROUP; g++) begin : g_group
      logic gated_clk;

      betony_clock_gate u_gate (
        .clk       (clk),
        .enable    (selects[i] || selects[3 + i]),
        .reset     (1'b0),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        held[GROUP*g +: GROUP] <= landing[GROUP*g +: GROUP];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_head <= '0;
    end else if (pop) begin
      ring_head <= ring_head_step;
    end
  end

  // out_valid has a register of its own by the pin, loaded with place 0's flag
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      out_valid <= queue_valid_next[0];
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (reset || !reset_seen) out_valid == queue_valid[0]);
`endif

  assign {out_tag, out_first, out_last, out_end, out_error, out_data} = output_beat;

  // beat 0 takes entry write_entry and beat 1 the next one, in alternate banks. Side fields and
  // bank write registers are loaded whether or not the beat bypasses, so that out_ready reaches
  // only pointers and flags; an entry left behind by a bypassed beat 0 is skipped.
  logic       first_buffered;
  logic       second_buffered;
  logic [1:0] sram_count;
  logic       skip_entry;
  logic [6:0] second_entry;

  assign first_buffered = beat_valid[0] && bypass_count == 2'd0;
  assign second_buffered = beat_valid[1] && bypass_count != 2'd2;
  assign sram_count = 2'(first_buffered) + 2'(second_buffered);
  assign skip_entry = !first_buffered && second_buffered;
  assign second_entry = write_entry + 7'd1;

  // The bank choice of write_entry[0] drives some 3,600 data selects, so it has copies, each for a
  // share of them, that load with it.
  localparam int DATA_COPIES = 4;
  localparam int SIDE_COPIES = 4;

  logic [6:0]             write_entry_next;
  logic [DATA_COPIES-1:0] data_parity [2];
  logic [SIDE_COPIES-1:0] side_parity;

  assign write_entry_next = skip_entry ? write_entry + 7'd2 : write_entry + 7'(sram_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      data_parity[0] <= '0;
      data_parity[1] <= '0;
      side_parity <= '0;
    end else begin
      data_parity[0] <= {DATA_COPIES{write_entry_next[0]}};
      data_parity[1] <= {DATA_COPIES{write_entry_next[0]}};
      side_parity <= {SIDE_COPIES{write_entry_next[0]}};
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (reset || !reset_seen) data_parity[0] == {DATA_COPIES{write_entry[0]}}
                                  && data_parity[1] == {DATA_COPIES{write_entry[0]}}
                                  && side_parity == {SIDE_COPIES{write_entry[0]}});
`endif

  // side fields of the buffered beats
  logic [SIDE-1:0] side_entry [128];

  for (genvar e = 0; e < 128; e++) begin : g_side
    logic            write_here;
    logic            gated_clk;
    logic [SIDE-1:0] side;

    assign write_here = (beat_valid[0] && write_entry == e) || (beat_valid[1] && second_entry == e);

    betony_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_here),
      .reset     (1'b0),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      side <= (side_parity[e % SIDE_COPIES] == e[0]) ? beat[0][BEAT-1:512] : beat[1][BEAT-1:512];
    end

    assign side_entry[e] = side;
  end

  // bank write registers, the flop buffer that lets a read and a write meet on one bank
  logic [1:0]    write_pending;
  logic [1:0]    read_bank;
  logic [1:0]    write_bank;
  logic [1:0]    bank_load;
  logic [1:0]    bank_new;
  logic [5:0]    pending_row [2];
  logic [6:0]    pending_entry [2];
  logic [511:0]  pending_data [2];
  logic [11:0]   bank_address;
  logic [1023:0] bank_write_data;
  logic [1023:0] bank_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_write
    logic         gated_clk;
    logic [6:0]   entry;
    logic [511:0] data;

    // beat 0 lands in the bank of write_entry, beat 1 in the other
    assign bank_load[b] = (beat_valid[0] && write_entry[0] == b) || (beat_valid[1] && write_entry[0] != b);
    assign bank_new[b] = write_entry[0] == b ? first_buffered : second_buffered;
    assign write_bank[b] = write_pending[b] && !read_bank[b];

    betony_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_load[b]),
      .reset     (1'b0),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= write_entry[0] == b ? write_entry : second_entry;
    end

    for (genvar c = 0; c < DATA_COPIES; c++) begin : g_copy
      localparam int SHARE = 512 / DATA_COPIES;

      always_ff @(posedge gated_clk) begin
        data[SHARE*c +: SHARE] <= data_parity[b][c] == b ? beat_data[SHARE*c +: SHARE] : beat_data[512 + SHARE*c +: SHARE];
      end
    end

    assign pending_entry[b] = entry;
    assign pending_data[b] = data;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pending[b] <= 1'b0;
      end else begin
        write_pending[b] <= (write_pending[b] && !write_bank[b]) || bank_new[b];
      end
    end

    assign pending_row[b] = pending_entry[b][6:1];
    assign bank_address[6*b +: 6] = read_bank[b] ? read_entry[6:1] : pending_row[b];
    assign bank_write_data[512*b +: 512] = pending_data[b];
  end

  // reads: the next unread entry once it is in its bank, with a place kept for it among the
  // output, skid and read registers. A read yields to a pending write of its bank, so that the
  // write register is always free for the next beat and no late beat_valid reaches the banks.
  logic       read_possible;
  logic       read_conflict;
  logic       read_go;
  logic       read_room;
  logic [2:0] occupied;

  assign read_possible = unread != 8'd0
                      && !(write_pending[read_entry[0]] && pending_entry[read_entry[0]] == read_entry);
  assign read_conflict = write_pending[read_entry[0]];
  // the queue and the read register are five places, so a read needs one of them free
  assign occupied = queued + 3'(read_valid) + 3'(read_issued);
  assign read_room = occupied <= 3'(PLACES);
  assign read_go = read_possible && read_room && !read_conflict;
  assign read_bank[0] = read_go && !read_entry[0];
  assign read_bank[1] = read_go && read_entry[0];

  betony_expansion u_expansion (
    .clk             (clk),
    .bank_enable     (read_bank | write_bank),
    .bank_write      (write_bank),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  // read register, loaded straight from the bank that was read
  logic read_clk;

  betony_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issued),
    .reset     (1'b0),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_beat <= {side_entry[issued_entry], issued_entry[0] ? bank_read_data[1023:512] : bank_read_data[511:0]};
  end

  // occupancy counts the output and skid registers as full while the expansion path holds beats,
  // because beats that arrive then must all go into the memory, which has 128 entries
  // The counts take the beats written in this cycle last: their sums for zero, one and two
  // beats are formed from the registered terms and chosen by the late write count.
  logic [7:0] allocated_base;
  logic [7:0] allocated_next;
  logic       allocated_empty;
  logic [7:0] occupancy_next;
  logic [7:0] unread_base;
  logic [7:0] unread_next;

  assign allocated_base = allocated - 8'(read_move);
  assign unread_base = unread - 8'(read_go);

  always_comb begin
    case (sram_count)
      2'd0: begin
        allocated_next = allocated_base;
        unread_next = unread_base;
        occupancy_next = allocated_base + 8'd2;
      end
      2'd1: begin
        allocated_next = allocated_base + 8'd1;
        unread_next = unread_base + 8'd1;
        occupancy_next = allocated_base + 8'd3;
      end
      default: begin
        allocated_next = allocated_base + 8'd2;
        unread_next = unread_base + 8'd2;
        occupancy_next = allocated_base + 8'd4;
      end
    endcase
    if (allocated_empty) begin
      occupancy_next = pop ? 8'(filled) - 8'd1 : 8'(filled);
    end
  end

  assign allocated_empty = allocated_base == 8'd0 && sram_count == 2'd0;

  // the read register's move and the empty flag take out_ready last
  logic read_valid_next;
  logic empty_kept;
  logic empty_ready;
  logic arrival_kept;
  logic arrival_ready;

  assign read_valid_next = read_issued || (read_valid && !read_move);
  assign empty_kept = allocated_empty && filled <= 3'd1;
  assign empty_ready = allocated_empty && (queue_valid[0] ? filled <= 3'd2 : filled <= 3'd1);
  assign arrival_kept = read_valid_next && !valid_kept[PLACES - 1];
  assign arrival_ready = read_valid_next && !valid_ready[PLACES - 1];

  always_ff @(posedge clk) begin
    if (reset) begin
      empty <= 1'b1;
      arrival_select <= 1'b0;
    end else begin
      empty <= out_ready ? empty_ready : empty_kept;
      arrival_select <= out_ready ? arrival_ready : arrival_kept;
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (reset || !reset_seen) arrival_select == read_move);
`endif

  // pointers and counts
  always_ff @(posedge clk) begin
    issued_entry <= read_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
      allocated <= '0;
      unread <= '0;
      write_entry <= '0;
      read_entry <= '0;
      occupancy <= '0;
    end else begin
      read_issued <= read_go;
      read_valid <= read_valid_next;
      allocated <= allocated_next;
      unread <= unread_next;
      write_entry <= write_entry_next;
      if (skip_entry) begin
        read_entry <= write_entry + 7'd1;
      end else begin
        read_entry <= read_entry + 7'(read_go);
      end
      occupancy <= occupancy_next;
    end
  end


  always_ff @(posedge clk) begin
    assert (reset !== 1'b0 || beat_valid != 2'b10)
      else $error("egress: beat 1 pushed without beat 0");
    assert (reset !== 1'b0 || 9'(allocated) + 9'(sram_count) <= 9'd128)
      else $error("egress: expansion buffer overflow");
  end

endmodule
