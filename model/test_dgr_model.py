# dgr reference model tests

import filecmp
import pathlib
import random
import subprocess
import sys

import pytest

import dgr_model as m
import gen_cases
from dgr_model import LANES, Settings

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"
FULL = 0b111111
EXPECTED_CASES = """workload stalls full_two drain drain_stall drain_off share0 share1 share5 share6
share7 cut_edges dof_edges dof_zero_triple o1_single o1_diagonal o3_pruned_oldest queue_tie
random1 random2 ring_traffic reset_before reset_after stall_each""".split()


def descriptor(chi, mask, stubs=(1, 2, 3, 4, 5, 6)):
    return m.Descriptor(m.make_record(0, chi, stubs, mask))


def record(chi, mask, stubs, payload=0):
    return m.make_record(payload, chi, stubs, mask)


class Source:
    # unique stubs, so that two fresh records share at most two layers
    def __init__(self):
        self.code = gen_cases.Code(2)
        self.count = 0

    def stubs(self):
        return self.code.next()

    def record(self, chi=0x100, mask=FULL, stubs=None):
        self.count += 1
        return record(chi, mask, stubs or self.stubs(), self.count)


def every_beat(records_by_beat):
    lanes = [[] for _ in range(LANES)]
    for beat, row in enumerate(records_by_beat):
        for lane, value in enumerate(row):
            if value is not None:
                lanes[lane].append((beat, value))
    return lanes


def random_traffic(seed, beats=300, rate=0.8, ghost_rate=0.25, share_min=3):
    rng = random.Random(seed)
    source = Source()
    lanes = [[] for _ in range(LANES)]
    history = []
    for beat in range(beats):
        for lane in range(LANES):
            if rng.random() >= rate:
                continue
            stubs = source.stubs()
            mask = gen_cases.random_mask(rng, 3, 6)
            if history and rng.random() < ghost_rate:
                target_stubs, target_mask = history[-rng.randint(1, min(len(history), 30))]
                stubs = list(target_stubs)
                mask = target_mask
            value = source.record(rng.randrange(0x40, 0x2000), mask, stubs)
            history.append((stubs, mask))
            lanes[lane].append((beat, value))
    return lanes


def group_last_seq(result):
    last = {}
    for candidate in result.candidates:
        last[candidate.group] = candidate.seq
    return last


# Prune order

def test_cross_products_and_ties():
    x = descriptor(0x100, 0b000111)
    y = descriptor(0x180, 0b001111)
    assert x.dof == 2 and y.dof == 4
    assert m.loses(x, 0x001, y, 0x102)
    assert not m.loses(y, 0x102, x, 0x001)

    equal_x = descriptor(0x100, 0b000111)
    equal_y = descriptor(0x200, 0b001111)
    assert not m.loses(equal_x, 5, equal_y, 9)
    assert m.loses(equal_y, 9, equal_x, 5)
    assert m.loses(equal_x, 9, equal_y, 5)

    big = descriptor(0xFFFF, FULL)
    bigger = descriptor(0xFFFE, FULL)
    assert m.loses(big, 0, bigger, 1)
    near = descriptor(0xBFFF, 0b011111)
    assert 0xFFFF * 6 == 0x5FFFA and 0xBFFF * 8 == 0x5FFF8
    assert m.loses(big, 0, near, 1) and not m.loses(near, 1, big, 0)


def test_dof_zero_rule():
    zero = descriptor(0, 0b000011)
    two = descriptor(0xFFFF, 0b000111)
    empty = descriptor(0, 0)
    assert zero.dof == 0 and empty.dof == 0 and empty.layer == 0
    assert m.loses(zero, 0, two, 0x3FF)
    assert not m.loses(two, 0x3FF, zero, 0)
    assert m.loses(zero, 7, empty, 3) and not m.loses(empty, 3, zero, 7)
    assert m.loses(empty, 8, zero, 7)


def make_candidate(seq, bank, row, value):
    candidate = m.Candidate(seq, bank, 0, 0, bank, value)
    candidate.row = row
    return candidate


def triple_records(stubs):
    return [record(0x50, 0b000111, stubs), record(0x00, 0b000011, stubs),
            record(0x10, 0b000111, stubs)]


def test_dof_zero_triple_in_one_group():
    settings = Settings(share_min=2)
    triple = [make_candidate(i, i, 0, value) for i, value in enumerate(triple_records([9] * 6))]
    losers, pairs = m.resolve(triple, [], settings)
    assert losers == {triple[0], triple[1]}
    assert len(pairs) == 3


