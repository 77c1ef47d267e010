// Read response engine testbench

module rre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register addresses
  localparam int INFO = 'h00;
  localparam int PL_CREDIT_LIMIT = 'h01;
  localparam int CPL_CREDIT_LIMIT = 'h02;
  localparam int REVISION = 'h03;
  localparam int CTX_ENABLE0 = 'h04;
  localparam int FREE_CELLS = 'h08;
  localparam int PL_OUTSTANDING = 'h09;
  localparam int CPL_OUTSTANDING = 'h0A;
  localparam int CPL_QUEUE_LEVEL = 'h0B;
  localparam int IN_CELLS = 'h10;
  localparam int OUT_CELLS = 'h11;
  localparam int CPL_SENT = 'h12;
  localparam int DROP_CTX = 'h13;
  localparam int DROP_PSN = 'h14;
  localparam int ABORTS = 'h15;
  localparam int STRAY_CRD_PL = 'h16;
  localparam int STRAY_CRD_CPL = 'h17;

  // Completion queue entries and grant-to-egress pipeline depth
  localparam int CPL_QUEUE = 16;
  localparam int CPL_PIPE = 4;

  // Clocks and reset
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;

  // Ingress
  logic         in_valid;
  logic [511:0] in_data;
  logic [6:0]   in_ctx;
  logic [23:0]  in_psn;
  logic [6:0]   in_bytes;
  logic         in_last;
  logic         in_ready;

  // Egress
  logic         eg_valid;
  logic         eg_vc;
  logic [511:0] eg_data;
  logic [6:0]   eg_ctx;
  logic [6:0]   eg_bytes;
  logic         eg_last;
  logic         eg_crd_pl;
  logic         eg_crd_cpl;

  // Register port
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Scan, off outside the shift test
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // Bench state
  string  test_name = "workload";
  string  release_name = "1.3";
  int     seed = 1;
  real    core_period = 1.0;
  real    reg_period = 10.0;
  real    reg_start = 0.0;
  real    reg_ppm = 0.0;
  bit     clocks_set = 0;
  real    last_core_rise = 0.0;
  real    core_step = 1.0;
  real    last_reg_rise = 0.0;
  longint edge_n = 0;
  int     n_ctx = 64;

  // Reset sample histories, newest in bit 0
  logic [7:0] core_hist = '1;
  logic [7:0] reg_hist = '0;
  bit         started = 0;

  // Edges L and H of the last clk_core reset; offers kept through a reset when set
  longint core_low_edge = -1;
  longint core_high_edge = -1;
  bit     keep_offer = 0;

  // Shadow registers
  int          pl_limit = 16;
  int          cpl_limit = 16;
  int          limit_hi [2] = '{16, 16};
  logic [31:0] enable_word [3] = '{0, 0, 0};
  longint      stray_count [2] = '{0, 0};

  // Port counts
  longint xfers = 0;
  longint payload_beats = 0;
  longint cpl_beats = 0;
  longint launched [2] = '{0, 0};
  longint returned [2] = '{0, 0};
  longint cum_ret [2][64];
  bit     cpl_stopped = 0;
  bit     expect_ready = 0;
  bit     zero_check_on = 1;

  // Port checks off from shift mode to the end of the next reset
  bit     judging = 1;

  // Shift-mode clocks: clk_core follows clk_reg at 100 MHz, in phase
  bit     shift_clocks = 0;

  // Ready rule: histories by edge, newest written each edge
  localparam int HIST = 64;
  localparam int READY_DELAY = 5;
  localparam int LINK_BEFORE = 16;
  localparam int LINK_AFTER = 4;
  localparam int READY_OCCUPANCY = 200;
  bit     ready_after [HIST];
  bit     pl_loaded [HIST];
  bit     calm [HIST];
  bit     fresh_wait [128];
  int     fresh_seq [128];
  bit     enable_busy = 0;
  longint enable_busy_until = 0;
  longint ready_checked = 0;

  // Latest port events for the latency measurements
  longint last_xfer_edge = -1;
  longint last_pl_edge = -1;
  int     last_pl_ctx = -1;
  longint last_ret_edge [2] = '{-1, -1};
  longint egress_idle_edges = 0;
  longint last_cpl_edge = -1;

  // Offers and transfers on recent edges, by edge number
  localparam int PORT_HIST = 128;
  bit     offer_hist [PORT_HIST];
  bit     xfer_hist [PORT_HIST];

  // Last pulse placed by core_pulse: rst_n fall and its first clk_core edge
  real    pulse_fall_ns = 0.0;
  real    pulse_first_ns = 0.0;

  // Port windows around a clk_core reset. core_hist[k] holds rst_n as sampled k + 1
  // edges back. Egress beats loaded on edges L to H + lag - 1 are not scored, and
  // returns and beats sampled on those edges do not count.
  int  core_lag = 3;
  wire core_lag_3 = core_lag == 3;
  wire core_quiet = core_lag_3 ? &core_hist[3:0] : &core_hist[2:0];
  wire eg_live = started && judging && core_quiet;
  wire in_live = started && judging && rst_n && (core_lag_3 ? &core_hist[2:0] : &core_hist[1:0]);
  wire dma_live = started && core_quiet;
  wire ready_reset = core_lag_3 ? !(core_hist[2] && core_hist[3]) : !core_hist[2];
  wire logic_reset = core_lag_3 ? !core_hist[2] : !core_hist[1];
  wire eg_reset = core_lag_3 ? !core_hist[3] : !core_hist[2];
  wire eg_first_reset = core_lag_3 ? (!core_hist[3] && core_hist[4]) : (!core_hist[2] && core_hist[3]);
  wire reg_checking = started && judging && !(!reg_hist[2] && reg_hist[3]);

  // Design under test
  rre dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ctx     (in_ctx),
    .in_psn     (in_psn),
    .in_bytes   (in_bytes),
    .in_last    (in_last),
    .in_ready   (in_ready),
    .eg_valid   (eg_valid),
    .eg_vc      (eg_vc),
    .eg_data    (eg_data),
    .eg_ctx     (eg_ctx),
    .eg_bytes   (eg_bytes),
    .eg_last    (eg_last),
    .eg_crd_pl  (eg_crd_pl),
    .eg_crd_cpl (eg_crd_cpl),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Reference model
  rre_model_pkg::rre_model model = new();

  // Bench parts
  rre_transport u_transport (
    .clk      (clk_core),
    .in_ready (in_ready),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_ctx   (in_ctx),
    .in_psn   (in_psn),
    .in_bytes (in_bytes),
    .in_last  (in_last)
  );

  rre_dma u_dma (
    .clk        (clk_core),
    .clear      (!rst_n),
    .active     (dma_live),
    .eg_valid   (eg_valid),
    .eg_vc      (eg_vc),
    .eg_crd_pl  (eg_crd_pl),
    .eg_crd_cpl (eg_crd_cpl)
  );

  rre_reg_driver u_reg (
    .clk       (clk_reg),
    .checking  (reg_checking),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Run clk_reg from a source of its own, 40 to 100 ppm off 10 ns and started at a point
  // of a clk_core period drawn from the seed. The offset keeps the phase between the
  // clocks moving by at least 0.4 ps a clk_reg cycle, also where 10 ns is a whole number
  // of clk_core periods (1.0 and 1.25 ns); +reg_ppm and +reg_start_ns set either figure.
  localparam real REG_NOMINAL = 10.0;
  localparam int  REG_PPM_LOW = 40;
  localparam int  REG_PPM_HIGH = 100;

  function automatic logic [31:0] clock_draw(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Generate the clocks
  initial begin
    int          clock_seed;
    logic [31:0] draw;
    real         half;
    real         next_ns;

    // Draw the start of clk_reg within one clk_core period, and its offset, from the seed
    clock_seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", clock_seed));
    draw = clock_draw(32'(clock_seed) * 32'h2545_F491 + 32'h6A09_E667);
    reg_start = core_period * real'(draw % 32'd1000) / 1000.0;
    draw = clock_draw(draw);
    reg_ppm = real'(REG_PPM_LOW + int'(draw % 32'(REG_PPM_HIGH - REG_PPM_LOW + 1)));
    if (draw[20]) begin
      reg_ppm = -reg_ppm;
    end
    void'($value$plusargs("reg_start_ns=%f", reg_start));
    void'($value$plusargs("reg_ppm=%f", reg_ppm));
    reg_period = REG_NOMINAL * (1.0 + reg_ppm * 1.0e-6);
    clocks_set = 1;

    fork
      forever begin
        if (shift_clocks) begin
          @(clk_reg);
          clk_core = clk_reg;
        end else begin
          #(core_period / 2.0);
          clk_core = ~clk_core;
        end
      end

      // Time each clk_reg edge from the start, so that rounding to 1 ps does not add up
      begin
        half = reg_period / 2.0;
        next_ns = reg_start + half;
        forever begin
          #(next_ns - $realtime);
          clk_reg = ~clk_reg;
          next_ns = next_ns + half;
        end
      end
    join
  end

  // Stop with a verdict
  task automatic fail(string message);
    $display("ERROR at %0.1f ns, edge %0d: %s", $realtime, edge_n, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Name an edge by its place in the last clk_core reset, edges L to H-1
  function automatic string reset_edge_name(longint e);
    if (core_high_edge > core_low_edge && e >= core_high_edge) begin
      return $sformatf("L+%0d and H+%0d, L = %0d, H = %0d", e - core_low_edge, e - core_high_edge, core_low_edge, core_high_edge);
    end
    return $sformatf("L+%0d, L = %0d", e - core_low_edge, core_low_edge);
  endfunction

  // Clear the port-level credit bookkeeping, as a reset of clk_core does
  function automatic void clear_port_state();
    for (int c = 0; c < 128; c++) begin
      fresh_wait[c] = 0;
    end
    for (int vc = 0; vc < 2; vc++) begin
      launched[vc] = 0;
      returned[vc] = 0;
      stray_count[vc] = 0;
      for (int i = 0; i < 64; i++) begin
        cum_ret[vc][i] = 0;
      end
    end
    pl_limit = 16;
    cpl_limit = 16;
    limit_hi[0] = 16;
    limit_hi[1] = 16;
    for (int w = 0; w < 3; w++) begin
      enable_word[w] = '0;
    end
  endfunction

  // Ready rule (the interface specification, Stalls): in_ready is 1 after every edge on
  // which no beat waits. The bench judges only edges on which no reason can hold:
  // - out of reset, no enable write in flight, no beat held back by the model
  // - at most READY_OCCUPANCY cells stored, so each bank of 256 cells has free cells
  //   (the architecture plan, Memories)
  // - no fresh context's first beat still waiting (Fresh contexts, Stalls)
  // - no payload beat loaded from LINK_BEFORE edges before to LINK_AFTER edges after,
  //   so no link read (3 edges before its beat loads, the architecture plan, Pipelines)
  //   can fill the link write buffer
  task automatic check_ready_rule(longint j);
    longint t;
    bit waiting_fresh;
    bit quiet_links;

    // Record this edge's ready, payload and calm state
    ready_after[(j - 1) % HIST] = (in_ready === 1'b1);
    pl_loaded[(j - 1) % HIST] = (eg_valid === 1'b1 && eg_vc === 1'b0);
    waiting_fresh = 0;
    for (int c = 0; c < 128; c++) begin
      waiting_fresh = waiting_fresh | fresh_wait[c];
    end
    calm[j % HIST] = started && judging && rst_n === 1'b1 && (&core_hist[3:0]) && !model.hold
                     && model.occupancy <= READY_OCCUPANCY && !waiting_fresh
                     && !enable_busy && j > enable_busy_until;

    // Judge the edge whose link window has passed
    t = j - READY_DELAY;
    if (t < LINK_BEFORE + 1 || !calm[t % HIST]) begin
      return;
    end
    quiet_links = 1;
    for (longint k = t - LINK_BEFORE; k <= t + LINK_AFTER; k++) begin
      quiet_links = quiet_links && !pl_loaded[k % HIST];
    end
    if (!quiet_links) begin
      return;
    end
    ready_checked++;
    if (!ready_after[t % HIST]) begin
      fail($sformatf("in_ready low after edge %0d, on which no beat could wait", t));
    end
  endtask

  // Watch the clk_core ports on every edge
  always @(posedge clk_core) begin
    longint j;
    j = edge_n;
    last_core_rise = $realtime;

    // Check the outputs held in reset: in_ready after edges L+2 to H+lag-1,
    // eg_valid after edges L+lag to H+lag-1
    if (started && ready_reset && in_ready !== 1'b0) begin
      fail($sformatf("in_ready high after edge %0d (%s), must be 0 after edges L+2 to H+%0d", j - 1, reset_edge_name(j - 1),
                     core_lag - 1));
    end
    if (started && eg_reset && eg_valid !== 1'b0) begin
      fail($sformatf("eg_valid high after edge %0d (%s), must be 0 after edges L+%0d to H+%0d", j - 1, reset_edge_name(j - 1),
                     core_lag, core_lag - 1));
    end

    // Check that no beat transfers on an edge that resets the logic behind in_ready
    if (started && logic_reset && in_valid === 1'b1 && in_ready === 1'b1) begin
      fail($sformatf("beat transferred on edge %0d (%s), on which ingress is in reset (edges L+%0d to H+%0d)", j,
                     reset_edge_name(j), core_lag, core_lag - 1));
    end
    if (started && judging && (^{in_ready, eg_valid}) === 1'bx) begin
      fail("in_ready or eg_valid unknown");
    end

    // Check the idle egress fields
    if (started && judging && zero_check_on && eg_valid === 1'b0 && !eg_first_reset) begin
      if ({eg_vc, eg_ctx, eg_bytes, eg_last} !== '0 || eg_data !== '0) begin
        fail("eg_* fields not 0 while eg_valid is 0");
      end
    end

    // Score the egress beat loaded on the previous edge
    if (eg_live && eg_valid === 1'b1) begin
      int vc;
      longint usable;
      string message;
      vc = int'(eg_vc);
      usable = (j >= 7) ? cum_ret[vc][(j - 7) % 64] : 0;
      if (launched[vc] - usable >= longint'(limit_hi[vc])) begin
        fail($sformatf("VC %0d beat granted with %0d credits outstanding, limit %0d", vc, launched[vc] - usable, limit_hi[vc]));
      end
      launched[vc]++;
      if (vc == 0) begin
        message = model.payload(int'(eg_ctx), eg_data, eg_bytes, eg_last);
        payload_beats++;
        last_pl_edge = j - 1;
        last_pl_ctx = int'(eg_ctx);

        // End a fresh wait once the new read's first cell has left
        if (fresh_wait[eg_ctx] && model.sent_of(int'(eg_ctx)) > fresh_seq[eg_ctx]) begin
          fresh_wait[eg_ctx] = 0;
        end
      end else begin
        message = model.completion(int'(eg_ctx), eg_data, eg_bytes, eg_last);
        cpl_beats++;
        last_cpl_edge = j - 1;

        // End a fresh wait on the edge after its aborted completion loads
        if (eg_data[65:64] == 2'd2) begin
          fresh_wait[eg_ctx] = 0;
        end
      end
      if (message != "") begin
        fail(message);
      end
      if (model.owed_completions() > CPL_QUEUE + CPL_PIPE) begin
        fail($sformatf("%0d completions owed, more than the queue and pipeline hold", model.owed_completions()));
      end
      if (cpl_stopped && model.owed_completions() > CPL_QUEUE) begin
        fail($sformatf("%0d completions owed while none is granted, queue holds 16", model.owed_completions()));
      end
      egress_idle_edges = 0;
    end else begin
      egress_idle_edges++;
    end

    // Count the credit returns sampled on this edge
    for (int vc = 0; vc < 2; vc++) begin
      logic pulse;
      pulse = (vc == 0) ? eg_crd_pl : eg_crd_cpl;
      if (in_live && pulse === 1'b1) begin
        if (u_dma.stray_out[vc]) begin
          stray_count[vc]++;
        end else begin
          returned[vc]++;
          last_ret_edge[vc] = j;
        end
      end
      cum_ret[vc][j % 64] = returned[vc];
    end

    // Check that ingress takes beats while cells are free and nothing else stalls it
    if (expect_ready && in_live && in_valid === 1'b1 && in_ready !== 1'b1 && model.occupancy < 1000) begin
      fail($sformatf("in_ready low with %0d cells stored, no drain and no fresh wait", model.occupancy));
    end

    offer_hist[j % PORT_HIST] = (in_valid === 1'b1);
    xfer_hist[j % PORT_HIST] = (in_valid === 1'b1 && in_ready === 1'b1);

    // Give the beat transferred on this edge to the model
    if (in_live && in_valid === 1'b1 && in_ready === 1'b1) begin
      // Mark a fresh context's first beat, which may wait
      if (int'(in_ctx) < n_ctx && !model.hold && model.enabled[in_ctx] && model.fresh[in_ctx]) begin
        fresh_wait[in_ctx] = 1;
        fresh_seq[in_ctx] = model.stored_cells[in_ctx];
      end
      void'(model.ingress(in_ctx, in_psn, in_bytes, in_last, in_data));
      xfers++;
      last_xfer_edge = j;
    end

    // Forget all state when clk_core first samples the reset
    if (rst_n === 1'b0 && core_hist[0] === 1'b1) begin
      core_low_edge = j;
      if (started) begin
        model.reset_all();
        model.n_ctx = n_ctx;
        u_dma.reset_buffers();
        if (!keep_offer) begin
          u_transport.flush();
        end
        clear_port_state();
      end
    end
    if (rst_n === 1'b1 && core_hist[0] === 1'b0) begin
      core_high_edge = j;
    end

    // Check the ready rule on the edge READY_DELAY edges back
    check_ready_rule(j);

    core_hist <= {core_hist[6:0], rst_n};
    edge_n <= edge_n + 1;
  end

  // Watch the register port's reset rule
  always @(posedge clk_reg) begin
    last_reg_rise = $realtime;
    if (started && !reg_hist[2] && reg_ack !== 1'b0) begin
      fail("reg_ack high while clk_reg is in reset");
    end
    reg_hist <= {reg_hist[6:0], rst_n};
  end

  // Wait for a number of clk_core edges
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Move to a point between edges, away from both clocks
  task automatic between_edges();
    @(negedge clk_core);
  endtask

  // Register requests, carried out one at a time by the register process
  localparam int JOB_READ = 0;
  localparam int JOB_WRITE = 1;
  localparam int JOB_EXPECT = 2;
  localparam int JOB_REST = 3;
  localparam int JOB_SETTLE = 4;
  localparam int JOB_DRAINED = 5;

  rre_model_pkg::rre_reg_queue reg_queue = new();

  task automatic reg_read(int addr, output logic [31:0] value);
    reg_queue.run(JOB_READ, addr, '0, "", value);
  endtask

  task automatic reg_write(int addr, logic [31:0] value);
    logic [31:0] ignored;
    reg_queue.run(JOB_WRITE, addr, value, "", ignored);
  endtask

  task automatic reg_expect(int addr, logic [31:0] expected, string what);
    logic [31:0] ignored;
    reg_queue.run(JOB_EXPECT, addr, expected, what, ignored);
  endtask

  // Read every register against its expected value at rest
  task automatic check_registers_at_rest(string where);
    logic [31:0] ignored;
    reg_queue.run(JOB_REST, 0, '0, where, ignored);
  endtask

  // Wait until every transferred beat is stored or dropped, then compare the counters
  task automatic settle(string where);
    logic [31:0] ignored;
    wait_transport_idle();
    reg_queue.run(JOB_SETTLE, 0, '0, where, ignored);
  endtask

  // Access a register directly, from the register process only
  task automatic direct_access(bit write, int addr, logic [31:0] data, output logic [31:0] value);
    if (write && (addr == PL_CREDIT_LIMIT || addr == CPL_CREDIT_LIMIT)) begin
      int vc;
      vc = (addr == PL_CREDIT_LIMIT) ? 0 : 1;
      if (int'(data[7:0]) > limit_hi[vc]) begin
        limit_hi[vc] = int'(data[7:0]);
      end
    end
    // Apply an enable change before the block can act on it
    if (write && addr >= CTX_ENABLE0 && addr <= CTX_ENABLE0 + 2) begin
      enable_busy = 1;
      apply_write(addr, data);
    end
    u_reg.access(write, 8'(addr), data, value);
    if (write && !(addr >= CTX_ENABLE0 && addr <= CTX_ENABLE0 + 2)) begin
      apply_write(addr, data);
    end

    // End the fresh wait of a context that the write disabled: its beat is dropped
    if (write && addr >= CTX_ENABLE0 && addr <= CTX_ENABLE0 + 2) begin
      for (int i = 0; i < 32; i++) begin
        if (!data[i]) begin
          fresh_wait[32 * (addr - CTX_ENABLE0) + i] = 0;
        end
      end
      enable_busy = 0;
      enable_busy_until = edge_n + 8;
    end
  endtask

  task automatic direct_expect(int addr, logic [31:0] expected, string what);
    logic [31:0] value;
    direct_access(1'b0, addr, '0, value);
    if (value !== expected) begin
      fail($sformatf("register %02h (%s) reads %h, expected %h", addr, what, value, expected));
    end
  endtask

  // Expected value of a register at rest
  function automatic logic [31:0] rest_value(int addr);
    case (addr)
      INFO: return 32'(n_ctx);
      PL_CREDIT_LIMIT: return 32'(pl_limit);
      CPL_CREDIT_LIMIT: return 32'(cpl_limit);
      REVISION: return model.revision;
      CTX_ENABLE0, CTX_ENABLE0 + 1, CTX_ENABLE0 + 2: return enable_word[addr - CTX_ENABLE0];
      FREE_CELLS: return 32'(1024 - model.occupancy);
      STRAY_CRD_PL: return 32'(stray_count[0] > 65535 ? 65535 : stray_count[0]);
      STRAY_CRD_CPL: return 32'(stray_count[1] > 65535 ? 65535 : stray_count[1]);
      default: return model.counter_value(addr);
    endcase
  endfunction

  // Carry out register requests
  initial begin
    static int rest_addrs [19] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06, 'h08, 'h09, 'h0A, 'h0B,
                            'h10, 'h11, 'h12, 'h13, 'h14, 'h15, 'h16, 'h17};
    forever begin
      rre_model_pkg::reg_job_t job;
      logic [31:0] value;
      wait (reg_queue.jobs.size() != 0);
      job = reg_queue.jobs.pop_front();
      value = '0;
      case (job.kind)
        JOB_READ: direct_access(1'b0, job.addr, '0, value);
        JOB_WRITE: direct_access(1'b1, job.addr, job.data, value);
        JOB_EXPECT: direct_expect(job.addr, job.data, job.what);
        JOB_REST: begin
          foreach (rest_addrs[i]) begin
            direct_expect(rest_addrs[i], rest_value(rest_addrs[i]), $sformatf("%s, at rest", job.what));
          end
        end
        JOB_SETTLE: begin
          logic [31:0] stored;
          logic [31:0] by_ctx;
          logic [31:0] by_psn;
          int tries;
          tries = 0;
          forever begin
            direct_access(1'b0, IN_CELLS, '0, stored);
            direct_access(1'b0, DROP_CTX, '0, by_ctx);
            direct_access(1'b0, DROP_PSN, '0, by_psn);
            if (stored == model.counter_value(IN_CELLS) && by_ctx == model.counter_value(DROP_CTX)
                && by_psn == model.counter_value(DROP_PSN)) begin
              break;
            end
            tries++;
            if (tries > 40) begin
              fail($sformatf("%s: IN_CELLS/DROP_CTX/DROP_PSN read %0d/%0d/%0d, model %0d/%0d/%0d", job.what, stored, by_ctx, by_psn,
                             model.counter_value(IN_CELLS), model.counter_value(DROP_CTX), model.counter_value(DROP_PSN)));
            end
          end
        end
        JOB_DRAINED: begin
          direct_expect(FREE_CELLS, 32'd1024, {job.what, ": every cell free after the drain"});
          direct_expect(PL_OUTSTANDING, 32'd0, {job.what, ": payload credits all returned"});
          direct_expect(CPL_OUTSTANDING, 32'd0, {job.what, ": completion credits all returned"});
          direct_expect(CPL_QUEUE_LEVEL, 32'd0, {job.what, ": completion queue empty"});
          for (int a = IN_CELLS; a <= STRAY_CRD_CPL; a++) begin
            direct_expect(a, rest_value(a), {job.what, ": counter after the drain"});
          end
        end
        default: fail("bench: unknown register job");
      endcase
      reg_queue.finish(value);
    end
  end

  // Apply a completed write to the shadows and the model
  task automatic apply_write(int addr, logic [31:0] value);
    if (addr == PL_CREDIT_LIMIT || addr == CPL_CREDIT_LIMIT) begin
      int vc;
      vc = (addr == PL_CREDIT_LIMIT) ? 0 : 1;
      if (vc == 0) begin
        pl_limit = int'(value[7:0]);
      end else begin
        cpl_limit = int'(value[7:0]);
      end
      fork
        begin
          int settle_vc;
          int target;
          settle_vc = vc;
          target = int'(value[7:0]);
          cycles(8);
          if (((settle_vc == 0) ? pl_limit : cpl_limit) == target) begin
            limit_hi[settle_vc] = target;
          end
        end
      join_none
    end else if (addr >= CTX_ENABLE0 && addr <= CTX_ENABLE0 + 2) begin
      int w;
      w = addr - CTX_ENABLE0;
      for (int i = 0; i < 32; i++) begin
        int c;
        c = 32 * w + i;
        if (c < n_ctx && value[i] != enable_word[w][i]) begin
          model.set_enable(c, value[i]);
        end
      end
      for (int i = 0; i < 32; i++) begin
        if (32 * w + i < n_ctx) begin
          enable_word[w][i] = value[i];
        end
      end
    end else if (addr >= IN_CELLS && addr <= ABORTS) begin
      model.clear_counter(addr);
    end else if (addr == STRAY_CRD_PL) begin
      stray_count[0] = 0;
    end else if (addr == STRAY_CRD_CPL) begin
      stray_count[1] = 0;
    end
  endtask

  task automatic set_limits(int pl, int cpl);
    reg_write(PL_CREDIT_LIMIT, 32'(pl));
    reg_write(CPL_CREDIT_LIMIT, 32'(cpl));
  endtask

  task automatic enable_ctx(int c, bit value);
    logic [31:0] word;
    word = enable_word[c / 32];
    word[c % 32] = value;
    reg_write(CTX_ENABLE0 + c / 32, word);
  endtask

  task automatic enable_all();
    for (int w = 0; w < 3; w++) begin
      if (32 * w < n_ctx) begin
        reg_write(CTX_ENABLE0 + w, 32'hFFFF_FFFF);
      end
    end
  endtask

  // Wait until the transport has nothing left to offer
  task automatic wait_transport_idle(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (!u_transport.idle()) begin
      cycles(1);
      waited++;
      if (waited > limit_cycles) begin
        fail("ingress stalled: the transport could not deliver its beats");
      end
    end
  endtask

  // Send everything still stored and check that the store is whole
  task automatic drain(string where, int limit_cycles = 100000);
    int waited;
    u_dma.hold[0] = 0;
    u_dma.hold[1] = 0;
    settle(where);
    waited = 0;
    while (!model.drained() || u_dma.waiting(0) != 0 || u_dma.waiting(1) != 0 || egress_idle_edges < 24) begin
      cycles(1);
      waited++;
      if (waited > limit_cycles) begin
        for (int c = 0; c < 128; c++) begin
          if (model.cells_of(c) != 0 || model.completions_of(c) != 0) begin
            note($sformatf("context %0d still owes %0d cells and %0d completions", c, model.cells_of(c), model.completions_of(c)));
          end
        end
        fail($sformatf("%s: the store did not drain", where));
      end
    end
    begin
      logic [31:0] ignored;
      reg_queue.run(JOB_DRAINED, 0, '0, where, ignored);
    end
    note($sformatf("%s: drained, %0d beats in, %0d payload beats and %0d completions out", where, xfers, payload_beats, cpl_beats));
  endtask

  // Wait until the payload of one context has been sent
  task automatic wait_context_sent(int c, int limit_cycles = 20000);
    int waited;
    wait_transport_idle();
    waited = 0;
    while (model.cells_of(c) != 0 || model.completions_of(c) != 0) begin
      cycles(1);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("context %0d: %0d cells and %0d completions never sent", c, model.cells_of(c), model.completions_of(c)));
      end
    end
  endtask

  // Wait until ingress refuses beats for a while
  task automatic wait_ingress_blocked(int quiet = 64);
    int run;
    int waited;
    run = 0;
    waited = 0;
    while (run < quiet) begin
      cycles(1);
      run = (in_valid && !in_ready) ? run + 1 : 0;
      waited++;
      if (waited > 200000) begin
        fail("ingress never blocked");
      end
    end
  endtask

  // Reset both domains with a pulse of the given length
  task automatic reset_both(real length_ns);
    between_edges();
    #(0.1);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    cycles(4);
    model.n_ctx = n_ctx;
  endtask

  // Reset clk_core alone: a pulse that no clk_reg edge samples
  task automatic reset_core_only();
    @(posedge clk_reg);
    #(2.0);
    rst_n = 1'b0;
    #(4.0);
    rst_n = 1'b1;
    cycles(6);
  endtask

  // Bound the search for a clk_reg edge clear of clk_core. The offset alone moves the
  // phase between the clocks a whole clk_core period in this many clk_reg edges; 64 more
  // cover a ratio of the periods whose phases repeat only after several edges.
  function automatic int phase_cycle_edges();
    real drift;
    drift = reg_period - REG_NOMINAL;
    drift = (drift < 0.0) ? -drift : drift;
    if (drift < 1.0e-6) begin
      return 64;
    end
    return 64 + int'(core_period / drift);
  endfunction

  // Whether a clk_reg edge at this time lies 0.35 ns clear of every clk_core edge
  function automatic bit reg_edge_clear(real reg_ns);
    real offset;
    offset = reg_ns - last_core_rise;
    offset = offset - core_step * $floor(offset / core_step);
    return offset > 0.35 && offset < core_step - 0.35;
  endfunction

  // Wait until one of the next REG_CLEAR_LEAD clk_reg edges is clear of clk_core, and
  // then at least one in every REG_CLEAR_SPAN up to REG_CLEAR_AHEAD edges. Call it before
  // a handshake that a reset of clk_reg alone must meet: near a whole-number ratio of
  // the periods the phase moves by under 1 ps a cycle, and a clear edge can be 2,500
  // edges away.
  localparam int REG_CLEAR_LEAD = 3;
  localparam int REG_CLEAR_SPAN = 10;
  localparam int REG_CLEAR_AHEAD = 40;

  task automatic wait_reg_clear();
    real search_ns;
    int  searched;
    int  bound;
    int  gap;
    bit  ready;
    bound = phase_cycle_edges() + REG_CLEAR_AHEAD;
    search_ns = $realtime;
    searched = 0;
    ready = 0;
    while (!ready) begin
      if (searched == bound) begin
        fail($sformatf("bench: no clk_reg edges clear of clk_core in the next %0d and then every %0d in %0d clk_reg edges from %0.1f ns (clk_core %0.4f ns, clk_reg %0.6f ns)",
                       REG_CLEAR_LEAD, REG_CLEAR_SPAN, searched, search_ns, core_step, reg_period));
      end
      @(posedge clk_reg);
      searched++;
      ready = 1;
      gap = REG_CLEAR_SPAN - REG_CLEAR_LEAD;
      for (int j = 1; j <= REG_CLEAR_AHEAD && ready; j++) begin
        gap = reg_edge_clear($realtime + j * reg_period) ? 0 : gap + 1;
        ready = gap < REG_CLEAR_SPAN;
      end
    end
    note($sformatf("clk_reg edges clear of clk_core in the next %0d and then every %0d, found in %0d of at most %0d clk_reg edges",
                   REG_CLEAR_LEAD, REG_CLEAR_SPAN, searched, bound));
  endtask

  // Reset clk_reg alone: a pulse around one clk_reg edge that no clk_core edge samples
  task automatic reset_reg_only();
    real search_ns;
    real offset;
    int  searched;
    int  bound;
    bit  found;
    bound = phase_cycle_edges();
    search_ns = $realtime;
    searched = 0;
    found = 0;
    while (!found) begin
      if (searched == bound) begin
        fail($sformatf("bench: no clk_reg edge 0.35 ns clear of clk_core in %0d clk_reg edges from %0.1f ns (clk_core %0.4f ns, clk_reg %0.6f ns), so clk_reg cannot be reset alone",
                       searched, search_ns, core_step, reg_period));
      end
      @(posedge clk_reg);
      searched++;
      found = reg_edge_clear($realtime + reg_period);
    end
    offset = $realtime + reg_period - last_core_rise;
    offset = offset - core_step * $floor(offset / core_step);
    note($sformatf("clk_reg reset alone on a clk_reg edge %0.3f ns after clk_core, found in %0d of at most %0d clk_reg edges", offset,
                   searched, bound));
    #(reg_period - 0.15);
    rst_n = 1'b0;
    #(0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_reg);
  endtask

  // Reset clk_core alone from the next clk_core edge on, for at most edges edges,
  // with a pulse that no clk_reg edge samples. The pulse is cut short to end before
  // a clk_reg edge that falls among its edges. Returns the edges it covers, 0 when
  // a clk_reg edge lies too close to the first one. Call it between clk_core edges.
  task automatic core_pulse(int edges, output int covered);
    real first_ns;
    real last_ns;
    real fall_ns;
    real rise_ns;
    real reg_ns;
    real now;
    int  count;
    now = $realtime;
    covered = 0;
    first_ns = last_core_rise + core_step;
    fall_ns = (first_ns - 0.3 > now + 0.01) ? first_ns - 0.3 : now + 0.01;
    if (fall_ns >= first_ns - 0.002) begin
      return;
    end

    // Fall after a clk_reg edge just before the first edge
    reg_ns = last_reg_rise + reg_period;
    while (reg_ns < fall_ns) begin
      reg_ns = reg_ns + reg_period;
    end
    if (reg_ns < first_ns - 0.004) begin
      fall_ns = (reg_ns + first_ns) / 2.0;
      reg_ns = reg_ns + reg_period;
    end else if (reg_ns <= first_ns + 0.004) begin
      return;
    end

    // Rise before the next clk_reg edge
    count = edges;
    while (count > 1 && first_ns + core_step * (count - 1) > reg_ns - 0.004) begin
      count--;
    end
    last_ns = first_ns + core_step * (count - 1);
    rise_ns = last_ns + 0.3;
    if (rise_ns > reg_ns - 0.002) begin
      rise_ns = (last_ns + reg_ns) / 2.0;
    end

    #(fall_ns - now);
    rst_n = 1'b0;
    pulse_fall_ns = $realtime;
    pulse_first_ns = first_ns;
    #(rise_ns - fall_ns);
    rst_n = 1'b1;
    covered = count;
  endtask

  // Place a core_pulse on the next clk_core edge that no clk_reg edge blocks. The clk_reg
  // edges are several clk_core periods apart, so at most one edge in a row is blocked
  // outside shift mode. Call it between clk_core edges.
  localparam int PULSE_TRIES = 8;

  task automatic core_pulse_retry(int edges, output int covered);
    real search_ns;
    search_ns = $realtime;
    for (int tries = 1; tries <= PULSE_TRIES; tries++) begin
      core_pulse(edges, covered);
      if (covered != 0) begin
        return;
      end
      cycles(1);
      between_edges();
    end
    fail($sformatf("bench: no reset of clk_core alone kept clear of clk_reg in %0d tries from %0.1f ns (clk_core %0.4f ns, clk_reg %0.6f ns)",
                   PULSE_TRIES, search_ns, core_step, reg_period));
  endtask

  // Wait for a phase of the register handshake, two clk_reg cycles longer than the
  // requester waits for an acknowledge, so that its own message comes first
  task automatic wait_reg_phase(int phase);
    real search_ns;
    real bound_ns;
    search_ns = $realtime;
    bound_ns = (u_reg.timeout_cycles + 2) * reg_period;
    while (u_reg.phase != phase) begin
      if ($realtime - search_ns > bound_ns) begin
        fail($sformatf("bench: register handshake not in phase %0d within %0.1f ns from %0.1f ns", phase, bound_ns, search_ns));
      end
      @(u_reg.phase or posedge clk_reg);
    end
  endtask

  // Wait for the next credit return of a class after a release
  task automatic wait_credit_return(int vc, longint earlier, int limit_cycles = 64);
    int waited;
    waited = 0;
    while (returned[vc] == earlier) begin
      if (waited == limit_cycles) begin
        fail($sformatf("bench: no VC %0d credit returned within %0d cycles of a release", vc, limit_cycles));
      end
      cycles(1);
      waited++;
    end
  endtask

  // Queue a read on a context and return the PSN after it
  function automatic logic [23:0] send_read(int c, logic [23:0] psn, int cells, int packet_beats = 16, logic [6:0] last_bytes = 7'd64);
    return u_transport.source.push_read(7'(c), psn, cells, packet_beats, last_bytes);
  endfunction

  // Release one held credit so that the block samples it on the edge after next
  task automatic release_one_credit(int vc);
    between_edges();
    u_dma.release_one[vc] = 1;
    cycles(1);
  endtask

  // Pseudo-random source for the tests
  logic [31:0] rng = 32'h0BAD_5EED;

  function automatic logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // Tests
  `include "rre_tests.svh"

  // Run the chosen test
  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("release=%s", release_name));
    if (release_name != "1.1" && release_name != "1.2" && release_name != "1.3") begin
      fail($sformatf("unknown release %s, the bench knows 1.1, 1.2 and 1.3", release_name));
    end
    model.set_release(release_name);
    core_lag = model.core_lag;
    rng = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    void'(next_random());
    u_transport.source.seed(next_random());
    u_dma.seed(next_random());
    model.reset_all();
    wait (clocks_set);
    $display("test %s, seed %0d, clk_core period %0.4f ns, rules of release %s", test_name, seed, core_period, release_name);
    begin
      real first_ns;
      real after_ns;
      first_ns = reg_start + reg_period / 2.0;
      after_ns = first_ns - core_period / 2.0;
      after_ns = after_ns - core_period * $floor(after_ns / core_period);
      $display("clk_reg period %0.6f ns (%0.0f ppm), first rising edge at %0.3f ns, %0.3f ns after a clk_core edge", reg_period,
               reg_ppm, first_ns, after_ns);
    end

    // Watchdog
    limit_ns = 2.0e6;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: no verdict after %0.0f ns", limit_ns));
      end
    join_none

    // Bring the block out of reset, measuring the clk_core period as simulated
    rst_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    cycles(4);
    begin
      real earlier;
      earlier = last_core_rise;
      cycles(1);
      core_step = last_core_rise - earlier;
    end
    started = 1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    cycles(4);
    begin
      logic [31:0] info;
      reg_read(INFO, info);
      n_ctx = int'(info[7:0]);
      if (n_ctx < 48 || n_ctx > 96) begin
        fail($sformatf("INFO reads %0d contexts, outside 48 to 96", n_ctx));
      end
      model.n_ctx = n_ctx;
    end

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "chain": test_chain();
      "store": test_store();
      "credit": test_credit();
      "abort": test_abort();
      "psn": test_psn();
      "regs": test_regs();
      "reset": test_reset();
      "random": test_random();
      "shift": test_shift();
      "d1_abort": test_d1_abort();
      "d1_limits": test_d1_limits();
      "d2_replay": test_d2_replay();
      "d2_ended": test_d2_ended();
      "d3_ready": test_d3_ready();
      "d3_short": test_d3_short();
      "d4_order": test_d4_order();
      "d5_kept": test_d5_kept();
      "d5_quick": test_d5_quick();
      "d6_held": test_d6_held();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("ready rule judged on %0d edges", ready_checked));
    $display("BENCH PASS");
    $finish;
  end

endmodule
