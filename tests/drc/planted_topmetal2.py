"""Planted TopMetal2 layouts for the project's deck rules/topmetal2_wide.drc.

  planted_topmetal2.py write --gds OUT.gds
      writes one cell, 'planted', holding six cases, each in a box of its own
  planted_topmetal2.py judge --report REPORT.lyrdb
      holds the deck's markers to the cases: a marker in each case that breaks
      the rule, none in a case that keeps it, and none outside the boxes

Cases (widths, space and parallel run in um):
  pair_3      two 6.0 wide lines 3.0 apart over 100: breaks the rule
  narrow_3    a 6.0 wide line beside a 4.0 wide one, 3.0 apart over 100: breaks
  upright     two 6.0 wide lines 4.995 apart over 60, running north: breaks
  pair_5      two 6.0 wide lines 5.0 apart over 100: keeps it
  short_run   two 6.0 wide lines 3.0 apart over 50.0: keeps it
  both_5      two 5.0 wide lines 3.0 apart over 100 (neither is wider): keeps it
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

DBU = 0.001
# name: (breaks the rule, [(x1, y1, x2, y2) um, ...])
CASES = {
    "pair_3": (True, [(0, 0, 100, 6), (0, 9, 100, 15)]),
    "narrow_3": (True, [(0, 100, 100, 106), (0, 109, 100, 113)]),
    "upright": (True, [(300, 0, 306, 60), (310.995, 0, 316.995, 60)]),
    "pair_5": (False, [(0, 200, 100, 206), (0, 211, 100, 217)]),
    "short_run": (False, [(0, 300, 50, 306), (0, 309, 50, 315)]),
    "both_5": (False, [(0, 400, 100, 405), (0, 408, 100, 413)]),
}


def case_box(shapes):
    return (min(s[0] for s in shapes) - 1, min(s[1] for s in shapes) - 1,
            max(s[2] for s in shapes) + 1, max(s[3] for s in shapes) + 1)


def write(path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = DBU
    cell = layout.create_cell("planted")
    layer = layout.layer(134, 0)
    for _, shapes in CASES.values():
        for x1, y1, x2, y2 in shapes:
            cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
    layout.write(path)
    print(f"planted_topmetal2: {len(CASES)} cases written to {path}")


def judge(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL planted_topmetal2: no readable report {path}: {error}")
        return 1
    if root.find("items") is None or root.findtext("top-cell") != "planted":
        print(f"FAIL planted_topmetal2: {path} is no report on the planted cell")
        return 1
    found = {name: 0 for name in CASES}
    stray = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, p)) for p in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        if rule != "TM2.bR" or not points:
            stray.append(f"{rule}: {text}")
            continue
        for name, (_, shapes) in CASES.items():
            x1, y1, x2, y2 = case_box(shapes)
            if all(x1 <= x <= x2 and y1 <= y <= y2 for x, y in points):
                found[name] += 1
                break
        else:
            stray.append(f"{rule}: {text}")
    right = 0
    for name, (breaks, _) in CASES.items():
        judged = (found[name] > 0) == breaks
        right += judged
        expected = "a marker" if breaks else "no marker"
        print(f"{'PASS' if judged else 'FAIL'} {name}: {found[name]} marker(s), {expected} expected")
    for text in stray:
        print(f"FAIL marker outside the cases: {text}")
    passed = right == len(CASES) and not stray
    print(f"{'PASS' if passed else 'FAIL'} planted_topmetal2: {right} of {len(CASES)} cases judged right, "
          f"{len(stray)} markers outside them")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("write").add_argument("--gds", required=True)
    sub.add_parser("judge").add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "write":
        write(args.gds)
        return 0
    return judge(args.report)


if __name__ == "__main__":
    sys.exit(main())
