#!/usr/bin/env python3
"""Stuck-at test report of a level: fault classes, coverage, patterns, test data volume and test time."""

import argparse
import os
import re
import sys

from read_stil import Program, StilError
from tcf_patterns import CLASSES, KINDS, FormatError, read_faults, read_patterns, sha256

DESCRIPTIONS = {
    "DT": "detected",
    "PT": "possibly detected (X at the strobe), counted as not detected",
    "UU": "unused, no path to a strobe",
    "TI": "tied by tie cells or the test constants",
    "BL": "blocked by the test constants",
    "RE": "redundant, proved untestable",
    "AU": "untestable by the tester, such as through an SRAM",
    "ND": "not detected, aborted or undecided",
}
UNTESTABLE = ("UU", "TI", "BL", "RE")
PROCEDURES = {"capture": "capture", "shift": "capture_shift", "reset": "capture_reset"}
RUN_TIME = re.compile(r"(?i)\b(?:run ?time|elapsed|wall(?:[- ]clock)?(?: time)?|total time)\b\s*[:=]?\s*"
                      r"([0-9]+(?:\.[0-9]+)?)\s*(s|sec|seconds|ms|min|minutes|h|hours)?\b")
SECONDS = {None: 1, "s": 1, "sec": 1, "seconds": 1, "ms": 0.001, "min": 60, "minutes": 60, "h": 3600, "hours": 3600}


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%"


def fail(message):
    sys.exit(f"FAIL test-report: {message}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--faults", required=True, help="fault list (format tcf-faults 1)")
parser.add_argument("--patterns", required=True, help="pattern file (format tcf-patterns 1)")
parser.add_argument("--stil", required=True, help="STIL program written from the pattern file")
parser.add_argument("--log", help="log of the pattern generation run, for its run time")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Inputs
try:
    design, fault_source, faults = read_faults(args.faults)
    data = read_patterns(args.patterns)
    program = Program(args.stil, with_patterns=False)
except (FormatError, StilError, OSError) as error:
    fail(error)
if design != data.design:
    fail(f"the fault list is of {design}, the pattern file of {data.design}")
if not faults:
    fail("the fault list holds no faults")
late = [fault[0] for fault in faults if fault[4] is not None and fault[4] >= len(data.patterns)]
if late:
    fail(f"{len(late)} faults name a pattern beyond the {len(data.patterns)} of the set, such as {late[0]}")
if not any(f"sha256 {sha256(args.patterns)[:16]}" in source for source in program.sources):
    fail(f"the STIL program was not written from {args.patterns}")
stil_lengths = [(chain["name"], chain["ScanLength"]) for chain in program.chains]
file_lengths = [(chain.name, len(chain.cells)) for chain in data.chains]
if stil_lengths != file_lengths:
    fail("the STIL's chains differ from the pattern file's")
missing = [name for name in ["load_unload"] + list(PROCEDURES.values()) if name not in program.procedures]
if missing or "test_setup" not in program.macros:
    fail(f"the STIL lacks procedures {', '.join(missing) or 'test_setup'}")
periods = set(program.periods.values())
if len(periods) != 1:
    fail("the STIL's waveform tables have different periods")
period = periods.pop()
edges = {}
for name, waves in program.tables.items():
    edges[name] = (waves[(data.inputs[0], "0")][0][0], waves[(data.outputs[0], "L")][1][0],
                   waves[("clk", "P")][1][0], waves[("clk", "P")][2][0])

run_time = None
if args.log:
    try:
        with open(args.log) as handle:
            log_text = handle.read()
    except OSError as error:
        fail(error)
    matches = list(RUN_TIME.finditer(log_text))
    if matches:
        match = matches[-1]
        run_time = (float(match.group(1)) * SECONDS[match.group(2) and match.group(2).lower()], match.group(0).strip())

# Fault classes
collapsed = {name: 0 for name in CLASSES}
weighted = {name: 0 for name in CLASSES}
units = {}
for _, _, _, fault_class, _, unit, weight in faults:
    collapsed[fault_class] += 1
    weighted[fault_class] += weight
    counts = units.setdefault(unit, {name: 0 for name in CLASSES + ("weighted", "weighted_DT", "weighted_out")})
    counts[fault_class] += 1
    counts["weighted"] += weight
    counts["weighted_DT"] += weight if fault_class == "DT" else 0
    counts["weighted_out"] += weight if fault_class in UNTESTABLE else 0
