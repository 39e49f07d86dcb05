module betony_status_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [1:0]  push_valid,
  input  logic [95:0] push_data,
  output logic [4:0]  free_count,
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [47:0] sts_data
);

  logic [47:0] entries [16];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [1:0]  push_total;
  logic        occupied;
  logic        load_output;

  // sts_ready comes late from the pins, so it only picks between results prepared for both outcomes
  assign push_total = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign load_output = occupied && (!sts_valid || sts_ready);

  // entries, written at the tail and the one after it
  logic [47:0] even_data;
  logic [47:0] odd_data;

  assign even_data = (push_valid[0] && !tail[0]) ? push_data[47:0] : push_data[95:48];
  assign odd_data = (push_valid[0] && tail[0]) ? push_data[47:0] : push_data[95:48];

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        write_here;
    logic        gated_clk;
    logic [47:0] data;

    assign write_here = (push_valid[0] && tail == i)
                     || (push_valid[1] && 4'(tail + push_valid[0]) == i);

    betony_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_here),
      .reset     (1'b0),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= (i % 2 == 0) ? even_data : odd_data;
    end

    assign entries[i] = data;
  end

  // Pointers and free space. The free count takes a word that left for the port one cycle late,
  // so that sts_ready does not reach it; it is low by at most one word for that cycle.
  logic [4:0] held;
  logic [4:0] free_after [4];
  logic [4:0] held_stay;
  logic [4:0] held_take;
  logic [3:0] head_take;
  logic       loaded;

  assign held_stay = held + 5'(push_total);
  assign held_take = held_stay - 5'd1;
  assign head_take = head + 4'd1;

  // push_valid comes late from stage 11, so the free count is formed for each number of pushes
  for (genvar k = 0; k < 4; k++) begin : g_free
    assign free_after[k] = free_count + 5'(loaded) - 5'(k);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      held <= '0;
      loaded <= 1'b0;
      free_count <= 5'd16;
      occupied <= 1'b0;
    end else begin
      head <= load_output ? head_take : head;
      tail <= tail + 4'(push_total);
      held <= load_output ? held_take : held_stay;
      loaded <= load_output;
      free_count <= free_after[push_total];
      occupied <= load_output ? held_take != 5'd0 : held_stay != 5'd0;
    end
  end

  // port registers, clocked while the queue holds a word and loaded when the port is free
  logic output_clk;

  betony_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (occupied),
    .reset     (1'b0),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sts_data <= load_output ? entries[head] : sts_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_valid <= 1'b0;
    end else if (!sts_valid || sts_ready) begin
      sts_valid <= occupied;
    end
  end

  always_ff @(posedge clk) begin
    assert (reset !== 1'b0 || 5'(push_total) <= free_count + 5'(loaded) + 5'(load_output))
      else $error("status queue: push into a full queue");
  end

endmodule
