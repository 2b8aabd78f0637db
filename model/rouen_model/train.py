# ============================================================================
# train.py : quantization-aware fitting of the network weights
# ============================================================================

from dataclasses import dataclass

import numpy as np

from . import generator
from . import weights as weight_bank
from .event import collect
from .graph import build_graph
from .network import (ACTIVATION_MAX, AGGREGATE_SHIFT, EDGE_SHIFT, LAYER_SHIFT, MESSAGE_GAIN,
                      NODE_SHIFT, PAIR_GAIN, SCORE_MAX, SCORE_SHIFT, graph_inputs, pack_batch)

NODES      = 64
EDGES      = 128
ITERATIONS = 3
TOP        = float(SCORE_MAX)
LEVELS     = float(ACTIVATION_MAX)
STEP       = float(1 << LAYER_SHIFT)

NAMES  = weight_bank.NAMES
SHAPES = weight_bank.SHAPES
limits = weight_bank.limits


# ----------------------------------------------------------------------------
# Training set
# ----------------------------------------------------------------------------

@dataclass
class Batch:
    node_x: np.ndarray       # (B, 64, 8)
    node_mask: np.ndarray    # (B, 64)
    edge_low: np.ndarray     # (B, 128) slot L
    edge_high: np.ndarray    # (B, 128) slot X
    edge_f: np.ndarray       # (B, 128, 4)
    edge_mask: np.ndarray    # (B, 128)
    labels: np.ndarray       # (B, 64) component label
    target: np.ndarray       # (B, 64) 1 at the designated candidate
    owned: np.ndarray        # (B, 64) component holds a designated candidate

    def __len__(self):
        return len(self.node_x)

    def take(self, index):
        return Batch(*(getattr(self, name)[index] for name in Batch.__dataclass_fields__))

    def network_arrays(self):
        return dict(node_x=self.node_x, node_mask=self.node_mask, edge_low=self.edge_low,
                    edge_high=self.edge_high, edge_f=self.edge_f, edge_mask=self.edge_mask)


def designated_slots(candidates, labels):
    """Best true candidate of every component: most true stubs, then best chi2."""
    best = {}
    for slot, candidate in candidates.items():
        if candidate.particle < 0:
            continue
        rank = (candidate.true_stubs, -candidate.chi2, candidate.nstub(), -slot)
        label = labels[slot]
        if label not in best or rank > best[label][0]:
            best[label] = (rank, slot)
    return sorted(slot for _, slot in best.values())


@dataclass
class Prepared:
    """One generated event as the board sees it."""
    event: object
    collected: object
    graph: object
    candidates: dict         # slot -> generator.Candidate
    node_x: dict
    edges: list


def prepare(event, settings=None):
    settings = settings or generator.run_settings()
    collected = collect(event.event_input(), settings)
    built = build_graph(collected.cands)
    node_x, edges = graph_inputs(collected.cands, built)
    candidates = {slot: event.origin(*origin) for slot, origin in collected.origin.items()}
    return Prepared(event, collected, built, candidates, node_x, edges)


def make_batch(prepared):
    arrays = pack_batch([(item.node_x, item.edges) for item in prepared])
    size = len(prepared)
    labels = np.tile(np.arange(NODES), (size, 1))
    target = np.zeros((size, NODES))
    owned = np.zeros((size, NODES), dtype=bool)
    for b, item in enumerate(prepared):
        for slot, label in item.graph.labels.items():
            labels[b, slot] = label
        for slot in designated_slots(item.candidates, item.graph.labels):
            target[b, slot] = 1.0
            owned[b] |= (labels[b] == labels[b, slot]) & arrays["node_mask"][b]
    return Batch(labels=labels, target=target, owned=owned,
                 **{name: np.asarray(value) for name, value in arrays.items()})


# ----------------------------------------------------------------------------
# Float network with fake quantization
# ----------------------------------------------------------------------------

def quantized(parameters):
    result = {}
    for name in NAMES:
        low, high = limits(name)
        result[name] = np.clip(np.rint(parameters[name]), low, high)
    return result


def clamp(value):
    return np.clip(value, 0.0, TOP)


