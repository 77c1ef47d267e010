// Free-list memory wrapper

module rre_free_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Hold the macro off during scan shift
  logic ren_func;
  logic wen_func;

  assign ren_func = ren & !scan_en;
  assign wen_func = wen & !scan_en;

  // Drive both macro clocks from the one clock
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_func),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen_func),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
