# ============================================================================
# test_api_network.py : reference and batch network agreement
# ============================================================================

import random

import numpy as np
import pytest

from rouen_model.formats import NO_STUB, make_track, pack_candidate
from rouen_model.graph import build_graph
from rouen_model.network import (edge_inputs, engine_cycles, graph_inputs, node_inputs,
                                 pack_batch, run_network, run_network_batch)
from rouen_model.weights import NAMES, Weights, limits


def random_candidate(rng, pool):
    stubs = [rng.choice([NO_STUB] + pool) for _ in range(6)]
    track = make_track(invpt=rng.randint(-2048, 2047), phi0=rng.randint(0, 4095),
                       tanl=rng.randint(-2048, 2047), z0=rng.randint(-2048, 2047),
                       chi2=rng.randint(0, 15), quality=rng.randint(0, 15))
    return pack_candidate(stubs, track)


def random_events(seed, count):
    rng = random.Random(seed)
    events = []
    for _ in range(count):
        pool = rng.sample(range(0x3FFF), rng.choice([8, 30, 120]))
        slots = rng.sample(range(64), rng.randint(0, 64))
        cands = {slot: random_candidate(rng, pool) for slot in slots}
        events.append(graph_inputs(cands, build_graph(cands)))
    return events


def extreme_weights(high):
    arrays = {name: np.full(Weights().__dict__[name].shape, limits(name)[1 if high else 0])
              for name in NAMES}
    return Weights(**arrays)


WEIGHT_SETS = [Weights.random(seed) for seed in range(6)] + [extreme_weights(True), extreme_weights(False)]


@pytest.mark.parametrize("index", range(len(WEIGHT_SETS)))
def test_batch_agrees(index):
    weights = WEIGHT_SETS[index]
    events = random_events(index, 24)
    scores = run_network_batch(**pack_batch(events), weights=weights)
    for b, (node_x, edges) in enumerate(events):
        reference = run_network(node_x, edges, weights)
        assert {slot: int(scores[b, slot]) for slot in node_x} == reference
        assert not np.any(np.delete(scores[b], list(node_x)))


def test_scores_spread():
    events = random_events(7, 16)
    scores = run_network_batch(**pack_batch(events), weights=Weights.random(0))
    present = scores[pack_batch(events)["node_mask"]]
    assert len(set(present.tolist())) > 20


def test_dense_event_hits_cap():
    events = random_events(11, 40)
    assert any(len(edges) == 128 for _, edges in events)


def test_trace_and_saturation():
    weights = extreme_weights(True)
    node_x = {0: [2047] * 8, 1: [-2048] * 8}
    edges = [(0, 1, [1536, 2047, 2047, 2047])]
    trace = {}
    scores = run_network(node_x, edges, weights, trace)
    assert all(v == 15 for v in trace["h0"][0])
    assert all(0 <= v <= 15 for v in trace["e3"][0])
    assert max(trace["m1"][0]) <= 15
    assert scores == {0: 255, 1: 255}


def test_worked_example():
    weights = Weights()
    weights.Wn[0, 5] = 31
    weights.bn[:] = [-8, 8, 24, 40, 56, 72, 88, 120]
    weights.We[0, 0] = 31
    weights.be[0] = 100
    weights.A[0, 0, 0] = 7
    weights.bA[0, 1] = -1
    weights.C[0, range(8), range(8, 16)] = 7
    weights.bC[2, 7] = 127
    weights.D[0, 0] = 7
    weights.D[1, 7] = 7
    weights.bD[0] = -20
    weights.w[:2] = [31, -3]
    weights.b = np.array(100)
    node_x = {0: [0, 0, 0, 0, 0, 1536, 0, 0], 1: [0, 0, 0, 0, 0, 512, 0, 0]}
    edges = [(0, 1, [256, 0, 0, 0])]
    trace = {}
    scores = run_network(node_x, edges, weights, trace)
    assert trace["h0"] == {0: [5, 0, 1, 2, 3, 4, 5, 7], 1: [1, 0, 1, 2, 3, 4, 5, 7]}
    assert trace["e0"] == [[8, 0, 0, 0, 0, 0, 0, 0]]
    assert trace["e1"] == [[10, 0, 1, 2, 3, 4, 5, 7]]
    assert trace["m1"][0] == [5, 0, 0, 1, 1, 2, 2, 3]
    assert trace["h1"] == {0: [7, 0, 1, 2, 3, 4, 5, 8], 1: [3, 0, 1, 2, 3, 4, 5, 8]}
    assert trace["e3"] == [[5, 0, 1, 2, 3, 4, 5, 8]]
    assert trace["h3"] == {0: [7, 0, 1, 2, 3, 4, 5, 15], 1: [3, 0, 1, 2, 3, 4, 5, 15]}
    assert scores == {0: 106, 1: 91}
    assert run_network_batch(**pack_batch([(node_x, edges)]), weights=weights)[0, :2].tolist() == [106, 91]


def test_aggregate_limit():
    weights = Weights()
    weights.bA[0, :] = 127
    node_x = {slot: [0] * 8 for slot in range(7)}
    edges = [(0, x, [0] * 4) for x in (1, 2, 3, 4)] + [(5, x, [0] * 4) for x in (1, 2, 3, 4, 6)]
    trace = {}
    run_network(node_x, edges, weights, trace)
    assert trace["e1"][0] == [7] * 8
    assert trace["m1"][0] == [14] * 8
    assert trace["m1"][5] == [15] * 8
    assert trace["m1"][1] == [7] * 8
    assert trace["m1"][6] == [3] * 8


def test_no_edges_and_empty():
    weights = Weights.random(2)
    assert run_network({}, [], weights) == {}
    node_x = {5: [100, -3, 7, 0, 128, 1536, 100, 0]}
    scores = run_network_batch(**pack_batch([(node_x, [])]), weights=weights)
    assert run_network(node_x, [], weights) == {5: int(scores[0, 5])}


def test_inputs():
    track_l = make_track(invpt=-2048, phi0=10, tanl=-2048, z0=2047, chi2=15, quality=3)
    track_x = make_track(invpt=5, phi0=4090, tanl=2047, z0=-2048, chi2=0, quality=0)
    cand_l = pack_candidate([1, 2, NO_STUB, 4, NO_STUB, 6], track_l)
    cand_x = pack_candidate([NO_STUB] * 6, track_x)
    assert node_inputs(cand_l) == [-2048, 10 - 2048, -2048, 2047, 15 * 128, 4 * 256, 2047, 3 * 128]
    assert node_inputs(cand_x)[5] == 0
    assert edge_inputs(cand_l, cand_x, 3) == [768, 16, 2047, 2047]
    half = pack_candidate([NO_STUB] * 6, make_track(phi0=2058))
    assert edge_inputs(cand_l, half, 1)[1] == 2047
    assert all(-2048 <= v <= 2047 for v in node_inputs(cand_l) + edge_inputs(cand_l, cand_x, 6))


def test_engine_cycles():
    assert engine_cycles(128, 64) == 480
    assert engine_cycles(140, 64) == 498
    assert engine_cycles(0, 0) == 8 + 3 * (27 + 8 + 16 + 8) + 8
    assert engine_cycles(3, 3) == 8 + 3 * (27 + 8 + 16 + 8) + 2 + 8
    assert engine_cycles(60, 20) == 8 + 3 * (30 + 8 + 20 + 8) + 10 + 8
