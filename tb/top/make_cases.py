#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes the top-level test cases from the model
# ============================================================================

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from rouen_model.event import EVENT_SYMBOLS, SOURCES                      # noqa: E402
from rouen_model.formats import NO_STUB                                   # noqa: E402
from rouen_model.graph import stub_bank                                   # noqa: E402
from rouen_model.vectors import (ERROR_FLAG, IDLE, CaseBuilder, case_settings,  # noqa: E402
                                 write_case)
from rouen_model.weights import Weights                                   # noqa: E402

GENERATOR = "tb/top/make_cases.py"
CASES     = ROOT / "tests" / "cases"

# The link domain is up 20 to 28 us after power-up. Weights are refused until
# then and take 16.4 us per bank, and the receivers need about 30 us of
# training frames to align, so the preamble ends 70 us in.
PREAMBLE = 2800

# Starts in symbols after t0. Every start is even, so its offset register
# holds the start exactly and any source can take the timebase to the cycle.
STARTS = [0, 2, 4, 6, 8, 10, 12, 16]

# Events in flight when a domain goes down, and the events whose output
# window still overlaps the recovery, are left out of the comparison.
IN_FLIGHT = 6


def symbol_of(preamble, event, within):
    return preamble + EVENT_SYMBOLS * event + within


def ignore_lines(first, last):
    return [f"ignore {k}" for k in range(first, last + 1)]


def ordinary(builder, count, per_source=None):
    return [builder.event(STARTS, per_source or [builder.rng.randint(0, 8) for _ in range(SOURCES)])
            for _ in range(count)]


# ============================================================================
# Cases
# ============================================================================
def smoke():
    builder = CaseBuilder(21)
    events = ordinary(builder, 6)
    return events, case_settings(events, {0: Weights.random(0)}), PREAMBLE, []


def r1_bank_switch():
    # Bank 1 applies from event 6, written at mid-period of event 5 while
    # events 0 to 5 still use bank 0.
    builder = CaseBuilder(22)
    events = ordinary(builder, 14, [8] * SOURCES)
    banks = {0: Weights.random(0), 1: Weights.random(4)}
    return events, case_settings(events, banks, activations={6: 1}), PREAMBLE, []


def r2_back_to_back():
    # Events 0-3 and 8-11 carry duplicates in slots 19 and 20, events 4-7
    # fresh candidates everywhere, so lane n sees a grouping and then none
    # on the same slots in its next event.
    builder = CaseBuilder(28)
    events = ordinary(builder, 12, [6] * SOURCES)
    for k, event in enumerate(events):
        if k % 8 < 4:
            first = builder.candidate()
            event.sources[3].candidates[2] = first
            event.sources[4].candidates[2] = builder.duplicate(first, 5)
        else:
            for frame in event.sources:
                frame.candidates = [builder.candidate() for _ in frame.candidates]
    return events, case_settings(events, {0: Weights.random(0)}), PREAMBLE, []


def r5_one_bank():
    # Five of the six stubs of every candidate fall in stub bank 6, which is
    # offered 320 lookups against its budget of 96.
    builder = CaseBuilder(29)
    pool = builder.rng.sample([stub for stub in range(NO_STUB) if stub_bank(stub) == 6], 80)
    events = ordinary(builder, 4, [8] * SOURCES)
    for event in events[1:3]:
        for frame in event.sources:
            frame.candidates = [builder.candidate([builder.rng.choice(pool) for _ in range(5)]
                                                  + [builder.stub()])
                                for _ in frame.candidates]
    return events, case_settings(events, {0: Weights.random(0)}), PREAMBLE, []


def r5_worst_skew():
    # Source 0 starts at t0 and the others at the latest offset, 16 symbols,
    # every frame full and the edges at the cap of 128.
    builder = CaseBuilder(30)
    events = [builder.dense_event([0] + [16] * 7, [8] * SOURCES, target=128) for _ in range(4)]
    return events, case_settings(events, {0: Weights.random(0)}), PREAMBLE, []


def r3_reference_loss(loss_event=8, down_events=2, held_events=20, recovery_events=51, compared=6):
    # Source 0 holds its lanes for 40 us after the restore, so it cannot
    # align before the others and another source takes the timebase. It
    # then relocks and rejoins. The reference goes at t0 + 0.5 us, and
    # comparison starts with the first t0 after the 100 us that every source
    # is given to relock.
    builder = CaseBuilder(23)
    restore_event = loss_event + down_events
    first_compared = restore_event + recovery_events
    events = ordinary(builder, first_compared + compared, [6] * SOURCES)
    for k in range(restore_event, restore_event + held_events):
        events[k].lost |= 0x01
    settings = case_settings(events, {0: Weights.random(0)})
    extra = ignore_lines(loss_event - IN_FLIGHT, first_compared - 1)
    return events, settings, PREAMBLE, extra


