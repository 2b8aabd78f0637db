# ============================================================================
# test_spec_network.py : network inputs, fixed-point layers and schedule
# ============================================================================

import math

import numpy
import pytest

from rouen_model import graph, network
from rouen_model.weights import Weights

from spec_helpers import NO_STUB, candidate_bits, track_word

ZERO_X = [0] * 8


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


# ============================================================================
# Layer rules
# ============================================================================

def sat4(value):
    return min(max(value, 0), 15)


def clamp(value):
    return min(max(value, 0), 255)


def dot(row, vector):
    return sum(int(a) * int(b) for a, b in zip(row, vector))


class Sums:
    def __init__(self):
        self.low = {}
        self.high = {}

    def note(self, name, value):
        self.low[name] = min(self.low.get(name, value), value)
        self.high[name] = max(self.high.get(name, value), value)


def reference_scores(node_x, edges, bank, sums=None):
    sums = sums or Sums()
    h = {}
    for i, x in node_x.items():
        h[i] = [sat4(((dot(bank.Wn[k], x) >> 9) + int(bank.bn[k])) >> 4) for k in range(8)]
    e = [[sat4(((dot(bank.We[k], f) >> 8) + int(bank.be[k])) >> 4) for k in range(8)]
         for _, _, f in edges]

    for t in range(3):
        updated = []
        for (low, high, _), state in zip(edges, e):
            row = []
            for k in range(8):
                p = 2 * dot(bank.A[t][k], state) + 8 * (h[low][k] + h[high][k]) + int(bank.bA[t][k])
                sums.note("edge update", p)
                row.append(sat4(p >> 4))
            updated.append(row)
        e = updated

        m = {i: [0] * 8 for i in node_x}
        for (low, high, _), state in zip(edges, e):
            for i in (low, high):
                m[i] = [a + b for a, b in zip(m[i], state)]
        for i in node_x:
            for value in m[i]:
                sums.note("aggregate", value)
        m4 = {i: [min(value >> 1, 15) for value in m[i]] for i in node_x}

        new_h = {}
        for i in node_x:
            row = []
            for k in range(8):
                p = dot(bank.C[t][k][:8], h[i]) + dot(bank.C[t][k][8:], m4[i]) + int(bank.bC[t][k])
                sums.note("node update", p)
                row.append(min(h[i][k] + sat4(p >> 4), 15))
            new_h[i] = row
        h = new_h

    scores = {}
    for i in node_x:
        d = []
        for k in range(8):
            p = dot(bank.D[k], h[i]) + int(bank.bD[k])
            sums.note("decoder", p)
            d.append(sat4(p >> 4))
        total = dot(bank.w, d)
        sums.note("score sum", total)
        scores[i] = clamp((total >> 1) + int(bank.b))
    return scores


def model_scores(node_x, edges, bank):
    return {int(slot): int(score) for slot, score in network.run_network(node_x, edges, bank).items()}


def check(node_x, edges, bank, expected=None):
    reference = reference_scores(node_x, edges, bank)
    if expected is not None:
        assert {slot: reference[slot] for slot in expected} == expected, "reference"
    assert model_scores(node_x, edges, bank) == reference


# ----------------------------------------------------------------------------
# Read-out settings
# ----------------------------------------------------------------------------
# Eight channels that each add floor((v + k) / 8) sum to v exactly, which lets
# one score show a single hidden value without the loss of a 4-bit shift.

def read_node_sum(bank):
    bank.D[:, :] = 2
    bank.bD[:] = [2 * k for k in range(8)]
    bank.w[:] = 2
    bank.b[()] = 0


def pass_messages(bank, t, channels=range(8)):
    for j in channels:
        bank.C[t, :, 8 + j] = 2
    bank.bC[t] = [2 * k for k in range(8)]


def pass_edge_channel(bank, t, j):
    bank.A[t, :, j] = 1
    bank.bA[t] = [2 * k for k in range(8)]


def encode(bank):
    bank.Wn[0, 0] = 31
    bank.Wn[0, 1] = 31


def encoded(value):
    x = math.ceil(8192 * value / 62)
    return [x, x] + [0] * 6


