module betony_context_memory (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [10:0]  read_tag,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [10:0]  write_tag,
  input  logic [127:0] write_data
);

  logic [127:0] bank_data [8];
  logic [2:0]   read_bank;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = read_enable && read_tag[10:8] == k;
    assign write_here = write_enable && write_tag[10:8] == k;

    betony_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (read_here || write_here),
      .write      (write_here),
      .address    (write_here ? write_tag[7:0] : read_tag[7:0]),
      .write_data (write_data),
      .read_data  (bank_data[k])
    );
  end

  // bank of the last read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_tag[10:8];
    end
  end

  assign read_data = bank_data[read_bank];

  // the caller serializes a read and a write of one bank
  always_ff @(posedge clk) begin
    assert ((read_enable && write_enable && read_tag[10:8] == write_tag[10:8]) !== 1'b1)
      else $error("context memory: bank %0d read and written in one cycle", read_tag[10:8]);
  end

endmodule
