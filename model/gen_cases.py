# dgr test case generator

import argparse
import re
import math
import pathlib
import sys
import random
import zlib

import dgr_model as model
from dgr_model import LANES, LAYERS, Settings

ROWS = 256

FULL_MASK = (1 << LAYERS) - 1
REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CONFIG_WORDS = 29


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# Upstream records

class Item:
    __slots__ = ("present", "payload", "chi", "stubs", "mask")

    def __init__(self, present, payload, chi, stubs, mask):
        self.present = present
        self.payload = payload
        self.chi = chi
        self.stubs = list(stubs)
        self.mask = mask

    def record(self):
        return model.make_record(self.payload, self.chi, self.stubs, self.mask)

    def layers(self):
        return [layer for layer in range(LAYERS) if self.mask >> layer & 1]

    def layer(self):
        return self.mask.bit_length() - 1 if self.mask else 0

    def copy_from(self, target, layers, chi):
        self.mask = sum(1 << layer for layer in layers)
        for layer in layers:
            self.stubs[layer] = target.stubs[layer]
        self.chi = chi


class Code:
    # Two codewords of a polynomial code of this degree over GF(127) agree in at most
    # `degree` layers, so fresh records stay below share_min = degree + 1.
    def __init__(self, degree):
        self.degree = degree
        self.count = 0

    def next(self):
        size = 127 ** (self.degree + 1)
        value = (self.count * 7919 + 4441) % size
        self.count += 1
        coefficients = []
        for _ in range(self.degree + 1):
            coefficients.append(value % 127)
            value //= 127
        stubs = []
        for layer in range(LAYERS):
            point = layer + 1
            total = sum(c * point ** power for power, c in enumerate(coefficients))
            stubs.append((total + 29 * layer) % 127)
        return stubs


def fresh(rng, code, present=0, mask=FULL_MASK, chi=None):
    if chi is None:
        chi = rng.randrange(0x40, 0x2000)
    return Item(present, rng.getrandbits(model.PAYLOAD_BITS), chi, code.next(), mask)


def random_mask(rng, fewest=0, most=LAYERS):
    count = rng.randint(fewest, most)
    return sum(1 << layer for layer in rng.sample(range(LAYERS), count))


def above_cut(rng, settings, item):
    cut = settings.cuts[item.layer()]
    return rng.randrange(cut + 1, 0x10000) if cut < 0xFFFF else 0xFFFF


# Cases

class Case:
    def __init__(self, name, settings, window):
        self.name = name
        self.settings = settings
        self.window = window
        self.lanes = [[] for _ in range(LANES)]
        self.ready = []
        self.change = None
        self.measured = (0, 0)
        self.ghost_phase = None
        self.result = None

    def add(self, lane, item):
        self.lanes[lane].append(item)
        return item

    def item(self, candidate):
        return self.lanes[candidate.lane][candidate.index]

    def truncate(self, last_present):
        self.lanes = [[i for i in lane if i.present <= last_present] for lane in self.lanes]

    def run(self, change_beat=None, log_pairs=False, simulation=model.Simulation):
        changes = ()
        if self.change is not None:
            beat, settings, _ = self.change
            changes = [(beat if change_beat is None else change_beat, settings)]
        lanes = [[(item.present, item.record()) for item in lane] for lane in self.lanes]
        return simulation(lanes, self.ready, self.settings, changes, self.window,
                          log_pairs).run()


def layout(case, items, first_beat=0):
    for position, item in enumerate(items):
        item.present = first_beat + position // LANES
        case.add(position % LANES, item)
    return first_beat + (len(items) + LANES - 1) // LANES


def ready_words(cycles, rng=None, low=0.0, stalls=()):
    words = []
    for cycle in range(cycles):
        word = 0
        for lane in range(LANES):
            up = rng.random() >= low if rng is not None else True
            if any(l == lane and first <= cycle < last for l, first, last in stalls):
                up = False
            word |= up << lane
        words.append(word)
    while words and words[-1] == 0xF:
        words.pop()
    return words


def assign_ghosts(case, result, rng, rate, distances, chi_range=(0x40, 0x2000),
                  near_rate=0.0, first_beat=0, last_beat=None):
    share_min = case.settings.share_min
    for candidate in result.candidates:
        if candidate.group < first_beat or (last_beat is not None and candidate.group > last_beat):
            continue
        if rng.random() >= rate:
            continue
        distance = rng.choice(distances)
        if candidate.seq < distance:
            continue
        target = case.item(result.candidates[candidate.seq - distance])
        layers = target.layers()
        if len(layers) < max(share_min, 1):
            continue
        size = rng.randint(max(share_min, 1), len(layers))
        if rng.random() < near_rate and share_min >= 1:
            size = share_min - 1
        item = case.item(candidate)
        item.copy_from(target, sorted(rng.sample(layers, size)), rng.randrange(*chi_range))


def caught(first, second):
    return first.state == "pruned" or second.state == "pruned"


def beats_where(result, predicate):
    return [trace.beat for trace in result.trace if predicate(trace)]


# Sustained run: a duplicate-free phase, then ghosts at many distances
def build_workload(rng, window):
    settings = Settings(share_min=2, drain_idle=32,
                        cuts=tuple(0x2C00 + 0x100 * layer for layer in range(LAYERS)))
    case = Case("workload", settings, window)
    code = Code(1)
    half = 750
    beats = 1500
    sequence = []
    distances = list(range(1, 31)) + [window, window + 1] * 8
    ghosts_at = {}
    for beat in range(beats):
        for lane in range(LANES):
            item = fresh(rng, code, beat, random_mask(rng, 2, LAYERS),
                         rng.randrange(0x40, 0x2800))
            if beat >= half:
                roll = rng.random()
                if roll < 0.45:
                    distance = rng.choice(distances)
                    target = sequence[-distance]
                    layers = target.layers()
                    size = rng.randint(2, len(layers))
                    item.copy_from(target, sorted(rng.sample(layers, size)),
                                   rng.randrange(0x40, 0x2800))
                    ghosts_at[distance] = ghosts_at.get(distance, 0) + 1
                if rng.random() < 0.06:
                    item.chi = above_cut(rng, settings, item)
            sequence.append(case.add(lane, item))
    case.measured = (16, half - 1)
    case.ghost_phase = (half, beats - 1)

    result = case.run()
    require(all(c.group == case.item(c).present for c in result.candidates),
            "workload: a record was not accepted in its beat")
    require(all(ghosts_at.get(d, 0) > 0 for d in (window, window + 1)),
            "workload: no ghost at the window distance")
    first, last = case.measured
    sends = [cycle for _, cycle, _ in result.transfers if 2 * first <= cycle <= 2 * last + 1]
    require(len(sends) == LANES * (last - first + 1),
            f"workload: {len(sends)} sends in the measured phase")
    require(all(c.prune_cycle is None or c.prune_cycle > 2 * half + 1 for c in result.candidates),
            "workload: a prune in the measured phase")
    dof_zero = sum(1 for c in result.candidates if c.group >= half and c.desc.dof == 0
                   and c.state == "pruned" and not c.cut)
    require(dof_zero > 0, "workload: no dof-0 duplicate")
    return case, result


