// Busy levels of the staging banks in copy control, from reset.
module bank_busy_proof (
  input logic         clk,
  input logic         reset_n,
  input logic         xchg_valid,
  input logic [7:0]   xchg_entry,
  input logic [39:0]  xchg_frame_a,
  input logic [39:0]  xchg_frame_b,
  input logic         xchg_done_valid,
  input logic [7:0]   xchg_done_entry,
  input logic         m_axi_arready,
  input logic         m_axi_rvalid,
  input logic [3:0]   m_axi_rid,
  input logic [1:0]   m_axi_rresp,
  input logic         m_axi_rlast,
  input logic         w_departed,
  input logic         w_empty,
  input logic         line_checked,
  input logic         ecc_event,
  input logic [7:0]   ecc_event_entry,
  input logic         ecc_event_corrected,
  input logic         ecc_event_uncorrectable,
  input logic         m_axi_awready,
  input logic         m_axi_bvalid,
  input logic [3:0]   m_axi_bid,
  input logic [1:0]   m_axi_bresp,
  input logic         rdone_ready,
  input logic         wissue_ready,
  input logic         bresp_ready,
  input logic         ecc_ready,
  input logic [7:0]   cfg_read_lead_a,
  input logic [7:0]   cfg_read_lead_b,
  input logic [23:0]  cfg_axi_attr,
  input logic         cfg_inject_single,
  input logic         cfg_inject_double
);

  logic         xchg_ready;
  logic         m_axi_arvalid;
  logic [3:0]   m_axi_arid;
  logic [51:0]  m_axi_araddr;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_rready;
  logic         beat_present;
  logic         beat_page;
  logic         beat_error;
  logic         beat_last;
  logic         line_load;
  logic         inject_first_bit;
  logic         inject_second_bit;
  logic         bank_a_enable;
  logic         bank_a_write;
  logic [6:0]   bank_a_address;
  logic         bank_b_enable;
  logic         bank_b_write;
  logic [6:0]   bank_b_address;
  logic [1:0]   bank_busy;
  logic         read_valid;
  logic         read_bank;
  logic         read_last;
  logic [7:0]   read_entry;
  logic         m_axi_awvalid;
  logic [3:0]   m_axi_awid;
  logic [51:0]  m_axi_awaddr;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_bready;
  logic         rdone_valid;
  logic [7:0]   rdone_entry;
  logic         rdone_page;
  logic         rdone_error;
  logic         wissue_valid;
  logic [7:0]   wissue_entry;
  logic         bresp_valid;
  logic [7:0]   bresp_entry;
  logic         bresp_error;
  logic         bresp_skipped;
  logic         ecc_valid;
  logic [7:0]   ecc_entry;
  logic         ecc_corrected;
  logic         ecc_uncorrectable;
  logic         copy_idle;
  logic         inject_taken;
  logic         ev_read_error;
  logic         ev_write_error;

  copy_control control (.*);

  // R PORT REGISTER
  // As in the fill path: rvalid is seen one edge later, and the beat's
  // fields load only while rready is high.
  logic [1:0] beat_resp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_present <= 1'b0;
    end else begin
      beat_present <= m_axi_rvalid;
    end
    if (m_axi_rready) begin
      beat_page <= m_axi_rid[0];
      beat_resp <= m_axi_rresp;
      beat_last <= m_axi_rlast;
    end
  end

  assign beat_error = |beat_resp;

  // READ BURSTS
  // The memory owes sixteen beats for each accepted read burst of an ID,
  // returns them in order and never sends a beat that it does not owe.
  logic [7:0] owed [2];

  for (genvar id = 0; id < 2; id++) begin : ids
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed[id] <= 8'd0;
      end else begin
        owed[id] <= owed[id] + (m_axi_arvalid && m_axi_arready && m_axi_arid[0] == 1'(id) ? 8'd16 : 8'd0)
                    - 8'(m_axi_rvalid && m_axi_rready && m_axi_rid[0] == 1'(id));
      end
    end
  end

  // RESET
  // One reset at the start and none later.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!reset_n);
    end else begin
      assume (reset_n);
    end
    assume (!m_axi_rvalid || owed[m_axi_rid[0]] != 8'd0);
  end

  // BUSY LEVELS
  always_comb begin
    if (!first) begin
      bank_a : assert (!bank_a_enable || bank_busy[0]);
      bank_b : assert (!bank_b_enable || bank_busy[1]);
    end
  end

`ifdef COVER
  always_comb begin
    fill_a : cover (bank_a_enable && bank_a_write);
  end
`endif

  // INVARIANTS
  // These strengthen the induction and are proved with it. Exchanges are
  // numbered by read_slot. A page's beats belong to the exchange at
  // read_slot + 1 - page_order, from the one after the read exchange (all
  // its beats of that page already in) to two before it, and a bank that
  // is being filled holds the exchange at read_slot + 1 - bank_order.
  logic [3:0] page_lag [2];
  logic [2:0] page_order [2];
  logic [2:0] bank_order [2];
  logic [1:0] beat_pending;
  logic [1:0] line_pending;
  logic [9:0] beats [2];
  logic [9:0] bursts [2];
  logic [8:0] page_lines [2][2];
  logic [8:0] lines [2];

  for (genvar page = 0; page < 2; page++) begin : pages
    assign page_lag[page] = control.read_slot - control.page_slot[page];
    assign page_order[page] = 3'(page_lag[page] + 4'd1);
    assign beat_pending[page] = (control.beat_new || control.beat_waiting) && beat_page == 1'(page);

    // Beats received, held, owed or still in the AR register, against the
    // bursts issued
    assign beats[page] = 10'(owed[page]) + 10'(control.page_line[page]) + 10'(beat_pending[page])
                         + (control.m_axi_arvalid && control.m_axi_arid[0] == 1'(page) ? 10'd16 : 10'd0) + 10'd64;
    assign bursts[page] = 10'd16 * 10'(page == 0 ? control.issued_a : control.issued_b)
                          + 10'd64 * 10'(page_order[page]);

    always_comb begin
      if (!first) begin
        assert (control.page_bank[page] == control.page_slot[page][0]);
        assert (page_lag[page] <= 4'd2 || page_lag[page] == 4'd15);
        assert (page_lag[page] != 4'd2 || !control.read_started);
        assert (beats[page] == bursts[page]);
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : banks
    assign bank_order[side] = control.read_exchange_bank != 1'(side) ? 3'd2
                              : (control.fill_owner[side] && !control.read_started ? 3'd3 : 3'd1);
    assign line_pending[side] = control.line_valid && !control.line_issued && control.line_bank == 1'(side);
    for (genvar page = 0; page < 2; page++) begin : shares
      assign page_lines[side][page] = page_order[page] == bank_order[side] ? 9'(control.page_line[page])
                                      : (page_order[page] < bank_order[side] ? 9'd64 : 9'd0);
    end
    assign lines[side] = page_lines[side][0] + page_lines[side][1];

    always_comb begin
      if (!first) begin
        if (control.fill_owner[side]) begin
          assert (9'(control.write_count[side]) + 9'(line_pending[side]) == lines[side]);
        end else begin
          assert (!line_pending[side] && control.write_count[side] == 7'd0);
          for (int page = 0; page < 2; page++) begin
            if (control.page_bank[page] == 1'(side)) begin
              assert ((page_lag[page] == 4'd15 || page_lag[page] == 4'd0 && !control.read_started)
                                  && control.page_line[page] == 6'd0 && !beat_pending[page]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    if (!first) begin
      slot_bank : assert (control.read_exchange_bank == control.read_slot[0]);
      started : assert (control.read_started == (control.issued_a != 3'd0 || control.issued_b != 3'd0));
      issued : assert (control.issued_a <= 3'd4 && control.issued_b <= 3'd4);
      owner : assert (!control.read_started || control.fill_owner[control.read_exchange_bank]
                      || page_lag[0] == 4'd15 && page_lag[1] == 4'd15);
      previous : assert (page_order[0] <= 3'd1 && page_order[1] <= 3'd1
                         || control.fill_owner[!control.read_exchange_bank]);
      one_beat : assert (!(control.beat_new && control.beat_waiting));
    end
  end

endmodule