def activation(pre, floor):
    return np.clip(floor(pre / STEP), 0.0, LEVELS)


def active(pre, leak=0.0):
    """Straight-through slope of activation, per unit of pre-activation."""
    inside = (pre > 0.0) & (pre < STEP * LEVELS)
    return np.where(inside, 1.0, leak) / STEP


def incidence(batch):
    size = len(batch)
    earlier = np.zeros((size, EDGES, NODES))
    later = np.zeros((size, EDGES, NODES))
    rows = np.arange(size)[:, None]
    columns = np.arange(EDGES)[None, :]
    earlier[rows, columns, batch.edge_low] = batch.edge_mask
    later[rows, columns, batch.edge_high] = batch.edge_mask
    return earlier, later


def forward(weights, batch, floor=np.floor):
    """Scores of a batch with integer-valued weights, and the values backward needs.

    Passing floor=None drops the roundings, which leaves a function whose exact
    gradient equals the straight-through gradient of backward.
    """
    floor = floor or (lambda value: value)
    earlier, later = incidence(batch)
    edge_mask = batch.edge_mask[..., None].astype(np.float64)
    node_mask = batch.node_mask[..., None].astype(np.float64)
    cache = {"earlier": earlier, "later": later, "edge_mask": edge_mask, "node_mask": node_mask}

    # encoders
    node_sum = floor(batch.node_x @ weights["Wn"].T / 2.0 ** NODE_SHIFT) + weights["bn"]
    h = activation(node_sum, floor) * node_mask
    edge_sum = floor(batch.edge_f @ weights["We"].T / 2.0 ** EDGE_SHIFT) + weights["be"]
    e = activation(edge_sum, floor) * edge_mask
    cache["node_sum"], cache["edge_sum"] = node_sum, edge_sum

    # message passing
    steps = []
    for t in range(ITERATIONS):
        h_low = earlier @ h
        h_high = later @ h
        update = (MESSAGE_GAIN * (e @ weights["A"][t].T) + PAIR_GAIN * (h_low + h_high)
                  + weights["bA"][t])
        e_new = activation(update, floor) * edge_mask

        message = np.swapaxes(earlier, 1, 2) @ e_new + np.swapaxes(later, 1, 2) @ e_new
        m4 = np.minimum(floor(message / 2.0 ** AGGREGATE_SHIFT), LEVELS)

        node_update = (h @ weights["C"][t][:, :8].T + m4 @ weights["C"][t][:, 8:].T
                       + weights["bC"][t])
        total = h + activation(node_update, floor)
        h_new = np.minimum(total, LEVELS) * node_mask

        steps.append(dict(h=h, e=e, update=update, message=message, m4=m4,
                          node_update=node_update, total=total))
        h, e = h_new, e_new
    cache["steps"] = steps

    # decoder
    decode = h @ weights["D"].T + weights["bD"]
    d = activation(decode, floor)
    raw = floor(d @ weights["w"] / 2.0 ** SCORE_SHIFT) + weights["b"]
    cache.update(h=h, decode=decode, d=d, raw=raw)
    return clamp(raw), cache


