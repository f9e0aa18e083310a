// Gated staging macro wrapper against the ungated one.
module staging_gate_proof (
  input logic        step,           // one edge per solver step
  input logic        clk,
  input logic        clock_enable,
  input logic        test_enable,
  input logic        enable,
  input logic        write,
  input logic [6:0]  address,
  input logic [63:0] write_data,
  input logic [6:0]  watch           // any address, fixed for the run
);

  logic [63:0] gated_data;
  logic [63:0] reference_data;

  sram_128x64 gated (
    .clk          (clk),
    .clock_enable (clock_enable),
    .test_enable  (test_enable),
    .enable       (enable),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (gated_data)
  );

  reference_sram_128x64 reference (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (reference_data)
  );

  logic macro_clk;
  logic same_word;

  assign macro_clk = gated.macro.clk;
  assign same_word = gated.macro.memory[watch] == reference.macro.memory[watch];

  // SOLVER STEPS
  logic       first = 1'b1;
  logic [6:0] past_watch;
  logic       past_clk;
  logic       past_macro_clk;
  logic       past_read;
  logic       past_write;
  logic       held_read_done = 1'b0;
  logic       written = 1'b0;
  logic       skipped = 1'b0;
  logic       clk_rise;
  logic       macro_rise;
  logic       read_done;

  assign clk_rise = !first && !past_clk && clk;
  assign macro_rise = !first && !past_macro_clk && macro_clk;
  assign read_done = clk_rise ? past_read : held_read_done;

  always_ff @(posedge step) begin
    first <= 1'b0;
    past_watch <= watch;
    past_clk <= clk;
    past_macro_clk <= macro_clk;
    past_read <= enable && !write && address == watch;
    past_write <= enable && write && address == watch;
    held_read_done <= read_done;
    if (clk_rise) begin
      written <= written || past_write;
      skipped <= skipped || (written && !macro_rise);
    end
  end

  // START
  // The clock starts low, and both macros start with the same word at the
  // watched address, which holds for the whole run. The bank keeps its
  // busy register high in every cycle in which a lane is enabled.
  always_comb begin
    if (first) begin
      assume (!clk);
      assume (same_word);
    end else begin
      assume (watch == past_watch);
    end
    assume (!enable || clock_enable);
  end

`ifdef PULSES
  gate_pulse_check pulses (
    .step      (step),
    .clk       (clk),
    .allowed   (clock_enable || test_enable),
    .gated_clk (macro_clk)
  );
`endif

  // READ DATA
  // read_done is high from a rising edge that read the watched address to
  // the next rising edge.
`ifdef DATA
  always_comb begin
    stored : assert (same_word);
    if (read_done) begin
      read : assert (gated_data == reference_data);
    end
  end
`endif

  // A write of the watched word, an edge that the gate holds back, then a
  // read of the word
`ifdef COVER
  always_comb begin
    held_back_read : cover (read_done && skipped);
  end
`endif

endmodule
