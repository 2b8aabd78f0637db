# ============================================================================
# event.py : event collection and the whole board function
# ============================================================================

from dataclasses import dataclass, field

from .formats import candidate_track, header_word, track_output_word
from .graph import Graph, build_graph
from .network import graph_inputs, run_network

# ============================================================================
# Sizes and window
# ============================================================================
SOURCES            = 8
LANES_PER_SOURCE   = 3
CANDS_PER_SOURCE   = 8
EVENT_SYMBOLS      = 80
WINDOW_SYMBOLS     = 69     # close 171 cycles after t0 is seen, one symbol after t0
ARRIVAL_LAG        = 1      # a symbol has arrived one symbol after it starts
MAX_SKEW           = 2
CODE_ERRORS_LOST   = 8      # code errors per lane and period that declare a source lost
FRAME_HEADER       = 3      # SOF, H0, H1
DEADLINE_CYCLES    = 11     # SOF deadline after the nominal offset, link_clk cycles


def delivered(start, index):
    """Symbol time at which frame symbol index of a frame starting at start has arrived."""
    return start + index + ARRIVAL_LAG


def in_window(time):
    return time <= WINDOW_SYMBOLS


def start_deadline(offset):
    """Latest frame start in symbols, lane skew included, for an offset register in cycles."""
    return (2 * (offset + DEADLINE_CYCLES)) // 5


# ============================================================================
# Event input
# ============================================================================
@dataclass
class SourceFrame:
    offset: int                                       # SOF of a lane without skew, symbols after t0
    candidates: list                                  # 144-bit candidates as sent
    announced: int | None = None                      # H1, None sends len(candidates)
    lane_skew: tuple = (0, 0, 0)                      # extra symbols per lane, 0 to 2
    code_errors: list = field(default_factory=list)   # (lane, frame symbol index)
    eof_missing: bool = False
    h1_mismatch: bool = False                         # lane 1 sends a different H1

    @property
    def h1(self):
        return len(self.candidates) if self.announced is None else self.announced

    @property
    def start(self):
        """SOF after lane deskew, where the latest lane counts."""
        return self.offset + max(self.lane_skew)

    @property
    def length(self):
        """Symbols per lane from SOF to EOF inclusive."""
        return FRAME_HEADER + 6 * len(self.candidates) + 1

    def check(self):
        if len(self.lane_skew) != LANES_PER_SOURCE or not all(0 <= s <= MAX_SKEW for s in self.lane_skew):
            raise ValueError(f"lane skew {self.lane_skew} outside 0..{MAX_SKEW}")
        if self.offset < 0 or self.start >= EVENT_SYMBOLS:
            raise ValueError(f"frame start {self.start} outside 0..{EVENT_SYMBOLS - 1}")
        if not 0 <= self.h1 <= 255:
            raise ValueError(f"announced count {self.h1} outside 0..255")
        for lane, index in self.code_errors:
            if not 0 <= lane < LANES_PER_SOURCE:
                raise ValueError(f"code error on lane {lane}")
            if not 1 <= index < self.length:
                raise ValueError(f"code error at frame symbol {index} is not modelled")


@dataclass
class EventInput:
    sources: list = field(default_factory=lambda: [None] * SOURCES)
    lost: int = 0
    truth: dict = field(default_factory=dict)         # (source, position) -> particle, -1 fake


@dataclass
class BankWrite:
    bank: int
    event: int                                        # starts in the middle of the period before
    weights: object
    status: str = "ok"                                # ok, or busy when refused


@dataclass
class RunSettings:
    threshold: int = 128
    offsets: list = field(default_factory=lambda: [0] * SOURCES)
    enable: int = 0xFF
    banks: dict = field(default_factory=dict)         # bank -> Weights
    activations: dict = field(default_factory=dict)   # event -> bank from that event on
    refused: dict = field(default_factory=dict)       # event -> bank of a refused activation
    writes: list = field(default_factory=list)        # BankWrite, in order

    def bank_weights(self, bank, event_number):
        """Image of a bank for an event, after the accepted writes that start before it."""
        if bank not in self.banks:
            raise KeyError(f"weight bank {bank} is not loaded")
        weights = self.banks[bank]
        for write in self.writes:
            if write.status == "ok" and write.bank == bank and write.event <= event_number:
                weights = write.weights
        return weights


# ============================================================================
# Collection
# ============================================================================
@dataclass
class Collected:
    cands: dict = field(default_factory=dict)         # slot -> candidate
    origin: dict = field(default_factory=dict)        # slot -> (source, position)
    present: int = 0
    late: int = 0
    lost: int = 0
    error: int = 0
    truncation: bool = False

    def truth(self, event_input):
        return {slot: event_input.truth.get(origin, -1) for slot, origin in self.origin.items()}


