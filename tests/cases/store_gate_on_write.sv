// Descriptor store wrapper whose clock gate opens on writes alone.
module sram_256x128 (
    input  logic         clk,
    input  logic         test_enable,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);
    // CLOCK GATE
    // The macro clocks only in cycles in which it is read or written, or in
    // scan shift. chip_enable comes from a register, so the gate's enable
    // has the whole cycle. While the clock is stopped the read data holds.
    logic macro_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );
endmodule
