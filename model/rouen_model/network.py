# ============================================================================
# network.py : fixed-point interaction network and engine schedule
# ============================================================================

import numpy as np

from .formats import NO_STUB, candidate_stubs, candidate_track, track_fields

NODES       = 64
EDGE_CAP    = 128
ITERATIONS  = 3
HIDDEN      = 8
NODE_INPUTS = 8
EDGE_INPUTS = 4

# ============================================================================
# Fixed-point constants
# ============================================================================
ACTIVATION_MAX  = 15
SCORE_MAX       = 255
NODE_SHIFT      = 9
EDGE_SHIFT      = 8
LAYER_SHIFT     = 4
MESSAGE_GAIN    = 2
PAIR_GAIN       = 8
AGGREGATE_SHIFT = 1
SCORE_SHIFT     = 1


def clamp(value):
    return 0 if value < 0 else SCORE_MAX if value > SCORE_MAX else value


def sat4(value):
    return 0 if value < 0 else ACTIVATION_MAX if value > ACTIVATION_MAX else value


def wrap12(value):
    return ((value + 2048) & 0xFFF) - 2048


# ============================================================================
# Inputs
# ============================================================================
def node_inputs(cand):
    fields = track_fields(candidate_track(cand))
    nstub = sum(1 for stub in candidate_stubs(cand) if stub != NO_STUB)
    return [
        fields["invpt"],
        fields["phi0"] - 2048,
        fields["tanl"],
        fields["z0"],
        fields["chi2"] * 128,
        nstub * 256,
        min(abs(fields["invpt"]), 2047),
        fields["quality"] * 128,
    ]


def edge_inputs(cand_l, cand_x, count):
    low = track_fields(candidate_track(cand_l))
    high = track_fields(candidate_track(cand_x))
    return [
        count * 256,
        min(abs(wrap12(high["phi0"] - low["phi0"])), 2047),
        min(abs(high["tanl"] - low["tanl"]), 2047),
        min(abs(high["z0"] - low["z0"]), 2047),
    ]


def graph_inputs(cands, graph):
    """Node inputs by slot and edges (L, X, f) of a built graph, ready for run_network."""
    node_x = {slot: node_inputs(cands[slot]) for slot in sorted(cands)}
    edges = [(low, high, edge_inputs(cands[low], cands[high], count))
             for low, high, count in graph.edges]
    return node_x, edges


# ============================================================================
# Reference network, one event
# ============================================================================
def _dot(row, vector):
    return sum(int(a) * int(b) for a, b in zip(row, vector))


def run_network(node_x, edges, weights, trace=None):
    """Scores by slot. The edge state of iteration t+1 is the edge update e' of iteration t."""
    W = weights
    slots = sorted(node_x)

    # Encoders
    h = {i: [sat4(((_dot(W.Wn[k], node_x[i]) >> NODE_SHIFT) + int(W.bn[k])) >> LAYER_SHIFT)
             for k in range(HIDDEN)]
         for i in slots}
    e = [[sat4(((_dot(W.We[k], f) >> EDGE_SHIFT) + int(W.be[k])) >> LAYER_SHIFT)
          for k in range(HIDDEN)]
         for _, _, f in edges]
    if trace is not None:
        trace["h0"], trace["e0"] = {i: list(v) for i, v in h.items()}, [list(v) for v in e]

    for t in range(ITERATIONS):
        # Edge update
        updated = []
        for (low, high, _), state in zip(edges, e):
            updated.append([sat4((MESSAGE_GAIN * _dot(W.A[t][k], state)
                                  + PAIR_GAIN * (h[low][k] + h[high][k])
                                  + int(W.bA[t][k])) >> LAYER_SHIFT)
                            for k in range(HIDDEN)])
        e = updated

        # Aggregation
        m = {i: [0] * HIDDEN for i in slots}
        for (low, high, _), message in zip(edges, e):
            for k in range(HIDDEN):
                m[low][k] += message[k]
                m[high][k] += message[k]
        m4 = {i: [min(m[i][k] >> AGGREGATE_SHIFT, ACTIVATION_MAX) for k in range(HIDDEN)]
              for i in slots}

        # Node update
        h = {i: [min(h[i][k] + sat4((_dot(W.C[t][k][:HIDDEN], h[i])
                                     + _dot(W.C[t][k][HIDDEN:], m4[i])
                                     + int(W.bC[t][k])) >> LAYER_SHIFT), ACTIVATION_MAX)
                 for k in range(HIDDEN)]
             for i in slots}
        if trace is not None:
            trace[f"e{t + 1}"] = [list(v) for v in e]
            trace[f"m{t + 1}"] = {i: list(v) for i, v in m4.items()}
            trace[f"h{t + 1}"] = {i: list(v) for i, v in h.items()}

    # Decoder and score
    scores = {}
    for i in slots:
        d = [sat4((_dot(W.D[k], h[i]) + int(W.bD[k])) >> LAYER_SHIFT) for k in range(HIDDEN)]
        scores[i] = clamp((_dot(W.w, d) >> SCORE_SHIFT) + int(W.b))
    return scores


