// Register port and registers

module rre_regs #(
  parameter int N_CTX = 64
) (
  // register port, clk_reg
  input  logic             clk_reg,
  input  logic             reg_rst,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // registers, clk_core
  input  logic             clk_core,
  input  logic             core_rst,
  output logic [7:0]       pl_credit_limit,
  output logic [7:0]       cpl_credit_limit,
  output logic [N_CTX-1:0] ctx_enable,

  // status, clk_core
  input  logic [10:0]      free_cells,
  input  logic [7:0]       pl_outstanding,
  input  logic [7:0]       cpl_outstanding,
  input  logic [4:0]       cpl_queue_level,

  // event pulses, clk_core
  input  logic             ev_in_cell,
  input  logic             ev_out_cell,
  input  logic             ev_cpl_sent,
  input  logic             ev_drop_ctx,
  input  logic             ev_drop_psn,
  input  logic             ev_abort,
  input  logic             ev_stray_pl,
  input  logic             ev_stray_cpl
);

  // Counter order follows the register map from address 0x10
  localparam int WRAP_COUNTERS = 3;
  localparam int SAT_COUNTERS  = 5;
  localparam int COUNTERS      = WRAP_COUNTERS + SAT_COUNTERS;

  // request held for clk_core
  logic        req_q;
  logic        req_we_q;
  logic [7:0]  req_addr_q;
  logic [31:0] req_wdata_q;

  // acknowledge and read data
  logic        ack_q;
  logic [31:0] reg_rdata_q;

  // crossing state
  logic        done_sync;
  logic        core_up_sync;
  logic        down_seen_q;
  logic        replay_q;
  logic        ack_last_q;
  logic        ack_earlier_q;
  logic        start;
  logic        rerun;
  logic        finish;

  // clk_core handshake
  logic        req_sync;
  logic        down_seen_sync;
  logic        core_up_q;
  logic        done_q;
  logic        access;
  logic        write;
  logic [31:0] core_rdata_q;
  logic [31:0] read_value;
  logic [15:0] revision;

  // clk_core registers
  logic [7:0]          pl_limit_q;
  logic [7:0]          cpl_limit_q;
  logic [N_CTX-1:0]    enable_q;
  logic [95:0]         enable_words;

  // status and events
  logic [10:0]         free_cells_q;
  logic [7:0]          pl_outstanding_q;
  logic [7:0]          cpl_outstanding_q;
  logic [4:0]          cpl_queue_level_q;
  logic [COUNTERS-1:0] event_q;
  logic [COUNTERS-1:0] clear;
  logic [31:0]         wrap_count_q [WRAP_COUNTERS];
  logic [15:0]         sat_count_q [SAT_COUNTERS];

  // Synchronise the returned levels
  rre_sync #(
    .WIDTH (2)
  ) u_sync_reg (
    .clk      (clk_reg),
    .async_in ({done_q, core_up_q}),
    .sync_out ({done_sync, core_up_sync})
  );

  // Start an access once clk_core has dropped the last done. After a clk_reg
  // reset a done from the dropped request can still be on its way back and
  // end the next access early. clk_core carries out a request well within one
  // clk_reg cycle, so the data taken is still that of the next access.
  // After a write, hold the next access while the delayed acknowledges can
  // still set the replay flag, so that a replay carries out the write's own
  // fields. Reads do not wait.
  assign start  = reg_req && !req_q && !ack_q && !done_sync && !replay_q &&
                  !(req_we_q && (ack_last_q || ack_earlier_q));
  assign rerun  = replay_q && !req_q && !done_sync;
  assign finish = req_q && done_sync;

  // Step the handshake. While clk_core is down, hold it idle so that a
  // request still held afterwards starts again.
  always_ff @(posedge clk_reg) begin
    if (reg_rst || !core_up_sync) begin
      req_q <= 1'b0;
    end else if (start || rerun) begin
      req_q <= 1'b1;
    end else if (finish) begin
      req_q <= 1'b0;
    end
  end

  // Acknowledge once a request is carried out, and drop the acknowledge only
  // when the request falls. A reset of clk_core alone leaves reg_ack as it
  // is, so a request still held is not taken as a new access once clk_core
  // is up. A replayed write was acknowledged before the reset, so it gets no
  // second acknowledge.
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      ack_q <= 1'b0;
    end else if (finish && !replay_q) begin
      ack_q <= 1'b1;
    end else if (ack_q && !reg_req) begin
      ack_q <= 1'b0;
    end
  end

  // Replay a write that was acknowledged from levels sampled before a
  // clk_core reset cleared it. The flag is set on an edge that sees clk_core
  // down while the write is acknowledged, or was on either of the two edges
  // before: clk_reg sees the reset up to three edges after rst_n falls, and
  // the requester can end the handshake in that time. The held request
  // fields are carried out once more when clk_core is up.
  always_ff @(posedge clk_reg) begin
    ack_last_q    <= ack_q;
    ack_earlier_q <= ack_last_q;
  end

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      replay_q <= 1'b0;
    end else if (!core_up_sync && (ack_q || ack_last_q || ack_earlier_q) && req_we_q) begin
      replay_q <= 1'b1;
    end else if (finish) begin
      replay_q <= 1'b0;
    end
  end

  // Tell clk_core, one cycle after the request is down, that its reset was
  // seen. The delay keeps a request from before the reset from reaching
  // clk_core after it is up.
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      down_seen_q <= 1'b0;
    end else begin
      down_seen_q <= !core_up_sync && !req_q;
    end
  end

  // Hold the request fields for clk_core. The address and write flag choose
  // registers, so they are reset to keep unknowns out of them after power-up.
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      req_we_q   <= 1'b0;
      req_addr_q <= '0;
    end else if (start) begin
      req_we_q   <= reg_we;
      req_addr_q <= reg_addr;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (start) begin
      req_wdata_q <= reg_wdata;
    end
  end

  // Take the read data, which clk_core holds while done is high. Read data
  // shows only while a read is acknowledged, and is 0 at every other time.
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      reg_rdata_q <= '0;
    end else if (finish && !replay_q) begin
      reg_rdata_q <= req_we_q ? '0 : core_rdata_q;
    end else if (ack_q && !reg_req) begin
      reg_rdata_q <= '0;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = reg_rdata_q;

  // Synchronise the request and the reset acknowledge
  rre_sync #(
    .WIDTH (2)
  ) u_sync_core (
    .clk      (clk_core),
    .async_in ({req_q, down_seen_q}),
    .sync_out ({req_sync, down_seen_sync})
  );

  // Come up after reset only once clk_reg has seen the reset and dropped its
  // request, so that no request from before the reset is carried out
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_up_q <= 1'b0;
    end else if (down_seen_sync) begin
      core_up_q <= 1'b1;
    end
  end

  // Carry out a request once and hold done until the request drops
  assign access = core_up_q && req_sync && !done_q;
  assign write  = access && req_we_q;

  always_ff @(posedge clk_core) begin
    if (core_rst || !req_sync) begin
      done_q <= 1'b0;
    end else if (access) begin
      done_q <= 1'b1;
    end
  end

  // Register the status inputs
  always_ff @(posedge clk_core) begin
    free_cells_q      <= free_cells;
    pl_outstanding_q  <= pl_outstanding;
    cpl_outstanding_q <= cpl_outstanding;
    cpl_queue_level_q <= cpl_queue_level;
  end

  // Register the event pulses
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_stray_cpl, ev_stray_pl, ev_abort, ev_drop_psn,
                  ev_drop_ctx, ev_cpl_sent, ev_out_cell, ev_in_cell};
    end
  end

  // Write the credit limits
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pl_limit_q  <= 8'd16;
      cpl_limit_q <= 8'd16;
    end else if (write) begin
      if (req_addr_q == 8'h01) begin
        pl_limit_q <= req_wdata_q[7:0];
      end
      if (req_addr_q == 8'h02) begin
        cpl_limit_q <= req_wdata_q[7:0];
      end
    end
  end

  // Write the context enables, 32 a word from address 0x04
  for (genvar c = 0; c < N_CTX; c++) begin : g_enable
    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        enable_q[c] <= 1'b0;
      end else if (write && req_addr_q == 8'(4 + c / 32)) begin
        enable_q[c] <= req_wdata_q[c % 32];
      end
    end
  end

  assign enable_words = 96'(enable_q);

  // Count events; a write clears a counter but keeps that edge's event
  for (genvar i = 0; i < COUNTERS; i++) begin : g_clear
    assign clear[i] = write && req_addr_q == 8'(8'h10 + i);
  end

  for (genvar i = 0; i < WRAP_COUNTERS; i++) begin : g_wrap
    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        wrap_count_q[i] <= '0;
      end else if (clear[i]) begin
        wrap_count_q[i] <= 32'(event_q[i]);
      end else begin
        wrap_count_q[i] <= wrap_count_q[i] + 32'(event_q[i]);
      end
    end
  end

  for (genvar i = 0; i < SAT_COUNTERS; i++) begin : g_sat
    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        sat_count_q[i] <= '0;
      end else if (clear[WRAP_COUNTERS + i]) begin
        sat_count_q[i] <= 16'(event_q[WRAP_COUNTERS + i]);
      end else if (sat_count_q[i] != 16'hffff) begin
        sat_count_q[i] <= sat_count_q[i] + 16'(event_q[WRAP_COUNTERS + i]);
      end
    end
  end

  // Revision, major in [15:8] and minor in [7:0]
  rre_revision u_revision (
    .value (revision)
  );

  // Select the read value
  always_comb begin
    case (req_addr_q)
      8'h00:   read_value = 32'(N_CTX);
      8'h01:   read_value = 32'(pl_limit_q);
      8'h02:   read_value = 32'(cpl_limit_q);
      8'h03:   read_value = 32'(revision);
      8'h04:   read_value = enable_words[31:0];
      8'h05:   read_value = enable_words[63:32];
      8'h06:   read_value = enable_words[95:64];
      8'h08:   read_value = 32'(free_cells_q);
      8'h09:   read_value = 32'(pl_outstanding_q);
      8'h0a:   read_value = 32'(cpl_outstanding_q);
      8'h0b:   read_value = 32'(cpl_queue_level_q);
      8'h10:   read_value = wrap_count_q[0];
      8'h11:   read_value = wrap_count_q[1];
      8'h12:   read_value = wrap_count_q[2];
      8'h13:   read_value = 32'(sat_count_q[0]);
      8'h14:   read_value = 32'(sat_count_q[1]);
      8'h15:   read_value = 32'(sat_count_q[2]);
      8'h16:   read_value = 32'(sat_count_q[3]);
      8'h17:   read_value = 32'(sat_count_q[4]);
      default: read_value = '0;
    endcase
  end

  // Hold the read value for clk_reg
  always_ff @(posedge clk_core) begin
    if (access) begin
      core_rdata_q <= read_value;
    end
  end

  assign pl_credit_limit  = pl_limit_q;
  assign cpl_credit_limit = cpl_limit_q;
  assign ctx_enable       = enable_q;

endmodule
