#!/usr/bin/env python3
# ============================================================================
# run.py : builds and runs the top-level testbench on the test cases
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
TB     = ROOT / "tb" / "top"
COMMON = ROOT / "tb" / "common"
CASES  = ROOT / "tests" / "cases"
BUILD  = ROOT / "build" / "tb"

SYMBOLS_PER_EVENT = 80
REFERENCE_WINDOW  = 20
RELOCK_SYMBOLS    = 4000
SOF               = 0x1FB
IDLE_FIELD        = 0x1BC
HOLD_FIELD        = 0x400
JOIN_LEAD         = 8

SETUP_KIND  = dict(offset=1, enable=2, threshold=3, weight=4, activate=5)
ACTION_KIND = dict(activate=5, write=6, reset=16, reference=32, join=48)
DOMAINS     = dict(link=0, tx=1, core=2, host=3)
WRITE_STATUS    = dict(ok=0, busy=1)
ACTIVATE_STATUS = dict(ok=0, refused=1)
MAX_WRITES      = 16

# ============================================================================
# Tests
# ============================================================================
# Reference loss is not a case keyword, so it is given here as the event, the
# symbol within its period and the symbols without reference, as in
# make_cases.reference_times. A lead-in adds idle symbols ahead of the case,
# for a setup that needs more time than the case's preamble gives.
TESTS = {
    "smoke":                  dict(case="smoke"),
    "r1_bank_switch":         dict(case="r1_bank_switch", plusargs=["+busy_probe"]),
    "r2_back_to_back":        dict(case="r2_back_to_back"),
    "r3_reference_loss":      dict(case="r3_reference_loss", reference=(8, 20, 160)),
    "r3_link_reset":          dict(case="r3_link_reset"),
    "r4_core_reset":          dict(case="r4_core_reset"),
    "r5_one_bank":            dict(case="r5_one_bank"),
    "r5_worst_skew":          dict(case="r5_worst_skew", probes=True),
    "r8_reset_while_sending": dict(case="r8_reset_while_sending"),
    "r9_three_way":           dict(case="r9_three_way"),
    "reset_tx":               dict(case="reset_tx"),
    "reset_host":             dict(case="reset_host"),
    "link_faults":            dict(case="link_faults"),
    "r11_offsets":            dict(case="r11_offsets"),
    "r12_offsets16":          dict(case="r12_offsets16", probes=True),
    "r12_worst_bank":         dict(case="r12_worst_bank", probes=True),
    "r13_chained_merge":      dict(case="r13_chained_merge", probes=True),
    "r14_activate_then_write":  dict(case="r14_activate_then_write"),
    "r14_activate_during_write": dict(case="r14_activate_during_write"),
    "r16_silent_source":      dict(case="r16_silent_source"),
    "r16_late_start":         dict(case="r16_late_start"),
    "host_path":              dict(case="smoke", plusargs=["+host_path"], lead_in=3600),
    "tx_phase_early":         dict(case="r3_reference_loss", reference=(8, 20, 160),
                                   plusargs=["+tx_skew=7500"]),
    "tx_phase_late":          dict(case="r3_reference_loss", reference=(8, 20, 160),
                                   plusargs=["+tx_skew=12500"]),
    "counters_relock":        dict(case="r3_reference_loss", reference=(8, 20, 160),
                                   plusargs=["+counters_probe"]),
}

# Delay scan margin. The lanes run without jitter or wander, and once every
# source has joined, their phase moves 150 ps later and then 150 ps earlier
# than at the scan. Every lane sits 1,251 ps after the bit grid in the first
# test. Sweep run j puts source s at 3 + 52 j + 312 s ps, so the six runs
# cover the unit interval in steps of 52 ps. In the relock test, code errors
# declare source 2 lost in event 2, and the phase moves once the 100 us that
# it is given to relock have passed.
CLEAN_LANES = ["+jitter=0", "+wander=0", "+drift=0", "+phase_move=150"]

TESTS["delay_scan_1251"] = dict(case="delay_scan",
                                plusargs=CLEAN_LANES + ["+phase_base=1251", "+phase_step=0"])
