module betony_format_terms (
  input  logic [10:0] entry,
  output logic        fits,
  output logic [6:0]  limit,
  output logic [3:0]  words_full,
  output logic [3:0]  words_less,
  output logic [12:0] length_full,
  output logic [12:0] length_less
);

  logic [6:0]  meta;
  logic [6:0]  pi_size;
  logic [12:0] base;

  assign meta = entry[7:1];
  assign pi_size = entry[9] ? 7'd16 : 7'd8;
  assign base = entry[0] ? 13'd4096 : 13'd512;

  // pi fits the metadata, and the offsets at which it may start
  assign fits = entry[10] && meta >= pi_size;
  assign limit = meta - pi_size;

  // separate metadata words of a sector, with and without the pi
  assign words_full = entry[8] ? 4'((meta + 7'd7) >> 3) : 4'd0;
  assign words_less = entry[8] ? 4'((limit + 7'd7) >> 3) : 4'd0;

  // input bytes of a sector, with and without the pi
  assign length_full = entry[8] ? base : base + 13'(meta);
  assign length_less = entry[8] ? base : base + 13'(limit);

endmodule
