#!/usr/bin/env python3
"""Per-layer wire R and C and per-via R, fitted to a routed level's SPEF files."""

import argparse
import math
import os
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_lef(paths):
    layers, cut_of_via = {}, {}
    for path in paths:
        with open(path) as handle:
            layer = via = None
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                word = fields[0].upper()
                if via is None and layer is None and word == "LAYER" and len(fields) == 2:
                    layer = fields[1]
                elif layer and word == "TYPE":
                    layers[layer] = fields[1].rstrip(";").upper()
                elif layer and word == "END" and fields[1:] == [layer]:
                    layer = None
                elif layer is None and word == "VIA" and len(fields) >= 2:
                    via = fields[1]
                elif via and word == "LAYER" and layers.get(fields[1]) == "CUT":
                    cut_of_via[via] = fields[1]
                elif via and word == "END" and fields[1:] == [via]:
                    via = None
    routing = [name for name, kind in layers.items() if kind == "ROUTING"]
    cuts = [name for name, kind in layers.items() if kind == "CUT"]
    return routing, cuts, cut_of_via


def statements(handle, last):
    words = []
    for line in handle:
        if line.startswith(last):
            return
        words.extend(line.split())
        if words and words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            if not words[-1]:
                words.pop()
            yield words
            words = []


def add_route(words, start, lengths, vias, cut_of_via, dbu):
    layer, last, virtual, i = None, None, False, start
    while i < len(words) and words[i] != "+":
        word = words[i]
        if word == "NEW":
            layer, last, i = words[i + 1], None, i + 2
        elif layer is None:
            layer, i = word, i + 1
        elif word == "(":
            end = words.index(")", i)
            x = last[0] if words[i + 1] == "*" else int(words[i + 1])
            y = last[1] if words[i + 2] == "*" else int(words[i + 2])
            if last and not virtual:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
            last, virtual, i = (x, y), False, end + 1
        elif word == "RECT":
            i = words.index(")", i) + 1
        elif word == "VIRTUAL":
            virtual, i = True, i + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
        elif word == "TAPER" or word in ORIENTS:
            i += 1
        elif word in cut_of_via:
            cut = cut_of_via[word]
            vias[cut] = vias.get(cut, 0) + 1
            i += 1
        else:
            raise ValueError(f"unexpected '{word}' in the route of net {words[1]}")
    return i


def read_def(path, cut_of_via):
    nets, dbu = {}, None
    cut_layers = set(cut_of_via.values())
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])

            # vias of the design, made by via rules or by rectangles
            elif line.startswith("VIAS "):
                for words in statements(handle, "END VIAS"):
                    for i, word in enumerate(words[:-2]):
                        if word == "LAYERS":
                            cut_of_via[words[1]] = words[i + 2]
                        elif word in ("RECT", "POLYGON") and words[i + 1] in cut_layers:
                            cut_of_via[words[1]] = words[i + 1]

            elif line.startswith("NETS "):
                for words in statements(handle, "END NETS"):
                    lengths, vias, use = {}, {}, "SIGNAL"
                    i = 2
                    while i < len(words):
                        if words[i - 1] == "+" and words[i] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                            i = add_route(words, i + 1, lengths, vias, cut_of_via, dbu)
                        else:
                            if words[i - 1] == "+" and words[i] == "USE":
                                use = words[i + 1]
                            i += 1
                    # escaped and bus brackets meet in one key, so a name must not come twice
                    name = words[1].replace("\\", "")
                    if name in nets:
                        raise ValueError(f"net {name} comes twice once backslashes are removed")
                    if use in ("SIGNAL", "CLOCK"):
                        nets[name] = (lengths, vias)
    if dbu is None or not nets:
        raise ValueError(f"no UNITS or no signal net in {path}")
    return nets


