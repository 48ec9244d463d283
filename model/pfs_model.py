"""Transaction-level reference model of the Pavlodar-PFS page-fault replay sequencer."""

LANES = 32
MACROS = 16
ENTRIES = 256
SLOTS = 32
LOOKUP_LANES = 1

STATUS_SUCCESS = 0
STATUS_INVALID = 1
STATUS_FAILURE = 2

REG_CTRL = 0x000
REG_STATUS = 0x004
REG_IN_FLIGHT = 0x008
REG_DROPPED = 0x00C
REG_REPLAYED = 0x010
REG_ABORTED = 0x014
REG_CONFIG = 0x018

RESP_OKAY = 0
RESP_SLVERR = 2

MASK32 = 0xFFFFFFFF


def page_key(address, vmid, access, privilege):
    return (address >> 12 & (1 << 36) - 1, vmid, access, privilege)


def key_word(key):
    vpn, vmid, access, privilege = key
    return vpn | vmid << 36 | access << 44 | privilege << 47


class Operation:

    def __init__(self, tag, addresses, active, faulted, vmid, access, privilege, descriptor):
        assert len(addresses) == LANES
        self.tag = tag
        self.addresses = list(addresses)
        self.active = active
        self.faulted = faulted
        self.vmid = vmid
        self.access = access
        self.privilege = privilege
        self.descriptor = descriptor

    def lanes(self):
        return self.active & self.faulted

    def lane_key(self, lane):
        return page_key(self.addresses[lane], self.vmid, self.access, self.privilege)

    def lookup_order(self):
        # memory k holds lanes k and k+16, looked up together
        order = []
        for memory in range(MACROS):
            group = [lane for lane in (memory, memory + 16) if self.lanes() >> lane & 1]
            if group:
                order.append(group)
        return order

    def keys(self):
        found = []
        for group in self.lookup_order():
            for lane in group:
                key = self.lane_key(lane)
                if key not in found:
                    found.append(key)
        return found

    def beat0(self):
        word = 0
        for lane in range(16):
            word |= self.addresses[lane] << 48 * lane
        return word | self.active << 768 | self.faulted << 800

    def beat1(self):
        word = 0
        for lane in range(16):
            word |= self.addresses[lane + 16] << 48 * lane
        return (word | self.tag << 768 | self.vmid << 784 | self.access << 792
                | self.privilege << 795 | self.descriptor << 796)


class Outcome:

    def __init__(self, op, statuses):
        self.tag = op.tag
        replay = 0
        abort = 0
        for lane in range(LANES):
            if op.lanes() >> lane & 1:
                if statuses[lane] == STATUS_SUCCESS:
                    replay |= 1 << lane
                else:
                    abort |= 1 << lane
        self.replay_mask = replay
        self.abort_mask = abort
        self.replayed = abort == 0
        self.notify = 0
        if abort:
            lane = (abort & -abort).bit_length() - 1
            self.notify = (op.tag | abort << 16 | (statuses[lane] & 7) << 48 | lane << 51
                           | op.vmid << 56)

    def __repr__(self):
        if self.replayed:
            return "replay(tag=%04x mask=%08x)" % (self.tag, self.replay_mask)
        return "abort(tag=%04x notify=%016x)" % (self.tag, self.notify)


class Slot:
    FREE, QUEUED, REQUESTED, ANSWERED = range(4)

    def __init__(self):
        self.state = Slot.FREE
        self.key = None
        self.status = 0
        self.references = 0
        self.waiters = set()
        self.request = -1
        self.again = False


class Entry:
    FREE, EXTRACTING, WAITING = range(3)

    def __init__(self):
        self.state = Entry.FREE
        self.op = None
        self.open_pages = 0
        self.lane_use = {}
        self.uses = set()


class Iommu:
    """Answers page requests from a table of statuses per key and request number.

    A key is held when its answers wait for an explicit release, otherwise it is
    answered as soon as it is requested.
    """

    def __init__(self):
        self.statuses = {}
        self.held = set()
        self.requests = {}

    def add_key(self, key, statuses, held=False):
        self.statuses[key] = list(statuses)
        if held:
            self.held.add(key)
        self.requests.setdefault(key, 0)

    def status(self, key, number):
        table = self.statuses[key]
        return table[min(number, len(table) - 1)]

    def next_number(self, key):
        number = self.requests[key]
        self.requests[key] = number + 1
        return number


