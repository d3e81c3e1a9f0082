"""Cycle model of the forward path: intake, lanes, both router stages, sub-banks, drains and tags."""

import random
from collections import deque

from kse_function import beat_kmers, beat_sizes

LANES = 16
PORTS = 4
TAGS = 32
DRAIN_CREDITS = 4

# Edges from the sub-bank input register to the completion count in the tag tracker
COMPLETION_LATENCY = 7

# Edges from the last sub-bank beat to the score buffer in the top
REVERSE_LATENCY = 6

# Cycles a drain read waits for a free counter port before it forces a bubble
DRAIN_PATIENCE = 16

# A hit entering the sub-bank register at edge e loads the counter address register at e + 3
COUNTER_SLOT_OFFSET = 3

_grant_cache = {}


def wavefront(requests, diagonal):
    """Grant per input (output or -1) for a 16-bit request mask, bit 4 * input + output."""
    key = requests | diagonal << 16
    grants = _grant_cache.get(key)
    if grants is not None:
        return grants
    result = [-1] * PORTS
    output_taken = 0
    for step in range(PORTS):
        for port in range(PORTS):
            output = (port + diagonal + step) % PORTS
            if result[port] < 0 and not output_taken >> output & 1 and requests >> (4 * port + output) & 1:
                result[port] = output
                output_taken |= 1 << output
    grants = tuple(result)
    _grant_cache[key] = grants
    return grants


class Router:
    """One 4x4 router: input buffers, oldest-per-output selection and the wavefront allocator."""

    def __init__(self, depth, route_shift, hold_diagonal):
        self.depth = depth
        self.route_shift = route_shift
        self.hold_diagonal = hold_diagonal
        self.buffers = [[] for _ in range(PORTS)]
        self.diagonal = 0
        self.served = 0
        self.grants = [0] * PORTS

    def stored(self):
        """Stored request mask and, per (input, output), the oldest flit."""
        mask = 0
        oldest = {}
        shift = self.route_shift
        for port, buffer in enumerate(self.buffers):
            for flit in buffer:
                output = flit >> shift & 3
                bit = 4 * port + output
                if not mask >> bit & 1:
                    mask |= 1 << bit
                    oldest[bit] = flit
        return mask, oldest

    def allocate(self, stored, qualified):
        grants = wavefront(qualified, self.diagonal)
        diagonal = self.diagonal
        if self.hold_diagonal:
            served = self.served
            for port in range(PORTS):
                output = (port + diagonal) % PORTS
                if grants[port] == output or not stored >> (4 * port + output) & 1:
                    served |= 1 << port
            if served == 0xF:
                self.diagonal = (diagonal + 1) % PORTS
                served = 0
            self.served = served
        else:
            self.diagonal = (diagonal + 1) % PORTS
        return grants

    def dequeue(self, port, output):
        buffer = self.buffers[port]
        shift = self.route_shift
        for index, flit in enumerate(buffer):
            if flit >> shift & 3 == output:
                del buffer[index]
                self.grants[port] += 1
                return flit
        raise AssertionError("granted output has no flit")

    def write(self, port, flit):
        buffer = self.buffers[port]
        if len(buffer) >= self.depth:
            raise AssertionError("input buffer overflow")
        buffer.append(flit)


class Lane:
    def __init__(self):
        self.active = None
        self.position = 0
        self.pending = None
        self.credits = 0


class Read:
    __slots__ = ("tag", "word", "issued", "completed", "last_beat", "touched", "finished")

    def __init__(self, tag, word):
        self.tag = tag
        self.word = word
        self.issued = 0
        self.completed = 0
        self.last_beat = False
        self.touched = set()
        self.finished = 0


class SubbankDrain:
    def __init__(self):
        self.queue = deque()
        self.read = None
        self.words = 0
        self.wait = 0
        self.beats = 0
        self.block = False


def balanced_reads(seed, length=150):
    """Reads of uniform random bases, each from one target class whose k-mers all hit."""
    generator = random.Random(seed)
    while True:
        yield [generator.randrange(4) for _ in range(length)], generator.randrange(1, 16)


def hotspot_reads(length=150):
    """Reads of base A only, so every k-mer goes to sub-bank 0 of bank 0."""
    while True:
        yield [0] * length, 1


