#!/usr/bin/env python3
"""Hand-made mutants of the rail_lost logic of the register file.

Writes each mutant of tcf_axi_lite.sv into a folder of its own under --out,
with a file list of the bench that reads it in place of the original,
and lists the folders in --out/mutants.txt (folder, name). Sign-off's own
mutant draw puts none into this logic, so these stand in for it.
"""

import argparse
import os
import sys

SET = "assign rail_lost_set = (bank_state != 2'd0) & bank_en & ~rail_good_sync;"
CLEAR = "assign rail_lost_clear = write_pulse & (bus_address == STATUS) & write_strobe[0] & write_data[3];"
NEXT = "rail_lost <= rail_lost_set | (rail_lost & ~rail_lost_clear);"
RESET = "      rail_lost <= 1'b0;\n"
READ = "STATUS: local_value = {17'd0, rail_lost, rail_good_sync, bank_state};"


def mutants():
    table = []

    def set_term(name, text):
        table.append(("set: " + name, SET, "assign rail_lost_set = %s;" % text))

    def clear_term(name, text):
        table.append(("clear: " + name, CLEAR, "assign rail_lost_clear = %s;" % text))

    set_term("state term stuck 1", "1'b1 & bank_en & ~rail_good_sync")
    set_term("state term stuck 0", "1'b0 & bank_en & ~rail_good_sync")
    set_term("state compare inverted", "(bank_state == 2'd0) & bank_en & ~rail_good_sync")
    set_term("constant bit 0 inverted", "(bank_state != 2'd1) & bank_en & ~rail_good_sync")
    set_term("constant bit 1 inverted", "(bank_state != 2'd2) & bank_en & ~rail_good_sync")
    set_term("bank_en stuck 1", "(bank_state != 2'd0) & 1'b1 & ~rail_good_sync")
    set_term("bank_en stuck 0", "(bank_state != 2'd0) & 1'b0 & ~rail_good_sync")
    set_term("bank_en inverted", "(bank_state != 2'd0) & ~bank_en & ~rail_good_sync")
    set_term("rail_good_sync inverted", "(bank_state != 2'd0) & bank_en & rail_good_sync")
    set_term("rail term stuck 1", "(bank_state != 2'd0) & bank_en & 1'b1")
    set_term("rail term stuck 0", "(bank_state != 2'd0) & bank_en & 1'b0")
    set_term("bank_state[0] stuck 0", "({bank_state[1], 1'b0} != 2'd0) & bank_en & ~rail_good_sync")
    set_term("bank_state[1] stuck 0", "({1'b0, bank_state[0]} != 2'd0) & bank_en & ~rail_good_sync")
    set_term("bank_state[0] stuck 1", "({bank_state[1], 1'b1} != 2'd0) & bank_en & ~rail_good_sync")
    set_term("output stuck 1", "1'b1")
    set_term("output stuck 0", "1'b0")
    clear_term("write_pulse stuck 1", "1'b1 & (bus_address == STATUS) & write_strobe[0] & write_data[3]")
    clear_term("write_pulse stuck 0", "1'b0 & (bus_address == STATUS) & write_strobe[0] & write_data[3]")
    clear_term("address compare stuck 1", "write_pulse & 1'b1 & write_strobe[0] & write_data[3]")
    clear_term("address compare stuck 0", "write_pulse & 1'b0 & write_strobe[0] & write_data[3]")
    clear_term("address compare inverted", "write_pulse & (bus_address != STATUS) & write_strobe[0] & write_data[3]")
    for bit in range(10):
        clear_term("address bit %d inverted" % bit,
                   "write_pulse & (bus_address == (STATUS ^ 10'd%d)) & write_strobe[0] & write_data[3]" % (1 << bit))
    clear_term("wstrb[0] stuck 1", "write_pulse & (bus_address == STATUS) & 1'b1 & write_data[3]")
    clear_term("wstrb[0] stuck 0", "write_pulse & (bus_address == STATUS) & 1'b0 & write_data[3]")
    clear_term("wdata[3] stuck 1", "write_pulse & (bus_address == STATUS) & write_strobe[0] & 1'b1")
    clear_term("wdata[3] stuck 0", "write_pulse & (bus_address == STATUS) & write_strobe[0] & 1'b0")
    clear_term("output stuck 1", "1'b1")
    clear_term("output stuck 0", "1'b0")
    table += [
        ("register: clear term inverted", NEXT, "rail_lost <= rail_lost_set | (rail_lost & rail_lost_clear);"),
        ("register: hold term stuck 0", NEXT, "rail_lost <= rail_lost_set | 1'b0;"),
        ("register: hold term stuck 1", NEXT, "rail_lost <= rail_lost_set | 1'b1;"),
        ("register: fed-back flag stuck 1", NEXT, "rail_lost <= rail_lost_set | (1'b1 & ~rail_lost_clear);"),
        ("register: set term stuck 0", NEXT, "rail_lost <= 1'b0 | (rail_lost & ~rail_lost_clear);"),
        ("register: next value stuck 0", NEXT, "rail_lost <= 1'b0;"),
        ("register: next value stuck 1", NEXT, "rail_lost <= 1'b1;"),
        ("register: reset lost", RESET, ""),
        ("register: reset value 1", RESET, "      rail_lost <= 1'b1;\n"),
        ("read: STATUS[3] stuck 0", READ, "STATUS: local_value = {17'd0, 1'b0, rail_good_sync, bank_state};"),
        ("read: STATUS[3] stuck 1", READ, "STATUS: local_value = {17'd0, 1'b1, rail_good_sync, bank_state};"),
        ("read: STATUS[3] inverted", READ, "STATUS: local_value = {17'd0, ~rail_lost, rail_good_sync, bank_state};"),
    ]
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="the sources (rtl/, tb/)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    original = os.path.join(args.src, "rtl", "tcf_axi_lite.sv")
    text = open(original).read()
    files = open(os.path.join(args.src, "tb", "tcf_tb.f")).read()
    if "rtl/tcf_axi_lite.sv" not in files:
        sys.exit("mutants: the bench's file list does not read rtl/tcf_axi_lite.sv")
    lines = []
    for index, (name, old, new) in enumerate(mutants()):
        if text.count(old) != 1:
            sys.exit("mutants: '%s' does not find its line in %s" % (name, original))
        folder = os.path.join(os.path.abspath(args.out), "m%02d" % index)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "tcf_axi_lite.sv"), "w") as handle:
            handle.write(text.replace(old, new))
        with open(os.path.join(folder, "files.f"), "w") as handle:
            handle.write(files.replace("rtl/tcf_axi_lite.sv", os.path.join(folder, "tcf_axi_lite.sv")))
        lines.append("%s\t%s" % (folder, name))
    with open(os.path.join(args.out, "mutants.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("mutants: %d written" % len(lines))


if __name__ == "__main__":
    main()
