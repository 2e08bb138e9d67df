#!/usr/bin/env python3
"""Free spare cells of a level before and after a metal-only ECO, as reStructuredText."""

import argparse
import re
import sys
from collections import OrderedDict, defaultdict

from eco_layers import routing

KINDS = ["nand2", "nor2", "inv", "mux2", "xor2", "aoi21", "buf", "flop"]
SPARE = re.compile(r"^spare_([a-z0-9]+)_(%s|tielow|tiehigh)([0-9]+)$" % "|".join(KINDS))
TIE_NET = re.compile(r"^spare_([a-z0-9]+)_tie(low|high)[0-9]+_net$")
OUTPUTS = ("Y", "X", "Q", "L_LO", "L_HI")
SCAN_PINS = ("CLK", "SCE", "SCD")
SUPPLY_PINS = ("VDD", "VSS")
# hold delay cells that the scan stitch put on a spare flop's scan output
SCAN_DELAY = re.compile(r"^sg13g2_dlygate")


def parse_def(path):
    """Components (name -> cell, x, y in um), pins of each component and the pins on each net."""
    units = 1000
    components = OrderedDict()
    pins = defaultdict(dict)
    net_pins = defaultdict(list)
    section = None
    current = None
    connections = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif re.match(r"^NETS\s", line):
                section = "nets"
            elif line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, cell, x, y = match.groups()
                    components[name.replace("\\", "")] = (cell, int(x) / units, int(y) / units)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)(.*)$", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    net_pins[current]
                    connections = True
                    line = match.group(2)
                if not connections:
                    continue
                # a net's pins stand ahead of its first property or its end
                text = re.split(r"[+;]", line)[0]
                if "+" in line or ";" in line:
                    connections = False
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    inst = inst.replace("\\", "")
                    if inst != "PIN":
                        pins[inst][pin] = current
                        net_pins[current].append((inst, pin))
    if not components or not net_pins:
        sys.exit("spare_eco_table: no components or nets read from %s" % path)
    return components, pins, net_pins


