diff --git a/model/dmu_model.py b/model/dmu_model.py
index e5d2cdd..9ea1f17 100644
--- a/model/dmu_model.py
+++ b/model/dmu_model.py
@@ -26,6 +26,8 @@ ERROR_FOREIGN = 1 << 2
 ERROR_SEQUENCE = 1 << 3
 ERROR_CREDIT = 1 << 4
 ERROR_COMMIT_OVERFLOW = 1 << 5
+ERROR_OVERRUN = 1 << 6
+ERROR_ALL = 0x7F
 
 ID_VALUE = 0x444D0110
 SOURCE_MASK_RESET = 0x0001
@@ -221,7 +223,11 @@ class Dmu:
             self.counters["WRITES"] += 1
         return record
 
-    def cycle_start(self):
+    def cycle_start(self, before_done=False):
+        """Closes the design cycle. before_done marks a cycle_start on the edge
+        that ends the last commit, before commit_done is seen high."""
+        if self.commit is not None or before_done:
+            self.errors |= ERROR_OVERRUN
         self.log.source_id = self.source_id
         self.log.cycle_start()
         if self.commit is None:
@@ -395,7 +401,7 @@ class Dmu:
         elif name == "SOURCE_MASK":
             self.source_mask = data & 0xFFFF
         elif name == "ERROR":
-            self.errors &= ~data & 0x3F
+            self.errors &= ~data & ERROR_ALL
             if not self.errors & ERROR_PARITY:
                 self.parity_capture = 0
         return OKAY
@@ -662,7 +668,37 @@ def selftest():
     dmu = Dmu()
     for _ in range(5):
         dmu.cycle_start()
-    _check(dmu.errors == ERROR_COMMIT_OVERFLOW and dmu.waiting == 3, "commit overflow")
+    _check(dmu.errors == ERROR_COMMIT_OVERFLOW | ERROR_OVERRUN and dmu.waiting == 3, "commit overflow")
+    cases += 1
+
+    # set the overrun bit only while a commit is open or ending
+    dmu = Dmu()
+    dmu.source_mask = 0
+    dmu.cycle_start()
+    _check(dmu.commit_done() and dmu.errors == 0, "start with commit_done high")
+    dmu.cycle_start(before_done=True)
+    _check(dmu.errors == ERROR_OVERRUN, "start on the edge that ends the commit")
+    dmu.irq_enable = 1
+    _check(dmu.err_irq() and dmu.irq_status() & 1, "overrun raises err_irq")
+    dmu.axi_write(ADDRESS["ERROR"], ERROR_ALL & ~ERROR_OVERRUN)
+    _check(dmu.errors == ERROR_OVERRUN, "other bits' clear keeps the overrun bit")
+    dmu.axi_write(ADDRESS["ERROR"], ERROR_OVERRUN)
+    _check(dmu.errors == 0 and not dmu.err_irq(), "overrun cleared")
+    dmu.source_mask = 1
+    dmu.cycle_start()
+    dmu.cycle_start()
+    _check(dmu.errors == ERROR_OVERRUN and dmu.waiting == 1, "start while a commit is open")
+    cases += 1
+
+    # let an overrun in the clock of its clear win, and keep it over an AXI reset alone
+    dmu.axi_write(ADDRESS["ERROR"], ERROR_OVERRUN)
+    dmu.cycle_start()
+    _check(dmu.errors == ERROR_OVERRUN, "set wins over a clear")
+    dmu.axi_reset()
+    _check(dmu.errors == ERROR_OVERRUN and not dmu.err_irq(), "AXI reset keeps the bit and clears IRQ_ENABLE")
+    _check(dmu.axi_read(ADDRESS["ERROR"]) == (OKAY, ERROR_OVERRUN), "overrun read back")
+    dmu.core_reset()
+    _check(dmu.errors == 0 and dmu.commit_done(), "core reset clears the bit")
     cases += 1
 
     # arbitrate bank conflicts
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 9f8d1e2..15637c5 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,8 @@ import sys
 from collections import deque
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
-from dmu_model import (ADDRESS, ERROR_COMMIT_OVERFLOW, MAX_WAITING, Dmu, Record,  # noqa: E402
-                       WriteLog, address_in_bank, bank_of, schedule_reads)
+from dmu_model import (ADDRESS, ERROR_ALL, ERROR_COMMIT_OVERFLOW, ERROR_OVERRUN, MAX_WAITING,  # noqa: E402
+                       Dmu, Record, WriteLog, address_in_bank, bank_of, schedule_reads)
 
 CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                      "tests", "cases")
@@ -97,7 +97,7 @@ class Scenario:
         """Gives the open cycle the errors raised since it opened, then clears them."""
         if self.cycles:
             self.cycles[-1].errors |= self.dmu.errors
