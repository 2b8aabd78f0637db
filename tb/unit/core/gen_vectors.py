#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : record streams and expected lane traffic for tb_core
# ============================================================================

import argparse
import math
import pathlib
import random
import sys
from dataclasses import dataclass, field

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

from builder_bound import event_bound                                         # noqa: E402

from rouen_model.event import select                                          # noqa: E402
from rouen_model.formats import (NO_STUB, candidate_stubs, candidate_track,   # noqa: E402
                                 header_word, make_track, pack_candidate,
                                 track_fields, track_output_word)
from rouen_model.generator import SOURCE_STARTS, generate_event               # noqa: E402
from rouen_model.graph import build_graph, stub_bank                          # noqa: E402
from rouen_model.network import edge_inputs, node_inputs                      # noqa: E402

GENERATOR = "tb/unit/core/gen_vectors.py"

EVENT_SPACING = 150     # core_clk cycles between event starts (2 us at 75 MHz)
WINDOW_CLOSE  = 128     # END record after its START (171 link_clk cycles)
SWEEP_CYCLES  = 1024

KIND_RECORD = 1
KIND_RESET  = 2

START, CAND, END, MARK = 0, 1, 2, 3
MARK_FLAG = 1 << 149
MARK_LAG  = 9           # core_clk cycles from the cause of a MARK to the core input
SLICE_LAG = 6           # a record reaches the builder at most 6 cycles after the core input
FORMER_COPY = 18        # the former is free 18 cycles after the graph is taken


# ============================================================================
# Events
# ============================================================================
@dataclass
class Event:
    number: int
    cands: dict
    threshold: int = 128
    bank: int = 0
    present: int = 0xFF
    late: int = 0
    lost: int = 0
    error: int = 0
    truncation: int = 0
    start: int = 0
    arrival: list = field(default_factory=list)     # (offset, slot) in arrival order
    end_offset: int = WINDOW_CLOSE
    marks: list = field(default_factory=list)       # (offset, slot mask), cumulative
    epoch: int = 0
    optional: bool = False

    @property
    def lane(self):
        return self.number % 4


def score_of(cand):
    """The engine stand-in scores a slot with the low byte of x0."""
    return node_inputs(cand)[0] & 0xFF


def pack_inputs(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * i)
    return word


def info_bundle(event, graph):
    return (event.number & 0xFFFF
            | event.bank << 16
            | event.threshold << 17
            | event.present << 25
            | event.late << 33
            | event.lost << 41
            | event.error << 49
            | int(graph.overflow) << 57
            | event.truncation << 58
            | int(graph.lookup_cut) << 59)


# ============================================================================
# Arrival timing
# ============================================================================
def spread_arrival(rng, slots, first=2, last=WINDOW_CLOSE - 2):
    """Slots in a shuffled order, at distinct cycles inside the window."""
    order = list(slots)
    rng.shuffle(order)
    if not order:
        return []
    times = sorted(rng.sample(range(first, last), len(order)))
    return list(zip(times, order))


def link_arrival(slots, starts=SOURCE_STARTS, skew=0):
    """Slots at the cycle their last symbol arrives, source s starting starts[s] symbols late."""
    timed = []
    for slot in slots:
        source, position = slot % 8, slot // 8
        symbol = starts[source] + skew + 9 + 6 * position
        timed.append((int(symbol * 2.5 * 0.75) + 1, slot))
    timed.sort()
    result, last = [], 0
    for time, slot in timed:
        time = max(time, last + 1)
        result.append((time, slot))
        last = time
    return result


