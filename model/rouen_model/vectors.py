# ============================================================================
# vectors.py : test case writer and reader for the testbench
# ============================================================================

import argparse
import os
import random

from .event import (EVENT_SYMBOLS, LANES_PER_SOURCE, SOURCES, BankWrite, EventInput, RunSettings,
                    SourceFrame, bank_schedule, evaluate_event, run)
from .formats import (NO_STUB, candidate_from_lane_bytes, candidate_lane_bytes, make_track,
                      pack_candidate, track_fields, unpack_candidate)
from .graph import build_graph, stub_bank
from .weights import Weights, load_bank, save_bank

# ============================================================================
# Lane symbols
# ============================================================================
K_FLAG          = 0x100
ERROR_FLAG      = 0x200
HOLD_FLAG       = 0x400
IDLE            = K_FLAG | 0xBC
SOF             = K_FLAG | 0xFB
EOF             = K_FLAG | 0xFD
RX_LANES        = SOURCES * LANES_PER_SOURCE
NO_IDLE_LOST    = 160
PREAMBLE        = 1000
TAIL            = 640     # 1,200 cycles of latency is 480 symbols, plus one event period and margin
GENERATOR       = "rouen_model.vectors"
WRITE_STATUS    = ("ok", "busy")
ACTIVATE_STATUS = ("ok", "refused")


def nominal_offset(start):
    """Offset register value in link_clk cycles for a frame starting start symbols after t0."""
    return (5 * start) // 2


# ============================================================================
# Lane stream
# ============================================================================
def frame_symbols(frame, event_number):
    """Per lane, the symbols of one frame from SOF to EOF with planted faults."""
    lanes = []
    for lane in range(LANES_PER_SOURCE):
        h1 = frame.h1 ^ 1 if frame.h1_mismatch and lane == 1 else frame.h1
        symbols = [SOF, event_number & 0xFF, h1]
        for candidate in frame.candidates:
            symbols += candidate_lane_bytes(candidate)[lane]
        symbols.append(IDLE if frame.eof_missing else EOF)
        lanes.append(symbols)
    for lane, index in frame.code_errors:
        lanes[lane][index] |= ERROR_FLAG
    return lanes


