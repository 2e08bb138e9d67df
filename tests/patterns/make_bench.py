#!/usr/bin/env python3
"""Bench tables of a level's scan patterns, and its fault sample as forces, from the final netlists."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from trace_scan import cell_outputs, parse_netlist  # noqa: E402

KINDS = {"capture": 0, "reset": 1, "shift": 2}
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
SRAM_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_OUTPUTS = ("A_DOUT", "B_DOUT")

# A scan flop's data pins matter only through its scan multiplexer, whose output is the
# cell model's int_fwire_d
FLOP_DATA = ("D", "SCD", "SCE")
FLOP_MUX = "(~SCE & D) | (SCE & SCD)"


class Failure(Exception):
    pass


def escape(name):
    return name if SIMPLE.fullmatch(name) else f"\\{name} "


def scope(path):
    return ".".join(["dut"] + [escape(part) for part in path])


def bare(name):
    return name[1:] if name.startswith("\\") else name


class PatternFile:
    """Header of a pattern file; the patterns are streamed by write_patterns."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.number = 0
        self.generator = None
        self.started = False
        self.design = self.count("design", text=True)
        self.inputs = self.table("inputs", "i", 1)
        self.outputs = self.table("outputs", "o", 1)
        self.flops = self.table("flops", "f", 2)
        self.chains = []
        for _ in range(self.count("chains")):
            words = self.line()
            if words[0] != "c" or len(words) < 6:
                self.fail(f"expected a chain line, found '{' '.join(words[:3])}'")
            name, scan_in, scan_out = words[1:4]
            length, out_parity = self.integer(words[4]), self.integer(words[5])
            cells = []
            for item in words[6:]:
                flop, _, parity = item.partition(":")
                if parity not in ("0", "1"):
                    self.fail(f"chain {name}: '{item}' is not flop:parity")
                cells.append((self.integer(flop), int(parity)))
            if len(cells) != length or out_parity not in (0, 1):
                self.fail(f"chain {name}: length {length} with {len(cells)} flops, out_parity {out_parity}")
            self.chains.append((name, scan_in, scan_out, out_parity, cells))
        self.patterns = self.count("patterns")

    def line(self):
        for text in self.handle:
            self.number += 1
            if text.startswith("#"):
                if self.generator is None:
                    self.generator = text[1:].strip()
                continue
            words = text.rstrip("\n").split(" ")
            if not self.started:
                if words != ["format", "tcf-patterns", "1"]:
                    self.fail("the file does not begin with 'format tcf-patterns 1'")
                self.started = True
                continue
            return words
        self.fail("unexpected end of file")

    def fail(self, message):
        raise Failure(f"{self.path}:{self.number}: {message}")

    def integer(self, word):
        if not re.fullmatch(r"\d+", word):
            self.fail(f"'{word}' is not a count")
        return int(word)

    def count(self, keyword, text=False):
        words = self.line()
        if len(words) != 2 or words[0] != keyword:
            self.fail(f"expected '{keyword} <value>', found '{' '.join(words)}'")
        return words[1] if text else self.integer(words[1])

    def table(self, keyword, tag, fields):
        rows = []
        for index in range(self.count(keyword)):
            words = self.line()
            if len(words) != 2 + fields or words[0] != tag or words[1] != str(index):
                self.fail(f"expected '{tag} {index}' with {fields} fields")
            rows.append(words[2:] if fields > 1 else words[2])
        return rows

    def vector(self, tag, width, alphabet):
        words = self.line()
        if len(words) != 2 or words[0] != tag or len(words[1]) != width or words[1].strip(alphabet):
            self.fail(f"expected '{tag}' with {width} characters of {alphabet}")
        return words[1]

    def each_pattern(self):
        for index in range(self.patterns):
            words = self.line()
            if len(words) != 3 or words[0] != "p" or words[1] != str(index) or words[2] not in KINDS:
                self.fail(f"expected 'p {index} <capture|reset|shift>'")
            kind = words[2]
            inputs = self.vector("pi", len(self.inputs), "01")
            pulse = self.vector("pulse", len(self.inputs), "01") if kind == "reset" else inputs
            load = self.vector("load", len(self.flops), "01")
            expected_outputs = self.vector("po", len(self.outputs), "01X")
            unload = self.vector("unload", len(self.flops), "01X")
            if self.line() != ["end"]:
                self.fail(f"pattern {index} has no end line")
            yield index, kind, inputs, pulse, load, expected_outputs, unload
        for text in self.handle:
            self.number += 1
            if not text.startswith("#"):
                self.fail("text after the last pattern")


