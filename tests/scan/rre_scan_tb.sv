// Scan chain flush

module rre_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Shift mode of the interface specification: both clocks 100 MHz in phase
  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 32;

  // Longest chain searched, and bits compared beyond it in each pattern
  localparam int MAX_LENGTH = 1024;
  localparam int MARGIN = 256;
  localparam int PATTERN_CYCLES = MAX_LENGTH + MARGIN;
  localparam int CYCLES = 2 * PATTERN_CYCLES;

  // Clocks and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // Outputs of the block, unused in shift
  logic         in_ready;
  logic         eg_valid;
  logic         eg_vc;
  logic [511:0] eg_data;
  logic [6:0]   eg_ctx;
  logic [6:0]   eg_bytes;
  logic         eg_last;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Scan
  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  rre dut (
    .clk_core   (clk),
    .clk_reg    (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_data    (512'd0),
    .in_ctx     (7'd0),
    .in_psn     (24'd0),
    .in_bytes   (7'd0),
    .in_last    (1'b0),
    .in_ready   (in_ready),
    .eg_valid   (eg_valid),
    .eg_vc      (eg_vc),
    .eg_data    (eg_data),
    .eg_ctx     (eg_ctx),
    .eg_bytes   (eg_bytes),
    .eg_last    (eg_last),
    .eg_crd_pl  (1'b0),
    .eg_crd_cpl (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) clk = !clk;

  // Bits shifted in and seen at scan_out, per chain and cycle
  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [CHAINS-1:0] seen_out [CYCLES];
  int                length [CHAINS];
  logic              inversion [CHAINS];

  // Step a xorshift generator, so both patterns are the same on any simulator
  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Find the lag and inversion that explain the first pattern
  function automatic bit derive(int chain, output int lag, output logic invert);
    for (int candidate = 1; candidate <= MAX_LENGTH; candidate++) begin
      bit ok;
      if ($isunknown(seen_out[candidate][chain])) begin
        continue;
      end
      invert = seen_out[candidate][chain] ^ shifted_in[0][chain];
      ok = 1'b1;
      for (int t = candidate; t < PATTERN_CYCLES; t++) begin
        if (seen_out[t][chain] !== (shifted_in[t - candidate][chain] ^ invert)) begin
          ok = 1'b0;
          break;
        end
      end
      if (ok) begin
        lag = candidate;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int          failures;
    int          mismatches;
    int          shortest;
    int          longest;

    $timeformat(-9, 3, " ns", 0);
    $display("scan_flush: %0d chains, %0d cycles a pattern, lengths up to %0d", CHAINS, PATTERN_CYCLES, MAX_LENGTH);

    // Seed the first pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h9e37_79b9;
    end

    // Shift both patterns: drive after each edge, sample before the next
    @(posedge clk);
    #(1.0);
    for (int t = 0; t < CYCLES; t++) begin
      if (t == PATTERN_CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          state[chain] = 32'hc001_d00d ^ (32'(chain) * 32'h85eb_ca6b);
        end
        $display("scan_flush: %0t: second pattern starts", $realtime);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][7];
      end
      shifted_in[t] = scan_in;
      #(SHIFT_PERIOD - 2.0);
      seen_out[t] = scan_out;
      @(posedge clk);
      #(1.0);
    end

    // Derive each chain from the first pattern
    failures = 0;
    shortest = MAX_LENGTH + 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!derive(chain, length[chain], inversion[chain])) begin
        $error("chain %0d: no length up to %0d explains scan_out (bit %b after %0d cycles)",
               chain, MAX_LENGTH, seen_out[MAX_LENGTH][chain], MAX_LENGTH);
        failures++;
        length[chain] = 0;
        continue;
      end
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Check the second pattern against each derived chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        continue;
      end
      mismatches = 0;
      for (int t = PATTERN_CYCLES + length[chain]; t < CYCLES; t++) begin
        if (seen_out[t][chain] !== (shifted_in[t - length[chain]][chain] ^ inversion[chain])) begin
          mismatches++;
        end
      end
      $display("scan_flush: chain %0d length %0d inversion %0d second_pattern_mismatches %0d",
               chain, length[chain], inversion[chain], mismatches);
      if (mismatches > 0) begin
        $error("chain %0d: second pattern differs on %0d of %0d cycles", chain, mismatches,
               CYCLES - PATTERN_CYCLES - length[chain]);
        failures++;
      end
    end

    $display("scan_flush: shortest %0d, longest %0d flops, %0d chains failed", shortest, longest, failures);
    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $error("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule
