// Exchange sequencing, AXI requests, staging bank ownership and copy events.
module copy_control (
  input  logic         clk,
  input  logic         reset_n,

  // Exchanges from the batch engine
  input  logic         xchg_valid,
  output logic         xchg_ready,
  input  logic [7:0]   xchg_entry,
  input  logic [39:0]  xchg_frame_a,
  input  logic [39:0]  xchg_frame_b,
  input  logic         xchg_done_valid,
  input  logic [7:0]   xchg_done_entry,

  // AR channel
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [51:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,

  // R channel, beat fields from the fill path port register
  output logic         m_axi_rready,
  input  logic         beat_present,
  input  logic         beat_page,
  input  logic         beat_error,
  input  logic         beat_last,
  output logic         line_load,
  output logic         inject_first_bit,
  output logic         inject_second_bit,

  // Staging commands for the next edge
  output logic         bank_a_enable,
  output logic         bank_a_write,
  output logic [6:0]   bank_a_address,
  output logic         bank_b_enable,
  output logic         bank_b_write,
  output logic [6:0]   bank_b_address,

  // Drain
  output logic         read_valid,
  output logic         read_bank,
  output logic         read_last,
  output logic [7:0]   read_entry,
  input  logic         w_departed,
  input  logic         w_empty,
  input  logic         line_checked,
  input  logic         ecc_event,
  input  logic [7:0]   ecc_event_entry,
  input  logic         ecc_event_corrected,
  input  logic         ecc_event_uncorrectable,

  // AW channel
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [51:0]  m_axi_awaddr,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,

  // B channel
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // Events to the batch engine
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

  // Configuration and counters
  input  logic [7:0]   cfg_read_lead_a,
  input  logic [7:0]   cfg_read_lead_b,
  input  logic [23:0]  cfg_axi_attr,
  input  logic         cfg_inject_single,
  input  logic         cfg_inject_double,
  output logic         inject_taken,
  output logic         ev_read_error,
  output logic         ev_write_error
);

  localparam int SLOTS = 8;

  // EXCHANGE INPUT REGISTER
  logic        accept;
  logic        input_valid;
  logic [7:0]  input_entry;
  logic [39:0] input_frame_a;
  logic [39:0] input_frame_b;

  assign accept = xchg_valid & xchg_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_entry <= xchg_entry;
      input_frame_a <= xchg_frame_a;
      input_frame_b <= xchg_frame_b;
    end
  end

  // EXCHANGE RING
  // Slots are allocated at the tail in copy order and retired at the head once
  // the scoreboard reports the exchange write complete. Pointers carry a wrap
  // bit so that equal indices of a full ring stay distinct.
  logic [7:0]       slot_entry   [SLOTS];
  logic [39:0]      slot_frame_a [SLOTS];
  logic [39:0]      slot_frame_b [SLOTS];
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_started;
  logic [SLOTS-1:0] slot_done;
  logic [3:0]       tail;
  logic [3:0]       head;
  logic [3:0]       used;
  logic             done_valid;
  logic [7:0]       done_entry;

  assign used = tail - head;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : ring_slots
    logic allocate;

    assign allocate = input_valid & (tail[2:0] == 3'(slot));

    always_ff @(posedge clk) begin
      if (allocate) begin
        slot_entry[slot] <= input_entry;
        slot_frame_a[slot] <= input_frame_a;
        slot_frame_b[slot] <= input_frame_b;
      end
    end

    assign slot_done[slot] = done_valid & slot_busy[slot] & (slot_entry[slot] == done_entry);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_busy <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (input_valid && tail[2:0] == 3'(slot)) begin
          slot_busy[slot] <= 1'b1;
        end else if (slot_done[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= xchg_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_entry <= xchg_done_entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= 4'd0;
      head <= 4'd0;
      xchg_ready <= 1'b0;
    end else begin
      if (input_valid) begin
        tail <= tail + 4'd1;
      end
      if (head != tail && !slot_busy[head[2:0]]) begin
        head <= head + 4'd1;
      end
      xchg_ready <= ~accept & ~input_valid & (used < 4'(SLOTS));
    end
  end

  // READ ISSUE STATE
  logic [3:0] read_slot;
  logic       read_present;
  logic       read_exchange_bank;
  logic       read_started;
  logic [2:0] issued_a;
  logic [2:0] issued_b;
  logic       read_advance;

  assign read_present = read_slot != tail;
  assign read_advance = read_present & (issued_a == 3'd4) & (issued_b == 3'd4);

  // FRAME HAZARD CHECK
  // The exchange at read_slot is compared with every earlier exchange that has
  // started and is not write complete, in two registered stages. Its reads
  // wait until all of those have completed.
  logic [39:0]      candidate_a;
  logic [39:0]      candidate_b;
  logic [4:0]       chunk_equal [SLOTS][4];
  logic [SLOTS-1:0] conflict;
  logic [SLOTS-1:0] hazard_mask;
  logic [1:0]       hazard_stage;
  logic             hazard_clear;

  always_ff @(posedge clk) begin
    candidate_a <= slot_frame_a[read_slot[2:0]];
    candidate_b <= slot_frame_b[read_slot[2:0]];
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : hazard_slots
    for (genvar chunk = 0; chunk < 5; chunk++) begin : chunks
      always_ff @(posedge clk) begin
        chunk_equal[slot][0][chunk] <= candidate_a[8*chunk +: 8] == slot_frame_a[slot][8*chunk +: 8];
        chunk_equal[slot][1][chunk] <= candidate_a[8*chunk +: 8] == slot_frame_b[slot][8*chunk +: 8];
        chunk_equal[slot][2][chunk] <= candidate_b[8*chunk +: 8] == slot_frame_a[slot][8*chunk +: 8];
        chunk_equal[slot][3][chunk] <= candidate_b[8*chunk +: 8] == slot_frame_b[slot][8*chunk +: 8];
      end
    end

    assign conflict[slot] = (&chunk_equal[slot][0]) | (&chunk_equal[slot][1]) | (&chunk_equal[slot][2]) | (&chunk_equal[slot][3]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hazard_stage <= 2'd0;
      hazard_mask <= '0;
    end else begin
      if (read_advance) begin
        hazard_stage <= 2'd0;
      end else if (read_present && hazard_stage != 2'd3) begin
        hazard_stage <= hazard_stage + 2'd1;
      end
      if (hazard_stage == 2'd2) begin
        hazard_mask <= conflict & slot_busy & slot_started & ~slot_done;
      end else begin
        hazard_mask <= hazard_mask & ~slot_done;
      end
    end
  end

  assign hazard_clear = (hazard_stage == 2'd3) & (hazard_mask == '0);

  // STAGING BANK STATE
  // A bank is full from its 128th write command until its last drain read
  // command. fill_owner marks a bank whose next exchange has started reading.
  logic [1:0] bank_full;
  logic [1:0] fill_owner;
  logic [6:0] write_count [2];
  logic       drain_bank;
  logic [6:0] drain_line;
  logic [7:0] drain_left;
  logic [3:0] drain_slot;
  logic       drain_issue;
  logic       release_bank;
  logic [8:0] lead_a;
  logic [8:0] lead_b;
  logic       near_a;
  logic       near_b;

  // READ ISSUE
  // A page's bursts go out when its bank is free or will be released within
  // the page's read lead, which counts from the AR handshake to the first
  // rvalid. With the AR register, the R port register and near_a and near_b
  // one cycle old, a first beat that comes after exactly the lead reaches
  // the fill path in the cycle after the bank's last drain read.
  logic       bank_ready;
  logic       may_start;
  logic       page_a_ok;
  logic       page_b_ok;
  logic       ar_load;
  logic       ar_page;
  logic       ar_turn;
  logic [39:0] ar_frame;
  logic [1:0]  ar_burst;

  always_ff @(posedge clk) begin
    lead_a <= 9'(cfg_read_lead_a) + 9'd3;
    lead_b <= 9'(cfg_read_lead_b) + 9'd3;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      near_a <= 1'b0;
      near_b <= 1'b0;
    end else begin
      near_a <= ~release_bank & ({1'b0, drain_left} <= lead_a);
      near_b <= ~release_bank & ({1'b0, drain_left} <= lead_b);
    end
  end

  assign bank_ready = ~bank_full[read_exchange_bank] | (drain_bank == read_exchange_bank);
  assign may_start = read_present & (read_started | (hazard_clear & ~fill_owner[read_exchange_bank])) & bank_ready;
  assign page_a_ok = may_start & (issued_a != 3'd4) & (~bank_full[read_exchange_bank] | near_a);
  assign page_b_ok = may_start & (issued_b != 3'd4) & (~bank_full[read_exchange_bank] | near_b);
  assign ar_load = ~m_axi_arvalid & (page_a_ok | page_b_ok);
  assign ar_page = page_a_ok & page_b_ok ? ar_turn : page_b_ok;
  assign ar_frame = ar_page ? slot_frame_b[read_slot[2:0]] : slot_frame_a[read_slot[2:0]];
  assign ar_burst = ar_page ? issued_b[1:0] : issued_a[1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot <= 4'd0;
      read_exchange_bank <= 1'b0;
      read_started <= 1'b0;
      issued_a <= 3'd0;
      issued_b <= 3'd0;
      ar_turn <= 1'b0;
      slot_started <= '0;
    end else begin
      if (read_advance) begin
        read_slot <= read_slot + 4'd1;
        read_exchange_bank <= ~read_exchange_bank;
        read_started <= 1'b0;
        issued_a <= 3'd0;
        issued_b <= 3'd0;
      end else if (ar_load) begin
        read_started <= 1'b1;
        ar_turn <= ~ar_page;
        if (ar_page) begin
          issued_b <= issued_b + 3'd1;
        end else begin
          issued_a <= issued_a + 3'd1;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (input_valid && tail[2:0] == 3'(slot)) begin
          slot_started[slot] <= 1'b0;
        end else if (ar_load && read_slot[2:0] == 3'(slot)) begin
          slot_started[slot] <= 1'b1;
        end
      end
    end
  end

  // AR OUTPUT REGISTER
  // A burst is loaded only into an empty register, so m_axi_arready reaches
  // the valid flop alone.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_arvalid <= 1'b0;
    end else begin
      m_axi_arvalid <= ar_load | (m_axi_arvalid & ~m_axi_arready);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      m_axi_arid <= {3'd0, ar_page};
      m_axi_araddr <= {ar_frame, ar_burst, 10'd0};
      m_axi_arcache <= cfg_axi_attr[3:0];
      m_axi_arprot <= cfg_axi_attr[6:4];
      m_axi_arqos <= cfg_axi_attr[11:8];
    end
  end

  // FILL
  // The port register holds a beat until the line register can take it, and
  // the line register holds it until its bank is no longer full. rready
  // falls as soon as either holds, which leaves room for the beats already
  // on their way.
  logic       rready_seen;
  logic       beat_new;
  logic       beat_waiting;
  logic       beat_held;
  logic       beat_bank;
  logic [6:0] beat_line;
  logic [5:0] page_line [2];
  logic [1:0] page_bank;
  logic [3:0] page_slot [2];
  logic [1:0] page_error;
  logic       line_valid;
  logic       line_issued;
  logic       line_bank;
  logic [6:0] line_address;
  logic       line_free;
  logic       move;
  logic       line_next_valid;
  logic       line_next_bank;
  logic [6:0] line_next_address;
  logic       write_issue;
  logic       fill_hold;
  logic       rdone_push;
  logic [9:0] rdone_data;
  logic [2:0] rdone_count;
  logic       inject_used;
  logic       inject_armed;

  assign beat_new = beat_present & rready_seen;
  assign beat_held = beat_new | beat_waiting;
  assign beat_bank = page_bank[beat_page];
  assign beat_line = {beat_page, page_line[beat_page]};

  assign line_free = ~line_valid | line_issued;
  assign move = beat_held & line_free;
  assign line_next_valid = move | (line_valid & ~line_issued);
  assign line_next_bank = move ? beat_bank : line_bank;
  assign line_next_address = move ? beat_line : line_address;
  assign write_issue = line_next_valid & ~bank_full[line_next_bank];
  assign fill_hold = (line_next_valid & ~write_issue) | (beat_held & ~move);
  assign line_load = move;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_rready <= 1'b0;
      rready_seen <= 1'b0;
      beat_waiting <= 1'b0;
      line_valid <= 1'b0;
      line_issued <= 1'b0;
    end else begin
      m_axi_rready <= ~fill_hold & (rdone_count <= 3'd2);
      rready_seen <= m_axi_rready;
      beat_waiting <= beat_held & ~move;
      line_valid <= line_next_valid;
      line_issued <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    line_bank <= line_next_bank;
    line_address <= line_next_address;
  end

  // Beat position per page
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_bank <= 2'b00;
      page_error <= 2'b00;
      for (int page = 0; page < 2; page++) begin
        page_line[page] <= 6'd0;
        page_slot[page] <= 4'd0;
      end
    end else if (move) begin
      page_line[beat_page] <= page_line[beat_page] + 6'd1;
      if (page_line[beat_page] == 6'd63) begin
        page_bank[beat_page] <= ~page_bank[beat_page];
        page_slot[beat_page] <= page_slot[beat_page] + 4'd1;
      end
      page_error[beat_page] <= ~beat_last & (page_error[beat_page] | beat_error);
    end
  end

  assign rdone_push = move & beat_last;
  assign rdone_data = {slot_entry[page_slot[beat_page][2:0]], beat_page, page_error[beat_page] | beat_error};

  // Error injection on the next line written
  assign inject_armed = (cfg_inject_single | cfg_inject_double) & ~inject_used;
  assign inject_first_bit = move & inject_armed;
  assign inject_second_bit = move & inject_armed & cfg_inject_double;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_used <= 1'b0;
      inject_taken <= 1'b0;
      ev_read_error <= 1'b0;
    end else begin
      inject_used <= (inject_used | inject_first_bit) & (cfg_inject_single | cfg_inject_double);
      inject_taken <= inject_first_bit;
      ev_read_error <= move & beat_error;
    end
  end

  // Write commands and bank fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_full <= 2'b00;
      fill_owner <= 2'b00;
      write_count[0] <= 7'd0;
      write_count[1] <= 7'd0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (write_issue && line_next_bank == 1'(bank)) begin
          write_count[bank] <= write_count[bank] + 7'd1;
          if (write_count[bank] == 7'd127) begin
            bank_full[bank] <= 1'b1;
            fill_owner[bank] <= 1'b0;
          end
        end else if (release_bank && drain_bank == 1'(bank)) begin
          bank_full[bank] <= 1'b0;
        end
        if (ar_load && !read_started && read_exchange_bank == 1'(bank)) begin
          fill_owner[bank] <= 1'b1;
        end
      end
    end
  end

  // DRAIN
  // A line is read only if at most five lines may still be ahead of it on W,
  // so it leaves within 5 cycles of its read while W is ready. in_flight
  // counts lines read and not yet seen leaving, and a departure at the
  // current edge is not known yet. ecc_room is one cycle old and keeps one
  // more entry of the ECC queue free for the line read in that cycle.
  logic [2:0] in_flight;
  logic [2:0] ecc_pending;
  logic [3:0] ecc_count;
  logic       credit_ok;
  logic       ecc_room;

  assign credit_ok = (in_flight <= 3'd5) | w_departed;
  assign drain_issue = bank_full[drain_bank] & credit_ok & ecc_room;
  assign release_bank = drain_issue & (drain_line == 7'd127);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_bank <= 1'b0;
      drain_line <= 7'd0;
      drain_left <= 8'd128;
      drain_slot <= 4'd0;
      in_flight <= 3'd0;
      ecc_pending <= 3'd0;
      read_valid <= 1'b0;
      ecc_room <= 1'b0;
    end else begin
      if (release_bank) begin
        drain_bank <= ~drain_bank;
        drain_line <= 7'd0;
        drain_left <= 8'd128;
        drain_slot <= drain_slot + 4'd1;
      end else if (drain_issue) begin
        drain_line <= drain_line + 7'd1;
        drain_left <= drain_left - 8'd1;
      end
      in_flight <= in_flight + 3'(drain_issue) - 3'(w_departed);
      ecc_pending <= ecc_pending + 3'(drain_issue) - 3'(line_checked);
      read_valid <= drain_issue;
      ecc_room <= (5'(ecc_count) + 5'(ecc_pending)) <= 5'd6;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= drain_bank;
    read_last <= drain_line[3:0] == 4'd15;
    read_entry <= slot_entry[drain_slot[2:0]];
  end

  // STAGING COMMANDS
  logic drain_a;
  logic drain_b;
  logic fill_a;
  logic fill_b;

  assign drain_a = drain_issue & ~drain_bank;
  assign drain_b = drain_issue & drain_bank;
  assign fill_a = write_issue & ~line_next_bank;
  assign fill_b = write_issue & line_next_bank;

  assign bank_a_enable = drain_a | fill_a;
  assign bank_a_write = fill_a;
  assign bank_a_address = drain_a ? drain_line : line_next_address;
  assign bank_b_enable = drain_b | fill_b;
  assign bank_b_write = fill_b;
  assign bank_b_address = drain_b ? drain_line : line_next_address;

  // AW ISSUE
  // Write bursts of an exchange go out once its bank is full, in copy order.
  logic [3:0]  write_slot;
  logic [2:0]  write_burst;
  logic [3:0]  write_ahead;
  logic        write_data_ready;
  logic        aw_load;
  logic [39:0] aw_frame;
  logic [1:0]  wissue_count;
  logic        wissue_room;

  // The exchange at write_slot is the one being drained, the next one, or one
  // already drained, and only the first two need their bank full.
  // write_data_ready is one cycle old. It can only be stale while the AW
  // register is still full from the load that moved write_slot.
  assign write_ahead = write_slot - drain_slot;
  assign aw_load = ~m_axi_awvalid & write_data_ready & wissue_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_data_ready <= 1'b0;
      wissue_room <= 1'b0;
    end else begin
      write_data_ready <= write_ahead[3] | ((write_ahead == 4'd0) & bank_full[drain_bank]) | ((write_ahead == 4'd1) & bank_full[~drain_bank]);
      wissue_room <= wissue_count <= 2'd1;
    end
  end
  assign aw_frame = write_burst[2] ? slot_frame_a[write_slot[2:0]] : slot_frame_b[write_slot[2:0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 4'd0;
      write_burst <= 3'd0;
      m_axi_awvalid <= 1'b0;
    end else begin
      if (aw_load) begin
        write_burst <= write_burst + 3'd1;
        if (write_burst == 3'd7) begin
          write_slot <= write_slot + 4'd1;
        end
      end
      m_axi_awvalid <= aw_load | (m_axi_awvalid & ~m_axi_awready);
    end
  end

  // Lines 0 to 63 hold page A and go to frame B, lines 64 to 127 go to frame A
  always_ff @(posedge clk) begin
    if (aw_load) begin
      m_axi_awid <= write_burst[2] ? 4'd2 : 4'd3;
      m_axi_awaddr <= {aw_frame, write_burst[1:0], 10'd0};
      m_axi_awcache <= cfg_axi_attr[15:12];
      m_axi_awprot <= cfg_axi_attr[18:16];
      m_axi_awqos <= cfg_axi_attr[23:20];
    end
  end

  // B RESPONSES
  // Responses of one ID return in order and each exchange has four bursts
  // per ID, so a slot pointer and a burst count per ID give the entry.
  logic       response_present;
  logic       response_seen;
  logic       response_index;
  logic [1:0] response_code;
  logic       response_new;
  logic [3:0] response_slot [2];
  logic [1:0] response_count [2];
  logic [8:0] bresp_data;
  logic [2:0] bresp_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_present <= 1'b0;
      response_seen <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      response_present <= m_axi_bvalid;
      response_seen <= m_axi_bready;
      m_axi_bready <= bresp_count <= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    response_index <= m_axi_bid[0];
    response_code <= m_axi_bresp;
  end

  assign response_new = response_present & response_seen;
  assign bresp_data = {slot_entry[response_slot[response_index][2:0]], |response_code};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int id = 0; id < 2; id++) begin
        response_slot[id] <= 4'd0;
        response_count[id] <= 2'd0;
      end
      ev_write_error <= 1'b0;
    end else begin
      if (response_new) begin
        response_count[response_index] <= response_count[response_index] + 2'd1;
        if (response_count[response_index] == 2'd3) begin
          response_slot[response_index] <= response_slot[response_index] + 4'd1;
        end
      end
      ev_write_error <= response_new & (|response_code);
    end
  end

  // EVENT QUEUES
  event_fifo #(.WIDTH(10), .DEPTH(5)) rdone_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (rdone_push),
    .push_data (rdone_data),
    .out_ready (rdone_ready),
    .out_valid (rdone_valid),
    .out_data  ({rdone_entry, rdone_page, rdone_error}),
    .count     (rdone_count)
  );

  event_fifo #(.WIDTH(8), .DEPTH(3)) wissue_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (aw_load),
    .push_data (slot_entry[write_slot[2:0]]),
    .out_ready (wissue_ready),
    .out_valid (wissue_valid),
    .out_data  (wissue_entry),
    .count     (wissue_count)
  );

  event_fifo #(.WIDTH(9), .DEPTH(5)) bresp_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (response_new),
    .push_data (bresp_data),
    .out_ready (bresp_ready),
    .out_valid (bresp_valid),
    .out_data  ({bresp_entry, bresp_error}),
    .count     (bresp_count)
  );

  event_fifo #(.WIDTH(10), .DEPTH(9)) ecc_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (ecc_event),
    .push_data ({ecc_event_entry, ecc_event_corrected, ecc_event_uncorrectable}),
    .out_ready (ecc_ready),
    .out_valid (ecc_valid),
    .out_data  ({ecc_entry, ecc_corrected, ecc_uncorrectable}),
    .count     (ecc_count)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_idle <= 1'b0;
    end else begin
      copy_idle <= (head == tail) & ~input_valid & ~m_axi_arvalid & ~m_axi_awvalid & w_empty
                   & ~beat_waiting & ~line_valid & (in_flight == 3'd0)
                   & ~rdone_valid & ~wissue_valid & ~bresp_valid & ~ecc_valid;
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!reset_n) !(drain_a && fill_a) && !(drain_b && fill_b))
    else $error("copy_control: staging bank read and written in one cycle");

  assert property (@(posedge clk) disable iff (!reset_n) drain_a |-> bank_full[0] && drain_bank == 1'b0)
    else $error("copy_control: bank a read while not owned by the drain");

  assert property (@(posedge clk) disable iff (!reset_n) drain_b |-> bank_full[1] && drain_bank == 1'b1)
    else $error("copy_control: bank b read while not owned by the drain");

  assert property (@(posedge clk) disable iff (!reset_n) !(fill_a && bank_full[0]) && !(fill_b && bank_full[1]))
    else $error("copy_control: staging bank written while full");

  assert property (@(posedge clk) disable iff (!reset_n) beat_new |-> !beat_waiting)
    else $error("copy_control: beat accepted over a waiting beat");

  assert property (@(posedge clk) disable iff (!reset_n) beat_held |-> page_slot[beat_page] != read_slot || read_started)
    else $error("copy_control: beat for an exchange whose reads have not started");
`endif

endmodule
