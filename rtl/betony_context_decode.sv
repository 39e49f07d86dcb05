module betony_context_decode (
  input  logic [116:0] row,
  input  logic [10:0]  entry,

  output logic [3:0]   format_index,
  output logic         sector4k,
  output logic [6:0]   meta_bytes,
  output logic         separate,
  output logic         guard64,
  output logic         pi_active,
  output logic [1:0]   operation,
  output logic [15:0]  app_tag,
  output logic [15:0]  app_mask,
  output logic [2:0]   check_enable,
  output logic [5:0]   count_width,
  output logic [5:0]   md_offset,
  output logic [12:0]  sector_length,
  output logic [3:0]   md_words_in,
  output logic [3:0]   md_words_out,
  output logic [47:0]  seed
);

  logic        pi_enabled;
  logic [4:0]  pi_size;
  logic [5:0]  field_width;
  logic [5:0]  storage_width;
  logic [6:0]  md_in;
  logic [6:0]  md_out;

  // context fields
  assign operation = row[97:96];
  assign app_tag = row[79:64];
  assign app_mask = row[95:80];
  assign check_enable = {row[100], row[99], row[98]};
  assign format_index = row[104:101];
  assign storage_width = row[110:105];
  assign md_offset = row[116:111];

  // format entry, looked up when the row was read
  assign sector4k = entry[0];
  assign meta_bytes = entry[7:1];
  assign separate = entry[8];
  assign guard64 = entry[9];
  assign pi_enabled = entry[10];
  assign pi_size = guard64 ? 5'd16 : 5'd8;

  // PI is processed only where it fits the metadata
  assign pi_active = operation != 2'd0 && pi_enabled && meta_bytes >= 7'(pi_size)
                     && 7'(md_offset) + 7'(pi_size) <= meta_bytes;

  // input bytes of one sector
  always_comb begin
    if (separate) begin
      sector_length = sector4k ? 13'd4096 : 13'd512;
    end else if (pi_active && operation == 2'd1) begin
      sector_length = (sector4k ? 13'd4096 : 13'd512) + 13'(meta_bytes) - 13'(pi_size);
    end else begin
      sector_length = (sector4k ? 13'd4096 : 13'd512) + 13'(meta_bytes);
    end
  end

  // separate metadata words in and out of one sector
  assign md_in = (pi_active && operation == 2'd1) ? meta_bytes - 7'(pi_size) : meta_bytes;
  assign md_out = (pi_active && operation == 2'd3) ? meta_bytes - 7'(pi_size) : meta_bytes;
  assign md_words_in = separate ? 4'((md_in + 7'd7) >> 3) : 4'd0;
  assign md_words_out = separate ? 4'((md_out + 7'd7) >> 3) : 4'd0;

  // reference field, the low bits below the storage tag count sectors
  assign field_width = guard64 ? 6'd48 : 6'd32;
  assign count_width = storage_width >= field_width ? 6'd0 : field_width - storage_width;
  assign seed = guard64 ? row[47:0] : {16'd0, row[31:0]};

endmodule
