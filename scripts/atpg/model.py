import glob
import os
import re
import sys
from collections import defaultdict, deque

import liberty
import netlist

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "tests", "scan"))
import scan_chains  # noqa: E402

# OPCODES
# Shared with faultsim.cpp and sat.py. An operand below 100 pushes that fanin.
NOT, AND, OR, XOR, MUX, ZERO, ONE, UNKNOWN = range(100, 108)

FREE_INPUTS = ["rst_n", "scan_en", "spi_cs_n", "spi_mosi", "vin_lval", "vin_fval"] + \
              [f"vin_data[{bit}]" for bit in range(13, -1, -1)]
HELD_INPUTS = {"test_mode": 1, "vin_pclk": 0, "spi_sclk": 0}
CAPTURE_CLOCK = "clk"
OBSERVED_OUTPUTS = ["stat_irq", "spi_miso", "vout_clk", "vout_de", "vout_lval", "vout_fval"] + \
                   [f"vout_data[{bit}]" for bit in range(7, -1, -1)]

FLOP_CELLS = re.compile(r"sg13g2_sdfrbpq_\d+$")
SET_RESET_FLOP_CELLS = re.compile(r"sg13g2_sdfbbp_\d+$")
LATCH_CELLS = re.compile(r"sg13g2_dllrq_\d+$")
CLOCK_GATE_CELLS = re.compile(r"sg13g2_slgcp_\d+$")
INPUT_PAD = "sg13g2_IOPadIn"
OUTPUT_PAD = "sg13g2_IOPadOut16mA"
SUPPLY_PADS = re.compile(r"sg13g2_IOPad(I?OV(dd|ss)|Vdd|Vss)$")
SRAM_CELLS = re.compile(r"RM_IHPSG13_")


class ModelError(Exception):
    pass


class Node:
    __slots__ = ("kind", "program", "fanins", "name", "source", "value", "relax")

    def __init__(self, kind, name, program=(), fanins=(), source=-1, value="X", relax=None):
        self.kind = kind          # "input" or "gate"
        self.name = name
        self.program = tuple(program)
        self.fanins = list(fanins)
        self.source = source      # pattern input index of an input node
        self.value = value        # fixed value of an input node without a source
        self.relax = relax        # "setup" or "sram": freed in the classification runs


class Fault:
    __slots__ = ("index", "instance", "cell", "pin", "stuck", "sites", "tags", "spare")

    def __init__(self, index, instance, cell, pin, stuck, sites, tags, spare):
        self.index = index
        self.instance = instance
        self.cell = cell
        self.pin = pin
        self.stuck = stuck
        self.sites = sites        # list of (node, fanin position or -1 for the output)
        self.tags = tags
        self.spare = spare

    @property
    def label(self):
        return f"{self.instance}/{self.pin}"


# FUNCTION PROGRAMS

def compile_function(tree, pins):
    program = []

    def emit(node):
        kind = node[0]
        if kind == "pin":
            program.append(pins.index(node[1]))
        elif kind == "const":
            program.append(ONE if node[1] else ZERO)
        elif kind == "not":
            emit(node[1])
            program.append(NOT)
        elif kind == "or" and is_mux(node):
            select, low, high = mux_parts(node)
            emit(select)
            emit(low)
            emit(high)
            program.append(MUX)
        else:
            emit(node[1])
            emit(node[2])
            program.append({"and": AND, "or": OR, "xor": XOR}[kind])

    emit(tree)
    return tuple(program)


def is_mux(node):
    return mux_parts(node) is not None


# (!S*A0)+(S*A1) becomes a multiplexer, so that equal data inputs win over an unknown select.
def mux_parts(node):
    if node[0] != "or" or node[1][0] != "and" or node[2][0] != "and":
        return None
    for low_term, high_term in ((node[1], node[2]), (node[2], node[1])):
        for negated, low in ((low_term[1], low_term[2]), (low_term[2], low_term[1])):
            if negated[0] != "not" or negated[1][0] != "pin":
                continue
            for select, high in ((high_term[1], high_term[2]), (high_term[2], high_term[1])):
                if select == negated[1]:
                    return select, low, high
    return None