def port_bits(module, direction):
    return {bit for bit, way in module.ports.items() if way == direction}


def port_connections(module, direction, vector, index):
    """Port list of the DUT instance, each port's bits from the bench's vector."""
    widths = {}
    for bit, way in module.ports.items():
        if way != direction:
            continue
        name, _, select = bit.partition("[")
        widths.setdefault(name, []).append(int(select[:-1]) if select else None)
    lines = []
    for name, selects in sorted(widths.items()):
        if selects == [None]:
            lines.append(f".{name}({vector}[{index[name]}])")
        else:
            bits = ", ".join(f"{vector}[{index[f'{name}[{bit}]']}]" for bit in sorted(selects, reverse=True))
            lines.append(f".{name}({{{bits}}})")
    return lines


class Design:
    """The level's netlist modules, with instance paths resolved below the top."""

    def __init__(self, level, part, top, models):
        self.outputs = cell_outputs(models)
        self.modules = {"tcf_part": parse_netlist(part)["tcf_part"]}
        self.top = self.modules["tcf_part"]
        self.files = {"tcf_part": part}
        if level == "tcf_top":
            self.modules["tcf_top"] = parse_netlist(top)["tcf_top"]
            self.top = self.modules["tcf_top"]
            self.files["tcf_top"] = top
        self.instances = {name: {bare(instance): value for instance, value in module.instances.items()}
                          for name, module in self.modules.items()}

    def resolve(self, path):
        """Module holding the last instance of a path, and that instance's cell and pins."""
        module = self.top.name
        parts = path.split("/")
        for part in parts[:-1]:
            cell = self.instances[module].get(part, (None,))[0]
            if cell not in self.modules:
                raise Failure(f"{path}: {part} is not a partition instance")
            module = cell
        found = self.instances[module].get(parts[-1])
        if found is None:
            raise Failure(f"{path}: no instance {parts[-1]} in {module}")
        return module, found[0], found[1]

    def scan_flops(self):
        flops = set()
        for name, (cell, pins) in self.instances[self.top.name].items():
            if cell == "tcf_part":
                flops.update(f"{name}/{flop}" for flop, (inner, inner_pins) in self.instances["tcf_part"].items()
                             if "SCD" in inner_pins and "SCE" in inner_pins)
            elif "SCD" in pins and "SCE" in pins:
                flops.add(name)
        return flops

    def srams(self):
        found = []
        for name, (cell, _) in self.instances[self.top.name].items():
            if cell == "tcf_part":
                found += [f"{name}/{inner}" for inner, (kind, _) in self.instances["tcf_part"].items()
                          if kind == SRAM_CELL]
            elif cell == SRAM_CELL:
                found.append(name)
        return found


