// Batched page-exchange DMA engine of the tiered-memory agent.
module jarnsaxa_dma #(
    parameter int BATCH_SLOTS = 4
) (
    // CLOCKS AND RESETS
    input  logic          clk_core,
    input  logic          rst_core_n,
    input  logic          clk_ring,
    input  logic          rst_ring_n,

    // DESCRIPTOR, REMAP AND SHOOTDOWN PORTS
    input  logic          desc_valid,
    output logic          desc_ready,
    input  logic [127:0]  desc_data,
    output logic          remap_valid,
    input  logic          remap_ready,
    output logic [95:0]   remap_data,
    output logic          inval_req_valid,
    input  logic          inval_req_ready,
    output logic [47:0]   inval_req_data,
    input  logic          inval_ack_valid,
    output logic          inval_ack_ready,
    input  logic [7:0]    inval_ack_data,

    // AXI MANAGER PORT
    output logic          m_axi_arvalid,
    input  logic          m_axi_arready,
    output logic [3:0]    m_axi_arid,
    output logic [51:0]   m_axi_araddr,
    output logic [7:0]    m_axi_arlen,
    output logic [2:0]    m_axi_arsize,
    output logic [1:0]    m_axi_arburst,
    output logic          m_axi_arlock,
    output logic [3:0]    m_axi_arcache,
    output logic [2:0]    m_axi_arprot,
    output logic [3:0]    m_axi_arqos,
    input  logic          m_axi_rvalid,
    output logic          m_axi_rready,
    input  logic [3:0]    m_axi_rid,
    input  logic [511:0]  m_axi_rdata,
    input  logic [1:0]    m_axi_rresp,
    input  logic          m_axi_rlast,
    output logic          m_axi_awvalid,
    input  logic          m_axi_awready,
    output logic [3:0]    m_axi_awid,
    output logic [51:0]   m_axi_awaddr,
    output logic [7:0]    m_axi_awlen,
    output logic [2:0]    m_axi_awsize,
    output logic [1:0]    m_axi_awburst,
    output logic          m_axi_awlock,
    output logic [3:0]    m_axi_awcache,
    output logic [2:0]    m_axi_awprot,
    output logic [3:0]    m_axi_awqos,
    output logic          m_axi_wvalid,
    input  logic          m_axi_wready,
    output logic [511:0]  m_axi_wdata,
    output logic [63:0]   m_axi_wstrb,
    output logic          m_axi_wlast,
    input  logic          m_axi_bvalid,
    output logic          m_axi_bready,
    input  logic [3:0]    m_axi_bid,
    input  logic [1:0]    m_axi_bresp,

    // REGISTER RING
    input  logic          ring_in_valid,
    output logic          ring_in_ready,
    input  logic [63:0]   ring_in_data,
    output logic          ring_out_valid,
    input  logic          ring_out_ready,
    output logic [63:0]   ring_out_data,
    input  logic [5:0]    ring_node_id,

    // SCAN
    input  logic          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0]   scan_out
);

    // RESET SYNCHRONIZERS
    logic core_reset_n;
    logic ring_reset_n;
    logic core_reset_in_ring_n;
    logic ring_reset_in_core_n;

    reset_synchronizer core_reset_synchronizer (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .reset_out_n (core_reset_n)
    );

    reset_synchronizer ring_reset_synchronizer (
        .clk         (clk_ring),
        .reset_in_n  (rst_ring_n),
        .reset_out_n (ring_reset_n)
    );

    reset_synchronizer core_reset_ring_synchronizer (
        .clk         (clk_ring),
        .reset_in_n  (rst_core_n),
        .reset_out_n (core_reset_in_ring_n)
    );

    reset_synchronizer ring_reset_core_synchronizer (
        .clk         (clk_core),
        .reset_in_n  (rst_ring_n),
        .reset_out_n (ring_reset_in_core_n)
    );

    // EXCHANGE EVENTS
    logic          xchg_valid;
    logic          xchg_ready;
    logic [7:0]    xchg_entry;
    logic [39:0]   xchg_frame_a;
    logic [39:0]   xchg_frame_b;
    logic          xchg_done_valid;
    logic [7:0]    xchg_done_entry;
    logic          rdone_valid;
    logic          rdone_ready;
    logic [7:0]    rdone_entry;
    logic          rdone_page;
    logic          rdone_error;
    logic          wissue_valid;
    logic          wissue_ready;
    logic [7:0]    wissue_entry;
    logic          bresp_valid;
    logic          bresp_ready;
    logic [7:0]    bresp_entry;
    logic          bresp_error;
    logic          ecc_valid;
    logic          ecc_ready;
    logic [7:0]    ecc_entry;
    logic          ecc_corrected;
    logic          ecc_uncorrectable;

    // CONFIGURATION, STATUS AND EVENTS
    logic          copy_idle;
    logic [7:0]    cfg_read_lead_a;
    logic [7:0]    cfg_read_lead_b;
    logic [23:0]   cfg_axi_attr;
    logic          cfg_inject_single;
    logic          cfg_inject_double;
    logic          inject_taken;
    logic          ev_read_error;
    logic          ev_write_error;
    logic [3:0]    ev_ecc_corrected;
    logic [3:0]    ev_ecc_uncorrectable;
    logic          cfg_stop;
    logic [15:0]   cfg_batch_timeout;
    logic          stat_valid;
    logic          stat_ready;
    logic [15:0]   stat_tag;
    logic [6:0]    stat_count;
    logic          stat_read_error;
    logic          stat_write_error;
    logic          stat_data_error;
    logic [63:0]   stat_read_mask;
    logic [63:0]   stat_data_mask;
    logic          batch_idle;
    logic [2:0]    slots_in_use;
    logic          ev_exchange_committed;
    logic          ev_batch_committed;
    logic          ev_stale_ack;

    // PARTITIONS
    copy_engine u_copy_engine (
        .clk                  (clk_core),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .m_axi_arvalid        (m_axi_arvalid),
        .m_axi_arready        (m_axi_arready),
        .m_axi_arid           (m_axi_arid),
        .m_axi_araddr         (m_axi_araddr),
        .m_axi_arlen          (m_axi_arlen),
        .m_axi_arsize         (m_axi_arsize),
        .m_axi_arburst        (m_axi_arburst),
        .m_axi_arlock         (m_axi_arlock),
        .m_axi_arcache        (m_axi_arcache),
        .m_axi_arprot         (m_axi_arprot),
        .m_axi_arqos          (m_axi_arqos),
        .m_axi_rvalid         (m_axi_rvalid),
        .m_axi_rready         (m_axi_rready),
        .m_axi_rid            (m_axi_rid),
        .m_axi_rdata          (m_axi_rdata),
        .m_axi_rresp          (m_axi_rresp),
        .m_axi_rlast          (m_axi_rlast),
        .m_axi_awvalid        (m_axi_awvalid),
        .m_axi_awready        (m_axi_awready),
        .m_axi_awid           (m_axi_awid),
        .m_axi_awaddr         (m_axi_awaddr),
        .m_axi_awlen          (m_axi_awlen),
        .m_axi_awsize         (m_axi_awsize),
        .m_axi_awburst        (m_axi_awburst),
        .m_axi_awlock         (m_axi_awlock),
        .m_axi_awcache        (m_axi_awcache),
        .m_axi_awprot         (m_axi_awprot),
        .m_axi_awqos          (m_axi_awqos),
        .m_axi_wvalid         (m_axi_wvalid),
        .m_axi_wready         (m_axi_wready),
        .m_axi_wdata          (m_axi_wdata),
        .m_axi_wstrb          (m_axi_wstrb),
        .m_axi_wlast          (m_axi_wlast),
        .m_axi_bvalid         (m_axi_bvalid),
        .m_axi_bready         (m_axi_bready),
        .m_axi_bid            (m_axi_bid),
        .m_axi_bresp          (m_axi_bresp),
        .xchg_valid           (xchg_valid),
        .xchg_ready           (xchg_ready),
        .xchg_entry           (xchg_entry),
        .xchg_frame_a         (xchg_frame_a),
        .xchg_frame_b         (xchg_frame_b),
        .xchg_done_valid      (xchg_done_valid),
        .xchg_done_entry      (xchg_done_entry),
        .rdone_valid          (rdone_valid),
        .rdone_ready          (rdone_ready),
        .rdone_entry          (rdone_entry),
        .rdone_page           (rdone_page),
        .rdone_error          (rdone_error),
        .wissue_valid         (wissue_valid),
        .wissue_ready         (wissue_ready),
        .wissue_entry         (wissue_entry),
        .bresp_valid          (bresp_valid),
        .bresp_ready          (bresp_ready),
        .bresp_entry          (bresp_entry),
        .bresp_error          (bresp_error),
        .ecc_valid            (ecc_valid),
        .ecc_ready            (ecc_ready),
        .ecc_entry            (ecc_entry),
        .ecc_corrected        (ecc_corrected),
        .ecc_uncorrectable    (ecc_uncorrectable),
        .copy_idle            (copy_idle),
        .cfg_read_lead_a      (cfg_read_lead_a),
        .cfg_read_lead_b      (cfg_read_lead_b),
        .cfg_axi_attr         (cfg_axi_attr),
        .cfg_inject_single    (cfg_inject_single),
        .cfg_inject_double    (cfg_inject_double),
        .inject_taken         (inject_taken),
        .ev_read_error        (ev_read_error),
        .ev_write_error       (ev_write_error),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable)
    );

    batch_engine #(
        .BATCH_SLOTS (BATCH_SLOTS)
    ) u_batch_engine (
        .clk                   (clk_core),
        .reset_n               (core_reset_n),
        .scan_en               (scan_en),
        .desc_valid            (desc_valid),
        .desc_ready            (desc_ready),
        .desc_data             (desc_data),
        .remap_valid           (remap_valid),
        .remap_ready           (remap_ready),
        .remap_data            (remap_data),
        .inval_req_valid       (inval_req_valid),
        .inval_req_ready       (inval_req_ready),
        .inval_req_data        (inval_req_data),
        .inval_ack_valid       (inval_ack_valid),
        .inval_ack_ready       (inval_ack_ready),
        .inval_ack_data        (inval_ack_data),
        .xchg_valid            (xchg_valid),
        .xchg_ready            (xchg_ready),
        .xchg_entry            (xchg_entry),
        .xchg_frame_a          (xchg_frame_a),
        .xchg_frame_b          (xchg_frame_b),
        .xchg_done_valid       (xchg_done_valid),
        .xchg_done_entry       (xchg_done_entry),
        .rdone_valid           (rdone_valid),
        .rdone_ready           (rdone_ready),
        .rdone_entry           (rdone_entry),
        .rdone_page            (rdone_page),
        .rdone_error           (rdone_error),
        .wissue_valid          (wissue_valid),
        .wissue_ready          (wissue_ready),
        .wissue_entry          (wissue_entry),
        .bresp_valid           (bresp_valid),
        .bresp_ready           (bresp_ready),
        .bresp_entry           (bresp_entry),
        .bresp_error           (bresp_error),
        .ecc_valid             (ecc_valid),
        .ecc_ready             (ecc_ready),
        .ecc_entry             (ecc_entry),
        .ecc_corrected         (ecc_corrected),
        .ecc_uncorrectable     (ecc_uncorrectable),
        .cfg_stop              (cfg_stop),
        .cfg_batch_timeout     (cfg_batch_timeout),
        .stat_valid            (stat_valid),
        .stat_ready            (stat_ready),
        .stat_tag              (stat_tag),
        .stat_count            (stat_count),
        .stat_read_error       (stat_read_error),
        .stat_write_error      (stat_write_error),
        .stat_data_error       (stat_data_error),
        .stat_read_mask        (stat_read_mask),
        .stat_data_mask        (stat_data_mask),
        .batch_idle            (batch_idle),
        .slots_in_use          (slots_in_use),
        .ev_exchange_committed (ev_exchange_committed),
        .ev_batch_committed    (ev_batch_committed),
        .ev_stale_ack          (ev_stale_ack)
    );

    register_interface #(
        .BATCH_SLOTS (BATCH_SLOTS)
    ) u_register_interface (
        .clk_core              (clk_core),
        .clk_ring              (clk_ring),
        .core_reset_n          (core_reset_n),
        .ring_reset_n          (ring_reset_n),
        .core_reset_in_ring_n  (core_reset_in_ring_n),
        .ring_reset_in_core_n  (ring_reset_in_core_n),
        .scan_en               (scan_en),
        .ring_in_valid         (ring_in_valid),
        .ring_in_ready         (ring_in_ready),
        .ring_in_data          (ring_in_data),
        .ring_out_valid        (ring_out_valid),
        .ring_out_ready        (ring_out_ready),
        .ring_out_data         (ring_out_data),
        .ring_node_id          (ring_node_id),
        .cfg_stop              (cfg_stop),
        .cfg_batch_timeout     (cfg_batch_timeout),
        .cfg_read_lead_a       (cfg_read_lead_a),
        .cfg_read_lead_b       (cfg_read_lead_b),
        .cfg_axi_attr          (cfg_axi_attr),
        .cfg_inject_single     (cfg_inject_single),
        .cfg_inject_double     (cfg_inject_double),
        .inject_taken          (inject_taken),
        .stat_valid            (stat_valid),
        .stat_ready            (stat_ready),
        .stat_tag              (stat_tag),
        .stat_count            (stat_count),
        .stat_read_error       (stat_read_error),
        .stat_write_error      (stat_write_error),
        .stat_data_error       (stat_data_error),
        .stat_read_mask        (stat_read_mask),
        .stat_data_mask        (stat_data_mask),
        .copy_idle             (copy_idle),
        .batch_idle            (batch_idle),
        .slots_in_use          (slots_in_use),
        .ev_exchange_committed (ev_exchange_committed),
        .ev_batch_committed    (ev_batch_committed),
        .ev_read_error         (ev_read_error),
        .ev_write_error        (ev_write_error),
        .ev_ecc_corrected      (ev_ecc_corrected),
        .ev_ecc_uncorrectable  (ev_ecc_uncorrectable),
        .ev_stale_ack          (ev_stale_ack)
    );

    // SCAN
    // The layout stitches the chains and connects scan_in and scan_out, so
    // the RTL leaves scan_in unused and ties scan_out low.
    assign scan_out = '0;

endmodule
