// Data phase

module data_phase #(
  parameter int OQ_DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [31:0]      data_table,
  input  logic [5:0]       slot_count,
  input  logic [1:0]       pair_en,

  // write jobs from S1
  input  logic             wjob_push,
  input  logic [1:0]       wjob_core,
  input  logic [1:0]       wjob_type,
  input  logic [6:0]       wjob_index,
  input  logic [3:0]       wjob_id,
  input  logic [26:0]      wjob_line,
  input  logic             wjob_error,
  output logic [3:0]       wjob_room,

  // snoop data jobs
  input  logic [3:0]       cdjob_push,
  input  logic [3:0][6:0]  cdjob_index,
  input  logic [3:0][1:0]  cdjob_type,
  input  logic [3:0][26:0] cdjob_line,

  // read candidates
  input  logic [3:0]       rd_valid,
  input  logic [3:0][6:0]  rd_index,
  input  logic [3:0][3:0]  rd_id,
  input  logic [3:0][3:0]  rd_resp,
  input  logic [3:0]       rd_config,
  input  logic [3:0]       rd_dataless,
  output logic             r_sent_valid,
  output logic [6:0]       r_sent_index,

  // core ports
  output logic [3:0]       w_ready,
  input  logic [3:0]       w_beat_valid,
  input  logic [3:0][63:0] w_beat_data,
  input  logic [3:0][7:0]  w_beat_strb,
  input  logic [3:0]       w_beat_last,
  output logic [3:0]       cd_ready,
  input  logic [3:0]       cd_beat_valid,
  input  logic [3:0][63:0] cd_beat_data,
  input  logic [3:0]       cd_beat_last,
  output logic [3:0]       r_valid,
  output logic [63:0]      r_data,
  output logic [3:0]       r_id,
  output logic [3:0]       r_resp,
  output logic             r_last,
  output logic [3:0]       b_push,
  output logic [3:0][3:0]  b_id,
  output logic [3:0][1:0]  b_resp,
  input  logic [3:0]       b_space,
  input  logic [3:0]       rack_pulse,
  output logic [3:0]       rack_valid,
  output logic [3:0][6:0]  rack_index,

  // ordering and writeback queue events
  output logic             cd_done_valid,
  output logic [6:0]       cd_done_index,
  output logic             wdone_valid,
  output logic [6:0]       wdone_index,
  output logic [31:0]      wdone_strb,
  output logic             swb_request,
  output logic [26:0]      swb_request_line,
  input  logic [6:0]       swb_index,

  // configuration packets and read-back
  output logic             cfg_wr_valid,
  output logic [6:0]       cfg_wr_offset,
  output logic [1:0]       cfg_wr_beat,
  output logic [63:0]      cfg_wr_data,
  output logic [7:0]       cfg_wr_strb,
  output logic             cfg_wr_last,
  input  logic             cfg_wr_done,
  input  logic             cfg_wr_ok,
  input  logic [3:0][63:0] cfg_rdata,

  // memory side
  input  logic             fill_valid,
  input  logic [6:0]       fill_index,
  input  logic [1:0]       fill_beat,
  input  logic [63:0]      fill_data,
  output logic             fill_ready,
  input  logic             wbr_valid,
  input  logic [6:0]       wbr_index,
  input  logic [1:0]       wbr_beat,
  output logic [63:0]      wbr_data,
  output logic             wbr_data_valid,

  output logic [3:0]       core_busy
);

  import autoharp_pkg::*;

  typedef struct packed {
    logic [1:0] kind;
    logic [6:0] index;
    logic [3:0] id;
    logic       error;
  } write_job_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [6:0]  index;
    logic [26:0] line;
  } snoop_job_t;

  localparam logic [1:0] SLOT_NONE = 2'd0;
  localparam logic [1:0] SLOT_CD = 2'd1;
  localparam logic [1:0] SLOT_W = 2'd2;
  localparam logic [1:0] SLOT_R = 2'd3;

  localparam logic [1:0] SOURCE_BUFFER = 2'd0;
  localparam logic [1:0] SOURCE_CONFIG = 2'd1;
  localparam logic [1:0] SOURCE_ZERO = 2'd2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // per-core job state
  write_job_t [3:0] w_head;
  logic [3:0] w_head_valid;
  logic [3:0][1:0] w_beats;
  logic [3:0] w_more;
  logic [3:0] w_started;
  logic [3:0] nodata_aged;
  logic [3:0] w_receive;
  logic [3:0] w_written_event;
  logic [3:0] w_to_buffer;
  logic [3:0] w_to_config;
  logic [3:0][23:0] w_strobes;
  snoop_job_t [3:0] cd_head;
  logic [3:0] cd_head_valid;
  logic [3:0][1:0] cd_beats;
  logic [3:0] cd_more;
  logic [3:0] cd_started;
  logic [3:0] cd_pop;
  logic [3:0] cd_to_fill;
  logic [3:0] cd_fill_job;
  logic [3:0] cd_to_buffer;
  logic [3:0][7:0] swb_waiting;
  logic [3:0][7:0] swb_push;
  logic [3:0][7:0] swb_grant_entry;
  logic [3:0][2:0] swb_pick;
  logic [3:0][26:0] swb_pick_line;
  logic [3:0][1:0] swb_queued;
  logic [3:0] swb_new;
  logic [3:0] swb_grant;
  logic [1:0] swb_grant_core;
  logic swb_backlog_next;
  logic swb_alloc;
  logic [1:0] swb_alloc_core;
  logic [2:0] swb_alloc_entry;
  logic [3:0][6:0] swb_head_index;
  logic [3:0] rack_room;

  // slot registers
  logic [1:0] slot_type;
  logic [1:0] slot_core;
  logic slot_done;
  logic slot_start;

  // read issue registers
  logic r_start;
  logic [1:0] r_core;
  logic [6:0] r_index;

  // configuration packet lock
  logic config_lock;
  logic [1:0] config_owner;
  logic config_ok;

  // writeback stage
  logic stage_write;
  logic stage_config;
  logic stage_snoop;
  logic stage_last;
  logic [1:0] stage_core;
  logic [8:0] stage_addr;
  logic [63:0] stage_data;
  logic [7:0] stage_mask;

  for (genvar c = 0; c < 4; c++) begin : g_core

    // write job queue
    logic job_push;
    write_job_t push_job;
    write_job_t [3:0] job_entry;
    logic [1:0] job_head;
    logic [1:0] job_tail;
    logic [2:0] job_count;
    logic [2:0] job_count_next;

    assign job_push = wjob_push & (wjob_core == 2'(c));
    assign push_job.kind = wjob_type;
    assign push_job.index = (wjob_type == WJOB_CONFIG) ? wjob_line[6:0] : wjob_index;
    assign push_job.id = wjob_id;
    assign push_job.error = wjob_error;

    always_comb begin
      job_count_next = job_count + 3'(job_push) - 3'(b_push[c]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        job_count <= 3'd0;
        job_head <= 2'd0;
        job_tail <= 2'd0;
        wjob_room[c] <= 1'b0;
      end else begin
        job_count <= job_count_next;
        wjob_room[c] <= (job_count_next != 3'd4) & ~swb_backlog_next;
        if (job_push) begin
          job_tail <= job_tail + 2'd1;
        end
        if (b_push[c]) begin
          job_head <= job_head + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_job
      logic job_clk;

      clock_gate u_gate_job (
        .clk(clk),
        .enable(job_push & (job_tail == 2'(e))),
        .test_enable(scan_en),
        .gated_clk(job_clk)
      );

      write_job_t entry;

      always_ff @(posedge job_clk) begin
        entry <= push_job;
      end

      assign job_entry[e] = entry;
    end

    assign w_head[c] = job_entry[job_head];
    assign w_head_valid[c] = (job_count != 3'd0);

    // progress of the head write job
    logic data_job;
    logic discard_job;
    logic config_job;
    logic received;
    logic written;
    logic [2:0] issued;
    logic lock_free;
    logic response_ready;
    logic [2:0] nodata_credit;

    assign data_job = w_head_valid[c] & (w_head[c].kind != WJOB_NODATA) & ~received;
    assign discard_job = (w_head[c].kind == WJOB_DISCARD);
    assign config_job = (w_head[c].kind == WJOB_CONFIG);
    assign issued = 3'(w_beats[c]) + 3'(w_beat_valid[c]) + 3'(w_ready[c]);
    assign lock_free = ~config_job | ~config_lock | (config_owner == 2'(c));

    // A discard job ends at WLAST, so it is given one beat at a time
    // to avoid taking a beat of the next write.
    always_comb begin
      if (discard_job) begin
        w_more[c] = data_job & ~w_ready[c] & ~(w_beat_valid[c] & w_beat_last[c]);
      end else begin
        w_more[c] = data_job & lock_free & (issued < 3'd4);
      end
    end

    assign w_receive[c] = data_job & w_beat_valid[c] & (discard_job ? w_beat_last[c] : (w_beats[c] == 2'd3));
    assign w_to_buffer[c] = data_job & w_beat_valid[c] & (w_head[c].kind == WJOB_BUFFER);
    assign w_to_config[c] = data_job & w_beat_valid[c] & config_job;

    always_comb begin
      case (w_head[c].kind)
        WJOB_NODATA: response_ready = (nodata_credit != 3'd0);
        WJOB_DISCARD: response_ready = received;
        default: response_ready = written;
      endcase
    end

    // no-data jobs whose S5 tag write has been issued
    logic nodata_answered;

    assign nodata_answered = b_push[c] & (w_head[c].kind == WJOB_NODATA);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        nodata_credit <= 3'd0;
      end else begin
        nodata_credit <= nodata_credit + 3'(nodata_aged[c]) - 3'(nodata_answered);
      end
    end

    assign b_push[c] = w_head_valid[c] & response_ready & b_space[c];
    assign b_id[c] = w_head[c].id;
    assign b_resp[c] = (discard_job | w_head[c].error | (config_job & ~config_ok)) ? RESP_SLVERR : RESP_OKAY;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w_beats[c] <= 2'd0;
        w_started[c] <= 1'b0;
        received <= 1'b0;
        written <= 1'b0;
      end else if (b_push[c]) begin
        w_beats[c] <= 2'd0;
        w_started[c] <= 1'b0;
        received <= 1'b0;
        written <= 1'b0;
      end else begin
        if (data_job && w_beat_valid[c]) begin
          w_beats[c] <= w_beats[c] + 2'd1;
        end
        if (w_receive[c]) begin
          w_started[c] <= 1'b0;
          received <= 1'b1;
        end else if (data_job && w_beat_valid[c]) begin
          w_started[c] <= 1'b1;
        end
        if (w_written_event[c]) begin
          written <= 1'b1;
        end
      end
    end

    // strobes of beats 0 to 2, the last beat brings its own
    logic strobe_load;
    logic strobe_clk;

    assign strobe_load = w_to_buffer[c] & (w_beats[c] != 2'd3);

    clock_gate u_gate_strobe (
      .clk(clk),
      .enable(strobe_load),
      .test_enable(scan_en),
      .gated_clk(strobe_clk)
    );

    logic [23:0] strobes;

    always_ff @(posedge strobe_clk) begin
      for (int b = 0; b < 3; b++) begin
        if (w_beats[c] == 2'(b)) begin
          strobes[8*b +: 8] <= w_beat_strb[c];
        end
      end
    end

    assign w_strobes[c] = strobes;

    // snoop data job queue
    snoop_job_t push_snoop;
    snoop_job_t [7:0] snoop_entry;
    logic [2:0] snoop_head;
    logic [2:0] snoop_tail;
    logic [3:0] snoop_count;

    assign push_snoop.kind = cdjob_type[c];
    assign push_snoop.index = cdjob_index[c];
    assign push_snoop.line = cdjob_line[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        snoop_count <= 4'd0;
        snoop_head <= 3'd0;
        snoop_tail <= 3'd0;
      end else begin
        snoop_count <= snoop_count + 4'(cdjob_push[c]) - 4'(cd_pop[c]);
        if (cdjob_push[c]) begin
          snoop_tail <= snoop_tail + 3'd1;
        end
        if (cd_pop[c]) begin
          snoop_head <= snoop_head + 3'd1;
        end
      end
    end

    for (genvar e = 0; e < 8; e++) begin : g_snoop
      logic snoop_clk;

      clock_gate u_gate_snoop (
        .clk(clk),
        .enable(cdjob_push[c] & (snoop_tail == 3'(e))),
        .test_enable(scan_en),
        .gated_clk(snoop_clk)
      );

      snoop_job_t entry;

      always_ff @(posedge snoop_clk) begin
        entry <= push_snoop;
      end

      assign snoop_entry[e] = entry;
    end

    assign cd_head[c] = snoop_entry[snoop_head];
    assign cd_head_valid[c] = (snoop_count != 4'd0);

    // progress of the head snoop data job
    logic [2:0] cd_issued;
    logic to_fill;
    logic to_memory;

    assign cd_issued = 3'(cd_beats[c]) + 3'(cd_beat_valid[c]) + 3'(cd_ready[c]);
    assign cd_more[c] = cd_head_valid[c] & (cd_issued < 3'd4);
    assign cd_started[c] = cd_head_valid[c] & (cd_beats[c] != 2'd0);
    assign cd_pop[c] = cd_head_valid[c] & cd_beat_valid[c] & (cd_beats[c] == 2'd3);
    assign to_fill = (cd_head[c].kind == CDJOB_FILL) | (cd_head[c].kind == CDJOB_FILL_MEMORY);
    assign to_memory = (cd_head[c].kind == CDJOB_MEMORY) | (cd_head[c].kind == CDJOB_FILL_MEMORY);
    assign cd_fill_job[c] = cd_head_valid[c] & to_fill;
    assign cd_to_fill[c] = cd_head_valid[c] & cd_beat_valid[c] & to_fill;
    assign cd_to_buffer[c] = cd_head_valid[c] & cd_beat_valid[c] & to_memory;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cd_beats[c] <= 2'd0;
      end else if (cd_head_valid[c] && cd_beat_valid[c]) begin
        cd_beats[c] <= cd_beats[c] + 2'd1;
      end
    end

    // mark the jobs that write memory until their WBQ entry is requested
    for (genvar e = 0; e < 8; e++) begin : g_swb_push
      assign swb_push[c][e] = cdjob_push[c] & (snoop_tail == 3'(e)) & ((cdjob_type[c] == CDJOB_MEMORY) | (cdjob_type[c] == CDJOB_FILL_MEMORY));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        swb_waiting[c] <= 8'd0;
      end else begin
        swb_waiting[c] <= (swb_waiting[c] & ~swb_grant_entry[c]) | swb_push[c];
      end
    end

    // pick the oldest waiting job
    logic [2:0] pick;
    logic found;

    always_comb begin
      found = 1'b0;
      pick = snoop_head;
      for (int k = 0; k < 8; k++) begin
        if (!found && swb_waiting[c][3'(snoop_head + 3'(k))]) begin
          found = 1'b1;
          pick = 3'(snoop_head + 3'(k));
        end
      end
    end

    assign swb_pick[c] = pick;
    assign swb_pick_line[c] = snoop_entry[swb_pick[c]].line;

    for (genvar e = 0; e < 8; e++) begin : g_swb_grant
      assign swb_grant_entry[c][e] = swb_grant[c] & (swb_pick[c] == 3'(e));
    end

    // count waiting jobs, saturating at 3
    logic [1:0] queued;

    always_comb begin
      queued = 2'd0;
      for (int e = 0; e < 8; e++) begin
        if (swb_waiting[c][e] && queued != 2'd3) begin
          queued = queued + 2'd1;
        end
      end
    end

    assign swb_queued[c] = queued;
    assign swb_new[c] = |swb_push[c];

    // WBQ index of each job, written when its entry is allocated
    logic [7:0][6:0] swb_index_entry;

    for (genvar e = 0; e < 8; e++) begin : g_swb_index
      logic index_clk;
      logic [6:0] index_q;

      clock_gate u_gate_index (
        .clk(clk),
        .enable(swb_alloc & (swb_alloc_core == 2'(c)) & (swb_alloc_entry == 3'(e))),
        .test_enable(scan_en),
        .gated_clk(index_clk)
      );

      always_ff @(posedge index_clk) begin
        index_q <= swb_index;
      end

      assign swb_index_entry[e] = index_q;
    end

    assign swb_head_index[c] = swb_index_entry[snoop_head];

    // lines sent on R and waiting for RACK
    logic [3:0][6:0] rack_entry;
    logic [1:0] rack_head;
    logic [1:0] rack_tail;
    logic [2:0] rack_count;
    logic rack_push;

    assign rack_push = r_start & (r_core == 2'(c));
    assign rack_valid[c] = rack_pulse[c] & (rack_count != 3'd0);
    assign rack_index[c] = rack_entry[rack_head];
    assign rack_room[c] = (rack_count != 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rack_count <= 3'd0;
        rack_head <= 2'd0;
        rack_tail <= 2'd0;
      end else begin
        rack_count <= rack_count + 3'(rack_push) - 3'(rack_valid[c]);
        if (rack_push) begin
          rack_tail <= rack_tail + 2'd1;
        end
        if (rack_valid[c]) begin
          rack_head <= rack_head + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_rack
      logic rack_clk;

      clock_gate u_gate_rack (
        .clk(clk),
        .enable(rack_push & (rack_tail == 2'(e))),
        .test_enable(scan_en),
        .gated_clk(rack_clk)
      );

      logic [6:0] entry;

      always_ff @(posedge rack_clk) begin
        entry <= r_index;
      end

      assign rack_entry[e] = entry;
    end

    assign core_busy[c] = w_head_valid[c] | cd_head_valid[c] | (rack_count != 3'd0);

  end

  // Hold the B of a no-data job until its S5 tag write is issued, four
  // cycles after the job is pushed in S1.
  logic [3:0] nodata_delay_valid;
  logic [3:0][1:0] nodata_delay_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nodata_delay_valid <= 4'd0;
      nodata_delay_core <= '0;
    end else begin
      nodata_delay_valid <= {nodata_delay_valid[2:0], wjob_push & (wjob_type == WJOB_NODATA)};
      nodata_delay_core <= {nodata_delay_core[2:0], wjob_core};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_aged
    assign nodata_aged[c] = nodata_delay_valid[3] & (nodata_delay_core[3] == 2'(c));
  end

  // look up the next slot's core two cycles before it starts
  logic lookup;
  logic decide;
  logic [3:0] next_slot;
  logic [1:0] next_core;
  logic next_skip;
  logic [1:0] choice;

  assign lookup = (slot_count[1:0] == 2'd2);
  assign decide = (slot_count[1:0] == 2'd3);
  assign next_slot = slot_count[5:2] + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_core <= 2'd0;
      next_skip <= 1'b0;
    end else if (lookup) begin
      next_core <= data_table[{next_slot, 1'b0} +: 2];
      next_skip <= data_table[{next_slot, 1'b0}] & pair_en[data_table[{next_slot, 1'b1}]];
    end
  end

  // pick the next slot's transfer in the last cycle of the current slot

  // An unfinished line goes first, then a W or R passed over in two
  // consecutive slots of its core, then CD, W and R.
  logic [3:0][1:0] w_passed;
  logic [3:0][1:0] r_passed;
  logic r_ok;

  assign r_ok = rd_valid[next_core] & rack_room[next_core];

  always_comb begin
    if (next_skip) begin
      choice = SLOT_NONE;
    end else if (cd_started[next_core] && cd_more[next_core]) begin
      choice = SLOT_CD;
    end else if (w_started[next_core] && w_more[next_core]) begin
      choice = SLOT_W;
    end else if (w_passed[next_core] == 2'd2 && w_more[next_core]) begin
      choice = SLOT_W;
    end else if (r_passed[next_core] == 2'd2 && r_ok) begin
      choice = SLOT_R;
    end else if (cd_more[next_core]) begin
      choice = SLOT_CD;
    end else if (w_more[next_core]) begin
      choice = SLOT_W;
    end else if (r_ok) begin
      choice = SLOT_R;
    end else begin
      choice = SLOT_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_passed <= '0;
      r_passed <= '0;
    end else if (decide && !next_skip) begin
      if (w_more[next_core] && choice != SLOT_W) begin
        w_passed[next_core] <= (w_passed[next_core] == 2'd2) ? 2'd2 : w_passed[next_core] + 2'd1;
      end else begin
        w_passed[next_core] <= 2'd0;
      end
      if (r_ok && choice != SLOT_R) begin
        r_passed[next_core] <= (r_passed[next_core] == 2'd2) ? 2'd2 : r_passed[next_core] + 2'd1;
      end else begin
        r_passed[next_core] <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_type <= SLOT_NONE;
      slot_core <= 2'd0;
      slot_done <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      slot_start <= decide;
      if (decide) begin
        slot_type <= choice;
        slot_core <= next_core;
        slot_done <= 1'b0;
      end else if (((slot_type == SLOT_CD) && cd_pop[slot_core]) || ((slot_type == SLOT_W) && w_receive[slot_core])) begin
        slot_done <= 1'b1;
      end
    end
  end

  // WREADY and CDREADY, one line at most in each slot
  logic slot_continues;

  assign slot_continues = ~decide & ~slot_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_ready <= 4'd0;
      cd_ready <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (decide) begin
          w_ready[c] <= (choice == SLOT_W) & (next_core == 2'(c));
          cd_ready[c] <= (choice == SLOT_CD) & (next_core == 2'(c));
        end else begin
          w_ready[c] <= slot_continues & (slot_type == SLOT_W) & (slot_core == 2'(c)) & w_more[c];
          cd_ready[c] <= slot_continues & (slot_type == SLOT_CD) & (slot_core == 2'(c)) & cd_more[c];
        end
      end
    end
  end

  // One packet at a time reaches the decoder, held from the slot that
  // starts it until its B.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_lock <= 1'b0;
      config_owner <= 2'd0;
      config_ok <= 1'b0;
    end else begin
      if (decide && choice == SLOT_W && w_head[next_core].kind == WJOB_CONFIG) begin
        config_lock <= 1'b1;
        config_owner <= next_core;
      end else if (config_lock && b_push[config_owner]) begin
        config_lock <= 1'b0;
      end
      if (cfg_wr_done) begin
        config_ok <= cfg_wr_ok;
      end
    end
  end

  // request WBQ entries for snoop writebacks, one per cycle
  // A snoop writeback is ordered behind the writes of its line accepted before its CR, so its
  // entry is requested from the job queue as soon as the CR has pushed the job. The core of the
  // next data slot goes first, so that a CD line chosen in the last cycle of a slot has its entry
  // before its first beat.
  always_comb begin
    logic found;
    found = 1'b0;
    swb_grant_core = next_core;
    for (int k = 0; k < 4; k++) begin
      if (!found && (|swb_waiting[2'(next_core + 2'(k))])) begin
        found = 1'b1;
        swb_grant_core = 2'(next_core + 2'(k));
      end
    end
    for (int c = 0; c < 4; c++) begin
      swb_grant[c] = found & (swb_grant_core == 2'(c));
    end
  end

  assign swb_request = |swb_grant;
  assign swb_request_line = swb_pick_line[swb_grant_core];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swb_alloc <= 1'b0;
    end else begin
      swb_alloc <= swb_request;
    end
  end

  always_ff @(posedge clk) begin
    if (swb_request) begin
      swb_alloc_core <= swb_grant_core;
      swb_alloc_entry <= swb_pick[swb_grant_core];
    end
  end

  // hold writes while a snoop writeback waits beyond the next cycle
  // S0 then takes no write, because a write accepted while such a job waits would be queued
  // ahead of CD data that are older than it. One waiting job leaves in this cycle, so two or more
  // remain when three wait, when two wait and one arrives, or when two arrive. The new jobs come
  // late from the CRs and enter last.
  logic [3:0] swb_total;
  logic swb_new_one;
  logic swb_new_two;

  always_comb begin
    swb_total = 4'(swb_queued[0]) + 4'(swb_queued[1]) + 4'(swb_queued[2]) + 4'(swb_queued[3]);
    swb_new_one = |swb_new;
    swb_new_two = (swb_new[0] & (|swb_new[3:1])) | (swb_new[1] & (|swb_new[3:2])) | (swb_new[2] & swb_new[3]);
    swb_backlog_next = (swb_total >= 4'd3) || ((swb_total == 4'd2) && swb_new_one) || swb_new_two;
  end

  // Read issue. Beat 0 is requested in the decision cycle straight from the
  // candidate, so that the beats reach the pins from the slot's fourth cycle,
  // and beats 1 to 3 follow from the held copy.
  logic r_active;
  logic [1:0] r_beat;
  logic [3:0] r_id_hold;
  logic [3:0] r_resp_hold;
  logic [1:0] r_source;
  logic [1:0] first_source;
  logic issue_first;
  logic issue_valid;
  logic [1:0] issue_core;
  logic [6:0] issue_index;
  logic [1:0] issue_beat;
  logic [3:0] issue_id;
  logic [3:0] issue_resp;
  logic [1:0] issue_source;
  logic issue_last;
  logic fill_read;

  always_comb begin
    if (rd_config[next_core] && !rd_resp[next_core][1]) begin
      first_source = SOURCE_CONFIG;
    end else if (rd_resp[next_core][1] || rd_dataless[next_core]) begin
      first_source = SOURCE_ZERO;
    end else begin
      first_source = SOURCE_BUFFER;
    end
  end

  assign issue_first = decide & (choice == SLOT_R);
  assign issue_valid = issue_first | r_active;
  assign issue_core = issue_first ? next_core : r_core;
  assign issue_index = issue_first ? rd_index[next_core] : r_index;
  assign issue_beat = issue_first ? 2'd0 : r_beat;
  assign issue_id = issue_first ? rd_id[next_core] : r_id_hold;
  assign issue_resp = issue_first ? rd_resp[next_core] : r_resp_hold;
  assign issue_source = issue_first ? first_source : r_source;
  assign issue_last = issue_first ? rd_dataless[next_core] : (r_beat == 2'd3);
  assign fill_read = issue_valid & (issue_source == SOURCE_BUFFER);
  assign r_start = slot_start & (slot_type == SLOT_R);
  assign r_sent_valid = r_start;
  assign r_sent_index = r_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_active <= 1'b0;
      r_beat <= 2'd0;
    end else if (issue_first) begin
      r_active <= ~rd_dataless[next_core];
      r_beat <= 2'd1;
    end else if (r_active) begin
      r_beat <= r_beat + 2'd1;
      if (r_beat == 2'd3) begin
        r_active <= 1'b0;
      end
    end
  end

  // hold the candidate for beats 1 to 3 and for RACK
  logic r_hold_clk;

  clock_gate u_gate_r_hold (
    .clk(clk),
    .enable(issue_first),
    .test_enable(scan_en),
    .gated_clk(r_hold_clk)
  );

  always_ff @(posedge r_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_core <= 2'd0;
      r_index <= 7'd0;
      r_id_hold <= 4'd0;
      r_resp_hold <= 4'd0;
      r_source <= SOURCE_ZERO;
    end else begin
      r_core <= next_core;
      r_index <= rd_index[next_core];
      r_id_hold <= rd_id[next_core];
      r_resp_hold <= rd_resp[next_core];
      r_source <= first_source;
    end
  end

  // read pipeline: buffer request, buffer read, capture after the falling
  // edge, output
  logic read_valid_1;
  logic [1:0] read_core_1;
  logic [3:0] read_id_1;
  logic [3:0] read_resp_1;
  logic read_last_1;
  logic [1:0] read_source_1;
  logic [1:0] read_beat_1;
  logic read_valid_2;
  logic [1:0] read_core_2;
  logic [3:0] read_id_2;
  logic [3:0] read_resp_2;
  logic read_last_2;
  logic [1:0] read_source_2;
  logic [1:0] read_beat_2;
  logic read_valid_3;
  logic [1:0] read_core_3;
  logic [3:0] read_id_3;
  logic [3:0] read_resp_3;
  logic read_last_3;
  logic [1:0] read_source_3;
  logic [1:0] read_beat_3;
  logic [63:0] fill_rd_data;
  logic [63:0] fill_capture;
  logic fill_capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= issue_valid;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_core_1 <= issue_core;
    read_id_1 <= issue_id;
    read_resp_1 <= issue_resp;
    read_last_1 <= issue_last;
    read_source_1 <= issue_source;
    read_beat_1 <= issue_beat;
    read_core_2 <= read_core_1;
    read_id_2 <= read_id_1;
    read_resp_2 <= read_resp_1;
    read_last_2 <= read_last_1;
    read_source_2 <= read_source_1;
    read_beat_2 <= read_beat_1;
    read_core_3 <= read_core_2;
    read_id_3 <= read_id_2;
    read_resp_3 <= read_resp_2;
    read_last_3 <= read_last_2;
    read_source_3 <= read_source_2;
    read_beat_3 <= read_beat_2;
  end

  clock_gate u_gate_fill_capture (
    .clk(clk),
    .enable(read_valid_2 & (read_source_2 == SOURCE_BUFFER)),
    .test_enable(scan_en),
    .gated_clk(fill_capture_clk)
  );

  always_ff @(posedge fill_capture_clk) begin
    fill_capture <= fill_rd_data;
  end

  always_comb begin
    case (read_source_3)
      SOURCE_BUFFER: r_data = fill_capture;
      SOURCE_CONFIG: r_data = cfg_rdata[read_beat_3];
      default: r_data = 64'd0;
    endcase
  end

  for (genvar c = 0; c < 4; c++) begin : g_r_valid
    assign r_valid[c] = read_valid_3 & (read_core_3 == 2'(c));
  end

  assign r_id = read_id_3;
  assign r_resp = read_resp_3;
  assign r_last = read_last_3;

  // beats entering the buffers this cycle, at most one over all cores
  logic [63:0] w_data_any;
  logic [7:0] w_strb_any;
  logic [63:0] cd_data_any;
  logic [8:0] stage_addr_next;
  logic [8:0] fill_addr_cd;
  logic stage_last_next;
  logic [1:0] stage_core_next;
  logic w_beat_any;

  always_comb begin
    w_data_any = 64'd0;
    w_strb_any = 8'd0;
    cd_data_any = 64'd0;
    stage_addr_next = 9'd0;
    fill_addr_cd = 9'd0;
    stage_last_next = 1'b0;
    stage_core_next = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (w_beat_valid[c]) begin
        w_data_any = w_data_any | w_beat_data[c];
        w_strb_any = w_strb_any | w_beat_strb[c];
      end
      if (cd_beat_valid[c]) begin
        cd_data_any = cd_data_any | cd_beat_data[c];
      end
      if (w_to_buffer[c] || w_to_config[c]) begin
        stage_addr_next = stage_addr_next | {w_head[c].index, w_beats[c]};
        stage_last_next = stage_last_next | (w_beats[c] == 2'd3);
        stage_core_next = stage_core_next | 2'(c);
      end
      if (cd_to_buffer[c]) begin
        stage_addr_next = stage_addr_next | {swb_head_index[c], cd_beats[c]};
        stage_last_next = stage_last_next | (cd_beats[c] == 2'd3);
      end
      if (cd_to_fill[c]) begin
        fill_addr_cd = fill_addr_cd | {cd_head[c].index, cd_beats[c]};
      end
    end
  end

  assign w_beat_any = |(w_to_buffer | w_to_config);

  // writeback buffer write stage, also carrying packet beats
  logic stage_load;
  logic stage_clk;

  assign stage_load = (|w_to_buffer) | (|w_to_config) | (|cd_to_buffer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_config <= 1'b0;
    end else begin
      stage_write <= (|w_to_buffer) | (|cd_to_buffer);
      stage_config <= |w_to_config;
    end
  end

  clock_gate u_gate_stage (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // the sources are one-hot, so their beats are simply ORed
  always_ff @(posedge stage_clk) begin
    stage_snoop <= ~w_beat_any;
    stage_last <= stage_last_next;
    stage_core <= stage_core_next;
    stage_addr <= stage_addr_next;
    stage_data <= w_data_any | cd_data_any;
    stage_mask <= w_strb_any | {8{|cd_beat_valid}};
  end

  assign cfg_wr_valid = stage_config;
  assign cfg_wr_offset = stage_addr[8:2];
  assign cfg_wr_beat = stage_addr[1:0];
  assign cfg_wr_data = stage_data;
  assign cfg_wr_strb = stage_mask;
  assign cfg_wr_last = stage_last;

  assign wdone_valid = stage_write & stage_last;
  assign wdone_index = stage_addr[8:2];
  assign wdone_strb = stage_snoop ? 32'hFFFF_FFFF : {stage_mask, w_strobes[stage_core]};

  for (genvar c = 0; c < 4; c++) begin : g_written
    assign w_written_event[c] = (stage_write & stage_last & ~stage_snoop & (stage_core == 2'(c))) | (cfg_wr_done & config_lock & (config_owner == 2'(c)));
  end

  // fill buffer write stage, snoop data ahead of memory fills
  logic fill_stage_write;
  logic [8:0] fill_stage_addr;
  logic [63:0] fill_stage_data;
  logic fill_stage_clk;
  logic cd_fill_any;
  logic cd_fill_granted;

  assign cd_fill_any = |cd_to_fill;

  // A CD beat for the fill buffer can only follow a CDREADY cycle, so
  // memory fills are held off in the cycle after each such grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_fill_granted <= 1'b0;
    end else begin
      cd_fill_granted <= |(cd_ready & cd_fill_job);
    end
  end

  assign fill_ready = ~cd_fill_granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_stage_write <= 1'b0;
    end else begin
      fill_stage_write <= cd_fill_any | (fill_valid & fill_ready);
    end
  end

  clock_gate u_gate_fill_stage (
    .clk(clk),
    .enable(cd_fill_any | (fill_valid & fill_ready)),
    .test_enable(scan_en),
    .gated_clk(fill_stage_clk)
  );

  always_ff @(posedge fill_stage_clk) begin
    fill_stage_addr <= cd_fill_any ? fill_addr_cd : {fill_index, fill_beat};
    fill_stage_data <= cd_fill_any ? cd_data_any : fill_data;
  end

  // snoop line done, in step with its last buffer write
  logic [6:0] cd_done_next;

  always_comb begin
    cd_done_next = 7'd0;
    for (int c = 0; c < 4; c++) begin
      if (cd_pop[c]) begin
        cd_done_next = cd_done_next | cd_head[c].index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_done_valid <= 1'b0;
      cd_done_index <= 7'd0;
    end else begin
      cd_done_valid <= |cd_pop;
      if (|cd_pop) begin
        cd_done_index <= cd_done_next;
      end
    end
  end

  // writeback buffer reads for the memory port, data three cycles later
  logic wbr_valid_1;
  logic wbr_valid_2;
  logic [63:0] wb_rd_data;
  logic wbr_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbr_valid_1 <= 1'b0;
      wbr_valid_2 <= 1'b0;
      wbr_data_valid <= 1'b0;
    end else begin
      wbr_valid_1 <= wbr_valid;
      wbr_valid_2 <= wbr_valid_1;
      wbr_data_valid <= wbr_valid_2;
    end
  end

  clock_gate u_gate_wbr (
    .clk(clk),
    .enable(wbr_valid_2),
    .test_enable(scan_en),
    .gated_clk(wbr_clk)
  );

  always_ff @(posedge wbr_clk) begin
    wbr_data <= wb_rd_data;
  end

  // line buffers
  line_buffer u_fill_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wr_en(fill_stage_write),
    .wr_addr(fill_stage_addr),
    .wr_data(fill_stage_data),
    .wr_mask(8'hFF),
    .rd_en(fill_read),
    .rd_addr({issue_index, issue_beat}),
    .rd_data(fill_rd_data)
  );

  line_buffer u_writeback_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wr_en(stage_write),
    .wr_addr(stage_addr),
    .wr_data(stage_data),
    .wr_mask(stage_mask),
    .rd_en(wbr_valid),
    .rd_addr({wbr_index, wbr_beat}),
    .rd_data(wb_rd_data)
  );

endmodule