class Reach:
    """Whether a fault site reaches a strobe: a flop's input, a clock gate's flops or an output port.

    A site that reaches none of them cannot be detected by any pattern; the SRAMs'
    inputs are no strobe."""

    def __init__(self, design):
        self.design = design
        self.alias = {}
        self.loads = {}
        self.observed = set()
        top = design.top
        for name, (cell, pins) in design.instances[top.name].items():
            if cell == "tcf_part":
                for pin, net in pins.items():
                    self.alias[f"{name}/{pin}"] = net
        for bit, direction in top.ports.items():
            if direction == "output":
                self.observed.add(bit)
        for scope_name, module in self.scopes():
            for name, (cell, pins) in design.instances[module].items():
                if cell == "tcf_part":
                    continue
                outputs = design.outputs.get(cell, set())
                for pin, net in pins.items():
                    if pin.split("[")[0] not in outputs:
                        self.loads.setdefault(self.net(scope_name, net), []).append((scope_name, name, cell))

    def scopes(self):
        top = self.design.top.name
        yield "", top
        for name, (cell, _) in self.design.instances[top].items():
            if cell == "tcf_part":
                yield name, "tcf_part"

    def net(self, scope_name, net):
        if not scope_name:
            return net
        inner = f"{scope_name}/{net}"
        return self.alias.get(inner, inner)

    def reaches(self, scope_name, module, instance, pin):
        cell, pins = self.design.instances[module][instance]
        outputs = self.design.outputs.get(cell, set())
        if pin in outputs:
            start = [self.net(scope_name, pins[pin])] if pin in pins else []
        else:
            start = [(scope_name, instance, cell)]
        seen = set()
        while start:
            item = start.pop()
            if isinstance(item, str):
                if item in seen:
                    continue
                seen.add(item)
                if item in self.observed:
                    return True
                start += self.loads.get(item, [])
                continue
            owner, name, kind = item
            pins = self.design.instances[self.module_of(owner)][name][1]
            if "SCD" in pins and "SCE" in pins:
                return True
            if kind == SRAM_CELL:
                continue
            start += [self.net(owner, net) for out, net in pins.items()
                      if out.split("[")[0] in self.design.outputs.get(kind, set())]
        return False

    def module_of(self, scope_name):
        return "tcf_part" if scope_name else self.design.top.name

    def pins_of(self, owner, name):
        return {pin: self.net(owner, net) for pin, net in self.design.instances[self.module_of(owner)][name][1].items()}

    def loads_on(self, net):
        """Cells with an input on a net, each with those input pins."""
        cells = []
        for owner, name, kind in dict.fromkeys(self.loads.get(net, [])):
            outputs = self.design.outputs.get(kind, set())
            faulty = {pin for pin, other in self.pins_of(owner, name).items()
                      if other == net and pin.split("[")[0] not in outputs}
            cells.append((owner, name, kind, faulty))
        return cells

    def frontier(self, scope_name, module, instance, pin):
        """Cells that see the faulty value first, each with its faulty pins, the faulty
        net if the whole net is faulty, and whether it is an output port of the level."""
        cell, pins = self.design.instances[module][instance]
        if pin not in self.design.outputs.get(cell, set()):
            return [(scope_name, instance, cell, {pin})], None, False
        if pin not in pins:
            return [], None, False
        net = self.net(scope_name, pins[pin])
        return self.loads_on(net), net, net in self.observed


def cell_functions(liberty):
    """Output functions of the kit's combinational cells, as SystemVerilog over their pin names."""
    with open(liberty) as handle:
        text = handle.read()
    starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    functions = {}
    for number, match in enumerate(starts):
        body = text[match.end():starts[number + 1].start() if number + 1 < len(starts) else len(text)]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            continue
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            following = body[pin.end():pin.end() + 600]
            direction = re.search(r'direction\s*:\s*"?(\w+)', following)
            function = re.search(r'function\s*:\s*"([^"]*)"', following)
            if direction and direction.group(1) == "output" and function and re.search(r"[A-Za-z]", function.group(1)):
                outputs[pin.group(1)] = function.group(1).replace("!", "~").replace("*", " & ").replace("+", " | ")
        if outputs:
            functions[match.group(1)] = outputs
    return functions


