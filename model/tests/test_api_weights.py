# ============================================================================
# test_api_weights.py : bank image layout and files
# ============================================================================

import numpy as np
import pytest

from rouen_model.weights import ENTRIES, Weights, load_bank, read_bank_entries, save_bank


def test_entries_round_trip():
    for seed in range(5):
        weights = Weights.random(seed)
        entries = weights.entries()
        assert len(entries) == ENTRIES
        assert Weights.from_entries(entries) == weights


def test_entry_positions():
    weights = Weights()
    weights.Wn[2, 3] = 5
    weights.We[7, 1] = -6
    weights.A[2, 1, 4] = 3
    weights.bA[1, 7] = -100
    weights.C[1, 5, 15] = -8
    weights.bC[2, 0] = 77
    weights.D[7, 7] = 7
    weights.w[6] = -32
    weights.b = np.array(127)
    entries = weights.entries()
    expected = {0x000 + 19: 5, 0x048 + 29: -6, 0x080 + 128 + 12: 3, 0x140 + 15: -100,
                0x180 + 128 + 80 + 15: -8, 0x300 + 16: 77, 0x320 + 63: 7, 0x368 + 6: -32,
                0x370: 127}
    assert {i: v for i, v in enumerate(entries) if v} == expected


def test_file_round_trip(tmp_path):
    weights = Weights.random(9)
    path = tmp_path / "bank.mem"
    save_bank(weights, path, generator="test")
    lines = path.read_text().splitlines()
    assert lines[0].startswith("//") and len(lines) == ENTRIES + 1
    assert all(len(line) == 2 for line in lines[1:])
    assert load_bank(path) == weights


def test_range_checks(tmp_path):
    with pytest.raises(ValueError):
        Weights(Wn=np.full((8, 8), 32))
    with pytest.raises(ValueError):
        Weights(A=np.full((3, 8, 8), -9))
    entries = Weights().entries()
    entries[0x080] = 8
    with pytest.raises(ValueError):
        Weights.from_entries(entries)
    entries = Weights().entries()
    entries[0x3FF] = 1
    with pytest.raises(ValueError):
        Weights.from_entries(entries)
    path = tmp_path / "short.mem"
    path.write_text("00\n" * 1000)
    with pytest.raises(ValueError):
        read_bank_entries(path)
    path.write_text("0g\n" * ENTRIES)
    with pytest.raises(ValueError):
        read_bank_entries(path)
