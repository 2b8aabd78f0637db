# ============================================================================
# test_spec_graph.py : stub table, edges, lookup budget and labels
# ============================================================================

import pytest

from rouen_model import graph

from spec_helpers import NO_STUB, candidate_bits, chain_pairs, stub_bank, stubs_for_pairs


def event(stub_lists):
    # Slots are inserted in descending order so that no rule can lean on insertion order
    return {slot: candidate_bits(stubs) for slot, stubs in sorted(stub_lists.items(), reverse=True)}


# ----------------------------------------------------------------------------
# Bank hash and address
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("stub_id, bank, address", [
    (0x0000, 0, 0x000),
    (0x0005, 5, 0x000),
    (0x003F, 0, 0x007),
    (0x0249, 0, 0x049),
    (0x1000, 1, 0x200),
    (0x2000, 2, 0x400),
    (0x3000, 3, 0x600),
    (0x1001, 0, 0x200),
    (0x1234, 2, 0x246),
    (0x3FFE, 2, 0x7FF),
])
def test_bank_and_address(stub_id, bank, address):
    assert graph.stub_bank(stub_id) == bank
    assert graph.stub_address(stub_id) == address


# ----------------------------------------------------------------------------
# No stub
# ----------------------------------------------------------------------------

def test_no_stub_is_never_looked_up():
    result = graph.build_graph(event({slot: [NO_STUB] * 6 for slot in range(64)}))
    assert result.edges == []
    assert result.found_edges == 0
    assert not result.lookup_cut
    assert not result.overflow
    assert list(result.bank_loads) == [0] * 8
    assert result.labels == {slot: slot for slot in range(64)}


def test_no_stub_mixed_with_shared_stub():
    result = graph.build_graph(event({0: [NO_STUB, 100, NO_STUB], 1: [NO_STUB, NO_STUB, 100]}))
    assert result.edges == [(0, 1, 1)]
    assert sum(result.bank_loads) == 2


# ----------------------------------------------------------------------------
# Duplicates and counts
# ----------------------------------------------------------------------------

def test_two_candidate_duplicate():
    stubs = [11, 22, 33, 44, 55, 66]
    result = graph.build_graph(event({4: stubs, 12: stubs}))
    assert result.edges == [(4, 12, 6)]
    assert result.labels == {4: 4, 12: 4}
    assert not result.overflow
    assert not result.lookup_cut


def test_partial_share_count():
    result = graph.build_graph(event({0: [1, 2, 3, 4, 5, 6], 1: [7, 2, 8, 4, 9, 10]}))
    assert result.edges == [(0, 1, 2)]


def test_three_way_duplicate():
    # A slot 2 and C slot 10 share six stubs, B slot 3 shares five of them
    shared = [101, 102, 103, 104, 105, 106]
    stub_lists = {2: shared, 3: shared[:5] + [200], 10: shared}
    result = graph.build_graph(event(stub_lists))
    assert result.edges == [(2, 3, 5), (3, 10, 5), (2, 10, 1)]
    assert result.labels == {2: 2, 3: 2, 10: 2}


def test_edge_number_follows_first_stub_index():
    # C sees A at stub 0 and B at stubs 1 to 5
    shared = [101, 102, 103, 104, 105, 106]
    stub_lists = {2: shared, 3: shared[:5] + [200], 10: [106] + shared[:5]}
    result = graph.build_graph(event(stub_lists))
    assert result.edges == [(2, 3, 5), (2, 10, 1), (3, 10, 5)]


def test_edge_numbering_slot_then_stub_order():
    stub_lists = {
        0:  [10, 11, 12],
        1:  [20, 21],
        5:  [20, 12, 10],       # finds 1 at stub 0, 0 at stubs 1 and 2
        9:  [30, 11, 21, 31],   # finds 0 at stub 1, 1 at stub 2
        17: [31, 30],           # finds 9 twice
    }
    result = graph.build_graph(event(stub_lists))
    assert result.edges == [(1, 5, 1), (0, 5, 2), (0, 9, 1), (1, 9, 1), (9, 17, 2)]


def test_owner_is_the_latest_writer():
    # Slot 7 sees only slot 5, the last owner of stub 40
    result = graph.build_graph(event({1: [40], 5: [40], 7: [40]}))
    assert result.edges == [(1, 5, 1), (5, 7, 1)]


def test_repeated_stub_makes_no_self_edge():
    result = graph.build_graph(event({0: [7, 7, 8], 3: [9, 9, 9]}))
    assert result.edges == []
    assert result.labels == {0: 0, 3: 3}


def test_repeated_stub_counts_once_against_earlier_owner():
    # The second lookup of stub 7 by slot 1 reads slot 1 itself
    result = graph.build_graph(event({0: [7, 8], 1: [7, 7]}))
    assert result.edges == [(0, 1, 1)]


