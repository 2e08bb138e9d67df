# Small cases of the test generator, each with a planted variant that must fail
import argparse
import filecmp
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROGRAM = os.path.join(os.path.dirname(HERE), 'tcf_atpg.py')


class CaseFailure(Exception):
    pass


def run_program(args, name, netlist, seed=1, threads=2):
    out = os.path.join(args.out, name)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(HERE, netlist)) as handle:
        design = re.search(r'^module (\w+)', handle.read(), re.M).group(1)
    command = [sys.executable, PROGRAM, '--level', design, '--design', design,
               '--setup', os.path.join(HERE, 'case.toml'), '--netlist', os.path.join(HERE, netlist),
               '--out', out, '--simulator', args.simulator, '--threads', str(threads), '--seed', str(seed)]
    for lib in args.liberty:
        command += ['--liberty', lib]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, out, design


def read_faults(path):
    faults = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if not line.startswith('#')]
    if lines[0] != ['format', 'tcf-faults', '1']:
        raise CaseFailure(f'{path}: no fault list header')
    count = int(lines[2][1])
    for fields in lines[3:]:
        if len(fields) != 7:
            raise CaseFailure(f'{path}: bad line {" ".join(fields)}')
        faults[(fields[1], fields[2])] = (fields[3], fields[4])
    if len(faults) != count:
        raise CaseFailure(f'{path}: {len(faults)} faults for {count}')
    return faults


def read_patterns(path):
    patterns = []
    header = {}
    with open(path) as handle:
        lines = [line.rstrip('\n') for line in handle if not line.startswith('#')]
    inputs = []
    for line in lines:
        fields = line.split(' ')
        if fields[0] == 'i':
            inputs.append(fields[2])
        elif fields[0] == 'p':
            patterns.append({'kind': fields[2]})
        elif fields[0] in ('pi', 'pulse', 'load', 'po', 'unload'):
            patterns[-1][fields[0]] = fields[1] if len(fields) > 1 else ''
        elif fields[0] in ('design', 'inputs', 'outputs', 'flops', 'chains', 'patterns'):
            header[fields[0]] = fields[1]
    if len(patterns) != int(header['patterns']):
        raise CaseFailure(f'{path}: {len(patterns)} patterns for {header["patterns"]}')
    return inputs, patterns


def expect_classes(args, out, design, expected_name):
    faults = read_faults(os.path.join(out, f'{design}.faults'))
    expected = {}
    with open(os.path.join(HERE, expected_name)) as handle:
        for line in handle:
            if line.strip() and not line.startswith('#'):
                site, stuck, cls = line.split()
                expected[(site, stuck)] = cls
    got = {key: cls for key, (cls, _) in faults.items()}
    if got != expected:
        differ = sorted(set(got) ^ set(expected)) + sorted(k for k in got if k in expected and got[k] != expected[k])
        raise CaseFailure('classes differ: ' + ', '.join(f'{s} {t} {got.get((s, t))}/{expected.get((s, t))}'
                                                         for s, t in differ[:6]))
    return faults


def check_redundant(args, name, netlist):
    status, out, design = run_program(args, name, netlist)
    if status:
        raise CaseFailure(f'exit {status}')
    expect_classes(args, out, design, 'consensus.expected')


def check_gated(args, name, netlist):
    status, out, design = run_program(args, name, netlist)
    if status:
        raise CaseFailure(f'exit {status}')
    faults = expect_classes(args, out, design, 'gated.expected')
    inputs, patterns = read_patterns(os.path.join(out, f'{design}.patterns'))
    en = inputs.index('en')
    held = [p for p in patterns if p['kind'] == 'capture' and p['pi'][en] == '0']
    if not held:
        raise CaseFailure('no capture pattern with the enable low')
    for p in held:
        if p['unload'] != p['load']:
            raise CaseFailure(f'flop does not hold with the enable low: load {p["load"]} unload {p["unload"]}')
    for site in ('u_en/A', 'u_en/X', 'u_gate/GATE'):
        for stuck in ('sa0', 'sa1'):
            if (site, stuck) in faults and faults[(site, stuck)][0] != 'DT':
                raise CaseFailure(f'{site} {stuck} is {faults[(site, stuck)][0]}')


def check_xsource(args, name, netlist):
    status, out, design = run_program(args, name, netlist)
    if status:
        raise CaseFailure(f'exit {status}')
    faults = expect_classes(args, out, design, 'xsource.expected')
    if faults.get(('u_wbuf/A', 'sa0'), ('',))[0] != 'AU':
        raise CaseFailure('write data fault is not AU')
    _, patterns = read_patterns(os.path.join(out, f'{design}.patterns'))
    if not any('X' in p['po'] for p in patterns):
        raise CaseFailure('no masked output')