@pytest.mark.parametrize("split", [(0, 0, 0), (0, 0, 1), (0, 1, 1), (0, 1, 2), (0, 1, 3)])
@pytest.mark.parametrize("order", [(0, 1, 2), (2, 1, 0), (1, 2, 0)])
def test_dof_zero_triple_split(split, order):
    source = Source()
    members = triple_records(source.stubs())
    beats = [[source.record(mask=0b110000) for _ in range(LANES)] for _ in range(8)]
    for position, member in enumerate(order):
        beats[split[position]][member] = members[member]
    result = m.simulate(every_beat(beats), settings=Settings(share_min=2))
    found = {c.record: c for c in result.candidates}
    states = [found[value].state for value in members]
    assert found[members[0]].tag < found[members[1]].tag < found[members[2]].tag
    assert states[0] == "pruned" and states[1] == "pruned" and states[2] != "pruned"


def test_share_min_edges():
    base = descriptor(0x100, FULL, (1, 2, 3, 4, 5, 6))
    three = descriptor(0x100, FULL, (1, 2, 3, 9, 9, 9))
    hidden = descriptor(0x100, 0b000111, (1, 2, 3, 4, 5, 6))
    assert m.shared_layers(base, three) == 3
    assert m.is_duplicate(base, three, 3) and not m.is_duplicate(base, three, 4)
    assert m.shared_layers(base, hidden) == 3
    assert m.shared_layers(base, base) == 6
    assert m.is_duplicate(base, base, 6) and not m.is_duplicate(base, base, 7)
    empty = descriptor(0, 0)
    assert m.is_duplicate(empty, base, 0) and not m.is_duplicate(empty, empty, 1)


def test_cut_rule():
    cuts = Settings(cuts=(0, 0xFFFF, 0x1234, 1, 0x8000, 0xFFFE))
    assert not m.is_cut(descriptor(0, 0), cuts)
    assert m.is_cut(descriptor(1, 0), cuts)
    assert not m.is_cut(descriptor(0xFFFF, 0b000010), cuts)
    assert not m.is_cut(descriptor(0x1234, 0b000100), cuts)
    assert m.is_cut(descriptor(0x1235, 0b000111), cuts)
    assert m.is_cut(descriptor(0xFFFF, 0b100000), cuts)
    assert not m.is_cut(descriptor(0xFFFE, 0b100001), cuts)


@pytest.mark.parametrize("chi, cut", [(2, True), (1, False)])
def test_cut_arrival_takes_no_part_in_pairs(chi, cut):
    settings = Settings(share_min=3, cuts=(0xFFFF, 0xFFFF, 0xFFFF, 1, 0x8000, 0xFFFF))
    source = Source()
    entry_stubs = source.stubs()
    entry = record(0x7000, 0b011011, entry_stubs)
    arrival = record(chi, 0b001011, entry_stubs, 1)
    beats = [[entry, source.record(mask=0b110000), None, None], [None, arrival, None, None]]
    result = m.simulate(every_beat(beats), settings=settings)
    found = {c.record: c for c in result.candidates}
    assert found[arrival].cut == cut
    assert (found[entry].state == "pruned") != cut
    assert result.counters["cut"] == int(cut)
    assert result.counters["duplicate"] == int(not cut)


# Window rule, pointer and admission

@pytest.mark.parametrize("window", [8, 16, 24])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_window_rule_without_full_bank(window, seed):
    result = m.simulate(random_traffic(seed, rate=random.Random(seed).uniform(0.3, 1.0)),
                        window=window)
    assert all(t.k == 0 for t in result.trace)
    last = group_last_seq(result)
    evicted = [c for c in result.candidates if c.evict_cycle is not None and not c.drained]
    assert evicted
    for candidate in evicted:
        group = (candidate.evict_cycle - 3) // 2
        assert last[group] - candidate.seq >= window


def test_window_rule_with_one_full_bank():
    lanes = random_traffic(7, beats=420, rate=1.0, ghost_rate=0.1)
    ready = gen_cases.ready_words(700, stalls=[(0, 20, 700)])
    result = m.simulate(lanes, ready)
    single = {t.beat for t in result.trace if t.k == 1}
    assert len(single) > 40 and all(t.k <= 1 for t in result.trace)
    last = group_last_seq(result)
    spans = []
    for candidate in result.candidates:
        if candidate.evict_cycle is None or candidate.drained:
            continue
        group = (candidate.evict_cycle - 3) // 2
        spans.append((last[group] - candidate.seq, group in single))
    assert min(span for span, _ in spans) >= 12
    assert any(span < 16 for span, during in spans if during)


