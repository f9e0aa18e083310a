// Pulses of one gated macro clock pin against its clock and gate enable.
module gate_pulse_check (
  input logic step,       // one edge per solver step
  input logic clk,
  input logic allowed,    // gate enable or test enable
  input logic gated_clk
);

  logic first = 1'b1;
  logic past_clk;
  logic past_allowed;
  logic past_gated_clk;

  always_ff @(posedge step) begin
    first <= 1'b0;
    past_clk <= clk;
    past_allowed <= allowed;
    past_gated_clk <= gated_clk;
  end

  // EDGES
  logic clk_rise;
  logic clk_fall;
  logic gated_rise;
  logic gated_fall;

  assign clk_rise = !first && !past_clk && clk;
  assign clk_fall = !first && past_clk && !clk;
  assign gated_rise = !first && !past_gated_clk && gated_clk;
  assign gated_fall = !first && past_gated_clk && !gated_clk;

  // PULSES
  // A pulse starts exactly at a rising clock edge after a step with the
  // gate allowed, lasts while the clock is high and ends at its falling edge.
  always_comb begin
    pulse_start : assert (gated_rise == (clk_rise && past_allowed));
    pulse_end : assert (!gated_fall || clk_fall);
    pulse_inside : assert (!gated_clk || clk);
  end

endmodule
