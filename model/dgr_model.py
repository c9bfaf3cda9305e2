# dgr reference model

from collections import deque
from dataclasses import dataclass

LANES = 4
BANKS = 4
ROWS = 256
LAYERS = 6
QUEUE_DEPTH = 8
IDLE_MAX = 255
WINDOW_SIZES = (8, 12, 16, 20, 24)

CHI_LSB = 192
STUB_LSB = 208
STUB_BITS = 7
MASK_LSB = 250
PAYLOAD_BITS = 192
ALL_ROWS = (1 << ROWS) - 1


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Settings:
    share_min: int = 4
    drain_idle: int = 32
    cuts: tuple = (0xFFFF,) * LAYERS


# Record fields

def make_record(payload, chi, stubs, mask):
    value = payload & ((1 << PAYLOAD_BITS) - 1)
    value |= (chi & 0xFFFF) << CHI_LSB
    for layer, stub in enumerate(stubs):
        value |= (stub & 0x7F) << (STUB_LSB + STUB_BITS * layer)
    value |= (mask & 0x3F) << MASK_LSB
    return value


class Descriptor:
    __slots__ = ("chi", "stubs", "mask", "dof", "layer", "keys")

    def __init__(self, record):
        self.chi = (record >> CHI_LSB) & 0xFFFF
        self.stubs = tuple((record >> (STUB_LSB + STUB_BITS * layer)) & 0x7F
                           for layer in range(LAYERS))
        self.mask = (record >> MASK_LSB) & 0x3F
        self.dof = max(2 * bin(self.mask).count("1") - 4, 0)
        self.layer = self.mask.bit_length() - 1 if self.mask else 0
        self.keys = tuple(stub if self.mask >> layer & 1 else None
                          for layer, stub in enumerate(self.stubs))


# Prune rules

def shared_layers(x, y):
    return sum(1 for a, b in zip(x.keys, y.keys) if a is not None and a == b)


def is_duplicate(x, y, share_min):
    return shared_layers(x, y) >= share_min


def is_cut(desc, settings):
    return desc.chi > settings.cuts[desc.layer]


def loses(x, tag_x, y, tag_y):
    if x.dof and y.dof:
        left = x.chi * y.dof
        right = y.chi * x.dof
        if left != right:
            return left > right
        return tag_x > tag_y
    if x.dof != y.dof:
        return x.dof == 0
    return tag_x > tag_y


def resolve(arrivals, entries, settings):
    losers = set()
    pairs = []
    contenders = [a for a in arrivals if not a.cut]
    for position, arrival in enumerate(contenders):
        for other in list(entries) + contenders[position + 1:]:
            shared = shared_layers(arrival.desc, other.desc)
            loser = None
            if shared >= settings.share_min:
                if loses(arrival.desc, arrival.tag, other.desc, other.tag):
                    loser = arrival
                else:
                    loser = other
                losers.add(loser)
            pairs.append((arrival, other, shared, loser))
    return losers, pairs


def lowest(bits):
    return (bits & -bits).bit_length() - 1


class Candidate:
    __slots__ = ("seq", "lane", "index", "group", "bank", "row", "record", "desc",
                 "cut", "state", "prune_cycle", "evict_cycle", "drained",
                 "transfer_cycle", "global_miss")

    def __init__(self, seq, lane, index, group, bank, record):
        self.seq = seq
        self.lane = lane
        self.index = index
        self.group = group
        self.bank = bank
        self.row = None
        self.record = record
        self.desc = Descriptor(record)
        self.cut = False
        self.state = "staged"
        self.prune_cycle = None
        self.evict_cycle = None
        self.drained = False
        self.transfer_cycle = None
        self.global_miss = False

    @property
    def tag(self):
        return self.bank << 8 | self.row


class Group:
    __slots__ = ("beat", "arrivals", "drain", "settings")

    def __init__(self, beat, arrivals, drain, settings):
        self.beat = beat
        self.arrivals = arrivals
        self.drain = drain
        self.settings = settings


