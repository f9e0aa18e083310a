module ring_master_model
  import jarnsaxa_model_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [5:0]  node_id,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [63:0] ring_out_data
);

  typedef struct {
    logic [63:0] flit;
    int access;
  } flit_t;

  typedef struct {
    bit lost;
    bit error;
    logic [31:0] data;
    realtime taken;
  } result_t;

  // SETTINGS
  int other_percent = 0;
  int ready_percent = 100;

  // STATE
  flit_t send_queue [$];
  flit_t expected [$];
  flit_t presented;
  result_t results [int];
  realtime taken_time [int];
  int next_access = 0;
  int forwarded = 0;
  int responses = 0;
  bit waiting = 0;
  bit presenting = 0;
  bit taken = 0;
  bit [1:0] forward_due = 0;
  logic [63:0] forward_flit [2];
  logic [63:0] last_data;

  function automatic logic [63:0] other_flit();
    logic [5:0] node;
    logic [63:0] flit;
    node = 6'(random_word());
    if (node == node_id) begin
      node = node + 6'd1;
    end
    flit = {random_word(), random_word()};
    flit[60] = 0;
    flit[53:48] = 0;
    if (chance(50)) begin
      // another node's request
      flit[63] = 0;
      flit[61] = 0;
      flit[59:54] = node;
    end else begin
      // a response, ours included, which is never taken
      flit[63] = 1;
      flit[59:54] = chance(30) ? node_id : node;
    end
    return flit;
  endfunction

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                        output bit lost, output bit error, output logic [31:0] read_data);
    realtime taken;
    timed_access(write, address, write_data, lost, error, read_data, taken);
  endtask

  // Also returns when the node took the request, 0 if it never did
  task automatic timed_access(input bit write, input logic [15:0] address,
                              input logic [31:0] write_data, output bit lost, output bit error,
                              output logic [31:0] read_data, output realtime taken);
    flit_t item;
    int number;
    number = next_access;
    next_access++;
    item.flit = request_flit(write, node_id, address, write_data);
    item.access = number;
    send_queue.push_back(item);
    while (!results.exists(number)) begin
      @(posedge clk);
    end
    lost = results[number].lost;
    error = results[number].error;
    read_data = results[number].data;
    taken = taken_time.exists(number) ? taken_time[number] : 0.0;
    results.delete(number);
    taken_time.delete(number);
  endtask

  function automatic void check_output(logic [63:0] flit);
    flit_t item;
    result_t result;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected ring flit %h", flit));
      return;
    end
    item = expected.pop_front();
    if (item.access < 0) begin
      if (flit !== item.flit) begin
        fail($sformatf("forwarded ring flit %h, expected %h", flit, item.flit));
      end
      forwarded++;
      return;
    end
    if (flit[63] !== 1'b1 || flit[62] !== item.flit[62] || flit[60] !== 1'b0 || flit[53:48] !== 6'b0
        || flit[59:54] !== item.flit[59:54] || flit[47:32] !== item.flit[47:32]) begin
      fail($sformatf("ring response %h to request %h", flit, item.flit));
    end
    result.lost = 0;
    result.error = flit[61];
    result.data = flit[31:0];
    if (flit[61] === 1'b1 && flit[31:0] !== 32'h0) begin
      fail($sformatf("ring error response %h carries data", flit));
    end
    if (flit[61] === 1'b0 && item.flit[62] && flit[31:0] !== item.flit[31:0]) begin
      fail($sformatf("ring write response %h does not echo %h", flit, item.flit));
    end
    if (flit[61] === 1'bx) begin
      fail($sformatf("ring response %h with unknown error bit", flit));
    end
    results[item.access] = result;
    responses++;
    note($sformatf("ring response %h", flit));
  endfunction

  // A ring reset loses every flit inside the node
  function automatic void drop_in_reset();
    result_t result;
    result.lost = 1;
    result.error = 0;
    result.data = 0;
    foreach (expected[i]) begin
      if (expected[i].access >= 0) begin
        results[expected[i].access] = result;
      end
    end
    expected.delete();
  endfunction

  always @(posedge clk) begin
    if (!reset_n) begin
      drop_in_reset();

      // A two-state random start may leave ring_in_valid high without a flit
      if (presenting) begin
        send_queue.push_front(presented);
      end
      presenting = 0;
      ring_in_valid <= 0;
      ring_out_ready <= 0;
      waiting <= 0;
      taken <= 0;
      forward_due <= 0;
    end else begin
      if (waiting && (ring_out_valid !== 1'b1 || ring_out_data !== last_data)) begin
        fail("ring output changed or dropped before ring_out_ready");
      end
      waiting <= ring_out_valid === 1'b1 && !ring_out_ready;
      last_data <= ring_out_data;

      // A flit for another node is presented in the ring cycle after the one
      // in which it was taken, so we see it on the second edge.
      if (forward_due[1] && (ring_out_valid !== 1'b1 || ring_out_data !== forward_flit[1])) begin
        fail($sformatf("flit %h not forwarded in the ring cycle after it was taken", forward_flit[1]));
      end
      forward_due[0] <= ring_in_valid && ring_in_ready && presented.access < 0 && expected.size() == 0;
      forward_flit[0] <= presented.flit;
      forward_due[1] <= forward_due[0];
      forward_flit[1] <= forward_flit[0];

      if (ring_out_valid && ring_out_ready) begin
        check_output(ring_out_data);
      end
      ring_out_ready <= chance(ready_percent);

      // The node takes at most one flit every two ring cycles
      if (taken && ring_in_ready !== 1'b0) begin
        fail("ring_in_ready high in the cycle after a flit was taken");
      end
      taken <= ring_in_valid && ring_in_ready;
      if (ring_in_valid && ring_in_ready) begin
        expected.push_back(presented);
        if (presented.access >= 0) begin
          taken_time[presented.access] = $realtime;
          note($sformatf("ring request %h taken", presented.flit));
        end
      end
      if (chance(other_percent)) begin
        flit_t item;
        item.flit = other_flit();
        item.access = -1;
        send_queue.push_back(item);
      end
      if (!ring_in_valid || ring_in_ready) begin
        if (send_queue.size() > 0) begin
          presented = send_queue.pop_front();
          presenting = 1;
          ring_in_valid <= 1;
          ring_in_data <= presented.flit;
        end else begin
          presenting = 0;
          ring_in_valid <= 0;
          ring_in_data <= {random_word(), random_word()};
        end
      end
    end
  end

endmodule
