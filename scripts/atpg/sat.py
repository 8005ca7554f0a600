from pysat.solvers import Solver

from model import AND, MUX, NOT, ONE, OR, UNKNOWN, XOR, ZERO

SOLVER = "glucose4"

# Query settings: held inputs freed, SRAM outputs free and SRAM inputs observed, every unknown free.
BASE = (False, False, False)
TIED = (False, False, True)
REDUNDANT = (True, True, True)
BLOCKED = (True, False, False)
SHADOW = (False, True, False)
READ_PATH = (True, True, False)


def negate(literal):
    if literal is True:
        return False
    if literal is False:
        return True
    return -literal


class Cnf:
    # Variable 1 is never used, so that no literal compares equal to True or False.
    def __init__(self):
        self.clauses = []
        self.count = 1
        self.known = {}

    def variable(self):
        self.count += 1
        return self.count

    def both(self, first, second):
        if first is False or second is False:
            return False
        if first is True:
            return second
        if second is True or first == second:
            return first
        if first == -second:
            return False
        key = ("and", min(first, second), max(first, second))
        if key in self.known:
            return self.known[key]
        out = self.variable()
        self.clauses += [[-out, first], [-out, second], [out, -first, -second]]
        self.known[key] = out
        return out

    def either(self, first, second):
        return negate(self.both(negate(first), negate(second)))

    def differ(self, first, second):
        if first is True or first is False:
            return negate(second) if first else second
        if second is True or second is False:
            return negate(first) if second else first
        if first == second:
            return False
        if first == -second:
            return True
        key = ("xor", min(first, second), max(first, second))
        if key in self.known:
            return self.known[key]
        out = self.variable()
        self.clauses += [[-out, first, second], [-out, -first, -second], [out, -first, second], [out, first, -second]]
        self.known[key] = out
        return out

    def add(self, clause):
        if True in clause:
            return
        self.clauses.append([literal for literal in clause if literal is not False])

    def choose(self, select, low, high):
        if select is True:
            return high
        if select is False:
            return low
        if low == high:
            return low
        key = ("mux", select, low, high)
        if key in self.known:
            return self.known[key]
        out = self.variable()
        self.known[key] = out
        for clause in ([select, -out, low], [select, out, negate(low)], [-select, -out, high],
                       [-select, out, negate(high)], [negate(low), negate(high), out], [low, high, -out]):
            self.add(clause)
        return out


# A value is a pair of literals (is one, is zero); a two-valued signal has zero == -one.
ZERO_VALUE = (False, True)
ONE_VALUE = (True, False)
UNKNOWN_VALUE = (False, False)


def binary(value):
    return value[1] == negate(value[0])


