// Register port requester

module rre_reg_driver (
  input  logic        clk,
  input  logic        checking,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // Output delay after the clock edge, so that no input of the block changes on a clock edge
  localparam real DRIVE_SKEW = 0.5;

  // Handshake phase: 0 idle, 1 waiting for ack, 2 holding after ack, 3 waiting for ack to fall
  int phase = 0;
  int hold_after_ack = 0;
  int acks_seen = 0;
  int timeout_cycles = 400;
  longint accesses = 0;

  // Quick requester
  bit quick_start = 0;

  // Times of the last access: reg_ack seen high, reg_req dropped, reg_ack seen low
  real    ack_ns = 0.0;
  real    drop_ns = 0.0;
  real    end_ns = 0.0;
  longint ack_rises = 0;

  // Port history for the checks
  int   req_low_edges = 0;
  logic ack_before = 1'b0;
  logic we_held = 1'b0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Run one four-phase access and return the read data
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    rdata = '0;
    acks_seen = 0;

    // Raise reg_req after the next edge. A quick requester raises it after the
    // edge on which the last access saw reg_ack low, one edge earlier.
    if (!(quick_start && accesses > 0 && $realtime == end_ns)) begin
      @(posedge clk);
    end
    #(DRIVE_SKEW);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    we_held = we;
    phase = 1;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        $display("ERROR at %0.1f ns, register port: no acknowledge for address %h after %0d cycles of clk_reg", $realtime, addr, waited);
        $display("BENCH FAIL");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    acks_seen = 1;
    ack_ns = $realtime;
    phase = 2;

    // Hold the request when a test asks for it, counting fresh acknowledges
    for (int i = 0; i < hold_after_ack; i++) begin
      logic ack_then;
      ack_then = reg_ack;
      @(posedge clk);
      if (reg_ack === 1'b1 && ack_then !== 1'b1) begin
        acks_seen++;
        rdata = reg_rdata;
      end
    end
    #(DRIVE_SKEW);
    reg_req = 1'b0;
    drop_ns = $realtime;
    phase = 3;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        $display("ERROR at %0.1f ns, register port: acknowledge stays high for address %h", $realtime, addr);
        $display("BENCH FAIL");
        $finish;
      end
    end while (reg_ack !== 1'b0);
    end_ns = $realtime;
    phase = 0;
    accesses++;
  endtask

  // Check the acknowledge and read data rules on every edge
  always @(posedge clk) begin
    if (checking) begin
      if (reg_ack === 1'b1 && ack_before !== 1'b1 && req_low_edges >= 8) begin
        $display("ERROR at %0.1f ns, register port: reg_ack rose with reg_req low for %0d cycles", $realtime, req_low_edges);
        $display("BENCH FAIL");
        $finish;
      end
      if (reg_ack !== 1'b1 && reg_rdata !== '0) begin
        $display("ERROR at %0.1f ns, register port: reg_rdata is %h while reg_ack is low", $realtime, reg_rdata);
        $display("BENCH FAIL");
        $finish;
      end
      if (reg_ack === 1'b1 && req_low_edges >= 1 && reg_rdata !== '0) begin
        $display("ERROR at %0.1f ns, register port: reg_rdata is %h after reg_req fell", $realtime, reg_rdata);
        $display("BENCH FAIL");
        $finish;
      end
      if (reg_ack === 1'b1 && we_held && reg_rdata !== '0) begin
        $display("ERROR at %0.1f ns, register port: reg_rdata is %h during a write's acknowledge", $realtime, reg_rdata);
        $display("BENCH FAIL");
        $finish;
      end
    end
    if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
      ack_rises++;
    end
    ack_before <= reg_ack;
    req_low_edges <= reg_req ? 0 : req_low_edges + 1;
  end

endmodule
