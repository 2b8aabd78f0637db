# ============================================================================
# test_spec_collection.py : frames, collection window, slots and masks
# ============================================================================

import pytest

from rouen_model import event, vectors
from rouen_model.weights import Weights

from spec_helpers import ERROR_FLAG, IDLE, candidate_bits, frame_lanes, header_word, lane_rows, track_word

PREAMBLE = 10
ROWS = PREAMBLE + 100


def candidate(source, position):
    slot = 8 * position + source
    stubs = [1 + 64 * index + slot for index in range(6)]
    return candidate_bits(stubs, track_word(invpt=slot, z0=-slot, quality=source))


def candidates(source, count):
    return [candidate(source, position) for position in range(count)]


def frame(source, count, offset=0, **options):
    return event.SourceFrame(offset=offset, candidates=candidates(source, count), **options)


def collect(sources, enable=0xFF, lost=0):
    frames = [None] * 8
    for source, source_frame in sources.items():
        frames[source] = source_frame
    return event.collect(event.EventInput(sources=frames, lost=lost), settings(enable))


def collect_rows(rows, enable=0xFF):
    parsed = vectors.parse_events(rows, PREAMBLE, 1)
    return event.collect(parsed[0], settings(enable))


# Every source at the largest nominal offset, 16 symbols, so that frames can
# start up to 20 symbols after t0 and meet the window close
LATEST_OFFSET = 40


def settings(enable=0xFF, offset=LATEST_OFFSET):
    return event.RunSettings(enable=enable, banks={0: Weights()}, offsets=[offset] * 8)


def expected_slots(source, positions):
    return {8 * position + source: candidate(source, position) for position in positions}


# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

def test_slot_numbering():
    result = collect({0: frame(0, 8), 5: frame(5, 3), 7: frame(7, 8)}, enable=0xA1)
    expected = expected_slots(0, range(8)) | expected_slots(5, range(3)) | expected_slots(7, range(8))
    assert result.cands == expected
    assert sorted(result.cands)[:6] == [0, 5, 7, 8, 13, 15]
    assert max(result.cands) == 63
    assert result.origin[21] == (5, 2)
    assert result.origin[56] == (0, 7)
    assert result.present == 0xA1
    assert result.late == 0
    assert result.error == 0
    assert not result.truncation


def test_slots_do_not_depend_on_arrival():
    early = collect({1: frame(1, 4, offset=10), 2: frame(2, 4, offset=0)}, enable=0x06)
    late = collect({1: frame(1, 4, offset=0), 2: frame(2, 4, offset=16, lane_skew=(2, 0, 1))}, enable=0x06)
    assert early.cands == late.cands
    assert sorted(early.cands) == [1, 2, 9, 10, 17, 18, 25, 26]


# ----------------------------------------------------------------------------
# Truncation
# ----------------------------------------------------------------------------

def test_nine_candidates_are_cut_to_eight():
    result = collect({3: frame(3, 9)}, enable=0x08)
    assert result.cands == expected_slots(3, range(8))
    assert result.truncation
    assert result.late == 0
    assert result.error == 0
    assert result.present == 0x08


def test_truncated_frame_at_latest_start_is_not_late():
    # The ninth candidate would arrive after the close but is discarded anyway
    result = collect({3: frame(3, 9, offset=18)}, enable=0x08)
    assert len(result.cands) == 8
    assert result.truncation
    assert result.late == 0


def test_truncation_flag_in_header():
    sources = [None] * 3 + [frame(3, 9)] + [None] * 4
    words = event.process_event(2, event.EventInput(sources=sources), settings(0x08))
    assert words == [0xA200_0000_0800_0002]


def test_announced_count_above_eight_from_lanes():
    lanes = frame_lanes(candidates(4, 9), announced=9)
    result = collect_rows(lane_rows({4: (0, lanes)}, PREAMBLE, ROWS), enable=0x10)
    assert result.cands == expected_slots(4, range(8))
    assert result.truncation


# ----------------------------------------------------------------------------
# Collection window
# ----------------------------------------------------------------------------

def test_latest_start_keeps_all_eight():
    result = collect({6: frame(6, 8, offset=18)}, enable=0x40)
    assert result.cands == expected_slots(6, range(8))
    assert result.late == 0
    assert result.present == 0x40

    # The EOF arrives after the close in this legal case and is no frame error
    assert result.error == 0


def test_start_at_19_drops_candidate_7():
    result = collect({6: frame(6, 8, offset=19)}, enable=0x40)
    assert result.cands == expected_slots(6, range(7))
    assert 62 not in result.cands
    assert result.late == 0x40
    assert result.present == 0x40
    assert result.error == 0


