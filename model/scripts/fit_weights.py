#!/usr/bin/env python3
# ============================================================================
# fit_weights.py : fit, check and save the network weight bank
# ============================================================================

import argparse
import os
import sys
import time

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, MODEL)

from rouen_model import generator, physics, train
from rouen_model.network import run_network
from rouen_model.weights import load_bank, save_bank

GENERATOR = "model/scripts/fit_weights.py"
BANK = os.path.normpath(os.path.join(MODEL, "weights", "fitted_bank.hex"))
STARTED = time.time()


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fit the network weights on generated events.")
    parser.add_argument("--events", type=int, default=12000, help="training events")
    parser.add_argument("--validation", type=int, default=4000, help="events that choose the threshold")
    parser.add_argument("--first-seed", type=int, default=0)
    parser.add_argument("--epochs", type=int, default=30)
    parser.add_argument("--batch", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1, help="initialisation and shuffling")
    parser.add_argument("--margin", type=float, default=32.0)
    parser.add_argument("--rate", type=float, default=0.01, help="step size per unit of weight range")
    parser.add_argument("--leak", type=float, default=0.1,
                        help="gradient share passed by a saturated activation")
    parser.add_argument("--loss-limit", type=float, default=0.02,
                        help="highest true-candidate loss rate accepted at the chosen threshold")
    parser.add_argument("--output", default=BANK)
    return parser.parse_args()


def log(message):
    print(f"[{time.time() - STARTED:7.1f} s] {message}", flush=True)


def main():
    args = parse_arguments()
    training_seeds = range(args.first_seed, args.first_seed + args.events)
    validation_seeds = range(training_seeds.stop, training_seeds.stop + args.validation)

    # training set
    prepared = [train.prepare(generator.generate_event(seed)) for seed in training_seeds]
    batch = train.make_batch(prepared)
    log(f"{len(batch)} training events, seeds {training_seeds.start} to {training_seeds.stop - 1}")

    # quantization-aware fit
    parameters = train.fit(batch, epochs=args.epochs, batch_size=args.batch, seed=args.seed,
                           threshold=128.0, margin=args.margin, rate=args.rate, leak=args.leak, log=log)
    weights = train.to_weights(parameters)

    # float network against the exact one
    scores, _ = train.forward(train.quantized(parameters), batch.take(slice(0, 200)))
    exact = physics.network_scores(prepared[:200], weights)
    for b, item in enumerate(prepared[:200]):
        if any(int(scores[b, slot]) != exact[b][slot] for slot in item.node_x):
            sys.exit(f"training event {b}: float scores differ from run_network_batch")
        if b < 20 and run_network(item.node_x, item.edges, weights) != exact[b]:
            sys.exit(f"training event {b}: run_network differs from run_network_batch")
    log("quantized float scores equal the exact model on 200 events")

    # threshold from the validation events
    events = [generator.generate_event(seed) for seed in validation_seeds]
    tallies = physics.sweep(events, weights, range(256))
    allowed = [threshold for threshold, tally in tallies.items()
               if tally.figures()["true-candidate loss rate"] <= args.loss_limit]
    if not allowed:
        sys.exit(f"no threshold keeps the loss rate at or below {args.loss_limit}")
    threshold = max(allowed)
    log(f"validation seeds {validation_seeds.start} to {validation_seeds.stop - 1}")
    for shown in sorted({max(threshold - 16, 0), threshold, min(threshold + 16, 255)}):
        figures = tallies[shown].figures()
        log(f"threshold {shown:3d}  " + "  ".join(f"{name} {value:.4f}"
                                                   for name, value in figures.items()))

    # bank and threshold files
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    save_bank(weights, args.output, GENERATOR)
    if load_bank(args.output) != weights:
        sys.exit(f"{args.output} does not read back")
    threshold_file = os.path.splitext(args.output)[0] + ".threshold"
    train.save_threshold(threshold, threshold_file, GENERATOR)
    log(f"wrote {args.output} and {threshold_file}, threshold {threshold}")


if __name__ == "__main__":
    main()
