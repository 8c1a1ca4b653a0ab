// Duplicate tag bank

module tag_bank
  import autoharp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic              init_done,

  // lookup broadcast in S1
  input  logic              lk_valid,
  input  logic [SET_W-1:0]  lk_set,
  input  logic [TAG_W-1:0]  lk_tag,

  // lookup result for S4
  output logic              res_hit,
  output logic [1:0]        res_state,
  output logic [TAG_W-1:0]  res_tag,
  output logic              res_corrected,
  output logic              res_uncorrectable,
  output logic              res_occupied,

  // tag write from S5
  input  logic              wr_valid,
  input  logic [SET_W-1:0]  wr_set,
  input  logic [WORD_W-1:0] wr_word,

  // error injection
  input  logic              inj_arm,
  input  logic [CODE_W-1:0] inj_mask
);

  logic initializing;
  logic [SET_W-1:0] init_set;
  logic init_clk;

  logic inject_armed;
  logic [CODE_W-1:0] inject_mask;
  logic inject_clk;

  logic port_write;
  logic [SET_W-1:0] port_set;
  logic [CODE_W-1:0] write_code;
  logic [CODE_W-1:0] port_code;
  logic port_occupied;
  logic [31:0] read_data;

  logic last_valid;
  logic [SET_W-1:0] last_set;
  logic [WORD_W-1:0] last_word;
  logic last_clk;

  logic s2_valid;
  logic [SET_W-1:0] s2_set;
  logic [TAG_W-1:0] s2_tag;
  logic s2_clk;
  logic s2_match_now;
  logic s2_match_last;

  logic s3_valid;
  logic [SET_W-1:0] s3_set;
  logic [TAG_W-1:0] s3_tag;
  logic [CODE_W-1:0] s3_code;
  logic s3_occupied;
  logic s3_forward;
  logic [WORD_W-1:0] s3_forward_word;
  logic s3_clk;
  logic s3_match_now;

  logic [WORD_W-1:0] decoded_word;
  logic [4:0] syndrome;
  logic parity_error;
  logic decoded_corrected;
  logic decoded_uncorrectable;
  logic [TAG_W-1:0] mismatch;
  logic [19:0] mismatch_padded;
  logic [4:0] group_any;
  logic [4:0] group_many;
  logic mismatch_none;
  logic mismatch_single;
  logic [4:0] mismatch_position;
  logic tag_flipped;
  logic decoded_match;
  logic [1:0] decoded_state;
  logic decoded_hit;

  logic [WORD_W-1:0] lookup_word;
  logic lookup_hit;
  logic result_clk;

  // Hamming positions of the tag bits, by position bit
  localparam logic [4:0][TAG_W-1:0] TAG_POSITION_MASK = {
    19'b1111111100000000000,
    19'b1000000011111110000,
    19'b0111100011110001110,
    19'b0110011011001101101,
    19'b0101010110101011011
  };

  // syndromes that name a tag bit
  localparam logic [31:0] TAG_SYNDROME = 32'h01fefee8;

  // match a stored word against a lookup tag
  function automatic logic word_hit(logic [WORD_W-1:0] word, logic [TAG_W-1:0] tag);
    logic [1:0] state;
    state = word[WORD_W-1:TAG_W];
    word_hit = (state == STATE_UNKNOWN) | ((state != STATE_INVALID) & (word[TAG_W-1:0] == tag));
  endfunction

  // initialise every set to Invalid after reset
  clock_gate u_gate_init (
    .clk(clk),
    .enable(initializing),
    .test_enable(scan_en),
    .gated_clk(init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_set <= '0;
    end else begin
      init_set <= init_set + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
    end else if (init_set == {SET_W{1'b1}}) begin
      initializing <= 1'b0;
    end
  end

  assign init_done = ~initializing;

  // hold the injection mask until the next write
  clock_gate u_gate_inject (
    .clk(clk),
    .enable(inj_arm),
    .test_enable(scan_en),
    .gated_clk(inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject_mask <= inj_mask;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (inj_arm) begin
      inject_armed <= 1'b1;
    end else if (port_write) begin
      inject_armed <= 1'b0;
    end
  end

  // encode the write word
  secded_encode u_encode (
    .data(wr_word),
    .code(write_code)
  );

  // select the port 0 write
  // The all-zero code word is Invalid with valid check bits, so initialisation writes zero.
  // Bit 27 records outside the code whether the word is counted as valid, so that a word that
  // later reads with a double error still leaves its count right.
  always_comb begin
    port_write = initializing | wr_valid;
    port_set = initializing ? init_set : wr_set;
    port_code = initializing ? '0 : write_code;
    port_code = port_code ^ (inject_mask & {CODE_W{inject_armed}});
    port_occupied = ~initializing & (wr_word[WORD_W-1:TAG_W] != STATE_INVALID);
  end

  // tag memory
  sram_256x32 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .csb0(~port_write),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(port_set),
    .din0({{(31 - CODE_W){1'b0}}, port_occupied, port_code}),
    .csb1(~lk_valid),
    .addr1(lk_set),
    .dout1(read_data)
  );

  // keep the previous write for forwarding
  clock_gate u_gate_last (
    .clk(clk),
    .enable(wr_valid),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_set <= wr_set;
    last_word <= wr_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= wr_valid;
    end
  end

  // S2 lookup registers
  clock_gate u_gate_s2 (
    .clk(clk),
    .enable(lk_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_set <= lk_set;
    s2_tag <= lk_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= lk_valid;
    end
  end

  // forward the writes issued in the two cycles before S3
  // The macro reads in S2 and misses both, because a write lands one cycle after it is issued.
  assign s2_match_now = wr_valid & (wr_set == s2_set);
  assign s2_match_last = last_valid & (last_set == s2_set);

  // S3 capture registers
  clock_gate u_gate_s3 (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_set <= s2_set;
    s3_tag <= s2_tag;
    s3_code <= read_data[CODE_W-1:0];
    s3_occupied <= read_data[CODE_W];
    s3_forward_word <= s2_match_now ? wr_word : last_word;
  end

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_forward <= 1'b0;
    end else begin
      s3_forward <= s2_match_now | s2_match_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // correct the stored word
  secded_decode u_decode (
    .code(s3_code),
    .data(decoded_word),
    .syndrome(syndrome),
    .parity_error(parity_error),
    .corrected(decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  // compare the raw tag while the syndrome settles
  // The at-most-one-bit check runs in groups of four to stay shallow.
  // A corrected tag matches when nothing differs and no tag bit is flipped,
  // or when exactly one bit differs and the syndrome names that bit.
  always_comb begin
    mismatch = s3_code[TAG_W-1:0] ^ s3_tag;
    mismatch_none = mismatch == '0;
    mismatch_padded = {1'b0, mismatch};
    for (int g = 0; g < 5; g++) begin
      group_any[g] = |mismatch_padded[4*g +: 4];
      group_many[g] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          group_many[g] = group_many[g] | (mismatch_padded[4*g + i] & mismatch_padded[4*g + j]);
        end
      end
    end
    mismatch_single = ~(|group_many);
    for (int g = 0; g < 5; g++) begin
      for (int h = g + 1; h < 5; h++) begin
        mismatch_single = mismatch_single & ~(group_any[g] & group_any[h]);
      end
    end
    for (int k = 0; k < 5; k++) begin
      mismatch_position[k] = |(mismatch & TAG_POSITION_MASK[k]);
    end
    tag_flipped = parity_error & TAG_SYNDROME[syndrome];
    if (mismatch_none) begin
      decoded_match = ~tag_flipped;
    end else begin
      decoded_match = mismatch_single & parity_error & (syndrome == mismatch_position);
    end
    decoded_state = decoded_word[WORD_W-1:TAG_W];
    decoded_hit = (decoded_state == STATE_UNKNOWN) | ((decoded_state != STATE_INVALID) & decoded_match);
  end

  // pick the newest word and compare
  // Each source is compared on its own so that the select comes last.
  assign s3_match_now = wr_valid & (wr_set == s3_set);

  always_comb begin
    if (s3_match_now) begin
      lookup_word = wr_word;
      lookup_hit = word_hit(wr_word, s3_tag);
    end else if (s3_forward) begin
      lookup_word = s3_forward_word;
      lookup_hit = word_hit(s3_forward_word, s3_tag);
    end else if (decoded_uncorrectable) begin
      lookup_word = {STATE_UNKNOWN, decoded_word[TAG_W-1:0]};
      lookup_hit = 1'b1;
    end else begin
      lookup_word = decoded_word;
      lookup_hit = decoded_hit;
    end
  end

  // S4 result registers
  clock_gate u_gate_result (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_tag <= lookup_word[TAG_W-1:0];
    res_state <= lookup_word[WORD_W-1:TAG_W];
    res_occupied <= s3_occupied;
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_hit <= 1'b0;
      res_corrected <= 1'b0;
      res_uncorrectable <= 1'b0;
    end else begin
      res_hit <= lookup_hit;
      res_corrected <= decoded_corrected & ~s3_match_now & ~s3_forward;
      res_uncorrectable <= decoded_uncorrectable & ~s3_match_now & ~s3_forward;
    end
  end

endmodule
