#!/usr/bin/env python3
"""Testbench cases for Squilla-DMU"""

import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from dmu_model import (ADDRESS, ERROR_COMMIT_OVERFLOW, MAX_WAITING, Dmu, Record,  # noqa: E402
                       WriteLog, address_in_bank, bank_of, schedule_reads)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                     "tests", "cases")

TAG_CONFIG = 0x10
TAG_CYCLE = 0x11
TAG_SOURCE = 0x12
TAG_EXPECT = 0x13
TAG_RESET = 0x14
TAG_READS = 0x15
TAG_INJECT = 0x17
TAG_END = 0x1F

FLAG_HOLD = 1
FLAG_OVERFLOW = 2


class Cycle:
    def __init__(self, number):
        self.number = number
        self.records = {s: [] for s in range(16)}
        self.delays = {}
        self.flags = {}
        self.special = {}
        self.commit = None
        self.closed = False
        self.lost = False
        self.abandoned = False
        self.errors = 0


class Scenario:
    """Drives the model through one run of the testbench and writes its case file."""

    def __init__(self, name, seed, source_id=None, mask=None):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.dmu = Dmu()
        self.items = []
        self.cycles = []
        self.commits = 0
        self.reset_chips()
        self.source_id = 0
        self.active = {0}
        self.leaving = set()
        if source_id is not None:
            self.configure(source_id, mask)

    # board
    def reset_chips(self):
        self.logs = {s: WriteLog(s) for s in range(16)}
        self.outbox = {s: deque() for s in range(16)}

    def configure(self, source_id, mask):
        self.dmu.axi_write(ADDRESS["SOURCE_ID"], source_id)
        self.dmu.axi_write(ADDRESS["SOURCE_MASK"], mask)
        self.source_id = source_id
        self.active = {s for s in range(16) if (mask >> s) & 1}
        self.items.append(("config", source_id, mask))

    def board_reset(self):
        """Core reset of every unit; the words of an unfinished commit turn stale."""
        self._collect_errors()
        live = [c for c in self.cycles if c.closed and not c.lost and not c.abandoned]
        unfinished = live[len(self.dmu.completed):]
        for cycle in self.cycles:
            if cycle in unfinished or not cycle.closed:
                cycle.abandoned = True
        for cycle in unfinished:
            for records in cycle.records.values():
                for record in records:
                    self.dmu.memory.pop(record.address, None)
        self.dmu.core_reset()
        self.reset_chips()
        self.items.append(("reset", False))

    def core_reset_alone(self):
        """Core reset of this unit only; the other chips and the fabric run on."""
        self._collect_errors()
        self.dmu.core_reset()
        self.items.append(("reset", True))

    def _collect_errors(self):
        """Gives the open cycle the errors raised since it opened, then clears them."""
        if self.cycles:
            self.cycles[-1].errors |= self.dmu.errors
        self.dmu.axi_write(ADDRESS["ERROR"], 0x3F)

    # design cycle
    def open_cycle(self):
        self._collect_errors()
        self.cycle = Cycle(len(self.cycles))
        self.cycles.append(self.cycle)
        self.items.append(("cycle", self.cycle))
        return self.cycle

    def write(self, source, address, data):
        if source == self.source_id:
            record = self.dmu.write(address, data)
            if record is None:
                return False
            self._pump_local()
            return True
        log = self.logs[source]
        record = log.write(address, data)
        if record is None:
            return False
        log.send()
        self.cycle.records[source].append(record)
        self.outbox[source].append(record)
        return True

    def _pump_local(self):
        while self.dmu.log.pending():
            record = self.dmu.log.send()
            self.cycle.records[self.source_id].append(record)
            self.outbox[self.source_id].append(record)

    def deliver(self, sources=None):
        for source in sorted(sources if sources is not None else range(16)):
            outbox = self.outbox[source]
            while outbox and self.dmu.queue_room(source) > 0:
                outcome = self.dmu.receive(source & 3, outbox.popleft().encode())
                expected = ("foreign",) if source in self.leaving else ("kept", "sequence")
                assert outcome in expected, (self.name, source, outcome)
                self.dmu.run_commit()

    def cycle_start(self):
        for source in sorted(self.active | self.leaving):
            if source == self.source_id:
                continue
            log = self.logs[source]
            log.cycle_start()
            while log.pending():
                record = log.send()
                self.cycle.records[source].append(record)
                self.outbox[source].append(record)
        self.cycle.closed = True
        if self.dmu.commit is not None and self.dmu.waiting == MAX_WAITING:
            self.cycle.lost = True
        self.dmu.cycle_start()
        self._pump_local()
        if self.cycle.lost:
            assert self.dmu.errors & ERROR_COMMIT_OVERFLOW

    def settle(self):
        self.deliver()
        self.dmu.run_commit()

    # simple cycles
    def random_cycle(self, writes_per_source, delay=3, pool=None):
        cycle = self.open_cycle()
        for source in sorted(self.active):
            for _ in range(writes_per_source):
                address = self.rng.choice(pool) if pool else self.rng.randrange(4096)
                assert self.write(source, address, self.rng.getrandbits(32))
            cycle.delays[source] = delay
        self.deliver()
        self.cycle_start()
        self.settle()
        return cycle

    def inject(self, link, record):
        self._collect_errors()
        outcome = self.dmu.receive(link, record.encode())
        self.items.append(("inject", link, record, self.dmu.errors, outcome))
        self.dmu.axi_write(ADDRESS["ERROR"], 0x3F)
        return outcome

    def reads(self, requests):
        results, conflicts = schedule_reads(requests)
        self.items.append(("reads", results, conflicts))

    # output
    def _commit_lists(self):
        """Pairs every cycle that opened a commit with that commit's records."""
        live = [c for c in self.cycles if c.closed and not c.lost and not c.abandoned]
        assert len(live) == len(self.dmu.completed), (self.name, len(live))
        for cycle, commit in zip(live, self.dmu.completed):
            cycle.commit = commit

    def lines(self):
        self._collect_errors()
        self._commit_lists()
        out = [f"// generated by model/gen_cases.py, seed {self.seed}"]
        for item in self.items:
            kind = item[0]
            if kind == "config":
                _, source_id, mask = item
                out.append("// configuration")
                out.append(word((TAG_CONFIG << 56) | (source_id << 32) | mask))
            elif kind == "reset":
                alone = item[1]
                out.append("// core reset of this unit alone" if alone else "// core reset of every unit")
                out.append(word((TAG_RESET << 56) | int(alone)))
            elif kind == "cycle":
                out += self._cycle_lines(item[1])
            elif kind == "inject":
                _, link, record, errors, outcome = item
                out.append(f"// record on link {link}, {outcome}")
                out.append(word((TAG_INJECT << 56) | (link << 48) | (errors << 40) | 1))
                out.append(word(record.encode()))
            elif kind == "reads":
                _, results, conflicts = item
                out.append(f"// read schedule, {len(results)} reads, {conflicts} conflicts")
                out.append(word((TAG_READS << 56) | (conflicts << 32) | len(results)))
                for edge, port, address, response, lost in sorted(results, key=lambda r: (r[0], r[1])):
                    out.append(word((edge << 48) | (port << 44) | (address << 32)
                                    | (response << 16) | lost))
        out.append("// end")
        out.append(word(TAG_END << 56))
        return out

    def _cycle_lines(self, cycle):
        if cycle.commit is None:
            mask, applied = 0, []
        else:
            mask, applied = cycle.commit
        final = {}
        for record in applied:
            final[record.address] = record.data
        note = " (commit lost)" if cycle.lost else " (abandoned)" if cycle.abandoned else ""
        out = [f"// cycle {cycle.number}: {len(applied)} records{note}"]
        out.append(word((TAG_CYCLE << 56) | (int(cycle.lost) << 55) | (cycle.errors << 48)
                        | (mask << 32) | (cycle.number << 16) | len(applied)))
        for source in range(16):
            records = cycle.records[source]
            if not records:
                continue
            flags = cycle.flags.get(source, 0)
            header = ((TAG_SOURCE << 56) | (source << 52) | (flags << 48)
                      | (cycle.delays.get(source, 3) << 32)
                      | (cycle.special.get(source, 0) << 16) | len(records))
            out.append(word(header))
            out += [word(record.encode()) for record in records]
        out.append(word((TAG_EXPECT << 56) | len(final)))
        out += [word((address << 32) | data) for address, data in sorted(final.items())]
        return out


