module invalidation_distributor_model
  import jarnsaxa_model_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        inval_req_valid,
  output logic        inval_req_ready,
  input  logic [47:0] inval_req_data,
  output logic        inval_ack_valid,
  input  logic        inval_ack_ready,
  output logic [7:0]  inval_ack_data
);

  typedef struct {
    logic [7:0] tag;
    int number;                              // request count at acceptance
    longint due;
    bit stale;
    bit presented;
  } pending_t;

  // SETTINGS
  int round_trip = 20;
  int jitter = 10;
  int ready_percent = 100;
  int ack_percent = 100;
  int hold_after = -1;
  int second_delay = 0;
  int stall_after = -1;                      // inval_req_ready low after this request
  int stall_cycles = 0;
  bit hold_request [int];                    // acknowledgments that wait for a release call

  // STATE
  pending_t pending [$];
  logic [7:0] stale_tags [$];
  longint cycle = 0;
  int requests = 0;
  int acks = 0;
  int ack_run = 0;
  int longest_ack_run = 0;
  longint stall_until = 0;
  bit held = 0;
  bit waiting = 0;
  bit presented_stale = 0;
  logic [47:0] last_data;

  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;

  // Acknowledgments of requests after hold_after wait for this call
  function automatic void release_acks();
    foreach (pending[i]) begin
      if (pending[i].due == HELD) begin
        pending[i].due = cycle + longint'(round_trip);
      end
    end
    hold_after = -1;
  endfunction

  function automatic bit any_stale();
    foreach (pending[i]) begin
      if (pending[i].stale) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Held acknowledgments of requests first to last become due spacing
  // cycles apart in request order, or all at once in any order with a
  // spacing of 0
  function automatic void release_requests(int first, int last, int spacing);
    int position;
    position = 0;
    foreach (pending[i]) begin
      if (pending[i].due == HELD && !pending[i].stale && pending[i].number >= first
          && pending[i].number <= last) begin
        pending[i].due = cycle + longint'(spacing * position);
        position++;
      end
    end
    foreach (hold_request[number]) begin
      if (number >= first && number <= last) begin
        hold_request.delete(number);
      end
    end
  endfunction

  // Any due acknowledgment may go next, so they return out of order
  function automatic int choose_ack();
    int candidates [$];
    foreach (pending[i]) begin
      if (!pending[i].stale && !pending[i].presented && pending[i].due <= cycle) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!reset_n) begin
      // Held acknowledgments are dropped with the rest
      foreach (pending[i]) begin
        pending[i].stale = 1;
        if (pending[i].due == HELD) begin
          pending[i].due = cycle;
        end
      end
      hold_request.delete();
      stall_until = 0;
      stale_tags.delete();
      held <= 1;
      waiting <= 0;
      inval_req_ready <= 0;
      inval_ack_valid <= 0;
    end else begin
      if (waiting && (inval_req_valid !== 1'b1 || inval_req_data !== last_data)) begin
        fail("invalidation request changed or dropped before inval_req_ready");
      end
      waiting <= inval_req_valid === 1'b1 && !inval_req_ready;
      last_data <= inval_req_data;

      if (inval_req_valid && inval_req_ready) begin
        pending_t item;

        // The first request of an exchange never reuses a tag with an acknowledgment owed
        if (model.next_request % 2 == 0) begin
          foreach (pending[i]) begin
            if (!pending[i].stale && pending[i].tag == inval_req_data[47:40]) begin
              fail($sformatf("invalidation request %h while an acknowledgment of tag %h is owed",
                             inval_req_data, pending[i].tag));
              break;
            end
          end
        end
        model.check_request(inval_req_data);
        item.tag = inval_req_data[47:40];
        item.number = requests;
        item.due = cycle + longint'(round_trip + random_range(0, jitter));

        // Requests come in pairs, frame A then frame B of one exchange
        if (requests % 2 == 1) begin
          item.due += longint'(second_delay);
        end
        if ((hold_after >= 0 && requests >= hold_after) || hold_request.exists(requests)) begin
          item.due = HELD;
        end
        if (requests == stall_after) begin
          stall_until = cycle + longint'(stall_cycles);
        end
        item.stale = 0;
        item.presented = 0;
        pending.push_back(item);
        requests++;
      end

      if (inval_ack_valid && inval_ack_ready) begin
        model.acknowledge(inval_ack_data);
        acks++;
        ack_run++;
        if (ack_run > longest_ack_run) begin
          longest_ack_run = ack_run;
        end
        if (presented_stale) begin
          void'(stale_tags.pop_front());
        end else begin
          foreach (pending[i]) begin
            if (pending[i].presented) begin
              pending.delete(i);
              break;
            end
          end
        end
      end

      if (!(inval_ack_valid && inval_ack_ready)) begin
        ack_run = 0;
      end

      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].stale && pending[i].due <= cycle) begin
          pending.delete(i);
        end
      end
      if (held && !any_stale()) begin
        held <= 0;
      end

      if (held) begin
        inval_req_ready <= 0;
        inval_ack_valid <= 0;
      end else begin
        inval_req_ready <= cycle >= stall_until && chance(ready_percent);
        if (!inval_ack_valid || inval_ack_ready) begin
          int index;
          index = chance(ack_percent) ? choose_ack() : -1;
          if (stale_tags.size() > 0) begin
            inval_ack_valid <= 1;
            inval_ack_data <= stale_tags[0];
            presented_stale <= 1;
          end else if (index >= 0) begin
            inval_ack_valid <= 1;
            inval_ack_data <= pending[index].tag;
            presented_stale <= 0;
            pending[index].presented = 1;
          end else begin
            inval_ack_valid <= 0;
            inval_ack_data <= 8'hxx;
          end
        end
      end
    end
  end

endmodule
