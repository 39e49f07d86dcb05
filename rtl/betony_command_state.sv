module betony_command_state (
  input  logic         clk,
  input  logic         reset,

  input  logic [21:0]  beat_tags,
  input  logic [255:0] beat_high,
  input  logic [31:0]  beat_low,
  input  logic         beat_select,
  output logic         beat_open,
  output logic [1:0]   entry_open,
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

  // read ports, with the tags decoded into a group of sixteen flags and a flag within the group; the group
  // selects first, so that each low flag drives one gate and not one in every group
  function automatic logic [15:0] group_flags(input logic [2047:0] flags, input logic [127:0] high);
    logic [15:0] column;
    column = '0;
    for (int g = 0; g < 128; g++) begin
      column = column | (high[g] ? flags[16*g +: 16] : 16'd0);
    end
    return column;
  endfunction

  // A beat's lookup runs for both stage-1 entries. The entry select and the forward of a pending write are
  // folded into each entry's low flags ahead of the lookup, so that a single OR follows the groups.
  logic [15:0] entry_group [2];
  logic [1:0]  entry_forward;
  (* keep *)
  logic [15:0] entry_pick [2];
  (* keep *)
  logic        forward_open;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    assign entry_forward[k] = pending && pending_tag == beat_tags[11*k +: 11];
    assign entry_group[k] = group_flags(open_flags, beat_high[128*k +: 128]);
    assign entry_pick[k] = (beat_select == 1'(k) && !entry_forward[k]) ? beat_low[16*k +: 16] : 16'd0;
  end

  assign forward_open = pending_open && entry_forward[beat_select];

  // each entry's own lookup, for the format check, which needs the state of the beat in the skid register too
  for (genvar k = 0; k < 2; k++) begin : g_entry_open
    assign entry_open[k] = entry_forward[k] ? pending_open : |(entry_group[k] & beat_low[16*k +: 16]);
  end

  assign beat_open = |(entry_group[0] & entry_pick[0]) || |(entry_group[1] & entry_pick[1]) || forward_open;
  assign setup_open = (pending && pending_tag == setup_tag) ? pending_open
                                                            : |(group_flags(open_flags, setup_high) & setup_low);

endmodule