def classify(path):
    """Each spare gate and flop of a DEF as free or used, with its inputs and output net."""
    components, pins, net_pins = parse_def(path)
    spares = OrderedDict()
    ties = []
    sizes = defaultdict(int)
    for name, (cell, x, y) in components.items():
        member = re.match(r"^spare_([a-z0-9]+)_(?!tie)", name)
        if member:
            sizes[member.group(1)] += 1
        match = SPARE.match(name)
        if not match:
            continue
        cluster, kind = match.group(1), match.group(2)
        if kind.startswith("tie"):
            ties.append(name)
            continue
        connected = pins.get(name, {})
        inputs = OrderedDict(sorted((pin, net) for pin, net in connected.items()
                                    if pin not in OUTPUTS + SCAN_PINS + SUPPLY_PINS))
        output = next((net for pin, net in connected.items() if pin in OUTPUTS), None)
        if not inputs:
            sys.exit("spare_eco_table: %s in %s has no input on any net" % (name, path))

        # loads of the output, the flop's scan path left out
        loads = []
        for inst, pin in net_pins.get(output, []) if output else []:
            if inst == name:
                continue
            load_cell = components.get(inst, ("",))[0]
            if kind == "flop" and pin == "SCD":
                continue
            if kind == "flop" and SCAN_DELAY.match(load_cell):
                delay_out = pins.get(inst, {}).get("X")
                if all(scan_pin == "SCD" for scan_inst, scan_pin in net_pins.get(delay_out, []) if scan_inst != inst):
                    continue
            loads.append((inst, pin))

        tied = all(TIE_NET.match(net) and TIE_NET.match(net).group(1) == cluster for net in inputs.values())
        spares[name] = {
            "cell": cell, "cluster": cluster, "kind": kind, "x": x, "y": y,
            "inputs": inputs, "output": output, "loads": loads, "tied": tied,
            "free": tied and not loads,
        }
    if not spares:
        sys.exit("spare_eco_table: no spare cells in %s" % path)

    tie_loads = {}
    for name in ties:
        net = next((net for pin, net in pins.get(name, {}).items() if pin in ("L_LO", "L_HI")), None)
        tie_loads[name] = len([entry for entry in net_pins.get(net, []) if entry[0] != name]) if net else 0
    return spares, tie_loads, sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF before the ECO")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    parser.add_argument("--level", required=True)
    parser.add_argument("--base-release", required=True)
    parser.add_argument("--eco-release", required=True)
    parser.add_argument("--source", required=True, help="what built the DEF files, for the table's heading")
    parser.add_argument("--record", help="the ECO's record, whose count of spares taken must agree")
    parser.add_argument("--marks", help="Tcl lists of free spares, used spares, tie cells, ECO nets and clusters")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, ties_before, sizes_before = classify(args.base)
    after, ties_after, sizes_after = classify(args.eco)
    errors = []

    # same spares on both sides
    if list(before) != list(after):
        missing = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        errors.append("spares differ between the DEF files: missing %s, added %s"
                      % (" ".join(missing) or "none", " ".join(added) or "none"))
    if sorted(ties_before) != sorted(ties_after):
        errors.append("tie cells differ between the DEF files")
    names = [name for name in before if name in after]
    returned = [name for name in names if after[name]["free"] and not before[name]["free"]]
    if returned:
        errors.append("used before and free after the ECO: %s" % " ".join(returned))
    taken = [name for name in names if before[name]["free"] and not after[name]["free"]]
    for name in names:
        if list(before[name]["inputs"]) != list(after[name]["inputs"]):
            errors.append("%s has inputs %s before and %s after the ECO" % (
                name, " ".join(before[name]["inputs"]), " ".join(after[name]["inputs"])))

    # counts by cluster and kind
    clusters = OrderedDict()
    for name in names:
        clusters.setdefault(before[name]["cluster"], None)
    totals = {side: defaultdict(int) for side in ("before", "after")}
    free = {side: defaultdict(int) for side in ("before", "after")}
    used = {side: defaultdict(int) for side in ("before", "after")}
    took = defaultdict(int)
    for side, spares in (("before", before), ("after", after)):
        for name, spare in spares.items():
            key = (spare["cluster"], spare["kind"])
            totals[side][key] += 1
            (free if spare["free"] else used)[side][key] += 1
    for name in taken:
        took[(after[name]["cluster"], after[name]["kind"])] += 1

    for side, sizes in (("before", sizes_before), ("after", sizes_after)):
        for cluster in sorted(set(sizes) | set(clusters)):
            counted = sum(free[side][(cluster, kind)] + used[side][(cluster, kind)] for kind in KINDS)
            if counted != sizes[cluster]:
                errors.append("cluster %s %s the ECO: %d spares counted by kind of %d in the cluster"
                              % (cluster, side, counted, sizes[cluster]))
    for cluster in clusters:
        if sizes_before[cluster] != sizes_after[cluster]:
            errors.append("cluster %s holds %d spares before and %d after the ECO"
                          % (cluster, sizes_before[cluster], sizes_after[cluster]))
        for kind in KINDS:
            key = (cluster, kind)
            if free["before"][key] - took[key] != free["after"][key]:
                errors.append("%s %s: %d free before, %d taken, %d free after" % (cluster, kind, free["before"][key],
                                                                                took[key], free["after"][key]))

    if args.record:
        with open(args.record) as handle:
            found = re.search(r"^(\d+) spare cells taken", handle.read(), re.M)
        if not found:
            errors.append("no count of spares taken in %s" % args.record)
        elif int(found.group(1)) != len(taken):
            errors.append("the ECO's record counts %s spares taken, the DEF files %d" % (found.group(1), len(taken)))

    if errors:
        for error in errors:
            print("spare_eco_table: %s" % error, file=sys.stderr)
        sys.exit(1)

    # table
    empty_ties = sum(1 for load in ties_after.values() if load == 0)
    unloaded = "%d of them have no load left" % empty_ties if empty_ties else "every one of them keeps a load"
    tied_used = [name for name in taken if after[name]["tied"]]
    base, eco = args.base_release, args.eco_release
    free_before = sum(free["before"].values())
    free_after = sum(free["after"].values())
    lines = []
    title = "Free spare cells of %s in releases %s and %s" % (args.level, base, eco)
    lines += [title, "=" * len(title), ""]
    lines += ["Generated by scripts/spare_eco_table.py from %s. Do not edit." % args.source, ""]
    lines += ["Release %s leaves %d of its %d spare gates and flops free. The ECO of release %s takes %d of them "
              "and leaves %d free." % (base, free_before, len(before), eco, len(taken), free_after), ""]
    lines += ["A spare is free when every input other than a flop's clock and scan pins sits on a tie net of its "
              "cluster and its output drives nothing but the scan path. Any other spare is used, "
              "since a net of the design reaches it. The %d tie cells are not counted as spares. "
              "After the ECO, %s." % (len(ties_after), unloaded), ""]
    if tied_used:
        lines += ["These used spares drive a net of the design with every input on a tie net, so they give a "
                  "constant: %s." % ", ".join(tied_used), ""]
    else:
        lines += ["No used spare drives a net of the design with every input still on a tie net.", ""]

    lines += [".. list-table:: Free spares by kind", "   :header-rows: 1", "",
              "   * - kind", "     - cells", "     - free in %s" % base, "     - free in %s" % eco, "     - taken by the ECO"]
    for kind in KINDS:
        lines += ["   * - %s" % kind,
                  "     - %d" % sum(totals["after"][(cluster, kind)] for cluster in clusters),
                  "     - %d" % sum(free["before"][(cluster, kind)] for cluster in clusters),
                  "     - %d" % sum(free["after"][(cluster, kind)] for cluster in clusters),
                  "     - %d" % sum(took[(cluster, kind)] for cluster in clusters)]
    lines += [""]

    exhausted = OrderedDict()
    for kind in KINDS:
        gone = [cluster for cluster in clusters
                if free["before"][(cluster, kind)] and not free["after"][(cluster, kind)]]
        if gone:
            exhausted[kind] = gone
    lines += [".. list-table:: Kinds with no free cell left after the ECO", "   :header-rows: 1", "",
              "   * - kind", "     - clusters"]
    for kind, gone in exhausted.items():
        lines += ["   * - %s" % kind, "     - %s" % ", ".join(gone)]
    if not exhausted:
        lines += ["   * - none", "     - "]
    lines += [""]

    lines += ["Each entry of the next table gives the cells of a kind free in release %s, then those free in "
              "release %s. A kind that the ECO used up reads 1 / 0 or 2 / 0." % (base, eco), ""]
    lines += [".. list-table:: Free spares by cluster", "   :header-rows: 1", "",
              "   * - cluster", "     - spares"]
    lines += ["     - %s" % kind for kind in KINDS]
    lines += ["     - taken by the ECO"]
    for cluster in clusters:
        lines += ["   * - %s" % cluster, "     - %d" % sizes_after[cluster]]
        for kind in KINDS:
            key = (cluster, kind)
            lines += ["     - %d / %d" % (free["before"][key], free["after"][key]) if totals["after"][key] else "     - "]
        cluster_taken = [name.split("_", 2)[2] for name in taken if after[name]["cluster"] == cluster]
        lines += ["     - %s" % (", ".join(cluster_taken) if cluster_taken else "none")]
    lines += [""]

    lines += [".. list-table:: Spares taken by the ECO", "   :header-rows: 1", "",
              "   * - instance", "     - cell", "     - x, y (um)", "     - input nets", "     - output net"]
    for name in taken:
        spare = after[name]
        inputs = ", ".join("%s %s" % (pin, net) for pin, net in spare["inputs"].items())
        lines += ["   * - %s" % name, "     - %s" % spare["cell"], "     - %.2f, %.2f" % (spare["x"], spare["y"]),
                  "     - %s" % inputs, "     - %s" % (spare["output"] or "none")]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # marks for the layout pictures
    if args.marks:
        wiring_before = routing(args.base)
        wiring_after = routing(args.eco)
        eco_nets = {net for net in set(wiring_before) | set(wiring_after)
                    if wiring_before.get(net, set()) != wiring_after.get(net, set())}
        for name in taken:
            eco_nets.update(after[name]["inputs"].values())
            if after[name]["loads"]:
                eco_nets.add(after[name]["output"])
        boxes = []
        for cluster in clusters:
            members = [after[name] for name in names if after[name]["cluster"] == cluster]
            boxes.append("%s %.2f %.2f %.2f %.2f" % (cluster, min(spare["x"] for spare in members),
                                                     min(spare["y"] for spare in members),
                                                     max(spare["x"] for spare in members),
                                                     max(spare["y"] for spare in members)))
        with open(args.marks, "w") as handle:
            handle.write("# Generated by scripts/spare_eco_table.py\n")
            handle.write("set free_spares {%s}\n" % " ".join(name for name in names if after[name]["free"]))
            handle.write("set used_spares {%s}\n" % " ".join(taken))
            handle.write("set tie_cells {%s}\n" % " ".join(sorted(ties_after)))
            handle.write("set eco_nets {%s}\n" % " ".join("{%s}" % net for net in sorted(eco_nets)))
            handle.write("set cluster_boxes {\n%s\n}\n" % "\n".join("  {%s}" % box for box in boxes))
    print("spare_eco_table: %d spares, %d free in %s, %d taken, %d free in %s%s"
          % (len(before), free_before, base, len(taken), free_after, eco,
             ", %d ECO nets" % len(eco_nets) if args.marks else ""))


if __name__ == "__main__":
    main()
