// Register port unit test
`timescale 1ps / 1ps

module tb_regs;

  localparam int N_CTX = 64;
  localparam int CORE_HALF = 571;
  localparam int REG_HALF = 5000;
  localparam int TIMEOUT_CYCLES = 200;
  localparam logic [31:0] REVISION = 32'h0000_0103;

  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_sync;
  logic core_rst_sync;
  logic reg_rst_extra = 1'b0;
  logic core_rst_extra = 1'b0;
  logic reg_rst;
  logic core_rst;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [7:0]       pl_credit_limit;
  logic [7:0]       cpl_credit_limit;
  logic [N_CTX-1:0] ctx_enable;
  logic [10:0]      free_cells = 11'd1024;
  logic [7:0]       pl_outstanding = 8'd3;
  logic [7:0]       cpl_outstanding = 8'd5;
  logic [4:0]       cpl_queue_level = 5'd7;
  logic [7:0]       events = '0;

  int errors;
  int hold_max = 0;
  int accesses;
  int checks;
  int scenarios;

  // Reset synchronisers
  rre_reset_sync u_reset_reg (
    .clk   (clk_reg),
    .rst_n (rst_n),
    .rst   (reg_rst_sync)
  );

  rre_reset_sync u_reset_core (
    .clk   (clk_core),
    .rst_n (rst_n),
    .rst   (core_rst_sync)
  );

  assign reg_rst  = reg_rst_sync | reg_rst_extra;
  assign core_rst = core_rst_sync | core_rst_extra;

  rre_regs #(.N_CTX(N_CTX)) dut (
    .clk_reg          (clk_reg),
    .reg_rst          (reg_rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .pl_credit_limit  (pl_credit_limit),
    .cpl_credit_limit (cpl_credit_limit),
    .ctx_enable       (ctx_enable),
    .free_cells       (free_cells),
    .pl_outstanding   (pl_outstanding),
    .cpl_outstanding  (cpl_outstanding),
    .cpl_queue_level  (cpl_queue_level),
    .ev_in_cell       (events[0]),
    .ev_out_cell      (events[1]),
    .ev_cpl_sent      (events[2]),
    .ev_drop_ctx      (events[3]),
    .ev_drop_psn      (events[4]),
    .ev_abort         (events[5]),
    .ev_stray_pl      (events[6]),
    .ev_stray_cpl     (events[7])
  );

  // Run clocks at offset phase
  initial begin
    int offset;
    if (!$value$plusargs("offset=%d", offset)) begin
      offset = 137;
    end
    #(offset);
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  always #(REG_HALF) clk_reg = !clk_reg;

  task automatic fail(string msg);
    errors++;
    $display("ERROR %0t: %s", $time, msg);
  endtask

  // Log clk_core accesses, the edges that take a clk_core reset, and reg_ack edges
  typedef struct {
    time         at;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } access_t;

  access_t access_log [$];
  time     ack_log [$];
  time     ack_fall_log [$];
  time     clear_at;
  time     reset_start_at;
  logic    core_rst_last = 1'b0;

  always @(posedge clk_core) begin
    if (dut.access === 1'b1 && !core_rst) begin
      access_log.push_back('{$time, dut.req_we_q, dut.req_addr_q, dut.req_wdata_q});
    end
    if (core_rst && !core_rst_last) begin
      clear_at = $time;
    end
    core_rst_last = core_rst;
  end

  always @(posedge reg_ack) ack_log.push_back($time);
  always @(negedge reg_ack) ack_fall_log.push_back($time);
  always @(posedge core_rst) reset_start_at = $time;

  task automatic clear_logs();
    access_log.delete();
    ack_log.delete();
    ack_fall_log.delete();
    clear_at = 0;
    reset_start_at = 0;
  endtask

  // Count accesses carried out after a time
  function automatic int accesses_after(time at);
    int n = 0;
    foreach (access_log[i]) begin
      if (access_log[i].at > at) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic access_t first_access_after(time at);
    foreach (access_log[i]) begin
      if (access_log[i].at > at) begin
        return access_log[i];
      end
    end
    return '{0, 1'b0, 8'h00, 32'h0};
  endfunction

  // Check no acknowledge in reset
  logic reg_rst_seen;
  int   core_rst_edges = 0;
  logic ack_last_edge = 1'b0;

  // clk_reg sees a clk_core reset through a two-flop synchroniser, counted
  // from the first clk_core edge that takes it. An acknowledge from levels
  // sampled before that edge can still rise on the second clk_reg edge, so a
  // rise of reg_ack is checked from the fourth. An acknowledge already high
  // stays high until reg_req falls.
  always @(posedge clk_reg) begin
    reg_rst_seen <= reg_rst;
    core_rst_edges = core_rst_last ? core_rst_edges + 1 : 0;
    if (core_rst_last && core_rst_edges > 3 && reg_ack && !ack_last_edge) begin
      fail("reg_ack rose during a clk_core reset");
    end
    ack_last_edge = reg_ack;
  end

  always @(negedge clk_reg) begin
    if (reg_rst_seen && reg_ack !== 1'b0) begin
      fail("reg_ack high after a clk_reg reset edge");
    end
  end

  // Check four-phase protocol. Only a clk_reg reset may drop reg_ack while
  // reg_req is high; a reset of clk_core alone leaves it up.
  logic last_ack = 1'b0;
  logic last_req = 1'b0;
  time  last_reg_reset = 0;

  always @(posedge clk_reg) begin
    logic req_at_edge;
    req_at_edge = reg_req;
    if (reg_rst) begin
      last_reg_reset = $time;
    end
    #200;
    if (reg_ack && !last_ack && !last_req) begin
      fail("reg_ack rose without a request");
    end
    if (!reg_ack && last_ack && req_at_edge && $time - last_reg_reset > 6 * 2 * REG_HALF) begin
      fail("reg_ack fell while reg_req was high");
    end
    last_ack = reg_ack;
    last_req = reg_req;
  end

  // Check registers held in reset
  logic core_rst_seen;

  always @(posedge clk_core) core_rst_seen <= core_rst;

  always @(negedge clk_core) begin
    if (core_rst_seen && (pl_credit_limit !== 8'd16 || cpl_credit_limit !== 8'd16 || ctx_enable !== '0)) begin
      fail("a register is off its reset value while clk_core is in reset");
    end
  end

  // Wait for reg_ack level
  task automatic wait_ack(logic level, output bit ok);
    int n = 0;
    ok = 1'b1;
    while (reg_ack !== level) begin
      @(posedge clk_reg);
      #100;
      n++;
      if (n > TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stuck at %b", !level));
        ok = 1'b0;
        return;
      end
    end
  endtask

  // Raise a request
  task automatic raise(logic we, logic [7:0] addr, logic [31:0] wdata);
    @(posedge clk_reg);
    #100;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
  endtask

  // Finish a request
  task automatic complete(output logic [31:0] rdata);
    bit ok;
    wait_ack(1'b1, ok);
    rdata = reg_rdata;
    repeat (1 + $urandom_range(hold_max)) begin
      @(posedge clk_reg);
      #100;
      if (reg_ack !== 1'b1 || reg_rdata !== rdata) begin
        fail("reg_ack or reg_rdata changed while reg_req was held");
      end
    end
    reg_req = 1'b0;
    wait_ack(1'b0, ok);
    accesses++;
  endtask

  task automatic write(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    raise(1'b1, addr, wdata);
    complete(unused);
  endtask

  task automatic read_check(logic [7:0] addr, logic [31:0] expect_value, string what);
    logic [31:0] rdata;
    raise(1'b0, addr, 32'hdead_beef);
    complete(rdata);
    checks++;
    if (rdata !== expect_value) begin
      fail($sformatf("%s: read 0x%02h gave 0x%08h, expected 0x%08h", what, addr, rdata, expect_value));
    end
  endtask

  // Pulse events
  task automatic pulse_events(logic [7:0] mask, int count);
    repeat (count) begin
      @(posedge clk_core);
      #10;
      events = mask;
    end
    @(posedge clk_core);
    #10;
    events = '0;
  endtask

  // Reset helpers
  bit drop_at_reset;

  task automatic reset_both(int reg_cycles);
    rst_n = 1'b0;
    if (drop_at_reset) begin
      reg_req = 1'b0;
    end
    repeat (reg_cycles) @(posedge clk_reg);
    #300;
    rst_n = 1'b1;
  endtask

  task automatic reset_core(int core_cycles);
    @(posedge clk_core);
    #10;
    core_rst_extra = 1'b1;
    repeat (core_cycles) @(posedge clk_core);
    #10;
    core_rst_extra = 1'b0;
  endtask

  task automatic reset_reg(int reg_cycles, bit now);
    if (!now) begin
      @(posedge clk_reg);
      #100;
    end
    reg_rst_extra = 1'b1;
    if (drop_at_reset) begin
      reg_req = 1'b0;
    end
    repeat (reg_cycles) @(posedge clk_reg);
    #100;
    reg_rst_extra = 1'b0;
  endtask

  // Wait for reset release
  task automatic wait_reset_done();
    while (reg_rst || core_rst) begin
      @(posedge clk_reg);
    end
  endtask

  // Pulse rst_n across one edge
  task automatic reset_pulse();
    @(negedge clk_reg);
    #(REG_HALF - 1000);
    rst_n = 1'b0;
    if (drop_at_reset) begin
      reg_req = 1'b0;
    end
    #5000;
    rst_n = 1'b1;
    #100;
  endtask

  task automatic apply_reset(int domain, int length, bit now);
    case (domain)
      0: begin
        if (length == 2) begin
          reset_pulse();
        end else begin
          reset_both(2 + length);
        end
      end
      1: reset_core(length == 0 ? 3 : 40);
      default: reset_reg(length == 0 ? 1 : 3, now);
    endcase
  endtask

  // Writes of phase 3 carried out again after a reset of clk_core alone
  int phase3_replays;

  // Reset in one handshake phase, then finish as a requester would
  //   phase 0: reg_req just raised
  //   phase 1: clk_core has carried out the access, reg_ack still low
  //   phase 2: reg_ack high, reg_req still high
  //   phase 3: reg_req dropped, reg_ack still high
  //   phase 4: handshake just ended
  //   drop: the requester is reset too and drops reg_req at the reset, then
  //   starts another access in the first cycle after it
  task automatic reset_in_phase(int phase, int domain, int length, logic we, bit drop);
    logic [7:0]  value;
    logic [31:0] rdata;
    logic [7:0]  expect_limit;
    bit          held;
    bit          ok;
    string       what;

    value = 8'($urandom_range(255));
    if (value == 8'd16) begin
      value = 8'd17;
    end
    what = $sformatf("phase %0d, %s reset (%s), %s%s", phase,
                     domain == 0 ? "both" : (domain == 1 ? "clk_core" : "clk_reg"),
                     length == 0 ? "short" : (length == 1 ? "long" : "5 ns pulse"), we ? "write" : "read",
                     drop ? ", requester reset" : "");
    scenarios++;
    if ($test$plusargs("verbose")) begin
      $display("%0t: %s", $time, what);
    end

    // Set known limits
    write(8'h01, 32'd16);
    write(8'h02, 32'h5a);
    raise(we, we ? 8'h01 : 8'h00, {24'h0, value});
    case (phase)
      0: begin
        #200;
      end
      1: begin
        while (dut.done_q !== 1'b1) begin
          @(posedge clk_core);
        end
        #10;
        if (reg_ack !== 1'b0) begin
          fail($sformatf("%s: reg_ack already high", what));
        end
      end
      2: begin
        wait_ack(1'b1, ok);
      end
      3: begin
        wait_ack(1'b1, ok);
        @(posedge clk_reg);
        #100;
        reg_req = 1'b0;
      end
      default: begin
        wait_ack(1'b1, ok);
        @(posedge clk_reg);
        #100;
        reg_req = 1'b0;
        wait_ack(1'b0, ok);
      end
    endcase
    held = reg_req && !drop;
    drop_at_reset = drop;
    apply_reset(domain, length, phase == 3);

    // Access right after reset
    if (drop) begin
      while (reg_rst || core_rst) begin
        #100;
      end
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = 8'h02;
      complete(rdata);
      checks++;
      if (rdata !== (domain == 2 ? 32'h5a : 32'd16)) begin
        fail($sformatf("%s: first access read 0x%08h", what, rdata));
      end
      // Check abandoned write dropped
      if (phase <= 1 && we) begin
        if (domain == 0 && pl_credit_limit !== 8'd16) begin
          fail($sformatf("%s: abandoned write carried out, pl_credit_limit %0d", what, pl_credit_limit));
        end
        return;
      end
    end
    wait_reset_done();

    // A request still held is carried out after the reset, or keeps the
    // acknowledge it had. clk_reg learns of a clk_core reset through a
    // synchroniser, so hold the request for a few cycles before looking at
    // reg_ack.
    if (held) begin
      repeat (6) @(posedge clk_reg);
      #100;
      wait_ack(1'b1, ok);
      rdata = reg_rdata;
      if (!we && rdata !== 32'(N_CTX)) begin
        fail($sformatf("%s: read gave 0x%08h", what, rdata));
      end
      @(posedge clk_reg);
      #100;
      reg_req = 1'b0;
    end
    wait_ack(1'b0, ok);

    // Access in first cycle. A write whose reg_req fell while reg_ack was
    // still high may be carried out once more after a reset of clk_core alone.
    if (!we) begin
      expect_limit = 8'd16;
    end else if (held || domain == 2) begin
      expect_limit = value;
    end else begin
      expect_limit = 8'd16;
    end
    if (we && phase == 3 && domain == 1) begin
      raise(1'b0, 8'h01, 32'hdead_beef);
      complete(rdata);
      checks++;
      if (rdata === 32'(value)) begin
        phase3_replays++;
      end else if (rdata !== 32'd16) begin
        fail($sformatf("%s: read 0x01 gave 0x%08h, expected 0x%08h or 0x00000010", what, rdata, 32'(value)));
      end
      expect_limit = rdata[7:0];
    end else begin
      read_check(8'h01, 32'(expect_limit), what);
    end
    if (pl_credit_limit !== expect_limit) begin
      fail($sformatf("%s: pl_credit_limit %0d, expected %0d", what, pl_credit_limit, expect_limit));
    end
  endtask

  // Replays after a clk_core reset
  int replay_cases;
  int sweep_points;
  int sweep_before;
  int sweep_held;
  int sweep_between;
  int sweep_ended;
  int sweep_replayed;

  // Pick a limit unlike both the reset value and the set-up value
  function automatic logic [7:0] pick_limit();
    logic [7:0] value;
    do begin
      value = 8'($urandom_range(255));
    end while (value == 8'd16 || value == 8'h5a);
    return value;
  endfunction

  // Finish a request as a clk_reg requester that drops reg_req on the edge
  // after it sees reg_ack high, or hold edges later, whatever reg_ack does
  // meanwhile
  task automatic finish_fast(output logic [31:0] rdata, output time drop_at, input int hold = 0);
    bit ok;
    wait_ack(1'b1, ok);
    rdata = reg_rdata;
    repeat (1 + hold) @(posedge clk_reg);
    #100;
    reg_req = 1'b0;
    drop_at = $time;
    wait_ack(1'b0, ok);
    accesses++;
  endtask

  // Reset clk_core from a process of its own while the requester runs
  event core_reset_go;
  int   core_reset_delay;
  int   core_reset_cycles;
  bit   core_reset_busy = 1'b0;

  always @(core_reset_go) begin
    if (core_reset_delay > 0) begin
      repeat (core_reset_delay) @(posedge clk_core);
      #10;
    end
    core_rst_extra = 1'b1;
    repeat (core_reset_cycles) @(posedge clk_core);
    #10;
    core_rst_extra = 1'b0;
    core_reset_busy = 1'b0;
  end

  task automatic start_core_reset(int delay, int core_cycles);
    core_reset_delay = delay;
    core_reset_cycles = core_cycles;
    core_reset_busy = 1'b1;
    -> core_reset_go;
  endtask

  // Wait until clk_reg's synchroniser holds a done that clk_core has not yet
  // cleared. A clk_core reset from here clears the access before reg_ack
  // rises, so reg_ack rises from stale levels.
  task automatic wait_stale_point();
    while (dut.done_q !== 1'b1) begin
      @(posedge clk_core);
    end
    #10;
    @(posedge clk_reg);
    #10;
  endtask

  // Let clk_core come up and any replay finish
  task automatic settle();
    while (core_reset_busy) begin
      @(posedge clk_reg);
    end
    wait_reset_done();
    repeat (20) @(posedge clk_reg);
    #100;
  endtask

  task automatic set_limits();
    write(8'h01, 32'd16);
    write(8'h02, 32'h5a);
  endtask

  // A write acknowledged from stale levels is carried out once more after the
  // reset, with no second reg_ack. With queue_next, a second write is raised
  // while the replay is pending; it must wait for the replay and keep its data.
  task automatic replay_stale_write(int core_cycles, bit queue_next);
    logic [7:0]  first_value;
    logic [7:0]  next_value;
    logic [31:0] rdata;
    time         drop_at;
    access_t     replay;
    access_t     next_write;
    string       what;

    what = $sformatf("stale write, %0d-cycle clk_core reset", core_cycles);
    if (queue_next) begin
      what = {what, ", second write queued"};
    end
    replay_cases++;
    set_limits();
    first_value = pick_limit();
    next_value = pick_limit();
    clear_logs();
    raise(1'b1, 8'h01, 32'(first_value));
    wait_stale_point();
    start_core_reset(0, core_cycles);
    finish_fast(rdata, drop_at);
    if (queue_next) begin
      raise(1'b1, 8'h02, 32'(next_value));
      if (accesses_after(clear_at) != 0) begin
        fail($sformatf("%s: the replay was carried out before the second write was raised", what));
      end
      complete(rdata);
    end
    settle();

    // Check reg_ack came from stale levels
    if (ack_log.size() != (queue_next ? 2 : 1)) begin
      fail($sformatf("%s: reg_ack rose %0d times", what, ack_log.size()));
    end else if (clear_at == 0 || clear_at >= ack_log[0]) begin
      fail($sformatf("%s: reg_ack rose at %0t, not after the reset edge at %0t", what, ack_log[0], clear_at));
    end else if (accesses_after(clear_at) != (queue_next ? 2 : 1)) begin
      fail($sformatf("%s: %0d accesses after the reset edge", what, accesses_after(clear_at)));
    end else begin
      // Check the replay, then the queued write
      replay = first_access_after(clear_at);
      if (!replay.we || replay.addr != 8'h01 || replay.wdata[7:0] != first_value) begin
        fail($sformatf("%s: first access after the reset is %0s 0x%02h, data 0x%08h", what,
                       replay.we ? "write" : "read", replay.addr, replay.wdata));
      end
      if (queue_next) begin
        next_write = first_access_after(replay.at);
        if (!next_write.we || next_write.addr != 8'h02 || next_write.wdata[7:0] != next_value) begin
          fail($sformatf("%s: second access after the reset is %0s 0x%02h, data 0x%08h", what,
                         next_write.we ? "write" : "read", next_write.addr, next_write.wdata));
        end
        if (ack_log[1] < next_write.at) begin
          fail($sformatf("%s: second write acknowledged before it was carried out", what));
        end
      end
    end
    if (pl_credit_limit !== first_value) begin
      fail($sformatf("%s: PL_CREDIT_LIMIT %0d, expected %0d", what, pl_credit_limit, first_value));
    end
    read_check(8'h01, 32'(first_value), what);
    read_check(8'h02, queue_next ? 32'(next_value) : 32'd16, what);
  endtask

  // A read acknowledged from stale levels is not carried out again
  task automatic stale_read(int core_cycles);
    logic [31:0] rdata;
    time         drop_at;
    string       what;

    what = $sformatf("stale read, %0d-cycle clk_core reset", core_cycles);
    replay_cases++;
    set_limits();
    clear_logs();
    raise(1'b0, 8'h02, 32'hdead_beef);
    wait_stale_point();
    start_core_reset(0, core_cycles);
    finish_fast(rdata, drop_at);
    settle();
    if (ack_log.size() != 1) begin
      fail($sformatf("%s: reg_ack rose %0d times", what, ack_log.size()));
    end else if (clear_at == 0 || clear_at >= ack_log[0]) begin
      fail($sformatf("%s: reg_ack rose at %0t, not after the reset edge at %0t", what, ack_log[0], clear_at));
    end
    if (accesses_after(clear_at) != 0) begin
      fail($sformatf("%s: read carried out again after the reset", what));
    end
    if (rdata !== 32'h5a) begin
      fail($sformatf("%s: read gave 0x%08h, expected 0x0000005a", what, rdata));
    end
    read_check(8'h02, 32'd16, what);
  endtask

  // A write whose handshake ended before a clk_core reset is not repeated
  task automatic completed_write(int core_cycles);
    logic [7:0] value;
    string      what;

    what = $sformatf("completed write, %0d-cycle clk_core reset", core_cycles);
    replay_cases++;
    set_limits();
    value = pick_limit();
    write(8'h01, 32'(value));
    repeat (2) @(posedge clk_reg);
    clear_logs();
    reset_core(core_cycles);
    settle();
    if (ack_log.size() != 0) begin
      fail($sformatf("%s: reg_ack rose %0d times with no request", what, ack_log.size()));
    end
    if (access_log.size() != 0) begin
      fail($sformatf("%s: write carried out again after the reset", what));
    end
    if (pl_credit_limit !== 8'd16) begin
      fail($sformatf("%s: PL_CREDIT_LIMIT %0d, expected 16", what, pl_credit_limit));
    end
    read_check(8'h01, 32'd16, what);
  endtask

  // Reset clk_core a given number of its edges after the raise of one access.
  // The outcome is judged by where the reset falls in the handshake:
  //   first reset edge before reg_ack rose: the access is carried out after
  //   the reset
  //   reset raised while reg_req is high: a write stands, a read acknowledged
  //   before it is not carried out again
  //   reset raised after reg_req fell, reg_ack still high: a write is carried
  //   out again at most once, a read never
  //   reset raised after reg_ack fell: the access is not repeated
  // Every access is acknowledged exactly once, however long reg_req is held.
  task automatic sweep_point(logic we, int delay, int core_cycles, int hold);
    logic [7:0]  value;
    logic [7:0]  expect_limit;
    logic [31:0] rdata;
    time         drop_at;
    time         ack_at;
    time         ack_fall_at;
    int          acks;
    int          after;
    int          after_ack;
    string       what;

    what = $sformatf("sweep, %0s held %0d edges, reset %0d edges after the raise for %0d cycles",
                     we ? "write" : "read", hold, delay, core_cycles);
    sweep_points++;
    if ($test$plusargs("verbose")) begin
      $display("%0t: %s", $time, what);
    end
    set_limits();
    value = pick_limit();
    clear_logs();
    raise(we, we ? 8'h01 : 8'h02, 32'(value));
    start_core_reset(delay, core_cycles);
    finish_fast(rdata, drop_at, hold);
    settle();

    // Count the acknowledges and the accesses after the reset edge
    acks = ack_log.size();
    if (acks != 1 || ack_fall_log.size() != 1 || clear_at == 0) begin
      fail($sformatf("%s: reg_ack rose %0d times and fell %0d times, reset edge at %0t", what, acks,
                     ack_fall_log.size(), clear_at));
      return;
    end
    ack_at = ack_log[0];
    ack_fall_at = ack_fall_log[0];
    after = accesses_after(clear_at);
    after_ack = accesses_after(ack_at);
    foreach (access_log[i]) begin
      if (access_log[i].at > clear_at && (access_log[i].we !== we || access_log[i].addr != (we ? 8'h01 : 8'h02)
                                          || (we && access_log[i].wdata[7:0] != value))) begin
        fail($sformatf("%s: access after the reset is %0s 0x%02h, data 0x%08h", what,
                       access_log[i].we ? "write" : "read", access_log[i].addr, access_log[i].wdata));
      end
    end
    if (after > 1) begin
      fail($sformatf("%s: carried out %0d times after the reset", what, after));
    end

    // Judge by the place of the reset in the handshake
    expect_limit = 8'd16;
    if (clear_at < ack_at) begin
      sweep_before++;
      if (we) begin
        expect_limit = value;
      end else if (after_ack > 0 || rdata !== (after > 0 ? 32'd16 : 32'h5a)) begin
        fail($sformatf("%s: reset before reg_ack, %0d reads after it, %0d after reg_ack, data 0x%08h",
                       what, after, after_ack, rdata));
      end
    end else if (reset_start_at < drop_at) begin
      sweep_held++;
      if (we) begin
        expect_limit = value;
      end else if (after > 0) begin
        fail($sformatf("%s: read acknowledged before the reset carried out again", what));
      end
    end else if (reset_start_at > ack_fall_at) begin
      sweep_ended++;
      if (after != 0) begin
        fail($sformatf("%s: reset after the handshake ended, access carried out again", what));
      end
    end else begin
      sweep_between++;
      if (!we && after > 0) begin
        fail($sformatf("%s: read carried out again after reg_req fell", what));
      end
      if (we && after > 0) begin
        expect_limit = value;
        sweep_replayed++;
      end
    end
    if (pl_credit_limit !== expect_limit) begin
      fail($sformatf("%s: PL_CREDIT_LIMIT %0d, expected %0d", what, pl_credit_limit, expect_limit));
    end
    read_check(8'h01, 32'(expect_limit), what);
  endtask

  // Sweep the reset over every clk_core edge of one access. The access takes
  // about five clk_reg cycles to reg_ack, and the sweep runs five further
  // cycles past the fall of reg_req, at nine clk_core edges a clk_reg cycle.
  task automatic run_sweep(int hold);
    int edges;
    edges = 9 * (hold + 10);
    $display("%0t: sweep, reg_req held %0d edges past reg_ack, %0d reset edges", $time, hold, edges);
    for (int length = 0; length < 2; length++) begin
      for (int delay = 0; delay < edges; delay++) begin
        sweep_point(1'b1, delay, length == 0 ? 3 : 40, hold);
        sweep_point(1'b0, delay, length == 0 ? 3 : 40, hold);
      end
    end
    $display("%0t: %0d sweep points, reset edge before reg_ack %0d, reset with reg_req high %0d, after reg_req fell %0d, after reg_ack fell %0d",
             $time, sweep_points, sweep_before, sweep_held, sweep_between, sweep_ended);
    $display("%0t: writes with the reset after reg_req fell and before reg_ack fell: carried out again %0d", $time,
             sweep_replayed);
    $display("accesses %0d, checked reads %0d, sweep points %0d, errors %0d", accesses, checks, sweep_points, errors);
    if (errors == 0 && sweep_points == 4 * edges && sweep_before > 0 && sweep_held > 0 && sweep_between > 0
        && sweep_ended > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
  endtask

  // A write finished as finish_fast does, then a read of the same register
  // raised at once after the edge that shows reg_ack low (early) or after the
  // next edge, with a reset of clk_core a given number of its edges after the
  // write's raise. The read must see every write that stands, and a write
  // replayed after the reset must be carried out before it.
  int quick_points;
  int quick_before;
  int quick_held;
  int quick_between;
  int quick_ended;

  task automatic quick_point(int delay, int core_cycles, bit early);
    logic [7:0]  value;
    logic [7:0]  expect_limit;
    logic [31:0] rdata;
    logic [31:0] expect_rdata;
    logic [31:0] unused;
    time         drop_at;
    time         read_at;
    time         replay_at;
    string       what;

    what = $sformatf("quick read after a write, raised an edge after reg_ack is seen low, reset %0d edges after the write's raise for %0d cycles",
                     delay, core_cycles);
    if (early) begin
      what = $sformatf("quick read after a write, raised as soon as reg_ack is seen low, reset %0d edges after the write's raise for %0d cycles",
                       delay, core_cycles);
    end
    quick_points++;
    if ($test$plusargs("verbose")) begin
      $display("%0t: %s", $time, what);
    end
    set_limits();
    value = pick_limit();
    clear_logs();
    raise(1'b1, 8'h01, 32'(value));
    start_core_reset(delay, core_cycles);
    finish_fast(unused, drop_at);

    // Raise the read at once or on the next edge
    if (!early) begin
      @(posedge clk_reg);
      #100;
    end
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 8'h01;
    reg_wdata = 32'hdead_beef;
    complete(rdata);
    settle();

    // Find the read's access and any write carried out after the reset edge
    if (ack_log.size() != 2 || ack_fall_log.size() != 2 || clear_at == 0) begin
      fail($sformatf("%s: reg_ack rose %0d times and fell %0d times, reset edge at %0t", what, ack_log.size(),
                     ack_fall_log.size(), clear_at));
      return;
    end
    read_at = 0;
    replay_at = 0;
    foreach (access_log[i]) begin
      if (!access_log[i].we && access_log[i].at < ack_log[1]) begin
        read_at = access_log[i].at;
      end
      if (access_log[i].we && access_log[i].at > clear_at) begin
        if (access_log[i].addr != 8'h01 || access_log[i].wdata[7:0] != value || replay_at != 0) begin
          fail($sformatf("%s: write after the reset is 0x%02h, data 0x%08h", what, access_log[i].addr, access_log[i].wdata));
        end
        replay_at = access_log[i].at;
      end
    end
    if (read_at == 0) begin
      fail($sformatf("%s: read not carried out before its reg_ack", what));
      return;
    end
    if (replay_at != 0 && replay_at > read_at) begin
      fail($sformatf("%s: read carried out at %0t, before the write's replay at %0t", what, read_at, replay_at));
    end

    // Judge by the place of the reset in the write's handshake
    if (clear_at < ack_log[0]) begin
      quick_before++;
      expect_limit = value;
    end else if (reset_start_at < drop_at) begin
      quick_held++;
      expect_limit = value;
    end else if (reset_start_at > ack_fall_log[0]) begin
      quick_ended++;
      expect_limit = 8'd16;
      if (replay_at != 0) begin
        fail($sformatf("%s: reset after the handshake ended, write carried out again", what));
      end
    end else begin
      quick_between++;
      expect_limit = (replay_at != 0) ? value : 8'd16;
    end
    expect_rdata = (read_at < clear_at || expect_limit == value) ? 32'(value) : 32'd16;
    if (rdata !== expect_rdata) begin
      fail($sformatf("%s: read gave 0x%08h, expected 0x%08h (write data 0x%02h)", what, rdata, expect_rdata, value));
    end
    if (pl_credit_limit !== expect_limit) begin
      fail($sformatf("%s: PL_CREDIT_LIMIT %0d, expected %0d", what, pl_credit_limit, expect_limit));
    end
  endtask

  // Sweep the reset over the write and the read that follows it, for both
  // requesters and both reset lengths
  task automatic run_quick();
    int edges;
    edges = 9 * 10;
    $display("%0t: quick read after a write, %0d reset edges", $time, edges);
    for (int early = 0; early < 2; early++) begin
      for (int length = 0; length < 2; length++) begin
        for (int delay = 0; delay < edges; delay++) begin
          quick_point(delay, length == 0 ? 3 : 40, early[0]);
        end
      end
    end
    $display("%0t: %0d points, reset edge before reg_ack %0d, reset with reg_req high %0d, after reg_req fell %0d, after reg_ack fell %0d",
             $time, quick_points, quick_before, quick_held, quick_between, quick_ended);
    $display("accesses %0d, quick points %0d, errors %0d", accesses, quick_points, errors);
    if (errors == 0 && quick_points == 4 * edges && quick_before > 0 && quick_held > 0 && quick_ended > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
  endtask

  initial begin
    int seed;
    int hold;
    logic [31:0] rdata;
    logic [95:0] enables;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("register port test, seed %0d", seed);

    // Release reset
    repeat (4) @(posedge clk_reg);
    #300;
    rst_n = 1'b1;
    wait_reset_done();

    // Run the reset sweep alone when asked
    if ($test$plusargs("sweep")) begin
      if (!$value$plusargs("hold=%d", hold)) begin
        hold = 0;
      end
      run_sweep(hold);
      $finish;
    end
    if ($test$plusargs("quick")) begin
      run_quick();
      $finish;
    end

    // Read reset values
    read_check(8'h00, 32'(N_CTX), "INFO");
    read_check(8'h01, 32'd16, "PL_CREDIT_LIMIT reset");
    read_check(8'h02, 32'd16, "CPL_CREDIT_LIMIT reset");
    read_check(8'h03, REVISION, "REVISION");
    read_check(8'h0d, 32'd0, "unmapped 0x0d");
    for (int w = 0; w < 3; w++) begin
      read_check(8'(4 + w), 32'd0, "CTX_ENABLE reset");
    end
    read_check(8'h08, 32'd1024, "FREE_CELLS");
    read_check(8'h09, 32'd3, "PL_OUTSTANDING");
    read_check(8'h0a, 32'd5, "CPL_OUTSTANDING");
    read_check(8'h0b, 32'd7, "CPL_QUEUE_LEVEL");
    for (int a = 8'h10; a <= 8'h17; a++) begin
      read_check(8'(a), 32'd0, "counter reset");
    end
    read_check(8'hff, 32'd0, "unmapped 0xff");
    $display("%0t: reset values checked", $time);

    // Write and read back
    write(8'h01, 32'hffff_ff23);
    write(8'h02, 32'h0000_0109);
    read_check(8'h01, 32'h23, "PL_CREDIT_LIMIT");
    read_check(8'h02, 32'h09, "CPL_CREDIT_LIMIT");
    if (pl_credit_limit !== 8'h23 || cpl_credit_limit !== 8'h09) begin
      fail("credit limit ports");
    end
    enables = {$urandom, $urandom, $urandom};
    for (int w = 0; w < 3; w++) begin
      write(8'(4 + w), enables[32*w +: 32]);
    end
    enables = enables & ((96'd1 << N_CTX) - 96'd1);
    for (int w = 0; w < 3; w++) begin
      read_check(8'(4 + w), enables[32*w +: 32], "CTX_ENABLE");
    end
    if (ctx_enable !== enables[N_CTX-1:0]) begin
      fail("ctx_enable port");
    end

    // Write unmapped and read-only
    write(8'h00, 32'h1234_5678);
    write(8'h03, 32'h1234_5678);
    write(8'h08, 32'h1234_5678);
    write(8'h80, 32'h1234_5678);
    read_check(8'h00, 32'(N_CTX), "INFO after write");
    read_check(8'h01, 32'h23, "PL_CREDIT_LIMIT after unmapped writes");
    read_check(8'h03, REVISION, "REVISION after write");
    read_check(8'h08, 32'd1024, "FREE_CELLS after write");
    $display("%0t: read-write registers checked", $time);

    // Count and clear events
    for (int i = 0; i < 8; i++) begin
      pulse_events(8'd1 << i, 10 + i);
    end
    pulse_events(8'hff, 5);
    for (int i = 0; i < 8; i++) begin
      read_check(8'(8'h10 + i), 32'(15 + i), "counter");
    end
    for (int i = 0; i < 8; i++) begin
      write(8'(8'h10 + i), 32'h0);
    end
    for (int i = 0; i < 8; i++) begin
      read_check(8'(8'h10 + i), 32'd0, "counter cleared");
    end

    // Saturate the counters
    pulse_events(8'hff, 65540);
    for (int i = 0; i < 3; i++) begin
      read_check(8'(8'h10 + i), 32'd65540, "32-bit counter");
    end
    for (int i = 3; i < 8; i++) begin
      read_check(8'(8'h10 + i), 32'hffff, "16-bit counter saturated");
    end
    write(8'h13, 32'h0);
    read_check(8'h13, 32'd0, "DROP_CTX cleared");

    // Read a counting counter
    hold_max = 6;
    fork
      pulse_events(8'h01, 3000);
      begin
        repeat (20) begin
          raise(1'b0, 8'h10, 32'h0);
          complete(rdata);
        end
      end
    join
    hold_max = 0;
    read_check(8'h14, 32'hffff, "DROP_PSN still saturated");
    $display("%0t: counters checked", $time);

    // Reset in every phase
    for (int phase = 0; phase < 5; phase++) begin
      for (int domain = 0; domain < 3; domain++) begin
        for (int length = 0; length < (domain == 0 ? 3 : 2); length++) begin
          reset_in_phase(phase, domain, length, 1'b1, 1'b0);
          reset_in_phase(phase, domain, length, 1'b0, 1'b0);
          if (domain != 1) begin
            reset_in_phase(phase, domain, length, 1'b1, 1'b1);
            reset_in_phase(phase, domain, length, 1'b0, 1'b1);
          end
        end
      end
    end
    $display("%0t: %0d reset scenarios run, %0d phase 3 writes carried out again after a reset of clk_core alone", $time,
             scenarios, phase3_replays);

    // Replay across a clk_core reset
    replay_stale_write(3, 1'b0);
    replay_stale_write(40, 1'b0);
    replay_stale_write(3, 1'b1);
    replay_stale_write(100, 1'b1);
    stale_read(3);
    stale_read(40);
    completed_write(3);
    completed_write(40);
    $display("%0t: %0d replay cases run", $time, replay_cases);

    $display("accesses %0d, checked reads %0d, scenarios %0d, replay cases %0d, errors %0d",
             accesses, checks, scenarios, replay_cases, errors);
    if (errors == 0 && scenarios == 120 && checks > 100 && replay_cases == 8) begin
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
