#!/usr/bin/env python3
# Supply drop along a partition's TopMetal1 pins between the top's TopMetal2 straps.
#
# The sheet resistance of TopMetal1 (0.021 ohm per square, RESISTANCE RPERSQ) and
# the resistance of one TopVia2 cut (2.2 ohm) are read at run time from the IHP
# SG13G2 kit's technology LEF of the standard cells, sections LAYER TopMetal1 and
# LAYER TopVia2. The kit's typical parasitic technology description (ITF) lists
# lower figures (0.018 ohm per square and 1.1 ohm per cut), so the LEF's are used.
#
# Each stripe is a line loaded along its length and fed where a TopMetal2 strap
# of its net crosses it through a TopMetal1-TopMetal2 via. A nodal solution gives
# the drop with ideal feeds, which on a uniform load must match the closed form
# (I*R/8 between two feeds, I*R/2 beyond the last), and again with each via's
# resistance in series with its feed. Exit status 1 is a drop over the limit or a
# stripe without a feed, exit status 2 an input that could not be read.

import argparse
import bisect
import csv
import hashlib
import json
import math
import os
import re
import sys

EXIT_FAIL = 1
EXIT_CANNOT_RUN = 2

VERTICAL_ORIENTS = ("N", "S", "FN", "FS")


class CannotRun(Exception):
    pass


# DEF reading

