// Single-error correction of one 64-bit word, with its syndrome for error detection.
module secded_decoder (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic [7:0]  syndrome
);

  // Same check matrix as secded_encoder
  function automatic logic [7:0] column(input int index);
    int found;
    found = 0;
    column = 8'h00;
    if (index >= 56) begin
      column = 8'h1F;
      for (int r = 0; r < index - 56; r++) begin
        column = {column[6:0], column[7]};
      end
    end else begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == 3) begin
          if (found == index) begin
            column = value[7:0];
          end
          found = found + 1;
        end
      end
    end
  endfunction

  function automatic logic [63:0][7:0] columns();
    for (int i = 0; i < 64; i++) begin
      columns[i] = column(i);
    end
  endfunction

  localparam logic [63:0][7:0] COLUMNS = columns();

  logic [7:0]  recomputed;
  logic [63:0] flip;

  secded_encoder encoder (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // SYNDROME DECODE
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = syndrome == COLUMNS[i];
    end
  end

  assign corrected_data = data ^ flip;

endmodule
