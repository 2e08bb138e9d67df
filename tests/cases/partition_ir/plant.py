#!/usr/bin/env python3
# Planted inputs of the partition supply check, made from the real DEFs at test time
#
#   novias    top DEF without its TopMetal1-TopMetal2 vias, so no partition stripe is fed
#   northmost top DEF in which, of the TopMetal2 straps that feed a partition through
#             a via, only the northmost of each supply net is left, with its vias
#   nostripes partition DEF without its TopMetal1 supply stripes

import re
import sys

WIRE = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\S+) (\d+) (.*)$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wire(line):
    match = WIRE.match(line.rstrip().rstrip(";").rstrip())
    if not match:
        return None
    indent, lead, layer, width, rest = match.groups()
    points = [(int(x), int(y)) for x, y in POINT.findall(rest) if "*" not in (x, y)]
    via = POINT.sub("", rest.split("+ SHAPE", 1)[-1]).split()
    via = [word for word in via if not word.isupper()]
    return {"layer": layer, "width": int(width), "points": points, "via": via[0] if via else None}


def filter_special_nets(lines, keep):
    """Drop wire lines of SPECIALNETS for which keep(net, wire) is false; returns the count."""
    output = []
    removed = 0
    net_lines = None
    net = None
    section = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("SPECIALNETS "):
            section = True
            output.append(line)
            continue
        if not section:
            output.append(line)
            continue
        if stripped.startswith("END SPECIALNETS"):
            section = False
            output.append(line)
            continue
        if stripped.startswith("- "):
            net = stripped.split()[1]
            net_lines = []
        wire = read_wire(line)
        closing = stripped.endswith(";")
        if wire is not None and not keep(net, wire):
            removed += 1
            if "+ ROUTED" in line:
                net_lines.append("+ ROUTED pending\n")
        else:
            if wire is not None and net_lines and net_lines[-1] == "+ ROUTED pending\n":
                net_lines.pop()
                line = line.replace("NEW ", "+ ROUTED ", 1)
            net_lines.append(line.rstrip().rstrip(";").rstrip() + "\n" if closing else line)
        if closing:
            if net_lines and net_lines[-1] == "+ ROUTED pending\n":
                net_lines.pop()
            net_lines[-1] = net_lines[-1].rstrip() + " ;\n"
            output.extend(net_lines)
            net_lines = None
    return output, removed


def top_via_names(lines):
    names = set()
    inside = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("VIAS "):
            inside = True
        elif stripped.startswith("END VIAS"):
            break
        elif inside and stripped.startswith("- ") and "TopVia2" in stripped:
            names.add(stripped.split()[1])
    return names


def is_strap(wire):
    points = wire["points"]
    return (wire["layer"] == "TopMetal2" and wire["width"] > 0 and len(points) == 2
            and points[0][1] == points[1][1])


def partition_boxes(lines, partition):
    """Outlines of the partition's instances, from its DIEAREA and the top's placements."""
    with open(partition) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                width, height = numbers[2] - numbers[0], numbers[3] - numbers[1]
                break
        else:
            sys.exit(f"plant.py: no DIEAREA in {partition}")
    place = re.compile(r"^\s*- (\S+) " + re.escape(design) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    boxes = []
    for line in lines:
        match = place.match(line)
        if match:
            x, y, orient = int(match.group(2)), int(match.group(3)), match.group(4)
            if orient not in ("N", "S", "FN", "FS"):
                sys.exit(f"plant.py: {match.group(1)} has orientation {orient}")
            boxes.append((x, y, x + width, y + height))
    return boxes


def main():
    usage = "usage: plant.py novias|nostripes IN.def OUT.def, or plant.py northmost TOP.def PARTITION.def OUT.def"
    if len(sys.argv) < 2 or sys.argv[1] not in ("novias", "northmost", "nostripes"):
        sys.exit(usage)
    if len(sys.argv) != (5 if sys.argv[1] == "northmost" else 4):
        sys.exit(usage)
    case, source, target = sys.argv[1], sys.argv[2], sys.argv[-1]
    partition = sys.argv[3] if case == "northmost" else None
    with open(source) as handle:
        lines = handle.readlines()

    if case == "nostripes":
        def keep(net, wire):
            return not (wire["layer"] == "TopMetal1" and wire["width"] > 0)
    else:
        vias = top_via_names(lines)
        if not vias:
            sys.exit(f"plant.py: no TopMetal1-TopMetal2 via is defined in {source}")
        if case == "novias":
            def keep(net, wire):
                return wire["via"] not in vias
        else:
            boxes = partition_boxes(lines, partition)
            if not boxes:
                sys.exit(f"plant.py: no instance of the partition in {source}")

            def inside(x, y):
                return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)

            # Straps that feed a partition through a via, and the northmost of them per net
            straps = []
            fed = {}

            def record(net, wire):
                if is_strap(wire):
                    straps.append((net, wire["points"][0][1], wire["width"]))
                elif wire["via"] in vias and inside(*wire["points"][0]):
                    fed.setdefault(net, []).append(wire["points"][0][1])
                return True

            filter_special_nets(lines, record)

            def feeding(net, y, width):
                return any(abs(via - y) <= width / 2 for via in fed.get(net, []))

            northmost = {}
            for net, y, width in straps:
                if feeding(net, y, width) and y > northmost.get(net, (y - 1, 0))[0]:
                    northmost[net] = (y, width)

            def keep(net, wire):
                if is_strap(wire):
                    y = wire["points"][0][1]
                    return not feeding(net, y, wire["width"]) or y == northmost[net][0]
                if wire["via"] in vias and inside(*wire["points"][0]):
                    top, width = northmost.get(net, (None, 0))
                    return top is not None and abs(wire["points"][0][1] - top) <= width / 2
                return True

    output, removed = filter_special_nets(lines, keep)
    if removed == 0:
        sys.exit(f"plant.py: the {case} fault was not planted, nothing was removed from {source}")
    with open(target, "w") as handle:
        handle.writelines(output)
    print(f"plant.py: {case}: {removed} special wires removed, written to {target}")


if __name__ == "__main__":
    main()
