// Revision cell

// The layout holds this cell as tie cells and kept buffers, so that a metal
// change can set each bit. Synthesis keeps it as a black box.
module rre_revision (
  output logic [15:0] value
);

  assign value = 16'h0103;

endmodule
