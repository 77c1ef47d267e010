// Read response engine tests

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
    while (returned[0] == earlier) begin
      cycles(1);
    end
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
  int unmapped [10] = '{'h03, 'h07, 'h0C, 'h0F, 'h18, 'h1F, 'h20, 'h7F, 'h80, 'hFF};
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
        while (u_reg.phase != phase) begin
          #(0.5);
        end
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
      while (u_reg.phase != 1) begin
        #(0.5);
      end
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
      while (u_reg.phase != 1) begin
        #(0.5);
      end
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
  fork
    begin
      logic [31:0] ignored;
      u_reg.access(1'b1, 8'(CPL_CREDIT_LIMIT), 32'd25, ignored);
    end
    begin
      while (u_reg.phase != 1) begin
        #(0.5);
      end
      reset_reg_only();
    end
  join
  apply_write(CPL_CREDIT_LIMIT, 32'd25);
  reg_expect(CPL_CREDIT_LIMIT, 32'd25, "write met by a reset of clk_reg alone");
  reg_expect(PL_CREDIT_LIMIT, 32'd12, "clk_core registers kept");

  // Reset clk_reg alone while a request is held after its acknowledge
  u_reg.hold_after_ack = 30;
  fork
    begin
      logic [31:0] ignored;
      u_reg.access(1'b0, 8'(PL_CREDIT_LIMIT), 32'd0, value);
    end
    begin
      while (u_reg.phase != 2) begin
        #(0.5);
      end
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
  u_dma.stray_force[0] = 1;
  u_transport.source.push(7'd0, 24'h00_0001, 7'd64, 1'b1);
  between_edges();
  repeat (4) @(posedge clk_reg);
  cycles(20);
  settle("beat in the first cycle after reset");
  reg_expect(STRAY_CRD_PL, 32'd0, "returns on edges H and H+1 ignored");

  between_edges();
  rst_n = 1'b0;
  #(40.0);
  between_edges();
  rst_n = 1'b1;
  between_edges();
  u_dma.stray_force[0] = 1;
  repeat (4) @(posedge clk_reg);
  cycles(20);
  reg_expect(STRAY_CRD_PL, 32'd1, "return on edge H+2 counted");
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
  shift_in = 0;
  shift_out = 0;
  last_rise = $realtime;
  while (shift_edges < 400) begin
    @(posedge clk_core);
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
