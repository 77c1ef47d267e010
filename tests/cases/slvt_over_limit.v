// Netlist with SLVT on 4 of 10 logic cells

module slvt_over_limit (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire [8:0] n;
  wire [127:0] rd;

  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n[0]), .Y(n[1]));
  NAND2x1_ASAP7_75t_SL u_nand0 (.A(n[1]), .B(b), .Y(n[2]));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L u_inv2 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_L u_inv3 (.A(n[4]), .Y(n[5]));
  AND2x2_ASAP7_75t_R u_and0 (.A(n[5]), .B(a), .Y(n[6]));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_SRAM u_inv4 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n[8]), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  FILLERxp5_ASAP7_75t_R u_fill0 ();
  fakeram_256x128 u_macro (.clk(clk), .ce_in(a), .we_in(1'b0), .addr_in(8'b0), .wd_in(128'b0), .rd_out(rd));
endmodule