@pytest.mark.parametrize("pattern", ["random", "single", "diagonal"])
def test_four_consecutive_records_use_four_banks(pattern):
    if pattern == "random":
        lanes = random_traffic(11, rate=0.45, ghost_rate=0.0)
    else:
        source = Source()
        lanes = [[] for _ in range(LANES)]
        for beat in range(120):
            lane = 0 if pattern == "single" else (-beat) % LANES
            if pattern == "single" and beat % 2:
                continue
            lanes[lane].append((beat, source.record()))
    result = m.simulate(lanes)
    banks = [c.bank for c in result.candidates]
    assert len(banks) > 50
    for start in range(len(banks) - 3):
        assert len(set(banks[start:start + 4])) == 4


def test_two_full_banks_hold_every_in_ready_low():
    lanes = random_traffic(5, beats=420, rate=1.0, ghost_rate=0.0)
    ready = gen_cases.ready_words(1200, stalls=[(1, 0, 1000), (2, 24, 1100)])
    result = m.simulate(lanes, ready)
    refused = [t for t in result.trace if t.k >= 2]
    single = [t for t in result.trace if t.k == 1]
    assert len(refused) > 20 and len(single) > 5
    assert all(t.in_ready == 0 and t.accepted == 0 for t in refused)
    assert all(bin(t.in_ready).count("1") == 3 for t in single)
    held = [next(lane for lane in range(LANES) if not t.in_ready >> lane & 1) for t in single]
    assert held[:8] == [0, 1, 2, 3, 0, 1, 2, 3]
    for trace in single:
        assert not any(c.group == trace.beat and trace.full >> c.bank & 1
                       for c in result.candidates)


# Store

def test_free_queue_order_and_timing():
    source = Source()
    beats = [[source.record(0x800) for _ in range(LANES)] for _ in range(12)]
    entry_one = m.Descriptor(beats[1][0]).stubs
    entry_three = m.Descriptor(beats[3][0]).stubs
    killer = list(entry_one[:3]) + list(entry_three[3:])
    beats[4][0] = record(0x400, FULL, killer, 100)
    beats[4][1] = record(0x200, FULL, killer, 101)
    result = m.simulate(every_beat(beats), settings=Settings(share_min=3))
    bank0 = [(cycle, kind, row) for cycle, kind, bank, row in result.events if bank == 0]
    assert [(c, r) for c, k, r in bank0 if k == "push"] == [(11, 1), (11, 3), (11, 4)]
    assert [(c, r) for c, k, r in bank0 if k == "pop"] == [(12, 1), (14, 3), (16, 4)]
    allocations = [(c, r) for c, k, r in bank0 if k == "allocate"]
    assert allocations[5:10] == [(11, 5), (13, 6), (15, 1), (17, 3), (19, 4)]
    assert not any(kind == "evict" and cycle < 17 for cycle, kind, _ in bank0)


def replay_banks(result):
    # rebuild free and waiting sets from the event log and check each step
    free = [set(range(m.ROWS)) for _ in range(m.BANKS)]
    waiting = [set() for _ in range(m.BANKS)]
    freed_at = {}
    last = [m.ROWS - 1] * m.BANKS
    for cycle, kind, bank, row in result.events:
        if kind == "allocate":
            assert row in free[bank]
            assert cycle >= freed_at.get((bank, row), -10) + 3
            free[bank].discard(row)
        elif kind in ("pop", "send_free"):
            assert row not in free[bank] and row not in waiting[bank]
            free[bank].add(row)
            freed_at[(bank, row)] = cycle
        elif kind == "evict":
            assert row not in free[bank] and row not in waiting[bank]
            waiting[bank].add(row)
        elif kind == "pick":
            above = [r for r in waiting[bank] if r > last[bank]]
            assert row == min(above or waiting[bank])
            waiting[bank].discard(row)
            last[bank] = row
        assert not free[bank] & waiting[bank]
    return free, waiting


@pytest.mark.parametrize("seed", [21, 22])
def test_store_rules_under_stalls(seed):
    rng = random.Random(seed)
    lanes = random_traffic(seed, beats=500, rate=0.9)
    stalls = [(rng.randrange(LANES), rng.randrange(200), 0) for _ in range(3)]
    stalls = [(lane, first, first + rng.randint(100, 600)) for lane, first, _ in stalls]
    ready = gen_cases.ready_words(1200, rng, 0.2, stalls)
    result = m.simulate(lanes, ready)
    free, waiting = replay_banks(result)
    assert all(not rows for rows in waiting)
    assert result.counters["sent"] == len(result.transfers)
    assert (result.counters["accepted"] == result.counters["sent"] + result.counters["cut"]
            + result.counters["duplicate"])
    picks = [(bank, row) for _, kind, bank, row in result.events if kind == "pick"]
    wraps = 0
    for bank in range(m.BANKS):
        rows = [row for b, row in picks if b == bank]
        wraps += sum(1 for a, b in zip(rows, rows[1:]) if b < a)
    assert wraps > 0


