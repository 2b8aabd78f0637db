#!/usr/bin/env python3
# ============================================================================
# run.py : builds and runs the PHY management master testbench
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl" / "host" / "mdio_master.sv"
COMMON = [ROOT / "rtl" / "rouen_pkg.sv", ROOT / "rtl" / "common" / "sync_bit.sv"]
TOP = "tb_mdio_master"
TIME_LIMIT = 600

# PHY output delay after the MDC rising edge, early and late in the half period
DELAYS_PS = [10_000, 200_000]

# ============================================================================
# Planted faults
# ============================================================================
# Each fault is made on a copy of the unit without editing its text by hand.
# The copy is renamed mdio_master_core and a wrapper adds the port fault.
WRAPPERS = {
    "refusal_missing": "assign command_refused = 1'b0;\n"
                       "  assign mdio_oe = core_oe;",
    "late_release":    "logic [63:0] oe_history;\n"
                       "  always_ff @(posedge clk) oe_history <= {oe_history[62:0], core_oe};\n"
                       "  assign command_refused = core_refused;\n"
                       "  assign mdio_oe = core_oe | oe_history[47];",
    "input_inverted":  None,
}

WRAPPER = """module mdio_master #(parameter int POLL_CYCLES = 1 << 20) (
  input  logic        clk,
  input  logic        rst,
  input  logic        command_valid,
  input  logic [26:0] command,
  output logic        command_refused,
  input  logic        poll_enable,
  input  logic [4:0]  poll_address,
  output logic [15:0] read_data,
  output logic        busy,
  output logic        no_answer,
  output logic        link_up,
  output logic        poll_valid,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);
  localparam logic INVERT = FAULT_INVERT;

  logic core_refused;
  logic core_oe;

  mdio_master_core #(.POLL_CYCLES(POLL_CYCLES)) core (
    .clk, .rst, .command_valid, .command, .command_refused(core_refused), .poll_enable,
    .poll_address, .read_data, .busy, .no_answer, .link_up, .poll_valid, .mdc, .mdio_out,
    .mdio_oe(core_oe), .mdio_in(mdio_in ^ INVERT));

  FAULT
endmodule
"""


def planted_copy(name, rtl, folder):
    text = rtl.read_text()
    renamed, count = re.subn(r"\bmodule\s+mdio_master\b", "module mdio_master_core", text)
    if count != 1:
        raise SystemExit(f"plant {name}: module header not found once in {rtl}")
    fault = WRAPPERS[name] or "assign command_refused = core_refused;\n  assign mdio_oe = core_oe;"
    wrapper = WRAPPER.replace("FAULT_INVERT", "1'b1" if name == "input_inverted" else "1'b0")
    wrapper = wrapper.replace("FAULT", fault)
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "mdio_master_planted.sv"
    target.write_text(renamed + "\n" + wrapper)
    return target


# ============================================================================
# Build and run
# ============================================================================

def build(simulator, folder, rtl):
    if not rtl.exists():
        print(f"FAIL {TOP}: {rtl} is missing")
        return None
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(f) for f in COMMON] + [str(HERE / "mdio_phy.sv"), str(rtl), str(HERE / f"{TOP}.sv")]
    if simulator == "icarus":
        image = folder / f"{TOP}.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", TOP] + sources
        run = ["vvp", "-n", str(image)]
    else:
        objects = folder / "obj"
        command = ["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", TOP, "--Mdir", str(objects), "-o", TOP] + sources
        run = [str(objects / TOP)]
    log = folder / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        print(f"FAIL {TOP}: build failed, see {log}")
        return None
    return run


def simulate(executable, folder, delay):
    log = folder / f"run_{delay // 1000}ns.log"
    try:
        result = subprocess.run(executable + [f"+phy_delay_ps={delay}"], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT)
        output = result.stdout
    except subprocess.TimeoutExpired:
        output = "FAIL time-out\n"
    log.write_text(output)
    lines = output.splitlines()
    passed = any(line.startswith(f"PASS {TOP}") for line in lines) and \
        not any(line.startswith("FAIL") for line in lines)
    return passed, log, [line for line in lines if line.startswith("FAIL")]


def run_all(simulator, folder, rtl):
    executable = build(simulator, folder, rtl)
    if executable is None:
        return False
    passed = True
    for delay in DELAYS_PS:
        ok, log, failures = simulate(executable, folder, delay)
        print(f"{'pass' if ok else 'fail'} {simulator}, PHY delay {delay // 1000} ns  ({log})")
        for line in failures[:12]:
            print("  " + line)
        passed &= ok
    return passed


def main():
    parser = argparse.ArgumentParser(description="PHY management master unit test")
    parser.add_argument("--simulator", choices=["icarus", "verilator", "both"], default="both")
    parser.add_argument("--rtl", type=Path, default=RTL, help="unit source to test")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit" / "mdio")
    parser.add_argument("--plant", choices=sorted(WRAPPERS), help="run on a copy with this fault")
    parser.add_argument("--all-plants", action="store_true", help="run every fault, each must be caught")
    arguments = parser.parse_args()

    simulators = ["verilator", "icarus"] if arguments.simulator == "both" else [arguments.simulator]
    rtl = arguments.rtl.resolve()

    if arguments.plant or arguments.all_plants:
        names = sorted(WRAPPERS) if arguments.all_plants else [arguments.plant]
        status = 0
        for name in names:
            folder = arguments.build / f"plant_{name}"
            if folder.exists():
                shutil.rmtree(folder)
            if not rtl.exists():
                print(f"FAIL {TOP}: {rtl} is missing")
                return 1
            copy = planted_copy(name, rtl, folder)
            caught = not run_all(simulators[0], folder / simulators[0], copy)
            print(f"fault {name} {'caught' if caught else 'NOT caught'}")
            status |= 0 if caught else 1
        return status

    passed = all([run_all(simulator, arguments.build / simulator, rtl) for simulator in simulators])
    print(f"{'PASS' if passed else 'FAIL'} {TOP}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
