// Request pipeline

module request_phase
  import autoharp_pkg::*;
#(
  parameter int OQ_DEPTH = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_done,
  input  logic [31:0]            req_table,
  input  logic [5:0]             slot_count,
  input  logic [1:0]             pair_en,

  // requests presented by the core ports
  input  logic [3:0]             req_valid,
  input  logic [3:0]             req_write,
  input  logic [3:0]             req_way,
  input  logic [3:0]             req_error,
  input  logic [3:0]             req_config,
  input  logic [3:0][3:0]        req_kind,
  input  logic [3:0][LINE_W-1:0] req_line,
  input  logic [3:0][ID_W-1:0]   req_id,
  input  logic [3:0][2:0]        req_prot,
  output logic [3:0]             req_pop_write,
  output logic [3:0]             req_pop_read,

  // room downstream
  input  logic [3:0][3:0]        ac_free,
  input  logic                   wbq_room,
  input  logic                   wbq_write_room,
  input  logic [3:0]             wjob_room,

  // S1
  output logic                   s1_valid,
  output logic                   s1_read,
  output logic                   s1_write,
  output logic [1:0]             s1_core,
  output logic [3:0]             s1_kind,
  output logic [LINE_W-1:0]      s1_line,
  output logic [ID_W-1:0]        s1_id,
  output logic                   s1_way,
  output logic [2:0]             s1_prot,
  output logic                   s1_config,
  output logic                   s1_error,
  output logic                   s1_other_retry,
  input  logic                   oq_accept,
  input  logic [IDX_W-1:0]       oq_index,
  input  logic [IDX_W-1:0]       wbq_index,

  // write jobs
  output logic                   wjob_push,
  output logic [1:0]             wjob_core,
  output logic [1:0]             wjob_type,
  output logic [IDX_W-1:0]       wjob_index,
  output logic [ID_W-1:0]        wjob_id,
  output logic [LINE_W-1:0]      wjob_line,
  output logic                   wjob_error,

  // lookup broadcast
  output logic                   lk_valid,
  output logic [SET_W-1:0]       lk_set,
  output logic [TAG_W-1:0]       lk_tag,

  // S4 request
  output logic                   s4_valid,
  output logic [1:0]             s4_core,
  output logic [3:0]             s4_kind,
  output logic                   s4_way,
  output logic [LINE_W-1:0]      s4_line,
  output logic [2:0]             s4_prot,
  output logic [IDX_W-1:0]       s4_oq_index,
  output logic                   s4_config,
  output logic                   s4_error
);

  // S1 register
  logic s1_valid_q;
  logic s1_aw_q;
  logic [1:0] s1_core_q;
  logic [3:0] s1_kind_q;
  logic [LINE_W-1:0] s1_line_q;
  logic [ID_W-1:0] s1_id_q;
  logic s1_way_q;
  logic [2:0] s1_prot_q;
  logic s1_config_q;
  logic s1_error_q;

  // slot owner
  logic [1:0] slot_core;

  assign slot_core = req_table[{slot_count[3:0], 1'b0} +: 2];

  // room list order
  // While any core waits for writeback room, only the first core on the list may take an entry or a
  // reservation. Freed entries then reach the waiting cores in the order in which they began to wait.
  logic [3:0] room_wait_q;
  logic [3:0][3:0] room_before_q;
  logic [3:0] room_first;
  logic [3:0] room_turn;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      room_first[c] = room_wait_q[c];
      for (int d = 0; d < 4; d++) begin
        if (d != c && room_wait_q[d] && room_before_q[d][c]) begin
          room_first[c] = 1'b0;
        end
      end
      room_turn[c] = !(|room_wait_q) || room_first[c];
    end
  end

  // writes out of turn
  // A write whose core has a snoop outstanding may take write room without its turn, because the
  // reservations that hold the first core back can wait for that core's CR, which can wait for this
  // write. Each core does so at most twice while one request is first, to bound that request's wait.
  logic [3:0] snoop_open;
  logic [3:0] skip_turn;
  logic [3:0][1:0] skip_count_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      snoop_open[c] = ac_free[c] != 4'd8;
      skip_turn[c] = snoop_open[c] && (skip_count_q[c] != 2'd2);
    end
  end

  // cores that may use a slot
  logic [3:0] secondary;
  logic [3:0] eligible;
  logic s0_take;
  logic write_room;

  assign secondary = {pair_en[1], 1'b0, pair_en[0], 1'b0};

  // A write needs one spare writeback entry, or two while S1 holds a write that may take one.
  assign write_room = s1_write ? wbq_room : wbq_write_room;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      eligible[c] = req_valid[c] && !secondary[c] && !(s1_valid_q && (s1_core_q == 2'(c))) && !(req_write[c] && !(write_room && (room_turn[c] || skip_turn[c]) && wjob_room[c]));
    end
  end

  assign s0_take = init_done && eligible[slot_core];

  // register the slot's request into S1
  logic s1_clk;

  clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_take),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_aw_q <= req_write[slot_core];
    s1_core_q <= slot_core;
    s1_kind_q <= req_kind[slot_core];
    s1_line_q <= req_line[slot_core];
    s1_id_q <= req_id[slot_core];
    s1_way_q <= req_way[slot_core];
    s1_prot_q <= req_prot[slot_core];
    s1_config_q <= req_config[slot_core];
    s1_error_q <= req_error[slot_core];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_take;
    end
  end

  // S1 outputs
  logic s1_evict;
  logic s1_reserving;
  logic ac_low;

  assign s1_evict = s1_kind_q == KIND_EVICT;
  assign s1_reserving = !s1_config_q && !s1_error_q && ((s1_kind_q == KIND_READ_ONCE) || (s1_kind_q == KIND_READ_CLEAN) || (s1_kind_q == KIND_CLEAN_UNIQUE));

  always_comb begin
    ac_low = 1'b0;
    for (int c = 0; c < 4; c++) begin
      ac_low = ac_low || (ac_free[c] < 4'd6);
    end
  end

  assign s1_valid = s1_valid_q;
  assign s1_read = s1_valid_q && !s1_aw_q;
  assign s1_write = s1_valid_q && s1_aw_q && !s1_config_q && !s1_error_q && !s1_evict;
  assign s1_core = s1_core_q;
  assign s1_kind = s1_kind_q;
  assign s1_line = s1_line_q;
  assign s1_id = s1_id_q;
  assign s1_way = s1_way_q;
  assign s1_prot = s1_prot_q;
  assign s1_config = s1_config_q;
  assign s1_error = s1_error_q;
  assign s1_other_retry = ac_low || (s1_reserving && !(wbq_room && room_turn[s1_core_q]));

  // join and leave the room list
  // A core leaves once its request finds room on its turn, even when another check then refuses
  // it, because a first core that waits for something else must not keep the entries from the rest.
  logic s0_write;
  logic s0_write_room;
  logic s1_reserving_read;
  logic s1_read_room;
  logic [3:0] room_join_read;
  logic [3:0] room_join_write;
  logic [3:0] room_leave;

  assign s0_write = init_done && req_valid[slot_core] && req_write[slot_core] && !secondary[slot_core] && !(s1_valid_q && (s1_core_q == slot_core));
  assign s0_write_room = write_room && (room_turn[slot_core] || skip_turn[slot_core]);
  assign s1_reserving_read = s1_valid_q && !s1_aw_q && s1_reserving;
  assign s1_read_room = wbq_room && room_turn[s1_core_q];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      room_join_read[c] = s1_reserving_read && !s1_read_room && !room_wait_q[c] && (s1_core_q == 2'(c));
      room_join_write[c] = s0_write && !s0_write_room && !room_wait_q[c] && (slot_core == 2'(c));
      room_leave[c] = (s1_reserving_read && s1_read_room && (s1_core_q == 2'(c))) || (s0_write && s0_write_room && (slot_core == 2'(c)));
    end
  end

  // A read joining in S1 was presented a cycle before a write joining in S0, so it is placed ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_wait_q <= '0;
      room_before_q <= '0;
    end else begin
      room_wait_q <= (room_wait_q | room_join_read | room_join_write) & ~room_leave;
      for (int c = 0; c < 4; c++) begin
        for (int d = 0; d < 4; d++) begin
          if (d != c) begin
            if (room_join_read[c] || room_join_write[c]) begin
              room_before_q[c][d] <= room_join_read[c] && room_join_write[d];
            end else if (room_join_read[d] || room_join_write[d]) begin
              room_before_q[c][d] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // count writes out of turn
  // The counts restart whenever a request finds room on its turn, since the first core has then
  // changed or the list is empty.
  logic turn_room;
  logic [3:0] skip_take;

  assign turn_room = (s0_write && write_room && room_turn[slot_core]) || (s1_reserving_read && s1_read_room) || !(|room_wait_q);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      skip_take[c] = s0_take && req_write[slot_core] && !room_turn[slot_core] && (slot_core == 2'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (turn_room) begin
          skip_count_q[c] <= {1'b0, skip_take[c]};
        end else begin
          skip_count_q[c] <= skip_count_q[c] + {1'b0, skip_take[c]};
        end
      end
    end
  end

  // pop accepted requests
  logic s1_accept;

  assign s1_accept = s1_valid_q && (s1_aw_q || oq_accept);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      req_pop_write[c] = s1_valid_q && s1_aw_q && (s1_core_q == 2'(c));
      req_pop_read[c] = s1_valid_q && !s1_aw_q && oq_accept && (s1_core_q == 2'(c));
    end
  end

  // push a write job for every accepted write
  // An Evict to the window has no packet to carry, so it is answered SLVERR without data.
  assign wjob_push = s1_valid_q && s1_aw_q;
  assign wjob_core = s1_core_q;
  assign wjob_index = wbq_index;
  assign wjob_id = s1_id_q;
  assign wjob_line = s1_line_q;
  assign wjob_error = s1_error_q || (s1_config_q && s1_evict);

  always_comb begin
    if (s1_evict) begin
      wjob_type = WJOB_NODATA;
    end else if (s1_error_q) begin
      wjob_type = WJOB_DISCARD;
    end else if (s1_config_q) begin
      wjob_type = WJOB_CONFIG;
    end else begin
      wjob_type = WJOB_BUFFER;
    end
  end

  // broadcast the lookup
  // Retried requests read the banks too and their results are dropped. Keeping the valid off the
  // late accept lets it cross the die early.
  assign lk_valid = s1_valid_q && !s1_config_q && !s1_error_q;
  assign lk_set = s1_line_q[SET_W-1:0];
  assign lk_tag = s1_line_q[LINE_W-1:SET_W];

  // S2 to S4 request registers
  logic s2_valid_q;
  logic s3_valid_q;
  logic s4_valid_q;
  logic [1:0] s2_core_q;
  logic [1:0] s3_core_q;
  logic [1:0] s4_core_q;
  logic [3:0] s2_kind_q;
  logic [3:0] s3_kind_q;
  logic [3:0] s4_kind_q;
  logic s2_way_q;
  logic s3_way_q;
  logic s4_way_q;
  logic [LINE_W-1:0] s2_line_q;
  logic [LINE_W-1:0] s3_line_q;
  logic [LINE_W-1:0] s4_line_q;
  logic [2:0] s2_prot_q;
  logic [2:0] s3_prot_q;
  logic [2:0] s4_prot_q;
  logic [IDX_W-1:0] s2_index_q;
  logic [IDX_W-1:0] s3_index_q;
  logic [IDX_W-1:0] s4_index_q;
  logic s2_config_q;
  logic s3_config_q;
  logic s4_config_q;
  logic s2_error_q;
  logic s3_error_q;
  logic s4_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_accept;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end
  end

  logic s2_clk;
  logic s3_clk;
  logic s4_clk;

  clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid_q),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid_q),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid_q),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_core_q <= s1_core_q;
    s2_kind_q <= s1_kind_q;
    s2_way_q <= s1_way_q;
    s2_line_q <= s1_line_q;
    s2_prot_q <= s1_prot_q;
    s2_index_q <= oq_index;
    s2_config_q <= s1_config_q;
    s2_error_q <= s1_error_q;
  end

  always_ff @(posedge s3_clk) begin
    s3_core_q <= s2_core_q;
    s3_kind_q <= s2_kind_q;
    s3_way_q <= s2_way_q;
    s3_line_q <= s2_line_q;
    s3_prot_q <= s2_prot_q;
    s3_index_q <= s2_index_q;
    s3_config_q <= s2_config_q;
    s3_error_q <= s2_error_q;
  end

  always_ff @(posedge s4_clk) begin
    s4_core_q <= s3_core_q;
    s4_kind_q <= s3_kind_q;
    s4_way_q <= s3_way_q;
    s4_line_q <= s3_line_q;
    s4_prot_q <= s3_prot_q;
    s4_index_q <= s3_index_q;
    s4_config_q <= s3_config_q;
    s4_error_q <= s3_error_q;
  end

  assign s4_valid = s4_valid_q;
  assign s4_core = s4_core_q;
  assign s4_kind = s4_kind_q;
  assign s4_way = s4_way_q;
  assign s4_line = s4_line_q;
  assign s4_prot = s4_prot_q;
  assign s4_oq_index = s4_index_q;
  assign s4_config = s4_config_q;
  assign s4_error = s4_error_q;

endmodule