# ============================================================================
# Batch network on padded arrays
# ============================================================================
def pack_batch(events, nodes=NODES, edge_cap=EDGE_CAP):
    """Padded arrays from a list of (node_x, edges) pairs as taken by run_network.

    Returns a dict of node_x (B, nodes, 8), node_mask (B, nodes), edge_low and
    edge_high (B, edge_cap), edge_f (B, edge_cap, 4) and edge_mask (B, edge_cap).
    """
    count = len(events)
    arrays = dict(
        node_x=np.zeros((count, nodes, NODE_INPUTS), dtype=np.int64),
        node_mask=np.zeros((count, nodes), dtype=bool),
        edge_low=np.zeros((count, edge_cap), dtype=np.int64),
        edge_high=np.zeros((count, edge_cap), dtype=np.int64),
        edge_f=np.zeros((count, edge_cap, EDGE_INPUTS), dtype=np.int64),
        edge_mask=np.zeros((count, edge_cap), dtype=bool),
    )
    for b, (node_x, edges) in enumerate(events):
        for slot, x in node_x.items():
            arrays["node_x"][b, slot] = x
            arrays["node_mask"][b, slot] = True
        if len(edges) > edge_cap:
            raise ValueError(f"event {b} has {len(edges)} edges, cap {edge_cap}")
        for n, (low, high, f) in enumerate(edges):
            arrays["edge_low"][b, n], arrays["edge_high"][b, n] = low, high
            arrays["edge_f"][b, n] = f
            arrays["edge_mask"][b, n] = True
    return arrays


def _sat4(values):
    return np.clip(values, 0, ACTIVATION_MAX)


def run_network_batch(node_x, node_mask, edge_low, edge_high, edge_f, edge_mask, weights):
    """Scores (B, nodes), equal to run_network on every event; absent slots score 0."""
    W = weights
    node_x = np.asarray(node_x, dtype=np.int64)
    edge_f = np.asarray(edge_f, dtype=np.int64)
    node_mask = np.asarray(node_mask, dtype=bool)
    edge_mask = np.asarray(edge_mask, dtype=bool)
    edge_low = np.where(edge_mask, edge_low, 0).astype(np.int64)
    edge_high = np.where(edge_mask, edge_high, 0).astype(np.int64)
    batch, nodes = node_mask.shape

    # Encoders
    node_sum = (np.einsum("...j,kj->...k", node_x, W.Wn) >> NODE_SHIFT) + W.bn
    edge_sum = (np.einsum("...j,kj->...k", edge_f, W.We) >> EDGE_SHIFT) + W.be
    h = _sat4(node_sum >> LAYER_SHIFT) * node_mask[..., None]
    e = _sat4(edge_sum >> LAYER_SHIFT) * edge_mask[..., None]

    rows = np.arange(batch)[:, None]
    flat_low = (rows * nodes + edge_low)[edge_mask]
    flat_high = (rows * nodes + edge_high)[edge_mask]

    for t in range(ITERATIONS):
        # Edge update
        pair = PAIR_GAIN * (h[rows, edge_low] + h[rows, edge_high])
        message = MESSAGE_GAIN * np.einsum("bnj,kj->bnk", e, W.A[t])
        e = _sat4((message + pair + W.bA[t]) >> LAYER_SHIFT) * edge_mask[..., None]

        # Aggregation
        m = np.zeros((batch * nodes, HIDDEN), dtype=np.int64)
        messages = e[edge_mask]
        np.add.at(m, flat_low, messages)
        np.add.at(m, flat_high, messages)
        m4 = np.minimum(m.reshape(batch, nodes, HIDDEN) >> AGGREGATE_SHIFT, ACTIVATION_MAX)

        # Node update
        joined = np.concatenate([h, m4], axis=-1)
        delta = _sat4((np.einsum("bij,kj->bik", joined, W.C[t]) + W.bC[t]) >> LAYER_SHIFT)
        h = np.minimum(h + delta, ACTIVATION_MAX) * node_mask[..., None]

    # Decoder and score
    d = _sat4((np.einsum("bij,kj->bik", h, W.D) + W.bD) >> LAYER_SHIFT)
    scores = np.clip((np.einsum("bik,k->bi", d, W.w) >> SCORE_SHIFT) + W.b, 0, SCORE_MAX)
    return scores * node_mask


# ============================================================================
# Engine schedule
# ============================================================================
# Shortest edge and node phases, set by the weight copy into the shadow registers
EDGE_PHASE_FLOOR = 27
NODE_PHASE_FLOOR = 16


def engine_cycles(num_edges, num_nodes):
    pairs = max((num_edges + 1) // 2, EDGE_PHASE_FLOOR)
    nodes = max(num_nodes, NODE_PHASE_FLOOR)
    return 8 + 3 * (pairs + 8 + nodes + 8) + (num_nodes + 1) // 2 + 8


def encoder_cycles(num_edges, num_nodes):
    return 2 * num_nodes + num_edges
