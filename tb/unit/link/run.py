#!/usr/bin/env python3
# ============================================================================
# run.py : builds and runs the receive-side unit tests
# ============================================================================

import argparse
import concurrent.futures
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "link" / "unit"

RTL = [
    "rtl/rouen_pkg.sv",
    "rtl/common/async_fifo.sv",
    "rtl/common/async_fifo_block.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_copy.sv",
    "rtl/link/link_decoder.sv",
    "rtl/link/link_deskew.sv",
    "rtl/link/link_lane.sv",
    "rtl/link/link_source.sv",
    "rtl/link/link_side.sv",
]
MODELS = ["sim/ecp5/DELAYF.v", "sim/ecp5/IDDRX2F.v"]
PACKAGE = "tb/common/tb_line_code_pkg.sv"

# test name -> (testbench top, plusarg test name or None, time limit in seconds)
TESTS = {
    "decoder":      ("tb_link_decoder", None, 300),
    "basic":        ("tb_link_side", "basic", 1800),
    "errors":       ("tb_link_side", "errors", 1800),
    "window":       ("tb_link_side", "window", 1800),
    "loss":         ("tb_link_side", "loss", 1800),
    "reset":        ("tb_link_side", "reset", 1800),
    "scan":         ("tb_link_side", "scan", 1800),
    "code_count":   ("tb_link_side", "code_count", 1800),
    "acquire_skew": ("tb_link_side", "acquire_skew", 1800),
    "acquire_half": ("tb_link_side", "acquire_half", 1800),
}

# ============================================================================
# Planted faults
# ============================================================================
# name -> (file, original text, replacement, tests expected to fail)
PLANTS = {
    "window_close": (
        "rtl/link/link_side.sv",
        "localparam logic [7:0] CLOSE_PHASE = 8'(WINDOW_CLOSE);",
        "localparam logic [7:0] CLOSE_PHASE = 8'(WINDOW_CLOSE + 2);",
        ["window"]),
    "early_sof": (
        "rtl/link/link_side.sv",
        "in_early  <= (phase_next >= 8'(EVENT_CYCLES - 2));",
        "in_early  <= (phase_next >= 8'(EVENT_CYCLES));",
        ["window"]),
    "slot_order": (
        "rtl/link/link_source.sv",
        "hold_record <= {3'(candidate_position), 3'(SOURCE),",
        "hold_record <= {3'(SOURCE), 3'(candidate_position),",
        ["basic"]),
    "keep_ninth": (
        "rtl/link/link_source.sv",
        "if (position < 8'd8) begin",
        "if (position < 8'd9) begin",
        ["errors"]),
    "eof_after_eight": (
        "rtl/link/link_source.sv",
        "if (last_candidate) parse <= P_TAIL;",
        "if (last_candidate || position == 8'd7) parse <= P_TAIL;",
        ["errors"]),
    "candidate_error_kept": (
        "rtl/link/link_source.sv",
        "candidate_bad <= candidate_bad || any_error;",
        "candidate_bad <= candidate_bad;",
        ["errors"]),
    "disparity_ignored": (
        "rtl/link/link_decoder.sv",
        "symbol_error[l]       <= rd[l] ? !result[l][10] : !result[l][9];",
        "symbol_error[l]       <= !(result[l][10] || result[l][9]);",
        ["decoder"]),
    "idle_limit": (
        "rtl/link/link_lane.sv",
        "if ((idle_gap == IDLE_LIMIT) || (error_count == 4'd8)) lost <= 1'b1;",
        "if ((idle_gap == idle_state(161)) || (error_count == 4'd8)) lost <= 1'b1;",
        ["loss"]),
    "lag_ignored": (
        "rtl/link/link_side.sv",
        "acquire_phase <= first_offset + 6'(first_lag);",
        "acquire_phase <= first_offset;",
        ["acquire_skew", "acquire_half"]),
    "half_cycle_ignored": (
        "rtl/link/link_source.sv",
        "sof_lag     <= LAG_START + 4'(half_late);",
        "sof_lag     <= LAG_START;",
        ["acquire_half"]),
    "first_half_bit": (
        "rtl/link/link_lane.sv",
        "assign first_half = fill[3];",
        "assign first_half = fill[2];",
        ["acquire_half"]),
    "record_reset": (
        "rtl/link/link_side.sv",
        "assign read_rst   = core_rst || link_rst_seen;",
        "assign read_rst   = core_rst;",
        ["reset"]),
    "hunt_every_step": (
        "rtl/link/link_source.sv",
        "for (int l = 0; l < 3; l++) hunt[l] <= (run_length[l] == 4'd0);",
        "hunt <= 3'b111;",
        ["scan"]),
    "code_error_per_cycle": (
        "rtl/link/link_source.sv",
        "code_error_pending <= code_error_pending + 4'(code_error_new)",
        "code_error_pending <= code_error_pending + 4'(code_error_new != 2'd0)",
        ["code_count"]),
}


