diff --git a/rtl/rre_drain.sv b/rtl/rre_drain.sv
index 040a0f0..23ceac4 100644
--- a/rtl/rre_drain.sv
+++ b/rtl/rre_drain.sv
@@ -114,6 +114,11 @@ module rre_drain #(
   logic [N_CTX-1:0] eligible;
   logic [N_CTX-1:0] cand_hot;
   logic [N_CTX-1:0] walk_hot;
+  logic [N_CTX-1:0] waiting;
+  logic             after_pointer_found;
+  logic [6:0]       after_pointer_index;
+  logic             after_cand_found;
+  logic [6:0]       after_cand_index;
   logic             next_found;
   logic [6:0]       next_index;
   logic             pick_found;
@@ -123,6 +128,7 @@ module rre_drain #(
   logic             cand_abort;
   logic             cand_ok;
   logic             pass;
+  logic             moved;
   logic [10:0]      cand_count;
   logic [31:0]      cand_head;
   logic [23:0]      cand_psn;
@@ -186,8 +192,18 @@ module rre_drain #(
   // granted. While the payload class is stopped, a candidate that holds cells
   // is passed over and the pointer moves past it, so that a context owing only
   // an aborted completion is still reached.
-  assign {next_found, next_index} = pick_after(eligible & ~cand_hot, pointer_q);
-  assign pass = cand_ok && !grant && cand_nonzero && pl_stopped;
+  assign pass  = cand_ok && !grant && cand_nonzero && pl_stopped;
+  assign moved = grant || pass;
+
+  // Pick after the pointer and after the candidate. On an edge that moves the
+  // pointer to the candidate, the pick after the candidate is taken. Grant and
+  // pass arrive late, so they choose between two finished picks rather than
+  // feed the comparators.
+  assign waiting = eligible & ~cand_hot;
+  assign {after_pointer_found, after_pointer_index} = pick_after(waiting, pointer_q);
+  assign {after_cand_found, after_cand_index}       = pick_after(waiting, cand_q);
+  assign next_found = moved ? after_cand_found : after_pointer_found;
+  assign next_index = moved ? after_cand_index : after_pointer_index;
 
   always_comb begin
     pick_found = next_found;
@@ -249,7 +265,7 @@ module rre_drain #(
       for (int c = 0; c < N_CTX; c++) begin
         cand_hot_q[c] <= pick_found && pick_index == 7'(c);
       end
-      if (grant || pass) begin
+      if (moved) begin
         pointer_q <= cand_q;
       end
       if (pl_ready && cpl_ready) begin
diff --git a/rtl/rre_regs.sv b/rtl/rre_regs.sv
index b95ca0d..9629217 100644
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -58,6 +58,7 @@ module rre_regs #(
   logic        down_seen_q;
   logic        replay_q;
   logic        ack_last_q;
+  logic        ack_earlier_q;
   logic        start;
   logic        rerun;
   logic        finish;
@@ -118,12 +119,15 @@ module rre_regs #(
     end
   end
 
-  // Acknowledge once a request is carried out. A replayed write was
-  // acknowledged before the reset, so it gets no second acknowledge.
+  // Acknowledge once a request is carried out, and drop the acknowledge only
+  // when the request falls. A reset of clk_core alone leaves reg_ack as it
+  // is, so a request still held is not taken as a new access once clk_core
+  // is up. A replayed write was acknowledged before the reset, so it gets no
+  // second acknowledge.
   always_ff @(posedge clk_reg) begin
-    if (reg_rst || !core_up_sync || replay_q) begin
+    if (reg_rst) begin
       ack_q <= 1'b0;
-    end else if (finish) begin
+    end else if (finish && !replay_q) begin
       ack_q <= 1'b1;
     end else if (ack_q && !reg_req) begin
       ack_q <= 1'b0;
@@ -131,19 +135,20 @@ module rre_regs #(
   end
 
   // Replay a write that was acknowledged from levels sampled before a
-  // clk_core reset cleared it. The flag is set only on the edge that first
-  // sees clk_core down while the write is acknowledged, or was on the edge
-  // before: the requester can end the handshake before clk_reg sees the
-  // reset. The held request fields are carried out once more when clk_core
-  // is up.
+  // clk_core reset cleared it. The flag is set on an edge that sees clk_core
+  // down while the write is acknowledged, or was on either of the two edges
+  // before: clk_reg sees the reset up to three edges after rst_n falls, and
+  // the requester can end the handshake in that time. The held request
+  // fields are carried out once more when clk_core is up.
   always_ff @(posedge clk_reg) begin
-    ack_last_q <= ack_q;
+    ack_last_q    <= ack_q;
+    ack_earlier_q <= ack_last_q;
   end
 
   always_ff @(posedge clk_reg) begin
     if (reg_rst) begin
       replay_q <= 1'b0;
-    end else if (!core_up_sync && (ack_q || ack_last_q) && req_we_q) begin
+    end else if (!core_up_sync && (ack_q || ack_last_q || ack_earlier_q) && req_we_q) begin
       replay_q <= 1'b1;
     end else if (finish) begin
       replay_q <= 1'b0;
@@ -182,9 +187,9 @@ module rre_regs #(
   // Take the read data, which clk_core holds while done is high. Read data
   // shows only while a read is acknowledged, and is 0 at every other time.
   always_ff @(posedge clk_reg) begin
