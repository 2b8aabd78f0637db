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
DEFAULT_DOCUMENT = ROOT / "doc" / "pinout.rst"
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
    sites = data["packages"][PACKAGE].values()
    last_row = max(site["row"] for site in sites)
    last_col = max(site["col"] for site in sites)
    pins = {}
    for name, site in data["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        info = metadata.get(key, {})
        if site["row"] == 0:
            side = "top"
        elif site["row"] == last_row:
            side = "bottom"
        elif site["col"] == 0:
            side = "left"
        elif site["col"] == last_col:
            side = "right"
        else:
            side = None
        pins[name] = {
            "row": site["row"], "col": site["col"], "pio": site["pio"], "side": side,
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
    complement = complement_pin(pin, pins)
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


def complement_pin(pin, pins):
    pio = {"A": "B", "C": "D"}.get(pin["pio"])
    return next((name for name, other in pins.items()
                 if (other["row"], other["col"], other["pio"]) == (pin["row"], pin["col"], pio)), None)


# ============================================================================
# Pin and bank plan document
# ============================================================================
PORT_COLUMNS = ["Port", "Direction", "Pin", "Complement", "Bank", "Standard", "Settings", "Function"]
BANK_COLUMNS = ["Bank", "Side", "VCCIO", "Edge clock", "Use"]
DIRECTIONS   = {"input": "in", "output": "out", "inout": "inout"}
EMPTY        = "\\-"


# Simple reStructuredText tables: a rule of '=' runs gives the columns, the
# header ends at the second rule, and a row with an empty first cell
# continues the row above.
def read_tables(text):
    lines = text.splitlines()
    rule = re.compile(r"^=+( +=+)*\s*$")
    tables = []
    index = 0
    while index < len(lines):
        if not rule.match(lines[index]):
            index += 1
            continue
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])]
        rules = [index]
        rows = []
        index += 1
        while index < len(lines) and len(rules) < 3:
            line = lines[index]
            if rule.match(line):
                rules.append(index)
            elif line.strip():
                cells = []
                for column, (start, end) in enumerate(spans):
                    stop = len(line) if column == len(spans) - 1 else spans[column + 1][0]
                    cells.append(line[start:stop].strip())
                if rows and not cells[0] and len(rules) == 2:
                    rows[-1][1][:] = [(a + " " + b).strip() for a, b in zip(rows[-1][1], cells)]
                else:
                    rows.append((index + 1, cells))
            else:
                break
            index += 1
        if len(rules) == 3 and rows:
            header = rows[0][1]
            tables.append((rules[0] + 1, header, rows[1:]))
        index += 1
    return tables


def check_document(text, lines, pins, ports, report):
    locations, buffers, _ = read_lpf(lines, Report())
    tables = read_tables(text)
    port_tables = [t for t in tables if t[1] and t[1][0] == "Port"]
    bank_tables = [t for t in tables if t[1] and t[1][0] == "Bank"]
    if not port_tables:
        report.error("document: no port table")
    if len(bank_tables) != 1:
        report.error(f"document: {len(bank_tables)} bank tables, expected one")

    listed = {}
    for start, header, rows in port_tables:
        if header != PORT_COLUMNS:
            report.error(f"document line {start}: port table columns {header}, expected {PORT_COLUMNS}")
            continue
        for number, cells in rows:
            row = dict(zip(header, cells))
            port = row["Port"]
            if port in listed:
                report.error(f"document line {number}: {port} listed twice")
            listed[port] = number
            if port not in ports:
                report.error(f"document line {number}: {port} is not a port of rouen_top")
                continue
            site = locations.get(port)
            pin = pins.get(site) if site else None
            attributes = dict(buffers.get(port, {}))
            standard = attributes.pop("IO_TYPE", None)
            expected = {
                "Direction":  DIRECTIONS[ports[port]],
                "Pin":        site,
                "Complement": (complement_pin(pin, pins) if pin and standard == "LVDS" else EMPTY),
                "Bank":       str(pin["bank"]) if pin else None,
                "Standard":   standard,
                "Settings":   " ".join(f"{k}={v}" for k, v in attributes.items()) or EMPTY,
                "Function":   (pin["function"] or EMPTY) if pin else None,
            }
            for column, value in expected.items():
                if row[column] != value:
                    report.error(f"document line {number}: {port} {column.lower()} '{row[column]}', "
                                 f"constraints and database give '{value}'")
    for port in ports:
        if port not in listed:
            report.error(f"document: {port} is not in a port table")

    used = {}
    for port, site in locations.items():
        if site in pins and port in buffers:
            used.setdefault(pins[site]["bank"], []).append((port, buffers[port].get("IO_TYPE")))
    sides = {}
    for pin in pins.values():
        sides.setdefault(pin["bank"], set()).add(pin["side"])
    seen = set()
    for start, header, rows in bank_tables:
        if header != BANK_COLUMNS:
            report.error(f"document line {start}: bank table columns {header}, expected {BANK_COLUMNS}")
            continue
        for number, cells in rows:
            row = dict(zip(header, cells))
            if not row["Bank"].isdigit():
                report.error(f"document line {number}: cannot read bank '{row['Bank']}'")
                continue
            bank = int(row["Bank"])
            seen.add(bank)
            if sides.get(bank) != {row["Side"]}:
                report.error(f"document line {number}: bank {bank} side '{row['Side']}', its pins lie "
                             f"{sorted(str(s) for s in sides.get(bank, {'nowhere'}))}")
            if row["VCCIO"] == EMPTY:
                for port, _ in used.get(bank, []):
                    report.error(f"document line {number}: bank {bank} marked unused holds {port}")
                continue
            match = re.fullmatch(r"(\d+(?:\.\d+)?) V", row["VCCIO"])
            if match is None:
                report.error(f"document line {number}: cannot read VCCIO '{row['VCCIO']}'")
                continue
            if not used.get(bank):
                report.error(f"document line {number}: bank {bank} has a supply but no port")
            for port, standard in used.get(bank, []):
                if VCCIO.get(standard) != float(match.group(1)):
                    report.error(f"document line {number}: bank {bank} at {row['VCCIO']}, "
                                 f"{port} is {standard}")
    for bank in sorted(used, key=str):
        if bank_tables and bank not in seen:
            report.error(f"document: bank {bank} holds ports and is not in the bank table")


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


