// Line buffer

module line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // write port
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_mask,

  // read port
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data
);

  // Every macro pin is driven straight from a register here, because the
  // macros sit far from their sources and need a long setup.
  logic write_lo_n;
  logic write_hi_n;
  logic read_n;
  logic write_clk;
  logic read_clk;
  logic [8:0] write_addr;
  logic [63:0] write_data;
  logic [7:0] write_mask;
  logic [8:0] read_addr;

  // select a half only when one of its bytes is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lo_n <= 1'b1;
      write_hi_n <= 1'b1;
      read_n <= 1'b1;
    end else begin
      write_lo_n <= ~(wr_en & (|wr_mask[3:0]));
      write_hi_n <= ~(wr_en & (|wr_mask[7:4]));
      read_n <= ~rd_en;
    end
  end

  // hold the write beat
  clock_gate u_gate_write (
    .clk(clk),
    .enable(wr_en),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= wr_addr;
    write_data <= wr_data;
    write_mask <= wr_mask;
  end

  // hold the read address
  clock_gate u_gate_read (
    .clk(clk),
    .enable(rd_en),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr <= rd_addr;
  end

  sram_512x32 u_sram_lo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .csb0(write_lo_n),
    .web0(1'b0),
    .wmask0(write_mask[3:0]),
    .addr0(write_addr),
    .din0(write_data[31:0]),
    .csb1(read_n),
    .addr1(read_addr),
    .dout1(rd_data[31:0])
  );

  sram_512x32 u_sram_hi (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .csb0(write_hi_n),
    .web0(1'b0),
    .wmask0(write_mask[7:4]),
    .addr0(write_addr),
    .din0(write_data[63:32]),
    .csb1(read_n),
    .addr1(read_addr),
    .dout1(rd_data[63:32])
  );

endmodule