all_collapsed = len(faults)
all_weighted = sum(weighted.values())
testable_collapsed = all_collapsed - sum(collapsed[name] for name in UNTESTABLE)
testable_weighted = all_weighted - sum(weighted[name] for name in UNTESTABLE)
if testable_collapsed == 0:
    fail("every fault is untestable, the test coverage is undefined")

# Patterns and volume
kinds = {kind: [number for number, pattern in enumerate(data.patterns) if pattern[0] == kind] for kind in KINDS}
pattern_count = len(data.patterns)
scan_bits = sum(len(chain.cells) for chain in data.chains)
load_bits = pattern_count * scan_bits
pi_bits = pattern_count * len(data.inputs)
resets = [name for name in ("rst_n", "cfg_rst_n") if name in data.inputs]
pulse_bits = len(kinds["reset"]) * len(resets)
unload_bits = pattern_count * scan_bits
po_bits = pattern_count * len(data.outputs)
unload_masked = sum(pattern[5].count("X") for pattern in data.patterns)
po_masked = sum(pattern[4].count("X") for pattern in data.patterns)
first_detections = len({fault[4] for fault in faults if fault[4] is not None})

# Test time
shift = program.cycles(program.procedures["load_unload"])
setup = program.cycles(program.macros["test_setup"])
capture = {kind: program.cycles(program.procedures[PROCEDURES[kind]]) for kind in KINDS}
cycles = setup + sum(len(kinds[kind]) * (shift + capture[kind]) for kind in KINDS) + shift
seconds = cycles * period * 1e-9

# Report
inputs = [("fault list", args.faults), ("pattern file", args.patterns), ("STIL program", args.stil)]
if args.log:
    inputs.append(("pattern generation log", args.log))
title = f"{data.design}: stuck-at test report"
text = [title, "=" * len(title), ""]
sources = ", ".join(f"{os.path.basename(path)} (sha256 {sha256(path)[:12]})" for _, path in inputs)
text.append(f"Generated by scripts/test_report.py from {sources}.")
text.append("")
for label, line in (("fault list", fault_source), ("pattern file", data.generator)):
    if line:
        text.append(f"The {label} names its generator as: {line}")
        text.append("")

text += ["Fault classes", "-------------", ""]
text.append(f"The fault list holds {all_collapsed:,} collapsed faults, which stand for {all_weighted:,} "
            "uncollapsed faults (the weighted count).")
text.append("")
rows = [[name, DESCRIPTIONS[name], f"{collapsed[name]:,}", f"{weighted[name]:,}"] for name in CLASSES]
rows.append(["all", "", f"{all_collapsed:,}", f"{all_weighted:,}"])
text.append(table(["class", "meaning", "collapsed", "weighted"], rows, (8, 52, 20, 20)))

text += ["Coverage", "--------", ""]
text.append("Test coverage is DT / (all - UU - TI - BL - RE), fault coverage is DT / all. "
            "PT, AU and ND count as not detected in both.")
text.append("")
rows = [["test coverage", percent(collapsed["DT"], testable_collapsed),
         percent(weighted["DT"], testable_weighted) if testable_weighted else "undefined"],
        ["fault coverage", percent(collapsed["DT"], all_collapsed), percent(weighted["DT"], all_weighted)]]
text.append(table(["figure", "collapsed", "weighted"], rows, (40, 30, 30)))

text += ["Faults by unit", "--------------", ""]
text.append("Counts are of collapsed faults. Other classes are PT, UU, TI, BL and RE.")
text.append("")
rows = []
for unit in sorted(units):
    counts = units[unit]
    faults_in_unit = sum(counts[name] for name in CLASSES)
    testable = faults_in_unit - sum(counts[name] for name in UNTESTABLE)
    testable_weight = counts["weighted"] - counts["weighted_out"]
    rows.append([unit, f"{faults_in_unit:,}", f"{counts['DT']:,}", f"{counts['AU']:,}", f"{counts['ND']:,}",
                 f"{sum(counts[name] for name in ('PT',) + UNTESTABLE):,}",
                 percent(counts["DT"], testable) if testable else "none testable",
                 percent(counts["weighted_DT"], testable_weight) if testable_weight else "none testable"])