def reference_times(preamble=PREAMBLE, loss_event=8, down_events=2):
    loss = symbol_of(preamble, loss_event, 20)
    return [(loss, False), (loss + EVENT_SYMBOLS * down_events, True)]


def r3_link_reset(reset_event=8, recovery_events=20, compared=6):
    builder = CaseBuilder(24)
    events = ordinary(builder, reset_event + recovery_events + compared, [6] * SOURCES)
    settings = case_settings(events, {0: Weights.random(0)})
    extra = [f"reset link {symbol_of(PREAMBLE, reset_event, 40)}"]
    extra += ignore_lines(reset_event - IN_FLIGHT + 1, reset_event + recovery_events - 1)
    return events, settings, PREAMBLE, extra


def r4_core_reset(reset_event=8, recovery_events=12, compared=6):
    # The reset comes 1.2 us after t0, while the stub tables are being filled.
    builder = CaseBuilder(25)
    events = ordinary(builder, reset_event + recovery_events + compared, [8] * SOURCES)
    settings = case_settings(events, {0: Weights.random(0)})
    extra = [f"reset core {symbol_of(PREAMBLE, reset_event, 48)}"]
    extra += ignore_lines(reset_event - IN_FLIGHT + 1, reset_event + recovery_events - 1)
    return events, settings, PREAMBLE, extra


def r8_reset_while_sending(sent_event=2, recovery_events=12, compared=6):
    # Event 2 has 64 distinct candidates and threshold 0, so all 64 are kept
    # and its 65 words leave from t0(8) to t0(8) + 1.6 us. The core reset
    # comes 0.8 us into that.
    builder = CaseBuilder(26)
    reset_event = sent_event + IN_FLIGHT
    events = ordinary(builder, reset_event + recovery_events + compared, [6] * SOURCES)
    events[sent_event] = builder.event(STARTS, [8] * SOURCES)
    for frame in events[sent_event].sources:
        frame.candidates = [builder.candidate() for _ in frame.candidates]
    settings = case_settings(events, {0: Weights.random(0)})
    settings.threshold = 0
    extra = [f"reset core {symbol_of(PREAMBLE, reset_event, 32)}"]
    extra += ignore_lines(sent_event + 1, reset_event + recovery_events - 1)
    return events, settings, PREAMBLE, extra


def r9_three_way():
    # A in slot 2 and C in slot 10 share six stubs, B in slot 3 five of them,
    # so C finds B on five stubs and A on one.
    builder = CaseBuilder(27)
    events = ordinary(builder, 6, [4] * SOURCES)
    for k in range(0, 6, 2):
        stubs = [builder.stub() for _ in range(6)]
        a = builder.candidate(stubs)
        b = builder.candidate(stubs[:5] + [builder.stub()])
        c = builder.candidate(list(stubs))
        events[k].sources[2].candidates[0] = a
        events[k].sources[2].candidates[1] = c
        events[k].sources[3].candidates[0] = b
    return events, case_settings(events, {0: Weights.random(0)}), PREAMBLE, []


def reset_tx(reset_event=8, compared=6):
    # The event on the pins and the next two, whose send times fall around
    # the restart, are left out.
    builder = CaseBuilder(32)
    events = ordinary(builder, reset_event + compared, [6] * SOURCES)
    settings = case_settings(events, {0: Weights.random(0)})
    extra = [f"reset tx {symbol_of(PREAMBLE, reset_event, 40)}"]
    extra += ignore_lines(reset_event - IN_FLIGHT, reset_event - IN_FLIGHT + 2)
    return events, settings, PREAMBLE, extra


def reset_host(reset_event=6, compared=6):
    # A host reset leaves the data path alone, so every event is compared.
    builder = CaseBuilder(33)
    events = ordinary(builder, reset_event + compared, [6] * SOURCES)
    settings = case_settings(events, {0: Weights.random(0)})
    extra = [f"reset host {symbol_of(PREAMBLE, reset_event, 40)}"]
    return events, settings, PREAMBLE, extra