def word(value):
    return f"{value:016x}"


def opening(scenario):
    """Empty design cycle that puts the configured mask in force."""
    cycle = scenario.open_cycle()
    for source in scenario.active:
        cycle.delays[source] = 4
    scenario.cycle_start()
    scenario.settle()


def distinct_bank_cycle(scenario, writes_per_source):
    """Write r of source s goes to bank s, row r, so any four records in a row
    in the global order go to distinct banks."""
    cycle = scenario.open_cycle()
    for round_number in range(writes_per_source):
        for source in range(16):
            address = 16 * round_number + (source ^ round_number)
            assert scenario.write(source, address, scenario.rng.getrandbits(32))
    for source in range(16):
        cycle.delays[source] = 3
    scenario.deliver()
    scenario.cycle_start()
    scenario.settle()


def workload():
    scenario = Scenario("workload", 1, source_id=6, mask=0xFFFF)
    opening(scenario)
    for _ in range(4):
        scenario.random_cycle(16)
    distinct_bank_cycle(scenario, 7)
    distinct_bank_cycle(scenario, 15)
    for _ in range(4):
        scenario.random_cycle(16)
    return scenario


def read_schedules(scenario, known):
    """Directed bank-conflict schedules on words of known value."""
    by_bank = {}
    for address in known:
        by_bank.setdefault(bank_of(address), []).append(address)
    rng = scenario.rng

    def pick(bank):
        return rng.choice(by_bank[bank])

    # put every port on one bank in one clock
    scenario.reads([(0, port, pick(9)) for port in range(16)])

    # hold a bank on port 0 while port 1 waits and port 2 queues behind its loser
    requests = [(edge, 0, pick(3)) for edge in range(8)]
    requests += [(0, 1, pick(3)), (2, 2, pick(3)), (3, 2, pick(11))]
    requests += [(edge, 15, pick(12)) for edge in range(8)]
    scenario.reads(requests)

    # pair ports on one bank, and read one address on two ports
    requests = []
    for edge in range(0, 12, 3):
        for pair in range(7):
            bank = (pair + edge) % 16
            requests.append((edge, 2 * pair, pick(bank)))
            requests.append((edge, 2 * pair + 1, pick(bank)))
    same = pick(7)
    requests += [(0, 14, same), (0, 15, same)]
    scenario.reads(requests)

    # draw random requests that keep every port ready
    requests = []
    for _ in range(400):
        candidate = (rng.randrange(40), rng.randrange(16), pick(rng.randrange(16)))
        if any(r[0] == candidate[0] and r[1] == candidate[1] for r in requests):
            continue
        try:
            schedule_reads(requests + [candidate])
        except ValueError:
            continue
        requests.append(candidate)
    scenario.reads(requests)


