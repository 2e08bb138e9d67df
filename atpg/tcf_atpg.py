# Stuck-at test generation for the scan frames of one level
import argparse
import multiprocessing
import os
import random
import re
import subprocess
import sys
import time
import tomllib

sys.setrecursionlimit(100000)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from design import ModelError, check_connectivity, flatten, read_def_components, read_liberty, read_verilog  # noqa: E402
from frames import (CONST, SOURCE, X, Frames, constant_values, observability, propagation_cone,  # noqa: E402
                    site_observed, tied, trace_chains)
from sat import ConeSat  # noqa: E402

CLASSES = ['DT', 'PT', 'UU', 'TI', 'BL', 'RE', 'AU', 'ND']
KIND_NAMES = ['capture', 'reset', 'shift']


class Log:
    def __init__(self, path):
        self.handle = open(path, 'w')
        self.start = time.time()
        self.phase_start = self.start

    def line(self, text=''):
        print(text, flush=True)
        self.handle.write(text + '\n')
        self.handle.flush()

    def phase(self, name):
        now = time.time()
        self.line(f'phase {name}: {now - self.phase_start:.1f} s')
        self.phase_start = now


class Simulator:
    def __init__(self, binary, model, threads):
        self.process = subprocess.Popen([binary, model, str(threads)], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1 << 20)
        ready = self.process.stdout.readline().split()
        if not ready or ready[0] != 'ready':
            raise ModelError('fault simulator did not start')

    def send(self, text):
        self.process.stdin.write(text)
        self.process.stdin.flush()

    def expect_ok(self):
        line = self.process.stdout.readline()
        if line.strip() != 'ok':
            raise ModelError(f'fault simulator: {line.strip() or "no answer"}')

    def deactivate(self, faults):
        faults = list(faults)
        self.send(f'deactivate {len(faults)}\n' + ' '.join(map(str, faults)) + '\n')
        self.expect_ok()

    def activate(self, faults):
        faults = list(faults)
        self.send(f'activate {len(faults)}\n' + ' '.join(map(str, faults)) + '\n')
        self.expect_ok()

    def random(self, kind, seed, block, pulses=()):
        self.send(f'random {kind} {seed} {block}' + ''.join(f' {p}' for p in pulses) + '\n')
        self.expect_ok()

    def patterns(self, kind, sources):
        self.send(f'patterns {kind} {len(sources)}\n' + ''.join(s + '\n' for s in sources))
        self.expect_ok()

    def isolate(self, kind, nodes):
        nodes = list(nodes)
        self.send(f'isolate {kind} {len(nodes)}\n' + ' '.join(map(str, nodes)) + '\n')
        header = self.process.stdout.readline().split()
        if not header or header[0] != 'isolated':
            raise ModelError('fault simulator gave no isolation')
        return [int(self.process.stdout.readline()) for _ in range(int(header[1]))]

    def run(self):
        self.send('run\n')
        header = self.process.stdout.readline().split()
        if not header or header[0] != 'result':
            raise ModelError('fault simulator gave no result')
        detected, possible = [], []
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise ModelError('fault simulator stopped')
            fields = line.split()
            if fields[0] == 'end':
                break
            (detected if fields[0] == 'd' else possible).append((int(fields[1]), int(fields[2])))
        return detected, possible

    def lines(self, command, count):
        self.send(command + '\n')
        return [self.process.stdout.readline().rstrip('\n') for _ in range(count)]

    def close(self):
        self.send('quit\n')
        self.process.wait()
        if self.process.returncode != 0:
            raise ModelError(f'fault simulator exit {self.process.returncode}')


def glob_regex(pattern):
    return re.compile('^' + '.*'.join(re.escape(part) for part in pattern.split('*')) + '$')


