// Scoreboard register file wrapper with its read and write gates swapped.
module regfile_128x64 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data
);
    // CLOCK GATES
    // Each port clocks only in cycles in which it is used, or in scan shift.
    // Both enables come from registers, so each gate's enable has the whole
    // cycle. While the read clock is stopped the read data holds.
    logic read_clk;
    logic write_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );
endmodule