def reads():
    scenario = Scenario("reads", 2, source_id=3, mask=0xFFFF)
    opening(scenario)
    hot = [address_in_bank(5, row) for row in scenario.rng.sample(range(256), 16)]

    # write every bank and the hot words
    cycle = scenario.open_cycle()
    for source in range(16):
        scenario.write(source, hot[source], scenario.rng.getrandbits(32))
        for round_number in range(15):
            address = address_in_bank((source + round_number) % 16, scenario.rng.randrange(256))
            scenario.write(source, address, scenario.rng.getrandbits(32))
        cycle.delays[source] = 3
    scenario.deliver()
    scenario.cycle_start()
    scenario.settle()
    known = sorted(scenario.dmu.memory)
    read_schedules(scenario, known)

    # change the hot words in the cycle that the conflicting reads precede
    cycle = scenario.open_cycle()
    for source in range(16):
        scenario.write(source, hot[source], scenario.rng.getrandbits(32))
        for _ in range(15):
            scenario.write(source, scenario.rng.randrange(4096), scenario.rng.getrandbits(32))
        cycle.delays[source] = 3
    scenario.deliver()
    scenario.cycle_start()
    scenario.settle()
    scenario.random_cycle(16)
    return scenario


def skewed_cycles(scenario, plans, delays):
    for plan in plans:
        cycle = scenario.open_cycle()
        for source, writes in plan.items():
            for address in writes:
                assert scenario.write(source, address, scenario.rng.getrandbits(32))
        for source in range(16):
            cycle.delays[source] = delays[source]
        scenario.deliver()
        scenario.cycle_start()
        scenario.settle()


