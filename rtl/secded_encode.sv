// Tag word SEC-DED encoder

module secded_encode
  import autoharp_pkg::*;
(
  input  logic [WORD_W-1:0] data,
  output logic [CODE_W-1:0] code
);

  // data bits at Hamming positions 3, 5, 6, 7, 9 ... 26 (powers of two skipped)
  localparam logic [4:0][WORD_W-1:0] HAMMING_MASK = {
    21'b111111111100000000000,
    21'b111000000011111110000,
    21'b000111100011110001110,
    21'b100110011011001101101,
    21'b010101010110101011011
  };

  // Overall parity taken straight from the data bits, one XOR tree deep.
  // A data bit enters it when its position has an even number of ones.
  localparam logic [WORD_W-1:0] PARITY_MASK = 21'b001100101110010110111;

  logic [5:0] checks;

  // compute check bits
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      checks[k] = ^(data & HAMMING_MASK[k]);
    end
    checks[5] = ^(data & PARITY_MASK);
  end

  assign code = {checks, data};

endmodule
