#!/usr/bin/env python3
# ============================================================================
# run.py : builds and runs the spy buffer unit test
# ============================================================================

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "spy" / "unit"

COMMON = [
    "rtl/rouen_pkg.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/async_fifo.sv",
]
SPY = [
    "rtl/spy/spy_ring.sv",
    "rtl/spy/spy_buffer.sv",
]
BENCH = "tb/unit/spy/tb_spy_buffer.sv"
TOP = "tb_spy_buffer"

# ============================================================================
# Planted faults
# ============================================================================
# name -> (file, original text, replacement)
PLANTS = {
    "cut_slot": (
        "rtl/spy/spy_ring.sv",
        "assign slot_next = close_now ? slot + 3'd1 : slot;",
        "assign slot_next = close_complete ? slot + 3'd1 : slot;"),
    "early_stop": (
        "rtl/spy/spy_ring.sv",
        "stopped_next      = freeze_seen && (stopped || !open || close_now);",
        "stopped_next      = freeze_seen;"),
    "stale_fetch": (
        "rtl/spy/spy_buffer.sv",
        "assign ring_ready = fetched_valid && (fetched_address == reg_addr[16:2]);",
        "assign ring_ready = fetch_valid && (fetch_address == reg_addr[16:2]);"),
    "reset_view": (
        "rtl/spy/spy_ring.sv",
        "    if (writer_down) begin\n      view_acknowledged <= 1'b0;",
        "    if (1'b0) begin\n      view_acknowledged <= 1'b0;"),
    "host_reset_view": (
        "rtl/spy/spy_ring.sv",
        "    if (writer_down) begin\n      view_acknowledged <= 1'b0;",
        "    if (reg_rst || writer_down) begin\n      view_acknowledged <= 1'b0;"),
    "host_reset_freeze": (
        "rtl/spy/spy_buffer.sv",
        "    if (accept && freeze_write) freeze <= reg_wdata[0];",
        "    if (reg_rst) freeze <= 1'b0;\n    else if (accept && freeze_write) freeze <= reg_wdata[0];"),
    "overflow_drops_only": (
        "rtl/spy/spy_ring.sv",
        "    if (taken_valid && !storage_write) begin",
        "    if (drop_more) begin"),
    "drop_not_cleared": (
        "rtl/spy/spy_ring.sv",
        "if (reg_rst || clear_dropped) dropped <= '0;",
        "if (reg_rst) dropped <= '0;"),
    "handshake": (
        "rtl/spy/spy_ring.sv",
        "    if (freeze_sent == view_acknowledged) freeze_sent <= freeze;",
        "    freeze_sent <= freeze;"),
    "lane_phase": (
        "rtl/spy/spy_buffer.sv",
        "assign slot_taken = (slot_phase == 3'd4) || (slot_phase == 3'd1);",
        "assign slot_taken = (slot_phase == 3'd0) || (slot_phase == 3'd1);"),
    "no_quiet_cut": (
        "rtl/spy/spy_ring.sv",
        "assign close_cut      = open && (taken_first || (freeze_seen && !taken_valid && (&quiet)));",
        "assign close_cut      = open && taken_first;"),
}


def sources(folder, plant):
    files = [ROOT / name for name in COMMON]
    for name in SPY:
        path = ROOT / name
        if plant and PLANTS[plant][0] == name:
            _, original, replacement = PLANTS[plant]
            text = path.read_text()
            if text.count(original) != 1:
                sys.exit(f"run: plant {plant} does not match {name}")
            path = folder / Path(name).name
            path.write_text(text.replace(original, replacement))
        files.append(path)
    files.append(ROOT / BENCH)
    return [str(path) for path in files]


def build(folder, simulator, files):
    folder.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        command = ["iverilog", "-g2012", "-o", str(folder / "tb.vvp"), "-s", TOP] + files
        run_command = ["vvp", "-n", str(folder / "tb.vvp")]
    else:
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", TOP, "-Mdir", str(folder / "obj"), "-o", "tb"] + files
        run_command = [str(folder / "obj" / "tb")]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"run: {simulator} build failed")
    return run_command


def simulate(folder, run_command, seeds):
    passed = 0
    for seed in range(1, seeds + 1):
        try:
            result = subprocess.run(run_command + [f"+seed={seed}"], capture_output=True,
                                    text=True, timeout=600, cwd=folder)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = "FAIL: simulator timed out\n"
        (folder / f"seed_{seed}.log").write_text(output)
        verdict = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
        good = (len(verdict) == 1 and verdict[0].startswith("PASS") and "ERROR" not in output)
        print(f"seed {seed}: {verdict[0] if verdict else 'no verdict'}")
        if not good:
            for line in [line for line in output.splitlines() if line.startswith("ERROR")][:5]:
                print("  " + line)
        passed += good
    return passed == seeds


def main():
    parser = argparse.ArgumentParser(description="spy buffer unit test")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--plant", choices=sorted(PLANTS), action="append", default=[],
                        help="run on a copy of the RTL with this fault, expecting a failure")
    parser.add_argument("--all-plants", action="store_true")
    args = parser.parse_args()

    plants = sorted(PLANTS) if args.all_plants else args.plant
    if not plants:
        folder = BUILD / args.simulator
        run_command = build(folder, args.simulator, sources(folder, None))
        if not simulate(folder, run_command, args.seeds):
            sys.exit("run: FAILED")
        print("run: passed")
        return

    missed = []
    for plant in plants:
        folder = BUILD / f"{args.simulator}_{plant}"
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        print(f"plant {plant}")
        run_command = build(folder, args.simulator, sources(folder, plant))
        if simulate(folder, run_command, 1):
            missed.append(plant)
    if missed:
        sys.exit(f"run: planted faults not caught: {', '.join(missed)}")
    print("run: every planted fault was caught")


if __name__ == "__main__":
    main()
