#!/usr/bin/env python3
# ============================================================================
# check_crossings.py : routed delay bound of every clock crossing
# ============================================================================

import argparse
import json
import math
import re
import sys

SETUP_MARGIN_NS = 1.5
EDGE = re.compile(r"(posedge|negedge) (.+)")


def clock_of(event):
    match = EDGE.match(event or "")
    return plain(match.group(2)) if match else None


def plain(clock):
    """Clock net name with the prefix of global promotion taken off."""
    return clock[len("$glbnet$"):] if clock.startswith("$glbnet$") else clock


def domain(clock):
    """Clock name as the crossing table gives it."""
    name = plain(clock)
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name.split(".")[-1]


def read_rows(path, width):
    rows = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, width - 1)
        if len(fields) != width:
            sys.exit(f"check_crossings: {path}:{number}: expected {width} fields")
        rows.append(fields)
    return rows


# ============================================================================
# Paths between clocks
# ============================================================================
PATTERNS = {
    "synchronizer": (r"(\.meta(_|\[|$)|_reset_sync\.chain|_phase\.at_(rise|fall))",
                     "regular expression naming the first stage of every synchronizer"),
    "bundle":       (r"(^|\.)bundle_hold(\[|$)",
                     "regular expression naming the held data of a toggle handshake, bounded as a Gray bus"),
    "single_bit":   (r"(\.osc_inputs_sync|\.watchdog\.divided_sync)\.meta(_|\[|$)",
                     "regular expression naming synchronizers of lone levels and toggles, bounded by "
                     "the sink's period"),
    "async_reset":  (r"(_reset_request|_io_rst)$",
                     "regular expression naming the nets that assert resets asynchronously"),
    "storage":      (r"(^|\.)storage\.\d+\.\d+(\$|$)",
                     "regular expression naming the distributed RAM of every dual-clock FIFO, read in the "
                     "other clock once its write pointer has crossed"),
}
RESET_PORTS = {"LSR", "RST"}


def add_pattern_options(parser):
    for name, (default, text) in PATTERNS.items():
        parser.add_argument("--" + name.replace("_", "-"), default=default, help=text)


def compile_patterns(args):
    return {name: re.compile(getattr(args, name)) for name in PATTERNS}


def path_class(patterns, path, launch_names):
    """Class of a path between two clocks, or None and the reason it is refused.

    The classes are an asynchronous reset assertion, a lone level into its own
    synchronizer ("level"), a Gray bus or handshake bundle ("bus") and a FIFO
    read from distributed RAM ("storage"). Every other path is refused, and
    so is any path that passes through logic other than a FIFO read.
    """
    through, kind = path.get("through", []), path.get("kind", "register")
    cell, port = path["cell"], path["port"]
    if kind == "storage":
        if not patterns["storage"].search(path["driver"]):
            return None, f"reads {path['driver']}, a distributed RAM that is no FIFO storage"
        return "storage", None
    if through:
        shown = ", ".join(through[:3]) + (", ..." if len(through) > 3 else "")
        return None, (f"passes through {len(through)} logic cells ({shown}) after its last register, "
                      f"so a glitch or a skew between bits can be sampled")
    if port in RESET_PORTS and any(patterns["async_reset"].search(name) for name in launch_names):
        return "assertion", None
    if patterns["single_bit"].search(cell):
        return "level", None
    if patterns["synchronizer"].search(cell) or any(patterns["bundle"].search(name) for name in launch_names):
        return "bus", None
    return None, "without a synchronizer"


# ============================================================================
# Fixed-phase handoffs
# ============================================================================
def setup_time(report, source, sink):
    """Setup time of the capture register on the pair's worst path, as the report gives it."""
    for path in report.get("critical_paths", []):
        if clock_of(path.get("from")) == source and clock_of(path.get("to")) == sink:
            for step in path["path"]:
                if step["type"] == "setup":
                    return step["delay"]
    return None