-    if (reg_rst || !core_up_sync) begin
+    if (reg_rst) begin
       reg_rdata_q <= '0;
-    end else if (finish) begin
+    end else if (finish && !replay_q) begin
       reg_rdata_q <= req_we_q ? '0 : core_rdata_q;
     end else if (ack_q && !reg_req) begin
       reg_rdata_q <= '0;
diff --git a/rtl/rre_revision.sv b/rtl/rre_revision.sv
index a4ae270..5dc5cbf 100644
--- a/rtl/rre_revision.sv
+++ b/rtl/rre_revision.sv
@@ -6,6 +6,6 @@ module rre_revision (
   output logic [15:0] value
 );
 
-  assign value = 16'h0102;
+  assign value = 16'h0103;
 
 endmodule
diff --git a/tb/rre_model.sv b/tb/rre_model.sv
index a811593..7a26a07 100644
--- a/tb/rre_model.sv
+++ b/tb/rre_model.sv
@@ -56,10 +56,13 @@ class rre_model;
   // Completion order across contexts
   int cpl_order [$];
 
-  // Release under test: revision, and the clk_core edge after L on which
-  // the domain's logic first takes its reset values (L+3 from 1.2, L+2 before)
-  logic [31:0] revision = 32'h0000_0102;
+  // Release under test: revision, the clk_core edge after L on which the
+  // domain's logic first takes its reset values (L+3 from 1.2, L+2 before),
+  // and whether a write whose reg_req is high when rst_n falls for a reset of
+  // clk_core alone must stand (from 1.3)
+  logic [31:0] revision = 32'h0000_0103;
   int          core_lag = 3;
+  bit          held_write_stands = 1;
 
   // Outcomes of a write met by a reset of clk_core alone
   localparam int WRITE_STANDS = 0;
@@ -316,9 +319,15 @@ class rre_model;
     if (name == "1.1") begin
       revision = 32'h0000_0101;
       core_lag = 2;
-    end else begin
+      held_write_stands = 0;
+    end else if (name == "1.2") begin
       revision = 32'h0000_0102;
       core_lag = 3;
+      held_write_stands = 0;
+    end else begin
+      revision = 32'h0000_0103;
+      core_lag = 3;
+      held_write_stands = 1;
     end
   endfunction
 
@@ -326,6 +335,7 @@ class rre_model;
   // rst_n falling, the first clk_core edge after the reset (H + lag), reg_req
   // dropped and reg_ack seen low. A request still high after the reset is carried
   // out after it, and one whose handshake ended before the reset is not repeated.
+  // From 1.3 a write whose reg_req is still high when rst_n falls stands.
   function int write_outcome(bit reset, real fall_ns, real normal_ns, real drop_ns, real end_ns);
     if (!reset) begin
       return WRITE_STANDS;
@@ -333,7 +343,7 @@ class rre_model;
     if (end_ns < fall_ns) begin
       return WRITE_RESET;
     end
-    if (drop_ns > normal_ns) begin
+    if (drop_ns > normal_ns || (held_write_stands && drop_ns > fall_ns)) begin
       return WRITE_STANDS;
     end
     return WRITE_EITHER;
diff --git a/tb/rre_tb.sv b/tb/rre_tb.sv
index 3c1b100..a8615bb 100644
--- a/tb/rre_tb.sv
+++ b/tb/rre_tb.sv
@@ -67,7 +67,7 @@ module rre_tb;
 
   // Bench state
   string  test_name = "workload";
-  string  release_name = "1.2";
+  string  release_name = "1.3";
   int     seed = 1;
   real    core_period = 1.1428;
   real    reg_period = 10.0;
@@ -903,8 +903,8 @@ module rre_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("release=%s", release_name));
-    if (release_name != "1.1" && release_name != "1.2") begin
-      fail($sformatf("unknown release %s, the bench knows 1.1 and 1.2", release_name));
+    if (release_name != "1.1" && release_name != "1.2" && release_name != "1.3") begin
+      fail($sformatf("unknown release %s, the bench knows 1.1, 1.2 and 1.3", release_name));
     end
     model.set_release(release_name);
     core_lag = model.core_lag;
@@ -967,6 +967,9 @@ module rre_tb;
       "d2_ended": test_d2_ended();
       "d3_ready": test_d3_ready();
       "d3_short": test_d3_short();
+      "d4_order": test_d4_order();
+      "d5_kept": test_d5_kept();
+      "d6_held": test_d6_held();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/rre_tests.svh b/tb/rre_tests.svh
index db48381..1778cdd 100644
--- a/tb/rre_tests.svh
+++ b/tb/rre_tests.svh
@@ -484,9 +484,11 @@ task automatic test_credit();
   set_limits(16, 16);
   drain("credit");
 
-  // Aborts with payload credit stopped or short, and two contexts short of credit
+  // Aborts with payload credit stopped or short, two contexts short of credit,
+  // and the order of four contexts released at once
   test_d1_abort();
   test_d1_limits();
+  test_d4_order();
 endtask
 
 // Disabled and out-of-range contexts, aborts, re-enable during an abort, disable while waiting, restart with cells queued
