// Input buffer for a valid/ready port whose ready is a register output.
module port_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 2,
    parameter int PENDING_WIDTH = 3
) (
    input  logic                     clk,
    input  logic                     reset_n,
    input  logic                     scan_en,
    input  logic                     allow,
    input  logic                     in_valid,
    output logic                     in_ready,
    input  logic [WIDTH-1:0]         in_data,
    output logic                     out_valid,
    input  logic                     out_ready,
    output logic [WIDTH-1:0]         out_data,
    input  logic                     push_mark,
    output logic                     out_mark,
    output logic                     accepted,
    output logic                     holding,
    output logic [PENDING_WIDTH-1:0] pending
);
    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    logic                     capture_valid;
    logic                     capture_open;
    logic                     capture_clk;
    logic [WIDTH-1:0]         capture_data;
    logic                     push;
    logic                     pop;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   count;
    logic [COUNT_WIDTH-1:0]   count_next;
    logic [COUNT_WIDTH-1:0]   count_kept;
    logic [WIDTH-1:0]         entry_data [DEPTH];
    logic [DEPTH-1:0]         entry_mark;

    // CAPTURE
    // The pins go straight into registers, and a transfer is recognized one
    // cycle later from the sampled valid and the ready that was driven.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            capture_valid <= 1'b0;
            capture_open <= 1'b0;
        end else begin
            capture_valid <= in_valid;
            capture_open <= in_ready;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (in_ready),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_data <= in_data;
    end

    assign push = capture_valid && capture_open;

    // STORAGE
    // The mark is a flag that the owner adds to a word as it is pushed.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] data;
        logic             mark;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == POINTER_WIDTH'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= capture_data;
            mark <= push_mark;
        end

        assign entry_data[i] = data;
        assign entry_mark[i] = mark;
    end

    assign out_valid = count != '0;
    assign out_data = entry_data[read_pointer];
    assign out_mark = entry_mark[read_pointer];
    assign pop = out_valid && out_ready;

    // POINTERS
    assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (push) write_pointer <= write_pointer + 1'b1;
            if (pop) read_pointer <= read_pointer + 1'b1;
            count <= count_next;
        end
    end

    // READY
    // Ready is driven a cycle ahead, so it must leave room for the transfer
    // that may be on the pins now and for one more. A word taken out in this
    // cycle is not counted as gone, to keep the owner's grant off this path.
    assign count_kept = count + COUNT_WIDTH'(push);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= allow && ({1'b0, count_kept} + (COUNT_WIDTH + 1)'(in_ready)) < (COUNT_WIDTH + 1)'(DEPTH);
        end
    end

    assign accepted = push;
    assign holding = out_valid || push;
    assign pending = PENDING_WIDTH'(count) + PENDING_WIDTH'(push) + PENDING_WIDTH'(in_ready);
endmodule
