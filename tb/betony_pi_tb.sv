`timescale 1ns/1ps

package betony_pi_bench;
  import betony_pi_model::*;

  typedef class ingress_item;

  // xorshift generator, so that a seed repeats a run
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1) return 0;
      value = next() >> 1;
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class setup_item;
    logic [127:0] word;
    int tag;
    bit refused;
    bit meet;
    bit queued;
    ingress_item after;
    int after_cycles;
    int transfer_cycle;

    function new();
      transfer_cycle = -1;
      after = null;
      after_cycles = 0;
      refused = 0;
      meet = 0;
      queued = 0;
    endfunction
  endclass

  typedef class bench_command;

  // sectors held for metadata ahead of an input beat
  class md_barrier;
    bench_command commands[$];
    int sectors[$];
  endclass

  class bench_command extends command_model;
    int id;
    setup_item setup;
    int beats;
    int in_beat_cycle[];
    ingress_item items[$];
    int scheduled;
    int transferred;
    int out_position;
    int out_sector_next;
    int mdo_word;
    int mdo_sector_next;
    bit may_evict;
    int residues;
    int flagged;
    int md_done_cycle[];
    md_barrier in_beat_barrier[];
    int out_cycle[$];

    function new(int tag, logic [31:0] format_value, logic [127:0] context_word);
      super.new(tag, format_value, context_word);
      setup = null;
      scheduled = 0;
      transferred = 0;
      out_position = 0;
      out_sector_next = 0;
      mdo_word = 0;
      mdo_sector_next = 0;
      may_evict = 0;
      residues = 0;
      flagged = 0;
    endfunction

    function void prepare();
      beats = (in_stream.size() + 63) / 64;
      in_beat_cycle = new[beats];
      foreach (in_beat_cycle[i]) in_beat_cycle[i] = -1;
      md_done_cycle = new[full_sectors];
      foreach (md_done_cycle[i]) md_done_cycle[i] = -1;
      in_beat_barrier = new[beats];
    endfunction

    function int beat_length(int beat);
      return (beat == beats - 1) ? in_stream.size() - 64 * beat : 64;
    endfunction

    // output beats that an input beat completes when the command keeps its stream
    function int beat_outputs(int beat);
      int count;
      int last;
      count = 0;
      for (int j = 0; 64 * j < out_stream.size(); j++) begin
        last = (64 * j + 63 < out_stream.size()) ? 64 * j + 63 : out_stream.size() - 1;
        if (out_dependency(last) / 64 == beat) count++;
      end
      return count;
    endfunction

    // first beat that is not the last and completes two output beats, else -1
    function int first_double_beat();
      for (int beat = 0; beat < beats - 1; beat++) if (beat_outputs(beat) == 2) return beat;
      return -1;
    endfunction

    // last data beat of a full sector in the separate layout, else -1
    function int sector_ending_in_beat(int beat);
      int end_byte;
      end_byte = 64 * beat + beat_length(beat);
      if (!format.separate || end_byte % format.sector_bytes != 0) return -1;
      if (end_byte / format.sector_bytes > full_sectors) return -1;
      return end_byte / format.sector_bytes - 1;
    endfunction
  endclass

  localparam int ITEM_BEAT = 0;
  localparam int ITEM_RAW = 1;
  localparam int ITEM_GAP = 2;

  class ingress_item;
    int kind;
    bench_command command;
    int beat;
    int gap;
    int tag;
    bit first;
    bit last;
    logic [5:0] end_count;
    logic [511:0] data;
    setup_item wait_setup;
    int wait_cycles;
    int gate;
    bit meet;
    setup_item meet_setup;
    int index;
    int transfer_cycle;

    function new(int kind);
      this.kind = kind;
      command = null;
      wait_setup = null;
      meet_setup = null;
      wait_cycles = 0;
      gate = 0;
      meet = 0;
      gap = 0;
      transfer_cycle = -1;
    endfunction
  endclass

  class md_item;
    bench_command command;
    int sector;
    int last_index;
    int words;
    int bad_word;
    int sent;
    int delay;
    bit withheld;
  endclass

  class event_record;
    int tag;
    logic [4:0] bits;
    int sector;
    int time_cycle;
  endclass

  class reg_op;
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit done;
    bit aborted;
    bit keep;
    bit reset_seen;
    bit core_reset_seen;
    int req_cycle;
    int ack_cycle;

    function new(bit write, logic [15:0] address, logic [31:0] wdata);
      this.write = write;
      this.address = address;
      this.wdata = wdata;
      rdata = '0;
      done = 0;
      aborted = 0;
      keep = 1;
      reset_seen = 0;
      core_reset_seen = 0;
      req_cycle = 0;
      ack_cycle = 0;
    endfunction
  endclass

  typedef struct {
    int window;
    bit round_robin;
    int gap_percent;
    int max_gap;
    int stick_percent;
    int pause_percent;
    int pause_length;
    bit hold_awaiting;
    int gate;
  } policy_t;

endpackage

module betony_pi_tb;
  import betony_pi_model::*;
  import betony_pi_bench::*;

  // delays come from plusargs and the seed, and none of them is zero
  /* verilator lint_off ZERODLY */

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
  logic in_valid;
  wire in_ready;
  logic [511:0] in_data;
  logic [10:0] in_tag;
  logic in_first;
  logic in_last;
  logic [5:0] in_end;
  wire out_valid;
  logic out_ready;
  wire [511:0] out_data;
  wire [10:0] out_tag;
  wire out_first;
  wire out_last;
  wire [5:0] out_end;
  wire out_error;
  logic cmd_valid;
  wire cmd_ready;
  logic [127:0] cmd_data;
  wire sts_valid;
  logic sts_ready;
  wire [47:0] sts_data;
  logic mdi_valid;
  wire mdi_ready;
  logic [63:0] mdi_data;
  logic [10:0] mdi_tag;
  wire mdo_valid;
  logic mdo_ready;
  wire [63:0] mdo_data;
  wire [10:0] mdo_tag;
  logic reg_req;
  wire reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  betony_pi dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_first(in_first),
    .in_last(in_last),
    .in_end(in_end),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_first(out_first),
    .out_last(out_last),
    .out_end(out_end),
    .out_error(out_error),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .mdi_valid(mdi_valid),
    .mdi_ready(mdi_ready),
    .mdi_data(mdi_data),
    .mdi_tag(mdi_tag),
    .mdo_valid(mdo_valid),
    .mdo_ready(mdo_ready),
    .mdo_data(mdo_data),
    .mdo_tag(mdo_tag),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // limits from the interface document
  localparam int LATENCY_LIMIT = 12;
  localparam int REG_ACK_LIMIT = 12;
  localparam int READY_AFTER_RELEASE = 10;
  localparam real RESET_MINIMUM_NS = 20.0;
  localparam int SETUP_LEAD = 4;
  localparam int TAG_REUSE_MARGIN = 16;
  localparam int DRAIN_CYCLES = 24;
  localparam int MD_BUFFER_WORDS = 272;
  localparam int MDO_CREDIT_WORDS = 8 * 12;

  // bench tolerances for matching the first-error log against the ports
  localparam int LOG_SLACK = 8;
  localparam int LOG_TIE = 6;

  // run control
  string test_name;
  int seed;
  real period_ns;
  random_source rng;
  int streams;
  bit failed = 0;
  bit settled = 0;
  int cycle = 0;
  int reg_cycle = 0;
  int watchdog_cycles = 400000;
  int last_progress = 0;

  // formats as programmed
  logic [31:0] format_table[16];

  // ingress state
  ingress_item in_queue[$];
  ingress_item in_current = null;
  int in_items_queued = 0;
  int in_items_done = 0;
  int gate_released = 0;
  setup_item setup_queue[$];
  setup_item setup_current = null;
  md_item md_queue[$];
  md_item md_current = null;
  int md_mode = 1;
  int md_lead_limit = 32;
  int md_delay_max = 0;
  int md_words_sent = 0;
  int md_words_consumed = 0;
  int mdo_words_committed = 0;
  int mdo_words_out = 0;
  int md_order_expect[$];
  int md_send_expect[$];

  // per-tag bookkeeping
  bit tag_reserved[2048];
  bit tag_open[2048];
  setup_item tag_setup[2048];
  ingress_item tag_last_item[2048];
  int tag_pool[$];
  bench_command open_list[$];
  int recent_last[$];
  int next_command_id = 0;

  // expectations
  bench_command out_expect[2048][$];
  bench_command mdo_expect[2048][$];
  int out_pending = 0;
  int mdo_pending = 0;
  logic [47:0] sts_expect[$];
  logic [47:0] sts_setup_expect[$];
  int order_out[$];
  int order_mdo[$];
  event_record events[$];
  int clear_low = 0;
  int clear_high = 0;

  // egress pacing
  int out_low_until = 0;
  int out_low_percent = 0;
  int sts_low_until = 0;
  int sts_low_percent = 0;
  int mdo_low_until = 0;
  int mdo_low_percent = 0;
  int last_out_low = -1000000;
  int last_sts_low = -1000000;
  int last_mdo_low = -1000000;

  // separate-layout sectors whose last data beat is in and whose metadata is not
  bench_command md_waiting_commands[$];
  int md_waiting_sectors[$];
  int latency_ahead_of_metadata = 0;

  // figures
  int in_beats = 0;
  int in_first_cycle = -1;
  int in_last_cycle = -1;
  int out_beats = 0;
  int out_first_cycle = -1;
  int out_last_cycle = -1;
  int latency_max = 0;
  int latency_phase_max = 0;
  int latency_count = 0;
  int latency_unjudged_max = 0;
  int latency_phase_unjudged_max = 0;
  int latency_unjudged_count = 0;
  int latency_over = 0;
  string latency_first_over = "";
  bit latency_verdict = 0;
  bit latency_printed = 0;
  int latency_min = 1000000;
  int residue_beats = 0;
  int flagged_beats = 0;
  int rule2_holds = 0;
  bit count_waits = 0;
  int in_waits = 0;
  int in_wait_run = 0;
  int out_run = 0;

  // resets
  bit core_fall_pending = 0;
  bit in_core_reset = 0;
  int core_fall_edges = 0;
  int core_rise_edges = 0;
  bit ready_watch = 0;
  int ready_watch_edges = 0;
  bit in_ready_seen = 0;
  bit cmd_ready_seen = 0;
  bit mdi_ready_seen = 0;
  int core_resets = 0;

  // register master
  reg_op reg_queue[$];
  reg_op reg_current = null;
  int reg_state = 0;
  int reg_wait = 0;
  int reg_reset_edges = 0;

  // failure and helpers

  function automatic void print_latency();
    if (latency_printed) return;
    latency_printed = 1;
    $display("FIGURE latency_min_cycles %0d", latency_count > 0 ? latency_min : 0);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE latency_judged_beats %0d", latency_count);
    $display("FIGURE latency_over_limit_beats %0d", latency_over);
    $display("FIGURE latency_unjudged_max_cycles %0d", latency_unjudged_max);
    $display("FIGURE latency_unjudged_beats %0d", latency_unjudged_count);
    $display("FIGURE latency_beats_ahead_of_held_metadata %0d", latency_ahead_of_metadata);
  endfunction

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1;
    print_latency();
    if (latency_over > 0 && !latency_verdict)
      $display("BENCH FAIL %0d beats over the latency limit, the first: %s", latency_over, latency_first_over);
    $display("BENCH FAIL %s (test %s, %0.3f ns, cycle %0d)", reason, test_name, $realtime, cycle);
    $finish;
  endfunction

  function automatic string hex_bytes(byte unsigned value[], int start, int count);
    string text;
    text = "";
    for (int i = 0; i < count && start + i < value.size(); i++) text = {text, $sformatf("%02x", value[start + i])};
    return text;
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.678;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.117;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // stimulus construction

  function automatic int allocate_tag();
    int tag;
    for (int tries = 0; tries < 100000; tries++) begin
      tag = (tag_pool.size() > 0) ? tag_pool[rng.below(tag_pool.size())] : rng.below(2048);
      if (!tag_reserved[tag]) begin
        tag_reserved[tag] = 1'b1;
        return tag;
      end
    end
    fail("no free tag for a new command");
    return 0;
  endfunction

  function automatic int pick_storage_width();
    int widths[7] = '{0, 8, 16, 20, 32, 40, 48};
    return widths[rng.below(7)];
  endfunction

  // offset: -1 first, -2 last, -3 any valid, -4 invalid, else the value
  function automatic int resolve_offset(int format_index, int offset);
    format_t format;
    int room;
    format = format_decode(format_table[format_index]);
    room = format.metadata_bytes - format.pi_bytes;
    if (offset >= 0) return offset;
    if (room < 0) return 0;
    if (offset == -1) return 0;
    if (offset == -2) return room;
    if (offset == -3) return rng.range(0, room);
    return rng.range(room + 1, 63);
  endfunction

  function automatic context_t random_context(int tag, int format_index, int operation, int offset);
    context_t fields;
    fields.seed = rng.next();
    fields.app_tag = 16'(rng.next());
    if (fields.app_tag == 16'hFFFF) fields.app_tag = 16'h7FFF;
    fields.app_mask = rng.chance(50) ? 16'hFFFF : 16'(rng.next());
    fields.operation = operation;
    fields.ref_check = 1'b1;
    fields.app_check = 1'b1;
    fields.guard_check = 1'b1;
    fields.format_index = format_index;
    fields.storage_width = pick_storage_width();
    fields.metadata_offset = resolve_offset(format_index, offset);
    fields.tag = tag;
    return fields;
  endfunction

  function automatic void flip_bit(bench_command command, int sector, int position, int bit_index);
    if (position < 0) return;
    command.in_stream[sector * command.in_sector + position][bit_index] ^= 1'b1;
  endfunction

  // pi byte i of sector n, wherever the layout keeps it
  function automatic void flip_pi_bit(bench_command command, int sector, int pi_byte, int bit_index);
    int position;
    if (command.format.separate) begin
      position = sector * command.md_in_bytes + command.pi_offset + pi_byte;
      command.md_in[position][bit_index] ^= 1'b1;
    end
    else begin
      position = command.pi_start(sector) + pi_byte;
      command.in_stream[position][bit_index] ^= 1'b1;
    end
  endfunction

  function automatic void set_pi_byte(bench_command command, int sector, int pi_byte, byte unsigned value);
    int position;
    if (command.format.separate) begin
      position = sector * command.md_in_bytes + command.pi_offset + pi_byte;
      command.md_in[position] = value;
    end
    else begin
      position = command.pi_start(sector) + pi_byte;
      command.in_stream[position] = value;
    end
  endfunction

  function automatic void flip_md_bit(bench_command command, int sector, int md_byte, int bit_index);
    int s;
    s = command.format.sector_bytes;
    if (command.format.separate) command.md_in[sector * command.md_in_bytes + md_byte][bit_index] ^= 1'b1;
    else command.in_stream[sector * command.in_sector + s + md_byte][bit_index] ^= 1'b1;
  endfunction

  // one corruption of a checked sector; the model decides what it breaks
  function automatic void corrupt_sector(bench_command command, int sector, int kind);
    int guard_bytes;
    int width;
    int fixed;
    int bit_index;
    int m;
    int p;
    int o;
    guard_bytes = command.format.wide_guard ? 8 : 2;
    width = command.reference_width;
    fixed = command.fields.storage_width > width ? width : command.fields.storage_width;
    m = command.format.metadata_bytes;
    p = command.format.pi_bytes;
    o = command.pi_offset;
    case (kind)
      0: flip_pi_bit(command, sector, rng.below(guard_bytes), rng.below(8));
      1: flip_bit(command, sector, rng.below(command.format.sector_bytes), rng.below(8));
      2: begin
        if (o > 0) flip_md_bit(command, sector, rng.below(o), rng.below(8));
        else flip_bit(command, sector, rng.below(command.format.sector_bytes), rng.below(8));
      end
      3: begin
        if (m > o + p) flip_md_bit(command, sector, o + p + rng.below(m - o - p), rng.below(8));
      end
      4: begin
        bit_index = rng.below(16);
        for (int i = 0; i < 16; i++) begin
          if (command.fields.app_mask[(bit_index + i) % 16]) begin
            bit_index = (bit_index + i) % 16;
            break;
          end
        end
        flip_pi_bit(command, sector, guard_bytes + (bit_index < 8 ? 1 : 0), bit_index % 8);
      end
      5: begin
        bit_index = rng.below(16);
        for (int i = 0; i < 16; i++) begin
          if (!command.fields.app_mask[(bit_index + i) % 16]) begin
            bit_index = (bit_index + i) % 16;
            break;
          end
        end
        flip_pi_bit(command, sector, guard_bytes + (bit_index < 8 ? 1 : 0), bit_index % 8);
      end
      6: begin
        bit_index = (width - fixed > 0) ? rng.below(width - fixed) : rng.below(width);
        flip_pi_bit(command, sector, p - 1 - bit_index / 8, bit_index % 8);
      end
      7: begin
        bit_index = (fixed > 0) ? width - 1 - rng.below(fixed) : rng.below(width);
        flip_pi_bit(command, sector, p - 1 - bit_index / 8, bit_index % 8);
      end
      8: begin
        set_pi_byte(command, sector, guard_bytes, 8'hFF);
        set_pi_byte(command, sector, guard_bytes + 1, 8'hFF);
        flip_pi_bit(command, sector, rng.below(guard_bytes), rng.below(8));
        flip_pi_bit(command, sector, p - 1, rng.below(8));
      end
      default: begin
        flip_pi_bit(command, sector, rng.below(guard_bytes), rng.below(8));
        flip_pi_bit(command, sector, p - 1, rng.below(8));
        flip_bit(command, sector, rng.below(command.format.sector_bytes), rng.below(8));
      end
    endcase
  endfunction

  // input bytes with correct pi where pi is checked, then the requested corruptions
  function automatic void build_input(bench_command command, int sectors, int partial, int error_percent);
    byte unsigned pi[16];
    logic [15:0] app;
    int guard_bytes;
    logic [63:0] word;
    command.in_stream = new[sectors * command.in_sector + partial];
    for (int i = 0; i < command.in_stream.size(); i++) begin
      if (i % 8 == 0) word = rng.next();
      command.in_stream[i] = word[8 * (i % 8) +: 8];
    end
    command.md_in = new[sectors * command.md_in_bytes];
    for (int i = 0; i < command.md_in.size(); i++) begin
      if (i % 8 == 0) word = rng.next();
      command.md_in[i] = word[8 * (i % 8) +: 8];
    end
    command.md_tag_bad = new[sectors];
    foreach (command.md_tag_bad[i]) command.md_tag_bad[i] = 1'b0;
    command.full_sectors = sectors;
    guard_bytes = command.format.wide_guard ? 8 : 2;
    if (command.operation == OP_CHECK || command.operation == OP_STRIP) begin
      for (int n = 0; n < sectors; n++) begin
        command.pi_form(n, command.guard_expected(n), pi);
        app = {pi[guard_bytes], pi[guard_bytes + 1]} ^ (16'(rng.next()) & ~command.fields.app_mask);
        if (app == 16'hFFFF) app = {pi[guard_bytes], pi[guard_bytes + 1]};
        pi[guard_bytes] = app[15:8];
        pi[guard_bytes + 1] = app[7:0];
        for (int i = 0; i < command.format.pi_bytes; i++) set_pi_byte(command, n, i, pi[i]);
        if (rng.chance(error_percent)) corrupt_sector(command, n, rng.below(10));
      end

      // a partial sector gets as much of a correct pi as its bytes hold
      if (!command.format.separate && partial >= command.format.sector_bytes + command.pi_offset) begin
        command.pi_form(sectors, command.guard_expected(sectors), pi);
        for (int i = 0; i < command.format.pi_bytes && command.pi_start(sectors) + i < command.in_stream.size(); i++)
          command.in_stream[command.pi_start(sectors) + i] = pi[i];
      end
    end
  endfunction

  function automatic bench_command make_command_context(int tag, int format_index, logic [127:0] context_word,
                                                        int sectors, int partial, int error_percent);
    bench_command command;
    command = new(tag, format_table[format_index], context_word);
    command.id = next_command_id++;
    if (partial >= command.in_sector) partial = partial % command.in_sector;
    if (sectors == 0 && partial == 0) sectors = 1;
    build_input(command, sectors, partial, error_percent);
    command.compute();
    command.prepare();
    return command;
  endfunction

  function automatic bench_command make_command(int format_index, int operation, int offset, int sectors, int partial,
                                                int error_percent);
    bench_command command;
    context_t fields;
    int tag;
    tag = allocate_tag();
    fields = random_context(tag, format_index, operation, offset);
    command = make_command_context(tag, format_index, context_encode(fields), sectors, partial, error_percent);
    command.setup = new();
    command.setup.word = command.context_word;
    command.setup.tag = tag;
    return command;
  endfunction

  // a further command on a tag, under the context that the tag already has
  function automatic bench_command make_command_reuse(int tag, int sectors, int partial, int error_percent);
    bench_command command;
    context_t fields;
    if (tag_setup[tag] == null) fail("fields reuse on a tag with no fields");
    tag_reserved[tag] = 1'b1;
    fields = context_decode(tag_setup[tag].word);
    command = make_command_context(tag, fields.format_index, tag_setup[tag].word, sectors, partial, error_percent);
    command.setup = tag_setup[tag];
    return command;
  endfunction

  function automatic int default_sectors(int format_index);
    format_t format;
    format = format_decode(format_table[format_index]);
    return format.sector_bytes == 512 ? rng.range(1, 6) : rng.range(1, 2);
  endfunction

  // schedule: ingress items, setups and metadata in source order

  function automatic void push_item(ingress_item item);
    item.index = in_items_queued++;
    in_queue.push_back(item);
  endfunction

  function automatic void queue_setup(setup_item setup);
    setup.after = tag_last_item[setup.tag];
    setup.after_cycles = TAG_REUSE_MARGIN;
    setup.queued = 1'b1;
    setup_queue.push_back(setup);
    if (!setup.refused) tag_setup[setup.tag] = setup;
  endfunction

  function automatic void queue_gap(int cycles);
    ingress_item item;
    item = new(ITEM_GAP);
    item.gap = cycles;
    push_item(item);
  endfunction

  function automatic ingress_item queue_raw(int tag, bit first, bit last, int gate);
    ingress_item item;
    item = new(ITEM_RAW);
    item.tag = tag;
    item.first = first;
    item.last = last;
    item.end_count = 6'(rng.next());
    item.data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
    item.gate = gate;
    push_item(item);
    return item;
  endfunction

  function automatic ingress_item emit_beat(bench_command command, int gate);
    ingress_item item;
    int sector;
    md_item md;
    item = new(ITEM_BEAT);
    item.command = command;
    item.beat = command.scheduled;
    item.gate = gate;
    item.tag = command.tag;
    if (command.scheduled == 0) begin
      if (!command.setup.queued) queue_setup(command.setup);
      item.wait_setup = command.setup;
      item.wait_cycles = SETUP_LEAD;
      out_expect[command.tag].push_back(command);
      out_pending++;
      if (command.mdo_words.size() > 0) begin
        mdo_expect[command.tag].push_back(command);
        mdo_pending++;
      end
    end
    push_item(item);
    command.items.push_back(item);
    sector = command.sector_ending_in_beat(command.scheduled);
    if (sector >= 0 && command.md_in_words() > 0) begin
      md = new();
      md.command = command;
      md.sector = sector;
      md.last_index = item.index;
      md.words = command.md_in_words();
      md.bad_word = command.md_tag_bad[sector] ? rng.below(md.words) : -1;
      md.sent = 0;
      md.delay = (md_delay_max > 0) ? rng.range(0, md_delay_max) : 0;
      md_queue.push_back(md);
      md_order_expect.push_back(command.id * 65536 + sector);
      md_send_expect.push_back(command.id * 65536 + sector);
    end
    command.scheduled++;
    if (command.scheduled == command.beats) begin
      tag_reserved[command.tag] = 1'b0;
      tag_last_item[command.tag] = item;
    end
    return item;
  endfunction

  function automatic void emit_beats(bench_command command, int count, int gate);
    ingress_item item;
    for (int i = 0; i < count && command.scheduled < command.beats; i++) item = emit_beat(command, gate);
  endfunction

  function automatic policy_t default_policy();
    policy_t policy;
    policy.window = 4;
    policy.round_robin = 0;
    policy.gap_percent = 0;
    policy.max_gap = 0;
    policy.stick_percent = 0;
    policy.pause_percent = 0;
    policy.pause_length = 0;
    policy.hold_awaiting = 0;
    policy.gate = 0;
    return policy;
  endfunction

  // interleave the commands beat by beat under the source rules
  function automatic void schedule(bench_command list[$], policy_t policy);
    bench_command active[$];
    int pause_until[$];
    int candidates[$];
    int awaiting[$];
    int step;
    int next_slot;
    int last;
    int chosen;
    bench_command command;
    ingress_item item;
    step = 0;
    next_slot = 0;
    last = -1;
    while (list.size() > 0 || active.size() > 0) begin
      while (active.size() < policy.window && list.size() > 0) begin
        active.push_back(list.pop_front());
        pause_until.push_back(0);
      end
      candidates.delete();
      awaiting.delete();
      foreach (active[i]) if (active[i].awaits_pi(active[i].scheduled * 64)) awaiting.push_back(i);
      if (awaiting.size() >= streams) begin
        candidates = awaiting;
        if (awaiting.size() < active.size()) rule2_holds++;
      end
      else begin
        foreach (active[i]) begin
          if (pause_until[i] <= step) candidates.push_back(i);
        end
        if (policy.hold_awaiting && candidates.size() > 0) begin
          int others[$];
          foreach (candidates[i]) if (!active[candidates[i]].awaits_pi(active[candidates[i]].scheduled * 64))
            others.push_back(candidates[i]);
          if (others.size() > 0) candidates = others;
        end
        if (candidates.size() == 0) foreach (active[i]) candidates.push_back(i);
      end
      chosen = candidates[0];
      if (policy.round_robin) begin
        foreach (candidates[i]) begin
          if (candidates[i] >= next_slot) begin
            chosen = candidates[i];
            break;
          end
        end
      end
      else begin
        chosen = candidates[rng.below(candidates.size())];
        if (last >= 0 && rng.chance(policy.stick_percent)) begin
          foreach (candidates[i]) if (candidates[i] == last) chosen = last;
        end
      end
      command = active[chosen];
      item = emit_beat(command, policy.gate);
      next_slot = chosen + 1;
      last = chosen;
      if (policy.pause_percent > 0 && rng.chance(policy.pause_percent))
        pause_until[chosen] = step + rng.range(1, policy.pause_length);
      if (policy.gap_percent > 0 && rng.chance(policy.gap_percent)) queue_gap(rng.range(1, policy.max_gap));
      if (command.scheduled == command.beats) begin
        active.delete(chosen);
        pause_until.delete(chosen);
        next_slot = chosen;
        last = -1;
      end
      step++;
    end
  endfunction

  // drivers, on the falling edge so that a ready seen there holds at the next rising edge

  function automatic bit item_ready(ingress_item item);
    if (item.gate > gate_released) return 0;
    if (item.wait_setup != null) begin
      if (item.wait_setup.transfer_cycle < 0) return 0;
      if (cycle + 1 - item.wait_setup.transfer_cycle < item.wait_cycles) return 0;
    end
    return 1;
  endfunction

  function automatic void present_item(ingress_item item);
    bench_command command;
    int length;
    logic [511:0] data;
    in_current = item;
    in_valid = 1'b1;
    if (item.kind == ITEM_RAW) begin
      in_data = item.data;
      in_tag = 11'(item.tag);
      in_first = item.first;
      in_last = item.last;
      in_end = item.end_count;
      return;
    end
    command = item.command;
    length = command.beat_length(item.beat);
    data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
    for (int i = 0; i < length; i++) data[8 * i +: 8] = command.in_stream[64 * item.beat + i];
    in_data = data;
    in_tag = 11'(command.tag);
    in_first = (item.beat == 0);
    in_last = (item.beat == command.beats - 1);
    in_end = (item.beat == command.beats - 1) ? 6'(length) : 6'(rng.next());
  endfunction

  function automatic void present_setup(setup_item setup);
    setup_current = setup;
    cmd_valid = 1'b1;
    cmd_data = setup.word;
  endfunction

  function automatic void drive_ingress();
    ingress_item item;
    if (in_current != null) return;
    in_valid = 1'b0;
    in_data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
    in_tag = 11'(rng.next());
    in_first = rng.chance(50);
    in_last = rng.chance(50);
    in_end = 6'(rng.next());
    if (in_core_reset && core_fall_edges < 3) return;
    while (in_queue.size() > 0) begin
      item = in_queue[0];
      if (item.kind == ITEM_GAP) begin
        if (item.gate > gate_released) return;
        if (item.gap > 0) begin
          item.gap--;
          return;
        end
        void'(in_queue.pop_front());
        in_items_done++;
        continue;
      end
      if (!item_ready(item)) return;
      if (item.meet) begin
        if (setup_current != null || setup_queue.size() == 0 || setup_queue[0] != item.meet_setup) return;
        if (!(in_ready && cmd_ready)) return;
        void'(setup_queue.pop_front());
        present_setup(item.meet_setup);
      end
      void'(in_queue.pop_front());
      present_item(item);
      return;
    end
  endfunction

  function automatic void drive_setup();
    setup_item setup;
    if (setup_current != null) return;
    cmd_valid = 1'b0;
    cmd_data = {rng.next(), rng.next()};
    if (in_core_reset && core_fall_edges < 3) return;
    if (setup_queue.size() == 0) return;
    setup = setup_queue[0];
    if (setup.meet) return;
    if (setup.after != null) begin
      if (setup.after.transfer_cycle < 0) return;
      if (cycle + 1 - setup.after.transfer_cycle < setup.after_cycles) return;
    end
    void'(setup_queue.pop_front());
    present_setup(setup);
  endfunction

  function automatic logic [63:0] md_word(md_item md);
    logic [63:0] word;
    bench_command command;
    int base;
    command = md.command;
    base = md.sector * command.md_in_bytes + 8 * md.sent;
    word = rng.next();
    for (int b = 0; b < 8; b++) begin
      if (8 * md.sent + b < command.md_in_bytes) word[8 * b +: 8] = command.md_in[base + b];
    end
    return word;
  endfunction

  function automatic void drive_mdi();
    md_item md;
    if (md_current != null) return;
    mdi_valid = 1'b0;
    mdi_data = rng.next();
    mdi_tag = 11'(rng.next());
    if (in_core_reset && core_fall_edges < 3) return;
    if (md_queue.size() == 0) return;
    md = md_queue[0];
    if (md.sent == 0) begin
      if (md_mode == 1 && md_words_sent - md_words_consumed >= md_lead_limit) return;
      if (md_mode == 2 || md.withheld) begin
        if (in_items_done < md.last_index) return;
        if (md.delay > 0) begin
          md.delay--;
          return;
        end
      end
    end
    md_current = md;
    mdi_valid = 1'b1;
    mdi_data = md_word(md);
    mdi_tag = (md.sent == md.bad_word) ? 11'(md.command.tag ^ (1 + rng.below(2047))) : 11'(md.command.tag);
  endfunction

  function automatic void drive_readies();
    out_ready = !(cycle < out_low_until) && !(out_low_percent > 0 && rng.chance(out_low_percent));
    sts_ready = !(cycle < sts_low_until) && !(sts_low_percent > 0 && rng.chance(sts_low_percent));
    mdo_ready = !(cycle < mdo_low_until) && !(mdo_low_percent > 0 && rng.chance(mdo_low_percent));
  endfunction

  always @(negedge clk) begin
    if (!failed && rng != null) begin
      drive_ingress();
      drive_setup();
      drive_mdi();
      drive_readies();
    end
  end

  // the first-error log

  function automatic void add_event(int tag, logic [4:0] bits, int sector, int time_cycle);
    event_record record;
    int position;
    record = new();
    record.tag = tag;
    record.bits = bits;
    record.sector = sector;
    record.time_cycle = time_cycle;
    position = events.size();
    while (position > 0 && events[position - 1].time_cycle > time_cycle) position--;
    events.insert(position, record);
  endfunction

  function automatic int events_before(int time_cycle);
    int count;
    count = 0;
    foreach (events[i]) if (events[i].time_cycle < time_cycle) count++;
    return count;
  endfunction

  function automatic string describe_events(int first, int last);
    string text;
    text = "";
    for (int i = first; i < last && i < events.size(); i++)
      text = {text, $sformatf(" [%0d: tag %0d bits %05b sector %0d at %0d]", i, events[i].tag, events[i].bits,
                              events[i].sector, events[i].time_cycle)};
    return text;
  endfunction

  // a log read is judged against every event order and clear point that the ports allow
  function automatic void check_log(logic [31:0] log0, logic [31:0] log1, int read_low, int read_high, string where);
    int k_low;
    int k_high;
    int n_low;
    int n_high;
    int count;
    bit found;
    count = int'(log1[31:16]);
    k_low = events_before(clear_low - LOG_SLACK);
    k_high = events_before(clear_high + LOG_SLACK + 1);
    n_low = events_before(read_low - LOG_SLACK);
    n_high = events_before(read_high + LOG_SLACK + 1);
    found = 0;
    for (int k = k_low; k <= k_high && !found; k++) begin
      for (int n = (n_low > k ? n_low : k); n <= n_high && !found; n++) begin
        int expected;
        expected = (n - k > 65535) ? 65535 : n - k;
        if (count != expected) continue;
        if (count == 0) begin
          found = (log0[31] == 1'b0);
          continue;
        end
        if (log0[31] != 1'b1) continue;
        for (int j = k; j < n && !found; j++) begin
          if (j != k && events[j].time_cycle - events[k].time_cycle > LOG_TIE) break;
          found = (int'(log0[10:0]) == events[j].tag && log0[15:11] == events[j].bits
                   && int'(log1[15:0]) == events[j].sector);
        end
      end
    end
    if (!found)
      fail($sformatf("%s: error log valid %0d tag %0d bits %05b sector %0d count %0d, expected from events %0d..%0d after a clear at one of %0d..%0d:%s",
                     where, log0[31], log0[10:0], log0[15:11], log1[15:0], count, n_low, n_high, k_low, k_high,
                     describe_events(k_low, k_low + 4)));
  endfunction

  // monitor, on the rising edge

  function automatic void flush_all();
    in_queue.delete();
    in_current = null;
    in_items_done = in_items_queued;
    setup_queue.delete();
    setup_current = null;
    md_queue.delete();
    md_current = null;
    md_order_expect.delete();
    md_send_expect.delete();
    md_words_sent = 0;
    md_words_consumed = 0;
    mdo_words_committed = 0;
    mdo_words_out = 0;
    md_waiting_commands.delete();
    md_waiting_sectors.delete();
    for (int t = 0; t < 2048; t++) begin
      out_expect[t].delete();
      mdo_expect[t].delete();
      tag_open[t] = 1'b0;
      tag_reserved[t] = 1'b0;
      tag_setup[t] = null;
      tag_last_item[t] = null;
    end
    out_pending = 0;
    mdo_pending = 0;
    sts_expect.delete();
    sts_setup_expect.delete();
    order_out.delete();
    order_mdo.delete();
    open_list.delete();
    recent_last.delete();
    events.delete();
    clear_low = cycle;
    clear_high = cycle;
  endfunction

  function automatic void compare_order();
    while (order_out.size() > 0 && order_mdo.size() > 0) begin
      int a;
      int b;
      a = order_out.pop_front();
      b = order_mdo.pop_front();
      if (a != b)
        fail($sformatf("mdo order: sector %0d of command %0d came where sector %0d of command %0d ended on out",
                       b % 65536, b / 65536, a % 65536, a / 65536));
    end
  endfunction

  // output beats whose every byte depends only on input already transferred
  function automatic int complete_beats();
    int count;
    count = 0;
    for (int t = 0; t < 2048; t++) begin
      foreach (out_expect[t][i]) begin
        bench_command command;
        int position;
        command = out_expect[t][i];
        position = command.out_position;
        while (position < command.out_stream.size()) begin
          int last;
          last = (position + 64 < command.out_stream.size()) ? position + 63 : command.out_stream.size() - 1;
          if (command.in_beat_cycle[command.out_dependency(last) / 64] < 0) break;
          count++;
          position = last + 1;
        end
      end
    end
    return count;
  endfunction

  function automatic bit command_awaits(bench_command command);
    return command.awaits_pi(command.transferred * 64);
  endfunction

  function automatic void in_transfer();
    ingress_item item;
    bench_command command;
    int awaiting;
    bit member;
    int sector;
    item = in_current;
    in_current = null;
    in_items_done++;
    item.transfer_cycle = cycle;
    in_beats++;
    if (in_first_cycle < 0) in_first_cycle = cycle;
    in_last_cycle = cycle;

    // source rule 2
    awaiting = 0;
    member = 0;
    foreach (open_list[i]) begin
      if (command_awaits(open_list[i])) begin
        awaiting++;
        if (item.kind == ITEM_BEAT && open_list[i] == item.command) member = 1;
      end
    end
    if (awaiting >= streams && !member)
      fail($sformatf("source rule 2: %0d stripped sectors await their pi and a beat of tag %0d was sent", awaiting,
                     item.tag));

    if (item.kind == ITEM_RAW) begin
      if (item.first ? !tag_open[item.tag] : tag_open[item.tag])
        fail($sformatf("bench: raw beat on tag %0d is not a protocol error", item.tag));
      sts_expect.push_back(status_word(item.tag, 5'b10000, 1'b0, 0, 0, 0));
      add_event(item.tag, 5'b10000, 0, cycle + 11);
      return;
    end

    command = item.command;
    if (item.beat != command.transferred) fail("bench: beats out of order");
    // source rule 1
    if (item.beat == 0) begin
      if (tag_open[command.tag]) fail($sformatf("source rule 1: tag %0d started while open", command.tag));
      tag_open[command.tag] = 1'b1;
      open_list.push_back(command);
    end
    else if (!tag_open[command.tag]) fail($sformatf("source rule 1: beat of tag %0d with no open command", command.tag));
    command.in_beat_cycle[item.beat] = cycle;
    command.transferred++;
    // a stream stays taken while its command's last beat drains, so count those commands too
    while (recent_last.size() > 0 && cycle - recent_last[0] > DRAIN_CYCLES) void'(recent_last.pop_front());
    if (open_list.size() + recent_last.size() > streams) foreach (open_list[i]) open_list[i].may_evict = 1'b1;

    // source rule 3
    sector = command.sector_ending_in_beat(item.beat);
    if (sector >= 0 && command.md_in_words() > 0) begin
      if (md_order_expect.size() == 0 || md_order_expect[0] != command.id * 65536 + sector)
        fail("source rule 3: metadata order differs from the order of last data beats");
      else void'(md_order_expect.pop_front());
      md_words_consumed += command.md_in_words();
    end
    if (sector >= 0) mdo_words_committed += command.mdo_count[sector];

    // sectors held for metadata ahead of this beat
    for (int i = md_waiting_sectors.size() - 1; i >= 0; i--) begin
      if (md_waiting_commands[i].md_done_cycle[md_waiting_sectors[i]] >= 0) begin
        md_waiting_commands.delete(i);
        md_waiting_sectors.delete(i);
      end
    end
    if (md_waiting_sectors.size() > 0) begin
      md_barrier barrier;
      barrier = new();
      barrier.commands = md_waiting_commands;
      barrier.sectors = md_waiting_sectors;
      command.in_beat_barrier[item.beat] = barrier;
    end
    if (sector >= 0 && command.md_in_words() > 0 && command.md_done_cycle[sector] < 0) begin
      md_waiting_commands.push_back(command);
      md_waiting_sectors.push_back(sector);
    end

    if (item.beat == command.beats - 1) begin
      tag_open[command.tag] = 1'b0;
      foreach (open_list[i]) begin
        if (open_list[i] == command) begin
          open_list.delete(i);
          break;
        end
      end
      sts_expect.push_back(command.status);
      recent_last.push_back(cycle);
    end
  endfunction

  function automatic void setup_transfer();
    setup_item setup;
    setup = setup_current;
    setup_current = null;
    setup.transfer_cycle = cycle;
    if (tag_open[setup.tag] != setup.refused)
      fail($sformatf("bench: setup for tag %0d expected %s but the tag is %s", setup.tag,
                     setup.refused ? "refused" : "accepted", tag_open[setup.tag] ? "open" : "closed"));
    if (setup.refused) begin
      sts_setup_expect.push_back(status_word(setup.tag, 5'b10000, 1'b1, 0, 0, 0));
      add_event(setup.tag, 5'b10000, 0, cycle + 4);
    end
  endfunction

  function automatic void mdi_transfer();
    md_item md;
    md = md_current;
    md_current = null;
    // source rule 3, on the words actually sent
    if (md.sent == 0) begin
      if (md_send_expect.size() == 0 || md_send_expect[0] != md.command.id * 65536 + md.sector)
        fail("source rule 3: metadata sent out of the order of last data beats");
      else void'(md_send_expect.pop_front());
    end
    md.sent++;
    md_words_sent++;
    if (md.sent == md.words) begin
      md.command.md_done_cycle[md.sector] = cycle;
      void'(md_queue.pop_front());
    end
  endfunction

  function automatic void out_transfer();
    bench_command command;
    int count;
    int position;
    bit last_expected;
    bit residue;
    bit error_expected;
    int dependency;
    int entry;
    int start;
    int sector;
    int latency;
    int tag;
    int held;
    string basis;
    md_barrier barrier;
    tag = int'(out_tag);
    out_beats++;
    if (out_first_cycle < 0) out_first_cycle = cycle;
    out_last_cycle = cycle;
    if (out_expect[tag].size() == 0) begin
      fail($sformatf("out beat for tag %0d with no output expected", tag));
      return;
    end
    command = out_expect[tag][0];
    count = (out_end == 0) ? 64 : int'(out_end);
    position = command.out_position;
    if (position + count > command.out_stream.size()) begin
      fail($sformatf("tag %0d: out beat of %0d bytes at %0d runs past the %0d output bytes", tag, count, position,
                     command.out_stream.size()));
      return;
    end
    if (out_first != (position == 0))
      fail($sformatf("tag %0d: out_first %0d at output byte %0d", tag, out_first, position));
    last_expected = (position + count == command.out_stream.size());
    if (out_last != last_expected)
      fail($sformatf("tag %0d: out_last %0d at output bytes %0d..%0d of %0d", tag, out_last, position,
                     position + count - 1, command.out_stream.size()));
    residue = (count < 64 && !last_expected);
    if (residue) begin
      residue_beats++;
      command.residues++;
      if (!command.may_evict)
        fail($sformatf("tag %0d: short beat of %0d bytes at output byte %0d with no eviction possible", tag, count,
                       position));
    end
    for (int i = 0; i < 64; i++) begin
      if (i < count) begin
        if (out_data[8 * i +: 8] != command.out_stream[position + i]) begin
          fail($sformatf("tag %0d command %0d: output byte %0d is %02x, expected %02x (beat %s, expected %s)", tag,
                         command.id, position + i, out_data[8 * i +: 8], command.out_stream[position + i],
                         $sformatf("%h", out_data), hex_bytes(command.out_stream, position, count)));
          return;
        end
      end
      else if (out_data[8 * i +: 8] != 8'h00) begin
        fail($sformatf("tag %0d: byte %0d above out_end %0d is not zero", tag, i, count));
        return;
      end
    end

    // sectors whose last byte is in this beat
    error_expected = 0;
    while (command.out_sector_next < command.full_sectors
           && command.sector_last[command.out_sector_next] < position + count) begin
      int n;
      n = command.out_sector_next;
      if (command.sector_errors[n] != 0) begin
        error_expected = 1;
        add_event(tag, command.sector_errors[n], n, cycle);
      end
      if (command.mdo_count[n] > 0) order_out.push_back(command.id * 65536 + n);
      command.out_sector_next++;
    end
    if (last_expected && command.partial_bytes != 0) begin
      error_expected = 1;
      add_event(tag, command.partial_errors | 5'b01000, command.full_sectors, cycle);
    end
    if (out_error != error_expected)
      fail($sformatf("tag %0d command %0d: out_error %0d on output bytes %0d..%0d, expected %0d", tag, command.id,
                     out_error, position, position + count - 1, error_expected));
    if (out_error) flagged_beats++;

    // latency
    if (!residue) begin
      dependency = command.out_dependency(position + count - 1);
      entry = command.in_beat_cycle[dependency / 64];
      if (entry < 0) fail($sformatf("tag %0d: output byte %0d left before input byte %0d entered", tag,
                                    position + count - 1, dependency));
      else begin
        start = entry;
        basis = "its transfer";
        sector = command.sector_ending_in_beat(dependency / 64);
        if (sector >= 0 && command.md_in_words() > 0) begin
          if (command.md_done_cycle[sector] < 0)
            fail($sformatf("tag %0d command %0d: output bytes %0d..%0d left before the metadata of sector %0d", tag,
                           command.id, position, position + count - 1, sector));
          else if (command.md_done_cycle[sector] > start) begin
            start = command.md_done_cycle[sector];
            basis = $sformatf("the metadata of its sector %0d", sector);
          end
        end
        barrier = command.in_beat_barrier[dependency / 64];
        if (barrier != null) begin
          foreach (barrier.commands[i]) begin
            held = barrier.commands[i].md_done_cycle[barrier.sectors[i]];
            // a beat that passed a sector still held for metadata has no start under this rule, so it is counted
            if (held < 0) latency_ahead_of_metadata++;
            else if (held > start) begin
              start = held;
              basis = $sformatf("the metadata of sector %0d of tag %0d held ahead of it", barrier.sectors[i],
                                barrier.commands[i].tag);
            end
          end
        end
        latency = cycle - start;

        // judged if every egress ready stayed high over the beat's life; after an out_ready stall ingress takes the
        // beat in flight on the pins and then no beat until egress has drained, so a beat taken after that is
        // judged at once
        if (entry > last_out_low + 1 && entry > last_sts_low && entry > last_mdo_low) begin
          latency_count++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency > latency_phase_max) latency_phase_max = latency;
          if (latency > LATENCY_LIMIT) begin
            latency_over++;
            if (latency_over == 1) begin
              latency_first_over = $sformatf("tag %0d command %0d: latency %0d cycles for output bytes %0d..%0d, counted from input beat %0d by %s, at %0.3f ns, cycle %0d",
                                             tag, command.id, latency, position, position + count - 1,
                                             dependency / 64, basis, $realtime, cycle);
            end
          end
        end
        else begin
          latency_unjudged_count++;
          if (latency > latency_unjudged_max) latency_unjudged_max = latency;
          if (latency > latency_phase_unjudged_max) latency_phase_unjudged_max = latency;
        end
      end
    end

    command.out_cycle.push_back(cycle);
    command.out_position += count;
    if (last_expected) begin
      void'(out_expect[tag].pop_front());
      out_pending--;
    end
    compare_order();
  endfunction

  function automatic void mdo_transfer();
    bench_command command;
    int tag;
    int index;
    tag = int'(mdo_tag);
    if (mdo_expect[tag].size() == 0) begin
      fail($sformatf("mdo word for tag %0d with none expected", tag));
      return;
    end
    command = mdo_expect[tag][0];
    index = command.mdo_word;
    if (mdo_data != command.mdo_words[index])
      fail($sformatf("tag %0d command %0d: mdo word %0d is %016x, expected %016x", tag, command.id, index, mdo_data,
                     command.mdo_words[index]));
    while (command.mdo_sector_next < command.full_sectors && command.mdo_count[command.mdo_sector_next] == 0)
      command.mdo_sector_next++;
    if (command.mdo_sector_next < command.full_sectors && command.mdo_first[command.mdo_sector_next] == index) begin
      order_mdo.push_back(command.id * 65536 + command.mdo_sector_next);
      command.mdo_sector_next++;
    end
    command.mdo_word++;
    mdo_words_out++;
    if (command.mdo_word == command.mdo_words.size()) begin
      void'(mdo_expect[tag].pop_front());
      mdo_pending--;
    end
    compare_order();
  endfunction

  function automatic string describe_status(logic [47:0] word);
    return $sformatf("tag %0d errors %05b setup %0d sectors %0d partial %0d operation %0d", word[10:0], word[15:11],
                     word[16], word[32:17], word[45:33], word[47:46]);
  endfunction

  function automatic void sts_transfer();
    logic [47:0] expected;
    if (sts_data[16]) begin
      if (sts_setup_expect.size() == 0) begin
        fail($sformatf("setup status with none expected: %s", describe_status(sts_data)));
        return;
      end
      expected = sts_setup_expect.pop_front();
    end
    else begin
      if (sts_expect.size() == 0) begin
        fail($sformatf("status with none expected: %s", describe_status(sts_data)));
        return;
      end
      expected = sts_expect.pop_front();
    end
    if (sts_data != expected)
      fail($sformatf("status %s, expected %s", describe_status(sts_data), describe_status(expected)));
  endfunction

  // the last cycle of each egress port's ready low
  function automatic void track_readies();
    if (!out_ready) last_out_low = cycle;
    if (!sts_ready) last_sts_low = cycle;
    if (!mdo_ready) last_mdo_low = cycle;
  endfunction

  always @(negedge rst_n) core_fall_pending = 1'b1;

  // a design assertion ends the run without the bench's verdict, so the figures are printed here
  final print_latency();

  always @(posedge clk) begin
    bit transfers;
    cycle++;
    if (!failed && settled) begin
      if (core_fall_pending) begin
        core_fall_pending = 1'b0;
        in_core_reset = 1'b1;
        ready_watch = 1'b0;
        core_fall_edges = 0;
        core_rise_edges = 0;
        flush_all();
      end
      transfers = 1;
      if (in_core_reset) begin
        transfers = 0;
        if (!rst_n) begin
          core_fall_edges++;
          core_rise_edges = 0;
          if (core_fall_edges >= 4) begin
            if (in_ready || cmd_ready || mdi_ready)
              fail($sformatf("ready high during core reset (in %0d cmd %0d mdi %0d)", in_ready, cmd_ready, mdi_ready));
            if (out_valid || sts_valid || mdo_valid)
              fail($sformatf("valid high during core reset (out %0d sts %0d mdo %0d)", out_valid, sts_valid,
                             mdo_valid));
          end
        end
        else begin
          // the first two edges after the release are still inside the synchronizer, which test_mode bypasses
          core_rise_edges++;
          if (in_ready || cmd_ready || mdi_ready) fail("ready high before the synchronized release of rst_n");
          if (out_valid || sts_valid || mdo_valid) fail("valid high before the synchronized release of rst_n");
          if (core_rise_edges == (test_mode ? 1 : 2)) begin
            in_core_reset = 1'b0;
            ready_watch = 1'b1;
            ready_watch_edges = 0;
            in_ready_seen = 1'b0;
            cmd_ready_seen = 1'b0;
            mdi_ready_seen = 1'b0;
          end
        end
      end
      else if (ready_watch) begin
        ready_watch_edges++;
        in_ready_seen |= in_ready;
        cmd_ready_seen |= cmd_ready;
        mdi_ready_seen |= mdi_ready;
        if (ready_watch_edges >= READY_AFTER_RELEASE) begin
          ready_watch = 1'b0;
          if (!(in_ready_seen && cmd_ready_seen && mdi_ready_seen))
            fail($sformatf("readies not up within 8 cycles of the synchronized release (in %0d cmd %0d mdi %0d)",
                           in_ready_seen, cmd_ready_seen, mdi_ready_seen));
        end
      end
      track_readies();
      if (count_waits && in_valid && !in_ready && in_current != null) in_waits++;
      in_wait_run = (in_valid && !in_ready && in_current != null) ? in_wait_run + 1 : 0;
      out_run = (out_valid && out_ready) ? out_run + 1 : 0;
      if (transfers) begin
        if (in_valid && in_ready && in_current != null) in_transfer();
        if (cmd_valid && cmd_ready && setup_current != null) setup_transfer();
        if (mdi_valid && mdi_ready && md_current != null) mdi_transfer();
        if (out_valid && out_ready) out_transfer();
        if (sts_valid && sts_ready) sts_transfer();
        if (mdo_valid && mdo_ready) mdo_transfer();
        if ((in_valid && in_ready) || (out_valid && out_ready) || (sts_valid && sts_ready) || (mdo_valid && mdo_ready))
          last_progress = cycle;
      end
      else last_progress = cycle;
      if (cycle - last_progress > 20000 && !idle()) fail($sformatf("no progress for 20000 cycles: %s", pending_text()));
      if (cycle > watchdog_cycles) fail($sformatf("watchdog at %0d cycles: %s", watchdog_cycles, pending_text()));
    end
  end

  // register master, a four-phase handshake on reg_clk

  always @(posedge reg_clk) begin
    bit any_reset;
    reg_cycle++;
    any_reset = !rst_n || !reg_rst_n;
    reg_reset_edges = any_reset ? reg_reset_edges + 1 : 0;
    if (!failed && settled) begin
      // the synchronized reset acts from the second or third edge, so reg_ack is judged from the fourth
      if (reg_reset_edges >= 4 && reg_ack) fail("reg_ack high while a reset acts");
      case (reg_state)
        0: begin
          if (reg_ack) fail("reg_ack with no request");
          if (reg_queue.size() > 0 && !any_reset) begin
            reg_current = reg_queue.pop_front();
            reg_req <= 1'b1;
            reg_write <= reg_current.write;
            reg_addr <= reg_current.address;
            reg_wdata <= reg_current.wdata;
            reg_current.req_cycle = cycle;
            reg_state = 1;
            reg_wait = 0;
          end
        end
        1: begin
          reg_wait++;
          if (any_reset) begin
            reg_current.reset_seen = 1'b1;
            if (!rst_n) reg_current.core_reset_seen = 1'b1;
            reg_wait = 0;
            // the request may only be withdrawn once the reset acts, or the block could still complete it
            if (!reg_current.keep && reg_reset_edges >= 4) begin
              reg_req <= 1'b0;
              reg_current.aborted = 1'b1;
              reg_state = 2;
            end
          end
          else if (reg_ack) begin
            reg_current.rdata = reg_rdata;
            reg_current.ack_cycle = cycle;
            reg_req <= 1'b0;
            reg_state = 2;
            reg_wait = 0;
          end
          else begin
            if (reg_wait == 1 && reg_current.reset_seen) reg_current.req_cycle = cycle;
            if (reg_wait > REG_ACK_LIMIT)
              fail($sformatf("no reg_ack within %0d reg_clk cycles (address %04x)", REG_ACK_LIMIT,
                             reg_current.address));
          end
        end
        default: begin
          reg_wait++;
          if (!reg_ack) begin
            reg_current.done = 1'b1;
            reg_state = 0;
            reg_req <= 1'b0;
            reg_write <= rng.chance(50);
            reg_addr <= 16'(rng.next());
            reg_wdata <= 32'(rng.next());
          end
          else if (reg_wait > REG_ACK_LIMIT) fail("reg_ack did not fall after reg_req fell");
        end
      endcase
    end
  end

  // waiting

  function automatic bit idle();
    return in_queue.size() == 0 && in_current == null && setup_queue.size() == 0 && setup_current == null
           && md_queue.size() == 0 && md_current == null && out_pending == 0 && mdo_pending == 0
           && sts_expect.size() == 0 && sts_setup_expect.size() == 0;
  endfunction

  function automatic string pending_text();
    string text;
    text = $sformatf("in items %0d (presented %0d), setups %0d (presented %0d), metadata sectors %0d, commands awaiting out %0d, mdo %0d, status %0d + %0d",
                     in_queue.size(), in_current != null, setup_queue.size(), setup_current != null, md_queue.size(),
                     out_pending, mdo_pending, sts_expect.size(), sts_setup_expect.size());
    for (int t = 0; t < 2048; t++) begin
      if (out_expect[t].size() > 0)
        text = {text, $sformatf("; tag %0d out byte %0d of %0d", t, out_expect[t][0].out_position,
                                out_expect[t][0].out_stream.size())};
      if (mdo_expect[t].size() > 0)
        text = {text, $sformatf("; tag %0d mdo word %0d of %0d (format %03x, operation %0d)", t,
                                mdo_expect[t][0].mdo_word, mdo_expect[t][0].mdo_words.size(),
                                mdo_expect[t][0].format_value, mdo_expect[t][0].operation)};
    end
    return text;
  endfunction


  // test sequences, as class tasks so that each is compiled once
  class sequencer;

    task reg_submit(reg_op op);
      reg_queue.push_back(op);
    endtask

    task reg_wait_done(reg_op op);
      while (!op.done && !failed) @(posedge reg_clk);
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data);
      reg_op op;
      op = new(1'b0, address, 32'h0);
      reg_submit(op);
      reg_wait_done(op);
      data = op.rdata;
    endtask

    task reg_read_timed(logic [15:0] address, output logic [31:0] data, output int low, output int high);
      reg_op op;
      op = new(1'b0, address, 32'h0);
      reg_submit(op);
      reg_wait_done(op);
      data = op.rdata;
      low = op.req_cycle;
      high = op.ack_cycle;
    endtask

    task reg_write_word(logic [15:0] address, logic [31:0] data);
      reg_op op;
      op = new(1'b1, address, data);
      reg_submit(op);
      reg_wait_done(op);
    endtask

    task reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s: register %04x reads %08x, expected %08x under mask %08x", what, address, data, expected,
                       mask));
    endtask

    task program_format(int index, logic [31:0] value);
      format_table[index] = value;
      reg_write_word(ADDR_FORMAT + 16'(4 * index), value);
    endtask

    task program_formats();
      for (int k = 0; k < 16; k++) program_format(k, format_table[k]);
      for (int k = 0; k < 16; k++) reg_expect(ADDR_FORMAT + 16'(4 * k), 32'hFFFFFFFF, format_table[k], "format readback");
    endtask

    task log_clear();
      reg_op op;
      logic [31:0] data;
      data = 32'(rng.next());
      op = new(1'b1, ADDR_CLEAR, data);
      reg_submit(op);
      reg_wait_done(op);
      clear_low = op.req_cycle;
      clear_high = op.ack_cycle;
    endtask

    task log_check(string where);
      logic [31:0] log0;
      logic [31:0] log1;
      int low0;
      int high0;
      int low1;
      int high1;
      reg_read_timed(ADDR_LOG0, log0, low0, high0);
      reg_read_timed(ADDR_LOG1, log1, low1, high1);
      check_log(log0, log1, low0, high1, where);
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_idle(string where);
      int start;
      start = cycle;
      while (!idle() && !failed) begin
        @(posedge clk);
        if (cycle - start > 200000) fail($sformatf("%s: not idle after 200000 cycles: %s", where, pending_text()));
      end
      wait_cycles(24);
      if (!idle()) fail($sformatf("%s: output after idle: %s", where, pending_text()));
    endtask

    task wait_setups_done();
      while ((setup_queue.size() > 0 || setup_current != null) && !failed) @(posedge clk);
    endtask

    // resets

    task pulse_resets(bit core, bit reg_side, real length_ns);
      #(0.001 * rng.range(1, 677));
      if (core) rst_n = 1'b0;
      if (reg_side) reg_rst_n = 1'b0;
      if (core) core_resets++;
      #(length_ns);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    endtask

    task wait_core_ready();
      while ((in_core_reset || ready_watch) && !failed) @(posedge clk);
    endtask

    // formats of each run

    function void standard_formats();
      format_table[0] = format_encode(512, 8, 0, 0, 1);
      format_table[1] = format_encode(512, 16, 0, 1, 1);
      format_table[2] = format_encode(512, 64, 1, 1, 1);
      format_table[3] = format_encode(4096, 8, 0, 0, 1);
      format_table[4] = format_encode(4096, 64, 0, 1, 1);
      format_table[5] = format_encode(4096, 16, 1, 0, 1);
      format_table[6] = format_encode(512, 0, 0, 0, 1);
      format_table[7] = format_encode(4096, 0, 1, 1, 1);
      format_table[8] = format_encode(512, 24, 0, 1, 1);
      format_table[9] = format_encode(4096, 24, 0, 1, 1);
      format_table[10] = format_encode(512, 8, 1, 0, 1);
      format_table[11] = format_encode(512, 64, 0, 0, 1);
      format_table[12] = format_encode(512, 16, 0, 0, 0);
      format_table[13] = format_encode(512, 13, 0, 0, 1);
      format_table[14] = format_encode(4096, 64, 1, 1, 1);
      format_table[15] = format_encode(512, 8, 0, 1, 1);
    endfunction

    // runs

    function int pick(int choices[$]);
      return choices[rng.below(choices.size())];
    endfunction

    function int pick_of(int a, int b, int c = -1, int d = -1, int e = -1);
      int choices[$];
      choices.push_back(a);
      choices.push_back(b);
      if (c >= 0) choices.push_back(c);
      if (d >= 0) choices.push_back(d);
      if (e >= 0) choices.push_back(e);
      return choices[rng.below(choices.size())];
    endfunction

    function int pick_operation(int pass, int generate_weight, int check, int strip);
      int value;
      value = rng.below(pass + generate_weight + check + strip);
      if (value < pass) return OP_PASS;
      if (value < pass + generate_weight) return OP_GENERATE;
      if (value < pass + generate_weight + check) return OP_CHECK;
      return OP_STRIP;
    endfunction

    task print_figures();
      real in_rate;
      real out_rate;
      in_rate = (in_beats > 0) ? real'(in_beats) / real'(in_last_cycle - in_first_cycle + 1) : 0.0;
      out_rate = (out_beats > 0) ? real'(out_beats) / real'(out_last_cycle - out_first_cycle + 1) : 0.0;
      $display("in port: %0d beats over %0d cycles (%0.4f); out port: %0d beats over %0d cycles (%0.4f)", in_beats,
               in_last_cycle - in_first_cycle + 1, in_rate, out_beats, out_last_cycle - out_first_cycle + 1, out_rate);
      $display("FIGURE beats_per_cycle %0.4f", (out_beats > in_beats) ? out_rate : in_rate);
    endtask

    task reset_port_figures();
      in_beats = 0;
      in_first_cycle = -1;
      in_last_cycle = -1;
      out_beats = 0;
      out_first_cycle = -1;
      out_last_cycle = -1;
    endtask

    // sustained interleaved traffic at full rate
    task run_workload();
      bench_command list[$];
      policy_t policy;
      int formats[$] = '{0, 1, 2, 3, 4, 5, 7, 10, 11, 14};
      int in_total;
      int out_total;
      int extra;
      int saved;
      int count;
      count = 0;
      in_total = 0;
      out_total = 0;
      while (in_total < 6000) begin
        int format_index;
        int operation;
        int sectors;
        format_t format;
        bench_command command;
        format_index = pick(formats);
        format = format_decode(format_table[format_index]);
        operation = pick_operation(3, 3, 4, 1);
        if (operation == OP_STRIP && !format.separate && format.sector_bytes == 512) format_index = 3;
        format = format_decode(format_table[format_index]);
        sectors = format.sector_bytes == 512 ? rng.range(4, 16) : rng.range(1, 3);
        command = make_command(format_index, operation, rng.chance(50) ? -1 : -2, sectors, 0, 0);
        list.push_back(command);
        in_total += command.beats;
        out_total += (command.out_stream.size() + 63) / 64;
        count++;
      end
      extra = 0;
      saved = 0;
      foreach (list[i]) begin
        int difference;
        difference = (list[i].out_stream.size() + 63) / 64 - list[i].beats;
        if (difference > 0) extra += difference;
        else saved -= difference;
      end
      $display("workload: %0d commands, %0d input beats, %0d output beats (%0d added by insertion, %0d saved by stripping)",
               count, in_total, out_total, extra, saved);
      $display("workload: one beat per cycle allows at most %0.4f at the busier port",
               real'(in_total > out_total ? in_total : out_total) / real'(in_total + extra));
      policy = default_policy();
      policy.window = streams;
      policy.round_robin = 1;
      policy.gate = 1;
      md_mode = 1;
      md_lead_limit = 32;
      schedule(list, policy);
      wait_setups_done();
      wait_cycles(8);
      reset_port_figures();
      latency_max = 0;
      in_waits = 0;
      count_waits = 1;
      gate_released = 1;
      wait_idle("workload");
      count_waits = 0;
      print_figures();

      // a beat waits at ingress for a gap owed to an extra output beat, or for a stream to drain before a
      // command starts, within 10 cycles
      $display("workload: a beat waited at ingress in %0d cycles, %0d allowed", in_waits, extra + 10 * count);
      if (in_waits > extra + 10 * count)
        fail($sformatf("workload: a beat waited at ingress in %0d cycles, more than %0d gaps for extra output beats and 10 cycles for each of %0d commands",
                       in_waits, extra, count));
      log_check("workload");
    endtask

    // every format, operation and pi position
    task run_formats();
      bench_command list[$];
      policy_t policy;
      int sweep[3] = '{2, 11, 12};
      int offsets[4] = '{-1, -2, -3, -4};
      int shifts[3] = '{0, 1, -1};
      for (int k = 0; k < 16; k++) begin
        for (int operation = 0; operation < 4; operation++) begin
          for (int o = 0; o < 4; o++) begin
            format_t format;
            format = format_decode(format_table[k]);
            if (o > 0 && format.metadata_bytes < format.pi_bytes) continue;
            if (o == 2 && format.metadata_bytes - format.pi_bytes < 2) continue;
            list.push_back(make_command(k, operation, offsets[o], default_sectors(k), 0, 0));
            if (list.size() >= 24) begin
              policy = default_policy();
              policy.window = streams;
              policy.gap_percent = 5;
              policy.max_gap = 3;
              policy.stick_percent = 30;
              schedule(list, policy);
              list.delete();
              wait_idle($sformatf("formats up to format %0d", k));
            end
          end
        end
      end
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      wait_idle("formats");

      // the pi at every offset of 64 bytes of metadata, with a 512 + 64 separate format in place of format 12
      program_format(12, format_encode(512, 64, 1, 0, 1));
      foreach (sweep[f]) begin
        format_t format;
        format = format_decode(format_table[sweep[f]]);
        list.delete();
        for (int offset = 0; offset <= format.metadata_bytes - format.pi_bytes; offset++) begin
          for (int operation = OP_GENERATE; operation <= OP_STRIP; operation++)
            list.push_back(make_command(sweep[f], operation, offset, 1, 0, 20));
        end
        policy = default_policy();
        policy.window = streams;
        policy.stick_percent = 50;
        schedule(list, policy);
        wait_idle($sformatf("every offset of format %0d", sweep[f]));
      end

      // every format entry read from every context bank
      for (int k = 0; k < 16; k++) program_format(k, format_encode(512, 16 + 3 * k, k % 4 == 3, k % 2, 1));
      list.delete();
      for (int bank = 0; bank < 8; bank++) begin
        int row;
        row = rng.below(256);
        for (int k = 0; k < 16; k++) begin
          bench_command command;
          context_t fields;
          int tag;
          tag = 256 * bank + (row + k) % 256;
          if (tag_reserved[tag]) fail($sformatf("bench: tag %0d of the format sweep is taken", tag));
          tag_reserved[tag] = 1'b1;
          fields = random_context(tag, k, OP_GENERATE, -3);
          command = make_command_context(tag, k, context_encode(fields), 1, 0, 0);
          command.setup = new();
          command.setup.word = command.context_word;
          command.setup.tag = tag;
          list.push_back(command);
        end
      end
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      wait_idle("every format entry in every bank");
      log_check("formats");
      standard_formats();
      program_formats();
      skid_bank_setup();

      // a separate-layout sector end held for its metadata word with a beat behind it
      program_format(0, format_encode(512, 8, 1, 0, 1));
      program_format(1, format_encode(512, 8, 0, 0, 1));
      for (int delay = 2; delay >= 0; delay--) formats_two_beats_behind_metadata(delay);
      foreach (shifts[i]) formats_skid_setup_pair(shifts[i]);
      standard_formats();
      program_format(0, format_table[0]);
      program_format(1, format_table[1]);
    endtask

    // A first beat waits one cycle in the skid register with every ready high (skid_stop), and a setup for
    // another tag of its context bank meets it, the earliest that the command port allows after the status stop.
    // The setup is written in the beat's first cycle in stage 1, as the beat registers the row that it read on
    // its way there. The beat has no cycle to spare.
    task skid_bank_setup();
      bench_command first;
      bench_command restored;
      bench_command held[$];
      setup_item setup;
      ingress_item marker;
      ingress_item follower;
      ingress_item item;
      string where;
      int start;
      where = "setup into the bank of a first beat in the skid register";
      first = fixed_command(612, 0, OP_GENERATE, 1, 0);
      skid_stop(where, -1, first, held, restored, marker, follower, start);
      item = emit_beat(first, 0);
      setup = new();
      setup.tag = 700;
      setup.word = context_encode(random_context(setup.tag, 0, OP_PASS, 0));
      queue_setup(setup);
      setup.meet = 1'b1;
      item.meet = 1'b1;
      item.meet_setup = setup;
      emit_beats(first, first.beats, 0);
      latency_phase_max = 0;
      skid_release(where, restored, marker, follower, item);
      $display("formats: a first beat one cycle in the skid register, met by a setup into its bank, latency at most %0d cycles",
               latency_phase_max);
      if (setup.transfer_cycle != item.transfer_cycle)
        fail($sformatf("bench: %s: the setup came %0d cycles after the first beat", where,
                       setup.transfer_cycle - item.transfer_cycle));
      log_check(where);
    endtask

    // A separate-layout sector's last data beat waits in stage 1 for its metadata word, which is sent delay
    // cycles after it, and the last beat of a generate command behind it makes two output beats. Both count from
    // the word when the word comes after that beat, and the second must leave within the limit.
    task formats_two_beats_behind_metadata(int delay);
      bench_command held;
      bench_command behind;
      string where;
      int judged;
      int start;
      int word;

      where = "two output beats behind a sector end, its metadata word in the same cycle";
      if (delay == 1) where = "two output beats behind a sector end, its metadata word a cycle later";
      if (delay > 1) where = $sformatf("two output beats behind a sector end, its metadata word %0d cycles later", delay);
      wait_idle(where);
      log_clear();
      held = fixed_command(330, 0, OP_CHECK, 1, 0);
      behind = fixed_command(331, 1, OP_GENERATE, 1, 0);
      queue_setup(held.setup);
      queue_setup(behind.setup);
      wait_setups_done();
      wait_cycles(8);

      // the word is sent delay cycles after the sector's last data beat, which follows beat 6 at once
      latency_phase_max = 0;
      judged = latency_count;
      emit_beats(behind, behind.beats - 1, 0);
      emit_beats(held, held.beats, 0);
      md_queue[$].withheld = 1'b1;
      md_queue[$].delay = delay;
      emit_beats(behind, 1, 0);
      wait_idle(where);

      start = behind.in_beat_cycle[0];
      word = held.md_done_cycle[0];
      $display("formats: %s, the sector end, the word and the beat behind at cycles %0d, %0d and %0d, out at %0d and %0d, latency at most %0d cycles",
               where, held.in_beat_cycle[held.beats - 1] - start, word - start,
               behind.in_beat_cycle[behind.beats - 1] - start, behind.out_cycle[7] - start,
               behind.out_cycle[8] - start, latency_phase_max);
      if (word - held.in_beat_cycle[held.beats - 1] != delay)
        fail($sformatf("bench: %s, the word came %0d cycles after the sector end", where,
                       word - held.in_beat_cycle[held.beats - 1]));
      if (latency_count - judged != held.out_cycle.size() + behind.out_cycle.size())
        fail($sformatf("bench: %s, %0d of %0d output beats judged", where, latency_count - judged,
                       held.out_cycle.size() + behind.out_cycle.size()));
      log_check(where);
    endtask

    // A first beat of a command in context bank 5 follows a separate-layout sector's last data beat, whose
    // metadata word is sent a cycle after that beat, while two setups for other tags of bank 5 are taken in
    // consecutive cycles, the first shift cycles after the sector end. The first beat must leave within the limit.
    task formats_skid_setup_pair(int shift);
      bench_command held;
      bench_command first;
      setup_item setups[2];
      string where;
      int judged;
      int start;
      int word;

      where = "a first beat in the skid register, two setups into its bank from the cycle of the sector end";
      if (shift < 0) where = "a first beat in the skid register, two setups into its bank from a cycle before the sector end";
      if (shift > 0) where = "a first beat in the skid register, two setups into its bank from a cycle after the sector end";
      wait_idle(where);
      log_clear();
      held = fixed_command(332, 0, OP_CHECK, 1, 0);
      first = fixed_command(1300, 1, OP_GENERATE, 1, 0);
      queue_setup(held.setup);
      queue_setup(first.setup);
      wait_setups_done();
      wait_cycles(8);

      // the word one cycle after the sector end, the setups counted from the sector's beat 5
      latency_phase_max = 0;
      judged = latency_count;
      emit_beats(held, held.beats, 0);
      md_queue[$].withheld = 1'b1;
      md_queue[$].delay = 1;
      emit_beats(first, first.beats, 0);
      foreach (setups[i]) begin
        setups[i] = new();
        setups[i].tag = 1310 + 2 * (shift + 1) + i;
        setups[i].word = context_encode(random_context(setups[i].tag, 0, OP_PASS, 0));
        queue_setup(setups[i]);
        setups[i].after = held.items[5];
        setups[i].after_cycles = 2 + shift + i;
      end
      wait_idle(where);

      start = held.in_beat_cycle[0];
      word = held.md_done_cycle[0];
      $display("formats: %s, setups at cycles %0d and %0d, the first beat and the word at %0d and %0d, out at %0d, latency at most %0d cycles",
               where, setups[0].transfer_cycle - start, setups[1].transfer_cycle - start,
               first.in_beat_cycle[0] - start, word - start, first.out_cycle[0] - start, latency_phase_max);
      if (setups[0].transfer_cycle - held.in_beat_cycle[held.beats - 1] != shift
          || setups[1].transfer_cycle - setups[0].transfer_cycle != 1 || word - held.in_beat_cycle[held.beats - 1] != 1)
        fail($sformatf("bench: %s, setups %0d and %0d and the word %0d cycles after the sector end", where,
                       setups[0].transfer_cycle - held.in_beat_cycle[held.beats - 1],
                       setups[1].transfer_cycle - held.in_beat_cycle[held.beats - 1],
                       word - held.in_beat_cycle[held.beats - 1]));
      if (latency_count - judged != held.out_cycle.size() + first.out_cycle.size())
        fail($sformatf("bench: %s, %0d of %0d output beats judged", where, latency_count - judged,
                       held.out_cycle.size() + first.out_cycle.size()));
      log_check(where);
    endtask

    // checks on each pi field, with escapes and enables
    task run_errors();
      bench_command list[$];
      policy_t policy;
      int formats[$] = '{0, 1, 2, 3, 4, 5, 8, 9, 10, 11, 13, 14};
      bench_command command;

      // every corruption kind on every checked format
      for (int round = 0; round < 3; round++) begin
        log_clear();
        list.delete();
        foreach (formats[f]) begin
          for (int operation = OP_CHECK; operation <= OP_STRIP; operation++) begin
            context_t fields;
            int tag;
            tag = allocate_tag();
            fields = random_context(tag, formats[f], operation, -3);
            if (round == 1) begin
              fields.guard_check = rng.chance(50);
              fields.app_check = rng.chance(50);
              fields.ref_check = rng.chance(50);
            end
            command = make_command_context(tag, formats[f], context_encode(fields), default_sectors(formats[f]) + 1, 0,
                                           round == 2 ? 100 : 60);
            command.setup = new();
            command.setup.word = command.context_word;
            command.setup.tag = tag;
            list.push_back(command);
          end
        end
        policy = default_policy();
        policy.window = streams;
        policy.stick_percent = 20;
        schedule(list, policy);
        wait_idle($sformatf("errors round %0d", round));
        log_check($sformatf("errors round %0d", round));
      end

      // one error per phase, so that the first logged error is unambiguous
      for (int kind = 0; kind < 10; kind++) begin
        log_clear();
        command = make_command(pick(formats), rng.chance(50) ? OP_CHECK : OP_STRIP, -3, 3, 0, 0);
        corrupt_sector(command, 1, kind);
        command.compute();
        list.delete();
        list.push_back(command);
        policy = default_policy();
        policy.window = 1;
        schedule(list, policy);
        wait_idle($sformatf("error kind %0d", kind));
        log_check($sformatf("error kind %0d", kind));
      end

      // interleaved strip, a held beat in every stream
      log_clear();
      list.delete();
      for (int i = 0; i < 3 * streams; i++) list.push_back(make_command(rng.chance(50) ? 11 : 2, OP_STRIP, -1,
                                                                        rng.range(3, 8), 0, 40));
      policy = default_policy();
      policy.window = streams;
      policy.round_robin = 1;
      schedule(list, policy);
      latency_phase_max = 0;
      latency_phase_unjudged_max = 0;
      wait_idle("interleaved strip");
      $display("interleaved strip with errors: latency at most %0d cycles, %0d where not judged", latency_phase_max,
               latency_phase_unjudged_max);
      log_check("interleaved strip");

      // length errors on every operation and layout
      log_clear();
      list.delete();
      for (int i = 0; i < 16; i++) begin
        int format_index;
        format_index = pick(formats);
        command = make_command(format_index, i % 4, -3, rng.range(0, 2), 1 + rng.below(700), 30);
        if (command.partial_bytes == 0) continue;
        list.push_back(command);
      end
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      wait_idle("length errors");
      log_check("length errors");

      // metadata tag mismatch
      log_clear();
      list.delete();
      for (int i = 0; i < 4; i++) begin
        command = make_command(pick_of(2, 5, 10, 14), rng.chance(50) ? OP_CHECK : OP_STRIP, -3, 3, 0, 0);
        command.md_tag_bad[1 + rng.below(2)] = 1'b1;
        command.compute();
        list.push_back(command);
      end
      policy = default_policy();
      policy.window = 2;
      schedule(list, policy);
      wait_idle("metadata tag mismatch");
      log_check("metadata tag mismatch");

      // two last beats that each make two output beats, with none to three beats between them, so that the gap
      // for the first extra beat has to be decided before the second is taken
      for (int pair = 0; pair < 16; pair++) begin
        bench_command leading;
        bench_command trailing;
        int between;
        between = pair % 4;
        leading = make_double_command(pair / 8, rng.chance(50));
        trailing = make_double_command((pair / 4) % 2, rng.chance(50));
        log_clear();
        emit_double_pair(leading, trailing, between);
        latency_phase_max = 0;
        latency_phase_unjudged_max = 0;
        wait_idle($sformatf("two extra beats %0d apart", between + 1));
        $display("errors: last beats of tag %0d (%s) and tag %0d (%s), %0d beats between, taken %0d cycles apart, latency at most %0d cycles",
                 leading.tag, double_kind(leading), trailing.tag, double_kind(trailing), between,
                 trailing.in_beat_cycle[trailing.beats - 1] - leading.in_beat_cycle[leading.beats - 1],
                 latency_phase_max);
        log_check($sformatf("two extra beats %0d apart", between + 1));
      end

      // partial sectors whose covered end or pi lies in the last beat: a complete pi checked, pi bytes removed,
      // a pi inserted; the first pi is corrupted, so that its errors must join the length error in the log
      log_clear();
      list.delete();
      command = make_command(11, OP_STRIP, 16, 0, 539, 0);
      flip_bit(command, 0, 528, 0);
      command.compute();
      list.push_back(command);
      list.push_back(make_command(11, OP_CHECK, 16, 1, 539, 0));
      list.push_back(make_command(11, OP_STRIP, 16, 0, 533, 0));
      list.push_back(make_command(1, OP_STRIP, 0, 2, 525, 0));
      list.push_back(make_command(11, OP_GENERATE, 16, 0, 538, 0));
      list.push_back(make_command(11, OP_GENERATE, 16, 1, 538, 0));
      policy = default_policy();
      policy.window = 1;
      schedule(list, policy);
      wait_idle("pi in the last beat of a partial sector");
      log_check("pi in the last beat of a partial sector");

      // two full beats that each make two output beats, the first right behind a beat of its own command or after
      // a gap, with none to two beats between them; the second must not be taken before the first one's gap
      for (int pair = 0; pair < 12; pair++) begin
        bench_command leading;
        bench_command trailing;
        int behind;
        int between;
        int leading_double;
        int trailing_double;
        behind = pair % 2;
        between = (pair / 2) % 3;
        leading = make_full_double_command();
        trailing = make_full_double_command();
        leading_double = leading.first_double_beat();
        trailing_double = trailing.first_double_beat();
        if (leading_double < 1 || trailing_double < between + 1) begin
          fail("bench: no full beat with two output beats");
          return;
        end
        log_clear();
        emit_interleaved(leading, leading_double - behind, trailing, trailing_double - between);
        queue_gap(20);
        emit_beats(leading, behind + 1, 0);
        emit_beats(trailing, between + 1, 0);
        emit_interleaved(leading, leading.beats, trailing, trailing.beats);
        latency_phase_max = 0;
        latency_phase_unjudged_max = 0;
        wait_idle($sformatf("two full beats with extra beats %0d apart", between + 1));
        $display("errors: full beats %0d of tag %0d and %0d of tag %0d make two output beats each, %0s, %0d beats between, taken %0d cycles apart, latency at most %0d cycles",
                 leading_double, leading.tag, trailing_double, trailing.tag,
                 behind ? "the first right behind its own beat" : "the first after a gap", between,
                 trailing.in_beat_cycle[trailing_double] - leading.in_beat_cycle[leading_double], latency_phase_max);
        log_check($sformatf("two full beats with extra beats %0d apart", between + 1));
      end
      stripped_pi_last_beats();
      errors_extra_gaps();
    endtask

    // Partial sectors in strip whose last beat holds PI bytes only. With the PI first in 512 + 64, the output of
    // sectors 0 and 8 reaches a beat boundary where the PI starts, so only the PI follows a complete output beat.
    task stripped_pi_last_beats();
      bench_command list[$];
      policy_t policy;
      int sectors[3] = '{0, 1, 8};
      log_clear();
      list.push_back(make_command(0, OP_STRIP, 0, 0, 513, 0));
      list.push_back(make_command(1, OP_STRIP, 0, 4, 515, 0));
      foreach (sectors[i]) begin
        list.push_back(make_command(11, OP_STRIP, 0, sectors[i], 520, 0));
        list.push_back(make_command(11, OP_STRIP, 0, sectors[i], 515, 0));
      end
      list.push_back(make_command(8, OP_STRIP, 0, 0, 528, 0));
      list.push_back(make_command(8, OP_STRIP, 0, 0, 517, 0));
      list.push_back(make_command(11, OP_STRIP, 0, 2, 0, 100));
      list.push_back(make_command(11, OP_STRIP, 16, 3, 536, 100));
      policy = default_policy();
      policy.window = 1;
      schedule(list, policy);
      wait_idle("stripped pi in a last beat");
      log_check("stripped pi in a last beat");

      // the last beat releases the held beat and ends with a short beat, a second output beat from one input beat
      for (int pair = 0; pair < 8; pair++) begin
        bench_command leading;
        bench_command trailing;
        leading = make_command(pair < 4 ? 11 : 8, OP_STRIP, 0, 1, 0, 50);
        trailing = make_command(pair < 4 ? 8 : 11, OP_STRIP, 0, 1, 0, 50);
        log_clear();
        emit_double_pair(leading, trailing, pair % 4);
        latency_phase_max = 0;
        latency_phase_unjudged_max = 0;
        wait_idle("held beats released by last beats");
        $display("errors: held beats released by the last beats of tags %0d and %0d, %0d beats between, latency at most %0d cycles",
                 leading.tag, trailing.tag, pair % 4, latency_phase_max);
        log_check("held beats released by last beats");
      end
    endtask

    // A generate command alone on an idle block, whose inserted pi makes an extra output beat every fourth
    // sector. With every egress ready high, ingress leaves one cycle without a transfer for each extra beat and
    // for nothing else, so the source never waits in more cycles than there are extra beats.
    task errors_extra_gaps();
      bench_command list[$];
      policy_t policy;
      int extra;

      list.push_back(make_command(1, OP_GENERATE, 0, 24, 0, 0));
      extra = (list[0].out_stream.size() + 63) / 64 - list[0].beats;
      policy = default_policy();
      policy.window = 1;
      policy.gate = gate_released + 1;
      schedule(list, policy);
      wait_setups_done();
      wait_cycles(8);
      in_waits = 0;
      count_waits = 1;
      gate_released++;
      wait_idle("extra beats alone");
      count_waits = 0;
      $display("errors: a generate command of %0d beats with %0d extra output beats waited at ingress in %0d cycles",
               list[0].beats, extra, in_waits);
      if (in_waits > extra)
        fail($sformatf("errors: a generate command alone waited at ingress in %0d cycles, more than its %0d extra output beats",
                       in_waits, extra));
    endtask

    // last beat making two output beats
    function bench_command make_double_command(int held, int wide);
      int format_index;
      format_t format;
      format_index = wide ? 1 : 0;
      format = format_decode(format_table[format_index]);
      // the held beat leaves with the short beat of a partial sector, and the inserted pi meets a residue of 64 - P
      if (held) return make_command(format_index, OP_STRIP, -2, 1, rng.range(1, 64 - format.pi_bytes), 50);
      return make_command(format_index, OP_GENERATE, -2, 64 / format.pi_bytes, 0, 0);
    endfunction

    // generate whose pi insertion meets a residue of at least 64 - P bytes in a full beat
    function bench_command make_full_double_command();
      int format_index;
      format_t format;
      format_index = pick_of(0, 1, 8, 13);
      format = format_decode(format_table[format_index]);
      return make_command(format_index, OP_GENERATE, -3, 64 / format.pi_bytes + 2, 0, 0);
    endfunction

    // two commands' beats up to the given counts, the one with more left first
    function void emit_interleaved(bench_command first, int first_end, bench_command second, int second_end);
      while (first.scheduled < first_end || second.scheduled < second_end) begin
        if (first.scheduled < first_end && first_end - first.scheduled >= second_end - second.scheduled)
          emit_beats(first, 1, 0);
        else emit_beats(second, 1, 0);
      end
    endfunction

    function string double_kind(bench_command command);
      if (command.operation == OP_GENERATE) return "inserted pi";
      return "held beat released";
    endfunction

    // interleaved bodies, then the two tails
    function void emit_double_pair(bench_command leading, bench_command trailing, int between);
      int leading_body;
      int trailing_body;
      leading_body = leading.beats - 1;
      trailing_body = trailing.beats - 1 - between;
      while (leading.scheduled < leading_body || trailing.scheduled < trailing_body) begin
        if (leading.scheduled < leading_body
            && leading_body - leading.scheduled >= trailing_body - trailing.scheduled) emit_beats(leading, 1, 0);
        else emit_beats(trailing, 1, 0);
      end
      emit_beats(leading, 1, 0);
      emit_beats(trailing, between + 1, 0);
    endfunction

    // more commands than streams
    // restores in one context bank while setups for other tags of that bank arrive in 30% of cycles
    task eviction_bank_setups();
      bench_command list[$];
      policy_t policy;
      int formats[$] = '{0, 1, 3, 8, 11, 13};
      int saved_pool[$];

      saved_pool = tag_pool;
      tag_pool.delete();
      for (int tag = 0; tag < 128; tag++) tag_pool.push_back(tag);
      for (int i = 0; i < 6 * streams; i++) begin
        int format_index;
        format_index = pick(formats);
        list.push_back(make_command(format_index, pick_operation(1, 2, 2, 1), -3, default_sectors(format_index) + 1, 0,
                                    10));
      end
      policy = default_policy();
      policy.window = streams + 2;
      policy.stick_percent = 30;
      policy.gap_percent = 10;
      policy.max_gap = 3;
      schedule(list, policy);
      latency_phase_max = 0;
      while ((in_queue.size() > 0 || in_current != null) && !failed) begin
        @(posedge clk);
        if (setup_queue.size() == 0 && setup_current == null && rng.chance(30)) begin
          setup_item setup;
          int tag;
          tag = 128 + rng.below(128);
          setup = new();
          setup.tag = tag;
          setup.word = context_encode(random_context(tag, pick(formats), pick_operation(1, 1, 1, 1), -3));
          queue_setup(setup);
        end
      end
      wait_idle("restores among setups in one context bank");
      tag_pool = saved_pool;
      $display("eviction: restores among setups in context bank 0, latency at most %0d cycles", latency_phase_max);
    endtask

    task run_eviction();
      bench_command list[$];
      bench_command fillers[$];
      policy_t policy;
      int formats[$] = '{0, 1, 2, 3, 8, 9, 10, 11, 13};
      int residues_before;
      int holds_before;

      // random interleaving over more commands than streams, with pauses in mid-sector
      for (int round = 0; round < 2; round++) begin
        list.delete();
        for (int i = 0; i < 8 * streams; i++) begin
          int format_index;
          format_index = pick(formats);
          list.push_back(make_command(format_index, pick_operation(1, 4, 3, 3), -3, default_sectors(format_index) + 1,
                                      0, 20));
        end
        policy = default_policy();
        policy.window = streams + 1 + round;
        policy.stick_percent = 40;
        policy.pause_percent = 10;
        policy.pause_length = 30;
        policy.gap_percent = 5;
        policy.max_gap = 20;
        schedule(list, policy);
        wait_idle($sformatf("eviction round %0d", round));
      end
      $display("eviction: %0d residue beats so far", residue_beats);
      if (residue_beats == 0) fail("eviction: no residue beat seen, so no eviction of a partial output happened");

      // a pi split across beats at every split point, with an eviction between the halves
      for (int wide = 0; wide < 2; wide++) begin
        int pi_bytes;
        pi_bytes = (wide != 0) ? 16 : 8;
        for (int split = 1; split < pi_bytes; split++) begin
          bench_command victim;
          int format_index;
          int sector;
          int offset;
          int start_in_beat;
          int operation;
          // 512 + 13 and 512 + 24 move the pi through every byte of a beat
          format_index = (wide != 0) ? 8 : 13;
          if (wide == 0) begin
            // 512 + 13 with an 8-byte pi: pick the sector and offset that put the pi start at 64 - split
            sector = -1;
            for (int n = 0; n < 64 && sector < 0; n++) begin
              for (int o = 0; o <= 5; o++) begin
                if ((n * 525 + 512 + o) % 64 == 64 - split) begin
                  sector = n;
                  offset = o;
                  break;
                end
              end
            end
          end
          else begin
            sector = -1;
            for (int n = 0; n < 64 && sector < 0; n++) begin
              for (int o = 0; o <= 8; o++) begin
                if ((n * 536 + 512 + o) % 64 == 64 - split) begin
                  sector = n;
                  offset = o;
                  break;
                end
              end
            end
          end
          if (sector < 0) begin
            fail($sformatf("bench: no sector puts a %0d-byte pi across a beat boundary at split %0d", pi_bytes, split));
            return;
          end
          // a checked pi can be evicted in the middle, a stripped one must stay
          for (operation = OP_CHECK; operation <= OP_STRIP; operation++) begin
            victim = make_command(format_index, operation, offset, sector + 2, 0, 50);
            start_in_beat = victim.pi_start(sector) / 64;
            if (victim.pi_start(sector) % 64 != 64 - split) fail("bench: split pi arithmetic");
            // the others keep every stream busy while the victim waits with half a pi
            while (fillers.size() < streams) fillers.push_back(make_command(pick_of(0, 1, 11), pick_operation(1, 2, 2, 0),
                                                                            -3, 6, 0, 10));
            emit_beats(victim, start_in_beat + 1, 0);
            queue_gap(16);
            foreach (fillers[i]) emit_beats(fillers[i], 1 + rng.below(2), 0);
            // half of the cases send the victim's next beat right behind the beat that evicts it
            if (split % 2 == 1) queue_gap(4);
            emit_beats(victim, victim.beats, 0);
            for (int i = fillers.size() - 1; i >= 0; i--) begin
              if (fillers[i].scheduled == fillers[i].beats) fillers.delete(i);
            end
          end
        end
      end
      foreach (fillers[i]) emit_beats(fillers[i], fillers[i].beats, 0);
      fillers.delete();
      wait_idle("split pi");

      // one row in every bank of the context and resume memories, so that a save or a restore in the wrong bank
      // lands on a live row
      for (int round = 0; round < 3; round++) begin
        int row;
        row = rng.below(256);
        for (int tries = 0; tries < 256; tries++) begin
          bit taken;
          taken = 0;
          for (int k = 0; k < 8; k++) taken |= tag_reserved[256 * k + row];
          if (!taken) break;
          row = (row + 1) % 256;
        end
        list.delete();
        for (int k = 0; k < 8; k++) begin
          bench_command command;
          context_t fields;
          int tag;
          int format_index;
          tag = 256 * ((k + 3 * round) % 8) + row;
          if (tag_reserved[tag]) fail($sformatf("bench: tag %0d of the shared row is taken", tag));
          tag_reserved[tag] = 1'b1;
          format_index = pick(formats);
          fields = random_context(tag, format_index, pick_operation(1, 3, 3, 2), -3);
          command = make_command_context(tag, format_index, context_encode(fields), default_sectors(format_index) + 2,
                                         0, 30);
          command.setup = new();
          command.setup.word = command.context_word;
          command.setup.tag = tag;
          list.push_back(command);
        end
        policy = default_policy();
        policy.window = 8;
        policy.round_robin = round == 0;
        policy.pause_percent = 10;
        policy.pause_length = 20;
        residues_before = residue_beats;
        schedule(list, policy);
        wait_idle($sformatf("shared row %0d", row));
        $display("eviction: eight commands on row %0d of every bank, %0d residue beats", row,
                 residue_beats - residues_before);
      end

      // the victim is the least recently used stream, so each command of a full set is left the oldest in turn;
      // 9 or 10 beats of 512 + 8 with a pi inserted leave 8 bytes of residue
      for (int oldest = 0; oldest < streams; oldest++) begin
        bench_command group[$];
        bench_command newcomer;
        int gate;
        gate = gate_released + 1;
        for (int i = 0; i < streams; i++) begin
          group.push_back(make_command(0, OP_GENERATE, 0, 4, 0, 0));
          emit_beats(group[i], 9, 0);
        end
        queue_gap(20);
        for (int i = 0; i < streams; i++) if (i != oldest) emit_beats(group[i], 1, 0);
        queue_gap(20);
        newcomer = make_command(0, OP_GENERATE, 0, 2, 0, 0);
        emit_beats(newcomer, 1, 0);
        foreach (group[i]) emit_beats(group[i], group[i].beats, gate);
        emit_beats(newcomer, newcomer.beats, gate);
        while (newcomer.transferred == 0 && !failed) @(posedge clk);
        wait_cycles(40);
        foreach (group[i]) begin
          if (group[i].residues != ((i == oldest) ? 1 : 0))
            fail($sformatf("eviction: command %0d started %0d of %0d has %0d residue beats, but command %0d was the least recently used",
                           group[i].id, i, streams, group[i].residues, group[oldest].id));
        end
        gate_released = gate;
        wait_idle("least recently used");
      end

      // the source holds one more command while every stream waits for a pi
      holds_before = rule2_holds;
      list.delete();
      for (int i = 0; i < 3 * (streams + 1); i++) list.push_back(make_command(pick_of(11, 11, 4), OP_STRIP, -1, 3, 0, 30));
      policy = default_policy();
      policy.window = streams + 1;
      policy.hold_awaiting = 1;
      schedule(list, policy);
      wait_idle("held fifth command");
      $display("eviction: the source held a further command %0d times while %0d streams awaited pi",
               rule2_holds - holds_before, streams);
      if (rule2_holds == holds_before) fail("bench: the held-command case did not arise");
      log_check("eviction");

      // a stream with a held beat or a pending sector end is never the victim, even as the least recently used
      for (int kind = 0; kind < 2; kind++) begin
        bench_command waiting;
        bench_command group[$];
        bench_command newcomer;
        int gate;
        log_clear();
        gate = gate_released + 1;

        // 512 + 8 puts sector 0's pi at the start of beat 8, behind a complete output beat, and 512 + 13 with the
        // pi last splits sector 4's pi at byte 57 of a beat, where the output beat is not yet complete
        if (kind == 0) waiting = make_command(0, OP_STRIP, -2, 2, 0, 100);
        else waiting = make_command(13, OP_STRIP, -2, 6, 0, 100);
        emit_beats(waiting, (waiting.pi_start(kind == 0 ? 0 : 4) + 63) / 64, 0);
        if (!waiting.awaits_pi(64 * waiting.scheduled)) fail("bench: the oldest command does not wait for its pi");
        queue_gap(20);
        for (int i = 0; i < streams - 1; i++) begin
          group.push_back(make_command(0, OP_GENERATE, 0, 4, 0, 0));
          emit_beats(group[i], 9, 0);
        end
        queue_gap(20);
        newcomer = make_command(0, OP_GENERATE, 0, 2, 0, 0);
        emit_beats(newcomer, 1, 0);
        emit_beats(waiting, waiting.beats, gate);
        foreach (group[i]) emit_beats(group[i], group[i].beats, gate);
        emit_beats(newcomer, newcomer.beats, gate);
        while (newcomer.transferred == 0 && !failed) @(posedge clk);
        wait_cycles(40);
        if (waiting.residues != 0 || group[0].residues != 1)
          fail($sformatf("eviction: with command %0d %s and least recently used, command %0d has %0d residue beats and command %0d %0d, expected 0 and 1",
                         waiting.id, kind == 0 ? "holding a beat" : "pending a sector end", waiting.id,
                         waiting.residues, group[0].id, group[0].residues));
        gate_released = gate;
        wait_idle(kind == 0 ? "held beat never evicted" : "pending sector end never evicted");
        log_check(kind == 0 ? "held beat never evicted" : "pending sector end never evicted");
      end

      // a restored last beat that makes two output beats while more evicted commands than the four tag entries
      // wait for a sector's last data beat in the separate layout; it is still taken as its rows arrive
      begin
        bench_command waiting[$];
        bench_command newcomers[$];
        bench_command restored;
        log_clear();
        for (int i = 0; i < streams + 5; i++) begin
          waiting.push_back(make_command(10, OP_CHECK, 0, 2, 0, 0));
          emit_beats(waiting[i], 7, 0);
        end

        // 12 sectors of 517 bytes leave 60 bytes in the last beat, which the inserted pi takes to 68
        restored = make_command(13, OP_GENERATE, 0, 12, 0, 0);
        if (restored.beat_length(restored.beats - 1) != 60) fail("bench: the restored last beat is not 60 bytes");
        emit_beats(restored, restored.beats - 1, 0);
        for (int i = 0; i < streams; i++) begin
          newcomers.push_back(make_command(0, OP_GENERATE, 0, 2, 0, 0));
          emit_beats(newcomers[i], 1, 0);
        end
        queue_gap(20);
        emit_beats(restored, 1, 0);
        queue_gap(20);
        foreach (waiting[i]) emit_beats(waiting[i], waiting[i].beats, 0);
        foreach (newcomers[i]) emit_beats(newcomers[i], newcomers[i].beats, 0);
        latency_phase_max = 0;
        latency_phase_unjudged_max = 0;
        wait_idle("restored last beat with evicted commands awaiting metadata");
        $display("eviction: a restored last beat of two output beats behind %0d evicted commands awaiting metadata, latency at most %0d cycles",
                 streams + 5, latency_phase_max);
        if (restored.residues != 1)
          fail($sformatf("eviction: command %0d has %0d residue beats, so its last beat was not restored",
                         restored.id, restored.residues));
        log_check("restored last beat with evicted commands awaiting metadata");
      end

      run_loading_victim();
      stripped_pi_eviction();
      eviction_bank_setups();
      released_holder_victim();
      restore_bank_losses();
    endtask

    // A restored beat on the pins in context bank 4, whose command was evicted ahead of it, while a setup for
    // another tag of that bank meets the beat ahead of it and the evicted command's resume row is written about
    // then. The restore is the last data beat of a separate-layout sector with no metadata (512 + 0), taken
    // from its registered rows, or the last beat of a one-sector 512 + 8 generate command, which makes two
    // output beats. Each spacing moves both beats a cycle later against the eviction. Tags and sizes are fixed
    // and every case starts from an idle block, so the cycles are the same whatever the random values.
    task restore_bank_losses();
      logic [31:0] saved_format;
      int phase_max;
      saved_format = format_table[12];
      program_format(12, format_encode(512, 0, 1, 0, 1));
      phase_max = 0;
      for (int kind = 0; kind < 2; kind++) begin
        for (int spacing = 0; spacing < 5; spacing++) begin
          bench_command restored;
          bench_command fillers[$];
          setup_item setup;
          ingress_item item;
          int variant;
          string where;
          variant = 5 * kind + spacing;
          wait_idle("restore among bank losses");
          log_clear();
          restored = fixed_command(1045 + variant, (kind == 0) ? 12 : 0, (kind == 0) ? OP_PASS : OP_GENERATE, 1, 0);
          emit_beats(restored, restored.beats - 1, 0);
          queue_gap(20);
          for (int k = 0; k < streams; k++) begin
            fillers.push_back(fixed_command(1280 + 32 * variant + k, 0, OP_GENERATE, 2, 0));
            emit_beats(fillers[k], 1, 0);
          end
          queue_gap(4 + spacing);
          item = emit_beat(fillers[0], 0);
          setup = new();
          setup.tag = 1098 + variant;
          setup.word = context_encode(random_context(setup.tag, 0, OP_PASS, 0));
          queue_setup(setup);
          setup.meet = 1'b1;
          item.meet = 1'b1;
          item.meet_setup = setup;
          emit_beats(restored, 1, 0);
          foreach (fillers[k]) emit_beats(fillers[k], fillers[k].beats, 0);
          latency_phase_max = 0;
          wait_idle("restore among bank losses");
          where = $sformatf("%s restored %0d cycles after the setup, spacing %0d",
                            (kind == 0) ? "512 + 0 separate" : "512 + 8 generate",
                            restored.in_beat_cycle[restored.beats - 1] - setup.transfer_cycle, spacing);
          $display("eviction: %s, latency at most %0d cycles", where, latency_phase_max);
          if (latency_phase_max > phase_max) phase_max = latency_phase_max;
          log_check(where);
        end
      end
      program_format(12, saved_format);
      $display("eviction: restores among bank losses, latency at most %0d cycles", phase_max);
    endtask

    // Every stream but one holds a stripped beat for its pi, a beat takes the last stream, and the next beat needs
    // a stream in the cycle after. The only victim is the stream that is still loading its context. The next beat
    // is a first beat, a restore, or a restored generate last beat that makes two output beats. The last kind runs
    // only with +loading_two_beats, because its second output beat leaves after 13 cycles (review case R24).
    task run_loading_victim();
      string kinds[3] = '{"first beat", "restore", "restored last beat of two output beats"};
      int kind_count;
      kind_count = $test$plusargs("loading_two_beats") ? 3 : 2;
      for (int kind = 0; kind < kind_count; kind++) begin
        bench_command holders[$];
        bench_command other;
        bench_command taker;
        bench_command waiter;
        log_clear();
        // after 15 beats a two-sector generate command has 8 bytes of residue, which its eviction sends
        waiter = make_command(0, (kind == 2) ? OP_GENERATE : OP_PASS, 0, 2, 0, 0);
        // the taker is evicted after its first beat, and its inserted guards show the state that was saved
        taker = make_command(0, OP_GENERATE, 0, 2, 0, 0);
        for (int i = 0; i < streams - 1; i++) holders.push_back(make_command(0, OP_STRIP, 0, 2, 0, 0));

        // a holder evicts the waiter, and the other command frees the stream that the taker takes
        if (kind != 0) begin
          other = make_command(0, OP_PASS, 0, 1, 0, 0);
          emit_beats(waiter, waiter.beats - 1, 0);
          emit_beats(other, 1, 0);
        end
        queue_gap(20);
        foreach (holders[i]) emit_beats(holders[i], 8, 0);
        if (kind != 0) emit_beats(other, other.beats, 0);
        emit_beats(taker, 1, 0);
        emit_beats(waiter, 1, 0);
        queue_gap(20);
        foreach (holders[i]) emit_beats(holders[i], holders[i].beats, 0);
        emit_beats(taker, taker.beats, 0);
        emit_beats(waiter, waiter.beats, 0);
        latency_phase_max = 0;
        wait_idle($sformatf("loading victim, %s", kinds[kind]));
        $display("eviction: %s behind a beat that took the last stream, %0d cycles after the taker, latency at most %0d cycles",
                 kinds[kind], waiter.in_beat_cycle[(kind == 0) ? 0 : waiter.beats - 1] - taker.in_beat_cycle[0],
                 latency_phase_max);
        if (kind == 2 && waiter.residues != 1)
          fail($sformatf("eviction: command %0d has %0d residue beats, so it was not restored", waiter.id,
                         waiter.residues));
        log_check($sformatf("loading victim, %s", kinds[kind]));
      end
    endtask

    // With 512 + 56 and the 64-bit guard, sector 1's PI starts at byte 56 of beat 16 behind 40 residue bytes, and
    // the last beat holds its other 8 bytes only. The command must keep its stream, and its residue, until then.
    task stripped_pi_eviction();
      bench_command waiting;
      bench_command others[$];
      logic [31:0] saved_format;
      log_clear();
      saved_format = format_table[12];
      program_format(12, format_encode(512, 56, 0, 1, 1));
      waiting = make_command(12, OP_STRIP, 0, 1, 528, 0);
      emit_beats(waiting, waiting.beats - 1, 0);
      if (!waiting.awaits_pi(64 * waiting.scheduled)) fail("bench: the stripped command does not wait for its pi");
      for (int i = 0; i < streams; i++) begin
        others.push_back(make_command(0, OP_GENERATE, 0, 2, 0, 0));
        queue_gap(20);
        emit_beats(others[i], 1, 0);
      end
      emit_beats(waiting, 1, 0);
      foreach (others[i]) emit_beats(others[i], others[i].beats, 0);
      wait_idle("stripped pi in a last beat after an eviction");
      if (waiting.residues != 0)
        fail($sformatf("eviction: command %0d awaiting its pi left %0d residue beats", waiting.id, waiting.residues));
      log_check("stripped pi in a last beat after an eviction");
      program_format(12, saved_format);
    endtask

    // Every stream holds a stripped beat for its PI (512 + 8, eight beats each, every sector corrupted). The first
    // holder's next beat completes its PI, and a new command's first beat follows it in the next cycle, while that
    // beat is still in stage 2. The holder is the only victim and must be evicted at once, so that the first beat
    // leaves within 12 cycles. Its held beat then takes the check result a cycle ahead of the flush.
    task released_holder_victim();
      bench_command holders[$];
      bench_command newcomer;
      int spacing;
      log_clear();
      for (int i = 0; i < streams; i++) begin
        holders.push_back(make_command(0, OP_STRIP, 0, 2, 0, 100));
        emit_beats(holders[i], 8, 0);
      end
      newcomer = make_command(0, OP_PASS, 0, 2, 0, 0);
      queue_gap(20);
      emit_beats(holders[0], 1, 0);
      emit_beats(newcomer, 1, 0);
      queue_gap(20);
      foreach (holders[i]) emit_beats(holders[i], holders[i].beats, 0);
      emit_beats(newcomer, newcomer.beats, 0);
      latency_phase_max = 0;
      wait_idle("first beat behind the beat that completes a held pi");
      spacing = newcomer.in_beat_cycle[0] - holders[0].in_beat_cycle[8];
      $display("eviction: first beat %0d cycles behind the beat that completes a held pi, latency at most %0d cycles",
               spacing, latency_phase_max);
      if (spacing != 1) fail("bench: the first beat did not follow the beat that completes the held pi");
      if (holders[0].residues != 1)
        fail($sformatf("eviction: command %0d has %0d residue beats, so the first beat did not evict it",
                       holders[0].id, holders[0].residues));
      log_check("first beat behind the beat that completes a held pi");
    endtask

    // protocol errors and races on one tag
    function bench_command sweep_command(int tag);
      bench_command command;
      tag_reserved[tag] = 1'b1;
      command = make_command_context(tag, 0, context_encode(random_context(tag, 0, OP_PASS, -3)), 0, 65 + rng.below(63), 0);
      command.setup = new();
      command.setup.word = command.context_word;
      command.setup.tag = tag;
      queue_setup(command.setup);
      return command;
    endfunction

    // setups for a tag whose last beat is in, while that beat still waits at ingress
    task protocol_closed_setups();
      bench_command command;
      bench_command second;
      bench_command others[$];
      setup_item accepted;
      ingress_item item;

      program_format(8, format_encode(512, 28, 1, 0, 1));
      program_format(12, format_encode(512, 61, 1, 0, 1));

      // the last beat waits for metadata sent 13 cycles late
      log_clear();
      md_mode = 2;
      command = make_command(8, OP_CHECK, 10, 1, 0, 0);
      emit_beats(command, command.beats, 0);
      md_queue[$].delay = 12;
      accepted = new();
      accepted.tag = command.tag;
      accepted.word = context_encode(random_context(command.tag, 8, OP_GENERATE, -3));
      queue_setup(accepted);
      accepted.after = command.items[command.beats - 1];
      accepted.after_cycles = 4;
      second = make_command_reuse(command.tag, 2, 0, 0);
      emit_beats(second, second.beats, 0);
      wait_idle("setup behind a last beat that waits for metadata");
      md_mode = 1;
      log_check("setup behind a last beat that waits for metadata");

      // the last beat is restored, and the setup meets it or follows it by one to three cycles
      for (int spacing = 0; spacing < 4; spacing++) begin
        log_clear();
        others.delete();
        command = make_command(12, OP_CHECK, -3, 1, 0, 0);
        emit_beats(command, command.beats - 1, 0);
        for (int i = 0; i < streams; i++) begin
          others.push_back(make_command(0, OP_GENERATE, 0, 2, 0, 0));
          emit_beats(others[i], 1, 0);
        end
        queue_gap(2);
        accepted = new();
        accepted.tag = command.tag;
        accepted.word = context_encode(random_context(command.tag, 12, OP_STRIP, -3));
        item = emit_beat(command, 0);
        queue_setup(accepted);
        if (spacing == 0) begin
          accepted.meet = 1'b1;
          item.meet = 1'b1;
          item.meet_setup = accepted;
        end
        else begin
          accepted.after = item;
          accepted.after_cycles = spacing;
        end
        foreach (others[i]) emit_beats(others[i], others[i].beats, 0);
        second = make_command_reuse(command.tag, 2, 0, 0);
        emit_beats(second, second.beats, 0);
        wait_idle($sformatf("setup %0d cycles behind a restored last beat", spacing));
        log_check($sformatf("setup %0d cycles behind a restored last beat", spacing));
      end
      standard_formats();
      program_formats();
    endtask

    // a command on a fixed tag at PI offset 0, so that the skid-register phase plays the same cycles whatever
    // the random values
    function bench_command fixed_command(int tag, int format_index, int operation, int sectors, int partial);
      bench_command command;
      context_t fields;
      tag_reserved[tag] = 1'b1;
      fields = random_context(tag, format_index, operation, 0);
      command = make_command_context(tag, format_index, context_encode(fields), sectors, partial, 0);
      command.setup = new();
      command.setup.word = command.context_word;
      command.setup.tag = tag;
      return command;
    endfunction

    // A beat waits in the skid register only while the beat in stage 1 stays, and a wait for status room leaves
    // the input open, with the command port closed. So a protocol error that waits for room holds a restore in
    // the skid register, and the chain behind it ends in a target beat that waits there for one cycle with
    // every ready high, as the port reopens. The restore waits a cycle for its rows, since its command awaits a
    // separate-layout sector end, and its command's next beat waits in the skid register and then a cycle in
    // stage 1 behind it. The cycles rest on the pipeline's timing, so tags and sizes are fixed, each case starts
    // from an idle block, and skid_release checks that the case was reached. held lists commands evicted with
    // the restored one, each ahead of its last beat. With base at 0 or more, a one-beat command first makes the
    // case start an odd number of transfers after base, which puts the target into the other stage-1 entry.
    task skid_stop(string where, int base, bench_command target, bench_command held[$],
                   output bench_command restored, output ingress_item marker, output ingress_item follower,
                   output int transfers);
      bench_command starters[$];
      bench_command filler;
      setup_item raw;
      ingress_item item;
      int fillers;
      wait_idle(where);
      log_clear();
      fillers = (base >= 0) ? (in_beats - base + 1) % 2 : 0;
      for (int i = 0; i < fillers; i++) begin
        filler = fixed_command(1700, 0, OP_PASS, 0, 10);
        emit_beats(filler, 1, 0);
        wait_idle(where);
      end
      transfers = in_beats;

      // contexts, including the protocol errors' tag, whose row is read like any other
      restored = fixed_command(785, 2, OP_PASS, 2, 0);
      for (int t = 1600; t < 1602; t++) begin
        raw = new();
        raw.tag = t;
        raw.word = context_encode(random_context(raw.tag, 0, OP_PASS, 0));
        queue_setup(raw);
      end
      queue_setup(restored.setup);
      if (target != null && !target.setup.queued) queue_setup(target.setup);
      foreach (held[i]) queue_setup(held[i].setup);
      wait_setups_done();
      wait_cycles(8);

      // evictions, so that the restored command's next beat is a sector's last data beat
      emit_beats(restored, 7, 0);
      foreach (held[i]) emit_beats(held[i], held[i].beats - 1, 0);
      for (int k = 0; k < streams; k++) begin
        starters.push_back(fixed_command(1280 + k, 0, OP_GENERATE, 2, 0));
        emit_beats(starters[k], 1, 0);
      end
      foreach (starters[k]) emit_beats(starters[k], starters[k].beats, 0);
      while (starters[streams - 1].transferred < starters[streams - 1].beats && !failed) @(posedge clk);
      wait_cycles(40);

      // status stop, the marker taking the last room
      sts_low_until = cycle + 1000000;
      for (int i = 0; i < 13; i++) item = queue_raw(1600, 1'b0, 1'b0, 0);
      queue_gap(30);
      marker = queue_raw(1600, 1'b0, 1'b0, 0);
      item = queue_raw(1601, 1'b0, 1'b0, 0);
      emit_beats(restored, 1, 0);
      follower = emit_beat(restored, 0);
    endtask

    // sts_ready returns 5 cycles after the marker and is low again in the transfer cycle of the restored
    // command's next beat, which leaves 13 cycles after its transfer. The interface's limit does not cover that
    // beat, since the status queue has not drained, and the bench then leaves it unjudged. The target is judged.
    task skid_release(string where, bench_command restored, ingress_item marker, ingress_item follower,
                      ingress_item target);
      int start;
      int left;
      emit_beats(restored, restored.beats, 0);
      while (marker.transfer_cycle < 0 && !failed) @(negedge clk);
      start = marker.transfer_cycle;
      sts_low_until = start + 5;
      @(negedge clk);
      while (cycle < start + 8 && !failed) @(negedge clk);
      if (cycle != start + 8) fail($sformatf("bench: %s: sts_ready set late", where));
      #(period_ns / 4.0);
      sts_low_until = start + 10;
      while (restored.out_position < 64 * (follower.beat + 1) && !failed) @(negedge clk);
      left = cycle;
      wait_idle(where);
      $display("%s: restore %0d, next beat %0d and target %0d cycles after the protocol error that took the last status room, next beat out after %0d cycles",
               where, restored.in_beat_cycle[follower.beat - 1] - start, follower.transfer_cycle - start,
               target.transfer_cycle - start, left - follower.transfer_cycle);
      if (restored.in_beat_cycle[follower.beat - 1] > start + 5)
        fail($sformatf("bench: %s: the restore came after sts_ready returned", where));
      if (follower.transfer_cycle != start + 10)
        fail($sformatf("bench: %s: the restored command's next beat came %0d cycles after the protocol error that took the last status room, not 10",
                       where, follower.transfer_cycle - start));
      if (left - follower.transfer_cycle != 13)
        fail($sformatf("bench: %s: the restored command's next beat left %0d cycles after its transfer, not 13", where,
                       left - follower.transfer_cycle));
      if (target.transfer_cycle != follower.transfer_cycle + 2)
        fail($sformatf("bench: %s: the target came %0d cycles behind the restored command's next beat, not 2", where,
                       target.transfer_cycle - follower.transfer_cycle));
    endtask

    // setups for a tag whose beat waits one cycle in the skid register (skid_stop): a first beat (refused), a
    // restored last beat (accepted without reaching it) and a one-beat command (accepted), each in both
    // stage-1 entries, and a setup one cycle behind a one-beat command, which has then moved to stage 1
    task protocol_skid_setups();
      bench_command command;
      bench_command second;
      bench_command restored;
      bench_command held[$];
      setup_item setup;
      ingress_item item;
      ingress_item marker;
      ingress_item follower;
      string where;
      int base;
      int start;

      // first beats
      base = -1;
      for (int i = 0; i < 2; i++) begin
        where = $sformatf("setup meeting a first beat in the skid register, case %0d", i);
        command = fixed_command(769 + i, 1, OP_CHECK, 1, 0);
        held.delete();
        skid_stop(where, base, command, held, restored, marker, follower, start);
        base = start;
        item = emit_beat(command, 0);
        setup = new();
        setup.tag = command.tag;
        setup.word = context_encode(random_context(command.tag, 1, OP_STRIP, 0));
        setup.refused = 1'b1;
        queue_setup(setup);
        setup.meet = 1'b1;
        item.meet = 1'b1;
        item.meet_setup = setup;
        emit_beats(command, command.beats, 0);
        second = make_command_reuse(command.tag, 1, 0, 0);
        emit_beats(second, second.beats, 0);
        skid_release(where, restored, marker, follower, item);
        log_check(where);
      end

      // restored last beats
      base = -1;
      for (int i = 0; i < 2; i++) begin
        where = $sformatf("setup meeting a restored last beat in the skid register, case %0d", i);
        command = fixed_command(1041 + i, 11, OP_CHECK, 1, 0);
        held.delete();
        held.push_back(command);
        skid_stop(where, base, null, held, restored, marker, follower, start);
        base = start;
        item = emit_beat(command, 0);
        setup = new();
        setup.tag = command.tag;
        setup.word = context_encode(random_context(command.tag, 11, OP_STRIP, 0));
        queue_setup(setup);
        setup.meet = 1'b1;
        item.meet = 1'b1;
        item.meet_setup = setup;
        second = make_command_reuse(command.tag, 2, 0, 0);
        emit_beats(second, second.beats, 0);
        skid_release(where, restored, marker, follower, item);
        log_check(where);
      end

      // one-beat commands, which close with the transfer of their beat
      base = -1;
      for (int i = 0; i < 3; i++) begin
        where = $sformatf("setup meeting a one-beat command, case %0d", i);
        if (i == 2) where = "setup one cycle behind a one-beat command";
        command = fixed_command(801 + i, 0, OP_CHECK, 0, 40);
        held.delete();
        skid_stop(where, (i == 1) ? base : -1, command, held, restored, marker, follower, start);
        base = start;
        item = emit_beat(command, 0);
        setup = new();
        setup.tag = command.tag;
        setup.word = context_encode(random_context(command.tag, 0, OP_STRIP, 0));
        queue_setup(setup);
        if (i < 2) begin
          setup.meet = 1'b1;
          item.meet = 1'b1;
          item.meet_setup = setup;
        end
        else begin
          setup.after = item;
          setup.after_cycles = 1;
        end
        second = make_command_reuse(command.tag, 0, 40, 0);
        emit_beats(second, second.beats, 0);
        skid_release(where, restored, marker, follower, item);
        if (setup.transfer_cycle != item.transfer_cycle + ((i < 2) ? 0 : 1))
          fail($sformatf("bench: %s: the setup came %0d cycles after the beat", where,
                         setup.transfer_cycle - item.transfer_cycle));
        log_check(where);
      end
    endtask

    // One-beat commands on fresh tags at a beat a cycle, every egress ready high. Each returns a status word,
    // so the status port must pass a word a cycle for the beats to stay within the latency limit.
    task protocol_short_commands();
      bench_command list[$];
      int span;

      for (int i = 0; i < 40; i++) begin
        list.push_back(make_command(0, OP_PASS, 0, 0, 10, 0));
        queue_setup(list[i].setup);
      end
      wait_setups_done();
      wait_cycles(8);
      latency_phase_max = 0;
      foreach (list[i]) emit_beats(list[i], 1, 0);
      wait_idle("one-beat commands");
      span = list[39].in_beat_cycle[0] - list[0].in_beat_cycle[0] + 1;
      $display("protocol: 40 one-beat commands taken over %0d cycles, latency at most %0d cycles", span,
               latency_phase_max);
      log_check("one-beat commands");
    endtask

    task run_protocol();
      bench_command list[$];
      bench_command command;
      bench_command second;
      policy_t policy;
      setup_item refused;
      ingress_item item;
      int tag;

      // a setup for an open tag is refused on every tag, two commands at a time
      begin
        bench_command pair[2];
        bench_command next_pair[2];
        setup_item refusals[2];
        ingress_item opened[2];
        for (int k = 0; k < 2; k++) next_pair[k] = sweep_command(k);
        for (int base = 0; base < 2048; base += 2) begin
          pair = next_pair;
          if (base + 2 < 2048) for (int k = 0; k < 2; k++) next_pair[k] = sweep_command(base + 2 + k);
          for (int k = 0; k < 2; k++) opened[k] = emit_beat(pair[k], 0);
          for (int k = 0; k < 2; k++) begin
            refusals[k] = new();
            refusals[k].tag = pair[k].tag;
            refusals[k].word = context_encode(random_context(pair[k].tag, 1, OP_GENERATE, -1));
            refusals[k].refused = 1'b1;
            queue_setup(refusals[k]);
            refusals[k].after = opened[k];
            refusals[k].after_cycles = 5;
          end
          for (int k = 0; k < 2; k++) begin
            item = emit_beat(pair[k], 0);
            item.wait_setup = refusals[k];
            item.wait_cycles = 1;
          end
        end
        wait_idle("a setup on every open tag");
      end

      // a setup for a closed tag is accepted while a beat of that tag with no open command waits in the skid
      // register behind a sector's last data beat that waits for its metadata
      for (int i = 0; i < 4; i++) begin
        setup_item accepted;
        md_mode = 2;
        if (i % 2 == 1) begin
          tag = allocate_tag();
          item = queue_raw(tag, 1'b0, 1'b1, 0);
          tag_reserved[tag] = 1'b0;
        end
        command = make_command(10, OP_PASS, -3, 1, 0, 0);
        emit_beats(command, command.beats, 0);
        md_queue[$].delay = 20;
        tag = allocate_tag();
        item = queue_raw(tag, 1'b0, i < 2, 0);
        accepted = new();
        accepted.tag = tag;
        accepted.word = context_encode(random_context(tag, 0, OP_PASS, -3));
        queue_setup(accepted);
        accepted.after = item;
        accepted.after_cycles = 1 + i / 2;
        tag_reserved[tag] = 1'b0;
        wait_idle("a setup behind a beat with no open command");
        md_mode = 1;
      end

      // beats with no open command
      log_clear();
      tag = allocate_tag();
      item = queue_raw(tag, 1'b0, 1'b0, 0);
      queue_gap(20);
      item = queue_raw(tag, 1'b0, 1'b1, 0);
      tag_reserved[tag] = 1'b0;
      wait_idle("beat with no open command");
      log_check("beat with no open command");

      // a start on an open tag, with and without in_last
      log_clear();
      command = make_command(3, OP_STRIP, -1, 2, 0, 0);
      emit_beats(command, 10, 0);
      queue_gap(30);
      item = queue_raw(command.tag, 1'b1, 1'b0, 0);
      queue_gap(30);
      item = queue_raw(command.tag, 1'b1, 1'b1, 0);
      emit_beats(command, command.beats, 0);
      wait_idle("start on an open tag");
      log_check("start on an open tag");

      // a setup for an open tag is refused, and the next command keeps the old context
      log_clear();
      command = make_command(1, OP_CHECK, -2, 6, 0, 0);
      emit_beats(command, 3, 0);
      refused = new();
      refused.tag = command.tag;
      refused.word = context_encode(random_context(command.tag, 4, OP_GENERATE, -1));
      refused.refused = 1'b1;
      queue_setup(refused);
      refused.after = command.items[1];
      refused.after_cycles = 6;
      item = emit_beat(command, 0);
      item.wait_setup = refused;
      item.wait_cycles = 6;
      emit_beats(command, command.beats, 0);
      second = make_command_reuse(command.tag, 4, 0, 30);
      emit_beats(second, second.beats, 0);
      wait_idle("setup on an open tag");
      log_check("setup on an open tag");

      // a setup in the same cycle as the tag's first beat
      log_clear();
      command = make_command_reuse(second.tag, 3, 0, 0);
      refused = new();
      refused.tag = command.tag;
      refused.word = context_encode(random_context(command.tag, 0, OP_STRIP, -1));
      refused.refused = 1'b1;
      refused.meet = 1'b1;
      queue_setup(refused);
      emit_beats(command, 1, 0);
      command.items[0].meet = 1'b1;
      command.items[0].meet_setup = refused;
      emit_beats(command, command.beats, 0);
      wait_idle("setup meeting a first beat");
      log_check("setup meeting a first beat");

      // a new context for a closed tag takes effect
      command = make_command_reuse(second.tag, 2, 0, 0);
      emit_beats(command, command.beats, 0);
      tag_reserved[second.tag] = 1'b1;
      command = make_command_context(second.tag, 2, context_encode(random_context(second.tag, 2, OP_GENERATE, -2)), 3, 0,
                                     0);
      command.setup = new();
      command.setup.word = command.context_word;
      command.setup.tag = command.tag;
      emit_beats(command, command.beats, 0);
      for (int i = 0; i < 3; i++) begin
        command = make_command_reuse(second.tag, 1 + i, 0, 0);
        emit_beats(command, command.beats, 0);
      end
      wait_idle("fields reuse");

      // setups into the context bank that streaming beats read
      list.delete();
      command = make_command(4, OP_CHECK, -2, 3, 0, 0);
      emit_beats(command, 20, 0);
      for (int i = 0; i < 12; i++) begin
        int bank_tag;
        bench_command next;
        context_t fields;
        bank_tag = (command.tag & 32'h700) | rng.below(256);
        if (tag_reserved[bank_tag]) continue;
        tag_reserved[bank_tag] = 1'b1;
        fields = random_context(bank_tag, 0, pick_operation(1, 1, 1, 1), -3);
        next = make_command_context(bank_tag, 0, context_encode(fields), 2, 0, 20);
        next.setup = new();
        next.setup.word = next.context_word;
        next.setup.tag = bank_tag;
        queue_setup(next.setup);
        list.push_back(next);
      end
      emit_beats(command, command.beats, 0);
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      wait_idle("setups into a busy fields bank");

      // length errors
      log_clear();
      list.delete();
      for (int i = 0; i < 8; i++) list.push_back(make_command(pick_of(0, 2, 3, 10, 13), i % 4, -3, rng.range(0, 2),
                                                              1 + rng.below(500), 0));
      for (int i = list.size() - 1; i >= 0; i--) if (list[i].partial_bytes == 0) list.delete(i);
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      wait_idle("length errors");
      log_check("length errors");

      // traffic resumed after a core reset
      list.delete();
      for (int i = 0; i < 2 * streams; i++) list.push_back(make_command(pick_of(0, 2, 3, 4, 10), pick_operation(1, 1, 1, 1),
                                                                        -3, 4, 0, 20));
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      wait_cycles(150);
      begin
        int old_tags[$];
        setup_item kept;
        kept = tag_setup[second.tag];
        foreach (open_list[i]) old_tags.push_back(open_list[i].tag);
        pulse_resets(1'b1, 1'b0, RESET_MINIMUM_NS);
        wait_core_ready();
        program_formats();
        foreach (old_tags[i]) item = queue_raw(old_tags[i], 1'b0, rng.chance(50), 0);

        // contexts keep their contents through a reset
        tag_setup[second.tag] = kept;
        command = make_command_reuse(second.tag, 2, 0, 20);
        emit_beats(command, command.beats, 0);
      end
      list.delete();
      for (int i = 0; i < 2 * streams; i++) list.push_back(make_command(pick_of(0, 2, 3, 4, 10), pick_operation(1, 1, 1, 1),
                                                                        -3, 3, 0, 20));
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      wait_idle("traffic after a core reset");
      log_check("traffic after a core reset");

      // refused setups alone fill the status queue during a long sts_ready stall
      begin
        int gate;
        int waited;
        int longest;
        log_clear();
        command = make_command(3, OP_GENERATE, -1, 1, 0, 0);
        emit_beats(command, 1, 0);
        for (int i = 0; i < 40; i++) begin
          refused = new();
          refused.tag = command.tag;
          refused.word = context_encode(random_context(command.tag, pick_of(0, 1, 2), pick_operation(1, 1, 1, 1), -3));
          refused.refused = 1'b1;
          queue_setup(refused);
          refused.after = command.items[0];
          refused.after_cycles = 6;
        end
        gate = gate_released + 1;
        emit_beats(command, command.beats, gate);
        sts_low_until = cycle + 1500;
        waited = 0;
        longest = 0;
        for (int k = 0; k < 1500 && !failed; k++) begin
          @(posedge clk);
          waited = (cmd_valid && !cmd_ready) ? waited + 1 : 0;
          if (waited > longest) longest = waited;
        end
        wait_setups_done();
        gate_released = gate;
        wait_idle("refused setups in a status stall");
        $display("protocol: a refused setup waited at most %0d cycles at the command port during a status stall",
                 longest);
        if (longest < 100) fail("bench: refused setups did not fill the status queue during the status stall");
        log_check("refused setups in a status stall");
      end

      protocol_closed_setups();
      protocol_skid_setups();
      protocol_short_commands();
    endtask

    // egress stalls, metadata lead and lag, latency before and after stalls
    task run_stalls();
      bench_command list[$];
      policy_t policy;
      int lengths[$] = '{1, 2, 3, 4, 6, 8, 12, 16, 32, 64, 150};
      int formats[$] = '{0, 1, 2, 3, 5, 10, 11, 14};

      // latency before any stall
      list.delete();
      for (int i = 0; i < 4 * streams; i++) list.push_back(make_command(pick(formats), pick_operation(1, 2, 2, 2), -3,
                                                                        3, 0, 20));
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      latency_phase_max = 0;
      latency_phase_unjudged_max = 0;
      wait_idle("before stalls");
      $display("stalls: latency before any stall at most %0d cycles, %0d where not judged", latency_phase_max,
               latency_phase_unjudged_max);

      // one out_ready stall of each length, then steady traffic
      foreach (lengths[l]) begin
        list.delete();
        for (int i = 0; i < 2 * streams; i++) list.push_back(make_command(pick(formats), pick_operation(1, 2, 2, 2), -3,
                                                                          3, 0, 20));
        policy = default_policy();
        policy.window = streams;
        schedule(list, policy);
        wait_cycles(60);
        out_low_until = cycle + lengths[l];
        wait_cycles(lengths[l] + 1);
        latency_phase_max = 0;
        latency_phase_unjudged_max = 0;
        wait_idle($sformatf("stall of %0d", lengths[l]));
        $display("stalls: after an out_ready stall of %0d cycles, latency at most %0d cycles, %0d where not judged",
                 lengths[l], latency_phase_max, latency_phase_unjudged_max);
      end

      // long stalls on each egress port
      for (int port = 0; port < 3; port++) begin
        list.delete();
        for (int i = 0; i < 40; i++) begin
          int format_index;
          format_index = (port == 2) ? pick_of(2, 5, 10, 14) : pick(formats);
          list.push_back(make_command(format_index, pick_operation(1, 2, 2, 2), -3, (port == 1) ? 1 : 2, 0, 20));
        end
        policy = default_policy();
        policy.window = streams;
        schedule(list, policy);
        wait_cycles(40);
        case (port)
          0: out_low_until = cycle + 1500;
          1: sts_low_until = cycle + 1500;
          default: mdo_low_until = cycle + 1500;
        endcase
        latency_phase_max = 0;
        latency_phase_unjudged_max = 0;

        // every output beat whose input is in has been buffered, and they leave one a cycle
        if (port == 0) begin
          int blocked;
          int run;
          int buffered;
          wait_cycles(1499);
          blocked = in_wait_run;
          buffered = complete_beats();
          run = 0;
          for (int k = 0; k < 200 && !failed; k++) begin
            @(posedge clk);
            if (out_run > run) run = out_run;
            if (out_run == 0 && k > 1) break;
          end
          $display("stalls: %0d beats left back to back after a long out_ready stall, %0d were complete", run, buffered);
          if (blocked >= 100 && run < buffered)
            fail($sformatf("%0d beats left back to back after a long out_ready stall, but %0d were complete", run,
                           buffered));
        end
        wait_idle($sformatf("long stall on port %0d", port));
        $display("stalls: a long stall of ready on egress port %0d (out, sts, mdo), latency at most %0d cycles, %0d where not judged",
                 port, latency_phase_max, latency_phase_unjudged_max);
      end

      // the incoming buffer takes its full lead while the data waits, with the words in four runs of tags
      list.delete();
      for (int i = 0; i < 4; i++) list.push_back(make_command(2, pick_operation(1, 0, 1, 1), -3, 10, 0, 0));
      md_mode = 0;
      policy = default_policy();
      policy.window = 1;
      policy.gate = gate_released + 1;
      schedule(list, policy);
      begin
        int start_words;
        int waited;
        start_words = md_words_sent;
        waited = 0;
        for (int k = 0; k < 3000 && waited < 100 && md_queue.size() > 0 && !failed; k++) begin
          @(posedge clk);
          waited = (mdi_valid && !mdi_ready) ? waited + 1 : 0;
        end
        $display("stalls: %0d metadata words taken ahead of their data", md_words_sent - start_words);
        if (md_words_sent - start_words < MD_BUFFER_WORDS)
          fail($sformatf("mdi_ready low after %0d words ahead of their data, in 4 runs of tags",
                         md_words_sent - start_words));
      end
      gate_released++;
      wait_idle("metadata lead");
      md_mode = 1;

      // the outgoing buffer fills during a long mdo stall before the credit stops ingress
      list.delete();
      for (int i = 0; i < 40; i++) list.push_back(make_command(2, pick_operation(1, 1, 1, 0), -3, 2, 0, 0));
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      mdo_low_until = cycle + 1500;
      wait_cycles(1400);
      $display("stalls: %0d outgoing metadata words held during a long mdo stall, input waiting %0d",
               mdo_words_committed - mdo_words_out, in_queue.size());
      if (in_queue.size() > 0 && mdo_words_committed - mdo_words_out < MD_BUFFER_WORDS - MDO_CREDIT_WORDS)
        fail($sformatf("ingress stopped with %0d outgoing metadata words held during an mdo stall",
                       mdo_words_committed - mdo_words_out));
      wait_idle("outgoing metadata capacity");

      // metadata far ahead of its data, then late
      for (int mode = 0; mode < 2; mode++) begin
        list.delete();
        for (int i = 0; i < 24; i++) list.push_back(make_command(pick_of(2, 10, 14, 5), pick_operation(1, 2, 2, 2), -3,
                                                                 rng.range(2, 6), 0, 20));
        md_mode = mode == 0 ? 0 : 2;
        md_delay_max = mode == 0 ? 0 : 40;
        policy = default_policy();
        policy.window = streams;
        policy.gap_percent = mode == 0 ? 0 : 10;
        policy.max_gap = 10;
        schedule(list, policy);
        latency_phase_max = 0;
        latency_phase_unjudged_max = 0;
        wait_idle(mode == 0 ? "early metadata" : "late metadata");
        if (mode == 0) $display("stalls: early metadata, latency at most %0d cycles, %0d where not judged", latency_phase_max,
                                latency_phase_unjudged_max);
        else $display("stalls: late metadata, latency at most %0d cycles, %0d where not judged", latency_phase_max,
                      latency_phase_unjudged_max);
      end
      md_mode = 1;
      md_delay_max = 0;

      // random readies on every egress port
      list.delete();
      for (int i = 0; i < 32; i++) list.push_back(make_command(pick(formats), pick_operation(1, 2, 2, 2), -3, 2, 0, 20));
      out_low_percent = 40;
      sts_low_percent = 60;
      mdo_low_percent = 50;
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      wait_idle("random readies");
      out_low_percent = 0;
      sts_low_percent = 0;
      mdo_low_percent = 0;

      // inserted pi on short sectors puts two beats into the expansion buffer in one cycle, at every entry
      list.delete();
      for (int i = 0; i < 60; i++) list.push_back(make_command(pick_of(0, 1, 13, 11), OP_GENERATE, -3, rng.range(4, 10),
                                                               0, 0));
      out_low_percent = 35;
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      wait_idle("random out_ready with inserted pi");
      out_low_percent = 0;
      log_check("stalls");

      run_metadata_burst();
      stalls_outgoing_drain();
      stalls_drain_ready();
    endtask

    // Separate-layout commands with eight outgoing words a sector run on every stream through a long mdo_ready
    // stall, which fills the outgoing buffer's flop queue and macro, and go on after it. While the macro drains,
    // the flop queue frees a word only every other cycle, so ingress must leave gaps until a sector's last data
    // beat taken after the stall finds its room at once.
    task stalls_outgoing_drain();
      bench_command list[$];
      policy_t policy;

      for (int i = 0; i < 24; i++) list.push_back(make_command(2, OP_PASS, -3, 6, 0, 0));
      policy = default_policy();
      policy.window = streams;
      policy.round_robin = 1;
      schedule(list, policy);
      mdo_low_until = cycle + 400;
      latency_phase_max = 0;
      latency_phase_unjudged_max = 0;
      wait_idle("outgoing buffer drain");
      $display("stalls: traffic through and after an mdo_ready stall of 400 cycles, latency at most %0d cycles, %0d where not judged",
               latency_phase_max, latency_phase_unjudged_max);
      log_check("outgoing buffer drain");
    endtask

    // Round-robin traffic in pass and with inserted pi, stalled by out_ready after 24 beats. From the second
    // cycle of the stall in_ready stays low until the expansion buffer is empty and at most one beat is left in
    // the output registers, so when it first rises at most one output beat whose input is in may still be owed.
    task stalls_drain_ready();
      bench_command list[$];
      policy_t policy;
      int lengths[2] = '{16, 150};
      string traffic[2] = '{"pass", "generate"};
      int start_beats;
      int stalled;
      int opened;
      int resumed;
      int owed;

      for (int kind = 0; kind < 2; kind++) begin
        foreach (lengths[l]) begin
          list.delete();
          for (int i = 0; i < streams; i++)
            list.push_back(make_command(kind, kind == 0 ? OP_PASS : OP_GENERATE, 0, 8, 0, 0));
          policy = default_policy();
          policy.window = streams;
          policy.round_robin = 1;
          policy.gate = gate_released + 1;
          schedule(list, policy);
          wait_setups_done();
          wait_cycles(8);
          start_beats = in_beats;
          gate_released++;
          while (in_beats - start_beats < 24 && !failed) @(posedge clk);

          // at a falling edge in_ready shows the ready of the next rising edge, and the drivers take the stall at
          // this falling edge or the next
          @(negedge clk);
          stalled = cycle;
          out_low_until = cycle + lengths[l];
          opened = 0;
          while (cycle < out_low_until && !failed) begin
            @(negedge clk);
            if (cycle >= stalled + 3 && cycle < out_low_until && in_ready) opened++;
          end
          resumed = cycle;
          while (!in_ready && !failed && cycle - resumed < 1000) @(negedge clk);
          owed = complete_beats();
          $display("stalls: %s traffic, in_ready up %0d cycles after an out_ready stall of %0d, %0d output beats owed",
                   traffic[kind], cycle - resumed, lengths[l], owed);
          if (opened > 0)
            fail($sformatf("in_ready high in %0d cycles of an out_ready stall of %0d", opened, lengths[l]));
          if (!in_ready) fail($sformatf("in_ready low for 1000 cycles after an out_ready stall of %0d", lengths[l]));
          if (owed > 1)
            fail($sformatf("in_ready rose after an out_ready stall of %0d with %0d output beats still owed",
                           lengths[l], owed));
          wait_idle("drain after a stall");
        end
      end
    endtask

    // Twelve check commands in the separate layout send their metadata first, until mdi_ready falls, and then
    // their data round robin at a beat a cycle, so that sector ends meet while their words are still in the
    // macro. Ingress must leave gaps until each sector's words can reach the flop queue in time.
    task run_metadata_burst();
      bench_command list[$];
      policy_t policy;
      int entries[3] = '{12, 6, 7};
      int sizes[3] = '{64, 56, 48};
      logic [31:0] saved[3];
      int waited;

      foreach (entries[i]) begin
        saved[i] = format_table[entries[i]];
        program_format(entries[i], format_encode(512, sizes[i], 1, 1, 1));
      end
      for (int i = 0; i < 12; i++) list.push_back(make_command(entries[i % 3], OP_CHECK, 0, 6, 0, 0));
      md_mode = 0;
      policy = default_policy();
      policy.window = 12;
      policy.round_robin = 1;
      policy.gate = gate_released + 1;
      schedule(list, policy);

      waited = 0;
      for (int k = 0; k < 3000 && waited < 20 && md_queue.size() > 0 && !failed; k++) begin
        @(posedge clk);
        waited = (mdi_valid && !mdi_ready) ? waited + 1 : 0;
      end
      gate_released++;
      latency_phase_max = 0;
      latency_phase_unjudged_max = 0;
      wait_idle("metadata burst");
      $display("stalls: sector ends of twelve commands with their metadata sent first, latency at most %0d cycles",
               latency_phase_max);
      md_mode = 1;
      foreach (entries[i]) program_format(entries[i], saved[i]);
      log_check("metadata burst");
    endtask

    // every register, refused writes, log races
    // a format write while ingress is stopped by a full status queue, with command 72's first beat or its last
    // beat the newest one in
    task registers_stopped_writes();
      logic [31:0] old_value;
      logic [31:0] new_value;
      bench_command command;
      bench_command singles[$];
      int counts[3] = '{16, 15, 14};
      int last_in;
      bit open;

      old_value = format_encode(512, 16, 0, 1, 0);
      new_value = 32'h616;
      foreach (counts[c]) begin
        program_format(0, old_value);
        reg_write_word(ADDR_STATUS, 32'h3);
        singles.delete();
        for (int i = 0; i < counts[c]; i++) begin
          singles.push_back(make_command(0, OP_PASS, -3, 0, 10, 0));
          queue_setup(singles[i].setup);
        end
        command = make_command(0, OP_PASS, -3, 5, 0, 0);
        queue_setup(command.setup);
        wait_setups_done();
        wait_cycles(8);
        sts_low_until = cycle + 1000000;
        foreach (singles[i]) emit_beats(singles[i], 1, 0);
        emit_beats(command, command.beats, 0);
        last_in = cycle;
        while (cycle - last_in < 40 && !failed) begin
          @(posedge clk);
          if (in_valid && in_ready) last_in = cycle;
        end
        open = command.transferred > 0 && command.transferred < command.beats;
        $display("registers: with %0d commands ahead, ingress stopped after %0d of command %0d's %0d beats", counts[c],
                 command.transferred, command.id, command.beats);
        if (command.transferred == 0) fail("bench: ingress stopped ahead of the command");
        reg_write_word(ADDR_FORMAT, new_value);
        reg_expect(ADDR_FORMAT, 32'hFFFFFFFF, open ? old_value : new_value,
                   $sformatf("FORMAT written with %0d commands ahead", counts[c]));
        reg_expect(ADDR_STATUS, 32'h3, open ? 32'h1 : 32'h0, $sformatf("STATUS with %0d commands ahead", counts[c]));
        sts_low_until = cycle;
        wait_idle($sformatf("format write with %0d commands ahead", counts[c]));
      end
      format_table[0] = old_value;
      reg_write_word(ADDR_STATUS, 32'h3);
      standard_formats();
      program_formats();
    endtask

    // Format writes that no open command holds back: a format that no command uses, and formats whose last
    // command has transferred its last beat, which still waits at ingress on its stream or as a restore
    task registers_closed_writes();
      logic [31:0] old_value;
      logic [31:0] new_value;
      bench_command command;
      bench_command others[$];
      bench_command singles[$];
      string where;
      int last_in;
      int count;

      old_value = format_encode(512, 16, 0, 1, 0);
      new_value = 32'h616;
      for (int c = 0; c < 5 && !failed; c++) begin
        count = (c == 0) ? 17 : (c % 2 == 1) ? 16 : 15;
        where = $sformatf("format write, case %0d with %0d one-beat commands ahead", c, count);
        for (int k = 0; k < 3; k++) program_format(k, old_value);
        reg_write_word(ADDR_STATUS, 32'h3);
        singles.delete();
        others.delete();
        for (int i = 0; i < count; i++) begin
          singles.push_back(make_command(1, OP_PASS, -3, 0, 10, 0));
          queue_setup(singles[i].setup);
        end
        if (c > 0) begin
          command = make_command(0, OP_PASS, -3, 2, 0, 0);
          queue_setup(command.setup);
        end
        if (c > 2) begin
          for (int i = 0; i < 2; i++) begin
            others.push_back(make_command(2, OP_PASS, -3, 2, 0, 0));
            queue_setup(others[i].setup);
          end
        end
        wait_setups_done();
        wait_cycles(8);
        sts_low_until = cycle + 1000000;
        if (c > 0) emit_beats(command, command.beats - 1, 0);
        foreach (others[i]) emit_beats(others[i], 1, 0);
        foreach (singles[i]) emit_beats(singles[i], 1, 0);
        if (c > 0) emit_beats(command, 1, 0);
        foreach (others[i]) emit_beats(others[i], others[i].beats, 0);
        last_in = cycle;
        while (cycle - last_in < 40 && !failed) begin
          @(posedge clk);
          if (in_valid && in_ready) last_in = cycle;
        end
        if (c > 0 && command.transferred != command.beats)
          fail($sformatf("bench: %s, ingress stopped after %0d of %0d beats", where, command.transferred,
                         command.beats));
        reg_write_word(ADDR_FORMAT, new_value);
        reg_expect(ADDR_FORMAT, 32'hFFFFFFFF, new_value, where);
        reg_expect(ADDR_STATUS, 32'h3, 32'h0, {"STATUS after ", where});
        format_table[0] = new_value;
        sts_low_until = cycle;
        wait_idle(where);
      end
      format_table[0] = old_value;
      program_format(0, old_value);

      // writes to formats 12 to 15 among random commands on formats 0 to 11 at about 70% input load
      begin
        bench_command list[$];
        policy_t policy;
        logic [31:0] value;
        int short_formats[$] = '{0, 1, 2, 6, 8, 10, 11};
        standard_formats();
        program_formats();
        for (int i = 0; i < 120; i++) begin
          int format_index;
          format_index = pick(short_formats);
          list.push_back(make_command(format_index, pick_operation(3, 3, 4, 0), -1, rng.range(1, 2), 0, 0));
        end
        policy = default_policy();
        policy.window = streams;
        policy.gap_percent = 30;
        policy.max_gap = 2;
        schedule(list, policy);
        for (int i = 0; i < 32 && !failed; i++) begin
          value = format_encode(rng.chance(50) ? 512 : 4096, rng.range(0, 64), rng.chance(50), rng.chance(50),
                                rng.chance(80));
          reg_write_word(ADDR_FORMAT + 16'(4 * (12 + i % 4)), value);
          format_table[12 + i % 4] = value;
          reg_expect(ADDR_FORMAT + 16'(4 * (12 + i % 4)), 32'hFFFFFFFF, value, "a format that no command uses");
        end
        reg_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS after writes to formats that no command uses");
        wait_idle("writes to formats that no command uses");
      end
      reg_write_word(ADDR_STATUS, 32'h3);
      standard_formats();
      program_formats();
    endtask

    // format writes swept across the first beat of a command on that format
    task registers_first_beat_writes();
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [31:0] status;
      bench_command command;
      bench_command other;
      reg_op op;
      real phase;
      int gate;
      int first_in;
      int taken;
      int refused;
      string where;
      string outcome;

      old_value = format_encode(512, 8, 0, 0, 1);
      new_value = format_encode(512, 16, 0, 1, 1);
      taken = 0;
      refused = 0;
      program_format(14, old_value);
      reg_write_word(ADDR_STATUS, 32'h3);
      for (int offset = 6; offset <= 26 && !failed; offset++) begin
        where = $sformatf("format write with the first beat %0d cycles after the request", offset + 1);
        other = make_command(6, OP_PASS, -1, 1, 0, 0);
        command = make_command(14, OP_GENERATE, -1, 1, 0, 0);
        queue_setup(other.setup);
        queue_setup(command.setup);
        wait_setups_done();

        // the last beat waits for the acknowledge, so the command is open whenever the write decides
        gate = gate_released + 1;
        emit_beats(other, 1, 0);
        emit_beats(other, 1, gate);
        emit_beats(command, command.beats - 1, gate);
        emit_beats(command, 1, gate + 1);
        emit_beats(other, other.beats, gate + 1);
        wait_cycles(20);

        // The request starts at a reg_clk edge 40% to 85% of a clk period after a rising clk edge, so that its
        // crossing takes the same number of clk cycles in every repetition.
        do begin
          @(posedge reg_clk);
          phase = $realtime + 5.0 - period_ns / 2.0;
          phase = phase - period_ns * $floor(phase / period_ns);
        end while (phase < 0.4 * period_ns || phase >= 0.85 * period_ns);
        @(negedge reg_clk);
        op = new(1'b1, ADDR_FORMAT + 16'(4 * 14), new_value);
        reg_submit(op);
        do begin
          @(posedge clk);
          #(period_ns / 4.0);
        end while (op.req_cycle == 0 && !failed);
        while (cycle < op.req_cycle + offset - 1 && !failed) begin
          @(posedge clk);
          #(period_ns / 4.0);
        end
        gate_released = gate;
        reg_wait_done(op);
        reg_read(ADDR_FORMAT + 16'(4 * 14), value);
        reg_read(ADDR_STATUS, status);

        first_in = command.items[0].transfer_cycle;
        if (other.items[1].transfer_cycle != op.req_cycle + offset || first_in != op.req_cycle + offset + 1)
          fail($sformatf("bench: %s, beats sent %0d and %0d cycles after the request", where,
                         other.items[1].transfer_cycle - op.req_cycle, first_in - op.req_cycle));
        outcome = $sformatf("FORMAT reads %08x", value);
        if (value == new_value) outcome = "taken";
        if (value == old_value) outcome = "refused";
        $display("registers: %s, acknowledged %0d cycles after it: %s", where, op.ack_cycle - op.req_cycle, outcome);
        if (value == new_value) begin
          taken++;
          if (status[0]) fail($sformatf("%s: STATUS[0] set although the write was taken", where));

          // a taken write reaches the command
          command.format_value = new_value;
          command.decode();
          command.compute();
        end
        else if (value == old_value) begin
          refused++;
          if (!status[0]) fail($sformatf("%s: refused with STATUS[0] clear", where));
        end
        else fail($sformatf("%s: FORMAT reads %08x", where, value));
        gate_released = gate + 1;
        wait_idle(where);
        program_format(14, old_value);
        reg_write_word(ADDR_STATUS, 32'h3);
      end
      if (taken == 0 || refused == 0)
        fail($sformatf("bench: the format writes were taken %0d times and refused %0d times", taken, refused));
      reg_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS after the format writes");
      standard_formats();
      program_format(14, format_table[14]);
    endtask

    // A format write during a burst of first beats on an open tag, each a protocol error. A beat's format is not
    // known in its first cycle at ingress, so the write is acknowledged in time only if the input closes.
    task registers_start_burst_write();
      bench_command command;
      ingress_item item;
      ingress_item burst[$];
      reg_op op;
      logic [31:0] value;
      int gate;
      int span;

      value = format_encode(512, 24, 0, 0, 1);
      command = make_command(6, OP_PASS, -1, 1, 0, 0);
      emit_beats(command, 1, 0);
      gate = gate_released + 1;
      for (int i = 0; i < 200; i++) begin
        item = queue_raw(command.tag, 1'b1, 1'b0, gate);
        burst.push_back(item);
      end
      emit_beats(command, command.beats, gate);
      while (command.transferred == 0 && !failed) @(posedge clk);
      wait_cycles(20);
      gate_released = gate;
      while (burst[0].transfer_cycle < 0 && !failed) @(posedge clk);
      wait_cycles(40);
      op = new(1'b1, ADDR_FORMAT + 16'(4 * 13), value);
      reg_submit(op);
      reg_wait_done(op);
      if (burst[burst.size() - 1].transfer_cycle >= 0 && burst[burst.size() - 1].transfer_cycle <= op.ack_cycle)
        fail("bench: the burst of first beats ended before the format write was acknowledged");
      $display("registers: format write during a burst of first beats, acknowledged %0d cycles after the request",
               op.ack_cycle - op.req_cycle);
      while (burst[burst.size() - 1].transfer_cycle < 0 && !failed) @(posedge clk);
      span = burst[burst.size() - 1].transfer_cycle - burst[0].transfer_cycle + 1;
      $display("registers: %0d first beats in %0d cycles", burst.size(), span);
      if (span > burst.size() + 10) fail("bench: the first beats of the burst did not arrive one a cycle");
      reg_expect(ADDR_FORMAT + 16'(4 * 13), 32'hFFFFFFFF, value, "FORMAT written during a burst of first beats");
      reg_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS after a write during a burst of first beats");
      wait_idle("format write during a burst of first beats");
      program_format(13, format_table[13]);
    endtask

    // A format write while ingress is stopped by a full status queue, with command 72 open on format 0 and a
    // last beat at ingress behind the one-beat commands: a protocol error on tag 300, whose context names format
    // 0, or a one-beat command on format 1. The write must be refused either way, and command 72, evicted and
    // restored once the write has been refused, keeps 512 + 16 throughout.
    task registers_protocol_last_write(int ahead, bit legal);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [31:0] status;
      bench_command command;
      bench_command closing;
      bench_command singles[$];
      bench_command later[$];
      setup_item setup;
      ingress_item item;
      string beat_kind;
      string where;
      string outcome;
      int gate;
      int last_in;
      int start;

      old_value = format_encode(512, 16, 0, 1, 0);
      new_value = 32'h616;
      beat_kind = "a protocol-error last beat";
      if (legal) beat_kind = "a one-beat command's last beat";
      where = $sformatf("format write with %s at ingress behind %0d one-beat commands", beat_kind, ahead);
      wait_idle(where);
      for (int k = 0; k < 16; k++) program_format(k, old_value);
      reg_write_word(ADDR_STATUS, 32'h3);
      log_clear();

      // tags and sizes of the case, every setup well ahead
      command = fixed_command(72, 0, OP_PASS, 3, 0);
      queue_setup(command.setup);
      for (int i = 0; i < ahead; i++) begin
        singles.push_back(fixed_command(200 + i, 1, OP_PASS, 0, 10));
        queue_setup(singles[i].setup);
      end
      closing = null;
      if (legal) begin
        closing = fixed_command(216, 1, OP_PASS, 0, 10);
        queue_setup(closing.setup);
      end
      else begin
        setup = new();
        setup.tag = 300;
        setup.word = context_encode(random_context(setup.tag, 0, OP_PASS, 0));
        queue_setup(setup);
      end
      for (int i = 0; i < 2; i++) begin
        later.push_back(fixed_command(220 + i, 1, OP_PASS, 2, 0));
        queue_setup(later[i].setup);
      end
      wait_setups_done();
      wait_cycles(8);

      // two beats of command 72, the one-beat commands and the last beat, the rest held for the write
      sts_low_until = cycle + 1000000;
      gate = gate_released + 1;
      emit_beats(command, 2, 0);
      foreach (singles[i]) emit_beats(singles[i], 1, 0);
      if (legal) item = emit_beat(closing, 0);
      else item = queue_raw(300, 1'b0, 1'b1, 0);
      foreach (later[i]) emit_beats(later[i], 1, gate);
      emit_beats(command, command.beats, gate);
      foreach (later[i]) emit_beats(later[i], later[i].beats, gate);
      last_in = cycle;
      while (cycle - last_in < 40 && !failed) begin
        @(posedge clk);
        if (in_valid && in_ready) last_in = cycle;
      end
      if (item.transfer_cycle < 0) fail($sformatf("bench: %s, ingress stopped ahead of the last beat", where));
      start = command.in_beat_cycle[0];

      reg_write_word(ADDR_FORMAT, new_value);
      reg_read(ADDR_FORMAT, value);
      reg_read(ADDR_STATUS, status);
      outcome = $sformatf("FORMAT reads %08x", value);
      if (value == new_value) outcome = "taken";
      if (value == old_value) outcome = "refused";
      $display("registers: %s, beats at cycles 0 to %0d, the last beat at %0d: %s", where,
               singles[ahead - 1].in_beat_cycle[0] - start, item.transfer_cycle - start, outcome);
      if (value != old_value)
        fail($sformatf("%s: register %04x reads %08x, expected %08x", where, ADDR_FORMAT, value, old_value));
      if (status[1:0] != 2'b01)
        fail($sformatf("STATUS after %s: register %04x reads %08x, expected %08x under mask %08x", where, ADDR_STATUS,
                       status, 32'h1, 32'h3));

      // Two new commands on format 1, which evict command 72 at STREAMS = 2, then the rest of all three. They wait
      // for the status words, because a beat taken up to two cycles after sts_ready rises waits behind the last
      // beat and misses the latency limit, a listed miss that +beats_at_status_release sets up.
      sts_low_until = cycle;
      if (!$test$plusargs("beats_at_status_release"))
        while ((sts_expect.size() > 0 || sts_setup_expect.size() > 0) && !failed) @(posedge clk);
      gate_released = gate;
      wait_idle(where);
      log_check(where);
    endtask

    task run_registers();
      logic [31:0] value;
      logic [31:0] values[16];
      bench_command command;
      ingress_item item;
      int unmapped[$] = '{32'h000C, 32'h001C, 32'h0020, 32'h0040, 32'h00FC, 32'h0140, 32'h0200, 32'h1000, 32'h8000,
                          32'hFFFC};
      int tag;
      int low;
      int high;
      int saturation;

      // reset values
      reg_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS after reset");
      reg_expect(ADDR_LOG0, 32'h80000000, 32'h0, "ERROR_LOG0 after reset");
      reg_expect(ADDR_LOG1, 32'hFFFF0000, 32'h0, "ERROR_LOG1 after reset");
      for (int k = 0; k < 16; k++) reg_expect(ADDR_FORMAT + 16'(4 * k), 32'hFFFFFFFF, 32'h0, "FORMAT after reset");
      foreach (unmapped[i]) reg_expect(16'(unmapped[i]), 32'hFFFFFFFF, 32'h0, "unmapped address");

      // formats with stray upper bits, through every low address bit
      for (int k = 0; k < 16; k++) begin
        values[k] = format_encode(rng.chance(50) ? 512 : 4096, rng.range(0, 64), rng.chance(50), rng.chance(50),
                                  rng.chance(80));
        reg_write_word(ADDR_FORMAT + 16'(4 * k + (k % 4)), values[k] | (32'(rng.next()) & 32'hFFFFF800));
        format_table[k] = values[k];
      end
      for (int k = 0; k < 16; k++) reg_expect(ADDR_FORMAT + 16'(4 * k + 3 - (k % 4)), 32'hFFFFFFFF, values[k],
                                             "FORMAT readback");
      reg_expect(16'h0003, 32'hFFFFFFFF, ID_VALUE, "ID through a low address bit");

      // read-only and unmapped writes change nothing
      reg_write_word(ADDR_ID, 32'h12345678);
      reg_write_word(ADDR_CONFIG, 32'hFFFFFFFF);
      reg_write_word(ADDR_LOG0, 32'hFFFFFFFF);
      reg_write_word(ADDR_LOG1, 32'hFFFFFFFF);
      foreach (unmapped[i]) reg_write_word(16'(unmapped[i]), 32'(rng.next()));
      reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after writes");
      reg_expect(ADDR_CONFIG, 32'h0000FF0F, 32'h00001000 | 32'(streams), "CONFIG after writes");
      reg_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS after writes");
      reg_expect(ADDR_LOG0, 32'h80000000, 32'h0, "ERROR_LOG0 after writes");
      for (int k = 0; k < 16; k++) reg_expect(ADDR_FORMAT + 16'(4 * k), 32'hFFFFFFFF, values[k], "FORMAT after writes");
      foreach (unmapped[i]) reg_expect(16'(unmapped[i]), 32'hFFFFFFFF, 32'h0, "unmapped address after writes");

      // metadata above 64 bytes is refused
      for (int m = 65; m < 128; m += 31) begin
        reg_write_word(ADDR_FORMAT + 16'(4 * (m % 16)), format_encode(512, m, 0, 0, 1));
        reg_expect(ADDR_FORMAT + 16'(4 * (m % 16)), 32'hFFFFFFFF, values[m % 16], "FORMAT after a refused write");
      end
      reg_expect(ADDR_STATUS, 32'h3, 32'h2, "STATUS after M above 64");
      reg_write_word(ADDR_STATUS, 32'h1);
      reg_expect(ADDR_STATUS, 32'h3, 32'h2, "STATUS after clearing bit 0 only");
      reg_write_word(ADDR_STATUS, 32'h2);
      reg_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS after clearing bit 1");

      // a format in use is refused, another format is not
      standard_formats();
      program_formats();
      command = make_command(3, OP_GENERATE, -1, 2, 0, 0);
      emit_beats(command, 4, 0);
      emit_beats(command, command.beats, 1);
      while (command.transferred < 4 && !failed) @(posedge clk);
      wait_cycles(20);
      reg_write_word(ADDR_FORMAT + 16'(4 * 3), format_encode(512, 8, 0, 0, 1));
      reg_expect(ADDR_FORMAT + 16'(4 * 3), 32'hFFFFFFFF, format_table[3], "FORMAT in use after a write");
      reg_expect(ADDR_STATUS, 32'h3, 32'h1, "STATUS after a write to a format in use");
      program_format(12, format_encode(512, 16, 0, 0, 1));
      reg_expect(ADDR_FORMAT + 16'(4 * 12), 32'hFFFFFFFF, format_table[12], "FORMAT not in use after a write");
      gate_released = 1;
      wait_idle("format in use");
      wait_cycles(20);
      program_format(3, format_encode(4096, 16, 0, 0, 1));
      reg_expect(ADDR_FORMAT + 16'(4 * 3), 32'hFFFFFFFF, format_table[3], "FORMAT after its command ended");
      reg_expect(ADDR_STATUS, 32'h3, 32'h1, "STATUS keeps its sticky bit");
      reg_write_word(ADDR_STATUS, 32'hFFFFFFFF);
      reg_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS after clearing");
      command = make_command(3, OP_STRIP, -1, 2, 0, 50);
      emit_beats(command, command.beats, 0);
      wait_idle("format after rewrite");

      // the log: first error, count, clear through a low address bit
      log_clear();
      tag = allocate_tag();
      for (int i = 0; i < 5; i++) begin
        item = queue_raw(tag, 1'b0, rng.chance(50), 0);
        queue_gap(3);
      end
      tag_reserved[tag] = 1'b0;
      wait_idle("five protocol errors");
      log_check("five protocol errors");
      reg_write_word(ADDR_CLEAR + 16'h3, 32'h0);
      clear_low = cycle;
      clear_high = cycle;
      log_check("log after clear");

      // reads and clears while errors are logged
      tag = allocate_tag();
      for (int i = 0; i < 400; i++) begin
        item = queue_raw(tag, 1'b0, 1'b0, 0);
        queue_gap(rng.range(0, 12));
      end
      tag_reserved[tag] = 1'b0;
      for (int i = 0; i < 12 && !failed; i++) begin
        logic [31:0] log0;
        logic [31:0] log1;
        int low0;
        int high0;
        if (i == 5) log_clear();
        reg_read_timed(ADDR_LOG0, log0, low0, high0);
        reg_read_timed(ADDR_LOG1, log1, low, high);
        if (log0[31]) check_log(log0, log1, low0, high, $sformatf("log read race %0d", i));
      end
      wait_idle("log races");
      log_check("log after races");

      // the count saturates
      if (!$value$plusargs("saturation=%d", saturation)) saturation = 1;
      if (saturation != 0) begin
        log_clear();
        tag = allocate_tag();
        for (int i = 0; i < 65540; i++) item = queue_raw(tag, 1'b0, 1'b0, 0);
        tag_reserved[tag] = 1'b0;
        wait_idle("saturation");
        log_check("saturated count");
      end

      registers_stopped_writes();
      registers_closed_writes();
      registers_first_beat_writes();
      registers_start_burst_write();
      registers_protocol_last_write(15, 1'b1);
      registers_protocol_last_write(15, 1'b0);
      registers_protocol_last_write(16, 1'b0);
      reg_write_word(ADDR_STATUS, 32'h3);
      standard_formats();
      program_formats();
    endtask

    // test_mode bypasses the synchronizers, so the reset gates every ready and valid before the next edge
    task reset_bypassed(bit reg_side);
      bench_command list[$];
      policy_t policy;

      // the function with every clock gate held open is not specified, so the block is idle in test_mode
      wait_idle("before a reset in test_mode");
      test_mode = 1'b1;
      wait_cycles(8);
      if (!(in_ready && cmd_ready && mdi_ready))
        fail($sformatf("ready low while idle in test_mode (in %0d cmd %0d mdi %0d)", in_ready, cmd_ready, mdi_ready));
      #(0.001 * rng.range(1, 677));
      rst_n = 1'b0;
      if (reg_side) reg_rst_n = 1'b0;
      core_resets++;
      #(0.05);
      if (in_ready || cmd_ready || mdi_ready)
        fail($sformatf("ready high after rst_n fell in test_mode (in %0d cmd %0d mdi %0d)", in_ready, cmd_ready, mdi_ready));
      #(RESET_MINIMUM_NS);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      wait_core_ready();
      test_mode = 1'b0;
      $display("resets: a core reset in test_mode, released at cycle %0d", cycle);
      wait_cycles(4);
      program_formats();

      // traffic after it, with the gates back under their enables
      list.delete();
      for (int i = 0; i < 2 * streams; i++) list.push_back(make_command(pick_of(0, 2, 3, 10), pick_operation(1, 1, 1, 1),
                                                                        -3, rng.range(1, 3), 0, 20));
      policy = default_policy();
      policy.window = streams;
      schedule(list, policy);
      wait_idle("traffic after a reset in test_mode");
    endtask

    // resets in mid-traffic and in each cycle of a register transfer
    task run_resets(bit core, bit reg_side);
      bench_command list[$];
      policy_t policy;
      reg_op op;
      int formats[$] = '{0, 2, 3, 10};
      int steps;
      real asserted;
      reg_op first;
      steps = 28;
      for (int step = 0; step < steps && !failed; step++) begin
        int old_tags[$];
        int kind;
        logic [15:0] address;
        bit write;
        logic [31:0] value;
        list.delete();
        for (int i = 0; i < 2 * streams; i++) list.push_back(make_command(pick(formats), pick_operation(1, 2, 2, 2), -3,
                                                                          rng.range(1, 3), 0, 20));
        policy = default_policy();
        policy.window = streams;
        policy.gap_percent = 5;
        policy.max_gap = 4;
        schedule(list, policy);
        wait_cycles(rng.range(30, 200));

        // a register transfer, and the reset at half a reg_clk cycle more each step
        kind = step % 4;
        address = (kind == 0) ? ADDR_ID : (kind == 1 ? ADDR_CONFIG : ADDR_FORMAT + 16'(4 * formats[step % 4]));
        write = (kind == 3);
        value = format_table[formats[step % 4]];
        op = new(write, address, value);
        op.keep = (step % 8) < 4;
        reg_submit(op);
        while (reg_current != op && !failed) @(posedge reg_clk);
        #(2.5 * (step % 14) + 0.001 * rng.range(0, 2400));
        foreach (open_list[i]) old_tags.push_back(open_list[i].tag);
        asserted = $realtime;
        if (core) begin
          rst_n = 1'b0;
          core_resets++;
        end
        if (reg_side) reg_rst_n = 1'b0;
        if (core) begin
          // accesses held from inside the reset into its first cycle
          while (!(in_core_reset && core_fall_edges >= 3) && !failed) @(posedge clk);
          if (old_tags.size() > 0) void'(queue_raw(old_tags[0], 1'b0, 1'b1, 0));
          else void'(queue_raw(rng.below(2048), 1'b0, 1'b1, 0));
          list.delete();
          list.push_back(make_command(2, pick_operation(1, 1, 1, 1), -3, 2, 0, 20));
          policy = default_policy();
          policy.window = 1;
          policy.gate = gate_released + 1;
          schedule(list, policy);
        end
        #(asserted + RESET_MINIMUM_NS - $realtime);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // a register request in the first reg_clk cycle after the release
        first = new(1'b0, ADDR_ID, 32'h0);
        reg_submit(first);
        reg_wait_done(op);
        if (!op.aborted && !op.write) begin
          logic [31:0] expected;
          expected = (kind == 0) ? ID_VALUE : (kind == 1 ? (32'h00001000 | 32'(streams))
                                                         : ((op.core_reset_seen) ? 32'h0 : format_table[formats[step % 4]]));
          if ((op.rdata & (kind == 1 ? 32'h0000FF0F : 32'hFFFFFFFF)) != expected)
            fail($sformatf("register read across a reset (step %0d) returned %08x, expected %08x", step, op.rdata,
                           expected));
        end
        reg_wait_done(first);
        if (!first.aborted && first.rdata != ID_VALUE)
          fail($sformatf("ID read in the first cycle after a reset returned %08x", first.rdata));
        if (core) begin
          wait_core_ready();
          foreach (formats[i]) program_format(formats[i], format_table[formats[i]]);
          gate_released++;
        end
        wait_idle($sformatf("reset step %0d", step));
        if (core) log_check($sformatf("log after reset step %0d", step));
      end
      if (core) reset_bypassed(reg_side);
      log_check("resets");
      $display("resets: %0d steps, %0d core resets, each %0.1f ns", steps, core_resets, RESET_MINIMUM_NS);
    endtask

  endclass

  sequencer runner;

  // main sequence

  initial begin
    logic [31:0] value;
    logic [63:0] start_state;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    start_state = 64'(seed) * 64'h100000001B3 + 64'(test_name.len());
    rng = new(start_state);
    runner = new();
    for (int t = 0; t < 2048; t++) begin
      tag_reserved[t] = 1'b0;
      tag_open[t] = 1'b0;
      tag_setup[t] = null;
      tag_last_item[t] = null;
    end
    for (int k = 0; k < 16; k++) format_table[k] = '0;

    // check values, at time 0
    if (guard_of_string("123456789", 1'b0) != 64'h000000000000D0DB) begin
      fail($sformatf("crc-16 check value %04x", guard_of_string("123456789", 1'b0)));
    end
    if (guard_of_string("123456789", 1'b1) != 64'hAE8B14860A799888) begin
      fail($sformatf("crc-64 check value %016x", guard_of_string("123456789", 1'b1)));
    end

    // quiet ports, then a power-on reset of the minimum length
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    in_tag = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_end = '0;
    out_ready = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    sts_ready = 1'b1;
    mdi_valid = 1'b0;
    mdi_data = '0;
    mdi_tag = '0;
    mdo_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #0.5;

    // outputs are judged once the power-on reset has acted, because they start from any state
    fork
      begin
        #10.0;
        settled = 1'b1;
      end
    join_none
    runner.pulse_resets(1'b1, 1'b1, (test_name.substr(0, 4) == "reset") ? RESET_MINIMUM_NS : 30.0);
    runner.wait_core_ready();

    runner.reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    runner.reg_read(ADDR_CONFIG, value);
    streams = int'(value[3:0]);
    if (value[15:8] != 8'd16) fail($sformatf("CONFIG reports %0d formats", value[15:8]));
    if (streams < 2 || streams > 12) fail($sformatf("CONFIG reports %0d streams", streams));
    $display("test %s seed %0d: %0d streams, clk %0.3f ns", test_name, seed, streams, period_ns);

    runner.standard_formats();
    if (test_name != "registers") runner.program_formats();
    runner.log_clear();

    case (test_name)
      "workload": runner.run_workload();
      "formats": runner.run_formats();
      "errors": runner.run_errors();
      "eviction": runner.run_eviction();
      "protocol": runner.run_protocol();
      "stalls": runner.run_stalls();
      "registers": runner.run_registers();
      "reset_core": runner.run_resets(1'b1, 1'b0);
      "reset_reg": runner.run_resets(1'b0, 1'b1);
      "reset_both": runner.run_resets(1'b1, 1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    runner.wait_idle("end of run");
    $display("run %s: %0d input beats, %0d output beats, %0d flagged, %0d residue beats, latency at most %0d cycles over %0d beats",
             test_name, in_beats, out_beats, flagged_beats, residue_beats, latency_max, latency_count);
    $display("FIGURE cycles %0d", cycle);
    if (latency_over > 0) begin
      latency_verdict = 1;
      fail($sformatf("%0d beats over the latency limit of %0d cycles, the first: %s", latency_over, LATENCY_LIMIT,
                     latency_first_over));
    end
    if (!failed) begin
      print_latency();
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