def attribute_units(frames, setup, setup_dir):
    netlist, lib = frames.netlist, frames.lib
    rules = {}

    def rules_of(module):
        if module not in rules:
            if module == netlist.name:
                raw = setup['units']['rules']
            else:
                path = os.path.join(setup_dir, setup['units']['modules'][module])
                with open(path, 'rb') as handle:
                    raw = tomllib.load(handle)['units']['rules']
            rules[module] = [(glob_regex(p), u) for p, u in raw]
        return rules[module]

    def scope(c):
        return netlist.cells[c].local

    named = {}
    for c, cell in enumerate(netlist.cells):
        local = cell.name[len(cell.local):]
        prefix = cell.local
        unit = None
        for regex, u in rules_of(cell.module):
            if regex.match(local):
                unit = u
                break
        if unit is None and c in frames.clock_cell_set:
            unit = 'clock_tree'
        if unit is not None:
            named[c] = prefix + unit
    forward = {}

    def by_loads(c):
        if c in named:
            return named[c]
        if c in forward:
            return forward[c]
        forward[c] = None
        cell = netlist.cells[c]
        for pin in lib[cell.type].outputs:
            net = cell.pins.get(pin)
            if net is None:
                continue
            for load, _ in netlist.loads[net]:
                if scope(load) != scope(c):
                    continue
                unit = by_loads(load)
                if unit:
                    forward[c] = unit
                    return unit
        return None

    backward = {}

    def by_drivers(c):
        if c in named:
            return named[c]
        if c in backward:
            return backward[c]
        backward[c] = None
        cell = netlist.cells[c]
        for pin in lib[cell.type].inputs:
            driver = netlist.drivers[cell.pins[pin]]
            if driver is None or driver[0] in ('port', 'const') or scope(driver[0]) != scope(c):
                continue
            unit = by_drivers(driver[0])
            if unit:
                backward[c] = unit
                return unit
        return None

    units = []
    for c, cell in enumerate(netlist.cells):
        unit = by_loads(c) or by_drivers(c) or cell.local + 'other'
        units.append(unit)
    return units


def blocks(patterns, order):
    """Runs of one kind, at most 64 patterns each, in the given order."""
    run = []
    for p in order:
        if run and (patterns[p][0] != patterns[run[0]][0] or len(run) == 64):
            yield run
            run = []
        run.append(p)
    if run:
        yield run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--setup', required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--def', dest='defs', action='append', default=[])
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--simulator', required=True)
    parser.add_argument('--threads', type=int, default=8)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--design')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    log = Log(os.path.join(args.out, f'{args.level}.log'))
    log.line(f'# tcf_atpg level {args.level} setup {args.setup}')
    for path in args.netlist + args.defs:
        log.line(f'# input {path}')
    try:
        run(args, log)
    except ModelError as error:
        log.line(f'ERROR {error}')
        sys.exit(1)


