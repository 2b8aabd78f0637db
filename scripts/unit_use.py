#!/usr/bin/env python3
# ============================================================================
# unit_use.py : resources of each unit in a routed design
# ============================================================================
# usage: unit_use.py routed.json [--spec doc/specification.rst]
#
# Counts the LUT sites (TRELLIS_COMB, carry and distributed RAM included),
# the distributed-RAM sites, EBRs and multipliers of every unit of the
# specification's unit budget in the routed netlist that nextpnr writes, and
# sets them beside the budget. A cell that nextpnr made during packing has
# no hierarchical name, so it goes to the unit of most of the cells that
# share its nets.

import argparse
import collections
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# ============================================================================
# Units by hierarchy
# ============================================================================
# The first pattern that matches a name wins, and every unit must be one of
# the rows of the unit budget.
UNITS = [
    ("Engines with crossbars",      r"lanes\.lane_gen\[\d\]\.lane_engine\."),
    ("Arbitration and grouping",    r"lanes\.(lane_gen\[\d\]\.lane_arbitration|results)\."),
    ("Graph builders, stub tables", r"lanes\.pair_gen\[\d\]\.pair\."),
    ("Link receivers",              r"receive\."),
    ("Formatter and transmitters",  r"transmit\."),
    ("Spy buffer",                  r"spy\."),
    ("Host port and registers",     r"(bridge|control|mdio|registers|host)\b"),
    ("Clocking and top level",      r""),
]
PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]


def unit_of(name):
    for unit, pattern in PATTERNS:
        if pattern.match(name):
            return unit
    return None


def budget_rows(spec):
    """Budget in sites of each unit, read from the unit budget table."""
    text = spec.read_text()
    start = text.find("Unit Budget\n")
    if start < 0:
        sys.exit("unit_use: no unit budget section in %s" % spec)
    rows = {}
    for line in text[start:].splitlines():
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) >= 4 and fields[0] in dict(UNITS) and fields[1].isdigit():
            rows[fields[0]] = int(fields[3].replace(",", ""))
        if line.startswith("Total"):
            break
    missing = [unit for unit, _ in UNITS if unit not in rows]
    if missing:
        sys.exit("unit_use: no budget row for %s in %s" % (", ".join(missing), spec))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("--spec", default=str(ROOT / "doc" / "specification.rst"))
    args = parser.parse_args()

    budget = budget_rows(Path(args.spec))
    design = json.load(open(args.routed))
    if len(design["modules"]) != 1:
        sys.exit("unit_use: expected one flat module in %s" % args.routed)
    top = next(iter(design["modules"].values()))

    # A cell that packing created is placed with the named cells that share
    # its nets, and a chain of such cells is resolved pass by pass.
    bit_cells = collections.defaultdict(list)
    for name, cell in top["cells"].items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    bit_cells[bit].append(name)
    owner = {name: None if name.startswith("$") else unit_of(name) for name in top["cells"]}
    unresolved = [name for name, unit in owner.items() if unit is None]
    guessed = len(unresolved)
    while unresolved:
        found = {}
        for name in unresolved:
            votes = collections.Counter()
            for bits in top["cells"][name]["connections"].values():
                for bit in bits:
                    if isinstance(bit, int) and len(bit_cells[bit]) < 64:
                        votes.update(owner[other] for other in bit_cells[bit] if other != name)
            votes.pop(None, None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        owner.update(found)
        unresolved = [name for name in unresolved if name not in found]

    counts = {unit: collections.Counter() for unit, _ in UNITS}
    for name, cell in top["cells"].items():
        kind = cell["type"]
        if kind not in ("TRELLIS_COMB", "DP16KD", "MULT18X18D"):
            continue
        unit = owner[name] or "Clocking and top level"
        if kind == "TRELLIS_COMB":
            counts[unit]["sites"] += 1
            if cell["parameters"].get("MODE") in ("DPRAM", "RAMW_BLOCK"):
                counts[unit]["ram"] += 1
        else:
            counts[unit][kind] += 1

    print("%-28s %8s %8s %8s %5s %6s" % ("Unit", "Budget", "Sites", "DistRAM", "EBR", "MULT18"))
    total = collections.Counter()
    over = []
    for unit, _ in UNITS:
        row = counts[unit]
        total.update(row)
        print("%-28s %8d %8d %8d %5d %6d" % (unit, budget[unit], row["sites"], row["ram"],
                                             row["DP16KD"], row["MULT18X18D"]))
        if row["sites"] > budget[unit]:
            over.append(unit)
    print("%-28s %8d %8d %8d %5d %6d" % ("Total", sum(budget.values()), total["sites"],
                                         total["ram"], total["DP16KD"], total["MULT18X18D"]))
    print("cells without a hierarchical name, placed by their neighbours: %d, left unplaced: %d"
          % (guessed, len(unresolved)))
    if over:
        print("over budget: %s" % ", ".join(over))


if __name__ == "__main__":
    main()
