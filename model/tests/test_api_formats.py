# ============================================================================
# test_api_formats.py : round trips of candidate and word layouts
# ============================================================================

import random

import pytest

from rouen_model.formats import (NO_STUB, candidate_from_lane_bytes, candidate_lane_bytes,
                                 header_fields, header_word, make_track, output_track_fields,
                                 pack_candidate, track_fields, track_output_word, unpack_candidate)


def random_fields(rng):
    return dict(invpt=rng.randint(-2048, 2047), phi0=rng.randint(0, 4095),
                tanl=rng.randint(-2048, 2047), z0=rng.randint(-2048, 2047),
                chi2=rng.randint(0, 15), quality=rng.randint(0, 15))


def test_track_round_trip():
    rng = random.Random(3)
    for _ in range(500):
        fields = random_fields(rng)
        assert track_fields(make_track(**fields)) == fields


def test_track_field_positions():
    track = make_track(invpt=-1, phi0=0x123, tanl=-2048, z0=5, chi2=0xC, quality=0x9)
    assert track & 0xFFF == 0xFFF
    assert track >> 12 & 0xFFF == 0x123
    assert track >> 24 & 0xFFF == 0x800
    assert track >> 36 & 0xFFF == 5
    assert track >> 48 == 0x9C


def test_candidate_round_trip():
    rng = random.Random(4)
    for _ in range(500):
        stubs = [rng.choice([NO_STUB, rng.randint(0, 0x3FFE)]) for _ in range(6)]
        track = rng.getrandbits(56)
        candidate = pack_candidate(stubs, track, reserved=rng.randint(0, 15))
        assert candidate < 1 << 144
        assert unpack_candidate(candidate) == (stubs, track)
        assert candidate_from_lane_bytes(candidate_lane_bytes(candidate)) == candidate


def test_candidate_layout():
    candidate = pack_candidate([1, 2, 3, 4, 5, 6], 0xABCDEF, reserved=0xF)
    assert candidate & 0x3FFF == 1
    assert candidate >> 70 & 0x3FFF == 6
    assert candidate >> 84 & ((1 << 56) - 1) == 0xABCDEF
    assert candidate >> 140 == 0xF
    assert candidate_lane_bytes(candidate)[1][0] == candidate >> 48 & 0xFF


def test_range_errors():
    with pytest.raises(ValueError):
        make_track(invpt=2048)
    with pytest.raises(ValueError):
        make_track(phi0=-1)
    with pytest.raises(ValueError):
        pack_candidate([0x4000, 0, 0, 0, 0, 0], 0)
    with pytest.raises(ValueError):
        pack_candidate([0] * 5, 0)
    with pytest.raises(ValueError):
        header_word(0, 65)


def test_header_layout():
    word = header_word(0x1234, 64, bank=1, present=0x81, late=0x42, lost=0x24, error=0x18,
                       overflow=1, truncation=0, lookup_cut=1, incomplete=0)
    assert word == (0x1234 | 64 << 16 | 1 << 23 | 0x81 << 24 | 0x42 << 32 | 0x24 << 40
                    | 0x18 << 48 | 1 << 56 | 1 << 58 | 0xA << 60)
    fields = header_fields(word)
    assert fields["track_count"] == 64 and fields["lost"] == 0x24 and fields["marker"] == 0xA
    assert header_word(0x12345, 0) & 0xFFFF == 0x2345


def test_track_word():
    word = track_output_word(0x00FEDCBA987654, 0xC3)
    assert word == 0xC300FEDCBA987654
    assert output_track_fields(word) == (0x00FEDCBA987654, 0xC3)
