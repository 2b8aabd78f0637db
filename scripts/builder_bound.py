#!/usr/bin/env python3
# ============================================================================
# builder_bound.py : builder bounds over every frame start pattern
# ============================================================================
# Evaluates the bound of specification section 5.2 for every multiset of
# eight frame starts and fails when the worst case exceeds the limits.

import argparse
import itertools
import sys
from multiprocessing import Pool

SYMBOL_CYCLES = 1.875      # core_clk cycles per symbol
RECORD_LAG    = 3.0        # record behind its last symbol, relative to START
CLOSE_END     = 131.0      # earliest END at the builder
INTAKE        = 2          # cycles per candidate
ISSUE         = 3          # cycles per candidate with six distinct stubs
ROWS          = 8
LINK          = 5          # an edge reaches the engine 5 cycles after it leaves the pair


def bound(starts, edges, former_free=0.0):
    """Graph done, last edge and END, in cycles after the builder takes START."""
    records = []
    for d in starts:
        for p in range(ROWS):
            records.append((SYMBOL_CYCLES * (d + 9 + 6 * p) + RECORD_LAG, -p))

    # Ties go to the higher row first, which only delays the release
    records.sort()
    taken = [0.0] * ROWS
    time = -1e9
    for arrival, row in records:
        time = max(arrival, time + INTAKE)
        taken[-row] = max(taken[-row], time)
    end = max(time + 1, CLOSE_END)

    release, last = [], 0.0
    for row in range(ROWS):
        last = max(last, taken[row])
        release.append(last)

    count = len(records)
    entry = -1e9
    edge_term = 0.0
    for index in range(count):
        entry = max(release[index // 8] + 4, entry + ISSUE)
        later = min(edges, 6 * (count - index))
        edge_term = max(edge_term, entry + ISSUE - 1 + 4 + later)
    last_edge = 3 + max(max(end, former_free) + edges, edge_term)
    return last_edge + 1, last_edge, end


def event_bound(records, end, costs, later_edges, former_free=-1e9):
    """Bound of one event from its record times at the builder input.

    records holds (time, slots, is_mark) in queue order, costs maps each
    present slot to its issue cycles and later_edges each present slot to
    the kept edges of it and every later slot. Returns graph done and the
    last edge, in the same time frame.
    """
    settled = {}
    time = last_candidate = -1e9
    for arrival, slots, is_mark in records:
        time = max(arrival, time + 1)
        if not is_mark:
            time = max(time, last_candidate + INTAKE)
            last_candidate = time
        for slot in slots:
            settled.setdefault(slot, time)
    end = max(end, time + 1)

    release, last = [], -1e9
    for row in range(ROWS):
        row_time = max(settled.get(slot, end) for slot in range(8 * row, 8 * row + 8))
        last = max(last, min(row_time, end))
        release.append(last)

    total = later_edges[min(costs)] if costs else 0
    entry, cost = -1e9, 0
    edge_term = -1e9
    for slot in sorted(costs):
        entry = max(release[slot // 8] + 4, entry + cost)
        cost = costs[slot]
        edge_term = max(edge_term, entry + cost - 1 + 4 + later_edges[slot])
    last_edge = 3 + max(max(end, former_free) + total, edge_term)
    return last_edge + 1, last_edge + LINK


def worst(args):
    edges, highest, first = args
    result = (0.0, None, None)
    after_end = (0.0, None)
    for rest in itertools.combinations_with_replacement(range(first, highest + 1), 7):
        starts = (first,) + rest
        graph, last_edge, end = bound(starts, edges)
        if graph > result[0]:
            result = (graph, starts, (last_edge, end))
        if graph - end > after_end[0]:
            after_end = (graph - end, starts)
    return result, after_end


def search(edges, highest):
    jobs = [(edges, highest, first) for first in range(highest + 1)]
    with Pool(3) as pool:
        results = pool.map(worst, jobs)
    graph = max((item[0] for item in results), key=lambda item: item[0])
    after_end = max((item[1] for item in results), key=lambda item: item[0])
    return graph, after_end


def main():
    parser = argparse.ArgumentParser(description="Builder bounds over every start pattern.")
    parser.add_argument("--latest", type=int, default=18, help="latest start, symbols, lane skew included")
    parser.add_argument("--limit-128", type=float, default=378.0)
    parser.add_argument("--limit-140", type=float, default=360.0)
    parser.add_argument("--drop-delay", type=float, default=6.0,
                        help="lag of the MARK of a dropped candidate behind the CAND it replaces")
    args = parser.parse_args()

    failed = False
    for edges, limit in ((128, args.limit_128), (140, args.limit_140)):
        (graph, starts, (last_edge, end)), (after_end, end_starts) = search(edges, args.latest)
        faulted = graph + args.drop_delay
        print(f"builder_bound: {edges} edges, starts 0 to {args.latest}: graph done {graph:.2f}, "
              f"last edge {last_edge:.2f}, END {end:.2f} at starts {starts}")
        print(f"builder_bound: {edges} edges: with dropped candidates {faulted:.2f}, "
              f"largest graph done after END {after_end:.2f} at starts {end_starts}, limit {limit:.0f}")
        if faulted > limit:
            print(f"builder_bound: FAIL {edges} edges: {faulted:.2f} above {limit:.0f}")
            failed = True
    if failed:
        sys.exit(1)
    print("builder_bound: passed")


if __name__ == "__main__":
    main()
