#!/usr/bin/env python3
"""Verdict on the flat timing runs of both levels (make loop).

Reads FOLDER/flat_MODE_CORNER.rpt for every mode and corner given, each
written by scripts/merge_loop.tcl from both levels' netlists and parasitics,
and passes only if every one exists, its first line reads, and its setup and
hold worst slacks are both at least zero. Exit 1 on a miss, 2 on a report that
is missing or cannot be read.
"""

import argparse
import os
import re
import sys

LINE = re.compile(r"^mode (\S+), flat: setup wns (-?[0-9.]+|INF|-INF) ns, "
                  r"tns (-?[0-9.]+) ns, hold wns (-?[0-9.]+|INF|-INF) ns$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", required=True, help="modes, separated by blanks")
    parser.add_argument("--corners", required=True, help="corners, separated by blanks")
    parser.add_argument("folder")
    args = parser.parse_args()

    modes = args.modes.split()
    corners = args.corners.split()
    if not modes or not corners:
        print("FAIL flat timing: no mode or no corner given")
        return 2
    misses = []
    unread = []
    print(f"{'mode':<12}{'corner':<8}{'setup wns':>11}{'tns':>11}{'hold wns':>11}")
    for mode in modes:
        for corner in corners:
            path = os.path.join(args.folder, f"flat_{mode}_{corner}.rpt")
            try:
                with open(path) as handle:
                    first = handle.readline().rstrip("\n")
            except OSError as error:
                unread.append(f"{path}: {error.strerror}")
                continue
            match = LINE.match(first)
            if not match or match.group(1) != mode:
                unread.append(f"{path}: first line not read: {first!r}")
                continue
            setup = float(match.group(2))
            tns = float(match.group(3))
            hold = float(match.group(4))
            print(f"{mode:<12}{corner:<8}{setup:>11.3f}{tns:>11.3f}{hold:>11.3f}")
            if setup < 0:
                misses.append(f"setup {setup:.3f} ns in {mode} at {corner}")
            if hold < 0:
                misses.append(f"hold {hold:.3f} ns in {mode} at {corner}")
    for line in unread:
        print(f"FAIL flat timing: cannot run: {line}")
    for line in misses:
        print(f"FAIL flat timing: {line}")
    if unread:
        return 2
    if misses:
        return 1
    print(f"PASS flat timing: {len(modes)} modes at {len(corners)} corners, setup and hold met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
