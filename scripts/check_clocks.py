#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : input constraints and PLL settings against the clock table
# ============================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ============================================================================
# Clock table, specification section 12.1
# ============================================================================
INPUT_CLOCKS = {
    "ref_clk":   100.0,
    "osc_clk":   25.0,
    "rgmii_rxc": 125.0,
}

# PLL output nets of rtl/clocking/clock_reset.sv and their frequencies
PLL_CLOCKS = {
    "link_pll_eclk":     200.0,
    "link_feedback_clk": 100.0,
    "link_sample_clk":   100.0,
    "tx_pll_eclk":       200.0,
    "tx_feedback_clk":   100.0,
    "tx_sample_clk":     100.0,
    "core_clk":          75.0,
    "host_clk":          125.0,
    "reg_clk":           62.5,
}

# fabric clocks that every routed run must report, as nextpnr names their nets
ROUTED_CLOCKS = ["core_clk", "host_clk", "reg_clk", "link_clk", "tx_clk"]

VCO_RANGE = (400.0, 800.0)
FREQUENCY = re.compile(r'^\s*FREQUENCY\s+PORT\s+"(\w+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)
PLL = re.compile(r"EHXPLLL\s*#\((.*?)\)\s*(\w+)\s*\((.*?)\);", re.S)
PARAMETER = re.compile(r'\.(\w+)\s*\(\s*("?[\w.]+"?)\s*\)')
OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


# ============================================================================
# Input constraints
# ============================================================================
def input_clocks(lpf, faults):
    found = {}
    for line in lpf.read_text().splitlines():
        match = FREQUENCY.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
        elif "FREQUENCY" in line.upper() and not line.strip().startswith("#"):
            sys.exit(f"check_clocks: unparsed line: {line.strip()}")
    for port, target in INPUT_CLOCKS.items():
        if port not in found:
            faults.append(f"{port}: no FREQUENCY constraint")
        elif abs(found[port] - target) > 1e-6:
            faults.append(f"{port}: {found[port]} MHz against {target} MHz")
    for port in sorted(set(found) - set(INPUT_CLOCKS)):
        faults.append(f"{port}: constraint for a port outside the clock table")
    return found


# ============================================================================
# PLL settings
# ============================================================================
def pll_clocks(source, inputs, faults):
    text = re.sub(r"//[^\n]*", "", source.read_text())
    plls = PLL.findall(text)
    if not plls:
        sys.exit(f"check_clocks: no EHXPLLL instance found in {source}")
    reached = {}
    for parameters, name, ports in plls:
        settings = {key: value.strip('"') for key, value in PARAMETER.findall(parameters)}
        nets = dict(PARAMETER.findall(ports))
        try:
            clock_in = inputs[nets["CLKI"]]
            feedback = settings["FEEDBK_PATH"]
            feedback_div = int(settings[f"{feedback}_DIV"])
            vco = clock_in / int(settings["CLKI_DIV"]) * int(settings["CLKFB_DIV"]) * feedback_div
        except (KeyError, ValueError) as error:
            sys.exit(f"check_clocks: {name}: setting or input {error} not understood")
        if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
            faults.append(f"{name}: VCO {vco:.1f} MHz outside {VCO_RANGE[0]:.0f} to {VCO_RANGE[1]:.0f} MHz")
        for output in OUTPUTS:
            net = nets.get(output, "")
            if not net:
                continue
            if settings.get(f"{output}_ENABLE", "DISABLED") != "ENABLED":
                faults.append(f"{name}: {output} drives {net} but is not enabled")
                continue
            reached[net] = vco / int(settings[f"{output}_DIV"])
    for net, target in PLL_CLOCKS.items():
        if net not in reached:
            faults.append(f"{net}: no PLL output drives it")
        elif abs(reached[net] - target) > 1e-6:
            faults.append(f"{net}: {reached[net]:.3f} MHz against {target} MHz")
    for net in sorted(set(reached) - set(PLL_CLOCKS)):
        faults.append(f"{net}: PLL output outside the clock table")
    return reached


def routed_clocks(listing, faults):
    names = [name.strip() for name in listing.read_text().strip().split(",")]
    for clock in ROUTED_CLOCKS:
        if f"$glbnet${clock}" not in names:
            faults.append(f"{clock}: not in {listing.name}, so a routed run does not have to report it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf", nargs="?", default=ROOT / "constraints" / "rouen.lpf", type=pathlib.Path)
    parser.add_argument("--clocking", default=ROOT / "rtl" / "clocking" / "clock_reset.sv", type=pathlib.Path)
    parser.add_argument("--routed", default=ROOT / "flow" / "clocks.txt", type=pathlib.Path)
    args = parser.parse_args()

    faults = []
    inputs = input_clocks(args.lpf, faults)
    reached = pll_clocks(args.clocking, inputs, faults)
    routed_clocks(args.routed, faults)
    if faults:
        sys.exit("check_clocks: " + "; ".join(faults))
    print(f"check_clocks: {len(inputs)} input clocks and {len(reached)} PLL outputs as specified, "
          f"reg_clk {reached['reg_clk']} MHz")


if __name__ == "__main__":
    main()
