# File: rtl/rre.sv
# Run: bench d3_ready 1
# clk_core logic is reset straight from the synchroniser, with no late stage
/^  always_ff @(posedge clk_core) begin$/{
  N
  s/always_ff @(posedge clk_core) begin\n    rst_core <= rst_core_sync;/always_comb begin\n    rst_core = rst_core_sync;/
}