@pytest.mark.parametrize("offset, skew, kept", [
    (16, (0, 0, 2), 8),
    (16, (2, 1, 0), 8),
    (17, (0, 0, 0), 8),
    (17, (0, 1, 0), 8),
    (17, (0, 0, 2), 7),
    (18, (0, 0, 0), 8),
    (18, (1, 0, 0), 7),
])
def test_latest_lane_decides(offset, skew, kept):
    # Candidate 7 ends at offset + skew + 51 on each lane
    result = collect({1: frame(1, 8, offset=offset, lane_skew=skew)}, enable=0x02)
    assert result.cands == expected_slots(1, range(kept))
    assert result.late == (0 if kept == 8 else 0x02)


@pytest.mark.parametrize("offset, kept", [(20, 4), (41, 0), (43, 0)])
def test_short_frame_late_start(offset, kept):
    # A start after the deadline of 20 symbols leaves the source absent
    result = collect({0: frame(0, 4, offset=offset)}, enable=0x01)
    assert sorted(result.cands) == [0, 8, 16, 24][:kept]
    assert result.late == (0 if kept == 4 else 0x01)
    assert result.present == (0x01 if kept else 0)


@pytest.mark.parametrize("offset, skew, present", [
    (20, (0, 0, 0), 0x01),
    (18, (0, 2, 0), 0x01),
    (21, (0, 0, 0), 0),
    (19, (2, 0, 0), 0),
    (60, (0, 0, 0), 0),
    (68, (0, 0, 0), 0),
])
def test_start_deadline(offset, skew, present):
    result = collect({0: frame(0, 1, offset=offset, lane_skew=skew)}, enable=0x01)
    assert len(result.cands) == (1 if present else 0)
    assert result.present == present
    assert result.late == (0 if present else 0x01)


@pytest.mark.parametrize("nominal, start, present", [
    (0, 4, 0x01), (0, 5, 0), (7, 7, 0x01), (7, 8, 0), (12, 9, 0x01), (12, 10, 0),
])
def test_deadline_follows_the_offset(nominal, start, present):
    result = event.collect(event.EventInput(sources=[frame(0, 2, offset=start)] + [None] * 7),
                           settings(0x01, nominal))
    assert result.present == present
    assert result.late == (0 if present else 0x01)
    assert len(result.cands) == (2 if present else 0)


def test_empty_frame_at_deadline():
    # H1 of an empty frame is known long before the close
    result = collect({0: event.SourceFrame(offset=20, candidates=[])}, enable=0x01)
    assert result.present == 0x01
    assert result.late == 0

    result = collect({0: event.SourceFrame(offset=21, candidates=[])}, enable=0x01)
    assert result.present == 0
    assert result.late == 0x01


def test_late_start_from_lanes():
    on_time = collect_rows(lane_rows({2: (18, frame_lanes(candidates(2, 8)))}, PREAMBLE, ROWS), enable=0x04)
    assert on_time.cands == expected_slots(2, range(8))
    assert on_time.late == 0
    assert on_time.error == 0

    late = collect_rows(lane_rows({2: (19, frame_lanes(candidates(2, 8)))}, PREAMBLE, ROWS), enable=0x04)
    assert late.cands == expected_slots(2, range(7))
    assert late.late == 0x04


def test_lane_skew_from_lanes():
    frames = {2: (16, frame_lanes(candidates(2, 8)), (0, 2, 1))}
    result = collect_rows(lane_rows(frames, PREAMBLE, ROWS), enable=0x04)
    assert result.cands == expected_slots(2, range(8))

    frames = {2: (17, frame_lanes(candidates(2, 8)), (0, 2, 1))}
    result = collect_rows(lane_rows(frames, PREAMBLE, ROWS), enable=0x04)
    assert result.cands == expected_slots(2, range(7))
    assert result.late == 0x04


def test_fault_after_close_sets_no_error():
    # Candidate 7 ends at 19 + 51 = 70, after the close, and holds a code error
    lanes = frame_lanes(candidates(5, 8))
    lanes[1][3 + 6 * 7 + 5] |= ERROR_FLAG
    lanes[0][-1] |= ERROR_FLAG
    result = collect_rows(lane_rows({5: (19, lanes)}, PREAMBLE, ROWS), enable=0x20)
    assert result.cands == expected_slots(5, range(7))
    assert result.late == 0x20
    assert result.error == 0


# ----------------------------------------------------------------------------
# Empty and missing frames
# ----------------------------------------------------------------------------

def test_empty_event_is_header_only():
    sources = [event.SourceFrame(offset=0, candidates=[]) for _ in range(8)]
    words = event.process_event(5, event.EventInput(sources=sources), settings())
    assert words == [0xA000_0000_FF00_0005]


def test_event_without_frames():
    words = event.process_event(5, event.EventInput(sources=[None] * 8), settings())
    assert words == [0xA000_00FF_0000_0005]


def test_event_number_wraps_at_16_bits():
    sources = [event.SourceFrame(offset=0, candidates=[]) for _ in range(8)]
    words = event.process_event(0x12345, event.EventInput(sources=sources), settings())
    assert words == [0xA000_0000_FF00_2345]


