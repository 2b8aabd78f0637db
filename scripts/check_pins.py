#!/usr/bin/env python3
# ============================================================================
# check_pins.py : checks the pin constraints against the device database
# ============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_LPF = ROOT / "constraints" / "rouen.lpf"
DEFAULT_TOP = ROOT / "rtl" / "rouen_top.sv"
DEFAULT_DB = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

# ============================================================================
# Pin rules
# ============================================================================
# name pattern, allowed banks, I/O standard, pin function (regular expression or None)
RULES = [
    (r"rx_lane\[(\d|1[01])\]",  {7},    "LVDS",     None),
    (r"rx_lane\[(1[2-9]|2[0-3])\]", {6}, "LVDS",    None),
    (r"ref_clk",                {7},    "LVDS",     r"ULC_GPLL0T_IN"),
    (r"tx_lane\[[0-7]\]",       {3},    "LVDS",     None),
    (r"osc_clk",                {1},    "LVCMOS25", r"URC_GPLL1T_IN"),
    (r"rgmii_rxc",              {0, 1}, "LVCMOS25", r"PCLKT[01]_[01]"),
    (r"rgmii_\w+(\[\d\])?",     {0, 1}, "LVCMOS25", None),
    (r"mdc|mdio|phy_reset_n",   {0, 1}, "LVCMOS25", None),
]

VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVCMOS18": 1.8}
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
TERMINATION_BANKS = {2, 3, 6, 7}


class Report:
    def __init__(self):
        self.errors = []

    def error(self, text):
        self.errors.append(text)


