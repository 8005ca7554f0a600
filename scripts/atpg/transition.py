import heapq
import re

import sat
from model import AND, FREE_INPUTS, MUX, NOT, ONE, OR, UNKNOWN, XOR, ZERO, Node
from sat import Cnf, ONE_VALUE, ZERO_VALUE, negate

# Instances of this name prefix give their output the launch-frame value in the capture frame (the self-test's
# injected gross delay).
HOLD_PREFIX = "atspeed_hold"

ATSPEED_VALUES = {"rst_n": "1", "scan_en": "0", "pulse": "1"}


class MaskError(Exception):
    pass


class TwoFrame:
    def __init__(self, base):
        self.base = base
        self.inputs = base.inputs
        self.chains = base.chains
        self.chain_ports = base.chain_ports
        self.faults = base.faults
        self.pin_nets = base.pin_nets
        self.clock_nets = base.clock_nets
        self.nodes = []
        self.levels = []
        self.observed = []        # (node, kind, label) with kind "flop", "masked" or "sram"
        self.sites = {}           # fault index -> [(capture node, position, launch node)]
        self.masked = []          # endpoint names
        self.masked_ports = []
        self.masked_registers = []
        self.unlisted_outputs = []
        self.launch = []          # base node -> launch-frame node
        self.capture = []         # base node -> capture-frame node


# MASKS

