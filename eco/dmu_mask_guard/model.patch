diff --git a/model/dmu_model.py b/model/dmu_model.py
index 5742e98..b8769f9 100644
--- a/model/dmu_model.py
+++ b/model/dmu_model.py
@@ -30,7 +30,7 @@ ERROR_COMMIT_OVERFLOW = 1 << 5
 ERROR_OVERRUN = 1 << 6
 ERROR_ALL = 0x7F
 
-ID_VALUE = 0x444D0110
+ID_VALUE = 0x444D0210
 SOURCE_MASK_RESET = 0x0001
 
 # register map: address -> (name, access, clock)
@@ -410,7 +410,10 @@ class Dmu:
             return SLVERR, 0
         return OKAY, self.register_value(name)
 
-    def axi_write(self, address, data, strobe=0xF):
+    def axi_write(self, address, data, strobe=0xF, on_start=False, before_done=False):
+        """on_start marks a write served on the edge that samples cycle_start,
+        and before_done one served on the edge that ends the last commit,
+        where commit_done is still low."""
         entry = REGISTERS.get(address & 0xFFC)
         if entry is None:
             return DECERR
@@ -430,6 +433,8 @@ class Dmu:
         elif name == "SOURCE_ID":
             self.source_id = data & 0xF
         elif name == "SOURCE_MASK":
+            if self.commit is not None or on_start or before_done:
+                return SLVERR
             self.source_mask = data & 0xFFFF
         elif name == "ERROR":
             self.errors &= ~data & ERROR_ALL
@@ -774,6 +779,34 @@ def selftest():
     _check(dmu.errors == 0 and dmu.commit_done(), "core reset clears the bit")
     cases += 1
 
+    # refuse a mask write while a commit is open or waiting, or on its opening edge
+    dmu = Dmu()
+    mask = ADDRESS["SOURCE_MASK"]
+    _check(dmu.axi_read(0x000) == (OKAY, 0x444D0210), "ID of version 2")
+    _check(dmu.axi_write(mask, 0b11) == OKAY and dmu.source_mask == 0b11, "write between commits")
+    _check(dmu.axi_write(mask, 0b01, on_start=True) == SLVERR and dmu.source_mask == 0b11,
+           "write on the cycle_start edge")
+    dmu.receive(0, Record(0, True, 0).encode())
+    dmu.cycle_start()
+    _check(dmu.commit is not None and dmu.commit.mask == 0b11, "commit opens with the old mask")
+    _check(dmu.axi_write(mask, 0b01) == SLVERR and dmu.source_mask == 0b11, "write in an open commit")
+    _check(dmu.axi_read(mask) == (OKAY, 0b11), "read in an open commit")
+    _check(dmu.axi_write(ADDRESS["SOURCE_ID"], 4) == OKAY and dmu.source_id == 4, "other registers unchanged")
+    dmu.cycle_start()
+    _check(dmu.waiting == 1 and dmu.axi_write(mask, 0b01) == SLVERR, "write while a commit waits")
+    for seq in (1, 2):
+        dmu.receive(0, Record(0, True, seq).encode())
+    dmu.receive(1, Record(1, True, 0).encode())
+    dmu.receive(1, Record(1, True, 1).encode())
+    dmu.run_commit()
+    _check(dmu.commit_done(), "both commits done")
+    _check(dmu.axi_write(mask, 0b01, before_done=True) == SLVERR, "write on the edge that ends the commit")
+    _check(dmu.axi_write(mask, 0b01, strobe=0x3) == SLVERR and dmu.source_mask == 0b11, "partial strobe")
+    _check(dmu.axi_write(mask, 0b01) == OKAY and dmu.source_mask == 0b01, "repeated write")
+    dmu.core_in_reset = True
+    _check(dmu.axi_write(mask, 0b11) == SLVERR and dmu.source_mask == 0b01, "write in core reset")
+    cases += 1
+
     # arbitrate bank conflicts
     results, conflicts = schedule_reads([(0, p, address_in_bank(5, p)) for p in range(16)])
     _check([r[3] for r in results] == [5 + p for p in range(16)], "one bank, 16 ports")
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0de2ca6..0a1c89f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,8 @@ import sys
 from collections import deque
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
-from dmu_model import (ADDRESS, ERROR_ALL, ERROR_COMMIT_OVERFLOW, ERROR_OVERRUN, MAX_WAITING,  # noqa: E402
-                       Dmu, Record, WriteLog, address_in_bank, apply_groups, bank_of, schedule_reads)
+from dmu_model import (ADDRESS, ERROR_ALL, ERROR_COMMIT_OVERFLOW, ERROR_OVERRUN, MAX_WAITING, OKAY,  # noqa: E402
+                       SLVERR, Dmu, Record, WriteLog, address_in_bank, apply_groups, bank_of, schedule_reads)
 
 CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                      "tests", "cases")
