diff -ruN a/rtl/rre_regs.sv b/rtl/rre_regs.sv
--- a/rtl/rre_regs.sv	2026-12-21 20:08:01.147559353 +0000
+++ b/rtl/rre_regs.sv	2026-12-21 20:08:03.626585255 +0000
@@ -68,6 +68,7 @@
   logic        write;
   logic [31:0] core_rdata_q;
   logic [31:0] read_value;
+  logic [15:0] revision;
 
   // clk_core registers
   logic [7:0]          pl_limit_q;
@@ -267,12 +268,18 @@
     end
   end
 
+  // Revision, major in [15:8] and minor in [7:0]
+  rre_revision u_revision (
+    .value (revision)
+  );
+
   // Select the read value
   always_comb begin
     case (req_addr_q)
       8'h00:   read_value = 32'(N_CTX);
       8'h01:   read_value = 32'(pl_limit_q);
       8'h02:   read_value = 32'(cpl_limit_q);
+      8'h03:   read_value = 32'(revision);
       8'h04:   read_value = enable_words[31:0];
       8'h05:   read_value = enable_words[63:32];
       8'h06:   read_value = enable_words[95:64];
diff -ruN a/rtl/rre_revision.sv b/rtl/rre_revision.sv
--- a/rtl/rre_revision.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rre_revision.sv	2026-12-21 20:08:34.298408569 +0000
@@ -0,0 +1,11 @@
+// Revision cell
+
+// The layout holds this cell as tie cells and kept buffers, so that a metal
+// change can set each bit. Synthesis keeps it as a black box.
+module rre_revision (
+  output logic [15:0] value
+);
+
+  assign value = 16'h0101;
+
+endmodule
diff -ruN a/tb/rre_model.sv b/tb/rre_model.sv
--- a/tb/rre_model.sv	2026-12-21 20:08:01.148203341 +0000
+++ b/tb/rre_model.sv	2026-12-21 20:10:12.157493744 +0000
@@ -56,6 +56,9 @@
   // Completion order across contexts
   int cpl_order [$];
 
+  // Revision, major 1 and minor 1
+  localparam logic [31:0] REVISION = 32'h0000_0101;
+
   // Counters as the register map defines them
   longint in_cells;
   longint drop_ctx;
diff -ruN a/tb/rre_tb.sv b/tb/rre_tb.sv
--- a/tb/rre_tb.sv	2026-12-21 20:08:01.148344986 +0000
+++ b/tb/rre_tb.sv	2026-12-21 20:10:12.158230175 +0000
@@ -9,6 +9,7 @@
   localparam int INFO = 'h00;
   localparam int PL_CREDIT_LIMIT = 'h01;
   localparam int CPL_CREDIT_LIMIT = 'h02;
+  localparam int REVISION = 'h03;
   localparam int CTX_ENABLE0 = 'h04;
   localparam int FREE_CELLS = 'h08;
   localparam int PL_OUTSTANDING = 'h09;
@@ -512,6 +513,7 @@
       INFO: return 32'(n_ctx);
       PL_CREDIT_LIMIT: return 32'(pl_limit);
       CPL_CREDIT_LIMIT: return 32'(cpl_limit);
+      REVISION: return rre_model_pkg::rre_model::REVISION;
       CTX_ENABLE0, CTX_ENABLE0 + 1, CTX_ENABLE0 + 2: return enable_word[addr - CTX_ENABLE0];
       FREE_CELLS: return 32'(1024 - model.occupancy);
       STRAY_CRD_PL: return 32'(stray_count[0] > 65535 ? 65535 : stray_count[0]);
@@ -522,7 +524,7 @@
 
   // Carry out register requests
   initial begin
-    static int rest_addrs [18] = '{'h00, 'h01, 'h02, 'h04, 'h05, 'h06, 'h08, 'h09, 'h0A, 'h0B,
+    static int rest_addrs [19] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06, 'h08, 'h09, 'h0A, 'h0B,
                             'h10, 'h11, 'h12, 'h13, 'h14, 'h15, 'h16, 'h17};
     forever begin
       rre_model_pkg::reg_job_t job;
