#!/usr/bin/env python3
"""Worst antenna ratios of a strict antenna report (KLayout lyrdb) against a share of the limits."""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_STEPS = [
    ("Metal1", "m1_ratio"),
    ("Metal2", "sum_m1_m2"),
    ("Metal3", "sum_m1_m3"),
    ("Metal4", "sum_m1_m4"),
    ("Metal5", "sum_m1_m5"),
    ("TopMetal1", "sum_m1_tm1"),
    ("TopMetal2", "sum_m1_tm2"),
]
VIA_STEPS = [
    ("Via1", "sum_v1"),
    ("Via2", "sum_v1_v2"),
    ("Via3", "sum_v1_v3"),
    ("Via4", "sum_v1_v4"),
    ("TopVia1", "sum_v1_tv1"),
    ("TopVia2", "sum_v1_tv2"),
]
METAL_LAYERS = [("Metal1", "m1_ratio"), ("Metal2", "m2_ratio"), ("Metal3", "m3_ratio"),
                ("Metal4", "m4_ratio"), ("Metal5", "m5_ratio"), ("TopMetal1", "tm1_ratio"),
                ("TopMetal2", "tm2_ratio")]
VIA_LAYERS = [("Via1", "v1_ratio"), ("Via2", "v2_ratio"), ("Via3", "v3_ratio"),
              ("Via4", "v4_ratio"), ("TopVia1", "tv1_ratio"), ("TopVia2", "tv2_ratio")]

# Rules the strict copy keeps at the kit's limits: any marker there is a violation
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
# Rules with a protection diode, which the strict copy never selects
DIODE_RULES = ["Ant.e_" + name for name, _ in METAL_STEPS] + ["Ant.f_" + name for name, _ in VIA_STEPS]

VALUE_PATTERN = re.compile(r"^(?:\[(#?)([^\]]+)\] )?(\w+): (.*)$")
TRANS_PATTERN = re.compile(r"^([rm])(-?[0-9.]+) \*([0-9.eE+-]+) (-?[0-9.eE+-]+),(-?[0-9.eE+-]+)$")
LIMIT_PATTERN = re.compile(r"= ([0-9.]+)\.$")


class ReportError(Exception):
    pass


def parse_trans(text):
    match = TRANS_PATTERN.match(text.strip())
    if not match:
        raise ReportError(f"cannot parse transformation '{text}'")
    code, angle, magnification, dx, dy = match.groups()
    angle = float(angle)
    mirror = code == "m"
    if mirror:
        angle *= 2
    return (mirror, math.radians(angle), float(magnification), float(dx), float(dy))


def apply_trans(trans, point):
    mirror, angle, magnification, dx, dy = trans
    x, y = point
    if mirror:
        y = -y
    x, y = x * magnification, y * magnification
    cos, sin = math.cos(angle), math.sin(angle)
    return (round(x * cos - y * sin + dx, 6), round(x * sin + y * cos + dy, 6))


def parse_points(text):
    body = text.strip()
    if not (body.startswith("(") and body.endswith(")")):
        raise ReportError(f"cannot parse shape '{text}'")
    hull = body[1:-1].split("/")[0]
    points = []
    for pair in hull.split(";"):
        try:
            x, y = pair.split(",")
            points.append((float(x), float(y)))
        except ValueError:
            raise ReportError(f"cannot parse shape '{text}'") from None
    if not points:
        raise ReportError(f"cannot parse shape '{text}'")
    return points


def child_text(element, tag):
    child = element.find(tag)
    return "" if child is None or child.text is None else child.text.strip()


def read_report(path):
    """Categories with their descriptions, cells with their first reference, and items."""
    categories = {}
    cells = {}
    items = []
    top_cell = None
    try:
        for event, element in ElementTree.iterparse(path, events=("end",)):
            if element.tag == "top-cell":
                top_cell = (element.text or "").strip()
            elif element.tag == "category":
                name = child_text(element, "name")
                if name:
                    categories[name] = child_text(element, "description")
            elif element.tag == "cell" and element.find("name") is not None:
                name = child_text(element, "name")
                variant = child_text(element, "variant")
                qname = f"{name}:{variant}" if variant else name
                references = []
                for reference in element.iter("ref"):
                    references.append((child_text(reference, "parent"), parse_trans(child_text(reference, "trans"))))
                cells[qname] = references
                element.clear()
            elif element.tag == "item":
                category = child_text(element, "category").strip("'")
                cell = child_text(element, "cell")
                values = [value.text or "" for value in element.iter("value")]
                items.append((category, cell, values))
                element.clear()
    except ElementTree.ParseError as error:
        raise ReportError(f"report {path} is not complete XML: {error}") from None
    if top_cell is None:
        raise ReportError(f"report {path} names no top cell")
    return top_cell, categories, cells, items


