#!/usr/bin/env python3
# ============================================================================
# run_tests.py : build and run the core unit test on one simulator
# ============================================================================

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "core"

RTL = [
    "rtl/rouen_pkg.sv",
    "rtl/common/reset_copy.sv",
    "rtl/common/skid_slice.sv",
    "rtl/common/boundary_send.sv",
    "rtl/common/boundary_receive.sv",
    "rtl/core/lutram_fifo.sv",
    "rtl/core/node_features.sv",
    "rtl/core/edge_features.sv",
    "rtl/core/stub_table.sv",
    "rtl/core/graph_builder.sv",
    "rtl/core/builder_pair.sv",
    "rtl/core/arbitration.sv",
    "rtl/core/result_path.sv",
    "rtl/core/record_dispatch.sv",
    "rtl/core/dispatch_boundary.sv",
    "rtl/core/pair_boundary.sv",
    "rtl/core/arbitration_boundary.sv",
    "rtl/engine/engine_boundary.sv",
    "rtl/core/core.sv",
]
TB = ["tb/unit/core/engine_stub.sv", "tb/unit/core/tb_core.sv"]
CASES = ["graph", "lookup", "arbitration", "back_to_back", "reset", "stream", "late", "bounds", "bounds_adverse", "bounds_marks", "order",
         "shared"]
STALLS = [0, 3]
TIMEOUT = 1800
KNOWN_MISSES = HERE / "known_misses.txt"


def known_misses():
    """Runs expected to fail, as 'case stall' -> cause."""
    misses = {}
    for line in KNOWN_MISSES.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        case, stall, cause = line.split(maxsplit=2)
        misses[f"{case} stall {stall}"] = cause
    return misses


def run(command, log):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
    log.write_text(result.stdout + result.stderr)
    return result


def build(simulator):
    out = BUILD / simulator
    out.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        binary = out / "tb_core.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "tb_core"] + RTL + TB
    else:
        binary = out / "obj" / "tb_core"
        command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "tb_core", "-Mdir", str(out / "obj"), "-o", "tb_core"] + RTL + TB
    result = run(command, out / "build.log")
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-4000:])
        sys.exit(f"run_tests: {simulator} build failed")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("simulator", choices=["icarus", "verilator"])
    parser.add_argument("cases", nargs="*", default=CASES)
    parser.add_argument("--out", help="build folder, build/core by default")
    args = parser.parse_intermixed_args()
    if args.out:
        global BUILD
        BUILD = pathlib.Path(args.out).resolve()

    vectors = BUILD / "vectors"
    subprocess.run([sys.executable, str(HERE / "gen_vectors.py"), str(vectors)] + args.cases,
                   cwd=ROOT, check=True)
    binary = build(args.simulator)

    failed = []
    for case in args.cases:
        for stall in STALLS:
            extra = [line for line in (vectors / case / "plusargs.txt").read_text().splitlines()
                     if line and not line.startswith("#")]
            plusargs = [f"+vectors={vectors / case}", f"+stall_every={stall}"] + extra
            command = (["vvp", "-n", str(binary)] if args.simulator == "icarus" else [str(binary)]) + plusargs
            log = BUILD / args.simulator / f"{case}_stall{stall}.log"
            result = run(command, log)
            lines = [line for line in result.stdout.splitlines() if line.startswith("tb_core: ")]
            verdict = [line for line in lines if line.startswith(("tb_core: PASS", "tb_core: FAIL"))]
            if result.returncode != 0 or len(verdict) != 1 or not verdict[0].startswith("tb_core: PASS"):
                failed.append(f"{case} stall {stall}")
                print("\n".join(line for line in lines if "cycles after START" not in line
                                or "bound" in line)[-3000:])
            print(verdict[0] if verdict else f"tb_core: FAIL {case}: no verdict, see {log}")

    # A listed miss that fails is reported, one that passes must leave the list
    misses = known_misses()
    ran = {f"{case} stall {stall}" for case in args.cases for stall in STALLS}
    unexpected = [run_name for run_name in failed if run_name not in misses]
    fixed = [run_name for run_name in misses if run_name in ran and run_name not in failed]
    for run_name in failed:
        if run_name in misses:
            print(f"run_tests: known miss {run_name}: {misses[run_name]}")
    for run_name in fixed:
        print(f"run_tests: {run_name} is listed as a known miss but passed, the list must be updated")
    if unexpected or fixed:
        sys.exit(f"run_tests: {args.simulator}: failed: {', '.join(unexpected + fixed)}")
    print(f"run_tests: {args.simulator}: {len(ran) - len(failed)} of {len(ran)} runs passed, "
          f"{len(failed)} listed misses")


if __name__ == "__main__":
    main()
