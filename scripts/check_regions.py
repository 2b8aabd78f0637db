#!/usr/bin/env python3
# ============================================================================
# check_regions.py : no combinational path between core regions
# ============================================================================

import argparse
import collections
import json
import re
import sys

# ============================================================================
# Regions, by hierarchical cell name
# ============================================================================
REGIONS = [
    ("engine 0",        r"lanes\.lane_gen\[0\]\.lane_engine\."),
    ("engine 1",        r"lanes\.lane_gen\[1\]\.lane_engine\."),
    ("engine 2",        r"lanes\.lane_gen\[2\]\.lane_engine\."),
    ("engine 3",        r"lanes\.lane_gen\[3\]\.lane_engine\."),
    ("arbitration 0",   r"lanes\.lane_gen\[0\]\.lane_arbitration\."),
    ("arbitration 1",   r"lanes\.lane_gen\[1\]\.lane_arbitration\."),
    ("arbitration 2",   r"lanes\.lane_gen\[2\]\.lane_arbitration\."),
    ("arbitration 3",   r"lanes\.lane_gen\[3\]\.lane_arbitration\."),
    ("builder pair 0",  r"lanes\.pair_gen\[0\]\.pair\."),
    ("builder pair 1",  r"lanes\.pair_gen\[1\]\.pair\."),
    ("dispatcher",      r"lanes\.(front_slice|dispatcher|dispatch_link)\."),
    ("result path",     r"lanes\.results\."),
    ("spy write side",  r"spy\.(input_ring\.|record_)"),
    ("host weights",    r"control\.(weight_fifo\.(read_binary|read_gray|write_pointer_sync)|weight_(valid|bank|entry|data)|in_use_sync\.)"),
    # the rest of the core's own level, which may hold no register
    ("core",            r"lanes\."),
]
# The reset copies are the domain's reset tree, which reaches every region
# by design, so they belong to none.
NO_REGION = re.compile(r"lanes\.(lane_reset_gen|pair_reset_gen\[\d\]\.copy|front_reset|result_reset)")

# A register takes its name from the net it drives, which can be the port of
# the next unit. Its source line tells where it was written: a register of
# one of these files belongs to the region below whatever its name, and one
# of a region's own boundary file named after another region of a different
# kind was merged with a register there, which the check fails.
SOURCE_REGION = {"rtl/core/result_path.sv": "result path"}
SOURCE_KIND = {
    "rtl/core/pair_boundary.sv":        "builder pair",
    "rtl/core/arbitration_boundary.sv": "arbitration",
    "rtl/engine/engine_boundary.sv":    "engine",
    "rtl/core/dispatch_boundary.sv":    "dispatcher",
    "rtl/core/result_path.sv":          "result path",
}
OPTIONAL = {"core"}

# Crossings that the check reports but does not fail, with their reason
WAIVED = {}

# ============================================================================
# Cell kinds
# ============================================================================
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_"}
# ports that clock a cell and carry no data
CLOCKS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI", "CLKFB", "ECLKI"}
# cells that end every path, inside or outside a region
BOUNDARIES = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "DELAYF", "CLKDIVF", "ECLKSYNCB",
              "EHXPLLL", "DCCA", "DCSC", "OSCG", "GSR", "SGSR", "USRMCLK"}
IGNORED = {"$scopeinfo"}
MULT_REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")


def registered_multiplier(cell):
    return any(str(cell.get("parameters", {}).get(name, "NONE")).strip() != "NONE"
               for name in MULT_REGISTERS)


def region_of(name, patterns):
    if NO_REGION.match(name):
        return None
    for region, pattern in patterns:
        if pattern.match(name):
            return region
    return None


def source_files(cell):
    return {part.split(":")[0] for part in cell.get("attributes", {}).get("src", "").split("|")}


def placed_region(name, cell, patterns):
    """Region of a cell, from its source file where that decides it."""
    files = source_files(cell)
    for file, region in SOURCE_REGION.items():
        if file in files:
            return region
    return region_of(name, patterns)


def merged_registers(cells, patterns):
    """Registers of a boundary file that carry the name of another kind of region."""
    merged = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        region = placed_region(name, cell, patterns)
        kinds = {SOURCE_KIND[file] for file in source_files(cell) if file in SOURCE_KIND}
        if region is not None and kinds and not any(region.startswith(kind) for kind in kinds):
            merged.append(f"{name} ({', '.join(sorted(source_files(cell) & set(SOURCE_KIND)))})")
    return merged


def bits(connection):
    return [bit for bit in connection if isinstance(bit, int)]