def check_header(patterns, design):
    errors = []
    for label, names, direction in (("inputs", patterns.inputs, "input"), ("outputs", patterns.outputs, "output")):
        netlist = port_bits(design.top, direction)
        listed = set(names)
        if len(listed) != len(names):
            errors.append(f"{label}: a port bit is listed twice")
        for bit in sorted(netlist - listed)[:5]:
            errors.append(f"{label}: {bit} of the netlist is not listed")
        for bit in sorted(listed - netlist)[:5]:
            errors.append(f"{label}: {bit} is no {direction} of {design.top.name}")
    if patterns.design != design.top.name:
        errors.append(f"design {patterns.design}, netlist {design.top.name}")

    paths = [path for path, _ in patterns.flops]
    for index, (path, cell) in enumerate(patterns.flops):
        try:
            _, found, pins = design.resolve(path)
        except Failure as error:
            errors.append(f"flop {index}: {error}")
            continue
        if found != cell or "SCD" not in pins:
            errors.append(f"flop {index}: {path} is {found}, listed as {cell}")
    unlisted = sorted(design.scan_flops() - set(paths))
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops of the netlist are not listed, first {unlisted[0]}")

    owner = {}
    inputs, outputs = set(patterns.inputs), set(patterns.outputs)
    for name, scan_in, scan_out, _, cells in patterns.chains:
        if scan_in not in inputs or scan_out not in outputs:
            errors.append(f"chain {name}: {scan_in} or {scan_out} is no port")
        for flop, _ in cells:
            if flop >= len(paths) or flop in owner:
                errors.append(f"chain {name}: flop {flop} is out of range or in chain {owner.get(flop)} too")
            owner[flop] = name
    if len(owner) != len(paths):
        errors.append(f"{len(paths) - len(owner)} flops are in no chain")
    scan_ins = sorted(bit for bit in inputs if bit.startswith("scan_in["))
    if len(patterns.chains) != len(scan_ins):
        errors.append(f"{len(patterns.chains)} chains for {len(scan_ins)} scan_in bits")
    if errors:
        raise Failure("\n".join(errors[:40]))


def protocol_errors(patterns, index, kind, inputs, pulse):
    """Input values that the test protocol does not allow in a pattern of this kind."""
    position = {name: number for number, name in enumerate(patterns.inputs)}
    fixed = {"clk": "0", "test_mode": "1", "rst_n": "1", "cfg_rst_n": "1",
             "scan_en": "1" if kind == "shift" else "0"}
    errors = [f"pattern {index}: pi sets {name} to {inputs[position[name]]}"
              for name, value in fixed.items() if name in position and inputs[position[name]] != value]
    if kind == "reset":
        resets = [name for name in ("rst_n", "cfg_rst_n") if name in position]
        if pulse[position["clk"]] != "0" or all(pulse[position[name]] == "1" for name in resets):
            errors.append(f"pattern {index}: the reset pulse pulses no reset, or clk is not 0")
        for number, name in enumerate(patterns.inputs):
            if name not in resets and pulse[number] != inputs[number]:
                errors.append(f"pattern {index}: the reset pulse changes {name}")
    return errors


def write_patterns(patterns, path, protocol):
    errors = []
    count = 0
    with open(path, "w") as handle:
        for index, kind, inputs, pulse, load, expected_outputs, unload in patterns.each_pattern():
            errors += protocol_errors(patterns, index, kind, inputs, pulse)
            # reversed, so that bit n of each vector is entry n of the file
            fields = (inputs, pulse, load, expected_outputs.replace("X", "x"), unload.replace("X", "x"))
            handle.write(f"{index} {KINDS[kind]} " + " ".join(field[::-1] for field in fields) + "\n")
            count += 1
    with open(protocol, "w") as handle:
        handle.write(f"# Generated by tests/patterns/make_bench.py: inputs against the test protocol\n")
        handle.writelines(line + "\n" for line in errors)
    return count, len(errors)


def write_chains(patterns, path):
    inputs = {name: number for number, name in enumerate(patterns.inputs)}
    outputs = {name: number for number, name in enumerate(patterns.outputs)}
    with open(path, "w") as handle:
        for name, scan_in, scan_out, out_parity, cells in patterns.chains:
            handle.write(f"{inputs[scan_in]} {outputs[scan_out]} {len(cells)} {out_parity}\n")
            handle.write(" ".join(f"{flop} {parity}" for flop, parity in cells) + "\n")


def read_sample(path):
    faults = []
    with open(path) as handle:
        for text in handle:
            if text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 7:
                raise Failure(f"{path}: unparsed line '{text.strip()}'")
            faults.append(words)
    return faults


