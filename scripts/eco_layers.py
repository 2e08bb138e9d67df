#!/usr/bin/env python3
"""Compare the routing of two DEF files of one design, net by net and layer by layer.

Prints the nets whose wiring differs and, for each metal and via layer, how many
of them changed there, and exits 1 when a layer that --held names changed.
Wires are compared as geometry, collinear pieces merged, so a wire that a new
branch splits in two is unchanged, while one moved by a track is not.
"""

import argparse
import re
import sys
from collections import defaultdict

VIA_LAYER = re.compile(r"^(Via[0-9]|TopVia[0-9])")
METAL = re.compile(r"^(Metal[0-9]|TopMetal[0-9])$")


def merge(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return tuple(tuple(interval) for interval in result)


def shapes(elements):
    """A net's wiring as per-layer geometry: collinear wires merged, vias and patches as placed."""
    lines = defaultdict(list)
    others = set()
    for layer, kind, data in elements:
        if kind == "wire":
            (x1, y1), (x2, y2) = data
            if y1 == y2:
                lines[(layer, "h", y1)].append((min(x1, x2), max(x1, x2)))
            else:
                lines[(layer, "v", x1)].append((min(y1, y2), max(y1, y2)))
        else:
            others.add((layer, kind, data))
    merged = {(key, merge(intervals)) for key, intervals in lines.items()}
    return {(key[0], "wire", (key, intervals)) for key, intervals in merged} | others


def routing(path):
    """Net name -> set of (layer, kind, shape) for its wires, vias and patches."""
    nets = {}
    current = None
    inside = False
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if re.match(r"^NETS\s", line):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                nets[current] = []
                continue
            match = re.match(r"\s*(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)\s+(.*?)\s*;?\s*$", line)
            if not (current and match):
                continue
            layer, rest = match.groups()
            if "RECT" in rest:
                nets[current].append((layer, "patch", rest))
                continue
            last = None
            position = 0
            tokens = re.findall(r"\([^)]*\)|\S+", rest)
            for token in tokens:
                found = point.fullmatch(token)
                if found:
                    x, y = found.groups()
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None and (x, y) != last:
                        nets[current].append((layer, "wire", (last, (x, y))))
                    last = (x, y)
                elif VIA_LAYER.match(token) and last is not None:
                    nets[current].append((VIA_LAYER.match(token).group(1), "via", (token, last)))
                position += 1
    return {net: shapes(elements) for net, elements in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    args = parser.parse_args()

    before = routing(args.before)
    after = routing(args.after)
    if not before or not after:
        sys.exit("eco_layers: no routed nets read")
    changed = defaultdict(set)
    nets = sorted(set(before) | set(after))
    differing = []
    for net in nets:
        old = before.get(net, set())
        new = after.get(net, set())
        if old == new:
            continue
        differing.append(net)
        for layer, kind, shape in old ^ new:
            changed[layer].add(net)
    print("eco_layers: %d of %d nets differ in their wiring" % (len(differing), len(nets)))
    for net in differing:
        layers = sorted({layer for layer, kind, shape in before.get(net, set()) ^ after.get(net, set())})
        print("net %s %s" % (net, " ".join(layers)))
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    for layer in order:
        print("layer %-9s %s" % (layer, "%d nets changed" % len(changed[layer]) if changed.get(layer) else "unchanged"))
    bad = [layer for layer in args.held if changed.get(layer)]
    if bad:
        print("eco_layers: held layers changed: %s" % " ".join(bad))
        sys.exit(1)


if __name__ == "__main__":
    main()
