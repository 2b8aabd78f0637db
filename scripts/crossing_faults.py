#!/usr/bin/env python3
# ============================================================================
# crossing_faults.py : planted crossings through the routed crossing check
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

ROOT  = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "crossing_faults"
CASES = ROOT / "tests" / "cases"
FLOW  = ROOT / "flow" / "crossing_case.sh"

VERDICT = re.compile(r"^check_crossings: (\d+) faults$", re.M)
FIRST_STAGE = re.compile(r"^planted\.(busy|gray)_sync\.meta")

# ============================================================================
# Cases
# ============================================================================
# name, expected verdict, what is planted, and the names of which a fault
# line must hold at least one
TABLE = [
    ("crossing_registered", "pass",
     "bank_busy and event_gray registered in link_clk ahead of busy_sync and gray_sync",
     None),
    ("crossing_logic_level", "fail",
     "bank_busy from the bank_hold comparator straight into busy_sync",
     ("bank_hold", "bank_busy", "busy_sync.meta")),
    ("crossing_logic_bus", "fail",
     "event_gray encoded from event_count on the way into gray_sync",
     ("event_count", "event_gray", "gray_sync.meta")),
]


# ============================================================================
# Routed report
# ============================================================================
def first_stage_nets(report_path):
    """Nets into the planted first stages, as (net, driver, driver port, first stage)."""
    report = json.loads(report_path.read_text())
    nets = []
    for net in report.get("detailed_net_timings", []):
        for endpoint in net.get("endpoints", []):
            if FIRST_STAGE.match(endpoint["cell"]) and endpoint.get("port") in ("DI", "M"):
                nets.append((net["net"], net["driver"], net.get("port"), endpoint["cell"]))
    return sorted(nets)


def planted_in_route(verdict, nets):
    """Error text when the routed design does not hold the case as planted."""
    stages = {stage.split(".")[1] for _, _, _, stage in nets}
    if stages != {"busy_sync", "gray_sync"}:
        return f"routed report holds first stages of {sorted(stages) or 'neither'} of busy_sync and gray_sync"
    from_logic = [net for net in nets if net[2] != "Q"]
    if verdict == "pass" and from_logic:
        return f"{len(from_logic)} nets into a first stage come from logic, the case is not clean"
    if verdict == "fail" and not from_logic:
        return "every net into a first stage comes from a register output, nothing is planted"
    return None


# ============================================================================
# One case
# ============================================================================
def run_case(name, timeout, seed):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("report.json", "clock_paths.json", "check.log"):
        (folder / stale).unlink(missing_ok=True)
    started = time.time()
    # The flow runs in its own process group, so a time-out ends nextpnr too.
    process = subprocess.Popen(["sh", str(FLOW), str(CASES / name), str(folder), str(seed)], cwd=ROOT,
                               stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        stdout, stderr = process.communicate()
        stderr += f"\ncrossing_faults: timed out after {timeout} s\n"
        code = None
    log = stdout + stderr
    (folder / "check.log").write_text(log)
    return log, code, time.time() - started


def judge(name, verdict, planted, names, log, code):
    """List of failure lines, empty when the case behaves as expected."""
    folder = BUILD / name
    tail = log.strip().splitlines()[-12:]
    if code is None:
        return [f"{name}: the flow timed out, see {folder / 'check.log'}"]
    found = VERDICT.search(log)
    if code != 0 and not found:
        return [f"{name}: the flow stopped with exit {code} before the verdict of check_crossings, "
                f"see {folder / 'check.log'}"] + tail
    report = folder / "report.json"
    if not report.exists():
        return [f"{name}: no routed report at {report}"]
    nets = first_stage_nets(report)
    error = planted_in_route(verdict, nets)
    if error:
        return [f"{name}: {error}"]
    routed = [f"  routed report: {net} from {driver}.{port} into {stage}" for net, driver, port, stage in nets]
    counted = [f"  check_crossings: {line.strip()}" for line in log.splitlines()
               if re.search(r"\blink_clk\b.*\breg_clk\b", line)]

    if verdict == "pass":
        if code == 0:
            return []
        return [f"{name}: expected check_crossings to pass with {planted}, "
                f"it gave {found.group(1)} faults"] + tail

    if code == 0:
        return [f"{name}: expected check_crossings to fail with {planted}, it passed"] + counted + routed
    faults = [line for line in log.splitlines() if any(part in line for part in names) and not VERDICT.match(line)]
    if not faults:
        return [f"{name}: expected a fault naming one of {', '.join(names)} with {planted}, "
                f"check_crossings gave {found.group(1)} faults naming none of them"] + tail + routed
    return []


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, all when none is given")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for one case")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rows = [row for row in TABLE if not args.cases or row[0] in args.cases]
    unknown = set(args.cases) - {row[0] for row in TABLE}
    if unknown:
        sys.exit(f"crossing_faults: no case named {', '.join(sorted(unknown))}")

    BUILD.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        runs = {row[0]: pool.submit(run_case, row[0], args.timeout, args.seed) for row in rows}

    passed, failed = 0, 0
    for name, verdict, planted, names in rows:
        log, code, seconds = runs[name].result()
        failures = judge(name, verdict, planted, names, log, code)
        expected = "fault caught" if verdict == "fail" else "clean"
        state = "passed" if not failures else "FAILED"
        print(f"crossing_faults: {name} ({expected}): {state} in {seconds:.0f} s", flush=True)
        for line in failures:
            print(line)
        if failures:
            failed += 1
        else:
            passed += 1
    print(f"crossing_faults: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
