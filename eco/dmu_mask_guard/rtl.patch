diff -ru a/rtl/dmu.sv b/rtl/dmu.sv
--- a/rtl/dmu.sv
+++ b/rtl/dmu.sv
@@ -593,6 +593,7 @@
     .clk                (clk),
     .rst_n              (core_rst_n),
     .scan_en            (scan_en),
+    .cycle_start        (cycle_start),
     .req                (reg_req),
     .req_write          (reg_req_write),
     .req_addr           (reg_req_addr),
diff -ru a/rtl/dmu_counters.sv b/rtl/dmu_counters.sv
--- a/rtl/dmu_counters.sv
+++ b/rtl/dmu_counters.sv
@@ -6,6 +6,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_en,
+  input  logic cycle_start,
 
   // register handshake from the AXI side
   input  logic req,
@@ -72,6 +73,9 @@
 
   logic serve;
   logic write_enable;
+  logic commit_busy;
+  logic mask_write;
+  logic mask_refused;
   logic [ERROR_W-1:0] error_q;
   logic [ERROR_W-1:0] error_clear;
   logic [ERROR_W-1:0] error_event;
@@ -87,6 +91,13 @@
   assign serve = req && !ack && core_up;
   assign write_enable = serve && req_write;
 
+  // Refuse a source mask write while a commit is open or waiting. At the
+  // edge that opens a commit, commit_open is still low, so the sampled
+  // cycle_start joins it. A waiting commit always has one open ahead of it.
+  assign commit_busy = commit_open || cycle_start;
+  assign mask_write = write_enable && req_addr == ADDR_SOURCE_MASK;
+  assign mask_refused = mask_write && commit_busy;
+
   // core state and handshake
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -107,7 +118,7 @@
       if (req_addr == ADDR_SOURCE_ID) begin
         source_id <= req_wdata[3:0];
       end
-      if (req_addr == ADDR_SOURCE_MASK) begin
+      if (req_addr == ADDR_SOURCE_MASK && !commit_busy) begin
         source_mask <= req_wdata[NUM_SOURCES-1:0];
       end
     end
@@ -321,8 +332,10 @@
     .gclk    (answer_clk)
   );
 
+  // A write's answer carries no data, so bit 0 of its answer word returns
+  // the refusal. This keeps the answer registers as they are.
   always_ff @(posedge answer_clk) begin
-    ack_rdata <= req_write ? '0 : read_value;
+    ack_rdata <= req_write ? 32'(mask_refused) : read_value;
     ack_decerr <= !mapped;
   end
 
diff -ru a/rtl/dmu_regs.sv b/rtl/dmu_regs.sv
--- a/rtl/dmu_regs.sv
+++ b/rtl/dmu_regs.sv
@@ -44,7 +44,7 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] RESP_DECERR = 2'b11;
 
-  localparam logic [31:0] ID_VALUE = {16'h444D, 8'h01, 8'(NUM_BANKS)};
+  localparam logic [31:0] ID_VALUE = {16'h444D, 8'h02, 8'(NUM_BANKS)};
 
   // word index of each register
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -135,7 +135,11 @@
       CORE: begin
         if (ack) begin
           finish = 1'b1;
-          finish_resp = ack_decerr ? RESP_DECERR : RESP_OKAY;
+          if (ack_decerr) begin
+            finish_resp = RESP_DECERR;
+          end else if (write_q && ack_rdata[0]) begin
+            finish_resp = RESP_SLVERR;
+          end
           finish_rdata = ack_decerr ? '0 : ack_rdata;
         end else if (!core_up) begin
           finish = 1'b1;
