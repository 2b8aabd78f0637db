# ============================================================================
# test_spec_network.py : network inputs, fixed-point layers and schedule
# ============================================================================

import pytest

from rouen_model import graph, network
from rouen_model.weights import Weights

from spec_helpers import NO_STUB, candidate_bits, track_word


def weights(**values):
    bank = Weights()
    for name, settings in values.items():
        array = getattr(bank, name)
        if name == "b":
            array[()] = settings
            continue
        for index, value in settings.items():
            array[index] = value
    return bank


def trace_of(node_x, edges, bank):
    trace = {}
    scores = network.run_network(node_x, edges, bank, trace=trace)
    return scores, trace


def column(values, k):
    return [row[k] for row in values]


ZERO_X = [0] * 8
ZERO_F = [0] * 4


# ----------------------------------------------------------------------------
# Node inputs
# ----------------------------------------------------------------------------

def test_node_inputs_extremes():
    track = track_word(invpt=-2048, phi0=0, tanl=-7, z0=100, chi2=15, quality=15)
    candidate = candidate_bits([1, 2, NO_STUB, 3, NO_STUB, 4], track)
    assert list(network.node_inputs(candidate)) == [-2048, -2048, -7, 100, 1920, 1024, 2047, 1920]


def test_node_inputs_ordinary():
    track = track_word(invpt=5, phi0=4095, tanl=2047, z0=-1, chi2=0, quality=1)
    candidate = candidate_bits([1, 2, 3, 4, 5, 6], track)
    assert list(network.node_inputs(candidate)) == [5, 2047, 2047, -1, 0, 1536, 5, 128]


def test_node_inputs_count_repeated_stubs():
    candidate = candidate_bits([7, 7], track_word(invpt=-100, phi0=2048))
    assert list(network.node_inputs(candidate)) == [-100, 0, 0, 0, 0, 512, 100, 0]


# ----------------------------------------------------------------------------
# Edge inputs
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("phi_l, phi_x, f1", [
    (4090, 10,   16),
    (10,   4090, 16),
    (2048, 0,    2047),
    (0,    2048, 2047),
    (3000, 100,  1196),
    (100,  3000, 1196),
    (0,    2047, 2047),
    (2047, 0,    2047),
    (1,    2048, 2047),
    (0,    2049, 2047),
    (500,  500,  0),
])
def test_edge_azimuth_wrap(phi_l, phi_x, f1):
    earlier = candidate_bits([1], track_word(phi0=phi_l))
    later = candidate_bits([1], track_word(phi0=phi_x))
    assert list(network.edge_inputs(earlier, later, 1)) == [256, f1, 0, 0]


def test_edge_inputs_differences():
    earlier = candidate_bits([1], track_word(tanl=-2048, z0=7))
    later = candidate_bits([1], track_word(tanl=2047, z0=-5))
    assert list(network.edge_inputs(earlier, later, 6)) == [1536, 0, 2047, 12]

    earlier = candidate_bits([1], track_word(tanl=-5, z0=-2048))
    later = candidate_bits([1], track_word(tanl=7, z0=-2000))
    assert list(network.edge_inputs(earlier, later, 2)) == [512, 0, 12, 48]


def test_graph_inputs_three_way_duplicate():
    shared = [101, 102, 103, 104, 105, 106]
    candidates = {
        2:  candidate_bits(shared, track_word(phi0=4000, tanl=10, z0=0)),
        3:  candidate_bits(shared[:5] + [200], track_word(phi0=50, tanl=-10, z0=5)),
        10: candidate_bits(shared, track_word(phi0=4095, tanl=10, z0=2047)),
    }
    result = graph.build_graph(candidates)
    node_x, edges = network.graph_inputs(candidates, result)
    assert sorted(node_x) == [2, 3, 10]
    assert [(low, high, list(f)) for low, high, f in edges] == [
        (2, 3,  [1280, 146, 20, 5]),
        (3, 10, [1280, 51, 20, 2042]),
        (2, 10, [256, 95, 0, 2047]),
    ]


# ----------------------------------------------------------------------------
# Encoders
# ----------------------------------------------------------------------------

def test_node_encoder_shift_floor_and_clamp():
    bank = weights(
        Wn={(0, 0): 1, (2, 0): -32, (3, 0): -1},
        bn={0: 5, 2: 127, 3: 10, 4: -5, 5: 127},
    )
    bank.Wn[1, :] = 31
    node_x = {0: [2047] * 8, 1: [-1] + [0] * 7, 2: [511] + [0] * 7}
    _, trace = trace_of(node_x, [], bank)

    # -2047 >> 9 is -4, -1 >> 9 is -1 and -16352 >> 9 is -32
    assert list(trace["h0"][0]) == [8, 255, 0, 6, 0, 127, 0, 0]
    assert list(trace["h0"][1]) == [4, 0, 127, 10, 0, 127, 0, 0]
    assert list(trace["h0"][2]) == [5, 30, 95, 9, 0, 127, 0, 0]