def link_faults():
    # Code errors in data, H0 and H1, an H1 disagreement and lane skew up to
    # the two symbols the link allows. The skew of a lane is a property of
    # its cable, so it stays the same from event to event.
    builder = CaseBuilder(31)
    events = ordinary(builder, 4, [6] * SOURCES)
    for k, event in enumerate(events):
        event.sources[1].code_errors = [(0, 3 + 6 * 2 + 1)]
        event.sources[2].code_errors = [(2, 1)]
        event.sources[3].h1_mismatch = True
        event.sources[4].code_errors = [(1, 2)]
        event.sources[5].code_errors = [(1, 3 + 6 * 5)]
        event.sources[6].lane_skew = (0, 1, 2)
        event.sources[0].lane_skew = (2, 0, 1)
    return events, case_settings(events, {0: Weights.random(0)}), PREAMBLE, []


def r16_silent_source():
    # Source 3 stays aligned but sends only commas in events 2 to 5, so it is
    # absent from its deadline on and its slots do not hold the rows.
    builder = CaseBuilder(34)
    events = ordinary(builder, 8, [8] * SOURCES)
    for event in events[2:6]:
        event.sources[3] = None
    return events, case_settings(events, {0: Weights.random(0)}), PREAMBLE, []


def r16_late_start():
    # Source 5 has the nominal start of 10 symbols and the deadline of 14.
    # Its frame starts on the deadline in event 2, one symbol past it in
    # events 3 and 6 and 20 symbols past it in event 4, where it is a window
    # error and the source is absent.
    builder = CaseBuilder(35)
    events = ordinary(builder, 8, [8] * SOURCES)
    for k, start in {2: 14, 3: 15, 4: 30, 6: 15}.items():
        events[k].sources[5].offset = start
    return events, case_settings(events, {0: Weights.random(0)}), PREAMBLE, []


def delay_scan():
    # Ordinary events only, for the lanes' phase moves after the delay scan.
    builder = CaseBuilder(36)
    events = ordinary(builder, 10)
    return events, case_settings(events, {0: Weights.random(0)}), PREAMBLE, []


def relock_scan(loss_event=2, recovery_events=51, compared=8):
    # Eight code errors on lane 0 of source 2 declare it lost while its lanes
    # stay clean, so it relocks through a delay scan of its own. Comparison
    # starts again with the first t0 after the 100 us that a source is given
    # to relock.
    builder = CaseBuilder(38)
    first_compared = loss_event + recovery_events + 1
    events = ordinary(builder, first_compared + compared, [6] * SOURCES)
    events[loss_event].sources[2].code_errors = [(0, index) for index in range(3, 11)]
    settings = case_settings(events, {0: Weights.random(0)})
    return events, settings, PREAMBLE, ignore_lines(loss_event, first_compared - 1)


def idle_code_errors():
    builder = CaseBuilder(37)
    events = ordinary(builder, 8, [8] * SOURCES)
    return events, case_settings(events, {0: Weights.random(0)}), PREAMBLE, []


# ============================================================================
# Invalid groups on idle symbols
# ============================================================================
# The model plants code errors inside frames only, so these are added to the
# written lanes, as the symbol and the lane columns. All three lanes of
# source 3 send one at symbol 72 of events 1 to 6, where every lane is idle.
IDLE_ERRORS = {
    "idle_code_errors": [(symbol_of(PREAMBLE, k, 72), column)
                         for k in range(1, 7) for column in range(9, 12)],
}


def plant_idle_errors(path, planted):
    lines = path.read_text().splitlines()
    rows = [index for index, line in enumerate(lines) if not line.startswith("#")]
    for symbol, column in planted:
        fields = lines[rows[symbol]].split()
        if int(fields[column], 16) != IDLE:
            raise ValueError(f"{path}: symbol {symbol} of lane {column} is {fields[column]}, not IDLE")
        fields[column] = f"{IDLE | ERROR_FLAG:03x}"
        lines[rows[symbol]] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Timebase taken by one source of two
# ============================================================================
# Sources 0 and 1 alone are enabled and send, 8 candidates each. A source
# that must not take the timebase holds its lanes still until the other one
# has taken it, and run.py reads TIMEBASE_VALID before its lanes move again.
# Every source may take 100 us to relock, so a source that has to take the
# timebase alone after a relock is given that long, and a source that starts
# to send is given that long before its events are compared.
PAIR_ENABLE    = 0x03
JOIN_EVENT     = 1
RELOCK_PERIODS = 50


def pair_events(builder, count, starts):
    idle = [None] * (SOURCES - 2)
    return [builder.event(starts + idle, [8, 8] + [0] * len(idle)) for _ in range(count)]


def hold(events, source, first, count):
    for event in events[first:first + count]:
        event.lost |= 1 << source