DOCUMENT_FAULTS = [
    ("document pin differs",        "tx_lane[3]  out        R32 ", "tx_lane[3]  out        R31 "),
    ("document complement differs", "R29   T28 ",                  "R29   T29 "),
    ("document bank differs",       "B22   \\-          1 ",        "B22   \\-          0 "),
    ("document standard differs",   "B29   \\-          1     LVCMOS25",
                                    "B29   \\-          1     LVCMOS33"),
    ("document settings differ",    "PULLMODE=UP  ",               "PULLMODE=DOWN"),
    ("document direction differs",  "rgmii_txc     out",           "rgmii_txc     in "),
    ("document function differs",   "\\-             PCLKT1_0",     "\\-             PCLKT0_0"),
    ("document port missing",       "phy_reset_n   out",           "phy_reset     out"),
    ("document bank supply wrong",  "3     right   2.5 V",         "3     right   3.3 V"),
    ("document bank side wrong",    "6     left    2.5 V",         "6     right   2.5 V"),
    ("document unused bank in use", "0     top     \\-",            "1     top     \\-"),
]


def run(lines, pins, ports, document=None):
    report = Report()
    if document is None:
        check(lines, pins, ports, report)
    else:
        check_document(document, lines, pins, ports, report)
    return report.errors


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the Trellis database.")
    parser.add_argument("--lpf", type=Path, default=DEFAULT_LPF)
    parser.add_argument("--top", type=Path, default=DEFAULT_TOP)
    parser.add_argument("--database", type=Path, default=DEFAULT_DB)
    parser.add_argument("--document", type=Path, default=DEFAULT_DOCUMENT)
    parser.add_argument("--self-test", action="store_true",
                        help="also check that every planted fault is caught")
    arguments = parser.parse_args()

    try:
        pins = read_database(arguments.database)
        ports = read_ports(arguments.top)
        lines = arguments.lpf.read_text().splitlines(keepends=True)
        document = arguments.document.read_text()
    except (OSError, ValueError, KeyError) as failure:
        print(f"check_pins: {failure}", file=sys.stderr)
        return 2

    errors = run(lines, pins, ports)
    for text in errors:
        print(f"check_pins: {text}")
    print(f"check_pins: {arguments.lpf.name}: {len(ports)} ports, {len(errors)} errors")
    document_errors = run(lines, pins, ports, document)
    for text in document_errors:
        print(f"check_pins: {text}")
    print(f"check_pins: {arguments.document.name}: {len(document_errors)} errors")
    status = 1 if errors or document_errors else 0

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
        for name, old, new in DOCUMENT_FAULTS:
            if document.count(old) != 1:
                print(f"check_pins: self-test '{name}': '{old}' found {document.count(old)} times")
                status = 1
                continue
            found = run(lines, pins, ports, document.replace(old, new))
            verdict = "caught" if found else "MISSED"
            print(f"check_pins: self-test '{name}': {verdict} ({found[0] if found else 'no error'})")
            if not found:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
