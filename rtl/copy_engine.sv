// Copy engine that stages both pages of an exchange and writes them crosswise.
module copy_engine (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // AXI4 manager
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [51:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [51:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // Batch engine
  input  logic         xchg_valid,
  output logic         xchg_ready,
  input  logic [7:0]   xchg_entry,
  input  logic [39:0]  xchg_frame_a,
  input  logic [39:0]  xchg_frame_b,
  input  logic         xchg_done_valid,
  input  logic [7:0]   xchg_done_entry,
  output logic         rdone_valid,
  input  logic         rdone_ready,
  output logic [7:0]   rdone_entry,
  output logic         rdone_page,
  output logic         rdone_error,
  output logic         wissue_valid,
  input  logic         wissue_ready,
  output logic [7:0]   wissue_entry,
  output logic         bresp_valid,
  input  logic         bresp_ready,
  output logic [7:0]   bresp_entry,
  output logic         bresp_error,
  output logic         ecc_valid,
  input  logic         ecc_ready,
  output logic [7:0]   ecc_entry,
  output logic         ecc_corrected,
  output logic         ecc_uncorrectable,
  output logic         copy_idle,

  // Registers
  input  logic [7:0]   cfg_read_lead_a,
  input  logic [7:0]   cfg_read_lead_b,
  input  logic [23:0]  cfg_axi_attr,
  input  logic         cfg_inject_single,
  input  logic         cfg_inject_double,
  output logic         inject_taken,
  output logic         ev_read_error,
  output logic         ev_write_error,
  output logic [3:0]   ev_ecc_corrected,
  output logic [3:0]   ev_ecc_uncorrectable
);

  // CONSTANT FIELDS
  // Sixteen beats of 64 bytes, incrementing, normal access, all strobes
  assign m_axi_arlen = 8'd15;
  assign m_axi_arsize = 3'b110;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_awlen = 8'd15;
  assign m_axi_awsize = 3'b110;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_wstrb = {64{1'b1}};

  // CONNECTIONS
  logic         beat_present;
  logic         beat_page;
  logic         beat_error;
  logic         beat_last;
  logic         line_load;
  logic         inject_first_bit;
  logic         inject_second_bit;
  logic [575:0] write_data;
  logic         bank_a_enable;
  logic         bank_a_write;
  logic [6:0]   bank_a_address;
  logic         bank_b_enable;
  logic         bank_b_write;
  logic [6:0]   bank_b_address;
  logic [575:0] read_data_a;
  logic [575:0] read_data_b;
  logic         read_valid;
  logic         read_bank;
  logic         read_last;
  logic [7:0]   read_entry;
  logic         w_departed;
  logic         w_empty;
  logic         line_checked;
  logic         ecc_event;
  logic [7:0]   ecc_event_entry;
  logic         ecc_event_corrected;
  logic         ecc_event_uncorrectable;

  copy_control control (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .xchg_valid              (xchg_valid),
    .xchg_ready              (xchg_ready),
    .xchg_entry              (xchg_entry),
    .xchg_frame_a            (xchg_frame_a),
    .xchg_frame_b            (xchg_frame_b),
    .xchg_done_valid         (xchg_done_valid),
    .xchg_done_entry         (xchg_done_entry),
    .m_axi_arvalid           (m_axi_arvalid),
    .m_axi_arready           (m_axi_arready),
    .m_axi_arid              (m_axi_arid),
    .m_axi_araddr            (m_axi_araddr),
    .m_axi_arcache           (m_axi_arcache),
    .m_axi_arprot            (m_axi_arprot),
    .m_axi_arqos             (m_axi_arqos),
    .m_axi_rready            (m_axi_rready),
    .beat_present            (beat_present),
    .beat_page               (beat_page),
    .beat_error              (beat_error),
    .beat_last               (beat_last),
    .line_load               (line_load),
    .inject_first_bit        (inject_first_bit),
    .inject_second_bit       (inject_second_bit),
    .bank_a_enable           (bank_a_enable),
    .bank_a_write            (bank_a_write),
    .bank_a_address          (bank_a_address),
    .bank_b_enable           (bank_b_enable),
    .bank_b_write            (bank_b_write),
    .bank_b_address          (bank_b_address),
    .read_valid              (read_valid),
    .read_bank               (read_bank),
    .read_last               (read_last),
    .read_entry              (read_entry),
    .w_departed              (w_departed),
    .w_empty                 (w_empty),
    .line_checked            (line_checked),
    .ecc_event               (ecc_event),
    .ecc_event_entry         (ecc_event_entry),
    .ecc_event_corrected     (ecc_event_corrected),
    .ecc_event_uncorrectable (ecc_event_uncorrectable),
    .m_axi_awvalid           (m_axi_awvalid),
    .m_axi_awready           (m_axi_awready),
    .m_axi_awid              (m_axi_awid),
    .m_axi_awaddr            (m_axi_awaddr),
    .m_axi_awcache           (m_axi_awcache),
    .m_axi_awprot            (m_axi_awprot),
    .m_axi_awqos             (m_axi_awqos),
    .m_axi_bvalid            (m_axi_bvalid),
    .m_axi_bready            (m_axi_bready),
    .m_axi_bid               (m_axi_bid),
    .m_axi_bresp             (m_axi_bresp),
    .rdone_valid             (rdone_valid),
    .rdone_ready             (rdone_ready),
    .rdone_entry             (rdone_entry),
    .rdone_page              (rdone_page),
    .rdone_error             (rdone_error),
    .wissue_valid            (wissue_valid),
    .wissue_ready            (wissue_ready),
    .wissue_entry            (wissue_entry),
    .bresp_valid             (bresp_valid),
    .bresp_ready             (bresp_ready),
    .bresp_entry             (bresp_entry),
    .bresp_error             (bresp_error),
    .ecc_valid               (ecc_valid),
    .ecc_ready               (ecc_ready),
    .ecc_entry               (ecc_entry),
    .ecc_corrected           (ecc_corrected),
    .ecc_uncorrectable       (ecc_uncorrectable),
    .copy_idle               (copy_idle),
    .cfg_read_lead_a         (cfg_read_lead_a),
    .cfg_read_lead_b         (cfg_read_lead_b),
    .cfg_axi_attr            (cfg_axi_attr),
    .cfg_inject_single       (cfg_inject_single),
    .cfg_inject_double       (cfg_inject_double),
    .inject_taken            (inject_taken),
    .ev_read_error           (ev_read_error),
    .ev_write_error          (ev_write_error)
  );

  fill_path fill (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .beat_load         (m_axi_rready),
    .beat_present      (beat_present),
    .beat_page         (beat_page),
    .beat_error        (beat_error),
    .beat_last         (beat_last),
    .line_load         (line_load),
    .inject_first_bit  (inject_first_bit),
    .inject_second_bit (inject_second_bit),
    .write_data        (write_data)
  );

  staging_bank bank_a (
    .clk             (clk),
    .reset_n         (reset_n),
    .command_enable  (bank_a_enable),
    .command_write   (bank_a_write),
    .command_address (bank_a_address),
    .write_data      (write_data),
    .read_data       (read_data_a)
  );

  staging_bank bank_b (
    .clk             (clk),
    .reset_n         (reset_n),
    .command_enable  (bank_b_enable),
    .command_write   (bank_b_write),
    .command_address (bank_b_address),
    .write_data      (write_data),
    .read_data       (read_data_b)
  );

  drain_path drain (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .read_valid              (read_valid),
    .read_bank               (read_bank),
    .read_last               (read_last),
    .read_entry              (read_entry),
    .read_data_a             (read_data_a),
    .read_data_b             (read_data_b),
    .m_axi_wvalid            (m_axi_wvalid),
    .m_axi_wready            (m_axi_wready),
    .m_axi_wdata             (m_axi_wdata),
    .m_axi_wlast             (m_axi_wlast),
    .w_departed              (w_departed),
    .w_empty                 (w_empty),
    .line_checked            (line_checked),
    .ecc_event               (ecc_event),
    .ecc_event_entry         (ecc_event_entry),
    .ecc_event_corrected     (ecc_event_corrected),
    .ecc_event_uncorrectable (ecc_event_uncorrectable),
    .ev_ecc_corrected        (ev_ecc_corrected),
    .ev_ecc_uncorrectable    (ev_ecc_uncorrectable)
  );

endmodule
