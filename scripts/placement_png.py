#!/usr/bin/env python3
# ============================================================================
# placement_png.py : draw a placed design as a small PNG
# ============================================================================

import argparse
import json
import re
import struct
import zlib

# ============================================================================
# Colours by top-level block
# ============================================================================
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0),
]
BACKGROUND = (24, 24, 24)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def block_of(name, depth, split):
    parts = re.split(r"\.(?![^\[]*\])", name.lstrip("\\"))
    depth = split.get(parts[0], depth)
    return ".".join(parts[:depth]) if len(parts) > depth else "top"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum((pixels[y][x] for x in range(width)), ()))
                   for y in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--split", action="append", default=["lanes:3"],
                        help="INSTANCE:DEPTH, a deeper grouping under one top-level instance")
    args = parser.parse_args()

    split = {item.split(":")[0]: int(item.split(":")[1]) for item in args.split}
    design = json.load(open(args.routed_json))
    module = next(m for m in design["modules"].values() if m.get("cells"))
    placed = []
    for name, cell in module["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), block_of(name, args.depth, split)))
    if not placed:
        raise SystemExit("placement_png: no placed cells in the routed netlist")

    blocks = sorted({block for _, _, block in placed})
    colour = {block: PALETTE[i % len(PALETTE)] for i, block in enumerate(blocks)}
    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    width, height = columns * args.scale, rows * args.scale
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x, y, block in placed:
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                pixels[y * args.scale + dy][x * args.scale + dx] = colour[block]
    write_png(args.png, width, height, pixels)
    for block in blocks:
        print(f"{block:40s} rgb{colour[block]}")


if __name__ == "__main__":
    main()