# ============================================================================
# Candidate construction
# ============================================================================
class Maker:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.used = set()

    def fresh_stub(self, bank=None):
        while True:
            stub = self.rng.randrange(NO_STUB)
            if stub in self.used or (bank is not None and stub_bank(stub) != bank):
                continue
            self.used.add(stub)
            return stub

    def track(self, score=None, **fields):
        rng = self.rng
        values = dict(invpt=rng.randint(-2048, 2047), phi0=rng.randint(0, 4095),
                      tanl=rng.randint(-2048, 2047), z0=rng.randint(-2048, 2047),
                      chi2=rng.randint(0, 15), quality=rng.randint(0, 15))
        values.update(fields)
        if score is not None:
            values["invpt"] = (values["invpt"] & ~0xFF) | score
            if values["invpt"] > 2047:
                values["invpt"] -= 4096
        return make_track(**values)

    def candidate(self, stubs, score=None, **fields):
        return pack_candidate(list(stubs), self.track(score, **fields), reserved=self.rng.randrange(16))

    def with_edges(self, targets, slots):
        """Each slot in turn takes stubs owned by as many distinct earlier slots as its target."""
        owner_of, cands = {}, {}
        for slot, target in zip(slots, targets):
            owners = {}
            for stub, owner in owner_of.items():
                owners.setdefault(owner, stub)
            chosen = self.rng.sample(sorted(owners), min(target, len(owners), 6))
            stubs = [owners[owner] for owner in chosen]
            stubs += [self.fresh_stub() for _ in range(6 - len(stubs))]
            self.rng.shuffle(stubs)
            cands[slot] = self.candidate(stubs)
            for stub in stubs:
                owner_of[stub] = slot
        return cands


def three_way(maker):
    """Spec 5.3: A (slot 2) and C (slot 10) share six stubs, B (slot 3) five of them."""
    shared = [maker.fresh_stub() for _ in range(6)]
    cands = {
        2: maker.candidate(shared),
        3: maker.candidate(shared[:5] + [maker.fresh_stub()]),
        10: maker.candidate(shared),
    }
    for slot in (0, 17, 33, 50):
        cands[slot] = maker.candidate([maker.fresh_stub() for _ in range(6)])
    return cands


def edge_target(maker, count, slots=range(64)):
    """An event whose found edges total exactly count."""
    slots = list(slots)
    for _ in range(1000):
        targets = [0] + [maker.rng.randint(0, 6) for _ in slots[1:]]
        total = sum(min(t, i) for i, t in enumerate(targets))
        if total < count:
            continue
        excess = total - count
        for i in reversed(range(1, len(targets))):
            take = min(excess, min(targets[i], i))
            targets[i] -= take
            excess -= take
        cands = maker.with_edges(targets, slots)
        if build_graph(cands).found_edges == count:
            return cands
    raise RuntimeError(f"no event with {count} edges")


def awkward(maker):
    """Repeated stubs inside a candidate, missing stubs, a candidate without stubs."""
    a, b, c = maker.fresh_stub(), maker.fresh_stub(), maker.fresh_stub()
    return {
        1: maker.candidate([a, a, b, NO_STUB, c, a]),
        4: maker.candidate([NO_STUB] * 6),
        9: maker.candidate([b, NO_STUB, NO_STUB, c, c, NO_STUB]),
        12: maker.candidate([maker.fresh_stub(), b, b, b, NO_STUB, a]),
        63: maker.candidate([c, a, b, c, a, b]),
        40: maker.candidate([NO_STUB, NO_STUB, NO_STUB, NO_STUB, NO_STUB, a]),
    }


def label_chains(maker):
    """Back-to-back merges: X takes two components, the next slot's first edge reaches the second."""
    cands = {}
    for base in (0, 16, 32, 48):
        a, b, c = maker.fresh_stub(), maker.fresh_stub(), maker.fresh_stub()
        fresh = [maker.fresh_stub() for _ in range(12)]
        cands[base + 2] = maker.candidate([a] + fresh[0:5])
        cands[base + 5] = maker.candidate([b, c] + fresh[5:9])
        cands[base + 9] = maker.candidate([a, b] + [maker.fresh_stub() for _ in range(4)])
        cands[base + 10] = maker.candidate([c] + fresh[9:12] + [maker.fresh_stub() for _ in range(2)])
    return cands