def test_source_without_frame_is_late():
    sources = {source: frame(source, 2) for source in range(8) if source != 3}
    result = collect(sources)
    assert result.late == 0x08
    assert result.present == 0xF7
    assert not any(slot % 8 == 3 for slot in result.cands)
    assert len(result.cands) == 14


def test_disabled_source_without_frame_is_not_late():
    result = collect({0: frame(0, 2)}, enable=0x01)
    assert result.late == 0
    assert result.present == 0x01


def test_lost_source():
    result = collect({0: frame(0, 2), 1: frame(1, 2)}, enable=0x03, lost=0x02)
    assert result.lost == 0x02
    assert result.cands == expected_slots(0, range(2))
    assert result.late & 0x02 == 0


# ----------------------------------------------------------------------------
# Code and frame errors
# ----------------------------------------------------------------------------

def test_code_error_drops_its_candidate():
    lanes = frame_lanes(candidates(2, 3))
    lanes[1][3 + 6 * 1 + 2] |= ERROR_FLAG
    result = collect_rows(lane_rows({2: (0, lanes)}, PREAMBLE, ROWS), enable=0x04)
    assert result.cands == expected_slots(2, [0, 2])
    assert result.error == 0x04
    assert result.late == 0
    assert result.present == 0x04


@pytest.mark.parametrize("lane, symbol", [(0, 3), (2, 8), (1, 5)])
def test_code_error_in_first_candidate(lane, symbol):
    lanes = frame_lanes(candidates(7, 2))
    lanes[lane][symbol] |= ERROR_FLAG
    result = collect_rows(lane_rows({7: (0, lanes)}, PREAMBLE, ROWS), enable=0x80)
    assert result.cands == expected_slots(7, [1])
    assert result.error == 0x80


def test_code_error_in_another_source_leaves_others_alone():
    lanes = frame_lanes(candidates(5, 2))
    lanes[0][9] |= ERROR_FLAG
    frames = {5: (0, lanes), 6: (1, frame_lanes(candidates(6, 2)))}
    result = collect_rows(lane_rows(frames, PREAMBLE, ROWS), enable=0x60)
    assert result.cands == expected_slots(5, [0]) | expected_slots(6, [0, 1])
    assert result.error == 0x20


def test_seven_code_errors_drop_seven_candidates():
    lanes = frame_lanes(candidates(1, 8))
    for position in range(7):
        lanes[0][3 + 6 * position] |= ERROR_FLAG
    result = collect_rows(lane_rows({1: (0, lanes)}, PREAMBLE, ROWS), enable=0x02)
    assert result.cands == expected_slots(1, [7])
    assert result.error == 0x02
    assert result.lost == 0


def test_eight_code_errors_in_one_event():
    # The source is declared lost, and every candidate here holds a code error anyway
    lanes = frame_lanes(candidates(1, 8))
    for position in range(8):
        lanes[0][3 + 6 * position] |= ERROR_FLAG
    frames = {0: (0, frame_lanes(candidates(0, 2))), 1: (0, lanes)}
    result = collect_rows(lane_rows(frames, PREAMBLE, ROWS), enable=0x03)
    assert result.cands == expected_slots(0, range(2))
    assert result.error == 0x02


def test_header_number_is_not_checked():
    lanes = frame_lanes(candidates(0, 2), event_number=0x77)
    result = collect_rows(lane_rows({0: (0, lanes)}, PREAMBLE, ROWS), enable=0x01)
    assert result.cands == expected_slots(0, range(2))
    assert result.error == 0


def test_count_disagreement_drops_frame():
    lanes = frame_lanes(candidates(1, 2))
    lanes[2][2] = 3
    result = collect_rows(lane_rows({1: (0, lanes)}, PREAMBLE, ROWS), enable=0x02)
    assert result.cands == {}
    assert result.error == 0x02


def test_early_end_keeps_completed_candidates():
    lanes = frame_lanes(candidates(3, 2), announced=3)
    result = collect_rows(lane_rows({3: (0, lanes)}, PREAMBLE, ROWS), enable=0x08)
    assert result.cands == expected_slots(3, range(2))
    assert result.error == 0x08


def test_missing_end_keeps_completed_candidates():
    lanes = frame_lanes(candidates(3, 2))
    for symbols in lanes:
        symbols[-1] = IDLE
    result = collect_rows(lane_rows({3: (0, lanes)}, PREAMBLE, ROWS), enable=0x08)
    assert result.cands == expected_slots(3, range(2))
    assert result.error == 0x08


def test_error_bit_in_header():
    lanes = frame_lanes(candidates(2, 1))
    lanes[0][3] |= ERROR_FLAG
    parsed = vectors.parse_events(lane_rows({2: (0, lanes)}, PREAMBLE, ROWS), PREAMBLE, 1)
    words = event.process_event(0, parsed[0], settings(0x04))
    assert words == [header_word(present=0x04, error=0x04)]
    assert words == [0xA004_0000_0400_0000]
