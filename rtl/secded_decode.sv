// Tag word SEC-DED decoder

module secded_decode
  import autoharp_pkg::*;
(
  input  logic [CODE_W-1:0] code,
  output logic [WORD_W-1:0] data,
  output logic [4:0]        syndrome,
  output logic              parity_error,
  output logic              corrected,
  output logic              uncorrectable
);

  localparam logic [4:0][WORD_W-1:0] HAMMING_MASK = {
    21'b111111111100000000000,
    21'b111000000011111110000,
    21'b000111100011110001110,
    21'b100110011011001101101,
    21'b010101010110101011011
  };

  // Hamming position of each data bit
  localparam logic [WORD_W-1:0][4:0] POSITION = {
    5'd26, 5'd25, 5'd24, 5'd23, 5'd22, 5'd21, 5'd20,
    5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13, 5'd12,
    5'd11, 5'd10, 5'd9, 5'd7, 5'd6, 5'd5, 5'd3
  };

  logic [WORD_W-1:0] stored;
  logic [5:0] checks;
  logic position_valid;

  assign stored = code[WORD_W-1:0];
  assign checks = code[CODE_W-1:WORD_W];

  // compute syndrome and overall parity
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      syndrome[k] = checks[k] ^ (^(stored & HAMMING_MASK[k]));
    end
    parity_error = ^code;
  end

  // classify the error
  // An odd error count that points past position 26 is three or more flips.
  assign position_valid = syndrome <= 5'd26;
  assign corrected = parity_error & position_valid;
  assign uncorrectable = (~parity_error & (syndrome != 5'd0)) | (parity_error & ~position_valid);

  // flip the failing data bit
  always_comb begin
    for (int i = 0; i < WORD_W; i++) begin
      data[i] = stored[i] ^ (parity_error & (syndrome == POSITION[i]));
    end
  end

endmodule