def test_edge_encoder_shift_floor_and_clamp():
    bank = weights(
        We={(0, 0): 1, (1, 1): -1, (2, 2): 31, (2, 3): 31, (3, 3): -32},
        be={1: 5, 3: 127, 4: 127},
    )
    node_x = {0: ZERO_X, 1: ZERO_X}
    _, trace = trace_of(node_x, [(0, 1, [768, 1, 2047, 2047])], bank)
    assert list(trace["e0"][0]) == [3, 4, 255, 0, 127, 0, 0, 0]


# ----------------------------------------------------------------------------
# Edge update
# ----------------------------------------------------------------------------

def test_edge_update():
    bank = weights(
        Wn={(0, 0): 2},
        bn={1: 100},
        be={0: 1, 2: 127},
        A={(0, 0, 0): -1, (0, 1, 2): 7, (0, 3, 0): 7},
        bA={(0, 1): 127, (0, 2): -10},
    )
    node_x = {4: [1536] + [0] * 7, 9: [2047] + [0] * 7}
    _, trace = trace_of(node_x, [(4, 9, ZERO_F)], bank)
    assert trace["h0"][4][0] == 6
    assert trace["h0"][9][0] == 7
    assert list(trace["e0"][0]) == [1, 0, 127, 0, 0, 0, 0, 0]

    # Channel 0 is -1 >> 3 plus (6 + 7) >> 1, channel 1 saturates, channel 2 clamps at 0
    assert list(trace["e1"][0]) == [5, 255, 0, 0, 0, 0, 0, 0]


# ----------------------------------------------------------------------------
# Aggregation
# ----------------------------------------------------------------------------

def test_aggregation_over_both_ends():
    bank = weights(bn={0: 100, 1: 3})
    node_x = {0: ZERO_X, 1: ZERO_X, 2: ZERO_X, 3: ZERO_X}
    _, trace = trace_of(node_x, [(0, 1, ZERO_F), (1, 2, ZERO_F)], bank)
    assert [list(row) for row in trace["e1"]] == [[100, 3, 0, 0, 0, 0, 0, 0]] * 2

    # Node 1 sums both messages before the shift
    assert list(trace["m1"][0]) == [25, 0, 0, 0, 0, 0, 0, 0]
    assert list(trace["m1"][1]) == [50, 1, 0, 0, 0, 0, 0, 0]
    assert list(trace["m1"][2]) == [25, 0, 0, 0, 0, 0, 0, 0]
    assert list(trace["m1"][3]) == [0] * 8


def test_aggregation_saturates_at_255():
    bank = weights(bn={0: 127}, be={0: 127}, A={(0, 0, 0): 7}, bA={(0, 0): 127})
    node_x = {slot: ZERO_X for slot in range(7)}
    edges = [(0, leaf, ZERO_F) for leaf in range(1, 7)]
    _, trace = trace_of(node_x, edges, bank)
    assert column(trace["e1"], 0) == [255] * 6
    assert trace["m1"][0][0] == 255
    assert [trace["m1"][leaf][0] for leaf in range(1, 7)] == [63] * 6


# ----------------------------------------------------------------------------
# Node update
# ----------------------------------------------------------------------------

def test_node_update():
    bank = weights(
        Wn={(2, 0): 25},
        bn={0: 100, 1: 8, 2: 101, 3: 50},
        bA={(0, 1): 24},
        C={(0, 0, 0): -1, (0, 1, 1): 1, (0, 1, 9): 1},
        bC={(0, 0): 10, (0, 2): 100, (0, 3): -50},
    )
    node_x = {0: [2047] + [0] * 7, 1: [2047] + [0] * 7}
    _, trace = trace_of(node_x, [(0, 1, ZERO_F)], bank)
    assert list(trace["h0"][0]) == [100, 8, 200, 50, 0, 0, 0, 0]
    assert list(trace["e1"][0])[:2] == [100, 32]
    assert list(trace["m1"][0])[:2] == [25, 8]

    # Channel 0 floors -100 >> 4 to -7, channel 1 shifts the sum of both terms once,
    # channel 2 stops at 255 and channel 3 never falls
    assert list(trace["h1"][0]) == [103, 9, 255, 50, 0, 0, 0, 0]
    assert list(trace["h1"][1]) == [103, 9, 255, 50, 0, 0, 0, 0]