# ============================================================================
# Readers
# ============================================================================
def read_database(root):
    path = root / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        raise FileNotFoundError(f"device database not found: {path}")
    data = json.loads(path.read_text())
    if PACKAGE not in data["packages"]:
        raise KeyError(f"package {PACKAGE} missing in {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, site in data["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        info = metadata.get(key, {})
        pins[name] = {
            "row": site["row"], "col": site["col"], "pio": site["pio"],
            "bank": info.get("bank"), "function": info.get("function", ""),
        }
    return pins


def read_ports(path):
    text = path.read_text()
    header = re.search(r"\bmodule\s+rouen_top\b.*?\);", text, re.S)
    if header is None:
        raise ValueError(f"no rouen_top header in {path}")
    ports = {}
    pattern = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
    for direction, high, low, name in pattern.findall(header.group(0)):
        if high:
            for index in range(int(low), int(high) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"no ports found in {path}")
    return ports


def read_lpf(lines, report):
    locations = {}
    buffers = {}
    frequencies = {}
    locate = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
    iobuf = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=[\w.]+)*)\s*;$')
    frequency = re.compile(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;$')
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if match := locate.match(line):
            port, site = match.groups()
            if port in locations:
                report.error(f"line {number}: {port} located twice")
            locations[port] = site
        elif match := iobuf.match(line):
            port, attributes = match.groups()
            if port in buffers:
                report.error(f"line {number}: {port} has two IOBUF lines")
            buffers[port] = dict(item.split("=", 1) for item in attributes.split())
        elif match := frequency.match(line):
            frequencies[match.group(1)] = float(match.group(2))
        else:
            report.error(f"line {number}: cannot parse '{line}'")
    return locations, buffers, frequencies


# ============================================================================
# Checks
# ============================================================================
def check(lines, pins, ports, report):
    locations, buffers, frequencies = read_lpf(lines, report)

    for port in ports:
        if port not in locations:
            report.error(f"{port}: no LOCATE")
        if port not in buffers:
            report.error(f"{port}: no IOBUF")
    for port in set(locations) | set(buffers):
        if port not in ports:
            report.error(f"{port}: constrained but not a port of rouen_top")

    used = {}
    for port, site in locations.items():
        if site in used:
            report.error(f"{site}: used by {used[site]} and {port}")
        used[site] = port

    bank_vccio = {}
    for port, site in sorted(locations.items()):
        pin = pins.get(site)
        if pin is None:
            report.error(f"{port}: pin {site} does not exist in {PACKAGE}")
            continue
        attributes = buffers.get(port, {})
        standard = attributes.get("IO_TYPE")
        if standard is None:
            report.error(f"{port}: IO_TYPE missing")
            continue
        if standard not in VCCIO:
            report.error(f"{port}: unknown IO_TYPE {standard}")
            continue

        rule = next((r for r in RULES if re.fullmatch(r[0], port)), None)
        if rule is None:
            report.error(f"{port}: no pin rule")
        else:
            _, banks, expected, function = rule
            if pin["bank"] not in banks:
                report.error(f"{port}: {site} is in bank {pin['bank']}, expected {sorted(banks)}")
            if standard != expected:
                report.error(f"{port}: IO_TYPE {standard}, expected {expected}")
            if function and not re.fullmatch(function, pin["function"]):
                report.error(f"{port}: {site} has function '{pin['function']}', expected {function}")

        if standard == "LVDS":
            check_differential(port, site, pin, attributes, ports.get(port), pins, used, report)

        vccio = VCCIO[standard]
        previous = bank_vccio.setdefault(pin["bank"], (vccio, port))
        if previous[0] != vccio:
            report.error(f"bank {pin['bank']}: {port} needs {vccio} V, {previous[1]} needs {previous[0]} V")

    for port, value in frequencies.items():
        if port not in ports:
            report.error(f"FREQUENCY on unknown port {port}")
    for clock in ("ref_clk", "osc_clk", "rgmii_rxc"):
        if clock in ports and clock not in frequencies:
            report.error(f"{clock}: no FREQUENCY")


def check_differential(port, site, pin, attributes, direction, pins, used, report):
    if pin["pio"] not in ("A", "C"):
        report.error(f"{port}: LVDS on {site} (pio {pin['pio']}), the true pin must be pio A or C")
        return
    complement_pio = {"A": "B", "C": "D"}[pin["pio"]]
    complement = next((name for name, other in pins.items()
                       if (other["row"], other["col"], other["pio"]) ==
                          (pin["row"], pin["col"], complement_pio)), None)
    if complement is None:
        report.error(f"{port}: {site} has no bonded complement pin")
    elif complement in used:
        report.error(f"{port}: complement {complement} is used by {used[complement]}")

    if direction == "output":
        if pin["pio"] != "A" or pin["bank"] not in LVDS_OUTPUT_BANKS:
            report.error(f"{port}: true LVDS output needs pio A in banks {sorted(LVDS_OUTPUT_BANKS)}")
        if "DIFFRESISTOR" in attributes:
            report.error(f"{port}: DIFFRESISTOR on an output")
    else:
        if attributes.get("DIFFRESISTOR") != "100":
            report.error(f"{port}: receiver without DIFFRESISTOR=100")
        if pin["bank"] not in TERMINATION_BANKS:
            report.error(f"{port}: no on-chip termination in bank {pin['bank']}")


# ============================================================================
# Planted faults for the self-test
# ============================================================================
def plant(lines, old, new):
    text = "".join(lines)
    if old not in text:
        raise ValueError(f"planted fault cannot find '{old}'")
    return text.replace(old, new, 1).splitlines(keepends=True)


FAULTS = [
    ("transmit lane on a B pin",  'SITE "R29"', 'SITE "T28"'),
    ("pin used twice",            'SITE "F4"',  'SITE "D4"'),
    ("receive lane in bank 3",    'SITE "K1"',  'SITE "P31"'),
    ("missing termination",       'IOBUF  PORT "rx_lane[5]"  IO_TYPE=LVDS DIFFRESISTOR=100;',
                                  'IOBUF  PORT "rx_lane[5]"  IO_TYPE=LVDS;'),
    ("missing IO_TYPE",           'IOBUF  PORT "mdc"           IO_TYPE=LVCMOS25;',
                                  'IOBUF  PORT "mdc"           PULLMODE=UP;'),
    ("unknown pin",               'SITE "B29"', 'SITE "B2"'),
]


def run(lines, pins, ports):
    report = Report()
    check(lines, pins, ports, report)
    return report.errors


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the Trellis database.")
    parser.add_argument("--lpf", type=Path, default=DEFAULT_LPF)
    parser.add_argument("--top", type=Path, default=DEFAULT_TOP)
    parser.add_argument("--database", type=Path, default=DEFAULT_DB)
    parser.add_argument("--self-test", action="store_true",
                        help="also check that every planted fault is caught")
    arguments = parser.parse_args()

    try:
        pins = read_database(arguments.database)
        ports = read_ports(arguments.top)
        lines = arguments.lpf.read_text().splitlines(keepends=True)
    except (OSError, ValueError, KeyError) as failure:
        print(f"check_pins: {failure}", file=sys.stderr)
        return 2

    errors = run(lines, pins, ports)
    for text in errors:
        print(f"check_pins: {text}")
    status = 1 if errors else 0
    print(f"check_pins: {arguments.lpf.name}: {len(ports)} ports, {len(errors)} errors")

    if arguments.self_test:
        for name, old, new in FAULTS:
            try:
                faulty = plant(lines, old, new)
            except ValueError as failure:
                print(f"check_pins: self-test '{name}': {failure}")
                status = 1
                continue
            found = run(faulty, pins, ports)
            verdict = "caught" if found else "MISSED"
            print(f"check_pins: self-test '{name}': {verdict} ({found[0] if found else 'no error'})")
            if not found:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
