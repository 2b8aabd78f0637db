# ============================================================================
# test_spec_weights.py : weight bank image layout and range checks
# ============================================================================

import re

import numpy
import pytest

from rouen_model import weights
from rouen_model.weights import Weights

POSITIONS = [
    ("Wn", (0, 0),    0x000),
    ("Wn", (2, 5),    0x015),
    ("Wn", (7, 7),    0x03F),
    ("bn", (3,),      0x043),
    ("We", (0, 0),    0x048),
    ("We", (1, 2),    0x04E),
    ("We", (7, 3),    0x067),
    ("be", (0,),      0x068),
    ("be", (7,),      0x06F),
    ("A",  (0, 0, 0), 0x080),
    ("A",  (1, 2, 3), 0x0D3),
    ("A",  (2, 7, 7), 0x13F),
    ("bA", (1, 2),    0x14A),
    ("bA", (2, 7),    0x157),
    ("C",  (0, 0, 0), 0x180),
    ("C",  (1, 3, 9), 0x239),
    ("C",  (2, 7, 15), 0x2FF),
    ("bC", (0, 0),    0x300),
    ("bC", (2, 7),    0x317),
    ("D",  (0, 0),    0x320),
    ("D",  (7, 0),    0x358),
    ("D",  (7, 7),    0x35F),
    ("bD", (7,),      0x367),
    ("w",  (0,),      0x368),
    ("w",  (7,),      0x36F),
    ("b",  (),        0x370),
]

LIMITS = [
    ("Wn", -32, 31), ("bn", -128, 127), ("We", -32, 31), ("be", -128, 127),
    ("A", -8, 7), ("bA", -128, 127), ("C", -8, 7), ("bC", -128, 127),
    ("D", -8, 7), ("bD", -128, 127), ("w", -32, 31), ("b", -128, 127),
]


def data_lines(path):
    lines = [line.strip() for line in open(path)]
    return [line for line in lines if line and not line.startswith("//")]


# ----------------------------------------------------------------------------
# Entry positions
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name, index, entry", POSITIONS)
def test_entry_position(name, index, entry):
    bank = Weights()
    getattr(bank, name)[index] = -3
    entries = list(bank.entries())
    assert len(entries) == 1024
    assert entries[entry] == -3
    assert sum(1 for value in entries if value != 0) == 1


@pytest.mark.parametrize("name, index, entry", POSITIONS)
def test_entry_read_back(name, index, entry):
    entries = [0] * 1024
    entries[entry] = 5
    bank = Weights.from_entries(entries)
    assert getattr(bank, name)[index] == 5
    assert sum(int(numpy.count_nonzero(getattr(bank, other))) for other in weights.NAMES) == 1


def test_all_used_entries():
    bank = Weights()
    for name in weights.NAMES:
        getattr(bank, name)[...] = 1
    entries = list(bank.entries())
    used = set(range(0x000, 0x070)) | set(range(0x080, 0x158)) | set(range(0x180, 0x318)) | set(range(0x320, 0x371))
    assert {entry for entry, value in enumerate(entries) if value} == used
    assert len(used) == 64 + 8 + 32 + 8 + 192 + 24 + 384 + 24 + 64 + 8 + 8 + 1


# ----------------------------------------------------------------------------
# Bank file
# ----------------------------------------------------------------------------

def test_bank_file(tmp_path):
    bank = Weights()
    bank.C[1, 3, 9] = -3
    bank.b[()] = -128
    bank.bn[0] = 127
    bank.w[7] = -1
    path = tmp_path / "bank.mem"
    weights.save_bank(bank, path)

    lines = data_lines(path)
    assert len(lines) == 1024
    assert all(re.fullmatch(r"[0-9a-fA-F]{2}", line) for line in lines)
    assert lines[0x239].lower() == "fd"
    assert lines[0x370].lower() == "80"
    assert lines[0x040].lower() == "7f"
    assert lines[0x36F].lower() == "ff"
    assert sum(1 for line in lines if line != "00") == 4

    assert weights.load_bank(path) == bank
    assert list(weights.read_bank_entries(path))[0x239] == -3


def test_bank_file_comment_is_readmemh_style(tmp_path):
    path = tmp_path / "bank.mem"
    weights.save_bank(Weights(), path, generator="spec test")
    comments = [line for line in open(path) if not re.fullmatch(r"[0-9a-fA-F]{2}\s*", line)]
    assert all(line.startswith("//") for line in comments)


# ----------------------------------------------------------------------------
# Range checks
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name, low, high", LIMITS)
def test_limits(name, low, high):
    assert tuple(weights.limits(name)) == (low, high)


@pytest.mark.parametrize("name, low, high", LIMITS)
def test_range_check(name, low, high):
    for value, accepted in [(low, True), (high, True), (low - 1, False), (high + 1, False)]:
        bank = Weights()
        getattr(bank, name)[...] = value
        if accepted:
            bank.check()
        else:
            with pytest.raises(ValueError):
                bank.check()