def check_reset(args, name, netlist):
    status, out, design = run_program(args, name, netlist)
    if status:
        raise CaseFailure(f'exit {status}')
    faults = read_faults(os.path.join(out, f'{design}.faults'))
    _, patterns = read_patterns(os.path.join(out, f'{design}.patterns'))
    cls, first = faults.get(('state$_DFF_PN0_/RESET_B', 'sa1'), ('missing', '-'))
    if cls != 'DT' or patterns[int(first)]['kind'] != 'reset':
        raise CaseFailure(f'RESET_B sa1 is {cls} by pattern {first}')
    expect_classes(args, out, design, 'reset.expected')


def replay(args, out, design, netlist, patterns=None):
    command = [sys.executable, os.path.join(os.path.dirname(HERE), 'replay.py'), '--design', design,
               '--setup', os.path.join(HERE, 'case.toml'), '--netlist', os.path.join(HERE, netlist),
               '--patterns', patterns or os.path.join(out, f'{design}.patterns'), '--count', '1000']
    for lib in args.liberty:
        command += ['--liberty', lib]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise CaseFailure('replay: ' + (result.stdout.strip().splitlines() or ['no output'])[-1])


def check_replay(planted):
    def check(args, name, netlist):
        status, out, design = run_program(args, name, netlist)
        if status:
            raise CaseFailure(f'exit {status}')
        path = os.path.join(out, f'{design}.patterns')
        if planted:
            with open(path) as handle:
                lines = handle.read().split('\n')
            index = max(i for i, line in enumerate(lines) if line.startswith('unload '))
            bit = lines[index][-1]
            lines[index] = lines[index][:-1] + ('0' if bit == '1' else '1')
            path = os.path.join(out, 'planted.patterns')
            with open(path, 'w') as handle:
                handle.write('\n'.join(lines))
        replay(args, out, design, netlist, path)
    return check


def check_stop(cell):
    def check(args, name, netlist):
        status, out, design = run_program(args, name, netlist)
        with open(os.path.join(out, f'{design}.log')) as handle:
            errors = [line for line in handle if line.startswith('ERROR')]
        if status == 0 or not errors or cell not in errors[0]:
            raise CaseFailure(f'exit {status}, {errors[0].strip() if errors else "no error"}')
    return check


def check_repeat(seeds):
    def check(args, name, netlist):
        outs = []
        for i, seed in enumerate(seeds):
            status, out, design = run_program(args, f'{name}{i}', netlist, seed=seed)
            if status:
                raise CaseFailure(f'exit {status}')
            outs.append((out, design))
        for suffix in ('patterns', 'faults'):
            a, b = (os.path.join(out, f'{design}.{suffix}') for out, design in outs)
            if not filecmp.cmp(a, b, shallow=False):
                raise CaseFailure(f'{suffix} differ between runs')
    return check


CASES = [
    ('redundant', 'consensus.v', check_redundant, False),
    ('redundant_planted', 'majority.v', check_redundant, True),
    ('gated', 'gated.v', check_gated, False),
    ('gated_planted', 'ungated.v', check_gated, True),
    ('xsource', 'xsource.v', check_xsource, False),
    ('xsource_planted', 'xport.v', check_xsource, True),
    ('reset', 'reset.v', check_reset, False),
    ('reset_planted', 'noreset.v', check_reset, True),
    ('replay', 'gated.v', check_replay(False), False),
    ('replay_planted', 'gated.v', check_replay(True), True),
    ('replay_reset', 'reset.v', check_replay(False), False),
    ('replay_xsource', 'xsource.v', check_replay(False), False),
    ('unknown', 'unknown.v', check_stop('u_foo'), False),
    ('unknown_planted', 'known.v', check_stop('u_foo'), True),
    ('loop', 'loop.v', check_stop('u_first'), False),
    ('loop_planted', 'noloop.v', check_stop('u_first'), True),
    ('two_drivers', 'drivers.v', check_stop('u_one'), False),
    ('two_drivers_planted', 'known.v', check_stop('u_one'), True),
    ('undriven', 'undriven.v', check_stop('u_nand'), False),
    ('undriven_planted', 'known.v', check_stop('u_nand'), True),
    ('clock_logic', 'clocklogic.v', check_stop('u_clock_nand'), False),
    ('clock_logic_planted', 'gated.v', check_stop('u_clock_nand'), True),
    ('repeat', 'consensus.v', check_repeat([1, 1]), False),
    ('repeat_planted', 'consensus.v', check_repeat([1, 2]), True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--simulator', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    failed = 0
    for name, netlist, check, must_fail in CASES:
        try:
            check(args, name, netlist)
            error = None
        except (CaseFailure, OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as problem:
            error = str(problem) or type(problem).__name__
        if must_fail:
            if error is None:
                print(f'FAIL {name}: the planted case passed')
                failed += 1
            else:
                print(f'PASS {name} (fails as planted: {error})')
        elif error is None:
            print(f'PASS {name}')
        else:
            print(f'FAIL {name}: {error}')
            failed += 1
    print('FAIL atpg-tests' if failed else 'PASS atpg-tests')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
