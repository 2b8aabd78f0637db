#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : input clock constraints against the clock table
# ============================================================================

import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
INPUT_CLOCKS = {
    "ref_clk":   100.0,
    "osc_clk":   25.0,
    "rgmii_rxc": 125.0,
}
FREQUENCY = re.compile(r'^\s*FREQUENCY\s+PORT\s+"(\w+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)


def main():
    lpf = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "constraints" / "rouen.lpf"
    found = {}
    for line in lpf.read_text().splitlines():
        match = FREQUENCY.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
        elif "FREQUENCY" in line.upper() and not line.strip().startswith("#"):
            sys.exit(f"check_clocks: unparsed line: {line.strip()}")
    faults = []
    for port, target in INPUT_CLOCKS.items():
        if port not in found:
            faults.append(f"{port}: no FREQUENCY constraint")
        elif abs(found[port] - target) > 1e-6:
            faults.append(f"{port}: {found[port]} MHz against {target} MHz")
    for port in sorted(set(found) - set(INPUT_CLOCKS)):
        faults.append(f"{port}: constraint for a port outside the clock table")
    if faults:
        sys.exit("check_clocks: " + "; ".join(faults))
    print(f"check_clocks: {len(found)} input clocks as specified")


if __name__ == "__main__":
    main()
