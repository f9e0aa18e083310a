// Sends two invalidations per exchange of each closed batch and takes the acknowledgments in.
module shootdown_unit #(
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
    output logic                        sent_valid,
    output logic [7:0]                  sent_entry,
    input  logic                        sent_grant,
    output logic                        ack_valid,
    output logic [7:0]                  ack_entry,
    input  logic                        ack_grant,

    // INVALIDATION PORTS
    output logic                        inval_req_valid,
    input  logic                        inval_req_ready,
    output logic [47:0]                 inval_req_data,
    input  logic                        inval_ack_valid,
    output logic                        inval_ack_ready,
    input  logic [7:0]                  inval_ack_data
);
    localparam logic [2:0] LAST_SLOT = 3'(BATCH_SLOTS - 1);

    typedef enum logic [2:0] {
        WAIT_BATCH,
        FETCH,
        WAIT_FRAMES,
        SEND_A,
        SEND_B
    } state_t;

    state_t      state;
    logic [2:0]  batches_waiting;
    logic [2:0]  slot;
    logic [7:0]  entry;
    logic [6:0]  remaining;
    logic [7:0]  batch_first;
    logic [6:0]  batch_count;
    logic        frames_clk;
    logic [39:0] frame_a;
    logic [39:0] frame_b;
    logic        request_clk;
    logic        batch_start;
    logic        batch_done;
    logic        sending;

    // CLOSED BATCHES
    // Slots close in allocation order, so a count of closed batches not yet
    // taken up is enough to follow them.
    assign batch_start = state == WAIT_BATCH && batches_waiting != '0;
    assign batch_done = state == SEND_B && sent_grant && remaining == 7'd1;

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
                    if (batch_start) state <= FETCH;
                end
                FETCH: begin
                    if (fetch_grant) state <= WAIT_FRAMES;
                end
                WAIT_FRAMES: begin
                    if (fetch_done) state <= SEND_A;
                end
                SEND_A: begin
                    if (sent_grant) state <= SEND_B;
                end
                SEND_B: begin
                    if (batch_done) begin
                        state <= WAIT_BATCH;
                        slot <= slot == LAST_SLOT ? 3'd0 : slot + 3'd1;
                    end else if (sent_grant) begin
                        state <= FETCH;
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
        end else if (state == SEND_B && sent_grant) begin
            entry <= entry + 8'd1;
            remaining <= remaining - 7'd1;
        end
    end

    assign fetch_valid = state == FETCH;
    assign fetch_entry = entry;

    clock_gate u_frames_gate (
        .clk         (clk),
        .enable      (state == WAIT_FRAMES && fetch_done),
        .test_enable (scan_en),
        .gated_clk   (frames_clk)
    );

    always_ff @(posedge frames_clk) begin
        frame_a <= fetch_frames[39:0];
        frame_b <= fetch_frames[79:40];
    end

    // REQUEST PORT
    // Each request is counted in the scoreboard before it can be seen at the
    // port, so its acknowledgment always finds it there.
    assign sending = state == SEND_A || state == SEND_B;
    assign sent_valid = sending && !inval_req_valid;
    assign sent_entry = entry;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            inval_req_valid <= 1'b0;
        end else begin
            if (sent_grant) inval_req_valid <= 1'b1;
            else if (inval_req_ready) inval_req_valid <= 1'b0;
        end
    end

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (sent_grant),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        inval_req_data <= {entry, state == SEND_A ? frame_a : frame_b};
    end

    // ACKNOWLEDGMENT PORT
    port_fifo #(
        .WIDTH (8),
        .DEPTH (2)
    ) u_ack (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .allow     (1'b1),
        .in_valid  (inval_ack_valid),
        .in_ready  (inval_ack_ready),
        .in_data   (inval_ack_data),
        .out_valid (ack_valid),
        .out_ready (ack_grant),
        .out_data  (ack_entry),
        .push_mark (1'b0),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_mark  (),
        .accepted  (),
        .holding   (),
        .pending   ()
        /* verilator lint_on PINCONNECTEMPTY */
    );
endmodule
