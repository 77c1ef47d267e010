// Completion queue entries and long reads

// Count the completions queued since the last reset of clk_core. Every completion
// passes through the queue, so once egress is idle this count, modulo 16, is the
// entry the next completion is written to.
localparam int LONG_READ_CELLS = 16385;

longint queued_completions = 0;

always @(posedge clk_core) begin
  if (rst_n === 1'b0 && core_hist[0] === 1'b1) begin
    queued_completions <= 0;
  end else if (eg_live && eg_valid === 1'b1 && eg_vc === 1'b1) begin
    queued_completions <= queued_completions + 1;
  end
end

// A read whose byte total passes 2^20 queued right behind a one-cell read, with the
// completion class stopped. The one-cell read is placed in queue entry 12, whose
// write select of total bit 20 sign-off's mutant draw flipped without a run noticing.
task automatic test_long_total(int short_ctx, int long_ctx);
  logic [23:0] psn;
  int lead;
  int waited;

  note($sformatf("read of %0d cells, byte total over 2^20, queued behind a one-cell read in entry 12", LONG_READ_CELLS));
  u_dma.delay[0] = 0;
  u_dma.delay[1] = 0;
  set_limits(16, 16);
  enable_ctx(short_ctx, 1);
  enable_ctx(long_ctx, 1);
  psn = 24'h0C_0000;

  // Bring the queue's write pointer to entry 12
  lead = int'((12 - queued_completions % 16 + 16) % 16);
  for (int i = 0; i < lead; i++) begin
    psn = send_read(short_ctx, psn, 1, 16, 7'(1 + i));
  end
  drain("queue pointer moved");
  if (queued_completions % 16 != 12) begin
    fail($sformatf("bench: %0d completions queued since reset, so the next is not written to entry 12", queued_completions));
  end

  // Stop completions, then queue the short read and the long read behind it
  set_limits(16, 0);
  cpl_stopped = 1;
  psn = send_read(short_ctx, psn, 1, 16, 7'd40);
  waited = 0;
  while (!u_transport.idle() || model.cells_of(short_ctx) != 0) begin
    cycles(1);
    waited++;
    if (waited > 2000) begin
      fail($sformatf("context %0d: one-cell read not sent", short_ctx));
    end
  end
  psn = send_read(long_ctx, 24'hFF_FFF0, LONG_READ_CELLS, 16, 7'd17);
  waited = 0;
  while (!u_transport.idle() || model.cells_of(long_ctx) != 0) begin
    cycles(1);
    waited++;
    if (waited > 4 * LONG_READ_CELLS) begin
      fail($sformatf("context %0d: %0d of %0d cells still to send after %0d cycles", long_ctx, model.cells_of(long_ctx),
                     LONG_READ_CELLS, waited));
    end
  end
  cycles(40);
  reg_expect(CPL_QUEUE_LEVEL, 32'd2, "two completions held");
  note($sformatf("%0d cells of context %0d sent in %0d cycles, completions held", LONG_READ_CELLS, long_ctx, waited));

  // Release the completions; the model checks both byte totals
  cpl_stopped = 0;
  set_limits(16, 16);
  drain("long read");
endtask