def check_handoff(handoff, nets, report, clock_paths, known, faults, notes):
    source, sink = handoff["from"], handoff["to"]
    period, phase, uncertainty = handoff["period"], handoff["phase"], handoff["uncertainty"]
    listed = known.pop((source, sink), None)
    setup = setup_time(report, source, sink)
    if setup is None:
        faults.append(f"{source} to {sink}: no critical path in the report, so the setup time is unknown")
        return None
    roots = {}
    for clock in (source, sink):
        if clock not in clock_paths:
            faults.append(f"{clock}: no routed clock path, the handoff cannot be checked")
            return None
        roots[clock] = clock_paths[clock]
    routed_phase = phase + roots[sink]["offset"] - roots[source]["offset"]

    # The first capture edge after the launch takes the data. It must lie in
    # the design range, or in the range of a listed fault.
    edge = routed_phase - period * math.floor(routed_phase / period)
    low, high = handoff["low"], handoff["high"]
    if listed is not None:
        low, high, cause = listed
        notes.append(f"known fault {source} to {sink}: routed phase {routed_phase:.2f} ns, "
                     f"captured at {edge:.2f} ns, {cause}")
    if not low <= edge <= high:
        faults.append(f"{source} to {sink}: routed phase {routed_phase:.2f} ns puts the capture edge "
                      f"at {edge:.2f} ns, outside {low:.2f} to {high:.2f} ns")

    summary = dict(paths=0, earliest=math.inf, latest=-math.inf, hold=-math.inf, setup=math.inf)
    for net, endpoint in nets:
        launch, capture = net["driver"], endpoint["cell"]
        if launch not in roots[source]["arrivals"] or net.get("port") != "Q":
            faults.append(f"{net['net']} -> {capture}: handoff not driven straight from a {source} register")
            continue
        if capture not in roots[sink]["arrivals"]:
            faults.append(f"{net['net']} -> {capture}: handoff does not end on a {sink} register")
            continue
        # The report gives arrival times, from the launch clock at its root
        # through clock-to-output and routing, so only the capture clock's
        # own routed delay is added here.
        capture_delay = roots[sink]["arrivals"][capture]
        earliest = min(endpoint["delay"])
        latest = max(endpoint["delay"]) + setup
        hold_bound = edge + capture_delay - period + uncertainty
        setup_bound = edge + capture_delay - uncertainty
        summary["paths"] += 1
        summary["earliest"] = min(summary["earliest"], earliest)
        summary["latest"] = max(summary["latest"], latest)
        summary["hold"] = max(summary["hold"], hold_bound)
        summary["setup"] = min(summary["setup"], setup_bound)
        if earliest < hold_bound:
            faults.append(f"{net['net']} -> {capture}: arrives at {earliest:.2f} ns, before the "
                          f"{hold_bound:.2f} ns hold bound")
        if latest > setup_bound:
            faults.append(f"{net['net']} -> {capture}: settles at {latest:.2f} ns, after the "
                          f"{setup_bound:.2f} ns setup bound")
    if summary["paths"] == 0:
        faults.append(f"{source} to {sink}: no handoff path found in the report")
    summary["phase"] = routed_phase
    summary["edge"] = edge
    return summary


