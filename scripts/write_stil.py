#!/usr/bin/env python3
"""STIL (IEEE 1450-1999) test program from a level's stuck-at pattern file."""

import argparse
import operator
import os
import sys

from tcf_patterns import FormatError, read_patterns, sha256

PERIOD_NS = 40
FORCE_NS = 0
STROBE_NS = 24
CLOCK_RISE_NS = 28
CLOCK_FALL_NS = 38

# Shift values of the control inputs
SHIFT_HELD = (("clk", "0"), ("scan_en", "1"), ("test_mode", "1"), ("rst_n", "1"), ("cfg_rst_n", "1"), ("rail_good", "1"))

LINE_WIDTH = 128
FLIP = str.maketrans("01", "10")
EXPECT = str.maketrans("01X", "LHX")


def quoted(name):
    return f'"{name}"'


def wrapped(data, indent):
    if len(data) <= LINE_WIDTH:
        return data
    rows = [data[start:start + LINE_WIDTH] for start in range(0, len(data), LINE_WIDTH)]
    return ("\n" + indent).join(rows)


def group(names, indent="    "):
    terms = [quoted(name) for name in names]
    rows = [" + ".join(terms[start:start + 6]) for start in range(0, len(terms), 6)]
    return "'" + (" +\n" + indent + "  ").join(rows) + "'"


def picker(indices):
    if len(indices) == 1:
        return lambda text: text[indices[0]]
    getter = operator.itemgetter(*indices)
    return lambda text: "".join(getter(text))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("patterns", help="pattern file (format tcf-patterns 1)")
parser.add_argument("--out", required=True, help="STIL file to write")
args = parser.parse_args()

try:
    data = read_patterns(args.patterns)
except (FormatError, OSError) as error:
    sys.exit(f"FAIL write_stil: {error}")

inputs, outputs = data.inputs, data.outputs
flop_count = len(data.flops)
longest = data.longest_chain()
held = [(name, value) for name, value in SHIFT_HELD if name in inputs]
resets = [name for name in ("rst_n", "cfg_rst_n") if name in inputs]
scan_ins = [chain.scan_in for chain in data.chains]
scan_outs = [chain.scan_out for chain in data.chains]
pi_no_resets = [name for name in inputs if name not in resets]
quiet = [name for name in inputs if name not in dict(held) and name not in scan_ins]
top_level = "test_mode" in inputs

# Shift-order selections of each chain
load_pickers = []
unload_pickers = []
for chain in data.chains:
    shift_order = chain.cells[::-1]
    inversion = chain.cells[-1][1] ^ chain.out_parity
    load_pickers.append(picker([flop + flop_count * parity for flop, parity in shift_order]))
    unload_pickers.append(picker([flop + flop_count * (parity ^ inversion) for flop, parity in shift_order]))

out = []
emit = out.append

# Header
emit("STIL 1.0;\n\n")
emit("Header {\n")
emit(f'  Title "{data.design} stuck-at test program";\n')
emit(f'  Source "written by scripts/write_stil.py from {os.path.basename(args.patterns)}, '
     f'sha256 {sha256(args.patterns)[:16]}";\n')
if data.generator:
    emit(f'  Source "patterns: {data.generator.replace(chr(34), chr(39))}";\n')
emit("  Ann {* Test conditions for which STIL has no statement:\n")
if top_level:
    emit("     test_mode is held at 1, so the internal resets follow rst_n and cfg_rst_n,\n"
         "     the bank clock gate is open and the isolation is released.\n")
emit("     All supply rails are on" + (", and rail_good is held at 1 through the shift" if "rail_good" in inputs else "")
     + ".\n"
     "     The SRAMs (RM_IHPSG13_2P_512x32_c2_bm_bist) are black boxes. Their read data are X sources,\n"
     "     so every expected bit that they reach is X (masked), and their inputs are not observed.\n"
     f"     Each {PERIOD_NS} ns cycle forces the inputs at {FORCE_NS} ns and strobes the outputs at {STROBE_NS} ns,\n"
     f"     and clk pulses high from {CLOCK_RISE_NS} to {CLOCK_FALL_NS} ns, after the strobe.\n"
     "     Scan data are given in shift order: the first character of a scan-in string is applied\n"
     "     in the first shift cycle, the first of a scan-out string is strobed in the first shift cycle. *}\n")
