#!/usr/bin/env python3
"""Keep-outs of the metal fill (specification, section Fill and density).

Reads a routed DEF whose FILLS section the router's fill wrote, removes each fill
shape that breaks a keep-out, and writes the DEF again with the fill that is kept:

  * a layer that the level does not fill (--drop-layers: TopMetal2 in the
    partition, since the top owns it over the partitions);
  * a band of --band um inside the die's edge;
  * a band of --band um around each instance of a hardened block (--block
    NAME:LEF), on the layers that its abstract obstructs, so that the top's fill
    and the block's own keep their spacing across the block's edge;
  * clock nets (USE CLOCK): with --clock-space above zero, fill within that
    distance of a clock wire on its own layer; with --clock-cover above zero,
    also fill on the layers above and below within that distance of its footprint;
  * long signal nets (routed longer than --long-net um): the same with
    --long-space and --long-cover.

Writes a report of the fill by layer: drawn by the router's fill, removed for
each keep-out, and kept, with the kept area. Exits 1 on a DEF that it cannot
read whole (a FILLS entry or a clock wire that it does not understand).
"""
import argparse
import collections
import re
import sys

import klayout.db as db

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
ORIENT_SWAP = {"E", "W", "FE", "FW"}


class Fault(Exception):
    pass


def section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        return None
    return found


def via_layers(name):
    """The metals of a via of the technology, whose names begin with their cut layer's."""
    for prefix in sorted(VIA_LAYERS, key=len, reverse=True):
        if name.startswith(prefix) or name.lower().startswith(prefix.lower()):
            return VIA_LAYERS[prefix]
    return None


def wire_widths(text, units, lef):
    """Widths in DEF units by rule and layer: the technology LEF's defaults under "", and the DEF's own rules."""
    widths = {"": {}}
    lef_text = open(lef).read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef_text, re.M | re.S):
        found = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
        if name in LAYERS and re.search(r"TYPE\s+ROUTING", body) and found:
            widths[""][name] = round(float(found[1]) * units)
    if set(widths[""]) != set(LAYERS):
        raise Fault(f"{lef} gives no width of {sorted(set(LAYERS) - set(widths[''] ))}")
    rules = section(text, "NONDEFAULTRULES")
    for entry in re.split(r"\s;\s*$", rules[2], flags=re.M) if rules else []:
        words = entry.split()
        if len(words) >= 2:
            widths[words[1]] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}
    return widths


def routed_length(entry, units):
    """Length in um of a net's routed wires, from the points of its paths."""
    total = 0
    for path in re.split(r"\s(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) ", entry)[1:]:
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", path.split(" + ")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total / units


def clock_wires(text, units, via_defs, widths, long_net=0.0):
    """Boxes {layer: [(x0, y0, x1, y1)]} of the wires and vias of every clock net, in DEF
    units, and with long_net above zero those of every signal net routed longer than
    long_net um, apart; and the count of each kind."""
    nets = section(text, "NETS")
    if not nets:
        raise Fault("the DEF has no NETS section")
    boxes = collections.defaultdict(list)
    long_boxes = collections.defaultdict(list)
    count = 0
    long_count = 0
    for entry in re.split(r"\s;\s*$", nets[2], flags=re.M):
        if "+ USE CLOCK" in entry:
            count += 1
            target = boxes
        elif (long_net > 0 and "+ USE POWER" not in entry and "+ USE GROUND" not in entry
              and routed_length(entry, units) > long_net):
            long_count += 1
            target = long_boxes
        else:
            continue
        name = entry.split()[1]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        rule = rule[1] if rule else ""
        if rule not in widths:
            raise Fault(f"clock net {name}: no rule {rule} in the DEF")
        for path in re.split(r"\s(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) ", entry)[1:]:
            path = path.split(" + ")[0]
            words = re.findall(r"\([^)]*\)|\S+", path)
            if not words or words[0] not in LAYERS:
                raise Fault(f"clock net {name}: cannot read the wire {path.strip()[:80]}")
            layer, last = words[0], None
            half = max(widths[rule].get(layer, 0), widths[""][layer]) // 2 + 1
            at = 1
            while at < len(words):
                word = words[at]
                if word.startswith("("):
                    parts = word[1:-1].split()
                    x = last[0] if parts[0] == "*" else int(parts[0])
                    y = last[1] if parts[1] == "*" else int(parts[1])
                    if last is not None and (x, y) != last:
                        x0, x1 = sorted((last[0], x))
                        y0, y1 = sorted((last[1], y))
                        target[layer].append((x0 - half, y0 - half, x1 + half, y1 + half))
                    last = (x, y)
                elif word == "RECT":
                    at += 1
                    dx0, dy0, dx1, dy1 = map(int, words[at][1:-1].split())
                    target[layer].append((last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                                         last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)))
                elif word in ("MASK", "TAPERRULE", "STYLE"):
                    at += 1
                elif word in ("TAPER", "VIRTUAL"):
                    pass
                else:
                    pair = via_layers(word) if word not in via_defs else via_defs[word]
                    if pair is None or last is None:
                        raise Fault(f"clock net {name}: unknown via {word}")
                    for metal in pair:
                        size = max(widths[rule].get(metal, 0), widths[""][metal]) // 2 + 1
                        target[metal].append((last[0] - size, last[1] - size, last[0] + size, last[1] + size))
                    layer = pair[1] if layer == pair[0] else pair[0]
                    half = max(widths[rule].get(layer, 0), widths[""][layer]) // 2 + 1
                at += 1
    return boxes, count, long_boxes, long_count