# ============================================================================
# Netlist graph
# ============================================================================
def read_graph(path, top):
    """Start nets of every sequential cell, end pins, and the edges through logic."""
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_regions: {path}: {error}")
    modules = design.get("modules", {})
    if top is None:
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            sys.exit(f"check_regions: {path}: expected one top module, found {tops}")
        top = tops[0]
    if top not in modules:
        sys.exit(f"check_regions: {path}: no module {top}")
    cells = modules[top].get("cells", {})
    if not cells:
        sys.exit(f"check_regions: {path}: module {top} has no cells")
    hierarchy = [name for name in cells if "." in name]
    if len(hierarchy) < len(cells) // 2:
        sys.exit(f"check_regions: {path}: cell names carry no hierarchy, the netlist is not flattened by name")

    patterns = [(region, re.compile(pattern)) for region, pattern in REGIONS]
    starts = collections.defaultdict(list)    # net -> sequential cells that launch it
    ends = collections.defaultdict(list)      # net -> (cell, pin) that capture it
    through = collections.defaultdict(list)   # net -> (cell, output nets)
    kinds = collections.Counter()
    unknown = collections.Counter()

    for name, cell in cells.items():
        kind = cell["type"]
        kinds[kind] += 1
        if kind in IGNORED or kind in BOUNDARIES:
            continue
        directions = cell.get("port_directions", {})
        connections = cell.get("connections", {})
        inputs = {pin: bits(net) for pin, net in connections.items()
                  if directions.get(pin) == "input" and pin not in CLOCKS}
        outputs = [bit for pin, net in connections.items() if directions.get(pin) == "output"
                   for bit in bits(net)]
        if kind == "TRELLIS_DPR16X4":
            # the read port is combinational, the write port a register
            for pin, net in inputs.items():
                for bit in net:
                    if pin == "RAD":
                        through[bit].append((name, outputs))
                    else:
                        ends[bit].append((name, pin))
            for bit in outputs:
                starts[bit].append(name)
        elif kind in ("TRELLIS_FF", "DP16KD") or (kind == "MULT18X18D" and registered_multiplier(cell)):
            for pin, net in inputs.items():
                for bit in net:
                    ends[bit].append((name, pin))
            for bit in outputs:
                starts[bit].append(name)
        elif kind in COMBINATIONAL or kind == "MULT18X18D":
            for net in inputs.values():
                for bit in net:
                    through[bit].append((name, outputs))
        else:
            unknown[kind] += 1

    if unknown:
        sys.exit(f"check_regions: {path}: cells of unknown kind {dict(unknown)}")
    return cells, patterns, starts, ends, through, kinds


# ============================================================================
# Search from the registers of each region
# ============================================================================
def crossings(cells, patterns, starts, ends, through):
    """First path found from each region to each other region through logic."""
    by_region = collections.defaultdict(list)
    for net, launchers in starts.items():
        for launcher in launchers:
            region = placed_region(launcher, cells[launcher], patterns)
            if region is not None:
                by_region[region].append((net, launcher))

    found = {}
    counts = collections.Counter()
    for source, seeds in by_region.items():
        # nets reached through at least one cell of logic, with the cell and net before
        parent = {}
        frontier = []
        for net, launcher in seeds:
            for cell, outputs in through.get(net, []):
                for out in outputs:
                    if out not in parent:
                        parent[out] = (cell, net, launcher)
                        frontier.append(out)
        while frontier:
            net = frontier.pop()
            for cell, pin in ends.get(net, []):
                sink = placed_region(cell, cells[cell], patterns)
                if sink is None or sink == source:
                    continue
                counts[(source, sink)] += 1
                if (source, sink) not in found:
                    found[(source, sink)] = trace(parent, net, cell, pin)
            for cell, outputs in through.get(net, []):
                for out in outputs:
                    if out not in parent:
                        parent[out] = (cell, net, parent[net][2])
                        frontier.append(out)
    return found, counts


def trace(parent, net, end_cell, end_pin):
    steps = [f"{end_cell}.{end_pin}"]
    while net in parent:
        cell, before, launcher = parent[net]
        steps.append(cell)
        if before not in parent:
            steps.append(launcher)
            break
        net = before
    return list(reversed(steps))


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="fail on a combinational path between core regions")
    parser.add_argument("netlist", help="flattened yosys JSON of the whole design")
    parser.add_argument("--top", default=None)
    parser.add_argument("--paths", type=int, default=12, help="cells of each path shown")
    args = parser.parse_args()

    cells, patterns, starts, ends, through, kinds = read_graph(args.netlist, args.top)

    members = collections.Counter()
    for name in cells:
        region = region_of(name, patterns)
        if region is not None:
            members[region] += 1
    empty = [region for region, _ in REGIONS if members[region] == 0 and region not in OPTIONAL]
    if empty:
        sys.exit(f"check_regions: no cell matches the regions {empty}, the hierarchy names have changed")

    found, counts = crossings(cells, patterns, starts, ends, through)
    merged = merged_registers(cells, patterns)
    print(f"check_regions: {args.netlist}")
    print(f"  {sum(kinds.values())} cells, {len(REGIONS)} regions, {sum(members.values())} cells in regions")

    failed = 0
    for (source, sink), path in sorted(found.items()):
        reason = WAIVED.get((source, sink))
        label = f"waived ({reason})" if reason else "FAIL"
        print(f"{label}: {source} -> {sink}, {counts[(source, sink)]} end pins")
        shown = path if len(path) <= args.paths else path[:args.paths // 2] + ["..."] + path[-args.paths // 2:]
        for step in shown:
            print(f"    {step}")
        if not reason:
            failed += 1

    for name in merged:
        print(f"FAIL: register merged across regions: {name}")
    if failed or merged:
        print(f"check_regions: {failed} region pairs joined by logic, {len(merged)} registers merged across regions")
        return 1
    print("check_regions: no region pair joined by logic outside the waivers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