emit("}\n\n")

# Signals
emit("Signals {\n")
for name in inputs:
    emit(f"  {quoted(name)} In" + (" { ScanIn; }\n" if name in scan_ins else ";\n"))
for name in outputs:
    emit(f"  {quoted(name)} Out" + (" { ScanOut; }\n" if name in scan_outs else ";\n"))
emit("}\n\n")

emit("SignalGroups {\n")
emit(f'  "_pi" = {group(inputs)};\n')
emit(f'  "_po" = {group(outputs)};\n')
emit(f'  "_si" = {group(scan_ins)} {{ ScanIn; }}\n')
emit(f'  "_so" = {group(scan_outs)} {{ ScanOut; }}\n')
emit(f'  "_quiet" = {group(quiet)};\n')
emit(f'  "_rst" = {group(resets)};\n')
emit(f'  "_pi_no_rst" = {group(pi_no_resets)};\n')
emit("}\n\n")

# Scan chains
emit("ScanStructures {\n")
for chain in data.chains:
    emit(f"  ScanChain {quoted(chain.name)} {{\n")
    emit(f"    ScanLength {len(chain.cells)};\n")
    emit(f"    ScanIn {quoted(chain.scan_in)};\n")
    emit(f"    ScanOut {quoted(chain.scan_out)};\n")
    emit(f"    ScanInversion {chain.cells[-1][1] ^ chain.out_parity};\n")
    emit('    ScanMasterClock "clk";\n')
    emit("    ScanCells\n")
    previous = 0
    for flop, parity in chain.cells:
        mark = "! " if parity != previous else ""
        previous = parity
        emit(f"      {mark}{quoted(data.flops[flop])}\n")
    emit("    ;\n  }\n")
emit("}\n\n")

# Timing
emit("Timing {\n")
for table in ("shift_wft", "capture_wft"):
    emit(f'  WaveformTable "{table}" {{\n')
    emit(f"    Period '{PERIOD_NS}ns';\n")
    emit("    Waveforms {\n")
    emit(f"      \"_pi\" {{ 0 {{ '{FORCE_NS}ns' D; }} }}\n")
    emit(f"      \"_pi\" {{ 1 {{ '{FORCE_NS}ns' U; }} }}\n")
    emit(f"      \"clk\" {{ P {{ '0ns' D; '{CLOCK_RISE_NS}ns' U; '{CLOCK_FALL_NS}ns' D; }} }}\n")
    emit("      \"_po\" { X { '0ns' X; } }\n")
    emit(f"      \"_po\" {{ L {{ '0ns' X; '{STROBE_NS}ns' L; }} }}\n")
    emit(f"      \"_po\" {{ H {{ '0ns' X; '{STROBE_NS}ns' H; }} }}\n")
    emit("    }\n  }\n")
emit("}\n\n")

emit('PatternBurst "_burst" {\n')
emit(f'  PatList {{ "{data.design}_stuck_at"; }}\n')
emit("}\n\n")
emit("PatternExec {\n")
emit('  PatternBurst "_burst";\n')
emit("}\n\n")

# Procedures
shift_inputs = " ".join(f"{quoted(name)}={value};" for name, value in held)
capture_vector = (f"    V {{ \"_pi_no_rst\"=\\r{len(pi_no_resets)} #; \"_rst\"=\\r{len(resets)} 1; "
                  f"\"_po\"=\\r{len(outputs)} #; }}\n")
