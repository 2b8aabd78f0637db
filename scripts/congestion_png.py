#!/usr/bin/env python3
# ============================================================================
# congestion_png.py : router2 congestion map of the device as a small PNG
# ============================================================================
# usage: congestion_png.py heat_congestion_by_coordinate_N.csv out.png
#
# Reads the congestion by coordinate that nextpnr-ecp5 writes with
# --router router2 --router2-heatmap, one row of the file per X and one
# column per Y, and draws each tile from black (no overused wire) to white
# (the most), with Y growing downwards as in the device.

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_png import write_png  # noqa: E402

SCALE = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heatmap")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.heatmap) as handle:
        rows = [row for row in csv.reader(handle)]
    try:
        grid = [[int(value) if value else 0 for value in row if value != ""] for row in rows]
    except ValueError as error:
        sys.exit(f"congestion_png: {args.heatmap}: {error}")
    if not grid or not any(grid):
        sys.exit(f"congestion_png: {args.heatmap}: no congestion figures")

    width = len(grid)
    height = max(len(row) for row in grid)
    peak = max(max(row) for row in grid if row) or 1
    pixels = []
    for y in range(height * SCALE):
        line = []
        for x in range(width * SCALE):
            column = grid[x // SCALE]
            value = column[y // SCALE] if y // SCALE < len(column) else 0
            level = int(255 * min(1.0, value / peak) ** 0.5)
            line.append((level, level, level))
        pixels.append(line)
    write_png(args.png, width * SCALE, height * SCALE, pixels)

    total = sum(sum(row) for row in grid)
    print(f"congestion_png: {width} by {height} tiles, {total} overused wire uses, peak {peak} in one tile")


if __name__ == "__main__":
    main()
