# Test frames of the scan design, fault list and structural classes
from collections import deque

from design import ModelError, cover, expr_eval, expr_vars, truth_table

SOURCE, CONST, GATE = 's', 'c', 'g'
X = 2


class Functions:
    def __init__(self):
        self.keys = {}
        self.items = []

    def add(self, inputs, table):
        key = (inputs, table)
        index = self.keys.get(key)
        if index is None:
            full = (1 << (1 << inputs)) - 1
            index = len(self.items)
            self.keys[key] = index
            self.items.append((inputs, table, cover(table, inputs), cover(full & ~table, inputs)))
        return index

    def eval3(self, index, values):
        inputs, table, on, off = self.items[index]
        one = any(all((values[i] == p) or values[i] == X for i, p in cube) for cube in on)
        zero = any(all((values[i] == p) or values[i] == X for i, p in cube) for cube in off)
        return X if one and zero else 1 if one else 0


class Kind:
    def __init__(self, name):
        self.name = name
        self.type = []
        self.arg = []
        self.fanin = []
        self.strobes = []
        self.sources = 0
        self.source_names = []
        self.port_node = {}

    def add(self, type_, arg, fanin=()):
        self.type.append(type_)
        self.arg.append(arg)
        self.fanin.append(list(fanin))
        return len(self.type) - 1

    def source(self, name):
        node = self.add(SOURCE, self.sources)
        self.sources += 1
        self.source_names.append(name)
        return node

    def fanouts(self):
        if not hasattr(self, '_fanout'):
            out = [[] for _ in self.type]
            for n, ins in enumerate(self.fanin):
                for x in ins:
                    out[x].append(n)
            self._fanout = out
        return self._fanout


