#!/usr/bin/env python3
"""Draw the placement of a routed design as a small PNG, one colour per top-level unit."""
import argparse
import json
import re
import struct
import sys
import zlib

# unit prefix of the cell name -> colour
UNITS = [
    ("g_pass[0]", (230, 80, 60)),
    ("g_pass[1]", (240, 160, 40)),
    ("g_pass[2]", (200, 200, 40)),
    ("front", (60, 160, 230)),
    ("link", (60, 200, 120)),
    ("control", (170, 110, 220)),
    ("monitor", (120, 120, 120)),
    ("output", (240, 120, 200)),
    ("commit", (240, 120, 200)),
    ("dac", (240, 120, 200)),
]
OTHER = (90, 90, 90)
BACKGROUND = (20, 20, 24)


def png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("out")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.routed))
    module = next(iter(design["modules"].values()))
    points = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        colour = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
        points.append((int(m.group(1)), int(m.group(2)), colour))
    if not points:
        sys.exit("placement_png: no placed cells in the netlist")

    cols = max(p[0] for p in points) + 1
    rows = max(p[1] for p in points) + 1
    s = args.scale
    image = [[BACKGROUND[i % 3] for i in range(cols * s * 3)] for _ in range(rows * s)]
    for x, y, colour in points:
        for dy in range(s):
            row = image[y * s + dy]
            for dx in range(s):
                base = (x * s + dx) * 3
                row[base:base + 3] = colour
    png(args.out, cols * s, rows * s, image)
    print(f"placement_png: {len(points)} cells on a {cols} x {rows} grid -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