diff -ruN a/tb/rre_tests.svh b/tb/rre_tests.svh
--- a/tb/rre_tests.svh	2026-12-21 20:08:01.148439403 +0000
+++ b/tb/rre_tests.svh	2026-12-21 20:10:12.159203189 +0000
@@ -731,7 +731,7 @@
 // Register port: map, widths, clears, saturation, resets in each handshake phase
 task automatic test_regs();
   logic [31:0] value;
-  int unmapped [10] = '{'h03, 'h07, 'h0C, 'h0F, 'h18, 'h1F, 'h20, 'h7F, 'h80, 'hFF};
+  int unmapped [10] = '{'h07, 'h0C, 'h0D, 'h0F, 'h18, 'h1F, 'h20, 'h7F, 'h80, 'hFF};
   logic [23:0] psn;
 
   u_dma.delay[0] = 0;
@@ -750,6 +750,14 @@
   reg_write(CTX_ENABLE0 + 2, 32'hFFFF_FFFF);
   check_registers_at_rest("widths");
 
+  // Read the revision against the register map's value, then write both ways
+  note("revision");
+  reg_expect(REVISION, 32'h0000_0101, "REVISION");
+  reg_write(REVISION, 32'hFFFF_FFFF);
+  reg_expect(REVISION, 32'h0000_0101, "REVISION after writing ones");
+  reg_write(REVISION, 32'h0000_0000);
+  reg_expect(REVISION, 32'h0000_0101, "REVISION after writing zeros");
+
   // Writes to read-only and unmapped addresses
   reg_write(INFO, 32'hFFFF_FFFF);
   reg_write(FREE_CELLS, 32'h0);
diff -ruN a/tests/unit/run.sh b/tests/unit/run.sh
--- a/tests/unit/run.sh	2026-12-21 20:19:19.902583626 +0000
+++ b/tests/unit/run.sh	2026-12-21 20:19:20.083949050 +0000
@@ -61,7 +61,7 @@
 
 # Register port, three seeds at four clock phases
 build_bench regs --top-module tb_regs "$unit/tb_regs.sv" \
-  "$rtl/rre_regs.sv" "$rtl/rre_sync.sv" "$rtl/rre_reset_sync.sv"
+  "$rtl/rre_regs.sv" "$rtl/rre_revision.sv" "$rtl/rre_sync.sv" "$rtl/rre_reset_sync.sv"
 for seed in 1 2 3; do
   for offset in 0 300 571 900; do
     run_test "regs_seed${seed}_offset$offset" "$build/obj_regs/Vtb_regs" +seed=$seed +offset=$offset
diff -ruN a/tests/unit/tb_regs.sv b/tests/unit/tb_regs.sv
--- a/tests/unit/tb_regs.sv	2026-12-21 20:19:19.902701877 +0000
+++ b/tests/unit/tb_regs.sv	2026-12-21 20:19:20.084181566 +0000
@@ -438,7 +438,8 @@
     read_check(8'h00, 32'(N_CTX), "INFO");
     read_check(8'h01, 32'd16, "PL_CREDIT_LIMIT reset");
     read_check(8'h02, 32'd16, "CPL_CREDIT_LIMIT reset");
-    read_check(8'h03, 32'd0, "unmapped 0x03");
+    read_check(8'h03, 32'h0000_0101, "REVISION");
+    read_check(8'h0d, 32'd0, "unmapped 0x0d");
     for (int w = 0; w < 3; w++) begin
       read_check(8'(4 + w), 32'd0, "CTX_ENABLE reset");
     end
@@ -479,6 +480,7 @@
     write(8'h80, 32'h1234_5678);
     read_check(8'h00, 32'(N_CTX), "INFO after write");
     read_check(8'h01, 32'h23, "PL_CREDIT_LIMIT after unmapped writes");
+    read_check(8'h03, 32'h0000_0101, "REVISION after write");
     read_check(8'h08, 32'd1024, "FREE_CELLS after write");
     $display("%0t: read-write registers checked", $time);
 
