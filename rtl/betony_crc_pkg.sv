package betony_crc_pkg;

  typedef logic [63:0][63:0] matrix64_t;
  typedef logic [15:0][15:0] matrix16_t;
  typedef logic [63:0][511:0] beat_matrix64_t;
  typedef logic [15:0][511:0] beat_matrix16_t;
  typedef logic [63:0][63:0] seed_table_t;

  // crc-64 is kept in its reflected register form, which is also its output order
  localparam logic [63:0] CRC64_POLY = 64'h9a6c_9329_ac4b_c9b5;
  localparam logic [63:0] CRC64_INIT = 64'hffff_ffff_ffff_ffff;
  localparam logic [15:0] CRC16_POLY = 16'h8bb7;

  // beat state carried from stage 7 to stage 10
  typedef struct packed {
    logic       active;
    logic       check;
    logic       guard64;
    logic       start;
    logic       finish;
    logic [5:0] shift;
    logic [7:0] guard_present;
    logic       pi_present;
    logic       pi_last;
    logic       app_mismatch;
    logic       app_escape;
    logic       ref_mismatch;
    logic [2:0] check_enable;
    logic       restore;
    logic       restore_phase;
  } finish_info_t;

  // beat state carried from stage 4 to stage 6
  typedef struct packed {
    finish_info_t late;
    logic         update;
    logic [5:0]   start_byte;
    logic         fold;
  } beat_info_t;

  // one zero bit, forward or backward
  function automatic logic [63:0] crc64_bit(logic [63:0] state, logic backward);
    logic [63:0] result;
    if (backward) begin
      result = ((state ^ (state[63] ? CRC64_POLY : 64'h0)) << 1) | {63'h0, state[63]};
    end else begin
      result = (state >> 1) ^ (state[0] ? CRC64_POLY : 64'h0);
    end
    return result;
  endfunction

  function automatic logic [15:0] crc16_bit(logic [15:0] state, logic backward);
    logic [15:0] result;
    if (backward) begin
      result = ((state ^ (state[0] ? CRC16_POLY : 16'h0)) >> 1) | {state[0], 15'h0};
    end else begin
      result = (state << 1) ^ (state[15] ? CRC16_POLY : 16'h0);
    end
    return result;
  endfunction

  // byte step
  function automatic logic [63:0] crc64_byte(logic [63:0] state, logic [7:0] data);
    logic [63:0] result;
    result = state ^ {56'h0, data};
    for (int i = 0; i < 8; i++) begin
      result = crc64_bit(result, 1'b0);
    end
    return result;
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] state, logic [7:0] data);
    logic [15:0] result;
    result = state ^ {data, 8'h0};
    for (int i = 0; i < 8; i++) begin
      result = crc16_bit(result, 1'b0);
    end
    return result;
  endfunction

  // state times x^(8*bytes), negative bytes divide
  function automatic logic [63:0] crc64_zeros(logic [63:0] state, int bytes);
    logic [63:0] result;
    result = state;
    for (int i = 0; i < 8 * (bytes < 0 ? -bytes : bytes); i++) begin
      result = crc64_bit(result, bytes < 0);
    end
    return result;
  endfunction

  function automatic logic [15:0] crc16_zeros(logic [15:0] state, int bytes);
    logic [15:0] result;
    result = state;
    for (int i = 0; i < 8 * (bytes < 0 ? -bytes : bytes); i++) begin
      result = crc16_bit(result, bytes < 0);
    end
    return result;
  endfunction

  // row i holds the state bits that feed bit i
  function automatic matrix64_t crc64_power(int bytes);
    matrix64_t   rows;
    logic [63:0] column;
    for (int j = 0; j < 64; j++) begin
      column = crc64_zeros(64'h1 << j, bytes);
      for (int i = 0; i < 64; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic matrix16_t crc16_power(int bytes);
    matrix16_t   rows;
    logic [15:0] column;
    for (int j = 0; j < 16; j++) begin
      column = crc16_zeros(16'h1 << j, bytes);
      for (int i = 0; i < 16; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  // raw crc of a 64-byte beat, byte 0 first
  function automatic beat_matrix64_t crc64_beat();
    beat_matrix64_t rows;
    logic [63:0]    column;
    for (int t = 0; t < 8; t++) begin
      column = crc64_byte(64'h0, 8'h1 << t);
      for (int b = 63; b >= 0; b--) begin
        for (int i = 0; i < 64; i++) begin
          rows[i][8 * b + t] = column[i];
        end
        column = crc64_byte(column, 8'h0);
      end
    end
    return rows;
  endfunction

  function automatic beat_matrix16_t crc16_beat();
    beat_matrix16_t rows;
    logic [15:0]    column;
    for (int t = 0; t < 8; t++) begin
      column = crc16_byte(16'h0, 8'h1 << t);
      for (int b = 63; b >= 0; b--) begin
        for (int i = 0; i < 16; i++) begin
          rows[i][8 * b + t] = column[i];
        end
        column = crc16_byte(column, 8'h0);
      end
    end
    return rows;
  endfunction

  // T[k]: the initial value carried over the 64-k bytes from k to the end of the beat
  function automatic seed_table_t crc64_seed_table();
    seed_table_t table_rows;
    for (int k = 0; k < 64; k++) begin
      table_rows[k] = crc64_zeros(CRC64_INIT, 64 - k);
    end
    return table_rows;
  endfunction

  // matrix product, one balanced reduction per output bit
  function automatic logic [63:0] multiply64(matrix64_t rows, logic [63:0] value);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

  function automatic logic [15:0] multiply16(matrix16_t rows, logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

endpackage