def one_bank(maker):
    """Every stub in bank 0; chains of shared stubs so that edges form before the cut."""
    cands, pool = {}, [maker.fresh_stub(bank=0) for _ in range(40)]
    for slot in range(64):
        stubs = [maker.rng.choice(pool) if maker.rng.random() < 0.3 else maker.fresh_stub(bank=0)
                 for _ in range(6)]
        cands[slot] = maker.candidate(stubs)
    return cands


def budget_edge(maker):
    """Bank 0 takes its 96th lookup on a shared stub and drops a shared 97th."""
    zero = [[maker.fresh_stub(bank=0) for _ in range(6)] for _ in range(15)]
    cands = {slot: maker.candidate(stubs) for slot, stubs in enumerate(zero)}
    cands[15] = maker.candidate([maker.fresh_stub(bank=0) for _ in range(5)] + [zero[2][3]])
    cands[16] = maker.candidate([zero[0][1], maker.fresh_stub(bank=3), zero[1][4]] +
                                [maker.fresh_stub(bank=3) for _ in range(3)])
    cands[17] = maker.candidate([maker.fresh_stub(bank=5) for _ in range(5)] + [cands[16] >> 14 & 0x3FFF])
    return cands


def stretches(maker, banks=(0, 1, 2, 3), length=16):
    """Runs of slots whose six stubs all fall in one bank, a different bank per run."""
    cands = {}
    for run, bank in enumerate(banks):
        for slot in range(run * length, (run + 1) * length):
            cands[slot] = maker.candidate([maker.fresh_stub(bank=bank) for _ in range(6)])
    return cands


def backlog(maker):
    """A slow bank at the low slots while the other banks finish the rest far ahead."""
    cands = {slot: maker.candidate([maker.fresh_stub(bank=0) for _ in range(6)]) for slot in range(16)}
    for slot in range(16, 64):
        cands[slot] = maker.candidate([maker.fresh_stub(bank=1 + (slot + k) % 7) for k in range(6)])
    return cands


def rotating(maker):
    """Each slot's six stubs in one bank, the bank stepping with the slot."""
    return {slot: maker.candidate([maker.fresh_stub(bank=slot % 8) for _ in range(6)])
            for slot in range(64)}


def worst_bank(maker):
    """Every stub of every candidate in bank 0, shared within the budget so that edges form."""
    cands, pool = {}, []
    for slot in range(64):
        stubs = []
        for k in range(6):
            if pool and slot < 16 and k < 3:
                stubs.append(maker.rng.choice(pool))
            else:
                stubs.append(maker.fresh_stub(bank=0))
        pool.extend(stubs)
        cands[slot] = maker.candidate(stubs)
    return cands


