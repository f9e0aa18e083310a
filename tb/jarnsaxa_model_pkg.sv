package jarnsaxa_model_pkg;

  // SIZES
  // The slot count comes from +slots (4 for jarnsaxa_dma, 5 for the
  // five-slot derivative) and sets the store depth, the status queue and the
  // ID's level code. The metal revision comes from +metal_revision (0 unless
  // given) and sets the ID's revision field and the timeout's reset value.
  // These keep the capitals of the constants they replace.
  function automatic int slots_plusarg();
    int slots;
    if (!$value$plusargs("slots=%d", slots)) begin
      slots = 4;
    end
    return slots;
  endfunction

  function automatic int metal_revision_plusarg();
    int revision;
    if (!$value$plusargs("metal_revision=%d", revision)) begin
      revision = 0;
    end
    return revision;
  endfunction

  function automatic logic [31:0] batch_timeout_reset();
    return metal_revision_plusarg() == 1 ? 32'h0000_0100 : 32'h0000_0400;
  endfunction

  int BATCH_SLOTS = slots_plusarg();
  int ENTRIES = 64 * slots_plusarg();
  localparam int LINES = 64;
  localparam int BURSTS = 4;
  localparam int BEATS = 16;

  // REGISTER ADDRESSES
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CONTROL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] READ_LEAD = 16'h00C;
  localparam logic [15:0] BATCH_TIMEOUT = 16'h010;
  localparam logic [15:0] AXI_ATTR = 16'h014;
  localparam logic [15:0] ECC_INJECT = 16'h018;
  localparam logic [15:0] EXCHANGES = 16'h020;
  localparam logic [15:0] BATCHES = 16'h024;
  localparam logic [15:0] READ_ERRORS = 16'h028;
  localparam logic [15:0] WRITE_ERRORS = 16'h02C;
  localparam logic [15:0] ECC_CORRECTED = 16'h030;
  localparam logic [15:0] ECC_UNCORRECTABLE = 16'h034;
  localparam logic [15:0] STALE_ACKS = 16'h038;
  localparam logic [15:0] BSTAT_HEAD = 16'h040;
  localparam logic [15:0] BSTAT_READ_MASK_LO = 16'h044;
  localparam logic [15:0] BSTAT_READ_MASK_HI = 16'h048;
  localparam logic [15:0] BSTAT_DATA_MASK_LO = 16'h04C;
  localparam logic [15:0] BSTAT_DATA_MASK_HI = 16'h050;
  localparam logic [15:0] BSTAT_POP = 16'h054;

  // ID: 0x4A53, four zero bits, the metal revision and the level code
  localparam logic [15:0] ID_PREFIX = 16'h4A53;
  logic [7:0] LEVEL_CODE = slots_plusarg() == 5 ? 8'h02 : 8'h01;
  logic [3:0] METAL_REVISION = 4'(metal_revision_plusarg());
  logic [31:0] ID_VALUE = {ID_PREFIX, 4'h0, 4'(metal_revision_plusarg()),
                           slots_plusarg() == 5 ? 8'h02 : 8'h01};
  localparam logic [31:0] READ_LEAD_RESET = 32'h0000_2828;
  logic [31:0] BATCH_TIMEOUT_RESET = batch_timeout_reset();
  localparam logic [31:0] AXI_ATTR_RESET = 32'h0000_3003;

  // CXL frames have frame bit 39 set, DDR frames have it clear
  localparam int TARGET_BIT = 51;

  // ERRORS
  int error_count = 0;
  bit trace = 0;

  function automatic void note(string message);
    if (trace) begin
      $display("%t %s", $realtime, message);
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %t: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // RANDOM NUMBERS
  // Our own generator keeps a run identical in every simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // MEMORY CONTENTS
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Contents of a line that has never been written
  function automatic logic [511:0] initial_line(logic [45:0] line);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word*64 +: 64] = mix({line, 3'(word), 15'h5A3});
    end
    return data;
  endfunction

  function automatic logic [45:0] line_of(logic [39:0] frame, int line);
    return {frame, 6'(line)};
  endfunction

  // FORMATS
  typedef struct packed {
    logic        last;
    logic [15:0] tag;
    logic [39:0] frame_b;
    logic [39:0] frame_a;
  } descriptor_t;

  function automatic logic [127:0] pack_descriptor(descriptor_t descriptor, logic [30:0] reserved);
    return {reserved, descriptor.last, descriptor.tag, descriptor.frame_b, descriptor.frame_a};
  endfunction

  function automatic logic [63:0] request_flit(bit write, logic [5:0] node, logic [15:0] address,
                                               logic [31:0] data);
    return {1'b0, write, 2'b00, node, 6'b0, address, data};
  endfunction

  // EXCHANGES AND BATCHES
  class exchange_item;
    descriptor_t descriptor;
    int index;
    int batch;
    int position;
    logic [8:0] entry;
    logic [7:0] tag;                       // shootdown count since the core reset, modulo 256
    logic [511:0] data_a [LINES];
    logic [511:0] data_b [LINES];
    int requests;
    int acks;
    int reads [2];
    int beats;
    int writes;
    int write_beats;
    int responses;
    bit read_error;
    bit write_error;
    bit data_error;
    bit flip_allowed;
    int flips;
    bit remapped;
    longint written;
  endclass

  class batch_item;
    int index;
    logic [15:0] tag;
    int first;
    int count;
    bit closed;
    int remaps;
  endclass

  // REFERENCE MODEL
  class reference_model;
    exchange_item exchanges [$];
    batch_item batches [$];
    logic [511:0] expected_memory [logic [45:0]];
    logic [511:0] actual_memory [logic [45:0]];
    bit unknown_line [logic [45:0]];
    logic [575:0] stored_faults [int];   // bit flips by exchange * 128 + staging line

    int next_request;
    int next_read [2];
    int next_write [2];
    int next_remap;
    int pops_possible;
    bit implicit_close;
    logic [15:0] batch_timeout;
    longint last_accept;
    bit flip_next;
    logic [31:0] axi_attr;
    logic [15:0] read_lead;
    int lines_written;
    longint now;

    // Counters as the registers must show them
    logic [31:0] committed_exchanges;
    logic [31:0] committed_batches;
    logic [31:0] read_errors;
    logic [31:0] write_errors;
    logic [31:0] ecc_corrected;
    logic [31:0] ecc_uncorrectable;
    logic [31:0] stale_acks;

    function new();
      axi_attr = AXI_ATTR_RESET;
      core_reset();
    endfunction

    // A core reset drops every exchange not yet committed
    function void core_reset();
      foreach (exchanges[i]) begin
        if (!exchanges[i].remapped) begin
          for (int line = 0; line < LINES; line++) begin
            unknown_line[line_of(exchanges[i].descriptor.frame_a, line)] = 1;
            unknown_line[line_of(exchanges[i].descriptor.frame_b, line)] = 1;
          end
        end
      end
      exchanges.delete();
      batches.delete();
      stored_faults.delete();
      next_request = 0;
      next_read[0] = 0;
      next_read[1] = 0;
      next_write[0] = 0;
      next_write[1] = 0;
      next_remap = 0;
      pops_possible = 0;
      flip_next = 0;
      axi_attr = AXI_ATTR_RESET;
      read_lead = READ_LEAD_RESET[15:0];
      lines_written = 0;
      batch_timeout = BATCH_TIMEOUT_RESET[15:0];
      committed_exchanges = 0;
      committed_batches = 0;
      read_errors = 0;
      write_errors = 0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      stale_acks = 0;
    endfunction

    // A store by a core through the old translation of frame B, before its
    // invalidation is acknowledged. The exchange carries the new data to frame A.
    function void core_store(int exchange, int line, logic [511:0] data);
      exchange_item item;
      item = exchanges[exchange];
      actual_memory[line_of(item.descriptor.frame_b, line)] = data;
      item.data_b[line] = data;
      expected_memory[line_of(item.descriptor.frame_a, line)] = data;
    endfunction

    function logic [511:0] expected_line(logic [45:0] line);
      if (expected_memory.exists(line)) begin
        return expected_memory[line];
      end
      return initial_line(line);
    endfunction

    function logic [511:0] actual_line(logic [45:0] line);
      if (actual_memory.exists(line)) begin
        return actual_memory[line];
      end
      return initial_line(line);
    endfunction

    // After a core reset the lines of dropped exchanges hold whatever the
    // memory received, so we take them over once the memory is quiet.
    function void take_unknown_lines();
      foreach (unknown_line[line]) begin
        expected_memory[line] = actual_line(line);
      end
      unknown_line.delete();
    endfunction

    function batch_item open_batch();
      if (batches.size() == 0) begin
        return null;
      end
      if (batches[$].closed) begin
        return null;
      end
      return batches[$];
    endfunction

    // The open batch has timed out when BATCH_TIMEOUT cycles have passed
    // without a descriptor, counted at the descriptor port's handshakes.
    function bit timed_out(longint cycle);
      return batch_timeout != 0 && cycle - last_accept - 1 >= longint'(batch_timeout);
    endfunction

    // DESCRIPTOR ACCEPTED
    function void accept(descriptor_t descriptor, longint cycle);
      exchange_item item;
      batch_item batch;

      batch = open_batch();
      if (batch != null && (batch.tag != descriptor.tag || timed_out(cycle))) begin
        batch.closed = 1;
        batch = null;
      end
      last_accept = cycle;
      if (batch == null) begin
        batch = new();
        batch.index = batches.size();
        batch.tag = descriptor.tag;
        batch.first = exchanges.size();
        batch.count = 0;
        batches.push_back(batch);
      end

      item = new();
      item.descriptor = descriptor;
      item.index = exchanges.size();
      item.batch = batch.index;
      item.position = batch.count;
      item.entry = 9'(item.index % ENTRIES);
      item.tag = 8'(item.index);
      item.flip_allowed = flip_next;
      flip_next = 0;

      // Exchanges take effect in descriptor order
      for (int line = 0; line < LINES; line++) begin
        item.data_a[line] = expected_line(line_of(descriptor.frame_a, line));
        item.data_b[line] = expected_line(line_of(descriptor.frame_b, line));
      end
      for (int line = 0; line < LINES; line++) begin
        expected_memory[line_of(descriptor.frame_b, line)] = item.data_a[line];
        expected_memory[line_of(descriptor.frame_a, line)] = item.data_b[line];
      end
      exchanges.push_back(item);
      note($sformatf("descriptor %0d: batch %0d entry %0d A %h B %h tag %h last %b", item.index,
                     batch.index, item.entry, descriptor.frame_a, descriptor.frame_b, descriptor.tag,
                     descriptor.last));

      batch.count++;
      if (descriptor.last || batch.count == LINES) begin
        batch.closed = 1;
      end
    endfunction

    // A stop closes the open batch at a time the bench does not see exactly,
    // a timeout only once its cycles have passed.
    function void require_closed(int batch, string what);
      if (!batches[batch].closed) begin
        if ((implicit_close || timed_out(now)) && batches[batch].index == batches.size() - 1) begin
          batches[batch].closed = 1;
        end else begin
          fail($sformatf("%s for batch %0d before the batch closed", what, batch));
        end
      end
    endfunction

    // SHOOTDOWN
    function void check_request(logic [47:0] data);
      exchange_item item;
      logic [39:0] frame;
      int half;

      if (next_request / 2 >= exchanges.size()) begin
        fail($sformatf("unexpected invalidation request %h", data));
        return;
      end
      item = exchanges[next_request / 2];
      half = next_request % 2;
      frame = half == 0 ? item.descriptor.frame_a : item.descriptor.frame_b;
      require_closed(item.batch, "invalidation request");
      if (data !== {item.tag, frame}) begin
        fail($sformatf("invalidation request %0d: seen %h, expected %h", next_request, data,
                       {item.tag, frame}));
      end

      // Tag wait: both acknowledgments of the exchange 256 earlier are back
      if (item.index >= 256 && exchanges[item.index - 256].acks < 2) begin
        fail($sformatf("invalidation request of exchange %0d (tag %h) with %0d of 2 acknowledgments of exchange %0d",
                       item.index, item.tag, exchanges[item.index - 256].acks, item.index - 256));
      end
      note($sformatf("invalidation request %h", data));
      item.requests++;
      next_request++;
    endfunction

    function bit tag_outstanding(logic [7:0] tag);
      foreach (exchanges[i]) begin
        if (exchanges[i].tag == tag && exchanges[i].acks < exchanges[i].requests) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void acknowledge(logic [7:0] tag);
      note($sformatf("acknowledgment %h", tag));
      for (int i = 0; i < exchanges.size(); i++) begin
        if (exchanges[i].tag == tag && exchanges[i].acks < exchanges[i].requests) begin
          exchanges[i].acks++;
          return;
        end
      end
      stale_acks++;
    endfunction

    // READS
    function int check_read_address(logic [3:0] id, logic [51:0] address, logic [7:0] length,
                                    logic [2:0] size, logic [1:0] burst, logic lock,
                                    logic [3:0] cache, logic [2:0] protection, logic [3:0] qos);
      exchange_item item;
      int page;
      int exchange;
      logic [39:0] frame;

      if (length !== 8'd15 || size !== 3'b110 || burst !== 2'b01 || lock !== 1'b0) begin
        fail($sformatf("AR burst fields len %h size %h burst %h lock %h", length, size, burst, lock));
      end
      if ({qos, protection, cache} !== {axi_attr[11:8], axi_attr[6:4], axi_attr[3:0]}) begin
        fail($sformatf("AR attributes qos %h prot %h cache %h, AXI_ATTR %h", qos, protection, cache,
                       axi_attr));
      end
      if (id !== 4'd0 && id !== 4'd1) begin
        fail($sformatf("AR with ID %h", id));
        return -1;
      end
      page = int'(id);
      exchange = next_read[page] / BURSTS;
      if (exchange >= exchanges.size()) begin
        fail($sformatf("AR ID %0d address %h with no exchange to read", id, address));
        return -1;
      end
      item = exchanges[exchange];
      frame = page == 0 ? item.descriptor.frame_a : item.descriptor.frame_b;
      if (address !== {frame, 12'h000} + 52'(next_read[page] % BURSTS) * 1024) begin
        fail($sformatf("AR ID %0d of exchange %0d: address %h, expected %h", id, exchange, address,
                       {frame, 12'h000} + 52'(next_read[page] % BURSTS) * 1024));
      end
      if (item.acks < 2) begin
        fail($sformatf("AR of exchange %0d (entry %0d) with %0d of 2 acknowledgments", exchange,
                       item.entry, item.acks));
      end
      check_read_lead(exchange, page);
      note($sformatf("AR ID %0d address %h exchange %0d", id, address, exchange));
      item.reads[page]++;
      next_read[page]++;
      return exchange;
    endfunction

    // Exchange e fills the bank that exchange e - 2 drains. A page is read
    // only once that drain has at most lead + 4 lines left to read, and up
    // to six lines read may not have left on W yet, so at least
    // 128 (e - 1) - lead - 10 lines have been written since the core reset.
    function void check_read_lead(int exchange, int page);
      int lead;
      int minimum;
      lead = page == 0 ? int'(read_lead[7:0]) : int'(read_lead[15:8]);
      minimum = 2 * LINES * (exchange - 1) - lead - 10;
      if (exchange >= 2 && lines_written < minimum) begin
        fail($sformatf("AR of page %0d of exchange %0d after %0d lines written, read lead %0d needs %0d",
                       page, exchange, lines_written, lead, minimum));
      end
    endfunction

    // Called on the first cycle of arvalid
    function void check_read_ready(logic [3:0] id);
      int exchange;
      if (id !== 4'd0 && id !== 4'd1) begin
        return;
      end
      exchange = next_read[id] / BURSTS;
      if (exchange < exchanges.size() && exchanges[exchange].acks < 2) begin
        fail($sformatf("arvalid for exchange %0d (entry %0d) with %0d of 2 acknowledgments", exchange,
                       exchanges[exchange].entry, exchanges[exchange].acks));
      end
    endfunction

    function void read_beat(int exchange, bit error);
      if (exchange < 0) begin
        return;
      end
      exchanges[exchange].beats++;
      if (error) begin
        exchanges[exchange].read_error = 1;
        read_errors++;
      end
    endfunction

    // WRITES
    // AWID 3 carries page A to frame B and AWID 2 page B to frame A. Each ID
    // keeps burst order, the two IDs may interleave.
    function int check_write_address(logic [3:0] id, logic [51:0] address, logic [7:0] length,
                                     logic [2:0] size, logic [1:0] burst, logic lock,
                                     logic [3:0] cache, logic [2:0] protection, logic [3:0] qos);
      exchange_item item;
      int stream;
      int exchange;
      int number;
      logic [39:0] frame;

      if (length !== 8'd15 || size !== 3'b110 || burst !== 2'b01 || lock !== 1'b0) begin
        fail($sformatf("AW burst fields len %h size %h burst %h lock %h", length, size, burst, lock));
      end
      if ({qos, protection, cache} !== {axi_attr[23:20], axi_attr[18:16], axi_attr[15:12]}) begin
        fail($sformatf("AW attributes qos %h prot %h cache %h, AXI_ATTR %h", qos, protection, cache,
                       axi_attr));
      end
      if (id !== 4'd3 && id !== 4'd2) begin
        fail($sformatf("AW with ID %h", id));
        return -1;
      end
      stream = id == 4'd3 ? 0 : 1;
      exchange = next_write[stream] / BURSTS;
      number = stream * BURSTS + next_write[stream] % BURSTS;
      if (exchange >= exchanges.size()) begin
        fail($sformatf("AW ID %0d address %h with no exchange to write", id, address));
        return -1;
      end
      item = exchanges[exchange];
      frame = stream == 0 ? item.descriptor.frame_b : item.descriptor.frame_a;
      if (address !== {frame, 12'h000} + 52'(number % BURSTS) * 1024) begin
        fail($sformatf("AW ID %0d of exchange %0d: address %h, expected %h", id, exchange, address,
                       {frame, 12'h000} + 52'(number % BURSTS) * 1024));
      end
      if (item.beats < 2 * LINES) begin
        fail($sformatf("AW of exchange %0d after %0d of 128 read beats", exchange, item.beats));
      end
      note($sformatf("AW ID %0d address %h exchange %0d", id, address, exchange));
      item.writes++;
      next_write[stream]++;
      return exchange * 8 + number;
    endfunction

    // STORED FAULTS
    // A word with one flipped bit, in its data or its check byte, is
    // corrected. A word with two is counted as uncorrectable and written with
    // its data bits as they were stored. Lane 8 holds check byte w in bits
    // 8w to 8w+7.
    function void stored_fault_outcome(logic [575:0] flips, output int corrected,
                                       output int uncorrectable, output logic [511:0] written);
      int weight;
      corrected = 0;
      uncorrectable = 0;
      written = 0;
      for (int word = 0; word < 8; word++) begin
        weight = $countones(flips[64*word +: 64]) + $countones(flips[512 + 8*word +: 8]);
        if (weight == 1) begin
          corrected++;
        end else if (weight == 2) begin
          uncorrectable++;
          written[64*word +: 64] = flips[64*word +: 64];
        end else if (weight != 0) begin
          fail($sformatf("stored fault of %0d bits in word %0d, the bench plans at most 2", weight,
                         word));
        end
      end
    endfunction

    // Checks one W beat of burst (exchange * 8 + number)
    function void check_write_beat(int burst, int beat, logic [511:0] data);
      exchange_item item;
      logic [511:0] expected;
      logic [511:0] written;
      int number;
      int line;
      int fault;
      int corrected;
      int uncorrectable;

      if (burst < 0) begin
        return;
      end
      item = exchanges[burst / 8];
      number = burst % 8;
      line = (number % 4) * BEATS + beat;
      expected = number < 4 ? item.data_a[line] : item.data_b[line];
      if (item.beats < 2 * LINES) begin
        fail($sformatf("W beat of exchange %0d after %0d of 128 read beats", item.index, item.beats));
      end

      // Page A sits in staging lines 0 to 63, page B in 64 to 127
      fault = item.index * 2 * LINES + (number < 4 ? 0 : LINES) + line;
      if (stored_faults.exists(fault)) begin
        stored_fault_outcome(stored_faults[fault], corrected, uncorrectable, written);
        ecc_corrected += corrected;
        ecc_uncorrectable += uncorrectable;
        if (uncorrectable != 0) begin
          item.data_error = 1;
          expected ^= written;
          if (number < 4) begin
            expected_memory[line_of(item.descriptor.frame_b, line)] = expected;
          end else begin
            expected_memory[line_of(item.descriptor.frame_a, line)] = expected;
          end
        end
      end
      if (data !== expected) begin
        if (item.flip_allowed && line == 0 && beat == 0 && data === (expected ^ 512'h3)) begin
          item.flips++;
          item.data_error = 1;
          if (number < 4) begin
            expected_memory[line_of(item.descriptor.frame_b, 0)] = data;
          end else begin
            expected_memory[line_of(item.descriptor.frame_a, 0)] = data;
          end
        end else begin
          fail($sformatf("W data of exchange %0d burst %0d beat %0d: seen %h, expected %h",
                         item.index, number, beat, data, expected));
        end
      end
      item.write_beats++;
      if (item.write_beats == 2 * LINES) begin
        item.written = now;
      end
      if (item.write_beats == 2 * LINES && item.flip_allowed && item.flips != 1) begin
        fail($sformatf("exchange %0d: %0d lines with the injected double-bit error, expected 1",
                       item.index, item.flips));
      end
    endfunction

    function void write_response(int burst, bit error);
      if (burst < 0) begin
        return;
      end
      note($sformatf("B exchange %0d burst %0d error %b", burst / 8, burst % 8, error));
      exchanges[burst / 8].responses++;
      if (error) begin
        exchanges[burst / 8].write_error = 1;
        write_errors++;
      end
    endfunction

    // COMMIT
    function bit batch_complete(int batch);
      for (int i = batches[batch].first; i < batches[batch].first + batches[batch].count; i++) begin
        if (exchanges[i].responses < 8 || exchanges[i].acks < 2) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Called on the first cycle of remap_valid and again on its handshake
    function void check_remap(logic [95:0] data, bit handshake);
      exchange_item item;
      batch_item batch;

      if (next_remap >= exchanges.size()) begin
        fail($sformatf("unexpected remap update %h", data));
        return;
      end
      item = exchanges[next_remap];
      batch = batches[item.batch];
      require_closed(item.batch, "remap update");
      if (data !== {item.descriptor.tag, item.descriptor.frame_b, item.descriptor.frame_a}) begin
        fail($sformatf("remap update %0d: seen %h, expected %h", next_remap, data,
                       {item.descriptor.tag, item.descriptor.frame_b, item.descriptor.frame_a}));
      end
      if (!batch_complete(item.batch)) begin
        fail($sformatf("remap update of batch %0d before its last write response and acknowledgment",
                       item.batch));
      end
      if (item.batch - pops_possible >= BATCH_SLOTS) begin
        fail($sformatf("remap update of batch %0d with the status queue full (%0d records removed)",
                       item.batch, pops_possible));
      end
      if (!handshake) begin
        return;
      end
      note($sformatf("remap %h", data));
      item.remapped = 1;
      batch.remaps++;
      next_remap++;
      committed_exchanges++;
      if (batch.remaps == batch.count) begin
        committed_batches++;
      end
    endfunction

    // Cycles per exchange between the last W beats of two exchanges
    function real copy_rate(int first, int last);
      if (last <= first || last >= exchanges.size()) begin
        return 0.0;
      end
      return real'(exchanges[last].written - exchanges[first].written) / real'(last - first);
    endfunction

    function bit all_committed();
      return next_remap == exchanges.size() && open_batch() == null;
    endfunction

    // BATCH STATUS
    function logic [31:0] record_head(int batch);
      batch_item item;
      bit read_error;
      bit write_error;
      bit data_error;
      item = batches[batch];
      read_error = 0;
      write_error = 0;
      data_error = 0;
      for (int i = item.first; i < item.first + item.count; i++) begin
        read_error |= exchanges[i].read_error;
        write_error |= exchanges[i].write_error;
        data_error |= exchanges[i].data_error;
      end
      return {1'b1, 1'b0, 4'(batch % 16), data_error, write_error, read_error, 7'(item.count),
              item.tag};
    endfunction

    function logic [63:0] record_mask(int batch, bit data);
      logic [63:0] mask;
      mask = 0;
      for (int i = 0; i < batches[batch].count; i++) begin
        if (data) begin
          mask[i] = exchanges[batches[batch].first + i].data_error;
        end else begin
          mask[i] = exchanges[batches[batch].first + i].read_error;
        end
      end
      return mask;
    endfunction

    // MEMORY
    function int compare_memory();
      int mismatches;
      mismatches = 0;
      foreach (expected_memory[line]) begin
        if (!unknown_line.exists(line) && actual_line(line) !== expected_memory[line]) begin
          if (mismatches < 8) begin
            fail($sformatf("memory line %h: holds %h, expected %h", {line, 6'h00}, actual_line(line),
                           expected_memory[line]));
          end
          mismatches++;
        end
      end
      foreach (actual_memory[line]) begin
        if (!expected_memory.exists(line) && !unknown_line.exists(line)
            && actual_memory[line] !== initial_line(line)) begin
          if (mismatches < 8) begin
            fail($sformatf("memory line %h written unexpectedly", {line, 6'h00}));
          end
          mismatches++;
        end
      end
      return mismatches;
    endfunction

  endclass

  reference_model model = new();

endpackage
