// Egress credits, completion queue and control registers

module rre_egress (
  input  logic         clk,
  input  logic         rst,

  // credit returns and limits
  input  logic         eg_crd_pl,
  input  logic         eg_crd_cpl,
  input  logic [7:0]   pl_limit,
  input  logic [7:0]   cpl_limit,

  // slot choice, with the drain
  output logic         pl_credit,
  output logic         cpl_credit,
  output logic         cq_room,
  output logic         cq_ready,
  input  logic         pl_take,
  input  logic         cpl_take,

  // completion entry, queued at A
  input  logic         cq_push,
  input  logic [6:0]   cq_ctx,
  input  logic [23:0]  cq_psn,
  input  logic [31:0]  cq_total,
  input  logic [1:0]   cq_status,

  // L register
  input  logic         l_valid,
  input  logic [6:0]   l_ctx,
  input  logic [9:0]   l_cell,
  input  logic [6:0]   l_bytes,
  input  logic         l_last,

  // completion data at C, to the slices
  output logic         cpl_sel,
  output logic [127:0] cpl_data,

  // freed cell, after its C read
  output logic         free_push,
  output logic [9:0]   free_cell,

  // aborted completion sent
  output logic         abort_sent,
  output logic [6:0]   abort_sent_ctx,

  // egress port control
  output logic         eg_valid,
  output logic         eg_vc,
  output logic [6:0]   eg_ctx,
  output logic [6:0]   eg_bytes,
  output logic         eg_last,

  // status and events
  output logic [7:0]   pl_outstanding,
  output logic [7:0]   cpl_outstanding,
  output logic [4:0]   cq_level,
  output logic         ev_out_cell,
  output logic         ev_cpl_sent,
  output logic         ev_stray_pl,
  output logic         ev_stray_cpl
);

  // Queue depth: 16 entries, four held back for the cells between commit and the queue write
  localparam int CQ_DEPTH = 16;

  // credit registers
  logic        crd_pl_q;
  logic        crd_cpl_q;
  logic [7:0]  pl_out_q;
  logic [7:0]  cpl_out_q;
  logic        pl_return;
  logic        cpl_return;

  // completion queue
  logic [CQ_DEPTH-1:0][6:0]  cq_ctx_q;
  logic [CQ_DEPTH-1:0][23:0] cq_psn_q;
  logic [CQ_DEPTH-1:0][31:0] cq_total_q;
  logic [CQ_DEPTH-1:0][1:0]  cq_status_q;
  logic [3:0]  cq_wr_q;
  logic [3:0]  cq_rd_q;
  logic [4:0]  cq_count_q;
  logic [1:0]  cq_held;
  logic        cq_in_valid_q;
  logic [6:0]  cq_in_ctx_q;
  logic [23:0] cq_in_psn_q;
  logic [31:0] cq_in_total_q;
  logic [1:0]  cq_in_status_q;

  // completion slots between commit and C
  logic        cpl_go_q;
  logic        cpl_l_q;
  logic        cpl_a_q;

  // A and C registers
  logic        a_valid_q;
  logic [6:0]  a_ctx_q;
  logic [9:0]  a_cell_q;
  logic [6:0]  a_bytes_q;
  logic        a_last_q;
  logic        c_valid_q;
  logic        c_cpl_q;
  logic [6:0]  c_ctx_q;
  logic [9:0]  c_cell_q;
  logic [6:0]  c_bytes_q;
  logic        c_last_q;
  logic [23:0] c_psn_q;
  logic [31:0] c_total_q;
  logic [1:0]  c_status_q;

  // eg_* registers
  logic        eg_valid_q;
  logic        eg_vc_q;
  logic [6:0]  eg_ctx_q;
  logic [6:0]  eg_bytes_q;
  logic        eg_last_q;

  // Register the credit returns
  always_ff @(posedge clk) begin
    if (rst) begin
      crd_pl_q  <= 1'b0;
      crd_cpl_q <= 1'b0;
    end else begin
      crd_pl_q  <= eg_crd_pl;
      crd_cpl_q <= eg_crd_cpl;
    end
  end

  // Count credits in use; a return with none outstanding is ignored
  assign pl_return  = crd_pl_q && pl_out_q != 8'd0;
  assign cpl_return = crd_cpl_q && cpl_out_q != 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pl_out_q  <= '0;
      cpl_out_q <= '0;
    end else begin
      pl_out_q  <= pl_out_q + 8'(pl_take) - 8'(pl_return);
      cpl_out_q <= cpl_out_q + 8'(cpl_take) - 8'(cpl_return);
    end
  end

  assign pl_credit    = pl_out_q < pl_limit;
  assign cpl_credit   = cpl_out_q < cpl_limit;
  assign ev_stray_pl  = crd_pl_q && pl_out_q == 8'd0;
  assign ev_stray_cpl = crd_cpl_q && cpl_out_q == 8'd0;

  // Track completion slots from commit to the queue read at C
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_go_q <= 1'b0;
      cpl_l_q  <= 1'b0;
      cpl_a_q  <= 1'b0;
    end else begin
      cpl_go_q <= cpl_take;
      cpl_l_q  <= cpl_go_q;
      cpl_a_q  <= cpl_l_q;
    end
  end

  // Offer a completion only if one is queued beyond those already given slots
  assign cq_held  = 2'(cpl_go_q) + 2'(cpl_l_q) + 2'(cpl_a_q);
  assign cq_ready = cq_count_q > 5'(cq_held);

  // Keep room for this cell and the three between commit and the queue write
  assign cq_room  = cq_count_q <= 5'(CQ_DEPTH - 4);
  assign cq_level = cq_count_q - 5'(cq_held);

  // Register the entry formed at A, then write it into the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      cq_in_valid_q <= 1'b0;
    end else begin
      cq_in_valid_q <= cq_push;
    end
  end

  always_ff @(posedge clk) begin
    if (cq_push) begin
      cq_in_ctx_q    <= cq_ctx;
      cq_in_psn_q    <= cq_psn;
      cq_in_total_q  <= cq_total;
      cq_in_status_q <= cq_status;
    end
  end

  // Read the queue at C
  always_ff @(posedge clk) begin
    if (rst) begin
      cq_wr_q    <= '0;
      cq_rd_q    <= '0;
      cq_count_q <= '0;
    end else begin
      cq_wr_q    <= cq_wr_q + 4'(cq_in_valid_q);
      cq_rd_q    <= cq_rd_q + 4'(cpl_a_q);
      cq_count_q <= cq_count_q + 5'(cq_in_valid_q) - 5'(cpl_a_q);
    end
  end

  always_ff @(posedge clk) begin
    if (cq_in_valid_q) begin
      cq_ctx_q[cq_wr_q]    <= cq_in_ctx_q;
      cq_psn_q[cq_wr_q]    <= cq_in_psn_q;
      cq_total_q[cq_wr_q]  <= cq_in_total_q;
      cq_status_q[cq_wr_q] <= cq_in_status_q;
    end
  end

  // Load the A register
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= l_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l_valid) begin
      a_ctx_q   <= l_ctx;
      a_cell_q  <= l_cell;
      a_bytes_q <= l_bytes;
      a_last_q  <= l_last;
    end
  end

  // Load the C register from the cell or the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid_q <= 1'b0;
      c_cpl_q   <= 1'b0;
    end else begin
      c_valid_q <= a_valid_q;
      c_cpl_q   <= cpl_a_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_a_q) begin
      c_ctx_q    <= cq_ctx_q[cq_rd_q];
      c_psn_q    <= cq_psn_q[cq_rd_q];
      c_total_q  <= cq_total_q[cq_rd_q];
      c_status_q <= cq_status_q[cq_rd_q];
    end else if (a_valid_q) begin
      c_ctx_q   <= a_ctx_q;
      c_cell_q  <= a_cell_q;
      c_bytes_q <= a_bytes_q;
      c_last_q  <= a_last_q;
    end
  end

  // Build the completion entry for slice 0
  assign cpl_sel  = c_cpl_q;
  assign cpl_data = {62'd0, c_status_q, c_total_q, 8'd0, c_psn_q};

  // Free the cell read at C
  assign free_push = c_valid_q;
  assign free_cell = c_cell_q;

  assign abort_sent     = c_cpl_q && c_status_q == 2'd2;
  assign abort_sent_ctx = c_ctx_q;
  assign ev_out_cell    = c_valid_q;
  assign ev_cpl_sent    = c_cpl_q;

  // Load the eg_* registers at E
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid_q <= 1'b0;
    end else begin
      eg_valid_q <= c_valid_q || c_cpl_q;
    end
  end

  // Give zeros in an empty slot, so that no field is unknown after reset
  always_ff @(posedge clk) begin
    eg_vc_q    <= c_cpl_q;
    eg_ctx_q   <= (c_valid_q || c_cpl_q) ? c_ctx_q : 7'd0;
    eg_bytes_q <= c_valid_q ? c_bytes_q : 7'd0;
    eg_last_q  <= c_valid_q && c_last_q;
  end

  assign eg_valid        = eg_valid_q;
  assign eg_vc           = eg_vc_q;
  assign eg_ctx          = eg_ctx_q;
  assign eg_bytes        = eg_bytes_q;
  assign eg_last         = eg_last_q;
  assign pl_outstanding  = pl_out_q;
  assign cpl_outstanding = cpl_out_q;

endmodule
