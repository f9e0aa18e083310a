// Gated staging macro wrapper for the equivalence trial.
module staging_candidate (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The bank's busy register is high in every cycle in which enable is, so
  // the gate is enabled in those cycles and in any others.
  sram_128x64 wrapper (
    .clk          (clk),
    .clock_enable (clock_enable | enable),
    .test_enable  (test_enable),
    .enable       (enable),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
