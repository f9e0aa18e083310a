// Classification of a (72,64) Hsiao syndrome as a corrected or an uncorrectable error.
module secded_syndrome (
  input  logic [7:0] syndrome,
  output logic       corrected,
  output logic       uncorrectable
);

  // An odd syndrome is a single error unless it is a weight-5 byte outside
  // the check matrix or the weight-7 byte. Every weight-1 and weight-3 byte
  // is correctable, and the matrix holds 0x1F rotated left by 0 to 7.
  logic [7:0] rotations;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      rotations[r] = syndrome == 8'((16'h1F1F << r) >> 8);
    end
  end

  assign corrected = ($countones(syndrome) == 1) | ($countones(syndrome) == 3) | (|rotations);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
