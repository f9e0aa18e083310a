// Counts each macro clock pin's rising edges against the clk_core edges that its enable allows.
module pulse_monitor #(
  parameter int PINS = 23
) (
  input logic            clk,
  input logic            reset_n,
  input logic            descriptor_accepted,
  input logic            transfer,
  input logic [PINS-1:0] clock_pin,
  input logic [PINS-1:0] enable
);

  // RESET RELEASE
  // Counting starts at the first clk_core edge that sees the reset released
  // after it was seen asserted.
  bit seen_reset = 0;
  bit released = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      seen_reset = 1;
    end else if (reset_n === 1'b1 && seen_reset) begin
      released = 1;
    end
  end

  // UNKNOWN CLOCK PINS
  // Sampled at both edges of clk_core, and on every change of a pin.
  int unknown [PINS];

  always @(posedge clk or negedge clk) begin
    if (released) begin
      for (int pin = 0; pin < PINS; pin++) begin
        if ($isunknown(clock_pin[pin])) begin
          unknown[pin]++;
        end
      end
    end
  end

  // PULSES
  // A pulse belongs to the clk_core rising edge between the two falling
  // edges around it. Every register here is clocked on the rising edge, so
  // the values seen at a falling edge are those just before the next rising
  // edge.
  int window_pulses [PINS];

  for (genvar pin = 0; pin < PINS; pin++) begin : pins
    always @(clock_pin[pin]) begin
      if (released && $isunknown(clock_pin[pin])) begin
        unknown[pin]++;
      end
    end

    always @(posedge clock_pin[pin]) begin
      window_pulses[pin]++;
    end
  end

  // EDGE TALLY
  // The idle stretches are the edges up to the one that accepts the first
  // descriptor, and the edges after the last transfer on a core port.
  bit              counting = 0;
  logic [PINS-1:0] allowed_next;
  bit              accepted_next;
  bit              transfer_next;
  bit              descriptor_seen = 0;
  longint          edges = 0;
  longint          head_edges = 0;
  longint          tail_edges = 0;
  longint          first_descriptor_edge = -1;
  longint          last_transfer_edge = -1;
  longint          pulses [PINS];
  longint          allowed [PINS];
  longint          unallowed [PINS];
  longint          missed [PINS];
  longint          head_pulses [PINS];
  longint          tail_pulses [PINS];
  int              unknown_enable [PINS];

  always @(negedge clk) begin
    if (counting) begin
      edges++;
      if (!descriptor_seen) begin
        head_edges++;
      end
      if (transfer_next) begin
        last_transfer_edge = edges;
        tail_edges = 0;
      end else begin
        tail_edges++;
      end

      for (int pin = 0; pin < PINS; pin++) begin
        pulses[pin] += window_pulses[pin];
        if (allowed_next[pin]) begin
          allowed[pin]++;
          if (window_pulses[pin] == 0) begin
            missed[pin]++;
          end else begin
            unallowed[pin] += window_pulses[pin] - 1;
          end
        end else begin
          unallowed[pin] += window_pulses[pin];
        end
        if (!descriptor_seen) begin
          head_pulses[pin] += window_pulses[pin];
        end
        if (transfer_next) begin
          tail_pulses[pin] = 0;
        end else begin
          tail_pulses[pin] += window_pulses[pin];
        end
      end

      if (accepted_next && !descriptor_seen) begin
        descriptor_seen = 1;
        first_descriptor_edge = edges;
      end
    end else if (released) begin
      counting = 1;
    end

    for (int pin = 0; pin < PINS; pin++) begin
      window_pulses[pin] = 0;
      if (counting && $isunknown(enable[pin])) begin
        unknown_enable[pin]++;
      end
    end
    allowed_next = enable;
    accepted_next = descriptor_accepted === 1'b1;
    transfer_next = transfer === 1'b1;
  end

  // REPORT
  final begin
    $display("PULSE_RUN edges %0d head_edges %0d tail_edges %0d first_descriptor_edge %0d last_transfer_edge %0d",
             edges, head_edges, tail_edges, first_descriptor_edge, last_transfer_edge);
    for (int pin = 0; pin < PINS; pin++) begin
      $display("PULSE_PIN %0d pulses %0d allowed %0d unallowed %0d missed %0d head %0d tail %0d unknown %0d unknown_enable %0d",
               pin, pulses[pin], allowed[pin], unallowed[pin], missed[pin], head_pulses[pin],
               tail_pulses[pin], unknown[pin], unknown_enable[pin]);
    end
  end

endmodule
