diff --git a/rtl/dmu.sv b/rtl/dmu.sv
index 94db4de..a722bcc 100644
--- a/rtl/dmu.sv
+++ b/rtl/dmu.sv
@@ -504,6 +504,11 @@ module dmu
 
   assign commit_done = commit_done_q & core_rst_n;
 
+  // design-cycle start while commit_done is low
+  logic overrun;
+
+  assign overrun = cycle_start & !commit_done_q;
+
   // apply window
   dmu_apply u_apply (
     .clk            (clk),
@@ -613,6 +618,7 @@ module dmu
     .err_sequence       (link_err_sequence),
     .err_credit         (tx_err_credit),
     .err_commit_overflow(commit_overflow),
+    .err_overrun        (overrun),
     .commit_open        (commit_open),
     .commits_waiting    (commits_waiting),
     .tx_credits         (tx_credits),
diff --git a/rtl/dmu_counters.sv b/rtl/dmu_counters.sv
index dd11898..ad5e41b 100644
--- a/rtl/dmu_counters.sv
+++ b/rtl/dmu_counters.sv
@@ -37,6 +37,7 @@ module dmu_counters
   input  logic [NUM_LINKS-1:0] err_sequence,
   input  logic err_credit,
   input  logic err_commit_overflow,
+  input  logic err_overrun,
 
   // status
   input  logic commit_open,
@@ -67,7 +68,7 @@ module dmu_counters
   localparam int CONFLICTS = 4;
   localparam int PARITY_ERRORS = 5;
 
-  localparam int ERROR_W = 6;
+  localparam int ERROR_W = 7;
 
   logic serve;
   logic write_enable;
@@ -125,6 +126,7 @@ module dmu_counters
   logic [NUM_LINKS-1:0] err_sequence_q;
   logic err_credit_q;
   logic err_commit_overflow_q;
+  logic err_overrun_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -139,6 +141,7 @@ module dmu_counters
       err_sequence_q <= '0;
       err_credit_q <= 1'b0;
       err_commit_overflow_q <= 1'b0;
+      err_overrun_q <= 1'b0;
     end else begin
       reads_accepted_q <= reads_accepted;
       reads_lost_q <= reads_lost;
@@ -151,6 +154,7 @@ module dmu_counters
       err_sequence_q <= err_sequence;
       err_credit_q <= err_credit;
       err_commit_overflow_q <= err_commit_overflow;
+      err_overrun_q <= err_overrun;
     end
   end
 
@@ -174,6 +178,7 @@ module dmu_counters
 
   // sticky errors, an event wins over a clear
   assign error_event = {
+    err_overrun_q,
     err_commit_overflow_q,
     err_credit_q,
     |err_sequence_q,
