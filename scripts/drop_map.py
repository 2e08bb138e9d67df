#!/usr/bin/env python3
"""Map of the static supply drop over the die, from sign-off's voltage report."""

import argparse
import csv
import struct
import sys
import zlib


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise ValueError(f"no voltage in {path}")
    return points


def read_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                return numbers[2] / units, numbers[3] / units
    raise ValueError(f"no DIEAREA in {path}")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# blue at no drop, through green and yellow to red at the worst
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (230, 210, 40)), (1.0, (220, 40, 30))]
    for (f1, c1), (f2, c2) in zip(stops, stops[1:]):
        if fraction <= f2:
            t = (fraction - f1) / (f2 - f1) if f2 > f1 else 0.0
            return tuple(int(a + (b - a) * t) for a, b in zip(c1, c2))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="sign-off's NET.voltage.csv")
    parser.add_argument("--rail", type=float, required=True, help="the rail's ideal voltage (0 for ground)")
    parser.add_argument("--supply", type=float, default=1.2, help="the supply that the drop is a share of")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die")
    parser.add_argument("--pixel", type=float, default=10.0, help="um a pixel")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        points = read_voltages(args.voltages)
        die = read_die(args.def_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL drop map: {error}")
        return 1

    width = int(die[0] / args.pixel) + 1
    height = int(die[1] / args.pixel) + 1
    worst = {}
    for x, y, volts in points:
        drop = abs(args.rail - volts)
        cell = (min(width - 1, int(x / args.pixel)), min(height - 1, int(y / args.pixel)))
        worst[cell] = max(worst.get(cell, 0.0), drop)
    top = max(worst.values())

    pixels = bytearray([24, 24, 24] * width * height)
    for (column, row), drop in worst.items():
        index = ((height - 1 - row) * width + column) * 3
        pixels[index:index + 3] = bytes(colour(drop / top if top > 0 else 0.0))
    write_png(args.output, width, height, pixels)
    print(f"drop map: {len(points)} points, worst {1000 * top:.2f} mV "
          f"({100 * top / abs(args.supply):.3f}% of {args.supply} V), {width} by {height} pixels in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
