diff --git a/model/dmu_model.py b/model/dmu_model.py
index 9ea1f17..5742e98 100644
--- a/model/dmu_model.py
+++ b/model/dmu_model.py
@@ -15,6 +15,7 @@ MAX_TX_CREDITS = 64
 MAX_WAITING = 3
 SEQ_MODULO = 1 << 15
 READ_LATENCY = 5
+LANES = 4
 
 OKAY = 0
 SLVERR = 2
@@ -173,6 +174,36 @@ def commit_order(streams, mask):
     return applied
 
 
+def apply_groups(records, lanes=LANES):
+    """Apply groups of records in global order, with every record waiting.
+
+    A group takes up to four records and stops at the first record whose
+    bank matches that of an earlier record of the group at another row.
+    With fewer records waiting the window forms smaller groups, so this
+    gives the fewest groups that a commit of these records can take.
+    """
+    groups = []
+    index = 0
+    while index < len(records):
+        group = [records[index]]
+        index += 1
+        while index < len(records) and len(group) < lanes:
+            record = records[index]
+            if any(bank_of(r.address) == bank_of(record.address) and r.address != record.address
+                   for r in group):
+                break
+            group.append(record)
+            index += 1
+        groups.append(group)
+    return groups
+
+
+def group_writes(group):
+    """Bank writes of one group: the last record to each address, in lane order."""
+    last = {record.address: index for index, record in enumerate(group)}
+    return [record for index, record in enumerate(group) if last[record.address] == index]
+
+
 class Commit:
     def __init__(self, mask):
         self.mask = mask
@@ -512,6 +543,48 @@ def selftest():
     _check(order[-1].data == 7, "later record wins")
     cases += 1
 
+    # coalesce records to one address within a group, last writer first
+    def stream_of(*addresses):
+        return [Record(s, False, 0, a, 0x100 + s) for s, a in enumerate(addresses)]
+
+    one, two, three = address_in_bank(2, 0x11), address_in_bank(5, 0x40), address_in_bank(9, 0x07)
+    other_row = address_in_bank(2, 0x12)
+    groups = apply_groups(stream_of(one, one, two, three))
+    _check(len(groups) == 1 and [r.data for r in group_writes(groups[0])] == [0x101, 0x102, 0x103],
+           "adjacent pair coalesced")
+    groups = apply_groups(stream_of(one, two, one, three))
+    _check(len(groups) == 1 and [r.data for r in group_writes(groups[0])] == [0x101, 0x102, 0x103],
+           "pair apart coalesced")
+    groups = apply_groups(stream_of(one, one, one, two))
+    _check(len(groups) == 1 and [r.data for r in group_writes(groups[0])] == [0x102, 0x103],
+           "three records coalesced")
+    groups = apply_groups(stream_of(one, two, other_row, one))
+    _check([len(g) for g in groups] == [2, 1, 1], "same bank at another row stops the group")
+    _check([r.data for g in groups for r in group_writes(g)] == [0x100, 0x101, 0x102, 0x103],
+           "stopped group writes every record")
+    groups = apply_groups(stream_of(one, two, three, address_in_bank(11, 0), one))
+    _check([len(g) for g in groups] == [4, 1] and group_writes(groups[1])[0].data == 0x104,
+           "repeat in the next group applied on its own")
+    cases += 1
+
+    # write the same memory by groups as record by record
+    rng = random.Random(11)
+    pool = [address_in_bank(b, r) for b in (0, 1, 2, 3) for r in (5, 6)]
+    for trial in range(200):
+        stream = [Record(rng.randrange(16), False, 0, rng.choice(pool), rng.getrandbits(32))
+                  for _ in range(rng.randrange(1, 40))]
+        in_order = {}
+        for record in stream:
+            in_order[record.address] = record.data
+        by_group = {}
+        for group in apply_groups(stream):
+            writes = group_writes(group)
+            _check(len({bank_of(r.address) for r in writes}) == len(writes), f"bank conflict, trial {trial}")
+            for record in writes:
+                by_group[record.address] = record.data
+        _check(by_group == in_order, f"grouped memory, trial {trial}")
+    cases += 1
+
     # end a commit with an empty mask at once
     _check(commit_order({}, 0) == [], "empty mask")
     dmu = Dmu()
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 15637c5..49b9878 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,7 +9,7 @@ from collections import deque
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from dmu_model import (ADDRESS, ERROR_ALL, ERROR_COMMIT_OVERFLOW, ERROR_OVERRUN, MAX_WAITING,  # noqa: E402
-                       Dmu, Record, WriteLog, address_in_bank, bank_of, schedule_reads)
+                       Dmu, Record, WriteLog, address_in_bank, apply_groups, bank_of, schedule_reads)
 
 CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                      "tests", "cases")