def plant(name, folder):
    path, original, replacement, _ = PLANTS[name]
    text = (ROOT / path).read_text()
    if text.count(original) != 1:
        raise SystemExit(f"plant {name}: text not found once in {path}")
    target = folder / path
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(original, replacement))
    return {path: target}


def sources(top, replaced):
    files = [replaced.get(f, ROOT / f) for f in RTL]
    if top == "tb_link_side":
        files += [ROOT / f for f in MODELS]
    files += [ROOT / PACKAGE, HERE / f"{top}.sv"]
    return [str(f) for f in files]


def build(simulator, top, folder, replaced):
    folder.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        image = folder / f"{top}.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", top] + sources(top, replaced)
        subprocess.run(command, check=True)
        return ["vvp", "-n", str(image)]
    objects = folder / f"obj_{top}"
    command = ["verilator", "--binary", "--timing", "-O2", "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--top-module", top,
               "--Mdir", str(objects), "-o", top, str(ROOT / "sim/ecp5/models.vlt")] + sources(top, replaced)
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [str(objects / top)]


def run_test(name, executable, folder):
    _, argument, limit = TESTS[name]
    command = list(executable) + ([f"+test={argument}"] if argument else [])
    log = folder / f"{name}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=limit)
        output = result.stdout
    except subprocess.TimeoutExpired:
        output = "timeout\n"
    log.write_text(output)
    passed = any(line.startswith("PASS ") for line in output.splitlines())
    return passed, log


def lint():
    """Verilator -Wall, Icarus and read_slang on link_side; any message fails."""
    files = [str(ROOT / f) for f in RTL]
    models = [str(ROOT / f) for f in MODELS]
    library = subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE,
                             text=True, check=True).stdout.strip() + "/ecp5/cells_bb.v"
    commands = [
        ["verilator", "--lint-only", "-Wall", "--timing", "--timescale", "1ps/1ps",
         str(HERE / "link.vlt")] + files + models + ["--top-module", "link_side"],
        ["iverilog", "-g2012", "-o", "/dev/null", "-s", "link_side"] + files + models,
        ["yosys", "-q", "-p",
         f"read_slang -v {library} --empty-blackboxes " + " ".join(files) + " --top link_side"],
    ]
    clean = True
    for command in commands:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        messages = [line for line in result.stdout.splitlines() if not line.startswith("- V")]
        if result.returncode != 0 or messages:
            clean = False
            print("\n".join(messages))
        print(f"{'PASS' if result.returncode == 0 and not messages else 'FAIL'} lint {command[0]}")
    return 0 if clean else 1


def main():
    parser = argparse.ArgumentParser(description="receive-side unit tests")
    parser.add_argument("tests", nargs="*", help="tests to run, all by default")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run on a copy with this fault")
    parser.add_argument("--list", action="store_true", help="list tests and faults")
    parser.add_argument("--lint", action="store_true", help="lint the RTL only")
    arguments = parser.parse_args()

    if arguments.lint:
        return lint()

    if arguments.list:
        print("tests:", " ".join(TESTS))
        print("faults:", " ".join(sorted(PLANTS)))
        return 0

    if arguments.plant:
        names = arguments.tests or PLANTS[arguments.plant][3]
        folder = BUILD / arguments.simulator / f"plant_{arguments.plant}"
        if folder.exists():
            shutil.rmtree(folder)
        replaced = plant(arguments.plant, folder)
    else:
        names = arguments.tests or list(TESTS)
        folder = BUILD / arguments.simulator
        replaced = {}

    unknown = [n for n in names if n not in TESTS]
    if unknown:
        raise SystemExit(f"unknown tests: {' '.join(unknown)}")

    executables = {}
    for top in sorted({TESTS[n][0] for n in names}):
        executables[top] = build(arguments.simulator, top, folder, replaced)

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        jobs = {name: pool.submit(run_test, name, executables[TESTS[name][0]], folder) for name in names}
        results = {name: job.result() for name, job in jobs.items()}
    for name, (passed, log) in results.items():
        print(f"{'PASS' if passed else 'FAIL'} {name}  ({log.relative_to(ROOT)})")

    failed = [n for n, (ok, _) in results.items() if not ok]
    if arguments.plant:
        if failed:
            print(f"fault {arguments.plant} caught by: {' '.join(failed)}")
            return 0
        print(f"fault {arguments.plant} NOT caught")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
