#!/usr/bin/env python3
"""Planted input of the DRC marker check: the design's GDS with the Via4 cells
taken out under each marker of a report, so that each Metal4 polygon there
loses the via's enclosure and falls under the rule's area.

plant.py GDS REPORT RULE OUT  (run with the Python that has the klayout module)
"""

import re
import sys

import klayout.db as kdb

gds, report, rule, out = sys.argv[1:5]
text = open(report).read()
centres = []
for item in re.findall(r"<item>(.*?)</item>", text, re.S):
    category = re.search(r"<category>'?([^<']+)'?</category>", item)
    if not category or category.group(1) != rule:
        continue
    for value in re.findall(r"polygon: \((.*?)\)", item):
        points = [tuple(float(v) for v in pair.split(",")) for pair in value.split(";")]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
if not centres:
    sys.exit(f"plant.py: no marker of {rule} in {report}")

layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
removed = 0
for cx, cy in centres:
    window = kdb.Box(int((cx - 0.5) / dbu), int((cy - 0.5) / dbu), int((cx + 0.5) / dbu), int((cy + 0.5) / dbu))
    # the via instances under the marker, in whichever cell holds them
    doomed = []
    it = top.begin_instances_rec_overlapping(window)
    while not it.at_end():
        inst = it.current_inst_element().inst()
        if layout.cell(inst.cell_index).name.startswith("VIA_Via4"):
            doomed.append((it.cell_index(), inst))
        it.next()
    for cell_index, inst in doomed:
        if inst.is_valid():
            layout.cell(cell_index).erase(inst)
            removed += 1
if removed == 0:
    sys.exit("plant.py: no Via4 cell under any marker")
layout.write(out)
print(f"plant.py: {removed} Via4 instances taken out under {len(centres)} markers")
