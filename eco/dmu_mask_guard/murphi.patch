diff -ru a/model/murphi/commit.m b/model/murphi/commit.m
--- a/model/murphi/commit.m
+++ b/model/murphi/commit.m
@@ -6,8 +6,9 @@
   END_RESERVED: true;
   END_WAITS: true;
   LONE_RESET: false;
-  MASK_IN_COMMIT: false;
   FOREIGN_IN_FORCE: false;
+  MASK_GUARD: true;
+  GUARD_CYCLE_START: true;
 
   -- A returned credit reaches the fabric at once unless CREDIT_DELAY is
   -- set, which holds it in a counter until a separate step.
@@ -20,6 +21,12 @@
   CYCLES: 2;
   LEAVER: 2;
   BOARD_WRITES: 2;
+  -- The leave has fewer writes, so that its clock-level mask write stays
+  -- within the time limit.
+  LEAVE_WRITES: 1;
+  -- A mask write is served from OFFSET clk edges before to OFFSET edges
+  -- after the edge that samples cycle_start.
+  OFFSET: 2;
 
   MAX_TAKEN: CHIPS * (LOG_DEPTH + 1);
 
@@ -32,6 +39,7 @@
   fill_t: 0..QUEUE_DEPTH;
   taken_t: 0..MAX_TAKEN;
   set_t: array [chip_t] of boolean;
+  offset_t: -OFFSET..OFFSET;
 
   -- A record is named by its design cycle and its place in it, which
   -- stands for the sequence number without counting up across cycles.
@@ -91,9 +99,15 @@
   drained: array [replica_t] of set_t;
   committed: array [replica_t] of count_t;
 
+  -- mask write, by clk edge from the edge E that samples cycle_start
+  write_edge: array [replica_t] of offset_t;
+  edge: array [replica_t] of offset_t;
+  refused: array [replica_t] of boolean;
+
   -- checks only
   leave: boolean;
   written: array [replica_t] of boolean;
+  taking: array [replica_t] of set_t;
   board_mask: array [cycle_t] of set_t;
   length: array [chip_t] of array [cycle_t] of index_t;
   taken: array [replica_t] of taken_t;
@@ -102,8 +116,9 @@
 
 
 -- Global order of the interface specification, worked out from the write
--- counts. A source that has not closed the cycle yet counts as long.
-function order(k: cycle_t; position: taken_t): pick_t;
+-- counts and the mask that the commit took. A source that has not closed
+-- the cycle yet counts as long.
+function order(k: cycle_t; position: taken_t; sources: set_t): pick_t;
 var
   result: pick_t;
   seen: 0..MAX_TAKEN + CHIPS;
@@ -114,7 +129,7 @@
   for round := 0 to LOG_DEPTH do
     for s: chip_t do
       present := false;
-      if board_mask[k][s] then
+      if sources[s] then
         if cycles[s] <= k then
           present := true;
         elsif round <= length[s][k] then
@@ -189,9 +204,16 @@
   endif;
 end;
 
+-- A refused mask write leaves the leaving source in the commit. It writes
+-- nothing in that cycle, so every replica still applies the same records.
 procedure open_commit(c: replica_t);
 begin
+  for s: chip_t do
+    assert mask[c][s] = board_mask[committed[c]][s] | s = LEAVER & committed[c] >= 1
+      "commit takes a source beyond the board mask";
+  endfor;
   open[c] := true;
+  taking[c] := mask[c];
   if FOREIGN_IN_FORCE then
     in_force[c] := mask[c];
   endif;
@@ -213,12 +235,13 @@
 begin
   while open[c] & all_drained(c) do
     k := committed[c];
-    want := order(k, taken[c]);
+    want := order(k, taken[c], taking[c]);
     assert !want.valid "commit closed with records left";
     open[c] := false;
     committed[c] := committed[c] + 1;
     undefine taken[c];
     undefine drained[c];
+    undefine taking[c];
     if !POINTER_CARRIED then
       undefine pointer[c];
     endif;
@@ -263,6 +286,30 @@
   endif;
 end;
 
+procedure start_cycle(c: chip_t);
+begin
+  length[c][cycles[c]] := writes[c];
+  cycles[c] := cycles[c] + 1;
+  writes[c] := 0;
+
+  -- append the end record, or hold it until an entry frees
+  if log[c].count < LOG_DEPTH & ends_owed[c] = 0 then
+    append(c, true, cycles[c] - 1);
+  elsif END_WAITS then
+    ends_owed[c] := ends_owed[c] + 1;
+  endif;
+
+  -- open a commit, or count it behind the open one
+  if c < REPLICAS then
+    if open[c] then
+      waiting[c] := waiting[c] + 1;
+    else
+      open_commit(c);
+      settle(c);
+    endif;
+  endif;
+end;
+
 
 procedure initialize(leaving: boolean);
 begin
