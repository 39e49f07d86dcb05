module betony_resume_memory (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        read_pin,
  input  logic [10:0] pin_tag,
  input  logic [10:0] held_tag,
  output logic [95:0] read_data,
  input  logic        write_enable,
  input  logic [10:0] write_tag,
  input  logic [95:0] write_data
);

  logic [95:0] bank_data [8];
  logic [2:0]  read_bank;
  logic [10:0] read_tag;

  assign read_tag = read_pin ? pin_tag : held_tag;

  // every bank that is not written reads, so that the tag from the pins reaches only the address mux
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic       write_here;
    logic       enable;
    logic [7:0] address;

    assign write_here = write_enable && write_tag[10:8] == k;
    assign enable = read_enable || write_here;
    assign address = write_here ? write_tag[7:0] : read_tag[7:0];

    betony_sram_256x64 u_ram_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write_here),
      .address    (address),
      .write_data (write_data[63:0]),
      .read_data  (bank_data[k][63:0])
    );

    betony_sram_256x32 u_ram_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write_here),
      .address    (address),
      .write_data (write_data[95:64]),
      .read_data  (bank_data[k][95:64])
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