def run(args, log):
    with open(args.setup, 'rb') as handle:
        setup = tomllib.load(handle)
    setup_dir = os.path.dirname(os.path.abspath(args.setup))
    if args.design:
        setup['design'] = args.design
    atpg = setup.get('atpg', {})
    seed = args.seed

    # Netlist and kit
    libcells = {}
    for path in args.liberty:
        read_liberty(path, libcells)
    modules = {}
    for path in args.netlist:
        read_verilog(path, modules)
    netlist = flatten(modules, setup['design'], libcells)
    check_connectivity(netlist, libcells)
    log.phase('read')

    # Frames, chains and faults
    frames = Frames(netlist, libcells, setup)
    values = [constant_values(frames.functions, kind) for kind in frames.kinds]
    chains = trace_chains(frames, values[2], setup)
    collapsed = frames.collapse()
    units = attribute_units(frames, setup, setup_dir)
    log.phase('frames')

    cell_counts = {}
    for cell in netlist.cells:
        cell_counts[cell.type] = cell_counts.get(cell.type, 0) + 1
    physical = count_physical(args.defs, setup, modules)

    # Structural classes
    fault_class = {}
    au_cause = {}
    direct, through_macros = observability(frames)
    for f in collapsed:
        if not site_observed(frames, through_macros, f):
            fault_class[f] = 'UU'
        elif tied(frames, values, f):
            fault_class[f] = 'TI'
        elif not site_observed(frames, direct, f):
            fault_class[f] = 'AU'
            au_cause[f] = 'sram_input'
    sim_index = {f: i for i, f in enumerate(collapsed)}
    log.phase('structure')

    # Fault simulator
    model = os.path.join(args.out, f'{args.level}.model')
    write_model(frames, collapsed, model)
    simulator = Simulator(args.simulator, model, args.threads)
    simulator.deactivate(sim_index[f] for f in fault_class)
    detected = {}
    patterns = []

    # Faults that can change a flop's next state or a scan output in the shift frame
    # corrupt the load and unload of every pattern, so only a shift pattern counts for them
    shift = frames.kinds[2]
    scan_outputs = [shift.net_node[net] for bit, net in netlist.outputs
                    if bit.split('[')[0] == setup['scan']['outputs']]
    shift_only = set(collapsed[s] for s in simulator.isolate('shift', shift.next_state + scan_outputs))
    for f in shift_only:
        SHIFT_ONLY[f] = (frames.injections[f][0], frames.injections[f][1])
        frames.injections[f][0] = []
        frames.injections[f][1] = []
    log.line(f'faults that can change the shift: {len(shift_only)}, counted by shift patterns only')
    log.phase('model')

    def simulate(kind_name, sources):
        base = len(patterns)
        simulator.patterns(kind_name, sources)
        hits, _ = simulator.run()
        for s, p in hits:
            detected[collapsed[s]] = base + p
        for src in sources:
            patterns.append((kind_name, src))
        return hits

    # Chain test
    n_free = shift.sources - len(frames.flops)
    chain_sources = []
    for motif in ('0011', '0110', '0000', '1111'):
        state = ['0'] * len(frames.flops)
        for chain in chains:
            for position, flop in enumerate(chain['flops']):
                state[flop] = motif[position % 4]
        free = ''.join(motif[(i + 1) % 4] for i in range(n_free))
        chain_sources.append(free + ''.join(state))
    hits = simulate('shift', chain_sources)
    log.line(f'chain test: {len(chain_sources)} shift patterns, {len(hits)} faults detected, '
             f'{sum(1 for f in shift_only if f not in detected and f not in fault_class)} of those that change '
             'the shift left')
    log.phase('chain test')

    # Random patterns with fault dropping
    stop = atpg.get('random_stop', 16)
    limit = atpg.get('random_blocks', 400)
    for kind_name in ('capture', 'reset'):
        block = 0
        while block < limit:
            simulator.random(kind_name, seed + KIND_NAMES.index(kind_name), block, pulse_sources(frames, kind_name))
            hits, _ = simulator.run()
            block += 1
            if hits:
                rows = simulator.lines('dump', 64)
                keep = sorted(set(p for _, p in hits))
                renumber = {p: len(patterns) + i for i, p in enumerate(keep)}
                for s, p in hits:
                    detected[collapsed[s]] = renumber[p]
                for p in keep:
                    patterns.append((kind_name, rows[p]))
            if len(hits) < stop:
                break
        log.line(f'random {kind_name}: {block} blocks, {len(patterns)} patterns kept, {len(detected)} faults detected')
    log.phase('random')

    # Deterministic patterns, faults solved in parallel in fixed batches
    global WORK
    WORK = (frames, values, ConeSat(frames, values, atpg.get('sat_budget', 20000)))
    targets = [f for f in collapsed if f not in fault_class and f not in detected]
    log.line(f'faults: {len(collapsed)} collapsed, {len(fault_class)} with a structural class, '
             f'{len(targets)} left for test generation')
    proven = {}
    unconfirmed = []
    serial = 0
    solved = 0
    batch_size = atpg.get('sat_batch', 64)
    position = 0
    with multiprocessing.get_context('fork').Pool(args.threads) as pool:
        while position < len(targets):
            batch = []
            while position < len(targets) and len(batch) < batch_size:
                f = targets[position]
                position += 1
                if f not in detected:
                    batch.append(f)
            if not batch:
                break
            results = pool.map(solve_fault, batch, chunksize=1)
            solved += len(batch)
            cubes = {k: [] for k in range(3)}
            pending = []
            for f, (status, k, cube) in zip(batch, results):
                if status != 'sat':
                    if status == 'BL':
                        fault_class[f] = 'BL'
                    else:
                        proven[f], _, cause = status.partition(':')
                        if cause:
                            au_cause[f] = cause
                    continue
                pending.append(f)
                for merged in cubes[k]:
                    if all(merged.get(s, v) == v for s, v in cube.items()):
                        merged.update(cube)
                        break
                else:
                    cubes[k].append(dict(cube))
            for k in range(3):
                kind = frames.kinds[k]
                sources = []
                for cube in cubes[k]:
                    rng = random.Random(seed * 1000003 + serial)
                    serial += 1
                    bits = list(format(rng.getrandbits(kind.sources), f'0{kind.sources}b'))
                    for s, v in cube.items():
                        bits[s] = '1' if v else '0'
                    sources.append(''.join(bits))
                for start in range(0, len(sources), 64):
                    simulate(KIND_NAMES[k], sources[start:start + 64])
            unconfirmed.extend(f for f in pending if f not in detected)
            if solved % (batch_size * 20) == 0:
                print(f'  {solved} targeted, {len(detected)} detected, {len(patterns)} patterns, '
                      f'{time.time() - log.phase_start:.0f} s', flush=True)
    simulator.deactivate(sim_index[f] for f in collapsed if fault_class.get(f) == 'BL')
    outcome = {}
    for f, status in proven.items():
        outcome[status] = outcome.get(status, 0) + 1
    log.line(f'deterministic: {solved} faults targeted, {len(patterns)} patterns, '
             f'{sum(1 for f in fault_class.values() if f == "BL")} blocked, ' +
             ', '.join(f'{n} {s}' for s, n in sorted(outcome.items())) +
             f', {len(unconfirmed)} not confirmed by simulation')
    log.phase('deterministic')

    # Proofs against random simulation: no untestable fault may be detected
    untestable = [f for f, status in proven.items() if status in ('RE', 'AU')]
    simulator.activate(sim_index[f] for f in untestable)
    for kind_name in KIND_NAMES:
        for block in range(atpg.get('proof_blocks', 16)):
            simulator.random(kind_name, seed + 1000 + KIND_NAMES.index(kind_name), block,
                             pulse_sources(frames, kind_name))
            hits, _ = simulator.run()
            if hits:
                site, stuck = fault_site(frames, collapsed[hits[0][0]])
                raise ModelError(f'{len(hits)} faults proved untestable are detected by a {kind_name} pattern, '
                                 f'among them {site} {stuck}')
    simulator.deactivate(sim_index[f] for f in untestable)
    log.line(f'proofs checked: {len(untestable)} untestable faults detected by none of '
             f'{3 * 64 * atpg.get("proof_blocks", 16)} random patterns')

    # Compaction by reverse-order simulation
    simulator.activate(sim_index[f] for f in detected)
    keep = set(range(len(chain_sources)))
    for group in blocks(patterns, list(reversed(range(len(patterns))))):
        simulator.patterns(patterns[group[0]][0], [patterns[p][1] for p in group])
        hits, _ = simulator.run()
        for _, p in hits:
            keep.add(group[p])
    before = len(patterns)
    kept = sorted(keep)
    patterns = [patterns[p] for p in kept if patterns[p][0] == 'shift'] + \
        [patterns[p] for p in kept if patterns[p][0] != 'shift']
    log.line(f'compaction: {before} -> {len(patterns)} patterns')
    log.phase('compaction')

    # Final simulation from scratch
    simulator.activate(sim_index[f] for f in collapsed if f not in fault_class)
    first = {}
    possible = set()
    expected = []
    for group in blocks(patterns, range(len(patterns))):
        simulator.patterns(patterns[group[0]][0], [patterns[p][1] for p in group])
        expected.extend(simulator.lines('good', len(group)))
        hits, maybe = simulator.run()
        for s, p in hits:
            first[collapsed[s]] = group[p]
        for s, p in maybe:
            possible.add(collapsed[s])
    simulator.close()
    contradictions = 0
    for f in collapsed:
        if f in fault_class:
            continue
        if f in first:
            fault_class[f] = 'DT'
        elif f in possible:
            fault_class[f] = 'PT'
            if proven.get(f) == 'RE':
                contradictions += 1
        else:
            fault_class[f] = proven.get(f, 'ND')
    lost = sum(1 for f in detected if f not in first)
    if lost or contradictions:
        raise ModelError(f'final simulation lost {lost} detections and found {contradictions} proofs contradicted')
    log.phase('final simulation')

    write_patterns(args, frames, chains, patterns, expected)
    write_faults(args, frames, collapsed, fault_class, first, units)
    summary(log, args, frames, cell_counts, physical, collapsed, fault_class, patterns, units, seed, au_cause)


