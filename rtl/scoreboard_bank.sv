// One scoreboard bank: arbitration and the read-modify-write pipeline on one register file.
module scoreboard_bank #(
    parameter int BANK = 0
) (
    input  logic            clk,
    input  logic            reset_n,

    // REQUESTS
    input  logic [8:0]      request_valid,
    input  logic [8:0][7:0] request_entry,
    input  logic [2:0]      clear_slot,
    input  logic            read_page,
    input  logic            read_error,
    input  logic            ecc_corrected,
    input  logic            ecc_uncorrectable,
    input  logic            write_error,
    input  logic [7:0]      alloc_pointer,
    input  logic            alloc_wrapped,
    output logic [8:0]      grant,

    // RESULTS
    output logic            complete_valid,
    output logic [7:0]      complete_entry,
    output logic [2:0]      complete_slot,
    output logic            ack_valid,
    output logic [2:0]      ack_slot,
    output logic            ack_last,
    output logic [7:0]      ack_entry,
    output logic            stale_valid,
    output logic            query_done,
    output logic            query_complete,
    output logic            commit_done,
    output logic            commit_read_error,
    output logic            commit_write_error,
    output logic            commit_data_error
);
    // Request sources, highest priority first.
    localparam int CLEAR = 0;
    localparam int SENT = 1;
    localparam int READ_DONE = 2;
    localparam int ECC = 3;
    localparam int WRITE_RESPONSE = 4;
    localparam int WRITE_ISSUE = 5;
    localparam int ACK = 6;
    localparam int QUERY = 7;
    localparam int COMMIT = 8;

    localparam logic [8:0] WRITING_KINDS = 9'b0_0111_1111;

    typedef struct packed {
        logic [1:0] acks;
        logic [1:0] sent;
        logic       data_error;
        logic       corrected;
        logic       write_error;
        logic [3:0] responses;
        logic [3:0] issued;
        logic       read_error;
        logic [2:0] reads_b;
        logic [2:0] reads_a;
        logic [2:0] slot;
    } entry_t;

    localparam int ENTRY_BITS = $bits(entry_t);

    logic [8:0]  eligible;
    logic [7:0]  grant_entry;

    logic        s1_valid;
    logic        s1_read;
    logic [8:0]  s1_kind;
    logic [6:0]  s1_index;
    logic [2:0]  s1_slot;
    logic        s1_page;
    logic        s1_error;
    logic        s1_corrected;
    logic        s1_uncorrectable;

    logic        s2_valid;
    logic [8:0]  s2_kind;
    logic [6:0]  s2_index;
    logic [2:0]  s2_slot;
    logic        s2_page;
    logic        s2_error;
    logic        s2_corrected;
    logic        s2_uncorrectable;

    logic        s3_valid;
    logic [8:0]  s3_kind;
    logic [6:0]  s3_index;
    logic [2:0]  s3_slot;
    logic        s3_page;
    logic        s3_error;
    logic        s3_corrected;
    logic        s3_uncorrectable;
    logic        s3_written;
    logic        s3_forward_s4;
    logic        s3_forward_w1;
    logic        s3_forward_w2;
    entry_t      s3_read_data;

    logic        s4_write;
    logic [6:0]  s4_index;
    entry_t      s4_value;
    logic        w1_write;
    logic [6:0]  w1_index;
    entry_t      w1_value;
    entry_t      w2_value;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    entry_t      current;
    entry_t      updated;
    logic        counted;
    logic        stale;

    // ARBITRATION
    always_comb begin
        for (int i = 0; i < 9; i++) begin
            eligible[i] = request_valid[i] && request_entry[i][0] == BANK[0];
        end
    end

    assign grant = eligible & (~eligible + 9'd1);

    always_comb begin
        grant_entry = '0;
        for (int i = 0; i < 9; i++) begin
            if (grant[i]) grant_entry = grant_entry | request_entry[i];
        end
    end

    // STAGE 1, READ
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s1_valid <= 1'b0;
            s1_read <= 1'b0;
            s1_kind <= '0;
        end else begin
            s1_valid <= grant != '0;
            s1_read <= grant != '0 && !grant[CLEAR];
            s1_kind <= grant;
        end
    end

    always_ff @(posedge clk) begin
        s1_index <= grant_entry[7:1];
        s1_slot <= clear_slot;
        s1_page <= read_page;
        s1_error <= grant[READ_DONE] ? read_error : write_error;
        s1_corrected <= ecc_corrected;
        s1_uncorrectable <= ecc_uncorrectable;
    end

    regfile_128x64 u_regfile (
        .clk           (clk),
        .read_enable   (s1_read),
        .read_address  (s1_index),
        .read_data     (read_data),
        .write_enable  (s4_write),
        .write_address (s4_index),
        .write_data    ({{(64 - ENTRY_BITS){1'b0}}, s4_value})
    );

    // STAGE 2, MACRO OUTPUT
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s2_valid <= 1'b0;
            s2_kind <= '0;
        end else begin
            s2_valid <= s1_valid;
            s2_kind <= s1_kind;
        end
    end

    always_ff @(posedge clk) begin
        s2_index <= s1_index;
        s2_slot <= s1_slot;
        s2_page <= s1_page;
        s2_error <= s1_error;
        s2_corrected <= s1_corrected;
        s2_uncorrectable <= s1_uncorrectable;
    end

    // STAGE 3, FORWARD AND MODIFY
    // The three updates ahead of an entry may not be in the macro when it is
    // read: the one in stage 4, and the two written in the last two cycles
    // (the older one in the same cycle as the read). Their matches are found
    // a cycle early.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s3_valid <= 1'b0;
            s3_kind <= '0;
            s3_forward_s4 <= 1'b0;
            s3_forward_w1 <= 1'b0;
            s3_forward_w2 <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_kind <= s2_kind;
            s3_forward_s4 <= s3_valid && (s3_kind & WRITING_KINDS) != '0 && s3_index == s2_index;
            s3_forward_w1 <= s4_write && s4_index == s2_index;
            s3_forward_w2 <= w1_write && w1_index == s2_index;
        end
    end

    // Bits 63:ENTRY_BITS are written as zero and never used.
    always_ff @(posedge clk) begin
        s3_index <= s2_index;
        s3_slot <= s2_slot;
        s3_page <= s2_page;
        s3_error <= s2_error;
        s3_corrected <= s2_corrected;
        s3_uncorrectable <= s2_uncorrectable;
        s3_written <= alloc_wrapped || {s2_index, BANK[0]} < alloc_pointer;
        s3_read_data <= read_data[ENTRY_BITS-1:0];
    end

    always_comb begin
        if (s3_forward_s4) begin
            current = s4_value;
        end else if (s3_forward_w1) begin
            current = w1_value;
        end else if (s3_forward_w2) begin
            current = w2_value;
        end else begin
            current = s3_read_data;
        end
    end

    // An acknowledgment counts only for an entry written since reset that
    // has more invalidations sent than acknowledged.
    assign counted = s3_written && current.acks < current.sent;
    assign stale = !counted;

    always_comb begin
        updated = current;
        case (1'b1)
            s3_kind[CLEAR]: begin
                updated = '0;
                updated.slot = s3_slot;
            end
            s3_kind[SENT]: begin
                updated.sent = current.sent + 2'd1;
            end
            s3_kind[READ_DONE]: begin
                if (s3_page) updated.reads_b = current.reads_b + 3'd1;
                else updated.reads_a = current.reads_a + 3'd1;
                updated.read_error = current.read_error || s3_error;
            end
            s3_kind[ECC]: begin
                updated.corrected = current.corrected || s3_corrected;
                updated.data_error = current.data_error || s3_uncorrectable;
            end
            s3_kind[WRITE_RESPONSE]: begin
                updated.responses = current.responses + 4'd1;
                updated.write_error = current.write_error || s3_error;
            end
            s3_kind[WRITE_ISSUE]: begin
                updated.issued = current.issued + 4'd1;
            end
            s3_kind[ACK]: begin
                if (counted) updated.acks = current.acks + 2'd1;
            end
            default: begin
            end
        endcase
    end

    // STAGE 4, WRITE AND RESULTS
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s4_write <= 1'b0;
            w1_write <= 1'b0;
            complete_valid <= 1'b0;
            ack_valid <= 1'b0;
            ack_last <= 1'b0;
            stale_valid <= 1'b0;
            query_done <= 1'b0;
            commit_done <= 1'b0;
        end else begin
            s4_write <= s3_valid && (s3_kind & WRITING_KINDS) != '0;
            w1_write <= s4_write;
            complete_valid <= s3_valid && s3_kind[WRITE_RESPONSE] && current.responses == 4'd7;
            ack_valid <= s3_valid && s3_kind[ACK] && counted;
            ack_last <= s3_valid && s3_kind[ACK] && counted && current.acks == 2'd1;
            stale_valid <= s3_valid && s3_kind[ACK] && stale;
            query_done <= s3_valid && s3_kind[QUERY];
            commit_done <= s3_valid && s3_kind[COMMIT];
        end
    end

    always_ff @(posedge clk) begin
        s4_index <= s3_index;
        s4_value <= updated;
        w1_index <= s4_index;
        w1_value <= s4_value;
        w2_value <= w1_value;
        complete_entry <= {s3_index, BANK[0]};
        complete_slot <= current.slot;
        ack_slot <= current.slot;
        ack_entry <= {s3_index, BANK[0]};
        query_complete <= current.acks == 2'd2;
        commit_read_error <= current.read_error;
        commit_write_error <= current.write_error;
        commit_data_error <= current.data_error;
    end

`ifndef SYNTHESIS
    // ASSERTIONS
    // Read-done events are not in the batch count. The drain time between an
    // exchange's last beat and its last write response keeps them ahead.
    logic completing;
    logic reads_counted;

    assign completing = s3_valid && s3_kind[WRITE_RESPONSE] && current.responses == 4'd7;
    assign reads_counted = current.reads_a == 3'd4 && current.reads_b == 3'd4;

    reads_before_completion : assert property (@(posedge clk) disable iff (!reset_n) completing |-> reads_counted);
`endif
endmodule
