#!/usr/bin/env python3
"""Chain-test pattern file of a final netlist, from its traced chains, for a netlist run of the STIL program."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from trace_scan import INVERT_CELLS, PASS_CELLS, Failure, Tracer, cell_outputs, chain_count, parse_netlist  # noqa: E402


def plain(name):
    return name[1:] if name.startswith("\\") else name


def walk(tracer, module, chain, parts):
    """Cells of a chain from scan_in to scan_out with their parities, and the chain's out parity."""
    net = f"scan_out[{chain}]"
    backwards = []
    inversion = 0
    while net != f"scan_in[{chain}]":
        if net not in tracer.drivers:
            raise Failure(f"chain {chain} stops at net {net}")
        name, pin = tracer.drivers[net]
        cell, pins = module.instances[name]
        if "SCD" in pins and "SCE" in pins and pin == "Q":
            backwards.append((plain(name), inversion))
            net = pins["SCD"]
        elif cell == "assign" or PASS_CELLS.match(cell) or (cell.startswith("sg13g2_and2_") and ".u_iso." in name):
            net = pins["A"]
        elif INVERT_CELLS.match(cell):
            inversion ^= 1
            net = pins["A"]
        elif cell in parts and pin.startswith("scan_out["):
            inner = int(pin[9:-1])
            cells, out_parity = parts[cell][inner]
            inner_total = cells[-1][1] ^ out_parity
            for flop, parity in reversed(cells):
                backwards.append((f"{plain(name)}/{flop}", inversion ^ inner_total ^ parity))
            inversion ^= inner_total
            net = pins[f"scan_in[{inner}]"]
        else:
            raise Failure(f"chain {chain} stops at {name} ({cell}), pin {pin}")
    cells = [(flop, inversion ^ downstream) for flop, downstream in reversed(backwards)]
    return cells, backwards[0][1] if backwards else 0


def reset_port(tracer, module, net):
    """Port that drives a net through buffers alone, or None."""
    while net not in module.ports:
        if net not in tracer.drivers:
            return None
        name, pin = tracer.drivers[net]
        cell, pins = module.instances[name]
        if cell != "assign" and not PASS_CELLS.match(cell):
            return None
        net = pins["A"]
    return net


def level_chains(path, top, outputs, parts):
    module = parse_netlist(path)[top]
    part_outputs = {name: {"__outputs__": pins} for name, (_, pins, _) in parts.items()}
    tracer = Tracer(module, outputs, part_outputs)
    chains = [walk(tracer, module, chain, {name: chains for name, (chains, _, _) in parts.items()})
              for chain in range(chain_count(module))]
    resets = {}
    for name, (cell, pins) in module.instances.items():
        if "RESET_B" in pins:
            resets[plain(name)] = reset_port(tracer, module, pins["RESET_B"])
        elif cell in parts:
            for flop, port in parts[cell][2].items():
                resets[f"{plain(name)}/{flop}"] = port and pins.get(port) and reset_port(tracer, module, pins[port])
    return module, chains, resets


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--part", help="partition netlist, for the top")
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--patterns", type=int, default=6)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", required=True)
args = parser.parse_args()
generator = random.Random(args.seed)

try:
    outputs = cell_outputs(args.models)
    parts = {}
    if args.part:
        part, part_chains, part_resets = level_chains(args.part, "tcf_part", outputs, {})
        part_outputs = {name.split("[")[0] for name, direction in part.ports.items() if direction == "output"}
        parts["tcf_part"] = (part_chains, part_outputs, part_resets)
    module, chains, resets = level_chains(args.netlist, args.top, outputs, parts)
    ports = module.ports
except (Failure, OSError, KeyError) as error:
    sys.exit(f"FAIL chain patterns: {error}")

inputs = [name for name, direction in ports.items() if direction == "input"]
outs = [name for name, direction in ports.items() if direction == "output"]
flops = [flop for cells, _ in chains for flop, _ in cells]
index_of = {flop: index for index, flop in enumerate(flops)}
cell_of = {}
for name, (cell, _) in module.instances.items():
    cell_of[plain(name)] = cell
fixed = {"clk": "0", "scan_en": "1", "rst_n": "1", "cfg_rst_n": "1", "test_mode": "1", "rail_good": "1"}

with open(args.out, "w") as handle:
    write = handle.write
    write(f"# tests/stil/chain_patterns.py --seed {args.seed}: chain test of {os.path.basename(args.netlist)}\n")
    write(f"format tcf-patterns 1\ndesign {args.top}\ninputs {len(inputs)}\n")
    write("".join(f"i {index} {name}\n" for index, name in enumerate(inputs)))
    write(f"outputs {len(outs)}\n")
    write("".join(f"o {index} {name}\n" for index, name in enumerate(outs)))
    write(f"flops {len(flops)}\n")
    for index, flop in enumerate(flops):
        write(f"f {index} {flop} {cell_of.get(flop, 'sg13g2_sdfrbpq_1')}\n")
    write(f"chains {len(chains)}\n")
    for number, (cells, out_parity) in enumerate(chains):
        items = " ".join(f"{index_of[flop]}:{parity}" for flop, parity in cells)
        write(f"c chain{number} scan_in[{number}] scan_out[{number}] {len(cells)} {out_parity} {items}\n")
    # Shift patterns, then one reset pattern that pulses both resets
    write(f"patterns {args.patterns + 1}\n")
    for number in range(args.patterns + 1):
        kind = "shift" if number < args.patterns else "reset"
        pi = [fixed.get(name, generator.choice("01")) for name in inputs]
        load = [generator.choice("01") for _ in flops]
        po = ["X"] * len(outs)
        for chain, (cells, out_parity) in enumerate(chains):
            po[outs.index(f"scan_out[{chain}]")] = str(int(load[index_of[cells[-1][0]]]) ^ out_parity)
        unload = [None] * len(flops)
        if kind == "shift":
            for chain, (cells, out_parity) in enumerate(chains):
                previous, previous_parity = None, 0
                for flop, parity in cells:
                    source = int(pi[inputs.index(f"scan_in[{chain}]")]) if previous is None else int(load[previous])
                    unload[index_of[flop]] = str(source ^ previous_parity ^ parity)
                    previous, previous_parity = index_of[flop], parity
            write(f"p {number} shift\npi {''.join(pi)}\n")
        else:
            # Flops whose reset reaches another port, or no port, are masked
            pi[inputs.index("scan_en")] = "0"
            pulse = ["0" if name in ("rst_n", "cfg_rst_n") else value for name, value in zip(inputs, pi)]
            for index, flop in enumerate(flops):
                unload[index] = "0" if resets.get(flop) in ("rst_n", "cfg_rst_n") else "X"
            write(f"p {number} reset\npi {''.join(pi)}\npulse {''.join(pulse)}\n")
        write(f"load {''.join(load)}\npo {''.join(po)}\nunload {''.join(unload)}\nend\n")
