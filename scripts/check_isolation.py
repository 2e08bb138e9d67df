#!/usr/bin/env python3
"""Isolation structure of the upper bank in a synthesized or final top netlist."""

import argparse
import itertools
import re
import sys

UPPER = {"u_part2": 2, "u_part3": 3}
SAMPLE_PINS = {"smp_data", "smp_valid"}
POWER_PREFIX = "u_power."
TEST_MODE = "test_mode"
CONE_LIMIT = 40
REPEATER_LIMIT = 400


class CheckError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.ff = None
        self.clock_gate = False
        self.sequential = False
        self.supply_pins = set()

    def pins(self, direction):
        return [pin for pin, value in self.direction.items() if value == direction and not pin.startswith("__bus__")]

    def physical_only(self):
        """Fill, decap and antenna cells: no output and nothing stored."""
        return not self.sequential and not self.pins("output") and not self.pins("inout")


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    token = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    stack = []
    cell = None
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif kind == "ff" and cell:
                cell.ff = {"vars": [v.strip().strip('"') for v in name.split(",")]}
                cell.sequential = True
            elif kind in ("latch", "statetable") and cell:
                cell.sequential = True
            elif kind == "pg_pin" and cell:
                cell.supply_pins.add(name)
        elif match.group(3):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
        else:
            key, value = match.group(4), match.group(5).strip().strip('"')
            if cell is None or len(stack) < 2:
                continue
            kind, name = stack[-1]
            owner = [group for group in stack[2:] if group[0] in ("pin", "bus")]
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif kind == "ff" and key in ("clear", "preset"):
                cell.ff[key] = value
            elif owner and owner[-1] == stack[-1]:
                if key == "direction":
                    cell.direction[name] = value
                    if kind == "bus":
                        cell.direction.setdefault("__bus__" + name, value)
                elif key in ("function", "state_function"):
                    cell.function[name] = value
    if stack:
        raise CheckError(f"{path}: unbalanced braces at the end")


