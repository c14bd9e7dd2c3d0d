#!/usr/bin/env python3
"""Counts the detailed router's markers by location and draws them over the outline.

Reads the report of detailed_route -output_drc, prints the markers by 5 um row, by 20 um column and by
type, and writes a PNG with one tile for each 2 um square, from dark blue (none) to red (--full or
more). A report with no marker line, or a line that isn't read, stops the script."""
import argparse
import collections
import re
import sys

import numpy as np

from drop_map import colour, write_png

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("bbox"):
                match = BOX.match(text)
                if not match or kind is None:
                    sys.exit(f"{path}:{number}: unread marker line: {text}")
                x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            elif text and not text.startswith(("srcs:", "comment:")):
                sys.exit(f"{path}:{number}: unread line: {text}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the router's marker report")
    parser.add_argument("output")
    parser.add_argument("--width-um", type=float, required=True)
    parser.add_argument("--height-um", type=float, required=True)
    parser.add_argument("--tile-um", type=float, default=2.0)
    parser.add_argument("--full", type=int, default=20, help="markers a tile drawn red")
    parser.add_argument("--scale", type=int, default=4, help="pixels a tile")
    args = parser.parse_args()

    markers = read_markers(args.report)
    if not markers:
        sys.exit(f"{args.report}: no markers; nothing to draw")
    columns = int(np.ceil(args.width_um / args.tile_um))
    rows = int(np.ceil(args.height_um / args.tile_um))
    counts = np.zeros((rows, columns))
    by_row = collections.Counter()
    by_column = collections.Counter()
    by_type = collections.Counter()
    for kind, layer, x, y in markers:
        counts[min(int(y / args.tile_um), rows - 1), min(int(x / args.tile_um), columns - 1)] += 1
        by_row[int(y // 5) * 5] += 1
        by_column[int(x // 20) * 20] += 1
        by_type[f"{kind} {layer}"] += 1

    pixels = np.zeros((rows * args.scale, columns * args.scale, 3), dtype=np.uint8)
    for row in range(rows):
        for column in range(columns):
            top = (rows - 1 - row) * args.scale
            left = column * args.scale
            pixels[top:top + args.scale, left:left + args.scale] = colour(counts[row, column] / args.full)
    write_png(args.output, pixels)

    print(f"{args.report}: {len(markers)} markers, tiles of {args.tile_um} um, red at {args.full} a tile")
    print("by row (y from, um): " + ", ".join(f"{y}: {n}" for y, n in sorted(by_row.items())))
    print("by column (x from, um): " + ", ".join(f"{x}: {n}" for x, n in sorted(by_column.items())))
    print("by type: " + ", ".join(f"{t}: {n}" for t, n in by_type.most_common(8)))


if __name__ == "__main__":
    main()
