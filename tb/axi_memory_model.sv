module axi_memory_model
  import jarnsaxa_model_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [51:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [51:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  class read_burst;
    logic [3:0] id;
    logic [51:0] address;
    int exchange;
    longint due;
    int beat;
    bit stale;
    logic [511:0] data [BEATS];
  endclass

  class write_burst;
    logic [3:0] id;
    logic [51:0] address;
    int reference;
    longint due;
    int beats;
    bit stale;
    logic [511:0] data [BEATS];
  endclass

  // SETTINGS
  int latency_cxl = 60;
  int latency_ddr = 40;
  int jitter = 0;
  int write_latency = 30;
  int arready_percent = 100;
  int awready_percent = 100;
  int wready_percent = 100;
  int wready_gap_every = 0;
  int wready_gap_length = 0;
  int rvalid_percent = 100;
  int bvalid_percent = 100;
  bit interleave = 0;
  bit read_error_line [logic [45:0]];
  bit write_error_burst [logic [51:0]];

  // STATE
  read_burst reads [$];
  write_burst writes [$];
  logic [511:0] early_data [$];
  read_burst current;
  write_burst response;
  longint cycle = 0;
  int reads_accepted = 0;
  int beats_returned = 0;
  int writes_accepted = 0;
  int responses_returned = 0;
  int held_beats = 0;
  int hold_run = 0;
  int longest_hold = 0;
  bit held = 0;
  bit ar_waiting = 0;
  bit aw_waiting = 0;
  bit w_waiting = 0;
  logic [3:0] last_arid;
  logic [51:0] last_araddr;
  logic [3:0] last_awid;
  logic [51:0] last_awaddr;
  logic [511:0] last_wdata;
  logic last_wlast;

  function automatic int outstanding();
    return reads.size() + writes.size();
  endfunction

  function automatic bit any_stale();
    foreach (reads[i]) begin
      if (reads[i].stale) begin
        return 1;
      end
    end
    foreach (writes[i]) begin
      if (writes[i].stale) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // W stalls of a fixed length at a fixed interval, else at random
  function automatic bit write_ready();
    if (wready_gap_every > 0 && cycle % longint'(wready_gap_every) < longint'(wready_gap_length)) begin
      return 0;
    end
    return chance(wready_percent);
  endfunction

  function automatic int read_latency(logic [51:0] address);
    return (address[TARGET_BIT] ? latency_cxl : latency_ddr) + random_range(0, jitter);
  endfunction

  // The oldest burst of each ID is the only one that may return data
  function automatic bit oldest_of_id(int index);
    for (int i = 0; i < index; i++) begin
      if (reads[i].id == reads[index].id) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic read_burst choose_read();
    int candidates [$];
    if (!interleave && current != null) begin
      return current;
    end
    foreach (reads[i]) begin
      if (!reads[i].stale && reads[i].due <= cycle && oldest_of_id(i)) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return null;
    end
    if (interleave) begin
      return reads[candidates[random_range(0, candidates.size() - 1)]];
    end
    return reads[candidates[0]];
  endfunction

  function automatic int choose_response();
    for (int i = 0; i < writes.size(); i++) begin
      if (!writes[i].stale && writes[i].beats == BEATS && writes[i].due <= cycle) begin
        bit first;
        first = 1;
        for (int j = 0; j < i; j++) begin
          if (writes[j].id == writes[i].id) begin
            first = 0;
          end
        end
        if (first) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  function automatic void remove_read(read_burst burst);
    foreach (reads[i]) begin
      if (reads[i] == burst) begin
        reads.delete(i);
        return;
      end
    end
  endfunction

  function automatic void store_write(write_burst burst);
    for (int beat = 0; beat < BEATS; beat++) begin
      model.actual_memory[burst.address[51:6] + 46'(beat)] = burst.data[beat];
    end
  endfunction

  function automatic void fill_write(logic [511:0] data);
    foreach (writes[i]) begin
      if (!writes[i].stale && writes[i].beats < BEATS) begin
        model.check_write_beat(writes[i].reference, writes[i].beats, data);
        if (wlast !== (writes[i].beats == BEATS - 1)) begin
          fail($sformatf("wlast %b on beat %0d of the write to %h", wlast, writes[i].beats,
                         writes[i].address));
        end
        writes[i].data[writes[i].beats] = data;
        writes[i].beats++;
        if (writes[i].beats == BEATS) begin
          writes[i].due = cycle + longint'(write_latency + random_range(0, jitter));
        end
        return;
      end
    end
    early_data.push_back(data);
  endfunction

  // A core reset also resets this peer, which lets every accepted
  // transaction finish behind the port and drops its response.
  function automatic void drop_in_reset();
    foreach (reads[i]) begin
      reads[i].stale = 1;
    end
    foreach (writes[i]) begin
      writes[i].stale = 1;
    end
    early_data.delete();
    current = null;
    response = null;
  endfunction

  function automatic void retire_stale();
    for (int i = reads.size() - 1; i >= 0; i--) begin
      if (reads[i].stale && reads[i].due + BEATS <= cycle) begin
        reads.delete(i);
      end
    end
    for (int i = writes.size() - 1; i >= 0; i--) begin
      if (writes[i].stale) begin
        if (writes[i].beats < BEATS) begin
          writes.delete(i);
        end else if (writes[i].due <= cycle) begin
          store_write(writes[i]);
          writes.delete(i);
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!reset_n) begin
      drop_in_reset();
      retire_stale();
      held <= 1;
      arready <= 0;
      awready <= 0;
      wready <= 0;
      rvalid <= 0;
      bvalid <= 0;
      ar_waiting <= 0;
      aw_waiting <= 0;
      w_waiting <= 0;
    end else begin
      // PROTOCOL CHECKS
      if (ar_waiting && (arvalid !== 1'b1 || arid !== last_arid || araddr !== last_araddr)) begin
        fail("AR changed or dropped before arready");
      end
      if (aw_waiting && (awvalid !== 1'b1 || awid !== last_awid || awaddr !== last_awaddr)) begin
        fail("AW changed or dropped before awready");
      end
      if (w_waiting && (wvalid !== 1'b1 || wdata !== last_wdata || wlast !== last_wlast)) begin
        fail("W changed or dropped before wready");
      end
      if (arvalid === 1'b1 && !ar_waiting) begin
        model.check_read_ready(arid);
      end
      ar_waiting <= arvalid === 1'b1 && !arready;
      aw_waiting <= awvalid === 1'b1 && !awready;
      w_waiting <= wvalid === 1'b1 && !wready;
      last_arid <= arid;
      last_araddr <= araddr;
      last_awid <= awid;
      last_awaddr <= awaddr;
      last_wdata <= wdata;
      last_wlast <= wlast;

      // READ ADDRESS
      if (arvalid && arready) begin
        read_burst burst;
        burst = new();
        burst.id = arid;
        burst.address = araddr;
        burst.exchange = model.check_read_address(arid, araddr, arlen, arsize, arburst, arlock,
                                                  arcache, arprot, arqos);
        burst.due = cycle + longint'(read_latency(araddr));
        burst.beat = 0;
        for (int beat = 0; beat < BEATS; beat++) begin
          burst.data[beat] = model.actual_line(araddr[51:6] + 46'(beat));
        end
        reads.push_back(burst);
        reads_accepted++;
      end

      // READ DATA
      if (rvalid && !rready) begin
        held_beats++;
        hold_run++;
        if (hold_run > longest_hold) begin
          longest_hold = hold_run;
        end
      end else begin
        hold_run = 0;
      end
      if (rvalid && rready) begin
        model.read_beat(current.exchange, rresp != 2'b00);
        beats_returned++;
        current.beat++;
        if (current.beat == BEATS) begin
          remove_read(current);
          current = null;
        end
      end

      // WRITE ADDRESS AND DATA
      if (awvalid && awready) begin
        write_burst burst;
        burst = new();
        burst.id = awid;
        burst.address = awaddr;
        burst.reference = model.check_write_address(awid, awaddr, awlen, awsize, awburst, awlock,
                                                    awcache, awprot, awqos);
        burst.beats = 0;
        writes.push_back(burst);
        writes_accepted++;
        while (early_data.size() > 0 && burst.beats < BEATS) begin
          logic [511:0] data;
          data = early_data.pop_front();
          model.check_write_beat(burst.reference, burst.beats, data);
          burst.data[burst.beats] = data;
          burst.beats++;
          if (burst.beats == BEATS) begin
            burst.due = cycle + longint'(write_latency + random_range(0, jitter));
          end
        end
      end
      if (wvalid && wready) begin
        model.lines_written++;
        if (wstrb !== '1) begin
          fail($sformatf("wstrb %h", wstrb));
        end
        fill_write(wdata);
      end

      // WRITE RESPONSE
      if (bvalid && bready) begin
        store_write(response);
        model.write_response(response.reference, bresp != 2'b00);
        foreach (writes[i]) begin
          if (writes[i] == response) begin
            writes.delete(i);
            break;
          end
        end
        response = null;
        responses_returned++;
      end

      retire_stale();
      if (held && !any_stale()) begin
        held <= 0;
      end

      // DRIVE
      if (held) begin
        arready <= 0;
        awready <= 0;
        wready <= 0;
        rvalid <= 0;
        bvalid <= 0;
      end else begin
        arready <= chance(arready_percent);
        awready <= chance(awready_percent);
        wready <= write_ready();

        if (!rvalid || rready) begin
          read_burst next;
          next = chance(rvalid_percent) ? choose_read() : null;
          if (next != null) begin
            current = next;
            rvalid <= 1;
            rid <= next.id;
            rdata <= next.data[next.beat];
            rresp <= read_error_line.exists(next.address[51:6] + 46'(next.beat)) ? 2'b10 : 2'b00;
            rlast <= next.beat == BEATS - 1;
          end else begin
            rvalid <= 0;
            rdata <= {16{random_word()}};
            rresp <= 2'bxx;
            rlast <= 1'bx;
          end
        end

        if (!bvalid || bready) begin
          int index;
          index = chance(bvalid_percent) ? choose_response() : -1;
          if (index >= 0) begin
            response = writes[index];
            bvalid <= 1;
            bid <= writes[index].id;
            bresp <= write_error_burst.exists(writes[index].address) ? 2'b10 : 2'b00;
          end else begin
            bvalid <= 0;
            bid <= 4'bxxxx;
            bresp <= 2'bxx;
          end
        end
      end
    end
  end

endmodule
