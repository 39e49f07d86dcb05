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
  logic        load_output;

  assign push_total = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign load_output = free_count != 5'd16 && (!sts_valid || sts_ready);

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

  // pointers and free space
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      free_count <= 5'd16;
    end else begin
      head <= head + 4'(load_output);
      tail <= tail + 4'(push_total);
      free_count <= free_count - 5'(push_total) + 5'(load_output);
    end
  end

  // port registers
  logic output_clk;

  betony_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output),
    .reset     (1'b0),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sts_data <= entries[head];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_valid <= 1'b0;
    end else if (!sts_valid || sts_ready) begin
      sts_valid <= free_count != 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    assert (reset !== 1'b0 || 5'(push_total) <= free_count + 5'(load_output))
      else $error("status queue: push into a full queue");
  end

endmodule
