# Independent replay of patterns on the netlist: expected outputs and unload from the cells' functions
import argparse
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from design import ModelError, check_connectivity, expr_eval, expr_vars, flatten, read_liberty, read_verilog  # noqa: E402

X = 'X'


def eval3(tree, values):
    names = [n for n in expr_vars(tree) if values[n] == X]
    seen = set()
    for m in range(1 << len(names)):
        full = dict(values)
        for i, n in enumerate(names):
            full[n] = (m >> i) & 1
        seen.add(expr_eval(tree, full))
        if len(seen) == 2:
            return X
    return seen.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--setup', required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--patterns', required=True)
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--design')
    args = parser.parse_args()
    with open(args.setup, 'rb') as handle:
        setup = tomllib.load(handle)
    if args.design:
        setup['design'] = args.design
    lib = {}
    for path in args.liberty:
        read_liberty(path, lib)
    modules = {}
    for path in args.netlist:
        read_verilog(path, modules)
    netlist = flatten(modules, setup['design'], lib)
    check_connectivity(netlist, lib)

    # Patterns
    with open(args.patterns) as handle:
        lines = [line.rstrip('\n') for line in handle if not line.startswith('#')]
    inputs, outputs, flops, patterns = [], [], [], []
    for line in lines:
        fields = line.split(' ')
        if fields[0] == 'i':
            inputs.append(fields[2])
        elif fields[0] == 'o':
            outputs.append(fields[2])
        elif fields[0] == 'f':
            flops.append(fields[2])
        elif fields[0] == 'p':
            patterns.append({'kind': fields[2], 'index': int(fields[1])})
        elif fields[0] in ('pi', 'pulse', 'load', 'po', 'unload'):
            patterns[-1][fields[0]] = fields[1]
    cell_of = {cell.name: c for c, cell in enumerate(netlist.cells)}
    flop_cells = [cell_of[name] for name in flops]
    input_net = dict(netlist.inputs)
    output_net = dict(netlist.outputs)

    # Evaluation order of the cells that are not flops or macros
    logic = [c for c, cell in enumerate(netlist.cells) if lib[cell.type].kind in ('logic', 'clock_gate')]
    producer = {}
    for c in logic:
        cell = netlist.cells[c]
        for pin in lib[cell.type].outputs:
            if cell.pins.get(pin) is not None:
                producer[cell.pins[pin]] = c
    order, state = [], {}

    def visit(c):
        stack = [(c, 0)]
        while stack:
            node, done = stack.pop()
            if state.get(node) == 2:
                continue
            if done:
                state[node] = 2
                order.append(node)
                continue
            state[node] = 1
            stack.append((node, 1))
            cell = netlist.cells[node]
            for pin in lib[cell.type].inputs:
                p = producer.get(cell.pins[pin])
                if p is not None and state.get(p) != 2:
                    stack.append((p, 0))

    for c in logic:
        visit(c)

    def settle(pi, q, clk, latch):
        value = {netlist.net_index["1'b0"]: 0, netlist.net_index["1'b1"]: 1}
        for bit, net in netlist.inputs:
            value[net] = int(pi[inputs.index(bit)])
        value[input_net[setup['clocks'][0]]] = clk
        for c, cell in enumerate(netlist.cells):
            libcell = lib[cell.type]
            if libcell.kind == 'flop':
                for pin in libcell.outputs:
                    if cell.pins.get(pin) is not None:
                        value[cell.pins[pin]] = q[c]
            elif libcell.kind == 'macro':
                for pin in libcell.outputs:
                    if cell.pins.get(pin) is not None:
                        value[cell.pins[pin]] = X
        for c in order:
            cell = netlist.cells[c]
            libcell = lib[cell.type]
            if libcell.kind == 'clock_gate':
                if clk == 0:
                    enable = X
                    bits = [value[cell.pins[p]] for p in libcell.enable_pins]
                    enable = 1 if 1 in bits else 0 if all(b == 0 for b in bits) else X
                    latch[c] = enable
                clock = value[cell.pins[libcell.gate_clock]]
                gated = 0 if clock == 0 or latch[c] == 0 else 1 if clock == 1 and latch[c] == 1 else X
                value[cell.pins[libcell.gate_out]] = gated
                continue
            values = {p: value[cell.pins[p]] for p in libcell.inputs}
            for pin in libcell.outputs:
                if cell.pins.get(pin) is not None:
                    value[cell.pins[pin]] = eval3(libcell.trees[pin], values)
        return value

    def cleared(value, c):
        cell = netlist.cells[c]
        libcell = lib[cell.type]
        return eval3(libcell.clear, {p: value[cell.pins[p]] for p in expr_vars(libcell.clear)})

    def text(v):
        return str(v)

    mismatches = 0
    chosen = []
    for kind in ('shift', 'capture', 'reset'):
        chosen += [p for p in patterns if p['kind'] == kind][:args.count]
    for p in chosen:
        q = {c: int(p['load'][i]) for i, c in enumerate(flop_cells)}
        latch = {}
        low = settle(p['pi'], q, 0, latch)
        po = ''.join(text(low[output_net[bit]]) for bit in outputs)
        new = dict(q)
        if p['kind'] in ('capture', 'shift'):
            high = settle(p['pi'], q, 1, latch)
            for c in flop_cells:
                cell = netlist.cells[c]
                libcell = lib[cell.type]
                clock = [pin for pin in libcell.inputs if pin in libcell.clock_pins][0]
                edge = (low[cell.pins[clock]], high[cell.pins[clock]])
                clear = cleared(low, c)
                if clear == 1:
                    new[c] = 0
                elif edge == (0, 1):
                    values = {pin: low[cell.pins[pin]] for pin in libcell.inputs}
                    new[c] = eval3(libcell.next_state, values)
                elif edge != (0, 0) and edge != (1, 1):
                    new[c] = X if eval3(libcell.next_state, {pin: low[cell.pins[pin]] for pin in libcell.inputs}) != q[c] else q[c]
                if clear == X and new[c] != 0:
                    new[c] = X
        else:
            current = dict(q)
            for _ in range(len(flop_cells) + 1):
                value = settle(p['pulse'], current, 0, {})
                following = dict(current)
                for c in flop_cells:
                    clear = cleared(value, c)
                    if clear == 1:
                        following[c] = 0
                    elif clear == X and following[c] != 0:
                        following[c] = X
                if following == current:
                    break
                current = following
            else:
                raise ModelError('reset pulse does not settle')
            new = current
        unload = ''.join(text(new[c]) for c in flop_cells)
        problems = []
        if po != p['po']:
            problems.append('po')
        if unload != p['unload']:
            problems.append('unload')
        if problems:
            mismatches += 1
            first = next(i for i, (a, b) in enumerate(zip(unload, p['unload'])) if a != b) if 'unload' in problems else None
            print(f'MISMATCH pattern {p["index"]} {p["kind"]}: {" ".join(problems)}'
                  + (f', first at flop {flops[first]}: replay {unload[first]} file {p["unload"][first]}' if first is not None else ''))
    print(f'{"FAIL" if mismatches else "PASS"} replay: {len(chosen) - mismatches} of {len(chosen)} patterns agree')
    sys.exit(1 if mismatches else 0)


if __name__ == '__main__':
    main()
