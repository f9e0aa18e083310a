// Batch side of the engine: batching, descriptor store, scoreboard, shootdown and commit.
module batch_engine #(
    parameter int BATCH_SLOTS = 4
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    // DESCRIPTOR PORT
    input  logic         desc_valid,
    output logic         desc_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] desc_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // REMAP PORT
    output logic         remap_valid,
    input  logic         remap_ready,
    output logic [95:0]  remap_data,

    // SHOOTDOWN PORTS
    output logic         inval_req_valid,
    input  logic         inval_req_ready,
    output logic [47:0]  inval_req_data,
    input  logic         inval_ack_valid,
    output logic         inval_ack_ready,
    input  logic [7:0]   inval_ack_data,

    // COPY ENGINE
    output logic         xchg_valid,
    input  logic         xchg_ready,
    output logic [7:0]   xchg_entry,
    output logic [39:0]  xchg_frame_a,
    output logic [39:0]  xchg_frame_b,
    output logic         xchg_done_valid,
    output logic [7:0]   xchg_done_entry,
    input  logic         rdone_valid,
    output logic         rdone_ready,
    input  logic [7:0]   rdone_entry,
    input  logic         rdone_page,
    input  logic         rdone_error,
    input  logic         wissue_valid,
    output logic         wissue_ready,
    input  logic [7:0]   wissue_entry,
    input  logic         bresp_valid,
    output logic         bresp_ready,
    input  logic [7:0]   bresp_entry,
    input  logic         bresp_error,
    input  logic         ecc_valid,
    output logic         ecc_ready,
    input  logic [7:0]   ecc_entry,
    input  logic         ecc_corrected,
    input  logic         ecc_uncorrectable,

    // REGISTERS
    input  logic         cfg_stop,
    input  logic [15:0]  cfg_batch_timeout,
    output logic         stat_valid,
    input  logic         stat_ready,
    output logic [15:0]  stat_tag,
    output logic [6:0]   stat_count,
    output logic         stat_read_error,
    output logic         stat_write_error,
    output logic         stat_data_error,
    output logic [63:0]  stat_read_mask,
    output logic [63:0]  stat_data_mask,
    output logic         batch_idle,
    output logic [2:0]   slots_in_use,
    output logic         ev_exchange_committed,
    output logic         ev_batch_committed,
    output logic         ev_stale_ack
);
    logic                         write_valid;
    logic                         write_grant;
    logic [7:0]                   write_entry;
    logic [79:0]                  write_frames;
    logic                         clear_valid;
    logic [7:0]                   clear_entry;
    logic [2:0]                   clear_slot;
    logic [BATCH_SLOTS-1:0][7:0]  slot_first;
    logic [BATCH_SLOTS-1:0][6:0]  slot_count;
    logic [BATCH_SLOTS-1:0][15:0] slot_tag;
    logic                         close_valid;
    logic [2:0]                   close_slot;
    logic [7:0]                   close_outstanding;
    logic                         free_valid;
    logic [6:0]                   free_count;
    logic [7:0]                   alloc_pointer;
    logic                         alloc_wrapped;

    logic                         feeder_fetch_valid;
    logic                         feeder_fetch_grant;
    logic [7:0]                   feeder_fetch_entry;
    logic                         feeder_fetch_done;
    logic                         commit_fetch_valid;
    logic                         commit_fetch_grant;
    logic [7:0]                   commit_fetch_entry;
    logic                         commit_fetch_done;
    logic                         shootdown_fetch_valid;
    logic                         shootdown_fetch_grant;
    logic [7:0]                   shootdown_fetch_entry;
    logic                         shootdown_fetch_done;
    logic [79:0]                  fetch_frames;

    logic                         sent_valid;
    logic [7:0]                   sent_entry;
    logic                         sent_grant;
    logic                         ack_valid;
    logic [7:0]                   ack_entry;
    logic                         ack_grant;
    logic                         query_valid;
    logic [7:0]                   query_entry;
    logic                         query_grant;
    logic                         query_done;
    logic                         query_complete;
    logic                         commit_valid;
    logic [7:0]                   commit_entry;
    logic                         commit_grant;
    logic                         commit_done;
    logic                         commit_read_error;
    logic                         commit_write_error;
    logic                         commit_data_error;
    logic                         complete_valid;
    logic [2:0]                   complete_slot;
    logic                         counted_valid;
    logic [2:0]                   counted_slot;
    logic                         acked_valid;
    logic [7:0]                   acked_entry;

    // BATCHING
    // Bits 127:97 of a descriptor are reserved and ignored.
    descriptor_batcher #(
        .BATCH_SLOTS (BATCH_SLOTS)
    ) u_batcher (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .desc_valid        (desc_valid),
        .desc_ready        (desc_ready),
        .desc_data         (desc_data[96:0]),
        .cfg_stop          (cfg_stop),
        .cfg_batch_timeout (cfg_batch_timeout),
        .write_valid       (write_valid),
        .write_grant       (write_grant),
        .write_entry       (write_entry),
        .write_frames      (write_frames),
        .clear_valid       (clear_valid),
        .clear_entry       (clear_entry),
        .clear_slot        (clear_slot),
        .slot_first        (slot_first),
        .slot_count        (slot_count),
        .slot_tag          (slot_tag),
        .close_valid       (close_valid),
        .close_slot        (close_slot),
        .close_outstanding (close_outstanding),
        .free_valid        (free_valid),
        .free_count        (free_count),
        .alloc_pointer     (alloc_pointer),
        .alloc_wrapped     (alloc_wrapped),
        .batch_idle        (batch_idle),
        .slots_in_use      (slots_in_use)
    );

    // DESCRIPTOR STORE
    descriptor_store u_store (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .write_valid           (write_valid),
        .write_grant           (write_grant),
        .write_entry           (write_entry),
        .write_frames          (write_frames),
        .feeder_fetch_valid    (feeder_fetch_valid),
        .feeder_fetch_grant    (feeder_fetch_grant),
        .feeder_fetch_entry    (feeder_fetch_entry),
        .feeder_fetch_done     (feeder_fetch_done),
        .commit_fetch_valid    (commit_fetch_valid),
        .commit_fetch_grant    (commit_fetch_grant),
        .commit_fetch_entry    (commit_fetch_entry),
        .commit_fetch_done     (commit_fetch_done),
        .shootdown_fetch_valid (shootdown_fetch_valid),
        .shootdown_fetch_grant (shootdown_fetch_grant),
        .shootdown_fetch_entry (shootdown_fetch_entry),
        .shootdown_fetch_done  (shootdown_fetch_done),
        .fetch_frames          (fetch_frames)
    );

    // SCOREBOARD
    scoreboard u_scoreboard (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .rdone_valid        (rdone_valid),
        .rdone_ready        (rdone_ready),
        .rdone_entry        (rdone_entry),
        .rdone_page         (rdone_page),
        .rdone_error        (rdone_error),
        .wissue_valid       (wissue_valid),
        .wissue_ready       (wissue_ready),
        .wissue_entry       (wissue_entry),
        .bresp_valid        (bresp_valid),
        .bresp_ready        (bresp_ready),
        .bresp_entry        (bresp_entry),
        .bresp_error        (bresp_error),
        .ecc_valid          (ecc_valid),
        .ecc_ready          (ecc_ready),
        .ecc_entry          (ecc_entry),
        .ecc_corrected      (ecc_corrected),
        .ecc_uncorrectable  (ecc_uncorrectable),
        .xchg_done_valid    (xchg_done_valid),
        .xchg_done_entry    (xchg_done_entry),
        .clear_valid        (clear_valid),
        .clear_entry        (clear_entry),
        .clear_slot         (clear_slot),
        .sent_valid         (sent_valid),
        .sent_entry         (sent_entry),
        .sent_grant         (sent_grant),
        .ack_valid          (ack_valid),
        .ack_entry          (ack_entry),
        .ack_grant          (ack_grant),
        .query_valid        (query_valid),
        .query_entry        (query_entry),
        .query_grant        (query_grant),
        .commit_valid       (commit_valid),
        .commit_entry       (commit_entry),
        .commit_grant       (commit_grant),
        .alloc_pointer      (alloc_pointer),
        .alloc_wrapped      (alloc_wrapped),
        .complete_valid     (complete_valid),
        .complete_slot      (complete_slot),
        .counted_valid      (counted_valid),
        .counted_slot       (counted_slot),
        .acked_valid        (acked_valid),
        .acked_entry        (acked_entry),
        .query_done         (query_done),
        .query_complete     (query_complete),
        .commit_done        (commit_done),
        .commit_read_error  (commit_read_error),
        .commit_write_error (commit_write_error),
        .commit_data_error  (commit_data_error),
        .ev_stale_ack       (ev_stale_ack)
    );

    // SHOOTDOWN
    shootdown_unit #(
        .BATCH_SLOTS (BATCH_SLOTS)
    ) u_shootdown (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .close_valid     (close_valid),
        .slot_first      (slot_first),
        .slot_count      (slot_count),
        .fetch_valid     (shootdown_fetch_valid),
        .fetch_grant     (shootdown_fetch_grant),
        .fetch_entry     (shootdown_fetch_entry),
        .fetch_done      (shootdown_fetch_done),
        .fetch_frames    (fetch_frames),
        .sent_valid      (sent_valid),
        .sent_entry      (sent_entry),
        .sent_grant      (sent_grant),
        .ack_valid       (ack_valid),
        .ack_entry       (ack_entry),
        .ack_grant       (ack_grant),
        .inval_req_valid (inval_req_valid),
        .inval_req_ready (inval_req_ready),
        .inval_req_data  (inval_req_data),
        .inval_ack_valid (inval_ack_valid),
        .inval_ack_ready (inval_ack_ready),
        .inval_ack_data  (inval_ack_data)
    );

    // COPY FEEDER
    copy_feeder #(
        .BATCH_SLOTS (BATCH_SLOTS)
    ) u_feeder (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .close_valid    (close_valid),
        .slot_first     (slot_first),
        .slot_count     (slot_count),
        .fetch_valid    (feeder_fetch_valid),
        .fetch_grant    (feeder_fetch_grant),
        .fetch_entry    (feeder_fetch_entry),
        .fetch_done     (feeder_fetch_done),
        .fetch_frames   (fetch_frames),
        .query_valid    (query_valid),
        .query_entry    (query_entry),
        .query_grant    (query_grant),
        .query_done     (query_done),
        .query_complete (query_complete),
        .acked_valid    (acked_valid),
        .acked_entry    (acked_entry),
        .xchg_valid     (xchg_valid),
        .xchg_ready     (xchg_ready),
        .xchg_entry     (xchg_entry),
        .xchg_frame_a   (xchg_frame_a),
        .xchg_frame_b   (xchg_frame_b)
    );

    // COMMIT
    commit_unit #(
        .BATCH_SLOTS (BATCH_SLOTS)
    ) u_commit (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .close_valid           (close_valid),
        .close_slot            (close_slot),
        .close_outstanding     (close_outstanding),
        .slot_first            (slot_first),
        .slot_count            (slot_count),
        .slot_tag              (slot_tag),
        .free_valid            (free_valid),
        .free_count            (free_count),
        .complete_valid        (complete_valid),
        .complete_slot         (complete_slot),
        .counted_valid         (counted_valid),
        .counted_slot          (counted_slot),
        .fetch_valid           (commit_fetch_valid),
        .fetch_grant           (commit_fetch_grant),
        .fetch_entry           (commit_fetch_entry),
        .fetch_done            (commit_fetch_done),
        .fetch_frames          (fetch_frames),
        .commit_valid          (commit_valid),
        .commit_entry          (commit_entry),
        .commit_grant          (commit_grant),
        .commit_done           (commit_done),
        .commit_read_error     (commit_read_error),
        .commit_write_error    (commit_write_error),
        .commit_data_error     (commit_data_error),
        .remap_valid           (remap_valid),
        .remap_ready           (remap_ready),
        .remap_data            (remap_data),
        .stat_valid            (stat_valid),
        .stat_ready            (stat_ready),
        .stat_tag              (stat_tag),
        .stat_count            (stat_count),
        .stat_read_error       (stat_read_error),
        .stat_write_error      (stat_write_error),
        .stat_data_error       (stat_data_error),
        .stat_read_mask        (stat_read_mask),
        .stat_data_mask        (stat_data_mask),
        .ev_exchange_committed (ev_exchange_committed),
        .ev_batch_committed    (ev_batch_committed)
    );
endmodule
