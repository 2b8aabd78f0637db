# ============================================================================
# test_spec_grouping.py : best per component, threshold and output order
# ============================================================================

import pytest

from rouen_model import event
from rouen_model.weights import Weights

from spec_helpers import (candidate_bits, chain_pairs, header_word, output_track_word, stub_bank,
                          stubs_for_pairs, track_word)


def quality_bank(bias=3):
    # Score is 64 * s + bias with s = 1, 2, 3, 7 for quality 1, 2, 3, 8
    bank = Weights()
    bank.Wn[:, 7] = 31

    # Encoder sum is 31 * 128q >> 9 = 7, 15, 23, 62, and the two biases split it
    # into h = 0, 1, 1, 3 (even k) and h = 1, 1, 2, 4 (odd k), so a pair adds to s
    bank.bn[0::2] = 1
    bank.bn[1::2] = 9

    # Node state passes the three iterations unchanged, then d = 4 * 4s * 2 >> 4 = s
    bank.D[:, :] = 4
    bank.w[:] = 16
    bank.b[()] = bias
    return bank


def bias_bank(bias):
    bank = Weights()
    bank.b[()] = bias
    return bank


def event_input(slot_candidates):
    frames = {}
    for slot in sorted(slot_candidates):
        frames.setdefault(slot % 8, []).append((slot // 8, slot_candidates[slot]))
    sources = [None] * 8
    for source, entries in frames.items():
        assert [position for position, _ in entries] == list(range(len(entries)))
        sources[source] = event.SourceFrame(offset=0, candidates=[cand for _, cand in entries])
    return event.EventInput(sources=sources)


# ----------------------------------------------------------------------------
# Selection rule
# ----------------------------------------------------------------------------

def test_best_of_each_component():
    scores = {0: 50, 3: 80, 9: 70, 12: 10}
    labels = {0: 0, 3: 0, 9: 0, 12: 12}
    assert list(event.select(scores, labels, 10)) == [3, 12]


def test_tie_goes_to_lower_slot():
    assert list(event.select({0: 50, 3: 80, 9: 80}, {0: 0, 3: 0, 9: 0}, 0)) == [3]
    assert list(event.select({2: 70, 4: 80, 6: 80}, {2: 2, 4: 2, 6: 2}, 0)) == [4]
    assert list(event.select({9: 80, 3: 80}, {9: 3, 3: 3}, 0)) == [3]


@pytest.mark.parametrize("threshold, kept", [(0, [3]), (79, [3]), (80, [3]), (81, [])])
def test_threshold_at_the_score(threshold, kept):
    assert list(event.select({0: 79, 3: 80}, {0: 0, 3: 0}, threshold)) == kept


def test_best_below_threshold_keeps_nothing_of_component():
    scores = {0: 60, 1: 90, 2: 85}
    labels = {0: 0, 1: 0, 2: 2}
    assert list(event.select(scores, labels, 86)) == [1]
    assert list(event.select(scores, labels, 91)) == []


def test_output_in_slot_order():
    scores = {0: 10, 40: 90, 5: 60, 63: 200, 20: 5}
    labels = {0: 0, 40: 0, 5: 5, 63: 20, 20: 20}
    assert list(event.select(scores, labels, 50)) == [5, 40, 63]


def test_full_scale_threshold():
    assert list(event.select({7: 255, 8: 254}, {7: 7, 8: 8}, 255)) == [7]


# ----------------------------------------------------------------------------
# Whole event
# ----------------------------------------------------------------------------

SHARED_A = [1001, 1002, 1003, 1004, 1005, 1006]
SHARED_B = [2001, 2002, 2003, 2004, 2005, 2006]


def grouping_event():
    return event_input({
        0:  candidate_bits(SHARED_A, track_word(invpt=0, quality=2)),
        1:  candidate_bits(SHARED_A, track_word(invpt=1, quality=3)),
        2:  candidate_bits(SHARED_B, track_word(invpt=2, quality=1)),
        8:  candidate_bits([3001, 3002], track_word(invpt=8, quality=3)),
        9:  candidate_bits(SHARED_B, track_word(invpt=9, quality=1)),
        10: candidate_bits([4001], track_word(invpt=10, quality=8)),
    })


def test_event_scores_and_labels():
    settings = event.RunSettings(threshold=67, enable=0x07, banks={0: quality_bank()})
    result = event.evaluate_event(9, grouping_event(), settings)

    # Quality 8 gives 64 * 7 + 3 = 451, clamped
    assert result.scores == {0: 131, 1: 195, 2: 67, 8: 195, 9: 67, 10: 255}
    assert result.graph.labels == {0: 0, 1: 0, 2: 2, 8: 8, 9: 2, 10: 10}
    assert list(result.kept) == [1, 2, 8, 10]


def test_event_words_at_threshold():
    settings = event.RunSettings(threshold=67, enable=0x07, banks={0: quality_bank()})
    words = event.process_event(9, grouping_event(), settings)
    assert words == [
        0xA000_0000_0704_0009,
        0xC330_0000_0000_0001,
        0x4310_0000_0000_0002,
        0xC330_0000_0000_0008,
        0xFF80_0000_0000_000A,
    ]


def test_event_words_one_above_threshold():
    settings = event.RunSettings(threshold=68, enable=0x07, banks={0: quality_bank()})
    words = event.process_event(9, grouping_event(), settings)
    assert words == [
        header_word(event=9, count=3, present=0x07),
        output_track_word(track_word(invpt=1, quality=3), 195),
        output_track_word(track_word(invpt=8, quality=3), 195),
        output_track_word(track_word(invpt=10, quality=8), 255),
    ]


def test_bank_bit_and_bank_choice():
    settings = event.RunSettings(threshold=67, enable=0x07, banks={0: bias_bank(0), 1: quality_bank()})
    words = event.process_event(9, grouping_event(), settings, bank=1)
    assert words[0] == 0xA000_0000_0784_0009
    assert len(words) == 5

    words = event.process_event(9, grouping_event(), settings, bank=0)
    assert words == [0xA000_0000_0700_0009]


# ----------------------------------------------------------------------------
# Edge cap and lookup cut in the event
# ----------------------------------------------------------------------------

def overflow_event():
    stub_lists = stubs_for_pairs(chain_pairs() + [(0, 63)], 64)
    return event_input({slot: candidate_bits(stubs, track_word(invpt=slot)) for slot, stubs in stub_lists.items()})


def test_dropped_edge_takes_no_part_in_grouping():
    settings = event.RunSettings(threshold=100, banks={0: bias_bank(100)})
    words = event.process_event(0, overflow_event(), settings)
    assert words == [
        0xA100_0000_FF02_0000,
        0x6400_0000_0000_0000,
        0x6400_0000_0000_003F,
    ]


def test_dropped_edge_takes_no_part_in_network():
    # Every node starts at h = 100 >> 4 = 6 and every kept edge carries 8 * 12 >> 4 = 6
    bank = Weights()
    bank.bn[0] = 100
    bank.C[0, 0, 8] = 7
    bank.D[0, 0] = 7
    bank.w[0] = 31
    settings = event.RunSettings(threshold=0, banks={0: bank})
    result = event.evaluate_event(0, overflow_event(), settings)
    assert result.graph.overflow

    # Slot 63 has no kept edge, so h stays 6, d = 42 >> 4 = 2 and s = 62 >> 1
    assert result.scores[63] == 31

    # Slot 0 keeps three edges, so m4 = 9, h = 6 + (63 >> 4) = 9, d = 3 and s = 93 >> 1
    assert result.scores[0] == 46
    assert all(result.scores[slot] > 31 for slot in range(63))


def test_lookup_cut_flag_in_header():
    zero_bank = [stub for stub in range(1, 0x3FFF) if stub_bank(stub) == 0][:102]
    slots = {slot: candidate_bits(zero_bank[6 * slot:6 * slot + 6]) for slot in range(17)}
    settings = event.RunSettings(threshold=1, banks={0: bias_bank(0)})
    words = event.process_event(0, event_input(slots), settings)
    assert words == [0xA400_0000_FF00_0000]