def order():
    scenario = Scenario("order", 3, source_id=9, mask=0xFFFF)
    rng = scenario.rng
    opening(scenario)

    # send the same streams twice, with two patterns of end-record skew
    pool = [rng.randrange(4096) for _ in range(6)]
    plans = []
    for _ in range(3):
        plans.append({s: [rng.choice(pool) for _ in range(rng.randrange(7))] for s in range(16)})
    skewed_cycles(scenario, plans, {s: rng.randrange(41) for s in range(16)})
    skewed_cycles(scenario, plans, {s: rng.randrange(41) for s in range(16)})

    # queue two end records of sources 3 and 9 while source 1 holds the commit
    pool = [rng.randrange(4096) for _ in range(4)]
    first = scenario.open_cycle()
    plan = {1: 2, 3: 2, 5: 6, 9: 3}
    for source in range(16):
        for _ in range(plan.get(source, rng.randrange(3))):
            assert scenario.write(source, rng.choice(pool), rng.getrandbits(32))
        first.delays[source] = 3
    first.flags[1] = FLAG_HOLD
    scenario.deliver(set(range(16)) - {1})
    scenario.cycle_start()
    scenario.deliver(set(range(16)) - {1})
    second = scenario.open_cycle()
    plan = {1: 1, 3: 3, 5: 1, 9: 2}
    for source in range(16):
        for _ in range(plan.get(source, rng.randrange(3))):
            assert scenario.write(source, rng.choice(pool), rng.getrandbits(32))
        second.delays[source] = 3
    second.flags[1] = FLAG_HOLD
    scenario.deliver(set(range(16)) - {1})
    scenario.cycle_start()
    assert scenario.dmu.waiting == 1
    scenario.settle()

    # write 63 times locally and carry the 64th into the next design cycle
    full = scenario.open_cycle()
    for source in range(16):
        count = 63 if source == scenario.source_id else rng.randrange(3)
        for _ in range(count):
            assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
        full.delays[source] = 3
    late = (rng.randrange(4096), rng.getrandbits(32))
    assert not scenario.write(scenario.source_id, *late)
    scenario.deliver()
    scenario.cycle_start()
    scenario.settle()
    following = scenario.open_cycle()
    assert scenario.write(scenario.source_id, *late)
    for source in range(16):
        count = 3 if source == scenario.source_id else rng.randrange(3)
        for _ in range(count):
            assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
        following.delays[source] = 3
    scenario.deliver()
    scenario.cycle_start()
    scenario.settle()
    return scenario


def first_after_reset(scenario):
    """Post-reset design cycle that holds only the write offered through the reset."""
    scenario.configure(0, 0xFFFF)
    cycle = scenario.open_cycle()
    assert scenario.write(0, scenario.rng.randrange(4096), scenario.rng.getrandbits(32))
    for source in scenario.active:
        cycle.delays[source] = 4
    scenario.cycle_start()
    scenario.settle()


def core_reset():
    scenario = Scenario("core_reset", 4, source_id=0, mask=0xFFFF)
    rng = scenario.rng
    opening(scenario)
    scenario.random_cycle(8)

    # reset every unit in the middle of a commit
    cycle = scenario.open_cycle()
    for source in sorted(scenario.active):
        for _ in range(8):
            assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
        cycle.delays[source] = 3
    scenario.deliver()
    scenario.cycle_start()
    scenario.board_reset()
    first_after_reset(scenario)
    scenario.random_cycle(8)

    # reset every unit in the middle of a design cycle
    cycle = scenario.open_cycle()
    for source in sorted(scenario.active):
        for _ in range(8):
            assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
    scenario.deliver()
    scenario.board_reset()
    first_after_reset(scenario)
    scenario.random_cycle(8)
    counted_resets(scenario)
    return scenario


