module betony_guard_tree
  import betony_crc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         enable,
  input  logic [511:0] data,
  input  logic [63:0]  byte_mask,
  input  logic [511:0] other_data,
  input  logic [63:0]  other_mask,
  input  logic         guard64,
  output logic [63:0]  crc
);

  localparam beat_matrix64_t BEAT64 = crc64_beat();
  localparam beat_matrix16_t BEAT16 = crc16_beat();

  logic                 word_valid;
  logic                 sum_valid;
  logic                 word_clk;
  logic                 sum_clk;
  logic                 crc_clk;
  logic [511:0]         masked;
  logic [7:0][63:0]     word64;
  logic [7:0][15:0]     word16;
  logic [7:0][63:0]     word64_next;
  logic [7:0][15:0]     word16_next;
  logic                 word_guard64;
  logic [63:0]          sum64;
  logic [15:0]          sum16;
  logic [63:0]          sum64_next;
  logic [15:0]          sum16_next;
  logic                 sum_guard64;

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      word_valid <= enable;
      sum_valid <= word_valid;
    end
  end

  betony_clock_gate u_word_gate (.clk, .enable, .reset, .test_mode, .gated_clk(word_clk));
  betony_clock_gate u_sum_gate (.clk, .enable(word_valid), .reset, .test_mode, .gated_clk(sum_clk));
  betony_clock_gate u_crc_gate (.clk, .enable(sum_valid), .reset, .test_mode, .gated_clk(crc_clk));

  // stage 4: byte masks and one partial crc per 8-byte word
  always_comb begin
    for (int i = 0; i < 512; i++) begin
      masked[i] = (data[i] & byte_mask[i / 8]) | (other_data[i] & other_mask[i / 8]);
    end
    for (int w = 0; w < 8; w++) begin
      for (int i = 0; i < 64; i++) begin
        word64_next[w][i] = ^(masked[64 * w +: 64] & BEAT64[i][64 * w +: 64]);
      end
      for (int i = 0; i < 16; i++) begin
        word16_next[w][i] = ^(masked[64 * w +: 64] & BEAT16[i][64 * w +: 64]);
      end
    end
  end

  always_ff @(posedge word_clk) begin
    word64 <= word64_next;
    word16 <= word16_next;
    word_guard64 <= guard64;
  end

  // stage 5: words combined
  assign sum64_next = ((word64[0] ^ word64[1]) ^ (word64[2] ^ word64[3])) ^ ((word64[4] ^ word64[5]) ^ (word64[6] ^ word64[7]));
  assign sum16_next = ((word16[0] ^ word16[1]) ^ (word16[2] ^ word16[3])) ^ ((word16[4] ^ word16[5]) ^ (word16[6] ^ word16[7]));

  always_ff @(posedge sum_clk) begin
    sum64 <= sum64_next;
    sum16 <= sum16_next;
    sum_guard64 <= word_guard64;
  end

  // stage 6: the command's polynomial
  always_ff @(posedge crc_clk) begin
    crc <= sum_guard64 ? sum64 : {48'h0, sum16};
  end

endmodule