def read_spef(path):
    units = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
    names, nets, drivers = {}, {}, {}
    c_unit = r_unit = None
    net, in_res = None, False

    def resolve(name):
        return names.get(name, name).replace("\\", "")

    with open(path) as handle:
        for line in handle:
            if line[:1].isdigit():
                if in_res:
                    resistance += float(line.split()[3])
                continue
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*D_NET":
                if c_unit is None or r_unit is None:
                    raise ValueError(f"no *C_UNIT or *R_UNIT ahead of the nets in {path}")
                net, total, resistance = resolve(fields[1]), float(fields[2]), 0.0
            elif key == "*RES":
                in_res = True
            elif key == "*END":
                nets[net] = (total * c_unit, resistance * r_unit)
                net, in_res = None, False
            elif key == "*I" and net and fields[2] == "O":
                drivers[net] = resolve(fields[1].rsplit(":", 1)[0])
            elif key[1:2].isdigit() and net is None:
                names[key] = fields[1]
            elif key == "*C_UNIT":
                c_unit = float(fields[1]) * units[fields[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(fields[1]) * units[fields[2].upper()]
    if not nets:
        raise ValueError(f"no *D_NET in {path}")
    return nets, drivers


def solve(rows, values):
    """Least squares over the given columns; returns coefficients and their relative standard errors."""
    size = len(rows[0])
    normal = [[sum(row[a] * row[b] for row in rows) for b in range(size)] for a in range(size)]
    right = [sum(row[a] * value for row, value in zip(rows, values)) for a in range(size)]

    # scale the columns to unit diagonal before inverting
    scale = [math.sqrt(normal[a][a]) for a in range(size)]
    matrix = [[normal[a][b] / (scale[a] * scale[b]) for b in range(size)] + [1.0 if a == b else 0.0 for b in range(size)]
              for a in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        if abs(matrix[col][col]) < 1e-12:
            raise ValueError("singular least-squares system")
        lead = matrix[col][col]
        matrix[col] = [value / lead for value in matrix[col]]
        for r in range(size):
            if r != col and matrix[r][col]:
                factor = matrix[r][col]
                matrix[r] = [v - factor * p for v, p in zip(matrix[r], matrix[col])]
    inverse = [[matrix[a][size + b] / (scale[a] * scale[b]) for b in range(size)] for a in range(size)]

    coefficients = [sum(inverse[a][b] * right[b] for b in range(size)) for a in range(size)]
    residual = sum((value - sum(c * x for c, x in zip(coefficients, row))) ** 2 for row, value in zip(rows, values))
    variance = residual / max(1, len(rows) - size)
    errors = [math.sqrt(variance * inverse[a][a]) / abs(c) if c else math.inf for a, c in enumerate(coefficients)]
    return coefficients, errors


def fit(columns, matrix, values, limit):
    """Fit over the columns that any net uses; mark those whose coefficient is not determined."""
    used = [j for j in range(len(columns)) if any(row[j] for row in matrix)]
    coefficients, errors = solve([[row[j] for j in used] for row in matrix], values)
    result = {}
    for j, c, e in zip(used, coefficients, errors):
        result[columns[j]] = (c, c <= 0 or e > limit)
    predicted = [sum(result[columns[j]][0] * row[j] for j in used) for row in matrix]
    pairs = [(p, v) for p, v in zip(predicted, values) if v > 0]
    rms = math.sqrt(sum(((p - v) / v) ** 2 for p, v in pairs) / len(pairs))
    return result, rms


def read_estimate(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] != ["set_layer_rc"]:
                continue
            options = dict(zip(fields[1::2], fields[2::2]))
            name = options.get("-layer") or options.get("-via")
            if "-resistance" in options:
                values[(name, "R")] = float(options["-resistance"]) * 1e3
            if "-capacitance" in options:
                values[(name, "C")] = float(options["-capacitance"]) * 1e3
    return values


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def number(value, flagged=False):
    if value is None:
        return "-"
    return "ill-cond." if flagged else f"{value:.4g}"


def fitted(values, name):
    return number(*values[name]) if name in values else "unused"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for layers and vias")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed level's DEF")
    parser.add_argument("--estimate", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--limit", type=float, default=0.05,
                        help="largest relative standard error of a fitted value before it is marked ill-conditioned")
    parser.add_argument("spefs", nargs="+", metavar="[LABEL=]SPEF")
    args = parser.parse_args()

    try:
        routing, cuts, cut_of_via = read_lef(args.lef)
        routing = [layer for layer in routing if layer.startswith(("Metal", "TopMetal"))]
        cuts = [cut for cut in cuts if cut.startswith(("Via", "TopVia"))]
        nets = read_def(args.def_file, cut_of_via)
        estimate = read_estimate(args.estimate)
        spefs = []
        for argument in args.spefs:
            label, _, path = argument.rpartition("=")
            spefs.append((label or os.path.basename(path).rsplit(".", 1)[0], read_spef(path)))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL layer fit: {error}", file=sys.stderr)
        return 1

    routed = {name: net for name, net in nets.items() if sum(net[0].values()) > 0}
    length = {layer: sum(net[0].get(layer, 0.0) for net in routed.values()) for layer in routing}
    count = {cut: sum(net[1].get(cut, 0) for net in routed.values()) for cut in cuts}
    total = sum(length.values())
    print(f"{args.def_file}: {len(nets)} signal and clock nets, {len(routed)} with wire, {total:.0f} um\n")

    fits, wire_rc = [], []
    for label, (parasitics, drivers) in spefs:
        names = [name for name in routed if name in parasitics]
        if len(names) < 0.95 * len(routed):
            print(f"FAIL layer fit: {label} has {len(names)} of the {len(routed)} routed nets", file=sys.stderr)
            return 1
        wires = [[routed[name][0].get(layer, 0.0) for layer in routing] for name in names]
        with_vias = [row + [routed[name][1].get(cut, 0) for cut in cuts] for row, name in zip(wires, names)]
        try:
            cap, cap_rms = fit(routing, wires, [parasitics[name][0] for name in names], args.limit)
            res, res_rms = fit(routing + cuts, with_vias, [parasitics[name][1] for name in names], args.limit)
        except ValueError as error:
            print(f"FAIL layer fit: {label}: {error}", file=sys.stderr)
            return 1
        fits.append((label, cap, res, cap_rms, res_rms, len(names)))

        # length-weighted R and C over the layers with a determined fit
        clock = {name for name in names
                 if "clk" in name.lower() or drivers.get(name, "").rsplit("/", 1)[-1].startswith("clkbuf_")}
        for kind, group in (("signal", set(names) - clock), ("clock", clock)):
            weights = {layer: sum(routed[name][0].get(layer, 0.0) for name in group) for layer in routing}
            good = [layer for layer in routing if weights[layer] and not cap[layer][1] and not res[layer][1]]
            share = sum(weights[layer] for layer in good)
            if not share:
                continue
            r = sum(weights[layer] * res[layer][0] for layer in good) / share
            c = sum(weights[layer] * cap[layer][0] for layer in good) / share
            via_r = sum(routed[name][1].get(cut, 0) * res[cut][0] for name in group for cut in cuts
                        if cut in res and not res[cut][1])
            wire_rc.append((label, kind, len(group), r, r + via_r / share, c, share / sum(weights.values())))

    header = ["layer", "length um", "R est."] + [f"R {label}" for label, *_ in fits] \
        + ["C est."] + [f"C {label}" for label, *_ in fits]
    rows = []
    for layer in routing:
        row = [layer, f"{length[layer]:.0f}", number(estimate.get((layer, "R")))]
        row += [fitted(res, layer) for _, cap, res, *_ in fits]
        row += [number(estimate.get((layer, "C")))]
        row += [fitted(cap, layer) for _, cap, res, *_ in fits]
        rows.append(row)
    for cut in cuts:
        row = [cut, f"{count[cut]} vias", number(estimate.get((cut, "R")))]
        row += [fitted(res, cut) for _, cap, res, *_ in fits]
        rows.append(row + ["-"] * (len(fits) + 1))
    print("R in ohm/um, for via classes in ohm per via; C in fF/um; est. is the platform's estimate (- where it sets none).")
    print(f"A value is marked ill-cond. where it is not positive or its standard error exceeds {args.limit:.0%}.")
    print("The fitted R is against the sum of a net's ``*RES`` values, which is not its Elmore resistance"
          " but is linear in the wire and via counts, so it serves for R per um.\n")
    print(rst_table(header, rows))
    print()
    print(rst_table(["SPEF", "nets", "RMS error C", "RMS error R"],
                    [[label, n, f"{c:.1%}", f"{r:.1%}"] for label, _, _, c, r, n in fits]))
    print()
    print("Signal and clock wire over the layers with a determined fit; R with vias spreads the vias' R over the length.\n")
    print(rst_table(["SPEF", "kind", "nets", "R ohm/um", "R with vias", "C fF/um", "length share"],
                    [[label, kind, n, number(r), number(rv), number(c), f"{share:.1%}"]
                     for label, kind, n, r, rv, c, share in wire_rc]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
