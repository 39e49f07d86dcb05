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
  logic [2:0]  read_tag_bank;

  assign read_tag_bank = read_pin ? pin_tag[10:8] : held_tag[10:8];

  // every bank that is not written reads; the tag from the pins meets one mux in front of each bank. Its
  // select and other input are kept as nets, because synthesis otherwise shares the pin's mux between the
  // banks and puts the write select and a fan-out tree behind it
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic       write_here;
    (* keep *)
    logic       pin_here;
    logic       enable;
    (* keep *)
    logic [7:0] held_address;
    logic [7:0] address;

    assign write_here = write_enable && write_tag[10:8] == k;
    assign pin_here = read_pin && !write_here;
    assign enable = read_enable || write_here;
    assign held_address = write_here ? write_tag[7:0] : held_tag[7:0];
    assign address = pin_here ? pin_tag[7:0] : held_address;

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
      read_bank <= read_tag_bank;
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