class Frames:
    """Capture, reset and shift frames of one netlist under one test setup."""

    def __init__(self, netlist, libcells, setup):
        self.netlist = netlist
        self.lib = libcells
        self.setup = setup
        self.functions = Functions()
        self.classify_cells()
        self.trace_clocks()
        self.order_logic()
        self.kinds = [self.build('capture'), self.build('reset'), self.build('shift')]
        self.faults()

    # Cells by role
    def classify_cells(self):
        netlist, lib = self.netlist, self.lib
        x_cells = set(self.setup['x_cells'])
        self.flops, self.logic, self.gates, self.macros, self.physical = [], [], [], [], []
        self.role = []
        for c, cell in enumerate(netlist.cells):
            kind = lib[cell.type].kind
            if kind == 'macro' or cell.type in x_cells:
                if cell.type not in x_cells:
                    raise ModelError(f'macro {cell.name} ({cell.type}) is not an X source of the setup')
                role = 'macro'
                self.macros.append(c)
            elif kind == 'flop':
                role = 'flop'
                self.flops.append(c)
            elif kind == 'clock_gate':
                role = 'clock_gate'
                self.gates.append(c)
            elif kind == 'logic':
                role = 'logic'
                self.logic.append(c)
            elif kind == 'physical':
                role = 'physical'
                self.physical.append(c)
            else:
                raise ModelError(f'cannot model {cell.name} ({cell.type})')
            self.role.append(role)
        self.flop_index = {c: i for i, c in enumerate(self.flops)}

    # Clock paths from the clock ports through buffers, inverters and clock gates
    def trace_clocks(self):
        netlist, lib = self.netlist, self.lib
        self.clock_net = {}
        self.clock_cells = []
        queue = deque()
        for bit, net in netlist.inputs:
            if bit in self.setup['clocks']:
                self.clock_net[net] = ('root', bit)
                queue.append(net)
        while queue:
            net = queue.popleft()
            if net in netlist.output_nets:
                raise ModelError(f'clock net {netlist.net_names[net]} drives an output')
            for c, pin in netlist.loads[net]:
                cell = netlist.cells[c]
                libcell = lib[cell.type]
                role = self.role[c]
                if role == 'flop' and pin in libcell.clock_pins:
                    continue
                if role == 'macro' and pin in libcell.clock_pins:
                    continue
                if role == 'clock_gate' and pin == libcell.gate_clock:
                    out = cell.pins.get(libcell.gate_out)
                elif role == 'logic' and len(libcell.inputs) == 1 and len(libcell.outputs) == 1 and \
                        self.is_buffer_or_inverter(libcell):
                    out = cell.pins.get(libcell.outputs[0])
                else:
                    raise ModelError(f'clock path through {cell.name}/{pin} ({cell.type})')
                self.clock_cells.append(c)
                if out is not None:
                    if out in self.clock_net:
                        raise ModelError(f'clock net {netlist.net_names[out]} reached twice')
                    self.clock_net[out] = ('cell', c)
                    queue.append(out)
        self.clock_cell_set = set(self.clock_cells)
        for c in self.flops:
            cell = netlist.cells[c]
            for pin in self.lib[cell.type].clock_pins:
                if cell.pins.get(pin) not in self.clock_net:
                    raise ModelError(f'flop {cell.name} is not clocked from a clock port')
        for c in self.gates:
            if c not in self.clock_cell_set:
                raise ModelError(f'clock gate {netlist.cells[c].name} is not on a clock path')

    def is_buffer_or_inverter(self, libcell):
        table = self.cell_table(libcell, libcell.outputs[0])
        return table in (0b10, 0b01)

    def cell_table(self, libcell, pin):
        tree = libcell.trees[pin]
        names = libcell.inputs
        return truth_table(lambda bits: expr_eval(tree, dict(zip(names, bits))), len(names))

    # Combinational order and loop check
    def order_logic(self):
        netlist = self.netlist
        logic = [c for c in self.logic if c not in self.clock_cell_set]
        self.comb = logic
        producer = {}
        for c in logic:
            cell = netlist.cells[c]
            for pin in self.lib[cell.type].outputs:
                net = cell.pins.get(pin)
                if net is not None:
                    producer[net] = c
        pending = {}
        users = {}
        for c in logic:
            cell = netlist.cells[c]
            count = 0
            for pin in self.lib[cell.type].inputs:
                p = producer.get(cell.pins[pin])
                if p is not None:
                    count += 1
                    users.setdefault(p, []).append(c)
            pending[c] = count
        ready = deque(c for c in logic if pending[c] == 0)
        order = []
        while ready:
            c = ready.popleft()
            order.append(c)
            for u in users.get(c, ()):
                pending[u] -= 1
                if pending[u] == 0:
                    ready.append(u)
        if len(order) != len(logic):
            stuck = [c for c in logic if pending[c] > 0]
            loop = self.find_loop(stuck, producer)
            raise ModelError('combinational loop through ' + ' '.join(netlist.cells[c].name for c in loop))
        self.comb_order = order

    def find_loop(self, stuck, producer):
        netlist = self.netlist
        stuck_set = set(stuck)
        start = min(stuck)
        seen = {}
        path = []
        c = start
        while c not in seen:
            seen[c] = len(path)
            path.append(c)
            cell = netlist.cells[c]
            for pin in self.lib[cell.type].inputs:
                p = producer.get(cell.pins[pin])
                if p in stuck_set:
                    c = p
                    break
        return path[seen[c]:]

    # One frame kind
    def build(self, name):
        netlist, lib, setup = self.netlist, self.lib, self.setup
        kind = Kind(name)
        functions = self.functions
        frame = setup[name if name != 'reset' else 'capture']
        constants = frame.get('constants', {})
        others = frame.get('others')
        free_list = frame.get('free', [])
        consts = [kind.add(CONST, 0), kind.add(CONST, 1), kind.add(CONST, X)]
        net_node = {}
        net_node[netlist.net_index["1'b0"]] = consts[0]
        net_node[netlist.net_index["1'b1"]] = consts[1]

        # Ports, free ports first as sources
        kind.cell_nodes = {}
        kind.port_value = []
        kind.test_constants = set()
        kind.macro_outputs = set()
        for bit, net in netlist.inputs:
            base = bit.split('[')[0]
            if bit in setup['clocks']:
                value = 0
            elif bit in constants:
                value = constants[bit]
            elif base in constants:
                value = constants[base]
            elif others is not None and bit not in free_list and base not in free_list:
                value = others
            else:
                value = None
            kind.port_value.append(value)
            if value is None:
                net_node[net] = kind.source('pi:' + bit)
            else:
                net_node[net] = kind.add(CONST, value)
                kind.test_constants.add(net_node[net])
            kind.port_node[bit] = net_node[net]

        # Flop states
        kind.state = []
        for c in self.flops:
            kind.state.append(kind.source('state:' + netlist.cells[c].name))

        # Pulse values of the resets
        kind.pulse_node = {}
        if name == 'reset':
            for bit, net in netlist.inputs:
                if bit in setup['resets']:
                    kind.pulse_node[net] = kind.source('pulse:' + bit)

        # Flop outputs and X sources
        for i, c in enumerate(self.flops):
            cell = netlist.cells[c]
            libcell = lib[cell.type]
            for pin, inverted in libcell.state_outputs.items():
                net = cell.pins.get(pin)
                function = functions.add(1, 0b01 if inverted else 0b10)
                node = kind.add(GATE, function, [kind.state[i]])
                self.set_cell_node(kind, c, pin, node)
                if net is not None:
                    net_node[net] = node
        for c in self.macros:
            cell = netlist.cells[c]
            for pin in lib[cell.type].outputs:
                net = cell.pins.get(pin)
                if net is not None:
                    net_node[net] = kind.add(CONST, X)
                    kind.macro_outputs.add(net_node[net])

        # Logic cells
        self.cell_logic(kind, net_node, self.comb_order)
        kind.net_node = net_node

        # Reset pulse, repeated until no clear can change another flop's clear
        if name == 'reset':
            cone = self.reset_cone()
            rounds = self.reset_rounds()
            kind.pulse_records = []
            kind.clear_nodes = {c: [] for c in self.flops}
            kind.q_copies = {}
            state = list(kind.state)
            for round_ in range(rounds):
                pulse_node = dict(net_node)
                changed = set()
                for net, node in kind.pulse_node.items():
                    pulse_node[net] = node
                    changed.add(net)
                if round_ > 0:
                    for i in self.feedback:
                        c = self.flops[i]
                        cell = netlist.cells[c]
                        for pin, inverted in lib[cell.type].state_outputs.items():
                            net = cell.pins.get(pin)
                            if net is None:
                                continue
                            node = kind.add(GATE, functions.add(1, 0b01 if inverted else 0b10), [state[i]])
                            kind.q_copies.setdefault((c, pin), []).append(node)
                            pulse_node[net] = node
                            changed.add(net)
                order = []
                for c in self.comb_order:
                    if c not in cone:
                        continue
                    cell = netlist.cells[c]
                    if any(cell.pins[p] in changed for p in lib[cell.type].inputs):
                        order.append(c)
                        for p in lib[cell.type].outputs:
                            if cell.pins.get(p) is not None:
                                changed.add(cell.pins[p])
                record = {}
                self.cell_logic(kind, pulse_node, order, record)
                kind.pulse_records.append(record)
                for i, c in enumerate(self.flops):
                    cell = netlist.cells[c]
                    libcell = lib[cell.type]
                    pins = [p for p in libcell.inputs if p in expr_vars(libcell.clear)]
                    clear = libcell.clear
                    table = truth_table(lambda b, pins=pins, clear=clear: 0 if expr_eval(clear, dict(zip(pins, b))) else b[-1],
                                        len(pins) + 1)
                    node = kind.add(GATE, functions.add(len(pins) + 1, table), [pulse_node[cell.pins[p]] for p in pins] + [state[i]])
                    kind.clear_nodes[c].append((node, pins))
                    state[i] = node
            kind.pulse_state = state

        # Clock enables
        kind.enable = {}
        if name != 'reset':
            for net, (what, ref) in self.clock_net.items():
                if what == 'root':
                    kind.enable[net] = kind.add(GATE, functions.add(0, 1), [])
            for c in self.clock_cells:
                cell = netlist.cells[c]
                libcell = lib[cell.type]
                if self.role[c] == 'clock_gate':
                    parent = kind.enable[cell.pins[libcell.gate_clock]]
                    pins = [libcell.gate_clock] + libcell.enable_pins
                    table = truth_table(lambda b: b[0] & int(any(b[1:])), len(pins))
                    node = kind.add(GATE, functions.add(len(pins), table), [parent] + [net_node[cell.pins[p]] for p in pins[1:]])
                    out = cell.pins.get(libcell.gate_out)
                    kind.cell_nodes[(c, libcell.gate_out)] = (node, pins)
                else:
                    parent = kind.enable[cell.pins[libcell.inputs[0]]]
                    node = kind.add(GATE, functions.add(1, 0b10), [parent])
                    out = cell.pins.get(libcell.outputs[0])
                    kind.cell_nodes[(c, libcell.outputs[0])] = (node, libcell.inputs)
                if out is not None:
                    kind.enable[out] = node

        # Outputs and flop next states
        for bit, net in netlist.outputs:
            kind.strobes.append(net_node[net])
        kind.next_state = []
        for i, c in enumerate(self.flops):
            cell = netlist.cells[c]
            libcell = lib[cell.type]
            data_pins = [p for p in libcell.inputs if p not in libcell.clock_pins]
            if name == 'reset':
                node = kind.pulse_state[i]
                kind.next_state.append(node)
                kind.strobes.append(node)
                continue
            else:
                pins = data_pins + ['.enable']
                clock = [p for p in libcell.inputs if p in libcell.clock_pins][0]
                clear, nxt = libcell.clear, libcell.next_state

                def function(b, pins=pins, clear=clear, nxt=nxt):
                    values = dict(zip(pins, b))
                    if expr_eval(clear, values):
                        return 0
                    return expr_eval(nxt, values) if values['.enable'] else b[-1]
                table = truth_table(function, len(pins) + 1)
                fanin = [net_node[cell.pins[p]] for p in data_pins] + [kind.enable[cell.pins[clock]], kind.state[i]]
                pins = data_pins + [clock]
            node = kind.add(GATE, functions.add(len(fanin), table), fanin)
            kind.next_state.append(node)
            kind.cell_nodes[(c, '.next')] = (node, pins)
            kind.strobes.append(node)
        return kind

    def set_cell_node(self, kind, c, pin, node):
        kind.cell_nodes[(c, pin)] = (node, [])

    def cell_logic(self, kind, net_node, order, record=None):
        netlist, lib, functions = self.netlist, self.lib, self.functions
        record = kind.cell_nodes if record is None else record
        for c in order:
            cell = netlist.cells[c]
            libcell = lib[cell.type]
            if not hasattr(libcell, 'tables'):
                libcell.tables = {p: self.cell_table(libcell, p) for p in libcell.outputs}
            fanin = [net_node[cell.pins[p]] for p in libcell.inputs]
            for pin in libcell.outputs:
                node = kind.add(GATE, functions.add(len(fanin), libcell.tables[pin]), fanin)
                record[(c, pin)] = (node, libcell.inputs)
                net = cell.pins.get(pin)
                if net is not None:
                    net_node[net] = node

    def reset_cone(self):
        netlist, lib = self.netlist, self.lib
        producer = {}
        for c in self.comb:
            cell = netlist.cells[c]
            for pin in lib[cell.type].outputs:
                if cell.pins.get(pin) is not None:
                    producer[cell.pins[pin]] = c
        cone = set()
        stack = []
        for c in self.flops:
            cell = netlist.cells[c]
            for pin in expr_vars(lib[cell.type].clear):
                stack.append(cell.pins[pin])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            p = producer.get(net)
            if p is not None:
                cone.add(p)
                cell = netlist.cells[p]
                for pin in lib[cell.type].inputs:
                    stack.append(cell.pins[pin])
        self.reset_nets = seen
        return cone

    def reset_rounds(self):
        """Rounds of the reset pulse: one more than the longest chain of flops feeding clears."""
        netlist, lib = self.netlist, self.lib
        q_flop = {}
        for i, c in enumerate(self.flops):
            cell = netlist.cells[c]
            for pin in lib[cell.type].state_outputs:
                if cell.pins.get(pin) is not None:
                    q_flop[cell.pins[pin]] = i
        self.feedback = sorted(set(q_flop[net] for net in self.reset_nets if net in q_flop))
        if not self.feedback:
            return 1
        producer = {}
        for c in self.comb:
            cell = netlist.cells[c]
            for pin in lib[cell.type].outputs:
                if cell.pins.get(pin) is not None:
                    producer[cell.pins[pin]] = c
        feeds = {}
        for i, c in enumerate(self.flops):
            cell = netlist.cells[c]
            stack = [cell.pins[p] for p in expr_vars(lib[cell.type].clear)]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in q_flop:
                    feeds.setdefault(q_flop[net], set()).add(i)
                p = producer.get(net)
                if p is not None:
                    stack.extend(netlist.cells[p].pins[q] for q in lib[netlist.cells[p].type].inputs)
        depth = {}
        visiting = set()

        def longest(i):
            if i in depth:
                return depth[i]
            if i in visiting:
                raise ModelError(f'reset loop through flop {netlist.cells[self.flops[i]].name}: the reset capture may not settle')
            visiting.add(i)
            depth[i] = 1 + max((longest(j) for j in feeds.get(i, ())), default=0)
            visiting.discard(i)
            return depth[i]

        return 1 + max(longest(i) for i in self.feedback) if self.feedback else 1

    # Faults on every pin of the standard cells
    def faults(self):
        netlist, lib = self.netlist, self.lib
        self.fault_sites = []
        for c, cell in enumerate(netlist.cells):
            role = self.role[c]
            if role in ('macro', 'physical'):
                continue
            libcell = lib[cell.type]
            for pin in libcell.inputs + libcell.outputs:
                for value in (0, 1):
                    self.fault_sites.append((c, pin, value))
        self.injections = [[[] for _ in self.kinds] for _ in self.fault_sites]
        for f, (c, pin, value) in enumerate(self.fault_sites):
            cell = netlist.cells[c]
            libcell = lib[cell.type]
            role = self.role[c]
            output = pin in libcell.outputs
            for k, kind in enumerate(self.kinds):
                target = self.injections[f][k]
                if c in self.clock_cell_set:
                    if kind.name == 'reset':
                        continue
                    key = (c, libcell.gate_out if role == 'clock_gate' else libcell.outputs[0])
                    node, pins = kind.cell_nodes[key]
                    if output:
                        target.append((node, -1, 0))
                    elif role == 'clock_gate' and pin != libcell.gate_clock:
                        target.append((node, pins.index(pin), value))
                    else:
                        target.append((node, 0, 0))
                elif role == 'flop' and kind.name == 'reset':
                    if output:
                        target.append((kind.cell_nodes[(c, pin)][0], -1, value))
                        for node in kind.q_copies.get((c, pin), ()):
                            target.append((node, -1, value))
                        continue
                    for node, pins in kind.clear_nodes[c]:
                        if pin in pins:
                            target.append((node, pins.index(pin), value))
                elif role == 'flop':
                    if output:
                        target.append((kind.cell_nodes[(c, pin)][0], -1, value))
                        continue
                    node, pins = kind.cell_nodes[(c, '.next')]
                    if pin not in pins:
                        continue
                    if pin in libcell.clock_pins:
                        target.append((node, pins.index(pin), 0))
                    else:
                        target.append((node, pins.index(pin), value))
                else:
                    records = [kind.cell_nodes]
                    if kind.name == 'reset':
                        records.extend(kind.pulse_records)
                    for record in records:
                        if output:
                            if (c, pin) in record:
                                target.append((record[(c, pin)][0], -1, value))
                        else:
                            for out in libcell.outputs:
                                if (c, out) in record:
                                    node, pins = record[(c, out)]
                                    target.append((node, pins.index(pin), value))

    # Equivalence collapsing
    def collapse(self):
        netlist, lib = self.netlist, self.lib
        index = {site: f for f, site in enumerate(self.fault_sites)}
        parent = list(range(len(self.fault_sites)))

        def find(x):
            while parent[x] != x:
                parent[x] = parent[parent[x]]
                x = parent[x]
            return x

        def union(a, b):
            a, b = find(a), find(b)
            if a != b:
                parent[max(a, b)] = min(a, b)

        for net in range(len(netlist.net_names)):
            driver = netlist.drivers[net]
            loads = netlist.loads[net]
            if driver is None or driver[0] in ('port', 'const') or len(loads) != 1 or net in netlist.output_nets:
                continue
            c, pin = loads[0]
            if self.role[c] in ('macro', 'physical') or self.role[driver[0]] in ('macro', 'physical'):
                continue
            for value in (0, 1):
                union(index[(driver[0], driver[1], value)], index[(c, pin, value)])
        for c, cell in enumerate(netlist.cells):
            if self.role[c] != 'logic':
                continue
            libcell = lib[cell.type]
            if len(libcell.outputs) != 1:
                continue
            out = libcell.outputs[0]
            n = len(libcell.inputs)
            table = libcell.tables[out] if hasattr(libcell, 'tables') else self.cell_table(libcell, out)
            full = (1 << (1 << n)) - 1
            if n == 1 and table in (0b10, 0b01):
                for value in (0, 1):
                    union(index[(c, libcell.inputs[0], value)], index[(c, out, value if table == 0b10 else 1 - value)])
                continue
            if n < 2:
                continue
            gate = {truth_table(lambda b: int(all(b)), n): ('and', 0, 0),
                    full & ~truth_table(lambda b: int(all(b)), n): ('nand', 0, 1),
                    truth_table(lambda b: int(any(b)), n): ('or', 1, 1),
                    full & ~truth_table(lambda b: int(any(b)), n): ('nor', 1, 0)}.get(table)
            if gate is None:
                continue
            _, control, result = gate
            for pin in libcell.inputs:
                union(index[(c, pin, control)], index[(c, out, result)])
        self.representative = [find(f) for f in range(len(self.fault_sites))]
        self.collapsed = sorted(set(self.representative))
        weight = {}
        for r in self.representative:
            weight[r] = weight.get(r, 0) + 1
        self.weight = weight
        return self.collapsed


