// Behavioural model of the 64x64 one-read one-write register file macro.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:63];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the address written on the same edge is undefined, so it returns X.
  always_ff @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