class Bank:
    def __init__(self, index, log):
        self.index = index
        self.log = log
        self.free = ALL_ROWS
        self.waiting = 0
        self.queue = deque()
        self.free_count = ROWS
        self.next_free = 0
        self.last = ROWS - 1
        self.read_address = None
        self.read_data = None
        self.write = None
        self.memory = {}

    def release(self, row, cycle, cause):
        bit = 1 << row
        if self.free & bit or self.waiting & bit:
            raise ModelError(f"bank {self.index} row {row} freed twice or while waiting")
        self.free |= bit
        self.free_count += 1
        self.log.append((cycle, cause, self.index, row))

    def accept_edge(self, cycle, occupancy):
        next_free = lowest(self.free) if self.free else None

        # free queue pop
        if self.queue:
            self.release(self.queue.popleft(), cycle, "pop")

        # send free and buffer load
        load = None
        if self.read_data is not None:
            row, load = self.read_data
            self.read_data = None
            self.release(row, cycle, "send_free")

        # SRAM write
        if self.write is not None:
            row, candidate = self.write
            self.memory[row] = candidate
            self.write = None

        # waiting pick
        inflight = self.read_address is not None
        self.read_address = None
        if self.waiting and occupancy + inflight <= 1:
            above = self.waiting >> (self.last + 1) << (self.last + 1)
            row = lowest(above or self.waiting)
            self.waiting &= ~(1 << row)
            self.last = row
            self.read_address = row
            self.log.append((cycle, "pick", self.index, row))

        self.next_free = next_free
        return load

    def odd_edge(self, cycle):
        if self.read_address is not None:
            row = self.read_address
            if row not in self.memory:
                raise ModelError(f"bank {self.index} reads unwritten row {row}")
            self.read_data = (row, self.memory[row])


class OutputLane:
    def __init__(self, index):
        self.index = index
        self.buffer = deque()

    def edge(self, cycle, ready, load, transfers):
        if self.buffer and ready:
            candidate = self.buffer.popleft()
            candidate.transfer_cycle = cycle
            transfers.append((self.index, cycle, candidate))
        if load is not None:
            self.buffer.append(load)
        if len(self.buffer) > 2:
            raise ModelError(f"output lane {self.index} overflows")


class BeatTrace:
    __slots__ = ("beat", "valid", "in_ready", "accepted", "full", "k", "pointer",
                 "idle", "drain", "occupancy")

    def __init__(self, **fields):
        for name, value in fields.items():
            setattr(self, name, value)


class Result:
    def __init__(self, simulation):
        self.window = simulation.window
        self.candidates = simulation.candidates
        self.accept_beats = simulation.accept_beats
        self.transfers = simulation.transfers
        self.counters = dict(simulation.counters, sent=len(self.transfers))
        self.trace = simulation.trace
        self.events = simulation.log
        self.beats = simulation.beat
        last_transfer = self.transfers[-1][1] if self.transfers else 0
        self.last_cycle = max(simulation.last_update, last_transfer)
        self.columns = simulation.columns
        self.pairs = simulation.pairs

    def global_misses(self, first_beat=0, last_beat=None):
        last_beat = self.beats if last_beat is None else last_beat
        return sum(1 for c in self.candidates
                   if c.global_miss and first_beat <= c.group <= last_beat)

    def ports(self):
        inputs = tuple(tuple(beats) for beats in self.accept_beats)
        outputs = tuple((lane, cycle, c.evict_cycle, c.record)
                        for lane, cycle, c in self.transfers)
        return inputs, outputs, tuple(sorted(self.counters.items()))


