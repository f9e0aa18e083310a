// Scoreboard of the 256 exchanges in flight, in two register-file banks split by entry bit 0.
module scoreboard (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       scan_en,

    // COPY ENGINE EVENTS
    input  logic       rdone_valid,
    output logic       rdone_ready,
    input  logic [7:0] rdone_entry,
    input  logic       rdone_page,
    input  logic       rdone_error,
    input  logic       wissue_valid,
    output logic       wissue_ready,
    input  logic [7:0] wissue_entry,
    input  logic       bresp_valid,
    output logic       bresp_ready,
    input  logic [7:0] bresp_entry,
    input  logic       bresp_error,
    input  logic       ecc_valid,
    output logic       ecc_ready,
    input  logic [7:0] ecc_entry,
    input  logic       ecc_corrected,
    input  logic       ecc_uncorrectable,
    output logic       xchg_done_valid,
    output logic [7:0] xchg_done_entry,

    // BATCH SIDE REQUESTS
    input  logic       clear_valid,
    input  logic [7:0] clear_entry,
    input  logic [2:0] clear_slot,
    input  logic       sent_valid,
    input  logic [7:0] sent_entry,
    output logic       sent_grant,
    input  logic       ack_valid,
    input  logic [7:0] ack_entry,
    output logic       ack_grant,
    input  logic       query_valid,
    input  logic [7:0] query_entry,
    output logic       query_grant,
    input  logic       commit_valid,
    input  logic [7:0] commit_entry,
    output logic       commit_grant,
    input  logic [7:0] alloc_pointer,
    input  logic       alloc_wrapped,

    // RESULTS
    output logic       complete_valid,
    output logic [2:0] complete_slot,
    output logic       counted_valid,
    output logic [2:0] counted_slot,
    output logic       acked_valid,
    output logic [7:0] acked_entry,
    output logic       query_done,
    output logic       query_complete,
    output logic       commit_done,
    output logic       commit_read_error,
    output logic       commit_write_error,
    output logic       commit_data_error,
    output logic       ev_stale_ack
);
    logic            read_done_valid;
    logic            read_done_pop;
    logic [9:0]      read_done_data;
    logic            write_issue_valid;
    logic            write_issue_pop;
    logic [7:0]      write_issue_data;
    logic            write_response_valid;
    logic            write_response_pop;
    logic [8:0]      write_response_data;
    logic            ecc_event_valid;
    logic            ecc_event_pop;
    logic [9:0]      ecc_event_data;

    logic [8:0]      request_valid;
    logic [8:0][7:0] request_entry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]      grant;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0][8:0] bank_grant;

    logic [1:0]      bank_complete_valid;
    logic [1:0][7:0] bank_complete_entry;
    logic [1:0][2:0] bank_complete_slot;
    logic [1:0]      bank_ack_valid;
    logic [1:0][2:0] bank_ack_slot;
    logic [1:0]      bank_ack_last;
    logic [1:0][7:0] bank_ack_entry;
    logic [1:0]      bank_stale_valid;
    logic [1:0]      bank_query_done;
    logic [1:0]      bank_query_complete;
    logic [1:0]      bank_commit_done;
    logic [1:0]      bank_commit_read_error;
    logic [1:0]      bank_commit_write_error;
    logic [1:0]      bank_commit_data_error;

    // EVENT PORTS
    port_fifo #(
        .WIDTH (10),
        .DEPTH (2)
    ) u_read_done (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .allow     (1'b1),
        .in_valid  (rdone_valid),
        .in_ready  (rdone_ready),
        .in_data   ({rdone_error, rdone_page, rdone_entry}),
        .out_valid (read_done_valid),
        .out_ready (read_done_pop),
        .out_data  (read_done_data),
        .push_mark (1'b0),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_mark  (),
        .accepted  (),
        .holding   (),
        .pending   ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    port_fifo #(
        .WIDTH (8),
        .DEPTH (2)
    ) u_write_issue (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .allow     (1'b1),
        .in_valid  (wissue_valid),
        .in_ready  (wissue_ready),
        .in_data   (wissue_entry),
        .out_valid (write_issue_valid),
        .out_ready (write_issue_pop),
        .out_data  (write_issue_data),
        .push_mark (1'b0),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_mark  (),
        .accepted  (),
        .holding   (),
        .pending   ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    port_fifo #(
        .WIDTH (9),
        .DEPTH (2)
    ) u_write_response (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .allow     (1'b1),
        .in_valid  (bresp_valid),
        .in_ready  (bresp_ready),
        .in_data   ({bresp_error, bresp_entry}),
        .out_valid (write_response_valid),
        .out_ready (write_response_pop),
        .out_data  (write_response_data),
        .push_mark (1'b0),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_mark  (),
        .accepted  (),
        .holding   (),
        .pending   ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // A line with errors can come every cycle of a drain, so this port takes
    // one event a cycle.
    port_fifo #(
        .WIDTH (10),
        .DEPTH (4)
    ) u_ecc_event (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .allow     (1'b1),
        .in_valid  (ecc_valid),
        .in_ready  (ecc_ready),
        .in_data   ({ecc_uncorrectable, ecc_corrected, ecc_entry}),
        .out_valid (ecc_event_valid),
        .out_ready (ecc_event_pop),
        .out_data  (ecc_event_data),
        .push_mark (1'b0),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_mark  (),
        .accepted  (),
        .holding   (),
        .pending   ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // REQUESTS
    // Read and ECC results go ahead of write responses, so that the flags of
    // an exchange are in its entry before its write completion can start the
    // commit read.
    assign request_valid = {commit_valid, query_valid, ack_valid, write_issue_valid,
                            write_response_valid, ecc_event_valid, read_done_valid,
                            sent_valid, clear_valid};
    assign request_entry = {commit_entry, query_entry, ack_entry, write_issue_data,
                            write_response_data[7:0], ecc_event_data[7:0], read_done_data[7:0],
                            sent_entry, clear_entry};

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        scoreboard_bank #(
            .BANK (bank)
        ) u_bank (
            .clk                (clk),
            .reset_n            (reset_n),
            .request_valid      (request_valid),
            .request_entry      (request_entry),
            .clear_slot         (clear_slot),
            .read_page          (read_done_data[8]),
            .read_error         (read_done_data[9]),
            .ecc_corrected      (ecc_event_data[8]),
            .ecc_uncorrectable  (ecc_event_data[9]),
            .write_error        (write_response_data[8]),
            .alloc_pointer      (alloc_pointer),
            .alloc_wrapped      (alloc_wrapped),
            .grant              (bank_grant[bank]),
            .complete_valid     (bank_complete_valid[bank]),
            .complete_entry     (bank_complete_entry[bank]),
            .complete_slot      (bank_complete_slot[bank]),
            .ack_valid          (bank_ack_valid[bank]),
            .ack_slot           (bank_ack_slot[bank]),
            .ack_last           (bank_ack_last[bank]),
            .ack_entry          (bank_ack_entry[bank]),
            .stale_valid        (bank_stale_valid[bank]),
            .query_done         (bank_query_done[bank]),
            .query_complete     (bank_query_complete[bank]),
            .commit_done        (bank_commit_done[bank]),
            .commit_read_error  (bank_commit_read_error[bank]),
            .commit_write_error (bank_commit_write_error[bank]),
            .commit_data_error  (bank_commit_data_error[bank])
        );
    end

    assign grant = bank_grant[0] | bank_grant[1];
    assign sent_grant = grant[1];
    assign read_done_pop = grant[2];
    assign ecc_event_pop = grant[3];
    assign write_response_pop = grant[4];
    assign write_issue_pop = grant[5];
    assign ack_grant = grant[6];
    assign query_grant = grant[7];
    assign commit_grant = grant[8];

    // RESULT MERGE
    // Each kind of result comes from one source, granted at most once a
    // cycle, so the two banks never give the same kind in one cycle.
    assign complete_valid = bank_complete_valid != '0;
    assign complete_slot = bank_complete_valid[0] ? bank_complete_slot[0] : bank_complete_slot[1];
    assign counted_valid = bank_ack_valid != '0;
    assign counted_slot = bank_ack_valid[0] ? bank_ack_slot[0] : bank_ack_slot[1];
    assign acked_valid = bank_ack_last != '0;
    assign acked_entry = bank_ack_last[0] ? bank_ack_entry[0] : bank_ack_entry[1];
    assign query_done = bank_query_done != '0;
    assign query_complete = bank_query_done[0] ? bank_query_complete[0] : bank_query_complete[1];
    assign commit_done = bank_commit_done != '0;
    assign commit_read_error = bank_commit_done[0] ? bank_commit_read_error[0] : bank_commit_read_error[1];
    assign commit_write_error = bank_commit_done[0] ? bank_commit_write_error[0] : bank_commit_write_error[1];
    assign commit_data_error = bank_commit_done[0] ? bank_commit_data_error[0] : bank_commit_data_error[1];

    // OUTPUT REGISTERS
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            xchg_done_valid <= 1'b0;
            ev_stale_ack <= 1'b0;
        end else begin
            xchg_done_valid <= complete_valid;
            ev_stale_ack <= bank_stale_valid != '0;
        end
    end

    always_ff @(posedge clk) begin
        xchg_done_entry <= bank_complete_valid[0] ? bank_complete_entry[0] : bank_complete_entry[1];
    end
endmodule
