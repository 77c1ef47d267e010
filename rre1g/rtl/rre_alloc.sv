// Write bank choice

module rre_alloc (
  // free lists, registered
  input  logic [3:0]      pop_avail,
  input  logic [3:0][8:0] free_count,

  // bank loaded for the drain's read on the write edge, from the L register
  input  logic            avoid_valid,
  input  logic [1:0]      avoid_bank,

  // choice
  output logic            alloc_ok,
  output logic [1:0]      alloc_bank
);

  logic [3:0] allowed;
  logic [3:0] best;

  // Leave out empty banks and the drain's bank
  for (genvar b = 0; b < 4; b++) begin : g_allowed
    assign allowed[b] = pop_avail[b] && !(avoid_valid && avoid_bank == 2'(b));
  end

  // Prefer the most free cells, then the lower bank
  for (genvar b = 0; b < 4; b++) begin : g_best
    logic [3:0] beats;

    for (genvar o = 0; o < 4; o++) begin : g_other
      if (o == b) begin : g_self
        assign beats[o] = 1'b1;
      end else if (o > b) begin : g_above
        assign beats[o] = !allowed[o] || free_count[b] >= free_count[o];
      end else begin : g_below
        assign beats[o] = !allowed[o] || free_count[b] > free_count[o];
      end
    end

    assign best[b] = allowed[b] && &beats;
  end

  assign alloc_ok = |allowed;

  always_comb begin
    alloc_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (best[b]) begin
        alloc_bank = 2'(b);
      end
    end
  end

endmodule