# Structural analysis on the frames

def constant_values(functions, kind):
    values = []
    for n, t in enumerate(kind.type):
        if t == SOURCE:
            values.append(X)
        elif t == CONST:
            values.append(kind.arg[n])
        else:
            values.append(functions.eval3(kind.arg[n], [values[x] for x in kind.fanin[n]]))
    return values


def observability(frames):
    """Nets with a structural path to a strobe, directly and through the X-source macros."""
    netlist, lib = frames.netlist, frames.lib
    count = len(netlist.net_names)

    def walk(through_macros):
        seen = bytearray(count)
        queue = deque()
        for net in netlist.output_nets:
            queue.append(net)
        for c in frames.flops:
            cell = netlist.cells[c]
            for pin in lib[cell.type].inputs:
                queue.append(cell.pins[pin])
        while queue:
            net = queue.popleft()
            if seen[net]:
                continue
            seen[net] = 1
            driver = netlist.drivers[net]
            if driver is None or driver[0] in ('port', 'const'):
                continue
            c = driver[0]
            role = frames.role[c]
            if role == 'flop' or (role == 'macro' and not through_macros):
                continue
            cell = netlist.cells[c]
            for pin in lib[cell.type].inputs:
                net_in = cell.pins.get(pin)
                if net_in is not None and not seen[net_in]:
                    queue.append(net_in)
        return seen

    return walk(False), walk(True)