def own_vias(text):
    """Layers of the vias that the DEF defines itself, by the metals their shapes name."""
    found = section(text, "VIAS")
    pairs = {}
    if found:
        for entry in re.split(r"\s;\s*$", found[2], flags=re.M):
            words = entry.split()
            if len(words) < 2:
                continue
            metals = [layer for layer in LAYERS if re.search(rf"\b{layer}\b", entry)]
            if len(metals) >= 2:
                pairs[words[1]] = tuple(sorted(metals[:2], key=LAYERS.index))
    return pairs


def block_boxes(text, blocks):
    """Placed boxes of each instance of the named blocks, with the layers that the abstract obstructs."""
    found = section(text, "COMPONENTS")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    placed = []
    for name, lef in blocks:
        lef_text = open(lef).read()
        macro = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}", lef_text, re.M | re.S)
        if not macro:
            raise Fault(f"{lef} has no macro {name}")
        width, height = (float(v) for v in re.search(r"SIZE (\S+) BY (\S+) ;", macro[1]).groups())
        obs = re.search(r"^\s*OBS\n(.*?)^\s*END", macro[1], re.M | re.S)
        layers = set(re.findall(r"LAYER (\S+) ;", obs[1])) & set(LAYERS) if obs else set()
        hits = re.findall(rf"^\s*- (\S+) {re.escape(name)} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", found[2], re.M)
        if not hits:
            raise Fault(f"no placed instance of {name}")
        for inst, x, y, orient in hits:
            w, h = (height, width) if orient in ORIENT_SWAP else (width, height)
            placed.append((inst, layers, (int(x), int(y), int(x) + round(w * units), int(y) + round(h * units))))
    return placed


