// Register-file macro model, 128 x 64

module fakeregfile_128x64 (
  input  logic             rclk,
  input  logic             wclk,
  input  logic             ren_in,
  input  logic [6:0]       raddr_in,
  output logic [63:0]      rdata_out,
  input  logic             wen_in,
  input  logic [6:0]       waddr_in,
  input  logic [63:0]      wdata_in,
  input  logic [63:0]      wmask_in
);

  logic [63:0] mem [128];

  // Both clocks are tied to one clock, so a read and a write of the same word
  // fall on one edge. The macro's result is then undefined: return unknowns
  // and raise an error.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && raddr_in == waddr_in) begin
      rdata_out <= 'x;
      $error("fakeregfile_128x64: read and write of word %0d on one edge", raddr_in);
    end else if (ren_in === 1'bx || (ren_in === 1'b1 && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Write under the bit mask
  always_ff @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && $isunknown(waddr_in))) begin
      for (int i = 0; i < 128; i++) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Shift mode (the interface specification, Modes): clk_core runs at 100 MHz only in
  // shift mode, where the memories are disabled; the functional period is 1.1428 ns.
  // Take an edge more than 5 ns after the last as a shift edge.
  realtime last_rclk = 0.0;
  realtime last_wclk = 0.0;
  bit      rclk_risen = 0;
  bit      wclk_risen = 0;

  always @(posedge rclk) begin
    if (rclk_risen && $realtime - last_rclk > 5.0ns && ren_in !== 1'b0) begin
      $error("fakeregfile_128x64: read enabled in shift mode, word %0d", raddr_in);
    end
    rclk_risen = 1;
    last_rclk = $realtime;
  end

  always @(posedge wclk) begin
    if (wclk_risen && $realtime - last_wclk > 5.0ns && wen_in !== 1'b0) begin
      $error("fakeregfile_128x64: write enabled in shift mode, word %0d", waddr_in);
    end
    wclk_risen = 1;
    last_wclk = $realtime;
  end

endmodule
