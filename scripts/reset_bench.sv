`timescale 1ns/1ps

module reset_bench;

  localparam real CLK_PERIOD_NS = 0.678;
  localparam real REG_CLK_PERIOD_NS = 5.0;
  // the reset falls just after a reg_clk edge, which leaves the fewest reg_clk edges in its length
  localparam real REG_CLK_START_NS = 2.95;
  localparam real RESET_START_NS = 8.0;

  real reset_ns;
  real observe_ns;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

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
  wire [15:0]  scan_out;

  // functional mode with every source idle and every sink ready
  betony_pi dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(512'b0),
    .in_tag(11'b0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_end(6'b0),
    .out_valid(out_valid),
    .out_ready(1'b1),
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
    .sts_ready(1'b1),
    .sts_data(sts_data),
    .mdi_valid(1'b0),
    .mdi_ready(mdi_ready),
    .mdi_data(64'b0),
    .mdi_tag(11'b0),
    .mdo_valid(mdo_valid),
    .mdo_ready(1'b1),
    .mdo_data(mdo_data),
    .mdo_tag(mdo_tag),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(16'b0),
    .reg_wdata(32'b0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = !clk;

  initial begin
    #(REG_CLK_START_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_CLK_PERIOD_NS / 2) reg_clk = 1'b0;
      #(REG_CLK_PERIOD_NS / 2);
    end
  end

  localparam int OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{"in_ready", "out_valid", "out_first", "out_last", "out_error",
                                        "cmd_ready", "sts_valid", "mdi_ready", "mdo_valid", "reg_ack"};
  wire [OUTPUTS-1:0] control = {reg_ack, mdo_valid, mdi_ready, sts_valid, cmd_ready,
                                out_error, out_last, out_first, out_valid, in_ready};

  logic checking = 1'b0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  real first_unknown_ns [OUTPUTS];

  // clk outputs are sampled at the falling edge of clk, reg_ack at that of reg_clk
  task automatic sample(bit reg_domain);
    for (int i = 0; i < OUTPUTS; i++) begin
      if ((NAMES[i] == "reg_ack") != reg_domain) continue;
      samples[i]++;
      if ($isunknown(control[i])) begin
        if (unknown[i] == 0) begin
          first_unknown_ns[i] = $realtime - RESET_START_NS - reset_ns;
        end
        unknown[i]++;
      end
    end
  endtask

  always @(negedge clk) if (checking) sample(1'b0);
  always @(negedge reg_clk) if (checking) sample(1'b1);

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns) || !$value$plusargs("observe_ns=%f", observe_ns)) begin
      $fatal(1, "reset_ns and observe_ns must be given");
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end

    // both resets for their minimum length, then judged from the end of that length on
    #(RESET_START_NS);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reset_ns);
    checking = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(observe_ns);
    checking = 1'b0;

    for (int i = 0; i < OUTPUTS; i++) begin
      $display("RESET output %s samples %0d unknown %0d first_ns %.3f", NAMES[i], samples[i], unknown[i],
               unknown[i] ? first_unknown_ns[i] : -1.0);
    end
    $display("RESET DONE reset_ns %.3f observe_ns %.3f", reset_ns, observe_ns);
    $finish;
  end

endmodule