def truth_table(program, width, stuck_input=None, stuck_value=0):
    table = 0
    for row in range(1 << width):
        values = [(row >> bit) & 1 for bit in range(width)]
        if stuck_input is not None:
            values[stuck_input] = stuck_value
        stack = []
        for op in program:
            if op < 100:
                stack.append(values[op])
            elif op == NOT:
                stack.append(1 - stack.pop())
            elif op in (AND, OR, XOR):
                right, left = stack.pop(), stack.pop()
                stack.append(left & right if op == AND else left | right if op == OR else left ^ right)
            elif op == MUX:
                high, low, select = stack.pop(), stack.pop(), stack.pop()
                stack.append(high if select else low)
            else:
                stack.append(1 if op == ONE else 0)
        table |= stack.pop() << row
    return table


# SEQUENTIAL CELL PROGRAMS
# Flop fanins: RESET_B, CLK (low), CLK (high), SCE, D, SCD, Q (after reset), [SET_B].
# The clock edge is low in the frame before the pulse and high in the pulse.
EDGE = (1, NOT, 2, AND)
DATA = (3, 4, 5, MUX)
FLOP_NEXT = (0,) + EDGE + (6,) + DATA + (MUX, AND)
FLOP_NEXT_SET = (7, NOT, 0) + EDGE + (6,) + DATA + (MUX, AND, OR)
FLOP_LOADED = (0, 1, AND)                   # RESET_B, load
FLOP_LOADED_SET = (2, NOT, 0, 1, AND, OR)   # RESET_B, load, SET_B
FLOP_LOADED_SET_INVERTED = FLOP_LOADED_SET + (NOT,)
LATCH_OUTPUT = (0, 1, 2, UNKNOWN, MUX, AND)  # RESET_B, GATE_N (low), D
GATE_LATCH = (0, 1, 2, OR, UNKNOWN, MUX)     # CLK (low), GATE, SCE
GATED_CLOCK = (0, 1, AND)                    # CLK, latch
# A gate whose clock is already high before the pulse sees no rising edge, whatever its latch holds.
GATED_PULSE = (0, 1, AND, 2, NOT, AND)       # CLK (high), latch, CLK (low)
BUFFER = (0,)


class Model:
    def __init__(self):
        self.nodes = []
        self.inputs = []            # pattern input names
        self.observed = []          # (node, kind, label) with kind "output", "flop" or "sram"
        self.faults = []
        self.chains = []
        self.chain_flops = {}       # flop name -> (chain, position)
        self.clock_report = []
        self.notes = []
        self.instance_count = 0
        self.spare_instances = 0
        self.pin_nets = {}          # (instance, pin) -> net
        self.chain_ports = []       # (scan-in port, scan-out port) of each chain
        self.flops = []             # (instance, load node, next-state node, chain place or None)

    def add(self, node):
        self.nodes.append(node)
        return len(self.nodes) - 1


