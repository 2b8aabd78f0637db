# ============================================================================
# test_api_vectors.py : case writer and reader round trip
# ============================================================================

import pytest

from rouen_model.event import EventInput, RunSettings, SourceFrame, collect, run
from rouen_model.vectors import (EVENT_SYMBOLS, HOLD_FLAG, IDLE, SOF, read_case, read_config,
                                 read_lanes, standard_cases, write_case)
from rouen_model.weights import Weights, load_bank
from test_api_event import cands

CASES = {name: (events, settings) for name, events, settings in standard_cases()}


def frame_key(frame):
    if frame is None:
        return None
    return (frame.start, frame.candidates, frame.h1, tuple(s - min(frame.lane_skew) for s in frame.lane_skew),
            sorted(frame.code_errors), frame.eof_missing, frame.h1_mismatch)


@pytest.mark.parametrize("name", sorted(CASES))
def test_round_trip(tmp_path, name):
    events, settings = CASES[name]
    folder = tmp_path / name
    outputs = write_case(folder, events, settings, preamble=200)
    config, parsed, expected = read_case(folder)

    assert config["preamble"] == 200 and config["events"] == len(events)
    assert config["threshold"] == settings.threshold and config["offsets"] == settings.offsets
    assert config["activations"] == settings.activations
    banks = {bank: load_bank(folder / path) for bank, path in config["weights"].items()}
    assert banks == settings.banks

    for original, back in zip(events, parsed):
        assert back.lost == original.lost
        for s in range(8):
            if not original.lost >> s & 1:
                assert frame_key(back.sources[s]) == frame_key(original.sources[s])
        assert collect(back, settings).cands == collect(original, settings).cands

    rerun = run(parsed, RunSettings(threshold=config["threshold"], offsets=config["offsets"],
                                    enable=config["enable"], banks=banks,
                                    activations=config["activations"]))
    assert rerun == outputs
    assert expected == {(k, n): word for k, words in enumerate(outputs) for n, word in enumerate(words)}


def test_lane_placement(tmp_path):
    event = EventInput(sources=[SourceFrame(3, cands(1), lane_skew=(0, 2, 1))] + [None] * 7, lost=0x80)
    write_case(tmp_path, [event, event], RunSettings(offsets=[7] + [0] * 7, banks={0: Weights()}),
               preamble=100)
    rows = read_lanes(tmp_path / "lanes.txt")
    assert len(rows) == 100 + 2 * EVENT_SYMBOLS + 640
    assert [rows[103][0], rows[105][1], rows[104][2]] == [SOF] * 3
    assert rows[102][0] == IDLE and rows[104][1] == IDLE
    assert all(rows[t][21 + lane] == HOLD_FLAG for t in range(len(rows)) for lane in range(3))


def test_writer_refusals(tmp_path):
    settings = RunSettings(banks={0: Weights()})
    long_frame = EventInput(sources=[SourceFrame(0, cands(1)), SourceFrame(60, cands(8))] + [None] * 6)
    next_frame = EventInput(sources=[SourceFrame(0, cands(1)), SourceFrame(0, cands(1))] + [None] * 6)
    write_case(tmp_path, [long_frame, EventInput()], settings)
    with pytest.raises(ValueError, match="overlaps"):
        write_case(tmp_path, [long_frame, next_frame], settings)
    with pytest.raises(ValueError, match="offset"):
        write_case(tmp_path, [EventInput(sources=[SourceFrame(4, cands(1))] + [None] * 7)], settings)
    skewed = EventInput(sources=[SourceFrame(0, cands(1), lane_skew=(2, 0, 1))] + [None] * 7)
    with pytest.raises(ValueError, match="offset"):
        write_case(tmp_path, [skewed], RunSettings(offsets=[5] + [0] * 7, banks={0: Weights()}))
    write_case(tmp_path, [skewed], settings)
    with pytest.raises(ValueError, match="t0"):
        write_case(tmp_path, [EventInput()], settings)


def test_host_action_lines(tmp_path):
    path = tmp_path / "config.txt"
    path.write_text("events 2\nactivate 1 3\nactivate 0 5 refused\nwrite 1 image.mem 5 busy\n")
    config = read_config(path)
    assert config["activations"] == {3: 1} and config["refused"] == {5: 0}
    assert config["writes"] == [(1, "image.mem", 5, "busy")]
    for line in ("activate 1 3 maybe", "write 1 image.mem 5 later", "write 1 image.mem 5"):
        path.write_text(f"events 2\n{line}\n")
        with pytest.raises(ValueError):
            read_config(path)