COMMIT_RESET_OFFSETS = range(4)
EVENT_RESET_OFFSETS = range(2)


def counted_resets(scenario):
    """Core resets of every unit in the clocks after a counted event: the
    completion of a commit, records issued in the middle of one, a local
    write accepted and a parity error. Each reset is followed by the
    configuration, and each reset after a completed commit by a commit
    that counts."""
    rng = scenario.rng
    for _ in COMMIT_RESET_OFFSETS:
        scenario.random_cycle(2)
        scenario.board_reset()
        scenario.configure(0, 0xFFFF)
        scenario.random_cycle(2)

    # stop a distinct-bank commit in the middle of its apply
    cycle = scenario.open_cycle()
    for round_number in range(7):
        for source in range(16):
            address = 16 * round_number + (source ^ round_number)
            assert scenario.write(source, address, rng.getrandbits(32))
    for source in range(16):
        cycle.delays[source] = 3
    scenario.deliver()
    scenario.cycle_start()
    scenario.board_reset()
    scenario.configure(0, 0xFFFF)

    # stop a design cycle after its first local write
    for _ in EVENT_RESET_OFFSETS:
        scenario.open_cycle()
        for source in sorted(scenario.active):
            for _ in range(2):
                assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
        scenario.deliver()
        scenario.board_reset()
        scenario.configure(0, 0xFFFF)

    # the testbench reads a never-written word before each of these
    for _ in EVENT_RESET_OFFSETS:
        scenario.board_reset()
        scenario.configure(0, 0xFFFF)
    scenario.random_cycle(2)


def axi_reset():
    scenario = Scenario("axi_reset", 5, source_id=2, mask=0x007F)
    rng = scenario.rng
    opening(scenario)

    # hold the commit on sources 4 and 6 while the AXI side resets
    cycle = scenario.open_cycle()
    for source in sorted(scenario.active):
        for _ in range(6):
            assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
        cycle.delays[source] = 3
    cycle.flags[4] = FLAG_HOLD
    cycle.flags[6] = FLAG_HOLD
    scenario.deliver(scenario.active - {4, 6})
    scenario.cycle_start()
    scenario.deliver(scenario.active - {4, 6})
    assert scenario.dmu.commit is not None
    scenario.settle()
    assert scenario.dmu.commit is None

    # change the mask between commits: source 6 leaves and source 7 joins
    scenario.configure(2, 0x00BF)
    scenario.active = {0, 1, 2, 3, 4, 5, 7}
    scenario.leaving = {6}
    cycle = scenario.open_cycle()
    for source in sorted(scenario.active):
        for _ in range(6):
            assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
        cycle.delays[source] = 3
    cycle.delays[6] = 3
    scenario.deliver()
    scenario.cycle_start()
    scenario.settle()
    scenario.leaving = set()
    scenario.random_cycle(6)
    return scenario


def regs():
    scenario = Scenario("regs", 6)
    rng = scenario.rng
    for count in (12, 20):
        cycle = scenario.open_cycle()
        for _ in range(count):
            assert scenario.write(0, rng.randrange(4096), rng.getrandbits(32))
        cycle.delays[0] = 0
        scenario.cycle_start()
        scenario.settle()

    # start five design cycles while the first commit waits; the last is lost
    held = []
    for _ in range(5):
        cycle = scenario.open_cycle()
        for _ in range(2):
            assert scenario.write(0, rng.randrange(4096), rng.getrandbits(32))
        scenario.cycle_start()
        held.append(cycle)
    assert held[-1].lost and not held[0].lost
    scenario.settle()
    return scenario


