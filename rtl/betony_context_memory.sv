module betony_context_memory (
  input  logic         clk,
  input  logic         read_enable,
  input  logic         read_pin,
  input  logic [10:0]  pin_tag,
  input  logic [10:0]  held_tag,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [10:0]  write_tag,
  input  logic [127:0] write_data
);

  logic [127:0] bank_data [8];
  logic [2:0]   read_bank;
  logic [10:0]  read_tag;

  assign read_tag = read_pin ? pin_tag : held_tag;

  // every bank that is not written reads, so that the tag from the pins reaches only the address mux
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic write_here;

    assign write_here = write_enable && write_tag[10:8] == k;

    betony_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (read_enable || write_here),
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

endmodule