def hub_event(f, leaves=(encoded(0), encoded(0))):
    node_x = {0: ZERO_X}
    edges = []
    for slot, x in enumerate(leaves, start=1):
        node_x[slot] = x
        edges.append((0, slot, list(f)))
    return node_x, edges


def star_event(count, leaf_x):
    node_x = {6: ZERO_X}
    edges = []
    for n in range(count):
        leaf = n if n < 6 else n + 1
        node_x[leaf] = leaf_x
        edges.append((min(leaf, 6), max(leaf, 6), [0] * 4))
    return node_x, edges


# ----------------------------------------------------------------------------
# Read-out check
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value", range(16))
def test_encoded_value_read_back(value):
    bank = Weights()
    encode(bank)
    read_node_sum(bank)
    check({0: encoded(value)}, [], bank, {0: value})


# ----------------------------------------------------------------------------
# Encoders
# ----------------------------------------------------------------------------

def test_node_encoder_shift_rounds_down():
    bank = Weights()
    bank.Wn[0, 0] = 1
    bank.bn[0] = 32
    read_node_sum(bank)
    inputs = [0, -1, -512, -513, 511, 512, -2048]
    node_x = {slot: [x] + [0] * 7 for slot, x in enumerate(inputs)}

    # -1 >> 9 is -1, so x0 = -1 gives 31 >> 4 = 1
    check(node_x, [], bank, {0: 2, 1: 1, 2: 1, 3: 1, 4: 2, 5: 2, 6: 1})


@pytest.mark.parametrize("bias, total, value", [
    (127,  4096,  15),
    (127,  4128,  15),
    (127,  6141,  15),
    (127,  3616,  15),
    (127,  3615,  14),
    (127,  3584,  14),
    (-128, 4608,  1),
    (-128, 4607,  0),
    (-128, 4096,  0),
    (-128, 4095,  0),
    (-128, -6144, 0),
])
def test_node_encoder_sat4(bias, total, value):
    bank = Weights()
    bank.Wn[0, :3] = 16
    bank.bn[0] = bias
    read_node_sum(bank)
    x = [min(max(total, -2048), 2047)]
    x.append(min(max(total - x[0], -2048), 2047))
    x.append(total - x[0] - x[1])
    assert -2048 <= x[2] <= 2047
    check({0: x + [0] * 5}, [], bank, {0: value})


@pytest.mark.parametrize("f, value", [
    ([0, 0,    0,    0], 2),
    ([0, 1,    0,    0], 1),
    ([0, 256,  0,    0], 1),
    ([0, 257,  0,    0], 1),
    ([0, 2047, 0,    0], 1),
    ([0, 0,    264,  0], 3),
    ([0, 0,    2047, 0], 15),
])
def test_edge_encoder_shift_and_sat4(f, value):
    bank = Weights()
    bank.We[0, 1] = -1
    bank.We[0, 2] = 31
    bank.be[0] = 32
    pass_edge_channel(bank, 0, 0)
    pass_messages(bank, 0)
    read_node_sum(bank)

    # The hub has two equal edges, so its m4 equals e'
    node_x, edges = hub_event(f)
    check(node_x, edges, bank, {0: value})


# ----------------------------------------------------------------------------
# Edge update
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("edge_bias, weight, leaf, bias, value", [
    (112, 1,  0,  2,    1),
    (112, 1,  0,  1,    0),
    (112, 7,  0,  0,    6),
    (112, -8, 15, 127,  8),
    (112, -1, 0,  13,   0),
    (0,   0,  1,  8,    1),
    (0,   0,  1,  7,    0),
    (0,   0,  15, 127,  15),
    (0,   0,  15, -128, 0),
    (127, 7,  15, 127,  15),
])
def test_edge_update(edge_bias, weight, leaf, bias, value):
    bank = Weights()
    encode(bank)
    bank.be[0] = edge_bias
    bank.A[0, 0, 0] = weight
    bank.bA[0, 0] = bias
    pass_messages(bank, 0)
    read_node_sum(bank)
    node_x, edges = hub_event([0] * 4, [encoded(leaf)] * 2)
    check(node_x, edges, bank, {0: value})