# Boolean functions of Liberty

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif peek() in ("0", "1"):
            node = ("const", int(take()))
        elif peek() is None:
            raise CheckError(f"short function {text!r}")
        else:
            node = ("var", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise CheckError(f"unparsed function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


# Structural Verilog

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net


def tokenize_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")
    return token.findall(text)


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        raise CheckError(f"unparsed constant {text}")
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
    if re.search(r"[xXzZ]", digits):
        raise CheckError(f"unknown bits in constant {text}")
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize_verilog(handle.read())
    netlist = Netlist()
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"{path}: expected {value!r}, found {tokens[position]!r}")
        position += 1

    # Some writers escape the brackets and dots of a flattened name as well
    def name(token):
        return re.sub(r"\\(.)", r"\1", token[1:]) if token.startswith("\\") else token

    def read_range():
        nonlocal position
        expect("[")
        high = int(tokens[position])
        expect_at(position + 1, ":")
        low = int(tokens[position + 2])
        position += 3
        expect("]")
        return high, low

    def expect_at(index, value):
        if tokens[index] != value:
            raise CheckError(f"{path}: expected {value!r}, found {tokens[index]!r}")

    def bit_names(base, high, low):
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]

    def read_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += read_expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        base = name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            if tokens[position + 1] == ":":
                low = int(tokens[position + 2])
                position += 4
                return bit_names(base, high, low)
            position += 2
            return [f"{base}[{high}]"]
        if base in netlist.widths and netlist.widths[base] is not None:
            return bit_names(base, *netlist.widths[base])
        return [base]

    expect("module")
    netlist.module = name(tokens[position])
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = read_range() if tokens[position] == "[" else None
            while True:
                net = name(tokens[position])
                position += 1
                netlist.widths[net] = width
                if token != "wire":
                    netlist.ports[net] = (token, width)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = read_expression()
            expect("=")
            right = read_expression()
            expect(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.alias[netlist.find(target)] = netlist.find(source)
        else:
            cell = name(token)
            position += 1
            if tokens[position] == "#":
                raise CheckError(f"{path}: parameters on instance of {cell}")
            instance = Instance(cell, name(tokens[position]))
            position += 1
            expect("(")
            while tokens[position] != ")":
                expect(".")
                pin = name(tokens[position])
                position += 1
                expect("(")
                instance.pins[pin] = read_expression() if tokens[position] != ")" else []
                expect(")")
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            if instance.name in netlist.instances:
                raise CheckError(f"{path}: instance {instance.name} twice")
            netlist.instances[instance.name] = instance
    return netlist


# Connectivity

def block_cell(netlist):
    """A hardened block seen from its parent: pin directions only."""
    cell = Cell(netlist.module)
    for port, (direction, width) in netlist.ports.items():
        cell.direction[port] = direction
        if width:
            cell.direction["__bus__" + port] = direction
    return cell


class Graph:
    def __init__(self, netlist, cells, blocks=None):
        self.netlist = netlist
        self.cells = dict(cells)
        self.cells.update(blocks or {})
        self.drivers = {}
        self.loads = {}
        for port, (direction, width) in netlist.ports.items():
            bits = [f"{port}[{b}]" for b in bit_range(width)] if width else [port]
            for bit in bits:
                net = netlist.find(bit)
                if direction == "input":
                    self.add_driver(net, ("port", bit, None))
                else:
                    self.loads.setdefault(net, []).append(("port", bit, None))
        for instance in netlist.instances.values():
            cell = self.cells.get(instance.cell)
            connected = [pin for pin, bits in instance.pins.items() if bits]
            if cell is None:
                if connected:
                    raise CheckError(f"no Liberty cell for {instance.cell} ({instance.name})")
                continue
            for pin in connected:
                direction = pin_direction(cell, pin)
                if direction is None:
                    if pin in cell.supply_pins:
                        continue
                    raise CheckError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if direction not in ("input", "output"):
                    raise CheckError(f"{instance.name}: {direction} pin {pin} of {instance.cell}")
                bits = instance.pins[pin]
                for index, bit in enumerate(reversed(bits)):
                    net = netlist.find(bit)
                    pin_bit = pin if len(bits) == 1 and not is_bus(cell, pin) else f"{pin}[{index}]"
                    if direction == "output":
                        self.add_driver(net, ("cell", instance.name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append(("cell", instance.name, pin_bit))

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            raise CheckError(f"constant {net} driven by {driver}")
        if net in self.drivers and self.drivers[net] != driver:
            raise CheckError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def driver(self, net):
        net = self.netlist.find(net)
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]), None)
        return self.drivers.get(net)

    def instance_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{instance.name}: pin {pin} not connected to one net")
        return bits[0]

    def repeater(self, instance):
        """(input, output, inverted) of a buffer or inverter, else None."""
        cell = self.cells.get(instance.cell)
        if cell is None or cell.sequential or cell.clock_gate:
            return None
        inputs, outputs = cell.pins("input"), cell.pins("output")
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.function:
            return None
        tree = parse_function(cell.function[outputs[0]])
        values = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return inputs[0], outputs[0], 0
        if values == [1, 0]:
            return inputs[0], outputs[0], 1
        return None

    def physical_only(self, instance):
        cell = self.cells.get(instance.cell)
        return cell is not None and cell.physical_only()

    def source(self, net):
        """The driver of a net behind any buffers and inverters, the repeaters passed and their inversion."""
        passed = []
        inverted = 0
        while True:
            driver = self.driver(net)
            if driver is None or driver[0] != "cell":
                return driver, passed, inverted
            instance = self.netlist.instances[driver[1]]
            repeater = self.repeater(instance)
            if repeater is None:
                return driver, passed, inverted
            if len(passed) > REPEATER_LIMIT:
                raise CheckError(f"more than {REPEATER_LIMIT} buffers in a row at {net}")
            passed.append(instance.name)
            inverted ^= repeater[2]
            net = self.instance_net(instance, repeater[0])

    def sinks(self, net):
        """The loads of a net beyond any buffers and inverters, each with its inversion,
        and the repeaters and physical-only cells passed."""
        found, passed, physical = [], [], []
        pending = [(self.netlist.find(net), 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                raise CheckError(f"buffer loop at {net}")
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "cell":
                    instance = self.netlist.instances[load[1]]
                    repeater = self.repeater(instance)
                    if repeater and repeater[0] == load[2]:
                        passed.append(instance.name)
                        pending.append((self.netlist.find(self.instance_net(instance, repeater[1])), inverted ^ repeater[2]))
                        continue
                    if self.physical_only(instance):
                        physical.append(instance.name)
                        continue
                found.append((load, inverted))
        return found, passed, physical

    def cone(self, net, leaves, depth=0, path=None):
        """The function of a net over registers, ports and constants. Buffers and
        inverters count as no level, so repair chains of any length pass."""
        path = set() if path is None else path
        net = self.netlist.find(net)
        if depth > CONE_LIMIT:
            raise CheckError(f"logic cone deeper than {CONE_LIMIT} at {net}")
        if net in path:
            raise CheckError(f"combinational loop at {net}")
        driver, passed, inverted = self.source(net)
        if driver is None:
            raise CheckError(f"net {net} has no driver")
        if driver[0] == "const":
            return ("const", driver[1] ^ inverted)
        if driver[0] == "port":
            leaves.add(driver[1])
            node = ("var", driver[1])
            return ("not", node) if inverted else node
        instance = self.netlist.instances[driver[1]]
        cell = self.cells.get(instance.cell)
        if cell is None:
            raise CheckError(f"no Liberty cell for {instance.cell} ({instance.name})")
        function = cell.function.get(driver[2])
        if cell.ff and function in ("IQ", "IQN"):
            register = re.sub(r"\$.*$", "", instance.name)
            leaves.add(register)
            node = ("var", register)
            node = node if function == "IQ" else ("not", node)
            return ("not", node) if inverted else node
        if cell.sequential or function is None:
            raise CheckError(f"{instance.name} ({instance.cell}) in a logic cone")
        tree = parse_function(function)
        inner = path | {net}
        tree = substitute(tree, lambda pin: self.cone(self.instance_net(instance, pin), leaves, depth + 1, inner))
        return ("not", tree) if inverted else tree


def substitute(tree, replace):
    if tree[0] == "var":
        return replace(tree[1])
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, replace) for child in tree[1:])


