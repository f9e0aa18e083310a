// FIVE-SLOT DERIVATIVE
// These tests need +slots=5. Exchange n shares its tag with exchange
// n - 256 and may send nothing before both acknowledgments of that
// exchange are back, which the model checks on every request.

// Sends batches of fresh frames. The count is taken down in a while loop,
// because the simulator unrolls a for loop with constant bounds, and with
// send_batch inlined each batch would add its own copy of the code.
task automatic send_batches(int count, int size);
  int remaining;
  remaining = count;
  while (remaining > 0) begin
    send_batch(size);
    remaining--;
  end
endtask

// Distributor request numbers, counted from the core reset
function automatic int request_number(int exchange, int half);
  return u_distributor.requests - model.next_request + 2 * exchange + half;
endfunction

// Both acknowledgments of exchanges first to last wait for release_acks
task automatic hold_acks(int first, int last);
  int number;
  number = request_number(first, 0);
  while (number <= request_number(last, 1)) begin
    u_distributor.hold_request[number] = 1;
    number++;
  end
endtask

task automatic release_acks(int first, int last, int spacing);
  u_distributor.release_requests(request_number(first, 0), request_number(last, 1), spacing);
endtask

task automatic wait_requests(int count, string what);
  int waited;
  waited = 0;
  while (model.next_request < count && waited < 100000) begin
    @(posedge clk_core);
    waited++;
  end
  if (model.next_request < count) begin
    fail($sformatf("%s: %0d invalidation requests, expected %0d", what, model.next_request, count));
  end
endtask

// Exchange n is in a closed batch in the store and every request before
// it has gone, so only its tag can hold it
task automatic wait_turn(int exchange, string what);
  int waited;
  wait_requests(2 * exchange, what);
  waited = 0;
  while (!(model.exchanges.size() > exchange && model.batches[model.exchanges[exchange].batch].closed)
         && waited < 100000) begin
    @(posedge clk_core);
    waited++;
  end
  if (model.exchanges.size() <= exchange) begin
    fail($sformatf("%s: exchange %0d never reached the store", what, exchange));
  end
  wait_cycles(50);
endtask

// The shootdown unit waits at exchange n for the given number of cycles,
// with both acknowledgments of exchange n - 256 held
task automatic expect_tag_wait(int exchange, int cycles, string what);
  wait_turn(exchange, what);
  wait_cycles(cycles);
  if (model.next_request != 2 * exchange) begin
    fail($sformatf("%s: %0d invalidation requests, expected the %0d before exchange %0d", what,
                   model.next_request, 2 * exchange, exchange));
  end
  if (model.exchanges[exchange - 256].acks != 0) begin
    fail($sformatf("%s: exchange %0d has %0d acknowledgments while they are held", what,
                   exchange - 256, model.exchanges[exchange - 256].acks));
  end
  if (model.exchanges[exchange - 256].reads[0] + model.exchanges[exchange - 256].reads[1] != 0) begin
    fail($sformatf("%s: exchange %0d read before its acknowledgments", what, exchange - 256));
  end
  note($sformatf("%s: exchange %0d waits for tag %h", what, exchange, 8'(exchange)));
endtask

// The held acknowledgments of exchanges first to first + count - 1 are
// released one exchange at a time, both on consecutive cycles, once
// exchange first + 256 waits. The gap between two releases grows by a
// cycle each time from 0 to 24, so that the count of exchange k's last
// acknowledgment falls at every offset around the tag check of exchange
// k + 256, which starts when exchange k + 255 sends.
task automatic sweep_tag_release(int first, int count, string what);
  int index;
  wait_turn(first + 256, what);
  if (model.next_request != 2 * (first + 256)) begin
    fail($sformatf("%s: exchange %0d sent before exchange %0d had its acknowledgments", what,
                   first + 256, first));
  end
  index = 0;
  while (index < count) begin
    release_acks(first + index, first + index, 1);
    wait_cycles(index % 25);
    index++;
  end
endtask

// A stale acknowledgment is counted in STALE_ACKS and nothing else
task automatic send_stale_ack(logic [7:0] tag, string what);
  logic [31:0] stale;
  stale = model.stale_acks;
  u_distributor.stale_tags.push_back(tag);
  wait_cycles(200);
  if (model.stale_acks != stale + 1) begin
    fail($sformatf("%s: stale acknowledgment of tag %h not taken", what, tag));
  end
endtask

// One descriptor of the open batch, after gap idle cycles at the port
function automatic void send_one(bit last, int gap);
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), next_tag, last), gap);
  if (last) begin
    next_tag++;
  end
