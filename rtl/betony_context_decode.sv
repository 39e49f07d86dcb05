module betony_context_decode (
  input  logic [116:0] row,
  input  logic [10:0]  entry,
  input  logic         fits,
  input  logic [6:0]   limit,
  input  logic [3:0]   words_full,
  input  logic [3:0]   words_less,
  input  logic [12:0]  length_full,
  input  logic [12:0]  length_less,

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

  logic [5:0]  field_width;
  logic [5:0]  storage_width;
  logic        inserting;
  logic        stripping;

  // context fields
  assign operation = row[97:96];
  assign app_tag = row[79:64];
  assign app_mask = row[95:80];
  assign check_enable = {row[100], row[99], row[98]};
  assign format_index = row[104:101];
  assign storage_width = row[110:105];
  assign md_offset = row[116:111];

  // format entry, with its terms formed when the row was read
  assign sector4k = entry[0];
  assign meta_bytes = entry[7:1];
  assign separate = entry[8];
  assign guard64 = entry[9];

  // PI is processed only where it fits the metadata
  assign pi_active = operation != 2'd0 && fits && 7'(md_offset) <= limit;
  assign inserting = pi_active && operation == 2'd1;
  assign stripping = pi_active && operation == 2'd3;

  // input bytes of one sector, and separate metadata words in and out of one
  assign sector_length = inserting ? length_less : length_full;
  assign md_words_in = inserting ? words_less : words_full;
  assign md_words_out = stripping ? words_less : words_full;

  // reference field, the low bits below the storage tag count sectors
  assign field_width = guard64 ? 6'd48 : 6'd32;
  assign count_width = storage_width >= field_width ? 6'd0 : field_width - storage_width;
  assign seed = guard64 ? row[47:0] : {16'd0, row[31:0]};

endmodule
