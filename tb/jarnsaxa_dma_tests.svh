// RESET PULSES
// Both resets are held for 80 ns, the specification's minimum.
localparam real RESET_NS = 80.0;

task automatic pulse_core_reset();
  excuse_errors = 1;
  #(0.1 * real'(random_range(0, 9)));
  rst_core_n = 0;
  note("core reset");
  #(RESET_NS);
  rst_core_n = 1;
  note("core reset released");
endtask

task automatic pulse_ring_reset();
  #(0.1 * real'(random_range(0, 99)));
  rst_ring_n = 0;
  #(RESET_NS);
  rst_ring_n = 1;
endtask

task automatic pulse_both_resets();
  excuse_errors = 1;
  #(0.1 * real'(random_range(0, 99)));
  rst_core_n = 0;
  rst_ring_n = 0;
  #(RESET_NS);
  rst_core_n = 1;
  rst_ring_n = 1;
endtask

// Errors are allowed until the ring has seen the core come out of reset
task automatic end_excuse();
  repeat (4) @(posedge clk_ring);
  excuse_errors = 0;
endtask

// Waits for the peers to drop what they held across a core reset
task automatic settle_after_core_reset();
  int waited;
  waited = 0;
  while (u_memory.held || u_distributor.held) begin
    @(posedge clk_core);
    waited++;
    if (waited > 5000) begin
      fail("peers still hold transactions 5000 cycles after a core reset");
      finish_test();
    end
  end
  model.take_unknown_lines();
endtask