def backward(weights, batch, cache, grad_raw, leak=0.0):
    """Straight-through gradients of the pre-clamp score.

    With a leak, a saturated activation passes that fraction of the gradient,
    so that a unit stuck at 0 for every candidate can still recover.
    """
    grads = {name: np.zeros(SHAPES[name]) for name in NAMES}
    earlier, later = cache["earlier"], cache["later"]
    edge_mask, node_mask = cache["edge_mask"], cache["node_mask"]
    score_scale = 2.0 ** -SCORE_SHIFT
    aggregate_scale = 2.0 ** -AGGREGATE_SHIFT

    # decoder
    d, h = cache["d"], cache["h"]
    grads["w"] = np.einsum("bn,bnk->k", grad_raw, d) * score_scale
    grads["b"] = np.array(grad_raw.sum())
    grad_decode = grad_raw[..., None] * weights["w"] * score_scale * active(cache["decode"], leak)
    grads["D"] = np.einsum("bnk,bnj->kj", grad_decode, h)
    grads["bD"] = grad_decode.sum(axis=(0, 1))
    grad_h = grad_decode @ weights["D"] * node_mask
    grad_e = np.zeros_like(cache["steps"][0]["e"])

    # message passing, last iteration first
    for t in reversed(range(ITERATIONS)):
        step = cache["steps"][t]
        h, e = step["h"], step["e"]

        grad_total = grad_h * (step["total"] < LEVELS)
        grad_node = grad_total * active(step["node_update"], leak)
        grads["C"][t][:, :8] = np.einsum("bnk,bnj->kj", grad_node, h)
        grads["C"][t][:, 8:] = np.einsum("bnk,bnj->kj", grad_node, step["m4"])
        grads["bC"][t] = grad_node.sum(axis=(0, 1))
        grad_h_prev = grad_total + grad_node @ weights["C"][t][:, :8]
        grad_m4 = grad_node @ weights["C"][t][:, 8:]

        grad_message = grad_m4 * (step["message"] * aggregate_scale < LEVELS) * aggregate_scale
        grad_e_new = (earlier @ grad_message + later @ grad_message + grad_e) * edge_mask

        grad_update = grad_e_new * active(step["update"], leak)
        grads["A"][t] = MESSAGE_GAIN * np.einsum("bek,bej->kj", grad_update, e)
        grads["bA"][t] = grad_update.sum(axis=(0, 1))
        grad_e = MESSAGE_GAIN * (grad_update @ weights["A"][t])
        pair = PAIR_GAIN * grad_update
        grad_h_prev = grad_h_prev + np.swapaxes(earlier, 1, 2) @ pair + np.swapaxes(later, 1, 2) @ pair
        grad_h = grad_h_prev * node_mask

    # encoders
    grad_node = grad_h * active(cache["node_sum"], leak)
    grads["Wn"] = np.einsum("bnk,bnj->kj", grad_node, batch.node_x) / 2.0 ** NODE_SHIFT
    grads["bn"] = grad_node.sum(axis=(0, 1))
    grad_edge = grad_e * active(cache["edge_sum"], leak) * edge_mask
    grads["We"] = np.einsum("bek,bej->kj", grad_edge, batch.edge_f) / 2.0 ** EDGE_SHIFT
    grads["be"] = grad_edge.sum(axis=(0, 1))
    return grads


# ----------------------------------------------------------------------------
# Loss
# ----------------------------------------------------------------------------

def component_best(raw, batch):
    """Raw score of every candidate's designated component partner."""
    same = batch.labels[:, :, None] == batch.labels[:, None, :]
    partner = np.where(same & (batch.target[:, None, :] > 0), raw[:, None, :], -np.inf)
    return partner.max(axis=2), partner.argmax(axis=2)


def loss_and_grad(raw, batch, threshold, margin):
    """Hinge terms that make the kept rule keep exactly the designated candidates."""
    present = batch.node_mask.astype(np.float64)
    target = batch.target
    grad = np.zeros_like(raw)

    # designated above threshold
    short = np.maximum(threshold + margin - raw, 0.0) * target
    grad -= (short > 0) * target

    # fake-only components below threshold
    alone = present * (1.0 - batch.owned)
    excess = np.maximum(raw - threshold + margin, 0.0) * alone
    grad += (excess > 0) * alone

    # others below their designated partner
    best, where = component_best(raw, batch)
    others = present * batch.owned * (1.0 - target)
    gap = np.where(others > 0, raw - best + margin, 0.0)
    rank = np.maximum(gap, 0.0) * others
    active = (rank > 0).astype(np.float64)
    grad += active
    np.add.at(grad, (np.arange(len(raw))[:, None].repeat(NODES, 1), where), -active)

    # keep clear of saturation
    ceiling = np.maximum(raw - (TOP - margin / 2), 0.0) * present
    grad += 0.1 * (ceiling > 0) * present

    count = max(present.sum(), 1.0)
    total = (short.sum() + excess.sum() + rank.sum() + 0.1 * ceiling.sum()) / count
    return total, grad / count


# ----------------------------------------------------------------------------
# Fitting
# ----------------------------------------------------------------------------