def lane_stream(events, preamble=PREAMBLE, tail=TAIL):
    """Rows of 24 lane symbols, one per symbol time."""
    total = preamble + EVENT_SYMBOLS * len(events) + tail
    rows = [[IDLE] * RX_LANES for _ in range(total)]
    written = [[False] * RX_LANES for _ in range(total)]

    # Lost sources hold their lanes for the whole period
    for k, event in enumerate(events):
        for s in range(SOURCES):
            if not event.lost >> s & 1:
                continue
            first = 0 if k == 0 else preamble + EVENT_SYMBOLS * k
            last = total if k == len(events) - 1 else preamble + EVENT_SYMBOLS * (k + 1)
            for time in range(first, last):
                for lane in range(LANES_PER_SOURCE):
                    rows[time][3 * s + lane] = HOLD_FLAG
                    written[time][3 * s + lane] = True

    # Training frames in the preamble, empty, at each source's own offset and skew
    for s in range(SOURCES):
        model_frame = next((event.sources[s] for event in events
                            if s < len(event.sources) and event.sources[s] is not None
                            and not event.lost >> s & 1), None)
        if model_frame is None or events[0].lost >> s & 1:
            continue
        training = SourceFrame(model_frame.offset, [], lane_skew=model_frame.lane_skew)
        for j in range(1, preamble // EVENT_SYMBOLS + 1):
            base = preamble - EVENT_SYMBOLS * j
            for lane, symbols in enumerate(frame_symbols(training, -j)):
                column = 3 * s + lane
                start = base + training.offset + training.lane_skew[lane]
                for index, symbol in enumerate(symbols):
                    if 0 <= start + index < total:
                        rows[start + index][column] = symbol
                        written[start + index][column] = True

    # Frames
    for k, event in enumerate(events):
        base = preamble + EVENT_SYMBOLS * k
        for s, frame in enumerate(event.sources):
            if frame is None or event.lost >> s & 1:
                continue
            frame.check()
            for lane, symbols in enumerate(frame_symbols(frame, k)):
                column = 3 * s + lane
                start = base + frame.offset + frame.lane_skew[lane]
                for index, symbol in enumerate(symbols):
                    time = start + index
                    if time >= total or written[time][column]:
                        raise ValueError(f"event {k} source {s} lane {lane}: frame overlaps at symbol {time}")
                    rows[time][column] = symbol
                    written[time][column] = True

    # Runs without IDLE would declare a source lost
    for column in range(RX_LANES):
        run_length = 0
        for time in range(total):
            symbol = rows[time][column]
            run_length = 0 if symbol == IDLE or symbol & HOLD_FLAG else run_length + 1
            if run_length >= NO_IDLE_LOST:
                raise ValueError(f"lane {column} goes {NO_IDLE_LOST} symbols without IDLE at {time}")
    return rows


# ============================================================================
# Case folder
# ============================================================================
def check_acquisition(events, settings):
    """The first frame of event 0 must give the model's t0 through its offset register."""
    if not events:
        return
    starts = {s: frame.start for s, frame in enumerate(events[0].sources)
              if frame is not None and settings.enable >> s & 1 and not events[0].lost >> s & 1}
    if not starts:
        raise ValueError("event 0 has no frame from an aligned, enabled source to take t0 from")
    first = min(starts.values())
    for s, start in starts.items():
        if start == first and abs(settings.offsets[s] - 2.5 * start) > 1:
            raise ValueError(f"source {s} starts event 0 at symbol {start} but its offset is "
                             f"{settings.offsets[s]} cycles")


def write_case(folder, events, settings, preamble=PREAMBLE, tail=TAIL, extra_config_lines=(),
               generator=GENERATOR, check_t0=True):
    """check_t0 False leaves out check_acquisition, for a case whose acquiring
    source has an offset register that counts from its lanes without skew."""
    os.makedirs(folder, exist_ok=True)
    if check_t0:
        check_acquisition(events, settings)
    note = f"# generated by {generator}"

    # Weight banks
    config = [note, f"preamble {preamble}", f"events {len(events)}"]
    config += [f"offset {s} {settings.offsets[s]}" for s in range(SOURCES)]
    config += [f"enable {settings.enable:02x}", f"threshold {settings.threshold}"]
    for bank in sorted(settings.banks):
        if bank not in (0, 1):
            raise ValueError(f"bank {bank} does not exist")
        name = f"bank{bank}.mem"
        save_bank(settings.banks[bank], os.path.join(folder, name), generator)
        config.append(f"weights {bank} {name}")
    # Host actions by event, an activation ahead of a write for the same event
    actions = [(k, 0, f"activate {bank} {k}") for k, bank in settings.activations.items()]
    actions += [(k, 0, f"activate {bank} {k} refused") for k, bank in settings.refused.items()]
    for write in settings.writes:
        if write.bank not in settings.banks or write.status not in WRITE_STATUS:
            raise ValueError(f"write to bank {write.bank} with status {write.status!r}")
        name = f"bank{write.bank}_event{write.event}.mem"
        save_bank(write.weights, os.path.join(folder, name), generator)
        actions.append((write.event, 1, f"write {write.bank} {name} {write.event} {write.status}"))
    config += [line for _, _, line in sorted(actions)]
    config += list(extra_config_lines)
    _write_lines(os.path.join(folder, "config.txt"), config)

    # Lanes
    rows = lane_stream(events, preamble, tail)
    _write_lines(os.path.join(folder, "lanes.txt"),
                 [note] + [" ".join(f"{symbol:03x}" for symbol in row) for row in rows])

    # Expected words
    outputs = run(events, settings)
    expected = [note]
    for k, words in enumerate(outputs):
        expected += [f"{k} {n} {word:016x}" for n, word in enumerate(words)]
    _write_lines(os.path.join(folder, "expected.txt"), expected)
    return outputs


def _write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Readers
# ============================================================================
def _content_lines(path):
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if text:
                yield text


def read_lanes(path):
    rows = []
    for text in _content_lines(path):
        fields = text.split()
        if len(fields) != RX_LANES or any(len(f) != 3 for f in fields):
            raise ValueError(f"{path}: bad lane line {text!r}")
        rows.append([int(f, 16) for f in fields])
    return rows


def read_config(path):
    config = {"offsets": [0] * SOURCES, "weights": {}, "activations": {}, "refused": {}, "writes": [],
              "ignore": [], "reset": []}
    for text in _content_lines(path):
        key, *values = text.split()
        if key in ("preamble", "events", "threshold"):
            config[key] = int(values[0])
        elif key == "enable":
            config[key] = int(values[0], 16)
        elif key == "offset":
            config["offsets"][int(values[0])] = int(values[1])
        elif key == "weights":
            config["weights"][int(values[0])] = values[1]
        elif key == "activate":
            status = values[2] if len(values) > 2 else "ok"
            if status not in ACTIVATE_STATUS:
                raise ValueError(f"{path}: activation status {status!r}")
            target = "activations" if status == "ok" else "refused"
            config[target][int(values[1])] = int(values[0])
        elif key == "write":
            if len(values) != 4 or values[3] not in WRITE_STATUS:
                raise ValueError(f"{path}: bad write line {text!r}")
            config["writes"].append((int(values[0]), values[1], int(values[2]), values[3]))
        elif key == "ignore":
            config["ignore"].append(int(values[0]))
        elif key == "reset":
            config["reset"].append((values[0], int(values[1])))
        else:
            raise ValueError(f"{path}: unknown keyword {key!r}")
    return config


def read_expected(path):
    words = {}
    for text in _content_lines(path):
        k, n, word = text.split()
        if len(word) != 16:
            raise ValueError(f"{path}: bad word {word!r}")
        words[int(k), int(n)] = int(word, 16)
    return words


def _parse_frame(rows, s, base):
    """SourceFrame of source s whose SOF lies in the period at base, or None."""
    columns = [3 * s + lane for lane in range(LANES_PER_SOURCE)]
    starts = []
    for column in columns:
        times = [t for t in range(base, min(base + EVENT_SYMBOLS, len(rows)))
                 if rows[t][column] & 0x1FF == SOF]
        if not times:
            return None
        starts.append(times[0])
    offset = min(starts) - base
    skew = tuple(start - min(starts) for start in starts)

    # Symbols of each lane up to the first K symbol after the header
    lanes, code_errors = [], []
    for lane, (column, start) in enumerate(zip(columns, starts)):
        symbols = [rows[start][column]]
        index = 1
        while True:
            symbol = rows[start + index][column]
            if index >= 3 and symbol & K_FLAG:
                symbols.append(symbol)
                break
            symbols.append(symbol)
            index += 1
        code_errors += [(lane, i) for i, symbol in enumerate(symbols) if symbol & ERROR_FLAG]
        lanes.append([symbol & 0x1FF for symbol in symbols])

    count = (len(lanes[0]) - 4) // 6
    candidates = [candidate_from_lane_bytes([lanes[lane][3 + 6 * p:9 + 6 * p] for lane in range(3)])
                  for p in range(count)]
    h1 = [lanes[lane][2] for lane in range(3)]
    return SourceFrame(offset=offset, candidates=candidates,
                       announced=None if h1[0] == count else h1[0],
                       lane_skew=skew, code_errors=sorted(code_errors),
                       eof_missing=lanes[0][-1] != EOF, h1_mismatch=len(set(h1)) > 1)


def parse_events(rows, preamble, count):
    """EventInputs back from lane rows, without truth."""
    events = []
    for k in range(count):
        base = preamble + EVENT_SYMBOLS * k
        event = EventInput()
        for s in range(SOURCES):
            if all(rows[base][3 * s + lane] & HOLD_FLAG for lane in range(LANES_PER_SOURCE)):
                event.lost |= 1 << s
                continue
            event.sources[s] = _parse_frame(rows, s, base)
        events.append(event)
    return events


def case_settings_from_config(folder, config):
    """RunSettings of a read case folder, with its banks and host actions."""
    banks = {bank: load_bank(os.path.join(folder, path)) for bank, path in config["weights"].items()}
    writes = [BankWrite(bank, event, load_bank(os.path.join(folder, path)), status)
              for bank, path, event, status in config["writes"]]
    return RunSettings(threshold=config["threshold"], offsets=config["offsets"], enable=config["enable"],
                       banks=banks, activations=config["activations"], refused=config["refused"],
                       writes=writes)


def read_case(folder):
    """(config, events, expected) of a case folder."""
    config = read_config(os.path.join(folder, "config.txt"))
    rows = read_lanes(os.path.join(folder, "lanes.txt"))
    events = parse_events(rows, config["preamble"], config["events"])
    expected = read_expected(os.path.join(folder, "expected.txt"))
    return config, events, expected


# ============================================================================
# Standard cases
# ============================================================================
class CaseBuilder:
    """Random candidates with planted duplicates for the standard cases."""

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def stub(self):
        return self.rng.randrange(NO_STUB)

    def track(self):
        rng = self.rng
        return dict(invpt=rng.randint(-2048, 2047), phi0=rng.randint(0, 4095),
                    tanl=rng.randint(-1500, 1500), z0=rng.randint(-1500, 1500),
                    chi2=rng.randint(0, 15), quality=rng.randint(0, 15))

    def candidate(self, stubs=None, fields=None):
        """Reserved bits are random, since the board ignores them."""
        stubs = stubs if stubs is not None else [self.stub() for _ in range(6)]
        return pack_candidate(stubs, make_track(**(fields or self.track())),
                              reserved=self.rng.randrange(16))

    def duplicate(self, candidate, keep):
        """A copy sharing keep of its stubs, with nearby parameters."""
        rng = self.rng
        stubs, track = unpack_candidate(candidate)
        for index in rng.sample(range(6), 6 - keep):
            stubs[index] = rng.choice([NO_STUB, self.stub()])
        fields = track_fields(track)
        for name in ("invpt", "tanl", "z0"):
            fields[name] = max(-2048, min(2047, fields[name] + rng.randint(-20, 20)))
        fields["phi0"] = (fields["phi0"] + rng.randint(-20, 20)) % 4096
        fields["chi2"], fields["quality"] = rng.randint(0, 15), rng.randint(0, 15)
        return self.candidate(stubs, fields)

    def candidates(self, count, duplicate_share=0.4):
        result = []
        while len(result) < count:
            if result and self.rng.random() < duplicate_share:
                result.append(self.duplicate(self.rng.choice(result), self.rng.randint(2, 6)))
            else:
                result.append(self.candidate())
        return result

    def spread(self, per_source):
        """Candidates of one event dealt over the sources, duplicates across sources."""
        pool = self.candidates(sum(per_source))
        self.rng.shuffle(pool)
        dealt, at = [], 0
        for count in per_source:
            dealt.append(pool[at:at + count])
            at += count
        return dealt

    def balanced_pool(self, size):
        """Stub IDs spread evenly over the stub table banks."""
        pool = []
        while len(pool) < size:
            stub = self.stub()
            if stub_bank(stub) == len(pool) % 8 and stub not in pool:
                pool.append(stub)
        return pool

    def dense_event(self, offsets, per_source, target=128, pool_size=24):
        """Stubs drawn from a small pool so that many edges form.

        With a target, every slot takes as many pool stubs as keep the found
        edges at or below it, so the event reaches the cap without overflow.
        """
        pool = self.balanced_pool(pool_size)
        event = self.event(offsets, per_source)
        used = set(pool)

        def fresh():
            stub = self.stub()
            while stub in used:
                stub = self.stub()
            used.add(stub)
            return stub

        cands = {}
        for slot in range(64):
            s, p = slot % 8, slot // 8
            frame = event.sources[s]
            if frame is None or p >= len(frame.candidates):
                continue
            for shared in range(6, -1, -1):
                stubs = self.rng.sample(pool, shared) + [fresh() for _ in range(6 - shared)]
                candidate = self.candidate(stubs)
                cands[slot] = candidate
                if target is None or build_graph(cands).found_edges <= target:
                    break
            frame.candidates[p] = candidate
        return event

    def event(self, offsets, per_source, **frame_options):
        dealt = self.spread(per_source)
        sources = [SourceFrame(offset, cands, **frame_options) if offset is not None else None
                   for offset, cands in zip(offsets, dealt)]
        return EventInput(sources=sources)


def case_settings(events, weights, enable=0xFF, activations=None):
    settings = RunSettings(enable=enable, banks=weights, activations=activations or {})
    for s in range(SOURCES):
        starts = [event.sources[s].start for event in events if event.sources[s] is not None]
        settings.offsets[s] = min(nominal_offset(starts[0]), 40) if starts else 0
    settings.threshold = 0
    best = []
    for k, (event, bank) in enumerate(zip(events, bank_schedule(len(events), settings))):
        result = evaluate_event(k, event, settings, bank)
        best += [result.scores[slot] for slot in result.kept]
    positive = sorted(score for score in best if score > 0)
    settings.threshold = positive[len(positive) // 2] if positive else 1
    return settings


def standard_cases():
    """Name, events and settings of the committed cases."""
    cases = []
    weights = {0: Weights.random(0)}
    offsets = [0, 2, 5, 7, 10, 12, 14, 16]

    # Ordinary traffic
    builder = CaseBuilder(1)
    events = [builder.event(offsets, [builder.rng.randint(0, 8) for _ in range(SOURCES)])
              for _ in range(8)]
    cases.append(("basic", events, case_settings(events, weights)))

    # Full frames at the latest legal start, edges at the cap
    builder = CaseBuilder(2)
    events = [builder.dense_event([0] + [16] * 7, [8] * 8, target=128) for _ in range(4)]
    cases.append(("worst_skew", events, case_settings(events, weights)))

    # Edge overflow
    builder = CaseBuilder(3)
    events = [builder.dense_event(offsets, [8] * 8, target=None) for _ in range(3)]
    cases.append(("overflow", events, case_settings(events, weights)))

    # Lookup cut from stubs of one bank
    builder = CaseBuilder(4)
    one_bank = builder.rng.sample([stub for stub in range(NO_STUB) if stub_bank(stub) == 6], 60)
    events = []
    for _ in range(3):
        event = builder.event(offsets, [8] * 8)
        for frame in event.sources:
            frame.candidates = [builder.candidate([builder.rng.choice(one_bank) for _ in range(3)]
                                                  + [builder.stub() for _ in range(3)])
                                for _ in range(8)]
        events.append(event)
    cases.append(("lookup_cut", events, case_settings(events, weights)))

    # Truncation and length faults
    builder = CaseBuilder(5)
    events = []
    for k in range(4):
        event = builder.event([0, 1, 2, 3, 4, 5, 6, 7], [10, 9, 8, 3, 5, 4, 2, 1])
        event.sources[2].announced = 12
        event.sources[3].announced = 5
        event.sources[4].announced = 3
        event.sources[5].eof_missing = True
        events.append(event)
    cases.append(("truncation", events, case_settings(events, weights)))

    # Late sources and missing frames
    builder = CaseBuilder(6)
    late_offsets = [[0, 17, 18, 24, 40, 60, 70, None], [0, 16, 30, 67, 68, None, 10, 12],
                    [0, 6, 12, 18, 36, 48, 54, 66]]
    late_counts = [[8, 8, 8, 8, 5, 3, 2, 2], [8, 8, 8, 2, 2, 3, 8, 8], [8, 8, 8, 8, 4, 3, 2, 1]]
    events = [builder.event(late, counts) for late, counts in zip(late_offsets, late_counts)]
    cases.append(("late", events, case_settings(events, weights)))

    # Code errors, H1 disagreement and lane skew
    builder = CaseBuilder(7)
    events = []
    for k in range(4):
        event = builder.event(offsets, [6] * 8)
        event.sources[1].code_errors = [(0, 3 + 6 * 2 + 1)]
        event.sources[2].code_errors = [(2, 1)]
        event.sources[3].h1_mismatch = True
        event.sources[4].code_errors = [(1, 2)]
        event.sources[5].code_errors = [(1, 3 + 6 * 6)]
        event.sources[6].lane_skew = (k % 3, (k + 1) % 3, 2)
        event.sources[0].lane_skew = (2, 0, 1)
        events.append(event)
    cases.append(("faults", events, case_settings(events, weights)))

    # Bank activation
    builder = CaseBuilder(8)
    banks = {0: Weights.random(0), 1: Weights.random(4)}
    events = [builder.event(offsets, [4] * 8) for _ in range(10)]
    cases.append(("bank_switch", events, case_settings(events, banks, activations={4: 1, 8: 0})))

    # Lost and disabled sources
    builder = CaseBuilder(9)
    events = [builder.event(offsets, [5] * 8) for _ in range(5)]
    for event in events:
        event.lost = 0x08
    cases.append(("lost_disabled", events, case_settings(events, weights, enable=0x7F)))

    # Back to back on every lane with regrouped slots
    builder = CaseBuilder(10)
    events = []
    for k in range(12):
        event = builder.event(offsets, [6] * 8, )
        if k % 2:
            for frame in event.sources:
                frame.candidates = [builder.candidate() for _ in frame.candidates]
        events.append(event)
    cases.append(("back_to_back", events, case_settings(events, weights)))
    return cases


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m rouen_model.vectors",
                                     description="Write the standard test cases.")
    parser.add_argument("folder", nargs="?", default="tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write, all when none")
    parser.add_argument("--preamble", type=int, default=PREAMBLE)
    args = parser.parse_args(argv)
    for name, events, settings in standard_cases():
        if args.names and name not in args.names:
            continue
        outputs = write_case(os.path.join(args.folder, name), events, settings, args.preamble)
        tracks = sum(len(words) - 1 for words in outputs)
        print(f"{name:14s} {len(events):3d} events {tracks:4d} tracks  threshold {settings.threshold}")


if __name__ == "__main__":
    main()
