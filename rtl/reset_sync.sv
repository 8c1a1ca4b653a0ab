// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released_n;

  // Assert at once, release after two edges
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released_n)
  );

  // Pass the port reset straight through in test mode, so that scan shifting cannot reset flops.
  assign rst_out_n = test_mode ? rst_in_n : released_n;

endmodule
