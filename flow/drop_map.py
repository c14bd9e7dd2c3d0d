#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


# Blue at no drop, through green and yellow, to red at the limit and above.
def colour(fraction):
    stops = [(0.0, (20, 20, 120)), (0.33, (0, 160, 80)), (0.66, (230, 210, 0)), (1.0, (220, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="sign-off's NET.voltage.csv")
    parser.add_argument("output")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for ground")
    parser.add_argument("--nominal", type=float, default=0.7, help="supply voltage for the percentage")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--width-um", type=float, required=True)
    parser.add_argument("--height-um", type=float, required=True)
    parser.add_argument("--tile-um", type=float, default=2.0)
    parser.add_argument("--scale", type=int, default=4, help="pixels a tile")
    args = parser.parse_args()

    columns = int(np.ceil(args.width_um / args.tile_um))
    rows = int(np.ceil(args.height_um / args.tile_um))
    worst = np.full((rows, columns), -1.0)
    points = []
    with open(args.voltages) as handle:
        for record in csv.DictReader(handle):
            drop = abs(float(record["Voltage"]) - args.supply) / args.nominal * 100
            x = float(record["X location"])
            y = float(record["Y location"])
            points.append((drop, record["Instance"], x, y))
            column = min(int(x / args.tile_um), columns - 1)
            row = min(int(y / args.tile_um), rows - 1)
            worst[row, column] = max(worst[row, column], drop)
    if not points:
        sys.exit(f"{args.voltages}: no voltages")

    pixels = np.zeros((rows * args.scale, columns * args.scale, 3), dtype=np.uint8)
    for row in range(rows):
        for column in range(columns):
            if worst[row, column] < 0:
                continue
            top = (rows - 1 - row) * args.scale
            left = column * args.scale
            pixels[top:top + args.scale, left:left + args.scale] = colour(worst[row, column] / args.limit_pct)
    write_png(args.output, pixels)

    points.sort(reverse=True)
    print(f"{args.voltages}: worst {points[0][0]:.2f}% of {args.limit_pct}% limit, "
          f"{len(points)} points, tiles of {args.tile_um} um, red at the limit")
    for drop, name, x, y in points[:5]:
        print(f"  {drop:.2f}%  {name}  ({x:.2f}, {y:.2f})")


if __name__ == "__main__":
    main()
