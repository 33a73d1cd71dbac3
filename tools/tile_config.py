#!/usr/bin/env python3
"""Settings that one tile of a routed configuration gives two values.

A logic tile has one clock and one set/reset mux per channel for its four
slices, so two flops of opposite clock edge or different set/reset use in one
tile leave the text configuration with the same setting written twice, once
per flop. ecppack packs it without complaint and the tile takes one of the
values, so the other flop runs on the wrong edge. nextpnr's placer does not
move cells fixed by the pre-place script, which is how this can happen.
"""
import argparse
import re
import sys


def conflicts(path):
    """(tile, setting, values) for every enum that a tile sets to more than one value."""
    found = []
    tile = None
    values = {}

    def close():
        for setting, seen in values.items():
            if len(seen) > 1:
                found.append((tile, setting, sorted(seen)))

    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("."):
                close()
                values = {}
                tile = line.split()[1] if line.startswith(".tile ") else None
                continue
            if tile is None:
                continue
            if line.startswith("enum: "):
                parts = line.split()
                if len(parts) != 3:
                    raise ValueError(f"{path}:{number}: unparsed enum line: {line}")
                values.setdefault(parts[1], set()).add(parts[2])
            elif not re.match(r"(arc|word|unknown): ", line):
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
    close()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="nextpnr --textcfg output")
    args = parser.parse_args()
    try:
        found = conflicts(args.config)
    except (OSError, ValueError) as error:
        print(f"tile_config: {error}")
        return 1
    for tile, setting, seen in found:
        print(f"tile_config: {tile} sets {setting} to {' and '.join(seen)}")
    print(f"tile_config: {len(found)} conflicting settings")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
