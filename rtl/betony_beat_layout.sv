module betony_beat_layout (
  // beat and its stream's position
  input  logic [12:0]  offset,
  input  logic signed [14:0] pi_start,
  input  logic signed [14:0] sector_stop,
  input  logic [6:0]   bytes,
  input  logic         last,
  input  logic [511:0] data,
  input  logic [511:0] md_bytes,
  input  logic [95:0]  pi_select,
  input  logic [7:0]   pi_metadata,

  // command and format
  input  logic         pi_active,
  input  logic [1:0]   operation,
  input  logic         separate,
  input  logic         guard64,
  input  logic [6:0]   meta_bytes,
  input  logic [5:0]   md_offset,

  // guard path
  output logic [1:0]   tail_mode,
  output logic [5:0]   start_byte,
  output logic         end_valid,
  output logic [6:0]   end_byte,
  output logic         fold_valid,
  output logic [127:0] pi_bytes,
  output logic [15:0]  pi_mask,
  output logic         pi_last,

  // back end
  output logic         remove_valid,
  output logic [6:0]   remove_start,
  output logic [6:0]   remove_end,
  output logic         insert_valid,
  output logic [6:0]   insert_at,
  output logic         sector_end_valid,
  output logic [6:0]   sector_end_at,
  output logic         hold,
  output logic         length_error,
  output logic         completes,
  output logic [12:0]  partial_bytes,
  output logic [6:0]   out_bytes
);

  logic               generate_pi;
  logic               check_pi;
  logic               strip_pi;
  logic [4:0]         pi_size;
  logic [12:0]        beat_end;
  logic signed [14:0] beat_bytes;
  logic signed [14:0] pi_stop;
  logic signed [14:0] output_stop;
  logic               pi_last_in_metadata;
  logic               partial;
  logic               starts_at_zero;
  logic               next_starts;
  logic [6:0]         removed;
  logic [511:0]       pi_source;

  assign generate_pi = pi_active && operation == 2'd1;
  assign check_pi = pi_active && operation[1];
  assign strip_pi = pi_active && operation == 2'd3;
  assign pi_size = guard64 ? 5'd16 : 5'd8;

  // positions relative to byte 0 of the beat; the PI start and the sector's stop come from stage 2
  assign beat_end = offset + 13'(bytes);
  assign beat_bytes = 15'(bytes);
  assign pi_stop = pi_start + 15'(pi_size);
  assign pi_last_in_metadata = strip_pi && !separate && 7'(md_offset) + 7'(pi_size) == meta_bytes;
  assign output_stop = pi_last_in_metadata ? pi_start : sector_stop;

  assign completes = beat_bytes >= sector_stop;
  assign partial = last && !completes;
  assign length_error = last && beat_bytes != sector_stop;
  assign partial_bytes = !last ? 13'd0 : completes ? 13'(beat_bytes - sector_stop) : beat_end;

  // covered segments, at most one ends and one starts in a beat
  assign starts_at_zero = offset == 13'd0;
  assign next_starts = completes && sector_stop < beat_bytes;
  assign start_byte = starts_at_zero ? 6'd0 : 6'(sector_stop);
  assign end_valid = pi_active && pi_start >= 15'sd1 && pi_start <= beat_bytes;
  assign end_byte = 7'(pi_start);

  always_comb begin
    if (pi_active && (starts_at_zero || next_starts)) begin
      tail_mode = 2'd2;
    end else if (pi_active && pi_start > 15'sd64) begin
      tail_mode = 2'd1;
    end else begin
      tail_mode = 2'd0;
    end
  end

  assign fold_valid = separate && end_valid && md_offset != 6'd0;

  // received PI, from the beat or from the sector's metadata, at byte positions chosen a stage earlier; the
  // source flag comes in one copy for each eight bytes
  for (genvar l = 0; l < 8; l++) begin : g_pi_source
    assign pi_source[64*l +: 64] = pi_metadata[l] ? md_bytes[64*l +: 64] : data[64*l +: 64];
  end

  for (genvar j = 0; j < 16; j++) begin : g_pi_byte
    logic signed [14:0] position;

    assign position = pi_start + 15'(j);
    assign pi_bytes[8*j +: 8] = pi_source[8*pi_select[6*j +: 6] +: 8];
    assign pi_mask[j] = separate ? check_pi && end_valid && j < 32'(pi_size)
                                 : check_pi && j < 32'(pi_size) && position >= 15'sd0 && position < beat_bytes;
  end

  always_comb begin
    if (separate || generate_pi) begin
      pi_last = end_valid;
    end else begin
      pi_last = check_pi && pi_stop >= 15'sd1 && pi_stop <= beat_bytes;
    end
  end

  // edits of the byte stream
  assign remove_valid = strip_pi && !separate && pi_start < beat_bytes && pi_stop > 15'sd0;
  assign remove_start = pi_start < 15'sd0 ? 7'd0 : 7'(pi_start);
  assign remove_end = pi_stop > beat_bytes ? bytes : 7'(pi_stop);
  assign removed = remove_valid ? remove_end - remove_start : 7'd0;
  assign insert_valid = generate_pi && !separate && end_valid;
  assign insert_at = 7'(pi_start);

  // output sector end, counted after the edit
  assign sector_end_valid = output_stop >= 15'sd1 && output_stop <= beat_bytes && !partial;

  always_comb begin
    sector_end_at = 7'(output_stop);
    if (insert_valid) begin
      sector_end_at = 7'(output_stop) + 7'(pi_size);
    end else if (!pi_last_in_metadata) begin
      sector_end_at = 7'(output_stop) - removed;
    end
  end

  // a beat that stops inside a stripped PI keeps its stream, since its command's next beat may be PI bytes alone
  assign hold = strip_pi && !separate && !last && pi_start >= 15'sd1 && pi_start <= beat_bytes
                && pi_stop > beat_bytes;
  // Output bytes are picked from candidates formed beside the compares rather than through the removed count. A
  // removal inside the beat takes the PI size, one that runs past the beat's end leaves the bytes ahead of the
  // PI, and one that began in an earlier beat leaves the bytes after its end.
  always_comb begin
    if (insert_valid) begin
      out_bytes = bytes + 7'(pi_size);
    end else if (!remove_valid) begin
      out_bytes = bytes;
    end else if (pi_stop > beat_bytes) begin
      out_bytes = remove_start;
    end else if (pi_start < 15'sd0) begin
      out_bytes = bytes - 7'(pi_stop);
    end else begin
      out_bytes = bytes - 7'(pi_size);
    end
  end

endmodule