# Random output stalls and one long stall that fills bank 0
def build_stalls(rng, window):
    settings = Settings(share_min=3)
    case = Case("stalls", settings, window)
    code = Code(2)
    for beat in range(700):
        for lane in range(LANES):
            if beat < 300 or rng.random() < 0.85:
                case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
    stall_start = 40
    random_seed = rng.getrandbits(32)

    def pattern(stall_end):
        return ready_words(stall_end + 400, random.Random(random_seed), 0.2,
                           [(0, stall_start, stall_end)])

    case.ready = pattern(2 * 700)
    assign_ghosts(case, case.run(), rng, 0.12, list(range(1, 21)))
    full_beat = beats_where(case.run(), lambda t: t.k == 1)[0]
    stall_end = 2 * (full_beat + 50)
    case.ready = pattern(stall_end)
    case.truncate(full_beat + 110)

    result = case.run()
    single = beats_where(result, lambda t: t.k == 1)
    held = {lane for t in result.trace if t.k == 1
            for lane in range(LANES) if not t.in_ready >> lane & 1}
    require(len(single) >= 30, f"stalls: {len(single)} beats with one full bank")
    require(held == set(range(LANES)), "stalls: the held-low lane did not rotate")
    require(beats_where(result, lambda t: t.k == 0 and t.beat > single[-1]),
            "stalls: no recovery")
    return case, result


