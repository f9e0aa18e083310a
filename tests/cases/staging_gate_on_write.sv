// Staging macro wrapper whose clock gate opens on writes alone.
module sram_128x64 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // CLOCK GATE
  // The macro clocks only in cycles that clock_enable allows, or in scan
  // shift. clock_enable is high in every cycle that enable is, so the macro
  // sees each access as it did without the gate; while the clock is stopped
  // its read data holds.
  logic macro_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
