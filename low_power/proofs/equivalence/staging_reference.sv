// Ungated staging macro wrapper with the gated one's ports, for the equivalence trial.
module staging_reference (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  sram_128x64 wrapper (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
