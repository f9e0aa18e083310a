// Gated scoreboard register file wrapper for the equivalence trial.
module scoreboard_candidate (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  regfile_128x64 wrapper (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
