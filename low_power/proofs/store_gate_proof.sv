// Gated descriptor store wrapper against the ungated one.
module store_gate_proof (
  input logic         step,          // one edge per solver step
  input logic         clk,
  input logic         test_enable,
  input logic         chip_enable,
  input logic         write_enable,
  input logic [7:0]   address,
  input logic [127:0] write_data,
  input logic [7:0]   watch          // any address, fixed for the run
);

  logic [127:0] gated_data;
  logic [127:0] reference_data;

  sram_256x128 gated (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (gated_data)
  );

  reference_sram_256x128 reference (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (reference_data)
  );

  logic macro_clk;
  logic same_word;

  assign macro_clk = gated.u_macro.clk;
  assign same_word = gated.u_macro.memory[watch] == reference.u_macro.memory[watch];

  // SOLVER STEPS
  logic       first = 1'b1;
  logic [7:0] past_watch;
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
    past_read <= chip_enable && !write_enable && address == watch;
    past_write <= chip_enable && write_enable && address == watch;
    held_read_done <= read_done;
    if (clk_rise) begin
      written <= written || past_write;
      skipped <= skipped || (written && !macro_rise);
    end
  end

  // START
  // The clock starts low, and both macros start with the same word at the
  // watched address, which holds for the whole run.
  always_comb begin
    if (first) begin
      assume (!clk);
      assume (same_word);
    end else begin
      assume (watch == past_watch);
    end
  end

`ifdef PULSES
  gate_pulse_check pulses (
    .step      (step),
    .clk       (clk),
    .allowed   (chip_enable || test_enable),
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
