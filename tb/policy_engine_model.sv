module policy_engine_model
  import jarnsaxa_model_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  input  logic         remap_valid,
  output logic         remap_ready,
  input  logic [95:0]  remap_data
);

  typedef struct {
    descriptor_t descriptor;
    logic [30:0] reserved;
    int gap;
  } queued_t;

  // SETTINGS
  int valid_percent = 100;
  int ready_percent = 100;

  // STATE
  queued_t queue [$];
  descriptor_t presented;
  longint cycle = 0;
  longint last_remap_cycle = 0;
  int sent = 0;
  int remaps = 0;
  int gap = 0;
  bit waiting = 0;
  logic [95:0] last_data;

  function automatic void send(descriptor_t descriptor, int gap_cycles = 0);
    queued_t item;
    item.descriptor = descriptor;
    item.reserved = 31'(random_word());
    item.gap = gap_cycles;
    queue.push_back(item);
  endfunction

  function automatic bit empty();
    return queue.size() == 0 && !desc_valid;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!reset_n) begin
      queue.delete();
      desc_valid <= 0;
      remap_ready <= 0;
      waiting <= 0;
      gap = 0;
    end else begin
      // REMAP PORT
      if (waiting && (remap_valid !== 1'b1 || remap_data !== last_data)) begin
        fail("remap update changed or dropped before remap_ready");
      end
      if (remap_valid === 1'b1 && !waiting) begin
        model.check_remap(remap_data, 0);
      end
      if (remap_valid && remap_ready) begin
        model.check_remap(remap_data, 1);
        remaps++;
        last_remap_cycle = cycle;
      end
      waiting <= remap_valid === 1'b1 && !remap_ready;
      last_data <= remap_data;
      remap_ready <= chance(ready_percent);

      // DESCRIPTOR PORT
      if (desc_valid && desc_ready) begin
        model.accept(presented, cycle);
        sent++;
      end
      if (!desc_valid || desc_ready) begin
        if (gap > 0) begin
          gap--;
          desc_valid <= 0;
          desc_data <= {4{random_word()}};
        end else if (queue.size() > 0 && queue[0].gap > 0) begin
          gap = queue[0].gap - 1;
          queue[0].gap = 0;
          desc_valid <= 0;
          desc_data <= {4{random_word()}};
        end else if (queue.size() > 0 && chance(valid_percent)) begin
          queued_t item;
          item = queue.pop_front();
          presented = item.descriptor;
          desc_valid <= 1;
          desc_data <= pack_descriptor(item.descriptor, item.reserved);
        end else begin
          desc_valid <= 0;
          desc_data <= {4{random_word()}};
        end
      end
    end
  end

endmodule
