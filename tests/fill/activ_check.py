#!/usr/bin/env python3
"""Checks the Activ fill that scripts/fill_activ.py added (the output's 1/22 less the
input's) against the margins that the script states, with KLayout's own checks:
width 1 to 5 um, 0.6 um from drawn Activ, the kit's Activ fill and each other, 1.2 um
from contacts, GatPoly and GatPoly fill, 1.1 um from each NWell edge, off the no-fill
marks, inside the edge seal's hole, 2 um from the macros' outlines. With --plant, one
added shape is first moved next to the drawn Activ, which the check must refuse. Prints one line a broken margin, and exits 1 on any."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--macro", default="RM_")
parser.add_argument("--plant", help="any value: plant the moved shape")
args = parser.parse_args()


def read(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(args.top)
    if cell is None:
        sys.exit(f"activ_check: no cell {args.top} in {path}")
    return layout, cell


def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()


before, before_top = read(args.before)
after, after_top = read(args.after)
um = lambda value: int(round(value / after.dbu))
added = region(after, after_top, 1, 22) - region(before, before_top, 1, 22)
added.merged_semantics = False
if args.plant:
    shapes = list(added.each())
    if not shapes:
        sys.exit("activ_check: nothing to plant on")
    moved = shapes[0].moved(um(8.5) - shapes[0].bbox().left, um(5.0) - shapes[0].bbox().bottom)
    added = db.Region([p for p in shapes[1:]] + [moved])
    added.merged_semantics = False
if added.is_empty():
    sys.exit("activ_check: no Activ fill was added")

faults = []


def broke(name, found):
    if not found.is_empty():
        faults.append(f"{name}: {found.count()} markers")


broke("width under 1 um", added.width_check(um(1.0)))
broke("wider than 5 um", added.with_bbox_max(um(5.0) + 1, None))
broke("closer than 0.6 um to each other", added.space_check(um(0.6)))
for (layer, datatype), space, name in [((1, 0), 0.6, "drawn Activ"), ((1, 22), 0.6, "the kit's Activ fill"),
                                        ((6, 0), 1.2, "contacts"), ((5, 0), 1.2, "GatPoly"),
                                        ((5, 22), 1.2, "GatPoly fill")]:
    others = region(before, before_top, layer, datatype)
    broke(f"closer than {space} um to {name}", added.separation_check(others, um(space)))
    broke(f"over {name}", added & others)
nwell = region(before, before_top, 31, 0)
broke("within 1.1 um of an NWell edge", added & (nwell.sized(um(1.1)) - nwell.sized(-um(1.1))))
broke("over a no-fill mark", added & region(before, before_top, 1, 23))
seal = region(before, before_top, 39, 0)
broke("outside the edge seal's hole", added - (db.Region(seal.bbox()) - seal))
macros = db.Region([inst.bbox() for inst in before_top.each_inst() if inst.cell.name.startswith(args.macro)])
broke("within 2 um of a macro", added & macros.sized(um(2.0)))
for fault in faults:
    print(f"FAIL activ_check: {fault}")
if faults:
    sys.exit(1)
print(f"PASS activ_check: {added.count()} added Activ fill shapes, {added.area() * after.dbu ** 2:.1f} um2, every margin kept")
