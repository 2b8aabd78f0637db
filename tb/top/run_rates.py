#!/usr/bin/env python3
# ============================================================================
# run_rates.py : full-length rate runs of the top-level testbench
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run  # noqa: E402

ROOT      = run.ROOT
BUILD     = ROOT / "build" / "rates"
GENERATOR = ROOT / "tb" / "top" / "make_rate_cases.py"
EVENTS    = 1000

# The host load runs the setup over RGMII, which needs the lead-in of the
# host_path test.
RUNS = {
    "output_fill": dict(case="rates_output", plusargs=["+builder_probe"]),
    "input_fill":  dict(case="rates_input", plusargs=["+builder_probe"]),
    "port_wait":   dict(case="rates_port", plusargs=["+builder_probe"]),
    "host_load":   dict(case="rates_host", plusargs=["+host_path"], lead_in=3600, banks=2),
}

SUMMARY   = re.compile(r"^tb_top: (\d+) passed, (\d+) failed$", re.M)
WORDS     = re.compile(r"output words: (\d+) compared, (\d+) wrong, (\d+) missing, "
                       r"(\d+) compared events not seen, (\d+) incomplete headers")
LATENCY   = re.compile(r"latency over (\d+) events: (\d+) to (\d+) ps from the reference, "
                       r"(-?\d+) to (-?\d+) cycles from the nominal t0")
SLACK     = re.compile(r"slack from commit to header over (\d+) events: at least (-?\d+) ns")
SEEN      = re.compile(r"(\d+) events seen, .* (\d+) realignments, (\d+) code errors, (\d+) tolerated")
BUILDER   = re.compile(r"builder event (\d+) .*: slack (-?\d+) ns, END taken (-?\d+) ns after t0, "
                       r"END to graph done (-?\d+) cycles")
GRANTS    = re.compile(r"copy check over (\d+) grants: least margin (-?\d+) core_clk cycles, (\d+) dropped")
HOST_LOAD = re.compile(r"bank (\d) loaded over the host port: 1024 words in (\d+) ns, (\d+) ps per word")


# ============================================================================
# Cases
# ============================================================================
def expected_totals(case):
    """Compared events and output words listed in a case folder."""
    events = set()
    words = 0
    for line in (case / "expected.txt").read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if fields:
            events.add(int(fields[0]))
            words += 1
    return len(events), words


def plant_fault(case):
    """Flips one bit of the first track word of event 1, for the self-check."""
    path = case / "expected.txt"
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["1", "1"]:
            fields[2] = f"{int(fields[2], 16) ^ 1:016x}"
            lines[index] = " ".join(fields)
            path.write_text("\n".join(lines) + "\n")
            return
    raise SystemExit(f"{path}: no track word in event 1 to plant a fault in")


# ============================================================================
# One run
# ============================================================================
def run_one(name, spec, runner, cases, timeout, host_word_ns):
    folder = BUILD / "runs" / name
    case = cases / spec["case"]
    started = time.time()
    try:
        plusargs = run.prepare(case, folder, None, spec.get("lead_in", 0))
    except run.CaseError as error:
        return dict(name=name, problems=[f"case cannot run: {error}"], wall=0)
    log = folder / "run.log"
    code = run.run_command(runner + plusargs + run.RUN_PLUSARGS + spec.get("plusargs", []), log, timeout)
    wall = time.time() - started
    text = log.read_text()
    figures = dict(name=name, wall=wall, log=log, problems=[])
    problems = figures["problems"]

    if code is None:
        problems.append(f"timed out after {timeout} s")
    elif code != 0:
        problems.append(f"simulator exit code {code}")

    # Every figure must be found, or the run fails.
    found = {}
    for key, pattern in (("summary", SUMMARY), ("words", WORDS), ("latency", LATENCY),
                         ("slack", SLACK), ("seen", SEEN)):
        matches = pattern.findall(text)
        if not matches:
            problems.append(f"no '{key}' line in {log}")
        else:
            found[key] = [int(value) for value in matches[-1]]
    if len(found) < 5:
        return figures

    passed, failed = found["summary"]
    compared, wrong, missing, unseen, incomplete = found["words"]
    latency_events, latency_low, latency_high, cycles_low, cycles_high = found["latency"]
    events, words = expected_totals(case)
    figures.update(passed=passed, failed=failed, events=events, words=words, compared=compared,
                   wrong=wrong, missing=missing, unseen=unseen, incomplete=incomplete,
                   latency_events=latency_events, latency_low=latency_low, latency_high=latency_high,
                   cycles_low=cycles_low, cycles_high=cycles_high, slack=found["slack"][1],
                   code_errors=found["seen"][2], realignments=found["seen"][1])

    if failed:
        problems.append(f"{failed} checks failed, first: "
                        + next((line for line in text.splitlines() if line.startswith("FAIL")), "none shown"))
    if compared != words:
        problems.append(f"{compared} output words compared, the case lists {words}")
    if latency_events != events:
        problems.append(f"latency checked on {latency_events} events, the case has {events}")
    for key in ("wrong", "missing", "unseen", "incomplete", "code_errors"):
        if figures[key]:
            problems.append(f"{figures[key]} {key.replace('_', ' ')}")
    if cycles_low != cycles_high:
        problems.append(f"latency varies from {cycles_low} to {cycles_high} cycles")

    builder = [[int(value) for value in match] for match in BUILDER.findall(text)]
    if "+builder_probe" in spec.get("plusargs", []):
        if len(builder) != events:
            problems.append(f"builder probes reported {len(builder)} events, the case has {events}")
        elif builder:
            figures["end_taken"] = max(row[2] for row in builder)
            figures["graph_done"] = max(row[3] for row in builder)
        grants = GRANTS.findall(text)
        if not grants:
            problems.append("no copy check figures")
        else:
            count, margin, dropped = (int(value) for value in grants[-1])
            figures.update(grants=count, margin=margin, dropped=dropped)
            if count < events:
                problems.append(f"{count} grants of the result port seen for {events} events")
            if dropped:
                problems.append(f"{dropped} events dropped by the copy check")

    loads = {int(bank): (int(ns), int(ps)) for bank, ns, ps in HOST_LOAD.findall(text)}
    if spec.get("banks"):
        if sorted(loads) != list(range(spec["banks"])):
            problems.append(f"host port loads seen for banks {sorted(loads)}, expected 0 and 1")
        else:
            figures["host_ns"] = max(ns for ns, _ in loads.values())
            figures["host_word_ps"] = max(ps for _, ps in loads.values())
            if host_word_ns and figures["host_word_ps"] > 1000 * host_word_ns:
                problems.append(f"host port load at {figures['host_word_ps']} ps per word, "
                                f"limit {host_word_ns} ns")
    return figures


