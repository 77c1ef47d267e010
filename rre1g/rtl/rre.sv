// Read response engine

module rre #(
  parameter int N_CTX = 74
) (
  // clocks and reset
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_n,

  // ingress, from the receive transport
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [6:0]   in_ctx,
  input  logic [23:0]  in_psn,
  input  logic [6:0]   in_bytes,
  input  logic         in_last,
  output logic         in_ready,

  // egress, to the DMA write engine
  output logic         eg_valid,
  output logic         eg_vc,
  output logic [511:0] eg_data,
  output logic [6:0]   eg_ctx,
  output logic [6:0]   eg_bytes,
  output logic         eg_last,
  input  logic         eg_crd_pl,
  input  logic         eg_crd_cpl,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  // scan_in is stitched to the chains in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // resets
  logic                   rst_core_sync;
  logic                   rst_core;
  logic                   rst_reg;

  // registers
  logic [7:0]             pl_limit;
  logic [7:0]             cpl_limit;
  logic                   pl_stopped;
  logic [N_CTX-1:0]       ctx_enable;
  logic [10:0]            free_cells_q;

  // ingress
  logic                   push;
  logic [6:0]             push_ctx;
  logic [23:0]            push_psn;
  logic [6:0]             push_bytes;
  logic                   push_last;
  logic                   push_err;
  logic                   push_fresh;
  logic [511:0]           push_data;
  logic [31:0]            push_entry;
  logic                   hint_valid;
  logic [6:0]             hint_ctx;
  logic [N_CTX-1:0]       abort_set;
  logic                   ev_drop_ctx;
  logic                   ev_drop_psn;

  // allocation and free lists
  logic                   alloc_ok;
  logic [1:0]             alloc_bank;
  logic [3:0]             pop_avail;
  logic [3:0][7:0]        pop_index;
  logic [3:0][8:0]        free_count;
  logic [7:0]             alloc_index;
  logic                   free_push;
  logic [9:0]             free_cell;

  // context table
  logic [N_CTX-1:0][10:0] ctx_count;
  logic [N_CTX-1:0]       ctx_filled;
  logic [N_CTX-1:0][31:0] ctx_head;
  logic [N_CTX-1:0][23:0] ctx_psn;
  logic [N_CTX-1:0][31:0] ctx_total;
  logic [N_CTX-1:0]       ctx_busy;
  logic [N_CTX-1:0]       ctx_abort;
  logic [N_CTX-1:0]       ctx_quiet;
  logic                   link_wr;
  logic [9:0]             link_wr_cell;
  logic [31:0]            link_wr_entry;
  logic                   link_full;

  // drain
  logic                   grant;
  logic [6:0]             grant_ctx;
  logic                   pop;
  logic [6:0]             pop_ctx;
  logic                   wb;
  logic [6:0]             wb_ctx;
  logic                   wb_head_load;
  logic [31:0]            wb_head;
  logic [23:0]            wb_psn;
  logic [31:0]            wb_total;
  logic                   wb_abort;
  logic                   rd_go;
  logic                   rd_first;
  logic [31:0]            rd_head;
  logic [31:0]            rd_entry;
  logic [31:0]            rd_next;
  logic                   l_valid;
  logic [6:0]             l_ctx;
  logic [9:0]             l_cell;
  logic [6:0]             l_bytes;
  logic                   l_last;

  // egress
  logic                   pl_credit;
  logic                   cpl_credit;
  logic                   cq_room;
  logic                   cq_ready;
  logic                   pl_take;
  logic                   cpl_take;
  logic                   cq_push;
  logic [6:0]             cq_ctx;
  logic [23:0]            cq_psn;
  logic [31:0]            cq_total;
  logic [1:0]             cq_status;
  logic                   cpl_sel;
  logic [127:0]           cpl_data;
  logic                   abort_sent;
  logic [6:0]             abort_sent_ctx;
  logic [7:0]             pl_outstanding;
  logic [7:0]             cpl_outstanding;
  logic [4:0]             cq_level;
  logic                   ev_out_cell;
  logic                   ev_cpl_sent;
  logic                   ev_stray_pl;
  logic                   ev_stray_cpl;

  // Synchronise the reset into each domain
  rre_reset_sync u_reset_core (
    .clk   (clk_core),
    .rst_n (rst_n),
    .rst   (rst_core_sync)
  );

  // Hold clk_core logic in reset one edge after the synchroniser. The ingress
  // ready is held by both stages, so in_ready is low on every edge at which a
  // clk_core register is in reset or is about to enter it.
  always_ff @(posedge clk_core) begin
    rst_core <= rst_core_sync;
  end

  rre_reset_sync u_reset_reg (
    .clk   (clk_reg),
    .rst_n (rst_n),
    .rst   (rst_reg)
  );

  // Register port
  rre_regs #(
    .N_CTX (N_CTX)
  ) u_regs (
    .clk_reg          (clk_reg),
    .reg_rst          (rst_reg),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_core         (clk_core),
    .core_rst         (rst_core),
    .pl_credit_limit  (pl_limit),
    .cpl_credit_limit (cpl_limit),
    .ctx_enable       (ctx_enable),
    .free_cells       (free_cells_q),
    .pl_outstanding   (pl_outstanding),
    .cpl_outstanding  (cpl_outstanding),
    .cpl_queue_level  (cq_level),
    .ev_in_cell       (push),
    .ev_out_cell      (ev_out_cell),
    .ev_cpl_sent      (ev_cpl_sent),
    .ev_drop_ctx      (ev_drop_ctx),
    .ev_drop_psn      (ev_drop_psn),
    .ev_abort         (cq_push && cq_status == 2'd2),
    .ev_stray_pl      (ev_stray_pl),
    .ev_stray_cpl     (ev_stray_cpl)
  );

  // Ingress
  rre_in #(
    .N_CTX (N_CTX)
  ) u_in (
    .clk         (clk_core),
    .rst         (rst_core),
    .ready_rst   (rst_core_sync),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ctx      (in_ctx),
    .in_psn      (in_psn),
    .in_bytes    (in_bytes),
    .in_last     (in_last),
    .in_ready    (in_ready),
    .ctx_enable  (ctx_enable),
    .ctx_abort   (ctx_abort),
    .ctx_quiet   (ctx_quiet),
    .abort_set   (abort_set),
    .alloc_ok    (alloc_ok),
    .link_full   (link_full),
    .push        (push),
    .push_ctx    (push_ctx),
    .push_psn    (push_psn),
    .push_bytes  (push_bytes),
    .push_last   (push_last),
    .push_err    (push_err),
    .push_fresh  (push_fresh),
    .push_data   (push_data),
    .hint_valid  (hint_valid),
    .hint_ctx    (hint_ctx),
    .ev_drop_ctx (ev_drop_ctx),
    .ev_drop_psn (ev_drop_psn)
  );

  // Choose the write bank away from the drain's read
  rre_alloc u_alloc (
    .pop_avail   (pop_avail),
    .free_count  (free_count),
    .avoid_valid (l_valid),
    .avoid_bank  (l_cell[9:8]),
    .alloc_ok    (alloc_ok),
    .alloc_bank  (alloc_bank)
  );

  assign alloc_index = pop_index[alloc_bank];
  assign push_entry  = {push_err, push_psn[12:0], push_last, push_bytes, alloc_bank, alloc_index};

  // Free lists
  for (genvar b = 0; b < 4; b++) begin : g_free
    rre_freelist u_freelist (
      .clk        (clk_core),
      .rst        (rst_core),
      .scan_en    (scan_en),
      .pop_avail  (pop_avail[b]),
      .pop_index  (pop_index[b]),
      .pop        (push && alloc_bank == 2'(b)),
      .push       (free_push && free_cell[9:8] == 2'(b)),
      .push_index (free_cell[7:0]),
      .free_count (free_count[b])
    );
  end

  // Sum the free cells for the status register
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      free_cells_q <= '0;
    end else begin
      free_cells_q <= 11'(free_count[0]) + 11'(free_count[1]) + 11'(free_count[2]) + 11'(free_count[3]);
    end
  end

  // Context table
  rre_ctx #(
    .N_CTX (N_CTX)
  ) u_ctx (
    .clk            (clk_core),
    .rst            (rst_core),
    .push           (push),
    .push_ctx       (push_ctx),
    .push_entry     (push_entry),
    .push_fresh     (push_fresh),
    .push_psn       (push_psn),
    .link_wr        (link_wr),
    .link_wr_cell   (link_wr_cell),
    .link_wr_entry  (link_wr_entry),
    .pop            (pop),
    .pop_ctx        (pop_ctx),
    .grant          (grant),
    .grant_ctx      (grant_ctx),
    .wb             (wb),
    .wb_ctx         (wb_ctx),
    .wb_head_load   (wb_head_load),
    .wb_head        (wb_head),
    .wb_psn         (wb_psn),
    .wb_total       (wb_total),
    .wb_abort       (wb_abort),
    .abort_set      (abort_set),
    .abort_sent     (abort_sent),
    .abort_sent_ctx (abort_sent_ctx),
    .ctx_count      (ctx_count),
    .ctx_filled     (ctx_filled),
    .ctx_head       (ctx_head),
    .ctx_psn        (ctx_psn),
    .ctx_total      (ctx_total),
    .ctx_busy       (ctx_busy),
    .ctx_abort      (ctx_abort),
    .ctx_quiet      (ctx_quiet)
  );

  // Drain
  assign pl_stopped = pl_limit == 8'd0;

  rre_drain #(
    .N_CTX (N_CTX)
  ) u_drain (
    .clk          (clk_core),
    .rst          (rst_core),
    .ctx_count    (ctx_count),
    .ctx_filled   (ctx_filled),
    .ctx_head     (ctx_head),
    .ctx_psn      (ctx_psn),
    .ctx_total    (ctx_total),
    .ctx_busy     (ctx_busy),
    .ctx_abort    (ctx_abort),
    .hint_valid   (hint_valid),
    .hint_ctx     (hint_ctx),
    .pl_credit    (pl_credit),
    .cpl_credit   (cpl_credit),
    .pl_stopped   (pl_stopped),
    .cq_room      (cq_room),
    .cq_ready     (cq_ready),
    .pl_take      (pl_take),
    .cpl_take     (cpl_take),
    .grant        (grant),
    .grant_ctx    (grant_ctx),
    .pop          (pop),
    .pop_ctx      (pop_ctx),
    .wb           (wb),
    .wb_ctx       (wb_ctx),
    .wb_head_load (wb_head_load),
    .wb_head      (wb_head),
    .wb_psn       (wb_psn),
    .wb_total     (wb_total),
    .wb_abort     (wb_abort),
    .rd_go        (rd_go),
    .rd_first     (rd_first),
    .rd_head      (rd_head),
    .rd_entry     (rd_entry),
    .rd_next      (rd_next),
    .l_valid      (l_valid),
    .l_ctx        (l_ctx),
    .l_cell       (l_cell),
    .l_bytes      (l_bytes),
    .l_last       (l_last),
    .cq_push      (cq_push),
    .cq_ctx       (cq_ctx),
    .cq_psn       (cq_psn),
    .cq_total     (cq_total),
    .cq_status    (cq_status)
  );

  // Link memories
  rre_link u_link (
    .clk      (clk_core),
    .rst      (rst_core),
    .scan_en  (scan_en),
    .rd_go    (rd_go),
    .rd_first (rd_first),
    .rd_head  (rd_head),
    .rd_entry (rd_entry),
    .rd_next  (rd_next),
    .wr_valid (link_wr),
    .wr_cell  (link_wr_cell),
    .wr_entry (link_wr_entry),
    .wr_full  (link_full)
  );

  // Egress control
  rre_egress u_egress (
    .clk             (clk_core),
    .rst             (rst_core),
    .eg_crd_pl       (eg_crd_pl),
    .eg_crd_cpl      (eg_crd_cpl),
    .pl_limit        (pl_limit),
    .cpl_limit       (cpl_limit),
    .pl_credit       (pl_credit),
    .cpl_credit      (cpl_credit),
    .cq_room         (cq_room),
    .cq_ready        (cq_ready),
    .pl_take         (pl_take),
    .cpl_take        (cpl_take),
    .cq_push         (cq_push),
    .cq_ctx          (cq_ctx),
    .cq_psn          (cq_psn),
    .cq_total        (cq_total),
    .cq_status       (cq_status),
    .l_valid         (l_valid),
    .l_ctx           (l_ctx),
    .l_cell          (l_cell),
    .l_bytes         (l_bytes),
    .l_last          (l_last),
    .cpl_sel         (cpl_sel),
    .cpl_data        (cpl_data),
    .free_push       (free_push),
    .free_cell       (free_cell),
    .abort_sent      (abort_sent),
    .abort_sent_ctx  (abort_sent_ctx),
    .eg_valid        (eg_valid),
    .eg_vc           (eg_vc),
    .eg_ctx          (eg_ctx),
    .eg_bytes        (eg_bytes),
    .eg_last         (eg_last),
    .pl_outstanding  (pl_outstanding),
    .cpl_outstanding (cpl_outstanding),
    .cq_level        (cq_level),
    .ev_out_cell     (ev_out_cell),
    .ev_cpl_sent     (ev_cpl_sent),
    .ev_stray_pl     (ev_stray_pl),
    .ev_stray_cpl    (ev_stray_cpl)
  );

  // Cell store slices
  for (genvar s = 0; s < 4; s++) begin : g_slice
    rre_slice #(
      .SLICE (s)
    ) u_slice (
      .clk      (clk_core),
      .rst      (rst_core),
      .scan_en  (scan_en),
      .wr_load  (push),
      .wr_bank  (alloc_bank),
      .wr_index (alloc_index),
      .wr_data  (push_data[128*s +: 128]),
      .rd_load  (l_valid),
      .rd_bank  (l_cell[9:8]),
      .rd_index (l_cell[7:0]),
      .cpl_sel  (cpl_sel),
      .cpl_data (s == 0 ? cpl_data : 128'd0),
      .eg_data  (eg_data[128*s +: 128])
    );
  end

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