@@ -293,6 +340,10 @@
     undefine taken[d];
     written[d] := false;
     undefine in_force[d];
+    undefine taking[d];
+    undefine write_edge[d];
+    undefine edge[d];
+    refused[d] := false;
     for s: chip_t do
       credits[d][s] := 0;
       undefine queue[d][s].entries;
@@ -345,7 +396,7 @@
 
   rule "write"
     up[c] & cycles[c] < CYCLES & ends_owed[c] = 0
-    & board_writes[cycles[c]] < BOARD_WRITES
+    & board_writes[cycles[c]] < (leave ? LEAVE_WRITES : BOARD_WRITES)
     & !(leave & c = LEAVER & cycles[c] >= 1)
     & ((END_RESERVED & writes[c] < LOG_DEPTH - 1 & LOG_DEPTH - log[c].count >= 2)
        | (!END_RESERVED & writes[c] < LOG_DEPTH & log[c].count < LOG_DEPTH))
@@ -357,34 +408,18 @@
   end;
 
   -- A chip takes its next cycle_start only after every chip has had this
-  -- one. The board holds the second cycle_start of a leave until every
-  -- replica holds the new mask.
+  -- one. In a leave, a replica samples its second cycle_start on a clk
+  -- edge beside its mask write, and the leaving chip sends its end record
+  -- only after every replica has answered the write.
   rule "cycle_start"
     up[c] & cycles[c] < CYCLES
     & forall d: chip_t do cycles[d] >= cycles[c] endforall
-    & (!leave | cycles[c] = 0 | forall d: replica_t do written[d] endforall)
+    & !(leave & c < REPLICAS & cycles[c] = 1)
+    & (!leave | c != LEAVER | cycles[c] = 0
+       | forall d: replica_t do written[d] | refused[d] endforall)
   ==>
   begin
-    length[c][cycles[c]] := writes[c];
-    cycles[c] := cycles[c] + 1;
-    writes[c] := 0;
-
-    -- append the end record, or hold it until an entry frees
-    if log[c].count < LOG_DEPTH & ends_owed[c] = 0 then
-      append(c, true, cycles[c] - 1);
-    elsif END_WAITS then
-      ends_owed[c] := ends_owed[c] + 1;
-    endif;
-
-    -- open a commit, or count it behind the open one
-    if c < REPLICAS then
-      if open[c] then
-        waiting[c] := waiting[c] + 1;
-      else
-        open_commit(c);
-        settle(c);
-      endif;
-    endif;
+    start_cycle(c);
   end;
 
   rule "send"
@@ -418,12 +453,53 @@
 
 ruleset c: replica_t do
 
-  rule "mask write"
-    leave & !written[c] & cycles[c] = 1
-    & forall d: chip_t do cycles[d] >= 1 endforall
-    & (MASK_IN_COMMIT | forall d: replica_t do !open[d] & waiting[d] = 0 endforall)
+  -- Take one clk edge of the window around E. The guard is decided from
+  -- the state before the edge, and a commit that opens at E takes the
+  -- mask held before it, as the sequencer's drained_q does.
+  rule "clk edge"
+    !isundefined(edge[c])
   ==>
+  var
+    start: boolean;
+    busy: boolean;
   begin
+    start := edge[c] = 0;
+    busy := MASK_GUARD & (open[c] | GUARD_CYCLE_START & start);
+
+    -- answer the write
+    if edge[c] = write_edge[c] then
+      cover "mask write accepted between commits" !busy & !open[c] & !start;
+      cover "mask write refused at the edge that opens a commit" busy & !open[c];
+      cover "mask write refused while a commit waits" busy & waiting[c] > 0;
+      refused[c] := busy;
+    endif;
+
+    if start then
+      start_cycle(c);
+    endif;
+
+    -- apply an accepted write after the opening
+    if edge[c] = write_edge[c] & !busy then
+      mask[c][LEAVER] := false;
+      written[c] := true;
+    endif;
+
+    -- close the window once both events are past
+    if edge[c] >= 0 & edge[c] >= write_edge[c] then
+      undefine edge[c];
+      undefine write_edge[c];
+    else
+      edge[c] := edge[c] + 1;
+    endif;
+  end;
+
+  -- Repeat a refused write once commit_done is high
+  rule "repeat mask write"
+    refused[c] & isundefined(edge[c]) & !open[c] & waiting[c] = 0
+  ==>
+  begin
+    cover "refused mask write repeated" true;
+    refused[c] := false;
     mask[c][LEAVER] := false;
     written[c] := true;
   end;