class Pfs:
    """The block; with rerequest set, the late change's second request after an invalid answer.

    The second request of a held key is answered without a release, as the testbench does. With
    defer_again set it stays outstanding until answer_again().
    """

    def __init__(self, lookup_lanes=LOOKUP_LANES, iommu=None, rerequest=False):
        self.lookup_lanes = lookup_lanes
        self.iommu = iommu or Iommu()
        self.rerequest = rerequest
        self.defer_again = False
        self.in_flight = 0
        self.slot_request = {}
        self.lost_requests = {}
        self.outcomes = []
        self.lost = []
        self.intake = []
        self.accepted = 0
        self.clear_core()

    # resets

    def clear_core(self):
        self.enable = 0
        self.engine = 0
        self.dropped = 0
        self.replayed = 0
        self.aborted = 0
        self.slots = [Slot() for _ in range(SLOTS)]
        self.earlier = [None] * SLOTS
        self.entries = [Entry() for _ in range(ENTRIES)]
        self.extraction = []
        self.cursor = 0
        self.seen = set()
        self.staging = 0
        self.next_entry = 0
        self.pointer = 0

    def reset(self, axi=False):
        """Core reset, alone or with the AXI reset.

        Operations still offered at the port stay offered, since the source holds them.
        """
        for entry in self.entries:
            if entry.state != Entry.FREE:
                self.lost.append(entry.op)
        self.lost_requests = {slot: self.slot_request[slot] for slot in range(SLOTS)
                              if self.in_flight >> slot & 1}
        if axi:
            self.in_flight = 0
            self.lost_requests = {}
        self.slot_request = dict(self.lost_requests)
        self.clear_core()

    # operations

    def offer(self, op):
        self.intake.append(op)
        self.run()

    def free_slot_count(self):
        return sum(1 for slot in range(SLOTS)
                   if self.slots[slot].state == Slot.FREE and not self.in_flight >> slot & 1)

    def allocate_slot(self):
        for slot in range(SLOTS):
            if self.slots[slot].state == Slot.FREE and not self.in_flight >> slot & 1:
                return slot
        return None

    def lookup_group(self, number, group):
        entry = self.entries[number]
        op = entry.op
        new_keys = []
        plan = []
        for lane in group:
            key = op.lane_key(lane)
            match = None
            for slot in self.seen:
                if self.slots[slot].key == key:
                    match = slot
            if match is None:
                for slot in range(SLOTS):
                    state = self.slots[slot]
                    if state.state in (Slot.QUEUED, Slot.REQUESTED) and state.key == key:
                        match = slot
            if match is None and key not in new_keys:
                new_keys.append(key)
            plan.append((lane, key, match))
        if self.free_slot_count() < len(new_keys):
            return False
        taken = {}
        for key in new_keys:
            slot = self.allocate_slot()
            state = self.slots[slot]
            state.state = Slot.QUEUED
            state.key = key
            state.references = 0
            state.waiters = set()
            state.again = False
            taken[key] = slot
        for lane, key, match in plan:
            slot = match if match is not None else taken[key]
            state = self.slots[slot]
            entry.lane_use[lane] = state
            if slot not in self.seen:
                self.seen.add(slot)
                entry.uses.add(state)
                state.references += 1
                if state.state != Slot.ANSWERED:
                    state.waiters.add(number)
                    entry.open_pages += 1
        return True

    def extract(self):
        progress = False
        while self.extraction:
            number = self.extraction[0]
            op = self.entries[number].op
            order = op.lookup_order()
            while self.cursor < len(order):
                if not self.lookup_group(number, order[self.cursor]):
                    return progress
                self.cursor += 1
                progress = True
            self.entries[number].state = Entry.WAITING
            self.extraction.pop(0)
            self.staging -= 1
            self.cursor = 0
            self.seen = set()
            progress = True
        return progress

    def accept(self):
        progress = False
        while self.enable and self.intake and self.staging < 2 and self.next_entry is not None:
            number = self.next_entry
            op = self.intake.pop(0)
            entry = Entry()
            entry.state = Entry.EXTRACTING
            entry.op = op
            self.entries[number] = entry
            free = [e for e in range(ENTRIES) if self.entries[e].state == Entry.FREE]
            self.next_entry = free[0] if free else None
            self.extraction.append(number)
            self.staging += 1
            self.accepted += 1
            progress = True
        return progress

    def issue(self):
        progress = False
        if not self.enable:
            return progress
        for slot in range(SLOTS):
            state = self.slots[slot]
            if state.state == Slot.QUEUED:
                state.state = Slot.REQUESTED
                state.request = self.iommu.next_number(state.key)
                self.in_flight |= 1 << slot
                self.slot_request[slot] = (state.key, state.request)
                progress = True
                if state.key not in self.iommu.held or (state.again and not self.defer_again):
                    self.take_answer(slot, self.iommu.status(state.key, state.request), state.key[1])
        return progress

    def answer(self, slot, status, vmid):
        accepted = self.take_answer(slot, status, vmid)
        self.run()
        return accepted

    def take_answer(self, slot, status, vmid):
        state = self.slots[slot]
        if (self.in_flight >> slot & 1 and state.state == Slot.REQUESTED
                and state.key[1] == vmid):
            if self.rerequest and status == STATUS_INVALID and not state.again:
                # the first invalid answer queues the slot again, and its waiters keep waiting
                state.state = Slot.QUEUED
                state.again = True
                self.in_flight &= ~(1 << slot)
                self.slot_request.pop(slot, None)
                return True
            state.state = Slot.ANSWERED
            state.status = status
            self.in_flight &= ~(1 << slot)
            self.slot_request.pop(slot, None)
            for number in state.waiters:
                self.entries[number].open_pages -= 1
            state.waiters = set()
            return True
        self.dropped = self.dropped + 1 & MASK32
        lost = self.slot_request.get(slot)
        if (self.in_flight >> slot & 1 and state.state != Slot.REQUESTED
                and lost is not None and lost[0][1] == vmid):
            self.in_flight &= ~(1 << slot)
            self.lost_requests.pop(slot, None)
            self.slot_request.pop(slot, None)
        return False

    def release(self, key):
        """Answers the outstanding request of a held key; returns the slot."""
        for slot in range(SLOTS):
            state = self.slots[slot]
            if state.state == Slot.REQUESTED and state.key == key and not state.again:
                self.answer(slot, self.iommu.status(key, state.request), key[1])
                return slot
        raise ValueError("no outstanding request for %r" % (key,))

    def outstanding(self, key):
        return any(s.state == Slot.REQUESTED and s.key == key and not s.again for s in self.slots)

    def outstanding_again(self, key):
        return any(s.state == Slot.REQUESTED and s.key == key and s.again for s in self.slots)

    def answer_again(self, key):
        """Answers the deferred second request of a key, as the testbench does after its answer time."""
        for slot in range(SLOTS):
            state = self.slots[slot]
            if state.state == Slot.REQUESTED and state.key == key and state.again:
                self.answer(slot, self.iommu.status(key, state.request), key[1])
                return slot
        raise ValueError("no second request outstanding for %r" % (key,))

    def release_lost(self):
        """Answers every request that a core reset left at the IOMMU; all are dropped."""
        for slot, request in sorted(self.lost_requests.items()):
            key, number = request
            self.answer(slot, self.iommu.status(key, number), key[1])

    def complete(self):
        progress = False
        if not self.enable:
            return progress
        start = self.pointer
        for step in range(ENTRIES):
            number = (start + step) % ENTRIES
            entry = self.entries[number]
            if entry.state == Entry.WAITING and entry.open_pages == 0:
                statuses = {lane: use.status for lane, use in entry.lane_use.items()}
                outcome = Outcome(entry.op, statuses)
                self.outcomes.append(outcome)
                if outcome.replayed:
                    self.replayed = self.replayed + 1 & MASK32
                else:
                    self.aborted = self.aborted + 1 & MASK32
                for use in entry.uses:
                    use.references -= 1
                self.entries[number] = Entry()
                self.pointer = (number + 1) % ENTRIES
                if self.next_entry is None:
                    self.next_entry = number
                progress = True
        return progress

    def free_slots(self):
        """Frees answered slots; an answered use that operations still hold moves to the slot's second bank.

        The move needs an empty second bank and a use that the operation in lookup has not taken or joined.
        """
        for slot in range(SLOTS):
            earlier = self.earlier[slot]
            if earlier is not None and earlier.references == 0:
                self.earlier[slot] = None
            state = self.slots[slot]
            if state.state != Slot.ANSWERED or self.in_flight >> slot & 1:
                continue
            if state.references == 0:
                state.state = Slot.FREE
                state.key = None
            elif self.earlier[slot] is None and slot not in self.seen:
                self.earlier[slot] = state
                self.slots[slot] = Slot()

    def run(self):
        while True:
            self.free_slots()
            progress = self.accept()
            progress |= self.extract()
            progress |= self.issue()
            progress |= self.complete()
            if not progress:
                self.free_slots()
                return

    # state

    def entries_in_use(self):
        return sum(1 for e in self.entries if e.state != Entry.FREE)

    def slots_in_use(self):
        """Slot uses held: queued, requested or answered, in either bank."""
        return (sum(1 for s in self.slots if s.state != Slot.FREE)
                + sum(1 for s in self.earlier if s is not None))

    # registers

    def read(self, address):
        address &= 0xFFC
        if address == REG_CTRL:
            return self.enable | self.engine << 4, RESP_OKAY
        if address == REG_STATUS:
            return self.entries_in_use() | self.slots_in_use() << 16, RESP_OKAY
        if address == REG_IN_FLIGHT:
            return self.in_flight, RESP_OKAY
        if address == REG_DROPPED:
            return self.dropped, RESP_OKAY
        if address == REG_REPLAYED:
            return self.replayed, RESP_OKAY
        if address == REG_ABORTED:
            return self.aborted, RESP_OKAY
        if address == REG_CONFIG:
            return self.lookup_lanes, RESP_OKAY
        return 0, RESP_SLVERR

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << 8 * byte
        if address == REG_CTRL:
            if strobe & 1:
                self.enable = data & 1
                self.engine = data >> 4 & 7
            self.run()
            return RESP_OKAY
        if address == REG_IN_FLIGHT:
            clear = data & byte_mask
            self.in_flight &= ~clear
            for slot in range(SLOTS):
                if clear >> slot & 1:
                    self.lost_requests.pop(slot, None)
                    self.slot_request.pop(slot, None)
            self.run()
            return RESP_OKAY
        if address == REG_DROPPED:
            self.dropped = 0
            return RESP_OKAY
        if address in (REG_STATUS, REG_REPLAYED, REG_ABORTED, REG_CONFIG):
            return RESP_OKAY
        return RESP_SLVERR
