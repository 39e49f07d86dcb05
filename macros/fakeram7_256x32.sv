module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];

  // an unknown enable, or an enabled access with an unknown address or write, loses every word
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && ((^addr_in) === 1'bx || we_in === 1'bx))) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // read data is registered, and unknown after a write or an idle cycle
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
