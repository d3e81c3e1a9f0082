"""Cycle model of the engine: intake, lanes, both router stages, sub-banks, drains, reverse path and tags."""

import random
from collections import deque

from kse_function import beat_kmers, beat_sizes

LANES = 16
PORTS = 4
TAGS = 32
DRAIN_CREDITS = 4
BEATS = 4

# Cycles from a stage-two grant to the first cycle in which the tag tracker can drain on that k-mer
# (sub-bank register, five stages to cmp_, the top's capture flop, increment, count and match registers)
DRAIN_DECISION_LATENCY = 10

# Cycles from the drain decision to the command in the sub-bank queue (top, bank and queue flops)
DRAIN_COMMAND_LATENCY = 3

# A hit granted at stage two in cycle g holds the counter read port in cycle g + 3
COUNTER_SLOT_OFFSET = 3

# A drain read issued in cycle n puts its beat in the sub-bank beat queue in cycle n + 3
DRAIN_READ_LATENCY = 3

# A drain read that waits this many cycles blocks the sub-bank's stage-two output for one cycle
DRAIN_PATIENCE = 4

# Sub-bank beat queue, fabric reverse buffer per bank and the top's score buffer
BEAT_QUEUE = 4
REVERSE_BUFFER = 4
SCORE_BUFFER = 4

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
    __slots__ = ("tag", "word", "issued", "completed", "last_beat", "start_cycle", "end_cycle", "touched",
                 "result_cycle")

    def __init__(self, tag, word):
        self.tag = tag
        self.word = word
        self.issued = 0
        self.completed = 0
        self.last_beat = False
        self.start_cycle = 0
        self.end_cycle = 0
        self.touched = set()
        self.result_cycle = None


class SubbankDrain:
    """Drain command queue, counter reads and beat queue of one sub-bank."""

    def __init__(self):
        self.commands = deque()
        self.beat_index = 0
        self.reserved = 0
        self.count = 0
        self.in_flight = deque()
        self.wait = 0
        self.block = False


# Read sources yield (bases, class), where class 0 marks a read whose k-mers all miss, or None for a cycle
# in which no read is offered

def workload_reads(seed, missing_percent=0, length=150, classes=8):
    """Reads of uniform random bases, each from one of the targets, whose k-mers all hit in its class,
    except missing_percent of them from no target."""
    generator = random.Random(seed)
    while True:
        codes = [generator.randrange(4) for _ in range(length)]
        if generator.randrange(100) < missing_percent:
            yield codes, 0
        else:
            yield codes, generator.randrange(1, classes + 1)


def hotspot_reads(length=150):
    """Reads of base A only, so every k-mer goes to sub-bank 0 of bank 0."""
    while True:
        yield [0] * length, 1


def stream_ready(seed, percent=92, stretch=3):
    """m_axis_tready as the testbench drives it, a level held for 1 to stretch cycles."""
    generator = random.Random(seed)
    while True:
        level = generator.randrange(100) < percent
        for _ in range(generator.randint(1, stretch)):
            yield level


def always_ready():
    while True:
        yield True


