// CORE RESET ACROSS A REGISTER ACCESS
// A core reset starts in each core cycle from the posting of a register
// access until well after its response, writes at even offsets and reads at
// odd ones. The sweep is bounded by the response, not by a cycle count, so
// that it covers the whole crossing at any core period: it ends once
// SWEEP_PAST_RESPONSE resets in a row have started after the response came
// back. A request that the node takes only after the reset is an access
// after it.
localparam int SWEEP_PAST_RESPONSE = 16;
localparam int SWEEP_LIMIT = 600;

realtime core_fall_time = 0.0;

always @(negedge rst_core_n) begin
  core_fall_time = $realtime;
end

task automatic sweep_core_reset();
  int offset;
  int past_response;
  int overlapped;
  realtime longest;

  offset = 0;
  past_response = 0;
  overlapped = 0;
  longest = 0.0;
  while (past_response < SWEEP_PAST_RESPONSE && offset < SWEEP_LIMIT) begin
    bit write;
    bit lost;
    bit error;
    logic [31:0] data;
    logic [31:0] value;
    realtime posted;
    realtime taken;
    realtime answered;
    realtime released;
    write = offset % 2 == 0;
    value = 32'h0000_1111 * 32'(offset % 15 + 1);
    posted = $realtime;
    fork
      begin
        u_ring.timed_access(write, write ? READ_LEAD : ID, value, lost, error, data, taken);
        answered = $realtime;
      end
      begin
        wait_cycles(offset);
        pulse_core_reset();
        released = $realtime;
      end
    join
    if (lost || (!error && !write && data !== ID_VALUE)) begin
      fail($sformatf("access across a core reset at core cycle %0d: lost %b error %b data %h",
                     offset, lost, error, data));
    end

    // An access answered before the reset began never met it
    if (core_fall_time > answered) begin
      past_response++;
      if (error) begin
        fail($sformatf("access answered before a core reset at core cycle %0d gets an error",
                       offset));
      end
    end else begin
      past_response = 0;
      if (taken > 0.0 && core_fall_time >= taken) begin
        overlapped++;
      end
    end
    if (answered - posted > longest) begin
      longest = answered - posted;
    end

    if (write && !error && taken > released) begin
      expect_after_reset(READ_LEAD, value);
    end else begin
      expect_after_reset(READ_LEAD, READ_LEAD_RESET);
    end
    end_excuse();
    reg_write(READ_LEAD, READ_LEAD_RESET);
    offset++;
  end

  $display("core reset sweep: %0d core cycles of %0.3f ns, %0d resets while the node held the access, longest access %0.1f ns",
           offset, core_period, overlapped, longest);
  if (past_response < SWEEP_PAST_RESPONSE) begin
    fail($sformatf("core reset sweep still within the access after %0d core cycles", offset));
  end
endtask
