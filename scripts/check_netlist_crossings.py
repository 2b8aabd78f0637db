#!/usr/bin/env python3
# ============================================================================
# check_netlist_crossings.py : clock crossings of the synthesized netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

from check_crossings import add_pattern_options, compile_patterns, domain, path_class, read_rows

# Logic arcs, output port to the input ports that reach it
LOGIC_CELLS = {
    "LUT4":    {"Z": ["A", "B", "C", "D"]},
    "PFUMX":   {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "DELAYF":  {"Z": ["A"]},
    "DELAYG":  {"Z": ["A"]},
}
BOUNDARY_CELLS = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "TRELLIS_IO", "$_TBUF_", "$scopeinfo"}
IO_REGISTERS = {
    "IDDRX1F": ("SCLK", {"RST"}, {"Q0", "Q1"}),
    "IDDRX2F": ("SCLK", {"RST", "ALIGNWD"}, {"Q0", "Q1", "Q2", "Q3"}),
    "ODDRX1F": ("SCLK", {"RST", "D0", "D1"}, set()),
    "ODDRX2F": ("SCLK", {"RST", "D0", "D1", "D2", "D3"}, set()),
}
BLOCK_RAM_PORT = re.compile(r"^(AD|DI|DO|CE|OCE|WE|CS|RST|CLK)([AB])\d*$")


