# ============================================================================
# test_spec_vectors.py : case folder written and read back
# ============================================================================

import re

import pytest

from rouen_model import event, vectors
from rouen_model.weights import Weights

from spec_helpers import EOF, IDLE, SOF, candidate_bits, track_word

PREAMBLE = 20
KEYWORDS = {"preamble", "events", "offset", "enable", "threshold", "weights", "activate", "ignore", "reset"}

# Qualities 1, 7 and 8 score 3, 131 and 255 in the bank below
SHARED = [1001, 1002, 1003, 1004, 1005, 1006]
SLOT_0 = candidate_bits(SHARED, track_word(invpt=0, quality=1))
SLOT_8 = candidate_bits(SHARED, track_word(invpt=8, quality=7))
SLOT_2 = candidate_bits([3001, 3002, 3003], track_word(invpt=2, quality=8))

EXPECTED_WORDS = {
    (0, 0): 0xA000_0000_0502_0000,
    (0, 1): 0xFF80_0000_0000_0002,
    (0, 2): 0x8370_0000_0000_0008,
    (1, 0): 0xA000_0004_0100_0001,
}


def quality_bank():
    # Score is 128 * (quality >> 2) + 3, clamped, because h = 4q >> 4 and d = 2h
    bank = Weights()
    bank.Wn[:, 7] = 16
    bank.D[:, :] = 4
    bank.w[:] = 16
    bank.b[()] = 3
    return bank


def content_lines(path):
    lines = [line.split("#")[0].strip() for line in open(path)]
    return [line for line in lines if line]


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("case")
    first = [None] * 8
    first[0] = event.SourceFrame(offset=0, candidates=[SLOT_0, SLOT_8])
    first[2] = event.SourceFrame(offset=2, candidates=[SLOT_2])
    second = [None] * 8
    second[0] = event.SourceFrame(offset=0, candidates=[])
    events = [event.EventInput(sources=first), event.EventInput(sources=second)]
    settings = event.RunSettings(threshold=40, enable=0x05, offsets=[0, 0, 5, 0, 0, 0, 0, 0],
                                 banks={0: quality_bank()})
    vectors.write_case(folder, events, settings, preamble=PREAMBLE, tail=10)
    return folder


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def test_config_keywords(case):
    lines = content_lines(case / "config.txt")
    assert all(line.split()[0] in KEYWORDS for line in lines)

    settings = {}
    offsets = {}
    banks = {}
    for line in lines:
        keyword, *values = line.split()
        if keyword == "offset":
            offsets[int(values[0])] = int(values[1])
        elif keyword == "weights":
            banks[int(values[0])] = values[1]
        else:
            settings[keyword] = values
    assert settings["preamble"] == [str(PREAMBLE)]
    assert settings["events"] == ["2"]
    assert settings["threshold"] == ["40"]
    assert int(settings["enable"][0], 16) == 0x05
    assert offsets.get(2) == 5
    assert all(offsets.get(source, 0) == 0 for source in range(8) if source != 2)
    assert list(banks) == [0]


def test_weights_file(case):
    line = [line for line in content_lines(case / "config.txt") if line.startswith("weights")][0]
    path = case / line.split()[2]
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
    assert len(lines) == 1024
    expected = ["00"] * 1024
    for k in range(8):
        expected[8 * k + 7] = "10"
        expected[0x368 + k] = "10"
    for entry in range(0x320, 0x360):
        expected[entry] = "04"
    expected[0x370] = "03"
    assert [line.lower() for line in lines] == expected


# ----------------------------------------------------------------------------
# Lane symbols
# ----------------------------------------------------------------------------

def lane_table(case):
    rows = []
    for line in content_lines(case / "lanes.txt"):
        fields = line.split()
        assert len(fields) == 24
        assert all(re.fullmatch(r"[0-9a-fA-F]{3}", field) for field in fields)
        rows.append([int(field, 16) for field in fields])
    return rows


def frame_at(rows, source, start, count):
    symbols = []
    for lane in range(3):
        symbols.append([rows[start + index][3 * source + lane] for index in range(4 + 6 * count)])
    return symbols


def candidate_from(symbols, position):
    value = 0
    for lane in range(3):
        for j in range(6):
            value |= symbols[lane][3 + 6 * position + j] << (48 * lane + 8 * j)
    return value


def test_lane_fields(case):
    rows = lane_table(case)
    assert len(rows) >= PREAMBLE + 160
    assert all(field < 0x800 for row in rows for field in row)


def test_lane_frames(case):
    rows = lane_table(case)

    source_0 = frame_at(rows, 0, PREAMBLE, 2)
    for lane in range(3):
        assert source_0[lane][:3] == [SOF, 0x000, 0x002]
        assert source_0[lane][15] == EOF
    assert candidate_from(source_0, 0) == SLOT_0
    assert candidate_from(source_0, 1) == SLOT_8

    source_2 = frame_at(rows, 2, PREAMBLE + 2, 1)
    for lane in range(3):
        assert source_2[lane][:3] == [SOF, 0x000, 0x001]
        assert source_2[lane][9] == EOF
    assert candidate_from(source_2, 0) == SLOT_2

    empty = frame_at(rows, 0, PREAMBLE + 80, 0)
    assert all(symbols == [SOF, 0x001, 0x000, EOF] for symbols in empty)


def test_lane_idle_between_frames(case):
    rows = lane_table(case)
    busy = {(PREAMBLE + index, field) for index in range(16) for field in range(3)}
    busy |= {(PREAMBLE + 2 + index, field) for index in range(10) for field in range(6, 9)}
    busy |= {(PREAMBLE + 80 + index, field) for index in range(4) for field in range(3)}
    for time, row in enumerate(rows):
        for field in list(range(3)) + list(range(6, 9)):
            if (time, field) not in busy:
                assert row[field] == IDLE, (time, field)


def test_stripe_of_one_candidate(case):
    rows = lane_table(case)

    # Stub 0 of slot 2 is 3001 = 0x0BB9, so lane 0 bytes 0 and 1 start with 0xB9 and 0x0B plus stub 1 bits
    assert rows[PREAMBLE + 2 + 3][6] == 0x0B9
    assert rows[PREAMBLE + 2 + 4][6] == (0x0B | (3002 & 0x3) << 6)


# ----------------------------------------------------------------------------
# Expected words
# ----------------------------------------------------------------------------

def test_expected_lines(case):
    words = {}
    for line in content_lines(case / "expected.txt"):
        match = re.fullmatch(r"(\d+) (\d+) ([0-9a-fA-F]{16})", line)
        assert match, line
        words[(int(match.group(1)), int(match.group(2)))] = int(match.group(3), 16)
    assert words == EXPECTED_WORDS


def test_case_reads_back(case):
    config, events, expected = vectors.read_case(case)
    assert expected == EXPECTED_WORDS
    assert config["preamble"] == PREAMBLE
    assert config["events"] == 2
    assert config["threshold"] == 40
    assert config["enable"] == 0x05
    assert len(events) == 2
    assert events[0].sources[0].candidates == [SLOT_0, SLOT_8]
    assert events[0].sources[0].offset == 0
    assert events[0].sources[2].candidates == [SLOT_2]
    assert events[0].sources[2].offset == 2
    assert events[1].sources[0].candidates == []
    assert events[1].sources[2] is None
