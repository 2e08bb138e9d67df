"""Readers of the stuck-at pattern file and fault list, strict on format and test protocol."""

import hashlib

KINDS = ("shift", "capture", "reset")
CLASSES = ("DT", "PT", "UU", "TI", "BL", "RE", "AU", "ND")
RESETS = ("rst_n", "cfg_rst_n")


class FormatError(Exception):
    pass


class Chain:
    def __init__(self, name, scan_in, scan_out, cells, out_parity):
        self.name = name
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.cells = cells
        self.out_parity = out_parity

    def definition(self):
        return (self.name, self.scan_in, self.scan_out, len(self.cells), self.out_parity, tuple(self.cells))


class PatternSet:
    def __init__(self):
        self.generator = None
        self.design = None
        self.inputs = []
        self.outputs = []
        self.flops = []
        self.cells = []
        self.chains = []
        self.patterns = []

    def longest_chain(self):
        return max(len(chain.cells) for chain in self.chains)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def _records(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or line == "":
                yield number, None, line
            else:
                yield number, line.split(" "), line


class _Lines:
    """Non-comment lines of a file, with the first comment line kept."""

    def __init__(self, path):
        self.path = path
        self.source = _records(path)
        self.first_comment = None
        self.number = 0

    def next(self, expected=None):
        for number, fields, line in self.source:
            self.number = number
            if fields is None:
                if line.startswith("#") and self.first_comment is None:
                    self.first_comment = line[1:].strip()
                continue
            if expected is not None and fields[0] != expected:
                self.fail(f"expected '{expected}', found '{fields[0]}'")
            return fields
        if expected is not None:
            self.fail(f"file ends where '{expected}' was expected")
        return None

    def count(self, keyword):
        fields = self.next(keyword)
        if len(fields) != 2 or not fields[1].isdigit():
            self.fail(f"'{keyword}' needs one count")
        return int(fields[1])

    def fail(self, message):
        raise FormatError(f"{self.path}:{self.number}: {message}")


def _bits(lines, fields, keyword, length, alphabet):
    if len(fields) != 2 or fields[0] != keyword:
        lines.fail(f"'{keyword}' line expected")
    value = fields[1]
    if len(value) != length:
        lines.fail(f"{keyword} has {len(value)} bits, {length} expected")
    if value.strip(alphabet):
        lines.fail(f"{keyword} holds characters other than {alphabet}")
    return value


def read_patterns(path):
    lines = _Lines(path)
    data = PatternSet()

    # Header
    if lines.next("format") != ["format", "tcf-patterns", "1"]:
        lines.fail("not a tcf-patterns 1 file")
    fields = lines.next("design")
    if len(fields) != 2:
        lines.fail("'design' needs one name")
    data.design = fields[1]
    data.generator = lines.first_comment

    # Ports
    for keyword, tag, ports in (("inputs", "i", data.inputs), ("outputs", "o", data.outputs)):
        for index in range(lines.count(keyword)):
            fields = lines.next(tag)
            if len(fields) != 3 or fields[1] != str(index):
                lines.fail(f"'{tag} {index} <port>' expected")
            ports.append(fields[2])
    if len(set(data.inputs + data.outputs)) != len(data.inputs) + len(data.outputs):
        lines.fail("a port is named twice")

    # Flops
    for index in range(lines.count("flops")):
        fields = lines.next("f")
        if len(fields) != 4 or fields[1] != str(index):
            lines.fail(f"'f {index} <instance> <cell>' expected")
        data.flops.append(fields[2])
        data.cells.append(fields[3])
    if len(set(data.flops)) != len(data.flops):
        lines.fail("a flop instance is named twice")

    # Chains
    owner = {}
    for _ in range(lines.count("chains")):
        fields = lines.next("c")
        if len(fields) < 7:
            lines.fail("chain line too short")
        name, scan_in, scan_out, length, out_parity = fields[1:6]
        if scan_in not in data.inputs or scan_out not in data.outputs:
            lines.fail(f"chain {name}: scan ports {scan_in}, {scan_out} are not ports of the design")
        if not length.isdigit() or int(length) != len(fields) - 6:
            lines.fail(f"chain {name}: length {length} does not match its {len(fields) - 6} cells")
        if out_parity not in ("0", "1"):
            lines.fail(f"chain {name}: out_parity must be 0 or 1")
        cells = []
        for item in fields[6:]:
            index, _, parity = item.partition(":")
            if not index.isdigit() or int(index) >= len(data.flops) or parity not in ("0", "1"):
                lines.fail(f"chain {name}: bad cell '{item}'")
            if int(index) in owner:
                lines.fail(f"chain {name}: flop {index} is in chain {owner[int(index)]} already")
            owner[int(index)] = name
            cells.append((int(index), int(parity)))
        data.chains.append(Chain(name, scan_in, scan_out, cells, int(out_parity)))
    names = [chain.name for chain in data.chains]
    pins = [chain.scan_in for chain in data.chains] + [chain.scan_out for chain in data.chains]
    if not data.chains or len(set(names)) != len(names) or len(set(pins)) != len(pins):
        lines.fail("chains must exist and their names and scan ports must differ")
    if len(owner) != len(data.flops):
        lines.fail(f"{len(data.flops) - len(owner)} flops are in no chain")

    # Patterns
    inputs, outputs, flops = len(data.inputs), len(data.outputs), len(data.flops)
    for index in range(lines.count("patterns")):
        fields = lines.next("p")
        if len(fields) != 3 or fields[1] != str(index) or fields[2] not in KINDS:
            lines.fail(f"'p {index} <capture|reset|shift>' expected")
        kind = fields[2]
        pi = _bits(lines, lines.next(), "pi", inputs, "01")
        pulse = None
        if kind == "reset":
            pulse = _bits(lines, lines.next(), "pulse", inputs, "01")
        load = _bits(lines, lines.next(), "load", flops, "01")
        po = _bits(lines, lines.next(), "po", outputs, "01X")
        unload = _bits(lines, lines.next(), "unload", flops, "01X")
        if lines.next("end") != ["end"]:
            lines.fail("'end' expected")
        data.patterns.append((kind, pi, pulse, load, po, unload))
    if lines.next() is not None:
        lines.fail("text after the last pattern")
    if not data.patterns:
        lines.fail("no patterns")

    problems = protocol_problems(data)
    if problems:
        raise FormatError(f"{path}: the patterns break the test protocol:\n  " + "\n  ".join(problems[:20]))
    return data


def protocol_problems(data):
    position = {name: index for index, name in enumerate(data.inputs)}
    problems = []
    for name in ("clk", "scan_en", "rst_n"):
        if name not in position:
            problems.append(f"no input {name}")
    if problems:
        return problems
    clk, scan_en = position["clk"], position["scan_en"]
    resets = [position[name] for name in RESETS if name in position]
    held = resets + [position["test_mode"]] if "test_mode" in position else resets

    kinds = [pattern[0] for pattern in data.patterns]
    shifts = kinds.count("shift")
    if "shift" in kinds[shifts:]:
        problems.append("the shift patterns do not all come first")

    for number, (kind, pi, pulse, *_) in enumerate(data.patterns):
        if pi[clk] != "0":
            problems.append(f"pattern {number}: clk is not 0 in pi")
        if pi[scan_en] != ("1" if kind == "shift" else "0"):
            problems.append(f"pattern {number}: scan_en is {pi[scan_en]} in a {kind} pattern")
        if any(pi[index] != "1" for index in held):
            problems.append(f"pattern {number}: a reset or test_mode is not 1 in pi")
        if kind == "reset":
            changed = [index for index in range(len(pi)) if pi[index] != pulse[index]]
            if not changed or any(index not in resets or pulse[index] != "0" for index in changed):
                problems.append(f"pattern {number}: the pulse must differ from pi only in resets pulsed to 0")
    return problems


def read_faults(path):
    lines = _Lines(path)
    if lines.next("format") != ["format", "tcf-faults", "1"]:
        lines.fail("not a tcf-faults 1 file")
    fields = lines.next("design")
    if len(fields) != 2:
        lines.fail("'design' needs one name")
    design = fields[1]
    count = lines.count("faults")
    faults = []
    seen = set()
    while True:
        fields = lines.next()
        if fields is None:
            break
        if len(fields) != 7:
            lines.fail("a fault line has seven fields")
        ident, site, value, fault_class, pattern, unit, weight = fields
        if ident in seen:
            lines.fail(f"fault id {ident} is used twice")
        seen.add(ident)
        if "/" not in site or value not in ("sa0", "sa1"):
            lines.fail(f"fault {ident}: bad site or stuck value")
        if fault_class not in CLASSES:
            lines.fail(f"fault {ident}: unknown class {fault_class}")
        if (fault_class == "DT") != (pattern != "-") or (pattern != "-" and not pattern.isdigit()):
            lines.fail(f"fault {ident}: pattern '{pattern}' does not fit class {fault_class}")
        if not weight.isdigit() or int(weight) < 1:
            lines.fail(f"fault {ident}: weight must be 1 or more")
        faults.append((ident, site, value, fault_class, None if pattern == "-" else int(pattern), unit, int(weight)))
    if len(faults) != count:
        raise FormatError(f"{path}: the header gives {count} faults, the file holds {len(faults)}")
    return design, lines.first_comment, faults