emit("Procedures {\n")
emit('  "load_unload" {\n')
emit('    W "shift_wft";\n')
emit(f"    C {{ \"_quiet\"=\\r{len(quiet)} 0; {shift_inputs}\n")
emit(f"        \"_si\"=\\r{len(scan_ins)} 0; \"_po\"=\\r{len(outputs)} X; }}\n")
emit(f"    Shift {{ V {{ \"_si\"=\\r{len(scan_ins)} #; \"_so\"=\\r{len(scan_outs)} #; \"clk\"=P; }} }}\n")
emit("  }\n")
for name, scan_enable in (("capture", "0"), ("capture_shift", "1")):
    emit(f'  "{name}" {{\n')
    emit('    W "capture_wft";\n')
    emit(f'    C {{ "scan_en"={scan_enable}; }}\n')
    emit(capture_vector)
    emit(f"    V {{ \"clk\"=P; \"_po\"=\\r{len(outputs)} X; }}\n")
    emit("  }\n")
emit('  "capture_reset" {\n')
emit('    W "capture_wft";\n')
emit('    C { "scan_en"=0; }\n')
emit(capture_vector)
emit(f"    V {{ \"_rst\"=\\r{len(resets)} #; \"_po\"=\\r{len(outputs)} X; }}\n")
emit(f"    V {{ \"_rst\"=\\r{len(resets)} 1; }}\n")
emit("  }\n")
emit("}\n\n")

emit("MacroDefs {\n")
emit('  "test_setup" {\n')
emit('    W "capture_wft";\n')
setup_inputs = " ".join(f"{quoted(name)}={'0' if name == 'scan_en' else value};" for name, value in held)
emit(f"    V {{ \"_quiet\"=\\r{len(quiet)} 0; \"_si\"=\\r{len(scan_ins)} 0; {setup_inputs}\n")
emit(f"        \"_po\"=\\r{len(outputs)} X; }}\n")
emit("  }\n")
emit("}\n\n")

# Pattern block
procedure = {"capture": "capture", "shift": "capture_shift", "reset": "capture_reset"}
reset_positions = [inputs.index(name) for name in resets]
pi_positions = [inputs.index(name) for name in pi_no_resets]
unload_pad = {}
load_pad = {}
for chain in data.chains:
    unload_pad[chain.name] = "X" * (longest - len(chain.cells))
    load_pad[chain.name] = "0" * (longest - len(chain.cells))


def assign(name, text):
    if len(text) <= LINE_WIDTH:
        emit(f"    {quoted(name)}={text};\n")
    else:
        emit(f"    {quoted(name)}=\n      {wrapped(text, '      ')};\n")


def load_unload(label, load, unload):
    emit(f'  "{label}": Call "load_unload" {{\n')
    for position, chain in enumerate(data.chains):
        if unload is None:
            assign(chain.scan_out, f"\\r{longest} X")
        else:
            assign(chain.scan_out, unload_pickers[position](unload).translate(EXPECT) + unload_pad[chain.name])
    for position, chain in enumerate(data.chains):
        if load is None:
            assign(chain.scan_in, f"\\r{longest} 0")
        else:
            assign(chain.scan_in, load_pad[chain.name] + load_pickers[position](load))
    emit("  }\n")


emit(f'Pattern "{data.design}_stuck_at" {{\n')
emit('  W "capture_wft";\n')
emit('  "setup": Macro "test_setup";\n')
previous_unload = None
for number, (kind, pi, pulse, load, po, unload) in enumerate(data.patterns):
    load_flipped = load + load.translate(FLIP)
    load_unload(f"pattern {number}", load_flipped, previous_unload)
    emit(f'  Call "{procedure[kind]}" {{\n')
    assign("_pi_no_rst", "".join(pi[position] for position in pi_positions))
    if kind == "reset":
        assign("_rst", "".join(pulse[position] for position in reset_positions))
    assign("_po", po.translate(EXPECT))
    emit("  }\n")
    previous_unload = unload + unload.translate(FLIP)
load_unload("unload", None, previous_unload)
emit("}\n")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out + ".new", "w") as handle:
    handle.write("".join(out))
os.replace(args.out + ".new", args.out)
print(f"write_stil: {args.out}: {len(data.patterns)} patterns, {len(data.chains)} chains, "
      f"{flop_count} flops, {longest} shift cycles a load")
