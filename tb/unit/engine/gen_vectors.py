#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : engine unit test vectors from the reference model
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from rouen_model.network import run_network  # noqa: E402
from rouen_model.weights import Weights, load_bank  # noqa: E402

FITTED_BANK = os.path.join(ROOT, "model", "weights", "fitted_bank.hex")
EDGE_CAP    = 128
NODES       = 64
MAX_ENDS    = 6
PAIRS_MIN   = 27
NODES_MIN   = 16


def engine_cycles(edges, nodes):
    """Array cycles from the first edge fetch to done, phases stretched to the weight copy."""
    pairs = max((edges + 1) // 2, PAIRS_MIN)
    span = max(nodes, NODES_MIN)
    return 8 + 3 * (pairs + 8 + span + 8) + (nodes + 1) // 2 + 8


def wrap12(value):
    return ((value + 2048) & 0xFFF) - 2048


# ============================================================================
# Event contents
# ============================================================================
def make_tracks(rng, slots):
    """Track parameters by slot, in clusters of near duplicates."""
    tracks = {}
    base = None
    for slot in slots:
        if base is None or rng.random() < 0.4:
            base = dict(invpt=rng.randint(-2048, 2047), phi0=rng.randint(0, 4095),
                        tanl=rng.randint(-2048, 2047), z0=rng.randint(-2048, 2047),
                        chi2=rng.randint(0, 15), quality=rng.randint(0, 15),
                        nstub=rng.randint(4, 6))
        track = dict(base)
        for name, spread in (("invpt", 60), ("tanl", 40), ("z0", 80)):
            track[name] = max(-2048, min(2047, track[name] + rng.randint(-spread, spread)))
        track["phi0"] = (track["phi0"] + rng.randint(-30, 30)) & 0xFFF
        track["chi2"] = rng.randint(0, 15)
        track["nstub"] = rng.randint(0, 6)
        tracks[slot] = track
    return tracks


def node_inputs(track):
    return [track["invpt"], track["phi0"] - 2048, track["tanl"], track["z0"],
            track["chi2"] * 128, track["nstub"] * 256, min(abs(track["invpt"]), 2047),
            track["quality"] * 128]


def edge_inputs(low, high, count):
    return [count * 256,
            min(abs(wrap12(high["phi0"] - low["phi0"])), 2047),
            min(abs(high["tanl"] - low["tanl"]), 2047),
            min(abs(high["z0"] - low["z0"]), 2047)]


def make_edges(rng, slots, tracks, wanted):
    """Edges grouped by the later end in slot order, at most six per end."""
    earlier = {slot: 0 for slot in slots}
    edges = []
    for index, high in enumerate(slots):
        room = [low for low in slots[:index] if earlier[low] < MAX_ENDS]
        if not room or len(edges) >= wanted:
            continue
        take = min(len(room), rng.randint(1, MAX_ENDS), wanted - len(edges))
        for low in rng.sample(room, take):
            earlier[low] += 1
            edges.append((low, high, edge_inputs(tracks[low], tracks[high], rng.randint(1, 6))))
    return edges[:EDGE_CAP]


def labels_of(slots, edges):
    parent = {slot: slot for slot in slots}

    def root(slot):
        while parent[slot] != slot:
            slot = parent[slot]
        return slot

    for low, high, _ in edges:
        a, b = root(low), root(high)
        if a != b:
            parent[max(a, b)] = min(a, b)
    return {slot: root(slot) for slot in slots}


def make_crowded_event(rng, bank, node_count):
    """Every pair of nodes joined: earlier ends repeat at all distances and sums overflow."""
    slots = sorted(rng.sample(range(NODES), node_count))
    tracks = make_tracks(rng, slots)
    node_x = {slot: node_inputs(tracks[slot]) for slot in slots}
    edges = []
    for index, high in enumerate(slots):
        for low in rng.sample(slots[:index], index):
            edges.append((low, high, edge_inputs(tracks[low], tracks[high], rng.randint(1, 6))))
    info = rng.getrandbits(60) & ~(1 << 16) | bank << 16
    return dict(bank=bank, node_x=node_x, edges=edges[:EDGE_CAP], info=info,
                labels=labels_of(slots, edges[:EDGE_CAP]))


def make_event(rng, bank, node_count, edge_count):
    slots = sorted(rng.sample(range(NODES), node_count))
    tracks = make_tracks(rng, slots)
    node_x = {slot: node_inputs(tracks[slot]) for slot in slots}
    edges = make_edges(rng, slots, tracks, edge_count) if edge_count else []
    info = rng.getrandbits(60) & ~(1 << 16) | bank << 16
    return dict(bank=bank, node_x=node_x, edges=edges, info=info,
                labels=labels_of(slots, edges))


# ============================================================================
# Vector file
# ============================================================================
def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def write_event(out, rng, event, scores):
    bank, node_x, edges = event["bank"], event["node_x"], event["edges"]
    nodes = sum(1 << slot for slot in node_x)
    labels = pack([event["labels"].get(slot, 0) for slot in range(NODES)], 6)

    # transfers, nodes in random order interleaved with the edges in order
    node_lines = [f"N {bank} {slot:02x} {pack(node_x[slot], 12):024x}"
                  for slot in rng.sample(sorted(node_x), len(node_x))]
    edge_lines = [f"E {bank} {number:02x} {low:02x} {high:02x} {pack(f, 12):012x}"
                  for number, (low, high, f) in enumerate(edges)]
    while node_lines or edge_lines:
        if edge_lines and (not node_lines or rng.random() < 0.5):
            out.append(edge_lines.pop(0))
        else:
            out.append(node_lines.pop(0))
    out.append(f"G {event['info']:015x} {len(edges):02x} {nodes:016x} {labels:096x}")

    # expected results
    for slot in sorted(scores):
        out.append(f"S {slot:02x} {scores[slot]:02x}")
    out.append(f"D {event['info']:015x} {nodes:016x} {labels:096x} "
               f"{engine_cycles(len(edges), len(node_x)):x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="vector file to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4, help="further random events")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    banks = [load_bank(FITTED_BANK) if os.path.exists(FITTED_BANK) else Weights.random(args.seed),
             Weights.random(args.seed + 1)]

    # full event, no edges, empty, then two back to back on different banks
    events = [make_event(rng, 0, 64, 128),
              make_event(rng, 0, 40, 0),
              make_event(rng, 1, 0, 0),
              make_event(rng, 1, 48, 90),
              make_event(rng, 0, 64, 128)]
    events.append(make_crowded_event(rng, 0, 16))
    for _ in range(args.random):
        events.append(make_event(rng, rng.randint(0, 1), rng.randint(1, 64), rng.randint(0, 128)))

    # after the fourth event bank 1 is written again and used at once
    rewrite_after = 3
    rewrite_rng = random.Random(args.seed + 100)
    rewrite_event = make_event(rewrite_rng, 1, 32, 60)

    out = [f"# generated by tb/unit/engine/gen_vectors.py --seed {args.seed}"]
    for bank, weights in enumerate(banks):
        for entry, value in enumerate(weights.entries()):
            out.append(f"W {bank} {entry:03x} {value & 0xFF:02x}")
    for index, event in enumerate(events):
        scores = run_network(event["node_x"], event["edges"], banks[event["bank"]])
        write_event(out, rng, event, scores)
        if index == rewrite_after:
            banks[1] = Weights.random(args.seed + 2)
            out.append("R 1")
            for entry, value in enumerate(banks[1].entries()):
                out.append(f"X {entry:03x} {value & 0xFF:02x}")
            scores = run_network(rewrite_event["node_x"], rewrite_event["edges"], banks[1])
            write_event(out, rewrite_rng, rewrite_event, scores)
    events.append(rewrite_event)
    out.append("Q")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.output}: {len(events)} events, "
          f"{sum(len(e['node_x']) for e in events)} scores")


if __name__ == "__main__":
    main()
