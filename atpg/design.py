# Liberty and structural Verilog readers, flattening and design rule checks
import itertools
import re


class ModelError(Exception):
    pass


# Liberty

_LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def _lib_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return _LIB_TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


def _parse_group(tokens, pos, kind, args):
    group = Group(kind, args)
    while True:
        token = tokens[pos]
        if token == '}':
            return group, pos + 1
        name = token
        pos += 1
        if tokens[pos] == ':':
            value = tokens[pos + 1]
            pos += 2
            if tokens[pos] == ';':
                pos += 1
            group.attrs[name] = value.strip('"')
        elif tokens[pos] == '(':
            pos += 1
            inner = []
            while tokens[pos] != ')':
                if tokens[pos] != ',':
                    inner.append(tokens[pos].strip('"'))
                pos += 1
            pos += 1
            if tokens[pos] == '{':
                sub, pos = _parse_group(tokens, pos + 1, name, inner)
                group.groups.append(sub)
            elif tokens[pos] == ';':
                pos += 1
        else:
            raise ModelError(f'Liberty syntax near {name} {tokens[pos]}')


def _parse_expr(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    pos = 0

    def primary():
        nonlocal pos
        token = tokens[pos]
        if token == '!':
            pos += 1
            node = ('not', primary())
        elif token == '(':
            pos += 1
            node = orexpr()
            if tokens[pos] != ')':
                raise ModelError(f'bad function {text}')
            pos += 1
        elif token in ('0', '1'):
            pos += 1
            node = ('const', int(token))
        else:
            pos += 1
            node = ('var', token)
        while pos < len(tokens) and tokens[pos] == "'":
            pos += 1
            node = ('not', node)
        return node

    def andexpr():
        nonlocal pos
        node = primary()
        while pos < len(tokens) and (tokens[pos] in ('*', '&') or tokens[pos] not in ('+', '|', '^', ')')):
            if tokens[pos] in ('*', '&'):
                pos += 1
            node = ('and', node, primary())
        return node

    def xorexpr():
        nonlocal pos
        node = andexpr()
        while pos < len(tokens) and tokens[pos] == '^':
            pos += 1
            node = ('xor', node, andexpr())
        return node

    def orexpr():
        nonlocal pos
        node = xorexpr()
        while pos < len(tokens) and tokens[pos] in ('+', '|'):
            pos += 1
            node = ('or', node, xorexpr())
        return node

    tree = orexpr()
    if pos != len(tokens):
        raise ModelError(f'bad function {text}')
    return tree


def expr_vars(tree, out=None):
    out = [] if out is None else out
    if tree[0] == 'var':
        if tree[1] not in out:
            out.append(tree[1])
    elif tree[0] != 'const':
        for sub in tree[1:]:
            expr_vars(sub, out)
    return out


def expr_eval(tree, values):
    op = tree[0]
    if op == 'var':
        return values[tree[1]]
    if op == 'const':
        return tree[1]
    if op == 'not':
        return 1 - expr_eval(tree[1], values)
    a = expr_eval(tree[1], values)
    b = expr_eval(tree[2], values)
    return a & b if op == 'and' else a | b if op == 'or' else a ^ b


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = None
        self.clock_pins = set()
        self.next_state = None
        self.clear = None
        self.state_outputs = {}
        self.enable_pins = []
        self.gate_clock = None
        self.gate_out = None

    def direction(self, pin):
        if pin in self.inputs:
            return 'input'
        if pin in self.outputs:
            return 'output'
        return None


def read_liberty(path, cells):
    with open(path) as handle:
        tokens = _lib_tokens(handle.read())
    if tokens[0] != 'library':
        raise ModelError(f'{path}: no library group')
    root, _ = _parse_group(tokens, 5 if tokens[4] == '{' else 4, 'library', [])
    bus_types = {}
    for group in root.find('type'):
        bus_types[group.args[0]] = (int(group.attrs['bit_from']), int(group.attrs['bit_to']))
    for group in root.find('cell'):
        cell = CellType(group.args[0])
        for sub in group.groups:
            names = []
            if sub.kind == 'pin':
                names = [sub.args[0]]
            elif sub.kind == 'bus':
                msb, lsb = bus_types[sub.attrs['bus_type']]
                step = -1 if msb >= lsb else 1
                names = [f'{sub.args[0]}[{i}]' for i in range(msb, lsb + step, step)]
            else:
                continue
            direction = sub.attrs.get('direction', '').strip('"')
            if direction == 'internal':
                continue
            for name in names:
                if direction == 'input':
                    cell.inputs.append(name)
                elif direction == 'output':
                    cell.outputs.append(name)
                else:
                    cell.inout = True
                if sub.attrs.get('clock', '').strip('"') == 'true' or sub.attrs.get('clock_gate_clock_pin') == 'true':
                    cell.clock_pins.add(name)
            if 'function' in sub.attrs:
                cell.functions[names[0]] = sub.attrs['function']
            if sub.attrs.get('clock_gate_enable_pin') == 'true' or sub.attrs.get('clock_gate_test_pin') == 'true':
                cell.enable_pins.append(names[0])
            if sub.attrs.get('clock_gate_clock_pin') == 'true':
                cell.gate_clock = names[0]
            if sub.attrs.get('clock_gate_out_pin') == 'true':
                cell.gate_out = names[0]
        if getattr(cell, 'inout', False):
            cell.kind = 'unknown'
        elif group.find('memory') or group.attrs.get('is_macro_cell') == 'true':
            cell.kind = 'macro'
        elif 'clock_gating_integrated_cell' in group.attrs:
            cell.kind = 'clock_gate'
        elif group.find('ff'):
            ff = group.find('ff')[0]
            cell.kind = 'flop' if 'preset' not in ff.attrs else 'unknown'
            cell.next_state = _parse_expr(ff.attrs['next_state'])
            cell.clear = _parse_expr(ff.attrs['clear']) if 'clear' in ff.attrs else ('const', 0)
            for pin in cell.outputs:
                function = cell.functions.get(pin, '')
                if function == ff.args[0]:
                    cell.state_outputs[pin] = 0
                elif function == ff.args[1]:
                    cell.state_outputs[pin] = 1
                else:
                    cell.kind = 'unknown'
        elif group.find('latch') or group.find('statetable'):
            cell.kind = 'sequential'
        elif not cell.outputs:
            cell.kind = 'physical'
        elif all(pin in cell.functions for pin in cell.outputs):
            cell.kind = 'logic'
            cell.trees = {pin: _parse_expr(cell.functions[pin]) for pin in cell.outputs}
            for pin, tree in cell.trees.items():
                for var in expr_vars(tree):
                    if var not in cell.inputs:
                        raise ModelError(f'{cell.name}/{pin}: function uses {var}')
        else:
            cell.kind = 'unknown'
        cells[cell.name] = cell
    return cells


# Structural Verilog

_V_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def _strip(token):
    return token[1:] if token.startswith('\\') else token


def read_verilog(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    tokens = _V_TOKEN.findall(text)
    pos = 0
    n = len(tokens)

    def parse_range():
        nonlocal pos
        msb = int(tokens[pos + 1])
        lsb = int(tokens[pos + 3])
        pos += 5
        return msb, lsb

    def parse_expr():
        nonlocal pos
        token = tokens[pos]
        if token == '{':
            pos += 1
            parts = []
            while tokens[pos] != '}':
                if tokens[pos] == ',':
                    pos += 1
                    continue
                parts.append(parse_expr())
            pos += 1
            return ('cat', parts)
        if "'" in token:
            pos += 1
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace('_', '')
            if base != 'b' and base != 'h' and base != 'd':
                raise ModelError(f'constant {token}')
            if any(c in 'xXzZ' for c in digits):
                raise ModelError(f'constant {token} with x or z')
            number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
            return ('const', int(width), number)
        name = _strip(token)
        pos += 1
        if pos < n and tokens[pos] == '[':
            if tokens[pos + 2] == ':':
                msb, lsb = int(tokens[pos + 1]), int(tokens[pos + 3])
                pos += 5
                return ('slice', name, msb, lsb)
            index = int(tokens[pos + 1])
            pos += 3
            return ('bit', name, index)
        return ('name', name)

    while pos < n:
        if tokens[pos] != 'module':
            raise ModelError(f'{path}: expected module, found {tokens[pos]}')
        module = Module(_strip(tokens[pos + 1]))
        pos += 2
        if tokens[pos] == '(':
            pos += 1
            while tokens[pos] != ')':
                if tokens[pos] != ',':
                    module.ports.append(_strip(tokens[pos]))
                pos += 1
            pos += 1
        pos += 1
        while tokens[pos] != 'endmodule':
            keyword = tokens[pos]
            if keyword in ('input', 'output', 'wire', 'inout'):
                if keyword == 'inout':
                    raise ModelError(f'{module.name}: inout port')
                pos += 1
                span = None
                if tokens[pos] == '[':
                    span = parse_range()
                while tokens[pos] != ';':
                    if tokens[pos] != ',':
                        name = _strip(tokens[pos])
                        if keyword != 'wire':
                            module.directions[name] = keyword
                        if span:
                            module.ranges[name] = span
                    pos += 1
                pos += 1
            elif keyword == 'assign':
                pos += 1
                left = parse_expr()
                pos += 1
                right = parse_expr()
                module.assigns.append((left, right))
                pos += 1
            else:
                cell = _strip(tokens[pos])
                name = _strip(tokens[pos + 1])
                pos += 2
                if tokens[pos] != '(':
                    raise ModelError(f'{module.name}: instance {name} of {cell} without named pins')
                pos += 1
                pins = []
                while tokens[pos] != ')':
                    if tokens[pos] == ',':
                        pos += 1
                        continue
                    if tokens[pos] != '.':
                        raise ModelError(f'{module.name}/{name}: positional connection')
                    pin = _strip(tokens[pos + 1])
                    pos += 3
                    if tokens[pos] == ')':
                        pins.append((pin, None))
                    else:
                        pins.append((pin, parse_expr()))
                    pos += 1
                pos += 2
                module.instances.append((cell, name, pins))
        pos += 1
        modules[module.name] = module
    return modules


# Flat netlist

class Netlist:
    def __init__(self, name):
        self.name = name
        self.net_names = []
        self.net_index = {}
        self.cells = []
        self.inputs = []
        self.outputs = []
        self.module_of = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index


class Cell:
    __slots__ = ('name', 'type', 'pins', 'module', 'local')

    def __init__(self, name, type_, pins, module, local):
        self.name = name
        self.type = type_
        self.pins = pins
        self.module = module
        self.local = local


def _bits(module, expr):
    kind = expr[0]
    if kind == 'cat':
        return [b for part in expr[1] for b in _bits(module, part)]
    if kind == 'const':
        width, value = expr[1], expr[2]
        return [('const', (value >> i) & 1) for i in reversed(range(width))]
    if kind == 'bit':
        return [f'{expr[1]}[{expr[2]}]']
    if kind == 'slice':
        step = -1 if expr[2] >= expr[3] else 1
        return [f'{expr[1]}[{i}]' for i in range(expr[2], expr[3] + step, step)]
    name = expr[1]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    return _bits(module, ('name', port))


def flatten(modules, top, libcells):
    netlist = Netlist(top)
    const_nets = {0: netlist.net("1'b0"), 1: netlist.net("1'b1")}

    def expand(module_name, prefix, bindings, depth):
        module = modules[module_name]
        if depth > 8:
            raise ModelError(f'{module_name}: hierarchy too deep')
        alias = {}

        def net_of(bit):
            if isinstance(bit, tuple):
                return const_nets[bit[1]]
            if bit in bindings:
                return bindings[bit]
            if bit in alias:
                return alias[bit]
            return netlist.net(prefix + bit)

        for left, right in module.assigns:
            lbits, rbits = _bits(module, left), _bits(module, right)
            if len(lbits) != len(rbits):
                raise ModelError(f'{module_name}: assign width')
            for lbit, rbit in zip(lbits, rbits):
                if lbit in bindings and not isinstance(rbit, tuple) and rbit in bindings:
                    raise ModelError(f'{module_name}: assign between ports {lbit} {rbit}')
                alias[lbit] = net_of(rbit)
        for cell_name, inst, pins in module.instances:
            path = prefix + inst
            if cell_name in modules:
                sub = modules[cell_name]
                sub_bindings = {}
                for pin, expr in pins:
                    if pin not in sub.directions:
                        raise ModelError(f'{path}: module {cell_name} has no port {pin}')
                    formal = port_bits(sub, pin)
                    if expr is None:
                        continue
                    actual = _bits(module, expr)
                    if len(actual) != len(formal):
                        raise ModelError(f'{path}/{pin}: width {len(actual)} for {len(formal)}')
                    for f, a in zip(formal, actual):
                        sub_bindings[f] = net_of(a)
                expand(cell_name, path + '/', sub_bindings, depth + 1)
                continue
            libcell = libcells.get(cell_name)
            if libcell is None:
                raise ModelError(f'unknown cell {cell_name} of {path}')
            connections = {}
            for pin, expr in pins:
                if expr is None:
                    continue
                if libcell.direction(pin) is not None:
                    actual = _bits(module, expr)
                    if len(actual) != 1:
                        raise ModelError(f'{path}/{pin}: width {len(actual)}')
                    connections[pin] = net_of(actual[0])
                    continue
                formal = [p for p in libcell.inputs + libcell.outputs if p.startswith(pin + '[')]
                if not formal:
                    raise ModelError(f'unknown pin {pin} of {path} ({cell_name})')
                actual = _bits(module, expr)
                if len(actual) != len(formal):
                    raise ModelError(f'{path}/{pin}: width {len(actual)} for {len(formal)}')
                for f, a in zip(formal, actual):
                    connections[f] = net_of(a)
            netlist.cells.append(Cell(path, cell_name, connections, module_name, prefix))

    top_module = modules.get(top)
    if top_module is None:
        raise ModelError(f'no module {top}')
    bindings = {}
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        if direction is None:
            raise ModelError(f'{top}: port {port} without direction')
        for bit in port_bits(top_module, port):
            index = netlist.net(bit)
            bindings[bit] = index
            (netlist.inputs if direction == 'input' else netlist.outputs).append((bit, index))
    expand(top, '', bindings, 0)
    return netlist


def check_connectivity(netlist, libcells):
    count = len(netlist.net_names)
    drivers = [None] * count
    loads = [[] for _ in range(count)]
    for i, (bit, net) in enumerate(netlist.inputs):
        drivers[net] = ('port', i)
    drivers[netlist.net_index["1'b0"]] = ('const', 0)
    drivers[netlist.net_index["1'b1"]] = ('const', 1)
    for c, cell in enumerate(netlist.cells):
        libcell = libcells[cell.type]
        for pin in libcell.inputs:
            net = cell.pins.get(pin)
            if net is None:
                if libcell.kind != 'macro':
                    raise ModelError(f'unconnected input {cell.name}/{pin}')
                continue
            loads[net].append((c, pin))
        for pin in libcell.outputs:
            net = cell.pins.get(pin)
            if net is None:
                continue
            if drivers[net] is not None:
                first, where = drivers[net]
                if first == 'port':
                    other = f'input {netlist.inputs[where][0]}'
                elif first == 'const':
                    other = f'constant {where}'
                else:
                    other = f'{netlist.cells[first].name}/{where}'
                raise ModelError(f'net {netlist.net_names[net]} has two drivers: {other} and {cell.name}/{pin}')
            drivers[net] = (c, pin)
    for net in range(count):
        if drivers[net] is None and loads[net]:
            c, pin = loads[net][0]
            raise ModelError(f'undriven net {netlist.net_names[net]} feeds {netlist.cells[c].name}/{pin}')
    output_nets = set()
    for bit, net in netlist.outputs:
        if drivers[net] is None:
            raise ModelError(f'undriven output {bit}')
        output_nets.add(net)
    netlist.drivers = drivers
    netlist.loads = loads
    netlist.output_nets = output_nets
    return netlist


def read_def_components(path):
    counts = {}
    names = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == '-':
                    counts[fields[2]] = counts.get(fields[2], 0) + 1
                    names[fields[1].replace('\\', '')] = fields[2]
    if not inside:
        raise ModelError(f'{path}: no COMPONENTS section')
    return counts, names


# Truth tables and exact three-valued covers

def truth_table(function, inputs):
    table = 0
    for m in range(1 << inputs):
        if function([(m >> i) & 1 for i in range(inputs)]):
            table |= 1 << m
    return table


def cover(table, inputs):
    """Prime implicant cover of the on-set; any cover evaluates exactly in three values."""
    full = (1 << (1 << inputs)) - 1
    if table == 0:
        return []
    if table == full:
        return [[]]
    minterm_sets = {}
    implicants = []
    for cube in itertools.product((0, 1, 2), repeat=inputs):
        mask = 0
        for m in range(1 << inputs):
            if all(c == 2 or ((m >> i) & 1) == c for i, c in enumerate(cube)):
                mask |= 1 << m
        if mask & ~table & full:
            continue
        minterm_sets[cube] = mask
        implicants.append(cube)
    primes = []
    for cube in implicants:
        mask = minterm_sets[cube]
        if not any(other != cube and (minterm_sets[other] | mask) == minterm_sets[other] for other in implicants):
            primes.append(cube)
    chosen = []
    remaining = table
    while remaining:
        best = max(primes, key=lambda c: (bin(minterm_sets[c] & remaining).count('1'), [-x for x in c]))
        chosen.append(best)
        remaining &= ~minterm_sets[best]
    return [[(i, c) for i, c in enumerate(cube) if c != 2] for cube in chosen]
