#!/usr/bin/env python3
# ============================================================================
# physics_figures.py : physics figures of a weight bank on generated events
# ============================================================================

import argparse
import os
import sys
import time

import numpy as np

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, MODEL)

from rouen_model import generator, physics, train
from rouen_model.event import evaluate_event, select
from rouen_model.weights import load_bank

REPOSITORY = os.path.normpath(os.path.join(MODEL, ".."))
BANK = os.path.join(REPOSITORY, "model", "weights", "fitted_bank.hex")


# ============================================================================
# Network with 8-bit hidden activations
# ============================================================================
# The rules of the earlier 8-bit network, kept so that both precisions can be
# measured on the same events. The bank layout and weight widths are shared.
def _clamp_layer(inputs, matrix, shift, bias):
    return np.clip((np.einsum("...j,kj->...k", inputs, matrix) >> shift) + bias, 0, 255)


def run_network_batch_8bit(node_x, node_mask, edge_low, edge_high, edge_f, edge_mask, weights):
    W = weights
    node_mask = np.asarray(node_mask, dtype=bool)
    edge_mask = np.asarray(edge_mask, dtype=bool)
    edge_low = np.where(edge_mask, edge_low, 0).astype(np.int64)
    edge_high = np.where(edge_mask, edge_high, 0).astype(np.int64)
    batch, nodes = node_mask.shape

    h = _clamp_layer(np.asarray(node_x, dtype=np.int64), W.Wn, 9, W.bn) * node_mask[..., None]
    e = _clamp_layer(np.asarray(edge_f, dtype=np.int64), W.We, 8, W.be) * edge_mask[..., None]
    rows = np.arange(batch)[:, None]
    flat_low = (rows * nodes + edge_low)[edge_mask]
    flat_high = (rows * nodes + edge_high)[edge_mask]

    for t in range(3):
        pair = (h[rows, edge_low] + h[rows, edge_high]) >> 1
        e = np.clip((np.einsum("bnj,kj->bnk", e, W.A[t]) >> 3) + pair + W.bA[t], 0, 255)
        e = e * edge_mask[..., None]

        m = np.zeros((batch * nodes, 8), dtype=np.int64)
        np.add.at(m, flat_low, e[edge_mask])
        np.add.at(m, flat_high, e[edge_mask])
        m8 = np.minimum((m.reshape(batch, nodes, 8) & 0x3FFF) >> 2, 255)

        joined = np.concatenate([h, m8], axis=-1)
        delta = np.clip((np.einsum("bij,kj->bik", joined, W.C[t]) >> 4) + W.bC[t], 0, 255)
        h = np.minimum(h + delta, 255) * node_mask[..., None]

    d = _clamp_layer(h, W.D, 4, W.bD)
    scores = np.clip((np.einsum("bik,k->bi", d, W.w) >> 5) + W.b, 0, 255)
    return scores * node_mask


def choose_threshold(weights, network):
    """Highest threshold with a true-candidate loss of at most 2% on seeds 12,000 to 15,999."""
    events = [generator.generate_event(seed) for seed in range(12_000, 16_000)]
    tallies = physics.sweep(events, weights, range(256), network=network)
    allowed = [threshold for threshold, tally in tallies.items()
               if tally.figures()["true-candidate loss rate"] <= 0.02]
    if not allowed:
        sys.exit("no threshold keeps the loss rate at or below 0.02")
    return max(allowed)


def main():
    parser = argparse.ArgumentParser(description="Measure the physics figures of a weight bank.")
    parser.add_argument("--first-seed", type=int, default=1_000_000)
    parser.add_argument("--events", type=int, default=10_000)
    parser.add_argument("--bank", default=BANK)
    parser.add_argument("--threshold", type=int, help="the bank's own threshold when not given")
    parser.add_argument("--choose-threshold", action="store_true",
                        help="choose the threshold again on the threshold events of the fit")
    parser.add_argument("--cross-check", type=int, default=200,
                        help="events also run through evaluate_event")
    parser.add_argument("--eight-bit", action="store_true",
                        help="score with the earlier 8-bit activation rules")
    parser.add_argument("--duplicate-miss", type=float, default=generator.DUPLICATE_MISS,
                        help="share of duplicates that miss stubs of their particle")
    args = parser.parse_args()
    generator.DUPLICATE_MISS = args.duplicate_miss

    started = time.time()
    weights = load_bank(args.bank)
    network = run_network_batch_8bit if args.eight_bit else physics.run_network_batch
    threshold = args.threshold
    if args.choose_threshold:
        threshold = choose_threshold(weights, network)
    elif threshold is None:
        threshold = train.load_threshold(os.path.splitext(args.bank)[0] + ".threshold")
    seeds = range(args.first_seed, args.first_seed + args.events)
    events = [generator.generate_event(seed) for seed in seeds]

    # board function against the batch path
    settings = generator.run_settings(weights, threshold)
    cross_check = 0 if args.eight_bit else args.cross_check
    items = [train.prepare(event) for event in events[:cross_check]]
    for item, scores in zip(items, physics.network_scores(items, weights)):
        result = evaluate_event(0, item.event.event_input(), settings)
        batch_kept = select(scores, item.graph.labels, threshold)
        if result.kept != batch_kept or result.scores != scores:
            sys.exit(f"seed {item.event.seed}: evaluate_event and the batch network disagree")

    tally = physics.measure(events, weights, threshold, network=network)
    oracle = physics.measure_oracle(events)

    rules = "8-bit" if args.eight_bit else "4-bit"
    print(f"bank {os.path.relpath(args.bank, REPOSITORY)}, threshold {threshold}, {rules} activations")
    print(f"duplicates missing stubs {args.duplicate_miss}")
    print(f"seeds {seeds.start} to {seeds.stop - 1}, {tally.events} events, "
          f"{cross_check} cross-checked with evaluate_event")
    print()
    print("| Figure | Fitted bank | One kept per component, ideal |")
    print("|---|---|---|")
    for name, value in tally.figures().items():
        print(f"| {name} | {value:.4f} | {oracle.figures()[name]:.4f} |")
    print()
    print("| Count | Value |")
    print("|---|---|")
    rows = [("candidates", tally.candidates), ("kept candidates", tally.kept),
            ("particles with a candidate", tally.particles), ("lost particles", tally.lost_particles),
            ("duplicates", tally.duplicates), ("removed duplicates", tally.removed_duplicates),
            ("fakes", tally.fakes), ("rejected fakes", tally.rejected_fakes),
            ("particles sharing a component with another", tally.merged_particles),
            ("events with edge overflow", tally.overflow_events),
            ("events with lookup cut", tally.lookup_cut_events)]
    for name, value in rows:
        print(f"| {name} | {value} |")
    multiplicity = ", ".join(f"{count}: {number}" for count, number in sorted(tally.multiplicity.items()))
    print()
    print(f"candidates per particle: {multiplicity}")
    print(f"run time {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
