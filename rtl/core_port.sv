// Core port

module core_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         request_hold,

  // write address
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [2:0]   awsnoop,
  input  logic [1:0]   awdomain,
  input  logic [1:0]   awbar,
  input  logic         awuser,
  input  logic         awvalid,
  output logic         awready,

  // write data and response
  input  logic [63:0]  wdata,
  input  logic [7:0]   wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic         wack,

  // read address
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arsnoop,
  input  logic [1:0]   ardomain,
  input  logic [1:0]   arbar,
  input  logic         aruser,
  input  logic         arvalid,
  output logic         arready,

  // read data
  output logic [3:0]   rid,
  output logic [63:0]  rdata,
  output logic [3:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  input  logic         rack,

  // snoop channels
  output logic         acvalid,
  output logic [31:0]  acaddr,
  output logic [3:0]   acsnoop,
  output logic [2:0]   acprot,
  input  logic         acready,
  input  logic         crvalid,
  input  logic [4:0]   crresp,
  output logic         crready,
  input  logic         cdvalid,
  input  logic [63:0]  cddata,
  input  logic         cdlast,
  output logic         cdready,

  // request to S0
  output logic         req_valid,
  output logic         req_write,
  output logic [3:0]   req_kind,
  output logic [26:0]  req_line,
  output logic [3:0]   req_id,
  output logic         req_way,
  output logic [2:0]   req_prot,
  output logic         req_error,
  output logic         req_config,
  input  logic         req_pop_write,
  input  logic         req_pop_read,

  // snoop queue
  input  logic         ac_push,
  input  logic [26:0]  ac_line,
  input  logic [3:0]   ac_snoop,
  input  logic [2:0]   ac_prot,
  output logic [3:0]   ac_free,
  output logic         cr_valid,
  output logic [4:0]   cr_resp,

  // write and snoop data beats
  input  logic         w_ready,
  output logic         w_beat_valid,
  output logic [63:0]  w_beat_data,
  output logic [7:0]   w_beat_strb,
  output logic         w_beat_last,
  input  logic         cd_ready,
  output logic         cd_beat_valid,
  output logic [63:0]  cd_beat_data,
  output logic         cd_beat_last,

  // read data from the data phase
  input  logic         r_valid,
  input  logic [63:0]  r_data,
  input  logic [3:0]   r_id,
  input  logic [3:0]   r_resp,
  input  logic         r_last,

  // write responses
  input  logic         b_push,
  input  logic [3:0]   b_id,
  input  logic [1:0]   b_resp,
  output logic         b_space,

  output logic         rack_pulse,
  output logic         queue_empty
);

  import autoharp_pkg::*;

  typedef struct packed {
    logic [3:0]  kind;
    logic [26:0] line;
    logic [3:0]  id;
    logic        way;
    logic [2:0]  prot;
    logic        error;
    logic        window;
  } request_t;

  localparam int AC_STORE = 7;

  // decode the write address pins
  logic aw_window;
  logic aw_shape_ok;
  logic aw_shareable;
  logic aw_evict_code;
  logic aw_known;
  logic aw_ok;
  logic [3:0] aw_kind;
  request_t aw_request;

  assign aw_window = &awaddr[31:12];
  assign aw_shape_ok = ((awburst == 2'b01) | (awburst == 2'b10)) & (awaddr[4:0] == 5'd0) & (awbar == 2'b00) & ~awlock;
  assign aw_shareable = awdomain[0] ^ awdomain[1];
  assign aw_evict_code = (awsnoop == 3'b100);

  always_comb begin
    aw_known = 1'b1;
    aw_kind = KIND_WRITE_NOSNOOP;
    if (!aw_shareable && awsnoop == 3'b000) begin
      aw_kind = KIND_WRITE_NOSNOOP;
    end else if (aw_shareable && awsnoop == 3'b010) begin
      aw_kind = KIND_WRITE_CLEAN;
    end else if (aw_shareable && awsnoop == 3'b011) begin
      aw_kind = KIND_WRITE_BACK;
    end else if (aw_shareable && aw_evict_code) begin
      aw_kind = KIND_EVICT;
    end else begin
      aw_known = 1'b0;
    end
  end

  // Evict carries no length or size, and a window write must carry its packet
  assign aw_ok = aw_known & aw_shape_ok & (aw_evict_code | ((awlen == 8'd3) & (awsize == 3'd3))) & ~(aw_window & aw_evict_code);

  // a write barrier has no W beats, so it answers like an Evict
  assign aw_request.kind = aw_ok ? aw_kind : ((aw_evict_code | (awbar != 2'b00)) ? KIND_EVICT : KIND_WRITE_NOSNOOP);
  assign aw_request.line = awaddr[31:5];
  assign aw_request.id = awid;
  assign aw_request.way = awuser;
  assign aw_request.prot = awprot;
  assign aw_request.error = ~aw_ok;
  assign aw_request.window = aw_window & aw_ok;

  // decode the read address pins
  logic ar_window;
  logic ar_shape_ok;
  logic ar_shareable;
  logic ar_dataless;
  logic ar_dataless_code;
  logic ar_known;
  logic ar_ok;
  logic [3:0] ar_kind;
  request_t ar_request;

  assign ar_window = &araddr[31:12];
  assign ar_shape_ok = ((arburst == 2'b01) | (arburst == 2'b10)) & (araddr[4:0] == 5'd0) & (arbar == 2'b00) & ~arlock;
  assign ar_shareable = ardomain[0] ^ ardomain[1];

  always_comb begin
    ar_known = 1'b1;
    ar_kind = KIND_READ_NOSNOOP;
    if (!ar_shareable && arsnoop == 4'b0000) begin
      ar_kind = KIND_READ_NOSNOOP;
    end else if (ar_shareable && arsnoop == 4'b0000) begin
      ar_kind = KIND_READ_ONCE;
    end else if (ar_shareable && arsnoop == 4'b0001) begin
      ar_kind = KIND_READ_SHARED;
    end else if (ar_shareable && arsnoop == 4'b0010) begin
      ar_kind = KIND_READ_CLEAN;
    end else if (ar_shareable && arsnoop == 4'b0111) begin
      ar_kind = KIND_READ_UNIQUE;
    end else if (ar_shareable && arsnoop == 4'b1011) begin
      ar_kind = KIND_CLEAN_UNIQUE;
    end else if (ar_shareable && arsnoop == 4'b1100) begin
      ar_kind = KIND_MAKE_UNIQUE;
    end else begin
      ar_known = 1'b0;
    end
  end

  assign ar_dataless = (ar_kind == KIND_CLEAN_UNIQUE) | (ar_kind == KIND_MAKE_UNIQUE);

  // cache maintenance, DVM and barriers expect a single R beat
  always_comb begin
    case (arsnoop)
      4'b1000, 4'b1001, 4'b1011, 4'b1100, 4'b1101: ar_dataless_code = ar_shareable;
      4'b1110, 4'b1111: ar_dataless_code = 1'b1;
      default: ar_dataless_code = 1'b0;
    endcase
    if (arbar != 2'b00) begin
      ar_dataless_code = 1'b1;
    end
  end

  // a window read must be a data read of the packet line
  assign ar_ok = ar_known & ar_shape_ok & (ar_dataless | ((arlen == 8'd3) & (arsize == 3'd3))) & ~(ar_window & (ar_dataless | (araddr[11:5] != 7'd0)));

  // an error read keeps a dataless kind so that it gets one beat
  assign ar_request.kind = ar_ok ? ar_kind : (ar_dataless_code ? KIND_CLEAN_UNIQUE : KIND_READ_NOSNOOP);
  assign ar_request.line = araddr[31:5];
  assign ar_request.id = arid;
  assign ar_request.way = aruser;
  assign ar_request.prot = arprot;
  assign ar_request.error = ~ar_ok;
  assign ar_request.window = ar_window & ar_ok;

  // address handshakes
  logic aw_take;
  logic ar_take;

  assign aw_take = awvalid & awready & port_enable;
  assign ar_take = arvalid & arready & port_enable;

  // write entry
  logic write_valid;
  logic write_valid_next;
  request_t write_entry;
  logic write_clk;

  always_comb begin
    write_valid_next = write_valid;
    if (!port_enable) begin
      write_valid_next = 1'b0;
    end else if (aw_take) begin
      write_valid_next = 1'b1;
    end else if (req_pop_write) begin
      write_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      awready <= 1'b0;
    end else begin
      write_valid <= write_valid_next;
      awready <= port_enable & ~request_hold & ~write_valid_next;
    end
  end

  clock_gate u_gate_write (
    .clk(clk),
    .enable(aw_take),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= aw_request;
  end

  // read entries in arrival order
  logic [1:0] read_count;
  logic [1:0] read_count_next;
  logic read_head;
  logic read_tail;
  request_t [1:0] read_entry;

  assign read_tail = read_head ^ read_count[0];

  always_comb begin
    read_count_next = read_count;
    if (!port_enable) begin
      read_count_next = 2'd0;
    end else if (ar_take && !req_pop_read) begin
      read_count_next = read_count + 2'd1;
    end else if (!ar_take && req_pop_read) begin
      read_count_next = read_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 2'd0;
      read_head <= 1'b0;
      arready <= 1'b0;
    end else begin
      read_count <= read_count_next;
      arready <= port_enable & ~request_hold & (read_count_next != 2'd2);
      if (!port_enable) begin
        read_head <= 1'b0;
      end else if (req_pop_read) begin
        read_head <= ~read_head;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_read
    logic read_load;
    logic read_clk;

    assign read_load = ar_take & (read_tail == 1'(e));

    clock_gate u_gate_read (
      .clk(clk),
      .enable(read_load),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    request_t entry;

    always_ff @(posedge read_clk) begin
      entry <= ar_request;
    end

    assign read_entry[e] = entry;
  end

  // presented request, reloaded on a pop or one cycle after an arrival
  logic arrived;
  logic head_load;
  logic head_valid_next;
  logic head_write_next;
  request_t head_next;
  request_t head;
  logic head_clk;
  request_t read_oldest;
  request_t read_second;

  assign read_oldest = read_entry[read_head];
  assign read_second = read_entry[~read_head];
  assign head_load = req_pop_write | req_pop_read | arrived;

  always_comb begin
    if (req_pop_write) begin
      head_valid_next = (read_count != 2'd0);
      head_write_next = 1'b0;
      head_next = read_oldest;
    end else if (req_pop_read) begin
      head_valid_next = write_valid | (read_count == 2'd2);
      head_write_next = write_valid;
      head_next = write_valid ? write_entry : read_second;
    end else begin
      head_valid_next = write_valid | (read_count != 2'd0);
      head_write_next = write_valid;
      head_next = write_valid ? write_entry : read_oldest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
    end else begin
      arrived <= aw_take | ar_take;
      if (!port_enable) begin
        req_valid <= 1'b0;
        req_write <= 1'b0;
      end else if (head_load) begin
        req_valid <= head_valid_next;
        req_write <= head_write_next;
      end
    end
  end

  clock_gate u_gate_head (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  assign req_kind = head.kind;
  assign req_line = head.line;
  assign req_id = head.id;
  assign req_way = head.way;
  assign req_prot = head.prot;
  assign req_error = head.error;
  assign req_config = head.window;

  // snoop queue, head register at the pins and seven entries behind it
  logic [33:0] ac_push_word;
  logic [33:0] ac_head;
  logic [AC_STORE-1:0][33:0] ac_store;
  logic [2:0] store_head;
  logic [2:0] store_tail;
  logic [2:0] store_count;
  logic ac_take;
  logic head_free;
  logic head_from_store;
  logic head_from_push;
  logic store_push;
  logic ac_head_load;
  logic ac_head_clk;

  assign ac_push_word = {ac_line, ac_snoop, ac_prot};
  assign ac_take = acvalid & acready;
  assign head_free = ~acvalid | ac_take;
  assign head_from_store = head_free & (store_count != 3'd0);
  assign head_from_push = head_free & (store_count == 3'd0) & ac_push;
  assign store_push = ac_push & ~head_from_push;
  assign ac_head_load = head_from_store | head_from_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acvalid <= 1'b0;
      store_head <= 3'd0;
      store_tail <= 3'd0;
      store_count <= 3'd0;
    end else if (!port_enable) begin
      acvalid <= 1'b0;
      store_head <= 3'd0;
      store_tail <= 3'd0;
      store_count <= 3'd0;
    end else begin
      if (ac_head_load) begin
        acvalid <= 1'b1;
      end else if (ac_take) begin
        acvalid <= 1'b0;
      end
      if (head_from_store) begin
        store_head <= (store_head == 3'(AC_STORE - 1)) ? 3'd0 : store_head + 3'd1;
      end
      if (store_push) begin
        store_tail <= (store_tail == 3'(AC_STORE - 1)) ? 3'd0 : store_tail + 3'd1;
      end
      if (store_push && !head_from_store) begin
        store_count <= store_count + 3'd1;
      end else if (!store_push && head_from_store) begin
        store_count <= store_count - 3'd1;
      end
    end
  end

  clock_gate u_gate_ac_head (
    .clk(clk),
    .enable(ac_head_load),
    .test_enable(scan_en),
    .gated_clk(ac_head_clk)
  );

  // select by occupancy alone so that ACREADY only reaches the gate
  always_ff @(posedge ac_head_clk) begin
    ac_head <= (store_count != 3'd0) ? ac_store[store_head] : ac_push_word;
  end

  for (genvar e = 0; e < AC_STORE; e++) begin : g_ac
    logic store_load;
    logic store_clk;

    assign store_load = store_push & (store_tail == 3'(e));

    clock_gate u_gate_store (
      .clk(clk),
      .enable(store_load),
      .test_enable(scan_en),
      .gated_clk(store_clk)
    );

    logic [33:0] entry;

    always_ff @(posedge store_clk) begin
      entry <= ac_push_word;
    end

    assign ac_store[e] = entry;
  end

  assign acaddr = {ac_head[33:7], 5'd0};
  assign acsnoop = ac_head[6:3];
  assign acprot = ac_head[2:0];

  // snoop response
  // CRREADY follows port_enable in the same cycle, so that a secondary core keeps it high when its
  // pair is split and its pins change from the primary's outputs to its own.
  assign crready = port_enable;

  // count snoops taken on AC and not yet answered
  // A CR with none open is dropped here, so it reaches neither ac_free nor the CR matching.
  logic [3:0] ac_open;
  logic cr_take;

  assign cr_take = crvalid & crready & port_enable & (ac_open != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ac_open <= 4'd0;
    end else if (!port_enable) begin
      ac_open <= 4'd0;
    end else begin
      ac_open <= ac_open + 4'(ac_take) - 4'(cr_take);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_valid <= 1'b0;
      cr_resp <= 5'd0;
    end else begin
      cr_valid <= cr_take;
      if (cr_take) begin
        cr_resp <= crresp;
      end
    end
  end

  // A snoop holds its entry until its CR, or its last CD beat when the CR
  // carries data, so that the snoop data jobs behind it stay bounded.
  logic [3:0] ac_free_next;
  logic snoop_done_cr;
  logic snoop_done_cd;

  assign snoop_done_cr = cr_valid & ~cr_resp[0];
  assign snoop_done_cd = cd_beat_valid & cd_beat_last;

  always_comb begin
    ac_free_next = ac_free - 4'(ac_push) + 4'(snoop_done_cr) + 4'(snoop_done_cd);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ac_free <= 4'd8;
    end else if (!port_enable) begin
      ac_free <= 4'd8;
    end else begin
      ac_free <= ac_free_next;
    end
  end

  // write data beat
  logic w_take;
  logic w_beat_clk;

  assign wready = w_ready;
  assign w_take = wvalid & w_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_beat_valid <= 1'b0;
    end else begin
      w_beat_valid <= w_take;
    end
  end

  clock_gate u_gate_w_beat (
    .clk(clk),
    .enable(w_take),
    .test_enable(scan_en),
    .gated_clk(w_beat_clk)
  );

  always_ff @(posedge w_beat_clk) begin
    w_beat_data <= wdata;
    w_beat_strb <= wstrb;
    w_beat_last <= wlast;
  end

  // snoop data beat
  logic cd_take;
  logic cd_beat_clk;

  assign cdready = cd_ready;
  assign cd_take = cdvalid & cd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_beat_valid <= 1'b0;
    end else begin
      cd_beat_valid <= cd_take;
    end
  end

  clock_gate u_gate_cd_beat (
    .clk(clk),
    .enable(cd_take),
    .test_enable(scan_en),
    .gated_clk(cd_beat_clk)
  );

  always_ff @(posedge cd_beat_clk) begin
    cd_beat_data <= cddata;
    cd_beat_last <= cdlast;
  end

  // read data to the pins
  logic r_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rack_pulse <= 1'b0;
    end else begin
      rvalid <= r_valid & port_enable;
      rlast <= r_valid & r_last;
      rack_pulse <= rack & port_enable;
    end
  end

  clock_gate u_gate_r (
    .clk(clk),
    .enable(r_valid),
    .test_enable(scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    rdata <= r_data;
    rid <= r_id;
    rresp <= r_resp;
  end

  // write response queue, entry 0 drives the pins
  logic [2:0] b_count;
  logic [2:0] b_count_next;
  logic [3:0][5:0] b_entry;
  logic b_take;
  logic [2:0] b_slot;

  assign b_take = bvalid & bready;
  assign b_slot = b_count - 3'(b_take);

  always_comb begin
    b_count_next = b_count;
    if (!port_enable) begin
      b_count_next = 3'd0;
    end else if (b_push && !b_take) begin
      b_count_next = b_count + 3'd1;
    end else if (!b_push && b_take) begin
      b_count_next = b_count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_count <= 3'd0;
      bvalid <= 1'b0;
      b_space <= 1'b0;
    end else begin
      b_count <= b_count_next;
      bvalid <= (b_count_next != 3'd0);
      b_space <= port_enable & (b_count_next != 3'd4);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_b
    logic b_shift;
    logic b_fill;
    logic b_clk;

    assign b_shift = b_take & (3'(e + 1) < b_count);
    assign b_fill = b_push & (b_slot == 3'(e));

    clock_gate u_gate_b (
      .clk(clk),
      .enable(b_shift | b_fill),
      .test_enable(scan_en),
      .gated_clk(b_clk)
    );

    logic [5:0] entry;

    if (e < 3) begin : g_next
      always_ff @(posedge b_clk) begin
        entry <= b_fill ? {b_id, b_resp} : b_entry[e + 1];
      end
    end else begin : g_last
      always_ff @(posedge b_clk) begin
        entry <= {b_id, b_resp};
      end
    end

    assign b_entry[e] = entry;
  end

  assign bid = b_entry[0][5:2];
  assign bresp = b_entry[0][1:0];

  // writes whose B was taken and whose WACK has not come
  logic [2:0] wack_open;
  logic wack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wack_seen <= 1'b0;
      wack_open <= 3'd0;
    end else if (!port_enable) begin
      wack_seen <= 1'b0;
      wack_open <= 3'd0;
    end else begin
      wack_seen <= wack;
      if (b_take && !(wack_seen && wack_open != 3'd0)) begin
        wack_open <= (wack_open == 3'd7) ? wack_open : wack_open + 3'd1;
      end else if (!b_take && wack_seen && wack_open != 3'd0) begin
        wack_open <= wack_open - 3'd1;
      end
    end
  end

  // nothing queued or open at this port
  assign queue_empty = ~write_valid & (read_count == 2'd0) & (ac_free == 4'd8) & (b_count == 3'd0) & (wack_open == 3'd0);

endmodule
