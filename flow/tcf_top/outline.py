#!/usr/bin/env python3
"""Die and core of the top from the partition's outline.

Usage: outline.py PART_LEF CHANNEL SOUTH_ROWS NORTH_ROWS MARGIN

Prints 'die llx lly urx ury core llx lly urx ury' in um. The four partitions
stand in a row with CHANNEL between them, flush with the core's west and east
edges. Below them lie SOUTH_ROWS cell rows, above them NORTH_ROWS rows after the
partition's height rounded up to whole rows. The die keeps a 6:1 aspect with at
least MARGIN around the core, and the core is centred in it on the
placement grid.
"""
import math
import sys

ROW = 3.78
SITE = 0.48


def main():
    lef, channel, south_rows, north_rows, margin = sys.argv[1:6]
    channel, margin = float(channel), float(margin)
    width = height = None
    with open(lef) as f:
        for line in f:
            words = line.split()
            if words[:1] == ["SIZE"]:
                width, height = float(words[1]), float(words[3])
                break
    if width is None:
        sys.exit(f"outline.py: no SIZE in {lef}")

    core_w = 4 * width + 3 * channel
    core_h = (int(south_rows) + math.ceil(height / ROW) + int(north_rows)) * ROW
    die_w = max(core_w + 2 * margin, 6 * (core_h + 2 * margin))
    die_w = math.ceil(die_w / (6 * SITE)) * 6 * SITE
    die_h = die_w / 6
    core_x = math.floor((die_w - core_w) / 2 / SITE) * SITE
    core_y = math.floor((die_h - core_h) / 2 / ROW) * ROW
    print(f"0 0 {die_w:.3f} {die_h:.3f} "
          f"{core_x:.3f} {core_y:.3f} {core_x + core_w:.3f} {core_y + core_h:.3f}")


if __name__ == "__main__":
    main()
