// Line buffer

module line_buffer (
  input  logic        clk,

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

  // select a half only when one of its bytes is written
  logic write_lo;
  logic write_hi;

  assign write_lo = wr_en & (|wr_mask[3:0]);
  assign write_hi = wr_en & (|wr_mask[7:4]);

  sram_512x32 u_sram_lo (
    .clk(clk),
    .csb0(~write_lo),
    .web0(1'b0),
    .wmask0(wr_mask[3:0]),
    .addr0(wr_addr),
    .din0(wr_data[31:0]),
    .csb1(~rd_en),
    .addr1(rd_addr),
    .dout1(rd_data[31:0])
  );

  sram_512x32 u_sram_hi (
    .clk(clk),
    .csb0(~write_hi),
    .web0(1'b0),
    .wmask0(wr_mask[7:4]),
    .addr0(wr_addr),
    .din0(wr_data[63:32]),
    .csb1(~rd_en),
    .addr1(rd_addr),
    .dout1(rd_data[63:32])
  );

endmodule
