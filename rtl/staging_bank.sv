// Nine staging macros holding the 128 lines of one bank.
module staging_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         command_enable,
  input  logic         command_write,
  input  logic [6:0]   command_address,
  input  logic [575:0] write_data,
  output logic [575:0] read_data
);

  // LANES
  // Lane k holds bits 64k to 64k+63 of a line, lane 8 the eight check bytes.
  // Each lane keeps its own copy of the command registers beside its macro.
  for (genvar lane = 0; lane < 9; lane++) begin : lanes
    logic       enable;
    logic       write;
    logic [6:0] address;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= command_enable;
        write <= command_write;
      end
    end

    always_ff @(posedge clk) begin
      address <= command_address;
    end

    sram_128x64 memory (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[64*lane +: 64]),
      .read_data  (read_data[64*lane +: 64])
    );
  end

endmodule