def parse_item(values):
    shape = None
    properties = {}
    for text in values:
        match = VALUE_PATTERN.match(text.strip())
        if not match:
            raise ReportError(f"cannot parse value '{text}'")
        user, tag, kind, body = match.groups()
        if tag is None and kind in ("polygon", "box"):
            if shape is not None:
                raise ReportError("item with two shapes")
            shape = parse_points(body)
        elif tag is not None and user == "#" and kind == "float":
            try:
                properties[tag] = float(body)
            except ValueError:
                raise ReportError(f"cannot parse value '{text}'") from None
        else:
            raise ReportError(f"cannot parse value '{text}'")
    if shape is None:
        raise ReportError("item without a shape")
    return shape, properties


def to_top(cells, top_cell, cell, point):
    """Point in the top cell's coordinates through the first reference of each cell."""
    seen = set()
    while cell != top_cell:
        if cell in seen or cell not in cells or not cells[cell]:
            raise ReportError(f"cell {cell} has no reference up to {top_cell}")
        seen.add(cell)
        parent, trans = cells[cell][0]
        point = apply_trans(trans, point)
        cell = parent
    return point


def limit_of(categories, name):
    if name not in categories:
        raise ReportError(f"category {name} missing from the report")
    match = LIMIT_PATTERN.search(categories[name])
    if not match:
        raise ReportError(f"cannot read the limit of {name} from '{categories[name]}'")
    return float(match.group(1))


def layer_text(properties, layers):
    parts = [f"{name} {properties[tag]:.1f}" for name, tag in layers if properties.get(tag, 0) > 0]
    return ", ".join(parts) if parts else "none"


