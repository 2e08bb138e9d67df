#!/usr/bin/env python3
"""Copy of a netlist with one scan fault at the first flop whose name starts with a prefix."""

import re
import sys

FAULTS = ("cut", "swap", "enable")


def main():
    if len(sys.argv) != 5 or sys.argv[3] not in FAULTS:
        print(f"usage: {sys.argv[0]} NETLIST PREFIX {'|'.join(FAULTS)} OUTPUT")
        return 1
    netlist, prefix, fault, output = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()

    pattern = re.compile(r"(sg13g2_sdf\w+ \\" + re.escape(prefix) + r"\S* +\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        print(f"no scan flop named {prefix}")
        return 1
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))

    # cut: scan input tied low; swap: scan and data inputs exchanged; enable: SCE held low
    if fault == "cut":
        pins["SCD"] = "1'b0"
    elif fault == "swap":
        pins["SCD"], pins["D"] = pins["D"], pins["SCD"]
    else:
        pins["SCE"] = "1'b0"
    body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    text = text[:match.start(2)] + body + text[match.end(2):]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"{fault}: {match.group(1).split()[1]} now {body.replace(chr(10), '').replace('    ', ' ')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