@@ -22,11 +22,28 @@ TAG_RESET = 0x14
 TAG_READS = 0x15
 TAG_INJECT = 0x17
 TAG_GROUPS = 0x18
+TAG_MASK = 0x19
 TAG_END = 0x1F
 
 FLAG_HOLD = 1
 FLAG_OVERFLOW = 2
 
+# where the testbench serves a SOURCE_MASK write
+MASK_PLAIN = 0
+MASK_START = 1
+MASK_WAITING = 2
+MASK_RESET_FIRST = 3
+MASK_RESET_DURING = 4
+MASK_AXI_CUT = 5
+MASK_TIMING = {
+    MASK_PLAIN: "",
+    MASK_START: ", served on cycle_start edge {:+d}",
+    MASK_WAITING: ", served while a commit waits",
+    MASK_RESET_FIRST: ", served on edge {:+d} from the readies rising after rst_n",
+    MASK_RESET_DURING: ", rst_n falling after serving edge {:+d}",
+    MASK_AXI_CUT: ", aresetn falling after accepting edge {:+d}",
+}
+
 
 class Cycle:
     def __init__(self, number):
@@ -182,6 +199,16 @@ class Scenario:
         self.dmu.axi_write(ADDRESS["ERROR"], ERROR_ALL)
         return outcome
 
+    def mask_write(self, value, kind=MASK_PLAIN, offset=0, cycle=None, served=True, **timing):
+        """Writes SOURCE_MASK and keeps the write, with the value that a read
+        returns after it, for the testbench. A write that is never served
+        has no response."""
+        response = self.dmu.axi_write(ADDRESS["SOURCE_MASK"], value, **timing) if served else None
+        item = {"kind": kind, "offset": offset, "cycle": cycle, "value": value,
+                "response": response, "after": self.dmu.source_mask}
+        self.items.append(("mask", item))
+        return item
+
     def reads(self, requests):
         results, conflicts = schedule_reads(requests)
         self.items.append(("reads", results, conflicts))
@@ -215,6 +242,16 @@ class Scenario:
                 out.append(f"// record on link {link}, {outcome}")
                 out.append(word((TAG_INJECT << 56) | (link << 48) | (errors << 40) | 1))
                 out.append(word(record.encode()))
+            elif kind == "mask":
+                mask = item[1]
+                response = {None: "no response", OKAY: "OKAY", SLVERR: "SLVERR"}[mask["response"]]
+                cycle = 0xFF if mask["cycle"] is None else mask["cycle"]
+                timing = MASK_TIMING[mask["kind"]].format(mask["offset"])
+                out.append(f"// SOURCE_MASK write of {mask['value']:04x}{timing}, {response}, "
+                           f"reads {mask['after']:04x}")
+                out.append(word((TAG_MASK << 56) | (mask["kind"] << 52) | ((mask["offset"] & 0xF) << 48)
+                                | (cycle << 40) | ((mask["response"] or 0) << 38)
+                                | (mask["value"] << 16) | mask["after"]))
             elif kind == "reads":
                 _, results, conflicts = item
                 out.append(f"// read schedule, {len(results)} reads, {conflicts} conflicts")
@@ -487,6 +524,7 @@ def core_reset():
     first_after_reset(scenario)
     scenario.random_cycle(8)
     counted_resets(scenario)
