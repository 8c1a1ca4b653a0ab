// Lockstep comparator

module lockstep_compare #(
  parameter int WIDTH = 284
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] primary,
  input  logic [WIDTH-1:0] secondary,
  output logic             mismatch
);

  localparam int GROUP = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // compare at the pins, reduce by bytes and register
  logic [WIDTH-1:0] difference;
  logic [GROUPS-1:0] group_differs;
  logic [GROUPS-1:0] group_differs_q;
  logic enable_q;

  assign difference = primary ^ secondary;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP;
    localparam int HIGH = ((g + 1) * GROUP < WIDTH) ? (g + 1) * GROUP - 1 : WIDTH - 1;

    assign group_differs[g] = |difference[HIGH:LOW];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_differs_q <= '0;
      enable_q <= 1'b0;
    end else begin
      group_differs_q <= group_differs;
      enable_q <= enable;
    end
  end

  // sticky flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else if (enable_q && (|group_differs_q)) begin
      mismatch <= 1'b1;
    end
  end

endmodule
