#!/usr/bin/env python3
"""Writes the testbench's vectors to tests/cases/, one set of four files for each run.

Usage: python3 model/gen_cases.py [--eco] [output folder]

With --eco it writes the late change's runs (eco_*) instead, from the model with the second request.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pfs_model import (ENTRIES, LANES, MACROS, REG_ABORTED, REG_CONFIG, REG_CTRL, REG_DROPPED,  # noqa: E402
                       REG_IN_FLIGHT, REG_REPLAYED, REG_STATUS, Iommu, Operation, Pfs, key_word)

HOLD = 0xFFFF

# script opcodes, shared with tb/pfs_tb.sv
END = 0x00
INFO = 0x01
SEND = 0x02
WAIT_SENT = 0x03
WAIT_DONE = 0x04
WAIT = 0x05
RELEASE = 0x06
WAIT_REQUESTS = 0x08
REG_WRITE = 0x09
REG_READ = 0x0A
CORE_RESET = 0x0B
AXI_RESET = 0x0C
MODES = 0x0D
MEASURE_CHECKPOINT = 0x0E
MEASURE_REPLAY = 0x0F
STALE = 0x10
DUPLICATE = 0x11
WRONG_VMID = 0x12
RELEASE_OLD = 0x13
CHECK_ACCEPTED = 0x14
CHECK_READY_LOW = 0x15
LATENCY_PROBE = 0x16
CHECK_REQUESTS = 0x17
W1C_OLD = 0x18
WRITE_READ = 0x19
WAIT_QUIET = 0x1A
WRONG_VMID_OLD = 0x1B
CHECK_REPLAY_GAPS = 0x1C
REPLAY_PATTERN = 0x1D

# expected-result flags
EXPECT_REPLAY = 1
EXPECT_ABORT = 2
EXPECT_MAY_BE_LOST = 4
EXPECT_LOST = 8

# register read sources
FROM_MODEL = 0
FROM_IN_FLIGHT = 1
FROM_DROPPED = 2
FROM_REPLAYED = 3
FROM_ABORTED = 4
FROM_RANGE = 5

# core reset flags
RESET_SPLIT_BEAT = 1
RESET_WRITE_CTRL = 2
RESET_BOTH = 4
RESET_READ_OPEN = 8

# ready modes
ALWAYS = 0
RANDOM = 1
STALLS = 2
PATTERN = 3


def ready_mode(mode, percent=100, stall=0):
    return mode | percent << 8 | stall << 16


def hold_word(holds):
    """Eight hold lengths of 0 to 15 cycles, one for each replay in turn."""
    assert len(holds) == 8 and all(0 <= hold <= 15 for hold in holds)
    return sum(hold << 4 * n for n, hold in enumerate(holds))


class Run:

    def __init__(self, name, seed, engine, max_cycles, rerequest=False):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = engine
        self.max_cycles = max_cycles
        self.iommu = Iommu()
        self.model = Pfs(iommu=self.iommu, rerequest=rerequest)
        self.ops = []
        self.keys = []
        self.key_index = {}
        self.latency = []
        self.script = []
        self.pending = []
        self.lost = set()
        self.may_be_lost = set()
        self.tags = set()
        self.vpns = set()
        self.ordered = False
        self.either = {}
        self.reset_cycles = 0
        self.command(INFO)

    # script

    def command(self, opcode, a=0, b=0, c=0, d=0):
        self.script.append((opcode, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, d & 0xFFFFFFFF))

    # keys and operations

    def vpn(self):
        while True:
            value = self.rng.getrandbits(36)
            if value not in self.vpns:
                self.vpns.add(value)
                return value

    def key(self, vpn, attributes, statuses=(0,), latency=0, either=False):
        """With either set, a timed key may have several statuses, and its operations carry two outcomes."""
        key = (vpn,) + tuple(attributes)
        if key in self.key_index:
            return key
        assert len(statuses) <= 4
        if latency != HOLD and len(set(statuses)) > 1 and not either:
            raise ValueError("a key answered at any time needs one status")
        self.key_index[key] = len(self.keys)
        self.keys.append((key, latency, list(statuses)))
        self.iommu.add_key(key, statuses, held=latency == HOLD)
        return key

    def tag(self):
        while True:
            value = self.rng.getrandbits(16)
            if value not in self.tags:
                self.tags.add(value)
                return value

    def attributes(self, vmids=(0x11, 0x2C, 0xE7), accesses=(0, 1, 2), privileges=(0, 1)):
        return (self.rng.choice(vmids), self.rng.choice(accesses), self.rng.choice(privileges))

    def operation(self, attributes, lane_pages, extra_active=None, extra_faulted=None):
        """lane_pages maps a lane to a vpn; those lanes are active and faulted."""
        vmid, access, privilege = attributes
        faulted = 0
        addresses = []
        for lane in range(LANES):
            if lane in lane_pages:
                faulted |= 1 << lane
                addresses.append(lane_pages[lane] << 12 | self.rng.getrandbits(12))
            else:
                addresses.append(self.rng.getrandbits(48))
        if extra_active is None:
            extra_active = self.rng.getrandbits(32) if self.rng.random() < 0.5 else 0
        if extra_faulted is None:
            extra_faulted = self.rng.getrandbits(32) if self.rng.random() < 0.3 else 0
        # faulted-field lanes that are not active must not be looked up
        extra_active &= ~faulted
        extra_faulted &= ~extra_active & ~faulted
        active = faulted | extra_active
        op = Operation(self.tag(), addresses, active, faulted | extra_faulted, vmid, access,
                       privilege, self.rng.getrandbits(36))
        assert op.lanes() == faulted
        return op

    def upcoming_entries(self):
        """Entries that the next operations take while nothing completes, in order."""
        model = self.model
        free = [e for e in range(ENTRIES) if model.entries[e].state == model.entries[e].FREE]
        assert model.next_entry in free
        return [model.next_entry] + [e for e in free if e != model.next_entry]

    def entry_of(self, op):
        for number, entry in enumerate(self.model.entries):
            if entry.op is op:
                return number
        return None

    def send(self, ops, gap=0, beat_gap=0):
        if not ops:
            return
        first = len(self.ops)
        for op in ops:
            for key in op.keys():
                assert key in self.key_index, "unregistered key"
            self.ops.append(op)
            self.pending.append(op)
        self.command(SEND, first, len(ops), gap, beat_gap)
        for op in ops:
            self.model.offer(op)

    # commands that drive the model

    def modes(self, replay=ALWAYS, request=ALWAYS, latency=(4, 40), source=0):
        self.command(MODES, replay, request, latency[0] | latency[1] << 16, source)

    def wait(self, cycles):
        self.command(WAIT, 0, cycles)

    def wait_sent(self):
        self.command(WAIT_SENT)

    def wait_quiet(self):
        self.command(WAIT_QUIET)

    def wait_done(self, timeout=20000):
        done = {o.tag for o in self.model.outcomes}
        waiting = [op for op in self.pending if op.tag not in done and id(op) not in self.lost]
        assert not waiting, "%s: operations never complete: %s" % (
            self.name, [hex(op.tag) for op in waiting[:4]])
        self.pending = []
        self.command(WAIT_DONE, 0, 0, timeout)

    def release(self, key):
        assert self.model.outstanding(key), "%s: nothing to release for %r" % (self.name, key)
        self.command(RELEASE, self.key_index[key])
        self.model.release(key)

    def wait_requests(self, count):
        self.command(WAIT_REQUESTS, count)

    def check_requests(self, key, count):
        self.command(CHECK_REQUESTS, self.key_index[key], count)

    def write(self, address, data, strobe=0xF, skew=0):
        response = self.model.write(address, data, strobe)
        self.command(REG_WRITE, address, data, strobe | (skew & 0xFF) << 8, response)

    def read(self, address, mask=0xFFFFFFFF, source=FROM_MODEL):
        data, response = self.model.read(address)
        self.command(REG_READ, address, data, mask, response | source << 8)

    def write_read(self, address, data, strobe=0xF):
        self.model.write(address, data, strobe)
        expected, _ = self.model.read(address)
        self.command(WRITE_READ, address, data, strobe, expected)

    def enable(self, engine=None):
        self.engine = self.engine if engine is None else engine
        self.write(REG_CTRL, 1 | self.engine << 4)

    def core_reset(self, flags=RESET_WRITE_CTRL, low_cycles=12, ctrl=None):
        done = {o.tag for o in self.model.outcomes}
        self.model.reset(axi=bool(flags & RESET_BOTH))
        lost = {id(op) for op in self.model.lost}
        for op in self.pending:
            if id(op) in lost:
                self.lost.add(id(op))
            elif op.tag in done:
                self.may_be_lost.add(id(op))
        ctrl = 1 | self.engine << 4 if ctrl is None else ctrl
        self.command(CORE_RESET, flags, ctrl, low_cycles)
        if flags & RESET_WRITE_CTRL:
            self.model.write(REG_CTRL, ctrl)
        self.pending = [op for op in self.pending if id(op) not in self.lost
                        and op.tag not in done]

    def axi_reset(self, low_cycles=24):
        self.command(AXI_RESET, 0, low_cycles)

    def stale(self, count):
        self.command(STALE, count)
        self.model.dropped += count

    def duplicate(self, key):
        self.command(DUPLICATE, self.key_index[key])
        self.model.dropped += 2

    def wrong_vmid(self, key):
        assert self.model.outstanding(key)
        self.command(WRONG_VMID, self.key_index[key])
        self.model.dropped += 1

    def wrong_vmid_old(self):
        flip = self.rng.randint(1, 255)
        self.command(WRONG_VMID_OLD, 0, flip)
        for slot, (key, number) in sorted(self.model.lost_requests.items()):
            self.model.answer(slot, self.iommu.status(key, number), key[1] ^ flip)

    def release_old(self):
        self.command(RELEASE_OLD)
        self.model.release_lost()

    def final_checks(self, exact_counts=True):
        self.wait(64)
        self.read(REG_STATUS)
        source = FROM_MODEL if exact_counts else FROM_REPLAYED
        self.read(REG_REPLAYED, source=source)
        self.read(REG_ABORTED, source=FROM_MODEL if exact_counts else FROM_ABORTED)
        self.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
        self.command(END)

    # output

    def expectations(self):
        outcomes = {o.tag: o for o in self.model.outcomes}
        rank = {o.tag: n + 1 for n, o in enumerate(self.model.outcomes)}
        lines = []
        for op in self.ops:
            flags = 0
            mask = 0
            notify = 0
            if id(op) in self.lost:
                flags = EXPECT_LOST
            else:
                outcome = outcomes[op.tag]
                if outcome.replayed:
                    flags = EXPECT_REPLAY
                    mask = outcome.replay_mask
                else:
                    flags = EXPECT_ABORT
                    notify = outcome.notify
                if id(op) in self.may_be_lost:
                    flags |= EXPECT_MAY_BE_LOST
                if id(op) in self.either:
                    # a replay with the given mask, or the given abort
                    flags = EXPECT_REPLAY | EXPECT_ABORT
                    mask, notify = self.either[id(op)]
            line = "%01x%08x%016x" % (flags, mask, notify)
            if self.ordered:
                # completion order, checked by the testbench when not zero
                line = "%08x" % rank[op.tag] + line
            lines.append(line)
        return lines

    def write_files(self, folder):
        self.script[0] = (INFO, len(self.ops), len(self.keys), self.max_cycles, self.reset_cycles)
        header = ["// generated by model/gen_cases.py for the run test=%s" % self.name,
                  "// regenerate with: python3 model/gen_cases.py"]
        files = {
            "ops": ["%0416x" % (op.beat1() << 832 | op.beat0()) for op in self.ops],
            "keys": ["%012x%04x%04x" % (key_word(key), latency,
                                         sum((statuses[min(n, len(statuses) - 1)] & 15) << 4 * n
                                             for n in range(4)))
                     for key, latency, statuses in self.keys],
            "expect": self.expectations(),
            "script": ["%02x%06x%08x%08x%08x" % command for command in self.script],
        }
        for kind, lines in files.items():
            if not lines:
                lines = ["0"]
            path = os.path.join(folder, "%s_%s.hex" % (self.name, kind))
            with open(path, "w") as handle:
                handle.write("\n".join(header + lines) + "\n")


def common_start(run, replay=ALWAYS, request=ALWAYS, latency=(4, 40), source=0):
    run.read(REG_CONFIG)
    run.modes(replay, request, latency, source)
    run.enable()


def random_operation(run, attributes, pool, pages, lanes=None, statuses=None, latency=0,
                     no_fault=0.03):
    """An operation on up to `pages` distinct keys drawn from a pool of vpns."""
    if run.rng.random() < no_fault:
        return run.operation(attributes, {})
    count = run.rng.randint(1, pages)
    vpns = run.rng.sample(pool, min(count, len(pool)))
    if lanes is None:
        lanes = run.rng.sample(range(LANES), run.rng.randint(len(vpns), LANES))
    lane_pages = {}
    for position, lane in enumerate(sorted(lanes, key=lambda _: run.rng.random())):
        lane_pages[lane] = vpns[position] if position < len(vpns) else run.rng.choice(vpns)
    for vpn in vpns:
        choice = statuses() if statuses else (0,)
        run.key(vpn, attributes, choice, latency)
    return run.operation(attributes, lane_pages)


def mixed_status(run):
    draw = run.rng.random()
    if draw < 0.95:
        return (0,)
    if draw < 0.97:
        return (1,)
    if draw < 0.99:
        return (2,)
    return (run.rng.randint(3, 7),)


def alternating_pairs(run, attributes, pairs, latency, contract=True):
    """Operations B and A in turn, both with every lane faulted.

    B has its new pages in memories 0 to 7 and page 0 in memories 8 to 15, A has page 0 in
    memories 0 to 7 and the pages of the B before it, still pending, in memories 8 to 15.
    """
    page_zero = run.key(run.vpn(), attributes, (0,), latency)[0]
    ops = []
    low = list(range(0, 8)) + list(range(16, 24))
    high = list(range(8, 16)) + list(range(24, 32))
    for _ in range(pairs):
        count = 15 if contract else 16
        fresh = [run.key(run.vpn(), attributes, (0,), latency)[0] for _ in range(count)]
        b_pages = {}
        for position, lane in enumerate(low):
            b_pages[lane] = fresh[position] if position < count else fresh[7]
        for lane in high:
            b_pages[lane] = page_zero
        ops.append(run.operation(attributes, b_pages, 0, 0))
        a_pages = {lane: page_zero for lane in low}
        for position, lane in enumerate(high):
            a_pages[lane] = fresh[position % 15]
        ops.append(run.operation(attributes, a_pages, 0, 0))
    return ops


def run_workload():
    run = Run("workload", 1, 5, 60000)
    common_start(run, latency=(8, 48))
    attributes = (0x3A, 0, 0)

    # measured alternating order within the contract
    ops = alternating_pairs(run, attributes, 40, 28)
    run.command(MEASURE_CHECKPOINT, 1)
    run.send(ops)
    run.wait_sent()
    run.command(MEASURE_CHECKPOINT, 0)
    run.wait_done()

    # alternating order with sixteen new pages in B
    ops = alternating_pairs(run, (0x3A, 1, 0), 12, 28, contract=False)
    run.command(MEASURE_CHECKPOINT, 1)
    run.send(ops)
    run.wait_sent()
    run.command(MEASURE_CHECKPOINT, 0)

    # random operations of at most sixteen pages
    for phase in range(3):
        pool = [run.vpn() for _ in range(40)]
        choices = [run.attributes() for _ in range(3)]
        ops = []
        for _ in range(120):
            attributes = run.rng.choice(choices)
            ops.append(random_operation(run, attributes, pool, 16,
                                        statuses=lambda: mixed_status(run)))
        run.send(ops)
    run.wait_done()
    run.final_checks()
    return run


def run_burst():
    run = Run("burst", 2, 2, 40000)
    common_start(run, latency=(4, 12))
    attributes = (0x52, 0, 1)

    # burst of ready operations
    hold = run.key(run.vpn(), attributes, (0,), HOLD)
    ops = []
    for _ in range(128):
        lanes = run.rng.sample(range(LANES), run.rng.randint(1, 4))
        ops.append(run.operation(attributes, {lane: hold[0] for lane in lanes}))
    run.send(ops)
    run.wait_sent()
    run.wait(64)
    run.command(MEASURE_REPLAY, 1)
    run.release(hold)
    run.wait_done()
    run.command(MEASURE_REPLAY, 0)

    # sparse operations on one memory while a burst is replayed
    for memories in ((0,), (1,), (0, 1), (15, 0)):
        hold = run.key(run.vpn(), attributes, (0,), HOLD)
        ops = []
        for _ in range(80):
            lanes = run.rng.sample(range(LANES), run.rng.randint(1, 6))
            ops.append(run.operation(attributes, {lane: hold[0] for lane in lanes}))
        run.send(ops)
        run.wait_sent()
        run.wait(48)
        pool = [run.key(run.vpn(), (0x52, 2, 0), (0,), 0)[0] for _ in range(6)]
        sparse = []
        for _ in range(64):
            lanes = []
            for memory in memories:
                lanes += run.rng.choice(([memory], [memory + 16], [memory, memory + 16]))
            sparse.append(run.operation((0x52, 2, 0),
                                        {lane: run.rng.choice(pool) for lane in lanes}))
        run.send(sparse)
        run.release(hold)
        run.wait_done()

    # two operations finishing their writes in consecutive cycles while a burst is replayed
    for _ in range(4):
        hold = run.key(run.vpn(), attributes, (0,), HOLD)
        ops = []
        for _ in range(60):
            lanes = run.rng.sample(range(LANES), run.rng.randint(1, 4))
            ops.append(run.operation(attributes, {lane: hold[0] for lane in lanes}))
        run.send(ops)
        run.wait_sent()
        run.wait(48)
        pool = [run.key(run.vpn(), (0x52, 2, 0), (0,), 0)[0] for _ in range(6)]
        for _ in range(44):
            high = run.rng.randrange(1, MACROS)
            low = run.rng.randrange(high)
            lanes = []
            for memory in (low, high):
                lanes += run.rng.choice(([memory], [memory + 16], [memory, memory + 16]))
            wide = run.operation((0x52, 2, 0), {lane: run.rng.choice(pool) for lane in lanes})
            single = run.rng.choice(({}, {0: run.rng.choice(pool)}, {16: run.rng.choice(pool)}))
            follower = run.operation((0x52, 2, 0), single)
            run.send([wide], gap=run.rng.choice((0, 0, 1, 2, 3)))
            run.send([follower])
        run.release(hold)
        run.wait_done()

    # bursts replayed while replay_out_ready is low for some cycles of either beat
    for percent in (25, 50, 75):
        run.modes(replay=ready_mode(RANDOM, percent), latency=(4, 12))
        hold = run.key(run.vpn(), attributes, (0,), HOLD)
        ops = []
        for _ in range(48):
            lanes = run.rng.sample(range(LANES), run.rng.randint(1, 4))
            ops.append(run.operation(attributes, {lane: hold[0] for lane in lanes}))
        run.send(ops)
        run.wait_sent()
        run.wait(48)
        run.release(hold)
        run.wait_done()
    run.final_checks()
    return run


def run_latency():
    run = Run("latency", 3, 1, 20000)
    common_start(run, latency=(2, 2))
    attributes = (0x07, 1, 0)
    for lanes in ([0], [15], [16], [31], [7, 23], [3, 9, 30], list(range(32)), [12],
                  [20], [1, 2], [27], [5]):
        hold = run.key(run.vpn(), attributes, (0,), HOLD)
        run.send([run.operation(attributes, {lane: hold[0] for lane in lanes})])
        run.wait_sent()
        run.wait(48)
        run.command(LATENCY_PROBE, 1)
        run.release(hold)
        run.wait_done()
        run.command(LATENCY_PROBE, 0)

    # the same with a short fixed answer time
    for lanes in ([0], [31], [8, 24], [4, 5, 6]):
        page = run.key(run.vpn(), attributes, (0,), 2)
        run.send([run.operation(attributes, {lane: page[0] for lane in lanes})])
        run.wait_done()
    run.final_checks()
    return run


def run_backpressure():
    run = Run("backpressure", 4, 7, 80000)
    common_start(run, replay=ready_mode(STALLS, 55, 3), request=ready_mode(STALLS, 60, 2),
                 latency=(1, 150), source=0x40_10_10_20)
    pool = [run.vpn() for _ in range(72)]
    choices = [(0x01, 0, 0), (0x80, 1, 1), (0xFF, 2, 0), (0x01, 5, 1), (0x80, 7, 0)]
    ops = []
    for _ in range(300):
        attributes = run.rng.choice(choices)
        pages = 16 if run.rng.random() < 0.8 else 32
        ops.append(random_operation(run, attributes, pool, pages, statuses=lambda: mixed_status(run),
                                    no_fault=0.05))
    run.send(ops)

    # enable toggled and status read under traffic
    for _ in range(4):
        run.wait(run.rng.randint(300, 900))
        run.read(REG_STATUS, source=FROM_RANGE)
        run.write(REG_CTRL, run.engine << 4)
        run.wait(run.rng.randint(40, 200))
        run.read(REG_STATUS, source=FROM_RANGE)
        run.enable()
    run.wait_done(60000)
    run.final_checks()
    return run


def run_errors():
    run = Run("errors", 5, 4, 30000)
    common_start(run, latency=(2, 40))

    # mixed answers, one status for each key
    def any_status():
        return (run.rng.choice([0, 0, 0, 1, 2, 3, 4, 5, 6, 7]),)

    pool = [run.vpn() for _ in range(32)]
    ops = []
    for _ in range(70):
        attributes = run.attributes(accesses=range(8))
        ops.append(random_operation(run, attributes, pool, 8, statuses=any_status, no_fault=0))
    run.send(ops, gap=1)
    run.wait_done()

    # lowest aborting lane below and above other aborts
    attributes = (0x44, 2, 1)
    fail = run.key(run.vpn(), attributes, (2,), 6)
    invalid = run.key(run.vpn(), attributes, (1,), 30)
    odd = run.key(run.vpn(), attributes, (6,), 3)
    good = run.key(run.vpn(), attributes, (0,), 1)
    cases = [
        {31: fail[0], 0: good[0]},
        {0: invalid[0], 1: fail[0], 2: good[0]},
        {16: odd[0], 17: invalid[0], 0: good[0], 15: good[0]},
        {lane: fail[0] for lane in range(32)},
        {5: good[0], 21: odd[0], 4: good[0]},
    ]
    ops = [run.operation(attributes, pages, 0, extra) for pages in cases
           for extra in (0, 0xFFFFFFFF)]
    run.send(ops)
    run.wait_done()

    # one page under two privileges and two access types
    vpn = run.vpn()
    combos = [((0x44, 0, 0), (0,)), ((0x44, 1, 0), (2,)), ((0x44, 0, 1), (1,)),
              ((0x44, 2, 1), (5,)), ((0x44, 1, 1), (0,)), ((0x44, 3, 0), (7,))]
    keys = [run.key(vpn, attributes, statuses, HOLD) for attributes, statuses in combos]
    ops = []
    for _ in range(2):
        for attributes, _ in combos:
            lanes = run.rng.sample(range(LANES), 3)
            ops.append(run.operation(attributes, {lane: vpn for lane in lanes}))
    run.send(ops)
    run.wait_sent()
    run.wait(48)
    for key in keys:
        run.check_requests(key, 1)
    for key in reversed(keys):
        run.release(key)
    run.wait_done()

    # new faults on a page that is answered but still held by an older operation
    attributes = (0x9C, 0, 0)
    first = run.key(run.vpn(), attributes, (0, 2), HOLD)
    second = run.key(run.vpn(), attributes, (0,), HOLD)
    other = run.key(run.vpn(), attributes, (0,), 4)
    older = run.operation(attributes, {0: first[0], 16: first[0], 9: second[0]}, 0, 0)
    run.send([older])
    run.wait_sent()
    run.wait(32)
    run.release(first)
    run.wait(32)
    newer = [run.operation(attributes, {3: first[0], 4: other[0]}, 0, 0),
             run.operation(attributes, {30: first[0], 2: first[0]}, 0, 0)]
    run.send(newer)
    run.wait_sent()
    run.wait(48)
    run.check_requests(first, 2)
    run.release(first)
    run.wait(32)
    run.release(second)
    run.wait_done()
    run.final_checks()
    return run


def run_stale():
    run = Run("stale", 6, 6, 30000)
    common_start(run, latency=(4, 40))
    run.stale(8)
    run.wait(32)
    run.read(REG_DROPPED)
    run.write(REG_DROPPED, 0x1234)
    run.read(REG_DROPPED)

    # stale answers in the middle of traffic
    pool = [run.vpn() for _ in range(24)]
    ops = [random_operation(run, run.attributes(), pool, 6) for _ in range(80)]
    run.send(ops, gap=2)
    for _ in range(6):
        run.wait(40)
        run.stale(2)
    run.wait_done()
    run.wait(32)
    run.read(REG_DROPPED)
    run.write(REG_DROPPED, 0xFFFFFFFF)

    # wrong VMID and duplicate answers
    attributes = (0x6D, 0, 0)
    keys = [run.key(run.vpn(), attributes, (0,), HOLD) for _ in range(4)]
    ops = [run.operation(attributes, {lane: keys[lane % 4][0] for lane in range(8 * n, 8 * n + 8)})
           for n in range(4)]
    run.send(ops)
    run.wait_sent()
    run.wait(40)
    run.wrong_vmid(keys[0])
    run.wrong_vmid(keys[1])
    run.wait(16)
    run.duplicate(keys[2])
    run.duplicate(keys[3])
    for key in keys:
        run.release(key)
    run.wait_done()
    run.wait(32)
    run.read(REG_DROPPED)
    run.write(REG_DROPPED, 0)
    run.read(REG_DROPPED)
    run.final_checks()
    return run


def run_full():
    run = Run("full", 7, 3, 40000)
    common_start(run, latency=(4, 20))

    # every entry in use
    attributes = (0x21, 1, 1)
    hold = run.key(run.vpn(), attributes, (0,), HOLD)
    ops = [run.operation(attributes, {run.rng.randrange(LANES): hold[0]}) for _ in range(262)]
    run.send(ops)
    run.wait(900)
    assert run.model.accepted == 256
    run.command(CHECK_ACCEPTED, run.model.accepted)
    run.command(CHECK_READY_LOW, 0, 64)
    run.read(REG_STATUS)
    run.release(hold)
    run.wait(200)
    run.release(hold)
    run.wait_done()

    # more pending pages than slots
    keys = [run.key(run.vpn(), attributes, (0,), HOLD) for _ in range(40)]
    ops = []
    for number in range(20):
        memory = run.rng.randrange(MACROS)
        ops.append(run.operation(attributes, {memory: keys[2 * number][0],
                                              memory + 16: keys[2 * number + 1][0]}))
    run.send(ops)
    run.wait(300)
    # the extractor may hold the last lanes of the stalled operation outside the staging buffers
    run.command(CHECK_ACCEPTED, run.model.accepted, 1)
    run.command(CHECK_READY_LOW, 0, 64)
    run.read(REG_STATUS, mask=0x007F0000)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    for key in keys:
        run.release(key)
    run.wait_done()

    # one operation beyond the contract while the table is nearly full
    keys = [run.key(run.vpn(), attributes, (0,), HOLD) for _ in range(60)]
    filler = [run.operation(attributes, {lane: keys[lane][0] for lane in range(28)})]
    wide = [run.operation(attributes, {lane: keys[28 + lane][0] for lane in range(32)})]
    run.send(filler + wide)
    run.wait(200)
    run.read(REG_STATUS)
    for key in keys:
        run.release(key)
    run.wait_done()
    run.final_checks()
    return run


def run_joins():
    run = Run("joins", 8, 5, 60000)
    common_start(run, latency=(4, 30))
    attributes = (0x5E, 0, 0)

    # joins around the response read of their slot
    for block in range(5):
        pending = [run.key(run.vpn(), attributes, (0,), HOLD) for _ in range(8)]
        for gap in range(6 * block, 6 * block + 6):
            page = run.key(run.vpn(), attributes, (0,), 12)
            depth = (0, 3, 7)[gap % 3]
            lane = (12, 28)[gap % 2]
            first = run.operation(attributes, {3: page[0]}, 0, 0)
            lanes = {memory: pending[memory][0] for memory in range(depth)}
            lanes.update({memory + 16: pending[memory + 1][0] for memory in range(depth)})
            lanes[lane] = page[0]
            if lane == 28:
                lanes[12] = pending[7][0]
            run.send([first])
            run.send([run.operation(attributes, lanes, 0, 0)], gap=gap)
            run.wait(60)
        for key in pending:
            if run.model.outstanding(key):
                run.release(key)
        run.wait_done()

    # two new pages a cycle into one register file, within and beyond the contract
    ops = []
    for _ in range(8):
        fresh = [run.key(run.vpn(), attributes, (0,), 0)[0] for _ in range(16)]
        lanes = {lane: fresh[lane % 16] for lane in list(range(8)) + list(range(16, 24))}
        lanes.update({lane: fresh[(lane - 8) % 16] for lane in range(8, 16)})
        ops.append(run.operation(attributes, lanes, 0, 0))
    for _ in range(4):
        lanes = {lane: run.key(run.vpn(), attributes, (0,), 0)[0] for lane in range(32)}
        ops.append(run.operation(attributes, lanes, 0, 0))
    run.send(ops)
    run.wait_done()

    # slot reuse with entries reused
    for _ in range(3):
        ops = []
        for _ in range(24):
            lanes = run.rng.sample(range(LANES), 4)
            pages = [run.key(run.vpn(), attributes, (0,), run.rng.randint(2, 10))[0]
                     for _ in range(2)]
            ops.append(run.operation(attributes, {lane: pages[n % 2] for n, lane in enumerate(lanes)}))
        run.send(ops, gap=6)
        run.wait_done()

    # a response that overtakes the first waiter write of a reused slot
    for round_number in range(3):
        held = [run.key(run.vpn(), attributes, (0,), HOLD) for _ in range(31)]
        quick = run.key(run.vpn(), attributes, (0,), 2)
        fast = run.key(run.vpn(), attributes, (0,), 1)
        first_half = run.operation(attributes, {lane: held[lane % 16][0] for lane in range(32)}, 0, 0)
        second_half = run.operation(attributes, {lane: held[16 + lane % 15][0] for lane in range(32)},
                                    0, 0)
        earlier = run.operation(attributes, {round_number: quick[0]}, 0, 0)
        run.send([first_half, second_half, earlier])
        run.wait_sent()
        run.wait(60)
        reuser = run.operation(attributes, {7: held[0][0]}, 0, 0)
        joiner = run.operation(attributes, {lane: held[lane % 31][0] for lane in range(32)}, 0, 0)
        newcomer = run.operation(attributes, {0: fast[0], 16: fast[0]}, 0, 0)
        run.send([reuser, joiner, newcomer])
        run.wait_sent()
        run.wait(80)
        for key in held:
            run.release(key)
        run.wait_done()

    # joins around the response read with every lower entry waiting on one held page
    # the joining entry is bit 23 of each of the six waiter register files, so that a waiter counted against
    # the wrong bit of its file releases a waiting operation early
    holder_page = run.key(run.vpn(), attributes, (0,), HOLD)
    for target in range(23, ENTRIES, 46):
        below = [entry for entry in run.upcoming_entries() if entry < target - 1]
        run.send([run.operation(attributes, {run.rng.randrange(LANES): holder_page[0]}, 0, 0)
                  for _ in below])
        run.wait_sent()
        run.wait(32)
        for gap in range(30):
            page = run.key(run.vpn(), attributes, (0,), 12)
            assert run.upcoming_entries()[:2] == [target - 1, target]
            run.send([run.operation(attributes, {3: page[0]}, 0, 0)])
            run.send([run.operation(attributes, {12: page[0]}, 0, 0)], gap=gap)
            run.wait(60)
    run.release(holder_page)
    run.wait_done()

    # joins around the answer of each slot in turn (gaps 12 to 18 put the join at the answer), with a second lane
    # of the operation on the page two lookups later. the page's first answer is a success and a second one a failure, so the operation is replayed whole if
    # it joined and aborted on both lanes if it asked again, and never aborted on one lane alone. held pages keep
    # the slots below, and which outcome a gap gives depends on timing that the ports do not show, so the counts at
    # the end are the testbench's own
    for slot in range(32):
        holders = [run.key(run.vpn(), attributes, (0,), HOLD) for _ in range(slot)]
        if holders:
            run.send([run.operation(attributes, {lane: holders[lane][0] for lane in range(slot)}, 0, 0)])
            run.wait_requests(slot)
        for gap in range(12, 19):
            page = run.key(run.vpn(), attributes, (0, 2), 12, either=True)
            quick = run.key(run.vpn(), attributes, (0,), 0)
            run.send([run.operation(attributes, {3: page[0]}, 0, 0)])
            second = run.operation(attributes, {0: page[0], 16: quick[0], 1: page[0]}, 0, 0)
            aborted = 1 << 0 | 1 << 1
            run.either[id(second)] = (aborted | 1 << 16, second.tag | aborted << 16 | 2 << 48 | second.vmid << 56)
            run.send([second], gap=gap)
            run.wait(60)
        for key in holders:
            run.release(key)
        run.wait_done()
    run.final_checks(exact_counts=False)
    return run


def fill_entries(run, attributes, key_of_entry):
    """One operation for every free entry, waiting on the key of the entry it takes."""
    entries = run.upcoming_entries()
    ops = []
    for entry in entries:
        key = key_of_entry(entry)
        lanes = []
        for memory in run.rng.sample(range(MACROS), 3):
            lanes += run.rng.choice(([memory], [memory + 16], [memory, memory + 16]))
        ops.append(run.operation(attributes, {lane: key[0] for lane in lanes}))
    run.send(ops)
    assert [run.entry_of(op) for op in ops] == entries, "entries taken out of order"
    run.wait_sent()
    run.wait(32)


def run_entries():
    run = Run("entries", 12, 4, 80000)
    run.ordered = True
    common_start(run)
    attributes = (0x73, 1, 0)

    # every entry waiting on the same 32 pages, answered one at a time
    keys = [run.key(run.vpn(), attributes, (0,), HOLD) for _ in range(32)]
    ops = []
    for _ in range(ENTRIES):
        turn = run.rng.randrange(32)
        ops.append(run.operation(attributes, {lane: keys[(lane + turn) % 32][0] for lane in range(32)}, 0, 0))
    run.send(ops)
    run.wait_sent()
    run.wait(64)
    run.read(REG_STATUS)
    for key in run.rng.sample(keys, 32):
        run.release(key)
        run.wait(16)
    run.wait_done()

    # entries taken beside waiting ones that differ in one bit of the entry number
    def statuses():
        return run.rng.choice(((0,), (0,), (0,), (0, 2, 0, 1), (2, 0, 0, 0)))

    for field in (lambda e: e & 15, lambda e: e >> 4):
        group = [run.key(run.vpn(), attributes, statuses(), HOLD) for _ in range(16)]
        fill_entries(run, attributes, lambda e: group[field(e)])
        for bit in range(4):
            released = [n for n in range(16) if not n >> bit & 1]
            for n in run.rng.sample(released, len(released)):
                run.release(group[n])
                run.wait(64)
            fill_entries(run, attributes, lambda e: group[field(e)])
        for n in run.rng.sample(range(16), 16):
            run.release(group[n])
            run.wait(64)
        run.wait_done()

    # every other entry, so that each pick skips one entry
    halves = [run.key(run.vpn(), attributes, (0,), HOLD) for _ in range(2)]
    fill_entries(run, attributes, lambda e: halves[e & 1])
    for key in halves:
        run.release(key)
        run.wait(600)
    run.wait_done()

    # pairs made ready just after the entry between them was picked, from entry 253 down in steps of three
    chain = list(range(253, 0, -3))
    for start in range(0, len(chain), 30):
        pair_keys = {}
        for position in range(max(start, 1), min(start + 30, len(chain))):
            key = run.key(run.vpn(), attributes, (0,), HOLD)
            pair_keys[chain[position]] = key
            pair_keys[chain[position - 1] + 1] = key
        if start == 0:
            pair_keys[chain[0]] = run.key(run.vpn(), attributes, (0,), HOLD)
        else:
            pair_keys[chain[start - 1]] = run.key(run.vpn(), attributes, (0,), HOLD)
        rest = run.key(run.vpn(), attributes, (0,), HOLD)
        fill_entries(run, attributes, lambda e: pair_keys.get(e, rest))
        first = chain[0] if start == 0 else chain[start - 1]
        run.release(pair_keys[first])
        run.wait(32)
        for position in range(max(start, 1), min(start + 30, len(chain))):
            run.release(pair_keys[chain[position]])
            run.wait(32)
        run.release(rest)
        run.wait_done()

    # single ready entries below the last entry picked, so that the pick wraps to each of them
    singles = sorted([16 * g + 15 for g in range(15)] + [16 * g for g in range(16)], reverse=True)
    single_keys = {entry: run.key(run.vpn(), attributes, (0,), HOLD) for entry in singles}
    rest = run.key(run.vpn(), attributes, (0,), HOLD)
    fill_entries(run, attributes, lambda e: single_keys.get(e, rest))
    for entry in singles:
        run.release(single_keys[entry])
        run.wait(32)
    run.release(rest)
    run.wait_done()

    # aborts and replays made ready in one cycle, taken under random back-pressure
    # a notify word must not share a cycle with the next operation's beat 0
    for percent in (30, 50, 70, 85) * 3:
        run.modes(replay=ready_mode(RANDOM, percent))
        shared = run.key(run.vpn(), attributes, (0,), HOLD)
        failing = run.key(run.vpn(), attributes, (2,), HOLD)
        aborting = set(run.rng.sample(range(16), 8))
        ops = []
        for number in range(16):
            lanes = {2: shared[0]}
            if number in aborting:
                lanes[20] = failing[0]
            ops.append(run.operation(attributes, lanes, 0xFFFFFFFF, 0))
        entries = run.upcoming_entries()[:16]
        run.send(ops)
        assert [run.entry_of(op) for op in ops] == entries, "entries taken out of order"
        run.wait_sent()
        run.wait(32)
        run.release(failing)
        run.wait(40)
        run.release(shared)
        run.wait_done()
    run.modes()
    run.final_checks()
    return run


def run_core_reset():
    run = Run("core_reset", 9, 3, 40000)
    common_start(run, replay=ready_mode(RANDOM, 70), request=ready_mode(RANDOM, 80), latency=(4, 24))
    background = (0x31, 0, 0)
    pool = [run.vpn() for _ in range(16)]

    def traffic(count, gap):
        return [random_operation(run, background, pool, 4) for _ in range(count)]

    # requests outstanding at the reset
    attributes = (0x31, 1, 0)
    held = [run.key(run.vpn(), attributes, (2, 0), HOLD) for _ in range(4)]
    run.send(traffic(30, 2), gap=2)
    run.send([run.operation(attributes, {lane: key[0]}) for lane, key in zip((0, 9, 18, 27), held)])
    run.wait_requests(4)
    run.send(traffic(60, 1), gap=1)
    run.wait(40)
    run.core_reset(RESET_WRITE_CTRL | RESET_READ_OPEN, 16)
    run.wait_sent()

    # the same keys again, then the old answers
    renewed = [run.operation(attributes, {lane: key[0]}) for lane, key in zip((1, 10, 19, 28), held)]
    run.send(renewed)
    run.wait_requests(4)
    run.wait_quiet()
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.command(W1C_OLD, 1)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.release_old()
    run.wait(32)
    run.read(REG_DROPPED, source=FROM_DROPPED)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    late = run.key(run.vpn(), attributes, (0,), HOLD)
    run.send([run.operation(attributes, {4: late[0], 20: late[0]})])
    run.wait_requests(5)
    for key in held + [late]:
        run.release(key)
    run.wait_done()

    # reset between the two beats of an operation
    run.send(traffic(80, 0))
    run.wait(120)
    run.core_reset(RESET_SPLIT_BEAT | RESET_WRITE_CTRL, 10)
    run.wait_done()

    # both resets together clear the in-flight vector
    lone = run.key(run.vpn(), attributes, (2, 0), HOLD)
    run.send([run.operation(attributes, {11: lone[0]})])
    run.wait_requests(1)
    run.wait_quiet()
    run.core_reset(RESET_BOTH | RESET_WRITE_CTRL, 12)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.release_old()
    run.wait(32)
    run.read(REG_DROPPED, source=FROM_DROPPED)
    run.send(traffic(20, 0))
    run.send([run.operation(attributes, {11: lone[0]})])
    run.wait_requests(1)
    run.release(lone)
    run.wait_done()

    # both resets together in mid-traffic, old answers taken before the block is enabled
    run.send(traffic(60, 1), gap=1)
    run.wait(150)
    run.core_reset(RESET_BOTH, 12)
    run.release_old()
    run.wait(32)
    run.read(REG_DROPPED, source=FROM_DROPPED)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.enable()
    run.wait_done()

    # a wrong-vmid answer to a request lost to a core reset alone
    orphan = run.key(run.vpn(), attributes, (0,), HOLD)
    run.send([run.operation(attributes, {6: orphan[0]})])
    run.wait_requests(1)
    run.wait_quiet()
    run.core_reset(RESET_WRITE_CTRL, 12)
    run.wrong_vmid_old()
    run.wait(32)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.read(REG_DROPPED)
    run.write(REG_DROPPED, 0)

    # the orphaned slot must not be taken, and the real answer clears its bit
    successor = run.key(run.vpn(), attributes, (0,), HOLD)
    run.send([run.operation(attributes, {6: successor[0], 22: successor[0]})])
    run.wait_requests(1)
    run.wait_quiet()
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.release_old()
    run.wait(32)
    run.read(REG_DROPPED)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.release(successor)
    run.wait_done()
    run.final_checks(exact_counts=False)
    return run


def run_axi_reset():
    run = Run("axi_reset", 10, 6, 40000)
    common_start(run, request=ready_mode(RANDOM, 80), latency=(4, 40))
    pool = [run.vpn() for _ in range(40)]
    choices = [run.attributes() for _ in range(3)]
    ops = [random_operation(run, run.rng.choice(choices), pool, 12,
                            statuses=lambda: mixed_status(run)) for _ in range(200)]
    run.send(ops, gap=1)
    run.wait(400)
    run.axi_reset(40)
    run.read(REG_CTRL)
    run.wait(300)
    run.axi_reset(24)
    run.write(REG_DROPPED, 0)
    run.read(REG_CTRL)
    run.wait_done()
    run.final_checks()
    return run


def run_registers():
    run = Run("registers", 11, 2, 30000)

    # reset values
    for address in (REG_CTRL, REG_STATUS, REG_IN_FLIGHT, REG_DROPPED, REG_REPLAYED, REG_ABORTED,
                    REG_CONFIG):
        run.read(address)
    run.modes(latency=(4, 20))

    # unmapped addresses
    for address in (0x01C, 0x020, 0x100, 0x7FC, 0xFFC):
        run.read(address)
        run.write(address, 0xFFFFFFFF)
    run.read(REG_CTRL)

    # strobes, address bits 1:0 and read-only registers
    run.write(REG_CTRL, 0x50, 0x1)
    run.read(REG_CTRL)
    run.write(REG_CTRL, 0xFFFFFFFF, 0xE)
    run.read(REG_CTRL)
    run.write(REG_CTRL, 0xFFFFFFFE, 0x1)
    run.read(REG_CTRL)
    run.read(REG_CONFIG | 3)
    run.write(REG_CTRL | 2, 0x30, 0xF)
    run.read(REG_CTRL | 1)
    for address in (REG_STATUS, REG_REPLAYED, REG_ABORTED, REG_CONFIG):
        run.write(address, 0xFFFFFFFF)
        run.read(address)

    # channel order
    run.write(REG_CTRL, 0x40, 0xF, skew=3)
    run.read(REG_CTRL)
    run.write(REG_CTRL, 0x20, 0xF, skew=-3)
    run.read(REG_CTRL)
    run.write_read(REG_CTRL, 0x60)
    run.enable(2)
    run.read(REG_CTRL)

    # held traffic
    attributes = (0x0B, 2, 0)
    hold = run.key(run.vpn(), attributes, (0,), HOLD)
    own = [run.key(run.vpn(), attributes, (0,), 2)[0] for _ in range(10)]
    pool = [run.key(run.vpn(), attributes, (0,), 2)[0] for _ in range(8)]
    ops = [run.operation(attributes, {run.rng.randrange(6, 32): hold[0], 5: own[n]}) for n in range(10)]
    ops += [run.operation(attributes, {n: pool[n % 8], n + 16: pool[(n + 3) % 8]}) for n in range(10)]
    run.send(ops)
    run.wait_sent()
    run.wait_quiet()
    run.read(REG_STATUS)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.write(REG_IN_FLIGHT, 0)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.read(REG_REPLAYED)
    run.read(REG_ABORTED)

    # dropped counter
    run.stale(3)
    run.wait(24)
    run.read(REG_DROPPED)
    run.write(REG_DROPPED, 0)
    run.read(REG_DROPPED)
    run.stale(2)
    run.wait(24)
    run.read(REG_DROPPED)
    run.write(REG_DROPPED, 0xFFFFFFFF, 0x1)
    run.read(REG_DROPPED)

    # enable cleared with work held
    run.write(REG_CTRL, 0x20)
    run.release(hold)
    more = [run.operation(attributes, {9: pool[1]}) for _ in range(5)]
    run.send(more)
    run.command(CHECK_READY_LOW, 0, 64)
    run.wait(64)
    run.read(REG_STATUS)
    run.read(REG_CTRL)
    run.enable()
    run.wait_done()
    run.final_checks()
    return run


def run_replay_holds():
    run = Run("replay_holds", 13, 6, 20000)
    common_start(run)
    attributes = (0x64, 0, 0)

    # bursts of ready operations taken with replay_out_ready low for a set number of cycles before
    # beat 0 and after it, as (before, after) for eight replays in turn
    none = (0,) * 8
    patterns = [
        # a long hold on beat 1, then a hold of one cycle, then a replay taken at once
        (none, (4, 1, 0, 0, 4, 1, 0, 0)),
        # holds before beat 0, then a hold of one cycle on beat 1
        ((1, 0, 0, 0, 2, 0, 0, 0), (0, 1, 0, 0, 0, 1, 0, 0)),
        # every hold of 0 to 3 cycles on beat 1 after every other
        (none, (0, 0, 1, 1, 2, 2, 3, 3)),
        (none, (0, 2, 0, 3, 1, 3, 2, 1)),
    ]
    for _ in range(2):
        patterns.append((tuple(run.rng.choice((0, 0, 0, 1, 2, 4)) for _ in range(8)),
                         tuple(run.rng.choice((0, 0, 1, 1, 2, 4)) for _ in range(8))))
    for before, after in patterns:
        run.modes(replay=PATTERN)
        run.command(REPLAY_PATTERN, 0, hold_word(before), hold_word(after))
        hold = run.key(run.vpn(), attributes, (0,), HOLD)
        ops = []
        for _ in range(48):
            lanes = run.rng.sample(range(LANES), run.rng.randint(1, 4))
            ops.append(run.operation(attributes, {lane: hold[0] for lane in lanes}))
        run.send(ops)
        run.wait_sent()
        run.wait(64)
        run.command(CHECK_REPLAY_GAPS, 1, len(ops))
        run.release(hold)
        run.wait_done()
        run.command(CHECK_REPLAY_GAPS, 0)
    run.final_checks()
    return run


def search_targets():
    """One joining entry for each bit of a waiter register file, spread over the six files."""
    targets = []
    for bit in range(46):
        entry = 46 * ((bit + 1) % 6) + bit
        if entry >= ENTRIES:
            entry = 46 * ((bit + 1) % 5) + bit
        targets.append(entry)
    return targets


def run_full_joins():
    run = Run("full_joins", 14, 7, 150000)
    common_start(run, latency=(4, 30))
    attributes = (0x6D, 0, 0)

    # joins around the response read with every other entry waiting on one held page
    # the operation that takes the slot is in entry target - 1 and its join, 0 to 29 cycles later, in the
    # target. a waiter counted against any other entry then releases an operation early, and one not
    # counted leaves the join open
    targets = search_targets()
    rounds = (sorted(targets[0::2]), sorted(targets[1::2]))
    for round_targets in rounds:
        holder = run.key(run.vpn(), attributes, (0,), HOLD)
        pair_keys = {}
        for target in round_targets:
            assert target - 1 not in pair_keys and target not in pair_keys
            key = run.key(run.vpn(), attributes, (0,), HOLD)
            pair_keys[target - 1] = key
            pair_keys[target] = key
        fill_entries(run, attributes, lambda entry: pair_keys.get(entry, holder))
        for target in round_targets:
            run.release(pair_keys[target])
            run.wait(32)
            for gap in range(30):
                page = run.key(run.vpn(), attributes, (0,), 12)
                assert run.upcoming_entries()[:2] == [target - 1, target]
                run.send([run.operation(attributes, {3: page[0]}, 0, 0)])
                run.send([run.operation(attributes, {12: page[0]}, 0, 0)], gap=gap)
                run.wait(60)
            refill = [run.operation(attributes, {run.rng.randrange(LANES): holder[0]}, 0, 0)
                      for _ in range(2)]
            run.send(refill)
            assert [run.entry_of(op) for op in refill] == [target - 1, target]
            run.wait_sent()
            run.wait(16)
        run.release(holder)
        run.wait_done()
    run.final_checks()
    return run


def run_sustained():
    run = Run("sustained", 15, 0, 60000)

    # an answer time of zero answers every request in the cycle after it is taken
    common_start(run, latency=(0, 0))
    attributes = (0x02, 0, 0)

    # back-to-back operations on new pages, lane i on page i mod p; 32, 16 and 8 pages are the full
    # operations at L = 1, 2 and 4, and the bench checks each set that is within 32/L pages
    for pages, count in ((32, 160), (28, 48), (24, 48), (20, 48), (16, 160), (8, 160)):
        ops = []
        for _ in range(count):
            vpns = [run.key(run.vpn(), attributes, (0,))[0] for _ in range(pages)]
            ops.append(run.operation(attributes, {lane: vpns[lane % pages] for lane in range(LANES)}, 0, 0))
        run.command(MEASURE_CHECKPOINT, 3, pages, 16)
        run.send(ops)
        run.wait_sent()
        run.command(MEASURE_CHECKPOINT, 0)
        run.wait_done()

    # an operation that still waits keeps its answered uses, and the next one takes their slots: A has 31 pages
    # answered at once and one held page, B 31 new held pages and A's held one, so B's 31 requests go out only if
    # every answered slot of A is taken again, and STATUS then counts 63 slot uses. the held page is on the first
    # lane looked up, then on the last.
    for held_lane in (0, 31):
        held = run.key(run.vpn(), attributes, (0,), HOLD)[0]
        quick = [run.key(run.vpn(), attributes, (0,))[0] for _ in range(31)]
        slow = [run.key(run.vpn(), attributes, (0,), HOLD)[0] for _ in range(31)]
        others = [lane for lane in range(LANES) if lane != held_lane]
        first = {held_lane: held}
        first.update({lane: quick[n] for n, lane in enumerate(others)})
        second = {held_lane: held}
        second.update({lane: slow[n] for n, lane in enumerate(others)})
        run.send([run.operation(attributes, first, 0, 0), run.operation(attributes, second, 0, 0)])
        run.wait_sent()
        run.wait_requests(32)
        run.read(REG_STATUS)
        for vpn in [held] + slow:
            run.release((vpn,) + attributes)
        run.wait_done()
    run.final_checks()
    return run


def run_power_up():
    run = Run("power_up", 16, 0, 4000)
    run.reset_cycles = 8
    common_start(run)
    attributes = (0x4D, 0, 0)

    # one operation on one page, a core reset, then one more
    first = run.key(run.vpn(), attributes, (0,), 8)
    run.send([run.operation(attributes, {lane: first[0] for lane in range(LANES)}, 0, 0)])
    run.wait_done()
    run.core_reset()
    second = run.key(run.vpn(), attributes, (0,), 8)
    run.send([run.operation(attributes, {lane: second[0] for lane in range(LANES)}, 0, 0)])
    run.wait_done()
    run.final_checks()
    return run


RUNS = [run_workload, run_burst, run_latency, run_backpressure, run_errors, run_stale, run_full,
        run_joins, run_core_reset, run_axi_reset, run_registers, run_entries, run_replay_holds,
        run_full_joins, run_sustained, run_power_up]


# late change: an invalid-request answer requests the page once more

def held_pages(run, attributes, statuses, count):
    return [run.key(run.vpn(), attributes, statuses, HOLD) for _ in range(count)]


def run_eco_success():
    run = Run("eco_success", 21, 3, 30000, rerequest=True)
    common_start(run, latency=(4, 40))
    attributes = (0x5A, 0, 0)

    # one page answered invalid and then with success
    for lanes in ([0], [16], [3, 19], [7, 8, 24], list(range(32))):
        page = run.key(run.vpn(), attributes, (1, 0), HOLD)
        run.send([run.operation(attributes, {lane: page[0] for lane in lanes})])
        run.wait_sent()
        run.wait(32)
        run.release(page)
        run.wait_done()
        run.check_requests(page, 2)
    run.read(REG_DROPPED)

    # pages of one operation answered in turn, each first answer invalid or successful
    pages = held_pages(run, attributes, (1, 0), 3) + held_pages(run, attributes, (0,), 3)
    ops = [run.operation(attributes, {lane: pages[(lane + turn) % 6][0] for lane in range(0, 32, 3)})
           for turn in range(6)]
    run.send(ops)
    run.wait_sent()
    run.wait(48)
    for page in run.rng.sample(pages, 6):
        run.release(page)
        run.wait(run.rng.randint(0, 12))
    run.wait_done()
    for page in pages:
        run.check_requests(page, 2 if page in pages[:3] else 1)

    # the same under random page request ready
    run.modes(request=ready_mode(RANDOM, 30), latency=(1, 60))
    pool = [run.vpn() for _ in range(24)]
    ops = [random_operation(run, attributes, pool, 6, statuses=lambda: (1, 0), latency=HOLD)
           for _ in range(20)]
    run.send(ops, gap=3)
    run.wait_sent()
    run.wait(200)
    for key, _, _ in list(run.keys):
        while run.model.outstanding(key):
            run.release(key)
            run.wait(run.rng.randint(0, 6))
    run.wait_done()
    run.final_checks()
    return run


def run_eco_twice():
    run = Run("eco_twice", 22, 5, 30000, rerequest=True)
    common_start(run, latency=(4, 40))
    attributes = (0x3C, 1, 0)

    # invalid twice aborts with the invalid status, below and above other aborts and successes
    twice = run.key(run.vpn(), attributes, (1, 1), HOLD)
    fail = run.key(run.vpn(), attributes, (2,), HOLD)
    good = run.key(run.vpn(), attributes, (0,), HOLD)
    cases = [
        {0: twice[0]},
        {31: twice[0], 0: good[0]},
        {1: twice[0], 4: fail[0], 2: good[0]},
        {9: fail[0], 20: twice[0]},
        {lane: twice[0] for lane in range(32)},
    ]
    ops = [run.operation(attributes, pages, 0, extra) for pages in cases for extra in (0, 0xFFFFFFFF)]
    run.send(ops)
    run.wait_sent()
    run.wait(48)
    for key in (good, fail, twice):
        run.release(key)
        run.wait(16)
    run.wait_done()
    run.check_requests(twice, 2)
    run.check_requests(fail, 1)

    # the slot is used again after an abort, and the next use requests its page twice again
    again = run.key(run.vpn(), attributes, (1, 1, 1, 0), HOLD)
    for lanes in ([5], [5, 21]):
        run.send([run.operation(attributes, {lane: again[0] for lane in lanes})])
        run.wait_sent()
        run.wait(32)
        run.release(again)
        run.wait_done()
    run.check_requests(again, 4)

    # a full slot table: second requests leave while a lookup waits for a free slot
    pages = held_pages(run, attributes, (1, 1), 16) + held_pages(run, attributes, (0,), 16)
    extra = held_pages(run, attributes, (0,), 4)
    filler = run.operation(attributes, {lane: pages[lane][0] for lane in range(32)}, 0, 0)
    waiting = run.operation(attributes, {lane: extra[lane % 4][0] for lane in range(8)}, 0, 0)
    run.send([filler, waiting])
    run.wait(200)
    run.read(REG_STATUS)
    for page in pages[:16]:
        run.release(page)
        run.wait(2)
    run.wait(120)
    run.read(REG_STATUS)
    for page in pages[16:]:
        run.release(page)
    run.wait(64)
    for page in extra:
        run.release(page)
    run.wait_done()
    run.final_checks()
    return run


def run_eco_failure():
    run = Run("eco_failure", 23, 6, 20000, rerequest=True)
    common_start(run, latency=(4, 40))
    attributes = (0x81, 2, 1)

    # invalid, then failure or an unknown status; failure and unknown statuses first are not requested again
    pages = [run.key(run.vpn(), attributes, statuses, HOLD)
             for statuses in ((1, 2), (1, 5), (1, 7), (2, 1), (3, 0), (6, 0), (1, 0))]
    for page in pages:
        lanes = run.rng.sample(range(LANES), 3)
        ops = [run.operation(attributes, {lane: page[0] for lane in lanes}),
               run.operation(attributes, {lanes[0]: page[0], 30: pages[-1][0]}, 0, 0)]
        if page == pages[-1]:
            ops = ops[:1]
        run.send(ops)
        run.wait_sent()
        run.wait(32)
        run.release(page)
        if page != pages[-1] and run.model.outstanding(pages[-1]):
            run.release(pages[-1])
        run.wait_done()
    for page, count in zip(pages[:6], (2, 2, 2, 1, 1, 1)):
        run.check_requests(page, count)
    run.final_checks()
    return run


def run_eco_join():
    run = Run("eco_join", 24, 2, 40000, rerequest=True)
    common_start(run, latency=(4, 40))
    attributes = (0x66, 0, 0)

    # a join before, in and after the cycle of the first invalid answer, and one while the second
    # request is outstanding; second requests are answered 150 cycles after they are taken
    run.modes(latency=(150, 150))
    for wait in range(22):
        page = run.key(run.vpn(), attributes, (1, 0), HOLD)
        run.send([run.operation(attributes, {3: page[0]}, 0, 0)])
        run.wait_sent()
        run.wait(24)
        run.model.defer_again = True
        run.send([run.operation(attributes, {2: page[0], 14: page[0], 30: page[0]}, 0, 0)])
        run.wait(wait)
        run.release(page)
        run.wait(60)
        run.send([run.operation(attributes, {run.rng.randrange(LANES): page[0]}, 0, 0)])
        run.wait(200)
        run.model.answer_again(page)
        run.model.defer_again = False
        run.wait_done()
        run.check_requests(page, 2)

    # the same with the second answer invalid, which aborts every waiter
    for wait in (0, 4, 8):
        page = run.key(run.vpn(), attributes, (1, 1), HOLD)
        good = run.key(run.vpn(), attributes, (0,), 2)
        run.send([run.operation(attributes, {3: page[0], 4: good[0]}, 0, 0)])
        run.wait_sent()
        run.wait(24)
        run.model.defer_again = True
        run.send([run.operation(attributes, {9: page[0], 25: good[0]}, 0, 0)])
        run.wait(wait)
        run.release(page)
        run.wait(60)
        run.send([run.operation(attributes, {0: good[0], 1: page[0]}, 0, 0)])
        run.wait(200)
        run.model.answer_again(page)
        run.model.defer_again = False
        run.wait_done()
    run.modes()
    run.final_checks()
    return run


def run_eco_stale():
    run = Run("eco_stale", 25, 4, 20000, rerequest=True)
    common_start(run, latency=(4, 40))
    attributes = (0x2B, 0, 1)

    # copies of the first invalid answer while the slot is queued again are dropped and counted
    for statuses in ((1, 0), (1, 1), (1, 2), (1, 0)):
        page = run.key(run.vpn(), attributes, statuses, HOLD)
        run.send([run.operation(attributes, {lane: page[0] for lane in run.rng.sample(range(LANES), 4)})
                  for _ in range(3)])
        run.wait_sent()
        run.wait(32)
        run.duplicate(page)
        run.release(page)
        run.wait_done()
        run.check_requests(page, 2)
        run.wait(32)
        run.read(REG_DROPPED)

    # stale answers while second requests are outstanding
    run.modes(latency=(60, 120))
    pages = held_pages(run, attributes, (1, 0), 6)
    run.send([run.operation(attributes, {lane: pages[lane % 6][0] for lane in range(12)}, 0, 0)])
    run.wait_sent()
    run.wait(32)
    for page in pages:
        run.release(page)
    run.stale(4)
    run.wait_done()
    run.wait(32)
    run.read(REG_DROPPED)
    run.write(REG_DROPPED, 0)
    run.modes()
    run.final_checks()
    return run


def run_eco_core_reset():
    run = Run("eco_core_reset", 26, 7, 30000, rerequest=True)
    common_start(run, latency=(4, 40))
    attributes = (0x4E, 1, 1)

    # a core reset alone while the second request is at the iommu; its answer is dropped and clears the bit
    page = run.key(run.vpn(), attributes, (1, 0, 1, 0), HOLD)
    run.send([run.operation(attributes, {6: page[0], 22: page[0]})])
    run.wait_requests(1)
    run.modes(latency=(400, 400))
    run.model.defer_again = True
    run.release(page)
    run.wait(40)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.core_reset(RESET_WRITE_CTRL, 12)
    run.model.defer_again = False
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.release_old()
    run.wait(32)
    run.read(REG_DROPPED, source=FROM_DROPPED)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.modes()

    # the page faulted again takes a new slot use, which may request its page twice again
    run.send([run.operation(attributes, {7: page[0]})])
    run.wait_requests(1)
    run.release(page)
    run.wait_done()
    run.check_requests(page, 4)

    # a core reset alone while the second request is queued with ENABLE clear; nothing is in flight
    page = run.key(run.vpn(), attributes, (1, 0), HOLD)
    run.send([run.operation(attributes, {12: page[0]})])
    run.wait_requests(1)
    run.write(REG_CTRL, run.engine << 4)
    run.release(page)
    run.wait(40)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.read(REG_STATUS, mask=0x007F0000)
    run.core_reset(RESET_WRITE_CTRL, 12)
    run.read(REG_IN_FLIGHT, source=FROM_IN_FLIGHT)
    run.send([run.operation(attributes, {13: page[0], 29: page[0]})])
    run.wait_requests(1)
    run.release(page)
    run.wait_done()
    run.check_requests(page, 2)

    # traffic in the first cycles after the reset with second requests under way
    pool = [run.vpn() for _ in range(12)]
    ops = [random_operation(run, attributes, pool, 4, statuses=lambda: (1,), latency=0) for _ in range(40)]
    run.send(ops, gap=1)
    run.wait(80)
    run.core_reset(RESET_WRITE_CTRL, 10)
    run.wait_done()
    run.final_checks(exact_counts=False)
    return run


ECO_RUNS = [run_eco_success, run_eco_twice, run_eco_failure, run_eco_join, run_eco_stale,
            run_eco_core_reset]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    arguments = [argument for argument in sys.argv[1:] if argument != "--eco"]
    runs = ECO_RUNS if len(arguments) < len(sys.argv) - 1 else RUNS
    folder = arguments[0] if arguments else os.path.join(root, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for build in runs:
        run = build()
        run.write_files(folder)
        print("%-14s %4d operations %4d keys %4d commands" % (run.name, len(run.ops), len(run.keys),
                                                              len(run.script)))


if __name__ == "__main__":
    main()