for sweep in range(6):
    TESTS[f"delay_scan_sweep_{sweep}"] = dict(
        case="delay_scan",
        plusargs=CLEAN_LANES + [f"+phase_base={3 + 52 * sweep}", "+phase_step=312"])
TESTS["delay_scan_relock"] = dict(case="relock_scan",
                                  plusargs=CLEAN_LANES + ["+phase_base=1251", "+phase_step=0",
                                                          "+status_from=54"])

# CODE_ERRORS3 must count the invalid groups of all three lanes.
TESTS["idle_code_errors"] = dict(case="idle_code_errors", plusargs=["+link_counters"])

# Timebase taken by a source with lane skew, or by one at an odd-symbol
# offset after a relock. A join is a source and the case event from which
# it sends, which must find TIMEBASE_VALID set. The headers must leave as
# many cycles after the nominal t0 as in every test where a skew-free source
# at offset 0 takes the timebase.
SKEW_FREE_CYCLES = "+latency_cycles=1200"

TESTS.update({
    "t0_lane_skew":                 dict(case="t0_lane_skew", joins=[(1, 1)],
                                         plusargs=[SKEW_FREE_CYCLES]),
    "t0_odd_offset_link_reset":     dict(case="t0_odd_offset_link_reset", joins=[(1, 1), (0, 113)],
                                         plusargs=[SKEW_FREE_CYCLES]),
    "t0_odd_offset_reference_loss": dict(case="t0_odd_offset_reference_loss",
                                         reference=(63, 20, 160), joins=[(1, 1), (0, 115)],
                                         plusargs=[SKEW_FREE_CYCLES]),
})

# Latency from the pins over one cycle of input phase. Every source sits at
# one phase without jitter or wander, 625 ps to 9,375 ps after the bit grid
# in steps of 1,250 ps. The last three put the transmit capture phase at
# the ends of its range next to the phases where the latency is longest and
# shortest.
STILL_LANES = ["+jitter=0", "+wander=0", "+drift=0", "+phase_step=0"]

for phase in range(625, 10000, 1250):
    TESTS[f"latency_phase_{phase}"] = dict(case="smoke", plusargs=STILL_LANES + [f"+phase_base={phase}"])
TESTS["latency_phase_6125_early"] = dict(case="smoke",
                                         plusargs=STILL_LANES + ["+phase_base=6125", "+tx_skew=7500"])
TESTS["latency_phase_1375_late"] = dict(case="smoke",
                                        plusargs=STILL_LANES + ["+phase_base=1375", "+tx_skew=12500"])
TESTS["latency_phase_6375_late"] = dict(case="smoke",
                                        plusargs=STILL_LANES + ["+phase_base=6375", "+tx_skew=12500"])

# Running disparity across the first grid move, with the input lanes at
# phases spread over a symbol, each one at which the case passes its other
# checks, and across the grid move after a relock.
GRID_MOVE_PHASES = [500, 4000, 7000, 9500, 13000, 15000, 18000, 20500, 24000]

for number, phase in enumerate(GRID_MOVE_PHASES, 1):
    TESTS[f"grid_move_{phase}"] = dict(case="smoke", plusargs=[f"+phase_base={phase}", f"+seed={number}"])
TESTS["grid_move_relock"] = dict(case="r3_reference_loss", reference=(8, 20, 160),
                                 plusargs=["+phase_base=23000"])

# IPv4 options in a register request
TESTS["host_ip_options"] = dict(case="smoke", plusargs=["+host_path", "+host_options"], lead_in=3600)

# Checks of the testbench itself, on a stand-in that echoes the expected words.
SELF_TESTS = {
    "tb_loopback":        dict(case="smoke"),
    "tb_loopback_held":   dict(case="r3_reference_loss", reference=(8, 20, 160)),
    "tb_loopback_errors": dict(case="link_faults"),
    "tb_loopback_busy":   dict(case="r1_bank_switch", plusargs=["+busy_probe", "+loopback_never_busy"],
                               must_fail=[r"old bank 0 after the activation: answered 1 status 0"]),
    "tb_loopback_faults": dict(case="smoke",
                               plusargs=["+loopback_corrupt=1", "+loopback_late=2", "+loopback_drop=3",
                                         "+loopback_short=4", "+loopback_code=5",
                                         "+loopback_unknown=60000000"],
                               must_fail=[r"event 1 slot \d+: got", r"event 2: latency",
                                          r"event 3 slot 0: not seen", r"event 4: header \w+ promises",
                                          r"code error"],
                               must_fail_four_state=[r"unknown value on an output"]),
}

