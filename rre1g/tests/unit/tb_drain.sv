// Drain pick unit test
`timescale 1ps / 1ps

module tb_drain;

  localparam int N_CTX = 74;
  localparam int HALF = 571;
  localparam int CELLS = 1024;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // context table inputs
  logic             push = 1'b0;
  logic [6:0]       push_ctx = '0;
  logic [31:0]      push_entry = '0;
  logic             push_fresh = 1'b0;
  logic [23:0]      push_psn = '0;
  logic [N_CTX-1:0] abort_set = '0;

  // table state
  logic [N_CTX-1:0][10:0] ctx_count;
  logic [N_CTX-1:0]       ctx_filled;
  logic [N_CTX-1:0][31:0] ctx_head;
  logic [N_CTX-1:0][23:0] ctx_psn;
  logic [N_CTX-1:0][31:0] ctx_total;
  logic [N_CTX-1:0]       ctx_busy;
  logic [N_CTX-1:0]       ctx_abort;
  logic [N_CTX-1:0]       ctx_quiet;

  // link memories
  logic        link_wr;
  logic [9:0]  link_wr_cell;
  logic [31:0] link_wr_entry;
  logic        link_full;
  logic        rd_go;
  logic        rd_first;
  logic [31:0] rd_head;
  logic [31:0] rd_entry;
  logic [31:0] rd_next;

  // drain outputs
  logic        pl_credit;
  logic        pl_stopped;
  logic        pl_take;
  logic        cpl_take;
  logic        grant;
  logic [6:0]  grant_ctx;
  logic        pop;
  logic [6:0]  pop_ctx;
  logic        wb;
  logic [6:0]  wb_ctx;
  logic        wb_head_load;
  logic [31:0] wb_head;
  logic [23:0] wb_psn;
  logic [31:0] wb_total;
  logic        wb_abort;
  logic        l_valid;
  logic [6:0]  l_ctx;
  logic [9:0]  l_cell;
  logic [6:0]  l_bytes;
  logic        l_last;
  logic        cq_push;
  logic [6:0]  cq_ctx;
  logic [23:0] cq_psn;
  logic [31:0] cq_total;
  logic [1:0]  cq_status;

  rre_ctx #(.N_CTX(N_CTX)) u_ctx (
    .clk            (clk),
    .rst            (rst),
    .push           (push),
    .push_ctx       (push_ctx),
    .push_entry     (push_entry),
    .push_fresh     (push_fresh),
    .push_psn       (push_psn),
    .link_wr        (link_wr),
    .link_wr_cell   (link_wr_cell),
    .link_wr_entry  (link_wr_entry),
    .pop            (pop),
    .pop_ctx        (pop_ctx),
    .grant          (grant),
    .grant_ctx      (grant_ctx),
    .wb             (wb),
    .wb_ctx         (wb_ctx),
    .wb_head_load   (wb_head_load),
    .wb_head        (wb_head),
    .wb_psn         (wb_psn),
    .wb_total       (wb_total),
    .wb_abort       (wb_abort),
    .abort_set      (abort_set),
    .abort_sent     (1'b0),
    .abort_sent_ctx (7'd0),
    .ctx_count      (ctx_count),
    .ctx_filled     (ctx_filled),
    .ctx_head       (ctx_head),
    .ctx_psn        (ctx_psn),
    .ctx_total      (ctx_total),
    .ctx_busy       (ctx_busy),
    .ctx_abort      (ctx_abort),
    .ctx_quiet      (ctx_quiet)
  );

  rre_drain #(.N_CTX(N_CTX)) dut (
    .clk          (clk),
    .rst          (rst),
    .ctx_count    (ctx_count),
    .ctx_filled   (ctx_filled),
    .ctx_head     (ctx_head),
    .ctx_psn      (ctx_psn),
    .ctx_total    (ctx_total),
    .ctx_busy     (ctx_busy),
    .ctx_abort    (ctx_abort),
    .hint_valid   (1'b0),
    .hint_ctx     (7'd0),
    .pl_credit    (pl_credit),
    .cpl_credit   (1'b0),
    .pl_stopped   (pl_stopped),
    .cq_room      (1'b1),
    .cq_ready     (1'b0),
    .pl_take      (pl_take),
    .cpl_take     (cpl_take),
    .grant        (grant),
    .grant_ctx    (grant_ctx),
    .pop          (pop),
    .pop_ctx      (pop_ctx),
    .wb           (wb),
    .wb_ctx       (wb_ctx),
    .wb_head_load (wb_head_load),
    .wb_head      (wb_head),
    .wb_psn       (wb_psn),
    .wb_total     (wb_total),
    .wb_abort     (wb_abort),
    .rd_go        (rd_go),
    .rd_first     (rd_first),
    .rd_head      (rd_head),
    .rd_entry     (rd_entry),
    .rd_next      (rd_next),
    .l_valid      (l_valid),
    .l_ctx        (l_ctx),
    .l_cell       (l_cell),
    .l_bytes      (l_bytes),
    .l_last       (l_last),
    .cq_push      (cq_push),
    .cq_ctx       (cq_ctx),
    .cq_psn       (cq_psn),
    .cq_total     (cq_total),
    .cq_status    (cq_status)
  );

  rre_link u_link (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .rd_go    (rd_go),
    .rd_first (rd_first),
    .rd_head  (rd_head),
    .rd_entry (rd_entry),
    .rd_next  (rd_next),
    .wr_valid (link_wr),
    .wr_cell  (link_wr_cell),
    .wr_entry (link_wr_entry),
    .wr_full  (link_full)
  );

  always #(HALF) clk = !clk;

  int errors;
  int cycle;
  bit stop;

  task automatic fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
    if (errors > 20) begin
      stop = 1'b1;
    end
  endtask

  // Payload credit, returned a fixed number of cycles after each take.
  // A limit of 0 stops the class, as PL_CREDIT_LIMIT 0 does.
  int limit = 16;
  int loop_cycles = 10;
  int outstanding = 0;
  int due [$];

  assign pl_credit  = outstanding < limit;
  assign pl_stopped = limit == 0;

  // Model of the chains: cells pushed and not yet sent, in order, in a ring
  // for each context
  int free_cells [$];
  int chain_cells [N_CTX][CELLS];
  int chain_first [N_CTX];
  int chain_size [N_CTX];
  int wanted [N_CTX];
  bit pushed_before [N_CTX];

  function automatic void chain_push(int c, int value);
    chain_cells[c][(chain_first[c] + chain_size[c]) % CELLS] = value;
    chain_size[c]++;
  endfunction

  function automatic int chain_pop(int c);
    int value;
    value = chain_cells[c][chain_first[c]];
    chain_first[c] = (chain_first[c] + 1) % CELLS;
    chain_size[c]--;
    return value;
  endfunction

  // Record what the drain did on each edge
  int payload_grants;
  int abort_grants;
  int cells_sent;
  int grant_log [$];
  bit abort_owed [N_CTX];

  always @(posedge clk) begin
    int next;
    if (!rst) begin
      cycle++;

      // Take and return credit
      next = outstanding;
      if (pl_take) begin
        next++;
        due.push_back(cycle + loop_cycles);
      end
      while (due.size() > 0 && due[0] <= cycle) begin
        next--;
        void'(due.pop_front());
      end
      outstanding <= next;

      if (grant) begin
        if (pl_take) begin
          payload_grants++;
          grant_log.push_back(int'(grant_ctx));
        end else begin
          abort_grants++;
        end
      end
      if (pl_take && pl_stopped) begin
        fail($sformatf("payload taken for context %0d with the class stopped", grant_ctx));
      end
      if (l_valid) begin
        int expected;
        cells_sent++;
        if (chain_size[l_ctx] == 0) begin
          fail($sformatf("cell %0d sent for context %0d, which holds none", l_cell, l_ctx));
        end else begin
          expected = chain_pop(int'(l_ctx));
          free_cells.push_back(expected);
          if (int'(l_cell) != expected) begin
            fail($sformatf("cell %0d sent for context %0d, expected %0d", l_cell, l_ctx, expected));
          end
        end
      end
      if (cq_push && cq_status == 2'd2) begin
        if (!abort_owed[cq_ctx]) begin
          fail($sformatf("aborted completion for context %0d, which owes none", cq_ctx));
        end
        abort_owed[cq_ctx] = 1'b0;
      end
    end
  end

  // Push the wanted cells, one an edge, while the link write buffer has room
  always @(negedge clk) begin
    push = 1'b0;
    push_fresh = 1'b0;
    abort_set = '0;
    if (!rst && !link_full && free_cells.size() > 0) begin
      for (int k = 0; k < N_CTX; k++) begin
        int c;
        c = (cycle + k) % N_CTX;
        if (wanted[c] > 0) begin
          int new_cell;
          new_cell = free_cells.pop_front();
          push = 1'b1;
          push_ctx = 7'(c);
          push_entry = {1'b0, 13'(new_cell), 1'b1, 7'd64, 10'(new_cell)};
          push_fresh = !pushed_before[c];
          push_psn = 24'(new_cell);
          pushed_before[c] = 1'b1;
          chain_push(c, new_cell);
          wanted[c]--;
          break;
        end
      end
    end
  end

  task automatic run_cycles(int count);
    repeat (count) begin
      if (stop) begin
        $display("FAIL: stopped after %0d errors", errors);
        $finish;
      end
      @(posedge clk);
    end
  endtask

  // Raise an abort flag on the next edge
  task automatic set_abort(int c);
    @(negedge clk);
    #1;
    abort_set[c] = 1'b1;
    abort_owed[c] = 1'b1;
  endtask

  // Pick count distinct contexts, none of them in used
  task automatic pick_contexts(int count, ref bit used [N_CTX], ref int picked [$]);
    picked.delete();
    while (picked.size() < count) begin
      int c;
      c = $urandom_range(N_CTX - 1);
      if (!used[c]) begin
        used[c] = 1'b1;
        picked.push_back(c);
      end
    end
    picked.sort();
  endtask

  function automatic bit all_sent();
    for (int c = 0; c < N_CTX; c++) begin
      if (chain_size[c] > 0 || wanted[c] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Send every cell at a limit of 16 and check the table is idle after it
  task automatic drain_all(string what);
    int n = 0;
    limit = 16;
    loop_cycles = 10;
    while (!all_sent() && n < 20000) begin
      run_cycles(1);
      n++;
    end
    run_cycles(20);
    if (!all_sent()) begin
      fail($sformatf("%s: cells still held after the drain", what));
    end
    if (ctx_filled !== '0 || ctx_busy !== '0 || ctx_abort !== '0) begin
      fail($sformatf("%s: table not idle after the drain", what));
    end
  endtask

  // Payload stopped: contexts holding cells must not keep an aborted
  // completion from being queued
  int stopped_rounds;
  int aborts_checked;
  int worst_abort_wait;

  task automatic stopped_round(int holders_count, int aborts_count);
    bit used [N_CTX];
    int holders [$];
    int aborts [$];
    int n;
    bit done;
    string what;

    stopped_rounds++;
    limit = 0;
    pick_contexts(holders_count, used, holders);
    pick_contexts(aborts_count, used, aborts);
    what = $sformatf("limit 0, holders %p, aborts %p, pointer %0d", holders, aborts, dut.pointer_q);
    foreach (holders[i]) begin
      wanted[holders[i]] = $urandom_range(1, 3);
    end
    run_cycles(30);

    // Raise the aborts and wait for their completions
    foreach (aborts[i]) begin
      set_abort(aborts[i]);
    end
    n = 0;
    done = 1'b0;
    while (!done && n < 4 * N_CTX) begin
      run_cycles(1);
      n++;
      done = 1'b1;
      foreach (aborts[i]) begin
        done = done && !abort_owed[aborts[i]];
      end
    end
    if (!done) begin
      fail($sformatf("%s: aborted completion not queued after %0d cycles", what, n));
    end else begin
      aborts_checked += aborts_count;
      if (n > worst_abort_wait) begin
        worst_abort_wait = n;
      end
    end
    drain_all(what);
  endtask

  // Payload at a small limit: every context that holds cells is granted in
  // turn, so none is passed over for want of credit. The next candidate is
  // picked after the one being granted, so a context waits for the grant of
  // every other holder once at most.
  int rr_rounds;
  int rr_checked;
  int rr_worst;

  task automatic round_robin_round(int small_limit, int loop, int holders_count);
    bit used [N_CTX];
    int holders [$];
    int waiting [$];
    int got;
    int n;
    string what;

    rr_rounds++;
    pick_contexts(holders_count, used, holders);
    what = $sformatf("limit %0d, loop %0d, holders %p", small_limit, loop, holders);
    limit = 0;
    foreach (holders[i]) begin
      wanted[holders[i]] = 16;
      waiting.push_back(0);
    end
    run_cycles(80);
    limit = small_limit;
    loop_cycles = loop;
    grant_log.delete();

    // Keep every holder filled while the grants are counted
    got = 0;
    n = 0;
    while (got < 8 * holders_count && n < 5000 && !stop) begin
      run_cycles(1);
      n++;
      foreach (holders[i]) begin
        if (chain_size[holders[i]] + wanted[holders[i]] < 16) begin
          wanted[holders[i]]++;
        end
      end
      while (grant_log.size() > 0) begin
        int c;
        bit known;
        c = grant_log.pop_front();
        got++;
        known = 1'b0;
        foreach (holders[i]) begin
          if (holders[i] == c) begin
            known = 1'b1;
            waiting[i] = 0;
          end else begin
            waiting[i]++;
            if (waiting[i] > rr_worst) begin
              rr_worst = waiting[i];
            end
            if (waiting[i] > holders_count - 1) begin
              fail($sformatf("%s: context %0d passed over for %0d grants", what, holders[i], waiting[i]));
            end
          end
        end
        if (!known) begin
          fail($sformatf("%s: context %0d granted, which holds no cells", what, c));
        end
      end
    end
    if (got < 8 * holders_count) begin
      fail($sformatf("%s: %0d grants in %0d cycles", what, got, n));
    end
    rr_checked += got;
    drain_all(what);
  endtask

  // Payload at a small limit with an abort owed: the abort is served within
  // one turn of the holders
  int small_rounds;

  task automatic small_limit_round(int small_limit, int holders_count);
    bit used [N_CTX];
    int holders [$];
    int aborts [$];
    int grants_before;
    int n;
    string what;

    small_rounds++;
    pick_contexts(holders_count, used, holders);
    pick_contexts(1, used, aborts);
    what = $sformatf("limit %0d, holders %p, abort %0d", small_limit, holders, aborts[0]);
    limit = small_limit;
    loop_cycles = 10;
    foreach (holders[i]) begin
      wanted[holders[i]] = 40;
    end
    run_cycles(40);
    grants_before = payload_grants;
    set_abort(aborts[0]);
    n = 0;
    while (abort_owed[aborts[0]] && n < 2000) begin
      run_cycles(1);
      n++;
    end
    if (abort_owed[aborts[0]]) begin
      fail($sformatf("%s: aborted completion not queued after %0d cycles", what, n));
    end else if (payload_grants - grants_before > holders_count + 1) begin
      fail($sformatf("%s: %0d payload grants before the abort", what, payload_grants - grants_before));
    end
    drain_all(what);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("drain pick test, seed %0d", seed);
    for (int i = 0; i < CELLS; i++) begin
      free_cells.push_back(i);
    end

    // Release reset
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    run_cycles(4);

    // Aborts behind holders with payload stopped
    for (int round = 0; round < 24; round++) begin
      stopped_round(2 + round % 5, 1 + round % 2);
    end
    $display("cycle %0d: %0d rounds at limit 0, %0d aborts queued, longest wait %0d cycles",
             cycle, stopped_rounds, aborts_checked, worst_abort_wait);

    // Round robin at limits 1 to 8
    for (int small_limit = 1; small_limit <= 8; small_limit++) begin
      for (int loop = 9; loop <= 12; loop++) begin
        round_robin_round(small_limit, loop, 2 + (small_limit + loop) % 4);
      end
    end
    $display("cycle %0d: %0d rounds at limits 1 to 8, %0d grants checked, longest wait %0d grants",
             cycle, rr_rounds, rr_checked, rr_worst);

    // Aborts at small limits
    for (int small_limit = 1; small_limit <= 4; small_limit++) begin
      small_limit_round(small_limit, 2 + small_limit % 3);
    end
    $display("cycle %0d: %0d abort rounds at limits 1 to 4", cycle, small_rounds);

    $display("payload grants %0d, abort grants %0d, cells sent %0d, errors %0d",
             payload_grants, abort_grants, cells_sent, errors);
    if (errors == 0 && stopped_rounds == 24 && aborts_checked == 36 && rr_rounds == 32 && small_rounds == 4) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
