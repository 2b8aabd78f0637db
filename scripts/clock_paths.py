# ============================================================================
# clock_paths.py : routed clock path delays, run inside nextpnr-ecp5
# ============================================================================
# Run with --post-route. The output file is named by CLOCK_PATHS_OUT.

import json
import os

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
# Register-to-register nets between two clocks
# ============================================================================
# The timing report of nextpnr leaves out most nets between clocks, so every
# net from a register output to a register of another clock is listed here
# with its routed delay. A synchronizer's first stage is always fed this way.
register_clock = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and "CLK" in cell.ports and cell.ports["CLK"].net is not None:
        register_clock[str(name)] = str(cell.ports["CLK"].net.name)

crossings = []
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or str(driver.name) not in register_clock or str(net.driver.port) != "Q":
        continue
    source = register_clock[str(driver.name)]
    for user in list(net.users):
        sink = register_clock.get(str(user.cell.name))
        if sink is None or sink == source:
            continue
        crossings.append({"net": str(name), "driver": str(driver.name), "source": source,
                          "cell": str(user.cell.name), "port": str(user.port), "sink": sink,
                          "delay": delay_ns(net, user)})
clocks["$crossings"] = crossings

with open(os.environ["CLOCK_PATHS_OUT"], "w") as handle:
    json.dump(clocks, handle, indent=1, sort_keys=True)
