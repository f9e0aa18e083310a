// Counts what each batch still waits for and commits batches in order with remap updates and a status record.
module commit_unit #(
    parameter int BATCH_SLOTS = 4
) (
    input  logic                         clk,
    input  logic                         reset_n,
    input  logic                         scan_en,

    // BATCHES
    input  logic                         close_valid,
    input  logic [2:0]                   close_slot,
    input  logic [7:0]                   close_outstanding,
    input  logic [BATCH_SLOTS-1:0][7:0]  slot_first,
    input  logic [BATCH_SLOTS-1:0][6:0]  slot_count,
    input  logic [BATCH_SLOTS-1:0][15:0] slot_tag,
    output logic                         free_valid,
    output logic [6:0]                   free_count,

    // DECREMENTS
    input  logic                         complete_valid,
    input  logic [2:0]                   complete_slot,
    input  logic                         counted_valid,
    input  logic [2:0]                   counted_slot,

    // STORE READ
    output logic                         fetch_valid,
    input  logic                         fetch_grant,
    output logic [7:0]                   fetch_entry,
    input  logic                         fetch_done,
    input  logic [79:0]                  fetch_frames,

    // SCOREBOARD READ
    output logic                         commit_valid,
    output logic [7:0]                   commit_entry,
    input  logic                         commit_grant,
    input  logic                         commit_done,
    input  logic                         commit_read_error,
    input  logic                         commit_write_error,
    input  logic                         commit_data_error,

    // REMAP PORT
    output logic                         remap_valid,
    input  logic                         remap_ready,
    output logic [95:0]                  remap_data,

    // STATUS
    output logic                         stat_valid,
    input  logic                         stat_ready,
    output logic [15:0]                  stat_tag,
    output logic [6:0]                   stat_count,
    output logic                         stat_read_error,
    output logic                         stat_write_error,
    output logic                         stat_data_error,
    output logic [63:0]                  stat_read_mask,
    output logic [63:0]                  stat_data_mask,
    output logic                         ev_exchange_committed,
    output logic                         ev_batch_committed
);
    localparam logic [2:0] LAST_SLOT = 3'(BATCH_SLOTS - 1);

    typedef enum logic [2:0] {
        WAIT_BATCH,
        REQUEST,
        WAIT_RESULTS,
        SEND,
        STATUS,
        WAIT_PUSH,
        SETTLE
    } state_t;

    logic [BATCH_SLOTS-1:0][7:0] outstanding;
    logic [BATCH_SLOTS-1:0]      zero;
    logic [BATCH_SLOTS-1:0]      armed;
    logic [BATCH_SLOTS-1:0][1:0] decrement;

    state_t      state;
    logic [2:0]  slot;
    logic [7:0]  entry;
    logic [5:0]  index;
    logic [6:0]  remaining;
    logic [7:0]  batch_first;
    logic [6:0]  batch_count;
    logic [15:0] batch_tag;
    logic        room;
    logic        slot_ready;
    logic [1:0]  settle;
    logic        fetch_pending;
    logic        commit_pending;
    logic        frames_ready;
    logic        flags_ready;
    logic        frames_clk;
    logic [79:0] frames;
    logic        read_error;
    logic        write_error;
    logic        data_error;
    logic        remap_clk;
    logic        load;
    logic        start;
    logic        push;

    // OUTSTANDING COUNTS
    // A batch waits for one write completion and two acknowledgments per
    // exchange. Two decrements can land in one cycle, and the zero flag is
    // taken from the old count and the decrement in that same cycle.
    always_comb begin
        for (int s = 0; s < BATCH_SLOTS; s++) begin
            decrement[s] = 2'(complete_valid && complete_slot == 3'(s))
                         + 2'(counted_valid && counted_slot == 3'(s));
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            outstanding <= '0;
            zero <= '1;
            armed <= '0;
        end else begin
            for (int s = 0; s < BATCH_SLOTS; s++) begin
                if (close_valid && close_slot == 3'(s)) begin
                    outstanding[s] <= close_outstanding;
                    zero[s] <= close_outstanding == 8'd0;
                    armed[s] <= 1'b1;
                end else if (decrement[s] != 2'd0) begin
                    outstanding[s] <= outstanding[s] - {6'b0, decrement[s]};
                    zero[s] <= outstanding[s] == {6'b0, decrement[s]};
                end
                if (push && slot == 3'(s)) armed[s] <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    for (genvar s = 0; s < BATCH_SLOTS; s++) begin : g_check
        zero_flag : assert property (@(posedge clk) disable iff (!reset_n)
            zero[s] == (outstanding[s] == 8'd0));
    end
`endif

    // SEQUENCE
    // The status queue must have room before the first remap update. Its
    // ready follows a push only after a few cycles, so it is not looked at
    // again until they have passed.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            room <= 1'b0;
        end else begin
            room <= stat_ready;
        end
    end

    // Slot pointers never pass the last slot, and the selection is written
    // so that synthesis sees no read beyond it either.
    always_comb begin
        slot_ready = 1'b0;
        batch_first = '0;
        batch_count = '0;
        batch_tag = '0;
        for (int s = 0; s < BATCH_SLOTS; s++) begin
            if (slot == 3'(s)) begin
                slot_ready = armed[s] && zero[s];
                batch_first = slot_first[s];
                batch_count = slot_count[s];
                batch_tag = slot_tag[s];
            end
        end
    end

    assign start = state == WAIT_BATCH && slot_ready && room;

    // The ready inputs only reach their valid registers. A new remap update
    // waits a cycle for the register to empty, which costs nothing at the
    // pace of the store and scoreboard reads, and the push of the record is
    // seen as its valid falls.
    assign load = state == SEND && !remap_valid;
    assign push = state == WAIT_PUSH && !stat_valid;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= WAIT_BATCH;
            slot <= '0;
            settle <= '0;
        end else begin
            case (state)
                WAIT_BATCH: begin
                    if (start) state <= REQUEST;
                end
                REQUEST: begin
                    state <= WAIT_RESULTS;
                end
                WAIT_RESULTS: begin
                    if (frames_ready && flags_ready) state <= SEND;
                end
                SEND: begin
                    if (load) state <= remaining == 7'd1 ? STATUS : REQUEST;
                end
                STATUS: begin
                    if (!remap_valid) state <= WAIT_PUSH;
                end
                WAIT_PUSH: begin
                    if (push) begin
                        state <= SETTLE;
                        slot <= slot == LAST_SLOT ? 3'd0 : slot + 3'd1;
                        settle <= 2'd3;
                    end
                end
                SETTLE: begin
                    settle <= settle - 2'd1;
                    if (settle == 2'd1) state <= WAIT_BATCH;
                end
                default: begin
                    state <= WAIT_BATCH;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            entry <= batch_first;
            remaining <= batch_count;
            index <= '0;
        end else if (load) begin
            entry <= entry + 8'd1;
            remaining <= remaining - 7'd1;
            index <= index + 6'd1;
        end
    end

    // STORE AND SCOREBOARD READS
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fetch_pending <= 1'b0;
            commit_pending <= 1'b0;
            frames_ready <= 1'b0;
            flags_ready <= 1'b0;
        end else begin
            if (state == REQUEST) begin
                fetch_pending <= 1'b1;
                commit_pending <= 1'b1;
                frames_ready <= 1'b0;
                flags_ready <= 1'b0;
            end else begin
                if (fetch_grant) fetch_pending <= 1'b0;
                if (commit_grant) commit_pending <= 1'b0;
                if (fetch_done) frames_ready <= 1'b1;
                if (commit_done) flags_ready <= 1'b1;
            end
        end
    end

    assign fetch_valid = fetch_pending;
    assign fetch_entry = entry;
    assign commit_valid = commit_pending;
    assign commit_entry = entry;

    clock_gate u_frames_gate (
        .clk         (clk),
        .enable      (fetch_done),
        .test_enable (scan_en),
        .gated_clk   (frames_clk)
    );

    always_ff @(posedge frames_clk) begin
        frames <= fetch_frames;
    end

    always_ff @(posedge clk) begin
        if (commit_done) begin
            read_error <= commit_read_error;
            write_error <= commit_write_error;
            data_error <= commit_data_error;
        end
    end

    // REMAP PORT
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            remap_valid <= 1'b0;
            ev_exchange_committed <= 1'b0;
        end else begin
            if (load) remap_valid <= 1'b1;
            else if (remap_ready) remap_valid <= 1'b0;
            ev_exchange_committed <= remap_valid && remap_ready;
        end
    end

    clock_gate u_remap_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (remap_clk)
    );

    always_ff @(posedge remap_clk) begin
        remap_data <= {stat_tag, frames};
    end

    // STATUS RECORD
    // The record goes out once the last remap update has been taken.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stat_valid <= 1'b0;
            ev_batch_committed <= 1'b0;
            free_valid <= 1'b0;
        end else begin
            if (state == STATUS && !remap_valid) stat_valid <= 1'b1;
            else if (stat_ready) stat_valid <= 1'b0;
            ev_batch_committed <= push;
            free_valid <= push;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            stat_tag <= batch_tag;
            stat_count <= batch_count;
            stat_read_error <= 1'b0;
            stat_write_error <= 1'b0;
            stat_data_error <= 1'b0;
            stat_read_mask <= '0;
            stat_data_mask <= '0;
        end else if (load) begin
            stat_read_error <= stat_read_error || read_error;
            stat_write_error <= stat_write_error || write_error;
            stat_data_error <= stat_data_error || data_error;
            stat_read_mask[index] <= read_error;
            stat_data_mask[index] <= data_error;
        end
    end

    assign free_count = stat_count;
endmodule