def test_node_without_edges_is_updated():
    bank = weights(bn={0: 20}, bC={(0, 0): 5, (1, 0): 5, (2, 0): 5})
    _, trace = trace_of({33: ZERO_X}, [], bank)
    assert [trace[f"h{t}"][33][0] for t in range(4)] == [20, 25, 30, 35]
    assert list(trace["m1"][33]) == [0] * 8


# ----------------------------------------------------------------------------
# Iterations
# ----------------------------------------------------------------------------

def test_node_weights_per_iteration():
    bank = weights(
        bn={0: 100},
        C={(1, 0, 0): 4},
        bC={(0, 2): 1, (1, 2): 2, (2, 2): 4},
    )
    _, trace = trace_of({0: ZERO_X}, [], bank)
    assert [trace[f"h{t}"][0][0] for t in range(4)] == [100, 100, 125, 125]
    assert [trace[f"h{t}"][0][2] for t in range(4)] == [0, 1, 3, 7]


def test_edge_weights_per_iteration():
    bank = weights(
        be={0: 64},
        A={(1, 3, 0): 1},
        bA={(0, 0): 64, (2, 1): 40},
    )
    _, trace = trace_of({0: ZERO_X, 1: ZERO_X}, [(0, 1, ZERO_F)], bank)
    assert [trace[f"e{t}"][0][1] for t in range(1, 4)] == [0, 0, 40]
    assert [trace[f"e{t}"][0][3] for t in range(1, 4)] == [0, 8, 0]


def test_edge_update_reads_node_state_before_node_update():
    bank = weights(bn={0: 10}, bC={(0, 0): 20, (1, 0): 20, (2, 0): 20})
    _, trace = trace_of({0: ZERO_X, 1: ZERO_X}, [(0, 1, ZERO_F)], bank)
    assert [trace[f"e{t}"][0][0] for t in range(1, 4)] == [10, 30, 50]
    assert trace["h3"][0][0] == 70


def test_edge_state_carried_between_iterations():
    bank = weights(bA={(0, 0): 80}, A={(1, 1, 0): 4})
    _, trace = trace_of({0: ZERO_X, 1: ZERO_X}, [(0, 1, ZERO_F)], bank)
    assert trace["e1"][0][0] == 80
    assert trace["e2"][0][1] == 40


# ----------------------------------------------------------------------------
# Decoder and score
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("values, score", [
    ({"bD": {0: 64}, "w": {0: 1}}, 2),
    ({"bD": {0: 1}, "w": {0: -1}, "b": 3}, 2),
    ({"b": -128}, 0),
    ({"b": 127}, 127),
    ({"D": {(0, 0): 1}, "w": {0: 16}}, 3),
    ({"D": {(0, 0): -1}, "bD": {0: 10}, "w": {0: 31}}, 2),
    ({"D": {(0, 0): -8}, "w": {0: 31}, "b": 5}, 5),
])
def test_decoder_and_score(values, score):
    bank = weights(bn={0: 100}, **values)
    scores, _ = trace_of({5: ZERO_X}, [], bank)
    assert scores == {5: score}


def test_decoder_clamps_at_255():
    bank = weights(w={0: 4})
    bank.bn[:] = 127
    bank.D[0, :] = 7
    scores, _ = trace_of({5: ZERO_X}, [], bank)
    assert scores == {5: 31}


def test_score_clamps_at_255():
    bank = weights()
    bank.bD[:] = 127
    bank.w[:] = 31
    scores, _ = trace_of({5: ZERO_X}, [], bank)
    assert scores == {5: 255}


def test_scores_through_all_layers():
    bank = weights(bn={0: 100}, C={(0, 0, 8): 7}, D={(0, 0): 4}, w={0: 31})
    node_x = {0: ZERO_X, 1: ZERO_X, 2: ZERO_X}
    edges = [(0, 1, ZERO_F)]
    scores, trace = trace_of(node_x, edges, bank)
    assert trace["h3"][0][0] == 110
    assert scores == {0: 26, 1: 26, 2: 24}

    packed = network.pack_batch([(node_x, edges)])
    batch = network.run_network_batch(**packed, weights=bank)
    assert [int(value) for value in batch[0][:3]] == [26, 26, 24]


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("edges, nodes, cycles", [
    (128, 64, 480),
    (140, 64, 498),
    (0,   0,  64),
    (3,   5,  88),
    (1,   1,  71),
])
def test_engine_cycles(edges, nodes, cycles):
    assert network.engine_cycles(edges, nodes) == cycles


@pytest.mark.parametrize("edges, nodes, cycles", [(128, 64, 256), (10, 3, 16), (0, 0, 0)])
def test_encoder_cycles(edges, nodes, cycles):
    assert network.encoder_cycles(edges, nodes) == cycles
