# ============================================================================
# test_gen_train.py : float network, gradients and the fitted bank
# ============================================================================

import os

import numpy as np
import pytest

from rouen_model import generator, physics, train
from rouen_model.network import run_network_batch
from rouen_model.weights import LAYOUT, NAMES, Weights, limits, load_bank, read_bank_entries

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", ".."))
BANK = os.path.join(REPOSITORY, "model", "weights", "fitted_bank.hex")
THRESHOLD = os.path.join(REPOSITORY, "model", "weights", "fitted_bank.threshold")


@pytest.fixture(scope="module")
def prepared():
    return [train.prepare(generator.generate_event(seed)) for seed in range(710_000, 710_060)]


@pytest.fixture(scope="module")
def batch(prepared):
    return train.make_batch(prepared)


def parameters_of(weights):
    return {name: getattr(weights, name).astype(np.float64) for name in NAMES}


@pytest.mark.parametrize("seed", [0, 1, 4, 9])
def test_float_network_is_exact(batch, seed):
    weights = Weights.random(seed)
    scores, _ = train.forward(parameters_of(weights), batch)
    exact = run_network_batch(**batch.network_arrays(), weights=weights)
    assert np.array_equal(scores * batch.node_mask, exact)


def test_gradient_without_rounding(batch):
    rng = np.random.default_rng(3)
    small = batch.take(np.arange(8))
    parameters = train.initial_parameters(5)
    train.settle_biases(parameters, small)
    parameters = {name: value + rng.uniform(-0.3, 0.3, np.shape(value))
                  for name, value in parameters.items()}
    weight = rng.normal(size=small.node_mask.shape) * small.node_mask

    def objective(values):
        _, cache = train.forward(values, small, floor=None)
        return float(np.sum(cache["raw"] * weight))

    _, cache = train.forward(parameters, small, floor=None)
    grads = train.backward(parameters, small, cache, weight)
    for name in NAMES:
        for index in rng.choice(np.size(parameters[name]), min(3, np.size(parameters[name])), replace=False):
            up = {key: np.array(value, dtype=np.float64) for key, value in parameters.items()}
            down = {key: np.array(value, dtype=np.float64) for key, value in parameters.items()}
            up[name].reshape(-1)[index] += 1e-4
            down[name].reshape(-1)[index] -= 1e-4
            numeric = (objective(up) - objective(down)) / 2e-4
            assert np.reshape(grads[name], -1)[index] == pytest.approx(numeric, rel=1e-3, abs=1e-3), name


def test_leak_reaches_dead_units(batch):
    small = batch.take(np.arange(8))
    parameters = {name: np.zeros(np.shape(value)) for name, value in parameters_of(Weights()).items()}
    parameters["Wn"][:] = 1.0
    parameters["bn"][:] = -128.0
    parameters["D"][:] = 1.0
    parameters["w"][:] = 1.0
    _, cache = train.forward(parameters, small)
    assert not np.any(cache["steps"][0]["h"])
    grad = small.node_mask.astype(np.float64)
    closed = train.backward(parameters, small, cache, grad)
    leaky = train.backward(parameters, small, cache, grad, leak=0.1)
    assert not np.any(closed["bn"]) and not np.any(closed["Wn"])
    assert np.all(leaky["bn"] > 0)


def test_designated_one_per_component(prepared):
    for item in prepared:
        chosen = train.designated_slots(item.candidates, item.graph.labels)
        labels = [item.graph.labels[slot] for slot in chosen]
        assert len(labels) == len(set(labels))
        assert all(item.candidates[slot].particle >= 0 for slot in chosen)
        with_truth = {item.graph.labels[slot] for slot, c in item.candidates.items() if c.particle >= 0}
        assert set(labels) == with_truth


def test_fitted_bank_widths():
    entries = read_bank_entries(BANK)
    weights = load_bank(BANK)
    for name, base, shape, bits in LAYOUT:
        low, high = limits(name)
        assert (low, high) == (-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        values = np.array(entries[base:base + int(np.prod(shape))])
        assert values.min() >= low and values.max() <= high, name
        assert np.array_equal(np.ravel(getattr(weights, name)), values)
    assert weights != Weights()
    assert 0 < train.load_threshold(THRESHOLD) < 256


def test_fitted_bank_physics():
    """A short look at seeds the fitting never used, well inside the recorded figures."""
    events = [generator.generate_event(seed) for seed in range(1_020_000, 1_020_300)]
    tally = physics.measure(events, load_bank(BANK), train.load_threshold(THRESHOLD))
    figures = tally.figures()
    assert figures["duplicate removal rate"] > 0.97
    assert figures["true-candidate loss rate"] < 0.05
    assert figures["fake rejection rate"] > 0.5


def test_threshold_file_checks(tmp_path):
    path = tmp_path / "bank.threshold"
    path.write_text("# note\n300\n")
    with pytest.raises(ValueError):
        train.load_threshold(str(path))
    path.write_text("# note\n120\n")
    assert train.load_threshold(str(path)) == 120
