// Netlist with a withdrawn macro shape

module withdrawn_bad (clk, ce, addr, q);
  input clk;
  input ce;
  input [7:0] addr;
  output q;
  wire [255:0] rd;
  wire ce_n;

  INVx1_ASAP7_75t_R u_inv (.A(ce), .Y(ce_n));
  fakeram7_256x256 \u_store.u_macro  (.clk(clk), .ce_in(ce_n), .we_in(1'b0), .addr_in(addr), .wd_in(256'b0), .rd_out(rd));
  BUFx2_ASAP7_75t_R u_buf (.A(rd[0]), .Y(q));
endmodule
