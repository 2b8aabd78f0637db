#!/usr/bin/env python3
# ============================================================================
# make_rate_cases.py : full-length rate cases from the model
# ============================================================================

import argparse
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tb" / "top"))

from make_cases import PREAMBLE, STARTS                                   # noqa: E402
from rouen_model.event import CANDS_PER_SOURCE, EVENT_SYMBOLS, SOURCES    # noqa: E402
from rouen_model.formats import NO_STUB                                   # noqa: E402
from rouen_model.graph import stub_bank                                   # noqa: E402
from rouen_model.vectors import CaseBuilder, case_settings, write_case    # noqa: E402
from rouen_model.weights import Weights                                   # noqa: E402

GENERATOR = "tb/top/make_rate_cases.py"
CASES     = ROOT / "build" / "rates" / "cases"
EVENTS    = 1000

# Every source sends a full frame at the latest nominal offset, 16 symbols,
# which is the latency budget's worst event.
LATEST_STARTS = [16] * SOURCES
STUB_BANKS    = 8
NODES         = SOURCES * CANDS_PER_SOURCE


# ============================================================================
# Events
# ============================================================================
def isolated_event(builder, starts):
    """64 candidates without a shared stub, spread evenly over the stub banks."""
    event = builder.event(starts, [CANDS_PER_SOURCE] * SOURCES)
    per_bank = 6 * NODES // STUB_BANKS
    pool = []
    for bank in range(STUB_BANKS):
        ids = [stub for stub in range(NO_STUB) if stub_bank(stub) == bank]
        pool += builder.rng.sample(ids, per_bank)
    builder.rng.shuffle(pool)
    for s, frame in enumerate(event.sources):
        for p in range(CANDS_PER_SOURCE):
            at = 6 * (8 * p + s)
            frame.candidates[p] = builder.candidate(pool[at:at + 6])
    return event


def dense_or_plain(builder, k):
    """Three of four events at the edge cap, the fourth with ordinary duplicates."""
    if k % 4 == 3:
        return builder.event(LATEST_STARTS, [CANDS_PER_SOURCE] * SOURCES)
    return builder.dense_event(LATEST_STARTS, [CANDS_PER_SOURCE] * SOURCES, target=128)


# ============================================================================
# Cases
# ============================================================================
def rates_output(events):
    # Threshold 0 keeps all 64 isolated candidates, so every event sends 65
    # words.
    builder = CaseBuilder(41)
    inputs = [isolated_event(builder, STARTS) for _ in range(events)]
    settings = case_settings(inputs, {0: Weights.random(0)})
    settings.threshold = 0
    return inputs, settings, 64, events


def rates_input(events):
    builder = CaseBuilder(42)
    inputs = [dense_or_plain(builder, k) for k in range(events)]
    return inputs, case_settings(inputs, {0: Weights.random(0)}), None, events


def rates_port(events):
    # Every other event sits at the edge cap, and the one after it sweeps its
    # edge count, so that its score done walks across the older event's
    # request for the result port. Slot 63 of every event is isolated and
    # kept, so that every copy runs over all 32 slot pairs.
    builder = CaseBuilder(44)
    inputs = []
    for k in range(events):
        target = 128 if k % 2 == 0 else 30 + 2 * (k // 2 % 24)
        event = builder.dense_event(LATEST_STARTS, [CANDS_PER_SOURCE] * SOURCES, target=target)
        event.sources[SOURCES - 1].candidates[CANDS_PER_SOURCE - 1] = builder.candidate()
        inputs.append(event)
    settings = case_settings(inputs, {0: Weights.random(0)})
    settings.threshold = 0
    return inputs, settings, None, events


def rates_host(events):
    # A short output-fill case with a second image, for the load of both
    # banks over the host port. The last event is light, because the spy
    # freeze that follows it must land before the next header.
    builder = CaseBuilder(43)
    inputs = [isolated_event(builder, STARTS) for _ in range(events - 1)]
    inputs.append(builder.event(STARTS, [1] * SOURCES))
    settings = case_settings(inputs, {0: Weights.random(0), 1: Weights.random(4)})
    settings.threshold = 0
    return inputs, settings, 64, events - 1


CASE_WRITERS = {
    "rates_output": (rates_output, EVENTS),
    "rates_input":  (rates_input, EVENTS),
    "rates_port":   (rates_port, EVENTS),
    "rates_host":   (rates_host, 8),
}


def main():
    parser = argparse.ArgumentParser(description="write the full-length rate cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--folder", type=Path, default=CASES)
    parser.add_argument("--events", type=int, help="events of the full-length cases")
    args = parser.parse_args()

    names = args.names or list(CASE_WRITERS)
    unknown = [name for name in names if name not in CASE_WRITERS]
    if unknown:
        print(f"unknown cases: {' '.join(unknown)}")
        return 2

    for name in names:
        started = time.time()
        writer, events = CASE_WRITERS[name]
        if args.events and events == EVENTS:
            events = args.events
        inputs, settings, tracks_per_event, full = writer(events)
        outputs = write_case(str(args.folder / name), inputs, settings, PREAMBLE, generator=GENERATOR)

        # The fill figures are checked here, so a generator change that
        # thins the traffic cannot pass as a rate run.
        lengths = [frame.length for event in inputs[:full] for frame in event.sources]
        short = sum(1 for length in lengths if length != 3 + 6 * CANDS_PER_SOURCE + 1)
        tracks = [len(words) - 1 for words in outputs[:full]]
        thin = sum(1 for count in tracks if tracks_per_event is not None and count != tracks_per_event)
        if short or thin:
            print(f"{name}: {short} frames not full, {thin} events with fewer tracks than "
                  f"{tracks_per_event or 'required'}")
            (args.folder / name / "expected.txt").unlink()
            return 1
        fill_in = max(lengths) / EVENT_SYMBOLS
        fill_out = (max(tracks) + 1) / EVENT_SYMBOLS
        print(f"{name:14s} {events:5d} events {sum(tracks):6d} tracks  threshold {settings.threshold:3d}  "
              f"input fill {100 * fill_in:.2f}%  output fill up to {100 * fill_out:.2f}%  "
              f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
