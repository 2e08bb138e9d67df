#!/usr/bin/env python3
"""Read-back of a STIL test program against the pattern file it was written from."""

import argparse
import operator
import re
import sys

from tcf_patterns import FormatError, read_patterns

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expr>'[^']*')
  | (?P<repeat>\\r\d+)
  | (?P<word>[A-Za-z0-9_#.]+)
  | (?P<punct>[{};:=!])
""", re.S | re.X)

INPUT_CODES = "01P#"
FLIP = str.maketrans("01", "10")
PROCEDURES = {"capture": "capture", "shift": "capture_shift", "reset": "capture_reset"}
DECODE = str.maketrans("LHX", "01X")
OUTPUT_CODES = "LHX#"


class StilError(Exception):
    pass


class Node:
    __slots__ = ("label", "head", "body", "line")

    def __init__(self, label, head, body, line):
        self.label = label
        self.head = head
        self.body = body
        self.line = line

    def keyword(self):
        return self.head[0][1] if self.head else None

    def fail(self, message):
        raise StilError(f"line {self.line}: {message}")


def tokens(text):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise StilError(f"line {line}: cannot parse '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind != "space" and kind != "ann":
            yield kind, value, line
        elif kind == "ann":
            yield kind, value, line
        line += value.count("\n")
        position = match.end()
    if position != len(text):
        raise StilError(f"line {line}: cannot parse '{text[position:position + 20]}'")


def statements(stream, closing):
    """Statements up to a closing brace (or the end of the file at the top)."""
    label = None
    head = []
    line = None
    for kind, value, number in stream:
        if line is None:
            line = number
        if kind == "ann" and not head and label is None:
            yield Node(None, [(kind, value)], None, number)
            line = None
        elif kind == "punct" and value == ":" and len(head) == 1 and head[0][0] == "string" and label is None:
            label = head[0][1][1:-1]
            head = []
        elif kind == "punct" and value == ";":
            yield Node(label, head, None, line)
            label, head, line = None, [], None
        elif kind == "punct" and value == "{":
            yield Node(label, head, list(statements(stream, True)), line)
            label, head, line = None, [], None
        elif kind == "punct" and value == "}":
            if head or label is not None or not closing:
                raise StilError(f"line {number}: unexpected '}}'")
            return
        else:
            head.append((kind, value))
    if closing or head or label is not None:
        raise StilError("file ends inside a block or statement")


def name_of(node, item):
    kind, value = item
    if kind == "string":
        return value[1:-1]
    if kind == "word":
        return value
    node.fail(f"a name was expected, found {value}")


def data_of(node, items):
    parts = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if kind == "repeat":
            if position + 1 >= len(items) or items[position + 1][0] != "word":
                node.fail("a repeat count without data")
            parts.append(items[position + 1][1] * int(value[2:]))
            position += 2
        elif kind == "word":
            parts.append(value)
            position += 1
        else:
            node.fail(f"unexpected {value} in vector data")
    return "".join(parts)


def picker(indices):
    if len(indices) == 1:
        return lambda text: text[indices[0]]
    getter = operator.itemgetter(*indices)
    return lambda text: "".join(getter(text))


def nanoseconds(node, item):
    match = re.fullmatch(r"'(\d+)ns'", item[1]) if item[0] == "expr" else None
    if not match:
        node.fail(f"a time in ns was expected, found {item[1]}")
    return int(match.group(1))


def statement_list(node, expected):
    if node.body is None:
        node.fail(f"{node.keyword()} needs a block")
    for child in node.body:
        if child.head and child.head[0][0] == "ann":
            continue
        if expected and child.keyword() not in expected:
            child.fail(f"unexpected statement {child.keyword()} in {node.keyword()}")
        yield child


class Program:
    """The parts of a STIL file that the writer emits, read strictly."""

    def __init__(self, path, with_patterns=True):
        with open(path) as handle:
            text = handle.read()
        self.signals = {}
        self.inputs = []
        self.outputs = []
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.periods = {}
        self.sources = []
        self.procedures = {}
        self.macros = {}
        self.pattern = None
        self.pattern_name = None
        self.burst = None
        self.burst_name = None
        self.exec_burst = None

        stream = tokens(text)
        top = statements(stream, False)
        first = next(top, None)
        if first is None or [item[1] for item in first.head] != ["STIL", "1.0"] or first.body is not None:
            raise StilError("the file does not begin with 'STIL 1.0;'")
        for node in top:
            keyword = node.keyword()
            if node.head[0][0] == "ann":
                continue
            handler = {
                "Header": self.header, "Signals": self.read_signals, "SignalGroups": self.read_groups,
                "ScanStructures": self.read_scan, "Timing": self.read_timing,
                "PatternBurst": self.read_burst, "PatternExec": self.read_exec,
                "Procedures": self.read_procedures, "MacroDefs": self.read_macros,
                "Pattern": self.read_pattern,
            }.get(keyword)
            if handler is None:
                node.fail(f"unexpected block {keyword}")
            if keyword == "Pattern" and not with_patterns:
                break
            handler(node)

        for needed, value in (("Signals", self.signals), ("ScanStructures", self.chains), ("Timing", self.tables),
                              ("Procedures", self.procedures), ("MacroDefs", self.macros)):
            if not value:
                raise StilError(f"no {needed} block")
        if with_patterns and self.pattern is None:
            raise StilError("no Pattern block")
        if with_patterns and (self.burst != self.pattern_name or self.exec_burst != self.burst_name):
            raise StilError("PatternBurst and PatternExec do not name the Pattern block")

    def header(self, node):
        for item in statement_list(node, ("Title", "Source")):
            if len(item.head) != 2 or item.head[1][0] != "string":
                item.fail(f"{item.keyword()} takes one string")
            if item.keyword() == "Source":
                self.sources.append(item.head[1][1][1:-1])

    def read_signals(self, node):
        for child in statement_list(node, None):
            if len(child.head) != 2 or child.head[1][1] not in ("In", "Out"):
                child.fail("a signal is '<name> In|Out'")
            name = name_of(child, child.head[0])
            if name in self.signals:
                child.fail(f"signal {name} declared twice")
            direction = child.head[1][1]
            scan = None
            if child.body is not None:
                attributes = [grand.keyword() for grand in statement_list(child, ("ScanIn", "ScanOut"))]
                if attributes != [{"In": "ScanIn", "Out": "ScanOut"}[direction]]:
                    child.fail("a scan attribute that does not fit the direction")
                scan = attributes[0]
            self.signals[name] = (direction, scan)
            (self.inputs if direction == "In" else self.outputs).append(name)

    def read_groups(self, node):
        for child in statement_list(node, None):
            if len(child.head) != 3 or child.head[1][1] != "=" or child.head[2][0] != "expr":
                child.fail("a group is '<name> = '<signals>''")
            name = name_of(child, child.head[0])
            members = []
            for term in child.head[2][1][1:-1].split("+"):
                term = term.strip()
                if not re.fullmatch(r'"[^"]+"', term) or term[1:-1] not in self.signals:
                    child.fail(f"group {name}: unknown signal {term}")
                members.append(term[1:-1])
            if name in self.groups or name in self.signals or len(set(members)) != len(members):
                child.fail(f"group {name} is declared twice or repeats a signal")
            self.groups[name] = members

    def read_scan(self, node):
        for child in statement_list(node, ("ScanChain",)):
            if len(child.head) != 2:
                child.fail("ScanChain needs a name")
            chain = {"name": name_of(child, child.head[1])}
            for item in statement_list(child, ("ScanLength", "ScanIn", "ScanOut", "ScanInversion",
                                               "ScanMasterClock", "ScanCells")):
                keyword = item.keyword()
                if keyword in chain:
                    item.fail(f"{keyword} given twice")
                if keyword == "ScanCells":
                    cells = []
                    inverted = 0
                    for kind, value in item.head[1:]:
                        if kind == "punct" and value == "!":
                            inverted ^= 1
                        elif kind == "string":
                            cells.append((value[1:-1], inverted))
                        else:
                            item.fail(f"unexpected {value} in ScanCells")
                    chain[keyword] = cells
                    continue
                if len(item.head) != 2:
                    item.fail(f"{keyword} takes one value")
                value = name_of(item, item.head[1])
                if keyword in ("ScanLength", "ScanInversion"):
                    if not value.isdigit():
                        item.fail(f"{keyword} must be a number")
                    value = int(value)
                chain[keyword] = value
            missing = [key for key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion",
                                       "ScanMasterClock", "ScanCells") if key not in chain]
            if missing:
                child.fail(f"chain {chain['name']} lacks {', '.join(missing)}")
            if chain["ScanLength"] != len(chain["ScanCells"]) or chain["ScanInversion"] not in (0, 1):
                child.fail(f"chain {chain['name']}: ScanLength or ScanInversion does not fit its cells")
            if self.signals.get(chain["ScanIn"]) != ("In", "ScanIn") or \
               self.signals.get(chain["ScanOut"]) != ("Out", "ScanOut"):
                child.fail(f"chain {chain['name']}: its scan pins are not declared as such")
            if chain["ScanMasterClock"] != "clk":
                child.fail(f"chain {chain['name']}: the scan clock is not clk")
            self.chains.append(chain)

    def read_timing(self, node):
        for child in statement_list(node, ("WaveformTable",)):
            name = name_of(child, child.head[1]) if len(child.head) == 2 else child.fail("WaveformTable needs a name")
            period = None
            waves = {}
            for item in statement_list(child, ("Period", "Waveforms")):
                if item.keyword() == "Period":
                    period = nanoseconds(item, item.head[1]) if len(item.head) == 2 else item.fail("bad Period")
                    continue
                for wave in statement_list(item, None):
                    reference = name_of(wave, wave.head[0])
                    signals = self.groups.get(reference, [reference] if reference in self.signals else None)
                    if signals is None or len(wave.head) != 1 or wave.body is None or len(wave.body) != 1:
                        wave.fail(f"a waveform is '<signal or group> {{ <code> {{ events }} }}' ({reference})")
                    code_node = wave.body[0]
                    if len(code_node.head) != 1 or code_node.head[0][0] != "word" or len(code_node.head[0][1]) != 1:
                        code_node.fail("one waveform code per waveform")
                    events = []
                    for event in statement_list(code_node, None):
                        if len(event.head) != 2 or event.head[1][1] not in "DUXLH" or len(event.head[1][1]) != 1:
                            event.fail("an event is '<time> D|U|X|L|H'")
                        events.append((nanoseconds(event, event.head[0]), event.head[1][1]))
                    for signal in signals:
                        key = (signal, code_node.head[0][1])
                        if key in waves:
                            wave.fail(f"waveform {key[1]} of {signal} defined twice")
                        waves[key] = events
            if period is None:
                child.fail(f"WaveformTable {name} has no Period")
            self.check_waves(child, name, period, waves)
            self.tables[name] = waves
            self.periods[name] = period

    def check_waves(self, node, name, period, waves):
        force = strobe = None
        for (signal, code), events in waves.items():
            times = [time for time, _ in events]
            if times != sorted(times) or times[-1] >= period:
                node.fail(f"{name}: events of {signal} {code} out of order or beyond the period")
            direction = self.signals[signal][0]
            shape = "".join(event for _, event in events)
            if direction == "In" and code in "01":
                if shape != "DU"[int(code)]:
                    node.fail(f"{name}: {signal} {code} is not a single force")
                force = events[0][0] if force is None else force
                if events[0][0] != force:
                    node.fail(f"{name}: inputs forced at different times")
            elif direction == "In" and code == "P":
                if signal != "clk" or shape != "DUD" or events[0][0] != 0:
                    node.fail(f"{name}: a pulse other than clk's return-to-zero pulse")
                rise, fall = events[1][0], events[2][0]
            elif direction == "Out" and code in "LH":
                if shape != "X" + code or events[0][0] != 0:
                    node.fail(f"{name}: {signal} {code} is not a strobe")
                strobe = events[1][0] if strobe is None else strobe
                if events[1][0] != strobe:
                    node.fail(f"{name}: outputs strobed at different times")
            elif direction == "Out" and code == "X":
                if shape != "X":
                    node.fail(f"{name}: {signal} X is not a mask")
            else:
                node.fail(f"{name}: waveform {code} does not fit {signal}")
        missing = [(signal, code) for signal, (direction, _) in self.signals.items()
                   for code in ("01" if direction == "In" else "LHX") if (signal, code) not in waves]
        if missing or ("clk", "P") not in waves:
            node.fail(f"{name}: waveforms missing, such as {missing[:3] or 'clk P'}")
        if not force < strobe < rise < fall:
            node.fail(f"{name}: force {force}, strobe {strobe}, clk rise {rise}, fall {fall} ns are out of order")

    def read_burst(self, node):
        lists = list(statement_list(node, ("PatList",)))
        entries = [list(statement_list(item, None)) for item in lists]
        if len(node.head) != 2 or len(entries) != 1 or len(entries[0]) != 1 or len(entries[0][0].head) != 1:
            node.fail("PatternBurst must list one Pattern block")
        self.burst_name = name_of(node, node.head[1])

        self.burst = name_of(node, entries[0][0].head[0])

    def read_exec(self, node):
        items = list(statement_list(node, ("PatternBurst",)))
        if len(items) != 1 or len(items[0].head) != 2:
            node.fail("PatternExec must name one PatternBurst")
        self.exec_burst = name_of(items[0], items[0].head[1])

    def read_procedures(self, node):
        for child in statement_list(node, None):
            self.procedures[name_of(child, child.head[0])] = child

    def read_macros(self, node):
        for child in statement_list(node, None):
            self.macros[name_of(child, child.head[0])] = child

    def read_pattern(self, node):
        if len(node.head) != 2:
            node.fail("Pattern needs a name")
        self.pattern_name = name_of(node, node.head[1])
        self.pattern = node

    def members(self, node, item):
        name = name_of(node, item)
        if name in self.groups:
            return name, self.groups[name]
        if name in self.signals:
            return name, [name]
        node.fail(f"unknown signal or group {name}")

    def shift_cycles(self):
        return max(chain["ScanLength"] for chain in self.chains)

    def cycles(self, block):
        """Vectors of a procedure or macro, its Shift counted as the longest chain."""
        count = 0
        for item in statement_list(block, ("W", "C", "V", "Shift")):
            if item.keyword() == "V":
                count += 1
            elif item.keyword() == "Shift":
                count += self.shift_cycles()
        return count


class Runner:
    """Vectors of the Pattern block, with procedures and macros expanded."""

    def __init__(self, program):
        self.program = program
        self.state = {}
        self.table = None
        self.call = None
        self.records = []

    def assignments(self, node, parameters):
        """Signal values of a C or V block; '#' takes the next character of the parameter."""
        values = {}
        shifted = {}
        for item in statement_list(node, None):
            if len(item.head) < 3 or item.head[1] != ("punct", "="):
                item.fail("an assignment is '<signal or group> = <data>'")
            group, members = self.program.members(item, item.head[0])
            data = data_of(item, item.head[2:])
            if len(data) != len(members):
                item.fail(f"{group} has {len(members)} signals, the data {len(data)} characters")
            for signal, code in zip(members, data):
                allowed = INPUT_CODES if self.program.signals[signal][0] == "In" else OUTPUT_CODES
                if code not in allowed or (code == "P" and signal != "clk"):
                    item.fail(f"code {code} does not fit {signal}")
                if code == "#":
                    key = signal if signal in parameters else group
                    if key not in parameters:
                        item.fail(f"no parameter for {signal}")
                    shifted[signal] = key
                else:
                    values[signal] = code
        return values, shifted

    def run(self, block, parameters):
        cursor = {key: 0 for key in parameters}
        for item in statement_list(block, ("W", "C", "V", "Shift")):
            keyword = item.keyword()
            if keyword == "W":
                if len(item.head) != 2 or name_of(item, item.head[1]) not in self.program.tables:
                    item.fail("W names no WaveformTable")
                self.table = name_of(item, item.head[1])
            elif keyword == "C":
                values, shifted = self.assignments(item, parameters)
                if shifted:
                    item.fail("'#' in a C block")
                self.state.update(values)
            elif keyword == "V":
                values, shifted = self.assignments(item, parameters)
                for signal, key in shifted.items():
                    if cursor[key] >= len(parameters[key]):
                        item.fail(f"parameter {key} runs out")
                    values[signal] = parameters[key][cursor[key]]
                    cursor[key] += 1
                self.state.update(values)
                self.vector(item, self.state, None)
            else:
                vectors = list(statement_list(item, ("V",)))
                if len(vectors) != 1:
                    item.fail("a Shift block holds one V")
                values, shifted = self.assignments(vectors[0], parameters)
                columns = {}
                for signal, key in shifted.items():
                    if key != signal:
                        item.fail(f"shift data of {signal} must be its own parameter")
                    columns[signal] = parameters[key][cursor[key]:]
                    cursor[key] = len(parameters[key])
                lengths = {len(column) for column in columns.values()}
                if len(lengths) != 1 or 0 in lengths:
                    item.fail("shift data of unequal or no length")
                self.state.update(values)
                self.vector(item, self.state, columns)
        for key, used in cursor.items():
            if used != len(parameters[key]):
                block.fail(f"parameter {key} has {len(parameters[key]) - used} unused characters")

    def vector(self, node, state, columns):
        if self.table is None:
            node.fail("a vector before any W")
        waves = self.program.tables[self.table]
        unset = [signal for signal in self.program.signals if signal not in state]
        if unset:
            node.fail(f"signals without a value: {', '.join(unset[:5])}")
        for signal, code in state.items():
            if columns is not None and signal in columns:
                codes = set(columns[signal])
                allowed = INPUT_CODES[:2] if self.program.signals[signal][0] == "In" else OUTPUT_CODES[:3]
                if codes - set(allowed):
                    node.fail(f"shift data of {signal} hold codes other than {allowed}")
            elif (signal, code) not in waves:
                node.fail(f"{self.table} defines no waveform {code} for {signal}")
        self.records.append((node.line, dict(state), columns, self.call))

    def run_pattern(self):
        labels = []
        for item in statement_list(self.program.pattern, ("W", "Macro", "Call")):
            keyword = item.keyword()
            if keyword == "W":
                self.run_statement_w(item)
                continue
            if len(item.head) != 2:
                item.fail(f"{keyword} needs a name")
            name = name_of(item, item.head[1])
            block = (self.program.macros if keyword == "Macro" else self.program.procedures).get(name)
            if block is None:
                item.fail(f"no {keyword} named {name}")
            parameters = {}
            for parameter in (item.body or []):
                if parameter.head and parameter.head[0][0] == "ann":
                    continue
                if len(parameter.head) < 3 or parameter.head[1] != ("punct", "="):
                    parameter.fail("a parameter is '<signal or group> = <data>'")
                key, _ = self.program.members(parameter, parameter.head[0])
                if key in parameters:
                    parameter.fail(f"parameter {key} given twice")
                parameters[key] = data_of(parameter, parameter.head[2:])
            if keyword == "Call":
                self.state = {}
            start = len(self.records)
            saved_table = self.table
            self.call = name
            self.run(block, parameters)
            if keyword == "Call":
                self.table = saved_table
            labels.append((item.label, name, start, len(self.records)))
        return labels

    def run_statement_w(self, item):
        if len(item.head) != 2 or name_of(item, item.head[1]) not in self.program.tables:
            item.fail("W names no WaveformTable")
        self.table = name_of(item, item.head[1])


def decode(program, data, records, labels):
    """Patterns of the STIL vectors, in the pattern file's terms."""
    inputs, outputs = data.inputs, data.outputs
    scan_ins = {chain["ScanIn"] for chain in program.chains}
    scan_outs = {chain["ScanOut"] for chain in program.chains}
    longest = program.shift_cycles()
    position = {name: index for index, name in enumerate(data.flops)}
    shift_fixed = {"clk": "P", "scan_en": "1", "test_mode": "1", "rst_n": "1", "cfg_rst_n": "1", "rail_good": "1"}
    resets = {"rst_n", "cfg_rst_n"}

    def fail(line, message):
        raise StilError(f"line {line}: {message}")

    # Cell order of every chain, and the flops' places in it
    pickers = []
    places = {}
    for chain in program.chains:
        cells = chain["ScanCells"]
        length = len(cells)
        inversion = chain["ScanInversion"]
        for place, (cell, _) in enumerate(cells):
            if cell not in position:
                raise StilError(f"chain {chain['name']}: cell {cell} is no flop of the pattern file")
            if cell in places:
                raise StilError(f"chain {chain['name']}: cell {cell} is in two chains")
            places[cell] = len(places)
        pickers.append((picker([place + length * inverted for place, (_, inverted) in enumerate(cells)]),
                        picker([place + length * (inverted ^ inversion) for place, (_, inverted) in enumerate(cells)])))
    if len(places) != len(data.flops):
        raise StilError(f"{len(data.flops) - len(places)} flops are in no chain of the STIL")
    scatter = picker([places[name] for name in data.flops])

    # Setup
    if not records or records[0][2] is not None:
        raise StilError("the Pattern block does not begin with the setup vector")
    line, state, _, _ = records[0]
    for signal, value in (("test_mode", "1"), ("rst_n", "1"), ("cfg_rst_n", "1"), ("clk", "0")):
        if signal in state and state[signal] != value:
            fail(line, f"setup holds {signal} at {state[signal]}")
    if any(state[name] != "X" for name in outputs):
        fail(line, "setup strobes an output")

    # Loads and captures
    segments = []
    for line, state, columns, call in records[1:]:
        if columns is not None:
            segments.append((line, state, columns, []))
        elif not segments:
            fail(line, "a capture vector before the first load")
        else:
            segments[-1][3].append((line, state, call))

    patterns = []
    for number, (line, state, columns, captures) in enumerate(segments):
        if set(columns) != scan_ins | scan_outs:
            fail(line, "the shift does not drive every scan-in and strobe every scan-out")
        if {len(column) for column in columns.values()} != {longest}:
            fail(line, f"the shift is not {longest} cycles long")
        for signal in inputs:
            if signal in scan_ins:
                continue
            if state[signal] != shift_fixed.get(signal, "0"):
                fail(line, f"{signal} is {state[signal]} in the shift")
        if any(state[signal] != "X" for signal in outputs if signal not in scan_outs):
            fail(line, "an output other than a scan-out is strobed in the shift")

        load_parts = []
        unload_parts = []
        for chain, (load_pick, unload_pick) in zip(program.chains, pickers):
            length = len(chain["ScanCells"])
            scan_in = columns[chain["ScanIn"]][longest - length:][::-1]
            scan_out = columns[chain["ScanOut"]]
            if scan_out[length:].strip("X"):
                fail(line, f"chain {chain['name']}: strobes beyond its length")
            scan_out = scan_out[:length][::-1].translate(DECODE)
            load_parts.append(load_pick(scan_in + scan_in.translate(FLIP)))
            unload_parts.append(unload_pick(scan_out + scan_out.translate(FLIP)))
        load = scatter("".join(load_parts))
        unload = scatter("".join(unload_parts))
        expected = unload
        if number == 0:
            if expected.strip("X"):
                fail(line, "the first load strobes data")
        else:
            patterns[-1]["unload"] = expected
        if number == len(segments) - 1:
            if captures:
                fail(captures[0][0], "vectors after the last unload")
            break

        if not captures:
            fail(line, "a load without a capture")
        first_line, first, call = captures[0]
        pi = "".join(first[name] for name in inputs)
        if pi.strip("01") or first["clk"] != "0":
            fail(first_line, "the capture's first vector does not force every input to 0 or 1 with clk at 0")
        po = "".join(first[name] for name in outputs).translate(str.maketrans("LHX", "01X"))
        if any(vector_call != call for _, _, vector_call in captures):
            fail(first_line, "a capture spans more than one procedure")
        later = [(vector_line, vector, [name for name in inputs if vector[name] != first[name]])
                 for vector_line, vector, _ in captures[1:]]
        for vector_line, vector, _ in later:
            if any(vector[name] != "X" for name in outputs):
                fail(vector_line, "an output is strobed after the capture's first vector")
        pulse = None
        if len(later) == 1 and later[0][2] == ["clk"] and later[0][1]["clk"] == "P":
            kind = "shift" if first["scan_en"] == "1" else "capture"
        elif len(later) == 2 and later[0][2] and set(later[0][2]) <= resets and not later[1][2] \
                and all(later[0][1][name] == "0" for name in later[0][2]):
            kind = "reset"
            pulse = "".join(later[0][1][name] for name in inputs)
        else:
            fail(first_line, "the capture is neither a clk pulse nor a reset pulse")
        if call != PROCEDURES[kind]:
            fail(first_line, f"a {kind} pattern captured by procedure {call}")
        patterns.append({"kind": kind, "pi": pi, "pulse": pulse, "load": load, "po": po, "line": line})

    # Labels
    calls = [(label, name) for label, name, start, end in labels]
    expected_labels = ["setup"] + [f"pattern {number}" for number in range(len(patterns))] + ["unload"]
    if [label for label, _ in calls if label is not None] != expected_labels:
        raise StilError("the Pattern block's labels are not setup, pattern 0 .. n-1, unload in order")
    return patterns



def write_cycles(path, program, records, labels, pattern_limit):
    """One line a cycle: V with every input and output code, or S with the scan pins' codes of a shift."""
    end = len(records)
    if pattern_limit is not None:
        ends = {label: last for label, _, _, last in labels}
        end = ends.get(f"pattern {pattern_limit}", end)
    scan_ins = [chain["ScanIn"] for chain in program.chains]
    scan_outs = [chain["ScanOut"] for chain in program.chains]
    with open(path, "w") as handle:
        for _, state, columns, _ in records[:end]:
            line = "".join(state[name] for name in program.inputs) + " " + "".join(state[name] for name in program.outputs)
            if columns is None:
                handle.write(f"V {line}\n")
                continue
            handle.write(f"C {line}\n")
            for scan_in, scan_out in zip(zip(*(columns[name] for name in scan_ins)),
                                         zip(*(columns[name] for name in scan_outs))):
                handle.write(f"S {''.join(scan_in)} {''.join(scan_out)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil", help="STIL file written by write_stil.py")
    parser.add_argument("patterns", help="pattern file it was written from")
    parser.add_argument("--cycles", help="file of the program's cycles for a netlist bench, written on a pass")
    parser.add_argument("--cycles-patterns", type=int, help="end the cycles with the unload of this many patterns")
    args = parser.parse_args()

    try:
        data = read_patterns(args.patterns)
    except (FormatError, OSError) as error:
        sys.exit(f"FAIL stil-check: {error}")

    try:
        program = Program(args.stil)
        runner = Runner(program)
        labels = runner.run_pattern()
        decoded = decode(program, data, runner.records, labels)
    except (StilError, OSError) as error:
        sys.exit(f"FAIL stil-check: {args.stil}: {error}")

    problems = []

    # Ports
    if program.inputs != data.inputs or program.outputs != data.outputs:
        problems.append("the STIL's signals are not the pattern file's inputs and outputs in order")
    if program.groups.get("_pi") != data.inputs or program.groups.get("_po") != data.outputs:
        problems.append("groups _pi and _po are not every input and output in order")

    # Chains
    flop_index = {name: index for index, name in enumerate(data.flops)}
    stil_chains = []
    for chain in program.chains:
        cells = tuple((flop_index.get(cell, cell), inverted)
                      for cell, inverted in chain["ScanCells"])
        out_parity = chain["ScanInversion"] ^ chain["ScanCells"][-1][1]
        stil_chains.append((chain["name"], chain["ScanIn"], chain["ScanOut"], chain["ScanLength"], out_parity, cells))
    file_chains = [chain.definition() for chain in data.chains]
    if len(stil_chains) != len(file_chains):
        problems.append(f"{len(stil_chains)} chains in the STIL, {len(file_chains)} in the pattern file")
    for stil_chain, file_chain in zip(stil_chains, file_chains):
        for field, stil_value, file_value in zip(("name", "scan-in", "scan-out", "length", "out parity", "cells"),
                                                 stil_chain, file_chain):
            if stil_value != file_value:
                if field == "cells":
                    place = next((number for number, (a, b) in enumerate(zip(stil_value, file_value)) if a != b),
                                 min(len(stil_value), len(file_value)))
                    problems.append(f"chain {file_chain[0]}: cell order or inversion differs from position {place}")
                else:
                    problems.append(f"chain {file_chain[0]}: {field} {stil_value} in the STIL, {file_value} in the file")

    # Patterns
    if len(decoded) != len(data.patterns):
        problems.append(f"{len(decoded)} patterns in the STIL, {len(data.patterns)} in the pattern file")
    fields = ("kind", "pi", "pulse", "load", "po", "unload")
    compared = 0
    for number, (pattern, original) in enumerate(zip(decoded, data.patterns)):
        for field, value in zip(fields, original):
            got = pattern.get(field)
            compared += len(value) if value else 0
            if got != value:
                if isinstance(value, str) and isinstance(got, str) and len(got) == len(value) and field != "kind":
                    bits = [index for index in range(len(value)) if got[index] != value[index]]
                    problems.append(f"pattern {number}: {field} differs in {len(bits)} bits, first at index {bits[0]}")
                else:
                    problems.append(f"pattern {number}: {field} is {got!r:.40} in the STIL, {value!r:.40} in the file")

    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  ... {len(problems) - 20} more")
        sys.exit(f"FAIL stil-check: {args.stil} does not match {args.patterns} ({len(problems)} differences)")
    if args.cycles:
        write_cycles(args.cycles, program, runner.records, labels, args.cycles_patterns)
    print(f"PASS stil-check: {args.stil}: {len(decoded)} patterns, {len(program.chains)} chains, "
          f"{len(data.flops)} flops, {compared} bits agree with {args.patterns}")


if __name__ == "__main__":
    main()
