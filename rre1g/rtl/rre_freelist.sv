// Free list of one bank

module rre_freelist (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // pop, taken by the allocator at I1
  output logic       pop_avail,
  output logic [7:0] pop_index,
  input  logic       pop,

  // push, from the drain
  input  logic       push,
  input  logic [7:0] push_index,

  // status
  output logic [8:0] free_count
);

  // Freed cells queue in a ring of 512 byte positions, 8 cells a word of the
  // register file. A position's word is its upper 6 bits. The word being
  // filled stays in flops (the tail word) and is written only when full, so
  // the macro never holds a word that is still changing. The oldest words sit
  // in a two-word prefetch buffer. The head register takes never-used cells
  // first, then the ring in order: prefetch buffer, or the tail word once the
  // ring has drained into it. At most 256 cells are free, so the ring never
  // holds more than 33 words and its pointers never overtake one another.
  // A fetched word is in its entry two edges after the fetch starts, and the
  // head needs it no sooner than eight edges after the fetch could start, so
  // the head never waits on the macro.

  // never-used counter and head
  logic [8:0]  unused_q;
  logic        head_valid_q;
  logic [7:0]  head_index_q;

  // ring positions
  logic [8:0]  write_pos_q;
  logic [8:0]  read_pos_q;
  logic [5:0]  fetch_word_q;

  // tail word and prefetch buffer
  logic [63:0] tail_q;
  logic [63:0] prefetch0_q;
  logic [63:0] prefetch1_q;
  logic [63:0] prefetch_word;
  logic        prefetch_first_q;
  logic [1:0]  prefetch_used_q;
  logic        read_pending_q;
  logic        read_entry_q;

  logic [8:0]  free_count_q;

  // ring state
  logic [5:0]  write_word;
  logic [2:0]  write_lane;
  logic [5:0]  read_word;
  logic [2:0]  read_lane;
  logic        ring_empty;
  logic        read_in_tail;
  logic [7:0]  tail_byte;
  logic [7:0]  prefetch_byte;

  // head control
  logic        head_free;
  logic        unused_left;
  logic        take_unused;
  logic        take_ring;
  logic        release_entry;

  // push and fetch control
  logic        word_done;
  logic        bypass;
  logic        issue_read;
  logic        reserve_entry;
  logic        new_entry;
  logic [63:0] full_word;
  logic [63:0] ram_rdata;

  assign write_word = write_pos_q[8:3];
  assign write_lane = write_pos_q[2:0];
  assign read_word  = read_pos_q[8:3];
  assign read_lane  = read_pos_q[2:0];

  // Find the ring's oldest cell
  assign ring_empty    = read_pos_q == write_pos_q;
  assign read_in_tail  = read_word == write_word;
  assign tail_byte     = tail_q[8*read_lane +: 8];
  assign prefetch_word = prefetch_first_q ? prefetch1_q : prefetch0_q;
  assign prefetch_byte = prefetch_word[8*read_lane +: 8];

  // Refill the head when it is empty or popped
  assign head_free     = !head_valid_q || pop;
  assign unused_left   = !unused_q[8];
  assign take_unused   = head_free && unused_left;
  assign take_ring     = head_free && !unused_left && !ring_empty;
  assign release_entry = take_ring && !read_in_tail && read_lane == 3'd7;

  // Complete the tail word with the pushed cell
  assign word_done = push && write_lane == 3'd7;
  assign full_word = {push_index, tail_q[55:0]};

  // Move a completed word straight into the prefetch buffer when it is the
  // next word to fetch. A word the ring reads from the tail must go this
  // way, because reading it back from the macro would stall the head.
  assign bypass = word_done && fetch_word_q == write_word && prefetch_used_q != 2'd2;

  // Fetch a written word into a free prefetch entry
  assign issue_read    = fetch_word_q != write_word && prefetch_used_q != 2'd2;
  assign reserve_entry = issue_read || bypass;
  assign new_entry     = prefetch_first_q ^ (prefetch_used_q == 2'd1);

  // Update the head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= take_unused || take_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (unused_left) begin
        head_index_q <= unused_q[7:0];
      end else if (read_in_tail) begin
        head_index_q <= tail_byte;
      end else begin
        head_index_q <= prefetch_byte;
      end
    end
  end

  // Advance the counter and ring positions
  always_ff @(posedge clk) begin
    if (rst) begin
      unused_q     <= '0;
      write_pos_q  <= '0;
      read_pos_q   <= '0;
      fetch_word_q <= '0;
    end else begin
      if (take_unused) begin
        unused_q <= unused_q + 9'd1;
      end
      if (push) begin
        write_pos_q <= write_pos_q + 9'd1;
      end
      if (take_ring) begin
        read_pos_q <= read_pos_q + 9'd1;
      end
      if (reserve_entry) begin
        fetch_word_q <= fetch_word_q + 6'd1;
      end
    end
  end

  // Collect pushes in the tail word, one register a lane
  for (genvar lane = 0; lane < 8; lane++) begin : g_tail
    always_ff @(posedge clk) begin
      if (push && write_lane == 3'(lane)) begin
        tail_q[8*lane +: 8] <= push_index;
      end
    end
  end

  // Track the prefetch entries
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_first_q  <= 1'b0;
      prefetch_used_q   <= '0;
      read_pending_q    <= 1'b0;
      read_entry_q      <= 1'b0;
    end else begin
      prefetch_first_q <= prefetch_first_q ^ release_entry;
      prefetch_used_q  <= prefetch_used_q + {1'b0, reserve_entry} - {1'b0, release_entry};
      read_pending_q   <= issue_read;
      read_entry_q     <= new_entry;
    end
  end

  // Fill prefetch entries from the macro or the tail word; the macro's
  // data wins when both name one entry
  always_ff @(posedge clk) begin
    if (read_pending_q && !read_entry_q) begin
      prefetch0_q <= ram_rdata;
    end else if (bypass && !new_entry) begin
      prefetch0_q <= full_word;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q && read_entry_q) begin
      prefetch1_q <= ram_rdata;
    end else if (bypass && new_entry) begin
      prefetch1_q <= full_word;
    end
  end

  // Count reachable free cells
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count_q <= 9'd256;
    end else begin
      free_count_q <= free_count_q + {8'd0, push} - {8'd0, pop};
    end
  end

  // Write full words that were not moved into the prefetch buffer. A read
  // and a write never meet on one word: reads take only words written on
  // an earlier edge.
  rre_free_ram u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (issue_read),
    .raddr   (fetch_word_q),
    .rdata   (ram_rdata),
    .wen     (word_done && !bypass),
    .waddr   (write_word),
    .wdata   (full_word),
    .wmask   ({64{1'b1}})
  );

  assign pop_avail  = head_valid_q;
  assign pop_index  = head_index_q;
  assign free_count = free_count_q;

endmodule