def t0_lane_skew(compared=6):
    # Source 0 sends lane 2 two symbols late and takes the timebase alone.
    # Source 1 is at the same offset without skew.
    builder = CaseBuilder(36)
    first_compared = JOIN_EVENT + RELOCK_PERIODS
    events = pair_events(builder, first_compared + compared, [0, 0])
    for event in events:
        event.sources[0].lane_skew = (0, 0, 2)
    hold(events, 1, 0, JOIN_EVENT)
    settings = case_settings(events, {0: Weights.random(0)}, enable=PAIR_ENABLE)
    return events, settings, PREAMBLE, ignore_lines(0, first_compared - 1)


def odd_offset_events(seed, relock_event, compared):
    # Source 1 starts 3 symbols after t0, 7.5 cycles, which its offset
    # register holds as 7. Source 0 takes the timebase at power-up while
    # source 1 holds its lanes, and source 1 takes it at the relock while
    # source 0 holds its lanes.
    builder = CaseBuilder(seed)
    first_compared = relock_event + 2 * RELOCK_PERIODS
    events = pair_events(builder, first_compared + compared, [0, 3])
    hold(events, 1, 0, JOIN_EVENT)
    hold(events, 0, relock_event, RELOCK_PERIODS)
    settings = case_settings(events, {0: Weights.random(0)}, enable=PAIR_ENABLE)
    return events, settings, first_compared


def t0_odd_offset_link_reset(compared=6):
    last_before = JOIN_EVENT + RELOCK_PERIODS + compared - 1
    reset_event = last_before + IN_FLIGHT
    events, settings, first_compared = odd_offset_events(38, reset_event + 1, compared)
    extra = [f"reset link {symbol_of(PREAMBLE, reset_event, 20)}"]
    extra += ignore_lines(0, JOIN_EVENT + RELOCK_PERIODS - 1)
    extra += ignore_lines(last_before + 1, first_compared - 1)
    return events, settings, PREAMBLE, extra


def t0_odd_offset_reference_loss(compared=6, down_events=2):
    # The reference goes at symbol 20 of the loss event for 2 periods, as
    # run.py's entry for the case has it.
    last_before = JOIN_EVENT + RELOCK_PERIODS + compared - 1
    loss_event = last_before + IN_FLIGHT + 1
    events, settings, first_compared = odd_offset_events(39, loss_event + down_events, compared)
    extra = ignore_lines(0, JOIN_EVENT + RELOCK_PERIODS - 1)
    extra += ignore_lines(last_before + 1, first_compared - 1)
    return events, settings, PREAMBLE, extra


CASE_WRITERS = {
    "smoke":                  smoke,
    "r1_bank_switch":         r1_bank_switch,
    "r2_back_to_back":        r2_back_to_back,
    "r3_reference_loss":      r3_reference_loss,
    "r3_link_reset":          r3_link_reset,
    "r4_core_reset":          r4_core_reset,
    "r5_one_bank":            r5_one_bank,
    "r5_worst_skew":          r5_worst_skew,
    "r8_reset_while_sending": r8_reset_while_sending,
    "r9_three_way":           r9_three_way,
    "reset_tx":               reset_tx,
    "reset_host":             reset_host,
    "link_faults":            link_faults,
    "r16_silent_source":      r16_silent_source,
    "r16_late_start":         r16_late_start,
    "delay_scan":             delay_scan,
    "relock_scan":            relock_scan,
    "idle_code_errors":       idle_code_errors,
    "t0_lane_skew":           t0_lane_skew,
    "t0_odd_offset_link_reset": t0_odd_offset_link_reset,
    "t0_odd_offset_reference_loss": t0_odd_offset_reference_loss,
}


def main():
    parser = argparse.ArgumentParser(description="write the top-level test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: the missing ones)")
    parser.add_argument("--folder", type=Path, default=CASES)
    parser.add_argument("--force", action="store_true", help="rewrite cases that exist")
    args = parser.parse_args()

    names = args.names or list(CASE_WRITERS)
    for name in names:
        folder = args.folder / name
        if (folder / "config.txt").exists() and not (args.force or args.names):
            continue
        events, settings, preamble, extra = CASE_WRITERS[name]()
        outputs = write_case(str(folder), events, settings, preamble, extra_config_lines=extra,
                             generator=GENERATOR)
        if name in IDLE_ERRORS:
            plant_idle_errors(folder / "lanes.txt", IDLE_ERRORS[name])
        tracks = sum(len(words) - 1 for words in outputs)
        print(f"{name:24s} {len(events):3d} events {tracks:4d} tracks  threshold {settings.threshold}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