def tokenize(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def statements(tokens):
    """Split a section's tokens into '- name ... ;' statements."""
    result = []
    current = None
    for token in tokens:
        if current is None:
            if token != "-":
                raise CannotRun(f"unexpected token '{token}' outside a statement")
            current = []
            continue
        if token == ";":
            result.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise CannotRun("statement without its closing ';'")
    return result


def read_def(path, wanted):
    if not os.path.isfile(path):
        raise CannotRun(f"DEF not found: {path}")
    header = {}
    sections = {}
    current = None
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if current is not None:
                if stripped.startswith("END " + current):
                    current = None
                elif not stripped.startswith("#"):
                    sections[current].append(stripped)
                continue
            words = stripped.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                header["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in tokenize(stripped) if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CannotRun(f"{path}: DIEAREA is not a rectangle")
                header["die"] = tuple(numbers)
            elif words[0] in wanted and len(words) >= 2 and words[1].isdigit():
                current = words[0]
                sections[current] = []
    if current is not None:
        raise CannotRun(f"{path}: section {current} has no END")
    for key in ("design", "dbu", "die"):
        if key not in header:
            raise CannotRun(f"{path}: no {key.upper()} line")
    for name in wanted:
        if name not in sections:
            raise CannotRun(f"{path}: no {name} section")
    return header, {name: tokenize(" ".join(lines)) for name, lines in sections.items()}


def read_point(items, index, previous):
    """Read '( x y [ext] )' at items[index]; '*' repeats the previous coordinate."""
    end = items.index(")", index)
    values = items[index + 1:end]
    if len(values) not in (2, 3):
        raise CannotRun(f"bad point {' '.join(items[index:end + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise CannotRun("'*' in the first point of a wire")
            point.append(previous[axis])
        else:
            point.append(int(value))
    return tuple(point), end + 1


def read_wiring(items, index, wires, vias):
    """Read the wire elements of one ROUTED/FIXED/COVER/SHIELD group."""
    count = len(items)
    while True:
        layer = items[index]
        width = int(items[index + 1])
        index += 2
        while index + 1 < count and items[index] == "+" and items[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        points = []
        via_seen = False
        while index < count:
            token = items[index]
            if token == "(":
                if via_seen:
                    raise CannotRun("a special wire continues after a via, which this reader does not follow")
                point, index = read_point(items, index, points[-1] if points else None)
                points.append(point)
            elif token == "MASK":
                index += 2
            elif token in ("NEW", "+", ";"):
                break
            else:
                if not points:
                    raise CannotRun(f"via {token} without a point")
                vias.append((token, points[-1]))
                via_seen = True
                index += 1
                if index < count and items[index] == "DO":
                    raise CannotRun(f"via array (DO) of {token} is not read")
        for start, end in zip(points, points[1:]):
            wires.append((layer, width, start, end))
        if index < count and items[index] == "NEW":
            index += 1
            continue
        return index


def parse_special_nets(tokens):
    nets = {}
    for statement in statements(tokens):
        name = statement[0]
        index = 1
        connections = []
        while index < len(statement) and statement[index] == "(":
            end = statement.index(")", index)
            inner = statement[index + 1:end]
            if len(inner) >= 2:
                connections.append((inner[0], inner[1]))
            index = end + 1
        wires = []
        vias = []
        rects = []
        use = None
        while index < len(statement):
            if statement[index] != "+":
                raise CannotRun(f"special net {name}: unparsed token '{statement[index]}'")
            key = statement[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER"):
                index = read_wiring(statement, index, wires, vias)
            elif key == "SHIELD":
                index = read_wiring(statement, index + 1, [], [])
            elif key == "USE":
                use = statement[index]
                index += 1
            elif key == "RECT":
                layer = statement[index]
                index += 1
                if statement[index] == "+":
                    index += 3
                low, index = read_point(statement, index, None)
                high, index = read_point(statement, index, low)
                rects.append((layer, low, high))
            elif key == "POLYGON":
                raise CannotRun(f"special net {name}: POLYGON shapes are not read")
            else:
                while index < len(statement) and statement[index] != "+":
                    index += 1
        nets[name] = {"connections": connections, "wires": wires, "vias": vias,
                      "rects": rects, "use": use}
    return nets


def parse_pins(tokens):
    """Pin shapes in the design's coordinates: {net: [(layer, x0, y0, x1, y1)]}."""
    shapes = {}
    for statement in statements(tokens):
        net = None
        ports = [[]]
        places = [None]
        index = 1
        while index < len(statement):
            token = statement[index]
            if token != "+":
                index += 1
                continue
            key = statement[index + 1]
            index += 2
            if key == "NET":
                net = statement[index]
                index += 1
            elif key == "PORT":
                if ports[-1] or places[-1]:
                    ports.append([])
                    places.append(None)
            elif key == "LAYER":
                layer = statement[index]
                index += 1
                while statement[index] != "(":
                    index += 1
                low, index = read_point(statement, index, None)
                high, index = read_point(statement, index, low)
                ports[-1].append((layer, low, high))
            elif key in ("FIXED", "PLACED", "COVER"):
                place, index = read_point(statement, index, None)
                places[-1] = (place, statement[index])
                index += 1
        if net is None:
            raise CannotRun(f"pin {statement[0]} has no NET")
        for rects, place in zip(ports, places):
            if not rects:
                continue
            if place is None:
                raise CannotRun(f"pin {statement[0]} has shapes but no placement")
            (origin_x, origin_y), orient = place
            for layer, low, high in rects:
                corners = [orient_offset(x, y, orient) for x in (low[0], high[0]) for y in (low[1], high[1])]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                shapes.setdefault(net, []).append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def orient_offset(x, y, orient):
    """A pin shape's offset after the pin's orientation (about the pin's origin)."""
    table = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
             "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}
    if orient not in table:
        raise CannotRun(f"unknown orientation {orient}")
    return table[orient]


def parse_components(tokens):
    components = {}
    for statement in statements(tokens):
        name = statement[0].replace("\\", "")
        model = statement[1]
        place = None
        index = 2
        while index < len(statement):
            if statement[index] == "+" and statement[index + 1] in ("FIXED", "PLACED", "COVER"):
                point, index = read_point(statement, index + 2, None)
                place = (point, statement[index])
            index += 1
        components[name] = (model, place)
    return components


def parse_def_vias(tokens):
    """Cuts per cut layer of the DEF's own vias: {name: {layer: cuts}}."""
    result = {}
    for statement in statements(tokens):
        text = " ".join(statement)
        generated = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if generated:
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            result[statement[0]] = {generated.group(2): cuts}
        else:
            # Fixed vias: one cut per shape on a layer, so the metal layers count too
            counts = {}
            for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text):
                counts[layer] = counts.get(layer, 0) + 1
            result[statement[0]] = counts
    return result


# LEF reading

def read_lef(path):
    if not os.path.isfile(path):
        raise CannotRun(f"LEF not found: {path}")
    layers = {}
    vias = {}
    sizes = {}
    block = None
    name = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword == "LAYER" and len(words) >= 2:
                    block, name = "layer", words[1]
                    layers[name] = {}
                elif keyword == "VIA" and len(words) >= 2:
                    block, name = "via", words[1]
                    vias[name] = {"cut_rects": {}, "layer": None}
                elif keyword == "MACRO" and len(words) >= 2:
                    block, name = "macro", words[1]
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, name = "other", words[0]
                elif keyword in ("SITE", "VIARULE", "NONDEFAULTRULE", "SPACING") and len(words) >= 2:
                    block, name = "other", words[1] if keyword != "SPACING" else words[0]
                continue
            if keyword == "END" and len(words) >= 2 and words[1] == name:
                block = name = None
                continue
            if block == "layer":
                if keyword == "TYPE":
                    layers[name]["type"] = words[1].upper()
                elif keyword == "RESISTANCE":
                    if words[1].upper() == "RPERSQ":
                        layers[name]["rpersq"] = float(words[2])
                    else:
                        layers[name]["resistance"] = float(words[1])
            elif block == "via":
                if keyword == "LAYER":
                    vias[name]["layer"] = words[1]
                elif keyword == "RECT" and vias[name]["layer"]:
                    rects = vias[name]["cut_rects"]
                    rects[vias[name]["layer"]] = rects.get(vias[name]["layer"], 0) + 1
            elif block == "macro" and keyword == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return layers, vias, sizes


# Geometry of the partition

def merge_stripes(wires, layer, dbu):
    """Vertical wires of one layer joined into lines: [(x, width, y0, y1)] in microns."""
    by_track = {}
    other = 0
    for wire_layer, width, start, end in wires:
        if wire_layer != layer or width == 0:
            continue
        if start[0] != end[0]:
            other += 1
            continue
        low, high = sorted((start[1], end[1]))
        by_track.setdefault((start[0], width), []).append((low, high))
    lines = []
    for (x, width), spans in by_track.items():
        spans.sort()
        low, high = spans[0]
        for next_low, next_high in spans[1:]:
            if next_low <= high:
                high = max(high, next_high)
            else:
                lines.append((x / dbu, width / dbu, low / dbu, high / dbu))
                low, high = next_low, next_high
        lines.append((x / dbu, width / dbu, low / dbu, high / dbu))
    lines.sort()
    return lines, other


def to_local(x, y, place, size):
    """A top-level point in the partition's own frame (vertical orientations only)."""
    (origin_x, origin_y), orient = place
    width, height = size
    local_x, local_y = x - origin_x, y - origin_y
    if orient in ("FN", "S"):
        local_x = width - local_x
    if orient in ("FS", "S"):
        local_y = height - local_y
    return local_x, local_y


# Loads

def uniform_loads(stripes, current):
    total_width = sum(stripe[1] for stripe in stripes)
    return [current * stripe[1] / total_width for stripe in stripes]


def instance_points(components, sizes, powers, dbu, die):
    """Load points (x, y, watts) in the partition's frame from per-instance power."""
    points = []
    missing_watts = 0.0
    for name, watts in powers.items():
        if watts == 0.0:
            continue
        entry = components.get(name)
        if entry is None or entry[1] is None or entry[0] not in sizes:
            missing_watts += watts
            continue
        model, ((x, y), orient) = entry
        width, height = sizes[model]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = (x - die[0]) / dbu
        y0 = (y - die[1]) / dbu
        # Macros are spread over their outline on a 5 um raster
        columns = max(1, math.ceil(width / 5.0))
        rows = max(1, math.ceil(height / 5.0))
        share = watts / (columns * rows)
        for column in range(columns):
            for row in range(rows):
                points.append((x0 + (column + 0.5) * width / columns,
                               y0 + (row + 0.5) * height / rows, share))
    return points, missing_watts


def profile_loads(stripes, points, volts, step):
    """Load currents binned along each stripe; a point is shared by its two nearest stripes."""
    centres = [stripe[0] for stripe in stripes]
    profiles = []
    for x, width, y0, y1 in stripes:
        bins = max(1, math.ceil((y1 - y0) / step))
        profiles.append([0.0] * bins)
    for x, y, watts in points:
        amps = watts / volts
        position = bisect.bisect_left(centres, x)
        if position == 0:
            shares = [(0, 1.0)]
        elif position == len(centres):
            shares = [(len(centres) - 1, 1.0)]
        else:
            left, right = centres[position - 1], centres[position]
            fraction = (x - left) / (right - left)
            shares = [(position - 1, 1.0 - fraction), (position, fraction)]
        for number, share in shares:
            _, _, y0, y1 = stripes[number]
            bins = profiles[number]
            index = int((min(max(y, y0), y1) - y0) / (y1 - y0) * len(bins))
            bins[min(index, len(bins) - 1)] += amps * share
    return profiles


# Line solutions

def closed_form(y0, y1, feeds, amps, ohms_per_um):
    """Worst drop (V) of a uniformly loaded line fed ideally at the given points."""
    load = amps / (y1 - y0)
    ordered = sorted(feeds)
    worst = 0.0
    spans = [(y0, ordered[0], 2.0), (ordered[-1], y1, 2.0)]
    spans += [(low, high, 8.0) for low, high in zip(ordered, ordered[1:])]
    for low, high, divisor in spans:
        length = max(0.0, high - low)
        drop = load * length * ohms_per_um * length / divisor
        worst = max(worst, drop)
    return worst


def nodal(y0, y1, feeds, bins, ohms_per_um, step):
    """Worst drop (V) of a line with bin loads and feeds through (y, ohms) resistances."""
    positions = set()
    count = max(1, math.ceil((y1 - y0) / step))
    for index in range(count + 1):
        positions.add(round(y0 + (y1 - y0) * index / count, 6))
    for y, _ in feeds:
        positions.add(round(min(max(y, y0), y1), 6))
    nodes = sorted(positions)
    size = len(nodes)
    source = [0.0] * size
    bin_length = (y1 - y0) / len(bins)
    for number, amps in enumerate(bins):
        if amps == 0.0:
            continue
        centre = y0 + (number + 0.5) * bin_length
        right = min(bisect.bisect_left(nodes, centre), size - 1)
        left = max(right - 1, 0)
        if right == left or nodes[right] == nodes[left]:
            source[right] += amps
        else:
            fraction = (centre - nodes[left]) / (nodes[right] - nodes[left])
            source[left] += amps * (1.0 - fraction)
            source[right] += amps * fraction
    link = [1.0 / (ohms_per_um * max(nodes[i + 1] - nodes[i], 1e-9)) for i in range(size - 1)]
    diagonal = [0.0] * size
    for i, conductance in enumerate(link):
        diagonal[i] += conductance
        diagonal[i + 1] += conductance
    for y, ohms in feeds:
        index = nodes.index(round(min(max(y, y0), y1), 6))
        diagonal[index] += 1.0 / max(ohms, 1e-9)
    # Tridiagonal solve; the drop is counted from the feed's source
    upper = [-g for g in link]
    factor = diagonal[:]
    rhs = source[:]
    for i in range(1, size):
        ratio = upper[i - 1] / factor[i - 1]
        factor[i] -= ratio * upper[i - 1]
        rhs[i] -= ratio * rhs[i - 1]
    drop = [0.0] * size
    drop[-1] = rhs[-1] / factor[-1]
    for i in range(size - 2, -1, -1):
        drop[i] = (rhs[i] - upper[i] * drop[i + 1]) / factor[i]
    worst = max(range(size), key=lambda i: drop[i])
    return drop[worst], nodes[worst]


# Inputs

def parse_pairs(values, what):
    result = {}
    for value in values:
        if "=" not in value:
            raise CannotRun(f"{what} '{value}' is not NET=PERCENT")
        net, number = value.split("=", 1)
        try:
            result[net] = float(number)
        except ValueError:
            raise CannotRun(f"{what} '{value}' has no number") from None
    return result


def read_report(path, part_def):
    """Power and own drop per net from the partition's sign-off report of the same DEF."""
    if not os.path.isfile(path):
        raise CannotRun(f"report not found: {path}")
    with open(path) as handle:
        report = json.load(handle)
    digest = hashlib.sha256()
    with open(part_def, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    hashes = [value for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
    if digest.hexdigest() not in hashes:
        raise CannotRun(f"{path} was not made from {part_def} (its DEF hash differs)")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise CannotRun(f"{path}: no power figure")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        if name.startswith("drop/"):
            match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
            if not match:
                raise CannotRun(f"{path}: unreadable drop item {name}")
            drops[name[5:]] = float(match.group(1))
    return float(power), drops


def read_instance_power(path):
    if not os.path.isfile(path):
        raise CannotRun(f"instance power file not found: {path}")
    powers = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            raise CannotRun(f"{path}: no instance and total_w columns")
        for row in reader:
            try:
                powers[row["instance"]] = float(row["total_w"])
            except (TypeError, ValueError):
                raise CannotRun(f"{path}: unreadable row {row}") from None
    if not powers:
        raise CannotRun(f"{path}: no rows")
    return powers


def arguments():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description="Supply drop along a partition's TopMetal1 pins")
    parser.add_argument("--part-def", default="build/tcf_part/final/tcf_part.def")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tech-lef", default=os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--lef", action="append", default=[],
                        help="cell and macro LEF, for the outlines of --instance-power")
    parser.add_argument("--stripe-layer", default="TopMetal1")
    parser.add_argument("--strap-layer", default="TopMetal2")
    parser.add_argument("--via-layer", default="TopVia2")
    parser.add_argument("--nets", default="VDD,VSS", help="the partition's supply pins")
    parser.add_argument("--report", help="the partition's sign-off report (power and own drop)")
    parser.add_argument("--power-mw", type=float, help="partition power at peak, in mW")
    parser.add_argument("--current-factor", type=float, default=1.0, help="scale on the power")
    parser.add_argument("--instance-power", help="per-instance power table (instance, total_w)")
    parser.add_argument("--own-drop", action="append", default=[], help="PIN=PERCENT below the pins")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit", type=float, default=0.6, help="partition's share, percent")
    parser.add_argument("--top-drop", type=float, help="drop at the straps, percent")
    parser.add_argument("--total-limit", type=float, default=1.6, help="percent, with --top-drop")
    parser.add_argument("--ideal-feeds", action="store_true", help="leave out the via resistance")
    parser.add_argument("--step", type=float, default=1.0, help="node spacing of the solution, um")
    return parser.parse_args()


def main():
    options = arguments()
    pins = [name for name in options.nets.split(",") if name]

    # Kit data
    layers, lef_vias, _ = read_lef(options.tech_lef)
    for name in (options.stripe_layer, options.strap_layer, options.via_layer):
        if name not in layers:
            raise CannotRun(f"layer {name} is not in {options.tech_lef}")
    sheet = layers[options.stripe_layer].get("rpersq")
    if not sheet:
        raise CannotRun(f"no RESISTANCE RPERSQ for {options.stripe_layer}")
    cut_ohms = layers[options.via_layer].get("resistance")
    if cut_ohms is None and not options.ideal_feeds:
        raise CannotRun(f"no RESISTANCE for {options.via_layer}; use --ideal-feeds to go on without it")
    sizes = {}
    for path in options.lef:
        sizes.update(read_lef(path)[2])

    # Power and own drop
    own = {}
    power = None
    if options.report:
        power, own = read_report(options.report, options.part_def)
    if options.power_mw is not None:
        power = options.power_mw
    own.update(parse_pairs(options.own_drop, "--own-drop"))
    if power is None or power <= 0:
        raise CannotRun("no partition power: give --power-mw or --report")
    for pin in pins:
        if pin not in own:
            raise CannotRun(f"no own drop for pin {pin}: give --own-drop {pin}=PERCENT or --report")
    power *= options.current_factor
    current = power / 1000.0 / options.supply

    # Partition
    part_sections = ("PINS", "SPECIALNETS") + (("COMPONENTS",) if options.instance_power else ())
    part_header, part = read_def(options.part_def, part_sections)
    dbu = part_header["dbu"]
    die = part_header["die"]
    part_size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    part_nets = parse_special_nets(part["SPECIALNETS"])
    pin_shapes = parse_pins(part["PINS"])
    stripes = {}
    notes = []
    for pin in pins:
        if pin not in part_nets:
            raise CannotRun(f"{options.part_def}: no special net {pin}")
        lines, horizontal = merge_stripes(part_nets[pin]["wires"], options.stripe_layer, dbu)
        if not lines:
            raise CannotRun(f"{options.part_def}: no {options.stripe_layer} stripes on {pin}")
        if horizontal:
            notes.append(f"{pin}: {horizontal} horizontal {options.stripe_layer} wires left out")
        lines = [(x - die[0] / dbu, width, y0 - die[1] / dbu, y1 - die[1] / dbu) for x, width, y0, y1 in lines]
        shapes = [shape for shape in pin_shapes.get(pin, []) if shape[0] == options.stripe_layer]
        if not shapes:
            raise CannotRun(f"{options.part_def}: pin {pin} has no {options.stripe_layer} shape")
        covered = 0
        for x, width, y0, y1 in lines:
            if any(s[1] / dbu <= x - width / 2 + 1e-3 and s[3] / dbu >= x + width / 2 - 1e-3 for s in shapes):
                covered += 1
        if covered != len(lines):
            notes.append(f"{pin}: {len(lines) - covered} of {len(lines)} stripes have no pin shape over them")
        stripes[pin] = lines
        widths = sorted({width for _, width, _, _ in lines})
        print(f"partition {part_header['design']}: {pin} {len(lines)} {options.stripe_layer} stripes, "
              f"{len(shapes)} pin shapes, width {'/'.join(f'{w:g}' for w in widths)} um, "
              f"y {min(l[2] for l in lines):.2f} to {max(l[3] for l in lines):.2f} um")

    # Loads
    volts = options.supply
    if options.instance_power:
        powers = read_instance_power(options.instance_power)
        components = parse_components(part["COMPONENTS"])
        points, missing = instance_points(components, sizes, powers, dbu, die)
        listed = sum(powers.values())
        if listed <= 0 or missing > 0.001 * listed:
            raise CannotRun(f"{missing * 1000:.3f} mW of {listed * 1000:.3f} mW in the instance table "
                            "has no placed instance or outline (give the cells' and macros' --lef)")
        scale = power / 1000.0 / listed
        points = [(x, y, watts * scale) for x, y, watts in points]
        print(f"instance power: {listed * 1000:.3f} mW listed, scaled by {scale:.4f} to {power:.3f} mW")
        profiles = {pin: profile_loads(stripes[pin], points, volts, options.step) for pin in pins}
    else:
        profiles = {}
        for pin in pins:
            profiles[pin] = []
            for amps, (_, _, y0, y1) in zip(uniform_loads(stripes[pin], current), stripes[pin]):
                bins = max(1, math.ceil((y1 - y0) / options.step))
                profiles[pin].append([amps / bins] * bins)

    # Top level
    top_header, top = read_def(options.top_def, ("COMPONENTS", "SPECIALNETS", "VIAS"))
    top_dbu = top_header["dbu"]
    components = parse_components(top["COMPONENTS"])
    instances = sorted(name for name, (model, _) in components.items() if model == part_header["design"])
    if not instances:
        raise CannotRun(f"{options.top_def}: no instance of {part_header['design']}")
    top_nets = parse_special_nets(top["SPECIALNETS"])
    def_vias = parse_def_vias(top["VIAS"])

    def via_cuts(name):
        if name in def_vias:
            return def_vias[name].get(options.via_layer, 0)
        if name in lef_vias:
            return lef_vias[name]["cut_rects"].get(options.via_layer, 0)
        raise CannotRun(f"{options.top_def}: via {name} is defined nowhere")

    def top_net_of(instance, pin):
        explicit = [net for net, data in top_nets.items() if (instance, pin) in data["connections"]]
        if len(explicit) > 1:
            raise CannotRun(f"{instance}/{pin} is on several special nets: {explicit}")
        if explicit:
            return explicit[0]
        wildcard = [net for net, data in top_nets.items() if ("*", pin) in data["connections"]]
        if len(wildcard) != 1:
            raise CannotRun(f"{instance}/{pin}: no single special net in {options.top_def}")
        return wildcard[0]

    # Stripes, feeds and drops
    limit_failures = []
    open_stripes = []
    rows = []
    for instance in instances:
        model, place = components[instance]
        if place is None:
            raise CannotRun(f"{instance} is not placed")
        if place[1] not in VERTICAL_ORIENTS:
            raise CannotRun(f"{instance} has orientation {place[1]}; only N, S, FN and FS keep the stripes vertical")
        place = ((place[0][0] / top_dbu, place[0][1] / top_dbu), place[1])
        top_die = [value / top_dbu for value in top_header["die"]]
        if (place[0][0] < top_die[0] or place[0][1] < top_die[1]
                or place[0][0] + part_size[0] > top_die[2] or place[0][1] + part_size[1] > top_die[3]):
            raise CannotRun(f"{instance} with the outline of {options.part_def} lies outside the top's die")
        for pin in pins:
            net = top_net_of(instance, pin)
            data = top_nets[net]
            straps = []
            for layer, width, start, end in data["wires"]:
                if layer != options.strap_layer or start[1] != end[1] or width == 0:
                    continue
                ends = [to_local(x / top_dbu, start[1] / top_dbu, place, part_size) for x in (start[0], end[0])]
                straps.append((ends[0][1], width / top_dbu, min(e[0] for e in ends), max(e[0] for e in ends)))
            vias = []
            for name, (x, y) in data["vias"]:
                cuts = via_cuts(name)
                if cuts:
                    vias.append((to_local(x / top_dbu, y / top_dbu, place, part_size), cuts))
            crossing_lines = set()
            summary = {"feeds": [], "unvia": 0, "worst": (-1.0,)}
            for number, (x, width, y0, y1) in enumerate(stripes[pin]):
                feeds = []
                for strap_y, strap_width, strap_x0, strap_x1 in straps:
                    if strap_x0 >= x + width / 2 - 1e-6 or strap_x1 <= x - width / 2 + 1e-6:
                        continue
                    band_low, band_high = max(y0, strap_y - strap_width / 2), min(y1, strap_y + strap_width / 2)
                    if band_low >= band_high:
                        continue
                    crossing_lines.add(round(strap_y, 3))
                    landed = [(vy, c) for (vx, vy), c in vias
                              if abs(vx - x) <= width / 2 + 1e-6 and band_low - 1e-6 <= vy <= band_high + 1e-6]
                    cuts = sum(c for _, c in landed)
                    if not cuts:
                        summary["unvia"] += 1
                        continue
                    feed_y = sum(vy * c for vy, c in landed) / cuts
                    feeds.append((feed_y, 0.0 if options.ideal_feeds else cut_ohms / cuts))
                summary["feeds"].append(len(feeds))
                if not feeds:
                    open_stripes.append(f"{instance} {pin} ({net}) stripe at x {x:.2f} um")
                    continue
                ohms_per_um = sheet / width
                bins = profiles[pin][number]
                amps = sum(bins)
                ideal, _ = nodal(y0, y1, [(f[0], 0.0) for f in feeds], bins, ohms_per_um, options.step)
                if not options.instance_power:
                    # The nodal solution must match the closed form on a uniform load
                    formula = closed_form(y0, y1, [f[0] for f in feeds], amps, ohms_per_um)
                    if abs(formula - ideal) > 0.02 * formula + 1e-12:
                        raise CannotRun(f"nodal solution {ideal:.3e} V and closed form {formula:.3e} V disagree")
                solved, where = nodal(y0, y1, feeds, bins, ohms_per_um, options.step)
                worst = max(ideal, solved)
                if worst > summary["worst"][0]:
                    ordered = sorted(f[0] for f in feeds)
                    low = max([y0] + [f for f in ordered if f <= where])
                    high = min([y1] + [f for f in ordered if f > where])
                    summary["worst"] = (worst, ideal, solved, x, (low, high), where, amps, ohms_per_um * (y1 - y0))
            if not crossing_lines:
                raise CannotRun(f"no {options.strap_layer} strap of {net} crosses the stripes of {instance}")
            worst = summary["worst"] if summary["worst"][0] >= 0 else None
            rows.append((instance, pin, net, len(crossing_lines), summary, worst))

    # Report
    print(f"{options.stripe_layer} {sheet:g} ohm/sq, {options.via_layer} "
          f"{'left out' if options.ideal_feeds else f'{cut_ohms:g} ohm per cut'}, "
          f"power {power:.3f} mW at {volts:g} V ({current * 1000:.3f} mA per rail), "
          f"load {'per instance' if options.instance_power else 'uniform'}")
    header = ("instance", "pin", "net", "straps", "feeds", "x_um", "span_um", "I_mA", "R_ohm",
              "ideal_mV", "vias_mV", "drop_%", "own_%", "sum_%", "limit_%", "result")
    print(" ".join(f"{h:>9}" for h in header))
    for instance, pin, net, straps, summary, worst in rows:
        feeds = summary["feeds"]
        feed_text = f"{min(feeds)}-{max(feeds)}" if feeds else "0"
        if worst is None:
            print(f"{instance:>9} {pin:>9} {net:>9} {straps:>9} {feed_text:>9}  every stripe is without a feed")
            continue
        drop, ideal, solved, x, span, where, amps, ohms = worst
        percent = drop / volts * 100
        total = percent + own[pin]
        result = "pass"
        if total > options.limit:
            result = "FAIL"
            limit_failures.append(f"{instance} {pin}: {total:.4f} % over {options.limit} %")
        line = (f"{instance:>9} {pin:>9} {net:>9} {straps:>9} {feed_text:>9} {x:>9.2f} {span[1] - span[0]:>9.2f} "
                f"{amps * 1000:>9.4f} {ohms:>9.3f} {ideal * 1000:>9.4f} {solved * 1000:>9.4f} "
                f"{percent:>9.5f} {own[pin]:>9.5f} {total:>9.5f} {options.limit:>9g} {result:>9}")
        if options.top_drop is not None:
            full = total + options.top_drop
            line += f"  with the top's {options.top_drop:g} %: {full:.4f} % (limit {options.total_limit:g} %)"
            if full > options.total_limit:
                limit_failures.append(f"{instance} {pin}: {full:.4f} % with the top's drop, over {options.total_limit} %")
        print(line)
        if summary["unvia"]:
            notes.append(f"{instance} {pin}: {summary['unvia']} strap crossings have no via and feed nothing")
    notes.append("x_um is the worst stripe's centre in the partition's own frame, span_um the feed interval "
                 "that holds its worst point")
    for note in notes:
        print(f"note: {note}")

    if open_stripes:
        for stripe in open_stripes[:20]:
            print(f"open: {stripe} has no feed")
        print(f"FAIL partition-ir: {len(open_stripes)} stripes have no {options.via_layer} feed")
        return EXIT_FAIL
    if limit_failures:
        for failure in limit_failures:
            print(f"over: {failure}")
        print(f"FAIL partition-ir: {len(limit_failures)} drops over the limit")
        return EXIT_FAIL
    worst_row = max((r for r in rows if r[5]), key=lambda r: r[5][0])
    print(f"PASS partition-ir: worst {worst_row[5][0] * 1000:.4f} mV "
          f"({worst_row[5][0] / volts * 100:.5f} %) at {worst_row[0]} {worst_row[1]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL partition-ir: cannot run: {error}")
        sys.exit(EXIT_CANNOT_RUN)
    except (OSError, ValueError, IndexError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL partition-ir: cannot run: {type(error).__name__}: {error}")
        sys.exit(EXIT_CANNOT_RUN)
