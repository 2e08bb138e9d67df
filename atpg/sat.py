# Test generation for single faults on their cones, in dual-rail three-valued logic
from pysat.solvers import Solver

from frames import CONST, GATE, SOURCE, X, propagation_cone


class ConeSat:
    def __init__(self, frames, values, budget):
        self.frames = frames
        self.values = values
        self.budget = budget
        self.fanout = [kind.fanouts() for kind in frames.kinds]
        self.strobe_sets = [set(kind.strobes) for kind in frames.kinds]
        self.cones = {}
        self.used_macros = False

    def structural_cone(self, f, k):
        kind = self.frames.kinds[k]
        fanout = self.fanout[k]
        stack = [node for node, _, _ in self.frames.injections[f][k]]
        cone = set()
        while stack:
            n = stack.pop()
            if n in cone:
                continue
            cone.add(n)
            stack.extend(fanout[n])
        return cone

    def cone(self, f, k, mode):
        key = (f, k, mode == 'free_all')
        if key not in self.cones:
            self.cones.clear()
            if mode == 'free_all':
                self.cones[key] = self.structural_cone(f, k)
            else:
                self.cones[key] = propagation_cone(self.frames, self.values, f, k)
        return self.cones[key]

    def near(self, f, k, cone, count):
        """The part of the cone that reaches the strobes nearest to the fault."""
        kind = self.frames.kinds[k]
        fanout = self.fanout[k]
        strobe_set = self.strobe_sets[k]
        start = sorted(set(node for node, _, _ in self.frames.injections[f][k]))
        seen = set(start)
        frontier = start
        chosen = []
        while frontier and len(chosen) < count:
            chosen.extend(n for n in frontier if n in strobe_set)
            following = []
            for n in frontier:
                for m in fanout[n]:
                    if m in cone and m not in seen:
                        seen.add(m)
                        following.append(m)
            frontier = sorted(following)
        chosen = set(chosen[:count])
        part = set()
        stack = list(chosen)
        while stack:
            n = stack.pop()
            if n in part or n not in cone:
                continue
            part.add(n)
            stack.extend(kind.fanin[n])
        return part

    def solve(self, f, k, mode, nearest=0):
        """Returns ('sat', {source: bit}), ('unsat', None) or ('abort', None)."""
        frames = self.frames
        kind = frames.kinds[k]
        functions = frames.functions
        cval = self.values[k]
        free_constants = mode == 'free_all'
        free_macros = mode != 'normal'
        cone = self.cone(f, k, mode)
        self.whole = True
        if nearest:
            part = self.near(f, k, cone, nearest)
            self.whole = len(part) == len(cone)
            cone = part
        strobe_set = self.strobe_sets[k]
        strobes = sorted(n for n in cone if n in strobe_set)
        if not strobes:
            return 'unsat', None
        self.used_macros = False

        counter = [1]

        def new_var():
            counter[0] += 1
            return counter[0]

        true = 1
        clauses = [[true]]
        good = {}
        sources = {}

        def encode_good(root):
            stack = [root]
            while stack:
                n = stack[-1]
                if n in good:
                    stack.pop()
                    continue
                t = kind.type[n]
                if not free_constants and cval[n] != X and not (free_macros and n in kind.macro_outputs):
                    good[n] = (true, -true) if cval[n] == 1 else (-true, true)
                    stack.pop()
                    continue
                if t == SOURCE or (t == CONST and ((free_macros and n in kind.macro_outputs) or
                                                   (free_constants and n in kind.test_constants))):
                    v = new_var()
                    good[n] = (v, -v)
                    if t == SOURCE:
                        sources[n] = v
                    stack.pop()
                    continue
                if t == CONST:
                    value = kind.arg[n]
                    if n in kind.macro_outputs:
                        self.used_macros = True
                    good[n] = (true, true) if value == X else (true, -true) if value == 1 else (-true, true)
                    stack.pop()
                    continue
                missing = [x for x in kind.fanin[n] if x not in good]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                ins = [good[x] for x in kind.fanin[n]]
                good[n] = self.gate(functions.items[kind.arg[n]], ins, new_var, clauses)

        for n in sorted(cone):
            for x in kind.fanin[n]:
                encode_good(x)
            encode_good(n)

        # A reset capture pulses at least one reset
        if kind.pulse_node:
            for n in sorted(kind.pulse_node.values()):
                if n not in good:
                    v = new_var()
                    good[n] = (v, -v)
                    sources[n] = v
            clauses.append([-sources[n] for n in sorted(kind.pulse_node.values())])

        forced_out = {}
        forced_in = {}
        for node, index, v in frames.injections[f][k]:
            if index < 0:
                forced_out[node] = v
            else:
                forced_in.setdefault(node, []).append((index, v))
        faulty = {}
        for n in sorted(cone):
            if n in forced_out:
                faulty[n] = (true, -true) if forced_out[n] else (-true, true)
                continue
            if kind.type[n] != GATE:
                faulty[n] = good[n]
                continue
            ins = [faulty[x] if x in faulty else good[x] for x in kind.fanin[n]]
            for index, v in forced_in.get(n, ()):
                ins[index] = (true, -true) if v else (-true, true)
            faulty[n] = self.gate(functions.items[kind.arg[n]], ins, new_var, clauses)

        # Active path: a changed node passes the change to a fanout in the cone or is a strobe
        fanout = self.fanout[k]
        change = {}
        for n in sorted(cone):
            g1, g0 = good[n]
            f1, f0 = faulty[n]
            d = new_var()
            one, zero = new_var(), new_var()
            clauses.extend([[-one, g1, f1], [-one, -g1, -f1], [-zero, g0, f0], [-zero, -g0, -f0], [-d, one, zero]])
            change[n] = d
        for n in cone:
            if n in strobe_set:
                continue
            clauses.append([-change[n]] + [change[m] for m in fanout[n] if m in cone])
        clauses.append([change[node] for node, _, _ in frames.injections[f][k] if node in change])

        detect = []
        for n in strobes:
            g1, g0 = good[n]
            f1, f0 = faulty[n]
            for a_lits in ((g1, -g0, f0, -f1), (g0, -g1, f1, -f0)):
                a = new_var()
                for lit in a_lits:
                    clauses.append([-a, lit])
                detect.append(a)
        clauses.append(detect)

        with Solver(name='g4', bootstrap_with=clauses) as solver:
            solver.conf_budget(self.budget)
            result = solver.solve_limited()
            if result is None:
                return 'abort', None
            if not result:
                return 'unsat', None
            model = solver.get_model()
        assignment = {}
        for n, v in sources.items():
            assignment[kind.arg[n]] = 1 if model[v - 1] > 0 else 0
        return 'sat', assignment

    @staticmethod
    def gate(item, ins, new_var, clauses):
        inputs, table, on, off = item
        rails = []
        for cubes in (on, off):
            terms = []
            for cube in cubes:
                lits = [ins[i][0] if p else ins[i][1] for i, p in cube]
                if len(lits) == 1:
                    terms.append(lits[0])
                    continue
                if not lits:
                    terms.append(1)
                    continue
                a = new_var()
                for lit in lits:
                    clauses.append([-a, lit])
                clauses.append([a] + [-lit for lit in lits])
                terms.append(a)
            if len(terms) == 1:
                rails.append(terms[0])
                continue
            if not terms:
                rails.append(-1)
                continue
            r = new_var()
            clauses.append([-r] + terms)
            for term in terms:
                clauses.append([r, -term])
            rails.append(r)
        return rails[0], rails[1]