class Encoder:
    base_setting = BASE

    def __init__(self, model):
        self.model = model
        count = len(model.nodes)
        self.fanouts = [[] for _ in range(count)]
        for index, node in enumerate(model.nodes):
            for fanin in node.fanins:
                self.fanouts[fanin].append(index)
        self.observed_base = set(node for node, kind, _ in model.observed if kind != "sram")
        self.observed_sram = set(node for node, _, _ in model.observed)
        self.budget = 20000
        self.join_budget = 1000
        self.propagations = 20000000
        self.rst = model.inputs.index("rst_n")
        self.pulse = model.inputs.index("pulse")

    def evaluate(self, cnf, node_index, fanin_values, setting):
        node = self.model.nodes[node_index]
        stack = []
        for op in node.program:
            if op < 100:
                stack.append(fanin_values[op])
            elif op == NOT:
                one, zero = stack.pop()
                stack.append((zero, one))
            elif op in (AND, OR):
                right, left = stack.pop(), stack.pop()
                if op == AND:
                    one = cnf.both(left[0], right[0])
                    zero = negate(one) if binary(left) and binary(right) else cnf.either(left[1], right[1])
                else:
                    one = cnf.either(left[0], right[0])
                    zero = negate(one) if binary(left) and binary(right) else cnf.both(left[1], right[1])
                stack.append((one, zero))
            elif op == XOR:
                right, left = stack.pop(), stack.pop()
                if binary(left) and binary(right):
                    one = cnf.differ(left[0], right[0])
                    stack.append((one, negate(one)))
                else:
                    one = cnf.either(cnf.both(left[0], right[1]), cnf.both(left[1], right[0]))
                    zero = cnf.either(cnf.both(left[0], right[0]), cnf.both(left[1], right[1]))
                    stack.append((one, zero))
            elif op == MUX:
                high, low, select = stack.pop(), stack.pop(), stack.pop()
                if binary(select) and binary(low) and binary(high):
                    one = cnf.choose(select[0], low[0], high[0])
                    stack.append((one, negate(one)))
                else:
                    one = cnf.either(cnf.either(cnf.both(select[1], low[0]), cnf.both(select[0], high[0])),
                                     cnf.both(low[0], high[0]))
                    zero = cnf.either(cnf.either(cnf.both(select[1], low[1]), cnf.both(select[0], high[1])),
                                      cnf.both(low[1], high[1]))
                    stack.append((one, zero))
            elif op == ZERO:
                stack.append(ZERO_VALUE)
            elif op == ONE:
                stack.append(ONE_VALUE)
            elif op == UNKNOWN:
                if setting[2]:
                    free = cnf.variable()
                    stack.append((free, -free))
                else:
                    stack.append(UNKNOWN_VALUE)
        return stack.pop()

    def input_value(self, cnf, node_index, setting, inputs):
        node = self.model.nodes[node_index]
        if node.source >= 0:
            if node.source not in inputs:
                inputs[node.source] = cnf.variable()
            literal = inputs[node.source]
            return (literal, -literal)
        free = (node.relax == "setup" and setting[0]) or (node.relax == "sram" and setting[1]) \
            or (node.value == "X" and setting[2])
        if free:
            literal = cnf.variable()
            return (literal, -literal)
        return {"0": ZERO_VALUE, "1": ONE_VALUE}.get(node.value, UNKNOWN_VALUE)

    def fanin_cone(self, roots):
        nodes = self.model.nodes
        seen = set(roots)
        stack = list(roots)
        while stack:
            for fanin in nodes[stack.pop()].fanins:
                if fanin not in seen:
                    seen.add(fanin)
                    stack.append(fanin)
        return seen

    def fanout_cone(self, roots):
        seen = set(roots)
        stack = list(roots)
        while stack:
            for fanout in self.fanouts[stack.pop()]:
                if fanout not in seen:
                    seen.add(fanout)
                    stack.append(fanout)
        return seen

    def good_values(self, cnf, nodes, setting, inputs):
        values = {}
        for index in sorted(nodes):
            node = self.model.nodes[index]
            if node.kind == "input":
                values[index] = self.input_value(cnf, index, setting, inputs)
            else:
                values[index] = self.evaluate(cnf, index, [values[fanin] for fanin in node.fanins], setting)
        return values

    # DETECTION
    def miter(self, fault, setting):
        cnf = Cnf()
        inputs = {}
        site_nodes = {node for node, _ in fault.sites}
        outputs = self.fanout_cone(site_nodes)
        observed = self.observed_sram if setting[1] else self.observed_base
        targets = sorted(outputs & observed)
        if not targets:
            return cnf, [], inputs
        good = self.good_values(cnf, self.fanin_cone(outputs), setting, inputs)
        stuck = ONE_VALUE if fault.stuck else ZERO_VALUE
        faulty = {}
        for index in sorted(outputs):
            node = self.model.nodes[index]
            if (index, -1) in fault.sites:
                faulty[index] = stuck
                continue
            if node.kind == "input":
                faulty[index] = good[index]
                continue
            fanins = []
            for position, fanin in enumerate(node.fanins):
                if (index, position) in fault.sites:
                    fanins.append(stuck)
                else:
                    fanins.append(faulty.get(fanin, good[fanin]))
            if index not in site_nodes and all(value == good[fanin] for value, fanin in zip(fanins, node.fanins)):
                faulty[index] = good[index]
            else:
                faulty[index] = self.evaluate(cnf, index, fanins, setting)
        differences = []
        for index in targets:
            reference, value = good[index], faulty[index]
            if reference == value:
                continue
            differences.append(cnf.either(cnf.both(reference[0], value[1]), cnf.both(reference[1], value[0])))
        return cnf, differences, inputs

    def detect(self, fault, setting):
        return self.solve(*self.miter(fault, setting))

    # EXCITATION
    def excite(self, fault, setting):
        cnf = Cnf()
        inputs = {}
        nodes = set()
        for node, position in fault.sites:
            nodes.add(node if position < 0 else self.model.nodes[node].fanins[position])
        good = self.good_values(cnf, self.fanin_cone(nodes), setting, inputs)
        opposite = []
        for node, position in fault.sites:
            net = node if position < 0 else self.model.nodes[node].fanins[position]
            opposite.append(good[net][1] if fault.stuck else good[net][0])
        return self.solve(cnf, opposite, inputs)

    # SOLVING
    # A query is a solver with its pattern inputs, True where any pattern will do, or False where none can.
    def open(self, cnf, goal, inputs):
        goal = [literal for literal in goal if literal is not False]
        if not goal:
            return False
        if True in goal:
            return True
        # Capture and shift patterns pulse the clock, so rst_n high needs the pulse.
        for source in (self.rst, self.pulse):
            if source not in inputs:
                inputs[source] = cnf.variable()
        # The goal holds under one selector, and no difference at all under the other, which is used to shrink
        # a test to the inputs that it needs.
        wanted, quiet = cnf.variable(), cnf.variable()
        solver = Solver(name=SOLVER, bootstrap_with=cnf.clauses)
        solver.add_clause(goal + [-wanted])
        for literal in goal:
            solver.add_clause([-literal, -quiet])
        solver.add_clause([-inputs[self.rst], inputs[self.pulse]])
        return solver, inputs, wanted, quiet

    def run(self, query, assumptions=(), conflicts=None):
        if query is True:
            return True, {}
        if query is False:
            return False, None
        solver, inputs, wanted, _ = query
        solver.conf_budget(conflicts or self.budget)
        solver.prop_budget(self.propagations)
        result = solver.solve_limited(assumptions=list(assumptions) + [wanted])
        if result is None:
            return None, None
        if not result:
            return False, None
        assignment = set(literal for literal in solver.get_model() if literal > 0)
        cube = {source: int(variable in assignment) for source, variable in inputs.items()}
        return True, self.shrink(query, cube)

    def shrink(self, query, cube):
        solver, inputs, _, quiet = query
        literals = {(inputs[source] if value else -inputs[source]): source for source, value in cube.items()}
        solver.conf_budget(self.join_budget)
        solver.prop_budget(self.propagations)
        if solver.solve_limited(assumptions=[quiet] + list(literals)) is not False:
            return cube
        needed = {literals[literal] for literal in solver.get_core() or [] if literal in literals}
        for source in (self.rst, self.pulse):
            needed.add(source)
        return {source: value for source, value in cube.items() if source in needed}

    def solve(self, cnf, goal, inputs):
        query = self.open(cnf, goal, inputs)
        try:
            return self.run(query)
        finally:
            close(query)

    # CLASSIFICATION
    def target(self, fault):
        found, cube = self.detect(fault, self.base_setting)
        if found:
            return "test", cube
        if found is None:
            return "aborted", None
        return self.classify(fault), None

    def classify(self, fault):
        excited, _ = self.excite(fault, TIED)
        if excited is None:
            return "aborted"
        if not excited:
            return "tied"
        # The three queries below are narrower than the redundancy query, so a test in any rules redundancy out.
        for setting, name in ((BLOCKED, "blocked"), (SHADOW, "sram shadow"), (READ_PATH, "sram read path")):
            found, _ = self.detect(fault, setting)
            if found is None:
                return "aborted"
            if found:
                return name
        found, _ = self.detect(fault, REDUNDANT)
        if found is None:
            return "aborted"
        return "not detected" if found else "redundant"

    # DYNAMIC COMPACTION
    # Each pattern starts from the first fault left in the group, and every later fault whose test agrees with
    # the inputs set so far joins it. Returns [(cube, member faults)] and the class of each fault without a test.
    def compact(self, indices):
        queries = {index: self.open(*self.miter(self.model.faults[index], self.base_setting)) for index in indices}
        classes = {}
        patterns = []
        pending = list(indices)
        try:
            while pending:
                first = pending.pop(0)
                found, cube = self.run(queries[first])
                if found is None:
                    classes[first] = "aborted"
                    continue
                if not found:
                    classes[first] = self.classify(self.model.faults[first])
                    continue
                members = [first]
                for other in list(pending):
                    query = queries[other]
                    if query is False:
                        continue
                    assumptions = []
                    if query is not True:
                        inputs = query[1]
                        assumptions = [inputs[source] if value else -inputs[source]
                                       for source, value in cube.items() if source in inputs]
                    found, extra = self.run(query, assumptions, self.join_budget)
                    if found:
                        cube.update(extra)
                        members.append(other)
                        pending.remove(other)
                patterns.append((cube, members))
        finally:
            for query in queries.values():
                close(query)
        return patterns, classes


def close(query):
    if query is not True and query is not False:
        query[0].delete()
