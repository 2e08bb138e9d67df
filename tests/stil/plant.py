#!/usr/bin/env python3
"""Copy of a STIL file with one planted fault: an expected unload bit flipped, or a scan cell moved."""

import re
import sys

mode, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

if mode == "unload-bit":
    # First strobed bit of pattern 0's unload, which the load of pattern 1 carries
    start = text.index('"pattern 1": Call "load_unload" {')
    match = re.compile(r'"scan_out\[\d+\]"=\s*([^;]*?)([LH])').search(text, start)
    if match is None:
        sys.exit("plant: no strobed unload bit after pattern 1's label")
    where = match.start(2)
    text = text[:where] + {"L": "H", "H": "L"}[match.group(2)] + text[where + 1:]
    print(f"plant: {match.group(2)} flipped in the unload strobed under pattern 1's label")

elif mode == "move-cell":
    # Second cell of the first chain, moved to the chain's scan-out end
    match = re.search(r"(    ScanCells\n)((?:      .*\n)+)(    ;)", text)
    cells = match.group(2).splitlines(keepends=True)
    if len(cells) < 3:
        sys.exit("plant: the first chain is too short to move a cell")
    moved = cells.pop(1)
    cells.append(moved)
    text = text[:match.start(2)] + "".join(cells) + text[match.end(2):]
    print(f"plant: {moved.strip()} moved to the scan-out end of the first chain")

else:
    sys.exit(f"plant: unknown mode {mode}")

with open(target, "w") as handle:
    handle.write(text)
