#!/usr/bin/env python3
"""Second reading of a STIL program by the Semi-ATE STIL parser, compared vector by vector with the read-back's cycles."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from read_stil import Program, StilError  # noqa: E402

try:
    from Semi_ATE.STIL.parsers.STILDumpCompiler import STILDumpCompiler
except ImportError as error:
    sys.exit(f"FAIL stil-crosscheck: the Semi-ATE STIL parser is not installed ({error})")

VECTOR = re.compile(r"^\s*\d+\|\s*[-\d]+\|\s*[-\d]+\|\s*(\S+)\|")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("stil")
parser.add_argument("cycles", help="cycles written by read_stil.py --cycles")
parser.add_argument("--work", required=True, help="folder for the parser's dump")
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL stil-crosscheck: {message}")


try:
    program = Program(args.stil, with_patterns=False)
except (StilError, OSError) as error:
    fail(error)
order = program.inputs + program.outputs

# Second parser's syntax, semantics and dump with the scan data apart
os.makedirs(args.work, exist_ok=True)
for old in glob.glob(os.path.join(args.work, "*")):
    os.remove(old)
compiler = STILDumpCompiler(args.stil, expanding_procs=True, is_scan_mem_available=True, out_folder=args.work)
compiler.compile()
if compiler.err_line != -1:
    fail(f"the second parser stops at line {compiler.err_line}: {compiler.err_msg}")
blocks = glob.glob(os.path.join(args.work, "*.pattern_block"))
if len(blocks) != 1 or not os.path.isfile(blocks[0] + ".sm"):
    fail(f"the second parser wrote {len(blocks)} pattern blocks, one with its scan data expected")

scan_memory = {}
with open(blocks[0] + ".sm") as handle:
    for line in handle:
        if not line.startswith("#"):
            name, _, codes = line.rstrip("\n").partition("|")
            scan_memory[name.strip('"')] = codes

their_order = None
their_vectors = []
with open(blocks[0]) as handle:
    for line in handle:
        if line.startswith("# SIGNALS_ORDER|"):
            their_order = [name.strip('"') for name in line.split("|")[1].split("+")]
            continue
        match = VECTOR.match(line)
        if match:
            their_vectors.append(match.group(1))
if their_order is None or sorted(their_order) != sorted(order):
    fail("the second parser's signals differ from the program's")
position = {name: index for index, name in enumerate(their_order)}
shift_signals = [name for name in order if name in scan_memory]
shift_count = sum(1 for vector in their_vectors if "#" in vector)
lengths = {len(codes) for codes in scan_memory.values()}
if shift_count == 0 or len(lengths) != 1 or lengths.pop() % shift_count:
    fail("the second parser's scan data do not split into equal shifts")
shift_length = len(next(iter(scan_memory.values()))) // shift_count

# Vectors of both readings, side by side
problems = []
cursor = 0
vectors = iter(their_vectors)
compared = 0
with open(args.cycles) as handle:
    lines = iter(handle)
    line = next(lines, None)
    while line is not None:
        kind, inputs, outputs = line.split()
        state = inputs + outputs
        theirs = next(vectors, None)
        if theirs is None:
            problems.append("the second parser ends before the read-back")
            break
        if kind == "V":
            mine = state
            theirs = "".join(theirs[position[name]] for name in order)
            line = next(lines, None)
        elif kind == "C":
            columns = []
            line = next(lines, None)
            while line is not None and line.startswith("S "):
                columns.append(line[2:].replace(" ", "").rstrip("\n"))
                line = next(lines, None)
            if len(columns) != shift_length:
                problems.append(f"shift {cursor // shift_length}: {len(columns)} cycles read back, "
                                f"{shift_length} in the second parser")
                break
            mine_columns = ["".join(column) for column in zip(*columns)]
            scan = [chain["ScanIn"] for chain in program.chains] + [chain["ScanOut"] for chain in program.chains]
            for name, column in zip(scan, mine_columns):
                if scan_memory.get(name, "")[cursor:cursor + shift_length] != column:
                    problems.append(f"shift {cursor // shift_length}: the data of {name} differ")
            compared += len(scan) * shift_length
            cursor += shift_length
            mine = "".join("#" if name in scan_memory else state[index] for index, name in enumerate(order))
            theirs = "".join(theirs[position[name]] for name in order)
        else:
            fail(f"unexpected line '{line[:20]}' in {args.cycles}")
        compared += len(order)
        if mine != theirs:
            differing = [name for name, a, b in zip(order, mine, theirs) if a != b]
            problems.append(f"vector {compared}: {', '.join(differing[:4])} differ")
        if len(problems) >= 20:
            break
if not problems and next(vectors, None) is not None:
    problems.append("the second parser has vectors after the read-back's last")

for problem in problems[:20]:
    print(f"  {problem}")
if problems:
    fail(f"{args.stil}: the two readings differ")
print(f"PASS stil-crosscheck: {os.path.basename(args.stil)}: {len(their_vectors)} vectors and {shift_count} shifts "
      f"of {shift_length} cycles read alike by both parsers, {compared} codes compared")
