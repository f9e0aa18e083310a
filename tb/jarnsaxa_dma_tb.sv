// The derivative's top is chosen with a bench define
`ifndef DUT_MODULE
`define DUT_MODULE jarnsaxa_dma
`endif

module jarnsaxa_dma_tb;
  import jarnsaxa_model_pkg::*;

  // The bench keeps its own copy of the timeout's reset value, because this
  // module's static initializers can run before the package's, and some of
  // them start from it.
  logic [31:0] BATCH_TIMEOUT_RESET = batch_timeout_reset();

  // CLOCKS AND RESETS
  real core_period = 1.0;
  real ring_period = 10.0;
  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  bit peers_enabled = 1;
  logic [5:0] node_id = 6'd13;
  string test_name = "workload";
  int unsigned seed = 1;

  // DUT PORTS
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         remap_valid;
  logic         remap_ready;
  logic [95:0]  remap_data;
  logic         inval_req_valid;
  logic         inval_req_ready;
  logic [47:0]  inval_req_data;
  logic         inval_ack_valid;
  logic         inval_ack_ready;
  logic [7:0]   inval_ack_data;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [51:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [51:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [63:0]  ring_out_data;
  logic         scan_en = 0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  `DUT_MODULE dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .remap_valid     (remap_valid),
    .remap_ready     (remap_ready),
    .remap_data      (remap_data),
    .inval_req_valid (inval_req_valid),
    .inval_req_ready (inval_req_ready),
    .inval_req_data  (inval_req_data),
    .inval_ack_valid (inval_ack_valid),
    .inval_ack_ready (inval_ack_ready),
    .inval_ack_data  (inval_ack_data),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arlock    (m_axi_arlock),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arqos     (m_axi_arqos),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awlock    (m_axi_awlock),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_awqos     (m_axi_awqos),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .ring_node_id    (node_id),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PEERS
  // The peers share the core reset, as the integration rules ask
  wire peer_core_reset_n = rst_core_n && peers_enabled;
  wire peer_ring_reset_n = rst_ring_n && peers_enabled;

  policy_engine_model u_policy (
    .clk         (clk_core),
    .reset_n     (peer_core_reset_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .remap_valid (remap_valid),
    .remap_ready (remap_ready),
    .remap_data  (remap_data)
  );

  invalidation_distributor_model u_distributor (
    .clk             (clk_core),
    .reset_n         (peer_core_reset_n),
    .inval_req_valid (inval_req_valid),
    .inval_req_ready (inval_req_ready),
    .inval_req_data  (inval_req_data),
    .inval_ack_valid (inval_ack_valid),
    .inval_ack_ready (inval_ack_ready),
    .inval_ack_data  (inval_ack_data)
  );

  axi_memory_model u_memory (
    .clk     (clk_core),
    .reset_n (peer_core_reset_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awqos   (m_axi_awqos),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp)
  );

  ring_master_model u_ring (
    .clk            (clk_ring),
    .reset_n        (peer_ring_reset_n),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  // CLOCK GENERATION
  initial begin
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(0.37 + 0.05 * real'(seed % 7));
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // PORT CHECKS
  longint core_cycle = 0;
  int core_reset_age = 0;
  int core_release_age = 0;
  int ring_reset_age = 0;
  int ring_release_age = 0;
  bit core_seen_reset = 0;
  bit ring_seen_reset = 0;
  int remap_count = 0;
  longint remap_cycle [$];
  int core_reset_count = 0;
  bit excuse_errors = 0;
  int next_record = 0;
  bit pop_uncertain = 0;
  bit polling = 0;
  bit polling_busy = 0;
  bit lean_polling = 0;
  int records_seen = 0;
  int wrong_pops = 0;
  int data_error_records = 0;
  bit core_reset_acted = 0;
  bit ring_reset_acted = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    model.now = core_cycle;
    if (!rst_core_n) begin
      core_reset_age++;
      core_release_age = 0;
      core_seen_reset = 1;
      if (core_reset_age >= 4) begin
        core_reset_acted = 1;
      end
    end else begin
      core_reset_age = 0;
      core_release_age++;
    end

    // No core port accepts or offers a transfer while the core is in reset
    if (core_reset_age >= 4) begin
      if ({desc_ready, remap_valid, inval_req_valid, inval_ack_ready, m_axi_arvalid, m_axi_rready,
           m_axi_awvalid, m_axi_wvalid, m_axi_bready} !== 9'b0) begin
        fail($sformatf("core port active in reset: desc_ready %b remap_valid %b inval_req_valid %b inval_ack_ready %b arvalid %b rready %b awvalid %b wvalid %b bready %b",
                       desc_ready, remap_valid, inval_req_valid, inval_ack_ready, m_axi_arvalid,
                       m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
      end
    end

    if (core_seen_reset && rst_core_n && core_release_age >= 1) begin
      if ($isunknown({desc_ready, remap_valid, inval_req_valid, inval_ack_ready, m_axi_arvalid,
                      m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready})) begin
        fail("core control output unknown after reset");
      end
      if (m_axi_arlen !== 8'd15 || m_axi_arsize !== 3'b110 || m_axi_arburst !== 2'b01
          || m_axi_arlock !== 1'b0 || m_axi_awlen !== 8'd15 || m_axi_awsize !== 3'b110
          || m_axi_awburst !== 2'b01 || m_axi_awlock !== 1'b0 || m_axi_wstrb !== '1) begin
        fail("constant AXI field differs from its value");
      end
    end

    if (remap_valid && remap_ready && rst_core_n) begin
      remap_count++;
      remap_cycle.push_back(core_cycle);
    end
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_reset_age++;
      ring_release_age = 0;
      ring_seen_reset = 1;
      if (ring_reset_age >= 4) begin
        ring_reset_acted = 1;
      end
    end else begin
      ring_reset_age = 0;
      ring_release_age++;
    end
    if (ring_reset_age >= 4 && {ring_in_ready, ring_out_valid} !== 2'b00) begin
      fail($sformatf("ring port active in reset: ring_in_ready %b ring_out_valid %b", ring_in_ready,
                     ring_out_valid));
    end
    if (ring_seen_reset && rst_ring_n && ring_release_age >= 1
        && $isunknown({ring_in_ready, ring_out_valid})) begin
      fail("ring control output unknown after reset");
    end
  end

  // ASSERTION CONTROL
  // The design's assertions are switched off until both synchronized resets
  // have reached its registers, since they would judge the random or unknown
  // start state. Four cycles of each clock cover the two synchronizer stages.
  initial begin
    $assertoff;
    wait (core_reset_acted && ring_reset_acted);
    $asserton;
    note("assertions on");
  end

  // The model and the status service restart with the core
  always @(negedge rst_core_n) begin
    if (peers_enabled) begin
      model.core_reset();
      next_record = 0;
      pop_uncertain = 0;
      core_reset_count++;
    end
  end

  // REGISTER ACCESS

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output bit lost, output bit error, output logic [31:0] read_data);
    u_ring.access(write, address, data, lost, error, read_data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit lost;
    bit error;
    reg_access(0, address, 0, lost, error, data);
    if (lost || error) begin
      fail($sformatf("read of %h: lost %b error %b", address, lost, error));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit lost;
    bit error;
    logic [31:0] echo;
    reg_access(1, address, data, lost, error, echo);
    if (lost || error) begin
      fail($sformatf("write of %h to %h: lost %b error %b", data, address, lost, error));
    end

    // Settings that the model follows
    if (address == BATCH_TIMEOUT) begin
      model.batch_timeout = data[15:0];
    end
    if (address == AXI_ATTR) begin
      model.axi_attr = data & 32'h00F7_FF7F;
    end
    if (address == READ_LEAD) begin
      model.read_lead = data[15:0];
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [15:0] address,
                                  input logic [31:0] data, input string what);
    bit lost;
    bit error;
    logic [31:0] read_data;
    reg_access(write, address, data, lost, error, read_data);
    if (lost || !error) begin
      fail($sformatf("%s at %h: lost %b error %b, expected an error response", what, address, lost,
                     error));
    end
  endtask

  // BATCH STATUS SERVICE

  task automatic service_status();
    logic [31:0] head;
    logic [31:0] expected;
    logic [31:0] again;
    logic [31:0] echo;
    logic [31:0] word;
    logic [63:0] mask;
    bit lost;
    bit error;
    int resets;

    resets = core_reset_count;
    reg_access(0, BSTAT_HEAD, 0, lost, error, head);
    if (resets != core_reset_count || lost) begin
      return;
    end
    if (error) begin
      if (!excuse_errors) begin
        fail("BSTAT_HEAD read answered with an error");
      end
      return;
    end
    if (head[31] !== 1'b1) begin
      if (head !== 32'h0) begin
        fail($sformatf("BSTAT_HEAD reads %h with the queue empty", head));
      end
      return;
    end

    // A lost pop may or may not have taken effect
    if (pop_uncertain && head[29:26] == 4'(next_record + 1)) begin
      next_record++;
    end
    pop_uncertain = 0;
    if (next_record >= model.batches.size()) begin
      fail($sformatf("BSTAT_HEAD %h with no batch left to report", head));
      return;
    end
    if (!model.batch_complete(next_record)) begin
      fail($sformatf("status record of batch %0d before its last response", next_record));
    end
    expected = model.record_head(next_record);
    if (head !== expected) begin
      fail($sformatf("BSTAT_HEAD reads %h, expected %h (batch %0d)", head, expected, next_record));
    end
    records_seen++;
    if (head[25]) begin
      data_error_records++;
    end

    if (head[25:23] != 0 || (!lean_polling && chance(25))) begin
      reg_access(0, BSTAT_READ_MASK_LO, 0, lost, error, word);
      mask[31:0] = word;
      if (lost || error || resets != core_reset_count) begin
        return;
      end
      reg_access(0, BSTAT_READ_MASK_HI, 0, lost, error, word);
      mask[63:32] = word;
      if (lost || error || resets != core_reset_count) begin
        return;
      end
      if (mask !== model.record_mask(next_record, 0)) begin
        fail($sformatf("read mask of batch %0d reads %h, expected %h", next_record, mask,
                       model.record_mask(next_record, 0)));
      end
      reg_access(0, BSTAT_DATA_MASK_LO, 0, lost, error, word);
      mask[31:0] = word;
      if (lost || error || resets != core_reset_count) begin
        return;
      end
      reg_access(0, BSTAT_DATA_MASK_HI, 0, lost, error, word);
      mask[63:32] = word;
      if (lost || error || resets != core_reset_count) begin
        return;
      end
      if (mask !== model.record_mask(next_record, 1)) begin
        fail($sformatf("data mask of batch %0d reads %h, expected %h", next_record, mask,
                       model.record_mask(next_record, 1)));
      end
    end

    // A pop with another number leaves the head in place
    if (!lean_polling && chance(15)) begin
      reg_access(1, BSTAT_POP, {28'h0, head[29:26] + 4'(random_range(1, 15))}, lost, error, echo);
      if (lost || error || resets != core_reset_count) begin
        return;
      end
      reg_access(0, BSTAT_HEAD, 0, lost, error, again);
      if (lost || error || resets != core_reset_count) begin
        return;
      end
      if (again !== head) begin
        fail($sformatf("pop with a wrong number changed BSTAT_HEAD from %h to %h", head, again));
      end
      wrong_pops++;
    end

    if (model.pops_possible < next_record + 1) begin
      model.pops_possible = next_record + 1;
    end
    reg_access(1, BSTAT_POP, {28'h0, head[29:26]}, lost, error, echo);
    if (resets != core_reset_count) begin
      return;
    end
    if (lost) begin
      pop_uncertain = 1;
    end else if (error) begin
      if (!excuse_errors) begin
        fail("BSTAT_POP answered with an error");
      end
      pop_uncertain = 1;
    end else begin
      next_record++;
    end
  endtask

  // Counters read in mid-traffic lie between the model's counts when the
  // access was sent and when its response came back.
  task automatic check_live_counter(input logic [15:0] address, input string name);
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] data;
    bit lost;
    bit error;
    int resets;
    resets = core_reset_count;
    lower = live_count(address);
    reg_access(0, address, 0, lost, error, data);
    upper = live_count(address);
    if (lost || error || resets != core_reset_count) begin
      return;
    end
    if (data < lower || data > upper) begin
      fail($sformatf("%s reads %0d in mid-traffic, expected %0d to %0d", name, data, lower, upper));
    end
  endtask

  function automatic logic [31:0] live_count(logic [15:0] address);
    case (address)
      EXCHANGES: return model.committed_exchanges;
      BATCHES: return model.committed_batches;
      READ_ERRORS: return model.read_errors;
      WRITE_ERRORS: return model.write_errors;
      default: return 0;
    endcase
  endfunction

  // STATUS in mid-traffic: not idle while an exchange stays uncommitted
  task automatic check_live_status();
    logic [31:0] status;
    bit busy;
    bit lost;
    bit error;
    int resets;
    int committed;
    resets = core_reset_count;
    committed = model.next_remap;
    busy = committed < model.exchanges.size();
    reg_access(0, STATUS, 0, lost, error, status);
    if (lost || error || resets != core_reset_count) begin
      return;
    end
    if (status[31:7] !== 0 || status[3] !== 1'b0 || status[6:4] > 3'(BATCH_SLOTS)
        || (status[2] && !status[1])) begin
      fail($sformatf("STATUS reads %h", status));
    end
    if (busy && model.next_remap == committed && status[0] !== 1'b0) begin
      fail($sformatf("STATUS reads %h (idle) with exchange %0d not committed", status, committed));
    end
  endtask

  initial begin
    forever begin
      @(posedge clk_ring);
      if (polling && rst_ring_n && rst_core_n && ring_release_age > 4) begin
        polling_busy = 1;
        service_status();
        if (!lean_polling && chance(20)) begin
          check_live_counter(EXCHANGES, "EXCHANGES");
          check_live_counter(BATCHES, "BATCHES");
          check_live_counter(READ_ERRORS, "READ_ERRORS");
          check_live_counter(WRITE_ERRORS, "WRITE_ERRORS");
          check_live_status();
        end
        polling_busy = 0;
      end
    end
  end

  task automatic stop_polling();
    polling = 0;
    while (polling_busy) begin
      @(posedge clk_ring);
    end
  endtask

  // TRAFFIC
  logic [38:0] next_cxl_frame;
  logic [38:0] next_ddr_frame;
  logic [15:0] next_tag = 16'h0100;

  function automatic logic [39:0] fresh_frame(bit cxl);
    if (cxl) begin
      next_cxl_frame += 39'(random_range(1, 3));
      return {1'b1, next_cxl_frame};
    end
    next_ddr_frame += 39'(random_range(1, 3));
    return {1'b0, next_ddr_frame};
  endfunction

  function automatic descriptor_t make_descriptor(logic [39:0] frame_a, logic [39:0] frame_b,
                                                  logic [15:0] tag, bit last);
    descriptor_t descriptor;
    descriptor.frame_a = frame_a;
    descriptor.frame_b = frame_b;
    descriptor.tag = tag;
    descriptor.last = last;
    return descriptor;
  endfunction

  // One batch of fresh frames, closed by its last flag
  function automatic void send_batch(int count, int gap = 0);
    for (int i = 0; i < count; i++) begin
      u_policy.send(make_descriptor(fresh_frame(1), fresh_frame(0), next_tag, i == count - 1), gap);
    end
    next_tag++;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!(model.all_committed() && u_policy.empty() && (!polling || next_record == model.batches.size())
             && u_memory.outstanding() == 0)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no progress after %0d cycles (%0d of %0d exchanges committed, %0d records read)",
                       what, limit, model.next_remap, model.exchanges.size(), next_record));
        finish_test();
      end
    end
  endtask

  task automatic wait_idle_status(int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(STATUS, status);
      if (status[0] === 1'b1) begin
        return;
      end
    end
    fail($sformatf("STATUS reads %h, never idle", status));
  endtask

  // Counters and status once everything has committed and been read
  task automatic check_quiet_registers();
    wait_idle_status(50);
    reg_expect(STATUS, polling ? 32'h1 : {29'h0, model.batches.size() - next_record >= BATCH_SLOTS,
                                          model.batches.size() != next_record, 1'b1}, "STATUS");
    reg_expect(EXCHANGES, model.committed_exchanges, "EXCHANGES");
    reg_expect(BATCHES, model.committed_batches, "BATCHES");
    reg_expect(READ_ERRORS, model.read_errors, "READ_ERRORS");
    reg_expect(WRITE_ERRORS, model.write_errors, "WRITE_ERRORS");
    reg_expect(ECC_CORRECTED, model.ecc_corrected, "ECC_CORRECTED");
    reg_expect(ECC_UNCORRECTABLE, model.ecc_uncorrectable, "ECC_UNCORRECTABLE");
    reg_expect(STALE_ACKS, model.stale_acks, "STALE_ACKS");
    if (polling) begin
      reg_expect(BSTAT_HEAD, 32'h0, "BSTAT_HEAD with the queue empty");
      reg_expect(BSTAT_READ_MASK_LO, 32'h0, "BSTAT_READ_MASK_LO with the queue empty");
      reg_expect(BSTAT_READ_MASK_HI, 32'h0, "BSTAT_READ_MASK_HI with the queue empty");
      reg_expect(BSTAT_DATA_MASK_LO, 32'h0, "BSTAT_DATA_MASK_LO with the queue empty");
      reg_expect(BSTAT_DATA_MASK_HI, 32'h0, "BSTAT_DATA_MASK_HI with the queue empty");
    end
  endtask

  task automatic check_memory();
    int mismatches;
    mismatches = model.compare_memory();
    if (mismatches != 0) begin
      fail($sformatf("%0d memory lines differ", mismatches));
    end
  endtask

  // SETUP
  task automatic configure_default();
    u_memory.latency_cxl = 60;
    u_memory.latency_ddr = 40;
    u_memory.jitter = 0;
    u_memory.write_latency = 20;
    u_distributor.round_trip = 20;
    u_distributor.jitter = 10;
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_ring_n = 0;
    #100;
    rst_core_n = 1;
    rst_ring_n = 1;
    repeat (6) @(posedge clk_ring);
  endtask

  task automatic set_reads(int latency_cxl, int latency_ddr);
    u_memory.latency_cxl = latency_cxl;
    u_memory.latency_ddr = latency_ddr;
    reg_write(READ_LEAD, {16'h0, 8'(latency_ddr > 255 ? 255 : latency_ddr),
                          8'(latency_cxl > 255 ? 255 : latency_cxl)});
  endtask

  task automatic finish_test();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) begin
      limit_ns = 2000000.0;
    end
    #(limit_ns);
    fail($sformatf("watchdog expired after %0.0f ns in test %s", limit_ns, test_name));
    finish_test();
  end

  // TESTS
  `include "jarnsaxa_dma_tests.svh"
  `include "core_reset_sweep.svh"
  `include "five_slot_tests.svh"
  `include "identity_timeout_tests.svh"

  initial begin
    real period;
    string first_name;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    $timeformat(-9, 1, " ns", 0);
    trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    next_cxl_frame = 39'(random_word()) << 12;
    next_ddr_frame = 39'(random_word()) << 12;
    ring_period = 10.0 + 0.013 * real'(seed % 5);
    $display("test %s seed %0d core period %0.3f ns ring period %0.3f ns slots %0d", test_name, seed,
             core_period, ring_period, BATCH_SLOTS);

    if ($value$plusargs("first=%s", first_name)) begin
      run_first(first_name);
    end
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "hazards": test_hazards();
      "tags": test_tags();
      "long_shootdown": test_long_shootdown();
      "errors": test_errors();
      "rates": test_rates();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "stop": test_stop();
      "registers": test_registers();
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
