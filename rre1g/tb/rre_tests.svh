// Read response engine tests

`include "rre_tests_extra.svh"

// Sustained workload at the full-rate credit minimum, then one credit below
task automatic test_workload();
  int return_latency;
  int minimum;
  longint start_edge;
  longint start_xfers;
  longint start_payload;
  real start_ns;
  real in_rate;
  real out_rate;
  real below_rate;
  real bound;

  return_latency = 2;
  minimum = 8 + return_latency;
  u_dma.delay[0] = return_latency;
  u_dma.delay[1] = return_latency;
  u_dma.capacity[0] = minimum;
  u_dma.capacity[1] = minimum;
  set_limits(minimum, minimum);
  enable_all();

  // Start every context, some near the PSN wrap and the 13-bit boundary
  for (int c = 0; c < n_ctx; c++) begin
    case (c % 4)
      0: u_transport.source.auto_start(c, 24'hFFFFF0 + 24'(c % 8));
      1: u_transport.source.auto_start(c, 24'h001FF8 + 24'(c));
      default: u_transport.source.auto_start(c, 24'(next_random()));
    endcase
  end
  u_transport.source.auto_contexts = n_ctx;
  u_transport.source.auto_read_cells = 64;
  u_transport.source.auto_packet_beats = 16;
  u_transport.source.auto_partial_percent = 25;
  u_transport.gap_percent = 0;
  u_transport.source.auto_on = 1;
  note($sformatf("all %0d contexts active, 64-cell reads, 25%% partial last cells, D = %0d, limits %0d", n_ctx, return_latency, minimum));

  // Fill the store, then measure a steady window
  cycles(3000);
  start_edge = edge_n;
  start_xfers = xfers;
  start_payload = payload_beats;
  start_ns = $realtime;
  cycles(8000);
  in_rate = real'(xfers - start_xfers) / real'(edge_n - start_edge);
  out_rate = real'(payload_beats - start_payload) / real'(edge_n - start_edge);
  $display("FIGURE in_cells_per_cycle %0.4f", in_rate);
  $display("FIGURE out_cells_per_cycle %0.4f", out_rate);
  $display("FIGURE workload_window_start_ns %0.1f", start_ns);
  $display("FIGURE workload_window_end_ns %0.1f", $realtime);
  note($sformatf("window of %0d cycles: %0.4f cells in and %0.4f cells out a cycle, %0d reads begun, %0d with a partial last cell",
                 edge_n - start_edge, in_rate, out_rate, u_transport.source.auto_reads, u_transport.source.auto_partial_reads));
  if (in_rate < 0.94 || out_rate < 0.94) begin
    fail($sformatf("sustained rate %0.4f in, %0.4f out, under 0.94 cells a cycle", in_rate, out_rate));
  end

  // Lower both limits one credit below the minimum
  set_limits(minimum - 1, minimum - 1);
  cycles(1000);
  start_edge = edge_n;
  start_payload = payload_beats;
  cycles(4000);
  below_rate = real'(payload_beats - start_payload) / real'(edge_n - start_edge);
  bound = real'(minimum - 1) / real'(minimum);
  $display("FIGURE out_cells_per_cycle_below_minimum %0.4f", below_rate);
  note($sformatf("one credit below the minimum: %0.4f cells out a cycle, loop bound %0.4f", below_rate, bound));
  if (below_rate > bound + 0.005) begin
    fail($sformatf("rate %0.4f with %0d credits exceeds the credit loop's bound %0.4f", below_rate, minimum - 1, bound));
  end
  if (below_rate >= out_rate) begin
    fail("no drop in rate one credit below the minimum");
  end

  // Stop and drain
  u_transport.source.auto_on = 0;
  wait_transport_idle();
  u_dma.capacity[0] = 16;
  u_dma.capacity[1] = 16;
  set_limits(16, 16);
  drain("workload");
endtask

// End-to-end latency and read latency by credit release
task automatic test_latency();
  int e2e;
  int worst_e2e;
  int latency;
  logic [23:0] psn;

  u_dma.delay[0] = 0;
  u_dma.delay[1] = 0;
  enable_ctx(3, 1);
  enable_ctx(5, 1);

  // Send single-beat reads on an idle context
  worst_e2e = 0;
  psn = 24'h00_0500;
  for (int k = 0; k < 3; k++) begin
    psn = send_read(3, psn, 1, 16, 7'(20 + k));
    wait_context_sent(3);
    e2e = int'(last_pl_edge - last_xfer_edge);
    note($sformatf("end-to-end latency %0d cycles", e2e));
    if (last_pl_ctx != 3 || e2e != 7) begin
      fail($sformatf("end-to-end latency %0d cycles, specified 7", e2e));
    end
    if (e2e > worst_e2e) begin
      worst_e2e = e2e;
    end
    cycles(40);
  end
  $display("FIGURE e2e_latency_cycles %0d", worst_e2e);

  // Hold payload credit so that the context waits for it alone
  set_limits(1, 16);
  u_dma.hold[0] = 1;
  psn = send_read(5, 24'h0A_0000, 4);
  begin
    int waited;
    waited = 0;
    while (model.cells_of(5) != 3) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        fail("first cell of the latency read never sent");
      end
    end
  end
  cycles(30);

  // Release one credit at a time and time the next beat
  for (int k = 0; k < 3; k++) begin
    longint earlier;
    longint release_edge;
    int left;
    earlier = returned[0];
    left = model.cells_of(5);
    release_one_credit(0);
    wait_credit_return(0, earlier);
    release_edge = last_ret_edge[0];
    while (model.cells_of(5) == left) begin
      cycles(1);
      if (edge_n > release_edge + 100) begin
        fail("no payload beat after a credit release");
      end
    end
    latency = int'(last_pl_edge - (release_edge + 2));
    note($sformatf("credit sampled at edge %0d, beat loaded at edge %0d: read latency %0d cycles", release_edge, last_pl_edge, latency));
    if (latency != 4) begin
      fail($sformatf("read latency %0d cycles, specified 4", latency));
    end
    cycles(30);
  end
  $display("FIGURE read_latency_cycles %0d", latency);

  u_dma.hold[0] = 0;
  set_limits(16, 16);
  drain("latency");
endtask

// Chain hazards: bank changes, push against the last link read, reuse of a freed cell, back-to-back reads
task automatic test_chain();
  logic [23:0] psn;
  logic [23:0] psn_a;
  logic [23:0] psn_b;
  logic [31:0] free;

  u_dma.delay[0] = 0;
  u_dma.delay[1] = 0;
  reg_write(CTX_ENABLE0, 32'hCFFF_FC02);

  // Walk one long chain written across the banks
  note("walk of 48 cells stored across banks");
  set_limits(0, 16);
  psn = send_read(1, 24'h00_0100, 48, 8, 7'd17);
  settle("bank walk");
  set_limits(16, 16);
  wait_context_sent(1);

  // Sweep a push against the walk's last link read
  set_limits(1, 16);
  for (int delta = -6; delta <= 6; delta++) begin
    int c;
    longint base;
    longint release_at;
    longint offer_at;
    c = 10 + delta + 6;
    u_dma.hold[0] = 1;
    psn = send_read(c, 24'(32'h10_0000 * (delta + 7)), 1);
    wait_context_sent(c);
    psn = send_read(c, psn, 1, 16, 7'd33);
    cycles(30);
    u_transport.paused = 1;
    psn = send_read(c, psn, 1, 16, 7'd45);

    // Place the credit release and the offer on chosen edges
    between_edges();
    base = edge_n;
    release_at = base + 8;
    offer_at = release_at + 1 + delta;
    while (edge_n <= release_at || edge_n <= offer_at) begin
      if (edge_n == release_at) begin
        u_dma.release_one[0] = 1;
      end
      if (edge_n == offer_at) begin
        u_transport.paused = 0;
      end
      between_edges();
    end
    cycles(20);
    note($sformatf("push swept %0d edges from the last link read: credit sampled at %0d, beat taken at %0d",
                   delta, last_ret_edge[0], last_xfer_edge));
    u_dma.hold[0] = 0;
    wait_context_sent(c);
  end
  set_limits(16, 16);
  drain("push sweep");

  // Reuse a freed cell while its old context is empty
  note("cell reuse across contexts with a nearly full store");
  set_limits(0, 16);
  psn_a = send_read(23, 24'h02_0000, 1000);
  psn_b = send_read(24, 24'h03_0000, 1);
  settle("reuse fill");
  reg_expect(FREE_CELLS, 32'd23, "free cells after the fill");
  u_dma.hold[0] = 1;
  set_limits(1, 16);
  begin
    int tries;
    tries = 0;
    while (model.cells_of(24) != 0) begin
      release_one_credit(0);
      cycles(20);
      tries++;
      if (tries > 200) begin
        fail("the single cell of context 24 was never sent");
      end
    end
  end
  set_limits(0, 16);
  u_dma.hold[0] = 0;
  cycles(60);
  reg_read(FREE_CELLS, free);
  if (free != 32'(1024 - model.occupancy)) begin
    fail($sformatf("FREE_CELLS reads %0d, expected %0d", free, 1024 - model.occupancy));
  end
  psn = send_read(25, 24'h04_0000, int'(free), 16, 7'd9);
  psn_b = send_read(24, psn_b, 1, 16, 7'd50);
  cycles(100);
  reg_expect(FREE_CELLS, 32'd0, "store full after the reuse fill");
  set_limits(16, 16);
  drain("cell reuse");

  // Interleave two contexts so that neighbouring cells of a bank share a link word
  note("two contexts in alternating 4-beat packets, drained while written");
  set_limits(16, 16);
  psn = 24'h06_0000;
  psn_b = 24'h07_0000;
  for (int k = 0; k < 4; k++) begin
    for (int p = 0; p < 64; p++) begin
      for (int i = 0; i < 4; i++) begin
        u_transport.source.push(7'd26, psn, 7'd64, p == 63 && i == 3);
      end
      for (int i = 0; i < 4; i++) begin
        u_transport.source.push(7'd27, psn_b, 7'd64, p == 63 && i == 3);
      end
      psn = psn + 24'd1;
      psn_b = psn_b + 24'd1;
    end
  end
  drain("shared link words");

  // Back-to-back reads on one context, with PSN errors, across the 13-bit boundary
  note("back-to-back reads with errored completions");
  set_limits(0, 16);
  psn = send_read(30, 24'h00_1FFE, 40);
  psn_b = send_read(31, 24'h55_0000, 10);
  for (int i = 0; i < 8; i++) begin
    u_transport.source.push(7'd30, psn, 7'd64, 1'b0);
  end
  u_transport.source.push(7'd30, psn + 24'd2, 7'd64, 1'b0);
  for (int i = 0; i < 8; i++) begin
    u_transport.source.push(7'd30, psn + 24'd1, 7'd64, i == 7);
  end
  psn = psn + 24'd1;
  u_transport.source.push(7'd30, psn, 7'd64, 1'b1);
  psn = send_read(30, psn + 24'd1, 5, 16, 7'd3);
  psn = send_read(30, psn, 17, 16, 7'd64);
  psn_b = send_read(31, psn_b, 10);
  settle("back-to-back");
  reg_expect(DROP_PSN, 32'd2, "PSN drops");
  set_limits(16, 16);
  drain("back-to-back");
endtask

// Store full, free cells in one bank, fill and drain
task automatic test_store();
  logic [23:0] psn [16];
  longint stop_edge;

  u_dma.delay[0] = 2;
  u_dma.delay[1] = 2;
  u_dma.extra[0] = 3;
  u_dma.extra[1] = 3;
  reg_write(CTX_ENABLE0, 32'h0000_FFFF);
  for (int c = 0; c < 16; c++) begin
    psn[c] = 24'(next_random());
  end

  // Fill every cell with the drain stopped; ingress must not stall before the store is full
  set_limits(0, 16);
  cycles(20);
  expect_ready = 1;
  for (int r = 0; r < 2; r++) begin
    for (int c = 0; c < 16; c++) begin
      psn[c] = send_read(c, psn[c], 33, 16, 7'(1 + c));
    end
  end
  wait_ingress_blocked(64);
  expect_ready = 0;
  reg_expect(FREE_CELLS, 32'd0, "no free cell in a full store");
  reg_expect(IN_CELLS, 32'd1024, "cells stored in a full store");
  note("store full: 1024 cells stored, ingress blocked");

  // Run with the store full and slow egress, mixing single-cell reads
  set_limits(10, 16);
  stop_edge = edge_n + 4000;
  while (edge_n < stop_edge) begin
    if (u_transport.source.queue.size() < 48) begin
      int c;
      int cells;
      c = pick(0, 15);
      cells = (pick(0, 3) == 0) ? pick(2, 40) : 1;
      psn[c] = send_read(c, psn[c], cells, 4, 7'(pick(1, 64)));
    end
    cycles(1);
  end
  u_dma.extra[0] = 0;
  u_dma.extra[1] = 0;
  set_limits(16, 16);
  drain("full store");
endtask

// Completion queue limit, limit writes during traffic, stray returns, limit 0
task automatic test_credit();
  logic [23:0] psn [8];
  logic [31:0] value;
  longint earlier;

  u_dma.delay[0] = 0;
  u_dma.delay[1] = 0;
  reg_write(CTX_ENABLE0, 32'h0000_00FF);
  for (int c = 0; c < 8; c++) begin
    psn[c] = 24'(32'h10_0000 * c);
  end

  // Stop completions and offer one-cell reads
  note("one-cell reads with the completion class stopped");
  set_limits(16, 0);
  cpl_stopped = 1;
  for (int i = 0; i < 40; i++) begin
    psn[i % 8] = send_read(i % 8, psn[i % 8], 1, 16, 7'(1 + i));
  end
  settle("completion queue");
  cycles(400);
  reg_read(CPL_QUEUE_LEVEL, value);
  note($sformatf("CPL_QUEUE_LEVEL %0d, %0d reads sent without completion, %0d cells held", value,
                 model.owed_completions(), model.occupancy));
  if (value > 32'd16 || value != 32'(model.owed_completions())) begin
    fail($sformatf("CPL_QUEUE_LEVEL reads %0d, %0d completions owed", value, model.owed_completions()));
  end
  if (model.occupancy == 0) begin
    fail("every one-cell read was sent while no completion could leave");
  end
  reg_expect(FREE_CELLS, 32'(1024 - model.occupancy), "cells held behind the completion queue");
  cpl_stopped = 0;
  set_limits(16, 16);
  drain("completion queue");

  // Change both limits during traffic
  note("limit writes during traffic");
  u_dma.capacity[0] = 24;
  u_dma.capacity[1] = 24;
  u_dma.delay[0] = 1;
  u_dma.delay[1] = 1;
  u_dma.extra[0] = 3;
  u_dma.extra[1] = 3;
  for (int r = 0; r < 8; r++) begin
    for (int c = 0; c < 8; c++) begin
      psn[c] = send_read(c, psn[c], pick(1, 24), 8, 7'(pick(1, 64)));
    end
  end
  cycles(200);
  reg_write(PL_CREDIT_LIMIT, 32'd4);
  cycles(300);
  reg_write(CPL_CREDIT_LIMIT, 32'd2);
  reg_write(PL_CREDIT_LIMIT, 32'd24);
  cycles(300);
  reg_write(PL_CREDIT_LIMIT, 32'd1);
  reg_write(CPL_CREDIT_LIMIT, 32'd24);
  cycles(300);
  reg_write(PL_CREDIT_LIMIT, 32'd12);
  reg_write(CPL_CREDIT_LIMIT, 32'd8);
  cycles(200);

  // Lower a limit under the outstanding count
  for (int c = 0; c < 8; c++) begin
    psn[c] = send_read(c, psn[c], 30, 8, 7'd64);
  end
  u_dma.hold[0] = 1;
  reg_write(PL_CREDIT_LIMIT, 32'd20);
  begin
    int tries;
    tries = 0;
    do begin
      reg_read(PL_OUTSTANDING, value);
      tries++;
      if (tries > 100) begin
        fail($sformatf("PL_OUTSTANDING stays at %0d with returns held, limit 20", value));
      end
    end while (value != 32'd20);
  end
  reg_write(PL_CREDIT_LIMIT, 32'd3);
  earlier = payload_beats;
  reg_expect(PL_OUTSTANDING, 32'd20, "outstanding kept after lowering the limit");
  cycles(100);
  if (payload_beats != earlier) begin
    fail("payload sent with more credits outstanding than the new limit");
  end
  u_dma.hold[0] = 0;
  cycles(300);
  u_dma.extra[0] = 0;
  u_dma.extra[1] = 0;
  set_limits(16, 16);
  drain("limit writes");

  // Return credits with none outstanding
  note("stray credit returns");
  for (int k = 0; k < 3; k++) begin
    between_edges();
    u_dma.stray[0] = 1;
    cycles(3);
  end
  for (int k = 0; k < 2; k++) begin
    between_edges();
    u_dma.stray[1] = 1;
    cycles(3);
  end
  cycles(10);
  reg_expect(STRAY_CRD_PL, 32'd3, "stray payload returns");
  reg_expect(STRAY_CRD_CPL, 32'd2, "stray completion returns");
  reg_expect(PL_OUTSTANDING, 32'd0, "outstanding never below 0");
  reg_expect(CPL_OUTSTANDING, 32'd0, "outstanding never below 0");

  // Check that strays added no credit
  set_limits(1, 16);
  u_dma.hold[0] = 1;
  earlier = payload_beats;
  psn[1] = send_read(1, psn[1], 3);
  cycles(200);
  if (payload_beats - earlier != 1) begin
    fail($sformatf("%0d payload beats sent with a limit of 1 and no return", payload_beats - earlier));
  end
  u_dma.hold[0] = 0;
  set_limits(16, 16);
  reg_write(STRAY_CRD_PL, 32'd7);
  reg_write(STRAY_CRD_CPL, 32'd0);
  reg_expect(STRAY_CRD_PL, 32'd0, "cleared by a write");
  reg_expect(STRAY_CRD_CPL, 32'd0, "cleared by a write");

  // Stop the payload class with a limit of 0
  set_limits(0, 16);
  earlier = payload_beats;
  psn[2] = send_read(2, psn[2], 5);
  cycles(200);
  if (payload_beats != earlier) begin
    fail("payload sent with a limit of 0");
  end
  reg_expect(PL_OUTSTANDING, 32'd0, "nothing outstanding with a limit of 0");
  set_limits(16, 16);
  drain("credit");

  // Long read queued behind a short one
  test_long_total(40, 41);

  // Aborts with payload credit stopped or short, two contexts short of credit,
  // and the order of four contexts released at once
  test_d1_abort();
  test_d1_limits();
  test_d4_order();
endtask

// Disabled and out-of-range contexts, aborts, re-enable during an abort, disable while waiting, restart with cells queued
task automatic test_abort();
  logic [23:0] psn;
  logic [31:0] mask;
  logic [31:0] aborts_before;
  int free;

  u_dma.delay[0] = 0;
  u_dma.delay[1] = 0;

  // Drop beats of disabled and out-of-range contexts
  note("disabled and out-of-range contexts");
  enable_ctx(0, 1);
  psn = send_read(2, 24'h00_0010, 3);
  psn = send_read(n_ctx, 24'h00_0020, 2);
  psn = send_read(n_ctx + 5, 24'h00_0030, 1);
  psn = send_read(127, 24'h00_0040, 1);
  psn = send_read(0, 24'h00_0050, 4, 2, 7'd31);
  settle("drops");
  reg_write(CTX_ENABLE0 + 2, 32'hFFFF_FFFF);
  mask = (n_ctx > 64) ? ((32'd1 << (n_ctx - 64)) - 32'd1) : 32'd0;
  reg_expect(CTX_ENABLE0 + 2, mask, "enable bits of contexts beyond N_CTX");
  psn = send_read(n_ctx, 24'h00_0060, 2);
  psn = send_read(95, 24'h00_0070, 1);
  reg_write(CTX_ENABLE0 + 2, 32'h0);
  settle("drops beyond N_CTX");
  drain("drops");

  // Disable during a read, drain, enable again
  note("abort of a partial read and a new read after it");
  enable_ctx(5, 1);
  set_limits(0, 16);
  for (int i = 0; i < 20; i++) begin
    u_transport.source.push(7'd5, 24'h00_0900 + 24'(i / 16), 7'd64, 1'b0);
  end
  settle("partial read");
  enable_ctx(5, 0);
  for (int i = 20; i < 64; i++) begin
    u_transport.source.push(7'd5, 24'h00_0900 + 24'(i / 16), 7'd64, i == 63);
  end
  settle("rest of the aborted read");
  set_limits(16, 16);
  wait_context_sent(5);
  reg_expect(ABORTS, 32'd1, "one aborted completion");
  enable_ctx(5, 1);
  psn = send_read(5, 24'h70_0000, 64);
  wait_context_sent(5);

  // Enable again while the abort is pending
  note("enable again during an abort");
  enable_ctx(6, 1);
  set_limits(0, 0);
  for (int i = 0; i < 20; i++) begin
    u_transport.source.push(7'd6, 24'h00_0A00 + 24'(i / 16), 7'd48, 1'b0);
  end
  settle("partial read earlier the abort");
  enable_ctx(6, 0);
  enable_ctx(6, 1);
  psn = send_read(6, 24'h12_3456, 64);
  cycles(200);
  if (u_transport.idle()) begin
    fail("the first beat after the enable did not wait for the aborted completion");
  end
  set_limits(16, 0);
  cycles(300);
  if (model.sent_of(6) != 20) begin
    fail($sformatf("context 6 sent %0d cells before its aborted completion left, expected the 20 of the aborted read", model.sent_of(6)));
  end
  set_limits(16, 16);
  wait_context_sent(6);
  drain("enable during abort");

  // Disable contexts whose beats wait for a free cell
  note("disable while beats wait for a free cell");
  aborts_before = model.counter_value(ABORTS);
  enable_ctx(7, 1);
  enable_ctx(8, 1);
  enable_ctx(9, 1);
  set_limits(0, 16);
  for (int i = 0; i < 5; i++) begin
    u_transport.source.push(7'd9, 24'h00_0C00, 7'd64, 1'b0);
  end
  settle("partial read of context 9");
  free = 1024 - model.occupancy;
  psn = send_read(8, 24'h00_0B00, free, 16, 7'd12);
  settle("fill");
  reg_expect(FREE_CELLS, 32'd0, "store full");
  model.hold = 1;
  psn = send_read(7, 24'h00_0D00, 3);
  u_transport.source.push(7'd9, 24'h00_0C00, 7'd64, 1'b0);
  u_transport.source.push(7'd9, 24'h00_0C01, 7'd64, 1'b1);
  cycles(100);
  begin
    logic [31:0] word;
    word = enable_word[0];
    word[7] = 1'b0;
    word[9] = 1'b0;
    reg_write(CTX_ENABLE0, word);
  end
  model.release_hold();
  set_limits(16, 16);
  drain("disable while waiting");
  if (model.counter_value(ABORTS) != aborts_before + 32'd1) begin
    fail("context 9's partial read was not aborted");
  end

  // Enable again after an abort, then disable with no beat in between
  note("second disable after an aborted read and an enable");
  aborts_before = model.counter_value(ABORTS);
  enable_ctx(10, 1);
  u_transport.source.push(7'd10, 24'h00_0E00, 7'd64, 1'b0);
  settle("first beat of a two-beat read");
  enable_ctx(10, 0);
  enable_ctx(10, 1);
  wait_context_sent(10);
  enable_ctx(10, 0);
  cycles(200);
  settle("second disable");
  if (model.counter_value(ABORTS) != aborts_before + 32'd1) begin
    fail("bench: the model queued a second aborted completion");
  end

  // Enable again after a PSN drop inside an aborted read
  note("PSN drop before an abort, then a new read");
  enable_ctx(11, 1);
  u_transport.source.push(7'd11, 24'h00_0F00, 7'd64, 1'b0);
  u_transport.source.push(7'd11, 24'h00_0F02, 7'd64, 1'b0);
  settle("drop inside the read");
  enable_ctx(11, 0);
  enable_ctx(11, 1);
  psn = send_read(11, 24'h45_6789, 1, 16, 7'd22);
  wait_context_sent(11);

  // Disable and enable while a beat waits in the input registers
  note("disable and enable while a beat waits for a free cell");
  enable_ctx(12, 1);
  enable_ctx(13, 1);
  set_limits(0, 16);
  free = 1024 - model.occupancy;
  psn = send_read(13, 24'h00_1300, free, 16, 7'd60);
  settle("fill for the held beat");
  reg_expect(FREE_CELLS, 32'd0, "store full");
  model.hold = 1;
  u_transport.source.push(7'd12, 24'h00_0300, 7'd64, 1'b0);
  u_transport.source.push(7'd12, 24'h00_0302, 7'd64, 1'b1);
  cycles(100);
  note($sformatf("%0d beats of context 12 wait in the input registers", model.held.size()));
  if (model.held.size() == 0) begin
    fail("bench: no beat of context 12 waits in the input registers");
  end
  enable_ctx(12, 0);
  enable_ctx(12, 1);
  model.release_hold();
  psn = send_read(12, 24'h00_0777, 3, 16, 7'd11);
  set_limits(16, 16);
  drain("enable with beats waiting");

  // Restart a context that still holds a complete read
  note("restart with a complete read waiting for credit");
  enable_ctx(3, 1);
  set_limits(0, 16);
  psn = send_read(3, 24'h00_013C, 64);
  settle("complete read held");
  enable_ctx(3, 0);
  enable_ctx(3, 1);
  psn = send_read(3, 24'h80_0000, 64, 16, 7'd5);
  cycles(100);
  set_limits(16, 16);
  drain("restart");
endtask

// PSN rule: packet PSNs, drops, errored reads, wrap
task automatic test_psn();
  logic [23:0] psn;
  logic [23:0] p;

  u_dma.delay[0] = 0;
  u_dma.delay[1] = 0;
  reg_write(CTX_ENABLE0, 32'h0000_3810);

  // Send a 4 KB read as four 1 KB packets
  note("4 KB read as four packets with PSNs 100 to 103");
  psn = send_read(4, 24'd100, 64, 16);
  wait_context_sent(4);
  if (psn != 24'd104) begin
    fail("bench: next PSN is not 104");
  end

  // Skip a PSN inside a read
  note("PSN errors inside and between reads");
  for (int i = 0; i < 16; i++) begin
    u_transport.source.push(7'd4, 24'd104, 7'd64, 1'b0);
  end
  for (int i = 0; i < 3; i++) begin
    u_transport.source.push(7'd4, 24'd105, 7'd64, 1'b0);
  end
  u_transport.source.push(7'd4, 24'd107, 7'd64, 1'b0);
  u_transport.source.push(7'd4, 24'd105, 7'd64, 1'b0);
  u_transport.source.push(7'd4, 24'd106, 7'd64, 1'b0);
  u_transport.source.push(7'd4, 24'd106, 7'd40, 1'b1);

  // Repeat the last PSN after a last beat
  u_transport.source.push(7'd4, 24'd106, 7'd64, 1'b0);
  u_transport.source.push(7'd4, 24'd107, 7'd64, 1'b0);
  u_transport.source.push(7'd4, 24'd107, 7'd1, 1'b1);

  // Go back one PSN inside a read
  u_transport.source.push(7'd4, 24'd108, 7'd64, 1'b0);
  u_transport.source.push(7'd4, 24'd107, 7'd64, 1'b0);
  u_transport.source.push(7'd4, 24'd108, 7'd64, 1'b0);
  u_transport.source.push(7'd4, 24'd109, 7'd64, 1'b1);

  // Start a read with a PSN two ahead, then correctly
  u_transport.source.push(7'd4, 24'd111, 7'd64, 1'b1);
  psn = send_read(4, 24'd110, 3, 16, 7'd7);
  psn = send_read(4, psn, 2);
  settle("PSN errors");
  reg_expect(DROP_PSN, 32'd4, "PSN drops");
  wait_context_sent(4);

  // Wrap the PSN at 2^24
  note("PSN wrap");
  psn = send_read(11, 24'hFF_FFFE, 16, 4);
  if (psn != 24'h00_0002) begin
    fail("bench: PSN did not wrap");
  end
  psn = send_read(11, psn, 5, 1, 7'd63);
  wait_context_sent(11);

  // Queue many reads across the 13-bit boundary and the top bit
  note("reads queued across PSN boundaries");
  set_limits(0, 16);
  p = 24'h00_1FF0;
  psn = 24'h7F_FFF8;
  for (int r = 0; r < 20; r++) begin
    p = send_read(12, p, 2, 1, 7'(pick(1, 64)));
    psn = send_read(13, psn, pick(1, 5), 1, 7'(pick(1, 64)));
  end
  settle("queued reads");
  set_limits(16, 16);
  drain("psn");
endtask

// Register port: map, widths, clears, saturation, resets in each handshake phase
task automatic test_regs();
  logic [31:0] value;
  int unmapped [10] = '{'h07, 'h0C, 'h0D, 'h0F, 'h18, 'h1F, 'h20, 'h7F, 'h80, 'hFF};
  logic [23:0] psn;

  u_dma.delay[0] = 0;
  u_dma.delay[1] = 0;

  // Reset values
  note("reset values");
  check_registers_at_rest("after reset");

  // Widths of the writable registers
  note("register widths and unmapped addresses");
  reg_write(PL_CREDIT_LIMIT, 32'hABCD_1234);
  reg_write(CPL_CREDIT_LIMIT, 32'hFFFF_FF07);
  reg_write(CTX_ENABLE0, 32'hA5A5_5A5A);
  reg_write(CTX_ENABLE0 + 1, 32'h1234_5678);
  reg_write(CTX_ENABLE0 + 2, 32'hFFFF_FFFF);
  check_registers_at_rest("widths");

  // Read the revision against the register map's value, then write both ways
  note("revision");
  reg_expect(REVISION, model.revision, "REVISION");
  reg_write(REVISION, 32'hFFFF_FFFF);
  reg_expect(REVISION, model.revision, "REVISION after writing ones");
  reg_write(REVISION, 32'h0000_0000);
  reg_expect(REVISION, model.revision, "REVISION after writing zeros");

  // Writes to read-only and unmapped addresses
  reg_write(INFO, 32'hFFFF_FFFF);
  reg_write(FREE_CELLS, 32'h0);
  reg_write(PL_OUTSTANDING, 32'hFF);
  reg_write(CPL_OUTSTANDING, 32'hFF);
  reg_write(CPL_QUEUE_LEVEL, 32'h1F);
  foreach (unmapped[i]) begin
    reg_write(unmapped[i], 32'hFFFF_FFFF);
    reg_expect(unmapped[i], 32'h0, "unmapped address");
  end
  check_registers_at_rest("read-only writes");
  reg_write(CTX_ENABLE0, 32'h0);
  reg_write(CTX_ENABLE0 + 1, 32'h0);
  reg_write(CTX_ENABLE0 + 2, 32'h0);
  set_limits(16, 16);

  // Make every counter count, then clear each by a write
  note("counters and their clears");
  enable_ctx(1, 1);
  psn = send_read(2, 24'h10, 5);
  psn = send_read(1, 24'h20, 3);
  u_transport.source.push(7'd1, 24'h25, 7'd64, 1'b1);
  psn = send_read(1, psn, 2);
  settle("counters");
  drain("counters");
  enable_ctx(1, 0);
  for (int k = 0; k < 2; k++) begin
    between_edges();
    u_dma.stray[k] = 1;
    cycles(3);
  end
  check_registers_at_rest("counted");
  for (int a = IN_CELLS; a <= STRAY_CRD_CPL; a++) begin
    reg_write(a, 32'hFFFF_FFFF);
  end
  check_registers_at_rest("cleared");

  // Saturate a 16-bit counter
  note("saturation of DROP_CTX");
  u_transport.gap_percent = 0;
  for (int k = 0; k < 65540; k++) begin
    u_transport.source.push(7'd127, 24'(k), 7'd64, 1'b1);
    if (u_transport.source.queue.size() > 4096) begin
      cycles(2048);
    end
  end
  settle("saturation");
  reg_expect(DROP_CTX, 32'hFFFF, "DROP_CTX saturates");
  reg_write(DROP_CTX, 32'h0);
  reg_expect(DROP_CTX, 32'h0, "DROP_CTX cleared");

  // Reset both domains in each phase of a write
  for (int phase = 1; phase <= 3; phase++) begin
    logic [31:0] ignored;
    logic [31:0] expected;
    note($sformatf("reset of both domains in handshake phase %0d of a write", phase));
    reg_write(CPL_CREDIT_LIMIT, 32'd20);
    u_reg.hold_after_ack = (phase == 2) ? 40 : 0;
    fork
      u_reg.access(1'b1, 8'(CPL_CREDIT_LIMIT), 32'd33, ignored);
      begin
        wait_reg_phase(phase);
        reset_both(40.0);
      end
    join
    u_reg.hold_after_ack = 0;
    expected = (phase == 3) ? 32'd16 : 32'd33;
    cpl_limit = int'(expected);
    limit_hi[1] = int'(expected);
    if (phase == 2 && u_reg.acks_seen != 2) begin
      fail($sformatf("request held through reset acknowledged %0d times, expected a second acknowledge", u_reg.acks_seen));
    end
    reg_expect(CPL_CREDIT_LIMIT, expected, "write met by a reset");
    check_registers_at_rest("after a reset in the handshake");
  end

  // Reset both domains while a read waits for its acknowledge
  note("reset of both domains during a read");
  reg_write(PL_CREDIT_LIMIT, 32'd40);
  fork
    u_reg.access(1'b0, 8'(PL_CREDIT_LIMIT), 32'd0, value);
    begin
      wait_reg_phase(1);
      reset_both(40.0);
    end
  join
  if (value != 32'd16) begin
    fail($sformatf("read carried out after reset returns %0d, expected the reset value 16", value));
  end

  // Raise a request on the first clk_reg edge after reset ends
  note("access on the first clk_reg edge after reset");
  fork
    reset_both(40.0);
    begin
      logic [31:0] ignored;
      @(posedge rst_n);
      u_reg.access(1'b1, 8'(PL_CREDIT_LIMIT), 32'd21, ignored);
    end
  join
  pl_limit = 21;
  limit_hi[0] = 21;
  reg_expect(PL_CREDIT_LIMIT, 32'd21, "write on the first edge after reset");

  // Reset clk_core alone during a write
  note("reset of clk_core alone during a write");
  reg_write(CPL_CREDIT_LIMIT, 32'd30);
  fork
    begin
      logic [31:0] ignored;
      u_reg.access(1'b1, 8'(CTX_ENABLE0), 32'h0000_00F0, ignored);
    end
    begin
      wait_reg_phase(1);
      reset_core_only();
    end
  join
  apply_write(CTX_ENABLE0, 32'h0000_00F0);
  check_registers_at_rest("after a reset of clk_core alone");

  // Reset clk_reg alone during a write, with traffic running
  note("reset of clk_reg alone during a write, with traffic");
  reg_write(PL_CREDIT_LIMIT, 32'd12);
  psn = send_read(4, 24'h44_0000, 200, 16, 7'd8);
  psn = send_read(5, 24'h55_0000, 200, 16, 7'd9);
  cycles(50);
  limit_hi[1] = 25;
  wait_reg_clear();
  fork
    begin
      logic [31:0] ignored;
      u_reg.access(1'b1, 8'(CPL_CREDIT_LIMIT), 32'd25, ignored);
    end
    begin
      wait_reg_phase(1);
      reset_reg_only();
    end
  join
  apply_write(CPL_CREDIT_LIMIT, 32'd25);
  reg_expect(CPL_CREDIT_LIMIT, 32'd25, "write met by a reset of clk_reg alone");
  reg_expect(PL_CREDIT_LIMIT, 32'd12, "clk_core registers kept");

  // Reset clk_reg alone while a request is held after its acknowledge
  u_reg.hold_after_ack = 30;
  wait_reg_clear();
  fork
    begin
      logic [31:0] ignored;
      u_reg.access(1'b0, 8'(PL_CREDIT_LIMIT), 32'd0, value);
    end
    begin
      wait_reg_phase(2);
      reset_reg_only();
    end
  join
  u_reg.hold_after_ack = 0;
  if (u_reg.acks_seen != 2 || value != 32'd12) begin
    fail($sformatf("read held through a reset of clk_reg alone: %0d acknowledges, data %0d", u_reg.acks_seen, value));
  end
  set_limits(16, 16);
  drain("registers");
  check_registers_at_rest("end");

  // Writes met by a reset of clk_core alone, and accesses held past reg_ack
  test_d2_replay();
  test_d2_ended();
  test_d5_kept();
  test_d5_quick();
  test_d6_held();
endtask

// Resets in mid-traffic, and the first cycle after each
task automatic test_reset();
  logic [23:0] psn;

  u_dma.delay[0] = 1;
  u_dma.delay[1] = 1;

  // Reset both domains in mid-traffic
  note("reset of both domains in mid-traffic");
  reg_write(CTX_ENABLE0, 32'h0000_FFFF);
  for (int c = 0; c < 16; c++) begin
    u_transport.source.auto_start(c, 24'(next_random()));
  end
  u_transport.source.auto_contexts = 16;
  u_transport.source.auto_read_cells = 20;
  u_transport.source.auto_packet_beats = 8;
  u_transport.source.auto_on = 1;
  cycles(1500);
  reset_both(40.0);
  check_registers_at_rest("after a reset in mid-traffic");

  // Offer a beat and returns on the edges around the end of reset
  note("beat and credit returns on the first edges after reset");
  between_edges();
  rst_n = 1'b0;
  #(40.0);
  between_edges();
  u_dma.stray_force[0] = 1;
  between_edges();
  rst_n = 1'b1;
  u_transport.source.push(7'd0, 24'h00_0001, 7'd64, 1'b1);
  for (int k = 1; k < core_lag; k++) begin
    u_dma.stray_force[0] = 1;
    between_edges();
  end
  between_edges();
  repeat (4) @(posedge clk_reg);
  cycles(20);
  settle("beat in the first cycle after reset");
  reg_expect(STRAY_CRD_PL, 32'd0, $sformatf("returns on edges H to H+%0d ignored", core_lag - 1));

  between_edges();
  rst_n = 1'b0;
  #(40.0);
  between_edges();
  rst_n = 1'b1;
  repeat (core_lag - 1) between_edges();
  u_dma.stray_force[0] = 1;
  repeat (4) @(posedge clk_reg);
  cycles(20);
  reg_expect(STRAY_CRD_PL, 32'd1, $sformatf("return on edge H+%0d counted", core_lag));
  check_registers_at_rest("after the edge checks");
  reg_write(STRAY_CRD_PL, 32'd0);

  // Reset clk_core alone in mid-traffic
  note("reset of clk_core alone in mid-traffic");
  reg_write(CTX_ENABLE0, 32'h0000_FFFF);
  for (int c = 0; c < 16; c++) begin
    u_transport.source.auto_start(c, 24'(next_random()));
  end
  u_transport.source.auto_on = 1;
  cycles(1500);
  reset_core_only();
  check_registers_at_rest("after a reset of clk_core alone");

  // Reset both domains at scattered points of busy walks, then check the next traffic
  note("resets at scattered points of chain walks");
  for (int k = 0; k < 8; k++) begin
    reg_write(CTX_ENABLE0, 32'h0000_FFFF);
    set_limits(pick(2, 12), 16);
    for (int c = 0; c < 16; c++) begin
      u_transport.source.auto_start(c, 24'(next_random()));
    end
    u_transport.source.auto_read_cells = pick(8, 40);
    u_transport.source.auto_on = 1;
    cycles(pick(300, 700));
    reset_both(40.0);
    reg_write(CTX_ENABLE0, 32'h0000_FFFF);
    for (int c = 0; c < 16; c++) begin
      psn = send_read(c, 24'(next_random()), pick(1, 12), 4, 7'(pick(1, 64)));
    end
    drain("traffic after a reset in a walk");
  end
  u_transport.source.auto_read_cells = 20;

  // Reset clk_reg alone in mid-traffic
  note("reset of clk_reg alone in mid-traffic");
  reg_write(CTX_ENABLE0, 32'h0000_FFFF);
  set_limits(12, 12);
  for (int c = 0; c < 16; c++) begin
    u_transport.source.auto_start(c, 24'(next_random()));
  end
  u_transport.source.auto_on = 1;
  cycles(1000);
  reset_reg_only();
  cycles(1000);
  u_transport.source.auto_on = 0;
  wait_transport_idle();
  reg_expect(PL_CREDIT_LIMIT, 32'd12, "clk_core registers kept");
  set_limits(16, 16);
  drain("reset");

  // Beats offered around resets of clk_core, and one-edge resets in traffic
  test_d3_ready();
  test_d3_short();

  // Shift mode in mid-traffic, then a reset
  test_shift();
endtask

// Shift mode with traffic in flight; the memory models check that no memory is enabled
// (the interface specification, Modes)
task automatic test_shift();
  longint sent_before;
  longint shift_in;
  longint shift_out;
  longint shift_edges;
  longint shift_start;
  real last_rise;
  int saved_capacity [2];
  logic [23:0] psn;

  // Run traffic so that the drain frees cells on every cycle
  note("traffic before shift mode");
  u_dma.delay[0] = 0;
  u_dma.delay[1] = 0;
  set_limits(16, 16);
  reg_write(CTX_ENABLE0, 32'h0000_0000);
  reg_write(CTX_ENABLE0, 32'h0000_FFFF);
  for (int c = 0; c < 16; c++) begin
    u_transport.source.auto_start(c, 24'(next_random()));
  end
  u_transport.source.auto_contexts = 16;
  u_transport.source.auto_read_cells = 20;
  u_transport.source.auto_packet_beats = 8;
  u_transport.gap_percent = 0;
  u_transport.source.auto_on = 1;
  cycles(900);
  sent_before = payload_beats;
  cycles(100);
  if (payload_beats - sent_before < 50 || model.occupancy < 16) begin
    fail($sformatf("bench: %0d payload beats in 100 cycles and %0d cells stored before shift mode", payload_beats - sent_before,
                   model.occupancy));
  end

  // Enter shift mode: scan_en high, then both clocks at 100 MHz in phase; rst_n stays high
  note($sformatf("shift mode with %0d cells stored and payload leaving", model.occupancy));
  saved_capacity[0] = u_dma.capacity[0];
  saved_capacity[1] = u_dma.capacity[1];
  u_dma.capacity[0] = 1 << 20;
  u_dma.capacity[1] = 1 << 20;
  between_edges();
  judging = 0;
  scan_en = 1'b1;
  cycles(4);
  shift_clocks = 1;
  shift_edges = 0;
  shift_start = edge_n;
  shift_in = 0;
  shift_out = 0;
  last_rise = $realtime;
  while (shift_edges < 400) begin
    @(posedge clk_core);
    if (edge_n > shift_start + 800) begin
      fail($sformatf("bench: %0d clk_core edges of 10 ns in shift mode after %0d edges", shift_edges, edge_n - shift_start));
    end
    if ($realtime - last_rise > 5.0) begin
      shift_edges++;
    end
    last_rise = $realtime;
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      shift_in++;
    end
    if (eg_valid === 1'b1) begin
      shift_out++;
    end
  end

  // Return to the functional clocks, then leave shift mode and reset the whole block
  shift_clocks = 0;
  cycles(8);
  between_edges();
  scan_en = 1'b0;
  u_transport.source.auto_on = 0;
  reset_both(40.0);
  u_dma.capacity[0] = saved_capacity[0];
  u_dma.capacity[1] = saved_capacity[1];
  judging = 1;
  note($sformatf("shift mode: %0d edges of 10 ns, %0d beats in and %0d beats out at the ports", shift_edges, shift_in, shift_out));

  // Check that the block works after the reset
  check_registers_at_rest("after shift mode and a reset");
  reg_write(CTX_ENABLE0, 32'h0000_00FF);
  for (int c = 0; c < 8; c++) begin
    psn = send_read(c, 24'(next_random()), pick(1, 40), 8, 7'(pick(1, 64)));
  end
  drain("after shift mode");
endtask

// Random mixed traffic
task automatic test_random();
  int contexts;
  logic [23:0] gen_psn [128];
  int gen_left [128];
  bit gen_fresh [128];
  longint phase_end;
  int max_limit;

  contexts = n_ctx;
  max_limit = 20;
  u_dma.capacity[0] = max_limit;
  u_dma.capacity[1] = max_limit;
  for (int c = 0; c < 128; c++) begin
    gen_psn[c] = 24'(next_random());
    gen_left[c] = 0;
    gen_fresh[c] = 1;
  end
  for (int c = 0; c < contexts; c++) begin
    if (pick(0, 4) != 0) begin
      enable_ctx(c, 1);
    end
  end

  for (int phase = 0; phase < 8; phase++) begin
    // Pick the phase's conditions
    u_dma.delay[0] = pick(0, 4);
    u_dma.delay[1] = pick(0, 4);
    u_dma.extra[0] = pick(0, 3);
    u_dma.extra[1] = pick(0, 3);
    u_transport.gap_percent = pick(0, 30);
    set_limits(pick(6, max_limit), pick(2, 12));
    note($sformatf("phase %0d: D %0d/%0d, limits %0d/%0d, gaps %0d%%", phase, u_dma.delay[0], u_dma.delay[1],
                   pl_limit, cpl_limit, u_transport.gap_percent));

    // Offer traffic and change limits now and then
    phase_end = edge_n + 2500;
    while (edge_n < phase_end) begin
      if (u_transport.source.queue.size() < 32) begin
        int c;
        int beats;
        int choice;
        choice = pick(0, 99);
        if (choice < 2) begin
          u_transport.source.push(7'(pick(n_ctx, 127)), 24'(next_random()), 7'd64, 1'b1);
        end else begin
          c = pick(0, contexts - 1);
          if (gen_left[c] == 0) begin
            gen_left[c] = (pick(0, 3) == 0) ? pick(1, 3) : pick(4, 80);
            if (!gen_fresh[c]) begin
              gen_psn[c] = gen_psn[c] + 24'd1;
            end
          end
          if (choice < 5 && !gen_fresh[c]) begin
            u_transport.source.push(7'(c), gen_psn[c] + 24'(pick(2, 5)), 7'd64, 1'b0);
          end
          beats = pick(1, 16);
          if (beats > gen_left[c]) begin
            beats = gen_left[c];
          end
          for (int i = 0; i < beats; i++) begin
            gen_left[c]--;
            u_transport.source.push(7'(c), gen_psn[c], (gen_left[c] == 0) ? 7'(pick(1, 64)) : 7'd64, gen_left[c] == 0);
          end
          gen_fresh[c] = 0;
          if (gen_left[c] != 0) begin
            gen_psn[c] = gen_psn[c] + 24'd1;
          end
        end
      end
      if (pick(0, 399) == 0) begin
        if (pick(0, 1) == 0) begin
          reg_write(PL_CREDIT_LIMIT, 32'(pick(1, max_limit)));
        end else begin
          reg_write(CPL_CREDIT_LIMIT, 32'(pick(1, max_limit)));
        end
      end
      cycles(1);
    end

    // Settle, then toggle a few enables, aborting reads in progress
    settle("random phase");
    for (int k = 0; k < 3; k++) begin
      int c;
      c = pick(0, contexts - 1);
      if (enable_word[c / 32][c % 32]) begin
        enable_ctx(c, 0);
        gen_left[c] = 0;
      end else begin
        enable_ctx(c, 1);
        gen_psn[c] = 24'(next_random());
        gen_left[c] = 0;
        gen_fresh[c] = 1;
      end
    end
  end
  u_dma.extra[0] = 0;
  u_dma.extra[1] = 0;
  set_limits(16, 16);
  drain("random");
endtask

// Aborted completions with payload credit stopped or short: at a limit of 0 the
// abort must leave with no payload credit, at other limits after the next return.
// The aborted context is granted last before the limit is set, so the round robin
// reaches it only after passing every context that holds cells. The credit bound
// allows the grant at r+2, its beat at r+6 and the end of that walk.
localparam int D1_STOP_BOUND = 1000;
localparam int D1_CREDIT_BOUND = 24;

task automatic test_d1_abort();
  int limits [3] = '{0, 1, 2};
  logic [23:0] psn;

  u_dma.delay[0] = 0;
  u_dma.delay[1] = 0;

  foreach (limits[i]) begin
    int limit;
    int aborted;
    int held;
    int other;
    int holders;
    int sent_before;
    int waited;
    int stalled;
    longint aborts_before;
    bit free_of_credit;
    limit = limits[i];
    aborted = 1 + 4 * i;
    held = aborted + 1;
    other = aborted + 3;
    free_of_credit = model.abort_free_of_credit(limit);
    holders = free_of_credit ? 2 : 1;
    note($sformatf("payload limit %0d: context %0d disabled in mid-read while %0d context%s from %0d wait%s for payload credit",
                   limit, aborted, holders, (holders > 1) ? "s" : "", held, (holders > 1) ? "" : "s"));

    // Let the first cells of a read on the aborted context leave; enabling
    // the contexts afresh lets each start with any PSN
    set_limits(16, 16);
    reg_write(CTX_ENABLE0, 32'h0);
    reg_write(CTX_ENABLE0, 32'hF << aborted);
    for (int k = 0; k < 6; k++) begin
      u_transport.source.push(7'(aborted), 24'h00_2000 + 24'(i), 7'd64, 1'b0);
    end
    wait_context_sent(aborted);

    // Hold complete reads behind the limit, with payload returns held
    u_dma.hold[0] = 1;
    set_limits(limit, 16);
    sent_before = model.sent_of(held);
    for (int h = 0; h < holders; h++) begin
      psn = send_read(held + h, 24'h00_1000 + 24'(16 * i + h), 12);
    end
    settle("reads held behind the limit");
    waited = 0;
    while (model.sent_of(held) - sent_before < limit) begin
      cycles(1);
      waited++;
      if (waited > 200) begin
        fail($sformatf("context %0d sent %0d cells with a payload limit of %0d", held, model.sent_of(held) - sent_before, limit));
      end
    end
    cycles(30);

    // Disable in mid-read with an empty chain
    aborts_before = model.aborts;
    enable_ctx(aborted, 0);
    if (model.aborts != aborts_before + 1) begin
      fail($sformatf("bench: disabling context %0d in mid-read owes no aborted completion", aborted));
    end

    if (free_of_credit) begin
      // Enable again at once and offer traffic behind the aborted context
      cycles(50);
      enable_ctx(aborted, 1);
      psn = send_read(aborted, 24'h70_0000, 8);
      psn = send_read(other, 24'h30_0000, 40);
      waited = 0;
      stalled = 0;
      while (model.aborts_owed(aborted) != 0 || !u_transport.idle()) begin
        cycles(1);
        waited++;
        stalled = (in_valid === 1'b1 && in_ready !== 1'b1) ? stalled + 1 : 0;
        if (waited > D1_STOP_BOUND) begin
          fail($sformatf("PL_CREDIT_LIMIT %0d for %0d cycles: aborted completion of context %0d %s, %0d of 48 beats still to transfer, in_ready low for the last %0d cycles with in_valid high",
                         limit, waited, aborted, (model.aborts_owed(aborted) != 0) ? "not sent" : "sent",
                         u_transport.source.queue.size() + (in_valid === 1'b1), stalled));
        end
      end
      note($sformatf("aborted completion of context %0d sent with no payload credit, ingress idle %0d cycles after the enable",
                     aborted, waited));
    end else begin
      // Allow the abort to wait, then return one payload credit
      cycles(100);
      if (model.aborts_owed(aborted) == 0) begin
        note($sformatf("aborted completion of context %0d left before any payload credit", aborted));
      end else begin
        longint earlier;
        longint release_edge;
        earlier = returned[0];
        release_one_credit(0);
        wait_credit_return(0, earlier);
        release_edge = last_ret_edge[0];
        while (model.aborts_owed(aborted) != 0) begin
          cycles(1);
          if (edge_n > release_edge + D1_CREDIT_BOUND + 1) begin
            fail($sformatf("PL_CREDIT_LIMIT %0d: aborted completion of context %0d not sent within %0d edges of the payload credit sampled on edge %0d",
                           limit, aborted, D1_CREDIT_BOUND, release_edge));
          end
        end
        note($sformatf("payload credit sampled on edge %0d, aborted completion of context %0d loaded on edge %0d (r+%0d)",
                       release_edge, aborted, last_cpl_edge, last_cpl_edge - release_edge));
      end

      // Enable again and offer traffic behind it
      enable_ctx(aborted, 1);
      psn = send_read(aborted, 24'h70_0000, 8);
      psn = send_read(other, 24'h30_0000, 40);
      waited = 0;
      stalled = 0;
      while (!u_transport.idle()) begin
        cycles(1);
        waited++;
        stalled = (in_valid === 1'b1 && in_ready !== 1'b1) ? stalled + 1 : 0;
        if (waited > D1_STOP_BOUND) begin
          fail($sformatf("PL_CREDIT_LIMIT %0d: %0d of 48 beats still to transfer after %0d cycles, in_ready low for the last %0d cycles",
                         limit, u_transport.source.queue.size() + (in_valid === 1'b1), waited, stalled));
        end
      end
    end

    // Send everything
    settle("traffic after the enable");
    u_dma.hold[0] = 0;
    set_limits(16, 16);
    drain($sformatf("abort at payload limit %0d", limit));
  end
  reg_write(CTX_ENABLE0, 32'h0);
endtask

// Two contexts that hold cells with payload credit short, at limits 1 to 8. The
// drain serves contexts in round robin, at most 64 cells a walk, so neither sends
// more than 64 payload beats in a row while the other holds cells.
localparam int D1_WALK = 64;

task automatic test_d1_limits();
  int contexts [2] = '{20, 21};
  logic [23:0] psn [2] = '{24'h20_0000, 24'h21_0000};
  int return_latency;

  return_latency = 2;
  u_dma.delay[0] = return_latency;
  u_dma.delay[1] = 0;
  reg_write(CTX_ENABLE0, 32'h0);
  reg_write(CTX_ENABLE0, (32'd1 << contexts[0]) | (32'd1 << contexts[1]));

  for (int limit = 1; limit <= 8; limit++) begin
    int sent [2];
    int run;
    int run_ctx;
    int worst;
    int waited;
    int bound;

    // Store three 40-cell reads on each context with the drain stopped
    set_limits(0, 16);
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 2; k++) begin
        psn[k] = send_read(contexts[k], psn[k], 40, 8, 7'(pick(1, 64)));
      end
    end
    settle("two contexts filled");

    // Release them at the limit and follow the payload beats
    bound = 2 * 240 * (8 + return_latency) / limit + 500;
    for (int k = 0; k < 2; k++) begin
      sent[k] = model.sent_of(contexts[k]);
    end
    run = 0;
    run_ctx = -1;
    worst = 0;
    waited = 0;

    // Follow the beats while the limits are written. The two writes take tens of
    // clk_core cycles, more at a shorter period, and beats counted only after them
    // would fall into one count as if sent in a row.
    fork
      set_limits(limit, 16);
    join_none
    while (model.cells_of(contexts[0]) != 0 || model.cells_of(contexts[1]) != 0) begin
      int held [2];
      for (int k = 0; k < 2; k++) begin
        held[k] = model.cells_of(contexts[k]);
      end
      cycles(1);
      waited++;
      for (int k = 0; k < 2; k++) begin
        int delta;
        delta = model.sent_of(contexts[k]) - sent[k];
        sent[k] += delta;
        if (delta > 0) begin
          run = (run_ctx == k) ? run + delta : delta;
          run_ctx = k;
          if (run > worst && held[1 - k] > 0) begin
            worst = run;
          end
          if (run > D1_WALK && held[1 - k] > 0) begin
            fail($sformatf("PL_CREDIT_LIMIT %0d: context %0d sent %0d payload beats in a row while context %0d held %0d cells",
                           limit, contexts[k], run, contexts[1 - k], held[1 - k]));
          end
        end
      end
      if (waited > bound) begin
        fail($sformatf("PL_CREDIT_LIMIT %0d: contexts %0d and %0d still hold %0d and %0d cells after %0d cycles", limit,
                       contexts[0], contexts[1], model.cells_of(contexts[0]), model.cells_of(contexts[1]), waited));
      end
    end
    note($sformatf("payload limit %0d, D = %0d: both contexts served in %0d cycles, longest run of one context while the other held cells %0d beats",
                   limit, return_latency, waited, worst));
  end
  set_limits(16, 16);
  drain("two contexts short of credit");
  reg_write(CTX_ENABLE0, 32'h0);
endtask

// Check a register after a write met by a reset of clk_core alone
task automatic judge_write(string what, int addr, logic [31:0] written, logic [31:0] reset_value, int outcome,
                           real drop_ns, real normal_ns, real end_ns, real fall_ns);
  logic [31:0] value;
  reg_read(addr, value);
  case (outcome)
    rre_model_pkg::rre_model::WRITE_STANDS: begin
      if (value !== written) begin
        fail($sformatf("%s: register %02h reads %h, written %h; reg_req fell at %0.1f ns, after the reset of clk_core ended (edge H+%0d at %0.1f ns), so the write must be carried out after it",
                       what, addr, value, written, drop_ns, core_lag, normal_ns));
      end
    end
    rre_model_pkg::rre_model::WRITE_RESET: begin
      if (value !== reset_value) begin
        fail($sformatf("%s: register %02h reads %h, expected the reset value %h; the handshake ended at %0.1f ns, before rst_n fell at %0.1f ns, so the write is not repeated",
                       what, addr, value, reset_value, end_ns, fall_ns));
      end
    end
    default: begin
      if (value !== written && value !== reset_value) begin
        fail($sformatf("%s: register %02h reads %h, neither the written %h nor the reset value %h", what, addr, value, written,
                       reset_value));
      end
    end
  endcase
  if (value === written) begin
    apply_write(addr, written);
  end
endtask

// A reset of clk_core alone on each clk_core edge of a write's handshake, with a
// second write queued behind it
task automatic test_d2_replay();
  int lengths [2] = '{1, 4};

  foreach (lengths[n]) begin
    int length;
    int k;
    int tries;
    int placed_count;
    int stood;
    int cleared;
    bit beyond;
    length = lengths[n];
    note($sformatf("reset of clk_core alone for up to %0d edges, swept over a write with a second write queued", length));
    k = 0;
    tries = 0;
    placed_count = 0;
    stood = 0;
    cleared = 0;
    beyond = 0;
    while (!beyond) begin
      logic [31:0] first_value;
      logic [31:0] second_value;
      logic [31:0] value;
      bit first_done;
      int placed;
      longint rises;
      real first_ack;
      real first_drop;
      real first_end;
      real second_drop;
      real second_end;
      real fall_ns;
      real clear_ns;
      real normal_ns;
      int first_outcome;
      int second_outcome;

      first_value = {8'hA5, 8'(k), 8'(length), 8'h3C};
      second_value = 32'(32 + k);
      first_done = 0;
      placed = 0;
      rises = u_reg.ack_rises;

      // Start on a clk_reg edge chosen at random, so that a retry meets clk_core in another phase
      repeat (pick(0, 6)) @(posedge clk_reg);
      fork
        begin
          logic [31:0] ignored;
          u_reg.access(1'b1, 8'(CTX_ENABLE0 + 1), first_value, ignored);
          first_ack = u_reg.ack_ns;
          first_drop = u_reg.drop_ns;
          first_end = u_reg.end_ns;
          first_done = 1;
          u_reg.access(1'b1, 8'(CPL_CREDIT_LIMIT), second_value, ignored);
          second_drop = u_reg.drop_ns;
          second_end = u_reg.end_ns;
        end
        begin
          longint target;
          wait_reg_phase(1);
          target = edge_n + k;
          while (edge_n < target) begin
            @(negedge clk_core);
          end
          if (first_done) begin
            beyond = 1;
          end else begin
            core_pulse(length, placed);
          end
        end
      join
      repeat (2) @(posedge clk_reg);

      // Two writes, two acknowledges
      if (u_reg.ack_rises - rises != 2) begin
        fail($sformatf("reset %0d edges after reg_req: reg_ack rose %0d times for two writes", k, u_reg.ack_rises - rises));
      end

      // Judge both writes by their times against the reset
      clear_ns = pulse_first_ns + core_step * model.core_lag;
      normal_ns = pulse_first_ns + core_step * (placed + model.core_lag);
      fall_ns = pulse_fall_ns;
      first_outcome = model.write_outcome(placed != 0, fall_ns, normal_ns, first_drop, first_end);
      second_outcome = model.write_outcome(placed != 0, fall_ns, normal_ns, second_drop, second_end);
      judge_write($sformatf("first write, reset %0d edges after reg_req", k), CTX_ENABLE0 + 1, first_value, 32'h0,
                  first_outcome, first_drop, normal_ns, first_end, fall_ns);
      judge_write($sformatf("second write, reset %0d edges after the first reg_req", k), CPL_CREDIT_LIMIT, second_value,
                  32'd16, second_outcome, second_drop, normal_ns, second_end, fall_ns);
      if (placed != 0) begin
        placed_count++;
        if (enable_word[1] == first_value) begin
          stood++;
        end else begin
          cleared++;
        end
        note($sformatf("edge L %0d edges after reg_req, %0d-edge reset: reg_ack seen %0.1f ns from the clear on L+%0d, reg_req dropped %0.1f ns from H+%0d, first write %s, second %s",
                       k, placed, first_ack - clear_ns, model.core_lag, first_drop - normal_ns, model.core_lag,
                       (enable_word[1] == first_value) ? "stands" : "cleared", (cpl_limit == int'(second_value[7:0])) ? "stands" : "cleared"));
        k++;
        tries = 0;
      end else if (!beyond) begin
        tries++;
        if (tries > 16) begin
          fail($sformatf("bench: no pulse could be kept clear of clk_reg for edge %0d", k));
        end
      end
      if (k > 120) begin
        fail("bench: the sweep never passed the end of the handshake");
      end
    end
    if (placed_count < 20) begin
      fail($sformatf("bench: only %0d resets placed over the handshake", placed_count));
    end
    note($sformatf("%0d resets of up to %0d edges: the first write stood after %0d and was cleared by %0d", placed_count, length,
                   stood, cleared));
  end
  reg_write(CTX_ENABLE0 + 1, 32'h0);
  set_limits(16, 16);
  check_registers_at_rest("after the write sweep");
endtask

// A write whose handshake has ended, then a reset of clk_core alone: not repeated
task automatic test_d2_ended();
  note("writes whose handshake ended before a reset of clk_core alone");
  for (int delay = 0; delay < 12; delay++) begin
    logic [31:0] written;
    logic [31:0] value;
    int placed;
    int tries;
    real end_ns;
    written = (delay == 0) ? 32'd0 : 32'(40 + delay);
    placed = 0;
    tries = 0;
    while (placed == 0) begin
      logic [31:0] ignored;
      u_reg.access(1'b1, 8'(PL_CREDIT_LIMIT), written, ignored);
      end_ns = u_reg.end_ns;
      apply_write(PL_CREDIT_LIMIT, written);
      repeat (delay) @(posedge clk_core);
      between_edges();
      core_pulse(1 + delay % 3, placed);
      tries++;
      if (placed == 0) begin
        repeat (pick(1, 6)) @(posedge clk_reg);
      end
      if (tries > 16) begin
        fail("bench: no pulse could be kept clear of clk_reg");
      end
    end
    repeat (4) @(posedge clk_reg);
    reg_read(PL_CREDIT_LIMIT, value);
    if (value != 32'd16) begin
      fail($sformatf("PL_CREDIT_LIMIT written %0d, handshake ended %0.1f ns before rst_n fell for a reset of clk_core alone: reads %0d, expected the reset value 16",
                     written, pulse_fall_ns - end_ns, value));
    end
  end
  check_registers_at_rest("after the ended writes");
endtask

// A beat offered on every edge around resets of clk_core, alone and with clk_reg
task automatic test_d3_ready();
  logic [23:0] psn;

  u_dma.delay[0] = 1;
  u_dma.delay[1] = 1;
  u_transport.gap_percent = 0;
  reg_write(CTX_ENABLE0, 32'h0);
  keep_offer = 1;
  psn = 24'h00_4000;
  for (int point = 0; point < 16; point++) begin
    int length;
    int placed;
    longint low;
    longint high;
    longint last_before;
    longint first_after;
    int waited;
    length = 1 + point % 7;

    // Enable context 0 with no beat in flight, then offer a beat on every edge
    u_transport.paused = 1;
    waited = 0;
    while (in_valid === 1'b1) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        fail("bench: the offer before the reset was not taken within 2000 cycles");
      end
    end
    cycles(8);
    enable_ctx(0, 1);
    while (u_transport.source.queue.size() < 300) begin
      psn = send_read(0, psn, 24, 8, 7'(pick(1, 64)));
      u_transport.source.push(7'd127, psn, 7'd64, 1'b1);
    end
    u_transport.paused = 0;
    cycles(pick(20, 60));

    // Reset clk_core alone for a few edges, or both domains
    between_edges();
    if (point >= 14) begin
      reset_both(40.0);
    end else begin
      core_pulse_retry(length, placed);
      cycles(placed + core_lag + 4);
    end

    // Check the offers and find the transfers on either side of the reset
    low = core_low_edge;
    high = core_high_edge;
    last_before = -1;
    first_after = -1;
    for (longint e = low - 2; e <= high + core_lag + 2; e++) begin
      if (!offer_hist[e % PORT_HIST]) begin
        fail($sformatf("bench: no beat offered on edge %0d, L+%0d", e, e - low));
      end
      if (xfer_hist[e % PORT_HIST]) begin
        if (e <= low + 2) begin
          last_before = e;
        end else if (first_after < 0) begin
          first_after = e;
        end
      end
    end
    note($sformatf("reset on edges %0d to %0d: last beat taken on L+%0d, next on %s", low, high - 1, last_before - low,
                   (first_after < 0) ? "no edge up to H+lag+2" : $sformatf("H+%0d", first_after - high)));

    // Every beat taken since is stored or dropped and counted
    wait_transport_idle();
    settle("beats after the reset");
  end
  keep_offer = 0;
  drain("beats around resets");
endtask

// One-edge resets of clk_core in mid-traffic: nothing of the earlier traffic
// is left, counted or completed afterwards
task automatic test_d3_short();
  for (int point = 0; point < 6; point++) begin
    int placed;
    longint payload_before;
    longint cpl_before;

    // Run traffic on 16 contexts with walks in progress
    reg_write(CTX_ENABLE0, 32'h0);
    reg_write(CTX_ENABLE0, 32'h0000_FFFF);
    set_limits(pick(2, 16), 16);
    u_dma.delay[0] = pick(0, 3);
    u_dma.delay[1] = pick(0, 3);
    for (int c = 0; c < 16; c++) begin
      u_transport.source.auto_start(c, 24'(next_random()));
    end
    u_transport.source.auto_contexts = 16;
    u_transport.source.auto_read_cells = pick(8, 40);
    u_transport.source.auto_packet_beats = 8;
    u_transport.gap_percent = 0;
    u_transport.source.auto_on = 1;
    cycles(pick(300, 900));

    // Reset clk_core on one edge
    between_edges();
    core_pulse_retry(1, placed);
    cycles(core_lag + 2);
    if (core_high_edge != core_low_edge + 1) begin
      fail($sformatf("bench: the pulse was sampled on edges %0d to %0d", core_low_edge, core_high_edge - 1));
    end
    note($sformatf("one-edge reset of clk_core on edge %0d in traffic", core_low_edge));

    // Nothing may leave for the traffic before the reset, and every counter is 0
    payload_before = payload_beats;
    cpl_before = cpl_beats;
    cycles(400);
    if (payload_beats != payload_before || cpl_beats != cpl_before) begin
      fail($sformatf("%0d payload beats and %0d completions sent after a one-edge reset", payload_beats - payload_before,
                     cpl_beats - cpl_before));
    end
    check_registers_at_rest("after a one-edge reset of clk_core");
  end
  u_transport.source.auto_read_cells = 20;
endtask

// Four contexts filled while the payload class is stopped, then released at a
// limit of 16 with D = 0. The drain serves contexts that hold cells in round
// robin, at most 64 cells a walk, so no context is walked a second time while
// another waits with cells.
localparam int D4_BEATS = 200;

task automatic test_d4_order();
  int sets [2][4];

  sets[0] = '{n_ctx - 17, n_ctx - 14, n_ctx - 11, n_ctx - 8};
  sets[1] = '{0, 1, n_ctx - 2, n_ctx - 1};
  u_dma.delay[0] = 0;
  u_dma.delay[1] = 0;
  foreach (sets[s]) begin
    int contexts [4];
    int turns [4][4];
    int sent [4];
    int run;
    int run_ctx;
    int waited;
    int walks;
    string order;
    contexts = sets[s];
    note($sformatf("%0d beats on each of contexts %0d, %0d, %0d and %0d with the payload class stopped, then a limit of 16",
                   D4_BEATS, contexts[0], contexts[1], contexts[2], contexts[3]));

    // Fill the four contexts in turn with the payload class stopped
    enable_all();
    set_limits(0, 16);
    for (int b = 0; b < D4_BEATS; b++) begin
      foreach (contexts[k]) begin
        u_transport.source.push(7'(contexts[k]), 24'h40_0000 + 24'(contexts[k]), 7'd64, 1'b0);
      end
    end
    settle("four contexts filled");
    cycles(50);
    foreach (contexts[k]) begin
      if (model.cells_of(contexts[k]) != D4_BEATS) begin
        fail($sformatf("context %0d holds %0d cells with the payload class stopped, %0d stored", contexts[k],
                       model.cells_of(contexts[k]), D4_BEATS));
      end
      sent[k] = model.sent_of(contexts[k]);
      foreach (contexts[j]) begin
        turns[k][j] = 0;
      end
    end

    // Release them and follow the walks, each a run of payload beats of one context
    reg_write(PL_CREDIT_LIMIT, 32'd16);
    run = 0;
    run_ctx = -1;
    waited = 0;
    walks = 0;
    order = "";
    while (model.cells_of(contexts[0]) + model.cells_of(contexts[1]) + model.cells_of(contexts[2])
           + model.cells_of(contexts[3]) != 0) begin
      int held [4];
      foreach (contexts[k]) begin
        held[k] = model.cells_of(contexts[k]);
      end
      cycles(1);
      waited++;
      foreach (contexts[k]) begin
        int delta;
        delta = model.sent_of(contexts[k]) - sent[k];
        sent[k] += delta;
        if (delta > 0 && run_ctx != k) begin
          walks++;
          order = $sformatf("%s %0d", order, contexts[k]);
          foreach (contexts[j]) begin
            if (j != k && held[j] > 0) begin
              turns[k][j]++;
              if (turns[k][j] > 1) begin
                fail($sformatf("round robin: context %0d walked a second time while context %0d waited with %0d cells, walks%s",
                               contexts[k], contexts[j], held[j], order));
              end
            end
            turns[j][k] = 0;
          end
          run = 0;
          run_ctx = k;
        end
        if (delta > 0) begin
          run += delta;
          for (int j = 0; j < 4; j++) begin
            if (j != k && held[j] > 0 && run > D1_WALK) begin
              fail($sformatf("round robin: context %0d sent %0d payload beats in a row while context %0d held %0d cells",
                             contexts[k], run, contexts[j], held[j]));
            end
          end
        end
      end
      if (waited > 8 * D4_BEATS + 2000) begin
        fail($sformatf("round robin: contexts %0d, %0d, %0d and %0d still hold %0d cells after %0d cycles", contexts[0],
                       contexts[1], contexts[2], contexts[3], model.cells_of(contexts[0]) + model.cells_of(contexts[1])
                       + model.cells_of(contexts[2]) + model.cells_of(contexts[3]), waited));
      end
    end
    note($sformatf("%0d walks in %0d cycles:%s", walks, waited, order));
    drain("four contexts in round robin");
    for (int w = 0; w < 3; w++) begin
      if (32 * w < n_ctx) begin
        reg_write(CTX_ENABLE0 + w, 32'h0);
      end
    end
  end
  set_limits(16, 16);
endtask

// Move a time of a rst_n edge 30 ps clear of every clk_core edge, earlier
function automatic real clear_of_core_edges(real t);
  real phase;
  phase = t - last_core_rise;
  while (phase >= core_step) begin
    phase = phase - core_step;
  end
  while (phase < 0.0) begin
    phase = phase + core_step;
  end
  if (phase < 0.03) begin
    return t - phase - 0.03;
  end
  if (phase > core_step - 0.03) begin
    return t - (phase - (core_step - 0.03));
  end
  return t;
endfunction

// Place a pulse of rst_n by its fall and rise times, moved clear of clk_core edges
task automatic place_pulse(real fall_ns, real rise_ns, output real fell, output real rose);
  fell = clear_of_core_edges(fall_ns);
  rose = clear_of_core_edges(rise_ns);
  #(fell - $realtime);
  rst_n = 1'b0;
  #(rose - fell);
  rst_n = 1'b1;
endtask

// A write acknowledged on clk_reg edge E0, then a reset of clk_core alone that
// lies between E0 and E1. The requester sees reg_ack on E1 and drops reg_req
// just after it, so reg_req is high when rst_n falls, and the write must stand
// (Register port, Reset and the handshake).
task automatic test_d5_kept();
  real widths [6] = '{1.3, 1.48, 1.66, 1.84, 2.02, 2.2};
  real leads [8] = '{0.2, 0.54, 0.89, 1.23, 1.57, 1.91, 2.26, 2.6};
  int placements;
  int lost;
  string first_lost;

  note("write of 40 acknowledged just before a reset of clk_core alone, at 48 placements of the pulse");
  placements = 0;
  lost = 0;
  first_lost = "";
  foreach (widths[w]) begin
    foreach (leads[l]) begin
      longint rises;
      logic [31:0] value;
      real ack_ns;
      real fell;
      real rose;
      real drop_ns;
      int edges;

      reg_write(PL_CREDIT_LIMIT, 32'd30);
      repeat (pick(0, 3)) @(posedge clk_reg);
      rises = u_reg.ack_rises;
      fork
        begin
          logic [31:0] ignored;
          u_reg.access(1'b1, 8'(PL_CREDIT_LIMIT), 32'd40, ignored);
          drop_ns = u_reg.drop_ns;
        end
        begin
          @(posedge reg_ack);
          ack_ns = $realtime;
          place_pulse(ack_ns + reg_period - leads[l] - widths[w], ack_ns + reg_period - leads[l], fell, rose);
        end
      join
      edges = int'(core_high_edge - core_low_edge);

      // Let clk_core come up and carry out what is owed
      repeat (6) @(posedge clk_reg);
      if (u_reg.ack_rises - rises != 1) begin
        fail($sformatf("short reset after reg_ack: reg_ack rose %0d times for one write", u_reg.ack_rises - rises));
      end
      reg_read(PL_CREDIT_LIMIT, value);
      placements++;
      if (rst_n !== 1'b1 || core_low_edge < 0 || edges < 1 || fell < ack_ns || rose > ack_ns + reg_period || drop_ns < rose) begin
        fail($sformatf("bench: pulse from %0.3f to %0.3f ns sampled on %0d clk_core edges, reg_ack at %0.3f ns, reg_req fell at %0.3f ns",
                       fell, rose, edges, ack_ns, drop_ns));
      end
      if (value === 32'd40) begin
        apply_write(PL_CREDIT_LIMIT, 32'd40);
      end else begin
        lost++;
        if (first_lost == "") begin
          first_lost = $sformatf("reg_ack loaded at %0.3f ns, rst_n low from %0.3f to %0.3f ns (%0d clk_core edges), reg_req fell at %0.3f ns, PL_CREDIT_LIMIT reads %0d",
                                 ack_ns, fell, rose, edges, drop_ns, value);
        end
      end
    end
  end
  if (lost > 0) begin
    fail($sformatf("short reset after reg_ack: write of 40 lost at %0d of %0d placements, though reg_req was high when rst_n fell; first: %s",
                   lost, placements, first_lost));
  end
  note($sformatf("write of 40 stood at all %0d placements", placements));
  set_limits(16, 16);
  check_registers_at_rest("after the short resets");
endtask

// The write of d5_kept from a quick requester, which raises a read of the same
// register on the edge on which it sees reg_ack low. clk_reg can see the reset
// of clk_core on that edge's successor, the edge on which the read starts. The
// write must stand and the read must return it (Register port, Reset and the
// handshake).
task automatic test_d5_quick();
  real widths [6] = '{1.3, 1.48, 1.66, 1.84, 2.02, 2.2};
  real leads [8] = '{0.2, 0.54, 0.89, 1.23, 1.57, 1.91, 2.26, 2.6};
  int placements;
  int lost;
  string first_lost;

  note("write of 40 and a read at once from a quick requester, a reset of clk_core alone after reg_ack, at 48 placements");
  placements = 0;
  lost = 0;
  first_lost = "";
  u_reg.quick_start = 1;
  foreach (widths[w]) begin
    foreach (leads[l]) begin
      longint rises;
      logic [31:0] read_value;
      logic [31:0] value;
      real ack_ns;
      real fell;
      real rose;
      real drop_ns;
      real read_ns;
      int edges;

      reg_write(PL_CREDIT_LIMIT, 32'd30);
      repeat (pick(0, 3)) @(posedge clk_reg);
      rises = u_reg.ack_rises;
      fork
        begin
          logic [31:0] ignored;
          u_reg.access(1'b1, 8'(PL_CREDIT_LIMIT), 32'd40, ignored);
          drop_ns = u_reg.drop_ns;
          u_reg.access(1'b0, 8'(PL_CREDIT_LIMIT), 32'd0, read_value);
          read_ns = u_reg.ack_ns;
        end
        begin
          @(posedge reg_ack);
          ack_ns = $realtime;
          place_pulse(ack_ns + reg_period - leads[l] - widths[w], ack_ns + reg_period - leads[l], fell, rose);
        end
      join
      edges = int'(core_high_edge - core_low_edge);

      // Judge the port, then read the register once more
      repeat (6) @(posedge clk_reg);
      if (u_reg.ack_rises - rises != 2) begin
        fail($sformatf("quick requester: reg_ack rose %0d times for a write and a read", u_reg.ack_rises - rises));
      end
      if (rst_n !== 1'b1 || core_low_edge < 0 || edges < 1 || fell < ack_ns || rose > ack_ns + reg_period || drop_ns < rose) begin
        fail($sformatf("bench: pulse from %0.3f to %0.3f ns sampled on %0d clk_core edges, reg_ack at %0.3f ns, reg_req fell at %0.3f ns",
                       fell, rose, edges, ack_ns, drop_ns));
      end
      reg_read(PL_CREDIT_LIMIT, value);
      placements++;
      if (value === 32'd40 && read_value === 32'd40) begin
        apply_write(PL_CREDIT_LIMIT, 32'd40);
      end else begin
        if (value === 32'd40) begin
          apply_write(PL_CREDIT_LIMIT, 32'd40);
        end
        lost++;
        if (first_lost == "") begin
          first_lost = $sformatf("reg_ack loaded at %0.3f ns, rst_n low from %0.3f to %0.3f ns (%0d clk_core edges), reg_req fell at %0.3f ns, the read returned %0d at %0.3f ns, PL_CREDIT_LIMIT then reads %0d",
                                 ack_ns, fell, rose, edges, drop_ns, read_value, read_ns, value);
        end
      end
    end
  end
  u_reg.quick_start = 0;
  if (lost > 0) begin
    fail($sformatf("quick requester, short reset after reg_ack: write of 40 lost at %0d of %0d placements, though reg_req was high when rst_n fell; first: %s",
                   lost, placements, first_lost));
  end
  note($sformatf("write of 40 stood and was read at once at all %0d placements", placements));
  set_limits(16, 16);
  check_registers_at_rest("after the quick requester");
endtask

// A read and a write whose reg_req is held six clk_reg edges past reg_ack, with
// a reset of clk_core alone of 1.3 to 2.2 ns between edges E+1 and E+2 after
// the edge E that loads reg_ack. One reg_ack, high until reg_req falls, and
// none while reg_req is low (Register port, Handshake, Reset and the handshake).
localparam int D6_HOLD = 6;
localparam int D6_WATCH = 20;

task automatic test_d6_held();
  real offsets [5] = '{0.5, 2.0, 3.5, 5.0, 6.4};
  real widths [2] = '{1.3, 2.2};

  note($sformatf("reads and writes held %0d edges past reg_ack, a reset of clk_core alone in that time", D6_HOLD));
  for (int kind = 0; kind < 2; kind++) begin
    foreach (offsets[o]) begin
      foreach (widths[w]) begin
        bit we;
        bit done;
        longint rises;
        int ack_count;
        logic [31:0] rdata;
        logic [31:0] value;
        real ack_ns;
        real fell;
        real rose;
        real drop_ns;
        real fell_high_ns;
        string what;

        we = (kind == 1);
        what = $sformatf("%s held %0d edges past reg_ack, rst_n low %0.1f ns from edge E+1 for %0.2f ns", we ? "write" : "read",
                         D6_HOLD, offsets[o], widths[w]);
        reg_write(PL_CREDIT_LIMIT, 32'd30);
        repeat (pick(0, 3)) @(posedge clk_reg);
        rises = u_reg.ack_rises;
        done = 0;
        ack_count = 0;
        fell_high_ns = -1.0;
        u_reg.hold_after_ack = D6_HOLD;
        fork
          begin
            u_reg.access(we, 8'(PL_CREDIT_LIMIT), 32'd40, rdata);
            drop_ns = u_reg.drop_ns;
            done = 1;
          end
          begin
            @(posedge reg_ack);
            ack_ns = $realtime;
            place_pulse(ack_ns + reg_period + offsets[o], ack_ns + reg_period + offsets[o] + widths[w], fell, rose);
          end
          begin
            logic ack_before;
            logic [31:0] rdata_at_ack;
            int quiet;
            ack_before = 1'b0;
            rdata_at_ack = '0;
            quiet = 0;
            while (quiet < D6_WATCH) begin
              logic req_at_edge;
              @(posedge clk_reg);
              #(0.1);
              req_at_edge = reg_req;
              if (reg_ack === 1'b1 && ack_before === 1'b1 && req_at_edge === 1'b1 && reg_rdata !== rdata_at_ack) begin
                fail($sformatf("%s: reg_rdata changed from %h to %h at %0.1f ns while reg_ack and reg_req were high", what,
                               rdata_at_ack, reg_rdata, $realtime));
              end
              if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
                ack_count++;
                rdata_at_ack = reg_rdata;
                if (req_at_edge !== 1'b1) begin
                  fail($sformatf("%s: second reg_ack at %0.1f ns, after an edge that sampled reg_req low; %s (reg_ack loaded at %0.1f ns, rst_n low from %0.3f to %0.3f ns)",
                                 what, $realtime,
                                 (fell_high_ns >= 0.0) ? $sformatf("the first fell at %0.1f ns with reg_req high", fell_high_ns) : "the first fell after reg_req",
                                 ack_ns, fell, rose));
                end
              end
              if (reg_ack !== 1'b1 && ack_before === 1'b1 && req_at_edge === 1'b1 && fell_high_ns < 0.0) begin
                fell_high_ns = $realtime;
              end
              ack_before = reg_ack;
              if (done) begin
                quiet++;
              end
            end
          end
        join
        u_reg.hold_after_ack = 0;

        // Judge the acknowledge, then the data
        if (fell_high_ns >= 0.0 || ack_count != 1) begin
          fail($sformatf("%s: %0d acknowledges, reg_ack fell at %0.1f ns with reg_req high (reg_ack loaded at %0.1f ns, rst_n low from %0.3f to %0.3f ns, reg_req fell at %0.1f ns)",
                         what, ack_count, fell_high_ns, ack_ns, fell, rose, drop_ns));
        end
        if (u_reg.ack_rises - rises != 1) begin
          fail($sformatf("%s: the requester saw reg_ack rise %0d times", what, u_reg.ack_rises - rises));
        end
        if (core_low_edge < 0 || core_high_edge <= core_low_edge || fell < ack_ns + reg_period || rose > ack_ns + 2.0 * reg_period) begin
          fail($sformatf("bench: pulse from %0.3f to %0.3f ns, reg_ack loaded at %0.3f ns", fell, rose, ack_ns));
        end
        repeat (6) @(posedge clk_reg);
        reg_read(PL_CREDIT_LIMIT, value);
        if (!we && rdata !== 32'd30) begin
          fail($sformatf("%s: read returned %0d, the register held 30 from the rise of reg_req to the rise of reg_ack", what, rdata));
        end
        if (we && value !== 32'd40) begin
          fail($sformatf("%s: PL_CREDIT_LIMIT reads %0d, written 40; reg_req was high when rst_n fell, so the write must stand", what,
                         value));
        end
        if (value === 32'd40) begin
          apply_write(PL_CREDIT_LIMIT, 32'd40);
        end
      end
    end
  end
  note("every held access acknowledged once");
  set_limits(16, 16);
  check_registers_at_rest("after the held accesses");
endtask
