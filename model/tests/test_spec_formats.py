# ============================================================================
# test_spec_formats.py : candidate, track and output word layouts
# ============================================================================

import pytest

from rouen_model import formats

NO_STUB = 0x3FFF


# ----------------------------------------------------------------------------
# Candidate fields
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("stub_index, low_bit", [(0, 0), (1, 14), (2, 28), (3, 42), (4, 56), (5, 70)])
def test_candidate_stub_positions(stub_index, low_bit):
    stubs = [0] * 6
    stubs[stub_index] = 1
    assert formats.pack_candidate(stubs, 0) == 1 << low_bit

    stubs[stub_index] = 0x2000
    assert formats.pack_candidate(stubs, 0) == 1 << (low_bit + 13)


def test_candidate_track_and_reserved_positions():
    assert formats.pack_candidate([0] * 6, 1) == 1 << 84
    assert formats.pack_candidate([0] * 6, 1 << 55) == 1 << 139
    assert formats.pack_candidate([0] * 6, 0, reserved=1) == 1 << 140
    assert formats.pack_candidate([0] * 6, 0, reserved=0xF) == 0xF << 140


def test_candidate_mixed_fields():
    stubs = [0x0001, 0x0002, 0x0004, 0x0008, 0x0010, 0x0020]
    track = 0x12_3456_789A_BCDE
    expected = (0x0001 | 0x0002 << 14 | 0x0004 << 28 | 0x0008 << 42 | 0x0010 << 56
                | 0x0020 << 70 | 0x12_3456_789A_BCDE << 84 | 0x5 << 140)
    candidate = formats.pack_candidate(stubs, track, reserved=5)
    assert candidate == expected

    unpacked_stubs, unpacked_track = formats.unpack_candidate(candidate)
    assert list(unpacked_stubs) == stubs
    assert unpacked_track == track


def test_candidate_without_stubs_fills_low_84_bits():
    assert formats.pack_candidate([NO_STUB] * 6, 0) == (1 << 84) - 1


def test_reserved_bits_are_not_part_of_track():
    candidate = formats.pack_candidate([NO_STUB] * 6, 0x00_0000_0000_0001, reserved=0xF)
    assert formats.candidate_track(candidate) == 1


# ----------------------------------------------------------------------------
# Track word fields
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name, value, word", [
    ("invpt",   -1,    0xFFF),
    ("invpt",   2047,  0x7FF),
    ("invpt",   -2048, 0x800),
    ("phi0",    0xABC, 0xABC << 12),
    ("phi0",    4095,  0xFFF << 12),
    ("tanl",    -2048, 0x800 << 24),
    ("tanl",    3,     0x003 << 24),
    ("z0",      1,     0x001 << 36),
    ("z0",      -2,    0xFFE << 36),
    ("chi2",    15,    0xF << 48),
    ("quality", 9,     0x9 << 52),
])
def test_track_field_positions(name, value, word):
    assert formats.make_track(**{name: value}) == word
    assert formats.track_fields(word)[name] == value


def test_track_fields_all_set():
    word = formats.make_track(invpt=-3, phi0=0x123, tanl=-1, z0=0x456, chi2=7, quality=0xC)
    assert word == 0xC7_456F_FF12_3FFD
    assert formats.track_fields(word) == {
        "invpt": -3, "phi0": 0x123, "tanl": -1, "z0": 0x456, "chi2": 7, "quality": 0xC}


# ----------------------------------------------------------------------------
# Header and track words
# ----------------------------------------------------------------------------

def test_header_empty_event():
    assert formats.header_word(0, 0) == 0xA000_0000_0000_0000
    assert formats.header_word(0xFFFF, 0) == 0xA000_0000_0000_FFFF


@pytest.mark.parametrize("field, value, word", [
    ("track_count", 64,   0x40 << 16),
    ("track_count", 1,    1 << 16),
    ("bank",        1,    1 << 23),
    ("present",     0x80, 0x80 << 24),
    ("late",        0x01, 0x01 << 32),
    ("lost",        0x10, 0x10 << 40),
    ("error",       0xFF, 0xFF << 48),
    ("overflow",    1,    1 << 56),
    ("truncation",  1,    1 << 57),
    ("lookup_cut",  1,    1 << 58),
    ("incomplete",  1,    1 << 59),
])
def test_header_field_positions(field, value, word):
    arguments = {"event": 0, "track_count": 0}
    arguments[field] = value
    assert formats.header_word(**arguments) == 0xA << 60 | word


def test_header_all_fields():
    word = formats.header_word(0x1234, 64, bank=1, present=0x81, late=0x02, lost=0x04,
                               error=0x08, overflow=1, truncation=0, lookup_cut=1, incomplete=0)
    assert word == 0xA508_0402_81C0_1234

    fields = formats.header_fields(word)
    assert fields["event"] == 0x1234
    assert fields["track_count"] == 64
    assert fields["present"] == 0x81
    assert fields["lookup_cut"] == 1
    assert fields["truncation"] == 0
    assert fields["marker"] == 0xA


def test_track_output_word():
    assert formats.track_output_word(0x12_3456_789A_BCDE, 0xC3) == 0xC312_3456_789A_BCDE
    assert formats.track_output_word(0, 255) == 0xFF << 56
    assert formats.output_track_fields(0x0112_3456_789A_BCDE) == (0x12_3456_789A_BCDE, 1)


# ----------------------------------------------------------------------------
# Lane striping
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("bit, lane, byte_index, value", [
    (0,   0, 0, 0x01),
    (47,  0, 5, 0x80),
    (48,  1, 0, 0x01),
    (60,  1, 1, 0x10),
    (100, 2, 0, 0x10),
    (143, 2, 5, 0x80),
])
def test_lane_striping_single_bit(bit, lane, byte_index, value):
    lanes = formats.candidate_lane_bytes(1 << bit)
    expected = [[0] * 6 for _ in range(3)]
    expected[lane][byte_index] = value
    assert [list(row) for row in lanes] == expected


def test_lane_striping_byte_numbers():
    candidate = sum(n << (8 * n) for n in range(18))
    lanes = formats.candidate_lane_bytes(candidate)
    assert [list(row) for row in lanes] == [[0, 1, 2, 3, 4, 5], [6, 7, 8, 9, 10, 11], [12, 13, 14, 15, 16, 17]]
    assert formats.candidate_from_lane_bytes(lanes) == candidate


def test_lane_striping_of_stub_and_track():
    # Stub 3 holds bits 55:42, so it straddles lanes 0 and 1
    candidate = formats.pack_candidate([0, 0, 0, 0x3FFF, 0, 0], 0)
    lanes = formats.candidate_lane_bytes(candidate)
    assert [list(row) for row in lanes] == [[0, 0, 0, 0, 0, 0xFC], [0xFF, 0, 0, 0, 0, 0], [0] * 6]