# Two full banks hold every in_ready low; the 12-record rule while one is full
def build_full_two(rng, window):
    settings = Settings(share_min=3)
    case = Case("full_two", settings, window)
    code = Code(2)
    for beat in range(700):
        for lane in range(LANES):
            case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
    second_start = 2 * max(window - 4, 12)

    def pattern(first_end, second_end):
        return ready_words(first_end + 1, stalls=[(1, 0, first_end),
                                                  (2, second_start, second_end)])

    # With W = 8 one full bank would leave a 6-record window rule, so one full bank holds the lanes
    one_allowed = window - window // LANES >= 8
    held_at = 2 if one_allowed else 1
    case.ready = pattern(2000, 2000)
    both = beats_where(case.run(), lambda t: t.k >= held_at)[0]
    case.ready = pattern(2 * (both + 60), 2 * (both + 30))
    case.truncate(both + 80)

    if not one_allowed:
        result = case.run()
        refused = beats_where(result, lambda t: t.k >= 1)
        require(len(refused) >= 20 and all(result.trace[b].in_ready == 0 for b in refused),
                "full_two: in_ready not held low with a full bank")
        return case, result

    # duplicate pair 12 records apart inside the one-full-bank phase
    result = case.run()
    single = set(beats_where(result, lambda t: t.k == 1 and t.beat < both))
    distance = window - window // LANES
    pairs = []
    for candidate in result.candidates:
        if candidate.seq + distance >= len(result.candidates) or candidate.bank not in (0, 3):
            continue
        later = result.candidates[candidate.seq + distance]
        if candidate.group in single and later.group in single and later.bank == candidate.bank:
            pairs.append((candidate, later))
    require(pairs, "full_two: no place for the 12-record pair")
    first, later = pairs[len(pairs) // 2]
    target = case.item(first)
    case.item(later).copy_from(target, target.layers(), target.chi + 0x100)
    keys = [(first.lane, first.index), (later.lane, later.index)]

    result = case.run()
    first, later = [c for c in result.candidates if (c.lane, c.index) in keys]
    require(later.seq - first.seq == distance, "full_two: the pair moved")
    require(caught(first, later), "full_two: the 12-record duplicate survived")
    refused = beats_where(result, lambda t: t.k >= 2)
    require(len(refused) >= 20 and all(result.trace[b].in_ready == 0 for b in refused),
            "full_two: in_ready not held low with two full banks")
    return case, result


# Each lane stalls in turn until its bank is full, then the backlog drains
def build_stall_each(rng, window):
    settings = Settings(share_min=3)
    case = Case("stall_each", settings, window)
    code = Code(2)
    segment = 700
    busy = 340
    stalls = []
    for turn, lane in enumerate((3, 1, 0, 2)):
        start = turn * segment
        for beat in range(start, start + busy):
            for other in range(LANES):
                case.add(other, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
        stalls.append((lane, 2 * start + 20, 2 * (start + busy)))
    case.ready = ready_words(2 * 4 * segment, random.Random(rng.getrandbits(32)), 0.1, stalls)
    assign_ghosts(case, case.run(), rng, 0.05, list(range(1, 9)))

    result = case.run()
    for bank in range(LANES):
        rows = {c.row for c in result.candidates if c.bank == bank}
        require(len(rows) == ROWS, f"stall_each: bank {bank} used {len(rows)} rows")
    require(len(beats_where(result, lambda t: t.k == 1)) >= 100,
            "stall_each: too few beats with one full bank")
    return case, result


# Bursts with gaps around drain_idle
def build_drain(rng, window):
    settings = Settings(share_min=3, drain_idle=6)
    case = Case("drain", settings, window)
    code = Code(2)
    gaps = [1, 3, 5, 6, 7, 8, 9, 12, 30, 4, 6, 7]
    rng.shuffle(gaps)
    beat = 0
    for gap in gaps:
        for _ in range(rng.randint(8, 24)):
            for lane in range(LANES):
                if rng.random() < 0.75:
                    case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
            beat += 1
        beat += gap
    case.ready = ready_words(2 * beat, rng, 0.1)
    assign_ghosts(case, case.run(), rng, 0.2, list(range(1, 17)))

    result = case.run()
    drained = sum(1 for c in result.candidates if c.drained)
    partial = [t.beat for t in result.trace
               if t.accepted and t.beat > 0 and result.trace[t.beat - 1].drain
               and t.occupancy > 0]
    require(drained > 0, "drain: nothing drained")
    require(partial, "drain: no drain was stopped by a record")
    return case, result


# Two stalls longer than drain_idle, each with a duplicate pair across it
def build_drain_stall(rng, window):
    settings = Settings(share_min=3, drain_idle=8)
    case = Case("drain_stall", settings, window)
    code = Code(2)
    refuse = 30

    # phase one: banks 1 and 2 fill together, the upstream empties as they do
    for beat in range(400):
        for lane in range(LANES):
            case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
    case.ready = ready_words(4000, stalls=[(1, 0, 4000), (2, 0, 4000)])
    first_refusal = beats_where(case.run(), lambda t: t.k >= 2)[0]
    case.truncate(first_refusal - 1)
    release = 2 * (first_refusal + refuse)
    case.ready = ready_words(release + 1, stalls=[(1, 0, release), (2, 0, release)])
    recovered = beats_where(case.run(), lambda t: t.beat > first_refusal and t.in_ready)[0]

    # phase two: a held record waits through the second stall
    resume = recovered + 5
    for beat in range(resume, resume + 200):
        for lane in range(LANES):
            case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
    second_stall = 2 * (resume + 20)
    case.ready = ready_words(8000, stalls=[(1, 0, release), (2, 0, release),
                                           (1, second_stall, 8000), (2, second_stall, 8000)])
    second_refusal = beats_where(case.run(), lambda t: t.k >= 2 and t.beat > resume)[0]
    second_release = 2 * (second_refusal + refuse)
    case.ready = ready_words(second_release + 1,
                             stalls=[(1, 0, release), (2, 0, release),
                                     (1, second_stall, second_release),
                                     (2, second_stall, second_release)])
    case.truncate(second_refusal + refuse + 20)

    # duplicate pairs across both stalls
    result = case.run()
    before_one = [c for c in result.candidates
                  if c.group == first_refusal - 1 and c.bank in (0, 3)][0]
    after_one = case.lanes[0][len([i for i in case.lanes[0] if i.present < resume])]
    before_two = [c for c in result.candidates if c.group < second_refusal][-1]
    after_two = [c for c in result.candidates if c.group > second_refusal][0]
    for earlier, later in ((case.item(before_one), after_one),
                           (case.item(before_two), case.item(after_two))):
        later.copy_from(earlier, earlier.layers(), earlier.chi + 0x80)
    keys = [(before_one.lane, before_one.index), (0, case.lanes[0].index(after_one)),
            (before_two.lane, before_two.index), (after_two.lane, after_two.index)]

    result = case.run()
    found = {(c.lane, c.index): c for c in result.candidates}
    one_a, one_b, two_a, two_b = [found[key] for key in keys]
    require(caught(one_a, one_b) and caught(two_a, two_b),
            "drain_stall: a duplicate pair across a stall survived")
    for start in (first_refusal, second_refusal):
        length = 0
        while result.trace[start + length].in_ready == 0:
            length += 1
        require(length > settings.drain_idle, f"drain_stall: refusal at {start} too short")
    require(result.trace[first_refusal + 1].valid == 0,
            "drain_stall: upstream not empty during the first stall")
    require(result.trace[second_refusal + 1].valid != 0,
            "drain_stall: upstream empty during the second stall")
    require(not any(t.drain for t in result.trace if t.beat < second_refusal + refuse + 20),
            "drain_stall: the window drained during traffic")
    return case, result


# drain_idle = 0 keeps the window across long gaps
def build_drain_off(rng, window):
    settings = Settings(share_min=3, drain_idle=0)
    case = Case("drain_off", settings, window)
    code = Code(2)
    beat = 0
    boundaries = []
    for gap in (40, 60, 33, 80, 0):
        last = []
        for _ in range(rng.randint(15, 30)):
            for lane in range(LANES):
                if rng.random() < 0.7:
                    last.append((lane, len(case.lanes[lane])))
                    case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
            beat += 1
        beat += gap
        boundaries.append(last[-1])
    case.ready = ready_words(2 * beat, rng, 0.1)
    assign_ghosts(case, case.run(), rng, 0.15, list(range(1, 17)))

    # the first record after each gap duplicates the last one before it
    pairs = []
    for lane, index in boundaries[:-1]:
        earlier = case.lanes[lane][index]
        later = min((i for l in case.lanes for i in l if i.present > earlier.present + 10),
                    key=lambda i: i.present)
        later.copy_from(earlier, earlier.layers(), earlier.chi + 0x40)
        pairs.append((earlier, later))

    result = case.run()
    by_item = {id(case.item(c)): c for c in result.candidates}
    require(all(caught(by_item[id(a)], by_item[id(b)]) for a, b in pairs),
            "drain_off: a duplicate across a gap survived")
    require(any(result.columns) and not any(t.drain for t in result.trace),
            "drain_off: the window drained")
    return case, result


# Edge values of share_min
def build_share(rng, window, share_min):
    settings = Settings(share_min=share_min, drain_idle=16)
    case = Case(f"share{share_min}", settings, window)
    code = Code(0)
    beat = 0
    for beat in range(150):
        for lane in range(LANES):
            if rng.random() < 0.6:
                mask = FULL_MASK if share_min else random_mask(rng, 0, LAYERS)
                case.add(lane, fresh(rng, code, beat, mask))
    case.ready = ready_words(300, rng, 0.1)
    result = case.run()
    sizes = sorted({max(0, min(LAYERS, share_min + step)) for step in (-1, 0, 1)} | {LAYERS})
    for candidate in result.candidates:
        if rng.random() >= 0.4:
            continue
        distance = rng.randint(1, 10)
        if candidate.seq < distance:
            continue
        target = case.item(result.candidates[candidate.seq - distance])
        item = case.item(candidate)
        size = rng.choice(sizes)
        shared = sorted(rng.sample(range(LAYERS), size))
        for layer in shared:
            item.stubs[layer] = target.stubs[layer]
        if share_min and rng.random() < 0.3:
            # equal stubs on layers that one of the two masks leaves out
            others = [layer for layer in range(LAYERS) if layer not in shared]
            if others:
                hidden = rng.choice(others)
                item.stubs[hidden] = target.stubs[hidden]
                item.mask &= ~(1 << hidden)
        item.chi = rng.randrange(0x40, 0x2000)

    result = case.run(log_pairs=True)
    counts = {}
    for _, _, _, shared, loser in result.pairs:
        counts[shared] = counts.get(shared, 0) + 1
    if share_min <= LAYERS:
        require(counts.get(share_min, 0) > 0, f"share{share_min}: no pair at share_min")
    if 1 <= share_min <= LAYERS + 1:
        require(counts.get(share_min - 1, 0) > 0, f"share{share_min}: no pair below share_min")
    if share_min > LAYERS:
        require(result.counters["duplicate"] == 0, "share7: a duplicate was found")
    return case, result


# Cut edges: cut 0 and 0xFFFF, chi at the cut, every layer, empty mask
def build_cut_edges(rng, window):
    cuts = (0x0000, 0xFFFF, 0x1234, 0x0001, 0x8000, 0xFFFE)
    settings = Settings(share_min=3, drain_idle=16, cuts=cuts)
    case = Case("cut_edges", settings, window)
    code = Code(2)
    items = []
    expected = []

    def filler():
        return fresh(rng, code, mask=0b011100, chi=rng.randrange(0x10, 0xFFF))

    # every layer against chi values around its cut
    for layer in range(LAYERS):
        for chi in sorted({0, 1, cuts[layer] - 1, cuts[layer], cuts[layer] + 1, 0xFFFE, 0xFFFF}):
            if not 0 <= chi <= 0xFFFF:
                continue
            mask = (1 << layer) | random_mask(rng, 0, layer) & ((1 << layer) - 1)
            items.append(fresh(rng, code, mask=mask, chi=chi))
            expected.append((items[-1], chi > cuts[layer]))
    for chi in (0, 1, 0xFFFF):
        items.append(fresh(rng, code, mask=0, chi=chi))
        expected.append((items[-1], chi > cuts[0]))
    rng.shuffle(items)

    # a cut arrival would have won against a window entry and an arrival of its group
    contrast = []
    for chi, cut in ((2, True), (1, False)):
        for same_group in (False, True):
            entry = fresh(rng, code, mask=0b011011, chi=0x7000)
            arrival = fresh(rng, code, mask=0b001011, chi=chi)
            arrival.copy_from(entry, [0, 1, 3], chi)
            if same_group:
                while len(items) % LANES != 2:
                    items.append(filler())
                items += [entry, arrival]
            else:
                while len(items) % LANES != 0:
                    items.append(filler())
                items += [entry, filler(), filler(), filler(), filler(), arrival]
            contrast.append((entry, arrival, cut))
    while len(items) % LANES:
        items.append(filler())
    layout(case, items)

    result = case.run()
    by_item = {id(case.item(c)): c for c in result.candidates}
    require(all(by_item[id(i)].cut == cut for i, cut in expected), "cut_edges: a cut flag is off")
    for entry, arrival, cut in contrast:
        entry_c, arrival_c = by_item[id(entry)], by_item[id(arrival)]
        require(arrival_c.cut == cut, "cut_edges: contrast cut flag")
        require((entry_c.state != "pruned") == cut, "cut_edges: a cut record took part in a pair")
    return case, result


def chi_pair(rng, dof_x, dof_y, relation):
    # chi values with chi_x * dof_y against chi_y * dof_x as asked
    if dof_x and dof_y:
        divisor = math.gcd(dof_x, dof_y)
        step_x, step_y = dof_x // divisor, dof_y // divisor
        scale = rng.choice([1, 2, rng.randrange(1, 0xFFFF // max(step_x, step_y))])
        chi_x, chi_y = step_x * scale, step_y * scale
        if relation == "x_wins":
            chi_x -= 1
        elif relation == "y_wins":
            chi_x += 1
        return chi_x, chi_y
    return rng.choice([(0, 0), (0, 0xFFFF), (0xFFFF, 0), (5, 1), (1, 5)])


# Every dof against every other, equal products and ties by tag
def build_dof_edges(rng, window):
    settings = Settings(share_min=2, drain_idle=16)
    case = Case("dof_edges", settings, window)
    code = Code(1)
    masks = {0: 0b000011, 2: 0b000111, 4: 0b001111, 6: 0b011111, 8: 0b111111}
    families = []
    for dof_x in masks:
        for dof_y in masks:
            for relation in ("x_wins", "y_wins", "equal"):
                chi_x, chi_y = chi_pair(rng, dof_x, dof_y, relation)
                x = fresh(rng, code, mask=masks[dof_x], chi=chi_x)
                y = fresh(rng, code, mask=masks[dof_y], chi=chi_y)
                y.stubs = list(x.stubs)
                families.append((x, y))
    rng.shuffle(families)
    slots = {}
    position = 0
    for x, y in families:
        while position in slots:
            position += 1
        distance = rng.choice([d for d in (1, 2, 3, 5, 8, 13) if d <= window - 4])
        while position + distance in slots:
            distance += 1
        require(distance <= window, "dof_edges: a pair is further apart than the window")
        slots[position] = x
        slots[position + distance] = y
    items = []
    for position in range(max(slots) + 1):
        items.append(slots.get(position) or fresh(rng, code, mask=0b110000))
    while len(items) % LANES:
        items.append(fresh(rng, code, mask=0b110000))
    layout(case, items)

    result = case.run()
    by_item = {id(case.item(c)): c for c in result.candidates}
    for x, y in families:
        states = [by_item[id(x)].state, by_item[id(y)].state]
        require(states.count("pruned") == 1, "dof_edges: a pair was not resolved to one loser")
    return case, result


# The dof-0 triple, in one group and split across window and group
def build_dof_zero_triple(rng, window):
    settings = Settings(share_min=2, drain_idle=16)
    case = Case("dof_zero_triple", settings, window)
    code = Code(1)
    members = [(0b000111, 0x50), (0b000011, 0x00), (0b000111, 0x10)]
    splits = []
    for order in ((0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)):
        for cuts in ((3,), (2, 3), (1, 3), (1, 2, 3)):
            splits.append((order, cuts))
    splits = [s for s in splits if s[1] != (3,) or s[0] == (0, 1, 2)]
    items = []
    triples = []
    for order, cuts in splits:
        stubs = code.next()
        triple = [Item(0, rng.getrandbits(model.PAYLOAD_BITS), chi, stubs, mask)
                  for mask, chi in members]
        start = 0
        for end in cuts:
            beat = [fresh(rng, code, mask=0b110000) for _ in range(LANES)]
            for member in order[start:end]:
                beat[member] = triple[member]
            items += beat
            start = end
        items += [fresh(rng, code, mask=0b110000) for _ in range(LANES * 3)]
        triples.append(triple)
    layout(case, items)

    result = case.run()
    by_item = {id(case.item(c)): c for c in result.candidates}
    for triple in triples:
        found = [by_item[id(member)] for member in triple]
        require(found[0].tag < found[1].tag < found[2].tag, "dof_zero_triple: tags not rising")
        require([c.state == "pruned" for c in found] == [True, True, False],
                "dof_zero_triple: the best of the triple did not survive alone")
    return case, result


# One lane every second beat, and the diagonal pattern
def build_o1(rng, window, diagonal):
    settings = Settings(share_min=3, drain_idle=16)
    case = Case("o1_diagonal" if diagonal else "o1_single", settings, window)
    code = Code(2)
    count = 200 if diagonal else 150
    items = []
    for position in range(count):
        if diagonal:
            beat = position
            lane = (-beat) % LANES
        else:
            beat = 2 * position
            lane = 0
        item = fresh(rng, code, beat, random_mask(rng, 3, LAYERS))
        items.append(case.add(lane, item))
    pairs = []
    for start in range(5, count - window - 2, window + 7):
        distance = window if len(pairs) % 3 else rng.choice([4, 8, window - 1, window])
        target = items[start]
        items[start + distance].copy_from(target, target.layers(),
                                          rng.randrange(0x40, 0x2000))
        pairs.append((start, start + distance, distance))

    result = case.run()
    require(all(c.group == case.item(c).present for c in result.candidates),
            f"{case.name}: a record waited")
    for first, second, distance in pairs:
        require(caught(result.candidates[first], result.candidates[second]),
                f"{case.name}: duplicate {distance} records back survived")
    return case, result


# A full column whose oldest entry is pruned while a survivor joins
def build_o3(rng, window):
    settings = Settings(share_min=3, drain_idle=16, cuts=(0xF000,) * LAYERS)
    case = Case("o3_pruned_oldest", settings, window)
    code = Code(2)
    depth = window // LANES
    beats = 120
    grid = [[fresh(rng, code, beat, FULL_MASK, rng.randrange(0x800, 0x2000))
             for lane in range(LANES)] for beat in range(beats)]
    events = []
    beat = 10
    variant = 0
    while beat < beats - 10:
        column = variant % LANES
        oldest = grid[beat - depth][column]
        if variant % 3 == 0:
            killer = column
        else:
            killer = (column + 1 + variant) % LANES
            if killer == column:
                killer = (killer + 1) % LANES
        grid[beat][killer].copy_from(oldest, oldest.layers(), oldest.chi - 0x400)
        if variant % 4 == 3 and killer != column:
            # the column's own arrival is cut, so nothing joins
            grid[beat][column].chi = 0xFFFF
        events.append((beat, column, oldest))
        beat += 2 * depth + 1
        variant += 1
    layout(case, [item for row in grid for item in row])

    result = case.run()
    by_item = {id(case.item(c)): c for c in result.candidates}
    for beat, column, oldest in events:
        entry = by_item[id(oldest)]
        update = 2 * beat + 3
        require(entry.state == "pruned" and entry.prune_cycle == update,
                "o3_pruned_oldest: the oldest entry was not pruned")
        require(not any(c.evict_cycle == update and c.bank == column for c in result.candidates),
                "o3_pruned_oldest: the column evicted as well")
    return case, result


class ImmediateFreeSimulation(model.Simulation):
    # frees pruned rows at the window update, for the sensitivity check only
    def update_window(self, group, cycle):
        super().update_window(group, cycle)
        for bank in self.banks:
            while bank.queue:
                bank.release(bank.queue.popleft(), cycle, "pop")


# Equal products decided by which row the later record gets
def build_queue_tie(rng, window):
    settings = Settings(share_min=3, drain_idle=16)
    case = Case("queue_tie", settings, window)
    code = Code(2)
    depth = window // LANES
    beats = 140
    grid = [[fresh(rng, code, beat, FULL_MASK, rng.randrange(0x800, 0x2000))
             for lane in range(LANES)] for beat in range(beats)]
    ties = []
    stalls = []
    beat = 12
    variant = 0
    while beat < beats - 12:
        # the tie partner is either in the column at the prunes or arrives two beats later
        before = variant % 2 == 0 and depth > 2
        victims = [grid[beat - depth + j][0] for j in range(depth - 1 if before else depth)]
        if variant % 4 == 2:
            victims = victims[::2]
        for lane, victim in zip((1, 2, 3), victims):
            grid[beat][lane].copy_from(victim, victim.layers(), victim.chi - 0x400)
        if before:
            first = grid[beat - 1][0]
            tie = grid[beat + 1 + variant // 2 % (depth - 1)][0]
        else:
            first = grid[beat + 2][0]
            tie = grid[beat + 3][0]
        tie.copy_from(first, first.layers(), first.chi)
        ties.append((first, tie))
        if variant % 3 == 1:
            # hold lane 0 so that send frees do not refill the low rows
            stalls.append((0, 2 * (beat - 6), 2 * (beat + 4)))
        beat += 12
        variant += 1
    layout(case, [item for row in grid for item in row])
    case.ready = ready_words(2 * beats, stalls=stalls)

    result = case.run()
    other = case.run(simulation=ImmediateFreeSimulation)
    outcome = []
    for run in (result, other):
        by_item = {id(case.item(c)): c for c in run.candidates}
        outcome.append([by_item[id(tie)].state == "pruned" for _, tie in ties])
        require(all(caught(by_item[id(a)], by_item[id(b)]) for a, b in ties),
                "queue_tie: a tie was not compared")
    differ = sum(a != b for a, b in zip(*outcome))
    require(differ > 0, "queue_tie: no tie depends on the free queue timing")
    require(0 < sum(outcome[0]) < len(ties), "queue_tie: every tie went one way")
    return case, result


# Random traffic, stalls, duplicates and settings
def build_random(rng, window, name):
    share_min = rng.randint(2, 5)
    cuts = tuple(rng.choice([0xFFFF, rng.randrange(0x1800, 0x3000)]) for _ in range(LAYERS))
    settings = Settings(share_min=share_min, drain_idle=rng.randint(4, 40), cuts=cuts)
    case = Case(name, settings, window)
    code = Code(share_min - 1)
    beat = 0
    while beat < 400:
        rate = rng.uniform(0.3, 1.0)
        for _ in range(rng.randint(10, 60)):
            for lane in range(LANES):
                if rng.random() < rate:
                    case.add(lane, fresh(rng, code, beat, random_mask(rng, 1, LAYERS),
                                         rng.randrange(0x40, 0x3000)))
            beat += 1
        beat += rng.choice([0, 0, 1, 3, settings.drain_idle + rng.randint(-2, 6)])
    stalls = []
    for _ in range(4):
        lane = rng.randrange(LANES)
        first = rng.randrange(2 * beat)
        stalls.append((lane, first, first + rng.randint(40, 300)))
    case.ready = ready_words(2 * beat, rng, rng.uniform(0.05, 0.3), stalls)
    assign_ghosts(case, case.run(), rng, 0.2, list(range(1, 25)), (0x40, 0x3000), 0.2)
    return case, case.run()


# A second settings set at beat X with quiet traffic around it
def build_ring_traffic(rng, window):
    first = Settings(share_min=4, drain_idle=20, cuts=(0x3000,) * LAYERS)
    second = Settings(share_min=3, drain_idle=12,
                      cuts=tuple(0x2800 + 0x100 * layer for layer in range(LAYERS)))
    case = Case("ring_traffic", first, window)
    change, half_width, margin = 200, 32, 24
    code = Code(2)
    for beat in range(400):
        for lane in range(LANES):
            if rng.random() < 0.85:
                case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS),
                                     rng.randrange(0x40, 0x2800)))
    case.ready = ready_words(800, rng, 0.1)
    case.change = (change, second, half_width)
    result = case.run()
    quiet = (change - half_width - margin, change + half_width + margin)
    for phase in ((0, quiet[0]), (quiet[1], 400)):
        assign_ghosts(case, result, rng, 0.3, list(range(1, 20)), (0x2000, 0x3800),
                      first_beat=phase[0], last_beat=phase[1])

    result = case.run()
    reference = result.ports()
    for beat in range(change - half_width, change + half_width + 1):
        require(case.run(change_beat=beat).ports() == reference,
                f"ring_traffic: ports differ with the change at beat {beat}")
    require(case.run(change_beat=10).ports() != reference
            and case.run(change_beat=390).ports() != reference,
            "ring_traffic: the second settings set changes nothing")
    return case, result


# Plain mixed traffic at the default settings
def build_reset(rng, window, name):
    settings = Settings()
    case = Case(name, settings, window)
    code = Code(3)
    for beat in range(200):
        for lane in range(LANES):
            if rng.random() < 0.7:
                case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
    case.ready = ready_words(400, rng, 0.15)
    assign_ghosts(case, case.run(), rng, 0.15, list(range(1, 20)), near_rate=0.2)
    return case, case.run()


# Every lane valid from beat 0, to be held across the releases of both resets
def build_reset_order(rng, window):
    settings = Settings()
    case = Case("reset_order", settings, window)
    code = Code(3)
    for beat in range(100):
        for lane in range(LANES):
            if beat < 12 or rng.random() < 0.7:
                case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
    case.ready = ready_words(200, rng, 0.15)
    assign_ghosts(case, case.run(), rng, 0.15, list(range(1, 20)), near_rate=0.2)
    result = case.run()
    require(all(result.accept_beats[lane][0] == 0 for lane in range(LANES)),
            "reset_order: a lane is not accepted at beat 0")
    return case, result


# drain_idle = 1, so a drain beat can follow a beat with arrivals
def build_drain_one(rng, window):
    settings = Settings(share_min=3, drain_idle=1)
    case = Case("drain_one", settings, window)
    code = Code(2)
    beat = 0
    while beat < 150:
        for _ in range(rng.randint(2, 10)):
            for lane in range(LANES):
                if rng.random() < 0.6:
                    case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
            beat += 1
        beat += rng.randint(1, 3)
    case.ready = ready_words(2 * beat, rng, 0.1)
    assign_ghosts(case, case.run(), rng, 0.2, list(range(1, 13)))
    result = case.run()
    require(any(t.drain and result.trace[t.beat - 1].accepted for t in result.trace[1:]),
            "drain_one: no drain beat right after arrivals")
    return case, result


# drain_idle = 255 with a longer gap, so the idle count must saturate
def build_drain_max(rng, window):
    settings = Settings(share_min=3, drain_idle=255)
    case = Case("drain_max", settings, window)
    code = Code(2)
    for beat in list(range(60)) + list(range(360, 380)):
        for lane in range(LANES):
            if rng.random() < 0.8:
                case.add(lane, fresh(rng, code, beat, random_mask(rng, 3, LAYERS)))
    last_before = max(case.lanes[0][i].present for i in range(len(case.lanes[0]))
                      if case.lanes[0][i].present < 60)
    earlier = [i for i in case.lanes[0] if i.present == last_before][0]
    later = [i for i in case.lanes[0] if i.present >= 360][0]
    later.copy_from(earlier, earlier.layers(), earlier.chi)
    result = case.run()
    require(sum(1 for c in result.candidates if c.drained and c.group < 60) >= window - 4,
            "drain_max: the window did not drain in the long gap")
    return case, result


# A settings copy between two groups that both depend on the settings
COPY_BEAT = 40


def copy_edge_settings():
    first = Settings(share_min=4, drain_idle=16, cuts=(0x3000,) * LAYERS)
    second = Settings(share_min=2, drain_idle=16, cuts=(0x2000,) * LAYERS)
    return first, second


def run_changes(case, changes):
    lanes = [[(item.present, item.record()) for item in lane] for lane in case.lanes]
    return model.Simulation(lanes, case.ready, case.settings, changes, case.window).run()


def build_copy_edge(window, late):
    # Both cases come from one seed, so that they differ only in the beat of the copy.
    rng = random.Random(zlib.crc32(b"copy_edge"))
    first, second = copy_edge_settings()
    case = Case("copy_edge_late" if late else "copy_edge", first, window)
    code = Code(1)
    beats = 2 * COPY_BEAT
    grid = [[fresh(rng, code, beat, random_mask(rng, 3, LAYERS), rng.randrange(0x40, 0x1800))
             for lane in range(LANES)] for beat in range(beats)]

    # each group near the copy holds a record between the cuts and two pairs of three stubs
    for beat in range(COPY_BEAT - 4, COPY_BEAT + 4):
        row = grid[beat]
        row[0].chi = rng.randrange(0x2001, 0x3001)
        row[3].copy_from(row[2], rng.sample(row[2].layers(), 3), rng.randrange(0x40, 0x1800))
        earlier = grid[beat - 1][1]
        row[1].copy_from(earlier, rng.sample(earlier.layers(), 3), rng.randrange(0x40, 0x1800))
    layout(case, [item for row in grid for item in row])
    case.ready = ready_words(2 * beats, rng, 0.1)

    change = COPY_BEAT + 1 if late else COPY_BEAT
    case.change = (change, second, 0)
    result = case.run()
    on_time = case.run(change_beat=COPY_BEAT)
    one_late = case.run(change_beat=COPY_BEAT + 1)
    require(on_time.accept_beats == one_late.accept_beats,
            "copy_edge: the accept beats depend on the copy")
    require(on_time.ports() != one_late.ports(), "copy_edge: the copy beat changes nothing")

    # A copy at the O edge before the accept edge would give the group before it the old cut
    # and the new share_min.
    mixed = Settings(share_min=second.share_min, drain_idle=first.drain_idle, cuts=first.cuts)
    for wrong in (run_changes(case, [(COPY_BEAT - 1, mixed), (COPY_BEAT, second)]),
                  case.run(change_beat=COPY_BEAT - 1)):
        require(wrong.ports() not in (on_time.ports(), one_late.ports()),
                "copy_edge: an early or mixed copy looks like a correct one")
    return case, result


# Every bank evicts a survivor behind its send pointer in the top rows and picks it by
# the lowest-waiting search.
class PickWatchBank(model.Bank):
    def __init__(self, index, log):
        super().__init__(index, log)
        self.before = 0
        self.high_picks = []

    def accept_edge(self, cycle, occupancy):
        waiting = self.waiting
        last = self.last
        inflight = self.read_address is not None
        load = super().accept_edge(cycle, occupancy)
        if waiting and occupancy + inflight <= 1:
            row = model.lowest(waiting)
            behind = waiting >> (last + 1) == 0
            if behind and row >= ROWS - 16 and self.before >> row & 1:
                self.high_picks.append((cycle, row))
        self.before = self.waiting
        return load


class PickWatchSimulation(model.Simulation):
    def __init__(self, *arguments, **keywords):
        super().__init__(*arguments, **keywords)
        self.banks = [PickWatchBank(b, self.log) for b in range(model.BANKS)]

    def run(self):
        result = super().run()
        result.high_picks = [bank.high_picks for bank in self.banks]
        return result


def build_pick_high(rng, window):
    cut = 0x8000
    settings = Settings(share_min=3, drain_idle=16, cuts=(cut,) * LAYERS)
    case = Case("pick_high", settings, window)
    code = Code(2)
    fill = ROWS - 12
    cycling = 300
    grid = [[fresh(rng, code, beat, random_mask(rng, 3, LAYERS))
             for lane in range(LANES)] for beat in range(fill + cycling)]

    def play(rows, ready):
        case.lanes = [[] for _ in range(LANES)]
        layout(case, [item for row in rows for item in row])
        case.ready = ready
        return case.run(simulation=PickWatchSimulation)

    def cut_row(beat):
        return [fresh(rng, code, beat, random_mask(rng, 3, LAYERS), 0xFFFF) for _ in range(LANES)]

    # fill every bank with the lanes stalled, then let the send pointer climb while
    # each sent row is taken again at once
    stalled = 2 * fill
    result = play(grid, ready_words(stalled + 1, stalls=[(l, 0, stalled) for l in range(LANES)]))
    used = set()
    climbed = []
    for cycle, cause, bank, row in result.events:
        if cause == "allocate" and bank == 0:
            if row in used and cycle > stalled and row >= ROWS - 15:
                climbed.append(cycle)
            used.add(row)
    require(climbed, "pick_high: the send pointer never reached the top rows")
    k = (climbed[0] - 1) // 2

    # group k is cut, so its row comes free again and is taken below two later ones
    for item in grid[k]:
        item.chi = 0xFFFF
    sweep = 2 * ROWS
    result = play(grid[:k + 8] + [cut_row(beat) for beat in range(k + 8, k + 8 + sweep)],
                  ready_words(stalled + 1, stalls=[(l, 0, stalled) for l in range(LANES)]))
    k_row = [row for cycle, cause, bank, row in result.events
             if cause == "allocate" and bank == 0 and cycle == 2 * k + 1][0]
    again = [cycle for cycle, cause, bank, row in result.events
             if cause == "allocate" and bank == 0 and cycle > 2 * k + 1 and row == k_row]
    require(again and again[0] < 2 * (k + 8), "pick_high: the cut row was not taken again")
    held = (again[0] - 1) // 2

    # no survivor after the one that joins behind the held entry; cut records keep the drain off
    rows = grid[:held + 2] + [cut_row(beat) for beat in range(held + 2, held + 2 + sweep)]
    result = play(rows, ready_words(stalled + 1, stalls=[(l, 0, stalled) for l in range(LANES)]))
    picks = [cycle for cycle, cause, bank, row in result.events
             if cause == "pick" and 2 * held < cycle < 2 * (held + sweep)]
    require(picks, "pick_high: no pick after the last survivor")
    last_pick = max(picks)

    # hold the lanes with the last two picks in the buffers, evict the held entry, then release
    evict_beat = last_pick // 2 + 2
    release = 2 * evict_beat + 4
    stalls = [(l, 0, stalled) for l in range(LANES)] + [(l, last_pick + 1, release)
                                                        for l in range(LANES)]
    tail = evict_beat + 12
    rows = rows[:evict_beat] + [[fresh(rng, code, evict_beat, random_mask(rng, 3, LAYERS))
                                 for _ in range(LANES)]]
    rows += [cut_row(beat) for beat in range(evict_beat + 1, tail)]
    result = play(rows, ready_words(release + 1, stalls=stalls))
    for bank, found in enumerate(result.high_picks):
        require(any(cycle > release for cycle, _ in found),
                f"pick_high: bank {bank} made no pick behind its pointer in the top rows")
    return case, result


# Files

def hex_word(value, digits):
    return f"{value:0{digits}x}"


def config_words(case, result):
    settings = case.settings
    counters = result.counters
    words = [sum(len(lane) for lane in case.lanes), len(result.transfers), len(case.ready) or 1,
             settings.share_min, settings.drain_idle, *settings.cuts,
             counters["accepted"], counters["cut"], counters["duplicate"], counters["sent"],
             result.last_cycle,
             result.global_misses(*case.ghost_phase) if case.ghost_phase else 0,
             *case.measured]
    if case.change is None:
        words += [0] * 10
    else:
        beat, second, half_width = case.change
        words += [beat, second.share_min, second.drain_idle, *second.cuts, half_width]
    if len(words) != CONFIG_WORDS:
        raise CaseError(f"{case.name}: {len(words)} config words")
    return words


def write_case(case, result, root):
    directory = root / case.name
    directory.mkdir(parents=True, exist_ok=True)
    config = config_words(case, result)
    (directory / "config.hex").write_text("".join(hex_word(w, 8) + "\n" for w in config))

    lines = []
    for lane, items in enumerate(case.lanes):
        for index, item in enumerate(items):
            accept = result.accept_beats[lane][index]
            if accept is None:
                raise CaseError(f"{case.name}: lane {lane} record {index} never accepted")
            word = lane << 328 | item.present << 296 | accept << 264 | item.record() << 8
            lines.append((accept, lane, hex_word(word, 84)))
    lines.sort()
    (directory / "in.hex").write_text("".join(line + "\n" for _, _, line in lines))

    ready = case.ready or [0xF]
    (directory / "ready.hex").write_text("".join(f"{w:x}\n" for w in ready))

    outputs = []
    for lane, cycle, candidate in sorted(result.transfers, key=lambda t: (t[1], t[0])):
        word = lane << 320 | cycle << 288 | candidate.evict_cycle << 256 | candidate.record
        outputs.append(hex_word(word, 82))
    (directory / "out.hex").write_text("".join(line + "\n" for line in outputs))
    return config


README = """\
.. Generated by model/gen_cases.py, do not edit.

Test cases
==========

Every folder here holds one case for the testbench, written by ``model/gen_cases.py`` from
the reference model with fixed seeds. The files are plain ``$readmemh`` input, so they carry
no title line. Regenerate the whole set from the repository root with::

    python3 model/gen_cases.py

Each folder contains ``config.hex`` (settings, expected counters and phases),
``in.hex`` (records per lane with their presentation and predicted accept beats),
``ready.hex`` (``out_ready`` per cycle) and ``out.hex`` (every transfer on the survivor
lanes with its cycle and eviction cycle). The window size is {window}.

{table}
"""


def readme_table(rows):
    header = ("Case", "Beats", "Records in", "Records out", "Cut", "Duplicate", "Last cycle")
    table = [header] + rows
    widths = [max(len(str(row[i])) for row in table) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(str(v).ljust(w) for v, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


BUILDERS = [
    ("workload", build_workload),
    ("stalls", build_stalls),
    ("full_two", build_full_two),
    ("stall_each", build_stall_each),
    ("drain", build_drain),
    ("drain_stall", build_drain_stall),
    ("drain_off", build_drain_off),
    ("drain_one", build_drain_one),
    ("drain_max", build_drain_max),
    ("share0", lambda rng, w: build_share(rng, w, 0)),
    ("share1", lambda rng, w: build_share(rng, w, 1)),
    ("share5", lambda rng, w: build_share(rng, w, 5)),
    ("share6", lambda rng, w: build_share(rng, w, 6)),
    ("share7", lambda rng, w: build_share(rng, w, 7)),
    ("cut_edges", build_cut_edges),
    ("dof_edges", build_dof_edges),
    ("dof_zero_triple", build_dof_zero_triple),
    ("o1_single", lambda rng, w: build_o1(rng, w, False)),
    ("o1_diagonal", lambda rng, w: build_o1(rng, w, True)),
    ("o3_pruned_oldest", build_o3),
    ("queue_tie", build_queue_tie),
    ("random1", lambda rng, w: build_random(rng, w, "random1")),
    ("random2", lambda rng, w: build_random(rng, w, "random2")),
    ("ring_traffic", build_ring_traffic),
    ("reset_before", lambda rng, w: build_reset(rng, w, "reset_before")),
    ("reset_after", lambda rng, w: build_reset(rng, w, "reset_after")),
    ("reset_order", build_reset_order),
    ("copy_edge", lambda rng, w: build_copy_edge(w, False)),
    ("copy_edge_late", lambda rng, w: build_copy_edge(w, True)),
    ("pick_high", build_pick_high),
]


# read W from the RTL package, so that the cases follow the design
def rtl_window():
    text = (REPOSITORY / "rtl" / "dgr_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+WINDOW\s*=\s*(\d+)\s*;", text)
    if not found:
        raise SystemExit("gen_cases: no WINDOW parameter in rtl/dgr_pkg.sv")
    return int(found[1])


def main(arguments=None):
    parser = argparse.ArgumentParser(description="write the dgr test cases")
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--window", type=int, default=rtl_window(), choices=model.WINDOW_SIZES)
    parser.add_argument("--only", nargs="*", help="build these cases only")
    options = parser.parse_args(arguments)

    rows = []
    for name, builder in BUILDERS:
        if options.only and name not in options.only:
            continue
        rng = random.Random(zlib.crc32(name.encode()))
        case, result = builder(rng, options.window)
        config = write_case(case, result, options.out)
        counters = result.counters
        print(f"{name:17s} beats {result.beats:5d}  in {config[0]:5d}  out {config[1]:5d}  "
              f"cut {counters['cut']:4d}  duplicate {counters['duplicate']:4d}  "
              f"last cycle {result.last_cycle:5d}", flush=True)
        rows.append((name, result.beats, config[0], config[1], counters["cut"],
                     counters["duplicate"], result.last_cycle))
        if case.ghost_phase:
            first, last = case.ghost_phase
            print(f"{'':17s} global-window misses in beats {first} to {last}: "
                  f"{config[16]} of {sum(1 for c in result.candidates if first <= c.group <= last)}"
                  " arrivals", flush=True)
    if not options.only:
        (options.out / "README.rst").write_text(
            README.format(window=options.window, table=readme_table(rows)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CaseError, model.ModelError) as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        sys.exit(1)