def collect_source(frame, offset=0):
    """Accepted positions and the flags of one aligned, enabled source frame.

    Returns (positions, present, late, error, truncation).
    """
    frame.check()
    start = frame.start
    if start > start_deadline(offset) or not in_window(delivered(start, 0)):
        return [], False, True, False, False

    sent = len(frame.candidates)
    announced = frame.h1
    h1_known = in_window(delivered(start, 2))
    errors_at = {index for lane, index in frame.code_errors if in_window(delivered(start, index))}
    error = bool(errors_at)

    # Frame dropped whole on H1 disagreement
    h1_bad = frame.h1_mismatch or any(index == 2 for _, index in frame.code_errors)
    if h1_bad:
        return [], True, not h1_known, error or h1_known, False

    truncation = h1_known and announced > CANDS_PER_SOURCE
    expected = min(announced, CANDS_PER_SOURCE)

    # Length faults
    eof_index = FRAME_HEADER + 6 * min(sent, announced)
    if sent != announced or frame.eof_missing:
        error = error or in_window(delivered(start, eof_index))

    # Late when announced candidates are still due at the close
    if sent >= expected:
        done = delivered(start, FRAME_HEADER + 6 * expected - 1) if expected else delivered(start, 2)
    else:
        done = delivered(start, FRAME_HEADER + 6 * sent)
    late = not in_window(done)

    # Declared lost at the eighth code error of a lane
    lost_at = None
    for lane in range(LANES_PER_SOURCE):
        indices = sorted(index for l, index in frame.code_errors if l == lane)
        if len(indices) >= CODE_ERRORS_LOST:
            time = delivered(start, indices[CODE_ERRORS_LOST - 1])
            lost_at = time if lost_at is None else min(lost_at, time)

    # Accepted candidates
    positions = []
    for p in range(min(expected, sent)):
        first = FRAME_HEADER + 6 * p
        if not in_window(delivered(start, first + 5)):
            break
        if lost_at is not None and delivered(start, first + 5) >= lost_at:
            break
        if any(first <= index < first + 6 for index in errors_at):
            continue
        positions.append(p)
    return positions, True, late, error, truncation


def collect(event_input, settings):
    collected = Collected()
    sources = list(event_input.sources) + [None] * (SOURCES - len(event_input.sources))
    for s in range(SOURCES):
        bit = 1 << s
        if not settings.enable & bit:
            continue
        if event_input.lost & bit:
            collected.lost |= bit
            continue
        frame = sources[s]
        if frame is None:
            collected.late |= bit
            continue
        positions, present, late, error, truncation = collect_source(frame, settings.offsets[s])
        collected.present |= bit if present else 0
        collected.late |= bit if late else 0
        collected.error |= bit if error else 0
        collected.truncation |= truncation
        for p in positions:
            slot = 8 * p + s
            collected.cands[slot] = frame.candidates[p]
            collected.origin[slot] = (s, p)
    collected.cands = dict(sorted(collected.cands.items()))
    collected.origin = dict(sorted(collected.origin.items()))
    return collected


# ============================================================================
# Grouping
# ============================================================================
def select(scores, labels, threshold):
    """Kept slots in slot order: best of its component, ties to the lower slot."""
    best = {}
    for slot in sorted(scores):
        label = labels[slot]
        if label not in best or scores[slot] > scores[best[label]]:
            best[label] = slot
    return sorted(slot for slot in best.values() if scores[slot] >= threshold)


# ============================================================================
# Board function
# ============================================================================
@dataclass
class EventResult:
    words: list
    collected: Collected
    graph: Graph
    scores: dict
    kept: list
    bank: int


def evaluate_event(event_number, event_input, settings, bank=0):
    if not 0 <= settings.threshold <= 255:
        raise ValueError(f"threshold {settings.threshold} outside 0..255")
    weights = settings.bank_weights(bank, event_number)
    collected = collect(event_input, settings)
    graph = build_graph(collected.cands)
    node_x, edges = graph_inputs(collected.cands, graph)
    scores = run_network(node_x, edges, weights)
    kept = select(scores, graph.labels, settings.threshold)

    header = header_word(event_number, len(kept), bank=bank,
                         present=collected.present, late=collected.late,
                         lost=collected.lost, error=collected.error,
                         overflow=graph.overflow, truncation=collected.truncation,
                         lookup_cut=graph.lookup_cut)
    words = [header] + [track_output_word(candidate_track(collected.cands[slot]), scores[slot])
                        for slot in kept]
    return EventResult(words, collected, graph, scores, kept, bank)


def process_event(event_number, event_input, settings, bank=0):
    return evaluate_event(event_number, event_input, settings, bank).words


def bank_schedule(count, settings):
    bank, banks = 0, []
    for k in range(count):
        bank = settings.activations.get(k, bank)
        banks.append(bank)
    return banks


def run(events, settings):
    return [process_event(k, event, settings, bank)
            for k, (event, bank) in enumerate(zip(events, bank_schedule(len(events), settings)))]
