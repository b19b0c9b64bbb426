diff --git a/rtl/dmu_apply.sv b/rtl/dmu_apply.sv
index 08694e9..706cbd0 100644
--- a/rtl/dmu_apply.sv
+++ b/rtl/dmu_apply.sv
@@ -74,19 +74,29 @@ module dmu_apply
     end
   end
 
-  // compare the banks of positions 0 to 3
+  // compare the banks and rows of positions 0 to 3
   logic [LANES-1:0][BANK_W-1:0] head_bank;
+  logic [LANES-1:0][ROW_W-1:0] head_row;
+  logic [LANES-1:0][LANES-1:0] same_bank;
   logic [LANES-1:0] distinct;
 
   for (genvar i = 0; i < LANES; i++) begin : g_compare
     logic differs;
 
     assign head_bank[i] = entry_q[i].bank;
+    assign head_row[i] = entry_q[i].row;
 
+    // A record may join an earlier one on its bank only at the same row,
+    // which is the same address. The row compare runs beside the bank
+    // compare, so the loop gains one gate level.
     always_comb begin
       differs = valid_q[i];
+      for (int k = 0; k < LANES; k++) begin
+        same_bank[i][k] = 1'b0;
+      end
       for (int k = 0; k < i; k++) begin
-        differs = differs & (head_bank[i] != head_bank[k]);
+        same_bank[i][k] = head_bank[i] == head_bank[k];
+        differs = differs & (!same_bank[i][k] | (head_row[i] == head_row[k]));
       end
     end
 
@@ -156,11 +166,25 @@ module dmu_apply
     entry_q <= entry_next;
   end
 
+  // Drop an issued record that a later record of its group replaces.
+  // Records of one group on one bank go to one address, so the bank
+  // compare suffices. The lane stays valid, so that RECORDS counts it.
+  logic [LANES-1:0] replaced;
+
+  always_comb begin
+    for (int i = 0; i < LANES; i++) begin
+      replaced[i] = 1'b0;
+      for (int j = i + 1; j < LANES; j++) begin
+        replaced[i] = replaced[i] | (issue[j] & same_bank[j][i]);
+      end
+    end
+  end
+
   // load the lanes
   logic [LANES-1:0][NUM_BANKS-1:0] lane_bank_next;
 
   for (genvar i = 0; i < LANES; i++) begin : g_lane
-    assign lane_bank_next[i] = (NUM_BANKS'(1) << head_bank[i]) & {NUM_BANKS{issue[i]}};
+    assign lane_bank_next[i] = (NUM_BANKS'(1) << head_bank[i]) & {NUM_BANKS{issue[i] & !replaced[i]}};
   end
 
   always_ff @(posedge clk) begin
