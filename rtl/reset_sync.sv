// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Assert at once, release after two edges
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (rst_out_n)
  );

endmodule
