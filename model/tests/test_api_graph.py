# ============================================================================
# test_api_graph.py : graph construction hand cases
# ============================================================================

from rouen_model.formats import NO_STUB, pack_candidate
from rouen_model.graph import build_graph, stub_address, stub_bank


def cand(*stubs):
    stubs = list(stubs) + [NO_STUB] * (6 - len(stubs))
    return pack_candidate(stubs, 0)


def stubs_in_bank(bank, count, start=0):
    found = []
    stub = start
    while len(found) < count:
        if stub_bank(stub) == bank:
            found.append(stub)
        stub += 1
    return found


def test_stub_hash():
    assert stub_bank(0) == 0
    assert stub_bank(0b001_000_000_000_000) == 1
    assert stub_bank(0b010_000_000_000_000) == 2
    assert stub_bank(0b111) == 7 and stub_bank(0b111_111) == 0
    assert stub_address(0x3FF8) == 0x7FF
    assert all(0 <= stub_bank(s) < 8 for s in range(1 << 14))


def test_isolated_and_empty():
    graph = build_graph({0: cand(1, 2), 9: cand(3), 17: cand()})
    assert graph.edges == [] and graph.found_edges == 0
    assert graph.labels == {0: 0, 9: 9, 17: 17}
    assert not graph.overflow and not graph.lookup_cut
    assert build_graph({}).labels == {}


def test_three_way_duplicate():
    shared = [11, 12, 13, 14, 15, 16]
    graph = build_graph({2: cand(*shared), 3: cand(*shared[1:]), 10: cand(*shared)})
    assert graph.edges == [(2, 3, 5), (2, 10, 1), (3, 10, 5)]
    assert graph.labels == {2: 2, 3: 2, 10: 2}


def test_numbering_by_first_find():
    cands = {1: cand(20, 21), 4: cand(30), 6: cand(30, 20, 40, 21)}
    graph = build_graph(cands)
    assert graph.edges == [(4, 6, 1), (1, 6, 2)]


def test_repeated_stub_makes_no_self_edge():
    graph = build_graph({0: cand(5, 5, 5), 1: cand(5)})
    assert graph.edges == [(0, 1, 1)]


def test_owner_moves_along_chain():
    graph = build_graph({0: cand(7), 1: cand(7), 2: cand(7)})
    assert graph.edges == [(0, 1, 1), (1, 2, 1)]
    assert set(graph.labels.values()) == {0}


def test_lookup_budget():
    stubs = stubs_in_bank(3, 17 * 6)
    cands = {slot: cand(*stubs[6 * slot:6 * slot + 6]) for slot in range(17)}
    cands[20] = cand(stubs[0], stubs[96], 5000)
    graph = build_graph(cands)
    assert graph.bank_loads[3] == 17 * 6 + 2 + (stub_bank(5000) == 3)
    assert graph.lookup_cut
    assert graph.dropped_lookups == graph.bank_loads[3] - 96
    # the dropped lookups wrote nothing, so the late reader finds no owner
    assert all(high != 20 for _, high, _ in graph.edges)


def test_budget_counts_lookups_not_stubs():
    stub = stubs_in_bank(5, 1)[0]
    cands = {slot: cand(stub) for slot in range(64)}
    cands[0] = cand(*[stub] * 6)
    cands[1] = cand(*[stub] * 6)
    graph = build_graph(cands)
    assert graph.bank_loads[5] == 12 + 62
    assert not graph.lookup_cut


def test_edge_cap_and_overflow():
    cands = {slot: cand(100 + slot % 2, 200 + slot % 3, 300 + slot % 5, 400 + slot % 7)
             for slot in range(48)}
    cands[60] = cand(9000)
    cands[61] = cand(9000)
    graph = build_graph(cands)
    assert graph.found_edges == 46 + 45 + 43 + 41 + 1
    assert graph.overflow and len(graph.edges) == 128
    assert graph.edges[:4] == [(0, 2, 1), (1, 3, 1), (0, 3, 1), (2, 4, 1)]
    # the edge (60, 61) is found last and dropped, so both stay alone
    assert (60, 61, 1) not in graph.edges
    assert graph.labels[60] == 60 and graph.labels[61] == 61
    assert build_graph({slot: cands[slot] for slot in range(8)}).overflow is False


def test_labels_lowest_slot():
    graph = build_graph({5: cand(1), 9: cand(2), 30: cand(1, 2), 40: cand(3), 41: cand(3)})
    assert graph.labels == {5: 5, 9: 5, 30: 5, 40: 40, 41: 40}