def is_flop(reach, owner, name):
    pins = reach.design.instances[reach.module_of(owner)][name][1]
    return "SCD" in pins and "SCE" in pins


def changed(faulty, good):
    return f"(!$isunknown({good}) && !$isunknown({faulty}) && (({faulty}) !== {good}))"


def substitute(expression, value_of):
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: value_of(match.group(1)), expression)


def activity(reach, functions, owner_path, module, instance, pin, target, value):
    """Condition under which the fault would change a value two cells from its site.

    The faulty values of the cells that take the faulty net, and of the cells that take
    their outputs, follow from the kit's cell functions; where a faulty value enters a
    flop, a clock gate or an output port, its difference at that point counts. Only a
    known good value counts as changed: a fault that turns an unknown value known cannot
    make a strobe show the complement of what the pattern expects."""
    complement = "1'b1" if value == "1'b0" else "1'b0"
    excited = f"({target} === {complement})"
    cells, site_net, at_port = reach.frontier(owner_path, module, instance, pin)
    terms = [excited] if at_port else []

    # first cells
    first = {}
    for owner, name, kind, faulty in cells:
        if kind == SRAM_CELL:
            continue
        prefix = scope((owner.split("/") if owner else []) + [name])
        if kind not in functions:
            if is_flop(reach, owner, name) and faulty <= set(FLOP_DATA):
                mux = substitute(FLOP_MUX, lambda name_: value if name_ in faulty else f"{prefix}.{name_}")
                terms.append(changed(mux, f"{prefix}.int_fwire_d"))
            else:
                terms.append(excited)
            continue
        nets = reach.pins_of(owner, name)
        for output, expression in functions[kind].items():
            if output not in nets:
                continue
            faulty_value = substitute(expression, lambda name_: value if name_ in faulty else f"{prefix}.{name_}")
            good = f"{prefix}.{output}"
            first[nets[output]] = (f"({faulty_value})", changed(faulty_value, good))

    # second cells
    for net, (faulty_value, differs) in first.items():
        if net in reach.observed:
            terms.append(differs)
        for owner, name, kind, on_net in reach.loads_on(net):
            if kind == SRAM_CELL:
                continue
            prefix = scope((owner.split("/") if owner else []) + [name])
            nets = reach.pins_of(owner, name)
            flop_data = is_flop(reach, owner, name) and on_net <= set(FLOP_DATA)
            if kind not in functions and not flop_data:
                terms.append(differs)
                continue

            def value_of(name_):
                other = nets.get(name_)
                if other is not None and other == site_net:
                    return value
                if site_net is None and (owner, name, name_) == (owner_path, instance, pin):
                    return value
                if other in first:
                    return first[other][0]
                return f"{prefix}.{name_}"

            if flop_data:
                terms.append(changed(substitute(FLOP_MUX, value_of), f"{prefix}.int_fwire_d"))
                continue
            for output, expression in functions[kind].items():
                if output in nets:
                    terms.append(changed(substitute(expression, value_of), f"{prefix}.{output}"))
    return " || ".join(dict.fromkeys(terms)) or "1'b0"


