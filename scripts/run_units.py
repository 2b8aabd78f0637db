#!/usr/bin/env python3
# ============================================================================
# run_units.py : run every unit testbench and summarise
# ============================================================================

import pathlib
import re
import subprocess
import sys
import time

ROOT  = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "unit"
COMMON = "rtl/rouen_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_pulse.sv rtl/common/async_fifo.sv rtl/common/async_fifo_block.sv"
LINE_CODE = "tb/common/tb_line_code_pkg.sv"

# ============================================================================
# Units
# ============================================================================
# Each unit is a shell command and the line that its log must hold to pass.
UNITS = {
    "engine":   (f"tb/unit/engine/run.sh {BUILD}/engine", r"^PASS "),
    "link":     ("python3 tb/unit/link/run.py", r"^PASS reset"),
    "core":     ("python3 tb/unit/core/run_tests.py verilator", r"\d+ of \d+ runs passed"),
    "arbitration": (f"verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_arbitration "
                    f"-Mdir {BUILD}/arbitration -o tb_arbitration rtl/rouen_pkg.sv rtl/core/arbitration.sv "
                    f"tb/unit/arbitration/tb_arbitration.sv && {BUILD}/arbitration/tb_arbitration",
                    r"^PASS tb_arbitration"),
    "result_path": (f"verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_result_path "
                    f"-Mdir {BUILD}/result_path -o tb_result_path rtl/core/result_path.sv "
                    f"tb/unit/result_path/tb_result_path.sv && {BUILD}/result_path/tb_result_path",
                    r"^PASS tb_result_path"),
    "tx_side":  (f"iverilog -g2012 -o {BUILD}/tx.vvp -s tb_tx_side {COMMON} {LINE_CODE} rtl/tx/*.sv "
                 f"tb/unit/tx/tb_tx_side.sv sim/ecp5/*.v && vvp -n {BUILD}/tx.vvp", r"^PASS tb_tx_side"),
    "line_code": (f"iverilog -g2012 -o {BUILD}/line_code.vvp -s tb_line_code_check {LINE_CODE} "
                  f"tb/common/tb_line_code_check.sv && vvp -n {BUILD}/line_code.vvp",
                  r"^tb_line_code_check: \d+ passed, 0 failed$"),
    "encoder":  (f"iverilog -g2012 -o {BUILD}/encoder.vvp -s tb_encoder_8b10b {LINE_CODE} "
                 f"rtl/tx/encoder_8b10b.sv tb/unit/tx/tb_encoder_8b10b.sv && vvp -n {BUILD}/encoder.vvp",
                 r"^PASS tb_encoder_8b10b"),
    "spy":      ("python3 tb/unit/spy/run.py", r"^run: passed"),
    "mdio":     ("python3 tb/unit/mdio/run.py", r"^PASS tb_mdio_master"),
    "host":     ("python3 tb/unit/host/run.py", r"^PASS host "),
    "models":   (" && ".join(
                     f"verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_{name} "
                     f"-Mdir {BUILD}/models_{name} -o tb_{name} tb/unit/models/tb_{name}.sv sim/ecp5/{model}.v && "
                     f"{BUILD}/models_{name}/tb_{name} && iverilog -g2012 -o {BUILD}/models_{name}.vvp "
                     f"-s tb_{name} tb/unit/models/tb_{name}.sv sim/ecp5/{model}.v && vvp -n {BUILD}/models_{name}.vvp"
                     for name, model in (("delayf", "DELAYF"), ("oddrx2f", "ODDRX2F"))),
                 r"^PASS tb_delayf(?:.|\n)*^PASS tb_delayf(?:.|\n)*^PASS tb_oddrx2f(?:.|\n)*^PASS tb_oddrx2f"),
    "clocking": (f"iverilog -g2012 -o {BUILD}/clocking.vvp -s tb_clock_reset {COMMON} rtl/clocking/*.sv "
                 f"tb/unit/clocking/tb_clock_reset.sv sim/ecp5/*.v && vvp -n {BUILD}/clocking.vvp",
                 r"^PASS tb_clock_reset"),
}


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    names = sys.argv[1:] or list(UNITS)
    passed = failed = 0
    for name in names:
        command, pattern = UNITS[name]
        started = time.time()
        result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True)
        log = result.stdout + result.stderr
        (BUILD / f"{name}.log").write_text(log)
        ok = result.returncode == 0 and re.search(pattern, log, re.M) and not re.search(r"^FAIL", log, re.M)
        print(f"unit {name}: {'passed' if ok else 'FAILED'} in {time.time() - started:.0f} s", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
            print(log[-3000:])
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
