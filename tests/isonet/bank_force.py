#!/usr/bin/env python3
"""Force module for the four-state netlist run: every net of the upper partitions unknown."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the partition's final netlist")
    parser.add_argument("--module", default="tcf_part")
    parser.add_argument("--scope", action="append", required=True, help="hierarchical path of an instance")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(args.module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        print(f"FAIL no module {args.module} in {args.netlist}")
        return 1
    body = match.group(1)

    # Every declared net and output port; inputs are left to the clamps that drive them
    names = []
    outputs = set()
    for kind, declaration in re.findall(r"(?:^|;)\s*(wire|output)\b([^;]*)", body):
        declaration = re.sub(r"^\s*\[\s*\d+\s*:\s*\d+\s*\]", " ", declaration)
        found = re.findall(r"\\\S+|[A-Za-z_][\w$]*", declaration)
        names += found
        if kind == "output":
            outputs.update(found)
    names = list(dict.fromkeys(names))
    memories = re.findall(r"\bRM_IHPSG13_2P_\w+\s+(\\\S+|\w+)\s*\(", body)
    if len(names) < 1000 or not outputs or not memories:
        print(f"FAIL {args.netlist}: {len(names)} nets, {len(outputs)} outputs, {len(memories)} SRAMs")
        return 1

    def path(scope, name):
        return f"{scope}.{name} " if name.startswith("\\") else f"{scope}.{name}"

    lines = ["// Generated from the partition's final netlist", "module tcf_bank_force;", ""]
    lines.append(f"  localparam int NETS = {len(names)};")
    lines.append(f"  localparam int MEMORIES = {len(memories)};")
    lines.append("")
    lines.append("  task automatic force_bank();")
    for scope in args.scope:
        for name in names:
            lines.append(f"    force {path(scope, name)} = 'x;")
        for memory in memories:
            model = f"{path(scope, memory)}.i_SRAM_2P_behavioral_bm_bist"
            lines.append(f"    for (int address = 0; address < $size({model}.mem_arr); address++)")
            lines.append(f"      {model}.mem_arr[address] = 'x;")
            lines.append(f"    {model}.dr_a_r = 'x;")
            lines.append(f"    {model}.dr_b_r = 'x;")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic release_bank();")
    for scope in args.scope:
        for name in names:
            lines.append(f"    release {path(scope, name)};")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"INFO forced per partition: {len(names)} nets ({len(outputs)} output ports), "
          f"{len(memories)} SRAM arrays and read registers set unknown, scopes {' '.join(args.scope)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