endfunction

// A core reset in mid-traffic, with the peers back to their reset state
task automatic core_reset_in_traffic();
  pulse_core_reset();
  expect_after_reset(READ_LEAD, READ_LEAD_RESET);
  end_excuse();
  reg_write(BATCH_TIMEOUT, 0);
  settle_after_core_reset();
endtask

task automatic wait_acks(int exchange, int count, int limit, string what);
  int waited;
  waited = 0;
  while (model.exchanges[exchange].acks < count && waited < limit) begin
    @(posedge clk_core);
    waited++;
  end
  if (model.exchanges[exchange].acks < count) begin
    fail($sformatf("%s: exchange %0d has %0d acknowledgments, expected %0d", what, exchange,
                   model.exchanges[exchange].acks, count));
  end
endtask

task automatic wait_requests_within(int count, int limit, string what);
  int waited;
  waited = 0;
  while (model.next_request < count && waited < limit) begin
    @(posedge clk_core);
    waited++;
  end
  if (model.next_request < count) begin
    fail($sformatf("%s: %0d invalidation requests after %0d cycles, expected %0d", what,
                   model.next_request, limit, count));
  end
endtask

// SECOND ACKNOWLEDGMENT HELD PAST THE TAG CHECK
// Exchange k keeps both acknowledgments until exchange k + 256 has waited
// for them, and exchange j = k + 10 only its second one. The first is
// counted long before the tag check of exchange j + 256 reads the entry,
// so that wait must last until the second comes, which is released only
// after exchange j + 255 has sent both requests.
task automatic hold_past_tag_check();
  int base;
  int held;
  int watched;
  logic [31:0] stale;

  base = model.exchanges.size();
  held = base + 20;
  watched = base + 30;
  stale = model.stale_acks;
  hold_acks(held, held);
  u_distributor.hold_request[request_number(watched, 1)] = 1;
  send_batches(5, 64);
  expect_tag_wait(held + 256, 500, "both acknowledgments held");
  release_acks(held, held, 1);

  wait_requests(2 * (watched + 256), "second acknowledgment held");
  wait_cycles(500);
  if (model.exchanges[watched].acks != 1) begin
    fail($sformatf("exchange %0d has %0d acknowledgments with its second one held", watched,
                   model.exchanges[watched].acks));
  end
  if (model.next_request != 2 * (watched + 256)) begin
    fail($sformatf("exchange %0d sent with the second acknowledgment of exchange %0d held",
                   watched + 256, watched));
  end
  release_acks(watched, watched, 0);
  wait_quiet(100000, "second acknowledgment held");
  if (model.stale_acks != stale) begin
    fail($sformatf("%0d stale acknowledgments while acknowledgments were held",
                   model.stale_acks - stale));
  end
  check_quiet_registers();
endtask

// WRITTEN TEST AFTER A CORE RESET
// Each round starts with a core reset that leaves entry 65 with two
// requests sent and one acknowledgment counted, because the scoreboard
// files have no reset. After the reset, a full batch and descriptor 64
// are followed by descriptor 65 after gap idle cycles. Exchange 1 reads
// entry 65 for its tag wait right after the first request of exchange 0,
// and a read granted ahead of the entry's clear must find it not written.
task automatic sweep_append_after_reset(int last_gap);
  int round;
  int gap;

  round = 0;
  while (round <= last_gap + 1) begin
    gap = round == 0 ? 0 : round - 1;
    core_reset_in_traffic();
    u_distributor.hold_request[request_number(65, 1)] = 1;
    send_batches(1, 64);
    send_one(0, 0);
    send_one(1, gap);
    wait_requests_within(132, 20000, $sformatf("descriptor 65 %0d cycles after descriptor 64", gap));
    wait_acks(65, 1, 2000, "entry 65 before a core reset");

    // The scoreboard counts the acknowledgment a few cycles after the port
    wait_cycles(50);
    round++;
  end

  release_acks(65, 65, 0);
  wait_quiet(30000, "descriptor 65 after a core reset");
  check_quiet_registers();
  check_memory();