def bit_range(width):
    high, low = width
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def is_bus(cell, pin):
    return cell is not None and ("__bus__" + pin) in cell.direction


def pin_direction(cell, pin):
    if cell is None:
        return None
    return cell.direction.get(pin) or cell.direction.get("__bus__" + pin)


# Checks

class Report:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        if len(self.faults) <= 40:
            print(f"FAIL {text}")


def partition_outputs(part, cells, report):
    """Reset value of the register behind each output of the partition."""
    graph = Graph(part, cells)
    reset_port = "rst_n"
    values = {}
    for port, (direction, width) in part.ports.items():
        if direction != "output":
            continue
        bits = [f"{port}[{b}]" for b in bit_range(width)] if width else [port]
        for bit in bits:
            driver, _, inverted = graph.source(bit)
            if driver is None:
                report.fault(f"tcf_part output {bit} has no driver")
                continue
            if driver[0] == "const":
                values[bit] = (driver[1] ^ inverted, "constant")
                continue
            if driver[0] == "port":
                report.fault(f"tcf_part output {bit} comes straight from input {driver[1]}")
                continue
            instance = part.instances[driver[1]]
            cell = cells[instance.cell]
            function = cell.function.get(driver[2])
            if function == "0" or function == "1":
                values[bit] = (int(function) ^ inverted, "constant")
                continue
            if not cell.ff or function not in ("IQ", "IQN"):
                report.fault(f"tcf_part output {bit} driven by {instance.cell} {instance.name}, not a register")
                continue
            clear, preset = cell.ff.get("clear"), cell.ff.get("preset")
            if bool(clear) == bool(preset):
                report.fault(f"tcf_part output {bit}: register {instance.name} needs exactly one of clear and preset")
                continue
            control = parse_function(clear or preset)
            leaves = set()
            tree = substitute(control, lambda pin: graph.cone(graph.instance_net(instance, pin), leaves))
            if leaves != {reset_port} or evaluate(tree, {reset_port: 0}) != 1 or evaluate(tree, {reset_port: 1}) != 0:
                report.fault(f"tcf_part output {bit}: register {instance.name} is not reset asynchronously by {reset_port}")
                continue
            state = 0 if clear else 1
            value = state if function == "IQ" else 1 - state
            values[bit] = (value ^ inverted, re.sub(r"\$.*$", "", instance.name))
    return values


def clamp_pins(graph, clamp):
    """The two inputs of a clamp cell whose output is their AND, else None."""
    cell = graph.cells.get(clamp.cell)
    if cell is None or cell.sequential:
        return None
    inputs, outputs = cell.pins("input"), cell.pins("output")
    if len(inputs) != 2 or len(outputs) != 1 or outputs[0] not in cell.function:
        return None
    function = parse_function(cell.function[outputs[0]])
    for first, second in itertools.product((0, 1), (0, 1)):
        if evaluate(function, {inputs[0]: first, inputs[1]: second}) != first & second:
            return None
    return inputs


def from_sequencer(graph, clamp, pin):
    """Whether a clamp input is a function of the sequencer's registers and test_mode alone."""
    leaves = set()
    try:
        graph.cone(graph.instance_net(clamp, pin), leaves)
    except CheckError:
        return False
    registers = leaves - {TEST_MODE}
    return bool(registers) and all(leaf.startswith(POWER_PREFIX) for leaf in registers)