# ----------------------------------------------------------------------------
# Aggregation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("count, leaf, bias, value", [
    (12, 15, 127, 15),
    (12, 0,  16,  6),
    (12, 0,  32,  12),
    (12, 0,  48,  15),
    (1,  0,  112, 3),
    (3,  0,  112, 10),
    (4,  0,  112, 14),
    (5,  0,  112, 15),
    (2,  2,  0,   1),
    (7,  1,  8,   3),
])
def test_aggregate_halved_and_limited(count, leaf, bias, value):
    bank = Weights()
    encode(bank)
    bank.bA[0, 0] = bias
    pass_messages(bank, 0, [0])
    read_node_sum(bank)

    # e' is sat4((8 * leaf + bias) >> 4) on every edge, and the hub reads m4
    node_x, edges = star_event(count, encoded(leaf))
    check(node_x, edges, bank, {6: value})


# ----------------------------------------------------------------------------
# Node update
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("start, bias, value", [
    (10, 127,  15),
    (8,  112,  15),
    (8,  111,  14),
    (15, 127,  15),
    (15, 0,    15),
    (5,  -128, 5),
    (5,  -1,   5),
    (0,  127,  7),
    (3,  16,   4),
    (3,  15,   3),
])
def test_node_update_residual(start, bias, value):
    bank = Weights()
    encode(bank)
    bank.bC[0, 0] = bias
    read_node_sum(bank)
    check({0: encoded(start)}, [], bank, {0: value})


@pytest.mark.parametrize("start, weight, bias, value", [
    (15, 7,  0,    15),
    (15, -8, 127,  15),
    (4,  7,  0,    5),
    (4,  4,  -17,  4),
    (4,  -8, 127,  9),
])
def test_node_update_reads_own_state(start, weight, bias, value):
    bank = Weights()
    encode(bank)
    bank.C[0, 0, 0] = weight
    bank.bC[0, 0] = bias
    read_node_sum(bank)
    check({0: encoded(start)}, [], bank, {0: value})


# ----------------------------------------------------------------------------
# Iterations
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("biases, value", [
    ((127, 127, 127), 15),
    ((16, 32, 48),    6),
    ((0, 80, 0),      5),
    ((0, 0, 32),      2),
    ((-128, 0, 16),   1),
])
def test_node_weights_per_iteration(biases, value):
    bank = Weights()
    bank.bC[:, 0] = biases
    read_node_sum(bank)
    check({0: ZERO_X, 9: ZERO_X}, [], bank, {0: value, 9: value})


def test_edge_update_reads_state_before_node_update():
    bank = Weights()
    encode(bank)
    bank.bC[0, 0] = 48
    pass_messages(bank, 1, [0])
    read_node_sum(bank)

    # Every node holds 2 + 3 after iteration 0, and iteration 1 passes on (5 + 5) >> 1
    node_x, edges = hub_event([0] * 4, [encoded(2)] * 2)
    node_x[0] = encoded(2)
    check(node_x, edges, bank, {0: 10})


def test_edge_state_carried_between_iterations():
    bank = Weights()
    bank.be[0] = 112
    bank.A[0, 0, 0] = 7
    pass_edge_channel(bank, 1, 0)
    pass_messages(bank, 1)
    read_node_sum(bank)

    # e0 is 7, iteration 0 gives 98 >> 4 = 6, iteration 1 copies it to the hub
    node_x, edges = hub_event([0] * 4)
    check(node_x, edges, bank, {0: 6})


# ----------------------------------------------------------------------------
# Decoder and score
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("start, weights, bias, value", [
    (15, (7,),      127,  14),
    (15, (7, 7),    127,  15),
    (15, (-8,),     -128, 0),
    (1,  (-1,),     16,   0),
    (1,  (-1,),     17,   1),
    (0,  (),        -1,   0),
])
def test_decoder(start, weights, bias, value):
    bank = Weights()
    bank.Wn[:2, :2] = 31
    bank.D[0, :len(weights)] = weights
    bank.bD[0] = bias
    bank.w[0] = 2
    x = encoded(start)
    check({0: x}, [], bank, {0: value})