def site_observed(frames, seen, f):
    netlist, lib = frames.netlist, frames.lib
    c, pin, value = frames.fault_sites[f]
    cell = netlist.cells[c]
    libcell = lib[cell.type]
    if pin in libcell.outputs:
        net = cell.pins.get(pin)
        return net is not None and bool(seen[net])
    if frames.role[c] == 'flop':
        return True
    return any(cell.pins.get(out) is not None and seen[cell.pins[out]] for out in libcell.outputs)


def tied(frames, values, f):
    c, pin, value = frames.fault_sites[f]
    if c in frames.clock_cell_set or pin in frames.lib[frames.netlist.cells[c].type].clock_pins:
        return False
    any_site = False
    for k, kind in enumerate(frames.kinds):
        for node, index, v in frames.injections[f][k]:
            site = node if index < 0 else kind.fanin[node][index]
            any_site = True
            if values[k][site] != value:
                return False
    return any_site


def propagation_cone(frames, values, f, k):
    """Nodes the fault may change, given only the constants; empty if every path is blocked."""
    import heapq
    kind = frames.kinds[k]
    functions = frames.functions
    fanout = kind.fanouts()
    inj = frames.injections[f][k]
    forced_out = {node: v for node, index, v in inj if index < 0}
    forced_in = {}
    for node, index, v in inj:
        if index >= 0:
            forced_in.setdefault(node, []).append(index)
    cval = values[k]
    changed = set()
    heap = sorted(set(node for node, _, _ in inj))
    queued = set(heap)
    while heap:
        n = heapq.heappop(heap)
        if n in forced_out:
            if cval[n] == forced_out[n]:
                continue
        else:
            ins = [X if (x in changed) else cval[x] for x in kind.fanin[n]]
            for index in forced_in.get(n, ()):
                ins[index] = X
            if functions.eval3(kind.arg[n], ins) != X:
                continue
        changed.add(n)
        for m in fanout[n]:
            if m not in queued:
                queued.add(m)
                heapq.heappush(heap, m)
    return changed


