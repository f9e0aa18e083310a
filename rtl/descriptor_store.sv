// Descriptor store: one access a cycle to the 256x128 SRAM for batcher writes and three readers.
module descriptor_store (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // BATCHER WRITES
    input  logic        write_valid,
    output logic        write_grant,
    input  logic [7:0]  write_entry,
    input  logic [79:0] write_frames,

    // READERS
    input  logic        feeder_fetch_valid,
    output logic        feeder_fetch_grant,
    input  logic [7:0]  feeder_fetch_entry,
    output logic        feeder_fetch_done,
    input  logic        commit_fetch_valid,
    output logic        commit_fetch_grant,
    input  logic [7:0]  commit_fetch_entry,
    output logic        commit_fetch_done,
    input  logic        shootdown_fetch_valid,
    output logic        shootdown_fetch_grant,
    input  logic [7:0]  shootdown_fetch_entry,
    output logic        shootdown_fetch_done,
    output logic [79:0] fetch_frames
);
    logic         chip_enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [79:0]  write_data;
    logic         write_data_clk;
    logic [2:0]   owner;
    logic [2:0]   owner_returning;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         read_data_clk;
    logic [2:0]   done;

    // ARBITRATION
    // Reads go first. They come at most a few per exchange, so writes of a
    // descriptor burst are only slowed, never held for long.
    assign feeder_fetch_grant = feeder_fetch_valid;
    assign commit_fetch_grant = commit_fetch_valid && !feeder_fetch_valid;
    assign shootdown_fetch_grant = shootdown_fetch_valid && !feeder_fetch_valid && !commit_fetch_valid;
    assign write_grant = write_valid && !feeder_fetch_valid && !commit_fetch_valid && !shootdown_fetch_valid;

    // MACRO INPUT REGISTERS
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            chip_enable <= 1'b0;
            write_enable <= 1'b0;
            owner <= '0;
        end else begin
            chip_enable <= feeder_fetch_valid || commit_fetch_valid || shootdown_fetch_valid || write_valid;
            write_enable <= write_grant;
            owner <= {shootdown_fetch_grant, commit_fetch_grant, feeder_fetch_grant};
        end
    end

    always_ff @(posedge clk) begin
        if (feeder_fetch_grant) begin
            address <= feeder_fetch_entry;
        end else if (commit_fetch_grant) begin
            address <= commit_fetch_entry;
        end else if (shootdown_fetch_grant) begin
            address <= shootdown_fetch_entry;
        end else begin
            address <= write_entry;
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_grant),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        write_data <= write_frames;
    end

    sram_256x128 u_sram (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   ({48'b0, write_data}),
        .read_data    (read_data)
    );

    // READ RETURN
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            owner_returning <= '0;
            done <= '0;
        end else begin
            owner_returning <= chip_enable && !write_enable ? owner : 3'b0;
            done <= owner_returning;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (owner_returning != '0),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    // Bits 127:80 of a word are written as zero and never used.
    always_ff @(posedge read_data_clk) begin
        fetch_frames <= read_data[79:0];
    end

    assign feeder_fetch_done = done[0];
    assign commit_fetch_done = done[1];
    assign shootdown_fetch_done = done[2];
endmodule