# ----------------------------------------------------------------------------
# Edge cap
# ----------------------------------------------------------------------------

def expected_edges(pairs):
    return [(low, high, 1) for low, high in sorted(pairs, key=lambda pair: (pair[1], pair[0]))]


def check_bank_loads_within_budget(stub_lists):
    loads = [0] * 8
    for stubs in stub_lists.values():
        assert len(stubs) <= 6
        for stub in stubs:
            loads[stub_bank(stub)] += 1
    assert max(loads) <= 96


def test_exactly_128_edges():
    pairs = chain_pairs()
    assert len(pairs) == 128
    stub_lists = stubs_for_pairs(pairs, 63)
    check_bank_loads_within_budget(stub_lists)

    result = graph.build_graph(event(stub_lists))
    assert len(result.edges) == 128
    assert result.edges == expected_edges(pairs)
    assert result.found_edges == 128
    assert not result.overflow
    assert not result.lookup_cut
    assert set(result.labels.values()) == {0}


def test_129th_edge_is_dropped():
    pairs = chain_pairs() + [(0, 63)]
    stub_lists = stubs_for_pairs(pairs, 64)
    check_bank_loads_within_budget(stub_lists)

    result = graph.build_graph(event(stub_lists))
    assert len(result.edges) == 128
    assert result.edges == expected_edges(chain_pairs())
    assert (0, 63, 1) not in result.edges
    assert result.found_edges == 129
    assert result.overflow
    assert not result.lookup_cut
    assert result.labels[63] == 63
    assert all(result.labels[slot] == 0 for slot in range(63))


# ----------------------------------------------------------------------------
# Lookup budget
# ----------------------------------------------------------------------------

def bank_ids(bank, count, start=1):
    ids = [stub for stub in range(start, NO_STUB) if stub_bank(stub) == bank][:count]
    assert len(ids) == count
    return ids


def one_bank_event(extra_lookup):
    assert stub_bank(0x009) == 0 and stub_bank(0x012) == 0
    zero = bank_ids(0, 100)
    one = bank_ids(1, 2)
    first = zero[:6]
    unique = iter(zero[6:])

    # Slots 0 to 14 take lookups 1 to 90, slot 15 takes 91 to 96
    stub_lists = {0: first}
    for slot in range(1, 15):
        stub_lists[slot] = [next(unique) for _ in range(6)]
    stub_lists[15] = [next(unique) for _ in range(4)] + [first[0], first[1]]

    # Later bank 0 lookups repeat slot 0 stubs and would make edges if served
    stub_lists[16] = ([first[2]] if extra_lookup else []) + [one[0]]
    stub_lists[17] = [one[0], one[1]]
    stub_lists[20] = [first[3]] if extra_lookup else [one[1]]
    return stub_lists


def test_lookup_budget_exactly_96():
    result = graph.build_graph(event(one_bank_event(extra_lookup=False)))
    assert result.bank_loads[0] == 96
    assert not result.lookup_cut
    assert result.dropped_lookups == 0
    assert result.edges == [(0, 15, 2), (16, 17, 1), (17, 20, 1)]


def test_lookup_budget_exceeded():
    result = graph.build_graph(event(one_bank_event(extra_lookup=True)))
    assert result.bank_loads[0] == 98
    assert result.bank_loads[1] == 3
    assert result.lookup_cut
    assert result.dropped_lookups == 2
    assert result.edges == [(0, 15, 2), (16, 17, 1)]
    assert result.labels[16] == 16
    assert result.labels[20] == 20


def test_lookup_budget_cut_inside_candidate():
    zero = bank_ids(0, 94)
    stub_lists = {slot: zero[6 * slot:6 * slot + 6] for slot in range(14)}

    # Slots 0 to 15 take lookups 1 to 94, slot 16 gets 95 and 96 but not 97 and 98
    stub_lists[14] = zero[84:88]
    stub_lists[15] = zero[88:94]
    stub_lists[16] = zero[88:92]
    stub_lists[20] = [zero[90]]
    result = graph.build_graph(event(stub_lists))
    assert result.bank_loads[0] == 99
    assert result.lookup_cut
    assert result.dropped_lookups == 3
    assert result.edges == [(15, 16, 2)]
    assert result.labels[20] == 20


# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------

def test_labels_are_lowest_slot_of_component():
    stub_lists = {
        3:  [300],
        5:  [500],
        7:  [700],
        9:  [500, 900],
        12: [900, 300],
        20: [2000],
        40: [2000],
    }
    result = graph.build_graph(event(stub_lists))
    assert result.edges == [(5, 9, 1), (9, 12, 1), (3, 12, 1), (20, 40, 1)]
    assert result.labels == {3: 3, 5: 3, 7: 7, 9: 3, 12: 3, 20: 20, 40: 20}