+    mask_guard_cases(scenario)
     return scenario
 
 
@@ -537,6 +575,160 @@ def counted_resets(scenario):
     scenario.random_cycle(2)
 
 
+MASK_OFFSETS = range(-2, 3)
+LEAVER = 5
+JOINER = 9
+LEAVE_DELAY = 12
+
+
+def leave_trial(scenario, offset, leaver):
+    """Design cycle with the write that lets leaver go served offset clocks
+    from the edge that samples cycle_start. The leaver issues no write and
+    its end record comes late, so a write that reached the receive links
+    after the commit opened would drop a record that the commit needs. An
+    accepted write is undone between commits, and the leaver joins again."""
+    rng = scenario.rng
+    cycle = scenario.open_cycle()
+    for source in sorted(scenario.active - {leaver}):
+        for _ in range(2):
+            assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
+        cycle.delays[source] = 3
+    cycle.delays[leaver] = LEAVE_DELAY
+    scenario.deliver()
+    before = scenario.dmu.source_mask
+    value = before & ~(1 << leaver)
+    if offset <= 0:
+        item = scenario.mask_write(value, MASK_START, offset, cycle.number, on_start=offset == 0)
+        if item["response"] == OKAY:
+            scenario.active.discard(leaver)
+            scenario.leaving = {leaver}
+    scenario.cycle_start()
+    if offset > 0:
+        item = scenario.mask_write(value, MASK_START, offset, cycle.number)
+    scenario.settle()
+    assert scenario.dmu.commit is None
+    assert (item["response"] == OKAY) == (offset < 0), (offset, item)
+    if scenario.leaving:
+        scenario.leaving = set()
+        assert scenario.mask_write(before)["response"] == OKAY
+        scenario.active.add(leaver)
+
+
+def waiting_trial(scenario, held):
+    """A mask write while the next commit waits behind one held on a source."""
+    rng = scenario.rng
+    cycles = []
+    for _ in range(2):
+        cycle = scenario.open_cycle()
+        for source in sorted(scenario.active - {held}):
+            assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
+            cycle.delays[source] = 3
+        cycle.delays[held] = 3
+        cycle.flags[held] = FLAG_HOLD
+        scenario.deliver(scenario.active - {held})
+        scenario.cycle_start()
+        scenario.deliver(scenario.active - {held})
+        cycles.append(cycle)
+    assert scenario.dmu.waiting == 1
+    item = scenario.mask_write(scenario.dmu.source_mask & ~(1 << held), MASK_WAITING, 0, cycles[0].number)
+    assert item["response"] == SLVERR
+    scenario.settle()
+    assert scenario.dmu.commit is None
+
+
+def join_trial(scenario, offset, joiner):
+    """Design cycle under the empty mask with the write that lets joiner in
+    served offset clocks from the edge that samples cycle_start. With no
+    bit set the commit ends on the next edge, so offset 1 falls on the edge
+    on which commit_done rises, and offset 2 in the first clock in which it
+    is high. A joiner that got in before the commit opened sends its end
+    record. An accepted write is undone between commits, and the joiner,
+    which has sent nothing since, leaves again."""
+    cycle = scenario.open_cycle()
+    cycle.delays[joiner] = 3
+    value = 1 << joiner
+    if offset <= 0:
+        item = scenario.mask_write(value, MASK_START, offset, cycle.number, on_start=offset == 0)
+        if item["response"] == OKAY:
+            scenario.active.add(joiner)
+    scenario.cycle_start()
+    if offset > 0:
+        assert scenario.dmu.commit is None
+        item = scenario.mask_write(value, MASK_START, offset, cycle.number, before_done=offset == 1)
+    scenario.settle()
+    assert scenario.dmu.commit is None
+    assert (item["response"] == OKAY) == (offset != 0 and offset != 1), (offset, item)
+    if item["response"] == OKAY:
+        assert scenario.mask_write(0x0000)["response"] == OKAY
+        scenario.active.discard(joiner)
+
+
+def reset_first_trial(scenario, offset, value):
+    """Core reset of every unit, then a mask write served offset clocks
+    after the edge on which the readies rise. Up to one clock after that
+    edge the register port still sees the core in reset."""
+    scenario.board_reset()
+    scenario.dmu.core_in_reset = offset <= 1
+    item = scenario.mask_write(value, MASK_RESET_FIRST, offset)
+    scenario.dmu.core_in_reset = False
+    assert (item["response"] == OKAY) == (offset >= 2)
+
+
+def reset_during_trial(scenario, offset, value):
+    """A mask write with rst_n falling a quarter clock after the edge offset
+    clocks from its serving edge, then a core reset of every unit. The mask
+    reads its reset value afterwards."""
+    if offset < 0:
+        scenario.board_reset()
+        scenario.dmu.core_in_reset = True
+        item = scenario.mask_write(value, MASK_RESET_DURING, offset)
+        scenario.dmu.core_in_reset = False
+    else:
+        item = scenario.mask_write(value, MASK_RESET_DURING, offset)
+        scenario.board_reset()
+    item["after"] = scenario.dmu.source_mask
+    assert (item["response"] == OKAY) == (offset >= 0)
+
+
+def mask_guard_cases(scenario):
+    """SOURCE_MASK writes around cycle_start, commit_done and core resets.
+    The configuration is source 0 with every source taking part."""
+    full = scenario.dmu.source_mask
+    assert full == 0xFFFF and scenario.source_id == 0
+
+    # let a source leave from two clocks before to two after cycle_start
+    for offset in MASK_OFFSETS:
+        leave_trial(scenario, offset, LEAVER)
+    waiting_trial(scenario, LEAVER)
+
+    # Under the empty mask every chip leaves, this one too, so its own end
+    # records come back as foreign. Then one source joins at each offset.
+    assert scenario.mask_write(0x0000)["response"] == OKAY
+    scenario.leaving = set(scenario.active)
+    scenario.active = set()
+    cycle = scenario.open_cycle()
+    for source in scenario.leaving:
+        cycle.delays[source] = 0
+    scenario.cycle_start()
+    scenario.settle()
+    scenario.leaving = {scenario.source_id}
+    for offset in MASK_OFFSETS:
+        join_trial(scenario, offset, JOINER)
+    scenario.leaving = set()
+    assert scenario.mask_write(full)["response"] == OKAY
+    scenario.active = set(range(16))
+
+    # write in the first clocks after rst_n, and with rst_n falling around the write
+    for offset in (1, 2):
+        reset_first_trial(scenario, offset, full)
+        if scenario.dmu.source_mask != full:
+            scenario.mask_write(full)
+    for offset in (-1, 0):
+        reset_during_trial(scenario, offset, 0x0F0F)
+        scenario.mask_write(full)
+    scenario.random_cycle(4)
+
+
 def axi_reset():
     scenario = Scenario("axi_reset", 5, source_id=2, mask=0x007F)
     rng = scenario.rng
@@ -554,6 +746,11 @@ def axi_reset():
     scenario.cycle_start()
     scenario.deliver(scenario.active - {4, 6})
     assert scenario.dmu.commit is not None
+
+    # start-up code after aresetn writes the next mask into the open commit
+    scenario.dmu.axi_reset()
+    item = scenario.mask_write(0x00BF)
+    assert item["response"] == SLVERR and item["after"] == 0x007F
     scenario.settle()
     assert scenario.dmu.commit is None
 
@@ -572,6 +769,13 @@ def axi_reset():
     scenario.settle()
     scenario.leaving = set()
     scenario.random_cycle(6)
+
+    # cut a mask write with aresetn before and after it reaches the core
+    scenario.dmu.axi_reset()
+    assert scenario.mask_write(0x5A5A, MASK_AXI_CUT, 0, served=False)["after"] == 0x00BF
+    scenario.dmu.axi_reset()
+    assert scenario.mask_write(0x5A5A, MASK_AXI_CUT, 2)["after"] == 0x5A5A
+    scenario.mask_write(0x00BF)
     return scenario
 
 