def number(value):
    """Integer parameter, which the netlist may give as a bit string."""
    value = str(value)
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist in the JSON of yosys")
    parser.add_argument("--top", default="rouen_top")
    parser.add_argument("--crossings", required=True,
                        help="file of the crossings of the specification: number, from and to clock")
    parser.add_argument("--fixed-phase", required=True,
                        help="file of fixed-phase handoffs, whose paths need no synchronizer")
    add_pattern_options(parser)
    args = parser.parse_args()
    patterns = compile_patterns(args)

    modules = json.load(open(args.netlist))["modules"]
    if args.top not in modules:
        sys.exit(f"check_netlist_crossings: {args.netlist} has no module {args.top}")
    module = modules[args.top]
    table = {(source, sink) for _, source, sink in read_rows(args.crossings, 3)}
    handoffs = {(row[0], row[1]) for row in read_rows(args.fixed_phase, 7)}
    if not table or not handoffs:
        sys.exit("check_netlist_crossings: empty crossing or handoff file")

    # ========================================================================
    # Names and drivers of the bits
    # ========================================================================
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)

    def clock_name(bit):
        visible = [name for name in names[bit] if "$" not in name] or names[bit] or [str(bit)]
        return domain(min(visible, key=lambda name: (name.count("."), len(name), name)))

    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (name, port, index)

    def bits_of(cell, ports):
        return [(port, bit) for port in ports for bit in cell["connections"].get(port, [])
                if isinstance(bit, int)]

    # ========================================================================
    # Role of every cell
    # ========================================================================
    # Each role maps input ports to the clock that captures them, output
    # ports to the clock that launches them, and output ports to the inputs
    # that reach them through logic.
    faults = []
    roles = {}
    for name, cell in cells.items():
        kind, ports = cell["type"], cell["connections"]
        if "port_directions" not in cell and kind not in BOUNDARY_CELLS:
            faults.append(f"{name}: {kind} without port directions, so its paths are not checked")
            continue
        directions = cell.get("port_directions", {})
        inputs = [port for port in ports if directions.get(port) == "input"]
        outputs = [port for port in ports if directions.get(port) == "output"]
        captures, launches, arcs = {}, {}, {}
        if kind in BOUNDARY_CELLS:
            pass
        elif kind == "TRELLIS_FF":
            clock = clock_name(ports["CLK"][0])
            captures = {port: clock for port in inputs if port != "CLK"}
            launches = {port: (clock, "register") for port in outputs}
        elif kind in LOGIC_CELLS:
            arcs = LOGIC_CELLS[kind]
        elif kind == "CCU2C":
            arcs = {port: inputs for port in outputs}
        elif kind == "MULT18X18D":
            registered = [key for key, value in cell["parameters"].items()
                          if key.startswith("REG_") and key.endswith("_CLK") and value != "NONE"]
            if registered:
                faults.append(f"{name}: MULT18X18D with registers, unknown to the path search")
                continue
            data = [port for port in inputs if not re.match(r"(CLK|CE|RST)\d", port)]
            arcs = {port: data for port in outputs}
        elif kind == "TRELLIS_DPR16X4":
            clock = clock_name(ports["WCK"][0])
            captures = {port: clock for port in ("DI", "WAD", "WRE")}
            launches = {"DO": (clock, "storage")}
            arcs = {"DO": ["RAD"]}
        elif kind == "DP16KD":
            # 36 bits wide, port A writes through DIA and DIB, port B reads
            # through DOA and DOB
            wide = any(number(cell["parameters"].get(f"DATA_WIDTH_{side}", 0)) == 36 for side in "AB")
            for port in inputs + outputs:
                match = BLOCK_RAM_PORT.match(port)
                if match is None:
                    faults.append(f"{name}: DP16KD port {port} unknown to the path search")
                    continue
                side = {"DI": "A", "DO": "B"}.get(match.group(1), match.group(2)) if wide else match.group(2)
                clock_bits = [bit for bit in ports.get("CLK" + side, []) if isinstance(bit, int)]
                if match.group(1) == "CLK" or not clock_bits:
                    continue
                if port in outputs:
                    launches[port] = (clock_name(clock_bits[0]), "register")
                else:
                    captures[port] = clock_name(clock_bits[0])
        elif kind in IO_REGISTERS:
            clock_port, inward, outward = IO_REGISTERS[kind]
            clock = clock_name(ports[clock_port][0])
            captures = {port: clock for port in inward if port in ports}
            launches = {port: (clock, "register") for port in outward if port in ports}
        else:
            faults.append(f"{name}: {kind} unknown to the path search, so its paths are not checked")
            continue
        roles[name] = (captures, launches, arcs)

    # ========================================================================
    # Clocks that reach each bit, with the launching cell and the logic passed
    # ========================================================================
    arrivals = {}

    def sources_of(bit):
        if bit not in drivers or drivers[bit][0] not in roles:
            return {}, []
        name, port, _ = drivers[bit]
        _, launches, arcs = roles[name]
        result = {}
        if port in launches:
            clock, kind = launches[port]
            result[(clock, kind)] = (name, bit, None, None)
        return result, [bit_in for _, bit_in in bits_of(cells[name], arcs.get(port, []))]

    def arrival(start):
        stack = [start]
        visiting = set()
        while stack:
            bit = stack[-1]
            if bit in arrivals:
                stack.pop()
                continue
            result, inputs = sources_of(bit)
            waiting = [source for source in inputs if source not in arrivals]
            if waiting and bit not in visiting:
                visiting.add(bit)
                stack.extend(waiting)
                continue
            if waiting:
                faults.append(f"{drivers[bit][0]}: combinational loop")
                for source in waiting:
                    arrivals.setdefault(source, {})
            for source in inputs:
                for key, (launch, launch_bit, _, _) in arrivals[source].items():
                    result.setdefault(key, (launch, launch_bit, source, drivers[bit][0]))
            arrivals[bit] = result
            visiting.discard(bit)
            stack.pop()
        return arrivals[start]

    def through(bit, key):
        passed = []
        entry = arrivals[bit][key]
        while entry[2] is not None:
            passed.append(entry[3])
            entry = arrivals[entry[2]][key]
        return passed[::-1]

    # ========================================================================
    # Every path into a register of another clock
    # ========================================================================
    classes = ["bus", "level", "storage", "assertion", "handoff"]
    counts = defaultdict(lambda: dict.fromkeys(classes + [None], 0))
    for name, (captures, _, _) in sorted(roles.items()):
        for port, sink in sorted(captures.items()):
            for _, bit in bits_of(cells[name], [port]):
                for (source, kind), (launch, launch_bit, _, _) in sorted(arrival(bit).items()):
                    if source == sink:
                        continue
                    path = {"driver": launch, "cell": name, "port": port, "kind": kind,
                            "through": through(bit, (source, kind))}
                    if (source, sink) not in table:
                        faults.append(f"{launch} -> {name}.{port}: {source} to {sink} is no crossing of the table")
                    if (source, sink) in handoffs and not path["through"] and kind == "register":
                        crossing = "handoff"
                    else:
                        crossing, reason = path_class(patterns, path, names[launch_bit])
                        if crossing is None:
                            faults.append(f"{launch} -> {name}.{port}: {source} to {sink} {reason}")
                    counts[(source, sink)][crossing] += 1

    print(f"{'from':20s} {'to':20s}" + "".join(f" {name:>9s}" for name in classes + ["refused"]))
    for (source, sink), count in sorted(counts.items()):
        print(f"{source:20s} {sink:20s}" + "".join(f" {count[name]:9d}" for name in classes + [None]))
    if faults:
        print("\n".join(faults[:50]))
        sys.exit(f"check_netlist_crossings: {len(faults)} faults")


if __name__ == "__main__":
    main()
