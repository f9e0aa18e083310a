// Staging read data correction, W skid buffer and W output register.
module drain_path (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Staging read at the next edge
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic         read_last,
  input  logic [7:0]   read_entry,
  input  logic [575:0] read_data_a,
  input  logic [575:0] read_data_b,

  // W channel
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic         m_axi_wlast,

  // Towards copy control
  output logic         w_departed,         // a line left on W at the last edge
  output logic         w_empty,
  output logic         line_checked,
  output logic         ecc_event,
  output logic [7:0]   ecc_event_entry,
  output logic         ecc_event_corrected,
  output logic         ecc_event_uncorrectable,
  output logic [3:0]   ev_ecc_corrected,
  output logic [3:0]   ev_ecc_uncorrectable
);

  localparam int SKID = 5;

  // MACRO OUTPUT STAGE
  logic       macro_valid;
  logic       macro_last;
  logic [7:0] macro_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_last <= read_last;
    macro_entry <= read_entry;
  end

  // LANE REGISTER
  logic         lane_valid;
  logic         lane_last;
  logic [7:0]   lane_entry;
  logic [575:0] lane_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_last <= macro_last;
    lane_entry <= macro_entry;
  end

  for (genvar lane = 0; lane < 9; lane++) begin : lane_registers
    logic        gated_clk;
    logic        bank;                     // per-lane copy of the bank select
    logic [63:0] data;

    always_ff @(posedge clk) begin
      bank <= read_bank;
    end

    clock_gate gate (
      .clk         (clk),
      .enable      (macro_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= bank ? read_data_b[64*lane +: 64] : read_data_a[64*lane +: 64];
    end

    assign lane_data[64*lane +: 64] = data;
  end

  // CORRECTION
  logic         checked_valid;
  logic         checked_last;
  logic [7:0]   checked_entry;
  logic [511:0] checked_data;
  logic [63:0]  checked_syndrome;
  logic [511:0] decoded_data;
  logic [63:0]  decoded_syndrome;

  for (genvar word = 0; word < 8; word++) begin : decoders
    logic        gated_clk;
    logic [63:0] data;

    secded_decoder decoder (
      .data           (lane_data[64*word +: 64]),
      .check          (lane_data[512 + 8*word +: 8]),
      .corrected_data (decoded_data[64*word +: 64]),
      .syndrome       (decoded_syndrome[8*word +: 8])
    );

    clock_gate gate (
      .clk         (clk),
      .enable      (lane_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= decoded_data[64*word +: 64];
    end

    assign checked_data[64*word +: 64] = data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    checked_last <= lane_last;
    checked_entry <= lane_entry;
    checked_syndrome <= decoded_syndrome;
  end

  // ECC RESULT
  // The syndromes are classified one stage after the correction and counted
  // in the next, which keeps the check bytes' trip from lane 8 and the word
  // counts in separate cycles.
  logic [7:0] word_corrected;
  logic [7:0] word_uncorrectable;
  logic       flagged_valid;
  logic [7:0] flagged_entry;
  logic [7:0] flagged_corrected;
  logic [7:0] flagged_uncorrectable;

  for (genvar word = 0; word < 8; word++) begin : classifiers
    secded_syndrome classifier (
      .syndrome      (checked_syndrome[8*word +: 8]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flagged_valid <= 1'b0;
    end else begin
      flagged_valid <= checked_valid;
    end
  end

  always_ff @(posedge clk) begin
    flagged_entry <= checked_entry;
    flagged_corrected <= word_corrected;
    flagged_uncorrectable <= word_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_checked <= 1'b0;
      ev_ecc_corrected <= 4'd0;
      ev_ecc_uncorrectable <= 4'd0;
      ecc_event <= 1'b0;
    end else begin
      line_checked <= flagged_valid;
      ev_ecc_corrected <= flagged_valid ? 4'($countones(flagged_corrected)) : 4'd0;
      ev_ecc_uncorrectable <= flagged_valid ? 4'($countones(flagged_uncorrectable)) : 4'd0;
      ecc_event <= flagged_valid & ((|flagged_corrected) | (|flagged_uncorrectable));
    end
  end

  always_ff @(posedge clk) begin
    ecc_event_entry <= flagged_entry;
    ecc_event_corrected <= |flagged_corrected;
    ecc_event_uncorrectable <= |flagged_uncorrectable;
  end

  // SKID BUFFER
  // A corrected line is always written at the tail, and the tail moves only
  // when the line could not go straight to the output register.
  logic [511:0] skid_data [SKID];
  logic [SKID-1:0] skid_last;
  logic [2:0]   skid_head;
  logic [2:0]   skid_tail;
  logic [2:0]   skid_count;
  logic         skid_nonempty;
  logic         output_load;
  logic         take_skid;
  logic         take_checked;
  logic         keep_checked;
  logic [2:0]   skid_count_next;
  logic [2:0]   skid_head_next;

  assign output_load = ~m_axi_wvalid | m_axi_wready;
  assign take_skid = output_load & skid_nonempty;
  assign take_checked = output_load & ~skid_nonempty & checked_valid;
  assign keep_checked = checked_valid & ~take_checked;
  assign skid_count_next = skid_count + 3'(keep_checked) - 3'(take_skid);
  assign skid_head_next = ~take_skid ? skid_head : skid_head == 3'(SKID - 1) ? 3'd0 : skid_head + 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_head <= 3'd0;
      skid_tail <= 3'd0;
      skid_count <= 3'd0;
      skid_nonempty <= 1'b0;
    end else begin
      if (keep_checked) begin
        skid_tail <= skid_tail == 3'(SKID - 1) ? 3'd0 : skid_tail + 3'd1;
      end
      skid_head <= skid_head_next;
      skid_count <= skid_count_next;
      skid_nonempty <= skid_count_next != 3'd0;
    end
  end

  for (genvar slot = 0; slot < SKID; slot++) begin : skid_slots
    logic write;

    assign write = checked_valid & (skid_tail == 3'(slot));

    always_ff @(posedge clk) begin
      if (write) begin
        skid_last[slot] <= checked_last;
      end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : lanes
      logic        gated_clk;
      logic [63:0] data;

      clock_gate gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= checked_data[64*lane +: 64];
      end

      assign skid_data[slot][64*lane +: 64] = data;
    end
  end

  // W OUTPUT REGISTER
  // The register is loaded at the edge where W takes the previous line, so
  // m_axi_wready reaches its enable directly. Its source is picked by a
  // one-hot select that is registered in every lane.
  logic            output_fill;
  logic [SKID:0]   source_next;
  logic            head_last;

  always_comb begin
    source_next = '0;
    source_next[SKID] = skid_count_next == 3'd0;
    for (int i = 0; i < SKID; i++) begin
      source_next[i] = (skid_count_next != 3'd0) & (skid_head_next == 3'(i));
    end
  end

  always_comb begin
    head_last = checked_last;
    for (int i = 0; i < SKID; i++) begin
      if (skid_nonempty && skid_head == 3'(i)) begin
        head_last = skid_last[i];
      end
    end
  end

  assign output_fill = output_load & (skid_nonempty | checked_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_wvalid <= 1'b0;
    end else if (output_load) begin
      m_axi_wvalid <= skid_nonempty | checked_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_fill) begin
      m_axi_wlast <= head_last;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : output_lanes
    logic        gated_clk;
    logic [63:0] data;
    logic [SKID:0] source;                 // skid slots, then the corrected line
    logic [63:0] head_data;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        source <= (SKID+1)'(1) << SKID;
      end else begin
        source <= source_next;
      end
    end

    always_comb begin
      head_data = source[SKID] ? checked_data[64*lane +: 64] : '0;
      for (int i = 0; i < SKID; i++) begin
        head_data = head_data | (source[i] ? skid_data[i][64*lane +: 64] : '0);
      end
    end

    clock_gate gate (
      .clk         (clk),
      .enable      (output_fill),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= head_data;
    end

    assign m_axi_wdata[64*lane +: 64] = data;
  end

  // DEPARTURES
  logic wready_seen;
  logic wvalid_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wready_seen <= 1'b0;
      wvalid_seen <= 1'b0;
      w_empty <= 1'b1;
    end else begin
      wready_seen <= m_axi_wready;
      wvalid_seen <= m_axi_wvalid;
      w_empty <= ~read_valid & ~macro_valid & ~lane_valid & ~checked_valid & ~flagged_valid & ~skid_nonempty & ~m_axi_wvalid;
    end
  end

  assign w_departed = wready_seen & wvalid_seen;

`ifndef SYNTHESIS
  // W DRAIN BOUND
  // Every staging read must leave on W within 5 cycles when m_axi_wready is
  // high from the read to the departure.
  int unsigned cycle_count;
  int unsigned read_time [16];
  logic        read_stalled [16];
  logic [3:0]  read_index;
  logic [3:0]  leave_index;
  logic        w_leave;
  logic        w_bound_ok;

  assign w_leave = m_axi_wvalid & m_axi_wready;
  assign w_bound_ok = read_stalled[leave_index] | (cycle_count - read_time[leave_index] <= 5);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_count <= 0;
      read_index <= 4'd0;
      leave_index <= 4'd0;
    end else begin
      cycle_count <= cycle_count + 1;
      for (int i = 0; i < 16; i++) begin
        if (!m_axi_wready) begin
          read_stalled[i] <= 1'b1;
        end
      end
      if (read_valid) begin
        read_time[read_index] <= cycle_count;
        read_stalled[read_index] <= !m_axi_wready;
        read_index <= read_index + 4'd1;
      end
      if (w_leave) begin
        leave_index <= leave_index + 4'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) w_leave |-> w_bound_ok)
    else $error("drain_path: staged line left W more than 5 cycles after its read");

  assert property (@(posedge clk) disable iff (!reset_n) keep_checked |-> (skid_count < 3'(SKID)) || take_skid)
    else $error("drain_path: skid buffer overflow");
`endif

endmodule