@@ -21,6 +21,7 @@ TAG_EXPECT = 0x13
 TAG_RESET = 0x14
 TAG_READS = 0x15
 TAG_INJECT = 0x17
+TAG_GROUPS = 0x18
 TAG_END = 0x1F
 
 FLAG_HOLD = 1
@@ -39,6 +40,7 @@ class Cycle:
         self.lost = False
         self.abandoned = False
         self.errors = 0
+        self.groups = 0
 
 
 class Scenario:
@@ -248,6 +250,9 @@ class Scenario:
             out += [word(record.encode()) for record in records]
         out.append(word((TAG_EXPECT << 56) | len(final)))
         out += [word((address << 32) | data) for address, data in sorted(final.items())]
+        if cycle.groups:
+            out.append(f"// fewest apply groups of cycle {cycle.number}")
+            out.append(word((TAG_GROUPS << 56) | (cycle.number << 16) | cycle.groups))
         return out
 
 
@@ -749,9 +754,101 @@ def parity():
     scenario.deliver()
     scenario.cycle_start()
     scenario.settle()
+
+    # coalesce writes to new words under the full mask
+    scenario.configure(0, 0xFFFF)
+    opening(scenario)
+    coalescing_cycles(scenario)
     return scenario
 
 
+def parity_of(value):
+    return (bin(value & 0xFFFF).count("1") & 1) | ((bin(value >> 16).count("1") & 1) << 1)
+
+
+def opposite_parity(rng, value):
+    """Random data whose half-word parities both differ from those of value."""
+    other = rng.getrandbits(32)
+    flips = parity_of(other) ^ parity_of(value) ^ 3
+    return other ^ (flips & 1) ^ ((flips >> 1) << 16)
+
+
+def pattern_cycle(scenario, patterns, used):
+    """Design cycle of 15 writes a source, every record queued before
+    cycle_start, in which each four records in a row in the global order
+    follow one of the patterns. A capital letter is an address on a bank of
+    its own among the four, the same letter in lower case an address on that
+    bank at another row, and X the last address of the four before. Every
+    address is new to the replica. A record that a later one of its four
+    replaces has data of the opposite parity in both halves."""
+    rng = scenario.rng
+    cycle = scenario.open_cycle()
+
+    def fresh(bank):
+        while True:
+            address = address_in_bank(bank, rng.randrange(256))
+            if address not in used:
+                used.add(address)
+                return address
+
+    # lay out the global order four records at a time
+    table = {}
+    previous = None
+    for block in range(60):
+        pattern = patterns[block % len(patterns)]
+        letters = sorted({c.upper() for c in pattern if c != "X"})
+        taken = {bank_of(previous)} if "X" in pattern else set()
+        banks = rng.sample([b for b in range(16) if b not in taken], len(letters))
+        addresses = {"X": previous}
+        for letter, bank in zip(letters, banks):
+            addresses[letter] = fresh(bank)
+            if letter.lower() in pattern:
+                addresses[letter.lower()] = fresh(bank)
+        slots = [addresses[c] for c in pattern]
+        values = [0] * 4
+        for slot in range(3, -1, -1):
+            later = [values[k] for k in range(slot + 1, 4) if slots[k] == slots[slot]]
+            values[slot] = opposite_parity(rng, later[0]) if later else rng.getrandbits(32)
+        for slot in range(4):
+            round_number, source = divmod(4 * block + slot, 16)
+            table[(round_number, source)] = (slots[slot], values[slot])
+        previous = slots[-1]
+
+    # write in each source's own order
+    for round_number in range(15):
+        for source in range(16):
+            assert scenario.write(source, *table[(round_number, source)])
+    for source in range(16):
+        cycle.delays[source] = 3
+    scenario.deliver()
+    scenario.cycle_start()
+    scenario.settle()
+    cycle.groups = len(apply_groups(scenario.dmu.completed[-1][1]))
+    return cycle
+
+
+def coalescing_cycles(scenario):
+    """Two patterned streams, then random cycles on two rows of four banks."""
+    rng = scenario.rng
+    used = set(scenario.dmu.memory)
+
+    # repeat addresses within groups of four: adjacent, apart, three and four times
+    patterns = ["ABCD", "AABC", "ABAC", "ABCA", "AAAB", "ABAA", "XABC", "AAAA", "AABB", "ABBA", "XAXB"]
+    cycle = pattern_cycle(scenario, patterns, used)
+    assert cycle.groups == 60
+
+    # stop groups at a bank seen at another row, before and after a repeat
+    patterns = ["ABCD", "AaBC", "ABaC", "AABa", "ABCa", "AAaA", "AaaB", "XAaB", "ABab"]
+    cycle = pattern_cycle(scenario, patterns, used)
+    assert cycle.groups > 60
+
+    # random cycles on the pool
+    pool = [address_in_bank(bank, row) for bank in rng.sample(range(16), 4)
+            for row in rng.sample(range(256), 2)]
+    for _ in range(3):
+        scenario.random_cycle(6, pool=pool)
+
+
 def local_cycle(scenario, writes, before_done=False, settle=True):
     """Design cycle of this chip alone, with the given number of local writes."""
     rng = scenario.rng