def check_enable(graph, clamp, enable_pin, copy, report, where):
    """Enable of a clamp: the isolation register of its group, or test_mode."""
    expected = f"{POWER_PREFIX}live_copy[{copy}]"
    leaves = set()
    try:
        enable = graph.cone(graph.instance_net(clamp, enable_pin), leaves)
    except CheckError as error:
        report.fault(f"{where}: enable of {clamp.name}: {error}")
        return False
    registers = leaves - {TEST_MODE}
    if registers != {expected}:
        report.fault(f"{where}: enable of {clamp.name} comes from {sorted(leaves)}, not {expected}")
        return False
    for copy_value, test_mode in itertools.product((0, 1), (0, 1)):
        enable_value = evaluate(enable, {expected: copy_value, TEST_MODE: test_mode})
        if test_mode == 0 and enable_value != copy_value:
            report.fault(f"{where}: enable of {clamp.name} is not {expected} with test_mode low")
            return False
    return True


def check_clock(graph, net, report, where):
    driver, _, inverted = graph.source(net)
    if driver is None or driver[0] != "cell":
        report.fault(f"{where}: clock not driven by a clock gate ({driver})")
        return
    gate = graph.netlist.instances[driver[1]]
    if not graph.cells[gate.cell].clock_gate:
        report.fault(f"{where}: clock driven by {gate.cell} {gate.name}, not a clock gate")
        return
    if inverted:
        report.fault(f"{where}: clock from {gate.name} arrives inverted")
        return
    leaves = set()
    enable = graph.cone(graph.instance_net(gate, "GATE"), leaves)
    if len(leaves) != 1 or not re.fullmatch(re.escape(POWER_PREFIX) + r"live(_copy\[\d\])?", next(iter(leaves))):
        report.fault(f"{where}: clock gate {gate.name} enabled by {sorted(leaves)}, not the sequencer")
        return
    register = next(iter(leaves))
    if any(evaluate(enable, {register: value}) != value for value in (0, 1)):
        report.fault(f"{where}: clock gate {gate.name} enable is not {register}")
        return
    print(f"INFO {where}: clock from {gate.name}, enabled by {register}")


class Tally:
    def __init__(self):
        self.inputs = 0
        self.outputs = 0
        self.clamp_cells = {}
        self.repeaters = {"input": set(), "output": set()}
        self.physical = set()
        self.swapped = 0
        self.clamps = 0

    def clamp(self, clamp, data_pin, side, passed):
        self.clamp_cells[clamp.cell] = self.clamp_cells.get(clamp.cell, 0) + 1
        self.repeaters[side].update(passed)
        self.swapped += data_pin != "A"


def check_input(graph, index, net, copy, used, tally, report, where):
    """An input pin of the bank: a clamp drives it, through buffers and inverters."""
    driver, passed, inverted = graph.source(net)
    if driver is None or driver[0] != "cell":
        report.fault(f"{where}: driven by {driver}, not a clamp")
        return
    clamp = graph.netlist.instances[driver[1]]
    pins = clamp_pins(graph, clamp)
    if not re.fullmatch(rf"g_upper\[{index}\]\.u_iso\..*u_cell", clamp.name) or pins is None:
        report.fault(f"{where}: driven by {clamp.cell} {clamp.name}, not a clamp of tcf_iso_low")
        return
    if clamp.name in used:
        report.fault(f"{where}: clamp {clamp.name} also drives {used[clamp.name]}")
    used[clamp.name] = where
    enables = [pin for pin in pins if from_sequencer(graph, clamp, pin)]
    if len(enables) != 1:
        report.fault(f"{where}: {len(enables)} inputs of clamp {clamp.name} come from the sequencer, not exactly one")
        return
    data_pin = [pin for pin in pins if pin != enables[0]][0]
    if inverted:
        report.fault(f"{where}: held high while isolated, clamp {clamp.name} reaches it through an odd number of inverters")
        return
    if check_enable(graph, clamp, enables[0], copy, report, where):
        tally.inputs += 1
        tally.clamp(clamp, data_pin, "input", passed)


