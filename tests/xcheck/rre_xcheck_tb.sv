// Unknown outputs after reset

module rre_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Clock periods of the interface specification, Clocks
  localparam real CORE_PERIOD = 1.1428;
  localparam real REG_PERIOD = 10.0;

  // Reset length in clk_reg cycles, and edges for the synchronous reset to act
  localparam int RESET_REG_CYCLES = 8;
  localparam int ACT_EDGES = 4;
  localparam int RUN_CORE_CYCLES = 50;

  // Clocks and reset
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;

  // Ingress
  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic [6:0]   in_ctx = '0;
  logic [23:0]  in_psn = '0;
  logic [6:0]   in_bytes = '0;
  logic         in_last = 1'b0;
  logic         in_ready;

  // Egress
  logic         eg_valid;
  logic         eg_vc;
  logic [511:0] eg_data;
  logic [6:0]   eg_ctx;
  logic [6:0]   eg_bytes;
  logic         eg_last;
  logic         eg_crd_pl = 1'b0;
  logic         eg_crd_cpl = 1'b0;

  // Register port
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Scan
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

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

  // Run the clocks, clk_reg at an odd phase
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #(0.37);
    forever #(REG_PERIOD / 2.0) clk_reg = !clk_reg;
  end

  // Count edges seen with rst_n low
  int core_reset_edges;
  int reg_reset_edges;
  int core_checks;
  int reg_checks;
  int unknowns;
  bit checking;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      core_reset_edges++;
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_n) begin
      reg_reset_edges++;
    end
  end

  // Check the clk_core outputs before each clk_core edge
  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({in_ready, eg_valid, eg_vc, eg_last, eg_ctx, eg_bytes})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("%0t: unknown clk_core output: in_ready %b eg_valid %b eg_vc %b eg_last %b eg_ctx %b eg_bytes %b",
                 $realtime, in_ready, eg_valid, eg_vc, eg_last, eg_ctx, eg_bytes);
        end
      end
    end
  end

  // Check reg_ack before each clk_reg edge
  always @(negedge clk_reg) begin
    if (checking) begin
      reg_checks++;
      if ($isunknown(reg_ack)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("%0t: unknown reg_ack", $realtime);
        end
      end
    end
  end

  // Show the outputs before reset acts
  initial begin
    @(negedge clk_core);
    $display("xcheck: %0t: before reset acts: in_ready %b eg_valid %b eg_vc %b eg_last %b reg_ack %b",
             $realtime, in_ready, eg_valid, eg_vc, eg_last, reg_ack);
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xcheck: rst_n low for %0d clk_reg cycles", RESET_REG_CYCLES);

    // Hold reset until it has acted in both domains
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    if (core_reset_edges < ACT_EDGES || reg_reset_edges < ACT_EDGES) begin
      $error("reset too short: %0d clk_core and %0d clk_reg edges", core_reset_edges, reg_reset_edges);
    end
    checking = 1'b1;
    $display("xcheck: %0t: checking from %0d clk_core and %0d clk_reg edges in reset",
             $realtime, core_reset_edges, reg_reset_edges);

    // Release reset off both clock edges
    @(negedge clk_reg);
    #(1.3);
    rst_n = 1'b1;
    $display("xcheck: %0t: rst_n released", $realtime);

    // Run with idle inputs
    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_reg);
    @(negedge clk_reg);
    #(0.1);
    $display("xcheck: in_ready %b eg_valid %b eg_vc %b eg_last %b eg_ctx %h eg_bytes %h reg_ack %b",
             in_ready, eg_valid, eg_vc, eg_last, eg_ctx, eg_bytes, reg_ack);
    $display("xcheck: %0d clk_core checks, %0d clk_reg checks, %0d unknown", core_checks, reg_checks, unknowns);
    if (unknowns == 0 && core_checks > RUN_CORE_CYCLES && reg_checks > RESET_REG_CYCLES / 2) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
