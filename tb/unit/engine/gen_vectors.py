#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : engine unit test vectors from the reference model
# ============================================================================

import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from rouen_model.network import run_network  # noqa: E402
from rouen_model.weights import Weights, load_bank  # noqa: E402

FITTED_BANK = os.path.join(ROOT, "model", "weights", "fitted_bank.hex")
SECOND_FIT  = os.path.join(ROOT, "model", "weights", "fit_seed2.hex")
EDGE_CAP    = 128
NODES       = 64
MAX_ENDS    = 6
EDGE_BIAS   = 0x068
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
# Weight images
# ============================================================================
def edge_range(weights, k):
    """Lowest and highest edge encoder pre-activation of neuron k over legal inputs."""
    row = [int(w) for w in weights.We[k]]
    values = []
    for count in range(1, 7):
        base = row[0] * count * 256
        high = base + sum(max(0, w) * 2047 for w in row[1:])
        low = base + sum(min(0, w) * 2047 for w in row[1:])
        values += [(low >> 8) + int(weights.be[k]), (high >> 8) + int(weights.be[k])]
    return min(values), max(values)


def live_edge_neurons(weights):
    """Neurons whose bias bit 0 can change e0 for some legal input."""
    return [k for k in range(8) if edge_range(weights, k)[1] >= 15 and edge_range(weights, k)[0] <= 240]


def probe_bank(seed):
    """A fitted bank whose edge encoder is redrawn until every neuron is live.

    The fitted banks leave some edge neurons below zero for every legal input,
    so their biases never show. The rest of the network stays fitted, so the
    scores spread instead of clamping as those of a random bank do.
    """
    rng = random.Random(seed)
    weights = load_bank(SECOND_FIT) if os.path.exists(SECOND_FIT) else Weights.random(seed)
    while True:
        weights.We = np.array([[rng.randint(-32, 31) for _ in range(4)] for _ in range(8)])
        weights.be = np.array([rng.randint(-128, 127) for _ in range(8)])
        if len(live_edge_neurons(weights)) == 8:
            return weights


def edge_pre(weights, k, f):
    return (sum(int(w) * v for w, v in zip(weights.We[k], f)) >> 8) + int(weights.be[k])


def bias_visible(weights, k, f):
    """True when flipping bit 0 of be[k] changes e0[k] for input f."""
    pre = edge_pre(weights, k, f)
    flipped = pre - 1 if int(weights.be[k]) & 1 else pre + 1
    return min(max(pre >> 4, 0), 15) != min(max(flipped >> 4, 0), 15)


def flipped_bias(weights, k):
    changed = Weights.from_entries(weights.entries())
    changed.be[k] ^= 1
    return changed


def visible_input(rng, weights, k):
    """A legal edge input that shows bit 0 of be[k] in e0, or None."""
    steer = max((1, 2, 3), key=lambda j: abs(int(weights.We[k][j])))
    f = [rng.randint(1, 6) * 256] + [rng.randint(0, 2047) for _ in range(3)]
    start = rng.randint(0, 2047)
    for step in range(2048):
        f[steer] = (start + step) % 2048
        if bias_visible(weights, k, f):
            return list(f)
    return None


def make_probe_event(rng, bank, weights, node_count=24):
    """An event whose edges put every live edge bias on a rounding step.

    For each live neuron an edge is drawn that shows a flip of bit 0 of its
    bias in e0, and, where the model finds one within a few tries, in a score.
    """
    for _ in range(200):
        event = make_event(rng, bank, node_count, 0)
        slots = sorted(event["node_x"])
        edges = []
        for k in live_edge_neurons(weights):
            found = None
            for _ in range(200):
                f = visible_input(rng, weights, k)
                if f is None:
                    continue
                low, high = sorted(rng.sample(slots, 2))
                found = (low, high, f)
                scores = run_network(event["node_x"], edges + [found], weights)
                if scores != run_network(event["node_x"], edges + [found], flipped_bias(weights, k)):
                    break
            if found is None:
                sys.exit(f"gen_vectors: no input shows edge bias {k} of bank {bank}")
            edges.append(found)
        if len(set((low, high) for low, high, _ in edges)) == len(edges):
            edges.sort(key=lambda edge: edge[1])
            event["edges"] = edges
            event["labels"] = labels_of(slots, edges)
            return event
    sys.exit("gen_vectors: no probe event without repeated edges")