def test_invariant_check_fires():
    simulation = m.Simulation([[]])
    simulation.check(0)
    simulation.banks[2].waiting = 1 << 17
    with pytest.raises(m.ModelError, match="free and waiting"):
        simulation.check(0)


def test_single_record_timeline():
    value = record(0x100, FULL, (1, 2, 3, 4, 5, 6))
    result = m.simulate([[(0, value)]])
    assert result.events == [(1, "allocate", 0, 0), (67, "evict", 0, 0), (68, "pick", 0, 0),
                             (70, "send_free", 0, 0)]
    assert [(lane, cycle) for lane, cycle, _ in result.transfers] == [(0, 71)]
    assert result.last_cycle == 71


def test_send_latency_with_ready_lanes():
    result = m.simulate(random_traffic(31, beats=400, rate=1.0))
    latencies = {cycle - c.evict_cycle for _, cycle, c in result.transfers}
    assert latencies == {4}
    assert all(cycle % 2 == 1 for _, cycle, _ in result.transfers)


def test_stalled_lanes_delay_sends():
    lanes = random_traffic(41, beats=300, rate=1.0)
    rng = random.Random(41)
    ready = [rng.choice([0x0, 0xF, 0x5]) for _ in range(600)]
    result = m.simulate(lanes, ready)
    latencies = [cycle - c.evict_cycle for _, cycle, c in result.transfers]
    assert min(latencies) == 4 and max(latencies) > 5


# Drain

def drain_run(drain_idle, gap, ready=()):
    source = Source()
    lanes = [[] for _ in range(LANES)]
    for beat in list(range(10)) + [10 + gap]:
        for lane in range(LANES):
            lanes[lane].append((beat, source.record()))
    return m.simulate(lanes, ready, Settings(drain_idle=drain_idle))


def test_drain_starts_after_drain_idle_beats():
    result = drain_run(6, 12)
    drain_beats = [t.beat for t in result.trace if t.drain]
    assert drain_beats[:6] == [15, 16, 17, 18, 19, 20]
    evictions = sorted(c.evict_cycle for c in result.candidates if c.drained and c.group < 10)
    assert evictions == [cycle for beat in (15, 16, 17, 18) for cycle in [2 * beat + 3] * 4]
    assert result.trace[22].occupancy == 0


def test_record_stops_the_drain():
    result = drain_run(6, 7)
    drained = [c for c in result.candidates if c.drained and c.evict_cycle < 2 * 17 + 3]
    assert sorted(c.evict_cycle for c in drained) == [33] * 4 + [35] * 4
    assert result.trace[17].occupancy == 16 - 4
    assert not result.trace[17].drain


def test_drain_idle_zero_disables_the_drain():
    result = drain_run(0, 100)
    assert not any(t.drain for t in result.trace)
    assert sum(len(column) for column in result.columns) == 16
    assert result.counters["sent"] == 44 - 16


def test_refused_beats_do_not_count():
    source = Source()
    lanes = [[(beat, source.record()) for beat in range(300)] for _ in range(LANES)]
    probe = m.simulate(lanes, gen_cases.ready_words(4000, stalls=[(1, 0, 4000), (2, 0, 4000)]))
    refusal = next(t.beat for t in probe.trace if t.k >= 2)
    lanes = [[(b, v) for b, v in lane if b < refusal] for lane in lanes]
    release = 2 * (refusal + 40)
    result = m.simulate(lanes, gen_cases.ready_words(release, stalls=[(1, 0, release),
                                                                      (2, 0, release)]),
                        Settings(drain_idle=8))
    refused = [t for t in result.trace if t.in_ready == 0 and t.beat >= refusal]
    assert len(refused) >= 40
    assert all(t.idle == 0 and not t.drain for t in refused[:40])
    recovered = next(t.beat for t in result.trace if t.beat > refusal and t.in_ready)
    first_drain = next(t.beat for t in result.trace if t.drain)
    assert first_drain == recovered + 7


