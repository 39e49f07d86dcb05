module betony_command_state (
  input  logic         clk,
  input  logic         reset,

  input  logic [21:0]  beat_tags,
  input  logic [255:0] beat_high,
  input  logic [31:0]  beat_low,
  input  logic         beat_select,
  output logic         beat_open,
  input  logic [10:0]  setup_tag,
  input  logic [127:0] setup_high,
  input  logic [15:0]  setup_low,
  output logic         setup_open,

  input  logic         write,
  input  logic [10:0]  write_tag,
  input  logic         write_open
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

  // read ports, with the tags decoded into a group of sixteen flags and a flag within the group. The group is
  // chosen first and the flag last, so that a bit of the low decode drives one gate rather than one per group.
  function automatic logic lookup(input logic [2047:0] flags, input logic [127:0] high, input logic [15:0] low);
    logic [15:0] group;
    group = '0;
    for (int g = 0; g < 128; g++) begin
      group = group | (flags[16*g +: 16] & {16{high[g]}});
    end
    return |(group & low);
  endfunction

  // a beat's lookup runs for both stage-1 entries, and the entry select comes last
  logic [1:0] entry_open;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    assign entry_open[k] = (pending && pending_tag == beat_tags[11*k +: 11])
                           ? pending_open : lookup(open_flags, beat_high[128*k +: 128], beat_low[16*k +: 16]);
  end

  assign beat_open = entry_open[beat_select];
  assign setup_open = (pending && pending_tag == setup_tag) ? pending_open : lookup(open_flags, setup_high, setup_low);

endmodule