@@ -440,7 +516,7 @@
     r := queue[c][s].entries[0];
 
     -- check against the global order
-    want := order(committed[c], taken[c]);
+    want := order(committed[c], taken[c], taking[c]);
     assert want.valid & want.source = s & want.index = r.index
       & r.cycle = committed[c] "record out of global order";
     taken[c] := taken[c] + 1;
@@ -477,6 +553,9 @@
     undefine pointer[c];
     undefine drained[c];
     undefine taken[c];
+    undefine taking[c];
+    undefine edge[c];
+    undefine write_edge[c];
     for s: chip_t do
       undefine queue[c][s].entries;
       queue[c][s].count := 0;
@@ -490,6 +569,22 @@
   end;
 
 endruleset;
+
+
+-- Serve the leave's mask write on the edge at the chosen offset from E.
+-- The window opens once this replica may sample its second cycle_start.
+ruleset c: replica_t; offset: offset_t do
+
+  rule "schedule mask write"
+    leave & cycles[c] = 1 & isundefined(edge[c]) & !written[c] & !refused[c]
+    & forall d: chip_t do cycles[d] >= 1 endforall
+  ==>
+  begin
+    write_edge[c] := offset;
+    edge[c] := -OFFSET;
+  end;
+
+endruleset;
 
 
 ruleset s: chip_t; d: replica_t do
diff -ru a/model/murphi/run.sh b/model/murphi/run.sh
--- a/model/murphi/run.sh
+++ b/model/murphi/run.sh
@@ -15,7 +15,8 @@
 
 # Check one configuration of a model. The settings replace constants at
 # the top of the model. The run passes when the checker finds no error, or,
-# for a counterexample run, when it stops on the named violation.
+# for a counterexample run, when it stops on the named violation (or on
+# one of several, separated by |).
 check() {
   name=$1
   model=$2
@@ -71,7 +72,7 @@
       result=FAIL
       [ -n "$found" ] || found="exit status $status"
     fi
-  elif [ $status -ne 0 ] && echo "$found" | grep -qF "$expect"; then
+  elif [ $status -ne 0 ] && echo "$found" | grep -qE "$expect"; then
     result=PASS
   else
     result=FAIL
@@ -84,17 +85,26 @@
   [ $result = PASS ] || failed=$((failed + 1))
 }
 
-# commit protocol
+# Commit protocol. The leave takes one write a design cycle, and none in
+# the runs that are about something else, to stay within the time limit.
 check commit              commit ""                                          pass
-check commit_credit_delay commit "CREDIT_DELAY=true BOARD_WRITES=1"           pass
+check commit_credit_delay commit "CREDIT_DELAY=true BOARD_WRITES=1 LEAVE_WRITES=0" \
+                                 pass
 check commit_pointer      commit "POINTER_CARRIED=true"                       "record out of global order"
-check commit_no_reserve   commit "END_RESERVED=false END_WAITS=false BOARD_WRITES=3" \
-                                 "record lost or duplicated on the link"
+
+# A log that drops an end record loses a record when a later design cycle
+# follows it, and deadlocks when none does. The threads can reach either
+# one first.
+check commit_no_reserve   commit "END_RESERVED=false END_WAITS=false BOARD_WRITES=3 LEAVE_WRITES=0" \
+                                 "record lost or duplicated on the link|deadlock"
 check commit_no_wait      commit "END_WAITS=false"                            deadlock
 check commit_lone_reset   commit "LONE_RESET=true"                            "record lost or duplicated on the link"
-check commit_mask_write   commit "MASK_IN_COMMIT=true"                        deadlock
 check commit_foreign      commit "FOREIGN_IN_FORCE=true"                      "no record left behind"
 
+# mask write by clk edge, without the guard and with commit_done alone
+check commit_mask_write   commit "MASK_GUARD=false"                           deadlock
+check commit_mask_done    commit "GUARD_CYCLE_START=false"                    deadlock
+
 # apply path, scaled
 check apply               apply  ""                                          pass
 check apply_small         apply  "WINDOW_DEPTH=4"                            pass