# ============================================================================
# Divider phase detectors
# ============================================================================
def check_detector(detector, report, clock_paths, periods, faults):
    """Distance of each sample of the toggle from the nearest edge the toggle can take."""
    instance, divided, sample = detector["instance"], detector["divided"], detector["sample"]
    eclk_period, uncertainty = detector["eclk_period"], detector["uncertainty"]
    bound = eclk_period / 2 - uncertainty
    for clock in (divided, sample):
        if clock not in clock_paths:
            faults.append(f"{instance}: no routed clock path of {clock}")
            return []
    toggle = [net for net in report["detailed_net_timings"]
              if net["driver"].startswith(f"{instance}.toggle") and net.get("port") == "Q"]
    if len(toggle) != 1:
        faults.append(f"{instance}: {len(toggle)} toggle nets in the report, expected 1")
        return []
    net = toggle[0]
    launch_arrivals = clock_paths[divided]["arrivals"]
    sample_arrivals = clock_paths[sample]["arrivals"]
    if net["driver"] not in launch_arrivals:
        faults.append(f"{net['driver']}: not clocked by {divided}")
        return []
    if sample not in periods:
        faults.append(f"{instance}: {sample} has no constraint")
        return []
    sample_period = periods[sample]
    launch_path, sample_path = clock_paths[divided], clock_paths[sample]
    if launch_path.get("pll") is None or launch_path.get("pll") != sample_path.get("pll") or \
            launch_path.get("vco_phase") is None or sample_path.get("vco_phase") is None:
        faults.append(f"{instance}: {divided} and {sample} do not come from one PLL with known phases")
        return []

    # Toggle edges and sample instants in ns after the reference edge at its pin.
    # The divided clock rises on an edge clock edge, whose static phase after the
    # sample clock follows from the two PLL outputs' settings, or a whole edge
    # clock period later.
    vco_period = sample_period / sample_path["divider"]
    phase = (launch_path["vco_phase"] - sample_path["vco_phase"]) * vco_period
    toggle_root = launch_path["offset"] + phase + launch_arrivals[net["driver"]]
    rows = []
    for endpoint in net.get("endpoints", []):
        cell = endpoint["cell"]
        if not re.match(rf"{re.escape(instance)}\.at_(rise|fall)", cell):
            continue
        match = EDGE.match(endpoint.get("event") or "")
        if not match or plain(match.group(2)) != sample or cell not in sample_arrivals:
            faults.append(f"{cell}: sample register not clocked by {sample}")
            continue
        instant = clock_paths[sample]["offset"] + sample_arrivals[cell]
        if match.group(1) == "negedge":
            instant += sample_period / 2
        earliest = toggle_root + min(endpoint["delay"]) - instant
        earliest -= eclk_period * math.floor(earliest / eclk_period)
        latest = earliest + max(endpoint["delay"]) - min(endpoint["delay"])
        margin = min(earliest, eclk_period - latest)
        rows.append((cell, earliest, margin, bound))
        if margin < bound:
            faults.append(f"{cell}: samples {margin:.2f} ns from an edge of the toggle, "
                          f"under the {bound:.2f} ns bound")
    if len(rows) != 2:
        faults.append(f"{instance}: {len(rows)} samples of the toggle found, expected 2")
    return rows


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_json")
    add_pattern_options(parser)
    parser.add_argument("--fixed-phase", required=True,
                        help="file of fixed-phase handoffs: from, to, period, phase and uncertainty in ns")
    parser.add_argument("--clock-paths", required=True,
                        help="routed clock paths written by scripts/clock_paths.py")
    parser.add_argument("--known-faults",
                        help="file of handoffs whose routed phase is a known fault: from, to, low, high, cause")
    parser.add_argument("--phase-detectors", required=True,
                        help="file of divider phase detectors: instance, divided clock, sample clock, "
                             "edge clock period and uncertainty in ns")
    parser.add_argument("--crossings", required=True,
                        help="file of the crossings of the specification: number, from and to clock")
    parser.add_argument("--need", action="append", default=[],
                        help="number of a crossing that the routed design must hold, checked on every path")
    args = parser.parse_args()

    report = json.load(open(args.report_json))
    if "detailed_net_timings" not in report:
        sys.exit("check_crossings: report lacks detailed_net_timings (run nextpnr with --detailed-timing-report)")
    clock_paths = json.load(open(args.clock_paths))
    if "$crossings" not in clock_paths or "$unclassified" not in clock_paths:
        sys.exit(f"check_crossings: {args.clock_paths} lacks the register paths between clocks")
    netlist_crossings = clock_paths.pop("$crossings")
    unclassified = clock_paths.pop("$unclassified")
    clock_paths = {plain(clock): path for clock, path in clock_paths.items()}
    table = {}
    for number, source, sink in read_rows(args.crossings, 3):
        table[(source, sink)] = [number, number in args.need, 0]
    if not table:
        sys.exit(f"check_crossings: {args.crossings} lists no crossing")
    unknown = set(args.need) - {number for number, _, _ in table.values()}
    if unknown:
        sys.exit(f"check_crossings: needed crossings {sorted(unknown)} are not in {args.crossings}")
    periods = {plain(clock): 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}
    handoffs = {}
    for source, sink, period, phase, low, high, uncertainty in read_rows(args.fixed_phase, 7):
        handoffs[(source, sink)] = dict(zip(["from", "to", "period", "phase", "low", "high", "uncertainty"],
                                            [source, sink] + [float(value) for value in
                                                              (period, phase, low, high, uncertainty)]))
    if not handoffs:
        sys.exit(f"check_crossings: {args.fixed_phase} lists no handoff")
    known = {}
    if args.known_faults:
        for source, sink, low, high, cause in read_rows(args.known_faults, 5):
            known[(source, sink)] = (float(low), float(high), cause)
    patterns = compile_patterns(args)
    async_count = 0

    # Clock crossings, from the timing report and from the routed netlist
    crossings, faults, notes = {}, [], []
    handoff_nets = {pair: [] for pair in handoffs}
    seen = set()
    for cell in unclassified:
        faults.append(f"{cell['cell']}: {cell['type']} unknown to the path search, so its paths are not checked")

    def account(source, sink, path, delay):
        net_name, cell = path["net"], path["cell"]
        pair = (domain(source), domain(sink))
        if pair in table:
            table[pair][2] += 1
        else:
            faults.append(f"{net_name} -> {cell}: {pair[0]} to {pair[1]} is no crossing of the table")
        kind, reason = path_class(patterns, path, [path.get("launch_net", net_name)])
        if kind is None:
            start = path["driver"] if path.get("through") or path.get("kind") == "storage" else net_name
            faults.append(f"{start} -> {cell}: {source} to {sink} {reason}")
            return
        if kind == "level":
            # a lone level or toggle: its delay only adds to the latency
            bound = periods[sink] - SETUP_MARGIN_NS
        else:
            # Gray-coded buses, the held data of a toggle handshake and FIFO
            # words, taken two sink edges after their pointer or toggle at the
            # earliest
            bound = min(periods[source], periods[sink]) - SETUP_MARGIN_NS
        worst = crossings.setdefault((source, sink), [0, 0.0, bound])
        worst[0] += 1
        worst[1] = max(worst[1], delay)
        if delay > bound:
            faults.append(f"{net_name} -> {cell}: {delay:.2f} ns over the {bound:.2f} ns bound")

    # The routed netlist lists every path from a register to a register of
    # another clock. The report gives the arrival with clock-to-output for the
    # direct nets among them, and is used for those, while a path through
    # logic is taken from the netlist and refused unless it reads a FIFO.
    direct = {(path["net"], path["cell"]): path for path in netlist_crossings if not path.get("through")}
    listed = {(path["net"], path["cell"]) for path in netlist_crossings}
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        for endpoint in net.get("endpoints", []):
            sink = clock_of(endpoint.get("event"))
            if source is None or sink is None or domain(source) == domain(sink):
                continue
            key = (net["net"], endpoint["cell"])
            if key not in listed:
                faults.append(f"{net['net']} -> {endpoint['cell']}: {source} to {sink} in the report, "
                              f"but not among the register paths of {args.clock_paths}")
                continue
            if key not in direct:
                continue
            if source not in periods or sink not in periods:
                faults.append(f"{net['net']}: clock {source} or {sink} has no constraint")
                continue
            seen.add(key)
            path = dict(direct[key], port=endpoint.get("port"))
            if path_class(patterns, path, [net["net"]])[0] == "assertion":
                # assertion only, the release passes through a reset_sync chain
                async_count += 1
                continue
            if (source, sink) in handoffs:
                handoff_nets[(source, sink)].append((net, endpoint))
                continue
            account(source, sink, path, max(endpoint["delay"]))

    # The routed netlist gives the routing delay alone, which is what the
    # bounds limit. Handoffs are checked from the report, which gives the
    # arrival with clock-to-output.
    for crossing in netlist_crossings:
        source, sink = plain(crossing["source"]), plain(crossing["sink"])
        key = (crossing["net"], crossing["cell"])
        if domain(source) == domain(sink) or key in seen:
            continue
        if (source, sink) in handoffs:
            if crossing.get("through"):
                faults.append(f"{crossing['driver']} -> {crossing['cell']}: handoff passes through logic")
            else:
                faults.append(f"{crossing['net']} -> {crossing['cell']}: handoff path missing from the report")
            continue
        if source not in periods or sink not in periods:
            faults.append(f"{crossing['net']}: clock {source} or {sink} has no constraint")
            continue
        if path_class(patterns, crossing, [crossing.get("launch_net", crossing["net"])])[0] == "assertion":
            async_count += 1
            continue
        account(source, sink, crossing, crossing["delay"])

    print(f"{'from':24s} {'to':24s} {'paths':>6s} {'worst ns':>9s} {'bound ns':>9s}")
    for (source, sink), (count, delay, bound) in sorted(crossings.items()):
        print(f"{source:24s} {sink:24s} {count:6d} {delay:9.2f} {bound:9.2f}")
    print(f"asynchronous reset assertions: {async_count}")

    # Crossings of the specification
    print()
    print(f"{'crossing':8s} {'from':24s} {'to':24s} {'paths':>6s}")
    for (source, sink), (number, needed, count) in sorted(table.items(), key=lambda item: (len(item[1][0]), item[1][0])):
        print(f"{number:8s} {source:24s} {sink:24s} {count:6d}")
        if needed and count == 0:
            faults.append(f"{number} {source} to {sink}: no path found, so the crossing is not checked")

    # Fixed-phase handoffs
    print()
    print(f"{'from':24s} {'to':24s} {'paths':>6s} {'phase ns':>9s} {'edge ns':>8s} "
          f"{'hold ns':>8s} {'earliest':>9s} {'latest':>8s} {'setup ns':>9s}")
    for pair, handoff in sorted(handoffs.items()):
        summary = check_handoff(handoff, handoff_nets[pair], report, clock_paths, known, faults, notes)
        if summary and summary["paths"]:
            print(f"{pair[0]:24s} {pair[1]:24s} {summary['paths']:6d} {summary['phase']:9.2f} "
                  f"{summary['edge']:8.2f} {summary['hold']:8.2f} {summary['earliest']:9.2f} "
                  f"{summary['latest']:8.2f} {summary['setup']:9.2f}")
    for (source, sink) in known:
        faults.append(f"{source} to {sink}: listed as a known fault but not a fixed-phase handoff")

    # Divider phase detectors
    detectors = [dict(zip(["instance", "divided", "sample"], row[:3]),
                      eclk_period=float(row[3]), uncertainty=float(row[4]))
                 for row in read_rows(args.phase_detectors, 5)]
    if not detectors:
        sys.exit(f"check_crossings: {args.phase_detectors} lists no phase detector")
    print()
    print(f"{'sample register':48s} {'toggle ns':>10s} {'margin ns':>10s} {'bound ns':>9s}")
    for detector in detectors:
        for cell, earliest, margin, bound in check_detector(detector, report, clock_paths, periods, faults):
            print(f"{cell:48s} {earliest:10.2f} {margin:10.2f} {bound:9.2f}")
    for note in notes:
        print(note)
    if faults:
        print("\n".join(faults[:50]))
        sys.exit(f"check_crossings: {len(faults)} faults")
    if not crossings:
        print("check_crossings: no crossing found")


if __name__ == "__main__":
    main()