-        self.dmu.axi_write(ADDRESS["ERROR"], 0x3F)
+        self.dmu.axi_write(ADDRESS["ERROR"], ERROR_ALL)
 
     # design cycle
     def open_cycle(self):
@@ -138,7 +138,7 @@ class Scenario:
                 assert outcome in expected, (self.name, source, outcome)
                 self.dmu.run_commit()
 
-    def cycle_start(self):
+    def cycle_start(self, before_done=False):
         for source in sorted(self.active | self.leaving):
             if source == self.source_id:
                 continue
@@ -151,7 +151,7 @@ class Scenario:
         self.cycle.closed = True
         if self.dmu.commit is not None and self.dmu.waiting == MAX_WAITING:
             self.cycle.lost = True
-        self.dmu.cycle_start()
+        self.dmu.cycle_start(before_done)
         self._pump_local()
         if self.cycle.lost:
             assert self.dmu.errors & ERROR_COMMIT_OVERFLOW
@@ -177,7 +177,7 @@ class Scenario:
         self._collect_errors()
         outcome = self.dmu.receive(link, record.encode())
         self.items.append(("inject", link, record, self.dmu.errors, outcome))
-        self.dmu.axi_write(ADDRESS["ERROR"], 0x3F)
+        self.dmu.axi_write(ADDRESS["ERROR"], ERROR_ALL)
         return outcome
 
     def reads(self, requests):
@@ -752,7 +752,77 @@ def parity():
     return scenario
 
 
-SCENARIOS = [workload, reads, order, core_reset, axi_reset, regs, receive, models, log, sources, parity]
+def local_cycle(scenario, writes, before_done=False, settle=True):
+    """Design cycle of this chip alone, with the given number of local writes."""
+    rng = scenario.rng
+    cycle = scenario.open_cycle()
+    for _ in range(writes):
+        assert scenario.write(scenario.source_id, rng.randrange(4096), rng.getrandbits(32))
+    cycle.delays[scenario.source_id] = 3
+    scenario.cycle_start(before_done)
+    if settle:
+        scenario.settle()
+    return cycle
+
+
+def start_pair(scenario, before_done, clear=None):
+    """Two empty design cycles under the empty mask. The second cycle_start
+    comes one clock after the first (before_done) or two. clear gives
+    where an ERROR clear of the overrun bit falls: before or after the
+    second cycle_start, in the same clock as its set or one clock later."""
+    scenario.open_cycle()
+    scenario.cycle_start()
+    scenario.open_cycle()
+    if clear == "same":
+        scenario.dmu.axi_write(ADDRESS["ERROR"], ERROR_OVERRUN)
+    scenario.cycle_start(before_done)
+    if clear == "later":
+        scenario.dmu.axi_write(ADDRESS["ERROR"], ERROR_OVERRUN)
+    assert scenario.dmu.commit is None
+
+
+OVERRUN_SWEEP = 8
+
+
+def overrun():
+    scenario = Scenario("overrun", 12, source_id=0, mask=0x0001)
+
+    # start with commit_done high, then while a commit waits on source 0
+    local_cycle(scenario, 8)
+    local_cycle(scenario, 4, settle=False)
+    local_cycle(scenario, 2)
+    assert scenario.cycles[2].errors == 0 and scenario.dmu.errors == ERROR_OVERRUN
+
+    # Under the empty mask a commit ends on the edge after its cycle_start,
+    # so cycle_start can be put on that edge or the next. The local end
+    # records stay in the fabric until the board reset.
+    scenario.configure(0, 0x0000)
+    start_pair(scenario, False)
+    start_pair(scenario, True)
+    for _ in range(OVERRUN_SWEEP):
+        start_pair(scenario, True)
+    start_pair(scenario, True, clear="same")
+    start_pair(scenario, True, clear="later")
+    start_pair(scenario, True)
+    scenario.board_reset()
+    scenario.active = {0}
+
+    # start after core resets, first on the edge after commit_done rises, then on it
+    local_cycle(scenario, 6)
+    scenario.board_reset()
+    local_cycle(scenario, 0)
+    scenario.board_reset()
+    local_cycle(scenario, 0, before_done=True)
+
+    # start while a commit waits, with the AXI side in reset
+    local_cycle(scenario, 2, settle=False)
+    scenario.dmu.axi_reset()
+    local_cycle(scenario, 0)
+    local_cycle(scenario, 6)
+    return scenario
+
+
+SCENARIOS = [workload, reads, order, core_reset, axi_reset, regs, receive, models, log, sources, parity, overrun]
 
 
 def main():