def receive():
    scenario = Scenario("receive", 7, source_id=1, mask=0xDFFF)
    rng = scenario.rng
    opening(scenario)

    # skip three sequence numbers on source 10
    cycle = scenario.open_cycle()
    for source in sorted(scenario.active):
        for index in range(6):
            if source == 10 and index == 2:
                scenario.logs[10].seq += 3
            assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
        cycle.delays[source] = 3
    scenario.deliver()
    scenario.cycle_start()
    scenario.settle()

    # send a 17th record into the full queue of source 14
    cycle = scenario.open_cycle()
    for source in sorted(scenario.active):
        count = 17 if source == 14 else 3
        for _ in range(count):
            assert scenario.write(source, rng.randrange(4096), rng.getrandbits(32))
        cycle.delays[source] = 3
    scenario.deliver()
    dropped = scenario.outbox[14].popleft()
    assert scenario.dmu.receive(2, dropped.encode()) == "overflow"
    cycle.flags[14] = FLAG_OVERFLOW
    cycle.special[14] = 16
    scenario.cycle_start()
    scenario.settle()

    # send records on the wrong link and from a source outside the mask
    assert scenario.inject(1, Record(13, False, 0, 0x123, 0x13131313)) == "foreign"
    seq = scenario.logs[5].seq
    assert scenario.inject(0, Record(5, False, seq, 0x456, 0x05050505)) == "foreign"
    scenario.random_cycle(4)
    return scenario


def plain_cycle(scenario, writes):
    """Design cycle with the given writes per source and end records after a short delay."""
    cycle = scenario.open_cycle()
    for source, pairs in writes.items():
        for address, data in pairs:
            assert scenario.write(source, address, data)
    for source in scenario.active:
        cycle.delays[source] = 3
    scenario.deliver()
    scenario.cycle_start()
    return cycle


def models():
    scenario = Scenario("models", 8, source_id=0, mask=0x0007)
    rng = scenario.rng

    # fill the log with 63 writes and end two design cycles on it (M2, M3)
    cycle = scenario.open_cycle()
    for _ in range(63):
        assert scenario.write(0, rng.randrange(4096), rng.getrandbits(32))
    late = (rng.randrange(4096), rng.getrandbits(32))
    assert not scenario.write(0, *late)
    for source in scenario.active:
        cycle.delays[source] = 3
    scenario.cycle_start()
    plain_cycle(scenario, {})
    scenario.settle()
    plain_cycle(scenario, {0: [late]})
    scenario.settle()

    # start the pick at source 0 in the commit after one that ended on source 0 (M1)
    plain_cycle(scenario, {0: [(rng.randrange(4096), rng.getrandbits(32))]})
    scenario.settle()
    plain_cycle(scenario, {0: [(0x020, 0x000000A0)], 1: [(0x020, 0x000000B1)]})
    scenario.settle()
    assert scenario.dmu.memory[0x020] == 0x000000B1

    # let source 2 leave between commits; its end record is dropped (M6)
    scenario.configure(0, 0x0003)
    log = scenario.logs[2]
    log.cycle_start()
    assert scenario.inject(2, log.send()) == "foreign"
    scenario.active = {0, 1}
    plain_cycle(scenario, {0: [(rng.randrange(4096), rng.getrandbits(32))],
                           1: [(rng.randrange(4096), rng.getrandbits(32))]})
    scenario.settle()

    # reset this unit alone with a record of source 1 in its queue (M4)
    cycle = scenario.open_cycle()
    assert scenario.write(1, 0x020, 0x0000DEAD)
    scenario.deliver()
    cycle.flags[1] = FLAG_HOLD
    cycle.special[1] = 1
    scenario.core_reset_alone()
    scenario.configure(0, 0x0003)
    assert scenario.write(1, rng.randrange(4096), rng.getrandbits(32))
    for source in scenario.active:
        cycle.delays[source] = 3
    scenario.cycle_start()
    scenario.settle()
    assert scenario.dmu.memory[0x020] == 0x000000B1
    return scenario


