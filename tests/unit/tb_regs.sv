// Register port unit test
`timescale 1ps / 1ps

module tb_regs;

  localparam int N_CTX = 64;
  localparam int CORE_HALF = 571;
  localparam int REG_HALF = 5000;
  localparam int TIMEOUT_CYCLES = 200;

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

  // Check no acknowledge in reset
  logic reg_rst_seen;
  time  core_rst_rise;

  always @(posedge core_rst) core_rst_rise = $time;

  always @(posedge clk_reg) begin
    reg_rst_seen <= reg_rst;
    // clk_reg learns of a core reset through a synchroniser, so allow 3 cycles
    if (core_rst && $time - core_rst_rise > 3 * 2 * REG_HALF && reg_ack) begin
      fail("reg_ack high during a clk_core reset");
    end
  end

  always @(negedge clk_reg) begin
    if (reg_rst_seen && reg_ack !== 1'b0) begin
      fail("reg_ack high after a clk_reg reset edge");
    end
  end

  // Check four-phase protocol
  logic last_ack = 1'b0;
  logic last_req = 1'b0;
  time  last_reset = 0;

  always @(posedge clk_reg) begin
    logic req_at_edge;
    req_at_edge = reg_req;
    if (reg_rst || core_rst) begin
      last_reset = $time;
    end
    #200;
    if (reg_ack && !last_ack && !last_req) begin
      fail("reg_ack rose without a request");
    end
    if (!reg_ack && last_ack && req_at_edge && $time - last_reset > 6 * 2 * REG_HALF) begin
      fail("reg_ack fell while reg_req was high");
    end
    last_ack = reg_ack;
    last_req = reg_req;
  end

  always @(posedge core_rst) last_reset = $time;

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

    // A request still held is a new access after reset. clk_reg learns of a
    // clk_core reset through a synchroniser, so hold the request for a few
    // cycles before looking at reg_ack.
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

    // Access in first cycle
    if (!we) begin
      expect_limit = 8'd16;
    end else if (held || domain == 2) begin
      expect_limit = value;
    end else begin
      expect_limit = 8'd16;
    end
    read_check(8'h01, 32'(expect_limit), what);
    if (pl_credit_limit !== expect_limit) begin
      fail($sformatf("%s: pl_credit_limit %0d, expected %0d", what, pl_credit_limit, expect_limit));
    end
  endtask

  initial begin
    int seed;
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

    // Read reset values
    read_check(8'h00, 32'(N_CTX), "INFO");
    read_check(8'h01, 32'd16, "PL_CREDIT_LIMIT reset");
    read_check(8'h02, 32'd16, "CPL_CREDIT_LIMIT reset");
    read_check(8'h03, 32'd0, "unmapped 0x03");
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
    $display("%0t: %0d reset scenarios run", $time, scenarios);

    $display("accesses %0d, checked reads %0d, scenarios %0d, errors %0d", accesses, checks, scenarios, errors);
    if (errors == 0 && scenarios == 120 && checks > 100) begin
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
