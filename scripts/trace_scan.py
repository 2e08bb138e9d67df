#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan_out back to its scan_in."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

# Cells that pass scan data unchanged or inverted
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERT_CELLS = re.compile(r"^sg13g2_inv_\d+$")


class Failure(Exception):
    pass


def cell_outputs(model_files):
    """Output pins of every cell model, from the kit's Verilog."""
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", body))
            if names:
                outputs[match.group(1)] = names
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # port bit -> direction
        self.instances = {}  # name -> (cell, {pin bit: net bit})


def parse_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def bits(items):
        """Net bits of a connection expression, most significant first."""
        result = []
        index = 0
        while index < len(items):
            item = items[index]
            if item in "{},":
                index += 1
                continue
            if index + 1 < len(items) and items[index + 1] == "[":
                closing = items.index("]", index)
                select = items[index + 2:closing]
                if ":" in select:
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    result += [f"{item}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    result.append(f"{item}[{select[0]}]")
                index = closing + 1
                continue
            result.append(item)
            index += 1
        return result

    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            statement()
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout"):
            words = statement()
            width = None
            if words[1] == "[":
                width = (int(words[2]), int(words[4]))
                names = words[6:]
            else:
                names = words[1:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        module.ports[f"{name}[{bit}]"] = token
                else:
                    module.ports[name] = token
        elif token in ("wire", "supply0", "supply1", "tri"):
            statement()
        elif token == "assign":
            words = statement()
            equal = words.index("=")
            left, right = bits(words[1:equal]), bits(words[equal + 1:])
            for index, net in enumerate(left):
                name = f"assign_{net}"
                module.instances[name] = ("assign", {"A": right[index], "X": net})
        else:
            words = statement()
            cell, name = words[0], words[1]
            if name == "#":
                raise Failure(f"parameterized instance of {cell} in {module.name} is not read")
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ".":
                    raise Failure(f"unparsed connection of {name} ({cell}) near '{words[index]}'")
                pin = words[index + 1]
                depth, end = 0, index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                expression = bits(words[index + 3:end])
                if len(expression) == 1:
                    pins[pin] = expression[0]
                else:
                    for offset, net in enumerate(reversed(expression)):
                        pins[f"{pin}[{offset}]"] = net
                index = end + 1
            module.instances[name] = (cell, pins)
    return modules


class Tracer:
    def __init__(self, module, outputs, parts):
        self.module = module
        self.outputs = outputs
        self.parts = parts  # cell name -> {chain: (length, invert)}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            if cell == "assign":
                out_pins = {"X"}
            elif cell in parts:
                out_pins = parts[cell]["__outputs__"]
            else:
                out_pins = outputs.get(cell)
                if out_pins is None:
                    out_pins = set()
            for pin, net in pins.items():
                if pin.split("[")[0] in out_pins:
                    if net in self.drivers:
                        raise Failure(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)

    def scan_flops(self):
        return sorted(name for name, (cell, pins) in self.module.instances.items()
                      if "SCD" in pins and "SCE" in pins)

    def trace(self, chain):
        """Flops from scan_in to scan_out of one chain, and its polarity."""
        net = f"scan_out[{chain}]"
        flops, length, invert = [], 0, 0
        seen = set()
        while True:
            if net == f"scan_in[{chain}]":
                flops.reverse()
                return flops, length, invert
            if net in self.module.ports and self.module.ports[net] == "input":
                raise Failure(f"chain {chain} reaches input {net}, not scan_in[{chain}]")
            if net in seen:
                raise Failure(f"chain {chain} loops at net {net}")
            seen.add(net)
            if net not in self.drivers:
                raise Failure(f"chain {chain} stops at net {net}, which has no driver")
            name, pin = self.drivers[net]
            cell, pins = self.module.instances[name]
            if "SCD" in pins and "SCE" in pins:
                if pin == "Q_N":
                    invert ^= 1
                elif pin != "Q":
                    raise Failure(f"chain {chain} leaves scan flop {name} at pin {pin}")
                flops.append(name)
                length += 1
                net = pins["SCD"]
            elif cell == "assign" or PASS_CELLS.match(cell):
                net = pins["A"]
            elif INVERT_CELLS.match(cell):
                invert ^= 1
                net = pins["A"]
            elif re.match(r"^sg13g2_and2_\d+$", cell) and ".u_iso." in name:
                # isolation wrapper: data on A, the active-low isolation enable on B
                net = pins["A"]
            elif cell in self.parts:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise Failure(f"chain {chain} leaves {name} at pin {pin}")
                inner = int(match.group(1))
                inner_length, inner_invert = self.parts[cell][inner]
                flops.append(f"{name}/chain{inner}")
                length += inner_length
                invert ^= inner_invert
                net = pins[f"scan_in[{inner}]"]
            else:
                raise Failure(f"chain {chain} stops at {name} ({cell}), pin {pin}")


def chain_count(module):
    count = 0
    while f"scan_in[{count}]" in module.ports:
        if f"scan_out[{count}]" not in module.ports:
            raise Failure(f"scan_in[{count}] has no scan_out[{count}]")
        count += 1
    if count == 0:
        raise Failure(f"{module.name} has no scan_in port")
    return count


def trace_level(path, top, outputs, parts):
    modules = parse_netlist(path)
    if top not in modules:
        raise Failure(f"no module {top} in {path}")
    module = modules[top]
    tracer = Tracer(module, outputs, parts)
    chains = []
    owner = {}
    for chain in range(chain_count(module)):
        flops, length, invert = tracer.trace(chain)
        for flop in flops:
            if flop in owner:
                raise Failure(f"{flop} is in chains {owner[flop]} and {chain}")
            owner[flop] = chain
        chains.append((length, invert, len([f for f in flops if "/" not in f])))
    missing = [flop for flop in tracer.scan_flops() if flop not in owner]
    if missing:
        raise Failure(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    plain = sorted(name for name, (cell, pins) in module.instances.items()
                   if cell.startswith("sg13g2_df") and "SCD" not in pins)
    if plain:
        raise Failure(f"{len(plain)} flops without scan input, first {plain[0]}")
    return module, chains, len(tracer.scan_flops())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", help="partition netlist, for a level that holds partitions")
    parser.add_argument("--part-top", default="tcf_part")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--plusargs", required=True, help="plusargs file for the bench")
    args = parser.parse_args()

    try:
        outputs = cell_outputs(args.models)
        parts = {}
        if args.part:
            part, part_chains, part_flops = trace_level(args.part, args.part_top, outputs, {})
            entry = {index: (length, invert) for index, (length, invert, _) in enumerate(part_chains)}
            entry["__outputs__"] = {name.split("[")[0] for name, direction in part.ports.items()
                                    if direction == "output"}
            parts[args.part_top] = entry
            print(f"INFO {args.part_top}: {len(part_chains)} chains through {part_flops} scan flops, "
                  f"lengths {' '.join(str(length) for length, _, _ in part_chains)}")
        module, chains, flop_count = trace_level(args.netlist, args.top, outputs, parts)
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL scan trace: {error}")
        return 1

    for index, (length, invert, own) in enumerate(chains):
        print(f"INFO chain {index}: {length} flops ({own} of {args.top}), "
              f"{'inverting' if invert else 'not inverting'}")
    print(f"INFO {args.top}: {len(chains)} chains, {flop_count} scan flops of its own, all in a chain")
    with open(args.plusargs, "w") as handle:
        handle.write(f"+chain_count={len(chains)}\n")
        for index, (length, invert, _) in enumerate(chains):
            handle.write(f"+chain_length{index}={length}\n+chain_invert{index}={invert}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
