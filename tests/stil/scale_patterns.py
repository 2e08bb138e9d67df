#!/usr/bin/env python3
"""Random pattern file of a level's real ports and flops, for the run time of the STIL writer and read-back."""

import argparse
import random
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--partition", required=True, help="netlist of tcf_part")
parser.add_argument("--top", help="netlist of tcf_top; the level is the top when given")
parser.add_argument("--patterns", type=int, default=1100)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", required=True)
args = parser.parse_args()
generator = random.Random(args.seed)


def module_text(path, name):
    with open(path) as handle:
        text = handle.read()
    start = text.index(f"module {name} ")
    return text[start:text.index("endmodule", start)]


def port_bits(text, direction):
    bits = []
    for match in re.finditer(rf"^\s*{direction}\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        if match.group(1) is None:
            bits.append(match.group(3))
        else:
            high, low = int(match.group(1)), int(match.group(2))
            bits += [f"{match.group(3)}[{index}]" for index in range(low, high + 1)]
    return bits


def flops(text):
    return re.findall(r"^\s*(sg13g2_sdfrbpq_[12])\s+\\?(\S+)\s", text, re.M)


def chains(names, count, prefix):
    shuffled = list(names)
    generator.shuffle(shuffled)
    return [(f"{prefix}{index}", shuffled[index::count]) for index in range(count)]


partition = module_text(args.partition, "tcf_part")
part_flops = flops(partition)
if args.top:
    level = module_text(args.top, "tcf_top")
    design = "tcf_top"
    flop_list = [(cell, f"u_part{part}/{name}") for part in range(4) for cell, name in part_flops] + flops(level)
    owner = {}
    chain_list = []
    for part in range(4):
        names = [name for _, name in flop_list if name.startswith(f"u_part{part}/")]
        for place, (_, members) in enumerate(chains(names, 4, "x")):
            chain_list.append((f"chain{4 * part + place}", 4 * part + place, members))
    top_names = [name for _, name in flop_list if not name.startswith("u_part")]
    for place, (_, members) in enumerate(chains(top_names, 4, "x")):
        chain_list.append((f"chain{16 + place}", 16 + place, members))
else:
    level = partition
    design = "tcf_part"
    flop_list = part_flops
    chain_list = [(f"chain{index}", index, members) for index, (_, members) in enumerate(chains(
        [name for _, name in part_flops], 4, "x"))]

inputs = port_bits(level, "input")
outputs = port_bits(level, "output")
index_of = {name: index for index, (_, name) in enumerate(flop_list)}
flop_count = len(flop_list)


def bits(count, x_share=0.0):
    text = "".join(generator.choice("01") for _ in range(count))
    if x_share:
        text = "".join("X" if generator.random() < x_share else bit for bit in text)
    return text


with open(args.out, "w") as handle:
    write = handle.write
    write(f"# tests/stil/scale_patterns.py --seed {args.seed}: random data on the real ports and flops of {design}\n")
    write(f"format tcf-patterns 1\ndesign {design}\ninputs {len(inputs)}\n")
    write("".join(f"i {index} {name}\n" for index, name in enumerate(inputs)))
    write(f"outputs {len(outputs)}\n")
    write("".join(f"o {index} {name}\n" for index, name in enumerate(outputs)))
    write(f"flops {flop_count}\n")
    write("".join(f"f {index} {name} {cell}\n" for index, (cell, name) in enumerate(flop_list)))
    write(f"chains {len(chain_list)}\n")
    for name, port, members in chain_list:
        cells = " ".join(f"{index_of[member]}:{int(generator.random() < 0.05)}" for member in members)
        write(f"c {name} scan_in[{port}] scan_out[{port}] {len(members)} {int(generator.random() < 0.3)} {cells}\n")
    write(f"patterns {args.patterns}\n")
    fixed = {"clk": "0", "rst_n": "1", "cfg_rst_n": "1", "test_mode": "1", "rail_good": "1"}
    for number in range(args.patterns):
        kind = "shift" if number < 4 else ("reset" if number % 50 == 7 else "capture")
        pi = [fixed.get(name, bit) for name, bit in zip(inputs, bits(len(inputs)))]
        pi[inputs.index("scan_en")] = "1" if kind == "shift" else "0"
        write(f"p {number} {kind}\npi {''.join(pi)}\n")
        if kind == "reset":
            pi[inputs.index("rst_n")] = "0"
            write(f"pulse {''.join(pi)}\n")
        write(f"load {bits(flop_count)}\npo {bits(len(outputs), 0.05)}\nunload {bits(flop_count, 0.02)}\nend\n")