def instrument(design, faults, folder, functions):
    """Copies of the netlists with each sampled input pin on a wire of its own.

    The simulator forces a whole net through any pin on it, so an input pin's
    fault needs a net that reaches this pin alone."""
    wires = {}
    injections = []
    reach = Reach(design)
    for identifier, site, stuck, *_ in faults:
        path, _, pin = site.rpartition("/")
        module, cell, pins = design.resolve(path)
        if cell not in design.outputs or cell == SRAM_CELL or pin not in pins and pin not in design.outputs[cell]:
            raise Failure(f"fault {identifier}: {site} is no pin of a standard cell ({cell})")
        if stuck not in ("sa0", "sa1"):
            raise Failure(f"fault {identifier}: {stuck} is no stuck-at value")
        value = "1'b0" if stuck == "sa0" else "1'b1"
        parents = path.split("/")[:-1]
        observable = reach.reaches("/".join(parents), module, path.split("/")[-1], pin)
        if pin in design.outputs[cell]:
            target = scope(path.split("/") + [pin])
            injections.append((target, value, observable, activity(reach, functions, "/".join(parents), module,
                                                                   path.split("/")[-1], pin, target, value)))
            continue
        if pin not in pins:
            raise Failure(f"fault {identifier}: input pin {pin} of {path} is not connected")
        key = (module, path.split("/")[-1], pin)
        if key not in wires:
            wires[key] = f"fault_{len(wires)}"
        target = scope(parents + [wires[key]])
        injections.append((target, value, observable, activity(reach, functions, "/".join(parents), module,
                                                               path.split("/")[-1], pin, target, value)))

    files = {}
    for module, source in design.files.items():
        with open(source) as handle:
            text = handle.read()
        edits = sorted(((instance, pin, wire) for (owner, instance, pin), wire in wires.items() if owner == module))
        declarations = []
        for instance, pin, wire in edits:
            # A netlist may write a simple name escaped (\name), which is the same name
            pattern = re.compile(r"(?m)^ *\w+ +\\?" + re.escape(escape(instance).strip().lstrip("\\")) + r"\s+\((.*?)\);",
                                 re.S)
            matches = list(pattern.finditer(text))
            if len(matches) != 1:
                raise Failure(f"{len(matches)} instances {instance} in {source}")
            body = matches[0]
            connection = re.compile(r"\." + pin + r"\(((?:[^()]|\([^()]*\))*)\)")
            found = list(connection.finditer(text, body.start(1), body.end(1)))
            if len(found) != 1:
                raise Failure(f"pin {pin} of {instance} not found in {source}")
            net = found[0].group(1).strip()
            text = text[:found[0].start(1)] + wire + text[found[0].end(1):]
            declarations.append(f" wire {wire};\n assign {wire} = {net} ;\n")
        header = re.search(r"(?s)\bmodule\s+" + module + r"\b.*?\);\n", text)
        text = text[:header.end()] + "".join(declarations) + text[header.end():]
        files[module] = os.path.join(folder, f"{module}.v")
        with open(files[module], "w") as handle:
            handle.write(f"// Generated by tests/patterns/make_bench.py from {source}, {len(edits)} fault wires\n")
            handle.write(text)
    return files, injections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tcf_part", "tcf_top"), required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--part", required=True, help="the partition's final netlist")
    parser.add_argument("--top", help="the top's final netlist")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--sample", help="fault sample, for the fault bench")
    parser.add_argument("--liberty", help="the kit's cell library, for the fault bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.level == "tcf_top" and not args.top:
            raise Failure("tcf_top needs --top")
        if args.sample and not args.liberty:
            raise Failure("the fault bench needs --liberty")
        os.makedirs(args.out, exist_ok=True)
        design = Design(args.level, args.part, args.top, args.models)
        patterns = PatternFile(args.patterns)
        check_header(patterns, design)
        simulated, deviations = write_patterns(patterns, os.path.join(args.out, "patterns.dat"),
                                               os.path.join(args.out, "protocol.txt"))
        write_chains(patterns, os.path.join(args.out, "chains.dat"))

        netlists = dict(design.files)
        injections = []
        if args.sample:
            faults = read_sample(args.sample)
            netlists, injections = instrument(design, faults, args.out, cell_functions(args.liberty))
            with open(os.path.join(args.out, "reach.txt"), "w") as handle:
                handle.write(f"# Generated by tests/patterns/make_bench.py: sample index, site reaches a strobe\n")
                for number, (_, _, observable, _) in enumerate(injections):
                    handle.write(f"{number} {int(observable)}\n")
    except (Failure, OSError, KeyError) as error:
        print(f"FAIL bench: {error}")
        return 1

    inputs = {name: number for number, name in enumerate(patterns.inputs)}
    outputs = {name: number for number, name in enumerate(patterns.outputs)}
    shift = ["0"] * len(inputs)
    for name in ("scan_en", "rst_n", "cfg_rst_n", "rail_good", "test_mode"):
        if name in inputs:
            shift[inputs[name]] = "1"
    longest = max(len(cells) for *_, cells in patterns.chains)
    flops = [path.split("/") for path, _ in patterns.flops]

    lines = [f"// Generated by tests/patterns/make_bench.py from {patterns.path} ({patterns.generator})",
             f"localparam int INPUTS = {len(inputs)};",
             f"localparam int OUTPUTS = {len(outputs)};",
             f"localparam int FLOPS = {len(flops)};",
             f"localparam int CHAINS = {len(patterns.chains)};",
             f"localparam int LONGEST = {longest};",
             f"localparam int PATTERNS = {patterns.patterns};",
             f"localparam int FAULTS = {len(injections)};",
             f"localparam int CLK = {inputs['clk']};",
             f"localparam logic [INPUTS-1:0] SHIFT_INPUTS = {len(inputs)}'b{''.join(reversed(shift))};",
             "",
             "logic [INPUTS-1:0] inputs;",
             "wire [OUTPUTS-1:0] outputs;",
             "logic [FLOPS-1:0] state;",
             "",
             f"{design.top.name} dut (",
             ",\n".join("  " + line for line in port_connections(design.top, "input", "inputs", inputs)
                        + port_connections(design.top, "output", "outputs", outputs)),
             ");",
             ""]

    lines.append("task automatic read_state();")
    lines += [f"  state[{number}] = {scope(path)}.Q;" for number, path in enumerate(flops)]
    lines.append("endtask\n\ntask automatic force_sram_unknown();")
    for sram in design.srams():
        lines += [f"  force {scope(sram.split('/'))}.{pin} = 'x;" for pin in SRAM_OUTPUTS]
    lines.append("endtask\n")

    # Fault activity, watched in the good run only: a pattern in which a fault would
    # change no value within two cells of its site cannot detect it
    lines += [f"localparam int WATCHED = {max(len(injections), 1)};",
              "bit [WATCHED-1:0] excited;",
              "bit watching;",
              "`ifdef WATCH_SITES",
              "wire [WATCHED-1:0] active;"]
    lines += [f"assign active[{number}] = {condition};" for number, (_, _, _, condition) in enumerate(injections)]
    lines += ["always @(active) if (watching) excited = excited | active;",
              "`else",
              "wire [WATCHED-1:0] active = '0;",
              "`endif",
              "",
              "task automatic start_watch();",
              "  excited = active;",
              "  watching = 1'b1;",
              "endtask"]
    with open(os.path.join(args.out, "tcf_pattern_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Paths for the forces that the bench applies by name while it runs
    with open(os.path.join(args.out, "flops.dat"), "w") as handle:
        handle.writelines(f"tcf_pattern_tb.{scope(path)}\n" for path in flops)
    with open(os.path.join(args.out, "sites.dat"), "w") as handle:
        handle.writelines(f"{value[-1]} tcf_pattern_tb.{target}\n" for target, value, _, _ in injections)

    with open(os.path.join(args.out, "run.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
        if args.level == "tcf_top":
            handle.write(f"{netlists['tcf_part']}\n{netlists['tcf_top']}\n")
        else:
            handle.write(f"{netlists['tcf_part']}\n")
        handle.write(f"+patterns={os.path.abspath(os.path.join(args.out, 'patterns.dat'))}\n")
        handle.write(f"+chains={os.path.abspath(os.path.join(args.out, 'chains.dat'))}\n")
        handle.write(f"+flops={os.path.abspath(os.path.join(args.out, 'flops.dat'))}\n")
        handle.write(f"+sites={os.path.abspath(os.path.join(args.out, 'sites.dat'))}\n")

    print(f"INFO {patterns.design}: {simulated} patterns, {len(inputs)} inputs, {len(outputs)} outputs, "
          f"{len(flops)} flops in {len(patterns.chains)} chains (longest {longest}), "
          f"{len(design.srams())} SRAMs, {len(injections)} faults, {deviations} inputs against the protocol")
    return 0


if __name__ == "__main__":
    sys.exit(main())