endtask

// APPEND AROUND THE TAG CHECK OF ENTRY 256
// Each round starts with a core reset and fills entries 0 to 255 in four
// batches. Exchange 0 keeps its second acknowledgment, and the copy stops
// at it. The distributor stalls after the first request of exchange 254,
// so that the first request of exchange 255 is sent in a known cycle, and
// descriptor 256 is accepted at an offset from it. The tag check of
// exchange 256 reads entry 0, in the same file address of the other file
// as the clear of entry 256, and must wait for that acknowledgment.
task automatic sweep_append_at_tag_check(int first_offset, int last_offset);
  int offset;
  longint stall_end;
  longint accepted;
  longint requested;
  int waited;

  offset = first_offset;
  while (offset <= last_offset) begin
    core_reset_in_traffic();
    u_distributor.hold_request[request_number(0, 1)] = 1;
    u_distributor.stall_after = request_number(254, 0);
    u_distributor.stall_cycles = 200;
    send_batches(4, 64);
    wait_requests_within(509, 20000, "requests up to exchange 254");
    stall_end = u_distributor.stall_until;
    while (u_policy.cycle < stall_end + longint'(offset)) begin
      @(posedge clk_core);
    end
    send_one(1, 0);

    // Acceptance of descriptor 256 and first request of exchange 255
    accepted = -1;
    requested = -1;
    waited = 0;
    while ((accepted < 0 || requested < 0) && waited < 2000) begin
      @(posedge clk_core);
      if (accepted < 0 && model.exchanges.size() > 256) begin
        accepted = u_policy.cycle;
      end
      if (requested < 0 && model.next_request > 510) begin
        requested = u_policy.cycle;
      end
      waited++;
    end
    note($sformatf("descriptor 256 accepted %0d cycles after the first request of exchange 255",
                   accepted - requested));
    $display("tags: descriptor 256 at %0d cycles from the first request of exchange 255",
             accepted - requested);

    wait_cycles(300);
    if (model.next_request != 512) begin
      fail($sformatf("exchange 256 sent with the second acknowledgment of exchange 0 held (offset %0d)",
                     accepted - requested));
    end
    release_acks(0, 0, 0);
    wait_requests_within(514, 2000, "exchange 256 after the acknowledgment of exchange 0");
    offset++;
  end

  u_distributor.stall_after = -1;
  wait_quiet(60000, "append around the tag check of entry 256");
  check_quiet_registers();
  check_memory();
endtask

// TAGS
task automatic test_tags();
  int base;
  int stalled;

  if (BATCH_SLOTS != 5) begin
    fail("the tag test needs +slots=5");
    return;
  end
  configure_default();
  power_up();
  reg_write(BATCH_TIMEOUT, 0);
  u_ring.other_percent = 5;
  polling = 1;

  // CORE RESET DURING A TAG WAIT
  // Exchanges 0 to 255 keep their acknowledgments, so exchange 256 waits
  // with five full batches in the store and nothing copied. The reset
  // leaves entries 0 to 255 with both requests sent and none counted.
  hold_acks(0, 255);
  send_batches(5, 64);
  expect_tag_wait(256, 2000, "before a core reset");
  pulse_core_reset();
  expect_after_reset(READ_LEAD, READ_LEAD_RESET);
  end_excuse();
  reg_write(BATCH_TIMEOUT, 0);
  settle_after_core_reset();

  // A stale acknowledgment before any exchange. Then one batch alone,
  // whose tag checks read entries 64 to 127, untouched since the reset.
  // Exchange 5 is held between its two requests for 400 cycles, and a
  // stale acknowledgment of its tag comes after its first one is counted.
  send_stale_ack(8'h00, "before any exchange");
  u_distributor.stall_after = request_number(5, 0);
  u_distributor.stall_cycles = 400;
  send_batches(1, 64);
  wait_requests(11, "stall between two requests");
  stalled = 0;
  while (model.exchanges[5].acks < 1 && stalled < 300) begin
    @(posedge clk_core);
    stalled++;
  end
  send_stale_ack(8'h05, "between the requests of exchange 5");
  if (model.next_request != 11) begin
    fail($sformatf("%0d requests while the distributor stalls after request 10", model.next_request));
  end
  wait_quiet(30000, "first batch after a core reset");
  check_quiet_registers();

  // ACKNOWLEDGMENTS RELEASED TOGETHER
  // Exchanges 64 to 319 keep theirs until exchange 320 waits. They then
  // come back in random order, one a cycle where the port takes them,
  // while the waits lift one by one and the copy starts.
  hold_acks(64, 319);
  send_batches(5, 64);
  expect_tag_wait(320, 2000, "acknowledgments held");
  u_distributor.longest_ack_run = 0;
  release_acks(64, 319, 0);
  wait_quiet(100000, "acknowledgments released together");
  $display("tags: longest run of acknowledgments on consecutive cycles %0d",
           u_distributor.longest_ack_run);
  check_quiet_registers();

  // STORE WRAP AND SHARED TAGS
  // From entry 64, batches of 50, 50, 50, 50 and 26 end at entry 289, and
  // a batch of 40 runs from entry 290 on to entry 9. The first
  // acknowledgment of the exchanges at entries 255, 256, 300 and 319 is
  // held until the exchange 64 entries after the last of them, in the next
  // pass, has sent its requests, and the four return last first.
  base = model.exchanges.size();
  if (base % ENTRIES != 64) begin
    fail($sformatf("store wrap case starts at entry %0d, planned 64", base % ENTRIES));
  end
  u_distributor.hold_request[request_number(base + 191, 0)] = 1;
  u_distributor.hold_request[request_number(base + 192, 0)] = 1;
  u_distributor.hold_request[request_number(base + 236, 0)] = 1;
  u_distributor.hold_request[request_number(base + 255, 0)] = 1;

  // Exchange 244 (entry 308) keeps both. After the first four return, the
  // copy stops at it and exchange 500 (entry 244), which has its tag, waits
  // with five slots in use. A ring reset and a stale acknowledgment come
  // during the wait, and then the held pair returns frame B first.
  hold_acks(base + 244, base + 244);
  send_batches(4, 50);
  send_batches(1, 26);
  send_batches(1, 40);
  send_batches(6, 64);
  wait_requests(2 * (base + 320), "acknowledgments across the wrap");
  wait_cycles(500);
  u_distributor.release_requests(request_number(base + 255, 0), request_number(base + 255, 0), 0);
  wait_cycles(20);
  u_distributor.release_requests(request_number(base + 236, 0), request_number(base + 236, 0), 0);
  wait_cycles(20);
  u_distributor.release_requests(request_number(base + 191, 0), request_number(base + 192, 0), 20);
  expect_tag_wait(base + 500, 2000, "shared tag");
  pulse_ring_reset();
  send_stale_ack(8'(base + 245), "in a tag wait");
  wait_cycles(2000);
  if (model.next_request != 2 * (base + 500)) begin
    fail($sformatf("%0d invalidation requests after a ring reset in a tag wait, expected %0d",
                   model.next_request, 2 * (base + 500)));
  end
  u_distributor.release_requests(request_number(base + 244, 1), request_number(base + 244, 1), 0);
  wait_cycles(50);
  u_distributor.release_requests(request_number(base + 244, 0), request_number(base + 244, 0), 0);
  wait_quiet(200000, "shared tag");
  check_quiet_registers();
  check_memory();

  // RELEASE AROUND THE TAG CHECK
  // Eight full batches S0 to S7 from an idle block. The acknowledgments of
  // S0 exchanges 30 to 54 are released while the copy works on S0, with
  // the scoreboard busy, and those of S2 exchanges 0 to 24 while the copy
  // waits for them, with the scoreboard idle.
  base = model.exchanges.size();
  hold_acks(base + 30, base + 54);
  hold_acks(base + 128, base + 152);
  send_batches(8, 64);
  sweep_tag_release(base + 30, 25, "release with the copy running");
  sweep_tag_release(base + 128, 25, "release with the copy waiting");
  wait_quiet(200000, "release around the tag check");
  check_quiet_registers();
  check_memory();

  hold_past_tag_check();
  sweep_append_after_reset(40);
  sweep_append_at_tag_check(-8, 8);
endtask

// LONG SHOOTDOWN
// Twelve full batches at a round trip of 30,000 cycles. The rate is taken
// from the remap updates over the second pass of the store (exchanges 320
// to 639), when every tag has been used at least once before.
task automatic test_long_shootdown();
  int first;
  real rate;

  configure_default();
  power_up();
  reg_write(BATCH_TIMEOUT, 0);
  // The memory's first beat transfers one cycle after its latency setting,
  // so each target answers exactly at its lead, counted from the AR transfer
  // to the first R beat.
  set_reads(100, 60);
  u_memory.latency_cxl = 99;
  u_memory.latency_ddr = 59;
  u_distributor.round_trip = 30000;
  u_distributor.jitter = 0;
  polling = 1;
  lean_polling = 1;
  first = remap_count;
  send_batches(12, 64);
  wait_quiet(400000, "long shootdown");

  rate = real'(remap_cycle[first + 2 * ENTRIES - 1] - remap_cycle[first + ENTRIES - 1]) / real'(ENTRIES);
  $display("FIGURE long_shootdown_first_pass %0.2f",
           real'(remap_cycle[first + ENTRIES - 1] - remap_cycle[first + 63]) / real'(ENTRIES - 64));
  $display("FIGURE long_shootdown_copy_cycles_per_exchange %0.2f",
           model.copy_rate(ENTRIES - 1, 2 * ENTRIES - 1));
  $display("FIGURE long_shootdown_cycles_per_exchange %0.2f", rate);
  if (rate > 128.5) begin
    fail($sformatf("full batches at a round trip of 30,000 cycles run at %0.2f cycles per exchange",
                   rate));
  end
  check_quiet_registers();
  check_memory();
endtask

// TESTS SHARING A RUN
// Sign-off takes at most 12 runs, so +first=NAME runs a test ahead of the
// run's own, which starts again from its power-up. The peers and the
// status service go back to their defaults in between.
task automatic run_first(string name);
  case (name)
    "tags": test_tags();
    "long_shootdown": test_long_shootdown();
    default: fail($sformatf("unknown test %s", name));
  endcase
  stop_polling();
  lean_polling = 0;
  excuse_errors = 0;
  u_distributor.round_trip = 20;
  u_distributor.jitter = 10;
  u_distributor.ready_percent = 100;
  u_distributor.ack_percent = 100;
  u_distributor.hold_after = -1;
  u_distributor.hold_request.delete();
  u_distributor.stall_after = -1;
  u_distributor.second_delay = 0;
  u_memory.jitter = 0;
  u_memory.interleave = 0;
  u_memory.arready_percent = 100;
  u_memory.awready_percent = 100;
  u_memory.wready_percent = 100;
  u_memory.rvalid_percent = 100;
  u_memory.bvalid_percent = 100;
  u_memory.wready_gap_every = 0;
  u_policy.valid_percent = 100;
  u_policy.ready_percent = 100;
  u_ring.other_percent = 0;
  u_ring.ready_percent = 100;
  note($sformatf("%s done, the run's own test follows", name));
endtask
