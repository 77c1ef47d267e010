// Slice unit test

module tb_slice;

  parameter int SLICE = 0;
  localparam int EDGES = 20000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         wr_load = 1'b0;
  logic [1:0]   wr_bank = '0;
  logic [7:0]   wr_index = '0;
  logic [127:0] wr_data = '0;
  logic         rd_load = 1'b0;
  logic [1:0]   rd_bank = '0;
  logic [7:0]   rd_index = '0;
  logic         cpl_sel = 1'b0;
  logic [127:0] cpl_data = '0;
  logic [127:0] eg_data;

  rre_slice #(.SLICE(SLICE)) dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .wr_load  (wr_load),
    .wr_bank  (wr_bank),
    .wr_index (wr_index),
    .wr_data  (wr_data),
    .rd_load  (rd_load),
    .rd_bank  (rd_bank),
    .rd_index (rd_index),
    .cpl_sel  (cpl_sel),
    .cpl_data (cpl_data),
    .eg_data  (eg_data)
  );

  always #1 clk = !clk;

  // Model memory and expectations
  logic [127:0] mem [4][256];
  bit           known [4][256];
  logic [127:0] expect_data [EDGES + 4];
  bit           expect_valid [EDGES + 4];
  int           errors;
  int           checked;
  int           bank_changes;
  int           completions;

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    int           edge_count;
    bit           pend_write;
    int           pend_bank;
    int           pend_index;
    logic [127:0] pend_data;
    bit           pend_read;
    int           read_bank;
    int           read_index;
    bit           c_read;
    int           c_bank;
    logic [127:0] c_data;
    int           last_bank;

    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 256; i++) begin
        known[b][i] = 1'b0;
      end
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    edge_count = 0;
    pend_write = 1'b0;
    pend_read = 1'b0;
    c_read = 1'b0;
    last_bank = -1;

    // Drive and account each edge
    while (edge_count < EDGES) begin
      wr_load = $urandom_range(99) < 70;
      wr_bank = 2'($urandom_range(3));
      wr_index = 8'($urandom_range(edge_count < 2000 ? 15 : 255));
      wr_data = random_data();
      // Read written cells, other bank
      rd_load = 1'b0;
      rd_bank = 2'($urandom_range(3));
      rd_index = 8'($urandom_range(15));
      if ($urandom_range(99) < 80 && known[rd_bank][rd_index] && !(wr_load && wr_bank == rd_bank)) begin
        rd_load = 1'b1;
      end
      cpl_sel = $urandom_range(99) < 10;
      cpl_data = random_data();

      @(posedge clk);
      edge_count++;

      // Expect E register load
      expect_valid[edge_count] = 1'b1;
      if (cpl_sel) begin
        expect_data[edge_count] = SLICE == 0 ? cpl_data : '0;
        completions++;
      end else if (c_read) begin
        expect_data[edge_count] = c_data;
      end else begin
        expect_data[edge_count] = '0;
      end

      // Model macro read at C
      c_read = pend_read;
      if (pend_read) begin
        c_data = mem[read_bank][read_index];
        if (last_bank >= 0 && last_bank != read_bank) begin
          bank_changes++;
        end
        last_bank = read_bank;
      end

      // Model macro write at W
      if (pend_write) begin
        mem[pend_bank][pend_index] = pend_data;
        known[pend_bank][pend_index] = 1'b1;
      end

      // Load write and address registers
      pend_write = wr_load;
      pend_bank = wr_bank;
      pend_index = wr_index;
      pend_data = wr_data;
      pend_read = rd_load;
      read_bank = rd_bank;
      read_index = rd_index;

      // Compare after edge
      @(negedge clk);
      if (eg_data !== expect_data[edge_count]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR edge %0d: eg_data %h, expected %h", edge_count, eg_data, expect_data[edge_count]);
        end
      end
      checked++;
    end

    $display("slice %0d: checked %0d edges, %0d bank changes between reads, %0d completions, errors %0d",
             SLICE, checked, bank_changes, completions, errors);
    if (errors == 0 && bank_changes > 1000) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
