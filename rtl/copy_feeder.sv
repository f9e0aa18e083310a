// Presents exchanges to the copy engine in batch order once both invalidations are acknowledged.
module copy_feeder #(
    parameter int BATCH_SLOTS = 4
) (
    input  logic                        clk,
    input  logic                        reset_n,
    input  logic                        scan_en,

    // BATCHES
    input  logic                        close_valid,
    input  logic [BATCH_SLOTS-1:0][7:0] slot_first,
    input  logic [BATCH_SLOTS-1:0][6:0] slot_count,

    // STORE READ
    output logic                        fetch_valid,
    input  logic                        fetch_grant,
    output logic [7:0]                  fetch_entry,
    input  logic                        fetch_done,
    input  logic [79:0]                 fetch_frames,

    // SCOREBOARD
    output logic                        query_valid,
    output logic [7:0]                  query_entry,
    input  logic                        query_grant,
    input  logic                        query_done,
    input  logic                        query_complete,
    input  logic                        acked_valid,
    input  logic [7:0]                  acked_entry,

    // EXCHANGE PORT
    output logic                        xchg_valid,
    input  logic                        xchg_ready,
    output logic [7:0]                  xchg_entry,
    output logic [39:0]                 xchg_frame_a,
    output logic [39:0]                 xchg_frame_b
);
    localparam logic [2:0] LAST_SLOT = 3'(BATCH_SLOTS - 1);

    typedef enum logic [1:0] {
        WAIT_BATCH,
        REQUEST,
        WAIT_RESULTS,
        PRESENT
    } state_t;

    state_t      state;
    logic [2:0]  batches_waiting;
    logic [2:0]  slot;
    logic [7:0]  entry;
    logic [6:0]  remaining;
    logic [7:0]  batch_first;
    logic [6:0]  batch_count;
    logic        fetch_pending;
    logic        query_pending;
    logic        frames_ready;
    logic        query_returned;
    logic        acks_ready;
    logic        frames_clk;
    logic [79:0] frames;
    logic        output_clk;
    logic        load;
    logic        batch_start;
    logic        batch_done;

    // CLOSED BATCHES
    // The ready input only reaches the valid register, so the next exchange
    // is loaded once the register is empty. The copy engine takes one
    // exchange in 128 cycles, so the bubble costs nothing.
    assign load = state == PRESENT && !xchg_valid;
    assign batch_start = state == WAIT_BATCH && batches_waiting != '0;
    assign batch_done = load && remaining == 7'd1;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            batches_waiting <= '0;
        end else begin
            batches_waiting <= batches_waiting + 3'(close_valid) - 3'(batch_start);
        end
    end

    // SLOT SELECTION
    // Slot pointers never pass the last slot, and the selection is written
    // so that synthesis sees no read beyond it either.
    always_comb begin
        batch_first = '0;
        batch_count = '0;
        for (int s = 0; s < BATCH_SLOTS; s++) begin
            if (slot == 3'(s)) begin
                batch_first = slot_first[s];
                batch_count = slot_count[s];
            end
        end
    end

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= WAIT_BATCH;
            slot <= '0;
        end else begin
            case (state)
                WAIT_BATCH: begin
                    if (batch_start) state <= REQUEST;
                end
                REQUEST: begin
                    state <= WAIT_RESULTS;
                end
                WAIT_RESULTS: begin
                    if (frames_ready && acks_ready) state <= PRESENT;
                end
                PRESENT: begin
                    if (batch_done) begin
                        state <= WAIT_BATCH;
                        slot <= slot == LAST_SLOT ? 3'd0 : slot + 3'd1;
                    end else if (load) begin
                        state <= REQUEST;
                    end
                end
                default: begin
                    state <= WAIT_BATCH;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == WAIT_BATCH) begin
            entry <= batch_first;
            remaining <= batch_count;
        end else if (load) begin
            entry <= entry + 8'd1;
            remaining <= remaining - 7'd1;
        end
    end

    // STORE AND SCOREBOARD REQUESTS
    // When the query finds the acknowledgments incomplete, the last one is
    // still behind it in the same bank pipeline, so its result arrives later.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fetch_pending <= 1'b0;
            query_pending <= 1'b0;
            frames_ready <= 1'b0;
            query_returned <= 1'b0;
            acks_ready <= 1'b0;
        end else begin
            if (state == REQUEST) begin
                fetch_pending <= 1'b1;
                query_pending <= 1'b1;
                frames_ready <= 1'b0;
                query_returned <= 1'b0;
                acks_ready <= 1'b0;
            end else begin
                if (fetch_grant) fetch_pending <= 1'b0;
                if (query_grant) query_pending <= 1'b0;
                if (fetch_done && state == WAIT_RESULTS) frames_ready <= 1'b1;
                if (query_done && state == WAIT_RESULTS) begin
                    query_returned <= 1'b1;
                    if (query_complete) acks_ready <= 1'b1;
                end
                if (query_returned && acked_valid && acked_entry == entry) acks_ready <= 1'b1;
            end
        end
    end

    assign fetch_valid = fetch_pending;
    assign fetch_entry = entry;
    assign query_valid = query_pending;
    assign query_entry = entry;

    clock_gate u_frames_gate (
        .clk         (clk),
        .enable      (fetch_done && state == WAIT_RESULTS),
        .test_enable (scan_en),
        .gated_clk   (frames_clk)
    );

    always_ff @(posedge frames_clk) begin
        frames <= fetch_frames;
    end

    // EXCHANGE OUTPUT
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            xchg_valid <= 1'b0;
        end else begin
            if (load) xchg_valid <= 1'b1;
            else if (xchg_ready) xchg_valid <= 1'b0;
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        xchg_entry <= entry;
        xchg_frame_a <= frames[39:0];
        xchg_frame_b <= frames[79:40];
    end
endmodule