def check_output(graph, index, net, copy, reset, used, tally, report, where):
    """An output pin of the bank: every load beyond buffers and inverters is a clamp."""
    sinks, passed, physical = graph.sinks(net)
    tally.physical.update(physical)
    # a cell there runs on VDD with its input floating while the bank is off
    if passed:
        cells = ", ".join(f"{name} ({graph.netlist.instances[name].cell})" for name in passed)
        report.fault(f"{where}: {cells} between the pin and its clamp")
    if not sinks:
        report.fault(f"{where}: output reaches no clamp")
        return
    ok = True
    for (kind, name, pin), inverted in sinks:
        if kind != "cell":
            report.fault(f"{where}: reaches top port {name} with no clamp")
            ok = False
            continue
        clamp = graph.netlist.instances[name]
        pins = clamp_pins(graph, clamp)
        if not re.fullmatch(rf"g_upper\[{index}\]\.u_iso\..*u_cell", clamp.name) or pins is None or pin not in pins:
            report.fault(f"{where}: reaches {clamp.cell} {clamp.name}.{pin} with no clamp")
            ok = False
            continue
        if clamp.name in used:
            report.fault(f"{where}: clamp {clamp.name} also serves {used[clamp.name]}")
        used[clamp.name] = where
        enable_pin = [other for other in pins if other != pin][0]
        if not check_enable(graph, clamp, enable_pin, copy, report, where):
            ok = False
            continue
        # the clamp holds its output at 0, which the pin gives through this many inverters
        clamp_value = inverted
        if reset is None:
            report.fault(f"{where}: no reset value known for the partition's {where.split('.', 1)[1]}")
            ok = False
        elif reset[0] != clamp_value:
            report.fault(f"{where}: clamp value {clamp_value} differs from reset value {reset[0]} of {reset[1]}")
            ok = False
        else:
            tally.clamp(clamp, pin, "output", passed)
    if ok:
        tally.outputs += 1


def check_top(top, part, cells, reset_values, report):
    graph = Graph(top, cells, {part.module: block_cell(part)})
    used = {}
    tally = Tally()
    for instance_name, index in UPPER.items():
        instance = top.instances.get(instance_name)
        if instance is None:
            report.fault(f"no instance {instance_name} in {top.module}")
            continue
        if instance.cell != part.module:
            report.fault(f"{instance_name} is {instance.cell}, not {part.module}")
        north, south = 2 * (index - 2), 2 * (index - 2) + 1
        for port, (direction, width) in part.ports.items():
            bits = instance.pins.get(port)
            expected_bits = len(bit_range(width)) if width else 1
            if bits is None or len(bits) != expected_bits:
                report.fault(f"{instance_name}.{port}: {len(bits or [])} of {expected_bits} bits connected")
                continue
            for offset, net in enumerate(reversed(bits)):
                pin = f"{port}[{offset}]" if width else port
                where = f"{instance_name}.{pin}"
                copy = south if port in SAMPLE_PINS else north
                if direction == "input" and port == "clk":
                    check_clock(graph, net, report, where)
                elif direction == "input":
                    check_input(graph, index, net, copy, used, tally, report, where)
                elif direction == "output":
                    check_output(graph, index, net, copy, reset_values.get(pin), used, tally, report, where)
                else:
                    report.fault(f"{where}: {direction} pin, neither clamped nor held")

    # every clamp of the bank's wrappers serves one pin
    clamps = sorted(name for name in top.instances if re.fullmatch(r"g_upper\[\d\]\.u_iso\..*u_cell", name))
    for name in clamps:
        if name not in used:
            report.fault(f"clamp {name} serves no pin of the bank")
    tally.clamps = len(clamps)
    return tally


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top netlist, the partitions as instances of --part")
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    top = read_netlist(arguments.top)
    part = read_netlist(arguments.part)
    report = Report()

    reset_values = partition_outputs(part, cells, report)
    constants = sorted(bit for bit, (_, source) in reset_values.items() if source == "constant")
    if constants:
        print(f"INFO tcf_part outputs tied to a constant: {', '.join(constants)}")
    print(f"INFO tcf_part: {len(reset_values)} output bits with a known reset value")

    tally = check_top(top, part, cells, reset_values, report)
    cell_counts = ", ".join(f"{count} {cell}" for cell, count in sorted(tally.clamp_cells.items()))
    print(f"INFO clamps: {tally.clamps} in the wrappers, {cell_counts}, {tally.swapped} with data on a pin other than A")
    for side in ("input", "output"):
        print(f"INFO {side} pins: {len(tally.repeaters[side])} buffers and inverters between pin and clamp")
    print(f"INFO {len(tally.physical)} physical-only cells on the bank's output nets")

    summary = f"{tally.inputs} input and {tally.outputs} output bits of u_part2 and u_part3 clamped"
    if report.faults:
        print(f"FAIL isolation: {len(report.faults)} faults, {summary}")
        return 1
    if tally.inputs == 0 or tally.outputs == 0:
        print(f"FAIL isolation: nothing checked, {summary}")
        return 1
    print(f"PASS isolation: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, IndexError, KeyError, ValueError, RecursionError) as error:
        print(f"FAIL isolation: the check could not run: {error!r}")
        sys.exit(2)
