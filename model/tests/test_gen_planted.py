# ============================================================================
# test_gen_planted.py : planted cases and their written folders
# ============================================================================

import filecmp
import os

import pytest

from rouen_model import generator, train, vectors
from rouen_model.event import RunSettings, collect, process_event, run
from rouen_model.formats import NO_STUB, candidate_stubs, header_fields
from rouen_model.graph import build_graph, stub_bank
from rouen_model.weights import load_bank

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(REPOSITORY, "tests", "cases")
BANK = os.path.join(REPOSITORY, "model", "weights", "fitted_bank.hex")
THRESHOLD = os.path.join(REPOSITORY, "model", "weights", "fitted_bank.threshold")
SPARES = [os.path.join(REPOSITORY, "model", "weights", f"fit_seed{seed}.hex") for seed in (2, 3)]


def fitted_settings(name):
    spares = [load_bank(path) for path in SPARES] if name in generator.BANK_ACTIONS else []
    return generator.planted_settings(name, load_bank(BANK), train.load_threshold(THRESHOLD), spares)


def collected(name):
    events, starts = generator.planted_inputs(name)
    settings = generator.run_settings(starts=starts)
    return [collect(event, settings) for event in events]


def graphs(name):
    return [build_graph(item.cands) for item in collected(name)]


def test_edge_overflow():
    built = graphs("edge_overflow")
    assert [graph.overflow for graph in built] == [False, True, True, False]
    assert all(graph.found_edges > 128 and len(graph.edges) == 128 for graph in built[1:3])
    assert not any(graph.lookup_cut for graph in built)


def test_announced_nine():
    events, starts = generator.planted_inputs("announced_nine")
    assert events[1].sources[3].h1 == 9
    items = collected("announced_nine")
    assert [item.truncation for item in items] == [False, True, False]
    assert len(items[1].cands) == 64
    assert items[1].error == 0


def test_window_edge():
    items = collected("window_edge")
    late_slot = 8 * 7 + generator.LATE_SOURCE
    assert [len(item.cands) for item in items[1:]] == [64, 63, 64, 63]
    assert [late_slot in item.cands for item in items[1:]] == [True, False, True, False]
    assert [item.late for item in items[1:]] == [0, 0x80, 0, 0x80]


def test_one_bank():
    events, starts = generator.planted_inputs("one_bank")
    settings = generator.run_settings(starts=starts)
    item = collect(events[1], settings)
    assert len(item.cands) == 64
    for candidate in item.cands.values():
        stubs = [(candidate >> (14 * index)) & 0x3FFF for index in range(6)]
        assert NO_STUB not in stubs
        assert sum(1 for stub in stubs if stub_bank(stub) == 0) == 5
    graph = build_graph(item.cands)
    assert graph.lookup_cut and graph.bank_loads[0] == 320 and graph.dropped_lookups == 320 - 96
    assert not graphs("one_bank")[0].lookup_cut


def test_empty():
    events, starts = generator.planted_inputs("empty")
    settings = generator.run_settings(load_bank(BANK), starts=starts)
    headers = [header_fields(process_event(k, event, settings)[0]) for k, event in enumerate(events)]
    assert [len(process_event(k, event, settings)) for k, event in enumerate(events)][1:3] == [1, 1]
    assert headers[1]["present"] == 0xFF and headers[1]["late"] == 0
    assert headers[2]["present"] == 0 and headers[2]["late"] == 0xFF
    assert headers[1]["track_count"] == headers[2]["track_count"] == 0


def test_three_way():
    built = graphs("three_way")
    assert built[1].edges == [(2, 3, 5), (3, 10, 5), (2, 10, 1)]
    assert (2, 3, 5) in built[2].edges and (3, 10, 5) in built[2].edges and (2, 10, 1) in built[2].edges
    assert len(built[2].edges) == 3
    assert set(built[1].labels.values()) == {2}


def test_full_skew():
    events, starts = generator.planted_inputs("full_skew")
    assert tuple(starts) == (0,) + (16,) * 7
    for event in events:
        assert [frame.offset for frame in event.sources] == list(starts)
    built = graphs("full_skew")
    assert all(len(item.cands) == 64 for item in collected("full_skew"))
    assert built[2].found_edges == 128 and not built[2].overflow and not built[2].lookup_cut


def test_offsets():
    events, starts = generator.planted_inputs("r11_offsets")
    settings = fitted_settings("r11_offsets")
    starts = [[frame.start for frame in event.sources] for event in events]
    assert len({tuple(row) for row in starts}) == len(events)
    assert all(max(row) <= 18 and min(row) >= 0 for row in starts)
    assert any(row[1:] == sorted(row[1:], reverse=True) and row[1] > row[-1] for row in starts)
    outputs = run(events, settings)
    assert all(len(item.cands) == 64 for item in map(lambda e: collect(e, settings), events))
    stripped = [[words[0] & ~0xFFFF] + words[1:] for words in outputs]
    assert all(words == stripped[0] for words in stripped)
    assert len(outputs[0]) > 1
    graph = build_graph(collect(events[0], settings).cands)
    assert (0, 1, 1) in graph.edges and (1, 8, 1) in graph.edges and (0, 8, 1) not in graph.edges
    assert len({(low % 8, high % 8) for low, high, _ in graph.edges}) > 20


