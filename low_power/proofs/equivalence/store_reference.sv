// Ungated descriptor store wrapper with the gated one's ports, for the equivalence trial.
module store_reference (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  sram_256x128 wrapper (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