def gate_count(groups):
    return sum(len(group["gates"]) for group in groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--metal-floor", type=float, required=True)
    parser.add_argument("--via-floor", type=float, required=True)
    parser.add_argument("--high", type=float, default=150.0, help="metal ratio counted as high")
    parser.add_argument("--max-share", type=float, required=True, help="percent of the limit")
    parser.add_argument("--list", type=int, default=10, help="worst groups listed")
    args = parser.parse_args()

    try:
        top_cell, categories, cells, items = read_report(args.report)
    except (OSError, ReportError) as error:
        print(f"FAIL antenna-strict: cannot run: {error}")
        return 1

    try:
        metal_limit = {name: limit_of(categories, f"Ant.b_{name}") for name, _ in METAL_STEPS}
        via_limit = {name: limit_of(categories, f"Ant.d_{name}") for name, _ in VIA_STEPS}
        for name in OTHER_RULES + DIODE_RULES:
            if name not in categories:
                raise ReportError(f"category {name} missing from the report")
    except ReportError as error:
        print(f"FAIL antenna-strict: cannot run: {error}")
        return 1

    # A group is every gate of one net: the same cell and the same ratios
    steps = {f"Ant.b_{name}": ("metal", name, tag) for name, tag in METAL_STEPS}
    steps.update({f"Ant.d_{name}": ("via", name, tag) for name, tag in VIA_STEPS})
    groups = {}
    violations = {}
    try:
        for category, cell, values in items:
            shape, properties = parse_item(values)
            if category in OTHER_RULES:
                violations.setdefault(category, []).append((cell, shape))
                continue
            if category not in steps:
                raise ReportError(f"marker in category {category}, which the strict deck never selects")
            kind, step, tag = steps[category]
            if tag not in properties:
                raise ReportError(f"marker in {category} without its ratio {tag}")
            ratio = properties[tag]
            floor = args.metal_floor if kind == "metal" else args.via_floor
            if ratio < floor - 1e-6:
                raise ReportError(f"{category} lists {ratio:.2f}, below the floor {floor:g}: "
                                  "the report was made with another floor")
            layers = METAL_LAYERS if kind == "metal" else VIA_LAYERS
            key = (kind, cell, tuple(properties.get(layer_tag) for _, layer_tag in layers))
            group = groups.setdefault(key, {"kind": kind, "cell": cell, "steps": {}, "gates": set(),
                                            "properties": {}})
            group["steps"][step] = ratio
            group["properties"].update(properties)
            xs = [x for x, _ in shape]
            ys = [y for _, y in shape]
            center = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            group["gates"].add(to_top(cells, top_cell, cell, center))
    except ReportError as error:
        print(f"FAIL antenna-strict: cannot run: {error}")
        return 1

    limits = {"metal": max(metal_limit.values()), "via": max(via_limit.values())}
    if len(set(metal_limit.values())) > 1 or len(set(via_limit.values())) > 1:
        print("FAIL antenna-strict: cannot run: the limits differ between layers")
        return 1
    bar = {kind: limits[kind] * args.max_share / 100 for kind in limits}
    floors = {"metal": args.metal_floor, "via": args.via_floor}
    for kind in limits:
        if floors[kind] > bar[kind]:
            print(f"FAIL antenna-strict: cannot run: the {kind} floor {floors[kind]:g} lies above the bar {bar[kind]:g}")
            return 1

    for group in groups.values():
        order = [name for name, _ in (METAL_STEPS if group["kind"] == "metal" else VIA_STEPS)]
        group["worst"] = max(group["steps"].values())
        group["reached"] = next(name for name in order
                                if name in group["steps"] and group["steps"][name] >= group["worst"] - 1e-9)
        gates = sorted(group["gates"])
        group["at"] = gates[0]
        group["box"] = (min(x for x, _ in gates), min(y for _, y in gates),
                        max(x for x, _ in gates), max(y for _, y in gates))

    print(f"antenna-strict: {args.report}, top cell {top_cell}, {len(items)} markers")
    print(f"limits: metal {limits['metal']:g} (Ant.b), via {limits['via']:g} (Ant.d); "
          f"floors {args.metal_floor:g} and {args.via_floor:g}; bar {args.max_share:g} % of the limit")
    print(f"{'category':18s} {'groups':>7s} {'worst':>9s}  at (um), cell")
    for kind, step_list in (("metal", METAL_STEPS), ("via", VIA_STEPS)):
        for name, _ in step_list:
            listed = [group for group in groups.values() if group["kind"] == kind and name in group["steps"]]
            category = ("Ant.b_" if kind == "metal" else "Ant.d_") + name
            if not listed:
                print(f"{category:18s} {0:7d} {'-':>9s}")
                continue
            worst = max(listed, key=lambda group: group["steps"][name])
            print(f"{category:18s} {len(listed):7d} {worst['steps'][name]:9.2f}  "
                  f"({worst['at'][0]:.2f}, {worst['at'][1]:.2f}), {worst['cell']}")

    metal_groups = [group for group in groups.values() if group["kind"] == "metal"]
    via_groups = [group for group in groups.values() if group["kind"] == "via"]
    high = [group for group in metal_groups if group["worst"] >= args.high]
    print(f"metal groups at or above {args.metal_floor:g}: {len(metal_groups)} ({gate_count(metal_groups)} gates), "
          f"at or above {args.high:g}: {len(high)} ({gate_count(high)} gates)")
    print(f"via groups at or above {args.via_floor:g}: {len(via_groups)} ({gate_count(via_groups)} gates)")
    for category, markers in sorted(violations.items()):
        for cell, shape in markers[:5]:
            print(f"violation {category} in {cell} at {to_top(cells, top_cell, cell, shape[0])}")

    shares = {}
    for kind, listed in (("metal", metal_groups), ("via", via_groups)):
        if not listed:
            print(f"worst {kind} cumulative ratio: none at or above {floors[kind]:g}")
            shares[kind] = floors[kind] / limits[kind] * 100
            continue
        worst = max(listed, key=lambda group: group["worst"])
        shares[kind] = worst["worst"] / limits[kind] * 100
        print(f"worst {kind} cumulative ratio: {worst['worst']:.2f} of {limits[kind]:g} "
              f"({shares[kind]:.2f} %), reached at {worst['reached']}, "
              f"at ({worst['at'][0]:.2f}, {worst['at'][1]:.2f}) in {worst['cell']}")

    ranked = sorted(groups.values(), key=lambda group: group["worst"] / limits[group["kind"]], reverse=True)
    if ranked and args.list > 0:
        print(f"worst {min(args.list, len(ranked))} groups (in percent of the limit):")
        for rank, group in enumerate(ranked[:args.list], 1):
            layers = METAL_LAYERS if group["kind"] == "metal" else VIA_LAYERS
            share = group["worst"] / limits[group["kind"]] * 100
            spread = "" if len(group["gates"]) == 1 else \
                f", gates within ({group['box'][0]:.2f}, {group['box'][1]:.2f})-({group['box'][2]:.2f}, {group['box'][3]:.2f})"
            print(f"{rank:3d} {group['kind']:5s} {group['worst']:8.2f} {share:6.2f} %  "
                  f"at ({group['at'][0]:.2f}, {group['at'][1]:.2f}) in {group['cell']}, "
                  f"{len(group['gates'])} gates{spread}; reached at {group['reached']}; "
                  f"by layer: {layer_text(group['properties'], layers)}")

    worst_kind = max(shares, key=shares.get)
    if violations:
        print(f"FAIL antenna-strict: markers of {', '.join(sorted(violations))} at the kit's limits")
        return 1
    if shares[worst_kind] > args.max_share:
        print(f"FAIL antenna-strict: worst {worst_kind} ratio is {shares[worst_kind]:.2f} % of its limit, "
              f"above {args.max_share:g} %")
        return 1
    print(f"PASS antenna-strict: worst ratio is {shares[worst_kind]:.2f} % of its limit ({worst_kind}), "
          f"at most {args.max_share:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
