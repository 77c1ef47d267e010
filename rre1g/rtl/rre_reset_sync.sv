// Reset synchroniser

module rre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The kit's scan flops have no asynchronous reset, so rst_n is sampled as
  // data. The domain enters and leaves reset on clk edges, two edges after rst_n.
  logic rst_n_sync;

  // Sample rst_n
  rre_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  assign rst = !rst_n_sync;

endmodule
