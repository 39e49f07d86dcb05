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
  output logic         crc_valid,
  output logic [63:0]  crc
);

  localparam beat_matrix64_t BEAT64 = crc64_beat();
  localparam beat_matrix16_t BEAT16 = crc16_beat();

  logic                 masked_valid;
  logic                 masked_clk;
  logic                 half_clk;
  logic [511:0]         masked_next;
  logic [511:0]         masked;
  logic                 masked_guard64;
  logic [1:0][63:0]     half_next;
  logic [1:0][63:0]     half;

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      masked_valid <= 1'b0;
      crc_valid <= 1'b0;
    end else begin
      masked_valid <= enable;
      crc_valid <= masked_valid;
    end
  end

  betony_clock_gate u_masked_gate (.clk, .enable, .reset, .test_mode, .gated_clk(masked_clk));
  betony_clock_gate u_half_gate (.clk, .enable(masked_valid), .reset, .test_mode, .gated_clk(half_clk));

  // stage 4: byte masks
  always_comb begin
    for (int i = 0; i < 512; i++) begin
      masked_next[i] = (data[i] & byte_mask[i / 8]) | (other_data[i] & other_mask[i / 8]);
    end
  end

  always_ff @(posedge masked_clk) begin
    masked <= masked_next;
    masked_guard64 <= guard64;
  end

  // stage 5: one partial crc per half beat, in the command's polynomial
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 64; i++) begin
        half_next[h][i] = masked_guard64 & (^(masked[256 * h +: 256] & BEAT64[i][256 * h +: 256]));
      end
      if (!masked_guard64) begin
        for (int i = 0; i < 16; i++) begin
          half_next[h][i] = ^(masked[256 * h +: 256] & BEAT16[i][256 * h +: 256]);
        end
      end
    end
  end

  always_ff @(posedge half_clk) begin
    half <= half_next;
  end

  // stage 6: halves combined, registered by the user
  assign crc = half[0] ^ half[1];

endmodule
