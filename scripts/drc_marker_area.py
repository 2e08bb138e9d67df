#!/usr/bin/env python3
"""Minimum-area markers of a DRC report, measured again on the design's GDS.

For each marker of one minimum-area rule in a KLayout report database, the
layer's shapes of the GDS around the marker are flattened and merged, and the
merged polygon that holds the marker is measured. The check passes only if
every such polygon has at least the rule's area. It fails (exit 1) on a polygon
under the limit, and cannot run (exit 2) on a missing or unread report or GDS,
a report without the rule, or a marker with no polygon of the layer under it.

Run with the Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import os
import re
import sys

EXIT_FAIL = 1
EXIT_CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def markers(report, rule):
    try:
        with open(report) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"{report}: {error.strerror}")
    if "<report-database>" not in text:
        raise CannotRun(f"{report}: not a report database")
    found = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']+)'?</category>", item)
        if not category or category.group(1) != rule:
            continue
        for value in re.findall(r"<value>(.*?)</value>", item, re.S):
            match = re.match(r"\s*polygon: \((.*)\)\s*$", value)
            if not match:
                raise CannotRun(f"{report}: unread marker value {value.strip()[:80]!r}")
            points = []
            for pair in match.group(1).split(";"):
                x, y = pair.split(",")
                points.append((float(x), float(y)))
            found.append(points)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True, help="KLayout report database (.lyrdb)")
    parser.add_argument("--rule", required=True, help="the rule's name in the report, e.g. M4.d")
    parser.add_argument("--layer", required=True, help="GDS layer/datatype, e.g. 50/0")
    parser.add_argument("--limit", type=float, required=True, help="least area in um2")
    parser.add_argument("--expect", type=int, help="number of markers the report must hold")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError:
        print("FAIL drc-markers: cannot run: no klayout module in this Python")
        return EXIT_CANNOT_RUN
    try:
        found = markers(args.report, args.rule)
        if not found:
            raise CannotRun(f"{args.report}: no marker of {args.rule}")
        if args.expect is not None and len(found) != args.expect:
            raise CannotRun(f"{args.report}: {len(found)} markers of {args.rule}, expected {args.expect}")
        if not os.path.isfile(args.gds):
            raise CannotRun(f"{args.gds}: no such file")
        layout = kdb.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        layer, datatype = (int(part) for part in args.layer.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            raise CannotRun(f"{args.gds}: no layer {args.layer}")
        dbu = layout.dbu
        misses = 0
        for points in found:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            cx = (min(xs) + max(xs)) / 2
            cy = (min(ys) + max(ys)) / 2
            window = kdb.Box(int((cx - 5) / dbu), int((cy - 5) / dbu), int((cx + 5) / dbu), int((cy + 5) / dbu))
            region = kdb.Region(top.begin_shapes_rec_overlapping(index, window)).merged()
            centre = kdb.Point(int(round(cx / dbu)), int(round(cy / dbu)))
            holders = [polygon for polygon in region.each() if polygon.inside(centre)]
            if not holders:
                raise CannotRun(f"no {args.layer} polygon under the marker at ({cx:.3f}, {cy:.3f})")
            area = max(polygon.area() for polygon in holders) * dbu * dbu
            marked = abs(sum(xs[i] * ys[i - 1] - xs[i - 1] * ys[i] for i in range(len(xs)))) / 2
            verdict = "pass" if area >= args.limit - 1e-9 else "FAIL"
            if verdict == "FAIL":
                misses += 1
            print(f"{verdict} marker at ({cx:.3f}, {cy:.3f}): marked {marked:.4f} um2, "
                  f"merged polygon {area:.4f} um2, least {args.limit} um2")
    except CannotRun as error:
        print(f"FAIL drc-markers: cannot run: {error}")
        return EXIT_CANNOT_RUN
    if misses:
        print(f"FAIL drc-markers: {misses} of {len(found)} {args.rule} polygons under {args.limit} um2")
        return EXIT_FAIL
    print(f"PASS drc-markers: {len(found)} {args.rule} markers, every polygon at least {args.limit} um2 in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
