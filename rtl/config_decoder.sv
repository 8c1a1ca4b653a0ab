// Configuration decoder

module config_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slot tables and pairing in force
  output logic [5:0]       slot_count,
  output logic [31:0]      req_table,
  output logic [31:0]      data_table,
  output logic [1:0]       pair_en,

  // packet beats from the data phase
  input  logic             cfg_wr_valid,
  input  logic [6:0]       cfg_wr_offset,
  input  logic [1:0]       cfg_wr_beat,
  input  logic [63:0]      cfg_wr_data,
  input  logic [7:0]       cfg_wr_strb,
  input  logic             cfg_wr_last,
  output logic             cfg_wr_done,
  output logic             cfg_wr_ok,
  output logic [3:0][63:0] cfg_rdata,

  // switch-over conditions
  input  logic [3:0]       core_busy,
  input  logic [3:0]       snoop_due,
  input  logic [7:0]       bank_empty,
  output logic [1:0]       secondary_off,
  output logic [3:0]       request_hold,

  // status
  input  logic [1:0]       lockstep_mismatch,
  input  logic             corrected_pulse,
  input  logic             uncorrectable_pulse,
  input  logic             mwr_b_error,
  output logic             status_tag_corrected,
  output logic             status_tag_uncorrectable,

  // error injection
  output logic [7:0]       inj_arm,
  output logic [26:0]      inj_mask
);

  // tables of 0, 1, 2, 3 repeated
  localparam logic [31:0] TABLE_RESET = 32'hE4E4_E4E4;

  localparam logic [1:0] PACKET_TABLES = 2'd0;
  localparam logic [1:0] PACKET_INJECT = 2'd1;
  localparam logic [1:0] PACKET_OTHER = 2'd2;

  // free-running slot count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 6'd0;
    end else begin
      slot_count <= slot_count + 6'd1;
    end
  end

  // shadow copies
  logic [31:0] shadow_req;
  logic [31:0] shadow_data;
  logic [1:0] shadow_pair;

  // packet staging
  logic [1:0] stage_kind;
  logic [31:0] stage_req;
  logic [31:0] stage_data;
  logic [1:0] stage_pair;
  logic stage_arm;
  logic [2:0] stage_bank;
  logic stage_mask_write;
  logic [26:0] stage_mask;
  logic beat_first;
  logic beat_second;
  logic stage_first_clk;
  logic stage_second_clk;

  assign beat_first = cfg_wr_valid & (cfg_wr_beat == 2'd0);
  assign beat_second = cfg_wr_valid & (cfg_wr_beat == 2'd1);

  clock_gate u_gate_stage_first (
    .clk(clk),
    .enable(beat_first),
    .test_enable(scan_en),
    .gated_clk(stage_first_clk)
  );

  // take the fields of beat 0, keeping the shadow where bytes are missing
  always_ff @(posedge stage_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_kind <= PACKET_OTHER;
      stage_req <= TABLE_RESET;
      stage_data <= TABLE_RESET;
      stage_arm <= 1'b0;
      stage_bank <= 3'd0;
      stage_mask_write <= 1'b0;
      stage_mask <= 27'd0;
    end else begin
      if (cfg_wr_offset == 7'd0) begin
        stage_kind <= PACKET_TABLES;
      end else if (cfg_wr_offset == 7'd1) begin
        stage_kind <= PACKET_INJECT;
      end else begin
        stage_kind <= PACKET_OTHER;
      end
      stage_req <= (cfg_wr_strb[3:0] == 4'hF) ? cfg_wr_data[31:0] : shadow_req;
      stage_data <= (cfg_wr_strb[7:4] == 4'hF) ? cfg_wr_data[63:32] : shadow_data;
      stage_arm <= cfg_wr_data[3];
      stage_bank <= cfg_wr_data[2:0];
      stage_mask_write <= (cfg_wr_strb == 8'hFF);
      stage_mask <= cfg_wr_data[58:32];
    end
  end

  clock_gate u_gate_stage_second (
    .clk(clk),
    .enable(beat_second),
    .test_enable(scan_en),
    .gated_clk(stage_second_clk)
  );

  always_ff @(posedge stage_second_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pair <= 2'b00;
    end else begin
      stage_pair <= cfg_wr_strb[0] ? cfg_wr_data[1:0] : shadow_pair;
    end
  end

  // refusal: every core that is not a paired secondary needs both slots
  logic [3:0] has_req_slot;
  logic [3:0] has_data_slot;
  logic [3:0] core_needed;
  logic refused;

  always_comb begin
    has_req_slot = 4'd0;
    has_data_slot = 4'd0;
    for (int i = 0; i < 16; i++) begin
      has_req_slot[stage_req[2*i +: 2]] = 1'b1;
      has_data_slot[stage_data[2*i +: 2]] = 1'b1;
    end
  end

  assign core_needed = {~stage_pair[1], 1'b1, ~stage_pair[0], 1'b1};
  assign refused = |(core_needed & ~(has_req_slot & has_data_slot));

  // Apply a packet after its last beat. Cycles 61 and 62 are skipped
  // because the switch decision taken in cycle 61 must see the same shadow
  // that is copied at the boundary.
  logic apply_pending;
  logic apply;
  logic apply_tables;
  logic shadow_clk;

  assign apply = apply_pending & (slot_count != 6'd61) & (slot_count != 6'd62);
  assign apply_tables = apply & (stage_kind == PACKET_TABLES) & ~refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
      cfg_wr_done <= 1'b0;
      cfg_wr_ok <= 1'b0;
    end else begin
      if (cfg_wr_valid && cfg_wr_last) begin
        apply_pending <= 1'b1;
      end else if (apply) begin
        apply_pending <= 1'b0;
      end
      cfg_wr_done <= apply;
      if (apply) begin
        cfg_wr_ok <= ((stage_kind == PACKET_TABLES) & ~refused) | (stage_kind == PACKET_INJECT);
      end
    end
  end

  clock_gate u_gate_shadow (
    .clk(clk),
    .enable(apply_tables),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_req <= TABLE_RESET;
      shadow_data <= TABLE_RESET;
      shadow_pair <= 2'b00;
    end else begin
      shadow_req <= stage_req;
      shadow_data <= stage_data;
      shadow_pair <= stage_pair;
    end
  end

  // error injection, one arm pulse to one bank
  // A packet with arm = 0 pulses the bank with a zero mask, which disarms it.
  logic apply_inject;
  logic inject_mask_clk;

  assign apply_inject = apply & (stage_kind == PACKET_INJECT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_arm <= 8'd0;
    end else begin
      inj_arm <= (apply_inject & stage_mask_write) ? (8'd1 << stage_bank) : 8'd0;
    end
  end

  clock_gate u_gate_inject_mask (
    .clk(clk),
    .enable(apply_inject & stage_mask_write),
    .test_enable(scan_en),
    .gated_clk(inject_mask_clk)
  );

  always_ff @(posedge inject_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_mask <= 27'd0;
    end else begin
      inj_mask <= stage_arm ? stage_mask : 27'd0;
    end
  end

  // switch-over check two cycles before the boundary
  logic [1:0] pair_changes;
  logic [1:0] pair_idle;
  logic switch_ready;
  logic switch_pending;
  logic switch_now;
  logic active_clk;
  logic [31:0] active_req;
  logic [31:0] active_data;

  // A snoop decided in S4 or pushed in S5 in cycle 61 would reach the pins before the boundary
  // without counting as busy yet, so it holds the change as well.
  assign pair_changes = shadow_pair ^ pair_en;
  assign pair_idle[0] = ~core_busy[0] & ~core_busy[1] & ~snoop_due[0] & ~snoop_due[1];
  assign pair_idle[1] = ~core_busy[2] & ~core_busy[3] & ~snoop_due[2] & ~snoop_due[3];
  assign switch_ready = (slot_count == 6'd61) & ~(|(pair_changes & ~pair_idle));
  assign switch_now = switch_pending & (slot_count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
    end else if (switch_ready) begin
      switch_pending <= 1'b1;
    end else if (switch_now) begin
      switch_pending <= 1'b0;
    end
  end

  clock_gate u_gate_active (
    .clk(clk),
    .enable(switch_now),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_req <= TABLE_RESET;
      active_data <= TABLE_RESET;
      pair_en <= 2'b00;
    end else begin
      active_req <= shadow_req;
      active_data <= shadow_data;
      pair_en <= shadow_pair;
    end
  end

  // The data phase looks up the core of slot 0 in cycle 62, so it sees
  // the table that takes effect at the boundary two cycles early.
  assign req_table = active_req;
  assign data_table = switch_pending ? shadow_data : active_data;

  // Stop snoops of a secondary from the decision on, because an AC pushed in cycle 63 would be
  // lost when its port stops at the boundary.
  assign secondary_off = pair_en | (shadow_pair & {2{switch_pending}});

  // Hold AWREADY and ARREADY of a changing pair low from cycle 61 to the boundary, so that
  // the cycle-61 check sees every request of the pair. READY is registered, so the hold is
  // decided in cycles 60 to 62 and counts a packet applied in cycle 60.
  logic [1:0] next_shadow_pair;
  logic hold_window;
  logic [1:0] pair_hold;

  assign next_shadow_pair = apply_tables ? stage_pair : shadow_pair;
  assign hold_window = (slot_count == 6'd60) | (slot_count == 6'd61) | (slot_count == 6'd62);
  assign pair_hold = {2{hold_window}} & (next_shadow_pair ^ pair_en);
  assign request_hold = {pair_hold[1], pair_hold[1], pair_hold[0], pair_hold[0]};

  // sticky tag and memory write status
  logic status_write_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_tag_corrected <= 1'b0;
      status_tag_uncorrectable <= 1'b0;
      status_write_error <= 1'b0;
    end else begin
      if (corrected_pulse) begin
        status_tag_corrected <= 1'b1;
      end
      if (uncorrectable_pulse) begin
        status_tag_uncorrectable <= 1'b1;
      end
      if (mwr_b_error) begin
        status_write_error <= 1'b1;
      end
    end
  end

  // shadow differs from the tables in force
  logic change_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_waiting <= 1'b0;
    end else begin
      change_waiting <= (shadow_req != active_req) | (shadow_data != active_data) | (shadow_pair != pair_en);
    end
  end

  // read-back words
  assign cfg_rdata[0] = {active_data, active_req};
  assign cfg_rdata[1] = {57'd0, status_write_error, status_tag_uncorrectable, status_tag_corrected, lockstep_mismatch, pair_en};
  assign cfg_rdata[2] = {shadow_data, shadow_req};
  assign cfg_rdata[3] = {48'd0, bank_empty, 5'd0, change_waiting, shadow_pair};

endmodule
