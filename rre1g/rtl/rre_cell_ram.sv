// Cell-store memory wrapper

module rre_cell_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Hold the macro off during scan shift
  logic ce_func;
  logic we_func;

  assign ce_func = ce & !scan_en;
  assign we_func = we & !scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_func),
    .we_in   (we_func),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