# The stand-in's STATUS reads 0, and its headers leave 1,200 cycles after t0.
SELF_TESTS["tb_loopback_join"] = dict(case="t0_lane_skew", joins=[(1, 1)],
                                      plusargs=["+latency_cycles=1201"],
                                      must_fail=[r"source 1 starts to send at case event 1: .* expected "
                                                 r"TIMEBASE_VALID",
                                                 r"1200 to 1200 cycles from the nominal t0, expected 1201"])

# A symbol coded for the wrong disparity during the preamble, where the
# slot checks let output faults pass.
SELF_TESTS["tb_loopback_disparity"] = dict(
    case="smoke", plusargs=["+loopback_disparity=1000"],
    must_fail=[r"output lane 5: group [0-9a-f]{3} \(K28\.5 of RD[-+]\) is not valid for the running disparity"])

SHORT_TESTS = ["smoke"]

# The PLL models lock in the time the specification assumes for recovery.
RUN_PLUSARGS = ["+pll_lock_us=10"]


class CaseError(Exception):
    pass


# ============================================================================
# Case reading
# ============================================================================
def case_lines(path):
    if not path.is_file():
        raise CaseError(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if text:
            yield number, text


def read_config(path):
    config = dict(preamble=None, events=None, offsets={}, enable=None, threshold=None,
                  weights={}, activations=[], writes=[], ignore=set(), resets=[])
    for number, text in case_lines(path):
        words = text.split()
        key, values = words[0], words[1:]
        try:
            if key in ("preamble", "events") and len(values) == 1:
                config[key] = int(values[0])
            elif key == "offset" and len(values) == 2:
                source, cycles = int(values[0]), int(values[1])
                if not (0 <= source < 8 and 0 <= cycles <= 40):
                    raise ValueError
                config["offsets"][source] = cycles
            elif key == "enable" and len(values) == 1:
                config["enable"] = int(values[0], 16)
            elif key == "threshold" and len(values) == 1:
                config["threshold"] = int(values[0])
            elif key == "weights" and len(values) == 2:
                config["weights"][int(values[0])] = path.parent / values[1]
            elif key == "activate" and len(values) in (2, 3):
                status = values[2] if len(values) == 3 else "ok"
                if status not in ACTIVATE_STATUS:
                    raise ValueError
                config["activations"].append((int(values[0]), int(values[1]), status))
            elif key == "write" and len(values) == 4 and values[3] in WRITE_STATUS:
                if int(values[2]) < 1:
                    raise ValueError
                config["writes"].append((int(values[0]), path.parent / values[1], int(values[2]),
                                         values[3]))
            elif key == "ignore" and len(values) == 1:
                config["ignore"].add(int(values[0]))
            elif key == "reset" and len(values) == 2 and values[0] in DOMAINS:
                config["resets"].append((values[0], int(values[1])))
            else:
                raise ValueError
        except ValueError:
            raise CaseError(f"{path}:{number}: cannot read '{text}'") from None
    for key in ("preamble", "events"):
        if config[key] is None:
            raise CaseError(f"{path}: no '{key}' line")
    return config


def read_lanes(path):
    rows = []
    for number, text in case_lines(path):
        fields = text.split()
        if len(fields) != 24 or any(not re.fullmatch(r"[0-9a-fA-F]{3}", f) for f in fields):
            raise CaseError(f"{path}:{number}: expected 24 fields of three hex digits")
        rows.append([int(f, 16) for f in fields])
    return rows


def read_expected(path, events):
    words = {}
    for number, text in case_lines(path):
        fields = text.split()
        if len(fields) != 3 or not re.fullmatch(r"[0-9a-fA-F]{16}", fields[2]):
            raise CaseError(f"{path}:{number}: expected 'K N WORD'")
        words.setdefault(int(fields[0]), {})[int(fields[1])] = int(fields[2], 16)
    for k in range(events):
        slots = words.get(k)
        if not slots or sorted(slots) != list(range(len(slots))):
            raise CaseError(f"{path}: event {k} is not listed as slots 0 to n")
    return {k: [words[k][n] for n in range(len(words[k]))] for k in range(events)}


def read_bank(path):
    entries = []
    for _, text in case_lines(path):
        text = text.split("//", 1)[0].strip()
        if text:
            entries.append(int(text, 16))
    if len(entries) != 1024 or any(not 0 <= e <= 0xFF for e in entries):
        raise CaseError(f"{path}: expected 1024 entries of two hex digits")
    return entries


# ============================================================================
# Memory images for the testbench
# ============================================================================
def prepare(case_dir, work, reference=None, lead_in=0, joins=()):
    config   = read_config(case_dir / "config.txt")
    rows     = read_lanes(case_dir / "lanes.txt")
    expected = read_expected(case_dir / "expected.txt", config["events"])
    rows     = [[IDLE_FIELD] * 24 for _ in range(lead_in)] + rows
    config["preamble"] += lead_in
    config["resets"] = [(domain, symbol + lead_in) for domain, symbol in config["resets"]]
    preamble, events = config["preamble"], config["events"]
    if len(rows) < preamble + SYMBOLS_PER_EVENT * events:
        raise CaseError(f"{case_dir}: lanes.txt ends before the last event")

    work.mkdir(parents=True, exist_ok=True)
    with open(work / "lanes.mem", "w") as out:
        for row in rows:
            out.write("".join(f"{value:03x}" for value in reversed(row)) + "\n")

    first = 0
    with open(work / "events.mem", "w") as table, open(work / "expected.mem", "w") as words:
        for k in range(events):
            ignore = 1 if k in config["ignore"] else 0
            table.write(f"{ignore:01x}{len(expected[k]):03x}{first:08x}\n")
            for word in expected[k]:
                words.write(f"{word:016x}\n")
            first += len(expected[k])

    # The reference SOF of a source is that of its earliest lane, the one the
    # offset register counts from.
    with open(work / "sof.mem", "w") as out:
        for k in range(events):
            start = preamble + SYMBOLS_PER_EVENT * k
            found = []
            for source in range(8):
                lanes = []
                for lane in range(3):
                    column = 3 * source + lane
                    times = [n for n in range(start, min(start + REFERENCE_WINDOW, len(rows)))
                             if rows[n][column] & 0x7FF == SOF]
                    lanes.append(times[0] if times else None)
                found.append(min(lanes) if None not in lanes else 0xFFFFFFFF)
            out.write("".join(f"{symbol:08x}" for symbol in reversed(found)) + "\n")

    setup = []
    for source, cycles in sorted(config["offsets"].items()):
        setup.append((SETUP_KIND["offset"], source, cycles))
    if config["threshold"] is not None:
        setup.append((SETUP_KIND["threshold"], 0, config["threshold"]))
    for bank, path in sorted(config["weights"].items()):
        for entry, value in enumerate(read_bank(path)):
            setup.append((SETUP_KIND["weight"], bank << 10 | entry, value))
    # An activation runs ahead of a block write timed for the same event. A
    # refused activation is issued halfway through the block write of its
    # bank, so it belongs to that write.
    actions = []
    refused = []
    for bank, k, status in config["activations"]:
        if not 0 <= bank <= 1:
            raise CaseError(f"{case_dir}: activation of bank {bank}")
        if status == "refused":
            refused.append((bank, k))
        elif k <= 0:
            setup.append((SETUP_KIND["activate"], 0, bank))
        else:
            actions.append((mid_period(preamble, k), 0, ACTION_KIND["activate"], k << 8 | bank))
    if len(config["writes"]) > MAX_WRITES:
        raise CaseError(f"{case_dir}: more than {MAX_WRITES} block writes")
    images = []
    for index, (bank, path, k, status) in enumerate(config["writes"]):
        if not 0 <= bank <= 1:
            raise CaseError(f"{case_dir}: block write to bank {bank}")
        inside = (bank, k) in refused
        if inside:
            refused.remove((bank, k))
        images += read_bank(path)
        argument = k << 8 | index << 4 | int(inside) << 2 | WRITE_STATUS[status] << 1 | bank
        actions.append((mid_period(preamble, k), 1, ACTION_KIND["write"], argument))
    if refused:
        bank, k = refused[0]
        raise CaseError(f"{case_dir}: refused activation of bank {bank} for event {k} has no block "
                        f"write of that bank for the same event")
    if config["enable"] is not None:
        setup.append((SETUP_KIND["enable"], 0, config["enable"]))
    for domain, symbol in config["resets"]:
        actions.append((symbol, 0, ACTION_KIND["reset"] + DOMAINS[domain], 0))
    # Every source may take 100 us to relock after the reference returns.
    changes = []
    if reference:
        event, within, down = reference
        loss = preamble + SYMBOLS_PER_EVENT * event + within
        changes = [(loss, False), (loss + down, True)]
        for k in range(events):
            start = preamble + SYMBOLS_PER_EVENT * k
            if loss + down <= start < loss + down + RELOCK_SYMBOLS and k not in config["ignore"]:
                raise CaseError(f"{case_dir}: event {k} has its t0 within the relock time of 100 us "
                                f"after the reference returns, but is compared")
    for symbol, on in changes:
        actions.append((symbol, 0, ACTION_KIND["reference"], int(on)))
        in_flight = symbol - SYMBOLS_PER_EVENT * 7
        for k in range(events):
            start = preamble + SYMBOLS_PER_EVENT * k
            if in_flight <= start <= symbol and k not in config["ignore"]:
                raise CaseError(f"{case_dir}: event {k} meets the reference change at symbol "
                                f"{symbol} but is compared")

    # A joining source holds its lanes up to the t0 of its join event and
    # starts a frame in that period. TIMEBASE_VALID is read 8 symbols ahead.
    for source, k in joins:
        start = preamble + SYMBOLS_PER_EVENT * k
        if not (0 <= source < 8 and 0 < k < events):
            raise CaseError(f"{case_dir}: join of source {source} at event {k}")
        held = all(rows[start - 1][3 * source + lane] & HOLD_FIELD for lane in range(3))
        sends = any(rows[n][3 * source] & 0x7FF == SOF
                    for n in range(start, min(start + REFERENCE_WINDOW, len(rows))))
        if not (held and sends):
            raise CaseError(f"{case_dir}: source {source} does not hold its lanes up to event {k} "
                            f"and send from it")
        actions.append((start - JOIN_LEAD, 0, ACTION_KIND["join"], k << 8 | source))
    actions.sort(key=lambda action: action[:2])

    with open(work / "setup.mem", "w") as out:
        for kind, index, value in setup:
            out.write(f"{kind:02x}{index:06x}{value:08x}\n")
    with open(work / "actions.mem", "w") as out:
        for symbol, _, kind, argument in actions:
            out.write(f"{kind:02x}{argument:06x}{symbol:08x}\n")
    with open(work / "writes.mem", "w") as out:
        for value in images:
            out.write(f"{value:02x}\n")

    return [f"+case={work}", f"+symbols={len(rows)}", f"+events={events}", f"+preamble={preamble}",
            f"+words={first}", f"+setup={len(setup)}", f"+actions={len(actions)}",
            f"+writes={len(config['writes'])}"]


def mid_period(preamble, k):
    return preamble + SYMBOLS_PER_EVENT * (k - 1) + SYMBOLS_PER_EVENT // 2


# ============================================================================
# Builds
# ============================================================================
def design_sources(design):
    # rtl/files.f is taken once it names the top level, every source otherwise.
    listed = design / "rtl" / "files.f"
    if listed.is_file() and "rtl/rouen_top.sv" in listed.read_text():
        lines = [line.split("#", 1)[0].strip() for line in listed.read_text().splitlines()]
        files = [design / line for line in lines if line]
        return files + sorted((design / "sim" / "ecp5").glob("*.v"))
    files = sorted((design / "rtl").rglob("*.sv")) + sorted((design / "rtl").rglob("*.v"))
    files += sorted((design / "sim" / "ecp5").glob("*.sv")) + sorted((design / "sim" / "ecp5").glob("*.v"))
    packages = [f for f in files if f.name.endswith("_pkg.sv")]
    packages.sort(key=lambda f: f.name != "rouen_pkg.sv")
    return packages + [f for f in files if f not in packages]


# A netlist runs on the cell models of the installed yosys, and on the
# project's models of the primitives that yosys leaves as black boxes. The
# block RAM and the multiplier have no model in either, so tb/netlist has them.
NETLIST_MODELS = ["EHXPLLL", "DELAYF", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "ECLKSYNCB",
                  "CLKDIVF"]


def netlist_sources(netlist):
    found = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    library = Path(found.stdout.strip()) / "ecp5"
    # cells_sim.v only adds a black box of the block RAM to these two
    cells = [library / "common_sim.vh", library / "ccu2c_sim.vh", library.parent / "simcells.v"]
    missing = [str(path) for path in cells if not path.is_file()]
    if found.returncode != 0 or missing:
        raise FileNotFoundError(f"no yosys cell library at {' '.join(missing) or library}")
    if not netlist.is_file():
        raise FileNotFoundError(f"no netlist at {netlist}")
    files = [ROOT / "tb" / "netlist" / "rouen_top.sv", netlist] + cells + [
             ROOT / "tb" / "netlist" / "DP16KD.v", ROOT / "tb" / "netlist" / "MULT18X18D.v"]
    return files + [ROOT / "sim" / "ecp5" / f"{name}.v" for name in NETLIST_MODELS], library


def testbench_sources(loopback):
    files = [COMMON / "tb_line_code_pkg.sv"]
    if loopback:
        files.append(TB / "tb_loopback.sv")
    return files + [TB / "tb_top.sv"]


def run_command(command, log, timeout):
    with open(log, "w") as out:
        out.write(" ".join(str(c) for c in command) + "\n")
        out.flush()
        try:
            result = subprocess.run([str(c) for c in command], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# The probes into the core are built apart, so that a renamed core signal
# fails the tests that read it and leaves the others running.
def build(simulator, loopback, design=ROOT, coverage=False, probes=False, netlist=None):
    name = f"{simulator}_loopback" if loopback else simulator
    if probes:
        name = f"{simulator}_probes"
    if coverage:
        name = f"{simulator}_coverage"
    if netlist:
        name = f"{simulator}_netlist"
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    sources = ([] if loopback else design_sources(design)) + testbench_sources(loopback)
    defines = ["TB_LOOPBACK"] if loopback else []
    defines += ["TB_PROBES"] if probes or coverage else []
    includes = []
    if netlist:
        try:
            design_files, library = netlist_sources(netlist)
        except FileNotFoundError as failure:
            print(f"build {name}: FAILED, {failure}")
            return None
        sources = design_files + testbench_sources(False)
        includes = [library]
        defines += ["NO_INCLUDES", "TB_NETLIST"]
    log = folder / "build.log"
    started = time.time()
    # The netlist model is about 120 MB of C++, which builds in reasonable
    # time only without optimization and on more jobs.
    jobs, optimize = "2", "OPT_FAST=-O2 OPT_SLOW=-O1"
    if netlist:
        jobs, optimize = os.environ.get("NETLIST_JOBS", "3"), "OPT_FAST=-O0 OPT_SLOW=-O0"
    if simulator == "verilator":
        binary = folder / "obj" / "tb_top"
        command = ["verilator", "--binary", "--timing", "-O2", "--top-module", "tb_top",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   f"-I{TB}", f"-I{COMMON}", "-Mdir", folder / "obj", "-j", jobs, "-o", "tb_top",
                   *[f"-I{path}" for path in includes],
                   "-MAKEFLAGS", optimize]
        command += ["-Werror-MODDUP"] if netlist else []
        command += ["--coverage-line"] if coverage else []
        command += sorted((design / "sim" / "ecp5").glob("*.vlt"))
        command += [f"+define+{d}" for d in defines] + sources
        run = [binary]
    else:
        binary = folder / "tb_top.vvp"
        command = ["iverilog", "-g2012", "-s", "tb_top", f"-I{TB}", f"-I{COMMON}", "-o", binary]
        command += [f"-I{path}" for path in includes]
        command += [f"-D{d}" for d in defines] + sources
        run = ["vvp", "-n", binary]
    code = run_command(command, log, 3600)
    elapsed = time.time() - started
    if code != 0 or not binary.exists():
        tail = "".join(log.read_text().splitlines(True)[-30:])
        print(f"build {name}: FAILED after {elapsed:.0f} s, see {log}\n{tail}")
        return None
    print(f"build {name}: {elapsed:.0f} s")
    return run


def run_line_code_check(simulator):
    folder = BUILD / f"{simulator}_line_code"
    folder.mkdir(parents=True, exist_ok=True)
    sources = [COMMON / "tb_line_code_pkg.sv", COMMON / "tb_line_code_check.sv"]
    if simulator == "verilator":
        build_command = ["verilator", "--binary", "--timing", "--top-module", "tb_line_code_check",
                         "-Wno-fatal", "-Wno-lint", "-Mdir", folder / "obj", "-o", "check"] + sources
        run = [folder / "obj" / "check"]
    else:
        build_command = ["iverilog", "-g2012", "-s", "tb_line_code_check", "-o",
                         folder / "check.vvp"] + sources
        run = ["vvp", "-n", folder / "check.vvp"]
    started = time.time()
    log = folder / "run.log"
    if run_command(build_command, folder / "build.log", 600) != 0 or run_command(run, log, 600) != 0:
        print(f"test tb_line_code: FAILED, see {folder}")
        return 0, 1
    found = re.findall(r"^tb_line_code_check: (\d+) passed, (\d+) failed$", log.read_text(), re.M)
    if not found:
        print(f"test tb_line_code: FAILED, no summary in {log}")
        return 0, 1
    passed, failed = (int(v) for v in found[-1])
    print(f"test tb_line_code: {'passed' if failed == 0 else 'FAILED'}, {passed} passed, "
          f"{failed} failed, {time.time() - started:.0f} s")
    return passed, failed


# ============================================================================
# Runs
# ============================================================================
SUMMARY = re.compile(r"^tb_top: (\d+) passed, (\d+) failed$", re.M)


def run_test(name, test, simulator, runner, timeout, extra, cases, coverage=False):
    if runner is None:
        print(f"test {name}: FAILED, its build failed")
        return 0, 1
    if test.get("probes"):
        extra = extra + ["+builder_probe"]
    folder = BUILD / simulator / name
    case_dir = cases / test["case"]
    started = time.time()
    try:
        plusargs = prepare(case_dir, folder, test.get("reference"), test.get("lead_in", 0),
                           test.get("joins", ()))
    except CaseError as error:
        print(f"test {name}: FAILED, case cannot run: {error}")
        return 0, 1
    log = folder / "run.log"

    # Coverage data of an earlier run must not stand in for this one.
    counts = folder / "coverage.dat"
    if coverage:
        counts.unlink(missing_ok=True)
        extra = extra + [f"+verilator+coverage+file+{counts}"]
    code = run_command(runner + plusargs + RUN_PLUSARGS + test.get("plusargs", []) + extra, log,
                       timeout)
    elapsed = time.time() - started
    text = log.read_text()
    found = SUMMARY.findall(text)

    if code is None:
        print(f"test {name}: FAILED, timed out after {timeout} s, see {log}")
        return 0, 1
    if not found:
        tail = "".join(text.splitlines(True)[-20:])
        print(f"test {name}: FAILED, no summary (exit {code}), see {log}\n{tail}")
        return 0, 1
    if coverage and (not counts.is_file() or counts.stat().st_size == 0):
        print(f"test {name}: FAILED, no coverage data written to {counts}")
        return 0, 1

    passed, failed = (int(v) for v in found[-1])
    failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    if "must_fail" in test:
        patterns = test["must_fail"] + (test.get("must_fail_four_state", [])
                                        if simulator.startswith("icarus") else [])
        missed = [p for p in patterns if not any(re.search(p, f) for f in failures)]
        for pattern in missed:
            print(f"test {name}: planted fault '{pattern}' not reported")
        ok = not missed
        print(f"test {name}: {'passed' if ok else 'FAILED'}, {failed} failures reported for "
              f"{len(patterns)} planted faults, {elapsed:.0f} s")
        return (1, 0) if ok else (0, 1)

    notes = [line for line in text.splitlines() if line.startswith("tb_top:") and
             re.search(r"latency over|relock|busy status|slack from|first access|resumes|"
                       r"block write|refused|builder|link status|joins at|running disparity", line)]
    for line in notes:
        print(f"  {line}")
    for line in failures[:12]:
        print(f"  {line}")
    if len(failures) > 12:
        print(f"  ... {len(failures) - 12} more in {log}")
    status = "passed" if failed == 0 and code == 0 else "FAILED"
    print(f"test {name}: {status}, {passed} passed, {failed} failed, {elapsed:.0f} s")
    return passed, failed + (1 if code != 0 and failed == 0 else 0)


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="top-level testbench runner")
    parser.add_argument("tests", nargs="*", help="test names (default: all)")
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--short", action="store_true", help="the short four-state set")
    parser.add_argument("--self", dest="self_check", action="store_true",
                        help="check the testbench on its loopback stand-in")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg")
    parser.add_argument("--cases", type=Path, default=CASES, help="case folder")
    parser.add_argument("--design", type=Path, default=ROOT,
                        help="folder holding the rtl/ and sim/ecp5/ to test")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--known-misses", type=Path,
                        help="file of tests that are expected to fail, one name and its reason a line")
    parser.add_argument("--coverage", action="store_true",
                        help="separate Verilator build with line coverage, coverage.dat for each test")
    parser.add_argument("--build", type=Path, default=BUILD, help="folder for builds and runs")
    parser.add_argument("--netlist", type=Path,
                        help="Verilog netlist of tb/netlist/write_netlist.sh in place of the RTL")
    args = parser.parse_args()
    if args.coverage and (args.sim != "verilator" or args.self_check):
        print("--coverage needs the Verilator build of the design")
        return 2
    if args.netlist and (args.coverage or args.self_check):
        print("--netlist runs the design's tests only, without coverage")
        return 2
    netlist = args.netlist.resolve() if args.netlist else None
    BUILD = args.build.absolute()
    known = {}
    if args.known_misses:
        for line in args.known_misses.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                known[name] = reason.strip()

    table = SELF_TESTS if args.self_check else TESTS
    if args.list:
        print("\n".join(list(TESTS) + list(SELF_TESTS)))
        return 0
    names = args.tests or (SHORT_TESTS if args.short else list(table))
    unknown = [n for n in names if n not in table]
    if unknown:
        print(f"unknown tests: {' '.join(unknown)}")
        return 2

    started = time.time()
    needs_probes = [n for n in names if table[n].get("probes")]
    plain = [n for n in names if n not in needs_probes]
    runner = probe_runner = None
    if needs_probes and netlist:
        print(f"tests that probe the core cannot run on a netlist: {' '.join(needs_probes)}")
        return 2
    if plain or args.coverage or args.self_check:
        runner = build(args.sim, args.self_check, args.design.resolve(), args.coverage,
                       netlist=netlist)
    if needs_probes and not args.coverage and not args.self_check:
        probe_runner = build(args.sim, False, args.design.resolve(), probes=True)
    else:
        probe_runner = runner
    if runner is None and probe_runner is None:
        print(f"0 passed, {len(names)} failed")
        return 1

    simulator = f"{args.sim}_loopback" if args.self_check else args.sim
    if args.coverage:
        simulator = f"{args.sim}_coverage"
    total_passed = total_failed = 0
    if args.self_check and not args.tests:
        total_passed, total_failed = run_line_code_check(args.sim)
    misses = []
    for name in names:
        passed, failed = run_test(name, table[name], simulator,
                                  probe_runner if name in needs_probes else runner, args.timeout,
                                  args.plusarg, args.cases.resolve(), args.coverage)
        # A listed test must still run to its summary, so a failed build, a
        # crash or a timeout is never taken as the known miss.
        if name in known and failed and passed > 0:
            misses.append(name)
            total_passed += passed
            continue
        if name in known and not failed:
            print(f"test {name}: listed as a known miss but passed, the list must be updated")
            failed = 1
        total_passed += passed
        total_failed += failed
    for name in misses:
        print(f"known miss {name}: {known[name]}")
    print(f"wall time {time.time() - started:.0f} s")
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
