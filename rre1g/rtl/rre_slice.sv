// Cell-store slice

module rre_slice #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // write, from I1
  input  logic         wr_load,
  input  logic [1:0]   wr_bank,
  input  logic [7:0]   wr_index,
  input  logic [127:0] wr_data,

  // read, from the central L register
  input  logic         rd_load,
  input  logic [1:0]   rd_bank,
  input  logic [7:0]   rd_index,

  // completion, registered centrally at C
  input  logic         cpl_sel,
  input  logic [127:0] cpl_data,

  // egress data register
  output logic [127:0] eg_data
);

  // Completion entries use the low eg_data bits only, which lie in slice 0
  localparam bit CARRIES_CPL = (SLICE == 0);

  // write registers
  logic [3:0]   wr_hot_q;
  logic [7:0]   wr_index_q;
  logic [127:0] wr_data_q;

  // read address copy and read select
  logic [3:0]   rd_hot_q;
  logic [7:0]   rd_index_q;
  logic [3:0]   sel_hot_q;

  // macro outputs and egress data
  logic [127:0] bank_rdata [4];
  logic [127:0] payload;
  logic [127:0] eg_data_d;
  logic [127:0] eg_data_q;

  // Load the write registers at the end of I1
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_hot_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        wr_hot_q[b] <= wr_load && wr_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_load) begin
      wr_index_q <= wr_index;
      wr_data_q  <= wr_data;
    end
  end

  // Load the address copy at A and the read select at C
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_hot_q  <= '0;
      sel_hot_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rd_hot_q[b] <= rd_load && rd_bank == 2'(b);
      end
      sel_hot_q <= rd_hot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      rd_index_q <= rd_index;
    end
  end

  // Address each bank's macro, the write first
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_ce;
    logic       bank_we;
    logic [7:0] bank_addr;

    assign bank_ce   = wr_hot_q[b] | rd_hot_q[b];
    assign bank_we   = wr_hot_q[b];
    assign bank_addr = wr_hot_q[b] ? wr_index_q : rd_index_q;

    rre_cell_ram u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce),
      .we      (bank_we),
      .addr    (bank_addr),
      .wdata   (wr_data_q),
      .rdata   (bank_rdata[b])
    );
  end

  // Select the read bank
  always_comb begin
    payload = '0;
    for (int b = 0; b < 4; b++) begin
      payload = payload | (bank_rdata[b] & {128{sel_hot_q[b]}});
    end
  end

  // Put a completion in place of the payload
  always_comb begin
    if (cpl_sel) begin
      eg_data_d = CARRIES_CPL ? cpl_data : '0;
    end else begin
      eg_data_d = payload;
    end
  end

  // Load the egress data register at E
  always_ff @(posedge clk) begin
    eg_data_q <= eg_data_d;
  end

  assign eg_data = eg_data_q;

endmodule