WORK = None
SHIFT_ONLY = {}


def pulse_sources(frames, kind_name):
    kind = frames.kinds[KIND_NAMES.index(kind_name)]
    return sorted(kind.arg[node] for node in kind.pulse_node.values())


def solve_fault(f):
    frames, values, solver = WORK
    live = []
    for k in range(3):
        if frames.injections[f][k]:
            cone = propagation_cone(frames, values, f, k)
            if any(n in cone for n in frames.kinds[k].strobes):
                live.append(k)
    if not live:
        return 'BL', None, None
    aborted = False
    macros = {}
    cleared = False
    if not frames.injections[f][0] and not frames.injections[f][1]:
        status, cube = solver.solve(f, 2, 'normal')
        if status == 'sat':
            return 'sat', 2, cube
        for mode, cause in (('free_macros', 'AU:sram_output'), ('free_all', 'AU:held_input')):
            if status == 'unsat':
                status, _ = solver.solve(f, 2, mode)
                if status == 'sat':
                    return cause, None, None
        if status != 'unsat':
            return 'ND:shift', None, None

        # No input at all changes the shift frame, so the capture and reset frames decide
        frames.injections[f][0], frames.injections[f][1] = SHIFT_ONLY[f]
        try:
            testable = free_all_testable(frames, solver, f)
        finally:
            frames.injections[f][0] = []
            frames.injections[f][1] = []
        if testable is None:
            return 'ND', None, None
        if testable:
            return 'ND:shift', None, None
        return ('AU:sram_input' if reaches_macro(frames, f) else 'RE'), None, None
    for k in live:
        status, cube = solver.solve(f, k, 'normal', nearest=8)
        if status == 'sat':
            return 'sat', k, cube
        if not solver.whole:
            status, cube = solver.solve(f, k, 'normal')
            if status == 'sat':
                return 'sat', k, cube
        macros[k] = solver.used_macros
        aborted = aborted or status == 'abort'
        if k == live[0] and not aborted:
            # A fault untestable with every input free needs no further search
            cleared = free_all_testable(frames, solver, f)
            if cleared is None:
                return 'ND', None, None
            if not cleared:
                return ('AU:sram_input' if reaches_macro(frames, f) else 'RE'), None, None
    if aborted:
        return 'ND', None, None
    for k in (0, 1):
        if frames.injections[f][k] and macros.get(k):
            status, _ = solver.solve(f, k, 'free_macros')
            if status == 'sat':
                return 'AU:sram_output', None, None
            if status == 'abort':
                return 'ND', None, None
    return 'AU:held_input', None, None


