// Free-list unit test

module tb_freelist;

  logic       clk = 1'b0;
  logic       rst;
  logic       pop;
  logic       push;
  logic [7:0] push_index;
  logic       pop_avail;
  logic [7:0] pop_index;
  logic [8:0] free_count;

  rre_freelist dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .pop_avail  (pop_avail),
    .pop_index  (pop_index),
    .pop        (pop),
    .push       (push),
    .push_index (push_index),
    .free_count (free_count)
  );

  always #1 clk = !clk;

  // Count paths through the ring
  int      macro_reads;
  int      macro_writes;
  int      bypasses;
  int      tail_takes;
  int      prefetch_takes;

  always @(posedge clk) begin
    if (!rst) begin
      macro_reads    += int'(dut.issue_read);
      macro_writes   += int'(dut.word_done && !dut.bypass);
      bypasses       += int'(dut.bypass);
      tail_takes     += int'(dut.take_ring && dut.read_in_tail);
      prefetch_takes += int'(dut.take_ring && !dut.read_in_tail);
    end
  end

  // Model of cell ownership
  bit      owned [256];
  int      freed_edge [256];
  int      owned_list [$];
  int      model_free;
  int      edge_count;
  int      errors;
  int      pops;
  int      pushes;
  int      both;
  int      bubbles;
  int      min_free;
  bit      stop;

  // Traffic settings
  int      pop_pct;
  int      push_pct;
  bit      push_oldest;

  // Last edge inputs
  bit      last_pop;
  bit      last_push;
  int      last_pop_index;
  int      last_push_index;

  task automatic fail(string msg);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, msg);
    if (errors > 20) begin
      stop = 1'b1;
    end
  endtask

  // Apply last edge to model
  task automatic update_model();
    if (last_pop) begin
      if (owned[last_pop_index]) begin
        fail($sformatf("cell %0d popped while owned", last_pop_index));
      end
      owned[last_pop_index] = 1'b1;
      owned_list.push_back(last_pop_index);
      model_free--;
      pops++;
    end
    if (last_push) begin
      owned[last_push_index] = 1'b0;
      freed_edge[last_push_index] = edge_count;
      model_free++;
      pushes++;
    end
    if (last_pop && last_push) begin
      both++;
    end
    if (model_free < min_free) begin
      min_free = model_free;
    end
  endtask

  // Check outputs after edge
  task automatic check_outputs();
    int ready;
    if (free_count !== 9'(model_free)) begin
      fail($sformatf("free_count %0d, model %0d", free_count, model_free));
    end
    if (pop_avail === 1'b1 && owned[pop_index]) begin
      fail($sformatf("pop_index %0d is owned", pop_index));
    end
    if (pop_avail === 1'b1 && $isunknown(pop_index)) begin
      fail("pop_index unknown");
    end
    if ($isunknown(pop_avail)) begin
      fail("pop_avail unknown");
    end
    // Count cells freed two edges ago
    ready = 0;
    for (int c = 0; c < 256; c++) begin
      if (!owned[c] && edge_count - freed_edge[c] >= 2) begin
        ready++;
      end
    end
    if (ready > 0 && pop_avail !== 1'b1) begin
      bubbles++;
      fail($sformatf("no pop offered with %0d cells free for two edges", ready));
    end
  endtask

  // Drive next pop and push
  task automatic drive();
    int k;
    pop = pop_avail && ($urandom_range(99) < pop_pct);
    push = 1'b0;
    if (owned_list.size() > 0 && $urandom_range(99) < push_pct) begin
      k = push_oldest ? 0 : $urandom_range(owned_list.size() - 1);
      push = 1'b1;
      push_index = 8'(owned_list[k]);
      owned_list.delete(k);
    end
    last_pop = pop;
    last_push = push;
    last_pop_index = int'(pop_index);
    last_push_index = int'(push_index);
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      if (stop) begin
        $display("FAIL: stopped after %0d errors", errors);
        $finish;
      end
      @(posedge clk);
      edge_count++;
      @(negedge clk);
      update_model();
      check_outputs();
      drive();
    end
  endtask

  // Run until model condition
  task automatic run_until_free_at_most(int level, int limit);
    int n = 0;
    while (model_free > level && n < limit) begin
      run_cycles(1);
      n++;
    end
    if (model_free > level) begin
      fail($sformatf("free cells stayed above %0d", level));
    end
  endtask

  task automatic run_until_all_free(int limit);
    int n = 0;
    while (model_free < 256 && n < limit) begin
      run_cycles(1);
      n++;
    end
    if (model_free != 256) begin
      fail($sformatf("only %0d cells free after the drain", model_free));
    end
  endtask

  // Pop every cell once
  task automatic pop_all_and_check();
    bit seen [256];
    int got = 0;
    int idle = 0;
    pop_pct = 0;
    push_pct = 100;
    run_until_all_free(100);
    run_cycles(3);
    push_pct = 0;
    pop_pct = 100;
    while (got < 256 && !stop) begin
      run_cycles(1);
      idle = pop_avail ? 0 : idle + 1;
      if (idle > 20) begin
        fail($sformatf("stuck after %0d pops: model free %0d, unused %0d rd %0d wr %0d fetch %0d used %0d first %0d",
                       got, model_free, dut.unused_q, dut.read_pos_q, dut.write_pos_q, dut.fetch_word_q,
                       dut.prefetch_used_q, dut.prefetch_first_q));
        stop = 1'b1;
      end
      if (last_pop) begin
        if (seen[last_pop_index]) begin
          fail($sformatf("cell %0d handed out twice", last_pop_index));
        end
        seen[last_pop_index] = 1'b1;
        got++;
      end
    end
    run_cycles(3);
    if (pop_avail !== 1'b0 || free_count !== 9'd0) begin
      fail("pop offered with every cell owned");
    end
    for (int c = 0; c < 256; c++) begin
      if (!seen[c]) begin
        fail($sformatf("cell %0d lost", c));
      end
    end
    $display("edge %0d: all 256 cells popped once each", edge_count);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("free-list test, seed %0d", seed);
    for (int c = 0; c < 256; c++) begin
      freed_edge[c] = -100;
    end
    model_free = 256;
    min_free = 256;
    pop = 1'b0;
    push = 1'b0;
    push_index = '0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    last_pop = 1'b0;
    last_push = 1'b0;

    // Hand out never-used cells
    pop_all_and_check();
    push_oldest = 1'b1;
    pop_pct = 0;
    push_pct = 100;
    run_until_all_free(2000);
    $display("edge %0d: all cells returned in order", edge_count);
    pop_all_and_check();
    push_oldest = 1'b0;
    pop_pct = 0;
    push_pct = 70;
    run_until_all_free(4000);

    for (int round = 0; round < 12; round++) begin
      push_oldest = round % 3 == 2;

      // Fill bank nearly full
      pop_pct = 95;
      push_pct = 25;
      run_until_free_at_most(1 + round % 4, 20000);

      // Hold it at full rate
      pop_pct = 100;
      push_pct = 100;
      run_cycles(300);
      pop_pct = 60;
      push_pct = 55;
      run_cycles(500);

      // Drain it
      pop_pct = 20;
      push_pct = 95;
      run_until_all_free(20000);
      $display("edge %0d: round %0d drained, %0d free at least", edge_count, round, min_free);
      min_free = 256;
    end

    // Check final state
    pop_all_and_check();
    pop_pct = 0;
    push_pct = 100;
    run_until_all_free(2000);
    pop_all_and_check();

    $display("pops %0d, pushes %0d, both on one edge %0d, bubbles %0d, errors %0d",
             pops, pushes, both, bubbles, errors);
    $display("macro writes %0d, macro reads %0d, bypassed words %0d, taken from tail %0d, from prefetch %0d",
             macro_writes, macro_reads, bypasses, tail_takes, prefetch_takes);
    if (errors == 0 && pops > 10000 && macro_reads > 100 && bypasses > 100 && tail_takes > 100) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #10000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
