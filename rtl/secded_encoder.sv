// Check byte of the (72,64) Hsiao code for one 64-bit word.
module secded_encoder (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Data bits 0 to 55 take the weight-3 bytes in ascending order and bits 56
  // to 63 take 0x1F rotated left by 0 to 7, so every row holds 26 data bits.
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

  function automatic logic [7:0][63:0] rows();
    logic [7:0] bits;
    rows = '0;
    for (int i = 0; i < 64; i++) begin
      bits = column(i);
      for (int r = 0; r < 8; r++) begin
        rows[r][i] = bits[r];
      end
    end
  endfunction

  localparam logic [7:0][63:0] ROWS = rows();

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      check[r] = ^(data & ROWS[r]);
    end
  end

endmodule