def trace_chains(frames, values, setup):
    """Scan chains in the shift frame, each from scan_in to scan_out with its parities."""
    netlist = frames.netlist
    kind = frames.kinds[2]
    functions = frames.functions
    state_flop = {node: i for i, node in enumerate(kind.state)}
    source_port = {}
    for bit, node in kind.port_node.items():
        if kind.type[node] == SOURCE:
            source_port[node] = bit

    def transparent(node):
        inputs, table, on, off = functions.items[kind.arg[node]]
        fanin = kind.fanin[node]
        free = [i for i in range(inputs) if values[fanin[i]] == X]
        fixed = {i: values[fanin[i]] for i in range(inputs) if values[fanin[i]] != X}
        found = None
        for k in free:
            others = [i for i in free if i != k]
            pairs = set()
            for m in range(1 << len(others)):
                bits = dict(fixed)
                for j, i in enumerate(others):
                    bits[i] = (m >> j) & 1
                outs = []
                for v in (0, 1):
                    bits[k] = v
                    outs.append((table >> sum(bits[i] << i for i in range(inputs))) & 1)
                pairs.add(tuple(outs))
            if all(a == b for a, b in pairs):
                continue
            if found is not None or pairs not in ({(0, 1)}, {(1, 0)}):
                return None
            found = (fanin[k], int(pairs == {(1, 0)}))
        return found

    def describe(node):
        for (c, pin), (n, _) in kind.cell_nodes.items():
            if n == node:
                return f'{netlist.cells[c].name}/{pin}'
        return f'node {node}'

    chains = []
    owner = {}
    outputs = [bit for bit, _ in netlist.outputs if bit.split('[')[0] == setup['scan']['outputs']]
    for out_bit in outputs:
        net = dict(netlist.outputs)[out_bit]
        node = kind.net_node[net]
        parity = 0
        segments = []
        flops = []
        while True:
            if node in state_flop:
                flop = state_flop[node]
                if flop in owner:
                    raise ModelError(f'flop {netlist.cells[frames.flops[flop]].name} is in chains {owner[flop]} and {out_bit}')
                owner[flop] = out_bit
                flops.append(flop)
                segments.append(parity)
                parity = 0
                node = kind.next_state[flop]
            elif node in source_port:
                start = source_port[node]
                if start.split('[')[0] != setup['scan']['inputs']:
                    raise ModelError(f'chain of {out_bit} starts at input {start}')
                segments.append(parity)
                break
            elif kind.type[node] == CONST:
                raise ModelError(f'chain of {out_bit} is constant at {describe(node)}')
            else:
                step = transparent(node)
                if step is None:
                    raise ModelError(f'chain of {out_bit} is not transparent in shift at {describe(node)}')
                node, inverted = step
                parity ^= inverted
        flops.reverse()
        segments.reverse()
        cumulative = []
        p = 0
        for i, flop in enumerate(flops):
            p ^= segments[i]
            cumulative.append(p)
        chains.append({'name': out_bit, 'scan_in': start, 'scan_out': out_bit,
                       'flops': flops, 'parity': cumulative, 'out_parity': segments[-1]})
    for i, c in enumerate(frames.flops):
        if i not in owner:
            raise ModelError(f'flop {netlist.cells[c].name} is in no scan chain')
    return chains