@@ -933,9 +935,11 @@ task automatic test_regs();
   drain("registers");
   check_registers_at_rest("end");
 
-  // Writes met by a reset of clk_core alone
+  // Writes met by a reset of clk_core alone, and accesses held past reg_ack
   test_d2_replay();
   test_d2_ended();
+  test_d5_kept();
+  test_d6_held();
 endtask
 
 // Resets in mid-traffic, and the first cycle after each
@@ -1770,3 +1774,332 @@ task automatic test_d3_short();
   end
   u_transport.source.auto_read_cells = 20;
 endtask
+
+// Four contexts filled while the payload class is stopped, then released at a
+// limit of 16 with D = 0. The drain serves contexts that hold cells in round
+// robin, at most 64 cells a walk, so no context is walked a second time while
+// another waits with cells.
+localparam int D4_BEATS = 200;
+
+task automatic test_d4_order();
+  int sets [2][4];
+
+  sets[0] = '{n_ctx - 17, n_ctx - 14, n_ctx - 11, n_ctx - 8};
+  sets[1] = '{0, 1, n_ctx - 2, n_ctx - 1};
+  u_dma.delay[0] = 0;
+  u_dma.delay[1] = 0;
+  foreach (sets[s]) begin
+    int contexts [4];
+    int turns [4][4];
+    int sent [4];
+    int run;
+    int run_ctx;
+    int waited;
+    int walks;
+    string order;
+    contexts = sets[s];
+    note($sformatf("%0d beats on each of contexts %0d, %0d, %0d and %0d with the payload class stopped, then a limit of 16",
+                   D4_BEATS, contexts[0], contexts[1], contexts[2], contexts[3]));
+
+    // Fill the four contexts in turn with the payload class stopped
+    enable_all();
+    set_limits(0, 16);
+    for (int b = 0; b < D4_BEATS; b++) begin
+      foreach (contexts[k]) begin
+        u_transport.source.push(7'(contexts[k]), 24'h40_0000 + 24'(contexts[k]), 7'd64, 1'b0);
+      end
+    end
+    settle("four contexts filled");
+    cycles(50);
+    foreach (contexts[k]) begin
+      if (model.cells_of(contexts[k]) != D4_BEATS) begin
+        fail($sformatf("context %0d holds %0d cells with the payload class stopped, %0d stored", contexts[k],
+                       model.cells_of(contexts[k]), D4_BEATS));
+      end
+      sent[k] = model.sent_of(contexts[k]);
+      foreach (contexts[j]) begin
+        turns[k][j] = 0;
+      end
+    end
+
+    // Release them and follow the walks, each a run of payload beats of one context
+    reg_write(PL_CREDIT_LIMIT, 32'd16);
+    run = 0;
+    run_ctx = -1;
+    waited = 0;
+    walks = 0;
+    order = "";
+    while (model.cells_of(contexts[0]) + model.cells_of(contexts[1]) + model.cells_of(contexts[2])
+           + model.cells_of(contexts[3]) != 0) begin
+      int held [4];
+      foreach (contexts[k]) begin
+        held[k] = model.cells_of(contexts[k]);
+      end
+      cycles(1);
+      waited++;
+      foreach (contexts[k]) begin
+        int delta;
+        delta = model.sent_of(contexts[k]) - sent[k];
+        sent[k] += delta;
+        if (delta > 0 && run_ctx != k) begin
+          walks++;
+          order = $sformatf("%s %0d", order, contexts[k]);
+          foreach (contexts[j]) begin
+            if (j != k && held[j] > 0) begin
+              turns[k][j]++;
+              if (turns[k][j] > 1) begin
+                fail($sformatf("round robin: context %0d walked a second time while context %0d waited with %0d cells, walks%s",
+                               contexts[k], contexts[j], held[j], order));
+              end
+            end
+            turns[j][k] = 0;
+          end
+          run = 0;
+          run_ctx = k;
+        end
+        if (delta > 0) begin
+          run += delta;
+          for (int j = 0; j < 4; j++) begin
+            if (j != k && held[j] > 0 && run > D1_WALK) begin
+              fail($sformatf("round robin: context %0d sent %0d payload beats in a row while context %0d held %0d cells",
+                             contexts[k], run, contexts[j], held[j]));
+            end
+          end
+        end
+      end
+      if (waited > 8 * D4_BEATS + 2000) begin
+        fail($sformatf("round robin: contexts %0d, %0d, %0d and %0d still hold %0d cells after %0d cycles", contexts[0],
+                       contexts[1], contexts[2], contexts[3], model.cells_of(contexts[0]) + model.cells_of(contexts[1])
+                       + model.cells_of(contexts[2]) + model.cells_of(contexts[3]), waited));
+      end
+    end
+    note($sformatf("%0d walks in %0d cycles:%s", walks, waited, order));
+    drain("four contexts in round robin");
+    for (int w = 0; w < 3; w++) begin
+      if (32 * w < n_ctx) begin
+        reg_write(CTX_ENABLE0 + w, 32'h0);
+      end
+    end
+  end
+  set_limits(16, 16);
+endtask
+
+// Move a time of a rst_n edge 30 ps clear of every clk_core edge, earlier
+function automatic real clear_of_core_edges(real t);
+  real phase;
+  phase = t - last_core_rise;
+  while (phase >= core_step) begin
+    phase = phase - core_step;
+  end
+  while (phase < 0.0) begin
+    phase = phase + core_step;
+  end
+  if (phase < 0.03) begin
+    return t - phase - 0.03;
+  end
+  if (phase > core_step - 0.03) begin
+    return t - (phase - (core_step - 0.03));
+  end
+  return t;
+endfunction
+
+// Place a pulse of rst_n by its fall and rise times, moved clear of clk_core edges
+task automatic place_pulse(real fall_ns, real rise_ns, output real fell, output real rose);
+  fell = clear_of_core_edges(fall_ns);
+  rose = clear_of_core_edges(rise_ns);
+  #(fell - $realtime);
+  rst_n = 1'b0;
+  #(rose - fell);
+  rst_n = 1'b1;
+endtask
+
+// A write acknowledged on clk_reg edge E0, then a reset of clk_core alone that
+// lies between E0 and E1. The requester sees reg_ack on E1 and drops reg_req
+// just after it, so reg_req is high when rst_n falls, and the write must stand
+// (Register port, Reset and the handshake).
+task automatic test_d5_kept();
+  real widths [6] = '{1.3, 1.48, 1.66, 1.84, 2.02, 2.2};
+  real leads [8] = '{0.2, 0.54, 0.89, 1.23, 1.57, 1.91, 2.26, 2.6};
+  int placements;
+  int lost;
+  string first_lost;
+
+  note("write of 40 acknowledged just before a reset of clk_core alone, at 48 placements of the pulse");
+  placements = 0;
+  lost = 0;
+  first_lost = "";
+  foreach (widths[w]) begin
+    foreach (leads[l]) begin
+      longint rises;
+      logic [31:0] value;
+      real ack_ns;
+      real fell;
+      real rose;
+      real drop_ns;
+      int edges;
+
+      reg_write(PL_CREDIT_LIMIT, 32'd30);
+      repeat (pick(0, 3)) @(posedge clk_reg);
+      rises = u_reg.ack_rises;
+      fork
+        begin
+          logic [31:0] ignored;
+          u_reg.access(1'b1, 8'(PL_CREDIT_LIMIT), 32'd40, ignored);
+          drop_ns = u_reg.drop_ns;
+        end
+        begin
+          @(posedge reg_ack);
+          ack_ns = $realtime;
+          place_pulse(ack_ns + reg_period - leads[l] - widths[w], ack_ns + reg_period - leads[l], fell, rose);
+        end
+      join
+      edges = int'(core_high_edge - core_low_edge);
+
+      // Let clk_core come up and carry out what is owed
+      repeat (6) @(posedge clk_reg);
+      if (u_reg.ack_rises - rises != 1) begin
+        fail($sformatf("short reset after reg_ack: reg_ack rose %0d times for one write", u_reg.ack_rises - rises));
+      end
+      reg_read(PL_CREDIT_LIMIT, value);
+      placements++;
+      if (rst_n !== 1'b1 || core_low_edge < 0 || edges < 1 || fell < ack_ns || rose > ack_ns + reg_period || drop_ns < rose) begin
+        fail($sformatf("bench: pulse from %0.3f to %0.3f ns sampled on %0d clk_core edges, reg_ack at %0.3f ns, reg_req fell at %0.3f ns",
+                       fell, rose, edges, ack_ns, drop_ns));
+      end
+      if (value === 32'd40) begin
+        apply_write(PL_CREDIT_LIMIT, 32'd40);
+      end else begin
+        lost++;
+        if (first_lost == "") begin
+          first_lost = $sformatf("reg_ack loaded at %0.3f ns, rst_n low from %0.3f to %0.3f ns (%0d clk_core edges), reg_req fell at %0.3f ns, PL_CREDIT_LIMIT reads %0d",
+                                 ack_ns, fell, rose, edges, drop_ns, value);
+        end
+      end
+    end
+  end
+  if (lost > 0) begin
+    fail($sformatf("short reset after reg_ack: write of 40 lost at %0d of %0d placements, though reg_req was high when rst_n fell; first: %s",
+                   lost, placements, first_lost));
+  end
+  note($sformatf("write of 40 stood at all %0d placements", placements));
+  set_limits(16, 16);
+  check_registers_at_rest("after the short resets");
+endtask
+
+// A read and a write whose reg_req is held six clk_reg edges past reg_ack, with
+// a reset of clk_core alone of 1.3 to 2.2 ns between edges E+1 and E+2 after
+// the edge E that loads reg_ack. One reg_ack, high until reg_req falls, and
+// none while reg_req is low (Register port, Handshake, Reset and the handshake).
+localparam int D6_HOLD = 6;
+localparam int D6_WATCH = 20;
+
+task automatic test_d6_held();
+  real offsets [5] = '{0.5, 2.0, 3.5, 5.0, 6.4};
+  real widths [2] = '{1.3, 2.2};
+
+  note($sformatf("reads and writes held %0d edges past reg_ack, a reset of clk_core alone in that time", D6_HOLD));
+  for (int kind = 0; kind < 2; kind++) begin
+    foreach (offsets[o]) begin
+      foreach (widths[w]) begin
+        bit we;
+        bit done;
+        longint rises;
+        int ack_count;
+        logic [31:0] rdata;
+        logic [31:0] value;
+        real ack_ns;
+        real fell;
+        real rose;
+        real drop_ns;
+        real fell_high_ns;
+        string what;
+
+        we = (kind == 1);
+        what = $sformatf("%s held %0d edges past reg_ack, rst_n low %0.1f ns from edge E+1 for %0.2f ns", we ? "write" : "read",
+                         D6_HOLD, offsets[o], widths[w]);
+        reg_write(PL_CREDIT_LIMIT, 32'd30);
+        repeat (pick(0, 3)) @(posedge clk_reg);
+        rises = u_reg.ack_rises;
+        done = 0;
+        ack_count = 0;
+        fell_high_ns = -1.0;
+        u_reg.hold_after_ack = D6_HOLD;
+        fork
+          begin
+            u_reg.access(we, 8'(PL_CREDIT_LIMIT), 32'd40, rdata);
+            drop_ns = u_reg.drop_ns;
+            done = 1;
+          end
+          begin
+            @(posedge reg_ack);
+            ack_ns = $realtime;
+            place_pulse(ack_ns + reg_period + offsets[o], ack_ns + reg_period + offsets[o] + widths[w], fell, rose);
+          end
+          begin
+            logic ack_before;
+            logic [31:0] rdata_at_ack;
+            int quiet;
+            ack_before = 1'b0;
+            rdata_at_ack = '0;
+            quiet = 0;
+            while (quiet < D6_WATCH) begin
+              logic req_at_edge;
+              @(posedge clk_reg);
+              #(0.1);
+              req_at_edge = reg_req;
+              if (reg_ack === 1'b1 && ack_before === 1'b1 && req_at_edge === 1'b1 && reg_rdata !== rdata_at_ack) begin
+                fail($sformatf("%s: reg_rdata changed from %h to %h at %0.1f ns while reg_ack and reg_req were high", what,
+                               rdata_at_ack, reg_rdata, $realtime));
+              end
+              if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
+                ack_count++;
+                rdata_at_ack = reg_rdata;
+                if (req_at_edge !== 1'b1) begin
+                  fail($sformatf("%s: second reg_ack at %0.1f ns, after an edge that sampled reg_req low; %s (reg_ack loaded at %0.1f ns, rst_n low from %0.3f to %0.3f ns)",
+                                 what, $realtime,
+                                 (fell_high_ns >= 0.0) ? $sformatf("the first fell at %0.1f ns with reg_req high", fell_high_ns) : "the first fell after reg_req",
+                                 ack_ns, fell, rose));
+                end
+              end
+              if (reg_ack !== 1'b1 && ack_before === 1'b1 && req_at_edge === 1'b1 && fell_high_ns < 0.0) begin
+                fell_high_ns = $realtime;
+              end
+              ack_before = reg_ack;
+              if (done) begin
+                quiet++;
+              end
+            end
+          end
+        join
+        u_reg.hold_after_ack = 0;
+
+        // Judge the acknowledge, then the data
+        if (fell_high_ns >= 0.0 || ack_count != 1) begin
+          fail($sformatf("%s: %0d acknowledges, reg_ack fell at %0.1f ns with reg_req high (reg_ack loaded at %0.1f ns, rst_n low from %0.3f to %0.3f ns, reg_req fell at %0.1f ns)",
+                         what, ack_count, fell_high_ns, ack_ns, fell, rose, drop_ns));
+        end
+        if (u_reg.ack_rises - rises != 1) begin
+          fail($sformatf("%s: the requester saw reg_ack rise %0d times", what, u_reg.ack_rises - rises));
+        end
+        if (core_low_edge < 0 || core_high_edge <= core_low_edge || fell < ack_ns + reg_period || rose > ack_ns + 2.0 * reg_period) begin
+          fail($sformatf("bench: pulse from %0.3f to %0.3f ns, reg_ack loaded at %0.3f ns", fell, rose, ack_ns));
+        end
+        repeat (6) @(posedge clk_reg);
+        reg_read(PL_CREDIT_LIMIT, value);
+        if (!we && rdata !== 32'd30) begin
+          fail($sformatf("%s: read returned %0d, the register held 30 from the rise of reg_req to the rise of reg_ack", what, rdata));
+        end
+        if (we && value !== 32'd40) begin
+          fail($sformatf("%s: PL_CREDIT_LIMIT reads %0d, written 40; reg_req was high when rst_n fell, so the write must stand", what,
+                         value));
+        end
+        if (value === 32'd40) begin
+          apply_write(PL_CREDIT_LIMIT, 32'd40);
+        end
+      end
+    end
+  end
+  note("every held access acknowledged once");
+  set_limits(16, 16);
+  check_registers_at_rest("after the held accesses");
+endtask
diff --git a/tests/unit/run.sh b/tests/unit/run.sh
index 215a4e8..30e4e6b 100755
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -11,9 +11,7 @@ set -u
 root=$(cd "$(dirname "$0")/../.." && pwd)
 build=${1:-$root/build/unit}
 shift $(( $# > 0 ? 1 : 0 ))
-# regs_held fails on every release so far and is run on its own (make
-# eco12-unit-misses), so that the default run judges the rest
-benches=" ${*:-freelist regs regs_sweep slice drain} "
+benches=" ${*:-freelist regs regs_sweep regs_held slice drain} "
 threads=${UNIT_THREADS:-2}
 rtl=$root/rtl
 models=$root/tb/models
diff --git a/tests/unit/tb_drain.sv b/tests/unit/tb_drain.sv
index 126754b..815cb1d 100644
--- a/tests/unit/tb_drain.sv
+++ b/tests/unit/tb_drain.sv
@@ -401,10 +401,9 @@ module tb_drain;
   endtask
 
   // Payload at a small limit: every context that holds cells is granted in
-  // turn, so none is passed over for want of credit. The pointer moves on the
-  // grant edge, after the next candidate is picked from the pointer before it,
-  // so the turn is not strict index order. A context still waits for the
-  // grants of every other holder twice at most.
+  // turn, so none is passed over for want of credit. The next candidate is
+  // picked after the one being granted, so a context waits for the grant of
+  // every other holder once at most.
   int rr_rounds;
   int rr_checked;
   int rr_worst;
@@ -456,7 +455,7 @@ module tb_drain;
             if (waiting[i] > rr_worst) begin
               rr_worst = waiting[i];
             end
-            if (waiting[i] > 2 * (holders_count - 1)) begin
+            if (waiting[i] > holders_count - 1) begin
               fail($sformatf("%s: context %0d passed over for %0d grants", what, holders[i], waiting[i]));
             end
           end
diff --git a/tests/unit/tb_regs.sv b/tests/unit/tb_regs.sv
index 30afcea..c2b3f85 100644
--- a/tests/unit/tb_regs.sv
+++ b/tests/unit/tb_regs.sv
@@ -7,7 +7,7 @@ module tb_regs;
   localparam int CORE_HALF = 571;
   localparam int REG_HALF = 5000;
   localparam int TIMEOUT_CYCLES = 200;
-  localparam logic [31:0] REVISION = 32'h0000_0102;
+  localparam logic [31:0] REVISION = 32'h0000_0103;
 
   logic clk_reg = 1'b0;
   logic clk_core = 1'b0;
@@ -102,7 +102,7 @@ module tb_regs;
     $display("ERROR %0t: %s", $time, msg);
   endtask
 
-  // Log clk_core accesses, the edges that take a clk_core reset, and reg_ack rises
+  // Log clk_core accesses, the edges that take a clk_core reset, and reg_ack edges
   typedef struct {
     time         at;
     logic        we;
@@ -112,8 +112,9 @@ module tb_regs;
 
   access_t access_log [$];
   time     ack_log [$];
+  time     ack_fall_log [$];
   time     clear_at;
-  time     release_at;
+  time     reset_start_at;
   logic    core_rst_last = 1'b0;
 
   always @(posedge clk_core) begin
@@ -123,19 +124,19 @@ module tb_regs;
     if (core_rst && !core_rst_last) begin
       clear_at = $time;
     end
-    if (!core_rst && core_rst_last) begin
-      release_at = $time;
-    end
     core_rst_last = core_rst;
   end
 
   always @(posedge reg_ack) ack_log.push_back($time);
+  always @(negedge reg_ack) ack_fall_log.push_back($time);
+  always @(posedge core_rst) reset_start_at = $time;
 
   task automatic clear_logs();
     access_log.delete();
     ack_log.delete();
+    ack_fall_log.delete();
     clear_at = 0;
-    release_at = 0;
+    reset_start_at = 0;
   endtask
 
   // Count accesses carried out after a time
@@ -161,17 +162,20 @@ module tb_regs;
   // Check no acknowledge in reset
   logic reg_rst_seen;
   int   core_rst_edges = 0;
+  logic ack_last_edge = 1'b0;
 
   // clk_reg sees a clk_core reset through a two-flop synchroniser, counted
   // from the first clk_core edge that takes it. An acknowledge from levels
-  // sampled before that edge can still rise on the second clk_reg edge and
-  // falls on the third, so reg_ack is checked from the fourth.
+  // sampled before that edge can still rise on the second clk_reg edge, so a
+  // rise of reg_ack is checked from the fourth. An acknowledge already high
+  // stays high until reg_req falls.
   always @(posedge clk_reg) begin
     reg_rst_seen <= reg_rst;
     core_rst_edges = core_rst_last ? core_rst_edges + 1 : 0;
-    if (core_rst_last && core_rst_edges > 3 && reg_ack) begin
-      fail("reg_ack high during a clk_core reset");
+    if (core_rst_last && core_rst_edges > 3 && reg_ack && !ack_last_edge) begin
+      fail("reg_ack rose during a clk_core reset");
     end
+    ack_last_edge = reg_ack;
   end
 
   always @(negedge clk_reg) begin
@@ -180,30 +184,29 @@ module tb_regs;
     end
   end
 
-  // Check four-phase protocol
+  // Check four-phase protocol. Only a clk_reg reset may drop reg_ack while
+  // reg_req is high; a reset of clk_core alone leaves it up.
   logic last_ack = 1'b0;
   logic last_req = 1'b0;
-  time  last_reset = 0;
+  time  last_reg_reset = 0;
 
   always @(posedge clk_reg) begin
     logic req_at_edge;
     req_at_edge = reg_req;
-    if (reg_rst || core_rst) begin
-      last_reset = $time;
+    if (reg_rst) begin
+      last_reg_reset = $time;
     end
     #200;
     if (reg_ack && !last_ack && !last_req) begin
       fail("reg_ack rose without a request");
     end
-    if (!reg_ack && last_ack && req_at_edge && $time - last_reset > 6 * 2 * REG_HALF) begin
+    if (!reg_ack && last_ack && req_at_edge && $time - last_reg_reset > 6 * 2 * REG_HALF) begin
       fail("reg_ack fell while reg_req was high");
     end
     last_ack = reg_ack;
     last_req = reg_req;
   end
 
-  always @(posedge core_rst) last_reset = $time;
-
   // Check registers held in reset
   logic core_rst_seen;
 
@@ -356,6 +359,9 @@ module tb_regs;
     endcase
   endtask
 
+  // Writes of phase 3 carried out again after a reset of clk_core alone
+  int phase3_replays;
+
   // Reset in one handshake phase, then finish as a requester would
   //   phase 0: reg_req just raised
   //   phase 1: clk_core has carried out the access, reg_ack still low
@@ -446,9 +452,10 @@ module tb_regs;
     end
     wait_reset_done();
 
-    // A request still held is a new access after reset. clk_reg learns of a
-    // clk_core reset through a synchroniser, so hold the request for a few
-    // cycles before looking at reg_ack.
+    // A request still held is carried out after the reset, or keeps the
+    // acknowledge it had. clk_reg learns of a clk_core reset through a
+    // synchroniser, so hold the request for a few cycles before looking at
+    // reg_ack.
     if (held) begin
       repeat (6) @(posedge clk_reg);
       #100;
@@ -463,7 +470,8 @@ module tb_regs;
     end
     wait_ack(1'b0, ok);
 
-    // Access in first cycle
+    // Access in first cycle. A write whose reg_req fell while reg_ack was
+    // still high may be carried out once more after a reset of clk_core alone.
     if (!we) begin
       expect_limit = 8'd16;
     end else if (held || domain == 2) begin
@@ -471,7 +479,19 @@ module tb_regs;
     end else begin
       expect_limit = 8'd16;
     end
-    read_check(8'h01, 32'(expect_limit), what);
+    if (we && phase == 3 && domain == 1) begin
+      raise(1'b0, 8'h01, 32'hdead_beef);
+      complete(rdata);
+      checks++;
+      if (rdata === 32'(value)) begin
+        phase3_replays++;
+      end else if (rdata !== 32'd16) begin
+        fail($sformatf("%s: read 0x01 gave 0x%08h, expected 0x%08h or 0x00000010", what, rdata, 32'(value)));
+      end
+      expect_limit = rdata[7:0];
+    end else begin
+      read_check(8'h01, 32'(expect_limit), what);
+    end
     if (pl_credit_limit !== expect_limit) begin
       fail($sformatf("%s: pl_credit_limit %0d, expected %0d", what, pl_credit_limit, expect_limit));
     end
@@ -481,11 +501,10 @@ module tb_regs;
   int replay_cases;
   int sweep_points;
   int sweep_before;
-  int sweep_after;
-  int sweep_within;
+  int sweep_held;
+  int sweep_between;
+  int sweep_ended;
   int sweep_replayed;
-  int sweep_lost;
-  int sweep_lost_held;
 
   // Pick a limit unlike both the reset value and the set-up value
   function automatic logic [7:0] pick_limit();
@@ -685,23 +704,25 @@ module tb_regs;
   endtask
 
   // Reset clk_core a given number of its edges after the raise of one access.
-  // The outcome is judged by where the first reset edge falls:
-  //   before reg_ack rose: the access is carried out after the reset
-  //   after reg_req fell: the access is not repeated
-  //   in between: a write is carried out again at most once, and must be if
-  //   reg_req is still high after the reset; a read is never repeated
-  // A requester that holds reg_req after reg_ack can see a second reg_ack for
-  // a new access on the request still high after the reset.
+  // The outcome is judged by where the reset falls in the handshake:
+  //   first reset edge before reg_ack rose: the access is carried out after
+  //   the reset
+  //   reset raised while reg_req is high: a write stands, a read acknowledged
+  //   before it is not carried out again
+  //   reset raised after reg_req fell, reg_ack still high: a write is carried
+  //   out again at most once, a read never
+  //   reset raised after reg_ack fell: the access is not repeated
+  // Every access is acknowledged exactly once, however long reg_req is held.
   task automatic sweep_point(logic we, int delay, int core_cycles, int hold);
     logic [7:0]  value;
     logic [7:0]  expect_limit;
     logic [31:0] rdata;
     time         drop_at;
     time         ack_at;
+    time         ack_fall_at;
     int          acks;
     int          after;
     int          after_ack;
-    int          unacknowledged;
     string       what;
 
     what = $sformatf("sweep, %0s held %0d edges, reset %0d edges after the raise for %0d cycles",
@@ -720,14 +741,15 @@ module tb_regs;
 
     // Count the acknowledges and the accesses after the reset edge
     acks = ack_log.size();
-    if (acks < 1 || acks > (hold == 0 ? 1 : 2) || clear_at == 0) begin
-      fail($sformatf("%s: reg_ack rose %0d times, reset edge at %0t", what, acks, clear_at));
+    if (acks != 1 || ack_fall_log.size() != 1 || clear_at == 0) begin
+      fail($sformatf("%s: reg_ack rose %0d times and fell %0d times, reset edge at %0t", what, acks,
+                     ack_fall_log.size(), clear_at));
       return;
     end
     ack_at = ack_log[0];
+    ack_fall_at = ack_fall_log[0];
     after = accesses_after(clear_at);
     after_ack = accesses_after(ack_at);
-    unacknowledged = after - (acks - 1);
     foreach (access_log[i]) begin
       if (access_log[i].at > clear_at && (access_log[i].we !== we || access_log[i].addr != (we ? 8'h01 : 8'h02)
                                           || (we && access_log[i].wdata[7:0] != value))) begin
@@ -735,43 +757,40 @@ module tb_regs;
                        access_log[i].we ? "write" : "read", access_log[i].addr, access_log[i].wdata));
       end
     end
+    if (after > 1) begin
+      fail($sformatf("%s: carried out %0d times after the reset", what, after));
+    end
 
-    // Judge by the class of the reset edge
+    // Judge by the place of the reset in the handshake
     expect_limit = 8'd16;
     if (clear_at < ack_at) begin
       sweep_before++;
       if (we) begin
         expect_limit = value;
-        if (after < 1 || unacknowledged > 1) begin
-          fail($sformatf("%s: reset before reg_ack, %0d writes after it, %0d acknowledges", what, after, acks));
-        end
-      end else if (after - after_ack > 1 || after_ack > acks - 1
-                   || rdata !== (after > after_ack ? 32'd16 : 32'h5a)) begin
+      end else if (after_ack > 0 || rdata !== (after > 0 ? 32'd16 : 32'h5a)) begin
         fail($sformatf("%s: reset before reg_ack, %0d reads after it, %0d after reg_ack, data 0x%08h",
                        what, after, after_ack, rdata));
       end
-    end else if (clear_at > drop_at) begin
-      sweep_after++;
+    end else if (reset_start_at < drop_at) begin
+      sweep_held++;
+      if (we) begin
+        expect_limit = value;
+      end else if (after > 0) begin
+        fail($sformatf("%s: read acknowledged before the reset carried out again", what));
+      end
+    end else if (reset_start_at > ack_fall_at) begin
+      sweep_ended++;
       if (after != 0) begin
-        fail($sformatf("%s: reset after reg_req fell, access carried out again", what));
+        fail($sformatf("%s: reset after the handshake ended, access carried out again", what));
       end
     end else begin
-      sweep_within++;
-      if (!we && after_ack > acks - 1) begin
-        fail($sformatf("%s: read carried out again with no acknowledge", what));
-      end
-      if (we && unacknowledged > 1) begin
-        fail($sformatf("%s: %0d writes after the reset, %0d acknowledges", what, after, acks));
+      sweep_between++;
+      if (!we && after > 0) begin
+        fail($sformatf("%s: read carried out again after reg_req fell", what));
       end
       if (we && after > 0) begin
         expect_limit = value;
         sweep_replayed++;
-      end else if (we) begin
-        sweep_lost++;
-        if (release_at < drop_at) begin
-          sweep_lost_held++;
-          fail($sformatf("%s: write lost, reg_req fell at %0t after the reset ended at %0t", what, drop_at, release_at));
-        end
       end
     end
     if (pl_credit_limit !== expect_limit) begin
@@ -793,12 +812,13 @@ module tb_regs;
         sweep_point(1'b0, delay, length == 0 ? 3 : 40, hold);
       end
     end
-    $display("%0t: %0d sweep points, reset edge before reg_ack %0d, after reg_req fell %0d, in between %0d",
-             $time, sweep_points, sweep_before, sweep_after, sweep_within);
-    $display("%0t: writes with the reset edge in between: carried out again %0d, lost %0d (%0d with reg_req still high after the reset)",
-             $time, sweep_replayed, sweep_lost, sweep_lost_held);
+    $display("%0t: %0d sweep points, reset edge before reg_ack %0d, reset with reg_req high %0d, after reg_req fell %0d, after reg_ack fell %0d",
+             $time, sweep_points, sweep_before, sweep_held, sweep_between, sweep_ended);
+    $display("%0t: writes with the reset after reg_req fell and before reg_ack fell: carried out again %0d", $time,
+             sweep_replayed);
     $display("accesses %0d, checked reads %0d, sweep points %0d, errors %0d", accesses, checks, sweep_points, errors);
-    if (errors == 0 && sweep_points == 4 * edges && sweep_before > 0 && sweep_after > 0 && sweep_within > 0) begin
+    if (errors == 0 && sweep_points == 4 * edges && sweep_before > 0 && sweep_held > 0 && sweep_between > 0
+        && sweep_ended > 0) begin
       $display("PASS");
     end else begin
       $display("FAIL");
@@ -935,7 +955,8 @@ module tb_regs;
         end
       end
     end
-    $display("%0t: %0d reset scenarios run", $time, scenarios);
+    $display("%0t: %0d reset scenarios run, %0d phase 3 writes carried out again after a reset of clk_core alone", $time,
+             scenarios, phase3_replays);
 
     // Replay across a clk_core reset
     replay_stale_write(3, 1'b0);
