#!/usr/bin/env python3
# ============================================================================
# lint.py : lint the RTL with Verilator, Icarus and Yosys
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "lint"


def file_list():
    files = []
    for line in (ROOT / "rtl" / "files.f").read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            path = ROOT / line
            if not path.exists():
                sys.exit(f"lint: listed file missing: {line}")
            files.append(str(path))
    if not files:
        sys.exit("lint: empty file list")
    return files


def cells_bb():
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    path = pathlib.Path(share) / "ecp5" / "cells_bb.v"
    if not path.exists():
        sys.exit(f"lint: primitive blackboxes not found at {path}")
    return str(path)


def run(name, command):
    print(f"lint: {name}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-6000:])
        print(result.stderr[-6000:])
        print(f"lint: {name} failed")
        return False
    return True


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    top = sys.argv[1] if len(sys.argv) > 1 else (ROOT / "rtl" / "top.txt").read_text().strip()
    files = file_list()
    models = sorted(str(p) for p in (ROOT / "sim" / "ecp5").glob("*.v"))
    checks = [
        ("verilator", ["verilator", "--lint-only", "-Wall", "-Wno-fatal", "--top-module", top,
                       "-Isim/ecp5"] + models + files),
        ("icarus", ["iverilog", "-g2012", "-o", str(BUILD / "lint.vvp"), "-s", top] + models + files),
        ("yosys", ["yosys", "-q", "-p",
                   f"read_slang --top {top} --empty-blackboxes {cells_bb()} " + " ".join(files)
                   + "; hierarchy -check -top " + top]),
    ]
    failed = [name for name, command in checks if not run(name, command)]
    if failed:
        sys.exit(f"lint: failed: {', '.join(failed)}")
    print("lint: passed")


if __name__ == "__main__":
    main()