diff --git a/model/murphi/apply.m b/model/murphi/apply.m
index a3ee3f3..a807b23 100644
--- a/model/murphi/apply.m
+++ b/model/murphi/apply.m
@@ -7,23 +7,34 @@ const
   -- TWO_STAGE_READ puts an address register between the pick and the
   -- buffer, which holds every record one clock longer before the window.
   TWO_STAGE_READ: false;
+  -- COALESCE lets a later record of a group replace an earlier one to the
+  -- same address. ROW_COMPARE false joins records on their bank alone, and
+  -- REPLACE false writes the replaced record as well.
+  COALESCE: false;
+  ROW_COMPARE: true;
+  REPLACE: true;
   WINDOW_DEPTH: 6;
   LANES: 2;
 
   SOURCES: 4;
   LINKS: 2;
   BANKS: 2;
+  -- Address a is bank a mod BANKS at row a / BANKS, so the first SECOND_ROWS
+  -- banks also have a second row.
+  SECOND_ROWS: 0;
   RECORDS: 2;
   RATE_RECORDS: 3;
   HOLD: 5;
 
   MOST: RATE_RUN ? RATE_RECORDS : RECORDS;
   TOTAL: SOURCES * MOST;
+  ADDRESSES: BANKS + SECOND_ROWS;
 
 type
   source_t: 0..SOURCES-1;
   link_t: 0..LINKS-1;
   bank_t: 0..BANKS-1;
+  address_t: 0..ADDRESSES-1;
   index_t: 0..MOST;
   lane_t: 0..LANES-1;
   slot_t: 0..WINDOW_DEPTH-1;
@@ -35,7 +46,7 @@ type
 
   write_t: record
     valid: boolean;
-    bank: bank_t;
+    address: address_t;
     data: data_t;
   end;
 
@@ -48,7 +59,7 @@ type
 var
   -- receive queues, one per source, filled from a fixed stream
   length: array [source_t] of index_t;
-  stream: array [source_t] of array [0..MOST-1] of bank_t;
+  stream: array [source_t] of array [0..MOST-1] of address_t;
   arrived: array [source_t] of 0..MOST+1;
   visible: array [source_t] of 0..MOST+1;
   late: 0..SOURCES;
@@ -72,7 +83,7 @@ var
   filled: fill_t;
   lanes: array [lane_t] of write_t;
   bank_input: array [bank_t] of write_t;
-  memory: array [bank_t] of data_t;
+  memory: array [address_t] of data_t;
 
   held: 0..HOLD;
   commit_done: boolean;
@@ -84,6 +95,11 @@ var
   clocks: 0..4 * TOTAL;
 
 
+function bank_of(a: address_t): bank_t;
+begin
+  return a % BANKS;
+end;
+
 function link_of(s: source_t): link_t;
 begin
   return s % LINKS;