def sram_libraries(pdk_root, names):
    cells = {}
    for name in sorted(names):
        paths = glob.glob(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", f"{name}_typ_*.lib"))
        if not paths:
            raise ModelError(f"no Liberty for {name}")
        cells.update(liberty.read_cells(sorted(paths)[0]))
    return cells


def sync_instances(rtl_dir):
    names = set()
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        text = open(path).read()
        names.update(re.findall(r"\bnacre_sync\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text))
    return names


def build(netlist_path, chains_path, pdk_root, rtl_dir=None):
    libs = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    cells = liberty.read_cells(os.path.join(libs, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    cells.update(liberty.read_cells(os.path.join(libs, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")))
    module = netlist.read(netlist_path)
    sram_names = {instance.cell for instance in module.instances if SRAM_CELLS.match(instance.cell)}
    cells.update(sram_libraries(pdk_root, sram_names))
    chains = scan_chains.read_chains(chains_path)
    syncs = sync_instances(rtl_dir) if rtl_dir else set()
    return Builder(module, cells, chains, syncs).run()


class Builder:
    def __init__(self, module, cells, chains, syncs):
        self.module = module
        self.cells = cells
        self.chains = chains
        self.syncs = syncs
        self.model = Model()
        self.drivers = {}                 # net -> (instance, pin)
        self.readers = defaultdict(list)  # net -> [(instance, pin)]
        self.net_node = {}                # (frame, net) -> node
        self.pending = []                 # (node, [(frame, net)])
        self.pin_sites = {}               # (instance name, pin) -> [(node, position)]

    # NETS
    def connect(self):
        for instance in self.module.instances:
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise ModelError(f"{instance.name}: cell {instance.cell} is in no Liberty file")
            for pin, bits in self.pin_bits(instance, cell).items():
                direction = cell.pins[pin].direction
                if bits is None:
                    continue
                if direction == "output":
                    if bits in self.drivers:
                        raise ModelError(f"net {bits} has two drivers")
                    if not bits.startswith("1'b"):
                        self.drivers[bits] = (instance, pin)
                elif direction == "input":
                    self.readers[bits].append((instance, pin))
        for target, source in self.module.assigns:
            raise ModelError(f"assign {target} = {source} is not supported")

    def pin_bits(self, instance, cell):
        bits = {}
        for pin, connection in instance.pins.items():
            if pin in cell.buses:
                width = len(cell.buses[pin][0])
                if len(connection) != width:
                    raise ModelError(f"{instance.name}.{pin}: {len(connection)} bits for a bus of {width}")
                for bit, net in zip(sorted(cell.buses[pin][0], reverse=True), connection):
                    bits[f"{pin}[{bit}]"] = net
            elif pin in cell.pins:
                if len(connection) > 1:
                    raise ModelError(f"{instance.name}.{pin}: {len(connection)} bits on a one-bit pin")
                bits[pin] = connection[0] if connection else None
            else:
                raise ModelError(f"{instance.name}: pin {pin} is not on {instance.cell}")
        for pin in cell.pins:
            bits.setdefault(pin, None)
        return bits

    def gate(self, name, program, fanin_nets):
        node = self.model.add(Node("gate", name, program))
        self.pending.append((node, fanin_nets))
        return node

    def drive(self, frame, net, node):
        if net is not None and not net.startswith("1'b"):
            self.net_node[(frame, net)] = node

    def site(self, instance, pin, node, position):
        self.pin_sites.setdefault((instance.name, pin), []).append((node, position))

    # CLOCK CONE
    def clock_cone(self, sources):
        cone = set(sources)
        queue = deque(sources)
        while queue:
            net = queue.popleft()
            for instance, pin in self.readers.get(net, []):
                cell = self.cells[instance.cell]
                outputs = []
                if CLOCK_GATE_CELLS.match(instance.cell):
                    if pin == "CLK":
                        outputs = ["GCLK"]
                elif not cell.sequential and not instance.cell.startswith("sg13g2_IOPad") \
                        and not SRAM_CELLS.match(instance.cell):
                    outputs = [output.name for output in cell.outputs]
                for output in outputs:
                    out_net = (instance.pins.get(output) or [None])[0]
                    if out_net and not out_net.startswith("1'b") and out_net not in cone:
                        cone.add(out_net)
                        queue.append(out_net)
        return cone

    def run(self):
        model = self.model
        self.connect()
        pad_core = {}
        for instance in self.module.instances:
            if instance.cell == INPUT_PAD:
                pad_core[instance.pins["pad"][0]] = instance.pins["p2c"][0]
            elif instance.cell == OUTPUT_PAD:
                pad_core[instance.pins["pad"][0]] = instance.pins["c2p"][0]
        for port in FREE_INPUTS + list(HELD_INPUTS) + [CAPTURE_CLOCK] + OBSERVED_OUTPUTS:
            if port not in pad_core:
                raise ModelError(f"port {port} has no pad")
        clock_sources = [pad_core[CAPTURE_CLOCK], pad_core["vin_pclk"], pad_core["spi_sclk"]]
        self.cone = self.clock_cone(clock_sources)
        self.model.clock_nets = self.cone

        # PATTERN INPUTS
        model.inputs = list(FREE_INPUTS) + ["pulse"]
        model.chains = self.chains
        for chain in self.chains:
            for position, flop in enumerate(chain.flops):
                model.chain_flops[flop] = (chain.index, position)
                model.inputs.append(f"load {chain.index} {position}")
        source_of = {name: index for index, name in enumerate(model.inputs)}

        for instance in self.module.instances:
            self.instance(instance, pad_core, source_of)
            for pin, bits in instance.pins.items():
                if len(bits) == 1 and bits[0] is not None:
                    model.pin_nets[(instance.name, pin)] = bits[0]
        self.chain_ports(pad_core)
        model.instance_count = len(self.module.instances)
        self.unused_spares = self.find_unused_spares()
        model.spare_instances = len(self.unused_spares)

        self.resolve()
        self.levelize()
        self.check_clocks(pad_core)
        self.make_faults()
        return model

    def instance(self, instance, pad_core, source_of):
        model = self.model
        cell = self.cells[instance.cell]
        pins = {pin: None for pin in cell.pins}
        pins.update({pin: (bits[0] if bits else None) for pin, bits in instance.pins.items() if pin in cell.pins})
        name = instance.name

        if instance.cell == INPUT_PAD:
            port = pins["pad"]
            core = pins["p2c"]
            if port in source_of:
                node = model.add(Node("input", f"{port}", source=source_of[port]))
                self.drive("lo", core, node)
                self.site(instance, "p2c", node, -1)
            elif port == CAPTURE_CLOCK:
                low = model.add(Node("input", "clk low", value="0"))
                high = model.add(Node("input", "clk pulse", source=source_of["pulse"]))
                self.drive("lo", core, low)
                self.drive("hi", core, high)
                self.site(instance, "p2c", low, -1)
                self.site(instance, "p2c", high, -1)
            elif port in HELD_INPUTS:
                value = str(HELD_INPUTS[port])
                low = model.add(Node("input", f"{port} low", value=value, relax="setup"))
                self.drive("lo", core, low)
                self.site(instance, "p2c", low, -1)
                if core in self.cone:
                    high = model.add(Node("input", f"{port} pulse", value=value, relax="setup"))
                    self.drive("hi", core, high)
                    self.site(instance, "p2c", high, -1)
            else:
                raise ModelError(f"input pad {name} on unknown port {port}")
            return
        if instance.cell == OUTPUT_PAD:
            node = self.gate(f"{pins['pad']}", BUFFER, [("lo", pins["c2p"])])
            model.observed.append((node, "output", pins["pad"]))
            self.site(instance, "c2p", node, 0)
            return
        if SUPPLY_PADS.match(instance.cell):
            return
        if instance.cell.startswith("sg13g2_IOPad"):
            raise ModelError(f"{name}: pad cell {instance.cell} is not modelled")

        if SRAM_CELLS.match(instance.cell):
            for pin, net in self.pin_bits(instance, cell).items():
                if cell.pins[pin].direction == "output":
                    node = model.add(Node("input", f"{name}/{pin}", value="X", relax="sram"))
                    self.drive("lo", net, node)
                elif net is not None:
                    node = self.gate(f"{name}/{pin}", BUFFER, [("lo", net)])
                    model.observed.append((node, "sram", f"{name}/{pin}"))
            return

        if FLOP_CELLS.match(instance.cell) or SET_RESET_FLOP_CELLS.match(instance.cell):
            with_set = bool(SET_RESET_FLOP_CELLS.match(instance.cell))
            place = model.chain_flops.get(name)
            if place is not None:
                load = model.add(Node("input", f"{name} load", source=source_of[f"load {place[0]} {place[1]}"]))
            else:
                load = model.add(Node("input", f"{name} load", value="X"))
            reset = ("lo", pins["RESET_B"])
            setn = [("lo", pins["SET_B"])] if with_set else []
            loaded = self.gate(f"{name}/Q", FLOP_LOADED_SET if with_set else FLOP_LOADED,
                               [reset, ("node", load)] + setn)
            self.drive("lo", pins["Q"], loaded)
            self.site(instance, "Q", loaded, -1)
            self.site(instance, "RESET_B", loaded, 0)
            if with_set:
                self.site(instance, "SET_B", loaded, 2)
                inverted = self.gate(f"{name}/Q_N", FLOP_LOADED_SET_INVERTED, [reset, ("node", load)] + setn)
                self.drive("lo", pins["Q_N"], inverted)
                self.site(instance, "Q_N", inverted, -1)
                self.site(instance, "RESET_B", inverted, 0)
                self.site(instance, "SET_B", inverted, 2)
            following = self.gate(f"{name} next", FLOP_NEXT_SET if with_set else FLOP_NEXT,
                                  [reset, ("lo", pins["CLK"]), ("hi", pins["CLK"]), ("lo", pins["SCE"]),
                                   ("lo", pins["D"]), ("lo", pins["SCD"]), ("node", loaded)] + setn)
            for pin, position in (("RESET_B", 0), ("CLK", 1), ("CLK", 2), ("SCE", 3), ("D", 4), ("SCD", 5)):
                self.site(instance, pin, following, position)
            if with_set:
                self.site(instance, "SET_B", following, 7)
            if place is not None:
                model.observed.append((following, "flop", place))
            model.flops.append((name, load, following, place))
            return
        if LATCH_CELLS.match(instance.cell):
            node = self.gate(f"{name}/Q", LATCH_OUTPUT,
                             [("lo", pins["RESET_B"]), ("lo", pins["GATE_N"]), ("lo", pins["D"])])
            self.drive("lo", pins["Q"], node)
            for pin, position in (("RESET_B", 0), ("GATE_N", 1), ("D", 2), ("Q", -1)):
                self.site(instance, pin, node, position)
            return
        if CLOCK_GATE_CELLS.match(instance.cell):
            latch = self.gate(f"{name} latch", GATE_LATCH,
                              [("lo", pins["CLK"]), ("lo", pins["GATE"]), ("lo", pins["SCE"])])
            low = self.gate(f"{name}/GCLK", GATED_CLOCK, [("lo", pins["CLK"]), ("node", latch)])
            high = self.gate(f"{name}/GCLK pulse", GATED_PULSE,
                             [("hi", pins["CLK"]), ("node", latch), ("lo", pins["CLK"])])
            self.drive("lo", pins["GCLK"], low)
            self.drive("hi", pins["GCLK"], high)
            for pin, node, position in (("CLK", latch, 0), ("GATE", latch, 1), ("SCE", latch, 2), ("CLK", low, 0),
                                        ("CLK", high, 0), ("CLK", high, 2), ("GCLK", low, -1), ("GCLK", high, -1)):
                self.site(instance, pin, node, position)
            return
        if cell.sequential:
            raise ModelError(f"{name}: sequential cell {instance.cell} is not modelled")

        inputs = [pin.name for pin in cell.inputs]
        for output in cell.outputs:
            if output.function is None:
                raise ModelError(f"{name}: output {output.name} of {instance.cell} has no function")
            program = compile_function(liberty.parse_function(output.function), inputs)
            frames = ["lo"]
            if any(pins.get(pin) in self.cone for pin in inputs):
                frames.append("hi")
            for frame in frames:
                node = self.gate(f"{name}/{output.name}" + (" pulse" if frame == "hi" else ""), program,
                                 [(frame, pins.get(pin)) for pin in inputs])
                self.drive(frame, pins.get(output.name), node)
                self.site(instance, output.name, node, -1)
                for position, pin in enumerate(inputs):
                    self.site(instance, pin, node, position)

    def chain_ports(self, pad_core):
        core_port = {core: port for port, core in pad_core.items()}
        for chain in self.chains:
            scan_in = core_port.get(chain.scan_in)
            instance_name, pin = chain.scan_out.rsplit("/", 1)
            outputs = [instance for instance in self.module.instances if instance.name == instance_name]
            if not outputs:
                raise ModelError(f"chain {chain.index}: no scan output cell {instance_name}")
            scan_out = None
            for output in self.cells[outputs[0].cell].outputs:
                net = self.past_buffers((outputs[0].pins.get(output.name) or [None])[0], core_port)
                scan_out = core_port.get(net)
            if scan_in != f"vin_data[{chain.index}]" or scan_out != f"vout_data[{chain.index}]":
                raise ModelError(f"chain {chain.index} runs from {scan_in} to {scan_out}")
            self.model.chain_ports.append((scan_in, scan_out))

    # Repair may put buffers or pairs of inverters between a scan output multiplexer and its pad.
    def past_buffers(self, net, core_port):
        seen = set()
        inverted = False
        while net is not None and net not in core_port and net not in seen:
            seen.add(net)
            loads = [instance for instance in self.module.instances
                     if any(net in bits for pin, bits in instance.pins.items()
                            if pin in {input_pin.name for input_pin in self.cells[instance.cell].inputs})]
            if len(loads) != 1:
                break
            cell = self.cells[loads[0].cell]
            if len(cell.inputs) != 1 or len(cell.outputs) != 1:
                break
            function = (cell.outputs[0].function or "").strip('"')
            for character in " ()":
                function = function.replace(character, "")
            name = cell.inputs[0].name
            if function in (f"!{name}", f"{name}'"):
                inverted = not inverted
            elif function != name:
                break
            net = (loads[0].pins.get(cell.outputs[0].name) or [None])[0]
        if inverted:
            raise ModelError(f"the scan output path from {net} to its pad inverts")
        return net

    # FANINS
    def resolve(self):
        model = self.model
        constants = {}

        def constant(value):
            if value not in constants:
                constants[value] = model.add(Node("input", f"constant {value}", value=value))
            return constants[value]

        undriven = set()
        for node, fanins in self.pending:
            resolved = []
            for frame, net in fanins:
                if frame == "node":
                    resolved.append(net)
                elif net is None:
                    resolved.append(constant("X"))
                elif net == "1'b0":
                    resolved.append(constant("0"))
                elif net == "1'b1":
                    resolved.append(constant("1"))
                else:
                    key = (frame, net) if (frame, net) in self.net_node else ("lo", net)
                    if key not in self.net_node:
                        undriven.add(net)
                        resolved.append(constant("X"))
                    else:
                        resolved.append(self.net_node[key])
            model.nodes[node].fanins = resolved
        if undriven:
            model.notes.append(f"{len(undriven)} undriven nets read as unknown, e.g. {sorted(undriven)[:3]}")

    def levelize(self):
        model = self.model
        count = len(model.nodes)
        fanouts = [[] for _ in range(count)]
        pending = [0] * count
        for index, node in enumerate(model.nodes):
            pending[index] = len(node.fanins)
            for fanin in node.fanins:
                fanouts[fanin].append(index)
        order = [index for index in range(count) if pending[index] == 0]
        for index in order:
            for fanout in fanouts[index]:
                pending[fanout] -= 1
                if pending[fanout] == 0:
                    order.append(fanout)
        if len(order) != count:
            stuck = [model.nodes[index].name for index in range(count) if pending[index]][:10]
            raise ModelError(f"combinational loop through {len(stuck)}+ nodes, e.g. {stuck}")
        renumber = {old: new for new, old in enumerate(order)}
        model.nodes = [model.nodes[old] for old in order]
        for node in model.nodes:
            node.fanins = [renumber[fanin] for fanin in node.fanins]
        model.observed = [(renumber[node], kind, label) for node, kind, label in model.observed]
        model.flops = [(name, renumber[load], renumber[following], place)
                       for name, load, following, place in model.flops]
        self.pin_sites = {key: [(renumber[node], position) for node, position in sites]
                          for key, sites in self.pin_sites.items()}
        self.net_node = {key: renumber[node] for key, node in self.net_node.items()}
        levels = [0] * count
        for index, node in enumerate(model.nodes):
            if node.fanins:
                levels[index] = 1 + max(levels[fanin] for fanin in node.fanins)
        model.levels = levels

    # CLOCK PATHS
    def check_clocks(self, pad_core):
        clock = pad_core[CAPTURE_CLOCK]
        report = defaultdict(int)
        odd = []
        unclocked = []
        for instance in self.module.instances:
            if FLOP_CELLS.match(instance.cell) or SET_RESET_FLOP_CELLS.match(instance.cell):
                kind, pin = "flop", "CLK"
            elif LATCH_CELLS.match(instance.cell):
                kind, pin = "lockup latch", "GATE_N"
            elif CLOCK_GATE_CELLS.match(instance.cell):
                kind, pin = "clock gate", "CLK"
            else:
                continue
            net = (instance.pins.get(pin) or [None])[0]
            paths = self.trace_clock(net, clock)
            if not paths:
                unclocked.append(instance.name)
                report[(kind, "no path from clk")] += 1
                continue
            for parity, gates, muxes in paths:
                report[(kind, f"parity {'odd' if parity else 'even'}, {gates} gate(s), {muxes} test mux(es)")] += 1
                if parity:
                    odd.append(instance.name)
        self.model.clock_report = sorted(report.items())
        self.model.clock_unclocked = unclocked
        if odd:
            raise ModelError(f"{len(odd)} clock pins see clk inverted, e.g. {odd[:5]}")
        spare = [name for name in unclocked if not name.startswith("spare_")]
        if spare:
            raise ModelError(f"{len(spare)} sequential cells have no clock path from clk, e.g. {spare[:5]}")

    def trace_clock(self, net, clock, parity=0, gates=0, muxes=0, depth=0):
        if net == clock:
            return [(parity, gates, muxes)]
        if net is None or net not in self.drivers or depth > 64:
            return []
        instance, pin = self.drivers[net]
        cell = self.cells[instance.cell]
        if CLOCK_GATE_CELLS.match(instance.cell):
            return self.trace_clock(instance.pins["CLK"][0], clock, parity, gates + 1, muxes, depth + 1)
        if cell.sequential or instance.cell.startswith("sg13g2_IOPad") or SRAM_CELLS.match(instance.cell):
            return []
        function = cell.pins[pin].function
        tree = liberty.parse_function(function)
        inputs = [p.name for p in cell.inputs]
        if not inputs:
            return []
        if len(inputs) == 1:
            inverting = tree[0] == "not"
            return self.trace_clock(instance.pins[inputs[0]][0], clock, parity ^ inverting, gates, muxes, depth + 1)
        if is_mux(tree):
            select, low, high = mux_parts(tree)
            paths = []
            for data in (low, high):
                paths += self.trace_clock(instance.pins[data[1]][0], clock, parity, gates, muxes + 1, depth + 1)
            return paths
        raise ModelError(f"clock net {net} passes through logic cell {instance.name} ({instance.cell})")

    # FAULTS
    def make_faults(self):
        model = self.model
        faults = []
        for instance in self.module.instances:
            cell = self.cells[instance.cell]
            if SRAM_CELLS.match(instance.cell) or SUPPLY_PADS.match(instance.cell):
                continue
            if instance.cell == INPUT_PAD:
                pins = ["p2c"]
            elif instance.cell == OUTPUT_PAD:
                pins = ["c2p"]
            else:
                pins = [pin.name for pin in cell.outputs] + [pin.name for pin in cell.inputs]
            tags = self.tags(instance)
            for pin in pins:
                sites = self.pin_sites.get((instance.name, pin))
                if not sites:
                    raise ModelError(f"{instance.name}/{pin} has no place in the model")
                for stuck in (0, 1):
                    faults.append(Fault(len(faults), instance.name, instance.cell, pin, stuck, sites, tags,
                                        instance.name in self.unused_spares))
        model.faults = faults
        self.collapse()

    def find_unused_spares(self):
        """Spare cells that drive nothing but other unused spares: gates and flops with open outputs, and the ties
        that hold them. A spare that a metal fix joined to the design drives a net that something else reads, and
        its faults count like any other cell's."""
        readers = {}
        for instance in self.module.instances:
            for pin in self.cells[instance.cell].inputs:
                for net in instance.pins.get(pin.name) or []:
                    if net is not None:
                        readers.setdefault(net, set()).add(instance.name)
        unused = {instance.name: instance for instance in self.module.instances if instance.name.startswith("spare_")}
        changed = True
        while changed:
            changed = False
            for name, instance in list(unused.items()):
                for pin in self.cells[instance.cell].outputs:
                    nets = [net for net in instance.pins.get(pin.name) or [] if net is not None]
                    if any(reader not in unused for net in nets for reader in readers.get(net, ())):
                        del unused[name]
                        changed = True
                        break
        return set(unused)

    def tags(self, instance):
        if CLOCK_GATE_CELLS.match(instance.cell):
            return ("clock gates",)
        if LATCH_CELLS.match(instance.cell):
            return ("lockup latches",)
        if instance.cell.startswith("sg13g2_IOPad"):
            return ("pads",)
        if any(f".{sync}." in instance.name for sync in self.syncs):
            return ("synchronizers",)
        return ()

    def collapse(self):
        model = self.model
        model.representative = self.equivalence_classes(single_input_only=False)
        model.transition_representative = self.equivalence_classes(single_input_only=True)

    # Transition faults keep only the rules that hold over two frames: a buffer or an inverter, and the two ends of
    # a fanout-free net. An AND input and its output do not rise and fall together.
    def equivalence_classes(self, single_input_only):
        model = self.model
        parent = list(range(len(model.faults)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        by_pin = {}
        for fault in model.faults:
            by_pin[(fault.instance, fault.pin, fault.stuck)] = fault.index

        # Same faulty function of one combinational cell.
        tables = {}
        for instance in self.module.instances:
            cell = self.cells[instance.cell]
            if cell.sequential or instance.cell.startswith("sg13g2_IOPad") or SRAM_CELLS.match(instance.cell):
                continue
            outputs = cell.outputs
            inputs = [pin.name for pin in cell.inputs]
            if len(outputs) != 1 or not inputs or len(inputs) > 6:
                continue
            if single_input_only and len(inputs) != 1:
                continue
            key = instance.cell
            if key not in tables:
                program = compile_function(liberty.parse_function(outputs[0].function), inputs)
                width = len(inputs)
                groups = defaultdict(list)
                full = (1 << (1 << width)) - 1
                groups[0].append((outputs[0].name, 0))
                groups[full].append((outputs[0].name, 1))
                for position, pin in enumerate(inputs):
                    for stuck in (0, 1):
                        groups[truth_table(program, width, position, stuck)].append((pin, stuck))
                tables[key] = [members for members in groups.values() if len(members) > 1]
            for members in tables[key]:
                first = by_pin[(instance.name, members[0][0], members[0][1])]
                for pin, stuck in members[1:]:
                    union(first, by_pin[(instance.name, pin, stuck)])

        # The two ends of a fanout-free net.
        for net, readers in self.readers.items():
            if len(readers) != 1 or net not in self.drivers:
                continue
            driver, driver_pin = self.drivers[net]
            reader, reader_pin = readers[0]
            for stuck in (0, 1):
                first = by_pin.get((driver.name, driver_pin, stuck))
                second = by_pin.get((reader.name, reader_pin, stuck))
                if first is not None and second is not None:
                    union(first, second)

        return [find(fault.index) for fault in model.faults]


# MODEL FILE FOR THE FAULT SIMULATOR

def write_model(model, path, fault_indices):
    with open(path, "w") as out:
        out.write(f"inputs {len(model.inputs)}\n")
        out.write(f"nodes {len(model.nodes)}\n")
        for index, node in enumerate(model.nodes):
            if node.kind == "input":
                out.write(f"i {node.source} {node.value}\n")
            else:
                out.write(f"g {model.levels[index]} {len(node.program)} {' '.join(map(str, node.program))} "
                          f"{len(node.fanins)} {' '.join(map(str, node.fanins))}\n")
        observed = [entry for entry in model.observed if entry[1] != "sram"]
        out.write(f"observed {len(observed)}\n")
        for node, kind, label in observed:
            out.write(f"{node}\n")
        out.write(f"faults {len(fault_indices)}\n")
        for index in fault_indices:
            fault = model.faults[index]
            sites = " ".join(f"{node} {position}" for node, position in fault.sites)
            out.write(f"{index} {fault.stuck} {len(fault.sites)} {sites}\n")
    return observed