class Simulation:
    def __init__(self, lanes, ready=(), settings=Settings(), changes=(), window=16,
                 log_pairs=False, beat_limit=100000):
        if window not in WINDOW_SIZES:
            raise ValueError(f"window {window} not in {WINDOW_SIZES}")
        lanes = [list(records) for records in lanes]
        if len(lanes) > LANES:
            raise ValueError("more than four lanes")
        lanes += [[] for _ in range(LANES - len(lanes))]
        self.window = window
        self.depth = window // BANKS
        self.lanes = lanes
        self.ready = list(ready)
        self.settings = settings
        self.changes = dict(changes)
        self.beat_limit = beat_limit
        self.log_pairs = log_pairs
        self.pairs = []

        self.log = []
        self.banks = [Bank(b, self.log) for b in range(BANKS)]
        self.outputs = [OutputLane(b) for b in range(BANKS)]
        self.columns = [[] for _ in range(BANKS)]
        self.next_index = [0] * LANES
        self.last_accept = [-1] * LANES
        self.accept_beats = [[None] * len(records) for records in lanes]
        self.in_ready = [True] * LANES
        self.full = [False] * BANKS
        self.full_next = [False] * BANKS
        self.pointer = 0
        self.rotation = 0
        self.idle = 0
        self.captured = None
        self.staged = None
        self.candidates = []
        self.live = []
        self.transfers = []
        self.trace = []
        self.counters = {"accepted": 0, "cut": 0, "duplicate": 0}
        self.last_update = 0
        self.beat = 0

    def ready_at(self, cycle, lane):
        if 0 <= cycle < len(self.ready):
            return bool(self.ready[cycle] >> lane & 1)
        return True

    def upstream_valid(self, lane, beat):
        index = self.next_index[lane]
        if index >= len(self.lanes[lane]):
            return False
        present = self.lanes[lane][index][0]
        return beat >= max(present, self.last_accept[lane] + 1)

    def run(self):
        while not self.finished():
            if self.beat >= self.beat_limit:
                raise ModelError(f"no end after {self.beat} beats")
            self.accept_edge(self.beat)
            self.odd_edge(self.beat)
            self.beat += 1
        return Result(self)

    def finished(self):
        if any(self.next_index[lane] < len(self.lanes[lane]) for lane in range(LANES)):
            return False
        for group in (self.captured, self.staged):
            if group is not None and group.arrivals:
                return False
        if any(beat >= self.beat for beat in self.changes):
            return False
        for bank in self.banks:
            if bank.waiting or bank.read_address is not None or bank.read_data is not None:
                return False
        if any(lane.buffer for lane in self.outputs):
            return False
        return not (self.settings.drain_idle and any(self.columns))

    # E edge: accept, idle count, bank frees and picks, full flags
    def accept_edge(self, beat):
        cycle = 2 * beat
        if beat in self.changes:
            self.settings = self.changes[beat]
        settings = self.settings

        valid = [self.upstream_valid(lane, beat) for lane in range(LANES)]
        offered = self.in_ready
        pointer = self.pointer
        order = [(pointer + step) % BANKS for step in range(BANKS)]
        order = [bank for bank in order if not self.full[bank]]
        arrivals = []
        for lane in range(LANES):
            if not (valid[lane] and offered[lane]):
                continue
            index = self.next_index[lane]
            record = self.lanes[lane][index][1]
            candidate = Candidate(len(self.candidates), lane, index, beat,
                                  order[len(arrivals)], record)
            arrivals.append(candidate)
            self.candidates.append(candidate)
            self.accept_beats[lane][index] = beat
            self.last_accept[lane] = beat
            self.next_index[lane] = index + 1
        if arrivals:
            self.pointer = (arrivals[-1].bank + 1) % BANKS
        self.counters["accepted"] += len(arrivals)

        if any(valid):
            self.idle = 0
        elif any(offered):
            self.idle = min(self.idle + 1, IDLE_MAX)
        drain = not any(valid) and settings.drain_idle != 0 and self.idle >= settings.drain_idle

        self.trace.append(BeatTrace(
            beat=beat,
            valid=sum(v << lane for lane, v in enumerate(valid)),
            in_ready=sum(r << lane for lane, r in enumerate(offered)),
            accepted=sum(1 << c.lane for c in arrivals),
            full=sum(f << bank for bank, f in enumerate(self.full)),
            k=sum(self.full),
            pointer=pointer,
            idle=self.idle,
            drain=drain,
            occupancy=sum(len(column) for column in self.columns)))
        self.captured = Group(beat, arrivals, drain, settings)

        for bank, lane in zip(self.banks, self.outputs):
            load = bank.accept_edge(cycle, len(lane.buffer))
            lane.edge(cycle, self.ready_at(cycle, lane.index), load, self.transfers)

        taken = {c.bank for c in arrivals}
        self.full_next = [self.banks[b].free_count - (b in taken) == 0 for b in range(BANKS)]
        self.in_ready = [False] * LANES
        self.check(cycle)

    # O edge: window update, pre-stage and allocation, SRAM read, next in_ready
    def odd_edge(self, beat):
        cycle = 2 * beat + 1
        if self.staged is not None:
            self.update_window(self.staged, cycle)

        group = self.captured
        for candidate in group.arrivals:
            bank = self.banks[candidate.bank]
            row = bank.next_free
            if row is None or not bank.free >> row & 1:
                raise ModelError(f"bank {bank.index} allocates a row that is not free")
            bank.free &= ~(1 << row)
            bank.free_count -= 1
            bank.write = (row, candidate)
            candidate.row = row
            candidate.cut = is_cut(candidate.desc, group.settings)
            self.log.append((cycle, "allocate", bank.index, row))
        self.staged = group
        self.captured = None

        for bank, lane in zip(self.banks, self.outputs):
            bank.odd_edge(cycle)
            lane.edge(cycle, self.ready_at(cycle, lane.index), None, self.transfers)

        self.full = self.full_next
        k = sum(self.full)
        if k == 0:
            self.in_ready = [True] * LANES
        elif k == 1 and self.window - self.window // LANES >= 8:
            self.in_ready = [lane != self.rotation for lane in range(LANES)]
            self.rotation = (self.rotation + 1) % LANES
        else:
            self.in_ready = [False] * LANES
        self.check(cycle)

    def update_window(self, group, cycle):
        settings = group.settings
        arrivals = group.arrivals
        if group.drain and arrivals:
            raise ModelError("drain beat with arrivals")
        entries = [entry for column in self.columns for entry in column]
        losers, pairs = resolve(arrivals, entries, settings)
        if self.log_pairs:
            self.pairs.extend((group.beat,) + pair for pair in pairs)
        survivors = [a for a in arrivals if not a.cut and a not in losers]

        # Global-window miss (finding O2): a survivor x counts when one of the W most
        # recent live candidates of earlier groups duplicates x and has already left
        # the column window, so only a global window would have compared the two.
        recent = []
        for candidate in reversed(self.live):
            if candidate.state in ("window", "evicted"):
                recent.append(candidate)
                if len(recent) == self.window:
                    break
        for arrival in survivors:
            arrival.global_miss = any(
                other.state == "evicted"
                and is_duplicate(arrival.desc, other.desc, settings.share_min)
                for other in recent)

        by_bank = {a.bank: a for a in arrivals}
        for b, column in enumerate(self.columns):
            bank = self.banks[b]
            pruned = [entry for entry in column if entry in losers]
            remaining = [entry for entry in column if entry not in losers]
            arrival = by_bank.get(b)
            joiner = arrival if arrival is not None and arrival in survivors else None
            evicted = None
            if group.drain or len(remaining) + (joiner is not None) > self.depth:
                if remaining:
                    evicted = remaining.pop(0)
            if joiner is not None:
                joiner.state = "window"
                remaining.append(joiner)
            self.columns[b] = remaining

            if arrival is not None and arrival is not joiner:
                pruned.append(arrival)
            for candidate in pruned:
                candidate.state = "pruned"
                candidate.prune_cycle = cycle
                bank.queue.append(candidate.row)
                self.log.append((cycle, "push", b, candidate.row))
            if len(bank.queue) > QUEUE_DEPTH:
                raise ModelError(f"bank {b} free queue overflows")

            if evicted is not None:
                bit = 1 << evicted.row
                if bank.free & bit or bank.waiting & bit:
                    raise ModelError(f"bank {b} evicts a free or waiting row")
                bank.waiting |= bit
                evicted.state = "evicted"
                evicted.evict_cycle = cycle
                evicted.drained = group.drain
                self.log.append((cycle, "evict", b, evicted.row))

        cut = sum(1 for a in arrivals if a.cut)
        self.counters["cut"] += cut
        self.counters["duplicate"] += len(losers)
        self.live.extend(survivors)
        # Only window entries can still be pruned, so the last 2W live candidates hold
        # every future set of the W most recent ones.
        if len(self.live) > 8 * self.window:
            self.live = [c for c in self.live if c.state != "pruned"][-2 * self.window:]
        if arrivals or any(c.evict_cycle == cycle for c in entries):
            self.last_update = cycle

    def check(self, cycle):
        for bank in self.banks:
            if bank.free & bank.waiting:
                raise ModelError(f"cycle {cycle}: bank {bank.index} row free and waiting")
            if bin(bank.free).count("1") != bank.free_count:
                raise ModelError(f"cycle {cycle}: bank {bank.index} free count mismatch")
            for row in bank.queue:
                if (bank.free | bank.waiting) >> row & 1:
                    raise ModelError(f"cycle {cycle}: bank {bank.index} queued row {row} "
                                     "is free or waiting")


def simulate(lanes, ready=(), settings=Settings(), changes=(), window=16, log_pairs=False):
    return Simulation(lanes, ready, settings, changes, window, log_pairs).run()
