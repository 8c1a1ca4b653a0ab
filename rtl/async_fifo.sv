// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                  scan_en,

  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_clear,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic [$clog2(DEPTH):0] wr_count,
  output logic                  wr_peer_clear,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_clear,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic                  rd_peer_clear
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray_next;
  logic [PTR_W-1:0] rd_gray_seen;
  logic [PTR_W-1:0] rd_bin_seen;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray_next;
  logic [PTR_W-1:0] wr_gray_seen;
  logic             full;
  logic             push;
  logic             pop;
  logic [DEPTH-1:0] row_enable;
  logic [DEPTH-1:0] row_clk;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Decode write pointer
  always_comb begin
    wr_bin[PTR_W-1] = wr_gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      wr_bin[i] = wr_bin[i+1] ^ wr_gray[i];
    end
  end

  // Decode read pointer as seen by the writer
  always_comb begin
    rd_bin_seen[PTR_W-1] = rd_gray_seen[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      rd_bin_seen[i] = rd_bin_seen[i+1] ^ rd_gray_seen[i];
    end
  end

  // Compare for full
  assign full = (wr_gray == (rd_gray_seen ^ {2'b11, {(PTR_W - 2){1'b0}}}));
  assign wr_ready = !full && !wr_clear;
  assign push = wr_valid && wr_ready;
  assign wr_count = wr_bin - rd_bin_seen;
  assign wr_peer_clear = (rd_gray_seen == '0);

  // Advance write pointer
  assign wr_bin_next = wr_bin + 1'b1;
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_gray <= '0;
    end else if (push) begin
      wr_gray <= wr_gray_next;
    end
  end

  // Write storage rows
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    assign row_enable[row] = push && (wr_bin[ADDR_W-1:0] == row[ADDR_W-1:0]);

    clock_gate u_row_gate (
      .clk         (wr_clk),
      .enable      (row_enable[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge row_clk[row]) begin
      word <= wr_data;
    end

    assign storage[row] = word;
  end

  // Synchronize read pointer
  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_sync
    sync_cell u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  // Synchronize write pointer
  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_sync
    sync_cell u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  // Decode read pointer
  always_comb begin
    rd_bin[PTR_W-1] = rd_gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      rd_bin[i] = rd_bin[i+1] ^ rd_gray[i];
    end
  end

  // Compare for empty
  assign rd_valid = (rd_gray != wr_gray_seen) && !rd_clear;
  assign pop = rd_valid && rd_ready;
  assign rd_data = storage[rd_bin[ADDR_W-1:0]];
  assign rd_peer_clear = (wr_gray_seen == '0);

  // Advance read pointer
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_gray <= '0;
    end else if (pop) begin
      rd_gray <= rd_gray_next;
    end
  end

endmodule
