#!/usr/bin/env python3
# ============================================================================
# run.py : builds and runs the host port unit test
# ============================================================================

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
COMMON = ROOT / "tb" / "common"
BUILD = ROOT / "build" / "host" / "unit"

RTL = [
    "rtl/rouen_pkg.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_pulse.sv",
    "rtl/common/async_fifo.sv",
    "rtl/clocking/reset_sync.sv",
    "rtl/host/host_pkg.sv",
    "rtl/host/rgmii_rx.sv",
    "rtl/host/rgmii_tx.sv",
    "rtl/host/mac_rx.sv",
    "rtl/host/mac_tx.sv",
    "rtl/host/packet_filter.sv",
    "rtl/host/port_counters.sv",
    "rtl/host/host_protocol.sv",
    "rtl/host/register_port.sv",
    "rtl/host/event_count.sv",
    "rtl/host/host_bridge.sv",
    "rtl/host/mdio_master.sv",
    "rtl/host/registers.sv",
]
MODELS = ["sim/ecp5/DELAYF.v", "sim/ecp5/IDDRX1F.v", "sim/ecp5/ODDRX1F.v"]
TOP = "tb_host"
TIME_LIMIT = 600

# ============================================================================
# Planted faults
# ============================================================================
# name -> (file, original text, replacement)
PLANTS = {
    "receive_error_ignored": (
        "rtl/host/mac_rx.sv",
        "damaged <= damaged || rx_error || !push_ready;",
        "damaged <= damaged || !push_ready;"),
    "udp_length_once": (
        "rtl/host/packet_filter.sv",
        "(position == 11'd39) ? {word[14:0], word[15]} : word",
        "word"),
    "port_at_fixed_offset": (
        "rtl/host/packet_filter.sv",
        "port_last  <= {5'({1'b0, byte_data[3:0]} + 5'd4), 2'b01};",
        "port_last  <= 7'd37;"),
    "no_stop_after_failure": (
        "rtl/host/register_port.sv",
        "assign stop_now = !first && (stopped || failed);",
        "assign stop_now = 1'b0;"),
    "stop_one_access_late": (
        "rtl/host/register_port.sv",
        "assign stop_now = !first && (stopped || failed);",
        "assign stop_now = !first && stopped;"),
    "ip_length_term": (
        "rtl/host/host_protocol.sv",
        "        ip_finish_term  <= total_length;",
        "        ip_finish_term  <= udp_length;"),
    "short_padding": (
        "rtl/host/mac_tx.sv",
        "padding <= padding || (count == data_last);",
        "padding <= padding || (count == data_last + 1'b1);"),
    "clear_bit": (
        "rtl/host/host_protocol.sv",
        "push_address == CONTROL && push_data[8]",
        "push_address == CONTROL && push_data[9]"),
    "activation_during_write": (
        "rtl/host/registers.sv",
        "          else if (reg_write && bank_writing[reg_wdata[0]]) status = STATUS_BUSY;\n",
        ""),
    "mdio_write_while_busy": (
        "rtl/host/registers.sv",
        "            if (reg_write && mdio_busy) status = STATUS_BUSY;\n            else mdio_write",
        "            mdio_write"),
    "counter_entry_skipped": (
        "rtl/host/registers.sv",
        "assign visit_next   = zeroing ? 32'd0 : visit_total",
        "assign visit_next   = zeroing ? 32'd0 : (visit == 5'd3) ? visit_total : visit_total"),
    "one_event_per_visit": (
        "rtl/host/registers.sv",
        "visit_total + 32'(4'(visit_binary - visit_last));",
        "visit_total + 32'(visit_binary != visit_last);"),
    "reads_without_baseline": (
        "rtl/host/registers.sv",
        ": total[read_entry] - baseline[read_entry];",
        ": total[read_entry];"),
    "counts_reset_by_host": (
        "rtl/host/registers.sv",
        "    if (reg_power_rst) begin\n      visit   <= '0;",
        "    if (reg_power_rst || reg_rst) begin\n      visit   <= '0;"),
    "write_over_at_push": (
        "rtl/host/registers.sv",
        "end else if (queued[b] == 5'd0 || queued[b] > 5'd16) begin",
        "end else begin"),
    "nibble_order": (
        "rtl/host/rgmii_tx.sv",
        "      .D0   (tx_data[i]),\n      .D1   (tx_data[i + 4]),",
        "      .D0   (tx_data[i + 4]),\n      .D1   (tx_data[i]),"),
}


