// Ingress register, skid buffer and checks

module rre_in #(
  parameter int N_CTX = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             ready_rst,

  // ingress port
  input  logic             in_valid,
  input  logic [511:0]     in_data,
  input  logic [6:0]       in_ctx,
  input  logic [23:0]      in_psn,
  input  logic [6:0]       in_bytes,
  input  logic             in_last,
  output logic             in_ready,

  // context state
  input  logic [N_CTX-1:0] ctx_enable,
  input  logic [N_CTX-1:0] ctx_abort,
  input  logic [N_CTX-1:0] ctx_quiet,
  output logic [N_CTX-1:0] abort_set,

  // cell and link buffer
  input  logic             alloc_ok,
  input  logic             link_full,

  // push at the end of I1
  output logic             push,
  output logic [6:0]       push_ctx,
  output logic [23:0]      push_psn,
  output logic [6:0]       push_bytes,
  output logic             push_last,
  output logic             push_err,
  output logic             push_fresh,
  output logic [511:0]     push_data,

  // context of the beat in I1
  output logic             hint_valid,
  output logic [6:0]       hint_ctx,

  // events
  output logic             ev_drop_ctx,
  output logic             ev_drop_psn
);

  // I0 register
  logic             i0_valid_q;
  logic [511:0]     i0_data_q;
  logic [6:0]       i0_ctx_q;
  logic [23:0]      i0_psn_q;
  logic [6:0]       i0_bytes_q;
  logic             i0_last_q;
  logic             ready_q;

  // skid buffer
  logic [1:0][511:0] sk_data_q;
  logic [1:0][6:0]  sk_ctx_q;
  logic [1:0][23:0] sk_psn_q;
  logic [1:0][6:0]  sk_bytes_q;
  logic [1:0]       sk_last_q;
  logic             sk_wr_q;
  logic             sk_rd_q;
  logic [1:0]       sk_count_q;
  logic             sk_any_q;
  logic [1:0]       sk_stale_q;
  logic [6:0]       sk_head_ctx_q;
  logic [23:0]      sk_head_psn_q;

  // I1 register
  logic             i1_valid_q;
  logic [511:0]     i1_data_q;
  logic [6:0]       i1_ctx_q;
  logic [23:0]      i1_psn_q;
  logic [6:0]       i1_bytes_q;
  logic             i1_last_q;
  logic             i1_range_q;
  logic [N_CTX-1:0] i1_hot_q;
  logic             i1_stale_q;
  logic             i1_same_q;
  logic             i1_next_q;

  // ingress side of each context
  logic [N_CTX-1:0][23:0] last_psn_q;
  logic [N_CTX-1:0] in_read_q;
  logic [N_CTX-1:0] err_q;
  logic [N_CTX-1:0] fresh_q;
  logic [N_CTX-1:0] enable_q;
  logic [N_CTX-1:0] rise;
  logic [N_CTX-1:0] fall;

  logic             src_valid;
  logic [511:0]     src_data;
  logic [6:0]       src_ctx;
  logic [23:0]      src_psn;
  logic [6:0]       src_bytes;
  logic             src_last;
  logic [23:0]      src_psn_prev;
  logic [23:0]      table_psn;
  logic [N_CTX-1:0] src_hot;
  logic [N_CTX-1:0] i0_hot;
  logic [1:0][N_CTX-1:0] sk_hot;
  logic             i0_stale;
  logic             src_stale;
  logic             i1_stale;
  logic             take;
  logic             from_skid;
  logic             to_skid;
  logic [1:0]       sk_count_next;
  logic             forward;
  logic             same_next;
  logic             next_next;

  logic [N_CTX-1:0] i1_hot;
  logic             sel_enable;
  logic             sel_abort;
  logic             sel_quiet;
  logic             sel_fresh;
  logic             sel_in_read;
  logic             sel_err;
  logic             drop_ctx;
  logic             psn_ok;
  logic             want;
  logic             can;
  logic             hold;
  logic             retire;

  // Capture every cycle; I0 never holds a beat, it moves on to I1 or the skid buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      i0_valid_q <= 1'b0;
    end else begin
      i0_valid_q <= in_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    i0_data_q  <= in_data;
    i0_ctx_q   <= in_ctx;
    i0_psn_q   <= in_psn;
    i0_bytes_q <= in_bytes;
    i0_last_q  <= in_last;
  end

  // Feed I1 from the skid buffer first. The head's context and PSN have their own
  // copy, so that the PSN check starts from registers without the read pointer.
  assign from_skid = sk_any_q;
  assign src_valid = from_skid || i0_valid_q;
  assign src_data  = from_skid ? sk_data_q[sk_rd_q] : i0_data_q;
  assign src_ctx   = from_skid ? sk_head_ctx_q : i0_ctx_q;
  assign src_psn   = from_skid ? sk_head_psn_q : i0_psn_q;
  assign src_bytes = from_skid ? sk_bytes_q[sk_rd_q] : i0_bytes_q;
  assign src_last  = from_skid ? sk_last_q[sk_rd_q] : i0_last_q;

  assign take          = src_valid && (!i1_valid_q || retire);
  assign to_skid       = i0_valid_q && !(take && !from_skid);
  assign sk_count_next = sk_count_q + 2'(to_skid) - 2'(take && from_skid);

  // Keep in_ready low unless a beat arriving now still finds room
  always_ff @(posedge clk) begin
    if (rst) begin
      sk_count_q <= '0;
      sk_any_q   <= 1'b0;
      sk_wr_q    <= 1'b0;
      sk_rd_q    <= 1'b0;
    end else begin
      sk_count_q <= sk_count_next;
      sk_any_q   <= sk_count_next != 2'd0;
      sk_wr_q    <= sk_wr_q ^ to_skid;
      sk_rd_q    <= sk_rd_q ^ (take && from_skid);
    end
  end

  // Hold in_ready low through both reset stages
  always_ff @(posedge clk) begin
    if (rst || ready_rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 3'(sk_count_next) + 3'(ready_q) <= 3'd1;
    end
  end

  assign in_ready = ready_q;

  always_ff @(posedge clk) begin
    if (to_skid) begin
      sk_data_q[sk_wr_q]  <= i0_data_q;
      sk_ctx_q[sk_wr_q]   <= i0_ctx_q;
      sk_psn_q[sk_wr_q]   <= i0_psn_q;
      sk_bytes_q[sk_wr_q] <= i0_bytes_q;
      sk_last_q[sk_wr_q]  <= i0_last_q;
    end
  end

  // Mark a held beat stale when its context is enabled, so that it is dropped, not taken as the
  // fresh first beat of the new sequence
  for (genvar c = 0; c < N_CTX; c++) begin : g_held_hot
    assign i0_hot[c]    = i0_ctx_q == 7'(c);
    assign sk_hot[0][c] = sk_ctx_q[0] == 7'(c);
    assign sk_hot[1][c] = sk_ctx_q[1] == 7'(c);
  end

  assign i0_stale  = |(i0_hot & rise);
  assign src_stale = (from_skid && sk_stale_q[sk_rd_q]) || |(src_hot & rise);

  always_ff @(posedge clk) begin
    if (rst) begin
      sk_stale_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (to_skid && sk_wr_q == 1'(k)) begin
          sk_stale_q[k] <= i0_stale;
        end else begin
          sk_stale_q[k] <= sk_stale_q[k] || |(sk_hot[k] & rise);
        end
      end
    end
  end

  // Keep the skid head's context and PSN: the other entry after a pop, else the arriving beat into an empty buffer
  always_ff @(posedge clk) begin
    if (take && from_skid && sk_count_q == 2'd2) begin
      sk_head_ctx_q <= sk_ctx_q[!sk_rd_q];
      sk_head_psn_q <= sk_psn_q[!sk_rd_q];
    end else if (to_skid && (sk_count_q == 2'd0 || (take && from_skid && sk_count_q == 2'd1))) begin
      sk_head_ctx_q <= i0_ctx_q;
      sk_head_psn_q <= i0_psn_q;
    end
  end

  // Compare the PSN with the context's last PSN, or with the beat leaving I1
  for (genvar c = 0; c < N_CTX; c++) begin : g_src_hot
    assign src_hot[c] = src_ctx == 7'(c);
  end

  always_comb begin
    table_psn = '0;
    for (int c = 0; c < N_CTX; c++) begin
      table_psn = table_psn | (last_psn_q[c] & {24{src_hot[c]}});
    end
  end

  assign src_psn_prev = src_psn - 24'd1;
  assign forward      = push && i1_ctx_q == src_ctx;
  assign same_next    = forward ? src_psn == i1_psn_q : src_psn == table_psn;
  assign next_next    = forward ? src_psn_prev == i1_psn_q : src_psn_prev == table_psn;

  // Load I1
  always_ff @(posedge clk) begin
    if (rst) begin
      i1_valid_q <= 1'b0;
      i1_stale_q <= 1'b0;
    end else begin
      if (take) begin
        i1_valid_q <= 1'b1;
      end else if (retire) begin
        i1_valid_q <= 1'b0;
      end
      if (take) begin
        i1_stale_q <= src_stale;
      end else begin
        i1_stale_q <= i1_stale;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      i1_data_q  <= src_data;
      i1_ctx_q   <= src_ctx;
      i1_psn_q   <= src_psn;
      i1_bytes_q <= src_bytes;
      i1_last_q  <= src_last;
      i1_range_q <= src_ctx < 7'(N_CTX);
      i1_hot_q   <= src_hot;
      i1_same_q  <= same_next;
      i1_next_q  <= next_next;
    end
  end

  // Look up the I1 context
  assign i1_hot = i1_hot_q;

  assign rise       = ctx_enable & ~enable_q;
  assign fall       = ~ctx_enable & enable_q;
  assign sel_enable = |(i1_hot & ctx_enable);
  assign sel_abort  = |(i1_hot & ctx_abort);
  assign sel_quiet  = |(i1_hot & ctx_quiet);
  assign sel_fresh  = |(i1_hot & (fresh_q | rise));
  assign sel_in_read = |(i1_hot & in_read_q);
  assign sel_err    = |(i1_hot & err_q);
  assign i1_stale   = i1_stale_q || |(i1_hot & rise);

  // Decide: drop, wait, or push at the end of I1. A fresh context waits out its abort.
  assign drop_ctx = !i1_range_q || !sel_enable || i1_stale || (sel_abort && !sel_fresh);
  assign psn_ok   = i1_next_q || (sel_in_read && i1_same_q);
  assign want     = !drop_ctx && (sel_fresh ? sel_quiet : psn_ok);
  assign can      = alloc_ok && !link_full;
  assign hold     = !drop_ctx && ((sel_fresh && !sel_quiet) || (want && !can));
  assign push     = i1_valid_q && want && can;
  assign retire   = i1_valid_q && !hold;

  assign push_ctx   = i1_ctx_q;
  assign push_psn   = i1_psn_q;
  assign push_bytes = i1_bytes_q;
  assign push_last  = i1_last_q;
  assign push_err   = !sel_fresh && sel_err;
  assign push_fresh = sel_fresh;
  assign push_data  = i1_data_q;

  assign hint_valid = i1_valid_q && i1_range_q;
  assign hint_ctx   = i1_ctx_q;

  assign ev_drop_ctx = i1_valid_q && drop_ctx;
  assign ev_drop_psn = i1_valid_q && !drop_ctx && !sel_fresh && !psn_ok;

  // Abort a partial read when its context is disabled
  assign abort_set = fall & in_read_q;

  // Track each context's last PSN, read state, error and fresh flags
  for (genvar c = 0; c < N_CTX; c++) begin : g_state
    logic        push_c;
    logic        drop_c;
    logic        enable_c_q;
    logic        fresh_c_q;
    logic        in_read_c_q;
    logic        err_c_q;
    logic [23:0] last_psn_c_q;

    assign push_c = push && i1_hot[c];
    assign drop_c = ev_drop_psn && i1_hot[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_c_q  <= 1'b0;
        fresh_c_q   <= 1'b0;
        in_read_c_q <= 1'b0;
        err_c_q     <= 1'b0;
      end else begin
        enable_c_q <= ctx_enable[c];
        if (push_c) begin
          fresh_c_q <= 1'b0;
        end else if (rise[c]) begin
          fresh_c_q <= 1'b1;
        end
        if (push_c) begin
          in_read_c_q <= !i1_last_q;
        end else if (rise[c]) begin
          in_read_c_q <= 1'b0;
        end
        if (push_c) begin
          err_c_q <= push_err && !i1_last_q;
        end else if (drop_c) begin
          err_c_q <= 1'b1;
        end else if (rise[c]) begin
          err_c_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_c) begin
        last_psn_c_q <= i1_psn_q;
      end
    end

    assign enable_q[c]   = enable_c_q;
    assign fresh_q[c]    = fresh_c_q;
    assign in_read_q[c]  = in_read_c_q;
    assign err_q[c]      = err_c_q;
    assign last_psn_q[c] = last_psn_c_q;
  end

endmodule
