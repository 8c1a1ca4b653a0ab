// 512x32 SRAM wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // port 0, read-write
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,

  // port 1, read only
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic port0_last;
  logic port1_last;
  logic port0_clk;
  logic port1_clk;

  // Track the ports selected in the last cycle. Reset sets both, so that the macro is clocked
  // through reset and its controls start deselected.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_last <= 1'b1;
      port1_last <= 1'b1;
    end else begin
      port0_last <= ~csb0;
      port1_last <= ~csb1;
    end
  end

  // Clock each port only when it is selected, and once more after its last access with the port
  // deselected, so that the macro's registered controls are idle while its clock is stopped. The
  // macro's clock pins draw the same energy whether the port is selected or not.
  clock_gate u_gate_port0 (
    .clk(clk),
    .enable(~csb0 | port0_last),
    .test_enable(scan_en),
    .gated_clk(port0_clk)
  );

  clock_gate u_gate_port1 (
    .clk(clk),
    .enable(~csb1 | port1_last),
    .test_enable(scan_en),
    .gated_clk(port1_clk)
  );

  // Read data leaves the macro after the falling edge, so the reader
  // captures it at the next rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(port0_clk),
    .csb0(csb0),
    .web0(web0),
    .wmask0(wmask0),
    .addr0(addr0),
    .din0(din0),
    .dout0(),
    .clk1(port1_clk),
    .csb1(csb1),
    .addr1(addr1),
    .dout1(dout1)
  );

endmodule
