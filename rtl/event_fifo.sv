// Small event queue with a register at its output.
module event_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       out_ready,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // The output register holds the oldest event and a circular buffer of
  // DEPTH-1 entries the rest. A push is always written at the buffer tail,
  // and the tail moves only when the event did not go straight to the output.
  localparam int SLOTS = DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int INDEX_WIDTH = SLOTS > 1 ? $clog2(SLOTS) : 1;

  logic [WIDTH-1:0]       slot [SLOTS];
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0] stored;
  logic                   stored_any;
  logic                   output_free;
  logic                   refill;
  logic                   bypass;
  logic                   keep;

  assign output_free = ~out_valid | out_ready;
  assign refill = output_free & stored_any;
  assign bypass = push & output_free & ~stored_any;
  assign keep = push & ~bypass;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    next_index = index == INDEX_WIDTH'(SLOTS - 1) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      stored_any <= 1'b0;
      out_valid <= 1'b0;
      count <= '0;
    end else begin
      if (keep) begin
        tail <= next_index(tail);
      end
      if (refill) begin
        head <= next_index(head);
      end
      stored <= stored + COUNT_WIDTH'(keep) - COUNT_WIDTH'(refill);
      stored_any <= keep | (stored_any & ~(refill & (stored == COUNT_WIDTH'(1))));
      if (output_free) begin
        out_valid <= stored_any | push;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(out_valid & out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[tail] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (stored_any || push)) begin
      out_data <= stored_any ? slot[head] : push_data;
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!reset_n) keep |-> stored < COUNT_WIDTH'(SLOTS) || refill)
    else $error("event_fifo: push while full");
`endif

endmodule