// Register reset values and read access to every register. With traffic
// already sent after the reset the status queue may hold a record.
task automatic check_reset_values(bit traffic = 0);
  reg_expect(ID, ID_VALUE, "ID");
  reg_expect(CONTROL, 32'h0, "CONTROL");
  reg_expect(READ_LEAD, READ_LEAD_RESET, "READ_LEAD");
  reg_expect(BATCH_TIMEOUT, BATCH_TIMEOUT_RESET, "BATCH_TIMEOUT");
  reg_expect(AXI_ATTR, AXI_ATTR_RESET, "AXI_ATTR");
  reg_expect(ECC_INJECT, 32'h0, "ECC_INJECT");
  if (traffic) begin
    return;
  end
  reg_expect(BSTAT_HEAD, 32'h0, "BSTAT_HEAD");
  reg_expect(BSTAT_READ_MASK_LO, 32'h0, "BSTAT_READ_MASK_LO");
  reg_expect(BSTAT_READ_MASK_HI, 32'h0, "BSTAT_READ_MASK_HI");
  reg_expect(BSTAT_DATA_MASK_LO, 32'h0, "BSTAT_DATA_MASK_LO");
  reg_expect(BSTAT_DATA_MASK_HI, 32'h0, "BSTAT_DATA_MASK_HI");
endtask

task automatic check_zero_counters();
  reg_expect(EXCHANGES, 32'h0, "EXCHANGES");
  reg_expect(BATCHES, 32'h0, "BATCHES");
  reg_expect(READ_ERRORS, 32'h0, "READ_ERRORS");
  reg_expect(WRITE_ERRORS, 32'h0, "WRITE_ERRORS");
  reg_expect(ECC_CORRECTED, 32'h0, "ECC_CORRECTED");
  reg_expect(ECC_UNCORRECTABLE, 32'h0, "ECC_UNCORRECTABLE");
  reg_expect(STALE_ACKS, 32'h0, "STALE_ACKS");
endtask

// The first access after a core reset may still meet the reset, later ones must not
task automatic expect_after_reset(input logic [15:0] address, input logic [31:0] expected);
  bit lost;
  bit error;
  logic [31:0] data;
  for (int attempt = 0; attempt < 4; attempt++) begin
    reg_access(0, address, 0, lost, error, data);
    if (!lost && !error) begin
      if (data !== expected) begin
        fail($sformatf("first read of %h after reset returns %h, expected %h", address, data,
                       expected));
      end
      return;
    end
  end
  fail($sformatf("read of %h still fails four accesses after reset", address));
endtask

// WORKLOAD
task automatic test_workload();
  real rate;
  configure_default();
  power_up();
  reg_write(BATCH_TIMEOUT, 0);

  // The DDR target answers first. The memory's first beat transfers one
  // cycle after its latency setting, so each target answers exactly at its
  // lead, counted from the AR transfer to the first R beat.
  set_reads(100, 60);
  u_memory.latency_cxl = 99;
  u_memory.latency_ddr = 59;
  u_distributor.round_trip = 40;
  u_distributor.jitter = 20;
  u_ring.other_percent = 5;
  polling = 1;

  for (int batch = 0; batch < 6; batch++) begin
    send_batch(64);
  end
  wait_quiet(200000, "workload");

  rate = real'(remap_cycle[6 * 64 - 1] - remap_cycle[64 - 1]) / real'(5 * 64);
  $display("FIGURE steady_start_ns %0.0f", real'(remap_cycle[64 - 1]) * core_period);
  $display("FIGURE steady_end_ns %0.0f", real'(remap_cycle[6 * 64 - 1]) * core_period);
  $display("FIGURE cycles_per_exchange %0.2f", rate);
  $display("FIGURE copy_cycles_per_exchange %0.2f", model.copy_rate(64 - 1, 6 * 64 - 1));

  // One exchange per 128 cycles, with a little room for where the batches end
  if (rate > 128.5) begin
    fail($sformatf("workload runs at %0.2f cycles per exchange, above 128", rate));
  end

  // The leads equal the latencies and W is always ready
  if (u_memory.held_beats != 0) begin
    fail($sformatf("m_axi_rready held back %0d beats in the workload", u_memory.held_beats));
  end

  check_quiet_registers();
  check_memory();
endtask

// RANDOM TRAFFIC
task automatic test_random();
  logic [39:0] recent [$];
  logic [31:0] attribute;
  int overflow_batch;

  configure_default();
  power_up();
  u_memory.latency_cxl = random_range(20, 150);
  u_memory.latency_ddr = random_range(20, 150);
  u_memory.jitter = random_range(0, 40);
  u_memory.write_latency = random_range(2, 60);
  u_memory.interleave = 1;
  u_memory.arready_percent = random_range(40, 100);
  u_memory.awready_percent = random_range(40, 100);
  u_memory.wready_percent = random_range(40, 100);
  u_memory.rvalid_percent = random_range(50, 100);
  u_memory.bvalid_percent = random_range(40, 100);
  u_distributor.round_trip = random_range(5, 400);
  u_distributor.jitter = random_range(0, 200);
  u_distributor.ready_percent = random_range(30, 100);
  u_distributor.ack_percent = random_range(30, 100);
  u_policy.valid_percent = random_range(30, 100);
  u_policy.ready_percent = random_range(30, 100);
  u_ring.other_percent = 20;
  u_ring.ready_percent = random_range(50, 100);
  $display("latency %0d %0d jitter %0d round trip %0d", u_memory.latency_cxl, u_memory.latency_ddr,
           u_memory.jitter, u_distributor.round_trip);

  reg_write(BATCH_TIMEOUT, 0);
  reg_write(READ_LEAD, {16'h0, 8'(random_range(16, 160)), 8'(random_range(16, 160))});
  attribute = random_word() & 32'h00F7_FF7F;
  reg_write(AXI_ATTR, attribute);
  model.axi_attr = attribute;
  reg_expect(AXI_ATTR, attribute, "AXI_ATTR");
  polling = 1;

  overflow_batch = random_range(0, 11);
  for (int batch = 0; batch < 12; batch++) begin
    int count;
    bit closed_by_tag;
    count = chance(15) ? random_range(40, 64) : random_range(1, 12);
    closed_by_tag = batch < 11 && chance(40);

    // A batch of more than 64 descriptors with one tag is split at 64
    if (batch == overflow_batch) begin
      count = 64 + random_range(1, 6);
    end
    for (int i = 0; i < count; i++) begin
      logic [39:0] frame_a;
      logic [39:0] frame_b;
      frame_a = fresh_frame(1);
      frame_b = fresh_frame(0);
      if (recent.size() > 0 && chance(8)) begin
        frame_a = recent[random_range(0, recent.size() - 1)];
      end
      if (recent.size() > 0 && chance(8)) begin
        frame_b = recent[random_range(0, recent.size() - 1)];
      end
      recent.push_back(frame_a);
      recent.push_back(frame_b);
      if (recent.size() > 16) begin
        void'(recent.pop_front());
        void'(recent.pop_front());
      end
      u_policy.send(make_descriptor(frame_a, frame_b, next_tag, i == count - 1 && !closed_by_tag),
                    chance(5) ? random_range(1, 20) : 0);
    end
    next_tag++;
  end
  wait_quiet(400000, "random");
  check_quiet_registers();
  check_memory();
endtask

// HAZARDS
task automatic test_hazards();
  logic [39:0] pool [6];

  configure_default();
  power_up();
  reg_write(BATCH_TIMEOUT, 0);
  u_memory.jitter = 10;
  u_distributor.round_trip = 60;
  u_distributor.jitter = 60;
  u_ring.other_percent = 5;
  polling = 1;
  for (int i = 0; i < 6; i++) begin
    pool[i] = fresh_frame(i < 3);
  end

  // Within a batch: swap back, onto itself, a shared frame B
  u_policy.send(make_descriptor(pool[0], pool[3], 16'h0A01, 0));
  u_policy.send(make_descriptor(pool[3], pool[0], 16'h0A01, 0));
  u_policy.send(make_descriptor(pool[1], pool[1], 16'h0A01, 0));
  u_policy.send(make_descriptor(pool[2], pool[3], 16'h0A01, 1));

  // A frame B that the next exchange reads as its frame A
  u_policy.send(make_descriptor(pool[1], pool[4], 16'h0A05, 0));
  u_policy.send(make_descriptor(pool[4], pool[5], 16'h0A05, 0));
  u_policy.send(make_descriptor(pool[0], pool[0], 16'h0A05, 1));

  // Across batches
  u_policy.send(make_descriptor(pool[3], pool[4], 16'h0A02, 0));
  u_policy.send(make_descriptor(pool[0], pool[5], 16'h0A02, 1));
  u_policy.send(make_descriptor(pool[5], pool[5], 16'h0A03, 1));
  u_policy.send(make_descriptor(pool[4], pool[0], 16'h0A04, 1));

  for (int batch = 0; batch < 8; batch++) begin
    int count;
    count = random_range(1, 8);
    for (int i = 0; i < count; i++) begin
      logic [39:0] frame_a;
      logic [39:0] frame_b;
      frame_a = pool[random_range(0, 5)];
      frame_b = chance(20) ? frame_a : pool[random_range(0, 5)];
      u_policy.send(make_descriptor(frame_a, frame_b, 16'h0B00 + 16'(batch), i == count - 1));
    end
  end
  wait_quiet(300000, "hazards");

  // Reads wait for both acknowledgments. The first returns 0 to 7 cycles
  // after its request, so that its scoreboard update follows the sent one
  // closely, and the second 400 cycles later.
  u_distributor.jitter = 0;
  u_distributor.second_delay = 400;
  for (int i = 0; i < 8; i++) begin
    int exchange;
    int reads;
    int waited;
    if (u_distributor.requests % 2 != 0) begin
      fail($sformatf("%0d invalidation requests, not a whole number of pairs", u_distributor.requests));
    end
    u_distributor.round_trip = i;
    exchange = model.exchanges.size();
    reads = u_memory.reads_accepted;
    send_batch(1);
    waited = 0;
    while (!(model.exchanges.size() > exchange && model.exchanges[exchange].acks == 1) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(300);
    if (model.exchanges[exchange].acks != 1 || u_memory.reads_accepted != reads) begin
      fail($sformatf("exchange %0d: %0d reads with %0d of 2 acknowledgments", exchange,
                     u_memory.reads_accepted - reads, model.exchanges[exchange].acks));
    end
    wait_quiet(20000, "reads after the second acknowledgment");
  end

  // A core stores to frame B through its old translation until the late
  // acknowledgment, and frame A must receive the stored data
  u_distributor.round_trip = 20;
  u_distributor.second_delay = 3000;
  begin
    int exchange;
    int reads;
    int waited;
    exchange = model.exchanges.size();
    reads = u_memory.reads_accepted;
    send_batch(1);
    waited = 0;
    while (!(model.exchanges.size() > exchange && model.exchanges[exchange].acks == 1) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(100);
    model.core_store(exchange, 0, {16{32'hC0DE_0000}});
    wait_cycles(1500);
    model.core_store(exchange, 63, {16{32'hC0DE_0063}});
    if (model.exchanges[exchange].acks != 1 || u_memory.reads_accepted != reads) begin
      fail($sformatf("exchange %0d: %0d reads before its late acknowledgment", exchange,
                     u_memory.reads_accepted - reads));
    end
    wait_quiet(20000, "exchange after a late acknowledgment");
  end
  u_distributor.second_delay = 0;
  check_quiet_registers();
  check_memory();
endtask

// STORED FAULTS
// The bench flips bits in the staging macros as a line is written, which
// reaches every lane and word, where ECC_INJECT reaches bits 0 and 1 of lane
// 0 only. Kinds of fault in one word of a line:
localparam int NO_FAULT = 0;
localparam int DATA_BIT = 1;
localparam int CHECK_BIT = 2;
localparam int TWO_DATA_BITS = 3;
localparam int TWO_CHECK_BITS = 4;
localparam int DATA_AND_CHECK_BIT = 5;

function automatic logic [575:0] word_fault(int word, int kind);
  logic [575:0] flips;
  int first;
  int second;
  flips = '0;
  first = random_range(0, 63);
  second = (first + random_range(1, 63)) % 64;
  case (kind)
    DATA_BIT: begin
      flips[64*word + first] = 1'b1;
    end
    CHECK_BIT: begin
      flips[512 + 8*word + first % 8] = 1'b1;
    end
    TWO_DATA_BITS: begin
      flips[64*word + first] = 1'b1;
      flips[64*word + second] = 1'b1;
    end
    TWO_CHECK_BITS: begin
      flips[512 + 8*word + first % 8] = 1'b1;
      flips[512 + 8*word + (first + 1 + second % 7) % 8] = 1'b1;
    end
    DATA_AND_CHECK_BIT: begin
      flips[64*word + first] = 1'b1;
      flips[512 + 8*word + second % 8] = 1'b1;
    end
    default: begin
    end
  endcase
  return flips;
endfunction

// Exchanges alternate between the banks from bank a after a core reset, so
// the faults of a later exchange wait in the macros of its bank for the
// write of their line.
function automatic void place_faults(int exchange, int line, logic [575:0] flips);
  for (int lane = 0; lane < 9; lane++) begin
    if (flips[64*lane +: 64] != '0) begin
      staging_faults::arm(exchange % 2, lane, line, flips[64*lane +: 64]);
    end
  end
  model.stored_faults[exchange * 2 * LINES + line] = flips;
endfunction

// Every staging line of one exchange, in eight plans by line: none, kinds
// by word, a corrected data bit in every word, a corrected check bit in
// every word, every word uncorrectable, four to seven uncorrectable words,
// random kinds, and word 6 alone.
function automatic void plan_exchange_faults(int exchange);
  for (int line = 0; line < 2 * LINES; line++) begin
    logic [575:0] flips;
    int uncorrectable;
    flips = '0;
    uncorrectable = random_range(4, 7);
    for (int word = 0; word < 8; word++) begin
      int kind;
      case (line % 8)
        1: kind = (line / 8 + word) % 6;
        2: kind = DATA_BIT;
        3: kind = CHECK_BIT;
        4: kind = random_range(TWO_DATA_BITS, DATA_AND_CHECK_BIT);
        5: kind = (word + line / 8) % 8 < uncorrectable ? random_range(TWO_DATA_BITS, DATA_AND_CHECK_BIT)
                                                       : random_range(NO_FAULT, CHECK_BIT);
        6: kind = random_range(NO_FAULT, DATA_AND_CHECK_BIT);
        7: kind = word == 6 ? random_range(DATA_BIT, DATA_AND_CHECK_BIT) : NO_FAULT;
        default: kind = NO_FAULT;
      endcase
      flips |= word_fault(word, kind);
    end
    place_faults(exchange, line, flips);
  end
endfunction

// ERRORS
task automatic test_errors();
  descriptor_t first [40];
  descriptor_t second [8];
  int base;
  int waited;
  int fault_records;

  configure_default();
  power_up();
  reg_write(BATCH_TIMEOUT, 0);
  u_ring.other_percent = 5;
  polling = 1;

  for (int i = 0; i < 40; i++) begin
    first[i] = make_descriptor(fresh_frame(1), fresh_frame(0), 16'h0E01, i == 39);
  end
  for (int i = 0; i < 8; i++) begin
    second[i] = make_descriptor(fresh_frame(1), fresh_frame(0), 16'h0E02, i == 7);
  end

  // RRESP errors on four beats, BRESP errors on two bursts
  u_memory.read_error_line[line_of(first[3].frame_a, 7)] = 1;
  u_memory.read_error_line[line_of(first[35].frame_b, 0)] = 1;
  u_memory.read_error_line[line_of(first[35].frame_b, 1)] = 1;
  u_memory.read_error_line[line_of(second[5].frame_a, 63)] = 1;
  u_memory.write_error_burst[{second[2].frame_a, 12'h800}] = 1;
  u_memory.write_error_burst[{second[5].frame_b, 12'h000}] = 1;

  // An RRESP error in the last burst of the batch, which completes while
  // 56 new descriptors clear their scoreboard entries in both banks
  u_memory.read_error_line[line_of(first[39].frame_b, 63)] = 1;
  base = model.exchanges.size();
  foreach (first[i]) begin
    u_policy.send(first[i]);
  end
  waited = 0;
  while (!(model.exchanges.size() > base + 39 && model.exchanges[base + 39].beats >= 100)
         && waited < 50000) begin
    @(posedge clk_core);
    waited++;
  end
  foreach (second[i]) begin
    u_policy.send(second[i]);
  end
  send_batch(48);
  wait_quiet(100000, "errors");
  check_quiet_registers();
  if (model.read_errors != 5 || model.write_errors != 2) begin
    fail($sformatf("error test saw %0d read and %0d write errors, expected 5 and 2",
                   model.read_errors, model.write_errors));
  end

  // Single-bit error, corrected in the drain
  reg_write(ECC_INJECT, 32'h1);
  reg_expect(ECC_INJECT, 32'h1, "ECC_INJECT armed");
  send_batch(2);
  wait_quiet(20000, "single-bit error");
  model.ecc_corrected++;
  reg_expect(ECC_INJECT, 32'h0, "ECC_INJECT after use");
  check_quiet_registers();

  // Double-bit error, reported and written as it is
  reg_write(ECC_INJECT, 32'h2);
  reg_expect(ECC_INJECT, 32'h2, "ECC_INJECT armed");
  model.flip_next = 1;
  send_batch(3);
  wait_quiet(20000, "double-bit error");
  model.ecc_uncorrectable++;
  reg_expect(ECC_INJECT, 32'h0, "ECC_INJECT after use");
  check_quiet_registers();

  // Double-bit error in exchange 40 of a batch. Its acknowledgments are
  // held until the engine has written exchange 39 and the error is armed.
  base = model.exchanges.size();
  u_distributor.hold_after = u_distributor.requests + 2 * 40;
  send_batch(44);
  waited = 0;
  while (!(model.exchanges.size() > base + 39 && model.exchanges[base + 39].responses == 8
           && u_memory.outstanding() == 0) && waited < 50000) begin
    @(posedge clk_core);
    waited++;
  end
  reg_write(ECC_INJECT, 32'h2);
  reg_expect(ECC_INJECT, 32'h2, "ECC_INJECT armed");
  model.exchanges[base + 40].flip_allowed = 1;
  u_distributor.release_acks();
  wait_quiet(50000, "double-bit error in exchange 40");
  model.ecc_uncorrectable++;
  check_quiet_registers();
  if (data_error_records != 2) begin
    fail($sformatf("%0d status records with BSTAT_HEAD[25] set, expected 2", data_error_records));
  end

  // With both armed the double-bit error wins and both clear
  reg_write(ECC_INJECT, 32'h3);
  reg_expect(ECC_INJECT, 32'h3, "ECC_INJECT armed");
  model.flip_next = 1;
  send_batch(1);
  wait_quiet(20000, "both errors armed");
  model.ecc_uncorrectable++;
  reg_expect(ECC_INJECT, 32'h0, "ECC_INJECT after use");
  check_quiet_registers();
  if (data_error_records != 3) begin
    fail($sformatf("%0d status records with BSTAT_HEAD[25] set, expected 3", data_error_records));
  end

  // Stored faults in every lane of both banks, then an exchange without
  // faults, all in one batch
  base = model.exchanges.size();
  fault_records = data_error_records;
  plan_exchange_faults(base);
  plan_exchange_faults(base + 1);
  send_batch(3);
  wait_quiet(20000, "stored faults");
  check_quiet_registers();
  if (staging_faults::armed() != 0) begin
    fail($sformatf("%0d stored faults never written", staging_faults::armed()));
  end
  if (data_error_records != fault_records + 1) begin
    fail($sformatf("%0d status records with BSTAT_HEAD[25] set for the stored faults, expected 1",
                   data_error_records - fault_records));
  end
  check_memory();
endtask

// RATE LIMITS
// A limit of 0 leaves the rate unchecked. Where the lead is at most the
// latency and W is always ready, no R beat may be held at the port. A
// latency counts from the AR transfer to the first R beat, as the lead does,
// and the memory's first beat transfers one cycle after its setting.
localparam int ANY_HELD_BEATS = 0;
localparam int NO_HELD_BEATS = 1;

task automatic measure_rate(string name, int latency_cxl, int latency_ddr, int jitter,
                            int lead_cxl, int lead_ddr, int batches, int size, real limit,
                            int held_rule = ANY_HELD_BEATS);
  int first;
  int held;
  real rate;
  first = model.exchanges.size();
  held = u_memory.held_beats;
  u_memory.latency_cxl = latency_cxl - 1;
  u_memory.latency_ddr = latency_ddr - 1;
  u_memory.jitter = jitter;
  reg_write(READ_LEAD, {16'h0, 8'(lead_ddr), 8'(lead_cxl)});
  for (int batch = 0; batch < batches; batch++) begin
    send_batch(size);
  end
  wait_quiet(200000, name);
  rate = model.copy_rate(first, first + batches * size - 1);
  held = u_memory.held_beats - held;
  $display("FIGURE %s %0.2f", name, rate);
  if (limit > 0.0 && rate > limit) begin
    fail($sformatf("%s: %0.2f cycles per exchange, above the specification's %0.1f", name, rate,
                   limit));
  end
  if (held_rule == NO_HELD_BEATS && held != 0) begin
    fail($sformatf("%s: m_axi_rready held back %0d beats with the lead at most the latency", name,
                   held));
  end
endtask

task automatic test_rates();
  int first;
  real rate;
  configure_default();
  power_up();
  reg_write(BATCH_TIMEOUT, 0);

  // Records are read in one word and popped, as software would
  polling = 1;
  lean_polling = 1;
  // Limits from the specification's rate conditions: the two-bank period
  // at these latencies, J / 2 for jitter, no loss from a high lead
  measure_rate("rate_latency_200", 200, 170, 0, 200, 170, 2, 16, 155.0, NO_HELD_BEATS);
  measure_rate("rate_jitter_24", 60, 40, 24, 60, 40, 2, 16, 140.0, NO_HELD_BEATS);
  measure_rate("rate_lead_above", 40, 30, 0, 120, 120, 2, 16, 129.0);
  measure_rate("rate_single", 60, 40, 0, 60, 40, 16, 1, 0.0, NO_HELD_BEATS);

  // Slow shootdown: acknowledgments over a wide spread of round trips
  u_distributor.round_trip = 1000;
  u_distributor.jitter = 2000;
  measure_rate("rate_round_trip_2000", 60, 40, 0, 60, 40, 3, 8, 0.0, NO_HELD_BEATS);

  // Full batches with a round trip just under the copy time of three batches
  u_distributor.round_trip = 24000;
  u_distributor.jitter = 0;
  first = model.exchanges.size();
  measure_rate("rate_round_trip_24000_all", 60, 40, 0, 60, 40, 8, 64, 0.0, NO_HELD_BEATS);
  $display("FIGURE rate_round_trip_24000 %0.2f", model.copy_rate(first + 4 * 64 - 1, first + 8 * 64 - 1));

  // The cases below come last, so that the figures above keep their
  // random draws
  u_distributor.round_trip = 20;
  u_distributor.jitter = 10;

  // One target far ahead of the other with the largest leads. Beats may wait
  // at the port, but never longer than about one drain.
  u_memory.longest_hold = 0;
  measure_rate("rate_leads_255", 120, 20, 0, 255, 255, 2, 16, 0.0);
  if (u_memory.longest_hold > 150) begin
    fail($sformatf("an R beat waited %0d cycles at the port", u_memory.longest_hold));
  end

  // W stalls of 4 cycles in every 64 slow the drain to 128 x 64 / 60 cycles
  // per exchange, and the reads must still go out by the lines left
  u_memory.wready_gap_every = 64;
  u_memory.wready_gap_length = 4;
  measure_rate("rate_w_stalls", 60, 40, 0, 60, 40, 2, 16, 128.0 * 64.0 / 60.0 + 1.0);
  u_memory.wready_gap_every = 0;

  // R beats of IDs 0 and 1 merged at random, with each lead equal to its
  // target's latency
  u_memory.interleave = 1;
  u_distributor.round_trip = 10;
  u_distributor.jitter = 0;
  first = model.exchanges.size();
  measure_rate("rate_interleave_all", 100, 60, 0, 100, 60, 6, 64, 0.0, NO_HELD_BEATS);
  rate = model.copy_rate(first + 64 - 1, first + 6 * 64 - 1);
  $display("FIGURE rate_interleave %0.2f", rate);
  if (rate > 128.0) begin
    fail($sformatf("interleaved reads run at %0.2f cycles per exchange over batches 2 to 6, above 128",
                   rate));
  end

  // Full batches again at a round trip of 24,000 cycles
  u_distributor.round_trip = 24000;
  first = model.exchanges.size();
  measure_rate("rate_interleave_round_trip_24000_all", 60, 40, 0, 60, 40, 8, 64, 0.0, NO_HELD_BEATS);
  rate = model.copy_rate(first + 4 * 64 - 1, first + 8 * 64 - 1);
  $display("FIGURE rate_interleave_round_trip_24000 %0.2f", rate);
  if (rate > 128.0 * 1.01) begin
    fail($sformatf("round trip 24,000: %0.2f cycles per exchange over batches 5 to 8, over 1%% above 128",
                   rate));
  end
  u_memory.interleave = 0;
  u_distributor.round_trip = 20;
  u_distributor.jitter = 10;

  check_quiet_registers();
  check_memory();
endtask

// CORE RESET ALONE
task automatic test_core_reset();
  int waited;
  configure_default();
  power_up();
  reg_write(BATCH_TIMEOUT, 0);
  set_reads(100, 80);
  u_distributor.round_trip = 150;
  u_distributor.jitter = 100;
  u_ring.other_percent = 15;
  polling = 1;
  send_batch(16);
  send_batch(16);

  // Reset with reads, writes and acknowledgments outstanding. The third
  // batch goes in once writes have started, so that its acknowledgments
  // are still on their way.
  waited = 0;
  while (u_memory.writes_accepted < 12 && waited < 20000) begin
    @(posedge clk_core);
    waited++;
  end
  send_batch(16);
  while (!(u_memory.reads.size() > 0 && u_memory.writes.size() > 0
           && u_distributor.pending.size() > 0) && waited < 20000) begin
    @(posedge clk_core);
    waited++;
  end
  $display("core reset with %0d reads, %0d writes and %0d acknowledgments outstanding",
           u_memory.reads.size(), u_memory.writes.size(), u_distributor.pending.size());
  if (u_memory.reads.size() == 0 || u_memory.writes.size() == 0 || u_distributor.pending.size() == 0) begin
    fail("core reset with no read, write or acknowledgment outstanding");
  end
  fork
    pulse_core_reset();
    begin
      bit lost;
      bit error;
      logic [31:0] data;

      // An access inside the reset is answered with an error
      #40;
      reg_access(0, ID, 0, lost, error, data);
      if (rst_core_n === 1'b0 && (lost || !error)) begin
        fail($sformatf("read during core reset: lost %b error %b data %h", lost, error, data));
      end
    end
  join

  // Accesses in the first cycle after the reset
  send_batch(2);
  expect_after_reset(READ_LEAD, READ_LEAD_RESET);
  end_excuse();
  check_reset_values(1);
  reg_write(BATCH_TIMEOUT, 0);
  settle_after_core_reset();
  send_batch(8);
  send_batch(8);
  wait_quiet(100000, "traffic after core reset");
  check_quiet_registers();
  check_memory();

  // Core reset in each core cycle of a register access across the crossing
  stop_polling();
  sweep_core_reset();

  // A longer core reset: the ring keeps forwarding, and the node answers
  // its own requests with errors while the core is in reset
  u_ring.other_percent = 30;
  begin
    int forwarded;
    excuse_errors = 1;
    rst_core_n = 0;
    wait_cycles(100);
    forwarded = u_ring.forwarded;
    for (int i = 0; i < 3; i++) begin
      bit lost;
      bit error;
      logic [31:0] data;
      reg_access(0, ID, 0, lost, error, data);
      if (lost || !error || rst_core_n !== 1'b0) begin
        fail($sformatf("read in a core reset: lost %b error %b data %h, reset %b", lost, error, data,
                       rst_core_n));
      end
    end
    wait_cycles(200);
    if (u_ring.forwarded < forwarded + 5) begin
      fail($sformatf("%0d flits forwarded in 200 cycles of a core reset", u_ring.forwarded - forwarded));
    end
    rst_core_n = 1;
    end_excuse();
  end
  u_ring.other_percent = 15;
  settle_after_core_reset();
  check_zero_counters();

  // Timeout at its reset value after a core reset alone
  test_reset_timeout();
endtask

// RING RESET ALONE
task automatic test_ring_reset();
  logic [31:0] previous;
  logic [31:0] head;
  configure_default();
  power_up();
  reg_write(BATCH_TIMEOUT, 0);
  previous = READ_LEAD_RESET;

  // Ring reset in each ring cycle of a read and a write across the crossing
  for (int offset = 0; offset < 12; offset++) begin
    for (int write = 0; write < 2; write++) begin
      bit lost;
      bit error;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] after;
      value = 32'h0000_3000 + 32'(offset * 257);
      fork
        reg_access(write[0], write ? READ_LEAD : ID, value, lost, error, data);
        begin
          repeat (offset) @(posedge clk_ring);
          pulse_ring_reset();
        end
      join
      if (!lost && (error || (!write && data !== ID_VALUE))) begin
        fail($sformatf("access across a ring reset at ring cycle %0d: error %b data %h", offset,
                       error, data));
      end

      // First access after the reset, presented in its first ring cycle
      reg_read(READ_LEAD, after);
      if (after !== previous && !(write && after === value)) begin
        fail($sformatf("READ_LEAD reads %h after a ring reset, expected %h or %h", after, previous,
                       value));
      end
      previous = after;
    end
  end

  // Ring resets in mid-traffic, with the status queue in use
  set_reads(60, 40);
  u_ring.other_percent = 10;
  polling = 1;
  for (int batch = 0; batch < 3; batch++) begin
    send_batch(16);
  end
  for (int i = 0; i < 3; i++) begin
    wait_cycles(random_range(1000, 3000));
    pulse_ring_reset();
  end
  wait_quiet(100000, "traffic across ring resets");
  check_quiet_registers();

  // A record read before a ring reset reads the same after it, and a pop
  // repeated with the old number does nothing
  stop_polling();
  send_batch(2);
  send_batch(3);
  wait_quiet(20000, "records for the ring reset");
  reg_read(BSTAT_HEAD, head);
  if (head !== model.record_head(next_record)) begin
    fail($sformatf("BSTAT_HEAD reads %h, expected %h", head, model.record_head(next_record)));
  end
  pulse_ring_reset();
  reg_expect(BSTAT_HEAD, head, "BSTAT_HEAD after a ring reset");
  model.pops_possible = next_record + 1;
  reg_write(BSTAT_POP, {28'h0, head[29:26]});
  next_record++;
  reg_expect(BSTAT_HEAD, model.record_head(next_record), "BSTAT_HEAD after a pop");
  reg_write(BSTAT_POP, {28'h0, head[29:26]});
  wait_cycles(200);
  reg_expect(BSTAT_HEAD, model.record_head(next_record), "BSTAT_HEAD after a repeated pop");
  reg_expect(STATUS, 32'h0000_0003, "STATUS with one record left");
  polling = 1;
  wait_quiet(20000, "status after the ring reset");
  check_quiet_registers();
  check_memory();
endtask

// BOTH RESETS
task automatic test_both_resets();
  // Start from whatever state the simulator gives. The peers stay in reset
  // until the block's own reset begins, since its ports mean nothing before.
  peers_enabled = 0;
  rst_core_n = 1;
  rst_ring_n = 1;
  configure_default();
  #(50.0 + real'(random_range(0, 40)));
  excuse_errors = 1;
  rst_core_n = 0;
  rst_ring_n = 0;
  peers_enabled = 1;
  #(RESET_NS);
  rst_core_n = 1;
  rst_ring_n = 1;

  send_batch(4);
  expect_after_reset(ID, ID_VALUE);
  end_excuse();
  check_reset_values(1);
  reg_write(BATCH_TIMEOUT, 0);
  settle_after_core_reset();
  polling = 1;
  send_batch(8);
  wait_quiet(50000, "traffic after both resets");
  check_quiet_registers();
  check_memory();

  // Both resets in each ring cycle of a register write
  stop_polling();
  for (int offset = 0; offset < 10; offset++) begin
    bit lost;
    bit error;
    logic [31:0] data;
    logic [31:0] value;
    realtime answered;
    realtime released;
    value = 32'h0000_2222 * 32'(offset + 1);
    fork
      begin
        reg_access(1, READ_LEAD, value, lost, error, data);
        answered = $realtime;
      end
      begin
        repeat (offset) @(posedge clk_ring);
        pulse_both_resets();
        released = $realtime;
      end
    join

    // A request held back by the ring reset is sent again after it
    if (!lost && !error && answered > released) begin
      expect_after_reset(READ_LEAD, value);
    end else begin
      expect_after_reset(READ_LEAD, READ_LEAD_RESET);
    end
    end_excuse();
  end

  // Both resets in mid-traffic
  settle_after_core_reset();
  reg_write(BATCH_TIMEOUT, 0);
  reg_write(READ_LEAD, READ_LEAD_RESET);
  polling = 1;
  send_batch(16);
  send_batch(16);
  wait_cycles(random_range(1500, 3000));
  pulse_both_resets();
  expect_after_reset(ID, ID_VALUE);
  end_excuse();
  reg_write(BATCH_TIMEOUT, 0);
  settle_after_core_reset();
  send_batch(6);
  wait_quiet(50000, "traffic after both resets in mid-traffic");
  check_quiet_registers();
  check_memory();
endtask

// STOP, TIMEOUT, STATUS QUEUE
task automatic test_stop();
  logic [31:0] status;
  logic [31:0] head;
  int sent;
  int requests;

  configure_default();
  power_up();
  reg_write(BATCH_TIMEOUT, 0);
  u_ring.other_percent = 5;
  polling = 1;
  model.implicit_close = 1;

  // An open batch stays open with the timeout off
  for (int i = 0; i < 5; i++) begin
    u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), 16'h5701, 0));
  end
  wait_cycles(3000);
  if (u_distributor.requests != 0 || u_policy.sent != 5) begin
    fail($sformatf("open batch: %0d descriptors taken, %0d invalidations sent", u_policy.sent,
                   u_distributor.requests));
  end

  // Stop closes it and holds new descriptors back
  reg_write(CONTROL, 32'h1);
  reg_expect(CONTROL, 32'h1, "CONTROL");
  wait_quiet(20000, "stop");
  if (model.batches[$].count != 5) begin
    fail($sformatf("batch closed by stop holds %0d exchanges, expected 5", model.batches[$].count));
  end
  wait_idle_status(50);
  reg_expect(STATUS, 32'h1, "STATUS when stopped and idle");
  sent = u_policy.sent;
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), 16'h5702, 0));
  for (int i = 0; i < 2000; i++) begin
    @(posedge clk_core);
    if (desc_ready !== 1'b0) begin
      fail("desc_ready high while stopped");
      break;
    end
  end
  if (u_policy.sent != sent) begin
    fail("descriptor accepted while stopped");
  end
  reg_write(CONTROL, 32'h0);
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), 16'h5702, 1));
  wait_quiet(20000, "restart after stop");

  // Timeout closes a batch, shorter gaps keep it open
  model.implicit_close = 0;
  reg_write(BATCH_TIMEOUT, 32'd200);
  reg_expect(BATCH_TIMEOUT, 32'd200, "BATCH_TIMEOUT");
  for (int i = 0; i < 3; i++) begin
    u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), 16'h5703, 0), 20);
  end
  wait_cycles(1000);
  wait_quiet(20000, "batch closed by timeout");
  if (model.batches[$].count != 3) begin
    fail($sformatf("batch closed by timeout holds %0d exchanges, expected 3", model.batches[$].count));
  end

  // Gaps around the timeout, one tag: the model splits where the gap reaches it
  for (int gap = 196; gap <= 203; gap++) begin
    u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), 16'h5704, 0), gap);
  end
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), 16'h5704, 1), 5);
  wait_quiet(20000, "batches split by the timeout");
  reg_write(BATCH_TIMEOUT, 0);

  // Status queue full: commit waits for a free record
  stop_polling();
  for (int batch = 0; batch < BATCH_SLOTS + 2; batch++) begin
    send_batch(1);
  end
  wait_cycles(4000);
  if (model.next_remap != model.batches[next_record + BATCH_SLOTS].first) begin
    fail($sformatf("%0d remap updates with the status queue full, expected %0d", model.next_remap,
                   model.batches[next_record + BATCH_SLOTS].first));
  end
  reg_expect(STATUS, 32'h0000_0026, "STATUS with the queue full");
  reg_read(BSTAT_HEAD, head);
  if (head !== model.record_head(next_record)) begin
    fail($sformatf("BSTAT_HEAD reads %h, expected %h", head, model.record_head(next_record)));
  end

  // A pop with the wrong number does nothing
  reg_write(BSTAT_POP, {28'h0, head[29:26] + 4'd3});
  wait_cycles(1000);
  reg_expect(BSTAT_HEAD, head, "BSTAT_HEAD after a pop with a wrong number");
  reg_expect(STATUS, 32'h0000_0026, "STATUS after a pop with a wrong number");

  // The right number frees one record and one more batch commits
  model.pops_possible = next_record + 1;
  reg_write(BSTAT_POP, {28'h0, head[29:26]});
  next_record++;
  wait_cycles(1000);
  if (model.next_remap != model.batches[next_record + BATCH_SLOTS].first) begin
    fail($sformatf("%0d remap updates after one pop, expected %0d", model.next_remap,
                   model.batches[next_record + BATCH_SLOTS].first));
  end
  reg_expect(BSTAT_HEAD, model.record_head(next_record), "BSTAT_HEAD after a pop");
  polling = 1;
  wait_quiet(20000, "draining the status queue");

  // Pops with the queue empty do nothing
  reg_write(BSTAT_POP, {28'h0, 4'(next_record)});
  reg_write(BSTAT_POP, {28'h0, 4'(next_record - 1)});
  reg_expect(BSTAT_HEAD, 32'h0, "BSTAT_HEAD after pops of an empty queue");

  // A stale acknowledgment is discarded and counted
  requests = u_distributor.requests;
  u_distributor.stale_tags.push_back(8'h5A);
  u_distributor.stale_tags.push_back(8'h00);
  wait_cycles(200);
  send_batch(2);
  wait_quiet(20000, "after stale acknowledgments");

  // Stop set and cleared while descriptors wait for a slot. The
  // acknowledgments of the first of BATCH_SLOTS single-exchange batches are
  // held, so three descriptors of tag 0x99 wait in the port until that batch
  // commits. They must still make a batch of their own, closed by the stop,
  // both when two more of the tag follow the clear and when none do.
  stop_polling();
  for (int later = 1; later >= 0; later--) begin
    int exchange;
    int batch;
    int waited;
    logic [31:0] expected;

    exchange = model.exchanges.size();
    batch = model.batches.size();
    sent = u_policy.sent;
    hold_acks(exchange, exchange);
    for (int slot = 0; slot < BATCH_SLOTS; slot++) begin
      u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), 16'h0010 + 16'(slot), 1));
    end
    for (int i = 0; i < 3; i++) begin
      u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), 16'h0099, 0));
    end
    waited = 0;
    while (u_policy.sent < sent + BATCH_SLOTS + 3 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(200);
    if (u_policy.sent != sent + BATCH_SLOTS + 3 || model.next_request != 2 * (exchange + BATCH_SLOTS)) begin
      fail($sformatf("every slot held: %0d descriptors taken, %0d invalidations sent, expected %0d and %0d",
                     u_policy.sent - sent, model.next_request - 2 * exchange, BATCH_SLOTS + 3,
                     2 * BATCH_SLOTS));
    end

    // The model closes the batch of three on the stop
    reg_write(CONTROL, 32'h1);
    model.batches[batch + BATCH_SLOTS].closed = 1;
    wait_cycles(500);
    reg_write(CONTROL, 32'h0);
    if (later) begin
      u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), 16'h0099, 0));
      u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), 16'h0099, 1));
    end
    release_acks(exchange, exchange, 0);

    // With the queue full of the single batches' records, the batches of tag
    // 0x99 hold their slots until a pop
    waited = 0;
    while (!(model.next_remap == exchange + BATCH_SLOTS
             && model.exchanges.size() == exchange + BATCH_SLOTS + 3 + 2 * later
             && model.batch_complete(batch + BATCH_SLOTS)
             && (!later || model.batch_complete(batch + BATCH_SLOTS + 1))) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("the %0d exchanges of tag 0x99 never completed after the stop was cleared",
                     model.exchanges.size() - exchange - BATCH_SLOTS));
    end
    wait_cycles(100);
    reg_expect(STATUS, {25'h0, 3'(1 + later), 4'b0110},
               "STATUS with the batches of tag 0x99 waiting for a record");

    // Records of the single batches, then those of tag 0x99
    for (int record = 0; record < BATCH_SLOTS + 1 + later; record++) begin
      expected = model.record_head(next_record);
      if (record >= BATCH_SLOTS) begin
        expected = {1'b1, 1'b0, 4'(next_record), 3'b000, record == BATCH_SLOTS ? 7'd3 : 7'd2, 16'h0099};
      end
      head = 0;
      waited = 0;
      while (head[31] !== 1'b1 && waited < 100) begin
        reg_read(BSTAT_HEAD, head);
        waited++;
      end
      if (head !== expected) begin
        fail($sformatf("BSTAT_HEAD reads %h after a stop cleared before a slot freed, expected %h", head,
                       expected));
      end
      model.pops_possible = next_record + 1;
      reg_write(BSTAT_POP, {28'h0, head[29:26]});
      next_record++;
    end
    wait_quiet(20000, "batches after a stop cleared before a slot freed");
  end
  polling = 1;
  check_quiet_registers();
  check_memory();
endtask

// REGISTERS
task automatic test_registers();
  logic [15:0] unknown [6];
  logic [15:0] read_only [16];
  logic [31:0] value;

  node_id = 6'(random_range(0, 63));
  configure_default();
  power_up();
  u_ring.other_percent = 40;
  u_ring.ready_percent = 70;

  check_identity("as the first accesses after power-up", 0);
  check_reset_values();
  check_zero_counters();
  reg_expect(STATUS, 32'h1, "STATUS after reset");

  // Writable fields
  for (int i = 0; i < 4; i++) begin
    value = random_word();
    reg_write(CONTROL, value);
    reg_expect(CONTROL, value & 32'h1, "CONTROL");
    value = random_word();
    reg_write(READ_LEAD, value);
    reg_expect(READ_LEAD, value & 32'hFFFF, "READ_LEAD");
    value = random_word();
    reg_write(BATCH_TIMEOUT, value);
    reg_expect(BATCH_TIMEOUT, value & 32'hFFFF, "BATCH_TIMEOUT");
    value = random_word();
    reg_write(AXI_ATTR, value);
    reg_expect(AXI_ATTR, value & 32'h00F7_FF7F, "AXI_ATTR");
    value = random_word();
    reg_write(ECC_INJECT, value);
    reg_expect(ECC_INJECT, value & 32'h3, "ECC_INJECT");
  end
  reg_write(CONTROL, 0);
  reg_write(ECC_INJECT, 0);
  reg_write(READ_LEAD, READ_LEAD_RESET);
  reg_write(BATCH_TIMEOUT, BATCH_TIMEOUT_RESET);
  reg_write(AXI_ATTR, AXI_ATTR_RESET);
  check_reset_values();

  // Error responses
  unknown = '{16'h001C, 16'h003C, 16'h0058, 16'h0002, 16'h000D, 16'hFFFC};
  foreach (unknown[i]) begin
    reg_expect_error(0, unknown[i], 0, "read of an unknown address");
    reg_expect_error(1, unknown[i], random_word(), "write to an unknown address");
  end
  read_only = '{ID, STATUS, EXCHANGES, BATCHES, READ_ERRORS, WRITE_ERRORS, ECC_CORRECTED,
                ECC_UNCORRECTABLE, STALE_ACKS, BSTAT_HEAD, BSTAT_READ_MASK_LO, BSTAT_READ_MASK_HI,
                BSTAT_DATA_MASK_LO, BSTAT_DATA_MASK_HI, ID, STATUS};
  foreach (read_only[i]) begin
    reg_expect_error(1, read_only[i], random_word(), "write to a read-only register");
  end
  reg_expect_error(0, BSTAT_POP, 0, "read of BSTAT_POP");
  check_reset_values();
  check_zero_counters();
  reg_expect(STATUS, 32'h1, "STATUS");

  // Attributes reach the AXI requests
  reg_write(BATCH_TIMEOUT, 0);
  value = random_word() & 32'h00F7_FF7F;
  reg_write(AXI_ATTR, value);
  model.axi_attr = value;
  reg_write(READ_LEAD, {16'h0, 8'(random_range(8, 100)), 8'(random_range(8, 100))});
  polling = 1;
  send_batch(3);
  send_batch(1);
  wait_quiet(20000, "traffic with new attributes");
  check_quiet_registers();
  check_memory();
  if (u_ring.forwarded < 20) begin
    fail($sformatf("only %0d flits of other nodes forwarded", u_ring.forwarded));
  end
endtask

// FOUR-STATE START
// Every control output is checked for unknown values in every cycle after
// reset, here with the memories starting unknown in a four-state simulator.
task automatic test_xcheck();
  configure_default();
  u_memory.wready_percent = 70;
  u_policy.ready_percent = 70;
  power_up();
  reg_write(BATCH_TIMEOUT, 0);
  polling = 1;
  send_batch(4);
  send_batch(1);
  wait_quiet(20000, "xcheck");
  check_quiet_registers();
  check_memory();
endtask
