// Link memories and chain loop

module rre_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // read, from the drain
  input  logic        rd_go,
  input  logic        rd_first,
  input  logic [31:0] rd_head,
  output logic [31:0] rd_entry,
  output logic [31:0] rd_next,

  // write behind a tail, from the context table
  input  logic        wr_valid,
  input  logic [9:0]  wr_cell,
  input  logic [31:0] wr_entry,
  output logic        wr_full
);

  // Link entry fields: [9:8] bank, [7:0] index, [31:10] descriptor
  // Candidates for the next L: the two entries of each bank's read word, the forwarded entry, the head
  localparam int CANDIDATES = 10;

  logic [3:0][63:0] ram_rdata;
  logic [1:0]       rd_bank;
  logic [7:0]       rd_index;
  logic [3:0]       ren;
  logic [3:0]       wen;
  logic [1:0]       last_bank_q;
  logic             last_half_q;
  logic             fwd_hit_q;
  logic [31:0]      fwd_entry_q;
  logic [CANDIDATES-1:0]       next_sel;
  logic [CANDIDATES-1:0]       entry_sel;
  logic [CANDIDATES-1:0][31:0] candidate;
  logic [3:0][1:0]  slot_hit;
  logic             fwd_hit;
  logic [31:0]      fwd_entry;

  // write buffer, two entries a bank in a ring; an entry is live while queued and not
  // overwritten by a newer write of the same link entry
  logic [3:0][1:0]       buf_count_q;
  logic [3:0][1:0]       buf_live;
  logic [3:0][1:0][7:0]  buf_index_q;
  logic [3:0][1:0][31:0] buf_entry_q;
  logic [3:0][7:0]       buf_out_index;
  logic [3:0][31:0]      buf_out_entry;

  // List the candidates
  for (genvar b = 0; b < 4; b++) begin : g_candidate
    assign candidate[2 * b]     = ram_rdata[b][31:0];
    assign candidate[2 * b + 1] = ram_rdata[b][63:32];
  end
  assign candidate[8] = fwd_entry_q;
  assign candidate[9] = rd_head;

  // Select from registers only: the entry read at the last L, or its buffered copy
  always_comb begin
    next_sel = '0;
    for (int b = 0; b < 4; b++) begin
      next_sel[2 * b]     = !fwd_hit_q && last_bank_q == 2'(b) && !last_half_q;
      next_sel[2 * b + 1] = !fwd_hit_q && last_bank_q == 2'(b) && last_half_q;
    end
    next_sel[8] = fwd_hit_q;
    entry_sel   = rd_first ? 10'b10_0000_0000 : next_sel;
  end

  always_comb begin
    rd_next  = '0;
    rd_entry = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      rd_next  = rd_next | (candidate[j] & {32{next_sel[j]}});
      rd_entry = rd_entry | (candidate[j] & {32{entry_sel[j]}});
    end
  end

  // Address the next L: the walk's head first, then the successor just read.
  // This is the one single-cycle loop: macro output to macro address.
  assign rd_bank  = rd_entry[9:8];
  assign rd_index = rd_entry[7:0];

  for (genvar b = 0; b < 4; b++) begin : g_ren
    assign ren[b] = rd_go && rd_bank == 2'(b);
  end

  // Find a buffered write to the entry being read. Each candidate is compared on its own,
  // straight from the macro outputs, so that the compare runs beside the select.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        slot_hit[b][k] = 1'b0;
        for (int j = 0; j < CANDIDATES; j++) begin
          slot_hit[b][k] = slot_hit[b][k] | (entry_sel[j] && candidate[j][9:0] == {2'(b), buf_index_q[b][k]});
        end
        slot_hit[b][k] = slot_hit[b][k] && buf_live[b][k];
      end
    end
  end

  always_comb begin
    fwd_hit   = 1'b0;
    fwd_entry = '0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        fwd_hit   = fwd_hit | slot_hit[b][k];
        fwd_entry = fwd_entry | (buf_entry_q[b][k] & {32{slot_hit[b][k]}});
      end
    end
  end

  // Register the read's bank, half and forwarding
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_hit_q <= 1'b0;
    end else if (rd_go) begin
      fwd_hit_q <= fwd_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_go) begin
      last_bank_q <= rd_bank;
      last_half_q <= rd_index[0];
      fwd_entry_q <= fwd_entry;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic             push_b;
    logic             slot_b;
    logic [1:0]       count_q;
    logic             head_q;
    logic [1:0]       shadow_q;
    logic [1:0][7:0]  index_q;
    logic [1:0][31:0] entry_q;

    assign buf_count_q[b]   = count_q;
    assign buf_index_q[b]   = index_q;
    assign buf_entry_q[b]   = entry_q;
    assign buf_out_index[b] = index_q[head_q];
    assign buf_out_entry[b] = entry_q[head_q];

    // Mark the queued entries; the write slot follows from registers alone, so the
    // chain loop's write decision does not reach the buffer's data registers
    assign buf_live[b][0] = (count_q == 2'd2 || (count_q == 2'd1 && !head_q)) && !shadow_q[0];
    assign buf_live[b][1] = (count_q == 2'd2 || (count_q == 2'd1 && head_q)) && !shadow_q[1];
    assign slot_b         = head_q ^ (count_q == 2'd1);

    // Write the oldest buffered entry unless its word is being read
    assign wen[b]  = count_q != 2'd0 && !(ren[b] && rd_index[7:1] == index_q[head_q][7:1]);
    assign push_b  = wr_valid && wr_cell[9:8] == 2'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q  <= '0;
        head_q   <= 1'b0;
        shadow_q <= '0;
      end else begin
        count_q <= count_q - 2'(wen[b]) + 2'(push_b);
        head_q  <= head_q ^ wen[b];
        // Shadow an older queued write of the same link entry; it still reaches the macro first
        if (push_b) begin
          shadow_q[slot_b]  <= 1'b0;
          shadow_q[!slot_b] <= count_q != 2'd0 && index_q[!slot_b] == wr_cell[7:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_b) begin
        index_q[slot_b] <= wr_cell[7:0];
        entry_q[slot_b] <= wr_entry;
      end
    end

    rre_link_ram u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ren     (ren[b]),
      .raddr   (rd_index[7:1]),
      .rdata   (ram_rdata[b]),
      .wen     (wen[b]),
      .waddr   (buf_out_index[b][7:1]),
      .wdata   ({buf_out_entry[b], buf_out_entry[b]}),
      .wmask   (buf_out_index[b][0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
    );
  end

  // Stall ingress while any buffer is full
  always_comb begin
    wr_full = 1'b0;
    for (int b = 0; b < 4; b++) begin
      wr_full = wr_full | (buf_count_q[b] == 2'd2);
    end
  end

endmodule