def log():
    """Local writes and end records held in the log with the transmit link stalled."""
    scenario = Scenario("log", 9, source_id=0, mask=0x0000)
    rng = scenario.rng

    # A chip outside every mask has each looped-back record dropped as
    # foreign, so no commit waits for the stalled link.
    scenario.leaving = {0}
    scenario.open_cycle()
    for _ in range(63):
        assert scenario.write(0, rng.randrange(4096), rng.getrandbits(32))
    scenario.cycle_start()

    # close 63 empty design cycles, whose end records wait for the log
    for _ in range(63):
        scenario.open_cycle()
        scenario.cycle_start()
    assert all(not records for _, records in scenario.dmu.completed)
    scenario.deliver()

    # write again once the link runs
    scenario.open_cycle()
    for _ in range(4):
        assert scenario.write(0, rng.randrange(4096), rng.getrandbits(32))
    scenario.cycle_start()
    scenario.deliver()

    # take part again and commit the chip's own writes
    scenario.leaving = set()
    scenario.configure(0, 0x0001)
    cycle = scenario.open_cycle()
    for _ in range(8):
        assert scenario.write(0, rng.randrange(4096), rng.getrandbits(32))
    cycle.delays[0] = 3
    scenario.cycle_start()
    scenario.settle()
    return scenario


def mixed_cycle(scenario, pool):
    """Zero to four writes per source into a small pool, with skewed end records.
    The lowest source writes at least twice, so that it is still there when
    the pick wraps."""
    rng = scenario.rng
    cycle = scenario.open_cycle()
    lowest = min(scenario.active)
    for source in sorted(scenario.active):
        for _ in range(rng.randrange(2 if source == lowest else 0, 5)):
            assert scenario.write(source, rng.choice(pool), rng.getrandbits(32))
        cycle.delays[source] = rng.randrange(24)
    scenario.deliver()
    scenario.cycle_start()
    scenario.settle()
    return cycle


def sources():
    scenario = Scenario("sources", 10, source_id=15, mask=0xFFFF)
    rng = scenario.rng
    opening(scenario)

    # Leave out every source below s, so that the pick wraps onto source s
    # as its first source.
    pool = [rng.randrange(4096) for _ in range(24)]
    lowest = list(range(1, 16))
    rng.shuffle(lowest)
    masks = [(0xFFFF << s) & 0xFFFF for s in lowest]
    masks += [rng.getrandbits(16) | 0x8000 for _ in range(4)]
    for mask in masks:
        scenario.configure(15, mask)
        mixed_cycle(scenario, pool)

    # Move this chip to source 2 between design cycles. The receive check
    # expects source 2 to go on from its last sequence number, so the first
    # record under the new ID sets ERROR.sequence.
    for mask in (0x7FFF, 0x7FFC):
        scenario.configure(2, mask)
        cycle = mixed_cycle(scenario, pool)
        assert any(r.source == 2 for r in cycle.records[2])
    return scenario


def parity():
    scenario = Scenario("parity", 11, source_id=0, mask=0x0001)
    rng = scenario.rng
    scenario.core_reset_alone()
    scenario.configure(0, 0x0001)
    opening(scenario)

    # write the words that are read before their first write, one per bank
    cycle = scenario.open_cycle()
    for index in range(8):
        address = address_in_bank((3 * index + 1) % 16, rng.randrange(256))
        assert scenario.write(0, address, rng.getrandbits(32))
    cycle.delays[0] = 3
    scenario.deliver()
    scenario.cycle_start()
    scenario.settle()
    return scenario


SCENARIOS = [workload, reads, order, core_reset, axi_reset, regs, receive, models, log, sources, parity]


def main():
    parser = argparse.ArgumentParser(description="write the testbench case files")
    parser.add_argument("--out", default=CASES, help="folder for the .hex files")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    args = parser.parse_args()
    stale = 0
    for build in SCENARIOS:
        scenario = build()
        text = "\n".join(scenario.lines()) + "\n"
        path = os.path.join(args.out, scenario.name + ".hex")
        if args.check:
            with open(path) as handle:
                same = handle.read() == text
            print(f"{path}: {'same' if same else 'differs'}")
            stale += not same
            continue
        os.makedirs(args.out, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"wrote {path}: {len(scenario.cycles)} cycles, "
              f"{sum(1 for line in text.splitlines() if not line.startswith('//'))} words")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