def read_masks(path):
    names = []
    with open(path) as masks:
        for number, line in enumerate(masks, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if len(text.split()) != 1:
                raise MaskError(f"{path}:{number}: one name a line expected: {text!r}")
            names.append((text, number))
    return names


def pattern_re(name):
    return re.compile("^" + ".*".join(re.escape(part) for part in name.split("*")) + "$")


def match_masks(entries, ports, registers, path):
    masked_ports, masked_registers = set(), set()
    for name, number in entries:
        expression = pattern_re(name)
        hits = [port for port in ports if expression.match(port) or expression.match(port.split("[")[0])]
        masked_ports.update(hits)
        found = [register for register in registers if expression.match(register)]
        masked_registers.update(found)
        if not hits and not found:
            raise MaskError(f"{path}:{number}: {name} matches no port or register of the netlist")
    return masked_ports, masked_registers


# UNROLLING
# The launch frame is the stuck-at frame with the at-speed set-up held. The capture frame is a second copy whose
# flops load the launch frame's next state.
def unroll(base, masks_path=None):
    model = TwoFrame(base)
    sources = {name: index for index, name in enumerate(base.inputs)}
    held_sources = {sources[name] for name in FREE_INPUTS}
    fixed = {sources[name]: value for name, value in ATSPEED_VALUES.items()}
    next_state = {load: following for _, load, following, _ in base.flops}

    hold_outputs = set()
    for fault in base.faults:
        if fault.instance.startswith(HOLD_PREFIX) and fault.pin == "X":
            hold_outputs.update(node for node, position in fault.sites if position < 0)

    def copy(index, mapping):
        node = base.nodes[index]
        if node.kind == "input":
            if node.source in fixed:
                relax = {"pulse": "pulse", "scan_en": "scan"}.get(base.inputs[node.source], "held")
                return Node("input", node.name, value=fixed[node.source], relax=relax)
            relax = "held" if node.source in held_sources else node.relax
            return Node("input", node.name, source=node.source, value=node.value, relax=relax)
        return Node("gate", node.name, node.program, [mapping[fanin] for fanin in node.fanins])

    launch = []
    for index in range(len(base.nodes)):
        launch.append(len(model.nodes))
        model.nodes.append(copy(index, launch))
        model.levels.append(base.levels[index])
    depth = max(base.levels) + 1
    # A flop that holds in the capture frame keeps its own state, which a slow Q pin does not change, so its hold
    # path reads a copy of Q that carries no Q fault. The unload shifts through Q at the tester's rate.
    followings = {following for _, _, following, _ in base.flops}
    internal = {}
    capture = []
    for index in range(len(base.nodes)):
        if index in next_state:
            capture.append(launch[next_state[index]])
            continue
        if index in hold_outputs:
            capture.append(launch[index])
            continue
        node = copy(index, capture)
        if index in followings:
            state = base.nodes[index].fanins[6]
            internal[state] = len(model.nodes)
            model.nodes.append(copy(state, capture))
            model.levels.append(0)
            node.fanins[6] = internal[state]
        capture.append(len(model.nodes))
        model.nodes.append(node)
        model.levels.append(0)
    for index in range(len(base.nodes), len(model.nodes)):
        node = model.nodes[index]
        if node.fanins:
            model.levels[index] = 1 + max(model.levels[fanin] for fanin in node.fanins)
        else:
            model.levels[index] = depth
    model.launch, model.capture = launch, capture

    # ENDPOINTS
    ports = [label for _, kind, label in base.observed if kind == "output"]
    registers = {name: place for name, _, _, place in base.flops if place is not None}
    masked_ports, masked_registers = set(), set()
    if masks_path is not None:
        masked_ports, masked_registers = match_masks(read_masks(masks_path), ports, registers, masks_path)
    model.masked = sorted(masked_ports | masked_registers)
    model.masked_ports, model.masked_registers = sorted(masked_ports), sorted(masked_registers)
    place_name = {place: name for name, place in registers.items()}
    for node, kind, label in base.observed:
        if kind == "flop":
            masked = place_name[label] in masked_registers
            model.observed.append((capture[node], "masked" if masked else "flop", label))
        elif kind == "output":
            # Outputs are not strobed at speed, so an output off the mask list is not observed either.
            model.observed.append((capture[node], "masked", label))
        else:
            model.observed.append((capture[node], kind, label))
    model.unlisted_outputs = sorted(set(ports) - masked_ports)

    for fault in base.faults:
        sites = [(capture[node], position, launch[node]) for node, position in fault.sites]
        sites += [(internal[node], position, launch[node]) for node, position in fault.sites
                  if node in internal and position >= 0]
        model.sites[fault.index] = sites
    return model


# A copy in which the inputs of the given groups are pattern inputs of their own, one a frame, for simulation
# that looks for tests with the set-up relaxed.
def relaxed(model, groups):
    copy = TwoFrame(model.base)
    copy.__dict__.update(model.__dict__)
    copy.inputs = list(model.inputs)
    copy.nodes = []
    for node in model.nodes:
        if node.kind == "input" and node.relax in groups:
            copy.inputs.append(f"{node.name} {len(copy.inputs)}")
            node = Node("input", node.name, source=len(copy.inputs) - 1, relax=node.relax)
        copy.nodes.append(node)
    return copy


def write_model(model, path, fault_indices):
    with open(path, "w") as out:
        out.write(f"inputs {len(model.inputs)}\n")
        out.write(f"nodes {len(model.nodes)}\n")
        lines = []
        for index, node in enumerate(model.nodes):
            if node.kind == "input":
                lines.append(f"i {node.source} {node.value}")
            else:
                lines.append(f"g {model.levels[index]} {len(node.program)} {' '.join(map(str, node.program))} "
                             f"{len(node.fanins)} {' '.join(map(str, node.fanins))}")
        out.write("\n".join(lines) + "\n")
        observed = [entry for entry in model.observed if entry[1] == "flop"]
        out.write(f"observed {len(observed)}\n")
        for node, _, _ in observed:
            out.write(f"{node}\n")
        out.write(f"transitions {len(fault_indices)}\n")
        for index in fault_indices:
            fault = model.faults[index]
            sites = " ".join(f"{node} {position} {twin}" for node, position, twin in model.sites[index])
            out.write(f"{index} {fault.stuck} {len(model.sites[index])} {sites}\n")
    return observed


# SAT
# A setting frees groups of inputs: (setup, sram, unknown, held, pulse, masks, scan). "setup" is test_mode, vin_pclk
# and spi_sclk, "held" is rst_n and the functional inputs, "scan" is scan_en, each free in each frame. "masks"
# observes the masked endpoints and the outputs.
BASE = (False, False, False, False, False, False, False)
HELD = (True, False, False, True, False, False, False)
HELD_SCAN = (True, False, False, True, False, False, True)
LAUNCH = (False, False, True, False, False, False, False)
MASKED = (False, False, False, False, False, True, False)
SHADOW = (False, True, False, False, False, False, False)
READ_PATH = (True, True, False, True, False, False, True)
REDUNDANT = (True, True, True, True, True, True, True)


def evaluate_constant(program, values):
    stack = []
    for op in program:
        if op < 100:
            stack.append(values[op])
        elif op == NOT:
            value = stack.pop()
            stack.append(None if value is None else 1 - value)
        elif op in (AND, OR, XOR):
            right, left = stack.pop(), stack.pop()
            if op == AND:
                stack.append(0 if 0 in (left, right) else 1 if left == right == 1 else None)
            elif op == OR:
                stack.append(1 if 1 in (left, right) else 0 if left == right == 0 else None)
            else:
                stack.append(None if left is None or right is None else left ^ right)
        elif op == MUX:
            high, low, select = stack.pop(), stack.pop(), stack.pop()
            if select is None:
                stack.append(low if low == high else None)
            else:
                stack.append(high if select else low)
        else:
            stack.append({ZERO: 0, ONE: 1, UNKNOWN: None}[op])
    return stack.pop()


class TransitionEncoder(sat.Encoder):
    base_setting = BASE

    def __init__(self, model, stuck_encoder):
        self.model = model
        count = len(model.nodes)
        self.fanouts = [[] for _ in range(count)]
        for index, node in enumerate(model.nodes):
            for fanin in node.fanins:
                self.fanouts[fanin].append(index)
        self.observed_base = {node for node, kind, _ in model.observed if kind == "flop"}
        self.observed_masked = {node for node, kind, _ in model.observed if kind == "masked"}
        self.observed_sram = {node for node, kind, _ in model.observed if kind == "sram"}
        self.budget = 20000
        self.join_budget = 1000
        self.propagations = 20000000
        self.stuck_encoder = stuck_encoder
        self.seen = None           # launch-frame values that simulation has shown, a digit a node
        self.launched_faults = set()
        self.witnesses = {}        # setting -> faults that simulation detected with it
        self.unlaunched = set()    # faults proven to have no launch under the set-up
        self.constants = {}
        self.relevance = {}

    # Two-valued fanins give the same clauses as the three-valued evaluation, on one literal a value.
    def evaluate(self, cnf, node_index, fanin_values, setting):
        program = self.model.nodes[node_index].program
        if UNKNOWN in program or not all(value[1] == negate(value[0]) for value in fanin_values):
            return super().evaluate(cnf, node_index, fanin_values, setting)
        stack = []
        for op in program:
            if op < 100:
                stack.append(fanin_values[op][0])
            elif op == NOT:
                stack.append(negate(stack.pop()))
            elif op == AND:
                right = stack.pop()
                stack[-1] = cnf.both(stack[-1], right)
            elif op == OR:
                right = stack.pop()
                stack[-1] = cnf.either(stack[-1], right)
            elif op == XOR:
                right = stack.pop()
                stack[-1] = cnf.differ(stack[-1], right)
            elif op == MUX:
                high, low = stack.pop(), stack.pop()
                stack[-1] = cnf.choose(stack[-1], low, high)
            else:
                stack.append(op == ONE)
        one = stack.pop()
        return (one, negate(one))

    def input_value(self, cnf, node_index, setting, inputs):
        node = self.model.nodes[node_index]
        groups = {"setup": setting[0], "sram": setting[1], "held": setting[3], "pulse": setting[4], "scan": setting[6]}
        if groups.get(node.relax, False) or (node.source < 0 and node.value == "X" and setting[2]):
            literal = cnf.variable()
            return (literal, -literal)
        if node.source >= 0:
            if node.source not in inputs:
                inputs[node.source] = cnf.variable()
            literal = inputs[node.source]
            return (literal, -literal)
        return {"0": ZERO_VALUE, "1": ONE_VALUE}.get(node.value, sat.UNKNOWN_VALUE)

    def observed_for(self, setting):
        observed = set(self.observed_base)
        if setting[5]:
            observed |= self.observed_masked
        if setting[1]:
            observed |= self.observed_sram
        return observed

    # CONSTANTS
    # Three-valued simulation with the setting's free inputs and every pattern input unknown. A value that comes
    # out constant holds for every pattern. The encoding then stops at constant nodes and skips the fanins that
    # the constants make irrelevant (a scan multiplexer's scan data while scan_en is 0), and a fault that no
    # launch or no path of unknowns reaches needs no SAT at all.
    @staticmethod
    def key(setting):
        return (setting[0], setting[3], setting[4], setting[6])

    def constant_values(self, setting):
        key = self.key(setting)
        if key not in self.constants:
            free = {name for name, flag in zip(("setup", "held", "pulse", "scan"), key) if flag}
            values = []
            for node in self.model.nodes:
                if node.kind == "input":
                    if node.source >= 0 or node.relax in free:
                        values.append(None)
                    else:
                        values.append({"0": 0, "1": 1}.get(node.value))
                else:
                    values.append(evaluate_constant(node.program, [values[fanin] for fanin in node.fanins]))
            self.constants[key] = values
            self.relevance[key] = self.relevant_fanins(values)
        return self.constants[key]

    # None where every fanin counts, else the positions that can change the output.
    def relevant_fanins(self, values):
        relevance = []
        for index, node in enumerate(self.model.nodes):
            if node.kind == "input" or values[index] is not None:
                relevance.append(())
                continue
            fanin_values = [values[fanin] for fanin in node.fanins]
            unknown = [position for position, value in enumerate(fanin_values) if value is None]
            if len(unknown) == len(fanin_values) or len(unknown) > 8:
                relevance.append(None)
                continue
            keep = []
            for position in unknown:
                others = [other for other in unknown if other != position]
                trial = list(fanin_values)
                for combination in range(1 << len(others)):
                    for bit, other in enumerate(others):
                        trial[other] = (combination >> bit) & 1
                    trial[position] = 0
                    low = evaluate_constant(node.program, trial)
                    trial[position] = 1
                    if evaluate_constant(node.program, trial) != low:
                        keep.append(position)
                        break
            relevance.append(tuple(keep) if len(keep) < len(fanin_values) else None)
        return relevance

    def prepare(self):
        for setting in (BASE, HELD, HELD_SCAN, REDUNDANT):
            self.constant_values(setting)

    def may_launch(self, fault, setting):
        values = self.constant_values(setting)
        starts = []
        for node, position, capture, launch in self.nets(fault.index):
            first, second = values[launch], values[capture]
            if (first != 0 and second != 1) if fault.stuck else (first != 1 and second != 0):
                starts.append((node, position))
        return starts

    # The nodes whose value the fault can change: unknown once the launched sites are unknown.
    def reach(self, fault, setting):
        values = self.constant_values(setting)
        relevance = self.relevance[self.key(setting)]
        nodes = self.model.nodes
        sites = {}
        for node, position in self.may_launch(fault, setting):
            sites.setdefault(node, set()).add(position)
        touched = []
        marked = set()
        heap = sorted(sites)
        queued = set(heap)
        while heap:
            index = heapq.heappop(heap)
            positions = sites.get(index, ())
            if -1 not in positions:
                relevant = relevance[index]
                fanins = nodes[index].fanins
                changed = [position for position, fanin in enumerate(fanins) if fanin in marked or position in positions]
                if not any(values[fanins[position]] is not None or relevant is None or position in relevant
                           for position in changed):
                    continue
            marked.add(index)
            touched.append(index)
            for fanout in self.fanouts[index]:
                if fanout not in queued:
                    queued.add(fanout)
                    heapq.heappush(heap, fanout)
        return touched

    def pruned_cone(self, roots, setting):
        self.constant_values(setting)
        relevance = self.relevance[self.key(setting)]
        nodes = self.model.nodes
        seen = set(roots)
        stack = list(roots)
        while stack:
            index = stack.pop()
            positions = relevance[index]
            fanins = nodes[index].fanins if positions is None else [nodes[index].fanins[p] for p in positions]
            for fanin in fanins:
                if fanin not in seen:
                    seen.add(fanin)
                    stack.append(fanin)
        return seen

    def good_values(self, cnf, nodes, setting, inputs):
        constants = self.constant_values(setting)
        relevance = self.relevance[self.key(setting)]
        values = {}
        for index in sorted(nodes):
            node = self.model.nodes[index]
            if constants[index] is not None:
                values[index] = ONE_VALUE if constants[index] else ZERO_VALUE
            elif node.kind == "input":
                values[index] = self.input_value(cnf, index, setting, inputs)
            else:
                positions = relevance[index]
                fanins = [values[fanin] if positions is None or position in positions
                          else ONE_VALUE if constants[fanin] == 1 else ZERO_VALUE
                          for position, fanin in enumerate(node.fanins)]
                values[index] = self.evaluate(cnf, index, fanins, setting)
        return values

    def nets(self, fault_index):
        nodes = self.model.nodes
        for node, position, twin in self.model.sites[fault_index]:
            capture = node if position < 0 else nodes[node].fanins[position]
            launch = twin if position < 0 else nodes[twin].fanins[position]
            yield node, position, capture, launch

    # A literal for the launch transition at one site, and the site's capture-frame value with the fault.
    @staticmethod
    def launched(cnf, initial, launch, capture):
        if initial:
            moved = cnf.both(launch[0], capture[1])
            return moved, (cnf.either(moved, capture[0]), cnf.both(negate(moved), capture[1]))
        moved = cnf.both(launch[1], capture[0])
        return moved, (cnf.both(negate(moved), capture[0]), cnf.either(moved, capture[1]))

    def miter(self, fault, setting):
        cnf = Cnf()
        inputs = {}
        # The launch alone is a smaller query. Without it there is no test, and classify need not ask again.
        if setting == BASE and fault.index not in self.launched_faults:
            launched, _ = self.launchable(fault, LAUNCH)
            if launched is False:
                self.unlaunched.add(fault.index)
                return cnf, [], inputs
        touched = self.reach(fault, setting)
        observed = self.observed_for(setting)
        targets = [index for index in touched if index in observed]
        if not targets:
            return cnf, [], inputs
        nodes = self.model.nodes
        sites = list(self.nets(fault.index))
        roots = set(targets) | {capture for _, _, capture, _ in sites} | {launch for _, _, _, launch in sites}
        for index in touched:
            roots.update(nodes[index].fanins)
        good = self.good_values(cnf, self.pruned_cone(roots, setting), setting, inputs)
        forced = {}
        for node, position, capture, launch in sites:
            _, value = self.launched(cnf, fault.stuck, good[launch], good[capture])
            forced[(node, position)] = value
        faulty = {}
        for index in touched:
            if (index, -1) in forced:
                faulty[index] = forced[(index, -1)]
                continue
            fanins = [forced[(index, position)] if (index, position) in forced else faulty.get(fanin, good[fanin])
                      for position, fanin in enumerate(nodes[index].fanins)]
            faulty[index] = self.evaluate(cnf, index, fanins, setting)
        differences = []
        for index in targets:
            reference, value = good[index], faulty[index]
            if reference == value:
                continue
            differences.append(cnf.either(cnf.both(reference[0], value[1]), cnf.both(reference[1], value[0])))
        return cnf, differences, inputs

    def launchable(self, fault, setting):
        if fault.index in self.launched_faults:
            return True, {}
        if not self.may_launch(fault, setting):
            return False, None
        cnf = Cnf()
        inputs = {}
        sites = list(self.nets(fault.index))
        roots = {launch for _, _, _, launch in sites} | {capture for _, _, capture, _ in sites}
        good = self.good_values(cnf, self.pruned_cone(roots, setting), setting, inputs)
        goal = [self.launched(cnf, fault.stuck, good[launch], good[capture])[0] for _, _, capture, launch in sites]
        return self.solve(cnf, goal, inputs)

    # SOLVING
    # The at-speed set-up fixes rst_n, scan_en and the pulses, so no input is added to every query.
    def open(self, cnf, goal, inputs):
        goal = [literal for literal in goal if literal is not False]
        if not goal:
            return False
        if True in goal:
            return True
        wanted, quiet = cnf.variable(), cnf.variable()
        solver = sat.Solver(name=sat.SOLVER, bootstrap_with=cnf.clauses)
        solver.add_clause(goal + [-wanted])
        for literal in goal:
            solver.add_clause([-literal, -quiet])
        return solver, inputs, wanted, quiet

    def shrink(self, query, cube):
        solver, inputs, _, quiet = query
        literals = {(inputs[source] if value else -inputs[source]): source for source, value in cube.items()}
        solver.conf_budget(self.join_budget)
        solver.prop_budget(self.propagations)
        if solver.solve_limited(assumptions=[quiet] + list(literals)) is not False:
            return cube
        needed = {literals[literal] for literal in solver.get_core() or [] if literal in literals}
        return {source: value for source, value in cube.items() if source in needed}

    # CLASSIFICATION
    # Tied is the stuck-at class: the pin keeps one value in the stuck-at frame, with rst_n, scan_en, the pulse
    # and every unknown free.
    def tied(self, fault):
        if self.seen is not None:
            values = {self.seen[launch] for _, _, _, launch in self.nets(fault.index)}
            if any(int(value) & 1 for value in values) and any(int(value) & 2 for value in values):
                return False
        stuck_faults = self.stuck_encoder.model.faults
        for index in (fault.index, fault.index ^ 1):
            excited, _ = self.stuck_encoder.excite(stuck_faults[index], sat.TIED)
            if excited is None:
                return None
            if not excited:
                return True
        return False

    def classify(self, fault):
        tied = self.tied(fault)
        if tied is None:
            return "aborted"
        if tied:
            return "tied"
        if fault.index in self.witnesses.get(HELD, ()):
            found = True
        elif fault.index in self.unlaunched and self.launchable(fault, HELD)[0] is False:
            found = False
        else:
            found = self.detect(fault, HELD)[0]
        if found is None:
            return "aborted"
        if found:
            return "held"
        launched = False if fault.index in self.unlaunched else self.launchable(fault, LAUNCH)[0]
        if launched is None:
            return "aborted"
        if not launched:
            return "no launch"
        # scan_en is freed only once a launch is known, so that a transition that only a shift could launch stays
        # in no launch.
        found = True if fault.index in self.witnesses.get(HELD_SCAN, ()) else self.detect(fault, HELD_SCAN)[0]
        if found is None:
            return "aborted"
        if found:
            return "held"
        # Each query below is narrower than the redundancy query, so a test in any rules redundancy out.
        for setting, name in ((MASKED, "masked"), (SHADOW, "sram shadow"), (READ_PATH, "sram read path")):
            found, _ = self.detect(fault, setting)
            if found is None:
                return "aborted"
            if found:
                return name
        found, _ = self.detect(fault, REDUNDANT)
        if found is None:
            return "aborted"
        return "not detected" if found else "redundant"