@@ -128,8 +144,8 @@ begin
   return sum;
 end;
 
--- Value that each bank must hold after the commit: its last record
-function final(b: bank_t): data_t;
+-- Value that each address must hold after the commit: its last record
+function final(a: address_t): data_t;
 var
   value: data_t;
   p: pick_t;
@@ -138,7 +154,7 @@ begin
   for position := 0 to TOTAL - 1 do
     p := order(position);
     if p.valid then
-      if stream[p.source][p.index] = b then
+      if stream[p.source][p.index] = a then
         value := data_of(p.source, p.index);
       endif;
     endif;
@@ -189,22 +205,24 @@ begin
     undefine address[l].source;
     undefine address[l].index;
     output[l].valid := false;
-    undefine output[l].bank;
+    undefine output[l].address;
     undefine output[l].data;
     lanes[l].valid := false;
-    undefine lanes[l].bank;
+    undefine lanes[l].address;
     undefine lanes[l].data;
   endfor;
   for i: slot_t do
     window[i].valid := false;
-    undefine window[i].bank;
+    undefine window[i].address;
     undefine window[i].data;
   endfor;
   for b: bank_t do
     bank_input[b].valid := false;
-    undefine bank_input[b].bank;
+    undefine bank_input[b].address;
     undefine bank_input[b].data;
-    memory[b] := 0;
+  endfor;
+  for a: address_t do
+    memory[a] := 0;
   endfor;
   commit_done := false;
   after := 0;
@@ -216,7 +234,7 @@ end;
 
 -- Choose each source's stream of records, one source a step. A stream
 -- holds at most two records, so RECORDS must not exceed 2.
-ruleset count: 0..RECORDS; first: bank_t; second: bank_t do
+ruleset count: 0..RECORDS; first: address_t; second: address_t do
   rule "choose stream"
     !RATE_RUN & setup < SOURCES
     & (count >= 1 | first = 0) & (count >= 2 | second = 0)
@@ -284,6 +302,7 @@ ruleset arrive: boolean do
   var
     count: 0..LANES;
     banks_seen: array [bank_t] of boolean;
+    bank_address: array [bank_t] of address_t;
     group: array [lane_t] of write_t;
     slots: 0..LANES;
     writes: 0..LANES;
@@ -298,20 +317,27 @@ ruleset arrive: boolean do
     next_filled: 0..WINDOW_DEPTH + LANES;
     close: boolean;
   begin
-    -- issue the longest prefix of distinct banks, unless reads are held
+    -- Issue the longest prefix of distinct banks, unless reads are held.
+    -- With coalescing a record may also join an earlier one to its address.
     for b: bank_t do
       banks_seen[b] := false;
+      undefine bank_address[b];
     endfor;
     count := 0;
     stop := held > 0;
     for l: lane_t do
       group[l].valid := false;
-      undefine group[l].bank;
+      undefine group[l].address;
       undefine group[l].data;
       if !stop then
         if l < filled then
-          if !banks_seen[window[l].bank] then
-            banks_seen[window[l].bank] := true;
+          if !banks_seen[bank_of(window[l].address)] then
+            banks_seen[bank_of(window[l].address)] := true;
+            bank_address[bank_of(window[l].address)] := window[l].address;
+            group[l] := window[l];
+            count := count + 1;
+          elsif COALESCE
+            & (!ROW_COMPARE | bank_address[bank_of(window[l].address)] = window[l].address) then
             group[l] := window[l];
             count := count + 1;
           else
@@ -396,7 +422,7 @@ ruleset arrive: boolean do
     next_filled := 0;
     for i: slot_t do
       next_window[i].valid := false;
-      undefine next_window[i].bank;
+      undefine next_window[i].address;
       undefine next_window[i].data;
     endfor;
     for i: slot_t do
@@ -425,11 +451,11 @@ ruleset arrive: boolean do
       endif;
       if read.valid then
         output[l].valid := true;
-        output[l].bank := stream[read.source][read.index];
+        output[l].address := stream[read.source][read.index];
         output[l].data := data_of(read.source, read.index);
       else
         output[l].valid := false;
