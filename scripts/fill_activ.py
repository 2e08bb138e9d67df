#!/usr/bin/env python3
"""Activ fill in the room that the kit's Activ fill leaves (specification, section
Fill and density).

The kit's fill script draws Activ fill as 3.4 um squares on a 5 um pitch, so the
wells' bands between standard-cell rows and the narrow gaps around cells get
none. This step reads the kit's output on the level's base layers (the copy that
fill_base.py prepare made and the kit's script filled) and adds rectangles of
Activ fill (1/22) in the room that the kit's rules for Activ fill leave, largest
first, written into the same top cell, so that fill_base.py merge takes them with
the kit's. The rules, from the kit's layout rules (section 5.6, Activ:filler) and
its extra rules, each with the margin that this step keeps:

  width 1.0 to 5.0 um (AFil.a, AFil.a1)          1.0 to 5.0 um
  space to Activ fill 0.42 um (AFil.b)           0.6 um
  space to Activ 0.42 um (AFil.c1)               0.6 um
  space to Cont and GatPoly 1.1 um (AFil.c)      1.2 um, GatPoly fill too
  space to and enclosure by NWell, nBuLay 1.0 um 1.1 um from each edge
  space to TRANS 1.0 um (AFil.e)                 1.2 um
  PWell:block, nSD:block, SalBlock, ThickGateOx  none within 1.6 um
  no-fill marks (1/23) and the edge-seal frame   none over them

Only the base layers are read, so two layouts with the same cells in the same
places get the same fill. Exits 1 on a missing cell or layer map, and when it
draws nothing.
"""
import argparse
import sys

import klayout.db as db

SIZES = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (5.0, 1.0), (2.0, 2.0), (2.0, 1.0), (1.0, 2.0)]
SPACE = 0.6
# (layer, datatype): distance in um that the fill keeps from the layer's shapes
KEEP = {(1, 0): 0.6, (1, 22): 0.6, (6, 0): 1.2, (5, 0): 1.2, (5, 22): 1.2, (26, 0): 1.2,
        (46, 21): 1.6, (7, 21): 1.6, (28, 0): 1.6, (44, 0): 1.6, (1, 23): 0.0, (39, 0): 0.0}
# layers whose edges the fill keeps away from on both sides (um)
EDGES = {(31, 0): 1.1, (32, 0): 1.1}


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the kit's fill on the prepared base layers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[],
                        help="prefix of a macro's cell name whose outline the fill keeps 2 um from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"fill_activ: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))

    seal = region(layout, top, 39, 0)
    if seal.is_empty():
        raise SystemExit(f"fill_activ: {args.gds} has no edge-seal frame (39/0)")
    room = db.Region(seal.bbox()) - seal
    for (layer, datatype), space in KEEP.items():
        room -= region(layout, top, layer, datatype).sized(um(space))
    for (layer, datatype), space in EDGES.items():
        shapes = region(layout, top, layer, datatype)
        room -= shapes.sized(um(space)) - shapes.sized(-um(space))
    macros = 0
    for inst in top.each_inst():
        if any(inst.cell.name.startswith(prefix) for prefix in args.macro):
            room -= db.Region(inst.bbox()).sized(um(2.0))
            macros += 1
    if args.macro and not macros:
        raise SystemExit(f"fill_activ: no instance of {args.macro} in {args.top}")

    total = 0
    area = 0
    pieces = {}
    for width, height in SIZES:
        cell = layout.create_cell(f"ACTIV_FILL_{width:g}x{height:g}")
        box = db.Box(0, 0, um(width), um(height))
        cell.shapes(layout.layer(1, 22)).insert(box)
        # the parts of the room that this size left, and the pieces where it fitted nowhere
        left = db.Region()
        untouched = db.Region()
        top.fill_region(room, cell.cell_index(), box, db.Vector(um(width + SPACE), 0),
                        db.Vector(0, um(height + SPACE)), None, left, db.Vector(um(SPACE), um(SPACE)), untouched)
        count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        pieces[width, height] = count
        total += count
        area += count * width * height
        room = left + untouched
    print("fill_activ: " + ", ".join(f"{w:g}x{h:g} um {n}" for (w, h), n in pieces.items()))
    print(f"fill_activ: {total} shapes, {area:.0f} um2")
    if not total:
        raise SystemExit("fill_activ: no room for Activ fill")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
