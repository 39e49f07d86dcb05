`timescale 1ns/1ps

module scan_shift_bench;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         in_ready;
  wire         out_valid;
  wire [511:0] out_data;
  wire [10:0]  out_tag;
  wire         out_first;
  wire         out_last;
  wire [5:0]   out_end;
  wire         out_error;
  wire         cmd_ready;
  wire         sts_valid;
  wire [47:0]  sts_data;
  wire         mdi_ready;
  wire         mdo_valid;
  wire [63:0]  mdo_data;
  wire [10:0]  mdo_tag;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  // shift mode: both clocks at the tester's period, every gate open, resets held off
  betony_pi dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(512'b0),
    .in_tag(11'b0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_end(6'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_first(out_first),
    .out_last(out_last),
    .out_end(out_end),
    .out_error(out_error),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(128'b0),
    .sts_valid(sts_valid),
    .sts_ready(1'b0),
    .sts_data(sts_data),
    .mdi_valid(1'b0),
    .mdi_ready(mdi_ready),
    .mdi_data(64'b0),
    .mdi_tag(11'b0),
    .mdo_valid(mdo_valid),
    .mdo_ready(1'b0),
    .mdo_data(mdo_data),
    .mdo_tag(mdo_tag),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(16'b0),
    .reg_wdata(32'b0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int compared;
  int edges;
  logic pattern [CHAINS][];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int unknown_after [CHAINS];
  int flops_wrong [CHAINS];

  // after the last shift, flop p of a chain holds bit edges - 1 - p, inverted p + 1 times
  task automatic check_flop(int chain, int position, logic value);
    logic expected;
    expected = pattern[chain][edges - 1 - position] ^ logic'((position + 1) % 2);
    if (value !== expected) begin
      flops_wrong[chain]++;
    end
  endtask

  initial begin
    int longest;
    logic [30:0] state;
    longest = 0;
    if (!$value$plusargs("compared=%d", compared)) begin
      compared = 128;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN ERROR no length for chain %0d", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    edges = longest + compared;

    // a pseudo-random sequence for each chain, from a 31-bit LFSR with its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[edges];
      state = 31'h1234567 + 31'(chain) * 31'h9E3779B;
      for (int index = 0; index < edges; index++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[chain][index] = state[0];
      end
      first_known[chain] = -1;
      mismatches[chain] = 0;
      unknown_after[chain] = 0;
      flops_wrong[chain] = 0;
    end

    // bit k goes in ahead of edge k+1, so after e edges scan_out shows bit e - L,
    // inverted once for each flop, since every scan flop has only QN
    for (int edge_count = 0; edge_count <= edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = edge_count - length[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edge_count;
        end
        if (index >= 0 && index < compared) begin
          expected = pattern[chain][index] ^ logic'(length[chain] % 2);
          if ($isunknown(scan_out[chain])) begin
            unknown_after[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
      if (edge_count < edges) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][edge_count];
        end
        #(PERIOD_NS / 2) clk = 1'b1;
        reg_clk = 1'b1;
        #(PERIOD_NS / 2) clk = 1'b0;
        reg_clk = 1'b0;
      end
    end

    // every flop of the chain list, read back by name
    `include "scan_flops.svh"
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d first_known %0d compared %0d mismatches %0d unknown %0d flops_wrong %0d",
               chain, length[chain], first_known[chain], compared, mismatches[chain], unknown_after[chain],
               flops_wrong[chain]);
    end
    $display("SCAN DONE edges %0d", edges);
    $finish;
  end

endmodule