-        undefine output[l].bank;
+        undefine output[l].address;
         undefine output[l].data;
       endif;
     endfor;
@@ -440,19 +466,31 @@ ruleset arrive: boolean do
     -- write the banks: bank input register, then the SRAM
     for b: bank_t do
       if bank_input[b].valid then
-        memory[b] := bank_input[b].data;
+        memory[bank_input[b].address] := bank_input[b].data;
       endif;
       bank_input[b].valid := false;
-      undefine bank_input[b].bank;
+      undefine bank_input[b].address;
       undefine bank_input[b].data;
     endfor;
     for l: lane_t do
       if lanes[l].valid then
-        assert !bank_input[lanes[l].bank].valid "two records of one group on one bank";
-        bank_input[lanes[l].bank] := lanes[l];
+        assert !bank_input[bank_of(lanes[l].address)].valid "two records of one group on one bank";
+        bank_input[bank_of(lanes[l].address)] := lanes[l];
       endif;
     endfor;
+
+    -- drop a record that a later one of its group replaces
     lanes := group;
+    for l: lane_t do
+      for m: lane_t do
+        if REPLACE & m > l & group[m].valid & group[l].valid
+          & bank_of(group[m].address) = bank_of(group[l].address) then
+          lanes[l].valid := false;
+          undefine lanes[l].address;
+          undefine lanes[l].data;
+        endif;
+      endfor;
+    endfor;
 
     -- load the has-entry registers from the queue fill
     visible := arrived;
@@ -478,8 +516,10 @@ ruleset arrive: boolean do
         put " after the commit opened\n";
       endif;
       for b: bank_t do
-        assert !bank_input[b].valid & memory[b] = final(b)
-          "commit_done before every record is written";
+        assert !bank_input[b].valid "commit_done before every record is written";
+      endfor;
+      for a: address_t do
+        assert memory[a] = final(a) "commit_done before every record is written";
       endfor;
       assert issued = records() "record lost";
     endif;
@@ -494,7 +534,10 @@ rule "read after commit"
 begin
   after := after + 1;
   for b: bank_t do
-    assert !bank_input[b].valid & memory[b] = final(b) "write after commit_done";
+    assert !bank_input[b].valid "write after commit_done";
+  endfor;
+  for a: address_t do
+    assert memory[a] = final(a) "write after commit_done";
   endfor;
 end;
 
@@ -531,4 +574,12 @@ cover "pick waits for an entry that has landed"
   & head[late] = visible[late] & visible[late] < arrived[late];
 
 cover "group cut by a bank conflict"
-  RATE_RUN | filled >= 2 & window[0].bank = window[1].bank;
+  RATE_RUN | filled >= 2 & bank_of(window[0].address) = bank_of(window[1].address)
+  & (!COALESCE | window[0].address != window[1].address);
+
+cover "two records to one address at the head of the window"
+  !COALESCE | filled >= 2 & window[0].address = window[1].address;
+
+cover "three records to one address in the window"
+  !COALESCE | filled >= 3 & window[0].address = window[1].address
+  & window[1].address = window[2].address;
diff --git a/model/murphi/run.sh b/model/murphi/run.sh
index 7b51e34..f80b81b 100755
--- a/model/murphi/run.sh
+++ b/model/murphi/run.sh
@@ -99,6 +99,14 @@ check commit_foreign      commit "FOREIGN_IN_FORCE=true"                      "n
 check apply               apply  ""                                          pass
 check apply_small         apply  "WINDOW_DEPTH=4"                            pass
 
+# Coalescing, scaled, with a second row on bank 0. Three sources keep the
+# liveness proof within the time limit, which four sources ran past.
+rows="COALESCE=true SECOND_ROWS=1 SOURCES=3"
+check apply_coalesce      apply  "$rows"                                     pass
+check apply_coalesce_bank apply  "$rows ROW_COMPARE=false" \
+                                 "commit_done before every record is written"
+check apply_coalesce_both apply  "$rows REPLACE=false"                       "two records of one group on one bank"
+
 # apply rate at full size on a conflict-free stream
 full="RATE_RUN=true LANES=4 SOURCES=16 LINKS=4 BANKS=16 RATE_RECORDS=15"
 check apply_rate          apply  "$full WINDOW_DEPTH=12"                     pass