class Engine:
    """Forward path of one engine, stepped one clock cycle at a time."""

    def __init__(self, depth=4, registered_credit=False, revision=1, hold_diagonal=True,
                 p1=0, p2=(1, 1, 1, 1), reads=None):
        self.depth = depth
        self.revision = revision
        self.p1 = p1
        self.p2 = list(p2)
        self.reads = reads if reads is not None else balanced_reads(1)
        self.fabric = [Router(depth, 2, hold_diagonal) for _ in range(PORTS)]
        self.banks = [Router(depth, 0, hold_diagonal) for _ in range(PORTS)]
        self.lanes = [Lane() for _ in range(LANES)]
        for lane in self.lanes:
            lane.credits = depth

        # credit loops: fabric counters per (router, bank), returns scheduled by cycle
        self.fabric_credits = [[depth] * PORTS for _ in range(PORTS)]
        self.forward_delay = 2 if registered_credit else 1

        # The top captures lane_credit into a flop before a lane can use it, so this loop is one cycle longer.
        self.lane_delay = 2
        self.fabric_returns = deque([[0] * 16 for _ in range(4)])
        self.lane_returns = deque([[0] * LANES for _ in range(4)])

        # registers between stages
        self.lane_register = [None] * LANES
        self.forward_register = [None] * 16

        # intake and tags
        self.intake = None
        self.beat_queue = deque()
        self.next_lane = 0
        self.free_tags = list(range(TAGS))
        self.read_log = []
        self.drain_head = 0
        self.drain_credits = DRAIN_CREDITS
        self.completions = deque()
        self.results = deque()
        self.output_free = 0
        self.result_order = []

        # sub-banks
        self.entry_history = [0] * 16
        self.drains = [SubbankDrain() for _ in range(16)]

        self.cycle = 0
        self.measuring = False
        self.counted = 0

    # intake

    def next_read(self):
        codes, target = next(self.reads)
        sizes = beat_sizes(len(codes))
        counts = beat_kmers(sizes)
        p1 = self.p1
        p2 = self.p2
        read_id = len(self.read_log)
        # flit: sub-bank [1:0], bank [3:2], final [4], read number above
        kmers = []
        for start in range(len(codes) - 15):
            bank = codes[start + p1]
            subbank = codes[start + p2[bank]]
            kmers.append(bank << 2 | subbank | read_id << 5)
        if kmers:
            kmers[-1] |= 16
        beats = []
        start = 0
        for index, count in enumerate(counts):
            beats.append((read_id, kmers[start:start + count], index == len(counts) - 1))
            start += count
        return read_id, beats, target

    def step_intake(self):
        # work unit into a lane with a free pending slot
        if self.intake is not None:
            for offset in range(LANES):
                index = (self.next_lane + offset) % LANES
                lane = self.lanes[index]
                if lane.active is None:
                    lane.active = self.intake
                    lane.position = 0
                elif lane.pending is None:
                    lane.pending = self.intake
                else:
                    continue
                self.next_lane = (index + 1) % LANES
                self.intake = None
                break

        # accept one beat, a first beat only with a free tag
        if self.intake is None:
            if not self.beat_queue:
                if not self.free_tags:
                    return
                read_id, beats, target = self.next_read()
                record = Read(self.free_tags.pop(0), target >> 2)
                self.read_log.append(record)
                self.beat_queue.extend(beats)
            read_id, kmers, last = self.beat_queue.popleft()
            record = self.read_log[read_id]
            record.issued += len(kmers)
            record.last_beat = last
            self.intake = (read_id, kmers)

    # one clock cycle

    def step(self):
        cycle = self.cycle
        measure = self.measuring
        fabric_arrivals = self.fabric_returns.popleft()
        self.fabric_returns.append([0] * 16)
        lane_arrivals = self.lane_returns.popleft()
        self.lane_returns.append([0] * LANES)

        # stage two in the banks
        entered = [False] * 16
        for bank_index, router in enumerate(self.banks):
            stored, _ = router.stored()
            blocked = 0
            for subbank in range(PORTS):
                if self.drains[4 * bank_index + subbank].block:
                    blocked |= 0x1111 << subbank
            grants = router.allocate(stored, stored & ~blocked)
            for port, output in enumerate(grants):
                if output < 0:
                    continue
                flit = router.dequeue(port, output)
                place = 4 * bank_index + output
                entered[place] = True
                read_id = flit >> 5
                self.read_log[read_id].touched.add(place)
                self.completions.append((cycle + 1 + COMPLETION_LATENCY, read_id))
                self.fabric_returns[self.forward_delay - 1][4 * port + bank_index] += 1
                if measure:
                    self.counted += 1

        # bank input buffers written from the fabric output registers
        for index, flit in enumerate(self.forward_register):
            if flit is not None:
                self.banks[index >> 2].write(index & 3, flit)

        # stage one in the fabric
        forward_next = [None] * 16
        revision_two = self.revision == 2
        for router_index, router in enumerate(self.fabric):
            stored, oldest = router.stored()
            credits = self.fabric_credits[router_index]
            available = [credits[bank] + fabric_arrivals[4 * router_index + bank] for bank in range(PORTS)]
            qualified = 0
            for bit, flit in oldest.items():
                bank = bit & 3
                need = 1 if not revision_two or flit & 16 else 2
                if available[bank] >= need:
                    qualified |= 1 << bit
            grants = router.allocate(stored, qualified)
            for port, output in enumerate(grants):
                if output < 0:
                    continue
                flit = router.dequeue(port, output)
                available[output] -= 1
                forward_next[4 * output + router_index] = flit
                self.lane_returns[self.lane_delay - 1][4 * router_index + port] += 1
            for bank in range(PORTS):
                credits[bank] = available[bank]

        # fabric input buffers written from the lane registers
        for index, flit in enumerate(self.lane_register):
            if flit is not None:
                self.fabric[index >> 2].write(index & 3, flit)
        self.forward_register = forward_next

        # lanes offer one k-mer a cycle against their credits
        lane_next = [None] * LANES
        for index, lane in enumerate(self.lanes):
            lane.credits += lane_arrivals[index]
            if lane.active is None or lane.credits == 0:
                continue
            read_id, kmers = lane.active
            lane_next[index] = kmers[lane.position]
            lane.credits -= 1
            lane.position += 1
            if lane.position == len(kmers):
                lane.active = lane.pending
                lane.pending = None
                lane.position = 0
        self.lane_register = lane_next

        # reads without k-mers pass as empty units
        for lane in self.lanes:
            while lane.active is not None and not lane.active[1]:
                lane.active = lane.pending
                lane.pending = None

        self.step_intake()
        self.step_drains(cycle, entered)
        self.cycle = cycle + 1

    # completion, drain and result

    def step_drains(self, cycle, entered):
        while self.completions and self.completions[0][0] <= cycle:
            read_id = self.completions.popleft()[1]
            self.read_log[read_id].completed += 1

        if self.drain_head < len(self.read_log) and self.drain_credits > 0:
            record = self.read_log[self.drain_head]
            if record.last_beat and record.completed == record.issued:
                for place, drain in enumerate(self.drains):
                    drain.queue.append((self.drain_head, 1 << record.word if place in record.touched else 0, cycle + 2))
                self.drain_credits -= 1
                self.drain_head += 1

        for place, drain in enumerate(self.drains):
            history = (self.entry_history[place] << 1 | entered[place]) & 0xFF
            self.entry_history[place] = history
            drain.block = False
            if drain.read is None:
                if not drain.queue or drain.queue[0][2] > cycle:
                    continue
                drain.read, drain.words, _ = drain.queue.popleft()
                drain.wait = 0
                drain.beats = 0

            # beats leave in order, a touched word one cycle after its read
            unread = drain.words
            if not unread >> drain.beats & 1:
                drain.beats += 1

            # touched words are read in free counter port cycles, lowest first
            if unread:
                if history >> COUNTER_SLOT_OFFSET & 1:
                    drain.wait += 1
                    if drain.wait >= DRAIN_PATIENCE:
                        drain.block = True
                        drain.wait = 0
                else:
                    drain.words = unread & (unread - 1)
                    drain.wait = 0
            if drain.beats < 4:
                continue
            record = self.read_log[drain.read]
            record.finished += 1
            if record.finished == 16:
                end = max(cycle + REVERSE_LATENCY, self.output_free + 4)
                self.output_free = end
                self.results.append((end, drain.read))
            drain.read = None

        while self.results and self.results[0][0] <= cycle:
            read_id = self.results.popleft()[1]
            self.result_order.append(read_id)
            self.free_tags.append(self.read_log[read_id].tag)
            self.drain_credits += 1

    def run(self, warmup, cycles):
        self.measuring = False
        for _ in range(warmup):
            self.step()
        self.measuring = True
        start_grants = [list(router.grants) for router in self.fabric]
        for _ in range(cycles):
            self.step()
        lane_grants = []
        for router, before in zip(self.fabric, start_grants):
            lane_grants.extend(after - earlier for after, earlier in zip(router.grants, before))
        return self.counted / cycles, lane_grants

    def check_results(self):
        """Results left in intake order, each after all of its k-mers were counted."""
        if self.result_order != list(range(len(self.result_order))):
            raise AssertionError("results out of intake order")
        for read_id in self.result_order:
            record = self.read_log[read_id]
            if not record.last_beat or record.completed != record.issued:
                raise AssertionError(f"read {read_id} left before its k-mers were counted")
        return len(self.result_order)


def hotspot(hold_diagonal, depth=4, cycles=8000, warmup=2000):
    engine = Engine(depth, False, 1, hold_diagonal, reads=hotspot_reads())
    return engine.run(warmup, cycles)
