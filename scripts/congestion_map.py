#!/usr/bin/env python3
"""Congestion map of a global route's congestion report."""

import re
import sys

TILE_UM = 10.0
SHADES = " .:-=+*#%@"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py REPORT DIE_WIDTH_UM DIE_HEIGHT_UM")
    report, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    columns = int(width // TILE_UM) + 1
    rows = int(height // TILE_UM) + 1
    overflow = [[0] * columns for _ in range(rows)]
    kinds = {}
    entries = 0

    # Sum each entry's excess over capacity into the tile of its centre
    with open(report) as text:
        kind = None
        excess = None
        for line in text:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("comment:"):
                found = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
                if not found:
                    sys.exit("unparsed line: " + line)
                excess = int(found.group(2)) - int(found.group(1))
            elif line.startswith("bbox"):
                found = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not found or kind is None or excess is None:
                    sys.exit("unparsed line: " + line)
                x = (float(found.group(1)) + float(found.group(3))) / 2
                y = (float(found.group(2)) + float(found.group(4))) / 2
                if not (0 <= x <= width and 0 <= y <= height):
                    sys.exit("entry outside the die: " + line)
                overflow[int(y // TILE_UM)][int(x // TILE_UM)] += excess
                kinds[kind] = kinds.get(kind, 0) + 1
                entries += 1
                kind = excess = None
            elif line.startswith("srcs:") or not line:
                continue
            else:
                sys.exit("unparsed line: " + line)

    # Print north at the top, one character a tile
    peak = max(max(row) for row in overflow)
    print("congestion: %d entries (%s), tracks over capacity in %.0f um tiles, peak %d" % (
        entries, ", ".join("%s %d" % item for item in sorted(kinds.items())), TILE_UM, peak))
    for index in reversed(range(rows)):
        row = overflow[index]
        shades = "".join(SHADES[0 if value == 0 else 1 + min(8, value * 8 // max(peak, 1))] for value in row)
        print("%3d |%s|" % (index * TILE_UM, shades))
    print("     " + "".join(str(column % 10) for column in range(columns)))


if __name__ == "__main__":
    main()