def initial_parameters(seed):
    rng = np.random.default_rng(seed)
    parameters = {}
    for name in NAMES:
        low, high = limits(name)
        if name.startswith("b"):
            parameters[name] = np.zeros(SHAPES[name])
        else:
            parameters[name] = rng.uniform(low / 2, high / 2, SHAPES[name])
    parameters["b"] = np.array(0.0)
    return parameters


def settle_biases(parameters, batch, level=48.0):
    """Bias every layer so that its median pre-activation sits at a working level."""
    names = ["bn", "be", "bA", "bC", "bD"]
    for name in names:
        for t in range(ITERATIONS if name in ("bA", "bC") else 1):
            _, cache = forward(quantized(parameters), batch)
            if name == "bn":
                values = cache["node_sum"][batch.node_mask]
            elif name == "be":
                values = cache["edge_sum"][batch.edge_mask]
            elif name == "bA":
                values = cache["steps"][t]["update"][batch.edge_mask]
            elif name == "bC":
                values = cache["steps"][t]["node_update"][batch.node_mask]
            else:
                values = cache["decode"][batch.node_mask]
            shift = level - np.median(values, axis=0)
            target = parameters[name][t] if name in ("bA", "bC") else parameters[name]
            low, high = limits(name)
            target[...] = np.clip(target + shift, low, high)


class Adam:
    def __init__(self, parameters, rates):
        self.rates = rates
        self.first = {name: np.zeros_like(value) for name, value in parameters.items()}
        self.second = {name: np.zeros_like(value) for name, value in parameters.items()}
        self.steps = 0

    def step(self, parameters, grads, scale):
        self.steps += 1
        for name in parameters:
            self.first[name] = 0.9 * self.first[name] + 0.1 * grads[name]
            self.second[name] = 0.999 * self.second[name] + 0.001 * grads[name] ** 2
            first = self.first[name] / (1 - 0.9 ** self.steps)
            second = self.second[name] / (1 - 0.999 ** self.steps)
            parameters[name] = parameters[name] - scale * self.rates[name] * first / (np.sqrt(second) + 1e-12)
            # Shadow weights stay within half a step of their range, so that a
            # weight clipped at its limit moves back after one opposite step.
            low, high = limits(name)
            parameters[name] = np.clip(parameters[name], low - 0.49, high + 0.49)


def fit(events, epochs, batch_size, seed, threshold, margin, rate=0.01, leak=0.0, log=print):
    rng = np.random.default_rng(seed)
    parameters = initial_parameters(seed)
    settle_biases(parameters, events.take(np.arange(min(512, len(events)))))

    rates = {}
    for name in NAMES:
        low, high = limits(name)
        rates[name] = rate * (high - low)
    optimizer = Adam(parameters, rates)

    steps = epochs * ((len(events) + batch_size - 1) // batch_size)
    step = 0
    for epoch in range(epochs):
        order = rng.permutation(len(events))
        losses = []
        for start in range(0, len(events), batch_size):
            batch = events.take(order[start:start + batch_size])
            integer = quantized(parameters)
            _, cache = forward(integer, batch)
            loss, grad_raw = loss_and_grad(cache["raw"], batch, threshold, margin)
            grads = backward(integer, batch, cache, grad_raw, leak)
            scale = 0.5 * (1.0 + np.cos(np.pi * step / steps))
            optimizer.step(parameters, grads, scale)
            losses.append(loss)
            step += 1
        log(f"epoch {epoch:3d}  loss {np.mean(losses):8.4f}")
    return parameters


def to_weights(parameters):
    arrays = {name: value.astype(np.int64) for name, value in quantized(parameters).items()}
    return weight_bank.Weights(**arrays)


def save_threshold(threshold, path, generator_name):
    with open(path, "w") as handle:
        handle.write(f"# generated by {generator_name}\n{int(threshold)}\n")


def load_threshold(path):
    with open(path) as handle:
        values = [line.split("#")[0].strip() for line in handle]
    values = [value for value in values if value]
    if len(values) != 1 or not values[0].isdigit() or not 0 <= int(values[0]) <= 255:
        raise ValueError(f"{path}: expected one threshold from 0 to 255")
    return int(values[0])
