// Writeback queue

module writeback_queue
  import autoharp_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // S1
  input  logic              s1_valid,
  input  logic              s1_write,
  input  logic [LINE_W-1:0] s1_line,
  input  logic              s1_reserve,
  output logic [IDX_W-1:0]  wbq_index,
  output logic              wbq_room,
  output logic              wbq_write_room,

  // snoop writebacks
  input  logic [2:0]        swb_release,
  input  logic              swb_request,
  input  logic [LINE_W-1:0] swb_request_line,
  output logic [IDX_W-1:0]  swb_index,

  // write data in the buffer
  input  logic              wdone_valid,
  input  logic [IDX_W-1:0]  wdone_index,
  input  logic [31:0]       wdone_strb,

  // memory writes
  output logic              mwr_valid,
  output logic [IDX_W-1:0]  mwr_index,
  output logic [LINE_W-1:0] mwr_line,
  output logic [31:0]       mwr_strb,
  input  logic              mwr_take,
  input  logic              mwr_b_valid,
  input  logic [IDX_W-1:0]  mwr_b_index,

  // memory read probe
  input  logic [LINE_W-1:0] probe_line,
  output logic              probe_busy,
  output logic              probe_tail_valid,
  output logic [IDX_W-1:0]  probe_tail_index,
  output logic              free_valid,
  output logic [IDX_W-1:0]  free_index,

  input  logic              mem_replay
);

  localparam int SEL_W = $clog2(DEPTH);

  // register the snoop writeback request
  // The data phase keeps an equal request register to store the index it gets back. This copy and
  // the line are held here, next to the comparators, because the data phase stands far from this
  // queue. The line takes a plain enable, since a clock gate here would see the far request too late.
  logic swb_alloc;
  logic [LINE_W-1:0] swb_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swb_alloc <= 1'b0;
    end else begin
      swb_alloc <= swb_request;
    end
  end

  always_ff @(posedge clk) begin
    if (swb_request) begin
      swb_line <= swb_request_line;
    end
  end

  // lowest set bit as one-hot, by a prefix OR
  function automatic logic [DEPTH-1:0] lowest_onehot(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] below;
    below = bits << 1;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // highest set bit as one-hot, by a prefix OR
  function automatic logic [DEPTH-1:0] highest_onehot(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] above;
    above = bits >> 1;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      above = above | (above >> step);
    end
    return bits & ~above;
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
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_pending;
  logic [DEPTH-1:0] entry_started;
  logic [DEPTH-1:0] entry_tail;
  logic [DEPTH-1:0] entry_blocked;
  logic [DEPTH-1:0] entry_next_valid;
  logic [DEPTH-1:0][1:0] entry_joins;

  // entry payload, clock-gated per entry
  logic [DEPTH-1:0][LINE_W-1:0] entry_line;
  logic [DEPTH-1:0][31:0] entry_strb;
  logic [DEPTH-1:0][IDX_W-1:0] entry_next;

  // decode the event indices
  logic [DEPTH-1:0] wdone_hit;

  always_comb begin
    wdone_hit = decode(wdone_valid, wdone_index);
  end

  // register memory B events before use
  // The memory port sits across the die, and a same-cycle free reached the S1 compare and allocation.
  logic b_valid_q;
  logic [SEL_W-1:0] b_index_q;
  logic [DEPTH-1:0] freeing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      freeing <= '0;
    end else begin
      b_valid_q <= mwr_b_valid;
      freeing <= decode(mwr_b_valid, mwr_b_index);
    end
  end

  always_ff @(posedge clk) begin
    b_index_q <= mwr_b_index[SEL_W-1:0];
  end

  // pick two free entries from registered state
  // S1 takes the lowest and a snoop writeback the highest. Reservations keep two entries free
  // whenever both can arrive in one cycle.
  logic [IDX_W-1:0] low_index;
  logic [IDX_W-1:0] high_index;
  logic [DEPTH-1:0] low_onehot;
  logic [DEPTH-1:0] high_onehot;
  logic [DEPTH-1:0] free;

  always_comb begin
    free = ~entry_valid;
    low_onehot = lowest_onehot(free);
    high_onehot = highest_onehot(free);
    low_index = encode(low_onehot);
    high_index = encode(high_onehot);
  end

  // memory write offer
  logic mwr_valid_q;
  logic [IDX_W-1:0] mwr_index_q;
  logic [DEPTH-1:0] mwr_onehot_q;
  logic [DEPTH-1:0] mwr_pick;
  logic mwr_load;

  assign mwr_load = !mwr_valid_q || mwr_take;

  // compare the S1 line with every entry
  // Entries that free in this cycle are left out, so that nothing queues behind them.
  logic [DEPTH-1:0] s1_match;
  logic [DEPTH-1:0] s1_target;
  logic [DEPTH-1:0] joinable;
  logic s1_write_cycle;
  logic s1_any;
  logic swb_same;
  logic join_hit;
  logic alloc_s1;

  assign s1_write_cycle = s1_valid && s1_write;
  assign swb_same = swb_alloc && s1_write_cycle && (swb_line == s1_line);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      s1_match[i] = entry_valid[i] && !freeing[i] && (entry_line[i] == s1_line);
      s1_target[i] = s1_match[i] && entry_tail[i];
      joinable[i] = s1_target[i] && !entry_pending[i] && !entry_started[i] && (entry_joins[i] != 2'd3) && !mwr_onehot_q[i] && !(mwr_pick[i] && mwr_load);
    end
    s1_any = |s1_target;
    join_hit = s1_write_cycle && (|joinable) && !swb_same;
    alloc_s1 = s1_write_cycle && !join_hit;
    wbq_index = join_hit ? encode(joinable) : low_index;
  end

  // compare the snoop-writeback or probe line
  // One comparator row serves both. A probe is answered busy, with no tail, in a cycle that
  // allocates a snoop writeback, which only delays that memory read by a cycle. The tail is the
  // youngest entry of the probed line that does not free in this cycle.
  logic [LINE_W-1:0] aux_line;
  logic [DEPTH-1:0] aux_equal;
  logic [DEPTH-1:0] swb_target;
  logic [DEPTH-1:0] probe_tail;
  logic swb_any;

  assign aux_line = swb_alloc ? swb_line : probe_line;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      aux_equal[i] = entry_valid[i] && (entry_line[i] == aux_line);
      swb_target[i] = aux_equal[i] && !freeing[i] && entry_tail[i];
    end
    swb_any = |swb_target;
    probe_busy = swb_alloc || (|aux_equal);
    probe_tail = swb_target & {DEPTH{!swb_alloc}};
    probe_tail_valid = |probe_tail;
  end

  // Register the tail's index here and send it to the ordering queue directly, which keeps the
  // encoder off the probe's path to the memory port
  always_ff @(posedge clk) begin
    probe_tail_index <= encode(probe_tail);
  end

  assign free_valid = b_valid_q;
  assign free_index = IDX_W'(b_index_q);

  assign swb_index = high_index;

  // new entries
  logic [DEPTH-1:0] alloc_low;
  logic [DEPTH-1:0] alloc_high;
  logic [DEPTH-1:0] alloc;

  always_comb begin
    alloc_low = low_onehot & {DEPTH{alloc_s1}};
    alloc_high = high_onehot & {DEPTH{swb_alloc}};
    alloc = alloc_low | alloc_high;
  end

  // find the freed entry's successor on its line
  logic [IDX_W-1:0] unblock_index;
  logic unblock_valid;
  logic [DEPTH-1:0] unblock;

  always_comb begin
    unblock_index = entry_next[b_index_q];
    unblock_valid = b_valid_q && entry_next_valid[b_index_q];
    unblock = decode(unblock_valid, unblock_index);
  end

  // next entry state
  // A write joins the newest entry of its line only while that entry's data is complete and its
  // memory write has not started, so every entry waits for at most one write's data. Three joins
  // close an entry, so that joining writes cannot hold its memory write back without end.
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] pending_next;
  logic [DEPTH-1:0] started_next;
  logic [DEPTH-1:0] tail_next;
  logic [DEPTH-1:0] blocked_next;
  logic [DEPTH-1:0] next_valid_next;
  logic [DEPTH-1:0][1:0] joins_next;
  logic [DEPTH-1:0] link_s1;
  logic [DEPTH-1:0] link_swb;
  logic [DEPTH-1:0] take_write;

  assign take_write = mwr_onehot_q & {DEPTH{mwr_take}};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      link_s1[i] = s1_target[i] && alloc_s1 && !swb_same;
      link_swb[i] = swb_target[i] && swb_alloc;

      valid_next[i] = (entry_valid[i] && !freeing[i]) || alloc[i];
      pending_next[i] = (entry_pending[i] && !wdone_hit[i]) || (joinable[i] && join_hit) || alloc[i];
      started_next[i] = !alloc[i] && !freeing[i] && (take_write[i] || (entry_started[i] && !mem_replay));
      blocked_next[i] = entry_blocked[i] && !unblock[i];
      tail_next[i] = entry_tail[i] && !link_s1[i] && !link_swb[i] && !freeing[i];
      next_valid_next[i] = (entry_next_valid[i] || link_s1[i] || link_swb[i]) && !freeing[i];
      joins_next[i] = (joinable[i] && join_hit) ? entry_joins[i] + 2'd1 : entry_joins[i];
      if (alloc[i]) begin
        joins_next[i] = 2'd0;
      end

      if (alloc_low[i]) begin
        blocked_next[i] = s1_any || swb_same;
        tail_next[i] = 1'b1;
        next_valid_next[i] = 1'b0;
      end

      if (alloc_high[i]) begin
        blocked_next[i] = swb_any;
        tail_next[i] = !swb_same;
        next_valid_next[i] = swb_same;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_pending <= '0;
      entry_started <= '0;
      entry_tail <= '0;
      entry_blocked <= '0;
      entry_next_valid <= '0;
      entry_joins <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_pending <= pending_next;
      entry_started <= started_next;
      entry_tail <= tail_next;
      entry_blocked <= blocked_next;
      entry_next_valid <= next_valid_next;
      entry_joins <= joins_next;
    end
  end

  // entry payload registers
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic line_clk;
    logic strb_clk;
    logic next_clk;
    logic new_entry;
    logic [LINE_W-1:0] line_q;
    logic [31:0] strb_q;
    logic [IDX_W-1:0] next_q;

    assign new_entry = (low_onehot[i] && s1_write_cycle) || (high_onehot[i] && swb_alloc);

    clock_gate u_line_gate (
      .clk(clk),
      .enable(new_entry),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    clock_gate u_strb_gate (
      .clk(clk),
      .enable(new_entry || wdone_hit[i]),
      .test_enable(scan_en),
      .gated_clk(strb_clk)
    );

    clock_gate u_next_gate (
      .clk(clk),
      .enable(link_s1[i] || link_swb[i] || (alloc_high[i] && swb_same)),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= (high_onehot[i] && swb_alloc) ? swb_line : s1_line;
    end

    always_ff @(posedge strb_clk) begin
      if (new_entry) begin
        strb_q <= (high_onehot[i] && swb_alloc) ? '1 : '0;
      end else begin
        strb_q <= strb_q | wdone_strb;
      end
    end

    always_ff @(posedge next_clk) begin
      next_q <= link_swb[i] ? high_index : low_index;
    end

    assign entry_line[i] = line_q;
    assign entry_strb[i] = strb_q;
    assign entry_next[i] = next_q;
  end

  // offer a startable entry, round robin by index
  // Memory writes of different lines may go in any order, and the successor links keep the order
  // within a line. The pointer returns to 0 when no entry at or above it can start.
  logic [DEPTH-1:0] startable;
  logic [DEPTH-1:0] upper;
  logic pick_found;
  logic [IDX_W-1:0] pick_index;
  logic pointer_wrap;
  logic [IDX_W-1:0] pointer_q;

  always_comb begin
    startable = entry_valid & ~entry_pending & ~entry_started & ~entry_blocked & ~mwr_onehot_q;
    for (int i = 0; i < DEPTH; i++) begin
      upper[i] = startable[i] && (IDX_W'(i) >= pointer_q);
    end
    mwr_pick = lowest_onehot(upper);
    pick_found = |upper;
    pick_index = encode(mwr_pick);
    pointer_wrap = !pick_found && (|startable);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (mwr_load && pick_found) begin
      pointer_q <= pick_index + IDX_W'(1);
    end else if (pointer_wrap) begin
      pointer_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mwr_valid_q <= 1'b0;
      mwr_onehot_q <= '0;
      mwr_index_q <= '0;
    end else if (mwr_load) begin
      mwr_valid_q <= pick_found;
      mwr_onehot_q <= mwr_pick;
      mwr_index_q <= pick_index;
    end
  end

  assign mwr_valid = mwr_valid_q;
  assign mwr_index = mwr_index_q;
  assign mwr_line = entry_line[mwr_index_q[SEL_W-1:0]];
  assign mwr_strb = entry_strb[mwr_index_q[SEL_W-1:0]];

  // room beyond the reservations, two entries and one
  // The count moves by at most 1 up and 8 down before the S1 outcome adds 1. Every new count and
  // its room flags are prepared from the register, the change selects among them, and the late
  // S1 outcome selects last.
  localparam int CHANGES = 11;

  logic [IDX_W:0] used_q;
  logic [3:0] change_index;
  logic used_step;
  logic [CHANGES-1:0][IDX_W:0] used_after;
  logic [CHANGES-1:0] room_after;
  logic [CHANGES-1:0] write_room_after;
  logic room_q;
  logic write_room_q;

  always_comb begin
    for (int i = 0; i < CHANGES; i++) begin
      used_after[i] = used_q + (IDX_W + 1)'(i) - (IDX_W + 1)'(8);
      room_after[i] = used_after[i] <= (IDX_W + 1)'(DEPTH - 2);
      write_room_after[i] = used_after[i] <= (IDX_W + 1)'(DEPTH - 1);
    end
    change_index = 4'(8) + 4'(swb_alloc) - 4'(b_valid_q) - 4'(swb_release);
    used_step = alloc_s1 || s1_reserve;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q <= '0;
      room_q <= 1'b0;
      write_room_q <= 1'b0;
    end else begin
      used_q <= used_step ? used_after[change_index + 4'(1)] : used_after[change_index];
      room_q <= used_step ? room_after[change_index + 4'(1)] : room_after[change_index];
      write_room_q <= used_step ? write_room_after[change_index + 4'(1)] : write_room_after[change_index];
    end
  end

  assign wbq_room = room_q;
  assign wbq_write_room = write_room_q;

endmodule
