module betony_context_memory (
  input  logic         clk,
  input  logic         read_enable,
  input  logic         read_pin,
  input  logic [10:0]  pin_tag,
  input  logic [10:0]  held_tag,
  output logic [127:0] read_data,
  output logic [15:0]  read_format,
  input  logic [15:0]  format_flags,
  output logic         read_flag,
  input  logic         write_enable,
  input  logic [10:0]  write_tag,
  input  logic [127:0] write_data
);

  logic [127:0] bank_data [8];
  logic [15:0]  bank_format [8];
  logic [7:0]   bank_flag;
  logic [2:0]   read_bank;
  logic [2:0]   read_tag_bank;

  assign read_tag_bank = read_pin ? pin_tag[10:8] : held_tag[10:8];

  // every bank that is not written reads; the tag from the pins meets one mux in front of each bank. Its
  // select and other input are kept as nets, because synthesis otherwise shares the pin's mux between the
  // banks and puts the write select and a fan-out tree behind it
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic       write_here;
    (* keep *)
    logic       flag_here;
    (* keep *)
    logic       pin_here;
    (* keep *)
    logic [7:0] held_address;
    logic [7:0] address;

    assign write_here = write_enable && write_tag[10:8] == k;
    assign pin_here = read_pin && !write_here;
    assign held_address = write_here ? write_tag[7:0] : held_tag[7:0];
    assign address = pin_here ? pin_tag[7:0] : held_address;

    betony_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (read_enable || write_here),
      .write      (write_here),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[k])
    );

    // The row's format field is decoded at each bank, so that the format lookup behind the bank mux
    // selects by a one-hot and does not wait for a decode after the long wire from the bank.
    for (genvar f = 0; f < 16; f++) begin : g_format
      assign bank_format[k][f] = bank_data[k][104:101] == 4'(f);
    end

    // One flag of the row's format is looked up at each bank, for a flag that fans out in the read cycle. The
    // flags are kept as nets, because synthesis otherwise moves the lookup behind the bank mux.
    assign flag_here = |(bank_format[k] & format_flags);
    assign bank_flag[k] = flag_here;
  end

  // bank of the last read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_tag_bank;
    end
  end

  assign read_data = bank_data[read_bank];
  assign read_format = bank_format[read_bank];
  assign read_flag = bank_flag[read_bank];

endmodule
