module betony_regs (
  input  logic         reg_clk,
  input  logic         reg_handshake_reset,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         clk,
  input  logic         core_reset,
  input  logic         clk_handshake_reset,
  output logic [175:0] formats,
  output logic         format_update,
  output logic [3:0]   format_update_index,
  input  logic [15:0]  format_busy,
  input  logic         format_unsure,
  output logic         format_waiting,
  input  logic [2:0]   log_valid,
  input  logic [32:0]  log_tag,
  input  logic [14:0]  log_kind,
  input  logic [47:0]  log_sector,
  input  logic [3:0]   streams
);

  localparam logic [31:0] IDENTITY = 32'h4250_4901;

  // register port pins; the access itself is taken from the pins one cycle later, when it is
  // known to start, since the master keeps it stable until it sees the acknowledge
  logic request_pin;

  always_ff @(posedge reg_clk) begin
    if (reg_handshake_reset) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  // request towards the core, with the access held stable until the core answers
  logic        request_to_core;
  logic        ack_from_core;
  logic        reg_ack_flop;
  logic        start;
  logic        answered;
  logic        hold_write;
  logic [13:0] hold_address;
  logic [31:0] hold_write_data;
  logic [31:0] read_result;
  logic        request_seen;
  logic        ack_to_reg;
  logic        access;

  assign start = request_pin && !request_to_core && !reg_ack_flop && !ack_from_core;
  assign answered = request_to_core && ack_from_core;

  // the acknowledge drops with the synchronized reset itself, a cycle before its flop clears
  assign reg_ack = reg_ack_flop && !reg_handshake_reset;

  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_address <= reg_addr[15:2];
      hold_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_handshake_reset) begin
      request_to_core <= 1'b0;
      reg_ack_flop <= 1'b0;
    end else begin
      if (start) begin
        request_to_core <= 1'b1;
      end else if (answered) begin
        request_to_core <= 1'b0;
      end
      if (answered) begin
        reg_ack_flop <= 1'b1;
      end else if (!request_pin) begin
        reg_ack_flop <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (answered) begin
      reg_rdata <= read_result;
    end
  end

  betony_sync u_ack_sync (
    .clk      (reg_clk),
    .reset    (reg_handshake_reset),
    .async_in (ack_to_reg),
    .sync_out (ack_from_core)
  );

  // core half of the handshake
  betony_sync u_request_sync (
    .clk      (clk),
    .reset    (clk_handshake_reset),
    .async_in (request_to_core),
    .sync_out (request_seen)
  );

  assign access = request_seen && !ack_to_reg;

  always_ff @(posedge clk) begin
    if (clk_handshake_reset) begin
      ack_to_reg <= 1'b0;
    end else if (access && !format_wait) begin
      ack_to_reg <= 1'b1;
    end else if (!request_seen) begin
      ack_to_reg <= 1'b0;
    end
  end

  // address decode
  logic write_access;
  logic select_status;
  logic select_clear;
  logic select_format;
  logic [3:0] format_index;

  assign write_access = access && hold_write;
  assign select_status = hold_address == 14'h0002;
  assign select_clear = hold_address == 14'h0006;
  assign select_format = hold_address[13:4] == 10'h004;
  assign format_index = hold_address[3:0];

  // format table; a write waits while a beat at ingress that opens or closes a command has not yet read
  // its format
  logic [10:0] format_table [16];
  logic        format_busy_refused;
  logic        format_size_refused;
  logic        format_wait;
  logic        format_write;

  assign format_wait = write_access && select_format && format_unsure;
  assign format_write = write_access && select_format && !format_unsure;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      format_waiting <= 1'b0;
    end else begin
      format_waiting <= format_wait;
    end
  end
  assign format_busy_refused = format_busy[format_index];
  assign format_size_refused = hold_write_data[7:1] > 7'd64;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int k = 0; k < 16; k++) begin
        format_table[k] <= '0;
      end
    end else if (format_write && !format_busy_refused && !format_size_refused) begin
      format_table[format_index] <= hold_write_data[10:0];
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_format
    assign formats[k*11 +: 11] = format_table[k];
  end

  // the write taken at the next edge, for copies of an entry that are registered beside the table
  assign format_update = !core_reset && format_write && !format_busy_refused && !format_size_refused;
  assign format_update_index = format_index;

  // status, sticky until written with ones
  logic [1:0] status;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status <= '0;
    end else if (format_write) begin
      status <= status | {format_size_refused, format_busy_refused};
    end else if (write_access && select_status) begin
      status <= status & ~hold_write_data[1:0];
    end
  end

  // first-error log
  logic        log_clear;
  logic        log_held;
  logic [10:0] log_held_tag;
  logic [4:0]  log_held_kind;
  logic [15:0] log_held_sector;
  logic [15:0] log_count;

  assign log_clear = write_access && select_clear;

  // Events from stage 11 are registered here before they reach the log, because stage 11 sits far
  // from this block. The log as read and as cleared is the registered log with the pending events
  // applied, so it is the same in every cycle as if the events had gone straight in.
  logic [2:0]  pending_valid;
  logic [1:0]  pending_count;
  logic [32:0] pending_tag;
  logic [14:0] pending_kind;
  logic [47:0] pending_sector;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= '0;
      pending_count <= '0;
    end else begin
      pending_valid <= log_valid;
      pending_count <= 2'(log_valid[0]) + 2'(log_valid[1]) + 2'(log_valid[2]);
    end
  end

  always_ff @(posedge clk) begin
    pending_tag <= log_tag;
    pending_kind <= log_kind;
    pending_sector <= log_sector;
  end

  // the log with the pending events applied
  logic        visible_held;
  logic [10:0] visible_tag;
  logic [4:0]  visible_kind;
  logic [15:0] visible_sector;
  logic [15:0] visible_count;
  logic [16:0] count_sum;
  logic [10:0] first_tag;
  logic [4:0]  first_kind;
  logic [15:0] first_sector;

  always_comb begin
    if (pending_valid[0]) begin
      first_tag = pending_tag[10:0];
      first_kind = pending_kind[4:0];
      first_sector = pending_sector[15:0];
    end else if (pending_valid[1]) begin
      first_tag = pending_tag[21:11];
      first_kind = pending_kind[9:5];
      first_sector = pending_sector[31:16];
    end else begin
      first_tag = pending_tag[32:22];
      first_kind = pending_kind[14:10];
      first_sector = pending_sector[47:32];
    end
  end

  // the count saturates on the carry out of its sum
  assign count_sum = {1'b0, log_count} + 17'(pending_count);
  assign visible_count = count_sum[16] ? 16'hffff : count_sum[15:0];

  always_comb begin
    if (!log_held && pending_valid != 3'b000) begin
      visible_held = 1'b1;
      visible_tag = first_tag;
      visible_kind = first_kind;
      visible_sector = first_sector;
    end else begin
      visible_held = log_held;
      visible_tag = log_held_tag;
      visible_kind = log_held_kind;
      visible_sector = log_held_sector;
    end
  end

  // a clear acts ahead of the errors logged in its cycle, which are still pending then
  always_ff @(posedge clk) begin
    if (core_reset || log_clear) begin
      log_held <= 1'b0;
      log_held_tag <= '0;
      log_held_kind <= '0;
      log_held_sector <= '0;
      log_count <= '0;
    end else begin
      log_held <= visible_held;
      log_held_tag <= visible_tag;
      log_held_kind <= visible_kind;
      log_held_sector <= visible_sector;
      log_count <= visible_count;
    end
  end

  // read data, taken before this cycle's updates
  logic [31:0] read_value;

  always_comb begin
    case (hold_address)
      14'h0000: read_value = IDENTITY;
      14'h0001: read_value = {16'h0000, 8'd16, 4'h0, streams};
      14'h0002: read_value = {30'h0, status};
      14'h0004: read_value = {visible_held, 15'h0000, visible_kind, visible_tag};
      14'h0005: read_value = {visible_count, visible_sector};
      default: read_value = select_format ? {21'h0, format_table[format_index]} : 32'h0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_result <= read_value;
    end
  end

endmodule