def plant(name, folder):
    path, original, replacement = PLANTS[name]
    text = (ROOT / path).read_text()
    if text.count(original) != 1:
        raise SystemExit(f"plant {name}: text not found once in {path}")
    target = folder / path
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(original, replacement))
    return {path: target}


def sources(replaced):
    files = [replaced.get(f, ROOT / f) for f in MODELS + RTL]
    return [str(f) for f in files] + [str(HERE / f"{TOP}.sv")]


def build(simulator, folder, replaced):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "build.log"
    if simulator == "icarus":
        image = folder / f"{TOP}.vvp"
        command = ["iverilog", "-g2012", "-I", str(COMMON), "-o", str(image), "-s", TOP] + sources(replaced)
        run = ["vvp", "-n", str(image)]
    else:
        objects = folder / "obj"
        command = ["verilator", "--binary", "--timing", "-O2", "--timescale", "1ps/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--top-module", TOP,
                   "-I" + str(COMMON), "--Mdir", str(objects), "-o", TOP,
                   str(ROOT / "sim/ecp5/models.vlt")] + sources(replaced)
        run = [str(objects / TOP)]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        raise SystemExit(f"build failed, see {log.relative_to(ROOT)}")
    return run


def simulate(executable, folder, arguments):
    log = folder / "run.log"
    try:
        result = subprocess.run(executable + arguments, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT)
        output = result.stdout
    except subprocess.TimeoutExpired:
        output = "timeout\n"
    log.write_text(output)
    passed = any(line.startswith("PASS ") for line in output.splitlines())
    return passed, log


def lint():
    """Verilator -Wall, Icarus and read_slang on host_bridge; any message fails."""
    files = [str(ROOT / f) for f in RTL
             if f not in ("rtl/host/registers.sv", "rtl/host/mdio_master.sv", "rtl/rouen_pkg.sv")]
    models = [str(ROOT / f) for f in MODELS]
    library = subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE,
                             text=True, check=True).stdout.strip() + "/ecp5/cells_bb.v"
    commands = [
        ["verilator", "--lint-only", "-Wall", "--timing", str(HERE / "host.vlt")] + models + files +
        ["--top-module", "host_bridge"],
        ["iverilog", "-g2012", "-o", "/dev/null", "-s", "host_bridge"] + models + files,
        ["yosys", "-q", "-p",
         f"read_slang --empty-blackboxes {library} " + " ".join(files) + " --top host_bridge"],
    ]
    clean = True
    for command in commands:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        messages = [line for line in result.stdout.splitlines() if not line.startswith("- V")]
        ok = result.returncode == 0 and not messages
        if not ok:
            clean = False
            print("\n".join(messages))
        print(f"{'PASS' if ok else 'FAIL'} lint {command[0]}")
    return 0 if clean else 1


def main():
    parser = argparse.ArgumentParser(description="host port unit test")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run on a copy with this fault")
    parser.add_argument("--all-plants", action="store_true", help="run every fault, each must be caught")
    parser.add_argument("--lint", action="store_true", help="lint the RTL only")
    parser.add_argument("--phy-slow", action="store_true", help="PHY clock below host_clk")
    arguments = parser.parse_args()

    if arguments.lint:
        return lint()

    extra = ["+phy_slow"] if arguments.phy_slow else []
    names = sorted(PLANTS) if arguments.all_plants else [arguments.plant] if arguments.plant else [None]
    status = 0
    for name in names:
        if name:
            folder = BUILD / arguments.simulator / f"plant_{name}"
            if folder.exists():
                shutil.rmtree(folder)
            replaced = plant(name, folder)
        else:
            folder = BUILD / arguments.simulator
            replaced = {}
        passed, log = simulate(build(arguments.simulator, folder, replaced), folder, extra)
        if name is None:
            print(f"{'PASS' if passed else 'FAIL'} host  ({log.relative_to(ROOT)})")
            status |= 0 if passed else 1
        else:
            print(f"fault {name} {'NOT caught' if passed else 'caught'}  ({log.relative_to(ROOT)})")
            status |= 1 if passed else 0
    return status


if __name__ == "__main__":
    sys.exit(main())