@pytest.mark.parametrize("decoder_biases, weights, bias, value", [
    ([127] * 8,  [31] * 8,  0,    255),
    ([127] * 8,  [-32] * 8, 127,  0),
    ([16],       [-1],      10,   9),
    ([16],       [1],       10,   10),
    ([16],       [-1],      1,    0),
    ([],         [],        -128, 0),
    ([],         [],        127,  127),
    ([127, 48],  [31, 13],  127,  255),
    ([127, 48],  [31, 12],  127,  253),
    ([127, 48],  [31, 14],  127,  255),
    ([127, 48],  [-32, -1], 127,  13),
])
def test_score_shift_and_clamp(decoder_biases, weights, bias, value):
    bank = Weights()
    bank.bD[:len(decoder_biases)] = decoder_biases
    bank.w[:len(weights)] = weights
    bank.b[()] = bias
    check({3: ZERO_X}, [], bank, {3: value})


# ----------------------------------------------------------------------------
# Random events
# ----------------------------------------------------------------------------

LIMITS = {
    "Wn": 32, "We": 32, "w": 32,
    "A": 8, "C": 8, "D": 8,
    "bn": 128, "be": 128, "bA": 128, "bC": 128, "bD": 128, "b": 128,
}


# Biases lean positive so that most hidden values stay off zero.
SETTINGS = [
    (1.0, -128, 1.0),
    (1.0, 0,    1.0),
    (1.0, 0,    0.25),
    (1.0, -32,  0.25),
    (0.5, 0,    0.25),
]


def random_bank(rng, scale, bias_low=-128, score_scale=None):
    bank = Weights()
    for name, limit in LIMITS.items():
        array = getattr(bank, name)
        if name.startswith("b"):
            array[...] = rng.integers(bias_low, 128, size=array.shape)
            continue
        reach = max(1, round(limit * (score_scale if name == "w" and score_scale else scale)))
        array[...] = rng.integers(max(-reach, -limit), min(reach, limit - 1) + 1, size=array.shape)
    return bank


def random_event(rng):
    slots = sorted(rng.choice(64, size=int(rng.integers(1, 65)), replace=False).tolist())
    node_x = {slot: rng.integers(-2048, 2048, size=8).tolist() for slot in slots}
    earlier = dict.fromkeys(slots, 0)
    later = dict.fromkeys(slots, 0)
    edges = []
    pairs = set()
    for _ in range(int(rng.integers(0, 200))):
        if len(edges) == 128 or len(slots) < 2:
            break
        low, high = sorted(rng.choice(slots, size=2, replace=False).tolist())
        if (low, high) in pairs or earlier[low] == 6 or later[high] == 6:
            continue
        pairs.add((low, high))
        earlier[low] += 1
        later[high] += 1
        f = [256 * int(rng.integers(1, 7))] + rng.integers(0, 2048, size=3).tolist()
        edges.append((low, high, f))
    return node_x, edges


@pytest.mark.parametrize("seed", range(40))
def test_random_events(seed):
    rng = numpy.random.default_rng(seed)
    bank = random_bank(rng, *SETTINGS[seed % len(SETTINGS)])
    for _ in range(3):
        node_x, edges = random_event(rng)
        assert model_scores(node_x, edges, bank) == reference_scores(node_x, edges, bank)


@pytest.mark.parametrize("seed", range(4))
def test_random_events_batch(seed):
    rng = numpy.random.default_rng(50 + seed)
    bank = random_bank(rng, *SETTINGS[1 + seed])
    events = [random_event(rng) for _ in range(6)]
    scores = network.run_network_batch(**network.pack_batch(events), weights=bank)
    for b, (node_x, edges) in enumerate(events):
        assert {slot: int(scores[b][slot]) for slot in node_x} == reference_scores(node_x, edges, bank)


def test_random_events_are_not_flat():
    rng = numpy.random.default_rng(100)
    spread = []
    for seed in range(20):
        bank = random_bank(rng, *SETTINGS[1 + seed % 4])
        node_x, edges = random_event(rng)
        scores = list(reference_scores(node_x, edges, bank).values())
        spread.append(len(set(scores)))
    assert sum(spread) > 120
    assert sum(1 for count in spread if count > 1) >= 15


