#!/usr/bin/env python3
"""Static IR drop map of one supply net."""

import argparse
import csv
import struct
import sys
import zlib

# Colour scale from no drop to the worst, blue to red
SCALE = [
    (0.0, (40, 40, 160)),
    (0.25, (40, 150, 220)),
    (0.5, (60, 190, 80)),
    (0.75, (240, 200, 40)),
    (1.0, (220, 40, 30)),
]


def colour(fraction):
    """Interpolate the colour scale at a fraction from 0 to 1."""
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def write_png(path, width, height, rows):
    """Write 8-bit RGB rows as a PNG."""
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--supply", type=float, required=True,
                        help="the net's voltage at its sources, 0 for a ground net")
    parser.add_argument("--nominal", type=float, required=True,
                        help="the supply voltage that the drop is given as a share of")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--pixels", type=int, default=700, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=1.08,
                        help="square over which the worst drop is taken, um; two cell rows by default")
    args = parser.parse_args()

    # Worst drop in each bin
    columns = max(1, round(args.width / args.bin))
    lines = max(1, round(args.height / args.bin))
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    with open(args.voltages, newline="") as handle:
        for record in csv.DictReader(handle):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                voltage = float(record["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"drop_map: FAIL unreadable line {count + 2} of {args.voltages}: {error}")
            drop = abs(args.supply - voltage)
            column = min(columns - 1, max(0, int(x / args.bin)))
            line = min(lines - 1, max(0, int((args.height - y) / args.bin)))
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            count += 1
    if not count:
        sys.exit(f"drop_map: FAIL no nodes in {args.voltages}")

    # Bins without a node stay white
    peak = max(value for row in worst for value in row if value is not None)
    width = args.pixels
    height = max(1, round(args.pixels * args.height / args.width))
    rows = []
    for pixel_line in range(height):
        row = worst[min(lines - 1, pixel_line * lines // height)]
        rows.append([(255, 255, 255) if value is None else colour(value / peak if peak else 0.0)
                     for value in (row[min(columns - 1, pixel * columns // width)] for pixel in range(width))])
    write_png(args.png, width, height, rows)
    print(f"drop_map: {count} nodes, worst drop {1000 * peak:.2f} mV ({100 * peak / args.nominal:.2f}% of "
          f"{args.nominal:.2f} V), blue 0 to red at the worst, in {args.png}")


if __name__ == "__main__":
    main()
