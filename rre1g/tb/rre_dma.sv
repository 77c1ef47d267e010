// DMA write engine model

module rre_dma (
  input  logic clk,
  input  logic clear,
  input  logic active,
  input  logic eg_valid,
  input  logic eg_vc,
  output logic eg_crd_pl,
  output logic eg_crd_cpl
);

  timeunit 1ns;
  timeprecision 1ps;

  // Output delay after the clock edge, so that no input of the block changes on a clock edge
  localparam real DRIVE_SKEW = 0.1;

  // Return latency D and buffer size of each virtual channel
  int  delay [2] = '{2, 2};
  int  extra [2] = '{0, 0};
  int  capacity [2] = '{16, 16};
  bit  hold [2] = '{0, 0};
  bit  stray [2] = '{0, 0};
  bit  stray_force [2] = '{0, 0};
  bit  release_one [2] = '{0, 0};
  logic stray_out [2] = '{0, 0};

  // Buffered beats and their credit due edges
  longint due [2][$];
  int     occupancy [2] = '{0, 0};
  longint now = 0;
  longint last_due [2] = '{0, 0};

  // Pseudo-random source
  logic [31:0] rng = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void seed(logic [31:0] value);
    rng = (value == 0) ? 32'h9E37_79B9 : value;
    void'(next_random());
  endfunction

  // Empty the buffers, as the block's reset does
  function automatic void reset_buffers();
    for (int vc = 0; vc < 2; vc++) begin
      due[vc].delete();
      occupancy[vc] = 0;
      stray[vc] = 0;
      release_one[vc] = 0;
    end
  endfunction

  function automatic int waiting(int vc);
    return due[vc].size();
  endfunction

  initial begin
    eg_crd_pl = 1'b0;
    eg_crd_cpl = 1'b0;
  end

  // Take beats and return one credit a cycle for each channel
  always @(posedge clk) begin
    logic [1:0] pulse;
    logic [1:0] marked;
    pulse = 2'b00;
    marked = 2'b00;

    // Empty the buffers on every edge that samples the block's reset
    if (clear) begin
      reset_buffers();
    end
    if (active && !clear && eg_valid) begin
      int vc;
      longint when;
      vc = int'(eg_vc);
      occupancy[vc]++;
      if (occupancy[vc] > capacity[vc]) begin
        $display("ERROR dma: channel %0d buffer overrun, %0d beats held, room for %0d", vc, occupancy[vc], capacity[vc]);
        $display("BENCH FAIL");
        $finish;
      end
      when = now + longint'(delay[vc]);
      if (extra[vc] > 0) begin
        when = when + longint'(next_random() % 32'(extra[vc] + 1));
      end
      if (when <= last_due[vc]) begin
        when = last_due[vc] + 1;
      end
      last_due[vc] = when;
      due[vc].push_back(when);
    end
    for (int vc = 0; vc < 2; vc++) begin
      logic is_stray;
      is_stray = 1'b0;
      if (stray_force[vc]) begin
        pulse[vc] = 1'b1;
        is_stray = 1'b1;
        stray_force[vc] = 0;
      end else if (!active || clear) begin
        pulse[vc] = 1'b0;
      end else if (stray[vc]) begin
        pulse[vc] = 1'b1;
        is_stray = 1'b1;
        stray[vc] = 0;
      end else if ((!hold[vc] || release_one[vc]) && due[vc].size() != 0 && due[vc][0] <= now) begin
        void'(due[vc].pop_front());
        occupancy[vc]--;
        pulse[vc] = 1'b1;
        release_one[vc] = 0;
      end
      marked[vc] = is_stray;
    end
    now++;
    #(DRIVE_SKEW);
    stray_out[0] = marked[0];
    stray_out[1] = marked[1];
    eg_crd_pl = pulse[0];
    eg_crd_cpl = pulse[1];
  end

endmodule
