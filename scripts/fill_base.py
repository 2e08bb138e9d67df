#!/usr/bin/env python3
"""Activ and GatPoly fill of a level from its base layers alone (specification,
section Fill and density).

  prepare: a copy of the level's GDS that holds only the layers that the kit's
           Activ and GatPoly fill reads (diffusion, poly, contacts, wells,
           implants and their no-fill marks), with an edge-seal frame whose hole
           is the die less the keep-out band, where the kit's fill draws. The
           instances of a hardened block (--block NAME:LEF) are taken out, and
           no-fill marks cover each one's outline (its abstract's size where the
           DEF places it) and its band: the block fills its own area.
  merge:   the kit's Activ and GatPoly fill shapes (1/22, 5/22) of the filled
           copy, flattened, added to the top cell of the level's filled GDS.
           Exits 1 if the kit's fill drew nothing on either layer.

Metal layers are not read, so two layouts with the same cells in the same places
get the same fill whatever their wiring.
"""
import argparse
import re
import sys

import klayout.db as db

from fill_keepout import Fault, block_boxes

# Layers that the kit's Activ and GatPoly fill excludes around (its layers,
# by GDS number and datatype), and the fill's own layers
READ = {(1, 0), (1, 2), (1, 20), (1, 22), (1, 23), (5, 0), (5, 2), (5, 22), (5, 23), (6, 0), (7, 0), (7, 21),
        (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (32, 21), (46, 21)}
FILL = [(1, 22), (5, 22)]
NOFILL = [(1, 23), (5, 23)]
SEAL = (39, 0)


def quiet():
    """GDS options without the write time, so that the same layout gives the same file."""
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    return options


def prepare(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"fill_base: no cell {args.top} in {args.gds}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in READ:
            layout.delete_layer(index)
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not found:
        raise SystemExit(f"fill_base: no rectangular DIEAREA in {args.def_file}")
    x0, y0, x1, y1 = (int(v) / units for v in found.groups())
    band = args.band
    for entry in args.block:
        name, _, lef = entry.partition(":")
        block = layout.cell(name)
        if block is None:
            raise SystemExit(f"fill_base: no cell {name} in {args.gds}")
        places = [inst for inst in top.each_inst() if inst.cell_index == block.cell_index()]
        if not places:
            raise SystemExit(f"fill_base: no instance of {name} in {args.top}")
        # The block's outline is its abstract's size where the DEF places it: the
        # extent of its shapes in the GDS stops short of its edge
        try:
            outlines = [box for _, _, box in block_boxes(text, [(name, lef)])]
        except (Fault, OSError, TypeError, AttributeError) as fault:
            raise SystemExit(f"fill_base: {fault}")
        if len(outlines) != len(places):
            raise SystemExit(f"fill_base: the DEF places {len(outlines)} instances of {name}, the GDS {len(places)}")
        for left, bottom, right, top_edge in outlines:
            box = db.DBox(left / units, bottom / units, right / units, top_edge / units).enlarged(band, band)
            for mark in NOFILL:
                top.shapes(layout.layer(*mark)).insert(box)
        for inst in places:
            inst.delete()
        print(f"fill_base: {len(places)} instances of {name} left out, each outline under a no-fill mark with a band of {band} um")
    frame = db.DPolygon(db.DBox(x0, y0, x1, y1))
    frame.insert_hole(db.DBox(x0 + band, y0 + band, x1 - band, y1 - band))
    top.shapes(layout.layer(*SEAL)).insert(frame)
    layout.write(args.out, quiet())


def merge(args):
    filled = db.Layout()
    filled.read(args.fill)
    top = filled.cell(args.top)
    if top is None:
        raise SystemExit(f"fill_base: no cell {args.top} in {args.fill}")
    target = db.Layout()
    target.read(args.gds)
    target_top = target.cell(args.top)
    if target_top is None:
        raise SystemExit(f"fill_base: no cell {args.top} in {args.gds}")
    if filled.dbu != target.dbu:
        raise SystemExit(f"fill_base: {args.fill} and {args.gds} differ in their database unit")
    counts, areas = {}, {}
    for layer, datatype in FILL:
        index = filled.find_layer(layer, datatype)
        drawn = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        # Shapes on the fill layers that the level's cells or macros hold already are not new
        before = target.find_layer(layer, datatype)
        if before is not None:
            drawn -= db.Region(target_top.begin_shapes_rec(before))
        counts[layer, datatype], areas[layer, datatype] = drawn.count(), drawn.area() * filled.dbu ** 2
        target_top.shapes(target.layer(layer, datatype)).insert(drawn)
    if not all(counts.values()):
        raise SystemExit(f"fill_base: the kit's fill drew nothing on {[k for k, v in counts.items() if not v]}")
    target.write(args.out, quiet())
    for (layer, datatype), count in counts.items():
        print(f"fill_base: {layer}/{datatype}: {count} shapes, {areas[layer, datatype]:.0f} um2")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="step", required=True)
    one = sub.add_parser("prepare")
    one.add_argument("--gds", required=True)
    one.add_argument("--top", required=True)
    one.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die")
    one.add_argument("--band", type=float, default=2.0)
    one.add_argument("--block", action="append", default=[], help="NAME:LEF of a hardened block placed in this level")
    one.add_argument("--out", required=True)
    two = sub.add_parser("merge")
    two.add_argument("--fill", required=True, help="the copy after the kit's fill")
    two.add_argument("--gds", required=True, help="the level's GDS with its metal fill")
    two.add_argument("--top", required=True)
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    (prepare if args.step == "prepare" else merge)(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
