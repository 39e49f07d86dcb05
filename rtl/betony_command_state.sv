module betony_command_state (
  input  logic        clk,
  input  logic        reset,

  input  logic [10:0] beat_tag,
  output logic        beat_open,
  input  logic [10:0] setup_tag,
  output logic        setup_open,

  input  logic        write,
  input  logic [10:0] write_tag,
  input  logic        write_open
);

  logic [2047:0] open_flags;
  logic          pending;
  logic [10:0]   pending_tag;
  logic          pending_open;

  // a write lands one cycle after the decision, off the stage-2 path, and both reads forward it
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= write;
    end
  end

  always_ff @(posedge clk) begin
    pending_tag <= write_tag;
    pending_open <= write_open;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_flags <= '0;
    end else if (pending) begin
      open_flags[pending_tag] <= pending_open;
    end
  end

  // read ports
  assign beat_open = (pending && pending_tag == beat_tag) ? pending_open : open_flags[beat_tag];
  assign setup_open = (pending && pending_tag == setup_tag) ? pending_open : open_flags[setup_tag];

endmodule
