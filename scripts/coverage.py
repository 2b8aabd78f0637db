#!/usr/bin/env python3
# ============================================================================
# coverage.py : merged line coverage of the RTL from Verilator
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "coverage"

HEADER = "# SystemC::Coverage-3"
POINT  = re.compile(r"^C '(.*)' (\d+)$")


class CoverageError(Exception):
    pass


# ============================================================================
# Coverage data
# ============================================================================
def point_fields(name):
    # Keys and values are set apart by control characters 1 and 2.
    fields = {}
    for item in name.split("\x01")[1:]:
        key, separator, value = item.partition("\x02")
        if not separator:
            raise ValueError
        fields[key] = value
    return fields


def read_points(path):
    if not path.is_file():
        raise CoverageError(f"{path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[0].strip() != HEADER:
        raise CoverageError(f"{path}: not Verilator coverage data (no '{HEADER}' line)")
    points = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        found = POINT.match(line)
        try:
            if not found:
                raise ValueError
            fields = point_fields(found.group(1))
            if "f" not in fields or "t" not in fields:
                raise ValueError
        except ValueError:
            raise CoverageError(f"{path}:{number}: cannot read the coverage point") from None
        points.append((fields, int(found.group(2))))
    if not points:
        raise CoverageError(f"{path}: holds no coverage point")
    return points


def read_info(path):
    # Each line's count is the largest of the points that cover it.
    files = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(":")
        if key == "SF" and current is None:
            current = files.setdefault(value, {})
        elif key == "DA" and current is not None and re.fullmatch(r"\d+,\d+", value):
            line_number, count = (int(v) for v in value.split(","))
            current[line_number] = max(current.get(line_number, 0), count)
        elif key == "end_of_record" and current is not None:
            current = None
        elif key in ("TN", "BRDA", "BRF", "BRH", "LF", "LH"):
            pass
        else:
            raise CoverageError(f"{path}:{number}: cannot read '{line}'")
    if current is not None:
        raise CoverageError(f"{path}: last record is not closed")
    return files


def source_path(name):
    path = Path(name)
    return (path if path.is_absolute() else ROOT / path).resolve()


def shown(path, design):
    return str(path.relative_to(design)) if path.is_relative_to(design) else str(path)


# ============================================================================
# Merge
# ============================================================================
def merge(inputs, work, annotate):
    tool = shutil.which("verilator_coverage")
    if tool is None:
        raise CoverageError("verilator_coverage is not on the path")
    work.mkdir(parents=True, exist_ok=True)
    merged, info = work / "merged.dat", work / "merged.info"
    merged.unlink(missing_ok=True)
    info.unlink(missing_ok=True)

    command = [tool, "--write", merged, "--write-info", info]
    if annotate:
        command += ["--annotate", annotate, "--annotate-all", "--annotate-min", "1"]
    command += inputs
    result = subprocess.run([str(c) for c in command], capture_output=True, text=True)
    if result.returncode != 0 or not merged.is_file() or not info.is_file():
        raise CoverageError(f"verilator_coverage failed (exit {result.returncode})\n"
                            f"{result.stdout}{result.stderr}")
    return merged, info


# ============================================================================
# Summary
# ============================================================================
def listed_files(design):
    files_list = design / "rtl" / "files.f"
    if not files_list.is_file():
        raise CoverageError(f"{files_list} is missing")
    names = [line.split("#", 1)[0].strip() for line in files_list.read_text().splitlines()]
    return [(design / name).resolve() for name in names if name]


def summarise(merged, info, design):
    rtl = design / "rtl"
    listed = listed_files(design)
    lines = {}
    for name, counts in read_info(info).items():
        path = source_path(name)
        if path.is_relative_to(rtl) and counts:
            lines[path] = counts

    branches = {}
    for fields, count in read_points(merged):
        path = source_path(fields["f"])
        if fields["t"] == "branch" and path.is_relative_to(rtl):
            found, hit = branches.get(path, (0, 0))
            branches[path] = (found + 1, hit + (count > 0))

    if not lines:
        raise CoverageError(f"the coverage data holds no line of {rtl}")
    order = listed + sorted(set(lines) - set(listed))
    rows = []
    for path in order:
        if path in lines:
            counts = lines[path].values()
            rows.append((path, len(counts), sum(1 for c in counts if c > 0), *branches.get(path, (0, 0))))
    silent = [path for path in listed if path not in lines]
    return rows, silent


def percent(hit, found):
    return f"{100.0 * hit / found:6.1f}" if found else "     -"


def print_table(rows, silent, lowest, design):
    width = max(len(shown(path, design)) for path, *_ in rows) + 2
    print(f"{'file':<{width}}{'lines':>7}{'hit':>7}{'%':>7}{'branches':>10}{'hit':>7}{'%':>7}")
    for path, found, hit, branch_found, branch_hit in rows:
        print(f"{shown(path, design):<{width}}{found:>7}{hit:>7}{percent(hit, found):>7}"
              f"{branch_found:>10}{branch_hit:>7}{percent(branch_hit, branch_found):>7}")
    total_found, total_hit, branch_found, branch_hit = (sum(r[i] for r in rows) for i in range(1, 5))
    print(f"{'total':<{width}}{total_found:>7}{total_hit:>7}{percent(total_hit, total_found):>7}"
          f"{branch_found:>10}{branch_hit:>7}{percent(branch_hit, branch_found):>7}")
    if silent:
        names = " ".join(shown(path, design) for path in silent)
        print(f"without coverage points: {names}")

    if lowest:
        print(f"\nleast covered {lowest}")
        ranked = sorted(rows, key=lambda r: (r[2] / r[1], r[1]))[:lowest]
        for path, found, hit, _, _ in ranked:
            print(f"{shown(path, design):<{width}}{found - hit:>5} lines missed {percent(hit, found)} %")
    return total_hit, total_found


def main():
    parser = argparse.ArgumentParser(description="line coverage of the RTL from Verilator coverage data")
    parser.add_argument("inputs", nargs="+", type=Path, help="coverage.dat files of the runs")
    parser.add_argument("--threshold", type=float, default=90.0, help="lowest passing total, in percent")
    parser.add_argument("--design", type=Path, default=ROOT,
                        help="folder holding the rtl/ whose files are counted")
    parser.add_argument("--work", type=Path, default=BUILD, help="folder for the merged data")
    parser.add_argument("--annotate", type=Path, help="also write annotated sources to this folder")
    parser.add_argument("--lowest", type=int, default=10, help="least covered files to list")
    args = parser.parse_args()

    # Each run is read first, so a bad one is named before the merge.
    design = args.design.resolve()
    try:
        for path in args.inputs:
            read_points(path)
        merged, info = merge(args.inputs, args.work, args.annotate)
        rows, silent = summarise(merged, info, design)
    except CoverageError as error:
        print(f"coverage: FAILED, {error}")
        return 2

    print(f"{len(args.inputs)} runs merged into {merged}\n")
    hit, found = print_table(rows, silent, args.lowest, design)
    total = 100.0 * hit / found
    status = "passed" if total >= args.threshold else "FAILED"
    print(f"\nline coverage {total:.2f} % of {found} lines, threshold {args.threshold:g} %: {status}")
    return 0 if status == "passed" else 1


if __name__ == "__main__":
    sys.exit(main())
