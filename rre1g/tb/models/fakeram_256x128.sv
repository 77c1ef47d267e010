// Cell-store macro model

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // Write or read one word
  always_ff @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (we_in === 1'bx || $isunknown(addr_in)))) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // Shift mode (the interface specification, Modes): clk_core runs at 100 MHz only in
  // shift mode, where the memories are disabled; the functional period is 1.1428 ns.
  // Take an edge more than 5 ns after the last as a shift edge.
  realtime last_rise = 0.0;
  bit      risen = 0;

  always @(posedge clk) begin
    if (risen && $realtime - last_rise > 5.0ns && ce_in !== 1'b0) begin
      $error("fakeram_256x128: enabled in shift mode, we_in %b, address %0d", we_in, addr_in);
    end
    risen = 1;
    last_rise = $realtime;
  end

endmodule