# ----------------------------------------------------------------------------
# Sum ranges
# ----------------------------------------------------------------------------

RANGES = {
    "edge update": (-2048, 2047, 12),
    "node update": (-2048, 1807, 12),
    "decoder":     (-1088, 967,  12),
    "score sum":   (-3840, 3720, 13),
}


def full_bank(edge, node, decoder, score, bias, encoder_high):
    bank = Weights()
    bank.Wn[:, 0] = 31 if encoder_high else 0
    bank.bn[:] = 127 if encoder_high else 0
    bank.We[:, 0] = 31
    bank.be[:] = 127
    bank.A[...] = edge
    bank.C[...] = node
    bank.D[...] = decoder
    bank.w[:] = score
    for name in ("bA", "bC", "bD", "b"):
        getattr(bank, name)[...] = bias
    return bank


def extreme_runs():
    node_x, edges = star_event(12, [2047] + [0] * 7)
    node_x[6] = [2047] + [0] * 7
    edges = [(low, high, [2047, 0, 0, 0]) for low, high, _ in edges]
    settings = [
        (7,  7,  7,  31,  127,  True),
        (7,  -8, -8, -32, -128, True),
        (7,  7,  7,  -32, 127,  True),
        (-8, 0,  0,  0,   -128, False),
    ]
    return [(node_x, edges, full_bank(*values)) for values in settings]


def test_products_of_four_bit_terms():
    products = [a * v for a in range(-8, 8) for v in range(16)]
    assert (min(products), max(products)) == (-120, 105)


@pytest.mark.parametrize("name", sorted(RANGES))
def test_sum_range_bounds(name):
    low, high, width = RANGES[name]
    product_low, product_high = -8 * 15, 7 * 15
    bounds = {
        "edge update": (2 * 8 * product_low - 128, 2 * 8 * product_high + 8 * 30 + 127),
        "node update": (16 * product_low - 128, 16 * product_high + 127),
        "decoder":     (8 * product_low - 128, 8 * product_high + 127),
        "score sum":   (8 * -32 * 15, 8 * 31 * 15),
    }
    assert bounds[name] == (low, high)
    assert -(1 << (width - 1)) <= low and high < (1 << (width - 1))
    assert not (-(1 << (width - 2)) <= low and high < (1 << (width - 2)))


@pytest.mark.parametrize("name", sorted(RANGES))
def test_sum_range_reached(name):
    sums = Sums()
    for node_x, edges, bank in extreme_runs():
        reference_scores(node_x, edges, bank, sums)
    assert (sums.low[name], sums.high[name]) == RANGES[name][:2]
    assert sums.high["aggregate"] == 180


def test_extreme_events_agree():
    for node_x, edges, bank in extreme_runs():
        assert model_scores(node_x, edges, bank) == reference_scores(node_x, edges, bank)


def test_random_sums_inside_ranges():
    rng = numpy.random.default_rng(7)
    sums = Sums()
    for seed in range(24):
        bank = random_bank(rng, *SETTINGS[seed % len(SETTINGS)])
        node_x, edges = random_event(rng)
        reference_scores(node_x, edges, bank, sums)
    for name, (low, high, _) in RANGES.items():
        assert low <= sums.low[name] and sums.high[name] <= high
    assert sums.high["aggregate"] <= 180


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("edges, nodes, cycles", [
    (128, 64, 480),
    (140, 64, 498),
    (0,   0,  193),
    (3,   5,  196),
    (1,   1,  194),
    (54,  16, 201),
    (56,  17, 208),
])
def test_engine_cycles(edges, nodes, cycles):
    assert network.engine_cycles(edges, nodes) == cycles


@pytest.mark.parametrize("edges, nodes, cycles", [(128, 64, 256), (10, 3, 16), (0, 0, 0)])
def test_encoder_cycles(edges, nodes, cycles):
    assert network.encoder_cycles(edges, nodes) == cycles