def test_offsets16():
    events, starts = generator.planted_inputs("r12_offsets16")
    settings = generator.run_settings(starts=starts)
    assert settings.offsets == [40] * 8
    items = [collect(event, settings) for event in events]
    assert all(len(item.cands) == 64 and item.late == 0 for item in items)
    built = [build_graph(item.cands) for item in items]
    assert [graph.found_edges for graph in built][1:3] == [128, 120]
    assert not any(graph.overflow or graph.lookup_cut for graph in built)


def test_worst_bank():
    items = collected("r12_worst_bank")
    worst = items[1]
    assert len(worst.cands) == 64
    assert {stub_bank(stub) for cand in worst.cands.values() for stub in candidate_stubs(cand)} == {0}
    graph = build_graph(worst.cands)
    assert graph.lookup_cut and graph.bank_loads[0] == 384 and graph.dropped_lookups == 384 - 96
    assert build_graph(worst.cands, budget=1000).found_edges > 128
    edge = [build_graph(item.cands) for item in items[2:]]
    assert [graph.bank_loads[5] for graph in edge] == [96, 97]
    assert [graph.lookup_cut for graph in edge] == [False, True]
    assert edge[1].dropped_lookups == 1


def test_chained_merge():
    item = collected("r13_chained_merge")[1]
    graph = build_graph(item.cands)
    assert len(item.cands) == 64 and len(graph.edges) == 62
    expected = sorted([(k, 32 + k, 1) for k in range(31)] + [(k + 1, 32 + k, 1) for k in range(31)])
    assert sorted(graph.edges) == expected
    assert {graph.labels[slot] for slot in range(63)} == {0} and graph.labels[63] == 63
    for low in range(32):
        for high in range(low):
            assert not set(candidate_stubs(item.cands[low])) & set(candidate_stubs(item.cands[high]))
    assert not graph.lookup_cut


def test_bank_actions():
    events, _ = generator.planted_inputs("r14_activate_then_write")
    then_write = fitted_settings("r14_activate_then_write")
    during = fitted_settings("r14_activate_during_write")
    k, later = generator.ACTION_EVENT, generator.LATER_ACTIVATION
    banks = [load_bank(BANK)] + [load_bank(path) for path in SPARES]

    def outputs(plan):
        """Words of every event from (bank number, image) pairs."""
        return [process_event(n, event, RunSettings(threshold=then_write.threshold, offsets=then_write.offsets,
                                                    banks={bank: image}), bank)
                for n, (event, (bank, image)) in enumerate(zip(events, plan))]

    count = len(events)
    assert then_write.activations == {k: 1} and then_write.writes[0].status == "busy"
    assert run(events, then_write) == outputs([(0, banks[0])] * k + [(1, banks[1])] * (count - k))
    assert during.refused == {k: 1} and during.activations == {later: 1}
    assert during.writes[0].status == "ok" and during.writes[0].event == k
    assert run(events, during) == outputs([(0, banks[0])] * later + [(1, banks[2])] * (count - later))
    assert outputs([(1, banks[1])] * count)[k:] != outputs([(1, banks[2])] * count)[k:]
    assert outputs([(1, banks[0])] * count)[later:] != outputs([(1, banks[2])] * count)[later:]


@pytest.mark.parametrize("name", list(generator.PLANTED))
def test_written_case_is_current(name, tmp_path):
    """The folder in tests/cases is what the writer makes now from the fitted bank."""
    folder = os.path.join(CASES, name)
    assert os.path.isdir(folder), f"{folder} missing, run model/scripts/write_cases.py"
    events, _ = generator.planted_inputs(name)
    vectors.write_case(str(tmp_path), events, fitted_settings(name), preamble=generator.planted_preamble(name),
                       generator="model/scripts/write_cases.py")
    assert sorted(os.listdir(folder)) == sorted(os.listdir(tmp_path))
    for file in sorted(os.listdir(tmp_path)):
        assert filecmp.cmp(os.path.join(folder, file), os.path.join(tmp_path, file), shallow=False), file
    assert os.path.getsize(os.path.join(folder, "lanes.txt")) < 1_000_000


def test_written_case_reads_back(tmp_path):
    events, _ = generator.planted_inputs("r14_activate_during_write")
    settings = fitted_settings("r14_activate_during_write")
    outputs = vectors.write_case(str(tmp_path), events, settings)
    config, parsed, expected = vectors.read_case(str(tmp_path))
    lines = [line for line in (tmp_path / "config.txt").read_text().splitlines()
             if line.split()[0] in ("activate", "write")]
    k, later = generator.ACTION_EVENT, generator.LATER_ACTIVATION
    assert lines == [f"activate 1 {k} refused", f"write 1 bank1_event{k}.mem {k} ok", f"activate 1 {later}"]
    assert run(parsed, vectors.case_settings_from_config(str(tmp_path), config)) == outputs