def strip_fills(text):
    """The DEF without its FILLS section and without the lines that a writer dates."""
    found = section(text, "FILLS")
    if found:
        text = text[:found.start()] + text[found.end():]
    return re.sub(r"^(#.*|\s*)\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--band", type=float, default=2.0)
    parser.add_argument("--clock-space", type=float, default=2.0)
    parser.add_argument("--clock-cover", type=float, default=1.0)
    parser.add_argument("--long-net", type=float, default=0.0,
                        help="signal nets routed longer than this (um) keep the fill off as below; 0: none")
    parser.add_argument("--long-space", type=float, default=0.0)
    parser.add_argument("--long-cover", type=float, default=0.0)
    parser.add_argument("--drop-layers", default="")
    parser.add_argument("--block", action="append", default=[], help="NAME:LEF of a hardened block placed in this level")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF, for the layers' default wire widths")
    parser.add_argument("--final", help="the level's final DEF: the written DEF must equal it but for its FILLS section")
    args = parser.parse_args()

    try:
        text = open(args.def_in).read()
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
        die = tuple(map(int, re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()))
        fills = section(text, "FILLS")
        if not fills:
            raise Fault("the DEF has no FILLS section: the router's fill drew nothing")
        rects = []
        for entry in re.split(r";\s*$", fills[2], flags=re.M):
            if not entry.strip():
                continue
            words = entry.split()
            if words[:2] != ["-", "LAYER"] or words[2] not in LAYERS:
                raise Fault(f"cannot read the FILLS entry {entry.strip()[:80]}")
            found = RECT.findall(entry)
            if not found or re.sub(r"\s+", " ", RECT.sub("", entry)).strip() not in (f"- LAYER {words[2]}", f"- LAYER {words[2]} + OPC"):
                raise Fault(f"cannot read the FILLS entry {entry.strip()[:80]}")
            rects += [(words[2], tuple(map(int, r)), "+ OPC" in entry) for r in found]
        if len(rects) != int(fills[1]) and len(re.findall(r"- LAYER", fills[2])) != int(fills[1]):
            raise Fault(f"FILLS declares {fills[1]} entries and holds {len(rects)} shapes")
        drop = set(filter(None, args.drop_layers.split(",")))
        if drop - set(LAYERS):
            raise Fault(f"unknown layers to drop: {sorted(drop - set(LAYERS))}")
        blocks = [tuple(item.split(":", 1)) for item in args.block]
        placed = block_boxes(text, blocks) if blocks else []
        wires, clock_nets, long_wires, long_nets = clock_wires(text, units, own_vias(text),
                                                               wire_widths(text, units, args.tech_lef), args.long_net)
    except (Fault, OSError, TypeError, AttributeError) as fault:
        print(f"fill_keepout: {fault}", file=sys.stderr)
        return 1

    band, space, cover = (round(v * units) for v in (args.band, args.clock_space, args.clock_cover))
    long_space, long_cover = (round(v * units) for v in (args.long_space, args.long_cover))
    inner = (die[0] + band, die[1] + band, die[2] - band, die[3] - band)
    # Keep-out regions of the clock wires by layer: their own layer grown by the
    # clock space, and the layers above and below grown by the clock cover
    near = {}
    for at, layer in enumerate(LAYERS):
        # A clock space of zero leaves the clock wires to the fill's own spacing
        region = db.Region([db.Box(*box) for box in wires.get(layer, [])]).sized(space) if space > 0 else db.Region()
        for other in (at - 1, at + 1) if cover > 0 else ():
            if 0 <= other < len(LAYERS):
                region += db.Region([db.Box(*box) for box in wires.get(LAYERS[other], [])]).sized(cover)
        # Long signal nets: their own layer grown by the long space, the layers above
        # and below by the long cover
        if long_space > 0:
            region += db.Region([db.Box(*box) for box in long_wires.get(layer, [])]).sized(long_space)
        for other in (at - 1, at + 1) if long_cover > 0 else ():
            if 0 <= other < len(LAYERS):
                region += db.Region([db.Box(*box) for box in long_wires.get(LAYERS[other], [])]).sized(long_cover)
        near[layer] = region.merged()
    table = {layer: collections.Counter() for layer in LAYERS}
    kept = []
    by_layer = collections.defaultdict(list)
    opc = {}
    for layer, rect, flag in rects:
        opc[layer, rect] = flag
        table[layer]["drawn"] += 1
        if layer in drop:
            table[layer]["layer"] += 1
        elif rect[0] < inner[0] or rect[1] < inner[1] or rect[2] > inner[2] or rect[3] > inner[3]:
            table[layer]["die edge"] += 1
        elif any(layer in layers and rect[0] < box[2] + band and rect[2] > box[0] - band
                 and rect[1] < box[3] + band and rect[3] > box[1] - band for _, layers, box in placed):
            table[layer]["block edge"] += 1
        else:
            by_layer[layer].append(rect)
    for layer in LAYERS:
        shapes = by_layer[layer]
        if not shapes:
            continue
        # Fill shapes of one layer stand apart, so each stays a polygon of its own
        candidates = db.Region([db.Box(*rect) for rect in shapes])
        candidates.merged_semantics = False
        clear = set()
        for polygon in candidates.not_interacting(near[layer]).each():
            box = polygon.bbox()
            clear.add((box.left, box.bottom, box.right, box.top))
        for rect in shapes:
            if rect in clear:
                table[layer]["kept"] += 1
                table[layer]["area"] += (rect[2] - rect[0]) * (rect[3] - rect[1])
                kept.append((layer, rect))
            else:
                table[layer]["clock"] += 1

    body = "".join(f"    - LAYER {layer}{' + OPC' if opc[layer, r] else ''} RECT ( {r[0]} {r[1]} ) ( {r[2]} {r[3]} ) ;\n"
                   for layer, r in kept)
    out = text[:fills.start()] + f"FILLS {len(kept)} ;\n{body}END FILLS" + text[fills.end():]
    if args.final and strip_fills(out) != strip_fills(open(args.final).read()):
        print(f"fill_keepout: the filled DEF differs from {args.final} outside its FILLS section", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(out)
    with open(args.report, "w") as handle:
        handle.write(f"# fill keep-outs of {args.def_in}: band {args.band} um at the die's edge"
                     f"{' and around ' + ', '.join(name for name, _ in blocks) if blocks else ''}; clock nets ({clock_nets}):"
                     f" {f'{args.clock_space} um on their layer' if args.clock_space > 0 else 'the fill spacing alone'}"
                     f"{f', {args.clock_cover} um on the layers above and below' if args.clock_cover > 0 else ''};"
                     f" signal nets over {args.long_net:g} um ({long_nets}): {args.long_space:g} um on their layer,"
                     f" {args.long_cover:g} um on the layers above and below;"
                     f" layers not filled: {', '.join(sorted(drop)) or 'none'}\n")
        handle.write("layer\tdrawn\tlayer_dropped\tdie_edge\tblock_edge\tclock_or_long_net\tkept\tkept_area_um2\n")
        for layer in LAYERS:
            c = table[layer]
            handle.write(f"{layer}\t{c['drawn']}\t{c['layer']}\t{c['die edge']}\t{c['block edge']}\t{c['clock']}\t{c['kept']}"
                         f"\t{c['area'] / units / units:.0f}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
