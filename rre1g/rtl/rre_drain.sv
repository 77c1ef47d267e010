// Drain arbiter and chain walk

module rre_drain #(
  parameter int N_CTX = 64
) (
  input  logic                   clk,
  input  logic                   rst,

  // context table state
  input  logic [N_CTX-1:0][10:0] ctx_count,
  input  logic [N_CTX-1:0]       ctx_filled,
  input  logic [N_CTX-1:0][31:0] ctx_head,
  input  logic [N_CTX-1:0][23:0] ctx_psn,
  input  logic [N_CTX-1:0][31:0] ctx_total,
  input  logic [N_CTX-1:0]       ctx_busy,
  input  logic [N_CTX-1:0]       ctx_abort,

  // context of the beat in I1
  input  logic                   hint_valid,
  input  logic [6:0]             hint_ctx,

  // egress credit and completion queue
  input  logic                   pl_credit,
  input  logic                   cpl_credit,
  input  logic                   pl_stopped,
  input  logic                   cq_room,
  input  logic                   cq_ready,
  output logic                   pl_take,
  output logic                   cpl_take,

  // context table updates
  output logic                   grant,
  output logic [6:0]             grant_ctx,
  output logic                   pop,
  output logic [6:0]             pop_ctx,
  output logic                   wb,
  output logic [6:0]             wb_ctx,
  output logic                   wb_head_load,
  output logic [31:0]            wb_head,
  output logic [23:0]            wb_psn,
  output logic [31:0]            wb_total,
  output logic                   wb_abort,

  // link memories
  output logic                   rd_go,
  output logic                   rd_first,
  output logic [31:0]            rd_head,
  input  logic [31:0]            rd_entry,
  input  logic [31:0]            rd_next,

  // L register
  output logic                   l_valid,
  output logic [6:0]             l_ctx,
  output logic [9:0]             l_cell,
  output logic [6:0]             l_bytes,
  output logic                   l_last,

  // completion entry, queued at A
  output logic                   cq_push,
  output logic [6:0]             cq_ctx,
  output logic [23:0]            cq_psn,
  output logic [31:0]            cq_total,
  output logic [1:0]             cq_status
);

  // candidate and round-robin pointer
  logic [6:0]       cand_q;
  logic [N_CTX-1:0] cand_hot_q;
  logic [6:0]       pointer_q;
  logic             cpl_first_q;

  // walk
  logic             walk_q;
  logic [6:0]       walk_ctx_q;
  logic [5:0]       walk_left_q;

  // L at the next edge
  logic             go_q;
  logic             go_first_q;
  logic             go_abort_q;
  logic             go_end_q;

  // grant register
  logic [31:0]      g_head_q;
  logic [23:0]      g_psn_q;
  logic [31:0]      g_total_q;

  // L register
  logic             l_slot_q;
  logic             l_abort_q;
  logic             l_first_q;
  logic [6:0]       l_ctx_q;
  logic [31:0]      l_entry_q;
  logic [23:0]      l_psn_q;
  logic [31:0]      l_total_q;

  // write-back
  logic             dry_q;
  logic             wbc_valid_q;
  logic [6:0]       wbc_ctx_q;
  logic             wbc_dry_q;
  logic             wbc_abort_q;
  logic             wb_valid_q;
  logic [6:0]       wb_ctx_q;
  logic [31:0]      wb_head_q;
  logic             wb_dry_q;
  logic             wb_abort_q;

  // read totals at A
  logic [23:0]      run_psn_q;
  logic [31:0]      run_total_q;

  logic [N_CTX-1:0] nonzero;
  logic [N_CTX-1:0] eligible;
  logic [N_CTX-1:0] cand_hot;
  logic [N_CTX-1:0] walk_hot;
  logic [N_CTX-1:0] waiting;
  logic             after_pointer_found;
  logic [6:0]       after_pointer_index;
  logic             after_cand_found;
  logic [6:0]       after_cand_index;
  logic             next_found;
  logic [6:0]       next_index;
  logic             pick_found;
  logic [6:0]       pick_index;
  logic             cand_busy;
  logic             cand_nonzero;
  logic             cand_abort;
  logic             cand_ok;
  logic             pass;
  logic             moved;
  logic [10:0]      cand_count;
  logic [31:0]      cand_head;
  logic [23:0]      cand_psn;
  logic [31:0]      cand_total;
  logic [6:0]       snap;
  logic [10:0]      walk_count;
  logic             pl_ready;
  logic             cpl_ready;
  logic             take_pl;
  logic             take_cpl;
  logic             cont;
  logic             stop;
  logic             dry_now;
  logic [23:0]      base_psn;
  logic [31:0]      base_total;
  logic [12:0]      cell_psn_low;
  logic             psn_carry;
  logic [23:0]      cell_psn;
  logic [31:0]      sum_total;

  // Find the lowest set bit by a tree of halves
  function automatic logic [7:0] first_set(input logic [127:0] vector);
    logic [127:0]     found;
    logic [127:0][6:0] index;
    found = vector;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        index[i] = found[2 * i] ? index[2 * i] : (index[2 * i + 1] | 7'(1 << level));
        found[i] = found[2 * i] | found[2 * i + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Pick the first set bit above the pointer, else the first set bit
  function automatic logic [7:0] pick_after(input logic [N_CTX-1:0] vector, input logic [6:0] pointer);
    logic [127:0] all;
    logic [127:0] high;
    logic [7:0]   pick_high;
    logic [7:0]   pick_all;
    all  = 128'(vector);
    high = '0;
    for (int c = 0; c < N_CTX; c++) begin
      high[c] = vector[c] && 7'(c) > pointer;
    end
    pick_high = first_set(high);
    pick_all  = first_set(all);
    return pick_high[7] ? pick_high : pick_all;
  endfunction

  // Find contexts that hold cells or owe an aborted completion
  for (genvar c = 0; c < N_CTX; c++) begin : g_eligible
    assign nonzero[c]  = ctx_filled[c];
    assign eligible[c] = !ctx_busy[c] && (nonzero[c] || ctx_abort[c]);
    assign cand_hot[c] = cand_hot_q[c];
    assign walk_hot[c] = walk_ctx_q == 7'(c);
  end

  // Choose the next candidate during the current walk; keep one not yet
  // granted. While the payload class is stopped, a candidate that holds cells
  // is passed over and the pointer moves past it, so that a context owing only
  // an aborted completion is still reached.
  assign pass  = cand_ok && !grant && cand_nonzero && pl_stopped;
  assign moved = grant || pass;

  // Pick after the pointer and after the candidate. On an edge that moves the
  // pointer to the candidate, the pick after the candidate is taken. Grant and
  // pass arrive late, so they choose between two finished picks rather than
  // feed the comparators.
  assign waiting = eligible & ~cand_hot;
  assign {after_pointer_found, after_pointer_index} = pick_after(waiting, pointer_q);
  assign {after_cand_found, after_cand_index}       = pick_after(waiting, cand_q);
  assign next_found = moved ? after_cand_found : after_pointer_found;
  assign next_index = moved ? after_cand_index : after_pointer_index;

  always_comb begin
    pick_found = next_found;
    pick_index = next_index;
    if (cand_ok && !grant && !pass) begin
      pick_found = 1'b1;
      pick_index = cand_q;
    end else if (!next_found && hint_valid) begin
      pick_found = 1'b1;
      pick_index = hint_ctx;
    end
  end

  // Read the candidate's entry
  always_comb begin
    cand_busy    = 1'b0;
    cand_nonzero = 1'b0;
    cand_abort   = 1'b0;
    cand_count   = '0;
    cand_head    = '0;
    cand_psn     = '0;
    cand_total   = '0;
    walk_count   = '0;
    for (int c = 0; c < N_CTX; c++) begin
      cand_busy    = cand_busy | (cand_hot[c] & ctx_busy[c]);
      cand_nonzero = cand_nonzero | (cand_hot[c] & nonzero[c]);
      cand_abort   = cand_abort | (cand_hot[c] & ctx_abort[c]);
      cand_count   = cand_count | (ctx_count[c] & {11{cand_hot[c]}});
      cand_head    = cand_head | (ctx_head[c] & {32{cand_hot[c]}});
      cand_psn     = cand_psn | (ctx_psn[c] & {24{cand_hot[c]}});
      cand_total   = cand_total | (ctx_total[c] & {32{cand_hot[c]}});
      walk_count   = walk_count | (ctx_count[c] & {11{walk_hot[c]}});
    end
  end

  // Re-check the candidate at G; an empty one with an abort takes a slot without cells
  assign cand_ok = !cand_busy && (cand_nonzero || cand_abort);
  assign snap    = cand_count > 11'd64 ? 7'd64 : cand_count[6:0];

  // Choose the slot's class
  assign pl_ready  = walk_q ? (pl_credit && cq_room) : (cand_ok && cq_room && (!cand_nonzero || pl_credit));
  assign cpl_ready = cq_ready && cpl_credit;
  assign take_pl   = pl_ready && !(cpl_ready && cpl_first_q);
  assign take_cpl  = cpl_ready && !take_pl;
  assign cont      = take_pl && walk_q;
  assign grant     = take_pl && !walk_q;
  assign stop      = walk_q && !pl_ready;
  assign grant_ctx = cand_q;
  assign pl_take   = cont || (grant && cand_nonzero);
  assign cpl_take  = take_cpl;

  // Hold the candidate both as an index and as a one-hot select for the table reads
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_hot_q  <= '0;
      pointer_q   <= '0;
      cpl_first_q <= 1'b0;
    end else begin
      for (int c = 0; c < N_CTX; c++) begin
        cand_hot_q[c] <= pick_found && pick_index == 7'(c);
      end
      if (moved) begin
        pointer_q <= cand_q;
      end
      if (pl_ready && cpl_ready) begin
        cpl_first_q <= take_pl;
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_q <= pick_index;
  end

  // Commit the next L of the walk, or start a new walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_q     <= 1'b0;
      go_q       <= 1'b0;
      go_first_q <= 1'b0;
      go_abort_q <= 1'b0;
      go_end_q   <= 1'b0;
    end else begin
      go_q <= grant || cont;
      if (grant) begin
        walk_q     <= cand_nonzero && snap != 7'd1;
        go_first_q <= 1'b1;
        go_abort_q <= !cand_nonzero;
        go_end_q   <= !cand_nonzero || snap == 7'd1;
      end else if (cont) begin
        walk_q     <= walk_left_q != 6'd1;
        go_first_q <= 1'b0;
        go_abort_q <= 1'b0;
        go_end_q   <= walk_left_q == 6'd1;
      end else if (stop) begin
        walk_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      walk_ctx_q  <= cand_q;
      walk_left_q <= 6'(snap - 7'd1);
      g_head_q    <= cand_head;
      g_psn_q     <= cand_psn;
      g_total_q   <= cand_total;
    end else if (cont) begin
      walk_left_q <= walk_left_q - 6'd1;
    end
  end

  // Pop one cell a real L
  assign pop     = go_q && !go_abort_q;
  assign pop_ctx = walk_ctx_q;

  assign rd_go    = go_q && !go_abort_q;
  assign rd_first = go_first_q;
  assign rd_head  = g_head_q;

  // Load the L register
  always_ff @(posedge clk) begin
    if (rst) begin
      l_slot_q  <= 1'b0;
      l_abort_q <= 1'b0;
    end else begin
      l_slot_q  <= go_q && !go_abort_q;
      l_abort_q <= go_q && go_abort_q;
    end
  end

  always_ff @(posedge clk) begin
    if (go_q) begin
      l_first_q <= go_first_q;
      l_ctx_q   <= walk_ctx_q;
      l_entry_q <= rd_entry;
      l_psn_q   <= g_psn_q;
      l_total_q <= g_total_q;
    end
  end

  assign l_valid = l_slot_q;
  assign l_ctx   = l_ctx_q;
  assign l_cell  = l_entry_q[9:0];
  assign l_bytes = l_entry_q[16:10];
  assign l_last  = l_entry_q[17];

  // Note whether the chain ran dry at the walk's last L (R = count - pop = 0)
  assign dry_now = go_q ? (go_abort_q || walk_count == 11'd1) : dry_q;

  always_ff @(posedge clk) begin
    if (go_q) begin
      dry_q <= dry_now;
    end
  end

  // Capture the successor one edge after the walk's last L, then write back
  always_ff @(posedge clk) begin
    if (rst) begin
      wbc_valid_q <= 1'b0;
      wb_valid_q  <= 1'b0;
    end else begin
      wbc_valid_q <= (go_q && go_end_q) || stop;
      wb_valid_q  <= wbc_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    wbc_ctx_q   <= walk_ctx_q;
    wbc_dry_q   <= dry_now;
    wbc_abort_q <= go_q && go_abort_q;
    wb_ctx_q    <= wbc_ctx_q;
    wb_head_q   <= rd_next;
    wb_dry_q    <= wbc_dry_q;
    wb_abort_q  <= wbc_abort_q;
  end

  assign wb           = wb_valid_q;
  assign wb_ctx       = wb_ctx_q;
  assign wb_head_load = !wb_dry_q;
  assign wb_head      = wb_head_q;
  assign wb_psn       = run_psn_q;
  assign wb_total     = run_total_q;
  assign wb_abort     = wb_abort_q;

  // Extend the cell's PSN low bits with the read's upper bits
  assign base_psn     = l_first_q ? l_psn_q : run_psn_q;
  assign base_total   = l_first_q ? l_total_q : run_total_q;
  assign cell_psn_low = l_entry_q[30:18];
  assign psn_carry    = cell_psn_low < base_psn[12:0];
  assign cell_psn     = {base_psn[23:13] + 11'(psn_carry), cell_psn_low};
  assign sum_total    = base_total + 32'(l_entry_q[16:10]);

  // Advance the read totals at A
  always_ff @(posedge clk) begin
    if (l_abort_q) begin
      run_psn_q   <= base_psn;
      run_total_q <= '0;
    end else if (l_slot_q) begin
      run_psn_q   <= cell_psn;
      run_total_q <= l_entry_q[17] ? 32'd0 : sum_total;
    end
  end

  // Queue a completion for a read's last cell or an abort
  assign cq_push   = l_abort_q || (l_slot_q && l_entry_q[17]);
  assign cq_ctx    = l_ctx_q;
  assign cq_psn    = l_abort_q ? base_psn : cell_psn;
  assign cq_total  = l_abort_q ? base_total : sum_total;
  assign cq_status = l_abort_q ? 2'd2 : {1'b0, l_entry_q[31]};

endmodule
