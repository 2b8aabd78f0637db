# ============================================================================
# test_gen_planted.py : planted cases and their written folders
# ============================================================================

import filecmp
import os

import pytest

from rouen_model import generator, train, vectors
from rouen_model.event import collect, process_event
from rouen_model.formats import NO_STUB, header_fields
from rouen_model.graph import build_graph, stub_bank
from rouen_model.weights import load_bank

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(REPOSITORY, "tests", "cases")
BANK = os.path.join(REPOSITORY, "model", "weights", "fitted_bank.hex")
THRESHOLD = os.path.join(REPOSITORY, "model", "weights", "fitted_bank.threshold")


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


@pytest.mark.parametrize("name", list(generator.PLANTED))
def test_written_case_is_current(name, tmp_path):
    """The folder in tests/cases is what the writer makes now from the fitted bank."""
    folder = os.path.join(CASES, name)
    assert os.path.isdir(folder), f"{folder} missing, run model/scripts/write_cases.py"
    events, starts = generator.planted_inputs(name)
    settings = generator.run_settings(load_bank(BANK), train.load_threshold(THRESHOLD), starts)
    vectors.write_case(str(tmp_path), events, settings, generator="model/scripts/write_cases.py")
    assert sorted(os.listdir(folder)) == sorted(os.listdir(tmp_path))
    for file in sorted(os.listdir(tmp_path)):
        assert filecmp.cmp(os.path.join(folder, file), os.path.join(tmp_path, file), shallow=False), file
    assert os.path.getsize(os.path.join(folder, "lanes.txt")) < 1_000_000
