// Ordering queue

module ordering_queue
  import autoharp_pkg::*;
#(
  parameter int OQ_DEPTH = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // S1
  input  logic                   s1_valid,
  input  logic                   s1_read,
  input  logic [1:0]             s1_core,
  input  logic [3:0]             s1_kind,
  input  logic [LINE_W-1:0]      s1_line,
  input  logic [ID_W-1:0]        s1_id,
  input  logic                   s1_config,
  input  logic                   s1_error,
  input  logic                   s1_other_retry,
  output logic                   oq_accept,
  output logic [IDX_W-1:0]       oq_index,

  // S5 decision
  input  logic                   dec_valid,
  input  logic [IDX_W-1:0]       dec_index,
  input  logic [3:0]             dec_snoop_mask,
  input  logic                   dec_dataless,
  input  logic                   dec_reserve,

  // snoop responses and data
  input  logic [3:0]             cr_evt_valid,
  input  logic [3:0][IDX_W-1:0]  cr_evt_index,
  input  logic [3:0]             cr_evt_data,
  input  logic [3:0]             cr_evt_shared,
  input  logic [3:0]             cr_evt_dirty,
  input  logic                   cd_done_valid,
  input  logic [IDX_W-1:0]       cd_done_index,

  // memory reads
  output logic                   mrd_valid,
  output logic [IDX_W-1:0]       mrd_index,
  output logic [LINE_W-1:0]      mrd_line,
  output logic                   mrd_probed,
  input  logic                   mrd_take,
  input  logic                   mrd_defer,
  input  logic [IDX_W-1:0]       mrd_defer_index,
  input  logic                   wbq_free_valid,
  input  logic [IDX_W-1:0]       wbq_free_index,
  input  logic                   fill_done_valid,
  input  logic [IDX_W-1:0]       fill_done_index,
  input  logic                   fill_done_error,
  input  logic                   mem_replay,

  // read returns
  output logic [3:0]             rd_valid,
  output logic [3:0][IDX_W-1:0]  rd_index,
  output logic [3:0][ID_W-1:0]   rd_id,
  output logic [3:0][3:0]        rd_resp,
  output logic [3:0]             rd_config,
  output logic [3:0]             rd_dataless,
  input  logic                   r_sent_valid,
  input  logic [IDX_W-1:0]       r_sent_index,
  input  logic [3:0]             rack_valid,
  input  logic [3:0][IDX_W-1:0]  rack_index,

  output logic [3:0]             core_busy,
  output logic [2:0]             swb_release
);

  localparam int DEPTH = OQ_DEPTH;
  localparam int SEL_W = $clog2(DEPTH);
  localparam int PICK_N = 1 << IDX_W;
  localparam int RESERVE = DEPTH / 8;
  localparam int SHARED = DEPTH - 4 * RESERVE - 4;

  // entry states
  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_DECIDE = 3'd1;
  localparam logic [2:0] ENTRY_SNOOP = 3'd2;
  localparam logic [2:0] ENTRY_MEMORY = 3'd3;
  localparam logic [2:0] ENTRY_FILL = 3'd4;
  localparam logic [2:0] ENTRY_READY = 3'd5;
  localparam logic [2:0] ENTRY_SENT = 3'd6;
  localparam logic [2:0] ENTRY_HANDOFF = 3'd7;

  // lowest set bit, as a tree
  function automatic logic [IDX_W:0] first_set(input logic [PICK_N-1:0] bits);
    logic [PICK_N-1:0] found;
    logic [PICK_N-1:0][IDX_W-1:0] index;
    for (int i = 0; i < PICK_N; i++) begin
      found[i] = bits[i];
      index[i] = IDX_W'(i);
    end
    for (int width = PICK_N / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = found[2 * i] ? index[2 * i] : index[2 * i + 1];
        found[i] = found[2 * i] || found[2 * i + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // lowest set bit as one-hot, by a prefix OR
  function automatic logic [DEPTH-1:0] lowest_onehot(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] below;
    below = bits << 1;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // one-hot to index
  function automatic logic [IDX_W-1:0] encode(input logic [DEPTH-1:0] onehot);
    logic [IDX_W-1:0] index;
    logic [DEPTH-1:0] select;
    for (int b = 0; b < IDX_W; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        select[i] = onehot[i] && (((i >> b) & 1) == 1);
      end
      index[b] = |select;
    end
    return index;
  endfunction

  // index to one-hot
  function automatic logic [DEPTH-1:0] decode(input logic valid, input logic [IDX_W-1:0] index);
    logic [DEPTH-1:0] onehot;
    for (int i = 0; i < DEPTH; i++) begin
      onehot[i] = valid && (index == IDX_W'(i));
    end
    return onehot;
  endfunction

  // entry control state
  logic [DEPTH-1:0][2:0] entry_state;
  logic [DEPTH-1:0] entry_tracked;
  logic [DEPTH-1:0][3:0] entry_wait;
  logic [DEPTH-1:0][1:0] entry_cd;
  logic [DEPTH-1:0] entry_data;
  logic [DEPTH-1:0] entry_shared;
  logic [DEPTH-1:0] entry_dirty;
  logic [DEPTH-1:0] entry_error;
  logic [DEPTH-1:0] entry_dataless;
  logic [DEPTH-1:0] entry_reserved;
  logic [DEPTH-1:0] entry_blocked;
  logic [DEPTH-1:0] entry_tail;
  logic [DEPTH-1:0] entry_next_valid;
  logic [DEPTH-1:0] entry_memory;

  // entry payload, clock-gated per entry
  logic [DEPTH-1:0][LINE_W-1:0] entry_line;
  logic [DEPTH-1:0][1:0] entry_core;
  logic [DEPTH-1:0][ID_W-1:0] entry_id;
  logic [DEPTH-1:0] entry_config;
  logic [DEPTH-1:0] entry_shared_ok;
  logic [DEPTH-1:0][IDX_W-1:0] entry_next;

  // decoded entry states
  logic [DEPTH-1:0] is_free;
  logic [DEPTH-1:0] is_decide;
  logic [DEPTH-1:0] is_snoop;
  logic [DEPTH-1:0] is_ready;
  logic [DEPTH-1:0] is_handoff;
  logic [DEPTH-1:0] is_owned;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      is_free[i] = entry_state[i] == ENTRY_FREE;
      is_decide[i] = entry_state[i] == ENTRY_DECIDE;
      is_snoop[i] = entry_state[i] == ENTRY_SNOOP;
      is_ready[i] = entry_state[i] == ENTRY_READY;
      is_handoff[i] = entry_state[i] == ENTRY_HANDOFF;
      is_owned[i] = !is_free[i] && !is_handoff[i];
    end
  end

  // decode the event indices
  logic [DEPTH-1:0] dec_hit;
  logic [3:0][DEPTH-1:0] cr_hit;
  logic [DEPTH-1:0] cd_hit;
  logic [DEPTH-1:0] fill_hit;
  logic [DEPTH-1:0] sent_hit;
  logic [DEPTH-1:0] rack_hit;

  always_comb begin
    dec_hit = decode(dec_valid, dec_index) & is_decide;
    for (int k = 0; k < 4; k++) begin
      cr_hit[k] = decode(cr_evt_valid[k], cr_evt_index[k]) & is_snoop;
    end
    cd_hit = decode(cd_done_valid, cd_done_index) & is_snoop;
    fill_hit = decode(fill_done_valid, fill_done_index);
    sent_hit = decode(r_sent_valid, r_sent_index);
    rack_hit = decode(rack_valid[0], rack_index[0]) | decode(rack_valid[1], rack_index[1]) | decode(rack_valid[2], rack_index[2]) | decode(rack_valid[3], rack_index[3]);
  end

  // pick a free entry from registered state
  logic free_found;
  logic [IDX_W-1:0] free_index;
  logic [DEPTH-1:0] free_onehot;

  always_comb begin
    free_onehot = lowest_onehot(is_free);
    free_found = |is_free;
    free_index = encode(free_onehot);
  end

  // per-core entry counts and the shared pool
  // Handoff entries are charged to no core. There are at most four of them, one per head core, so
  // the pool leaves four entries aside and a core below its reserve always finds a free entry.
  logic [3:0][6:0] count_q;
  logic [6:0] pool_q;
  logic [3:0] room;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      room[c] = (count_q[c] < 7'(RESERVE)) || (pool_q < 7'(SHARED));
    end
  end

  // retry lists, kept by core
  // A retried read stays at the head of its core's reads, so a core waits on one line at a time.
  // Each core keeps the entry it waits on, and the order in which the cores began to wait gives
  // every line's list.
  logic [3:0] wait_valid_q;
  logic [3:0][IDX_W-1:0] wait_index_q;
  logic [3:0][3:0] wait_before_q;
  logic [3:0] wait_head;
  logic [DEPTH-1:0] waiters;

  always_comb begin
    waiters = '0;
    for (int c = 0; c < 4; c++) begin
      wait_head[c] = wait_valid_q[c];
      for (int d = 0; d < 4; d++) begin
        if (d != c && wait_valid_q[d] && wait_before_q[d][c] && (wait_index_q[d] == wait_index_q[c])) begin
          wait_head[c] = 1'b0;
        end
      end
      waiters = waiters | decode(wait_valid_q[c], wait_index_q[c]);
    end
  end

  // compare the S1 line with every entry
  logic s1_lookup;
  logic s1_read_cycle;
  logic [DEPTH-1:0] line_match;
  logic [DEPTH-1:0] take_match;
  logic [DEPTH-1:0] head_onehot;
  logic [DEPTH-1:0] dep_target;
  logic line_hit;
  logic take_hit;
  logic take_ok;
  logic new_ok;
  logic dep_wait;
  logic start_wait;
  logic [IDX_W-1:0] take_index;
  logic [IDX_W-1:0] match_index;
  logic s1_reserving;
  logic s1_shared_ok;

  assign s1_read_cycle = s1_valid && s1_read;
  assign s1_lookup = s1_read_cycle && !s1_config && !s1_error;
  assign s1_reserving = !s1_config && !s1_error && ((s1_kind == KIND_READ_ONCE) || (s1_kind == KIND_READ_CLEAN) || (s1_kind == KIND_CLEAN_UNIQUE));
  assign s1_shared_ok = (s1_kind == KIND_READ_SHARED) || (s1_kind == KIND_READ_CLEAN);

  always_comb begin
    head_onehot = decode(wait_head[s1_core], wait_index_q[s1_core]);
    for (int i = 0; i < DEPTH; i++) begin
      line_match[i] = s1_lookup && entry_tracked[i] && (entry_line[i] == s1_line);
      take_match[i] = line_match[i] && is_handoff[i] && head_onehot[i];
      dep_target[i] = entry_tail[i] && (entry_core[i] == s1_core) && (entry_id[i] == s1_id);
    end
    line_hit = |line_match;
    take_hit = |take_match;
    take_index = encode(take_match);
    match_index = encode(line_match);
    dep_wait = |(dep_target & ~sent_hit);
    start_wait = line_hit && !wait_valid_q[s1_core];
  end

  // allocate, take over a handoff entry, or retry
  // Only the oldest core on a line's retry list may take the line's handoff entry. Every other
  // read of a tracked line is retried and joins the list.
  logic [DEPTH-1:0] alloc;

  always_comb begin
    take_ok = take_hit && !s1_other_retry && room[s1_core];
    new_ok = s1_read_cycle && !line_hit && room[s1_core] && free_found && !s1_other_retry;
    oq_accept = take_ok || new_ok;
    oq_index = take_hit ? take_index : free_index;
    alloc = (free_onehot & {DEPTH{new_ok}}) | (take_match & {DEPTH{take_ok}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid_q <= '0;
      wait_index_q <= '0;
      wait_before_q <= '0;
    end else if (start_wait) begin
      wait_valid_q[s1_core] <= 1'b1;
      wait_index_q[s1_core] <= match_index;
      for (int d = 0; d < 4; d++) begin
        wait_before_q[d][s1_core] <= 1'b1;
        wait_before_q[s1_core][d] <= 1'b0;
      end
    end else if (take_ok) begin
      wait_valid_q[s1_core] <= 1'b0;
    end
  end

  // find the sent entry's successor of the same ID
  logic [IDX_W-1:0] unblock_index;
  logic unblock_valid;
  logic [DEPTH-1:0] unblock;

  always_comb begin
    unblock_index = entry_next[r_sent_index[SEL_W-1:0]];
    unblock_valid = r_sent_valid && entry_next_valid[r_sent_index[SEL_W-1:0]];
    unblock = decode(unblock_valid, unblock_index);
  end

  // memory read offer
  logic mrd_valid_q;
  logic mrd_probed_q;
  logic [IDX_W-1:0] mrd_index_q;
  logic [LINE_W-1:0] mrd_line_q;
  logic [DEPTH-1:0] mrd_onehot_q;
  logic [DEPTH-1:0] take_memory;

  assign take_memory = mrd_onehot_q & {DEPTH{mrd_take}};

  // deferred memory reads
  // A deferred read waits for the writeback-queue entry that its probe found youngest on its line.
  // The free events are registered once more here, so a free in the cycle of the deferral is seen
  // after the deferral is recorded. A read is probed once: from its deferral or its first issue on,
  // it is taken without a probe.
  logic [DEPTH-1:0] entry_deferred;
  logic [DEPTH-1:0] entry_probed;
  logic [DEPTH-1:0][IDX_W-1:0] entry_defer_index;
  logic free_valid_q;
  logic [IDX_W-1:0] free_index_q;
  logic [DEPTH-1:0] defer_set;

  assign defer_set = mrd_onehot_q & {DEPTH{mrd_defer}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
      free_index_q <= '0;
    end else begin
      free_valid_q <= wbq_free_valid;
      free_index_q <= wbq_free_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_deferred <= '0;
      entry_probed <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc[i]) begin
          entry_deferred[i] <= 1'b0;
          entry_probed[i] <= 1'b0;
        end else begin
          entry_deferred[i] <= defer_set[i] || (entry_deferred[i] && !(free_valid_q && (entry_defer_index[i] == free_index_q)));
          entry_probed[i] <= entry_probed[i] || defer_set[i] || take_memory[i];
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_defer
    logic defer_clk;

    clock_gate u_defer_gate (
      .clk(clk),
      .enable(defer_set[i]),
      .test_enable(scan_en),
      .gated_clk(defer_clk)
    );

    always_ff @(posedge defer_clk) begin
      entry_defer_index[i] <= mrd_defer_index;
    end
  end

  // next entry state
  logic [DEPTH-1:0][2:0] state_next;
  logic [DEPTH-1:0] tracked_next;
  logic [DEPTH-1:0][3:0] wait_next;
  logic [DEPTH-1:0][1:0] cd_next;
  logic [DEPTH-1:0] data_next;
  logic [DEPTH-1:0] shared_next;
  logic [DEPTH-1:0] dirty_next;
  logic [DEPTH-1:0] error_next;
  logic [DEPTH-1:0] dataless_next;
  logic [DEPTH-1:0] reserved_next;
  logic [DEPTH-1:0] blocked_next;
  logic [DEPTH-1:0] tail_next;
  logic [DEPTH-1:0] next_valid_next;
  logic [DEPTH-1:0] memory_next;
  logic [DEPTH-1:0] snoop_done;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [3:0] cr_mask;
      logic [1:0] cd_add;
      logic cr_data;
      logic cr_shared;
      logic cr_dirty;

      state_next[i] = entry_state[i];
      tracked_next[i] = entry_tracked[i];
      wait_next[i] = entry_wait[i];
      cd_next[i] = entry_cd[i];
      data_next[i] = entry_data[i];
      shared_next[i] = entry_shared[i];
      dirty_next[i] = entry_dirty[i];
      error_next[i] = entry_error[i];
      dataless_next[i] = entry_dataless[i];
      reserved_next[i] = entry_reserved[i];
      blocked_next[i] = entry_blocked[i] && !unblock[i];
      tail_next[i] = entry_tail[i];
      next_valid_next[i] = entry_next_valid[i];

      // collect this cycle's CRs
      cr_mask = '0;
      cd_add = '0;
      cr_data = 1'b0;
      cr_shared = 1'b0;
      cr_dirty = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (cr_hit[k][i]) begin
          cr_mask[k] = 1'b1;
          cd_add = cd_add + 2'(cr_evt_data[k]);
          cr_data = cr_data || cr_evt_data[k];
          cr_shared = cr_shared || cr_evt_shared[k];
          cr_dirty = cr_dirty || cr_evt_dirty[k];
        end
      end
      snoop_done[i] = is_snoop[i] && (entry_wait[i] == 4'd0) && (entry_cd[i] == 2'd0);

      // same-ID order
      if (dep_target[i] && oq_accept) begin
        tail_next[i] = 1'b0;
        next_valid_next[i] = 1'b1;
      end

      if (sent_hit[i]) begin
        tail_next[i] = 1'b0;
        next_valid_next[i] = 1'b0;
      end

      // state machine
      unique case (entry_state[i])
        ENTRY_DECIDE: begin
          if (dec_hit[i]) begin
            wait_next[i] = dec_snoop_mask;
            dataless_next[i] = dec_dataless;
            reserved_next[i] = entry_reserved[i] && dec_reserve;
            if (dec_snoop_mask != 4'd0) begin
              state_next[i] = ENTRY_SNOOP;
            end else if (dec_dataless) begin
              state_next[i] = ENTRY_READY;
            end else begin
              state_next[i] = ENTRY_MEMORY;
            end
          end
        end
        ENTRY_SNOOP: begin
          wait_next[i] = entry_wait[i] & ~cr_mask;
          cd_next[i] = entry_cd[i] + cd_add - 2'(cd_hit[i]);
          data_next[i] = entry_data[i] || cr_data;
          shared_next[i] = entry_shared[i] || (cr_shared && entry_shared_ok[i]);
          dirty_next[i] = entry_dirty[i] || cr_dirty;
          if (snoop_done[i]) begin
            reserved_next[i] = 1'b0;
            state_next[i] = (entry_dataless[i] || entry_data[i]) ? ENTRY_READY : ENTRY_MEMORY;
          end
        end
        ENTRY_MEMORY: begin
          if (take_memory[i]) begin
            state_next[i] = ENTRY_FILL;
          end
        end
        ENTRY_FILL: begin
          if (fill_hit[i]) begin
            state_next[i] = ENTRY_READY;
            error_next[i] = entry_error[i] || fill_done_error;
          end else if (mem_replay) begin
            state_next[i] = ENTRY_MEMORY;
          end
        end
        ENTRY_READY: begin
          if (sent_hit[i]) begin
            state_next[i] = ENTRY_SENT;
          end
        end
        ENTRY_SENT: begin
          if (rack_hit[i]) begin
            if (waiters[i] || (line_match[i] && start_wait)) begin
              state_next[i] = ENTRY_HANDOFF;
            end else begin
              state_next[i] = ENTRY_FREE;
              tracked_next[i] = 1'b0;
            end
          end
        end
        default: begin
        end
      endcase

      // the late allocation overrides last
      memory_next[i] = state_next[i] == ENTRY_MEMORY;
      if (alloc[i]) begin
        state_next[i] = (s1_config || s1_error) ? ENTRY_READY : ENTRY_DECIDE;
        tracked_next[i] = !s1_config && !s1_error;
        wait_next[i] = '0;
        cd_next[i] = '0;
        data_next[i] = 1'b0;
        shared_next[i] = 1'b0;
        dirty_next[i] = 1'b0;
        error_next[i] = s1_error;
        dataless_next[i] = 1'b0;
        reserved_next[i] = s1_reserving;
        blocked_next[i] = dep_wait;
        tail_next[i] = 1'b1;
        next_valid_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_state <= '0;
      entry_tracked <= '0;
      entry_wait <= '0;
      entry_cd <= '0;
      entry_data <= '0;
      entry_shared <= '0;
      entry_dirty <= '0;
      entry_error <= '0;
      entry_dataless <= '0;
      entry_reserved <= '0;
      entry_blocked <= '0;
      entry_tail <= '0;
      entry_next_valid <= '0;
      entry_memory <= '0;
    end else begin
      entry_state <= state_next;
      entry_tracked <= tracked_next;
      entry_wait <= wait_next;
      entry_cd <= cd_next;
      entry_data <= data_next;
      entry_shared <= shared_next;
      entry_dirty <= dirty_next;
      entry_error <= error_next;
      entry_dataless <= dataless_next;
      entry_reserved <= reserved_next;
      entry_blocked <= blocked_next;
      entry_tail <= tail_next;
      entry_next_valid <= next_valid_next;
      entry_memory <= memory_next;
    end
  end

  // entry payload registers
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic line_clk;
    logic attr_clk;
    logic next_clk;
    logic [LINE_W-1:0] line_q;
    logic [1:0] core_q;
    logic [ID_W-1:0] id_q;
    logic config_q;
    logic shared_ok_q;
    logic [IDX_W-1:0] next_q;

    clock_gate u_line_gate (
      .clk(clk),
      .enable(s1_read_cycle && free_onehot[i]),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    clock_gate u_attr_gate (
      .clk(clk),
      .enable(s1_read_cycle && (free_onehot[i] || is_handoff[i])),
      .test_enable(scan_en),
      .gated_clk(attr_clk)
    );

    clock_gate u_next_gate (
      .clk(clk),
      .enable(dep_target[i] && oq_accept),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= s1_line;
    end

    always_ff @(posedge attr_clk) begin
      core_q <= s1_core;
      id_q <= s1_id;
      config_q <= s1_config;
      shared_ok_q <= s1_shared_ok;
    end

    always_ff @(posedge next_clk) begin
      next_q <= oq_index;
    end

    assign entry_line[i] = line_q;
    assign entry_core[i] = core_q;
    assign entry_id[i] = id_q;
    assign entry_config[i] = config_q;
    assign entry_shared_ok[i] = shared_ok_q;
    assign entry_next[i] = next_q;
  end

  // age matrix, upper half
  // Bit j of row i is set when entry i is older than entry j. An allocated entry becomes younger
  // than every other entry. The free pick and a matching handoff entry are made youngest even when
  // the read is retried, because their bits are not read before they are allocated, and this keeps
  // the late accept off the matrix.
  logic [DEPTH-1:0][DEPTH-1:0] older_of;
  logic [DEPTH-3:0] age_clk;
  logic [DEPTH-1:0] age_new;

  assign age_new = (free_onehot & {DEPTH{s1_read_cycle}}) | take_match;

  for (genvar i = 0; i < DEPTH; i++) begin : g_age
    assign older_of[i][i] = 1'b0;

    if (i < DEPTH - 2) begin : g_gate
      clock_gate u_age_gate (
        .clk(clk),
        .enable(s1_read_cycle),
        .test_enable(scan_en),
        .gated_clk(age_clk[i])
      );
    end

    if (i < DEPTH - 1) begin : g_row
      logic [DEPTH-1:i+1] row_q;
      logic row_clk;

      assign row_clk = age_clk[(i < DEPTH - 2) ? i : DEPTH - 3];

      always_ff @(posedge row_clk) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          row_q[j] <= age_new[j] || (row_q[j] && !age_new[i]);
        end
      end

      for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
        assign older_of[j][i] = row_q[j];
        assign older_of[i][j] = !row_q[j];
      end
    end
  end

  // offer the oldest entry that waits for memory
  logic [DEPTH-1:0] memory_candidate;
  logic [DEPTH-1:0] memory_pick;
  logic [LINE_W-1:0] memory_pick_line;
  logic mrd_load;

  always_comb begin
    memory_candidate = entry_memory & ~entry_deferred & ~mrd_onehot_q;
    for (int i = 0; i < DEPTH; i++) begin
      memory_pick[i] = memory_candidate[i] && !(|(memory_candidate & older_of[i]));
    end
    for (int b = 0; b < LINE_W; b++) begin
      logic [DEPTH-1:0] column;
      for (int i = 0; i < DEPTH; i++) begin
        column[i] = memory_pick[i] && entry_line[i][b];
      end
      memory_pick_line[b] = |column;
    end
    mrd_load = !mrd_valid_q || mrd_take || mrd_defer;
  end

  // Withdraw the offer at a memory reset, so that the replayed reads are offered again by age
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrd_valid_q <= 1'b0;
      mrd_probed_q <= 1'b0;
      mrd_onehot_q <= '0;
      mrd_index_q <= '0;
    end else if (mem_replay) begin
      mrd_valid_q <= 1'b0;
      mrd_probed_q <= 1'b0;
      mrd_onehot_q <= '0;
    end else if (mrd_load) begin
      mrd_valid_q <= |memory_candidate;
      mrd_probed_q <= |(memory_pick & entry_probed);
      mrd_onehot_q <= memory_pick;
      mrd_index_q <= encode(memory_pick);
    end
  end

  logic mrd_line_clk;

  clock_gate u_mrd_gate (
    .clk(clk),
    .enable(mrd_load),
    .test_enable(scan_en),
    .gated_clk(mrd_line_clk)
  );

  always_ff @(posedge mrd_line_clk) begin
    mrd_line_q <= memory_pick_line;
  end

  assign mrd_valid = mrd_valid_q;
  assign mrd_probed = mrd_probed_q;
  assign mrd_index = mrd_index_q;
  assign mrd_line = mrd_line_q;

  // pick a ready read per core, round robin by index
  // The pointer returns to 0 when no candidate stands at or above it, so one search serves.
  logic [3:0] rd_valid_q;
  logic [3:0][IDX_W-1:0] rd_index_q;
  logic [3:0][IDX_W-1:0] pointer_q;
  logic [3:0] rd_valid_next;
  logic [3:0][IDX_W-1:0] rd_index_next;
  logic [3:0] pointer_load;
  logic [3:0] pointer_wrap;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [DEPTH-1:0] candidate;
      logic [DEPTH-1:0] upper;
      for (int i = 0; i < DEPTH; i++) begin
        candidate[i] = is_ready[i] && !entry_blocked[i] && !sent_hit[i] && (entry_core[i] == 2'(c));
        upper[i] = candidate[i] && (IDX_W'(i) >= pointer_q[c]);
      end
      {rd_valid_next[c], rd_index_next[c]} = first_set(PICK_N'(upper));
      pointer_wrap[c] = !rd_valid_next[c] && (|candidate);
      pointer_load[c] = r_sent_valid && (entry_core[r_sent_index[SEL_W-1:0]] == 2'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= '0;
      rd_index_q <= '0;
      pointer_q <= '0;
    end else begin
      rd_valid_q <= rd_valid_next;
      rd_index_q <= rd_index_next;
      for (int c = 0; c < 4; c++) begin
        if (pointer_load[c]) begin
          pointer_q[c] <= r_sent_index + IDX_W'(1);
        end else if (pointer_wrap[c]) begin
          pointer_q[c] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [SEL_W-1:0] select;
      select = rd_index_q[c][SEL_W-1:0];
      rd_valid[c] = rd_valid_q[c];
      rd_index[c] = rd_index_q[c];
      rd_id[c] = entry_id[select];
      rd_resp[c] = {entry_shared[select], entry_dirty[select], entry_error[select], 1'b0};
      rd_config[c] = entry_config[select];
      rd_dataless[c] = entry_dataless[select];
    end
  end

  // update the per-core counts
  // Only the accept is late, so both outcomes are prepared and it selects between them.
  logic [3:0] above;
  logic [2:0] pool_drop;
  logic charge_over;
  logic [6:0] pool_base;
  logic [6:0] pool_up;
  logic [6:0] pool_next;
  logic [3:0][6:0] count_next;

  always_comb begin
    pool_drop = '0;
    for (int c = 0; c < 4; c++) begin
      above[c] = count_q[c] > 7'(RESERVE);
      pool_drop = pool_drop + 3'(rack_valid[c] && above[c]);
    end
    charge_over = rack_valid[s1_core] ? above[s1_core] : (count_q[s1_core] >= 7'(RESERVE));
    pool_base = pool_q - 7'(pool_drop);
    pool_up = pool_q - 7'(pool_drop) + 7'd1;
    pool_next = (oq_accept && charge_over) ? pool_up : pool_base;
    for (int c = 0; c < 4; c++) begin
      if (oq_accept && (s1_core == 2'(c))) begin
        count_next[c] = rack_valid[c] ? count_q[c] : count_q[c] + 7'd1;
      end else begin
        count_next[c] = rack_valid[c] ? count_q[c] - 7'd1 : count_q[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      pool_q <= '0;
    end else begin
      count_q <= count_next;
      pool_q <= pool_next;
    end
  end

  // count released snoop-writeback reservations
  // An entry finishes its snoop in the cycle after its last CR or CD event, so the events of the
  // previous cycle name every entry that can finish now. Repeated indices are counted once.
  logic [4:0] event_valid_q;
  logic [4:0][IDX_W-1:0] event_index_q;
  logic [2:0] release_count;
  logic [2:0] release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid_q <= '0;
      event_index_q <= '0;
    end else begin
      event_valid_q <= {cd_done_valid, cr_evt_valid};
      event_index_q <= {cd_done_index, cr_evt_index};
    end
  end

  always_comb begin
    release_count = '0;
    for (int k = 0; k < 5; k++) begin
      logic repeated;
      logic [SEL_W-1:0] select;
      select = event_index_q[k][SEL_W-1:0];
      repeated = 1'b0;
      for (int j = 0; j < k; j++) begin
        repeated = repeated || (event_valid_q[j] && (event_index_q[j] == event_index_q[k]));
      end
      if (event_valid_q[k] && !repeated && snoop_done[select] && entry_reserved[select]) begin
        release_count = release_count + 3'd1;
      end
    end
    if (!dec_reserve && (|(dec_hit & entry_reserved))) begin
      release_count = release_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= release_count;
    end
  end

  assign swb_release = release_q;

  // cores with an entry
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [DEPTH-1:0] owner;
      for (int i = 0; i < DEPTH; i++) begin
        owner[i] = is_owned[i] && (entry_core[i] == 2'(c));
      end
      core_busy[c] = |owner;
    end
  end

endmodule