def bias_coverage(events, weights):
    """Neurons whose bias bit 0 shows in e0, and those that show in a score."""
    in_state, in_score = set(), set()
    for event in events:
        for k in range(8):
            if any(bias_visible(weights, k, f) for _, _, f in event["edges"]):
                in_state.add(k)
                scores = run_network(event["node_x"], event["edges"], weights)
                if scores != run_network(event["node_x"], event["edges"], flipped_bias(weights, k)):
                    in_score.add(k)
    return sorted(in_state), sorted(in_score)


# ============================================================================
# Vector file
# ============================================================================
def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def write_event(out, rng, event, weights):
    bank, node_x, edges = event["bank"], event["node_x"], event["edges"]
    nodes = sum(1 << slot for slot in node_x)
    labels = pack([event["labels"].get(slot, 0) for slot in range(NODES)], 6)
    trace = {}
    scores = run_network(node_x, edges, weights, trace)

    # transfers with their encoder states, nodes in random order
    # interleaved with the edges in order
    node_lines = [f"N {bank} {slot:02x} {pack(node_x[slot], 12):024x} {pack(trace['h0'][slot], 4):08x}"
                  for slot in rng.sample(sorted(node_x), len(node_x))]
    edge_lines = [f"E {bank} {number:02x} {low:02x} {high:02x} {pack(f, 12):012x} "
                  f"{pack(trace['e0'][number], 4):08x}"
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


def write_bank(out, bank, weights, mode=0, delay=0, entries=None):
    """A host write of the listed entries, or of the whole bank."""
    image = weights.entries()
    out.append(f"R {bank} {mode} {delay}")
    for entry in range(len(image)) if entries is None else entries:
        out.append(f"X {entry:03x} {image[entry] & 0xFF:02x}")


def patched(weights, changes):
    entries = weights.entries()
    for entry, value in changes.items():
        entries[entry] = value
    return Weights.from_entries(entries)


# ============================================================================
# Cases
# ============================================================================
def main_case(args, rng, banks):
    """Full, empty and crowded events on both banks, a rewrite and the bias probes."""
    events = [make_event(rng, 0, 64, 128),
              make_event(rng, 0, 40, 0),
              make_event(rng, 1, 0, 0),
              make_event(rng, 1, 48, 90),
              make_probe_event(rng, 1, banks[1]),
              make_event(rng, 0, 64, 128)]
    events.append(make_crowded_event(rng, 0, 16))
    for _ in range(args.random):
        events.append(make_event(rng, rng.randint(0, 1), rng.randint(1, 64), rng.randint(0, 128)))
    events.append(make_probe_event(rng, 0, banks[0]))

    # after the fifth event bank 1 is written again and used at once
    rewrite_after = 4
    rewrite_rng = random.Random(args.seed + 100)
    rewritten = probe_bank(args.seed + 2)
    rewrite_events = [make_event(rewrite_rng, 1, 32, 60), make_probe_event(rewrite_rng, 1, rewritten)]

    out = []
    images = list(banks)
    for index, event in enumerate(events):
        write_event(out, rng, event, images[event["bank"]])
        if index == rewrite_after:
            write_bank(out, 1, rewritten)
            images[1] = rewritten
            for extra in rewrite_events:
                write_event(out, rewrite_rng, extra, rewritten)
    report = []
    later_bank1 = [e for e in events[rewrite_after + 1:] if e["bank"] == 1]
    for name, weights, used in (("bank 0", banks[0], [e for e in events if e["bank"] == 0]),
                                ("bank 1", banks[1], [e for e in events[:rewrite_after + 1]
                                                      if e["bank"] == 1]),
                                ("rewrite", rewritten, rewrite_events + later_bank1)):
        in_state, in_score = bias_coverage(used, weights)
        missing = sorted(set(live_edge_neurons(weights)) - set(in_state))
        if missing:
            sys.exit(f"gen_vectors: edge biases {missing} of {name} show in no e0")
        report.append(f"# edge biases of {name}: live {live_edge_neurons(weights)}, "
                      f"in e0 {in_state}, in scores {in_score}")
    return report + out, len(events) + len(rewrite_events)


def small_event(rng, bank):
    """An event at the schedule floors, whose weight copies hold the read port longest."""
    return make_event(rng, bank, rng.randint(8, 16), rng.randint(20, 54))


def collision_case(args, rng, banks):
    """Bank 1 written while back-to-back events at the floors run on bank 0.

    The write follows the start of a node-layer copy of the array by the
    delay, so the encoder loads bank 1 under the copies of the events in the
    array, and the next event on bank 1 waits for the load.
    """
    first = probe_bank(args.seed + 3)
    target = patched(first, {EDGE_BIAS + k: int(b) for k, b in enumerate(probe_bank(args.seed + 6).be)})
    out = []
    count = 1
    write_event(out, rng, small_event(rng, 0), banks[0])
    write_bank(out, 1, first)
    for _ in range(4):
        write_event(out, rng, small_event(rng, 0), banks[0])
        count += 1
    write_bank(out, 1, target, mode=1, delay=0, entries=range(EDGE_BIAS, EDGE_BIAS + 8))
    for _ in range(2):
        event = make_probe_event(rng, 1, target, node_count=16)
        if run_network(event["node_x"], event["edges"], first) == \
                run_network(event["node_x"], event["edges"], target):
            sys.exit("gen_vectors: the collision write does not change the scores")
        write_event(out, rng, event, target)
        write_event(out, rng, small_event(rng, 0), banks[0])
        count += 2
    return out, count


def meet_case(args, rng, banks):
    """A host write to bank 1 in the cycles of the bank's own load.

    The first write starts a load, and a second write of Wn[0][0] and be[7],
    the first and the last word of the load, follows the start of that load
    by the delay. The events after it must see the second values.
    """
    first = probe_bank(args.seed + 4)
    rng_values = random.Random(args.seed + 5)
    while True:
        second = patched(first, {0x000: rng_values.randint(-32, 31),
                                 EDGE_BIAS + 7: rng_values.randint(-128, 127)})
        events = [make_probe_event(rng, 1, second, node_count=16) for _ in range(2)]
        if all(run_network(e["node_x"], e["edges"], first) != run_network(e["node_x"], e["edges"], second)
               for e in events):
            break
    out = []
    write_event(out, rng, small_event(rng, 0), banks[0])
    write_bank(out, 1, first)
    write_bank(out, 1, second, mode=2, delay=0, entries=[0x000, EDGE_BIAS + 7])
    for event in events:
        write_event(out, rng, event, second)
    write_event(out, rng, small_event(rng, 0), banks[0])
    return out, len(events) + 2


CASES = {"main": main_case, "collision": collision_case, "meet": meet_case}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="vector file to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", choices=sorted(CASES), default="main")
    parser.add_argument("--random", type=int, default=4, help="further random events")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    banks = [load_bank(FITTED_BANK) if os.path.exists(FITTED_BANK) else Weights.random(args.seed),
             Weights.random(args.seed + 1)]
    body, count = CASES[args.case](args, rng, banks)

    out = [f"# generated by tb/unit/engine/gen_vectors.py --case {args.case} --seed {args.seed}"]
    for bank, weights in enumerate(banks):
        for entry, value in enumerate(weights.entries()):
            out.append(f"W {bank} {entry:03x} {value & 0xFF:02x}")
    out += body + ["Q"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.output}: {count} events")


if __name__ == "__main__":
    main()
