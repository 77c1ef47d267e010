// Two-flop synchroniser

module rre_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // Crossing cell. Each bit is synchronised on its own, so a multi-bit input
  // must be a set of independent levels or a value held stable around a
  // qualifying level. The first stage may go metastable and feeds only the second.
  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  // Sample the input twice
  always_ff @(posedge clk) begin
    meta_q <= async_in;
    sync_q <= meta_q;
  end

  assign sync_out = sync_q;

endmodule
