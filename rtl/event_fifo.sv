// Small event queue whose head entry drives the outputs from registers.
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

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] target;
  logic             pop;
  logic             accepted;

  assign pop = out_ready & occupied[0];
  assign shifted = pop ? occupied >> 1 : occupied;
  assign accepted = push & ~shifted[DEPTH-1];

  // First free entry after the shift
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        target[i] = push & ~shifted[0];
      end else begin
        target[i] = push & ~shifted[i] & shifted[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
      count <= '0;
    end else begin
      occupied <= shifted | target;
      count <= count + COUNT_WIDTH'(accepted) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (target[i]) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  assign out_valid = occupied[0];
  assign out_data = entry[0];

`ifndef SYNTHESIS
  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!reset_n) push |-> ~shifted[DEPTH-1])
    else $error("event_fifo: push while full");
`endif

endmodule