def one_block(maker):
    """Six distinct stubs of one block per candidate, the block stepping with the slot."""
    cands = {}
    for slot in range(64):
        bank, half = slot % 8, (slot // 8) % 2
        stubs = []
        while len(stubs) < 6:
            stub = maker.fresh_stub(bank=bank)
            if (stub >> 3) & 1 == half:
                stubs.append(stub)
            else:
                maker.used.discard(stub)
        cands[slot] = maker.candidate(stubs)
    return cands


def chained_merge(maker):
    """Slots 0 to 31 share nothing, slot 32 + k shares one stub with slot k and one with k + 1."""
    stubs = {slot: [maker.fresh_stub() for _ in range(6)] for slot in range(32)}
    for k in range(32):
        stubs[32 + k] = [stubs[k][0], stubs[k + 1][1]] + [maker.fresh_stub() for _ in range(4)]
    return {slot: maker.candidate(row) for slot, row in stubs.items()}


def late_edges(maker, one_bank=False, first=40):
    """Slots below first without an edge, every later slot with six edges."""
    cands, rows = {}, {}
    for slot in range(first):
        bank = slot % 8 if one_bank else None
        rows[slot] = [maker.fresh_stub(bank=bank) for _ in range(6)]
    for slot in range(first, 64):
        owners = maker.rng.sample(range(first), 6)
        rows[slot] = [rows[owner][maker.rng.randrange(6)] for owner in owners]
    return {slot: maker.candidate(row) for slot, row in rows.items()}


def realistic(seed):
    return {slot: cand.packed() for slot, cand in generate_event(seed).slots().items()}


def groups(maker, layout, scores):
    """Candidates grouped by shared stubs; layout lists the slots of each component."""
    cands = {}
    for component in layout:
        shared = maker.fresh_stub()
        for slot in component:
            stubs = [shared] + [maker.fresh_stub() for _ in range(5)]
            cands[slot] = maker.candidate(stubs, score=scores[slot])
    return cands


# ============================================================================
# Expected traffic
# ============================================================================
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.stimulus = []
        self.streams = {(kind, lane): [] for kind in ("nodes", "edges", "graphs", "results", "bounds")
                        for lane in range(4)}
        self.former_free = {0: -1e9, 1: -1e9}
        self.summary = []
        self.plusargs = []
        self.results = True

    def add_event(self, event, arrival=None):
        if arrival is None:
            arrival = spread_arrival(self.rng, sorted(event.cands))
        event.arrival = arrival
        t0 = event.start
        self.record(t0, START, event.number & 0xFFFF | event.bank << 16 | event.threshold << 17)
        for offset, slot in arrival:
            self.record(t0 + offset, CAND, event.cands[slot] | slot << 144)
        for offset, mask in event.marks:
            self.record(t0 + offset, MARK, MARK_FLAG | mask)
        self.record(t0 + event.end_offset, END,
                    event.present | event.late << 8 | event.lost << 16 | event.error << 24
                    | event.truncation << 32)
        self.expect(event)
        self.expect_bounds(event)

    def expect_bounds(self, event):
        """Graph done and last edge from START and from END, by the bound of the specification."""
        cands = event.cands
        graph = build_graph(cands)
        queued = [(offset, [slot], False) for offset, slot in event.arrival]
        queued += [(offset, [slot for slot in range(64) if mask >> slot & 1], True) for offset, mask in event.marks]
        queued.sort(key=lambda item: item[0])
        records = [(event.start + offset + SLICE_LAG, slots, is_mark) for offset, slots, is_mark in queued]
        costs = {}
        for slot, cand in cands.items():
            distinct = len({stub for stub in candidate_stubs(cand) if stub != NO_STUB})
            costs[slot] = max(1, (distinct + 1) // 2)
        later = {slot: sum(1 for _, high, _ in graph.edges if high >= slot) for slot in cands}
        end = event.start + event.end_offset + SLICE_LAG
        pair = event.lane % 2
        graph_done, last_edge = event_bound(records, end, costs, later, self.former_free[pair])
        self.former_free[pair] = graph_done + FORMER_COPY
        start, end = event.start, event.start + event.end_offset
        values = [math.ceil(graph_done - start), math.ceil(last_edge - start),
                  math.ceil(graph_done - end), math.ceil(last_edge - end)]
        payload = 0
        for value in values:
            payload = payload << 12 | max(0, min(value, 4095))
        self.entry("bounds", event.lane, event, payload)

    def record(self, time, kind, data):
        self.stimulus.append((time, KIND_RECORD, kind, data))

    def reset(self, time, cycles):
        self.stimulus.append((time, KIND_RESET, 0, cycles))

    def entry(self, stream, lane, event, payload):
        self.streams[(stream, lane)].append((event.epoch, event.optional, payload))

    def expect(self, event):
        cands, lane = event.cands, event.lane
        graph = build_graph(cands)

        for _, slot in event.arrival:
            self.entry("nodes", lane, event, slot << 96 | pack_inputs(node_inputs(cands[slot])))
        for number, (low, high, count) in enumerate(graph.edges):
            f = pack_inputs(edge_inputs(cands[low], cands[high], count))
            self.entry("edges", lane, event, number << 60 | low << 54 | high << 48 | f)

        labels = 0
        for slot in range(64):
            labels |= graph.labels.get(slot, slot) << (6 * slot)
        self.entry("graphs", lane, event,
                   info_bundle(event, graph) << 456 | len(graph.edges) << 448
                   | graph.node_mask() << 384 | labels)

        scores = {slot: score_of(cand) for slot, cand in cands.items()}
        kept = select(scores, graph.labels, event.threshold)
        self.summary.append(f"event {event.number:5d} lane {lane} nodes {len(cands):2d} "
                            f"found {graph.found_edges:3d} kept edges {len(graph.edges):3d} "
                            f"overflow {int(graph.overflow)} cut {int(graph.lookup_cut)} "
                            f"bank loads {graph.bank_loads} tracks {len(kept)}")
        if not self.results:
            return

        words = [header_word(event.number, len(kept), bank=event.bank, present=event.present,
                             late=event.late, lost=event.lost, error=event.error,
                             overflow=graph.overflow, truncation=event.truncation,
                             lookup_cut=graph.lookup_cut)]
        words += [track_output_word(candidate_track(cands[slot]), scores[slot]) for slot in kept]
        for index, word in enumerate(words):
            self.entry("results", lane, event, index << 81 | (event.number & 0xFFFF) << 64 | word)
        self.entry("results", lane, event, 1 << 88 | (event.number & 0xFFFF) << 64)

    def write(self, folder):
        folder = pathlib.Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        lines = []
        for time, kind, rec_type, data in sorted(self.stimulus, key=lambda item: item[0]):
            word = 1 << 179 | time << 155 | kind << 152 | rec_type << 150 | data
            lines.append(f"{word:045x}")
        write_lines(folder / "stimulus.hex", lines)
        widths = {"nodes": 128, "edges": 128, "graphs": 528, "results": 128, "bounds": 64}
        for (stream, lane), entries in self.streams.items():
            width = widths[stream]
            lines = []
            for epoch, optional, payload in entries:
                word = 1 << (width - 1) | epoch << (width - 5) | int(optional) << (width - 6) | payload
                lines.append(f"{word:0{width // 4}x}")
            write_lines(folder / f"{stream}_{lane}.hex", lines)
        write_lines(folder / "summary.txt", self.summary, comment="#")
        write_lines(folder / "plusargs.txt", self.plusargs, comment="#")


def write_lines(path, lines, comment="//"):
    text = f"{comment} generated by {GENERATOR}, do not edit\n" + "".join(line + "\n" for line in lines)
    path.write_text(text)


# ============================================================================
# Cases
# ============================================================================
def schedule(events, first=0, spacing=EVENT_SPACING):
    for k, event in enumerate(events):
        event.start = first + k * spacing


def masks(rng, event):
    event.present = rng.randrange(256)
    event.late = rng.randrange(256)
    event.lost = rng.randrange(256)
    event.error = rng.randrange(256)
    event.truncation = rng.randrange(2)
    event.bank = rng.randrange(2)
    event.threshold = rng.randrange(256)


def case_graph():
    case = Case("graph", 11)
    maker = Maker(101)
    bodies = [three_way(maker), realistic(7), edge_target(maker, 128), edge_target(maker, 129),
              awkward(maker), {}, {21: maker.candidate([maker.fresh_stub() for _ in range(6)])},
              maker.with_edges([6] * 64, range(64)), realistic(8), edge_target(maker, 127),
              label_chains(maker)]
    events = [Event(number=k, cands=body) for k, body in enumerate(bodies)]
    schedule(events, first=SWEEP_CYCLES + 20)
    for event in events:
        masks(case.rng, event)
        case.add_event(event)
    return case


def case_lookup():
    case = Case("lookup", 12)
    maker = Maker(102)
    bodies = [one_bank(maker), stretches(maker), rotating(maker), stretches(maker, banks=(5, 6), length=32),
              budget_edge(maker), backlog(maker)]
    events = [Event(number=100 + k, cands=body) for k, body in enumerate(bodies)]
    schedule(events, first=SWEEP_CYCLES + 20)
    for event in events:
        masks(case.rng, event)
        case.add_event(event)
    return case


def case_arbitration():
    case = Case("arbitration", 13)
    maker = Maker(103)
    scores = {slot: maker.rng.randrange(256) for slot in range(64)}

    # Ties inside components, the winner at a higher slot, isolated slots
    tied = dict(scores)
    tied.update({5: 100, 9: 100, 12: 90, 20: 7, 21: 200, 22: 200, 30: 150, 31: 151, 40: 0, 41: 0})
    layout = [[5, 9, 12], [20, 21, 22], [30, 31], [40, 41], [1], [2], [63], [50, 55, 60, 61]]
    events = [Event(number=200 + k, cands=groups(maker, layout, tied), threshold=threshold)
              for k, threshold in enumerate((0, 100, 101, 200, 255, 151))]

    # A single component holding every slot, and every slot alone
    chain = [list(range(64))]
    events.append(Event(number=206, cands=groups(maker, chain, scores), threshold=50))
    events.append(Event(number=207, cands=groups(maker, [[s] for s in range(64)], scores), threshold=128))
    schedule(events, first=SWEEP_CYCLES + 20)
    for event in events:
        case.add_event(event)
    return case


def case_back_to_back():
    """Events of lane 0 back to back, opposite groupings on the same slots."""
    case = Case("back_to_back", 14)
    maker = Maker(104)
    scores = {slot: maker.rng.randrange(256) for slot in range(64)}
    scores.update({19: 120, 20: 180, 33: 90, 34: 95})
    first = Event(number=300, cands=groups(maker, [[19, 20], [33], [34], [7]], scores), threshold=60)
    second = Event(number=304, cands=groups(maker, [[19], [20], [33, 34], [7]], scores), threshold=60)
    third = Event(number=308, cands=groups(maker, [[19, 20, 33, 34], [7]], scores), threshold=100)
    # The last merge of one event joins 3 and 9, and the first edge of the
    # next event on the lane has 9 as its earlier end
    shared = [maker.fresh_stub() for _ in range(2)]
    carry = {3: maker.candidate([shared[0]] + [maker.fresh_stub() for _ in range(5)]),
             9: maker.candidate([shared[0]] + [maker.fresh_stub() for _ in range(5)])}
    after = {9: maker.candidate([shared[1]] + [maker.fresh_stub() for _ in range(5)]),
             20: maker.candidate([shared[1]] + [maker.fresh_stub() for _ in range(5)])}
    fourth = Event(number=312, cands=carry, threshold=60)
    fifth = Event(number=316, cands=after, threshold=60)
    events = [first, second, third, fourth, fifth]
    for k, event in enumerate(events):
        event.start = SWEEP_CYCLES + 20 + k * (WINDOW_CLOSE + 1)
        case.add_event(event)
    return case


def case_reset():
    """A core reset while an event is being built, then an event on the same lane from clean tables."""
    case = Case("reset", 15)
    maker = Maker(105)
    before = Event(number=400, cands=realistic(21), start=SWEEP_CYCLES + 20)
    masks(case.rng, before)
    case.add_event(before)

    # The cut event owns stubs at high slots
    cut_stubs = [[maker.fresh_stub() for _ in range(6)] for _ in range(16)]
    cut = {48 + k: maker.candidate(stubs) for k, stubs in enumerate(cut_stubs)}
    cut_event = Event(number=404, cands=cut, start=before.start + 1600, optional=True)
    case.add_event(cut_event, arrival=[(2 + k, slot) for k, slot in enumerate(sorted(cut))])
    reset_at = cut_event.start + WINDOW_CLOSE + 80
    case.reset(reset_at, 8)

    # Low slots reuse those stubs; a stale entry would join them to a high slot
    clean = {k: maker.candidate(stubs) for k, stubs in enumerate(cut_stubs)}
    clean_event = Event(number=408, cands=clean, start=reset_at + 8, epoch=1)
    masks(case.rng, clean_event)
    case.add_event(clean_event)
    follow = Event(number=409, cands=realistic(22), start=clean_event.start + SWEEP_CYCLES + 200, epoch=1)
    case.add_event(follow)
    return case


def case_stream():
    """Ordinary events at the nominal rate with the link arrival order."""
    case = Case("stream", 16)
    events = []
    for k in range(24):
        cands = realistic(1000 + k)
        event = Event(number=0xFFF4 + k & 0xFFFF, cands=cands)
        masks(case.rng, event)
        events.append(event)
    schedule(events, first=SWEEP_CYCLES + 20)
    for event in events:
        case.add_event(event, arrival=link_arrival(sorted(event.cands)))
    return case


def case_late():
    """Scores later than the commit limit allows: every event is dropped without a write."""
    case = Case("late", 17)
    case.plusargs = ["+score_delay=900", "+no_bank_check"]
    case.results = False
    events = [Event(number=500 + k, cands=realistic(40 + k)) for k in range(4)]
    schedule(events, first=SWEEP_CYCLES + 20)
    for event in events:
        masks(case.rng, event)
        case.add_event(event)
    return case


def case_bounds():
    """Full events with the link arrival order, timed against the builder bounds."""
    case = Case("bounds", 18)
    case.plusargs = ["+bound_check"]
    maker = Maker(106)
    late = [16] * 8
    skewed = [0] * 7 + [16]
    plans = [
        (worst_bank(maker), late, 2),
        (edge_target(maker, 128), late, 2),
        (one_block(maker), late, 2),
        (edge_target(maker, 128), skewed, 2),
        (one_block(maker), skewed, 2),
        (chained_merge(maker), late, 2),
        (maker.with_edges([6] * 64, range(64)), list(SOURCE_STARTS), 0),
        (late_edges(maker), late, 2),
        (late_edges(maker, one_bank=True), late, 2),
    ]
    events = []
    for k, (cands, starts, skew) in enumerate(plans):
        event = Event(number=600 + k, cands=cands)
        masks(case.rng, event)
        event.start = SWEEP_CYCLES + 20 + k * EVENT_SPACING
        arrival = link_arrival(sorted(cands), starts, skew)
        event.end_offset = max(WINDOW_CLOSE, arrival[-1][0] + 2)
        case.add_event(event, arrival=arrival)
        events.append(event)
    return case


def case_bounds_adverse():
    """Edges only behind 40 or 42 candidates of six stubs: beyond the proven bound."""
    case = Case("bounds_adverse", 20)
    case.plusargs = ["+bound_check"]
    maker = Maker(109)
    skewed = [0] * 7 + [16]
    plans = [(late_edges(maker), skewed), (late_edges(maker, one_bank=True), skewed),
             (late_edges(maker, first=42), [16] * 8)]
    for k, (body, starts) in enumerate(plans):
        event = Event(number=800 + k, cands=body)
        masks(case.rng, event)
        event.start = SWEEP_CYCLES + 20 + k * EVENT_SPACING
        arrival = link_arrival(sorted(body), starts, 2)
        event.end_offset = max(WINDOW_CLOSE, arrival[-1][0] + 2)
        case.add_event(event, arrival=arrival)
    return case


def frame_marks(starts, sent, announced, absent=(), offsets=None):
    """MARK records of the collection stage for frames cut short or missing.

    A source in absent is marked at its deadline, a short announcement when
    H1 is decoded and a frame that ends short at its early EOF. The masks
    are cumulative, as the collection stage writes them.
    """
    causes = []
    for s, start in enumerate(starts):
        if s in absent:
            offset = offsets[s] if offsets else int(start * 2.5)
            causes.append((int((offset + 11) * 0.75) + 1, [8 * p + s for p in range(8)]))
            continue
        if announced[s] < 8:
            causes.append((int((start + 3) * 2.5 * 0.75) + 1, [8 * p + s for p in range(announced[s], 8)]))
        if sent[s] < min(announced[s], 8):
            eof = start + 3 + 6 * sent[s] + 1
            causes.append((int(eof * 2.5 * 0.75) + 1, [8 * p + s for p in range(sent[s], min(announced[s], 8))]))
    marks, mask = [], 0
    for time, slots in sorted(causes):
        for slot in slots:
            mask |= 1 << slot
        marks.append((time + MARK_LAG, mask))
    return marks


def case_bounds_marks():
    """Short announcements, an absent source and frames that end short, timed against the bounds."""
    case = Case("bounds_marks", 22)
    case.plusargs = ["+bound_check"]
    maker = Maker(111)
    late = [18] * 8
    skewed = [2] * 7 + [18]
    plans = [
        # sources 3 and 6 announce 2 and none
        (late, [8, 8, 8, 2, 8, 8, 0, 8], [8, 8, 8, 2, 8, 8, 0, 8], ()),
        # source 7 aligned and silent, absent from its deadline
        (late, [8] * 8, [8] * 8, (7,)),
        # source 5 announces 8 and ends after 4
        (late, [8, 8, 8, 8, 8, 4, 8, 8], [8] * 8, ()),
        # the late source of the skewed pattern announces 3
        (skewed, [8] * 7 + [3], [8] * 7 + [3], ()),
        # absent source 0, short frames and a short announcement together
        (skewed, [8, 8, 5, 8, 8, 8, 8, 6], [8, 8, 8, 8, 8, 8, 8, 6], (0,)),
    ]
    for k, (starts, sent, announced, absent) in enumerate(plans):
        slots = [8 * p + s for s in range(8) if s not in absent for p in range(min(sent[s], announced[s], 8))]
        cands = edge_target(maker, 128, slots=sorted(slots))
        event = Event(number=1000 + k, cands=cands)
        masks(case.rng, event)
        event.start = SWEEP_CYCLES + 20 + k * EVENT_SPACING
        arrival = link_arrival(sorted(cands), [start - 2 for start in starts], 2)
        event.marks = frame_marks(starts, sent, announced, absent, offsets=[int(16 * 2.5)] * 8)
        event.end_offset = max(WINDOW_CLOSE, arrival[-1][0] + 2, event.marks[-1][0] + 1)
        case.add_event(event, arrival=arrival)
    return case


def case_order():
    """One event three times with the arrival order permuted: the edges must not change."""
    case = Case("order", 19)
    maker = Maker(107)
    cands = chained_merge(maker)
    cands.update(edge_target(Maker(108), 40, slots=range(0, 64, 3)))
    orders = [link_arrival(sorted(cands)),
              [(2 + k, slot) for k, slot in enumerate(sorted(cands, reverse=True))],
              spread_arrival(case.rng, sorted(cands))]
    for k, arrival in enumerate(orders):
        event = Event(number=700 + 4 * k, cands=cands, start=SWEEP_CYCLES + 20 + 4 * k * EVENT_SPACING)
        event.end_offset = max(WINDOW_CLOSE, arrival[-1][0] + 2)
        case.add_event(event, arrival=arrival)
    return case


def case_shared():
    """Both lanes of a pair close to each other, so that one waits for the other to finish its graph."""
    case = Case("shared", 21)
    maker = Maker(110)
    heavy = [edge_target(maker, 128), label_chains(maker), edge_target(maker, 129), chained_merge(maker),
             edge_target(maker, 100), edge_target(maker, 40), label_chains(maker), edge_target(maker, 128)]
    start = SWEEP_CYCLES + 20
    number = 900
    for body in heavy:
        # A short event on the lane in between brings the partner's START forward
        for cands in (body, three_way(maker)):
            event = Event(number=number, cands=cands)
            masks(case.rng, event)
            event.start = start
            arrival = [(2 + 2 * k, slot) for k, slot in enumerate(sorted(cands))]
            event.end_offset = arrival[-1][0] + 2
            case.add_event(event, arrival=arrival)
            start += event.end_offset + 2
            number += 1
    return case


CASES = {
    "graph": case_graph,
    "lookup": case_lookup,
    "arbitration": case_arbitration,
    "back_to_back": case_back_to_back,
    "reset": case_reset,
    "stream": case_stream,
    "late": case_late,
    "bounds": case_bounds,
    "bounds_adverse": case_bounds_adverse,
    "bounds_marks": case_bounds_marks,
    "order": case_order,
    "shared": case_shared,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        case = CASES[name]()
        case.write(args.outdir)
        print(f"gen_vectors: {name}: {len(case.summary)} events")


if __name__ == "__main__":
    main()
