module betony_expansion (
  input  logic          clk,
  input  logic [1:0]    bank_enable,
  input  logic [1:0]    bank_write,
  input  logic [11:0]   bank_address,
  input  logic [1023:0] bank_write_data,
  output logic [1023:0] bank_read_data
);

  // macro k holds entry bank k[1], data half k[0]
  for (genvar k = 0; k < 4; k++) begin : g_bank
    betony_sram_64x256 u_ram (
      .clk        (clk),
      .enable     (bank_enable[k/2]),
      .write      (bank_write[k/2]),
      .address    (bank_address[6*(k/2) +: 6]),
      .write_data (bank_write_data[256*k +: 256]),
      .read_data  (bank_read_data[256*k +: 256])
    );
  end

endmodule
