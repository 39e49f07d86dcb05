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
  output logic         crc_guard64,
  output logic [63:0]  crc64,
  output logic [15:0]  crc16
);

  localparam beat_matrix64_t BEAT64 = crc64_beat();
  localparam beat_matrix16_t BEAT16 = crc16_beat();

  logic                 masked_valid;
  logic                 masked_clk;
  logic                 part_clk;
  logic [511:0]         masked_next;
  logic [2:0][511:0]    masked;
  logic                 masked_guard64;
  logic [7:0][63:0]     part64_next;
  logic [7:0][15:0]     part16_next;
  logic [7:0][63:0]     part64;
  logic [7:0][15:0]     part16;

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
  betony_clock_gate u_part_gate (.clk, .enable(masked_valid), .reset, .test_mode, .gated_clk(part_clk));

  // stage 4: byte masks
  always_comb begin
    for (int i = 0; i < 512; i++) begin
      masked_next[i] = (data[i] & byte_mask[i / 8]) | (other_data[i] & other_mask[i / 8]);
    end
  end

  // Each masked bit feeds about forty parity trees, so it is registered three times, each copy
  // serving about a third of the 80 crc bits: crc-64 bits 0 to 26, bits 27 to 53, and bits 54 to
  // 63 with the crc-16 bits.
  always_ff @(posedge masked_clk) begin
    masked[0] <= masked_next;
    masked[1] <= masked_next;
    masked[2] <= masked_next;
    masked_guard64 <= guard64;
  end

  // stage 5: partial crcs of each eighth beat in both polynomials, the choice left to stage 6
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      for (int i = 0; i < 64; i++) begin
        part64_next[e][i] = ^(masked[i / 27][64 * e +: 64] & BEAT64[i][64 * e +: 64]);
      end
      for (int i = 0; i < 16; i++) begin
        part16_next[e][i] = ^(masked[2][64 * e +: 64] & BEAT16[i][64 * e +: 64]);
      end
    end
  end

  always_ff @(posedge part_clk) begin
    part64 <= part64_next;
    part16 <= part16_next;
    crc_guard64 <= masked_guard64;
  end

  // stage 6: eighths combined, registered by the user
  always_comb begin
    crc64 = '0;
    crc16 = '0;
    for (int e = 0; e < 8; e++) begin
      crc64 = crc64 ^ part64[e];
      crc16 = crc16 ^ part16[e];
    end
  end

endmodule