def free_all_testable(frames, solver, f):
    for k in (0, 1):
        if not frames.injections[f][k]:
            continue
        status, _ = solver.solve(f, k, 'free_all')
        if status == 'sat':
            return True
        if status == 'abort':
            return None
    return False


def reaches_macro(frames, f):
    netlist, lib = frames.netlist, frames.lib
    c, pin, _ = frames.fault_sites[f]
    seen = set()
    stack = [c]
    while stack:
        c = stack.pop()
        if c in seen:
            continue
        seen.add(c)
        cell = netlist.cells[c]
        if frames.role[c] == 'macro':
            return True
        if frames.role[c] == 'flop' and len(seen) > 1:
            continue
        for out in lib[cell.type].outputs:
            net = cell.pins.get(out)
            if net is not None:
                stack.extend(load for load, _ in netlist.loads[net])
    return False


def count_physical(defs, setup, modules):
    """Physical-only cells of the DEF files, each design's count times its instances."""
    patterns = [glob_regex(p) for p in setup['physical_only']]
    per_design = {}
    for path in defs:
        design = None
        with open(path) as handle:
            for line in handle:
                if line.startswith('DESIGN '):
                    design = line.split()[1]
                    break
        counts, names = read_def_components(path)
        per_design[design] = counts
        module = modules.get(design)
        if module is None:
            raise ModelError(f'{path}: design {design} is not in the netlist')
        logical = set(name for name, cell in names.items() if not any(p.match(cell) for p in patterns))
        instances = set(name for _, name, _ in module.instances)
        missing = sorted(logical - instances)
        if missing:
            raise ModelError(f'{path}: {len(missing)} cells are not in the netlist, among them {missing[0]}')
        extra = sorted(instances - logical)
        if extra:
            raise ModelError(f'{path}: {len(extra)} cells of the netlist are not placed, among them {extra[0]}')
    total = {}

    def add(design, factor):
        counts = per_design.get(design)
        if counts is None:
            raise ModelError(f'no DEF for {design}')
        for cell, n in counts.items():
            if any(p.match(cell) for p in patterns):
                total[cell] = total.get(cell, 0) + n * factor
            elif cell in modules:
                add(cell, n * factor)

    if defs:
        add(setup['design'], 1)
    return total


