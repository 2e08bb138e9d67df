#!/usr/bin/env python3
"""Copy of the top's final netlist with one fault at a clamp of the upper bank."""

import re
import sys

FAULTS = ("bypass", "enable", "invert", "buffer", "tie")


def find_instance(text, name):
    escaped = re.escape("\\" + name) + r"\s"
    plain = re.escape(name) + r"\s" if re.fullmatch(r"[A-Za-z_]\w*", name) else escaped
    pattern = re.compile(r"(?m)^( *)(\w+) +(?:" + escaped + "|" + plain + r")\s*\((.*?)\);", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"{len(matches)} instances named {name}")
    return matches[0]


def connections(body):
    pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
    return dict(pins), [pin for pin, _ in pins]


def main():
    if len(sys.argv) not in (5, 6) or sys.argv[3] not in FAULTS:
        print(f"usage: {sys.argv[0]} NETLIST CLAMP {'|'.join(FAULTS)} OUTPUT [REGISTER]")
        return 1
    netlist, clamp, fault, output = sys.argv[1:5]
    with open(netlist) as handle:
        text = handle.read()

    # the clamp keeps the pins of tcf_iso_low's cell: data at A, enable at B
    match = find_instance(text, clamp)
    indent, cell = match.group(1), match.group(2)
    pins, order = connections(match.group(3))
    if not re.fullmatch(r"sg13g2_and2_\d+", cell) or sorted(order) != ["A", "B", "X"]:
        print(f"{clamp} is {cell} with pins {order}, not a clamp")
        return 1
    name = text[match.start(2) + len(cell):match.start(3)].strip().rstrip("(").strip()

    # bypass: a buffer from the data input drives the clamp's output net
    if fault == "bypass":
        replacement = f"{indent}sg13g2_buf_1 {name} (.A({pins['A']}),\n    .X({pins['X']}));"
        change = f"{pins['X']} driven from {pins['A']}"

    # enable: taken from the Q net of another register
    elif fault == "enable":
        if len(sys.argv) != 6:
            print("enable needs the register")
            return 1
        register = sys.argv[5]
        flops = re.findall(r"(?m)^ *sg13g2_\w*df\w+ +\\?" + re.escape(register) + r"(?:\$\S*)?\s+\((.*?)\);", text, re.S)
        if len(flops) != 1:
            print(f"{len(flops)} registers named {register}")
            return 1
        source = connections(flops[0])[0].get("Q")
        if not source or source.strip() == pins["B"].strip():
            print(f"register {register} has no Q net, or it already drives {clamp}")
            return 1
        replacement = (f"{indent}{cell} {name} (.A({pins['A']}),\n    .B({source}),\n"
                       f"{indent}    .X({pins['X']}));")
        change = f"B now {source}, was {pins['B']}"

    # tie: the enable tied high, so the clamp passes its data while isolated
    elif fault == "tie":
        replacement = f"{indent}{cell} {name} (.A({pins['A']}),\n    .B(1'b1),\n{indent}    .X({pins['X']}));"
        change = f"B now 1'b1, was {pins['B']}"

    # invert or buffer: the data reaches the clamp through an added inverter or buffer
    else:
        net = "planted_clamp_data"
        if re.search(r"\b" + net + r"\b", text):
            print(f"net {net} already in the netlist")
            return 1
        added = ("sg13g2_inv_1 planted_clamp_inverter", "Y") if fault == "invert" else ("sg13g2_buf_1 planted_clamp_buffer", "X")
        replacement = (f"{indent}wire {net};\n"
                       f"{indent}{added[0]} (.A({pins['A']}),\n    .{added[1]}({net}));\n"
                       f"{indent}{cell} {name} (.A({net}),\n    .B({pins['B']}),\n    .X({pins['X']}));")
        change = f"A now {'the inverse of' if fault == 'invert' else 'a buffered'} {pins['A']}"

    text = text[:match.start()] + replacement + text[match.end():]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"{fault}: {clamp}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
