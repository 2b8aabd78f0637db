#!/usr/bin/env python3
# ============================================================================
# write_cases.py : write the generated and planted test cases
# ============================================================================

import argparse
import os
import sys

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, MODEL)

from rouen_model import generator, train, vectors
from rouen_model.weights import load_bank

GENERATOR = "model/scripts/write_cases.py"
REPOSITORY = os.path.normpath(os.path.join(MODEL, ".."))
BANK = os.path.join(REPOSITORY, "model", "weights", "fitted_bank.hex")
SPARES = [os.path.join(REPOSITORY, "model", "weights", f"fit_seed{seed}.hex") for seed in (2, 3)]


def main():
    parser = argparse.ArgumentParser(description="Write the generated and planted test cases.")
    parser.add_argument("names", nargs="*", help="cases to write, all when none")
    parser.add_argument("--folder", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--bank", default=BANK)
    parser.add_argument("--spares", nargs=2, default=SPARES, help="bank images for the bank-action cases")
    args = parser.parse_args()

    unknown = set(args.names) - set(generator.PLANTED)
    if unknown:
        sys.exit(f"unknown cases: {', '.join(sorted(unknown))}")

    weights = load_bank(args.bank)
    threshold = train.load_threshold(os.path.splitext(args.bank)[0] + ".threshold")
    spares = [load_bank(path) for path in args.spares]

    for name in generator.PLANTED:
        if args.names and name not in args.names:
            continue
        events, _ = generator.planted_inputs(name)
        settings = generator.planted_settings(name, weights, threshold, spares)
        folder = os.path.join(args.folder, name)
        outputs = vectors.write_case(folder, events, settings, preamble=generator.planted_preamble(name),
                                     generator=GENERATOR)
        tracks = sum(len(words) - 1 for words in outputs)
        size = os.path.getsize(os.path.join(folder, "lanes.txt"))
        print(f"{name:26s} {len(events):2d} events {tracks:4d} tracks  lanes.txt {size / 1e3:6.1f} kB")


if __name__ == "__main__":
    main()
