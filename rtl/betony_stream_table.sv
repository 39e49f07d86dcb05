module betony_stream_table #(
  parameter int STREAMS = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  // lookup of the beat at stage 2
  input  logic [21:0]             lookup_tags,
  input  logic                    lookup_select,
  input  logic [STREAMS-1:0]      exclude,
  output logic [STREAMS-1:0]      match,
  output logic [STREAMS-1:0]      free_pick,
  output logic                    free_any,
  output logic                    free_two,
  output logic [STREAMS-1:0]      victim_pick,
  output logic                    victim_any,
  output logic [STREAMS-1:0]      valid,
  output logic [STREAMS-1:0]      fresh,
  output logic [11*STREAMS-1:0]   tags,

  // updates
  input  logic                    assign_valid,
  input  logic [STREAMS-1:0]      assign_stream,
  input  logic [10:0]             assign_tag,
  input  logic                    assign_open,
  input  logic                    assign_fresh,
  input  logic                    advance_valid,
  input  logic [STREAMS-1:0]      advance_stream,
  input  logic                    advance_last,
  input  logic [STREAMS-1:0]      context_loaded,
  input  logic [STREAMS-1:0]      drop,

  // occupancy of stage 3, and held outputs at the back end
  input  logic [STREAMS-1:0]      stage3_stream,
  input  logic [STREAMS-1:0]      hold_open,
  input  logic [STREAMS-1:0]      held
);

  localparam int LATER_STAGES = 8;

  logic [STREAMS-1:0] in_pipeline;
  logic [STREAMS-1:0] candidate;
  logic [STREAMS-1:0] used;
  logic [STREAMS-1:0] older [STREAMS];
  logic [STREAMS-1:0] stage_stream [LATER_STAGES];
  logic [STREAMS-1:0] free;
  logic [STREAMS-1:0] second_pick;

  // tag match, for both candidate tags at once; the late select chooses the result
  for (genvar s = 0; s < STREAMS; s++) begin : g_match
    logic [1:0] equal;

    assign equal[0] = tags[11*s +: 11] == lookup_tags[10:0];
    assign equal[1] = tags[11*s +: 11] == lookup_tags[21:11];
    assign match[s] = valid[s] && !exclude[s] && equal[lookup_select];
  end

  // a stream is free once its command's last beat has left stage 2, and the stream being evicted counts as free
  assign free = ~valid | exclude;

  always_comb begin
    free_pick = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (free[s]) begin
        free_pick = '0;
        free_pick[s] = 1'b1;
      end
    end
  end

  assign free_any = |free;
  assign second_pick = free & ~free_pick;
  assign free_two = |second_pick;

  // beats of each stream in stages 3 to 11
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < LATER_STAGES; k++) begin
        stage_stream[k] <= '0;
      end
    end else begin
      stage_stream[0] <= stage3_stream;
      for (int k = 1; k < LATER_STAGES; k++) begin
        stage_stream[k] <= stage_stream[k-1];
      end
    end
  end

  always_comb begin
    in_pipeline = stage3_stream;
    for (int k = 0; k < LATER_STAGES; k++) begin
      in_pipeline = in_pipeline | stage_stream[k];
    end
  end

  // victim, the least recently used stream that holds no output beat and leaves none held behind its beats
  // in flight; its beats ahead of the flush keep the stream's state until the flush saves it
  assign candidate = valid & ~hold_open & ~(held & ~in_pipeline) & ~exclude;

  for (genvar s = 0; s < STREAMS; s++) begin : g_victim
    logic [STREAMS-1:0] beaten;

    for (genvar t = 0; t < STREAMS; t++) begin : g_pair
      if (s == t) begin : g_self
        assign beaten[t] = 1'b1;
      end else begin : g_other
        assign beaten[t] = !candidate[t] || older[s][t];
      end
    end

    assign victim_pick[s] = candidate[s] && &beaten;
  end

  assign victim_any = |candidate;

  // use order, older[s][t] is set while stream s was used before stream t
  logic order_clk;

  assign used = (assign_valid ? assign_stream : '0) | (advance_valid ? advance_stream : '0);

  betony_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (|used),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (reset) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int t = 0; t < STREAMS; t++) begin
          older[s][t] <= s < t;
        end
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int t = 0; t < STREAMS; t++) begin
          if (used[s]) begin
            older[s][t] <= 1'b0;
          end else if (used[t]) begin
            older[s][t] <= 1'b1;
          end
        end
      end
    end
  end

  // stream state
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic assign_here;
    logic advance_here;
    logic tag_clk;

    assign assign_here = assign_valid && assign_stream[s];
    assign advance_here = advance_valid && advance_stream[s];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[s] <= 1'b0;
        fresh[s] <= 1'b0;
      end else if (assign_here) begin
        valid[s] <= assign_open;
        fresh[s] <= assign_fresh;
      end else begin
        if (drop[s] || (advance_here && advance_last)) begin
          valid[s] <= 1'b0;
        end
        if (context_loaded[s]) begin
          fresh[s] <= 1'b0;
        end
      end
    end

    betony_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (assign_here),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tags[11*s +: 11] <= assign_tag;
    end
  end

endmodule
