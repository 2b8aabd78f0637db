#!/usr/bin/env python3
# ============================================================================
# check_capacity.py : packed utilization against the device
# ============================================================================

import re
import sys

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def main():
    log = open(sys.argv[1]).read()
    rows = [LINE.match(line) for line in log.splitlines()]
    rows = [(m.group(1), int(m.group(2)), int(m.group(3))) for m in rows if m]
    if not rows:
        sys.exit("check_capacity: no utilisation table in the packing log")
    over = [(name, used, total) for name, used, total in rows if used > total]
    for name, used, total in rows:
        if used:
            print(f"{name:20s} {used:8d} {total:8d} {used / total:7.1%}")
    if over:
        sys.exit("check_capacity: does not fit: "
                 + ", ".join(f"{name} {used}/{total}" for name, used, total in over))


if __name__ == "__main__":
    main()