def report(figures):
    name = figures["name"]
    lines = [f"run {name}: {'passed' if not figures['problems'] else 'FAILED'}, "
             f"wall time {figures['wall']:.0f} s"]
    if "compared" in figures:
        lines.append(f"  {figures['events']} events, {figures['compared']} of {figures['words']} words "
                     f"compared, {figures['wrong']} wrong, {figures['missing']} missing, "
                     f"{figures['unseen']} events not seen, {figures['incomplete']} incomplete headers, "
                     f"{figures['code_errors']} code errors, {figures['realignments']} lane realignments "
                     f"with start-up")
        lines.append(f"  latency {figures['latency_low']} to {figures['latency_high']} ps from the reference, "
                     f"{figures['cycles_low']} cycles from the nominal t0 on {figures['latency_events']} "
                     f"events, slack at least {figures['slack']} ns")
        lines.append(f"  checks {figures['passed']} passed, {figures['failed']} failed")
    if "end_taken" in figures:
        lines.append(f"  END taken at most {figures['end_taken']} ns after t0, graph done at most "
                     f"{figures['graph_done']} cycles after END")
    if "grants" in figures:
        lines.append(f"  copy check: {figures['grants']} grants, least margin {figures['margin']} core_clk "
                     f"cycles, {figures['dropped']} dropped")
    if "host_ns" in figures:
        lines.append(f"  host port load of each bank at most {figures['host_ns']} ns, "
                     f"{figures['host_word_ps'] / 1000:.1f} ns per word")
    lines += [f"  {problem}" for problem in figures["problems"]]
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================
def main():
    global BUILD
    parser = argparse.ArgumentParser(description="full-length rate runs")
    parser.add_argument("runs", nargs="*", help=f"runs (default: all of {', '.join(RUNS)})")
    parser.add_argument("--events", type=int, default=EVENTS, help="events of the full-length cases")
    parser.add_argument("--build", type=Path, default=BUILD, help="folder for the build, cases and runs")
    parser.add_argument("--keep-cases", action="store_true", help="run the cases already written")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=6 * 3600, help="seconds per run")
    parser.add_argument("--host-word-ns", type=float,
                        help="fail when the host port loads a bank slower than this per word")
    parser.add_argument("--plant", action="store_true",
                        help="flip a bit of one expected track word in every case, which must fail")
    args = parser.parse_args()

    names = args.runs or list(RUNS)
    unknown = [name for name in names if name not in RUNS]
    if unknown:
        print(f"unknown runs: {' '.join(unknown)}")
        return 2
    BUILD = args.build.absolute()
    run.BUILD = BUILD
    cases = BUILD / "cases"
    started = time.time()

    wanted = sorted({RUNS[name]["case"] for name in names})
    if not args.keep_cases:
        command = [sys.executable, str(GENERATOR), "--folder", str(cases), "--events", str(args.events)]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            codes = list(pool.map(lambda case: subprocess.run(command + [case], cwd=ROOT).returncode, wanted))
        if any(codes):
            print("case generation failed")
            print(f"0 passed, {len(names)} failed")
            return 1
    if args.plant:
        for case in wanted:
            plant_fault(cases / case)
    print(f"cases written in {time.time() - started:.0f} s")

    runner = run.build("verilator", False, ROOT, probes=True)
    if runner is None:
        print(f"0 passed, {len(names)} failed")
        return 1

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda name: run_one(name, RUNS[name], runner, cases, args.timeout,
                                                     args.host_word_ns), names))
    failed = 0
    for figures in results:
        print(report(figures))
        if args.plant:
            caught = figures.get("wrong") == 1 and figures["problems"]
            print(f"run {figures['name']}: planted word {'reported' if caught else 'NOT reported'}")
            failed += not caught
        else:
            failed += bool(figures["problems"])

    print(f"wall time {time.time() - started:.0f} s")
    print(f"{len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
