#!/usr/bin/env python3
# ============================================================================
# check_crossings.py : routed delay bound of every clock crossing
# ============================================================================

import argparse
import json
import re
import sys

SETUP_MARGIN_NS = 1.5
EDGE = re.compile(r"(posedge|negedge) (.+)")


def clock_of(event):
    match = EDGE.match(event or "")
    return match.group(2) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_json")
    parser.add_argument("--synchronizer", default=r"(\.meta(_|\[|$)|_reset_sync\.chain|_phase\.at_(rise|fall))",
                        help="regular expression naming the first stage of every synchronizer")
    parser.add_argument("--async-reset", default=r"(_reset_request|_io_rst)$",
                        help="regular expression naming the nets that assert resets asynchronously")
    parser.add_argument("--fixed-phase", action="append", default=[],
                        help="FROM:TO clock pair crossed by a fixed-phase handoff, bounded by one TO period")
    args = parser.parse_args()

    report = json.load(open(args.report_json))
    if "detailed_net_timings" not in report:
        sys.exit("check_crossings: report lacks detailed_net_timings (run nextpnr with --detailed-timing-report)")
    periods = {clock: 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}
    fixed = {tuple(pair.split(":")) for pair in args.fixed_phase}
    synchronizer = re.compile(args.synchronizer)
    async_reset = re.compile(args.async_reset)
    async_count = 0

    crossings, faults = {}, []
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        for endpoint in net.get("endpoints", []):
            sink = clock_of(endpoint.get("event"))
            if source is None or sink is None or source == sink:
                continue
            if source not in periods or sink not in periods:
                faults.append(f"{net['net']}: clock {source} or {sink} has no constraint")
                continue
            delay = max(endpoint["delay"])
            if endpoint.get("port") == "LSR" and async_reset.search(net["net"]):
                # assertion only, the release passes through a reset_sync chain
                async_count += 1
                continue
            if (source, sink) in fixed:
                bound = periods[sink]
            elif synchronizer.search(endpoint["cell"]):
                bound = min(periods[source], periods[sink]) - SETUP_MARGIN_NS
            else:
                faults.append(f"{net['net']} -> {endpoint['cell']}: {source} to {sink} without a synchronizer")
                continue
            worst = crossings.setdefault((source, sink), [0, 0.0, bound])
            worst[0] += 1
            worst[1] = max(worst[1], delay)
            if delay > bound:
                faults.append(f"{net['net']} -> {endpoint['cell']}: {delay:.2f} ns over the {bound:.2f} ns bound")

    print(f"{'from':24s} {'to':24s} {'paths':>6s} {'worst ns':>9s} {'bound ns':>9s}")
    for (source, sink), (count, delay, bound) in sorted(crossings.items()):
        print(f"{source:24s} {sink:24s} {count:6d} {delay:9.2f} {bound:9.2f}")
    print(f"asynchronous reset assertions: {async_count}")
    if faults:
        print("\n".join(faults[:50]))
        sys.exit(f"check_crossings: {len(faults)} faults")
    if not crossings:
        print("check_crossings: no crossing found")


if __name__ == "__main__":
    main()
