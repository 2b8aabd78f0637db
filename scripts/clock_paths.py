# ============================================================================
# clock_paths.py : routed clock path delays, run inside nextpnr-ecp5
# ============================================================================
# Run with --post-route. The output file is named by CLOCK_PATHS_OUT.

import json
import os
import re

# Cells that pass a clock on unchanged, with their clock input and output
CLOCK_CELLS = {
    "DCCA":            ("CLKI", "CLKO"),
    "CLKDIVF":         ("CLKI", "CDIVX"),
    "ECLKSYNCB":       ("ECLKI", "ECLKO"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
}
REGISTER_CLOCKS = {"TRELLIS_FF": {"CLK"}, "IOLOGIC": {"CLK"}, "DP16KD": {"CLKA", "CLKB"},
                   "TRELLIS_COMB": {"WCK"}}


def parameter(cell, name):
    """Integer parameter of a cell, which the netlist may give as a bit string."""
    value = str(cell.params[name])
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def delay_ns(net, user):
    return ctx.getNetinfoRouteDelay(net, user) / 1000.0


def user_of(net, cell_name, port):
    for user in list(net.users):
        if user.cell.name == cell_name and user.port == port:
            return user
    raise KeyError(f"{cell_name}.{port} is not a user of {net.name}")


def reference_edge(net_name, seen):
    """Routed time from the source pin of a clock to the start of net_name, or None."""
    net = ctx.nets[net_name]
    driver = net.driver.cell
    if driver is None:
        return None
    if driver.type == "TRELLIS_IO":
        return {"source": driver.name, "offset": 0.0, "steps": []}
    if driver.type == "EHXPLLL":
        # The PLL holds CLKFB in phase with CLKI at its own pins, so its outputs
        # lead CLKI by the routed feedback delay.
        reference = driver.ports["CLKI"].net
        feedback = driver.ports["CLKFB"].net
        upstream = reference_edge(reference.name, seen)
        if upstream is None:
            return None
        into = delay_ns(reference, user_of(reference, driver.name, "CLKI"))
        back = delay_ns(feedback, user_of(feedback, driver.name, "CLKFB"))
        steps = upstream["steps"] + [(f"{driver.name}.CLKI", into), (f"{driver.name}.CLKFB", -back)]
        # Static phase of the output in VCO cycles, zero when CPHASE is DIV - 1
        output = net.driver.port
        divider = parameter(driver, f"{output}_DIV")
        vco_phase = (parameter(driver, f"{output}_CPHASE") - (divider - 1) +
                     parameter(driver, f"{output}_FPHASE") / 8.0)
        return {"source": upstream["source"], "offset": upstream["offset"] + into - back,
                "steps": steps, "pll": driver.name, "output": output, "divider": divider,
                "vco_phase": vco_phase}
    if driver.type in CLOCK_CELLS and driver.name not in seen:
        seen.add(driver.name)
        clock_in, _ = CLOCK_CELLS[driver.type]
        upstream_net = driver.ports[clock_in].net
        upstream = reference_edge(upstream_net.name, seen)
        if upstream is None:
            return None
        hop = delay_ns(upstream_net, user_of(upstream_net, driver.name, clock_in))
        result = dict(upstream)
        result["offset"] = upstream["offset"] + hop
        result["steps"] = upstream["steps"] + [(f"{driver.name}.{clock_in}", hop)]
        return result
    return None


# ============================================================================
# Every clock net that reaches registers
# ============================================================================
clocks = {}
for name, net in ctx.nets:
    arrivals = {}
    for user in list(net.users):
        if user.port in REGISTER_CLOCKS.get(user.cell.type, ()):
            arrivals[user.cell.name] = max(arrivals.get(user.cell.name, 0.0), delay_ns(net, user))
    if not arrivals:
        continue
    path = reference_edge(name, set())
    if path is None:
        continue
    clocks[name] = {
        "source":   path["source"],
        "pll":      path.get("pll"),
        "output":   path.get("output"),
        "divider":  path.get("divider"),
        "vco_phase": path.get("vco_phase"),
        "offset":   path["offset"],
        "steps":    path["steps"],
        "arrivals": arrivals,
    }

# ============================================================================
# Register-to-register paths between two clocks
# ============================================================================
# The timing report of nextpnr leaves out most paths between clocks and
# gives a net fed from several clocks under one of them only, so every path
# from a register output to a register of another clock is listed here, also
# where it passes through logic. The delay is the routed delay summed over
# the nets of the slowest path, without the delays of the cells passed.
BOUNDARY_CELLS = {"TRELLIS_IO", "DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "EHXPLLL",
                  "GND", "VCC"}
LOGIC_CELLS = {"TRELLIS_RAMW": None, "DELAYF": ["A"], "DELAYG": ["A"]}
RAM_WRITE_PORTS = {"WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}
COMB_ARCS = {
    "F":   ["A", "B", "C", "D", "FCI"],
    "FCO": ["A", "B", "C", "D", "FCI"],
    "OFX": ["A", "B", "C", "D", "M", "F1", "FXA", "FXB"],
}
IO_REGISTER_CELLS = {"IOLOGIC", "SIOLOGIC"}
IO_PAD_PORTS = {"CLK", "ECLK", "PADDI", "DI", "IOLDO", "IOLTO"}
BLOCK_RAM_PORT = re.compile(r"^(AD|DI|DO|CE|OCE|WE|CS|RST|CLK)([AB])\d*$")


def items(mapping):
    """Key and value pairs of a map of the nextpnr Python API."""
    iterator = iter(mapping)
    while True:
        try:
            pair = next(iterator)
        except StopIteration:
            return
        yield str(pair.first), pair.second


def net_name(cell, port):
    info = cell.ports[port] if port in cell.ports else None
    return str(info.net.name) if info is not None and info.net is not None else None


def pins(cell):
    """Connected ports of a cell: inputs and outputs."""
    inputs, outputs = [], []
    for port, info in items(cell.ports):
        if info.net is None:
            continue
        (outputs if str(info.type).endswith("OUT") else inputs).append(port)
    return inputs, outputs


def classify(cell):
    """Clocked inputs, launched outputs and logic arcs of a cell, or None if unknown.

    Returns (captures, launches, arcs): captures maps an input port to its
    clock net, launches maps an output port to (clock net, kind), and arcs
    maps an output port to the input ports that reach it through logic.
    """
    kind = str(cell.type)
    inputs, outputs = pins(cell)
    if kind in BOUNDARY_CELLS:
        return {}, {}, {}
    if kind == "TRELLIS_FF":
        clock = net_name(cell, "CLK")
        if clock is None:
            return {}, {}, {}
        return ({port: clock for port in inputs if port != "CLK"},
                {port: (clock, "register") for port in outputs}, {})
    if kind == "TRELLIS_COMB":
        mode = str(cell.params["MODE"]) if "MODE" in cell.params else "LOGIC"
        arcs = {port: [source for source in COMB_ARCS[port] if source in inputs] for port in outputs}
        if mode == "DPRAM":
            # written on WCK, read through the LUT inputs as address
            clock = net_name(cell, "WCK")
            return ({port: clock for port in inputs if port in RAM_WRITE_PORTS and port != "WCK"},
                    {"F": (clock, "storage")} if "F" in outputs else {}, arcs)
        if set(inputs) - {source for sources in COMB_ARCS.values() for source in sources}:
            return None
        return {}, {}, arcs
    if kind in LOGIC_CELLS:
        # data from A only, the other inputs of a delay line set its delay
        sources = LOGIC_CELLS[kind]
        return {}, {}, {port: [source for source in inputs if sources is None or source in sources]
                        for port in outputs}
    if kind == "MULT18X18D":
        registered = [key for key, _ in items(cell.params)
                      if key.startswith("REG_") and key.endswith("_CLK") and str(cell.params[key]) != "NONE"]
        if registered:
            return None
        data = [port for port in inputs if not re.match(r"(CLK|CE|RST)\d", port)]
        return {}, {}, {port: data for port in outputs}
    if kind == "DP16KD":
        # 36 bits wide, port A writes through DIA and DIB, port B reads
        # through DOA and DOB
        wide = any(f"DATA_WIDTH_{side}" in cell.params and parameter(cell, f"DATA_WIDTH_{side}") == 36
                   for side in "AB")
        captures, launches = {}, {}
        for port in inputs + outputs:
            match = BLOCK_RAM_PORT.match(port)
            if match is None:
                return None
            side = {"DI": "A", "DO": "B"}.get(match.group(1), match.group(2)) if wide else match.group(2)
            clock = net_name(cell, "CLK" + side)
            if match.group(1) == "CLK" or clock is None:
                continue
            if port in outputs:
                launches[port] = (clock, "register")
            else:
                captures[port] = clock
        return captures, launches, {}
    if kind in IO_REGISTER_CELLS:
        clock = net_name(cell, "CLK")
        if clock is None:
            return {}, {}, {}
        return ({port: clock for port in inputs if port not in IO_PAD_PORTS},
                {port: (clock, "register") for port in outputs if port not in IO_PAD_PORTS}, {})
    return None


cells = {}
unclassified = []
for name, cell in ctx.cells:
    roles = classify(cell)
    if roles is None:
        unclassified.append({"cell": str(name), "type": str(cell.type)})
    else:
        cells[str(name)] = (cell, roles)

route_delays = {}


def route_delay(net, cell_name, port):
    """Routed delay of one arc of a net, from a table made once per net."""
    name = str(net.name)
    if name not in route_delays:
        route_delays[name] = {(str(user.cell.name), str(user.port)): delay_ns(net, user)
                              for user in list(net.users)}
    return route_delays[name][(cell_name, port)]


# Arrival at each net from every clock that reaches it: the slowest routed
# delay, the launching register and the previous net and cell of that path.
arrivals = {}


def launched(net):
    driver = net.driver.cell
    if driver is None or str(driver.name) not in cells:
        return {}, []
    cell, (_, launches, arcs) = cells[str(driver.name)]
    port = str(net.driver.port)
    result = {}
    if port in launches:
        clock, kind = launches[port]
        result[(clock, kind)] = (0.0, str(driver.name), str(net.name), None, None)
    return result, [(p, cell.ports[p].net) for p in arcs.get(port, [])]


def arrival(net):
    """Arrivals at a net, found depth first without recursion."""
    stack = [net]
    visiting = set()
    while stack:
        current = stack[-1]
        name = str(current.name)
        if name in arrivals:
            stack.pop()
            continue
        result, sources = launched(current)
        waiting = [source for _, source in sources if str(source.name) not in arrivals]
        if waiting and name not in visiting:
            visiting.add(name)
            stack.extend(waiting)
            continue
        if waiting:
            unclassified.append({"cell": str(current.driver.cell.name), "type": "combinational loop"})
            for source in waiting:
                arrivals.setdefault(str(source.name), {})
        driver = str(current.driver.cell.name) if current.driver.cell is not None else None
        for port, source in sources:
            hop = route_delay(source, driver, port)
            for key, (delay, launch, launch_net, _, _) in arrivals[str(source.name)].items():
                if key not in result or delay + hop > result[key][0]:
                    result[key] = (delay + hop, launch, launch_net, str(source.name), driver)
        arrivals[name] = result
        visiting.discard(name)
        stack.pop()
    return arrivals[str(net.name)]


def through(name, key):
    """Cells passed on the slowest path from the launching register to a net."""
    passed = []
    entry = arrivals[name][key]
    while entry[3] is not None:
        passed.append(entry[4])
        entry = arrivals[entry[3]][key]
    return passed[::-1]


crossings = []
for name, (cell, (captures, _, _)) in sorted(cells.items()):
    for port, sink in sorted(captures.items()):
        net = cell.ports[port].net
        for (source, kind), (delay, launch, launch_net, _, _) in sorted(arrival(net).items()):
            if source == sink:
                continue
            crossings.append({"net": str(net.name), "driver": launch, "source": source,
                              "cell": name, "port": port, "sink": sink,
                              "delay": delay + route_delay(net, name, port),
                              "launch_net": launch_net, "kind": kind,
                              "through": through(str(net.name), (source, kind))})
clocks["$crossings"] = crossings
clocks["$unclassified"] = unclassified

with open(os.environ["CLOCK_PATHS_OUT"], "w") as handle:
    json.dump(clocks, handle, indent=1, sort_keys=True)
