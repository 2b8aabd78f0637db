#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : clock, hold and utilization summary of a routed run
# ============================================================================

import argparse
import json
import re
import sys

HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_ERROR = re.compile(r"ERROR: Hold/min time violation")
FMAX_LINE  = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_json")
    parser.add_argument("log")
    parser.add_argument("--expect-clocks", default="", help="comma-separated clock names that must appear")
    args = parser.parse_args()

    report = json.load(open(args.report_json))
    log = open(args.log).read()
    if "fmax" not in report or "utilization" not in report:
        sys.exit("pnr_summary: report has no fmax or utilization section")
    if not FMAX_LINE.search(log):
        sys.exit("pnr_summary: log has no final frequency lines, the run did not finish")

    failed = []
    print(f"{'clock':32s} {'target MHz':>10s} {'reached MHz':>11s} {'margin':>7s}")
    for clock, figures in sorted(report["fmax"].items()):
        target, reached = figures["constraint"], figures["achieved"]
        margin = reached / target - 1.0
        print(f"{clock:32s} {target:10.2f} {reached:11.2f} {margin:7.1%}")
        if reached < target:
            failed.append(f"clock {clock} reached {reached:.2f} MHz against {target:.2f}")
    for name in filter(None, args.expect_clocks.split(",")):
        if name not in report["fmax"]:
            failed.append(f"clock {name} missing from the report")

    holds = [int(m.group(1)) for m in HOLD_COUNT.finditer(log)]
    hold_errors = len(HOLD_ERROR.findall(log))
    print(f"hold violations reported: {max(holds) if holds else 0} ({hold_errors} listed)")
    if holds and max(holds) > 0 or hold_errors:
        failed.append("hold violations reported")

    print(f"\n{'resource':20s} {'used':>8s} {'available':>10s} {'share':>7s}")
    for resource, figures in sorted(report["utilization"].items()):
        if figures["used"]:
            share = figures["used"] / figures["available"]
            print(f"{resource:20s} {figures['used']:8d} {figures['available']:10d} {share:7.1%}")

    if failed:
        print("\n" + "\n".join(failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
