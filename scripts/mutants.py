#!/usr/bin/env python3
# ============================================================================
# mutants.py : draw, plant and check seeded design faults
# ============================================================================

import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT  = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
BUILD = ROOT / "build" / "mutants"
COPY  = ["Makefile", "rtl", "sim", "tb", "constraints", "scripts", "model", "tests", "flow"]

# ============================================================================
# Operators
# ============================================================================
# Each operator rewrites one occurrence of its pattern on the chosen line.
OPERATORS = {
    "eq-to-ne":      (r"==",                  "!="),
    "ne-to-eq":      (r"!=",                  "=="),
    "and-to-or":     (r"&&",                  "||"),
    "or-to-and":     (r"\|\|",                "&&"),
    "plus-to-minus": (r" \+ ",                " - "),
    "minus-to-plus": (r" - ",                 " + "),
    "constant-up":   (r"(?<![\w'.])(\d+)(?![\w'.])", lambda m: str(int(m.group(1)) + 1)),
    "iotype-cmos":   (r"IO_TYPE=LVDS",        "IO_TYPE=LVCMOS25"),
    "frequency-low": (r"FREQUENCY PORT \"(\w+)\" ([\d.]+) MHZ",
                      lambda m: f'FREQUENCY PORT "{m.group(1)}" {float(m.group(2)) * 0.8:g} MHZ'),
    "global-clocks-off": (r"--placer static", "--placer static --no-promote-globals"),
}
DECLARATION = re.compile(r"(input|output|inout|logic|wire|reg|bit|int|parameter|localparam|typedef|"
                         r"module|genvar|import|package|function|task)\b")
RTL_OPERATORS = ["eq-to-ne", "ne-to-eq", "and-to-or", "or-to-and", "plus-to-minus", "minus-to-plus",
                 "constant-up"]
LPF_OPERATORS = ["iotype-cmos", "frequency-low"]
CHECKS = {
    "rtl": "python3 tb/top/run.py --known-misses tb/top/known_misses.txt && python3 tb/top/run.py --sim icarus --short",
    "lpf": "python3 scripts/check_pins.py && python3 scripts/check_clocks.py",
    "handoff": "sh flow/handoff.sh build/handoff",
}
# A failure counts as a catch only with the check's own verdict in the log,
# because a tool that stops on the fault would fail the run just as well.
VERDICTS = {
    "handoff": r"^check_crossings: \d+ faults$",
}


def read_table():
    rows = []
    for line in TABLE.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"mutants: malformed row: {line}")
        rows.append(dict(zip(["id", "file", "operator", "occurrence", "check", "status", "anchor"], fields)))
    return rows


def apply(text, row):
    """Text with the row's fault planted, or an error naming why it cannot be."""
    pattern, replacement = OPERATORS[row["operator"]]
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise ValueError(f"anchor found {len(hits)} times")
    index = hits[0]
    matches = list(re.finditer(pattern, lines[index]))
    occurrence = int(row["occurrence"])
    if occurrence >= len(matches):
        raise ValueError("operator no longer applies to the anchor line")
    match = matches[occurrence]
    new = replacement(match) if callable(replacement) else replacement
    lines[index] = lines[index][:match.start()] + new + lines[index][match.end():]
    return "\n".join(lines)


# ============================================================================
# Draw
# ============================================================================
def candidates(path, operators):
    found = []
    for line in path.read_text().split("\n"):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")) or DECLARATION.match(stripped):
            continue
        for operator in operators:
            for occurrence, _ in enumerate(re.finditer(OPERATORS[operator][0], line)):
                found.append((stripped, operator, occurrence))
    unique = {}
    for stripped, operator, occurrence in found:
        unique.setdefault((stripped, operator, occurrence), 0)
        unique[(stripped, operator, occurrence)] += 1
    lines = [s for s in (l.strip() for l in path.read_text().split("\n"))]
    return [key for key in unique if lines.count(key[0]) == 1]


def draw(seed, rtl_count, lpf_count):
    generator = random.Random(seed)
    rows = read_table() if TABLE.exists() else []
    next_id = 1 + max((int(r["id"][1:]) for r in rows), default=0)
    files = [ROOT / line.split("#")[0].strip() for line in (ROOT / "rtl" / "files.f").read_text().splitlines()
             if line.split("#")[0].strip() and "pkg" not in line]
    new_rows = []
    for kind, count, pool, operators in (("rtl", rtl_count, files, RTL_OPERATORS),
                                         ("lpf", lpf_count, [ROOT / "constraints" / "rouen.lpf"], LPF_OPERATORS)):
        drawn = 0
        while drawn < count:
            path = generator.choice(pool)
            choices = candidates(path, operators)
            if not choices:
                continue
            drawn += 1
            anchor, operator, occurrence = generator.choice(choices)
            new_rows.append([f"M{next_id}", str(path.relative_to(ROOT)), operator, str(occurrence),
                             kind, "live", anchor])
            next_id += 1
    with TABLE.open("a") as handle:
        for row in new_rows:
            handle.write("\t".join(row) + "\n")
    for row in new_rows:
        print("\t".join(row))


# ============================================================================
# Check
# ============================================================================
def check(selected):
    rows = [r for r in read_table() if r["status"] == "live" and (not selected or r["id"] in selected)]
    if not rows:
        sys.exit("mutants: no live row to check")
    caught, missed = 0, []
    for row in rows:
        folder = BUILD / row["id"]
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for name in COPY:
            source = ROOT / name
            if source.is_dir():
                shutil.copytree(source, folder / name, ignore=shutil.ignore_patterns("__pycache__"))
            elif source.exists():
                shutil.copy2(source, folder / name)
        (folder / "build").mkdir()
        target = folder / row["file"]
        try:
            target.write_text(apply(target.read_text(), row))
        except ValueError as error:
            sys.exit(f"mutants: {row['id']} cannot be planted: {error}")
        result = subprocess.run(CHECKS[row["check"]], shell=True, cwd=folder,
                                capture_output=True, text=True)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        if re.search(r"^build \w+: failed|does not elaborate|syntax error", result.stdout + result.stderr, re.M):
            sys.exit(f"mutants: {row['id']} does not build, so its row leaves the table")
        wanted = VERDICTS.get(row["check"])
        if result.returncode != 0 and wanted and not re.search(wanted, result.stdout + result.stderr, re.M):
            sys.exit(f"mutants: {row['id']} failed without a verdict of its check, see {folder / 'check.log'}")
        verdict = "caught" if result.returncode != 0 else "MISSED"
        print(f"mutants: {row['id']} {row['file']} {row['operator']}: {verdict}", flush=True)
        if result.returncode != 0:
            caught += 1
        else:
            missed.append(row["id"])
    print(f"mutants: {caught} passed, {len(missed)} failed")
    if missed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=2)
    drawing.add_argument("--lpf", type=int, default=1)
    checking = commands.add_parser("check")
    checking.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.seed, args.rtl, args.lpf)
    else:
        check(args.ids)


if __name__ == "__main__":
    main()
