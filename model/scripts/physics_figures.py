#!/usr/bin/env python3
# ============================================================================
# physics_figures.py : physics figures of a weight bank on generated events
# ============================================================================

import argparse
import os
import sys
import time

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, MODEL)

from rouen_model import generator, physics, train
from rouen_model.event import evaluate_event, select
from rouen_model.weights import load_bank

REPOSITORY = os.path.normpath(os.path.join(MODEL, ".."))
BANK = os.path.join(REPOSITORY, "model", "weights", "fitted_bank.hex")


def main():
    parser = argparse.ArgumentParser(description="Measure the physics figures of a weight bank.")
    parser.add_argument("--first-seed", type=int, default=1_000_000)
    parser.add_argument("--events", type=int, default=10_000)
    parser.add_argument("--bank", default=BANK)
    parser.add_argument("--threshold", type=int, help="the bank's own threshold when not given")
    parser.add_argument("--cross-check", type=int, default=200,
                        help="events also run through evaluate_event")
    args = parser.parse_args()

    started = time.time()
    weights = load_bank(args.bank)
    threshold = args.threshold
    if threshold is None:
        threshold = train.load_threshold(os.path.splitext(args.bank)[0] + ".threshold")
    seeds = range(args.first_seed, args.first_seed + args.events)
    events = [generator.generate_event(seed) for seed in seeds]

    # board function against the batch path
    settings = generator.run_settings(weights, threshold)
    items = [train.prepare(event) for event in events[:args.cross_check]]
    for item, scores in zip(items, physics.network_scores(items, weights)):
        result = evaluate_event(0, item.event.event_input(), settings)
        batch_kept = select(scores, item.graph.labels, threshold)
        if result.kept != batch_kept or result.scores != scores:
            sys.exit(f"seed {item.event.seed}: evaluate_event and the batch network disagree")

    tally = physics.measure(events, weights, threshold)
    oracle = physics.measure_oracle(events)

    print(f"bank {os.path.relpath(args.bank, REPOSITORY)}, threshold {threshold}")
    print(f"seeds {seeds.start} to {seeds.stop - 1}, {tally.events} events, "
          f"{args.cross_check} cross-checked with evaluate_event")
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
