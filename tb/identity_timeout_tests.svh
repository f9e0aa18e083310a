// IDENTITY AND RESET TIMEOUT
// The ID fields and BATCH_TIMEOUT's reset value follow +slots and
// +metal_revision in the model package.

// Writes to BATCH_TIMEOUT taken by the node since the core reset began,
// counted at the ring input whichever part of the bench posted them
int timeout_writes = 0;

always @(negedge rst_core_n) begin
  timeout_writes = 0;
end

always @(posedge clk_ring) begin
  if (rst_ring_n === 1'b1 && ring_in_valid === 1'b1 && ring_in_ready === 1'b1
      && ring_in_data[63:62] == 2'b01 && ring_in_data[59:54] == node_id
      && ring_in_data[47:32] == BATCH_TIMEOUT) begin
    timeout_writes++;
  end
end

// Core cycles from the last accepted descriptor to the first cycle of
// inval_req_valid after it, that cycle included
int since_accept = 0;
int request_offset = -1;

always @(posedge clk_core) begin
  if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
    since_accept = 0;
    request_offset = -1;
  end else begin
    since_accept++;
  end
  if (request_offset < 0 && inval_req_valid === 1'b1) begin
    request_offset = since_accept;
  end
end

// ID and BATCH_TIMEOUT as the first two accesses after a reset. After a
// core reset the first read may still meet the reset and is repeated.
task automatic check_identity(string when, bit retry);
  bit lost;
  bit error;
  logic [31:0] id;
  logic [31:0] timeout;
  int attempts;

  attempts = 0;
  do begin
    reg_access(0, ID, 0, lost, error, id);
    attempts++;
  end while (retry && (lost || error) && attempts < 4);
  if (lost || error) begin
    fail($sformatf("ID read %s: lost %b error %b after %0d accesses", when, lost, error, attempts));
    return;
  end
  if (id[31:16] !== ID_PREFIX) begin
    fail($sformatf("ID %s reads %h, bits 31:16 %h, expected %h", when, id, id[31:16], ID_PREFIX));
  end
  if (id[15:12] !== 4'h0) begin
    fail($sformatf("ID %s reads %h, bits 15:12 %h, expected 0", when, id, id[15:12]));
  end
  if (id[11:8] !== METAL_REVISION) begin
    fail($sformatf("ID %s reads %h, metal revision (bits 11:8) %h, expected %h", when, id,
                   id[11:8], METAL_REVISION));
  end
  if (id[7:0] !== LEVEL_CODE) begin
    fail($sformatf("ID %s reads %h, level code (bits 7:0) %h, expected %h", when, id, id[7:0],
                   LEVEL_CODE));
  end

  reg_read(BATCH_TIMEOUT, timeout);
  if (timeout !== BATCH_TIMEOUT_RESET) begin
    fail($sformatf("BATCH_TIMEOUT %s reads %h, expected its reset value %h", when, timeout,
                   BATCH_TIMEOUT_RESET));
  end
endtask

// Three descriptors of one tag, 7 and 2 idle cycles apart, sent to an idle
// block. Returns the cycles from the last of them to the batch's first
// invalidation request.
task automatic timed_trickle(string what, int limit, output int offset);
  int sent;
  int waited;

  wait_quiet(50000, what);
  wait_cycles(20);
  sent = u_policy.sent;
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), next_tag, 0));
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), next_tag, 0), 7);
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), next_tag, 0), 2);
  next_tag++;
  waited = 0;
  while (u_policy.sent < sent + 3 && waited < 1000) begin
    @(posedge clk_core);
    waited++;
  end
  waited = 0;
  while (request_offset < 0 && waited < limit) begin
    @(posedge clk_core);
    waited++;
  end
  offset = request_offset;
  if (offset < 0) begin
    fail($sformatf("%s: no invalidation request %0d cycles after the last descriptor", what,
                   waited));
  end
  wait_quiet(50000, what);
  if (model.batches[$].count != 3) begin
    fail($sformatf("%s: the trickle's batch holds %0d exchanges, expected 3", what,
                   model.batches[$].count));
  end
endtask

// BATCH TIMEOUT AFTER A CORE RESET ALONE
// A trickle closes by the timeout at its reset value, counted in idle core
// cycles after the last descriptor accepted. The count is the trickle's
// first invalidation request less the close-to-request latency, which the
// same trickle gives with a written timeout just before the core reset. A
// ring reset alone afterwards leaves the timeout at its reset value.
task automatic test_reset_timeout();
  int timeout;
  int written;
  int offset_written;
  int offset_reset;
  int offset_ring;
  int latency;
  int idle;

  timeout = int'(BATCH_TIMEOUT_RESET[15:0]);
  written = timeout / 2 + 37;
  wait_quiet(50000, "before the reset timeout case");
  model.implicit_close = 0;
  polling = 1;

  // Latency from the close to the first request
  reg_write(BATCH_TIMEOUT, written);
  timed_trickle("trickle with a written timeout", 4 * timeout + 1000, offset_written);
  latency = offset_written - (written + 1);

  // Core reset alone, and no write since
  stop_polling();
  if (rst_ring_n !== 1'b1) begin
    fail("ring reset asserted before the core reset alone");
  end
  pulse_core_reset();
  check_identity("after a core reset alone", 1);
  end_excuse();
  settle_after_core_reset();
  if (model.batch_timeout != BATCH_TIMEOUT_RESET[15:0]) begin
    fail($sformatf("model timeout %0d after a core reset, expected %0d", model.batch_timeout,
                   timeout));
  end
  polling = 1;
  timed_trickle("trickle after a core reset alone", 4 * timeout + 1000, offset_reset);
  idle = offset_reset - latency;
  $display("reset timeout: %0d idle cycles at BATCH_TIMEOUT %0d after a core reset alone, first request %0d cycles after the close",
           idle, timeout, latency);
  if (idle != timeout + 1) begin
    fail($sformatf("batch closed after %0d idle cycles following a core reset alone, expected %0d (reset value %0d and one)",
                   idle, timeout + 1, timeout));
  end

  // Ring reset alone
  stop_polling();
  pulse_ring_reset();
  reg_expect(BATCH_TIMEOUT, BATCH_TIMEOUT_RESET, "BATCH_TIMEOUT after a ring reset alone");
  polling = 1;
  timed_trickle("trickle after a ring reset alone", 4 * timeout + 1000, offset_ring);
  if (offset_ring != offset_reset) begin
    fail($sformatf("first invalidation request %0d cycles after a trickle following a ring reset, %0d before it",
                   offset_ring, offset_reset));
  end

  // One tag: a gap of timeout - 1 idle cycles joins the open batch, one of
  // timeout idle cycles starts the next
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), next_tag, 0));
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), next_tag, 0), timeout - 1);
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), next_tag, 0), timeout);
  u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), next_tag, 0), 3);
  next_tag++;
  wait_quiet(50000, "gaps around the reset timeout");
  if (model.batches[$ - 1].count != 2 || model.batches[$].count != 2) begin
    fail("gaps around the reset timeout: the model did not split two and two");
  end
  if (timeout_writes != 0) begin
    fail($sformatf("%0d writes to BATCH_TIMEOUT since the core reset", timeout_writes));
  end
  check_quiet_registers();
  check_memory();
endtask
