// Snoop decision and responses

module snoop_combine
  import autoharp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // S4 request
  input  logic                        s4_valid,
  input  logic [1:0]                  s4_core,
  input  logic [3:0]                  s4_kind,
  input  logic                        s4_way,
  input  logic [LINE_W-1:0]           s4_line,
  input  logic [2:0]                  s4_prot,
  input  logic [IDX_W-1:0]            s4_oq_index,
  input  logic                        s4_config,
  input  logic                        s4_error,

  // bank results
  input  logic [7:0]                  res_hit,
  input  logic [7:0][1:0]             res_state,
  input  logic [7:0][TAG_W-1:0]       res_tag,
  input  logic [7:0]                  res_corrected,
  input  logic [7:0]                  res_uncorrectable,
  input  logic [7:0]                  res_occupied,

  // paired secondaries, not snooped
  input  logic [1:0]                  secondary_off,

  // S5 tag writes
  output logic [7:0]                  wr_valid,
  output logic [SET_W-1:0]            wr_set,
  output logic [7:0][WORD_W-1:0]      wr_word,

  // S5 snoops
  output logic [3:0]                  ac_push,
  output logic [LINE_W-1:0]           ac_line,
  output logic [3:0]                  ac_snoop,
  output logic [2:0]                  ac_prot,

  // S5 decision
  output logic                        dec_valid,
  output logic [IDX_W-1:0]            dec_index,
  output logic [3:0]                  dec_snoop_mask,
  output logic                        dec_dataless,
  output logic                        dec_reserve,
  output logic [3:0]                  snoop_due,

  // snoop responses
  input  logic [3:0]                  cr_valid,
  input  logic [3:0][4:0]             cr_resp,
  output logic [3:0]                  cr_evt_valid,
  output logic [3:0][IDX_W-1:0]       cr_evt_index,
  output logic [3:0]                  cr_evt_data,
  output logic [3:0]                  cr_evt_shared,
  output logic [3:0]                  cr_evt_dirty,
  output logic [3:0]                  cdjob_push,
  output logic [3:0][IDX_W-1:0]       cdjob_index,
  output logic [3:0][1:0]             cdjob_type,
  output logic [3:0][LINE_W-1:0]      cdjob_line,

  // status
  output logic                        corrected_pulse,
  output logic                        uncorrectable_pulse,
  output logic [7:0]                  bank_empty
);

  // CRRESP bits
  localparam int CR_DATA = 0;
  localparam int CR_PASS_DIRTY = 2;
  localparam int CR_SHARED = 3;

  localparam int QUEUE_DEPTH = 8;

  logic [TAG_W-1:0] s4_tag;
  logic [SET_W-1:0] s4_set;
  logic active;
  logic snooping;
  logic [3:0] snoop_code;
  logic holders_to_shared;
  logic holders_to_invalid;
  logic requester_fill;
  logic requester_unique;
  logic requester_invalid;
  logic requester_clean;

  logic [7:0] forward;
  logic [7:0] hit;
  logic [7:0][1:0] state;
  logic [7:0][TAG_W-1:0] tag;
  logic [7:0] corrected;
  logic [7:0] uncorrectable;
  logic [7:0] own_bank;
  logic [7:0] requester_bank;
  logic [7:0] secondary_bank;
  logic [7:0] holder;
  logic [3:0] holder_core;
  logic [3:0] snoop_mask;
  logic any_holder;

  logic [7:0] requester_write;
  logic [7:0] holder_write;
  logic [7:0][1:0] requester_state;
  logic [7:0] write;
  logic [7:0][WORD_W-1:0] new_word;
  logic [7:0] old_occupied;

  logic s5_clk;
  logic [LINE_W-1:0] s5_line;
  logic [3:0] s5_kind;
  logic [7:0] word_clk;
  logic [7:0] s5_occupied;
  logic [7:0] count_up;
  logic [7:0] count_down;
  logic [7:0] count_clk;

  // match a stored word against a lookup tag
  function automatic logic word_hit(logic [WORD_W-1:0] word, logic [TAG_W-1:0] lookup_tag);
    logic [1:0] word_state;
    word_state = word[WORD_W-1:TAG_W];
    word_hit = (word_state == STATE_UNKNOWN) | ((word_state != STATE_INVALID) & (word[TAG_W-1:0] == lookup_tag));
  endfunction

  assign s4_tag = s4_line[LINE_W-1:SET_W];
  assign s4_set = s4_line[SET_W-1:0];
  assign active = s4_valid & ~s4_config & ~s4_error;

  // decode the request kind
  always_comb begin
    snooping = 1'b0;
    snoop_code = ACSNOOP_READ_ONCE;
    holders_to_shared = 1'b0;
    holders_to_invalid = 1'b0;
    requester_fill = 1'b0;
    requester_unique = 1'b0;
    requester_invalid = 1'b0;
    requester_clean = 1'b0;
    case (s4_kind)
      KIND_READ_ONCE: begin
        snooping = 1'b1;
        snoop_code = ACSNOOP_READ_ONCE;
      end
      KIND_READ_SHARED: begin
        snooping = 1'b1;
        snoop_code = ACSNOOP_READ_SHARED;
        holders_to_shared = 1'b1;
        requester_fill = 1'b1;
      end
      KIND_READ_CLEAN: begin
        snooping = 1'b1;
        snoop_code = ACSNOOP_READ_CLEAN;
        holders_to_shared = 1'b1;
        requester_fill = 1'b1;
      end
      KIND_READ_UNIQUE: begin
        snooping = 1'b1;
        snoop_code = ACSNOOP_READ_UNIQUE;
        holders_to_invalid = 1'b1;
        requester_unique = 1'b1;
      end
      KIND_CLEAN_UNIQUE: begin
        snooping = 1'b1;
        snoop_code = ACSNOOP_CLEAN_INVALID;
        holders_to_invalid = 1'b1;
        requester_unique = 1'b1;
      end
      KIND_MAKE_UNIQUE: begin
        snooping = 1'b1;
        snoop_code = ACSNOOP_MAKE_INVALID;
        holders_to_invalid = 1'b1;
        requester_unique = 1'b1;
      end
      KIND_WRITE_BACK: begin
        requester_invalid = 1'b1;
      end
      KIND_EVICT: begin
        requester_invalid = 1'b1;
      end
      KIND_WRITE_CLEAN: begin
        requester_clean = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // take the S5 write of the request ahead into each bank result
  // Banks forward writes up to S3 themselves, and this one lands a cycle too late for them.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      forward[b] = wr_valid[b] & (wr_set == s4_set);
      hit[b] = forward[b] ? word_hit(wr_word[b], s4_tag) : res_hit[b];
      state[b] = forward[b] ? wr_word[b][WORD_W-1:TAG_W] : res_state[b];
      tag[b] = forward[b] ? wr_word[b][TAG_W-1:0] : res_tag[b];
      corrected[b] = ~forward[b] & res_corrected[b];
      uncorrectable[b] = ~forward[b] & res_uncorrectable[b];
    end
  end

  // find the holders among the other cores
  // A paired secondary's words can outlive its lines, and its port takes no AC.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      own_bank[b] = (b / 2) == int'(s4_core);
      requester_bank[b] = own_bank[b] & ((b % 2) == int'(s4_way));
      secondary_bank[b] = ((b / 2) % 2 == 1) & secondary_off[b / 4];
      holder[b] = hit[b] & ~own_bank[b] & ~secondary_bank[b];
    end
    for (int c = 0; c < 4; c++) begin
      holder_core[c] = holder[2 * c] | holder[2 * c + 1];
    end
    snoop_mask = holder_core & {4{active & snooping}};
    any_holder = |holder_core;
  end

  // choose the new word of every bank
  // Unknown holders are snooped but keep their word. A bank whose word needed
  // correction is written back even when the request leaves it unchanged.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      requester_write[b] = requester_bank[b] & (requester_fill | requester_unique | requester_invalid | requester_clean);
      holder_write[b] = holder[b] & (holders_to_invalid | (holders_to_shared & (state[b] == STATE_UNIQUE)));
      holder_write[b] = holder_write[b] & (state[b] != STATE_UNKNOWN);

      if (requester_fill) begin
        requester_state[b] = any_holder ? STATE_SHARED : STATE_UNIQUE;
      end else if (requester_unique) begin
        requester_state[b] = STATE_UNIQUE;
      end else if (requester_invalid) begin
        requester_state[b] = STATE_INVALID;
      end else if ((state[b] == STATE_INVALID) | (state[b] == STATE_UNKNOWN)) begin
        requester_state[b] = STATE_UNIQUE;
      end else begin
        requester_state[b] = state[b];
      end

      // A written holder already has tag t, so only the requester's bank takes s4_tag.
      // That keeps the tag bits off the holder decision.
      new_word[b][TAG_W-1:0] = requester_write[b] ? s4_tag : tag[b];
      if (requester_write[b]) begin
        new_word[b][WORD_W-1:TAG_W] = requester_state[b];
      end else if (holder_write[b]) begin
        new_word[b][WORD_W-1:TAG_W] = holders_to_shared ? STATE_SHARED : STATE_INVALID;
      end else begin
        new_word[b][WORD_W-1:TAG_W] = state[b];
      end

      write[b] = active & (requester_write[b] | holder_write[b] | corrected[b] | uncorrectable[b]);
    end
  end

  // note whether each bank word was occupied before its write
  // An uncorrectable word takes the occupied bit stored beside its code.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      old_occupied[b] = uncorrectable[b] ? res_occupied[b] : (state[b] != STATE_INVALID);
    end
  end

  // S5 request registers
  clock_gate u_gate_s5 (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_line <= s4_line;
    s5_kind <= s4_kind;
    ac_snoop <= snoop_code;
    ac_prot <= s4_prot;
    dec_index <= s4_oq_index;
    dec_dataless <= ~s4_config & ~s4_error & ((s4_kind == KIND_CLEAN_UNIQUE) | (s4_kind == KIND_MAKE_UNIQUE));
    dec_reserve <= (|snoop_mask) & ((s4_kind == KIND_READ_ONCE) | (s4_kind == KIND_READ_CLEAN) | (s4_kind == KIND_CLEAN_UNIQUE));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= '0;
      ac_push <= '0;
      dec_valid <= 1'b0;
      corrected_pulse <= 1'b0;
      uncorrectable_pulse <= 1'b0;
      s5_occupied <= '0;
    end else begin
      wr_valid <= write;
      ac_push <= snoop_mask;
      dec_valid <= s4_valid & ~s4_kind[3];
      corrected_pulse <= active & (|corrected);
      uncorrectable_pulse <= active & (|uncorrectable);
      s5_occupied <= old_occupied;
    end
  end

  assign wr_set = s5_line[SET_W-1:0];
  assign ac_line = s5_line;
  assign dec_snoop_mask = ac_push;
  assign snoop_due = snoop_mask | ac_push;

  // S5 tag words, one group per bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [WORD_W-1:0] word;
    logic [8:0] count;

    clock_gate u_gate_word (
      .clk(clk),
      .enable(write[b]),
      .test_enable(scan_en),
      .gated_clk(word_clk[b])
    );

    always_ff @(posedge word_clk[b]) begin
      word <= new_word[b];
    end

    assign wr_word[b] = word;

    // count words in a valid or Unknown state, saturating at both ends
    assign count_up[b] = wr_valid[b] & ~s5_occupied[b] & (word[WORD_W-1:TAG_W] != STATE_INVALID) & (count != '1);
    assign count_down[b] = wr_valid[b] & s5_occupied[b] & (word[WORD_W-1:TAG_W] == STATE_INVALID) & (count != '0);

    clock_gate u_gate_count (
      .clk(clk),
      .enable(count_up[b] | count_down[b]),
      .test_enable(scan_en),
      .gated_clk(count_clk[b])
    );

    always_ff @(posedge count_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (count_up[b]) begin
        count <= count + 1'b1;
      end else begin
        count <= count - 1'b1;
      end
    end

    assign bank_empty[b] = count == '0;
  end

  // outstanding snoops per core, in AC order
  for (genvar c = 0; c < 4; c++) begin : g_core
    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic pending;
    logic [QUEUE_DEPTH-1:0] entry_clk;
    logic [QUEUE_DEPTH-1:0][IDX_W-1:0] entry_index;
    logic [QUEUE_DEPTH-1:0][3:0] entry_kind;
    logic [QUEUE_DEPTH-1:0][LINE_W-1:0] entry_line;
    logic [IDX_W-1:0] head_index;
    logic [3:0] head_kind;
    logic [LINE_W-1:0] head_line;
    logic response;
    logic data;
    logic dirty;

    // store each snoop as it is pushed
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic [IDX_W-1:0] index;
      logic [3:0] kind;
      logic [LINE_W-1:0] line;

      clock_gate u_gate_entry (
        .clk(clk),
        .enable(ac_push[c] & (write_pointer[2:0] == e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        index <= dec_index;
        kind <= s5_kind;
        line <= s5_line;
      end

      assign entry_index[e] = index;
      assign entry_kind[e] = kind;
      assign entry_line[e] = line;
    end

    // advance the pointers
    assign pending = write_pointer != read_pointer;
    assign response = cr_valid[c] & pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (ac_push[c]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (response) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end

    // match each response to the oldest snoop
    assign head_index = entry_index[read_pointer[2:0]];
    assign head_kind = entry_kind[read_pointer[2:0]];
    assign head_line = entry_line[read_pointer[2:0]];
    assign data = cr_resp[c][CR_DATA];
    assign dirty = data & cr_resp[c][CR_PASS_DIRTY];

    assign cr_evt_valid[c] = response;
    assign cr_evt_index[c] = head_index;
    assign cr_evt_data[c] = data;
    assign cr_evt_shared[c] = cr_resp[c][CR_SHARED] & ((head_kind == KIND_READ_SHARED) | (head_kind == KIND_READ_CLEAN));
    assign cr_evt_dirty[c] = dirty & ((head_kind == KIND_READ_SHARED) | (head_kind == KIND_READ_UNIQUE));

    // send snoop data where the request needs it
    // ReadOnce and ReadClean keep dirty data clean for the requester, so the
    // line also goes to memory. CleanUnique takes no data at all.
    always_comb begin
      case (head_kind)
        KIND_READ_ONCE, KIND_READ_CLEAN: begin
          cdjob_type[c] = dirty ? CDJOB_FILL_MEMORY : CDJOB_FILL;
        end
        KIND_CLEAN_UNIQUE: begin
          cdjob_type[c] = dirty ? CDJOB_MEMORY : CDJOB_DISCARD;
        end
        KIND_MAKE_UNIQUE: begin
          cdjob_type[c] = CDJOB_DISCARD;
        end
        default: begin
          cdjob_type[c] = CDJOB_FILL;
        end
      endcase
    end

    assign cdjob_push[c] = response & data;
    assign cdjob_index[c] = head_index;
    assign cdjob_line[c] = head_line;
  end

endmodule
