`timescale 1ns/1ps

package betony_pi_model;

  localparam logic [15:0] CRC16_POLY = 16'h8BB7;

  // the NVMe polynomial 0xAD93D23594C93659 in its bit-reversed form, for the reflected update
  localparam logic [63:0] CRC64_POLY_REFLECTED = 64'h9A6C9329AC4BC9B5;

  localparam logic [31:0] ID_VALUE = 32'h42504901;
  localparam int FORMAT_COUNT = 16;

  localparam int OP_PASS = 0;
  localparam int OP_GENERATE = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_STRIP = 3;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_LOG0 = 16'h0010;
  localparam logic [15:0] ADDR_LOG1 = 16'h0014;
  localparam logic [15:0] ADDR_CLEAR = 16'h0018;
  localparam logic [15:0] ADDR_FORMAT = 16'h0100;

  // error bits in the order of sts_data[15:11] and ERROR_LOG0[15:11]
  localparam int ERR_GUARD = 0;
  localparam int ERR_APP = 1;
  localparam int ERR_REF = 2;
  localparam int ERR_LENGTH = 3;
  localparam int ERR_PROTOCOL = 4;

  // crc tables
  logic [15:0] crc16_table[256];
  logic [63:0] crc64_table[256];
  bit crc_tables_built = 0;

  function automatic void crc_tables_build();
    logic [15:0] value16;
    logic [63:0] value64;
    for (int i = 0; i < 256; i++) begin
      value16 = 16'(i) << 8;
      for (int k = 0; k < 8; k++) value16 = value16[15] ? ((value16 << 1) ^ CRC16_POLY) : (value16 << 1);
      crc16_table[i] = value16;
      value64 = 64'(i);
      for (int k = 0; k < 8; k++) value64 = value64[0] ? ((value64 >> 1) ^ CRC64_POLY_REFLECTED) : (value64 >> 1);
      crc64_table[i] = value64;
    end
    crc_tables_built = 1;
  endfunction

  function automatic logic [15:0] crc16_next(logic [15:0] crc, logic [7:0] data);
    logic [7:0] index;
    index = crc[15:8] ^ data;
    return (crc << 8) ^ crc16_table[index];
  endfunction

  function automatic logic [63:0] crc64_next(logic [63:0] state, logic [7:0] data);
    logic [7:0] index;
    index = state[7:0] ^ data;
    return (state >> 8) ^ crc64_table[index];
  endfunction

  // guard of an ascii string, for the check values
  function automatic logic [63:0] guard_of_string(string text, bit wide);
    logic [15:0] crc16;
    logic [63:0] state;
    if (!crc_tables_built) crc_tables_build();
    crc16 = 16'h0000;
    state = '1;
    for (int i = 0; i < text.len(); i++) begin
      crc16 = crc16_next(crc16, text[i]);
      state = crc64_next(state, text[i]);
    end
    return wide ? ~state : {48'd0, crc16};
  endfunction

  // lba format
  typedef struct {
    int sector_bytes;
    int metadata_bytes;
    bit separate;
    bit wide_guard;
    bit pi_enabled;
    int pi_bytes;
  } format_t;

  function automatic format_t format_decode(logic [31:0] value);
    format_t format;
    format.sector_bytes = value[0] ? 4096 : 512;
    format.metadata_bytes = int'(value[7:1]);
    format.separate = value[8];
    format.wide_guard = value[9];
    format.pi_enabled = value[10];
    format.pi_bytes = value[9] ? 16 : 8;
    return format;
  endfunction

  function automatic logic [31:0] format_encode(int sector_bytes, int metadata_bytes, bit separate, bit wide_guard,
                                                bit pi_enabled);
    logic [31:0] value;
    value = '0;
    value[0] = (sector_bytes == 4096);
    value[7:1] = 7'(metadata_bytes);
    value[8] = separate;
    value[9] = wide_guard;
    value[10] = pi_enabled;
    return value;
  endfunction

  // command context
  typedef struct {
    logic [63:0] seed;
    logic [15:0] app_tag;
    logic [15:0] app_mask;
    int operation;
    bit ref_check;
    bit app_check;
    bit guard_check;
    int format_index;
    int storage_width;
    int metadata_offset;
    int tag;
  } context_t;

  function automatic context_t context_decode(logic [127:0] word);
    context_t fields;
    fields.seed = word[63:0];
    fields.app_tag = word[79:64];
    fields.app_mask = word[95:80];
    fields.operation = int'(word[97:96]);
    fields.ref_check = word[98];
    fields.app_check = word[99];
    fields.guard_check = word[100];
    fields.format_index = int'(word[104:101]);
    fields.storage_width = int'(word[110:105]);
    fields.metadata_offset = int'(word[116:111]);
    fields.tag = int'(word[127:117]);
    return fields;
  endfunction

  function automatic logic [127:0] context_encode(context_t fields);
    logic [127:0] word;
    word = '0;
    word[63:0] = fields.seed;
    word[79:64] = fields.app_tag;
    word[95:80] = fields.app_mask;
    word[97:96] = 2'(fields.operation);
    word[98] = fields.ref_check;
    word[99] = fields.app_check;
    word[100] = fields.guard_check;
    word[104:101] = 4'(fields.format_index);
    word[110:105] = 6'(fields.storage_width);
    word[116:111] = 6'(fields.metadata_offset);
    word[127:117] = 11'(fields.tag);
    return word;
  endfunction

  // status words
  function automatic logic [47:0] status_word(int tag, logic [4:0] errors, bit setup, int sectors, int partial,
                                              int operation);
    logic [47:0] word;
    word = '0;
    word[10:0] = 11'(tag);
    word[15:11] = errors;
    word[16] = setup;
    word[32:17] = 16'(sectors);
    word[45:33] = 13'(partial);
    word[47:46] = 2'(operation);
    return word;
  endfunction

  // one command, from its format, context and input bytes to every output it makes
  class command_model;
    int tag;
    logic [31:0] format_value;
    logic [127:0] context_word;
    format_t format;
    context_t fields;

    bit processed;
    int operation;
    int reference_width;
    int pi_offset;
    int in_sector;
    int out_sector;
    int md_in_bytes;
    int md_out_bytes;

    byte unsigned in_stream[];
    byte unsigned md_in[];
    bit md_tag_bad[];

    int full_sectors;
    int partial_bytes;
    bit partial_processed;
    logic [4:0] partial_errors;
    byte unsigned out_stream[];
    int sector_last[];
    logic [4:0] sector_errors[];
    logic [63:0] mdo_words[];
    int mdo_first[];
    int mdo_count[];
    logic [4:0] status_errors;
    logic [47:0] status;

    function new(int tag, logic [31:0] format_value, logic [127:0] context_word);
      this.tag = tag;
      this.format_value = format_value;
      this.context_word = context_word;
      decode();
    endfunction

    // sizes per sector on each port
    function void decode();
      int m;
      int p;
      format = format_decode(format_value);
      fields = context_decode(context_word);
      m = format.metadata_bytes;
      p = format.pi_bytes;
      pi_offset = fields.metadata_offset;
      processed = fields.operation != OP_PASS && format.pi_enabled && m >= p && pi_offset + p <= m;
      operation = processed ? fields.operation : OP_PASS;
      reference_width = format.wide_guard ? 48 : 32;
      md_in_bytes = (operation == OP_GENERATE) ? m - p : m;
      md_out_bytes = (operation == OP_STRIP) ? m - p : m;
      if (format.separate) begin
        in_sector = format.sector_bytes;
        out_sector = format.sector_bytes;
      end
      else begin
        in_sector = format.sector_bytes + md_in_bytes;
        out_sector = format.sector_bytes + md_out_bytes;
      end
    endfunction

    function int md_in_words();
      return (md_in_bytes + 7) / 8;
    endfunction

    function int md_out_words();
      return (md_out_bytes + 7) / 8;
    endfunction

    // reference field of sector n
    function logic [63:0] reference_expected(int n);
      int width;
      int fixed;
      int counted;
      logic [63:0] field_mask;
      logic [63:0] count_mask;
      logic [63:0] count;
      width = reference_width;
      fixed = fields.storage_width > width ? width : fields.storage_width;
      counted = width - fixed;
      field_mask = (64'd1 << width) - 64'd1;
      count_mask = (64'd1 << counted) - 64'd1;
      count = fields.seed + 64'(n);
      return (fields.seed & field_mask & ~count_mask) | (count & count_mask);
    endfunction

    // byte i of sector n's covered bytes
    function byte unsigned covered_byte(int n, int i);
      if (!format.separate) return in_stream[n * in_sector + i];
      if (i < format.sector_bytes) return in_stream[n * in_sector + i];
      return md_in[n * md_in_bytes + i - format.sector_bytes];
    endfunction

    function logic [63:0] guard_expected(int n);
      logic [15:0] crc16;
      logic [63:0] state;
      int count;
      if (!crc_tables_built) crc_tables_build();
      count = format.sector_bytes + pi_offset;
      crc16 = 16'h0000;
      state = '1;
      if (format.wide_guard) begin
        for (int i = 0; i < count; i++) state = crc64_next(state, covered_byte(n, i));
        return ~state;
      end
      for (int i = 0; i < count; i++) crc16 = crc16_next(crc16, covered_byte(n, i));
      return {48'd0, crc16};
    endfunction

    // pi bytes in stream order
    function void pi_form(int n, logic [63:0] guard, output byte unsigned pi[16]);
      logic [63:0] reference_field;
      int guard_bytes;
      int reference_bytes;
      guard_bytes = format.wide_guard ? 8 : 2;
      reference_bytes = format.wide_guard ? 6 : 4;
      reference_field = reference_expected(n);
      for (int i = 0; i < 16; i++) pi[i] = 8'h00;
      for (int i = 0; i < guard_bytes; i++) pi[i] = guard[8 * (guard_bytes - 1 - i) +: 8];
      pi[guard_bytes] = fields.app_tag[15:8];
      pi[guard_bytes + 1] = fields.app_tag[7:0];
      for (int i = 0; i < reference_bytes; i++) pi[guard_bytes + 2 + i] = reference_field[8 * (reference_bytes - 1 - i) +: 8];
    endfunction

    // errors of a received pi
    function logic [4:0] pi_errors(int n, byte unsigned pi[16]);
      logic [63:0] guard;
      logic [15:0] app;
      logic [63:0] reference_field;
      logic [4:0] errors;
      int guard_bytes;
      int reference_bytes;
      guard_bytes = format.wide_guard ? 8 : 2;
      reference_bytes = format.wide_guard ? 6 : 4;
      guard = '0;
      reference_field = '0;
      for (int i = 0; i < guard_bytes; i++) guard = (guard << 8) | 64'(pi[i]);
      app = {pi[guard_bytes], pi[guard_bytes + 1]};
      for (int i = 0; i < reference_bytes; i++) reference_field = (reference_field << 8) | 64'(pi[guard_bytes + 2 + i]);
      errors = '0;
      if (app == 16'hFFFF) return errors;
      errors[ERR_GUARD] = fields.guard_check && guard != guard_expected(n);
      errors[ERR_APP] = fields.app_check && (((app ^ fields.app_tag) & fields.app_mask) != 16'h0000);
      errors[ERR_REF] = fields.ref_check && reference_field != reference_expected(n);
      return errors;
    endfunction

    // expected outputs, once the caller has filled in_stream, md_in and md_tag_bad
    function void compute();
      int m;
      int p;
      int s;
      int out_length;
      int out_index;
      int md_length;
      int md_index;
      int word_index;
      byte unsigned sector_md[];
      byte unsigned pi[16];
      byte unsigned md_out[];
      m = format.metadata_bytes;
      p = format.pi_bytes;
      s = format.sector_bytes;
      full_sectors = in_stream.size() / in_sector;
      partial_bytes = in_stream.size() % in_sector;
      partial_processed = operation != OP_PASS && !format.separate && partial_bytes >= s + pi_offset;
      out_length = full_sectors * out_sector + partial_bytes;
      if (partial_processed && operation == OP_GENERATE) out_length += p;
      if (partial_processed && operation == OP_STRIP)
        out_length -= (partial_bytes >= s + pi_offset + p) ? p : partial_bytes - s - pi_offset;
      out_stream = new[out_length];
      sector_last = new[full_sectors];
      sector_errors = new[full_sectors];
      mdo_first = new[full_sectors];
      mdo_count = new[full_sectors];
      mdo_words = new[format.separate ? full_sectors * md_out_words() : 0];
      md_out = new[m];
      status_errors = '0;
      out_index = 0;
      word_index = 0;

      for (int n = 0; n < full_sectors; n++) begin
        int base;
        logic [4:0] errors;
        base = n * in_sector;
        errors = '0;

        // received pi
        if (operation == OP_CHECK || operation == OP_STRIP) begin
          for (int i = 0; i < p; i++) begin
            if (format.separate) pi[i] = md_in[n * md_in_bytes + pi_offset + i];
            else pi[i] = in_stream[base + s + pi_offset + i];
          end
          errors = pi_errors(n, pi);
        end
        if (operation == OP_GENERATE) pi_form(n, guard_expected(n), pi);

        // data port bytes
        if (format.separate || operation == OP_PASS || operation == OP_CHECK) begin
          for (int i = 0; i < in_sector; i++) out_stream[out_index + i] = in_stream[base + i];
        end
        else if (operation == OP_GENERATE) begin
          for (int i = 0; i < s + pi_offset; i++) out_stream[out_index + i] = in_stream[base + i];
          for (int i = 0; i < p; i++) out_stream[out_index + s + pi_offset + i] = pi[i];
          for (int i = s + pi_offset; i < in_sector; i++) out_stream[out_index + p + i] = in_stream[base + i];
        end
        else begin
          for (int i = 0; i < s + pi_offset; i++) out_stream[out_index + i] = in_stream[base + i];
          for (int i = s + pi_offset + p; i < in_sector; i++) out_stream[out_index + i - p] = in_stream[base + i];
        end
        out_index += out_sector;
        sector_last[n] = out_index - 1;

        // metadata port words
        mdo_first[n] = word_index;
        mdo_count[n] = format.separate ? md_out_words() : 0;
        if (format.separate) begin
          md_index = n * md_in_bytes;
          md_length = 0;
          if (operation == OP_GENERATE) begin
            for (int i = 0; i < pi_offset; i++) md_out[md_length++] = md_in[md_index + i];
            for (int i = 0; i < p; i++) md_out[md_length++] = pi[i];
            for (int i = pi_offset; i < md_in_bytes; i++) md_out[md_length++] = md_in[md_index + i];
          end
          else if (operation == OP_STRIP) begin
            for (int i = 0; i < md_in_bytes; i++) begin
              if (i < pi_offset || i >= pi_offset + p) md_out[md_length++] = md_in[md_index + i];
            end
          end
          else begin
            for (int i = 0; i < md_in_bytes; i++) md_out[md_length++] = md_in[md_index + i];
          end
          for (int w = 0; w < md_out_words(); w++) begin
            logic [63:0] word;
            word = '0;
            for (int b = 0; b < 8; b++) begin
              if (8 * w + b < md_length) word[8 * b +: 8] = md_out[8 * w + b];
            end
            mdo_words[word_index++] = word;
          end
          if (md_tag_bad.size() > n && md_tag_bad[n]) errors[ERR_PROTOCOL] = 1'b1;
        end
        sector_errors[n] = errors;
        status_errors |= errors;
      end

      // a partial sector is processed as far as its bytes go
      begin
        int base;
        int covered;
        base = full_sectors * in_sector;
        covered = s + pi_offset;
        partial_errors = '0;
        if (!partial_processed) begin
          for (int i = 0; i < partial_bytes; i++) out_stream[out_index + i] = in_stream[base + i];
        end
        else if (operation == OP_GENERATE) begin
          pi_form(full_sectors, guard_expected(full_sectors), pi);
          for (int i = 0; i < covered; i++) out_stream[out_index + i] = in_stream[base + i];
          for (int i = 0; i < p; i++) out_stream[out_index + covered + i] = pi[i];
          for (int i = covered; i < partial_bytes; i++) out_stream[out_index + p + i] = in_stream[base + i];
        end
        else begin
          if (partial_bytes >= covered + p) begin
            for (int i = 0; i < p; i++) pi[i] = in_stream[base + covered + i];
            partial_errors = pi_errors(full_sectors, pi);
          end
          if (operation == OP_CHECK) begin
            for (int i = 0; i < partial_bytes; i++) out_stream[out_index + i] = in_stream[base + i];
          end
          else begin
            for (int i = 0; i < covered; i++) out_stream[out_index + i] = in_stream[base + i];
            for (int i = covered + p; i < partial_bytes; i++) out_stream[out_index + i - p] = in_stream[base + i];
          end
        end
      end
      if (partial_bytes != 0) status_errors |= partial_errors | 5'b01000;
      status = status_word(tag, status_errors, 1'b0, full_sectors, partial_bytes, operation);
    endfunction

    // input byte that output byte index must wait for, the basis of the latency limit
    function int out_dependency(int index);
      int region;
      int n;
      int r;
      int base;
      int s;
      int p;
      if (index == out_stream.size() - 1) return in_stream.size() - 1;
      region = full_sectors * out_sector;
      n = index / out_sector;
      r = index % out_sector;
      base = n * in_sector;
      if (index >= region && !partial_processed) return base + r;
      if (format.separate || operation == OP_PASS || operation == OP_CHECK) return base + r;
      s = format.sector_bytes;
      p = format.pi_bytes;
      if (operation == OP_GENERATE) begin
        if (r < s + pi_offset) return base + r;
        if (r < s + pi_offset + p) return base + s + pi_offset - 1;
        return base + r - p;
      end
      if (r >= s + pi_offset) return base + r + p;
      if (r == s + pi_offset - 1) return base + s + pi_offset + p - 1;
      return base + r;
    endfunction

    // input stream positions of sector n's pi, for the source rule on stripped sectors
    function int pi_start(int n);
      return n * in_sector + format.sector_bytes + pi_offset;
    endfunction

    function bit awaits_pi(int sent_bytes);
      int n;
      if (operation != OP_STRIP || format.separate || sent_bytes >= in_stream.size()) return 0;
      n = sent_bytes / in_sector;
      return sent_bytes >= pi_start(n) && sent_bytes < pi_start(n) + format.pi_bytes;
    endfunction
  endclass

endpackage