text.append(table(["unit", "faults", "DT", "AU", "ND", "other", "test coverage", "weighted test coverage"], rows))

text += ["Patterns", "--------", ""]
text.append(f"The set holds {pattern_count:,} patterns. The shift patterns are the chain test and come first. "
            f"{first_detections:,} patterns are the first to detect at least one fault.")
text.append("")
rows = []
for kind in KINDS:
    numbers = kinds[kind]
    span = "none" if not numbers else str(numbers[0]) if len(numbers) == 1 else f"{numbers[0]} to {numbers[-1]}"
    rows.append([kind, PROCEDURES[kind], f"{len(numbers):,}", span])
text.append(table(["kind", "capture procedure", "patterns", "first and last pattern"], rows, (20, 30, 20, 30)))

text += ["Test data volume", "----------------", ""]
text.append(f"Each pattern loads and unloads all {len(data.chains)} chains ({scan_bits:,} flops) and applies "
            f"and strobes all {len(data.inputs)} inputs and {len(data.outputs)} outputs. Masked bits are counted "
            "in the response and also shown on their own. The scan data that pad the shorter chains to "
            "the longest are not counted.")
text.append("")
rows = [["stimulus", "load bits", f"{load_bits:,}", ""],
        ["stimulus", "input values (pi)", f"{pi_bits:,}", ""],
        ["stimulus", "reset pulse values", f"{pulse_bits:,}", ""],
        ["stimulus", "total", f"{load_bits + pi_bits + pulse_bits:,}", ""],
        ["response", "unload bits", f"{unload_bits:,}", f"{unload_masked:,}"],
        ["response", "output strobes (po)", f"{po_bits:,}", f"{po_masked:,}"],
        ["response", "total", f"{unload_bits + po_bits:,}", f"{unload_masked + po_masked:,}"]]
text.append(table(["direction", "item", "bits", "of which masked"], rows, (20, 40, 20, 20)))

text += ["Test time", "---------", ""]
text.append(f"The test runs at the {1000 / period:g} MHz of the STIL program's waveform tables "
            f"({period} ns a cycle). Cycles are counted from its procedures. The setup macro takes "
            f"{setup} cycle{'s' if setup != 1 else ''}, load_unload takes {shift:,} cycles (the longest chain), "
            "and the unload of each pattern overlaps the next load, so that::")
text.append("")
text.append("   cycles = test_setup + sum over the patterns of (load_unload + capture procedure) + load_unload")
text.append("")
rows = [[kind, f"load_unload + {PROCEDURES[kind]}", f"{shift + capture[kind]:,}", f"{len(kinds[kind]):,}",
         f"{len(kinds[kind]) * (shift + capture[kind]):,}"] for kind in KINDS]
rows.append(["setup", "test_setup", f"{setup}", "1", f"{setup:,}"])
rows.append(["last unload", "load_unload", f"{shift:,}", "1", f"{shift:,}"])
rows.append(["total", "", "", "", f"{cycles:,}"])
text.append(table(["part", "procedures", "cycles each", "times", "cycles"], rows, (18, 37, 15, 15, 15)))
text.append(f"This gives {cycles:,} cycles, {seconds * 1000:.3f} ms at {1000 / period:g} MHz.")
text.append("")
text.append("The waveform tables of the program place the edges of a cycle as follows.")
text.append("")
rows = [[name, f"{period} ns", f"{force} ns", f"{strobe} ns", f"{rise} ns", f"{fall} ns"]
        for name, (force, strobe, rise, fall) in sorted(edges.items())]
text.append(table(["waveform table", "period", "inputs forced", "outputs strobed", "clk rises", "clk falls"], rows))

text += ["Pattern generation run", "----------------------", ""]
if not args.log:
    text.append("No log of the pattern generation run was given, so its run time is not reported.")
elif run_time is None:
    text.append(f"The log {os.path.basename(args.log)} states no run time that this report can read.")
else:
    text.append(f"The log {os.path.basename(args.log)} gives a run time of {run_time[0]:,.1f} s "
                f"(from its line '{run_time[1]}').")
text.append("")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(text))
print(f"PASS test-report: {args.out}: test coverage {percent(collapsed['DT'], testable_collapsed)}, "
      f"{pattern_count:,} patterns, {cycles:,} cycles")
