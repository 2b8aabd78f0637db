# ============================================================================
# test_api_event.py : collection rules and the board function
# ============================================================================

import pytest

from rouen_model.event import EventInput, RunSettings, SourceFrame, collect, process_event, run
from rouen_model.formats import NO_STUB, header_fields, make_track, output_track_fields, pack_candidate
from rouen_model.weights import Weights


def cands(count, base=0):
    return [pack_candidate([base + 6 * i + j for j in range(6)], make_track(invpt=base + i))
            for i in range(count)]


def one_source(frame, source=0, **event_options):
    sources = [None] * 8
    sources[source] = frame
    return EventInput(sources=sources, **event_options)


def flags(collected):
    return (collected.present, collected.late, collected.lost, collected.error,
            collected.truncation, sorted(collected.cands))


SETTINGS = RunSettings(enable=0x01, offsets=[40] * 8)


@pytest.mark.parametrize("offset, skew, accepted, late", [
    (0, (0, 0, 0), 8, False),
    (18, (0, 0, 0), 8, False),
    (19, (0, 0, 0), 7, True),
    (16, (0, 0, 2), 8, False),
    (17, (2, 0, 0), 7, True),
    (20, (0, 0, 0), 7, True),
])
def test_window(offset, skew, accepted, late):
    collected = collect(one_source(SourceFrame(offset, cands(8), lane_skew=skew)), SETTINGS)
    assert flags(collected) == (1, int(late), 0, 0, False, [8 * p for p in range(accepted)])


def test_start_of_frame_deadline():
    assert flags(collect(one_source(SourceFrame(20, cands(2))), SETTINGS)) == (1, 0, 0, 0, False, [0, 8])
    assert flags(collect(one_source(SourceFrame(21, cands(2))), SETTINGS)) == (0, 1, 0, 0, False, [])
    assert flags(collect(one_source(SourceFrame(68, cands(2))), SETTINGS)) == (0, 1, 0, 0, False, [])
    on_time = RunSettings(enable=0x01)
    assert flags(collect(one_source(SourceFrame(4, [])), on_time)) == (1, 0, 0, 0, False, [])
    assert flags(collect(one_source(SourceFrame(5, [])), on_time)) == (0, 1, 0, 0, False, [])


def test_source_status():
    settings = RunSettings(enable=0x7F)
    event = EventInput(sources=[SourceFrame(0, cands(1))] * 8, lost=0x06)
    event.sources[4] = None
    collected = collect(event, settings)
    assert (collected.present, collected.late, collected.lost) == (0x69, 0x10, 0x06)
    assert sorted(collected.cands) == [0, 3, 5, 6]
    assert collected.origin[5] == (5, 0)


def test_slots():
    event = EventInput(sources=[SourceFrame(s, cands(s + 1, 100 * s)) for s in range(8)])
    collected = collect(event, RunSettings(offsets=[40] * 8))
    assert sorted(collected.cands) == sorted(8 * p + s for s in range(8) for p in range(s + 1))
    assert collected.cands[8 * 2 + 5] == event.sources[5].candidates[2]


@pytest.mark.parametrize("sent, announced, eof_missing, accepted, error, truncation", [
    (10, None, False, 8, 0, True),
    (8, 12, False, 8, 1, True),
    (3, 5, False, 3, 1, False),
    (5, 3, False, 3, 1, False),
    (4, None, True, 4, 1, False),
    (0, 0, False, 0, 0, False),
])
def test_length_rules(sent, announced, eof_missing, accepted, error, truncation):
    frame = SourceFrame(0, cands(sent), announced=announced, eof_missing=eof_missing)
    collected = collect(one_source(frame), SETTINGS)
    assert flags(collected) == (1, 0, 0, error, truncation, [8 * p for p in range(accepted)])


def test_code_errors():
    frame = SourceFrame(0, cands(4), code_errors=[(2, 3 + 6 * 2 + 5)])
    assert flags(collect(one_source(frame), SETTINGS)) == (1, 0, 0, 1, False, [0, 8, 24])
    frame = SourceFrame(0, cands(4), code_errors=[(1, 1)])
    assert flags(collect(one_source(frame), SETTINGS)) == (1, 0, 0, 1, False, [0, 8, 16, 24])
    frame = SourceFrame(0, cands(4), code_errors=[(0, 2)])
    assert flags(collect(one_source(frame), SETTINGS)) == (1, 0, 0, 1, False, [])
    frame = SourceFrame(0, cands(4), h1_mismatch=True)
    assert flags(collect(one_source(frame), SETTINGS)) == (1, 0, 0, 1, False, [])
    with pytest.raises(ValueError):
        collect(one_source(SourceFrame(0, cands(4), code_errors=[(0, 0)])), SETTINGS)
    with pytest.raises(ValueError):
        collect(one_source(SourceFrame(0, cands(4), code_errors=[(0, 3 + 6 * 4 + 1)])), SETTINGS)


def test_faults_after_the_close():
    # candidate 8 of a 9-candidate frame at 16 arrives after the close and is discarded anyway
    frame = SourceFrame(16, cands(9), code_errors=[(0, 3 + 6 * 8 + 5)])
    assert flags(collect(one_source(frame), SETTINGS)) == (1, 0, 0, 0, True, [8 * p for p in range(8)])
    frame = SourceFrame(16, cands(9), code_errors=[(0, 3 + 6 * 8)])
    assert flags(collect(one_source(frame), SETTINGS))[3] == 1
    frame = SourceFrame(16, cands(8), eof_missing=True)
    assert flags(collect(one_source(frame), SETTINGS))[3] == 1
    frame = SourceFrame(18, cands(8), eof_missing=True)
    assert flags(collect(one_source(frame), SETTINGS)) == (1, 0, 0, 0, False, [8 * p for p in range(8)])


def test_board_function():
    shared = [pack_candidate([1, 2, 3, 4, 5, 6], make_track(invpt=7)),
              pack_candidate([1, 2, 3, NO_STUB, 9, 10], make_track(invpt=8))]
    event = EventInput(sources=[SourceFrame(0, [shared[0]]), SourceFrame(0, [shared[1]]),
                                SourceFrame(0, cands(2, 500))] + [None] * 5)
    settings = RunSettings(enable=0x07, threshold=0, banks={0: Weights(), 1: Weights()})
    words = process_event(3, event, settings, 1)
    header = header_fields(words[0])
    assert header["event"] == 3 and header["bank"] == 1 and header["track_count"] == 3
    assert header["present"] == 0x07 and header["late"] == 0
    assert [output_track_fields(word) for word in words[1:]] == [
        (make_track(invpt=7), 0), (make_track(invpt=500), 0), (make_track(invpt=501), 0)]
    assert len(process_event(3, event, RunSettings(enable=0x07, threshold=1, banks={0: Weights()}))) == 1


def test_run_applies_activations():
    event = one_source(SourceFrame(0, cands(1)))
    settings = RunSettings(banks={0: Weights(), 1: Weights.random(1)}, activations={2: 1, 4: 0})
    outputs = run([event] * 6, settings)
    assert [header_fields(words[0])["bank"] for words in outputs] == [0, 0, 1, 1, 0, 0]
    with pytest.raises(KeyError):
        run([event], RunSettings(banks={1: Weights()}))
