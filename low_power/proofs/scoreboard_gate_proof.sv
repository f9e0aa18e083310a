// Gated scoreboard register file wrapper against the ungated one.
module scoreboard_gate_proof (
  input logic        step,           // one edge per solver step
  input logic        clk,
  input logic        test_enable,
  input logic        read_enable,
  input logic [6:0]  read_address,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [63:0] write_data,
  input logic [6:0]  watch           // any address, fixed for the run
);

  logic [63:0] gated_data;
  logic [63:0] reference_data;

  regfile_128x64 gated (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gated_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  reference_regfile_128x64 reference (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (reference_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  logic read_clk;
  logic write_clk;
  logic same_word;

  assign read_clk = gated.u_macro.rclk;
  assign write_clk = gated.u_macro.wclk;
  assign same_word = gated.u_macro.memory[watch] == reference.u_macro.memory[watch];

  // SOLVER STEPS
  // A read of the address written on the same edge is undefined in the
  // macro model, so it does not count as a read of the watched word.
  logic       first = 1'b1;
  logic [6:0] past_watch;
  logic       past_clk;
  logic       past_read_clk;
  logic       past_read;
  logic       past_write;
  logic       held_read_done = 1'b0;
  logic       written = 1'b0;
  logic       skipped = 1'b0;
  logic       clk_rise;
  logic       read_rise;
  logic       read_done;

  assign clk_rise = !first && !past_clk && clk;
  assign read_rise = !first && !past_read_clk && read_clk;
  assign read_done = clk_rise ? past_read : held_read_done;

  always_ff @(posedge step) begin
    first <= 1'b0;
    past_watch <= watch;
    past_clk <= clk;
    past_read_clk <= read_clk;
    past_read <= read_enable && read_address == watch && !(write_enable && write_address == watch);
    past_write <= write_enable && write_address == watch;
    held_read_done <= read_done;
    if (clk_rise) begin
      written <= written || past_write;
      skipped <= skipped || (written && !read_rise);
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
  gate_pulse_check read_pulses (
    .step      (step),
    .clk       (clk),
    .allowed   (read_enable || test_enable),
    .gated_clk (read_clk)
  );

  gate_pulse_check write_pulses (
    .step      (step),
    .clk       (clk),
    .allowed   (write_enable || test_enable),
    .gated_clk (write_clk)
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

  // A write of the watched word, an edge that the read gate holds back,
  // then a read of the word
`ifdef COVER
  always_comb begin
    held_back_read : cover (read_done && skipped);
  end
`endif

endmodule