def write_model(frames, collapsed, path):
    functions = frames.functions
    with open(path, 'w') as out:
        out.write(f'functions {len(functions.items)}\n')
        for inputs, table, on, off in functions.items:
            parts = [str(inputs), str(table), str(len(on)), str(len(off))]
            for cube in on + off:
                parts.append(str(len(cube)))
                for i, p in cube:
                    parts.append(f'{i} {p}')
            out.write(' '.join(parts) + '\n')
        out.write(f'faults {len(collapsed)}\n')
        out.write(f'kinds {len(frames.kinds)}\n')
        for kind in frames.kinds:
            out.write(f'kind {kind.name} {len(kind.type)} {kind.sources} {len(kind.strobes)}\n')
            rows = []
            for n, t in enumerate(kind.type):
                if t == 'g':
                    rows.append(f'g {kind.arg[n]} {len(kind.fanin[n])} ' + ' '.join(map(str, kind.fanin[n])))
                else:
                    rows.append(f'{t} {kind.arg[n]}')
            out.write('\n'.join(rows) + '\n')
            out.write(' '.join(map(str, kind.strobes)) + '\n')
        rows = []
        for i, f in enumerate(collapsed):
            for k in range(len(frames.kinds)):
                for node, pin, value in frames.injections[f][k]:
                    rows.append(f'{i} {k} {node} {pin} {value}')
        out.write(f'injections {len(rows)}\n' + '\n'.join(rows) + '\nend\n')


def write_patterns(args, frames, chains, patterns, expected):
    netlist = frames.netlist
    lines = [f'# tcf_atpg patterns of {netlist.name}: {" ".join(args.netlist)} with {os.path.basename(args.setup)}, '
             f'seed {args.seed}, {args.threads} threads',
             'format tcf-patterns 1', f'design {netlist.name}', f'inputs {len(netlist.inputs)}']
    lines += [f'i {i} {bit}' for i, (bit, _) in enumerate(netlist.inputs)]
    lines.append(f'outputs {len(netlist.outputs)}')
    lines += [f'o {i} {bit}' for i, (bit, _) in enumerate(netlist.outputs)]
    lines.append(f'flops {len(frames.flops)}')
    lines += [f'f {i} {netlist.cells[c].name} {netlist.cells[c].type}' for i, c in enumerate(frames.flops)]
    lines.append(f'chains {len(chains)}')
    for chain in chains:
        body = ' '.join(f'{flop}:{parity}' for flop, parity in zip(chain['flops'], chain['parity']))
        lines.append(f'c {chain["name"]} {chain["scan_in"]} {chain["scan_out"]} {len(chain["flops"])} '
                     f'{chain["out_parity"]} {body}')
    lines.append(f'patterns {len(patterns)}')
    outputs = len(netlist.outputs)
    flops = len(frames.flops)
    for p, (kind_name, src) in enumerate(patterns):
        kind = frames.kinds[KIND_NAMES.index(kind_name)]
        pi = []
        for i, (bit, _) in enumerate(netlist.inputs):
            value = kind.port_value[i]
            pi.append(str(value) if value is not None else src[kind.arg[kind.port_node[bit]]])
        free = kind.sources - flops - len(kind.pulse_node)
        lines.append(f'p {p} {kind_name}')
        lines.append('pi ' + ''.join(pi))
        if kind_name == 'reset':
            pulse = list(pi)
            for i, (bit, net) in enumerate(netlist.inputs):
                if net in kind.pulse_node:
                    pulse[i] = src[kind.arg[kind.pulse_node[net]]]
            lines.append('pulse ' + ''.join(pulse))
        lines.append('load ' + src[free:free + flops])
        lines.append('po ' + expected[p][:outputs])
        lines.append('unload ' + expected[p][outputs:])
        lines.append('end')
    with open(os.path.join(args.out, f'{args.level}.patterns'), 'w') as out:
        out.write('\n'.join(lines) + '\n')


def fault_site(frames, f):
    c, pin, value = frames.fault_sites[f]
    return f'{frames.netlist.cells[c].name}/{pin}', f'sa{value}'


