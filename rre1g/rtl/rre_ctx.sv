// Context table

module rre_ctx #(
  parameter int N_CTX = 64
) (
  input  logic                   clk,
  input  logic                   rst,

  // push, at the end of I1
  input  logic                   push,
  input  logic [6:0]             push_ctx,
  input  logic [31:0]            push_entry,
  input  logic                   push_fresh,
  input  logic [23:0]            push_psn,

  // link write behind the tail, at the push edge
  output logic                   link_wr,
  output logic [9:0]             link_wr_cell,
  output logic [31:0]            link_wr_entry,

  // pop, one a walk's L
  input  logic                   pop,
  input  logic [6:0]             pop_ctx,

  // grant, at G
  input  logic                   grant,
  input  logic [6:0]             grant_ctx,

  // write-back at the end of a walk
  input  logic                   wb,
  input  logic [6:0]             wb_ctx,
  input  logic                   wb_head_load,
  input  logic [31:0]            wb_head,
  input  logic [23:0]            wb_psn,
  input  logic [31:0]            wb_total,
  input  logic                   wb_abort,

  // abort
  input  logic [N_CTX-1:0]       abort_set,
  input  logic                   abort_sent,
  input  logic [6:0]             abort_sent_ctx,

  // table state
  output logic [N_CTX-1:0][10:0] ctx_count,
  output logic [N_CTX-1:0]       ctx_filled,
  output logic [N_CTX-1:0][31:0] ctx_head,
  output logic [N_CTX-1:0][23:0] ctx_psn,
  output logic [N_CTX-1:0][31:0] ctx_total,
  output logic [N_CTX-1:0]       ctx_busy,
  output logic [N_CTX-1:0]       ctx_abort,
  output logic [N_CTX-1:0]       ctx_quiet
);

  // Link entry fields: [9:0] cell, [16:10] bytes, [17] last, [30:18] PSN low bits, [31] error
  logic [N_CTX-1:0]       push_hot;
  logic [N_CTX-1:0]       empty_hot;
  logic [N_CTX-1:0][9:0]  tail;
  logic [9:0]             tail_sel;

  for (genvar c = 0; c < N_CTX; c++) begin : g_entry
    logic        push_c;
    logic        pop_c;
    logic        grant_c;
    logic        wb_c;
    logic        sent_c;
    logic        empty_c;
    logic [10:0] count_q;
    logic [10:0] count_up;
    logic [10:0] count_down;
    logic        filled_q;
    logic [31:0] head_q;
    logic [9:0]  tail_q;
    logic [23:0] psn_q;
    logic [31:0] total_q;
    logic        busy_q;
    logic        abort_q;
    logic        wait_q;

    assign push_c  = push && push_ctx == 7'(c);
    assign pop_c   = pop && pop_ctx == 7'(c);
    assign grant_c = grant && grant_ctx == 7'(c);
    assign wb_c    = wb && wb_ctx == 7'(c);
    assign sent_c  = abort_sent && abort_sent_ctx == 7'(c);

    // Decide R = count - pop = 0 before the push
    assign empty_c = count_q == 11'd0 || (count_q == 11'd1 && pop_c);

    assign push_hot[c]  = push_c;
    assign empty_hot[c] = push_c && empty_c;

    // Count cells; the sums are formed ahead of the late push
    assign count_up   = count_q + 11'd1;
    assign count_down = count_q - 11'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
      end else if (push_c && !pop_c) begin
        count_q <= count_up;
      end else if (pop_c && !push_c) begin
        count_q <= count_down;
      end
    end

    // Keep count != 0 in its own flop for the drain's eligibility and the fresh wait
    always_ff @(posedge clk) begin
      if (rst) begin
        filled_q <= 1'b0;
      end else if (push_c || pop_c) begin
        filled_q <= push_c || !empty_c;
      end
    end

    // Mark the walk in progress
    always_ff @(posedge clk) begin
      if (rst) begin
        busy_q <= 1'b0;
      end else if (grant_c) begin
        busy_q <= 1'b1;
      end else if (wb_c) begin
        busy_q <= 1'b0;
      end
    end

    // Hold the abort until its completion is queued, and the wait until it is sent
    always_ff @(posedge clk) begin
      if (rst) begin
        abort_q <= 1'b0;
      end else if (abort_set[c]) begin
        abort_q <= 1'b1;
      end else if (wb_c && wb_abort) begin
        abort_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wait_q <= 1'b0;
      end else if (abort_set[c]) begin
        wait_q <= 1'b1;
      end else if (sent_c) begin
        wait_q <= 1'b0;
      end
    end

    // Take the head from a push into an empty chain, or from the walk
    always_ff @(posedge clk) begin
      if (push_c && empty_c) begin
        head_q <= push_entry;
      end else if (wb_c && wb_head_load) begin
        head_q <= wb_head;
      end
    end

    always_ff @(posedge clk) begin
      if (push_c) begin
        tail_q <= push_entry[9:0];
      end
    end

    // Load the drain-side read totals from a fresh push or the walk
    always_ff @(posedge clk) begin
      if (push_c && push_fresh) begin
        psn_q   <= push_psn;
        total_q <= '0;
      end else if (wb_c) begin
        psn_q   <= wb_psn;
        total_q <= wb_total;
      end
    end

    assign tail[c]         = tail_q;
    assign ctx_count[c]    = count_q;
    assign ctx_head[c]     = head_q;
    assign ctx_psn[c]      = psn_q;
    assign ctx_total[c]    = total_q;
    assign ctx_busy[c]     = busy_q;
    assign ctx_abort[c]    = abort_q;
    assign ctx_filled[c]   = filled_q;
    assign ctx_quiet[c]    = !filled_q && !busy_q && !abort_q && !wait_q;
  end

  // Select the tail of the pushed context
  always_comb begin
    tail_sel = '0;
    for (int c = 0; c < N_CTX; c++) begin
      tail_sel = tail_sel | (tail[c] & {10{push_hot[c]}});
    end
  end

  // Write the link entry of the tail unless the chain is empty
  assign link_wr       = push && !(|empty_hot);
  assign link_wr_cell  = tail_sel;
  assign link_wr_entry = push_entry;

endmodule