class Engine:
    """One engine, stepped one clock cycle at a time."""

    def __init__(self, depth=4, registered_credit=False, revision=1, hold_diagonal=True,
                 registered_lane_credit=False, p1=0, p2=(1, 1, 1, 1), reads=None, ready=None):
        self.depth = depth
        self.revision = revision
        self.p1 = p1
        self.p2 = list(p2)
        self.reads = reads if reads is not None else workload_reads(1)
        self.ready = ready if ready is not None else always_ready()
        self.fabric = [Router(depth, 2, hold_diagonal) for _ in range(PORTS)]
        self.banks = [Router(depth, 0, hold_diagonal) for _ in range(PORTS)]
        self.lanes = [Lane() for _ in range(LANES)]
        for lane in self.lanes:
            lane.credits = depth

        # credit loops: fabric counters per (router, bank), returns scheduled by cycle
        self.fabric_credits = [[depth] * PORTS for _ in range(PORTS)]
        self.forward_delay = 2 if registered_credit else 1
        self.lane_delay = 2 if registered_lane_credit else 1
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
        self.completions = deque()

        # tag tracker drains
        self.drain_head = 0
        self.drain_credits = DRAIN_CREDITS
        self.drain_settled = 0

        # sub-banks
        self.hit_history = [0] * 16
        self.drains = [SubbankDrain() for _ in range(16)]

        # bank joins, fabric reverse buffers and score join
        self.join_credits = [REVERSE_BUFFER] * PORTS
        self.join_returns = [deque() for _ in range(PORTS)]
        self.reverse_count = [0] * PORTS
        self.reverse_arrivals = [deque() for _ in range(PORTS)]
        self.score_credits = SCORE_BUFFER
        self.score_returns = deque()
        self.score_valid = False

        # result output register and queue
        self.output_valid = False
        self.output_index = 0
        self.load_index = 0
        self.queued = 0
        self.result_order = []

        self.cycle = 0
        self.measuring = False
        self.counted = 0

    # intake

    def next_read(self, codes, target):
        sizes = beat_sizes(len(codes))
        counts = beat_kmers(sizes)
        p1 = self.p1
        p2 = self.p2
        read_id = len(self.read_log)

        # flit: sub-bank [1:0], bank [3:2], final [4], hit [5], read number above
        hit = 32 if target else 0
        kmers = []
        for start in range(len(codes) - 15):
            bank = codes[start + p1]
            subbank = codes[start + p2[bank]]
            kmers.append(bank << 2 | subbank | hit | read_id << 6)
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
                source = next(self.reads)
                if source is None:
                    return
                read_id, beats, target = self.next_read(*source)
                record = Read(self.free_tags.pop(0), target >> 2 if target else -1)
                record.start_cycle = self.cycle
                self.read_log.append(record)
                self.beat_queue.extend(beats)
            read_id, kmers, last = self.beat_queue.popleft()
            record = self.read_log[read_id]
            record.issued += len(kmers)
            if last:
                # the read's total reaches the tag tracker, and settles there, four cycles later
                record.last_beat = True
                record.end_cycle = self.cycle + 4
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
        hits = [False] * 16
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
                read_id = flit >> 6
                if flit & 32:
                    hits[place] = True
                    self.read_log[read_id].touched.add(place)
                self.completions.append((cycle + DRAIN_DECISION_LATENCY, read_id))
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
        self.step_drains(cycle, hits)
        self.cycle = cycle + 1

    # completion, drain and result
    # Each stage below decides on the values its registers hold in this cycle and schedules what it sends
    # for a later cycle, so the order of the stages within a cycle does not matter.

    def step_drains(self, cycle, hits):
        self.step_tracker(cycle)
        self.step_result(cycle)
        self.step_score_join(cycle)
        for bank in range(PORTS):
            self.step_bank(cycle, bank, hits)

    def step_tracker(self, cycle):
        completions = self.completions
        while completions and completions[0][0] <= cycle:
            self.read_log[completions.popleft()[1]].completed += 1

        # the oldest read is drained once it has ended and every k-mer completed, one drain every other cycle
        if cycle < self.drain_settled or self.drain_credits == 0 or self.drain_head == len(self.read_log):
            return
        record = self.read_log[self.drain_head]
        if not record.last_beat or cycle < record.end_cycle or record.completed != record.issued:
            return
        visible = cycle + DRAIN_COMMAND_LATENCY
        for place, drain in enumerate(self.drains):
            word = record.word if place in record.touched else -1
            drain.commands.append((visible, word))
        self.drain_credits -= 1
        self.drain_head += 1
        self.drain_settled = cycle + 2

    def step_result(self, cycle):
        # output register on m_axis and the queue behind it
        accept = self.output_valid and next(self.ready)
        free = not self.output_valid or accept
        load_queue = free and self.queued > 0
        load_port = free and self.queued == 0 and self.score_valid
        push = self.score_valid and not load_port

        # the fourth beat accepted frees the tag and returns the drain credit
        if accept:
            self.score_returns.append(cycle + 2)
            if self.output_index == 0:
                self.read_log[len(self.result_order)].result_cycle = cycle
            elif self.output_index == BEATS - 1:
                read_id = len(self.result_order)
                self.result_order.append(read_id)
                self.free_tags.append(self.read_log[read_id].tag)
                self.drain_credits += 1

        self.queued += push - load_queue
        if load_queue or load_port:
            self.output_index = self.load_index
            self.load_index = (self.load_index + 1) % BEATS
        self.output_valid = not free or load_queue or load_port

    def step_score_join(self, cycle):
        counts = self.reverse_count
        for bank, arrivals in enumerate(self.reverse_arrivals):
            while arrivals and arrivals[0] <= cycle:
                arrivals.popleft()
                counts[bank] += 1
        returned = 0
        if self.score_returns and self.score_returns[0] <= cycle:
            self.score_returns.popleft()
            returned = 1

        # a credit returning in this cycle can be used in it
        take = counts[0] and counts[1] and counts[2] and counts[3] and (self.score_credits or returned)
        take = 1 if take else 0
        self.score_credits += returned - take
        self.score_valid = bool(take)
        if take:
            for bank in range(PORTS):
                counts[bank] -= 1
                self.join_returns[bank].append(cycle + 3)

    def step_bank(self, cycle, bank, hits):
        returns = self.join_returns[bank]
        while returns and returns[0] <= cycle:
            returns.popleft()
            self.join_credits[bank] += 1
        drains = self.drains[4 * bank:4 * bank + 4]
        for drain in drains:
            in_flight = drain.in_flight
            while in_flight and in_flight[0] <= cycle:
                in_flight.popleft()
                drain.count += 1

        # the join waits for a beat from every sub-bank and a credit for the fabric's buffer
        take = 0
        if drains[0].count and drains[1].count and drains[2].count and drains[3].count and self.join_credits[bank]:
            take = 1
            self.join_credits[bank] -= 1
            self.reverse_arrivals[bank].append(cycle + 2)

        for subbank, drain in enumerate(drains):
            place = 4 * bank + subbank
            history = (self.hit_history[place] << 1 | hits[place]) & 0xFF
            self.hit_history[place] = history
            block = False
            done = 0
            zero = 0
            commands = drain.commands
            if commands and commands[0][0] <= cycle and drain.reserved < BEAT_QUEUE:
                if commands[0][1] == drain.beat_index:
                    # a touched word takes the counter read port when no hit holds it
                    if history >> COUNTER_SLOT_OFFSET & 1:
                        block = drain.wait == DRAIN_PATIENCE - 1
                        drain.wait = (drain.wait + 1) % DRAIN_PATIENCE
                    else:
                        drain.in_flight.append(cycle + DRAIN_READ_LATENCY)
                        drain.wait = 0
                        done = 1
                elif drain.reserved == drain.count:
                    # an untouched word is a zero beat once no read is in flight ahead of it
                    zero = 1
                    done = 1
                if done:
                    drain.beat_index += 1
                    if drain.beat_index == BEATS:
                        drain.beat_index = 0
                        commands.popleft()
            drain.block = block
            drain.reserved += done - take
            drain.count += zero - take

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
        for drain in self.drains:
            if not drain.count <= drain.reserved <= BEAT_QUEUE:
                raise AssertionError("sub-bank beat queue out of range")
        if max(self.reverse_count) > REVERSE_BUFFER or self.queued > SCORE_BUFFER - 1:
            raise AssertionError("reverse buffer overflow")
        return len(self.result_order)


def hotspot(hold_diagonal, depth=4, cycles=8000, warmup=2000):
    engine = Engine(depth, False, 1, hold_diagonal, reads=hotspot_reads())
    return engine.run(warmup, cycles)