def test_valid_while_refused_resets_idle():
    source = Source()
    lanes = [[(beat, source.record()) for beat in range(320)] for _ in range(LANES)]
    ready = gen_cases.ready_words(900, stalls=[(1, 0, 900), (2, 0, 900)])
    result = m.simulate(lanes, ready, Settings(drain_idle=4))
    refused = [t for t in result.trace if t.k >= 2]
    assert refused and all(t.valid and t.idle == 0 and not t.drain for t in refused)


# Settings

def test_settings_take_effect_at_the_given_beat():
    source = Source()
    beats = [[source.record(0x3000) for _ in range(LANES)] for _ in range(10)]
    second = Settings(cuts=(0x2000,) * 6)
    result = m.simulate(every_beat(beats), changes=[(5, second)])
    cut_groups = sorted({c.group for c in result.candidates if c.cut})
    assert cut_groups == [5, 6, 7, 8, 9]


# Case files

def parse_case(directory):
    config = [int(line, 16) for line in (directory / "config.hex").read_text().split()]
    in_lines = (directory / "in.hex").read_text().split()
    out_lines = (directory / "out.hex").read_text().split()
    ready = [int(line, 16) for line in (directory / "ready.hex").read_text().split()]
    assert len(config) == gen_cases.CONFIG_WORDS
    assert all(len(line) == 84 for line in in_lines)
    assert all(len(line) == 82 for line in out_lines)
    assert len(in_lines) == config[0] and len(out_lines) == config[1] and len(ready) == config[2]
    lanes = [[] for _ in range(LANES)]
    for line in in_lines:
        word = int(line, 16)
        assert word & 0xFF == 0
        lanes[word >> 328].append((word >> 296 & 0xFFFFFFFF, word >> 264 & 0xFFFFFFFF,
                                   word >> 8 & ((1 << 256) - 1)))
    outputs = []
    for line in out_lines:
        word = int(line, 16)
        outputs.append((word >> 320, word >> 288 & 0xFFFFFFFF, word >> 256 & 0xFFFFFFFF,
                        word & ((1 << 256) - 1)))
    return config, lanes, ready, outputs


def test_case_set_is_complete():
    names = {path.name for path in CASES.iterdir() if path.is_dir()}
    assert set(EXPECTED_CASES) <= names
    assert (CASES / "README.rst").read_text().startswith(".. Generated by model/gen_cases.py")


@pytest.mark.parametrize("name", EXPECTED_CASES + ["drain_one", "drain_max"])
def test_case_files_replay(name):
    config, lanes, ready, outputs = parse_case(CASES / name)
    settings = Settings(config[3], config[4], tuple(config[5:11]))
    changes = ()
    if config[19]:
        changes = [(config[19], Settings(config[20], config[21], tuple(config[22:28])))]
    result = m.simulate([[(present, value) for present, _, value in lane] for lane in lanes],
                        ready, settings, changes, gen_cases.rtl_window())
    for lane, records in enumerate(lanes):
        assert [accept for _, accept, _ in records] == result.accept_beats[lane]
    assert outputs == [(lane, cycle, c.evict_cycle, c.record)
                       for lane, cycle, c in sorted(result.transfers, key=lambda t: (t[1], t[0]))]
    counters = result.counters
    assert config[11:15] == [counters["accepted"], counters["cut"], counters["duplicate"],
                             counters["sent"]]
    assert config[15] == result.last_cycle
    assert all(cycle <= config[15] for _, cycle, _, _ in outputs)
    if name == "workload":
        assert config[16] > 0 and config[17:19] == [16, 749]
    if name == "ring_traffic":
        assert config[28] >= 24


def test_gen_cases_reproducible(tmp_path):
    runs = []
    for index in range(2):
        out = tmp_path / f"run{index}"
        runs.append((out, subprocess.Popen([sys.executable, str(HERE / "gen_cases.py"),
                                            "--out", str(out)],
                                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT)))
    for out, process in runs:
        log, _ = process.communicate(timeout=120)
        assert process.returncode == 0, log.decode()
    first, second = runs[0][0], runs[1][0]
    for reference in (second, CASES):
        comparison = filecmp.dircmp(first, reference)
        assert not comparison.left_only and not comparison.right_only
        assert not comparison.diff_files
        for name in comparison.common_dirs:
            sub = filecmp.dircmp(first / name, reference / name)
            assert not sub.left_only and not sub.right_only and not sub.diff_files, name
            files = sorted(path.name for path in (first / name).iterdir())
            match, mismatch, errors = filecmp.cmpfiles(first / name, reference / name, files,
                                                       shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)
        match, mismatch, errors = filecmp.cmpfiles(first, reference, ["README.rst"],
                                                   shallow=False)
        assert not mismatch and not errors