def write_faults(args, frames, collapsed, fault_class, first, units):
    netlist = frames.netlist
    lines = [f'# tcf_atpg fault list of {netlist.name}: {" ".join(args.netlist)} with {os.path.basename(args.setup)}, '
             f'seed {args.seed}, {args.threads} threads', 'format tcf-faults 1', f'design {netlist.name}',
             f'faults {len(collapsed)}']
    for i, f in enumerate(collapsed):
        site, stuck = fault_site(frames, f)
        cls = fault_class[f]
        pattern = str(first[f]) if cls == 'DT' else '-'
        lines.append(f'{i} {site} {stuck} {cls} {pattern} {units[frames.fault_sites[f][0]]} {frames.weight[f]}')
    with open(os.path.join(args.out, f'{args.level}.faults'), 'w') as out:
        out.write('\n'.join(lines) + '\n')


def summary(log, args, frames, cell_counts, physical, collapsed, fault_class, patterns, units, seed, au_cause):
    log.line('')
    log.line('Summary')
    log.line(f'cells read: {sum(cell_counts.values())}')
    roles = {}
    for c, role in enumerate(frames.role):
        if role == 'logic' and c in frames.clock_cell_set:
            role = 'clock buffer'
        roles[role] = roles.get(role, 0) + 1
    names = {'flop': 'scan flops', 'clock_gate': 'clock gates', 'clock buffer': 'clock buffers and inverters',
             'logic': 'logic and tie cells', 'macro': 'X-source macros', 'physical': 'physical-only, left out'}
    for role in ('flop', 'clock_gate', 'clock buffer', 'logic', 'macro', 'physical'):
        log.line(f'  {names[role]} {roles.get(role, 0)}')
    log.line('cells read by type')
    for name in sorted(cell_counts):
        log.line(f'  {name} {cell_counts[name]}')
    log.line(f'physical-only cells counted from the DEF and left out: {sum(physical.values())}')
    for name in sorted(physical):
        log.line(f'  {name} {physical[name]}')
    total_weight = sum(frames.weight[f] for f in collapsed)
    log.line(f'faults: {total_weight} uncollapsed, {len(collapsed)} collapsed')
    counts = {c: 0 for c in CLASSES}
    weights = {c: 0 for c in CLASSES}
    for f in collapsed:
        counts[fault_class[f]] += 1
        weights[fault_class[f]] += frames.weight[f]
    log.line('class collapsed uncollapsed')
    for c in CLASSES:
        log.line(f'  {c} {counts[c]} {weights[c]}')

    def coverage(table, total):
        testable = total - table['UU'] - table['TI'] - table['BL'] - table['RE']
        return 100.0 * table['DT'] / testable if testable else 0.0, 100.0 * table['DT'] / total if total else 0.0

    causes = {'sram_input': 'seen only through an SRAM', 'sram_output': 'needs SRAM read data',
              'held_input': 'needs an input the test conditions hold'}
    for cause, text in causes.items():
        log.line(f'  AU {text}: {sum(1 for f in collapsed if fault_class[f] == "AU" and au_cause.get(f) == cause)}')
    log.line(f'  ND changing the shift, no shift pattern found: '
             f'{sum(1 for f in collapsed if fault_class[f] == "ND" and au_cause.get(f) == "shift")}')
    log.line('collapsed faults by unit: ' + ' '.join(CLASSES))
    by_unit = {}
    for f in collapsed:
        row = by_unit.setdefault(units[frames.fault_sites[f][0]], {c: 0 for c in CLASSES})
        row[fault_class[f]] += 1
    for unit in sorted(by_unit):
        log.line(f'  {unit} ' + ' '.join(str(by_unit[unit][c]) for c in CLASSES))
    tc, fc = coverage(counts, len(collapsed))
    tcw, fcw = coverage(weights, total_weight)
    log.line(f'test coverage: {tc:.2f}% collapsed, {tcw:.2f}% uncollapsed')
    log.line(f'fault coverage: {fc:.2f}% collapsed, {fcw:.2f}% uncollapsed')
    by_kind = {k: 0 for k in KIND_NAMES}
    for kind_name, _ in patterns:
        by_kind[kind_name] += 1
    log.line(f'patterns: {len(patterns)} ({", ".join(f"{by_kind[k]} {k}" for k in ("shift", "capture", "reset"))})')
    log.line(f'seed {seed}, {args.threads} threads')
    log.line(f'run time: {time.time() - log.start:.1f} s')


if __name__ == '__main__':
    main()
