// Memory port

module memory_port
  import autoharp_pkg::*;
#(
  parameter int OQ_DEPTH = 64
) (
  input  logic              clk_bus,
  input  logic              rst_bus_n,
  input  logic              clk_mem,
  input  logic              rst_mem_n,
  input  logic              rst_bus_raw_n,
  input  logic              rst_mem_raw_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // Memory reads from the ordering queue
  input  logic              mrd_valid,
  input  logic [IDX_W-1:0]  mrd_index,
  input  logic [LINE_W-1:0] mrd_line,
  input  logic              mrd_probed,
  output logic              mrd_take,
  output logic              mrd_defer,
  output logic [LINE_W-1:0] probe_line,
  input  logic              probe_busy,
  input  logic              probe_tail_valid,

  // Fills into the fill buffer
  output logic              fill_valid,
  output logic [IDX_W-1:0]  fill_index,
  output logic [1:0]        fill_beat,
  output logic [63:0]       fill_data,
  input  logic              fill_ready,
  output logic              fill_done_valid,
  output logic [IDX_W-1:0]  fill_done_index,
  output logic              fill_done_error,

  // Memory writes from the writeback queue
  input  logic              mwr_valid,
  input  logic [IDX_W-1:0]  mwr_index,
  input  logic [LINE_W-1:0] mwr_line,
  input  logic [31:0]       mwr_strb,
  output logic              mwr_take,
  output logic              wbr_valid,
  output logic [IDX_W-1:0]  wbr_index,
  output logic [1:0]        wbr_beat,
  input  logic [63:0]       wbr_data,
  input  logic              wbr_data_valid,
  output logic              mwr_b_valid,
  output logic [IDX_W-1:0]  mwr_b_index,
  output logic              mwr_b_error,

  output logic              mem_replay,

  // AXI4 write address
  output logic [IDX_W-1:0]  awid,
  output logic [31:0]       awaddr,
  output logic [7:0]        awlen,
  output logic [2:0]        awsize,
  output logic [1:0]        awburst,
  output logic              awlock,
  output logic [3:0]        awcache,
  output logic [2:0]        awprot,
  output logic              awvalid,
  input  logic              awready,

  // AXI4 write data and response
  output logic [63:0]       wdata,
  output logic [7:0]        wstrb,
  output logic              wlast,
  output logic              wvalid,
  input  logic              wready,
  input  logic [IDX_W-1:0]  bid,
  input  logic [1:0]        bresp,
  input  logic              bvalid,
  output logic              bready,

  // AXI4 read address
  output logic [IDX_W-1:0]  arid,
  output logic [31:0]       araddr,
  output logic [7:0]        arlen,
  output logic [2:0]        arsize,
  output logic [1:0]        arburst,
  output logic              arlock,
  output logic [3:0]        arcache,
  output logic [2:0]        arprot,
  output logic              arvalid,
  input  logic              arready,

  // AXI4 read data
  input  logic [IDX_W-1:0]  rid,
  input  logic [63:0]       rdata,
  input  logic [1:0]        rresp,
  input  logic              rlast,
  input  logic              rvalid,
  output logic              rready
);

  localparam int AR_DEPTH = 4;
  localparam int AW_DEPTH = 4;
  // Hold four lines of W, since room taken for a line is seen free again 12 to 14 cycles later.
  localparam int W_DEPTH = 16;
  localparam int R_DEPTH = 8;
  localparam int B_DEPTH = 4;
  localparam int ADDR_FIFO_W = IDX_W + LINE_W;
  localparam int W_FIFO_W = 64 + 8;
  localparam int R_FIFO_W = IDX_W + 64 + 1;
  localparam int W_COUNT_W = $clog2(W_DEPTH) + 1;
  localparam int OUTSTANDING_W = $clog2(OQ_DEPTH + 1);
  localparam int GROUP = 4;
  localparam int GROUPS = (OQ_DEPTH + GROUP - 1) / GROUP;

  // Fixed burst fields
  assign awlen = 8'd3;
  assign awsize = 3'd3;
  assign awburst = 2'b01;
  assign awlock = 1'b0;
  assign awcache = 4'b0011;
  assign awprot = 3'b000;
  assign arlen = 8'd3;
  assign arsize = 3'd3;
  assign arburst = 2'b01;
  assign arlock = 1'b0;
  assign arcache = 4'b0011;
  assign arprot = 3'b000;

  // Crossing FIFOs

  logic                   port_rst_bus_n;
  logic                   port_rst_mem_n;
  logic                   bus_clear;
  logic                   mem_clear;

  logic                   ar_wr_valid;
  logic [ADDR_FIFO_W-1:0] ar_wr_data;
  logic                   ar_wr_ready;
  logic                   ar_wr_peer_clear;
  logic                   ar_rd_valid;
  logic [ADDR_FIFO_W-1:0] ar_rd_data;
  logic                   ar_rd_ready;
  logic                   ar_rd_peer_clear;

  logic                   aw_wr_valid;
  logic [ADDR_FIFO_W-1:0] aw_wr_data;
  logic                   aw_wr_ready;
  logic                   aw_wr_peer_clear;
  logic                   aw_rd_valid;
  logic [ADDR_FIFO_W-1:0] aw_rd_data;
  logic                   aw_rd_ready;
  logic                   aw_rd_peer_clear;

  logic                   w_wr_valid;
  logic [W_FIFO_W-1:0]    w_wr_data;
  logic                   w_wr_ready;
  logic [W_COUNT_W-1:0]   w_wr_count;
  logic                   w_wr_peer_clear;
  logic                   w_rd_valid;
  logic [W_FIFO_W-1:0]    w_rd_data;
  logic                   w_rd_ready;
  logic                   w_rd_peer_clear;

  logic                   r_wr_valid;
  logic [R_FIFO_W-1:0]    r_wr_data;
  logic                   r_wr_ready;
  logic                   r_wr_peer_clear;
  logic                   r_rd_valid;
  logic [R_FIFO_W-1:0]    r_rd_data;
  logic                   r_rd_ready;
  logic                   r_rd_peer_clear;

  logic                   b_wr_valid;
  logic [IDX_W:0]         b_wr_data;
  logic                   b_wr_ready;
  logic                   b_wr_peer_clear;
  logic                   b_rd_valid;
  logic [IDX_W:0]         b_rd_data;
  logic                   b_rd_peer_clear;

  async_fifo #(
    .WIDTH (ADDR_FIFO_W),
    .DEPTH (AR_DEPTH)
  ) u_ar_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_bus),
    .wr_rst_n      (port_rst_bus_n),
    .wr_clear      (bus_clear),
    .wr_valid      (ar_wr_valid),
    .wr_data       (ar_wr_data),
    .wr_ready      (ar_wr_ready),
    .wr_count      (),
    .wr_peer_clear (ar_wr_peer_clear),
    .rd_clk        (clk_mem),
    .rd_rst_n      (port_rst_mem_n),
    .rd_clear      (mem_clear),
    .rd_valid      (ar_rd_valid),
    .rd_data       (ar_rd_data),
    .rd_ready      (ar_rd_ready),
    .rd_peer_clear (ar_rd_peer_clear)
  );

  async_fifo #(
    .WIDTH (ADDR_FIFO_W),
    .DEPTH (AW_DEPTH)
  ) u_aw_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_bus),
    .wr_rst_n      (port_rst_bus_n),
    .wr_clear      (bus_clear),
    .wr_valid      (aw_wr_valid),
    .wr_data       (aw_wr_data),
    .wr_ready      (aw_wr_ready),
    .wr_count      (),
    .wr_peer_clear (aw_wr_peer_clear),
    .rd_clk        (clk_mem),
    .rd_rst_n      (port_rst_mem_n),
    .rd_clear      (mem_clear),
    .rd_valid      (aw_rd_valid),
    .rd_data       (aw_rd_data),
    .rd_ready      (aw_rd_ready),
    .rd_peer_clear (aw_rd_peer_clear)
  );

  async_fifo #(
    .WIDTH (W_FIFO_W),
    .DEPTH (W_DEPTH)
  ) u_w_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_bus),
    .wr_rst_n      (port_rst_bus_n),
    .wr_clear      (bus_clear),
    .wr_valid      (w_wr_valid),
    .wr_data       (w_wr_data),
    .wr_ready      (w_wr_ready),
    .wr_count      (w_wr_count),
    .wr_peer_clear (w_wr_peer_clear),
    .rd_clk        (clk_mem),
    .rd_rst_n      (port_rst_mem_n),
    .rd_clear      (mem_clear),
    .rd_valid      (w_rd_valid),
    .rd_data       (w_rd_data),
    .rd_ready      (w_rd_ready),
    .rd_peer_clear (w_rd_peer_clear)
  );

  async_fifo #(
    .WIDTH (R_FIFO_W),
    .DEPTH (R_DEPTH)
  ) u_r_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_mem),
    .wr_rst_n      (port_rst_mem_n),
    .wr_clear      (mem_clear),
    .wr_valid      (r_wr_valid),
    .wr_data       (r_wr_data),
    .wr_ready      (r_wr_ready),
    .wr_count      (),
    .wr_peer_clear (r_wr_peer_clear),
    .rd_clk        (clk_bus),
    .rd_rst_n      (port_rst_bus_n),
    .rd_clear      (bus_clear),
    .rd_valid      (r_rd_valid),
    .rd_data       (r_rd_data),
    .rd_ready      (r_rd_ready),
    .rd_peer_clear (r_rd_peer_clear)
  );

  async_fifo #(
    .WIDTH (IDX_W + 1),
    .DEPTH (B_DEPTH)
  ) u_b_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_mem),
    .wr_rst_n      (port_rst_mem_n),
    .wr_clear      (mem_clear),
    .wr_valid      (b_wr_valid),
    .wr_data       (b_wr_data),
    .wr_ready      (b_wr_ready),
    .wr_count      (),
    .wr_peer_clear (b_wr_peer_clear),
    .rd_clk        (clk_bus),
    .rd_rst_n      (port_rst_bus_n),
    .rd_clear      (bus_clear),
    .rd_valid      (b_rd_valid),
    .rd_data       (b_rd_data),
    .rd_ready      (1'b1),
    .rd_peer_clear (b_rd_peer_clear)
  );

  // Flush handshake, bus side

  logic mem_reset_bus_n;
  logic mem_up_bus;
  logic mem_ack;
  logic mem_ack_bus;
  logic bus_ack;
  logic bus_peers_clear;
  logic replay_due;
  logic bus_run;
  logic take_ok_bus;

  // Track memory reset in the bus domain
  reset_sync u_mem_reset_bus (
    .clk       (clk_bus),
    .rst_in_n  (rst_mem_raw_n),
    .test_mode (test_mode),
    .rst_out_n (mem_reset_bus_n)
  );

  // Reset the pointers only while both domains are in reset, because the other side reads them otherwise.
  assign port_rst_bus_n = rst_bus_n | mem_reset_bus_n;

  sync_cell u_mem_up_bus (
    .clk   (clk_bus),
    .rst_n (port_rst_bus_n),
    .d     (mem_reset_bus_n),
    .q     (mem_up_bus)
  );

  sync_cell u_mem_ack_bus (
    .clk   (clk_bus),
    .rst_n (port_rst_bus_n),
    .d     (mem_ack),
    .q     (mem_ack_bus)
  );

  // Acknowledge a memory reset
  assign bus_peers_clear = ar_wr_peer_clear && aw_wr_peer_clear && w_wr_peer_clear && r_rd_peer_clear && b_rd_peer_clear;

  always_ff @(posedge clk_bus or negedge port_rst_bus_n) begin
    if (!port_rst_bus_n) begin
      bus_ack <= 1'b0;
    end else if (!mem_up_bus) begin
      bus_ack <= 1'b1;
    end else if (bus_peers_clear) begin
      bus_ack <= 1'b0;
    end
  end

  // Hold the bus-side pointers at zero
  assign bus_clear = !mem_up_bus || bus_ack || mem_ack_bus;

  // Replay once the memory domain is back
  always_ff @(posedge clk_bus or negedge port_rst_bus_n) begin
    if (!port_rst_bus_n) begin
      replay_due <= 1'b0;
    end else if (bus_ack) begin
      replay_due <= 1'b1;
    end else if (!bus_clear) begin
      replay_due <= 1'b0;
    end
  end

  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      mem_replay <= 1'b0;
    end else begin
      mem_replay <= replay_due && !bus_clear;
    end
  end

  // Mark the bus domain running
  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      bus_run <= 1'b0;
    end else begin
      bus_run <= 1'b1;
    end
  end

  // Take nothing until the queues have seen the replay, so that no new issue is replayed twice.
  assign take_ok_bus = bus_run && !bus_clear && !replay_due && !mem_replay;

  // Flush handshake, memory side

  logic bus_reset_mem_n;
  logic bus_up_mem;
  logic bus_ack_mem;
  logic mem_peers_clear;

  // Track bus reset in the memory domain
  reset_sync u_bus_reset_mem (
    .clk       (clk_mem),
    .rst_in_n  (rst_bus_raw_n),
    .test_mode (test_mode),
    .rst_out_n (bus_reset_mem_n)
  );

  assign port_rst_mem_n = rst_mem_n | bus_reset_mem_n;

  sync_cell u_bus_up_mem (
    .clk   (clk_mem),
    .rst_n (port_rst_mem_n),
    .d     (bus_reset_mem_n),
    .q     (bus_up_mem)
  );

  sync_cell u_bus_ack_mem (
    .clk   (clk_mem),
    .rst_n (port_rst_mem_n),
    .d     (bus_ack),
    .q     (bus_ack_mem)
  );

  // Acknowledge a bus reset
  assign mem_peers_clear = ar_rd_peer_clear && aw_rd_peer_clear && w_rd_peer_clear && r_wr_peer_clear && b_wr_peer_clear;

  always_ff @(posedge clk_mem or negedge port_rst_mem_n) begin
    if (!port_rst_mem_n) begin
      mem_ack <= 1'b0;
    end else if (!bus_up_mem) begin
      mem_ack <= 1'b1;
    end else if (mem_peers_clear) begin
      mem_ack <= 1'b0;
    end
  end

  // Hold the memory-side pointers at zero
  assign mem_clear = !bus_up_mem || mem_ack || bus_ack_mem;

  // Read requests, bus side

  logic              stage_valid;
  logic              stage_enable;
  logic              stage_clk;
  logic [IDX_W-1:0]  stage_index;
  logic [LINE_W-1:0] stage_line;

  logic              probe_valid;
  logic              probe_clear;
  logic              probe_found;
  logic [IDX_W-1:0]  probe_index;
  logic              probe_pass;

  // Probe the offered read's line a cycle ahead of its take
  // The probe answer is registered with the offered entry to cut the long path through the
  // writeback queue. A WriteBack that crosses the snoop is queued before the read is offered, so
  // the cycle between probe and take cannot let a write of that line through.
  assign probe_line = mrd_line;

  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      probe_valid <= 1'b0;
      probe_clear <= 1'b0;
      probe_found <= 1'b0;
      probe_index <= '0;
    end else begin
      probe_valid <= mrd_valid && !mrd_take && !mrd_defer;
      probe_clear <= !probe_busy;
      probe_found <= probe_tail_valid;
      probe_index <= mrd_index;
    end
  end

  // Take the read when no write held its line, or when its writes were settled by an earlier probe
  // A read whose probe finds writes of its line is deferred instead. The ordering queue keeps it
  // until the youngest of those writes, whose index the writeback queue sends it, has its B and
  // offers the next read meanwhile, so later writes of the line can neither starve it nor hold
  // back reads of other lines.
  assign probe_pass = probe_valid && (probe_index == mrd_index);
  assign mrd_take = mrd_valid && (mrd_probed || (probe_pass && probe_clear)) && take_ok_bus && (!stage_valid || ar_wr_ready);
  assign mrd_defer = mrd_valid && !mrd_probed && probe_pass && probe_found;

  // Stage the read ahead of the FIFO
  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      stage_valid <= 1'b0;
    end else if (bus_clear) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= mrd_take || (stage_valid && !ar_wr_ready);
    end
  end

  assign stage_enable = mrd_take;

  clock_gate u_stage_gate (
    .clk         (clk_bus),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_index <= mrd_index;
    stage_line <= mrd_line;
  end

  assign ar_wr_valid = stage_valid;
  assign ar_wr_data = {stage_index, stage_line};

  // Write requests, bus side

  logic              request_active;
  logic [1:0]        request_beat;
  logic              sequence_free;
  logic [W_COUNT_W:0] w_promised;
  logic              w_room;
  logic              aw_push;
  logic [W_COUNT_W-1:0] w_owed;
  logic              w_push;
  logic              line_clk;
  logic [LINE_W-1:0] line_address;
  logic [31:0]       line_strobes;
  logic [IDX_W-1:0]  line_index;
  logic [7:0]        strobe_delay_1;
  logic [7:0]        strobe_delay_2;
  logic [7:0]        strobe_delay_3;

  // Start the oldest startable write when both FIFOs have room for it
  assign sequence_free = !request_active || (request_beat == 2'd3);
  assign mwr_take = mwr_valid && take_ok_bus && sequence_free && aw_wr_ready && w_room;

  // Judge W room a cycle ahead and count the beats of a start in this cycle, so that the room can only be underestimated.
  assign w_promised = {1'b0, w_wr_count} + {1'b0, w_owed};

  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      w_room <= 1'b0;
    end else if (mwr_take) begin
      w_room <= (w_promised <= (W_COUNT_W+1)'(W_DEPTH - 8));
    end else begin
      w_room <= (w_promised <= (W_COUNT_W+1)'(W_DEPTH - 4));
    end
  end

  // Latch the started line
  clock_gate u_line_gate (
    .clk         (clk_bus),
    .enable      (mwr_take),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_index <= mwr_index;
    line_address <= mwr_line;
    line_strobes <= mwr_strb;
  end

  // Read four beats from the writeback buffer
  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      request_active <= 1'b0;
      request_beat <= 2'd0;
      aw_push <= 1'b0;
    end else if (bus_clear) begin
      request_active <= 1'b0;
      request_beat <= 2'd0;
      aw_push <= 1'b0;
    end else begin
      aw_push <= mwr_take;
      if (mwr_take) begin
        request_active <= 1'b1;
        request_beat <= 2'd0;
      end else if (request_active) begin
        request_active <= (request_beat != 2'd3);
        request_beat <= request_beat + 2'd1;
      end
    end
  end

  assign wbr_valid = request_active;
  assign wbr_index = line_index;
  assign wbr_beat = request_beat;

  // Push the write address a cycle after the start
  assign aw_wr_valid = aw_push;
  assign aw_wr_data = {line_index, line_address};

  // Carry each beat's strobes beside the buffer read
  always_ff @(posedge clk_bus) begin
    strobe_delay_1 <= line_strobes[request_beat*8 +: 8];
    strobe_delay_2 <= strobe_delay_1;
    strobe_delay_3 <= strobe_delay_2;
  end

  assign w_wr_valid = wbr_data_valid;
  assign w_wr_data = {wbr_data, strobe_delay_3};
  assign w_push = w_wr_valid && w_wr_ready;

  // Count beats promised to the W FIFO
  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      w_owed <= '0;
    end else if (bus_clear) begin
      w_owed <= '0;
    end else begin
      w_owed <= w_owed + (mwr_take ? W_COUNT_W'(4) : '0) - (w_push ? W_COUNT_W'(1) : '0);
    end
  end

  // Fills and write responses, bus side

  logic                             capture_valid;
  logic                             capture_load;
  logic                             capture_clk;
  logic [IDX_W-1:0]                 capture_index;
  logic [63:0]                      capture_data;
  logic                             capture_error;
  logic                             fill_fire;
  logic                             entry_error;
  logic                             line_error;
  logic [OQ_DEPTH-1:0][1:0]         beat_count;
  logic [OQ_DEPTH-1:0]              beat_error;

  // Capture the next beat from the R FIFO
  assign capture_load = r_rd_valid && (!capture_valid || fill_ready);
  assign r_rd_ready = capture_load;

  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      capture_valid <= 1'b0;
    end else if (bus_clear) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_load || (capture_valid && !fill_ready);
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk_bus),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    {capture_index, capture_data, capture_error} <= r_rd_data;
  end

  // Offer the beat to the fill buffer
  assign fill_valid = capture_valid && !bus_clear;
  assign fill_index = capture_index;
  assign fill_data = capture_data;
  assign fill_fire = fill_valid && fill_ready;

  // Look up the line's beat number here, because read data of different IDs may interleave.
  always_comb begin
    fill_beat = 2'd0;
    entry_error = 1'b0;
    for (int i = 0; i < OQ_DEPTH; i++) begin
      if (capture_index == IDX_W'(i)) begin
        fill_beat = beat_count[i];
        entry_error = beat_error[i];
      end
    end
  end

  assign line_error = capture_error || ((fill_beat != 2'd0) && entry_error);

  // Count beats per line
  for (genvar group = 0; group < GROUPS; group++) begin : g_beat_group
    logic group_enable;
    logic group_clk;

    assign group_enable = bus_clear || (fill_fire && (int'(capture_index) / GROUP == group));

    clock_gate u_group_gate (
      .clk         (clk_bus),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar slot = 0; slot < GROUP; slot++) begin : g_entry
      if (group * GROUP + slot < OQ_DEPTH) begin : g_used
        localparam int ENTRY = group * GROUP + slot;
        logic [1:0] count;
        logic       error;

        always_ff @(posedge group_clk or negedge rst_bus_n) begin
          if (!rst_bus_n) begin
            count <= 2'd0;
            error <= 1'b0;
          end else if (bus_clear) begin
            count <= 2'd0;
            error <= 1'b0;
          end else if (fill_fire && (capture_index == IDX_W'(ENTRY))) begin
            count <= count + 2'd1;
            error <= capture_error || ((count != 2'd0) && error);
          end
        end

        assign beat_count[ENTRY] = count;
        assign beat_error[ENTRY] = error;
      end
    end
  end

  // Report the line after its last beat
  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      fill_done_valid <= 1'b0;
    end else begin
      fill_done_valid <= fill_fire && (fill_beat == 2'd3);
    end
  end

  always_ff @(posedge clk_bus) begin
    fill_done_index <= capture_index;
    fill_done_error <= line_error;
  end

  logic b_clk;

  // Pass write responses on, with any response other than OKAY flagged
  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      mwr_b_valid <= 1'b0;
      mwr_b_error <= 1'b0;
    end else begin
      mwr_b_valid <= b_rd_valid;
      mwr_b_error <= b_rd_valid && b_rd_data[0];
    end
  end

  // Load the index only while the row is valid, because the row behind an empty FIFO is written from clk_mem.
  clock_gate u_b_gate (
    .clk         (clk_bus),
    .enable      (b_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    mwr_b_index <= b_rd_data[IDX_W:1];
  end

  // Memory side

  logic                     mem_run;
  logic                     drain;
  logic                     take_ok_mem;
  logic [OUTSTANDING_W-1:0] reads_outstanding;
  logic [OUTSTANDING_W-1:0] writes_outstanding;
  logic                     ar_fire;
  logic                     aw_fire;
  logic                     send_valid;
  logic                     r_last_fire;
  logic                     b_fire;
  logic                     ar_event;
  logic                     aw_event;
  logic                     r_event;
  logic                     b_event;
  logic                     responses_due;

  // Mark the memory domain running
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      mem_run <= 1'b0;
    end else begin
      mem_run <= 1'b1;
    end
  end

  // Drain every response issued before a bus reset
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      drain <= 1'b0;
    end else if (!bus_up_mem) begin
      drain <= 1'b1;
    end else if (!responses_due && !arvalid && !awvalid && !send_valid && !wvalid) begin
      drain <= 1'b0;
    end
  end

  assign take_ok_mem = mem_run && !mem_clear && !drain;

  // Count transactions a cycle after the pins, to keep the input delay off the adders.
  assign ar_fire = arvalid && arready;
  assign aw_fire = awvalid && awready;
  assign r_last_fire = rvalid && rready && rlast;
  assign b_fire = bvalid && bready;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      ar_event <= 1'b0;
      aw_event <= 1'b0;
      r_event <= 1'b0;
      b_event <= 1'b0;
    end else begin
      ar_event <= ar_fire;
      aw_event <= aw_fire;
      r_event <= r_last_fire;
      b_event <= b_fire;
    end
  end

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      reads_outstanding <= '0;
      writes_outstanding <= '0;
    end else begin
      reads_outstanding <= reads_outstanding + OUTSTANDING_W'(ar_event) - OUTSTANDING_W'(r_event);
      writes_outstanding <= writes_outstanding + OUTSTANDING_W'(aw_event) - OUTSTANDING_W'(b_event);
    end
  end

  assign responses_due = (reads_outstanding != '0) || (writes_outstanding != '0) || ar_event || aw_event;

  // Read issue register

  logic              ar_load;
  logic              ar_clk;
  logic [LINE_W-1:0] ar_line;

  assign ar_load = ar_rd_valid && (!arvalid || arready) && take_ok_mem;
  assign ar_rd_ready = ar_load;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      arvalid <= 1'b0;
    end else begin
      arvalid <= ar_load || (arvalid && !arready);
    end
  end

  clock_gate u_ar_gate (
    .clk         (clk_mem),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      arid <= '0;
      ar_line <= '0;
    end else begin
      {arid, ar_line} <= ar_rd_data;
    end
  end

  assign araddr = {ar_line, 5'd0};

  // Write issue registers

  logic              aw_loaded;
  logic              aw_load;
  logic              aw_clk;
  logic [LINE_W-1:0] aw_line;
  logic              burst_start;
  logic              burst_last;
  logic [3:0]        slot_next;
  logic [3:0]        load_select;
  logic [3:0]        slot_full;
  logic [3:0]        slot_sent;
  logic [3:0]        slot_current;
  logic              load_empty;
  logic              load_behind;
  logic [3:0]        slot_drop;
  logic [3:0]        slot_load;
  logic              w_load;
  logic [3:0][W_FIFO_W-1:0] slot_word;
  logic [3:0]        send_select;
  logic [W_FIFO_W-1:0] send_word;
  logic              send_ready;
  logic              send_fire;
  logic              out_clk;

  // Load the next write address
  assign aw_load = aw_rd_valid && (!aw_loaded || aw_fire) && take_ok_mem;
  assign aw_rd_ready = aw_load;

  clock_gate u_aw_gate (
    .clk         (clk_mem),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      awid <= '0;
      aw_line <= '0;
    end else begin
      {awid, aw_line} <= aw_rd_data;
    end
  end

  assign awaddr = {aw_line, 5'd0};

  // Start a burst once its address and four beats are held, at the earliest in the cycle that the
  // previous burst's last beat leaves, so that its first beat follows that WLAST directly.
  assign burst_last = send_fire && send_select[3];
  assign slot_next = slot_load | (slot_full & ~slot_sent);
  assign burst_start = take_ok_mem && aw_loaded && !awvalid && (!send_valid || burst_last) && (&slot_next);

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      aw_loaded <= 1'b0;
      awvalid <= 1'b0;
    end else begin
      aw_loaded <= aw_load || (aw_loaded && !aw_fire && !(mem_clear && !awvalid));
      awvalid <= burst_start || (awvalid && !awready);
    end
  end

  // Free a slot as its beat leaves, and drop beats of unstarted bursts on a flush
  for (genvar k = 0; k < 4; k++) begin : g_slot_state
    assign slot_sent[k] = send_fire && send_select[k];
    assign slot_current[k] = send_valid && (|send_select[k:0]);
    assign slot_drop[k] = mem_clear && !slot_current[k];
    assign slot_load[k] = w_load && load_select[k];
  end

  // Load the next beat into a slot that is empty or whose beat leaves now, with wready last in the path.
  assign send_ready = !wvalid || wready;
  assign send_fire = send_valid && send_ready;
  assign load_empty = |(load_select & ~slot_full);
  assign load_behind = send_valid && (|(load_select & send_select));
  assign w_load = w_rd_valid && take_ok_mem && (load_empty || (load_behind && send_ready));
  assign w_rd_ready = w_load;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      slot_full <= 4'd0;
      load_select <= 4'b0001;
      send_valid <= 1'b0;
    end else begin
      slot_full <= slot_load | (slot_full & ~slot_sent & ~slot_drop);
      if (mem_clear) begin
        load_select <= 4'b0001;
      end else if (w_load) begin
        load_select <= {load_select[2:0], load_select[3]};
      end
      send_valid <= burst_start || (send_valid && !burst_last);
    end
  end

  // Send beats in slot order
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      send_select <= 4'b0001;
    end else if (send_fire) begin
      send_select <= {send_select[2:0], send_select[3]};
    end
  end

  // Hold four beats
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic                slot_clk;
    logic [W_FIFO_W-1:0] word;

    clock_gate u_slot_gate (
      .clk         (clk_mem),
      .enable      (slot_load[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_mem_n) begin
      if (!rst_mem_n) begin
        word <= '0;
      end else begin
        word <= w_rd_data;
      end
    end

    assign slot_word[k] = word;
  end

  // Pick the beat to send
  always_comb begin
    send_word = '0;
    for (int k = 0; k < 4; k++) begin
      send_word = send_word | (slot_word[k] & {W_FIFO_W{send_select[k]}});
    end
  end

  // Register the beat on the pins
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      wvalid <= 1'b0;
    end else begin
      wvalid <= send_fire || (wvalid && !wready);
    end
  end

  clock_gate u_out_gate (
    .clk         (clk_mem),
    .enable      (send_fire),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      wdata <= '0;
      wstrb <= '0;
      wlast <= 1'b0;
    end else begin
      {wdata, wstrb} <= send_word;
      wlast <= send_select[3];
    end
  end

  // Responses, memory side

  // Accept and discard responses while draining
  assign rready = mem_run && (drain || r_wr_ready);
  assign bready = mem_run && (drain || b_wr_ready);

  assign r_wr_valid = rvalid && mem_run && !drain;
  assign r_wr_data = {rid, rdata, (rresp != 2'b00)};
  assign b_wr_valid = bvalid && mem_run && !drain;
  assign b_wr_data = {bid, (bresp != 2'b00)};

endmodule
