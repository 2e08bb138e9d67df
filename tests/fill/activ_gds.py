#!/usr/bin/env python3
"""A small base-layer layout after the kit's fill, for scripts/fill_activ.py: an
edge-seal frame whose hole is the fill's area, drawn Activ, GatPoly and contacts,
an NWell, a square of the kit's Activ fill, a no-fill mark and a macro's instance.
With --no-room the no-fill mark covers the whole hole."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--no-room", action="store_true")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(args.top)


def box(layer, datatype, x0, y0, x1, y1, cell=top):
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))


frame = db.DPolygon(db.DBox(0, 0, 60, 40))
frame.insert_hole(db.DBox(2, 2, 58, 38))
top.shapes(layout.layer(39, 0)).insert(frame)
box(1, 0, 5, 5, 8, 8)            # drawn Activ
box(5, 0, 50, 5, 50.5, 35)       # drawn GatPoly
box(6, 0, 30, 5, 30.16, 5.16)    # a contact
box(31, 0, 20, 10, 40, 30)       # NWell
box(1, 22, 10, 25, 13.4, 28.4)   # the kit's Activ fill
box(5, 22, 14, 30, 19, 31.4)     # the kit's GatPoly fill
box(1, 23, 45, 30, 55, 38)       # a no-fill mark
macro = layout.create_cell("RM_SELFTEST")
box(1, 0, 0, 0, 5, 5, macro)
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(2.5, 30.5)))
if args.no_room:
    box(1, 23, 2, 2, 58, 38)
layout.write(args.gds)
