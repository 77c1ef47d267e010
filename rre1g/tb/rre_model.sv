// Read response engine reference model

package rre_model_pkg;

  // Ingress beat
  typedef struct {
    logic [6:0]   ctx;
    logic [23:0]  psn;
    logic [6:0]   bytes;
    logic         last;
    logic [511:0] data;
  } beat_t;

class rre_model;

  // Stored cell as the egress port must show it
  typedef struct {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         last;
    int           need_cpl;
    int           seq;
  } cell_t;

  // Completion entry with its ordering bound
  typedef struct {
    logic [23:0] psn;
    logic [31:0] bytes;
    logic [1:0]  status;
    int          after_cells;
  } cpl_t;

  localparam int CTX_IDS = 128;

  int n_ctx = 64;

  // Ingress side of each context
  bit          enabled [CTX_IDS];
  bit          fresh [CTX_IDS];
  bit          in_read [CTX_IDS];
  bit          err [CTX_IDS];
  logic [23:0] last_psn [CTX_IDS];
  logic [31:0] read_bytes [CTX_IDS];
  logic [23:0] read_psn [CTX_IDS];

  // Expected egress of each context
  cell_t pl_queue [CTX_IDS][$];
  cpl_t  cpl_queue [CTX_IDS][$];
  int    stored_cells [CTX_IDS];
  int    seen_cells [CTX_IDS];
  int    seen_cpl [CTX_IDS];
  int    issued_cpl [CTX_IDS];
  int    need_cpl_next [CTX_IDS];
  int    last_abort_index [CTX_IDS];

  // Completion order across contexts
  int cpl_order [$];

  // Release under test: revision, the clk_core edge after L on which the
  // domain's logic first takes its reset values (L+3 from 1.2, L+2 before),
  // and whether a write whose reg_req is high when rst_n falls for a reset of
  // clk_core alone must stand (from 1.3)
  logic [31:0] revision = 32'h0000_0103;
  int          core_lag = 3;
  bit          held_write_stands = 1;

  // Outcomes of a write met by a reset of clk_core alone
  localparam int WRITE_STANDS = 0;
  localparam int WRITE_RESET = 1;
  localparam int WRITE_EITHER = 2;

  // Counters as the register map defines them
  longint in_cells;
  longint drop_ctx;
  longint drop_psn;
  longint aborts;
  longint out_cells;
  longint cpl_sent;
  int     occupancy;

  // Beats held back until the bench releases them
  bit    hold;
  beat_t held [$];

  // Clear every state, as a reset of clk_core does
  function void reset_all();
    for (int c = 0; c < CTX_IDS; c++) begin
      enabled[c] = 0;
      fresh[c] = 0;
      in_read[c] = 0;
      err[c] = 0;
      last_psn[c] = '0;
      read_bytes[c] = '0;
      read_psn[c] = '0;
      pl_queue[c].delete();
      cpl_queue[c].delete();
      stored_cells[c] = 0;
      seen_cells[c] = 0;
      seen_cpl[c] = 0;
      issued_cpl[c] = 0;
      need_cpl_next[c] = 0;
      last_abort_index[c] = 0;
    end
    cpl_order.delete();
    held.delete();
    hold = 0;
    occupancy = 0;
    clear_counters();
  endfunction

  function void clear_counters();
    in_cells = 0;
    drop_ctx = 0;
    drop_psn = 0;
    aborts = 0;
    out_cells = 0;
    cpl_sent = 0;
  endfunction

  // Clear one counter by its register address
  function void clear_counter(int addr);
    case (addr)
      'h10: in_cells = 0;
      'h11: out_cells = 0;
      'h12: cpl_sent = 0;
      'h13: drop_ctx = 0;
      'h14: drop_psn = 0;
      'h15: aborts = 0;
      default: ;
    endcase
  endfunction

  // Read a counter as the register map shows it
  function logic [31:0] counter_value(int addr);
    case (addr)
      'h10: return in_cells[31:0];
      'h11: return out_cells[31:0];
      'h12: return cpl_sent[31:0];
      'h13: return (drop_ctx > 65535) ? 32'hFFFF : drop_ctx[31:0];
      'h14: return (drop_psn > 65535) ? 32'hFFFF : drop_psn[31:0];
      'h15: return (aborts > 65535) ? 32'hFFFF : aborts[31:0];
      default: return '0;
    endcase
  endfunction

  // Apply an enable bit change
  function void set_enable(int c, bit value);
    if (value && !enabled[c]) begin
      enabled[c] = 1;
      fresh[c] = 1;
      in_read[c] = 0;
      err[c] = 0;

      // Drop the context's beats still held in the block's input registers
      for (int i = held.size() - 1; i >= 0; i--) begin
        if (int'(held[i].ctx) == c) begin
          held.delete(i);
          drop_ctx++;
        end
      end
      if (need_cpl_next[c] < last_abort_index[c]) begin
        need_cpl_next[c] = last_abort_index[c];
      end
    end else if (!value && enabled[c]) begin
      enabled[c] = 0;
      if (in_read[c]) begin
        cpl_t entry;
        entry.psn = read_psn[c];
        entry.bytes = read_bytes[c];
        entry.status = 2'd2;
        entry.after_cells = stored_cells[c];
        cpl_queue[c].push_back(entry);
        issued_cpl[c]++;
        last_abort_index[c] = issued_cpl[c];
        aborts++;
        in_read[c] = 0;
        read_bytes[c] = '0;
      end
    end
  endfunction

  // Take a transferred beat: 0 stored, 1 context drop, 2 PSN drop, 3 held
  function int ingress(logic [6:0] ctx, logic [23:0] psn, logic [6:0] bytes, logic last, logic [511:0] data);
    beat_t beat;
    beat.ctx = ctx;
    beat.psn = psn;
    beat.bytes = bytes;
    beat.last = last;
    beat.data = data;
    if (hold) begin
      held.push_back(beat);
      return 3;
    end
    return apply_beat(beat);
  endfunction

  // Apply the held beats in order
  function void release_hold();
    hold = 0;
    while (held.size() > 0) begin
      void'(apply_beat(held.pop_front()));
    end
  endfunction

  function int apply_beat(beat_t beat);
    int c;
    bit take;
    cell_t item;
    c = beat.ctx;

    // Check range and enable
    if (c >= n_ctx || !enabled[c]) begin
      drop_ctx++;
      return 1;
    end

    // Check the PSN
    if (fresh[c]) begin
      take = 1;
    end else if (in_read[c]) begin
      take = (beat.psn == last_psn[c]) || (beat.psn == last_psn[c] + 24'd1);
    end else begin
      take = (beat.psn == last_psn[c] + 24'd1);
    end
    if (!take) begin
      drop_psn++;
      err[c] = 1;
      return 2;
    end

    // Store the cell
    item.data = beat.data;
    item.bytes = beat.bytes;
    item.last = beat.last;
    item.need_cpl = need_cpl_next[c];
    item.seq = stored_cells[c];
    pl_queue[c].push_back(item);
    stored_cells[c]++;
    occupancy++;
    in_cells++;
    fresh[c] = 0;
    last_psn[c] = beat.psn;
    read_psn[c] = beat.psn;
    read_bytes[c] = read_bytes[c] + 32'(beat.bytes);

    // Close the read on its last beat
    if (beat.last) begin
      cpl_t entry;
      entry.psn = beat.psn;
      entry.bytes = read_bytes[c];
      entry.status = err[c] ? 2'd1 : 2'd0;
      entry.after_cells = stored_cells[c];
      cpl_queue[c].push_back(entry);
      issued_cpl[c]++;
      read_bytes[c] = '0;
      err[c] = 0;
      in_read[c] = 0;
    end else begin
      in_read[c] = 1;
    end
    return 0;
  endfunction

  // Compare a payload beat; an empty string passes
  function string payload(int c, logic [511:0] data, logic [6:0] bytes, logic last);
    cell_t item;
    if (c >= CTX_IDS || pl_queue[c].size() == 0) begin
      return $sformatf("payload beat for context %0d, none expected", c);
    end
    item = pl_queue[c].pop_front();
    occupancy--;
    out_cells++;
    seen_cells[c]++;
    if (last) begin
      cpl_order.push_back(c);
    end
    if (data !== item.data) begin
      return $sformatf("context %0d cell %0d: data differs, expected %h.. got %h..", c, item.seq, item.data[63:0], data[63:0]);
    end
    if (bytes !== item.bytes || last !== item.last) begin
      return $sformatf("context %0d cell %0d: bytes/last %0d/%0d, expected %0d/%0d", c, item.seq, bytes, last, item.bytes, item.last);
    end
    if (seen_cpl[c] < item.need_cpl) begin
      return $sformatf("context %0d cell %0d sent before the aborted completion", c, item.seq);
    end
    return "";
  endfunction

  // Compare a completion beat; an empty string passes
  function string completion(int c, logic [511:0] data, logic [6:0] bytes, logic last);
    cpl_t entry;
    if (c >= CTX_IDS || cpl_queue[c].size() == 0) begin
      return $sformatf("completion for context %0d, none expected", c);
    end
    entry = cpl_queue[c].pop_front();
    seen_cpl[c]++;
    cpl_sent++;
    if (bytes !== 7'd0 || last !== 1'b0 || data[511:66] !== '0 || data[31:24] !== '0) begin
      return $sformatf("context %0d completion: reserved fields not 0", c);
    end
    if (data[23:0] !== entry.psn || data[63:32] !== entry.bytes || data[65:64] !== entry.status) begin
      return $sformatf("context %0d completion: psn %h bytes %0d status %0d, expected psn %h bytes %0d status %0d",
                       c, data[23:0], data[63:32], data[65:64], entry.psn, entry.bytes, entry.status);
    end
    if (seen_cells[c] < entry.after_cells) begin
      return $sformatf("context %0d completion ahead of its read's last payload beat", c);
    end
    if (entry.status != 2'd2) begin
      if (cpl_order.size() == 0 || cpl_order[0] != c) begin
        return $sformatf("context %0d completion out of the order of last payload beats", c);
      end
      void'(cpl_order.pop_front());
    end
    return "";
  endfunction

  // Choose the release's rules
  function void set_release(string name);
    if (name == "1.1") begin
      revision = 32'h0000_0101;
      core_lag = 2;
      held_write_stands = 0;
    end else if (name == "1.2") begin
      revision = 32'h0000_0102;
      core_lag = 3;
      held_write_stands = 0;
    end else begin
      revision = 32'h0000_0103;
      core_lag = 3;
      held_write_stands = 1;
    end
  endfunction

  // Rule for a write and a reset of clk_core alone, from the port's times:
  // rst_n falling, the first clk_core edge after the reset (H + lag), reg_req
  // dropped and reg_ack seen low. A request still high after the reset is carried
  // out after it, and one whose handshake ended before the reset is not repeated.
  // From 1.3 a write whose reg_req is still high when rst_n falls stands.
  function int write_outcome(bit reset, real fall_ns, real normal_ns, real drop_ns, real end_ns);
    if (!reset) begin
      return WRITE_STANDS;
    end
    if (end_ns < fall_ns) begin
      return WRITE_RESET;
    end
    if (drop_ns > normal_ns || (held_write_stands && drop_ns > fall_ns)) begin
      return WRITE_STANDS;
    end
    return WRITE_EITHER;
  endfunction

  // Whether an owed aborted completion must leave while no payload credit is
  // returned. With a payload limit of 0 the drain passes over contexts that
  // hold cells; at other limits it keeps its candidate until a grant.
  function bit abort_free_of_credit(int pl_limit);
    return pl_limit == 0;
  endfunction

  // Aborted completions still expected for one context
  function int aborts_owed(int c);
    int count;
    count = 0;
    for (int i = 0; i < cpl_queue[c].size(); i++) begin
      if (cpl_queue[c][i].status == 2'd2) begin
        count++;
      end
    end
    return count;
  endfunction

  // Completions owed at the ports for reads whose last beat was sent
  function int owed_completions();
    return cpl_order.size();
  endfunction

  // Payload cells still expected for one context
  function int cells_of(int c);
    return pl_queue[c].size();
  endfunction

  // Payload cells already seen for one context
  function int sent_of(int c);
    return seen_cells[c];
  endfunction

  // Completions still expected for one context
  function int completions_of(int c);
    return cpl_queue[c].size();
  endfunction

  // Whether nothing more is expected at egress
  function bit drained();
    for (int c = 0; c < CTX_IDS; c++) begin
      if (pl_queue[c].size() != 0 || cpl_queue[c].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

endclass

// Transport's beat queue and workload generator
class rre_beat_source;

  beat_t queue [$];

  // Workload generator settings
  bit auto_on = 0;
  int auto_contexts = 64;
  int auto_read_cells = 64;
  int auto_packet_beats = 16;
  int auto_partial_percent = 25;
  logic [23:0] auto_psn [128];
  int auto_cell [128];
  logic [6:0] auto_last_bytes [128];
  longint auto_reads = 0;
  longint auto_partial_reads = 0;

  // Pseudo-random source
  logic [31:0] rng = 32'h1234_5678;

  function logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function void seed(logic [31:0] value);
    rng = (value == 0) ? 32'h9E37_79B9 : value;
    void'(next_random());
  endfunction

  // Build a payload with its context and PSN in the low word
  function logic [511:0] payload(logic [6:0] ctx, logic [23:0] psn);
    logic [511:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32 * w +: 32] = next_random();
    end
    data[31:0] = {1'b0, ctx, psn};
    return data;
  endfunction

  // Queue one beat
  function void push(logic [6:0] ctx, logic [23:0] psn, logic [6:0] bytes, logic last);
    beat_t beat;
    beat.ctx = ctx;
    beat.psn = psn;
    beat.bytes = bytes;
    beat.last = last;
    beat.data = payload(ctx, psn);
    queue.push_back(beat);
  endfunction

  // Queue a read of cells beats in packets; returns the PSN after the read
  function logic [23:0] push_read(logic [6:0] ctx, logic [23:0] psn, int cells, int packet_beats, logic [6:0] last_bytes);
    logic [23:0] packet_psn;
    packet_psn = psn;
    for (int i = 0; i < cells; i++) begin
      if (i > 0 && (i % packet_beats) == 0) begin
        packet_psn = packet_psn + 24'd1;
      end
      push(ctx, packet_psn, (i == cells - 1) ? last_bytes : 7'd64, i == cells - 1);
    end
    return packet_psn + 24'd1;
  endfunction

  // Set the workload generator's first PSN of a context
  function void auto_start(int ctx, logic [23:0] psn);
    auto_psn[ctx] = psn;
    auto_cell[ctx] = 0;
  endfunction

  // Generate one packet of a random context
  function void auto_packet();
    int ctx;
    int beats;
    ctx = int'(next_random() % 32'(auto_contexts));
    if (auto_cell[ctx] == 0) begin
      auto_reads++;
      if (int'(next_random() % 100) < auto_partial_percent) begin
        auto_last_bytes[ctx] = 7'(1 + next_random() % 63);
        auto_partial_reads++;
      end else begin
        auto_last_bytes[ctx] = 7'd64;
      end
    end
    beats = auto_read_cells - auto_cell[ctx];
    if (beats > auto_packet_beats) begin
      beats = auto_packet_beats;
    end
    for (int i = 0; i < beats; i++) begin
      logic last;
      last = (auto_cell[ctx] == auto_read_cells - 1);
      push(7'(ctx), auto_psn[ctx], last ? auto_last_bytes[ctx] : 7'd64, last);
      auto_cell[ctx]++;
    end
    auto_psn[ctx] = auto_psn[ctx] + 24'd1;
    if (auto_cell[ctx] == auto_read_cells) begin
      auto_cell[ctx] = 0;
    end
  endfunction

endclass

// Register requests waiting for the bench's register process
typedef struct {
  int          kind;
  int          addr;
  logic [31:0] data;
  string       what;
} reg_job_t;

class rre_reg_queue;

  typedef reg_job_t job_t;

  job_t        jobs [$];
  logic [31:0] results [int];
  int          issued = 0;
  int          done = 0;

  // Queue a request and wait for its result
  task run(input int kind, input int addr, input logic [31:0] data, input string what, output logic [31:0] value);
    job_t job;
    int ticket;
    job.kind = kind;
    job.addr = addr;
    job.data = data;
    job.what = what;
    ticket = issued;
    issued++;
    jobs.push_back(job);
    wait (done > ticket);
    value = results[ticket];
    results.delete(ticket);
  endtask

  // Record the result of the oldest request
  function void finish(logic [31:0] value);
    results[done] = value;
    done++;
  endfunction

endclass

endpackage
