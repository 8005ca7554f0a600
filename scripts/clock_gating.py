#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}

REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
MULTIPLEXER = re.compile(r"sg13g2_mux2_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
PAD_IN = re.compile(r"sg13g2_IOPadIn\w*$")
PAD_OUT = re.compile(r"sg13g2_IOPad(Out|TriOut|InOut)\w*$")
KIT_CELL = re.compile(r"(sg13g2_|RM_IHPSG13_)\w+$")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")

# Spare flops of the layout, named spare_<island>_<cell>, have their clock
# tied until an ECO takes them into use.
SPARE = re.compile(r"spare_\d+_\w+$")

# The plan counts the lanes and the sum trees as units, although the RTL
# builds them inside the window.
SUB_UNITS = ("u_lane", "u_sums")


class NetlistError(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.cells = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.lines = text.splitlines()
        self.tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(self.unread(line, "unknown character"))
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                self.tokens.append((kind, match.group(kind), line))
            line += match.group(0).count("\n")
            position = match.end()
        self.index = 0

    def unread(self, line, why):
        shown = self.lines[line - 1].strip() if 0 < line <= len(self.lines) else ""
        return f"line {line} cannot be read ({why}): {shown[:120]}"

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            wanted = value or kind or "more text"
            found = repr(token[1]) if token[0] != "end" else "the end of the file"
            raise NetlistError(self.unread(token[2], f"expected {wanted!r}, found {found}"))
        self.index += 1
        return token

    def identifier(self):
        token = self.peek()
        if token[0] not in ("name", "escaped"):
            found = repr(token[1]) if token[0] != "end" else "the end of the file"
            raise NetlistError(self.unread(token[2], f"expected a name, found {found}"))
        self.index += 1
        return token[1]

    def integer(self):
        return int(self.take(kind="number")[1])

    def parse(self):
        netlist = Netlist()
        if not self.tokens:
            raise NetlistError("the netlist is empty")
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError(self.unread(self.peek()[2], "statement outside a module"))
            if netlist.module:
                raise NetlistError(self.unread(self.peek()[2], "a second module; a flat netlist is expected"))
            self.module(netlist)
        if not netlist.module:
            raise NetlistError("the netlist has no module")
        return netlist

    def module(self, netlist):
        self.take("module")
        netlist.module = self.identifier()
        self.take("(")
        if self.peek()[1] != ")":
            self.identifier()
            while self.peek()[1] == ",":
                self.take(",")
                self.identifier()
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take("endmodule")
                return
            if token[0] == "end":
                raise NetlistError(self.unread(token[2], "the module has no endmodule"))
            if token[1] in DECLARATIONS:
                self.declaration(netlist)
            elif token[1] == "assign":
                self.assign(netlist)
            elif token[0] in ("name", "escaped") and token[1] not in ("module", "endmodule"):
                self.cell(netlist)
            else:
                raise NetlistError(self.unread(token[2], "unknown statement"))

    def declaration(self, netlist):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take("wire")
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.identifier()
            if bits:
                netlist.vectors[name] = bits
            if kind != "wire":
                netlist.ports[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, netlist):
        line = self.take("assign")[2]
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        netlist.assigns.append((left, right, line))

    def cell(self, netlist):
        kind = self.identifier()
        line = self.peek()[2]
        if self.peek()[1] == "#":
            raise NetlistError(self.unread(line, "parameters on a cell"))
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[0] == "end":
                raise NetlistError(self.unread(line, "the netlist ends inside this cell"))
            if self.peek()[1] != ".":
                raise NetlistError(self.unread(self.peek()[2], "connection by position"))
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                raise NetlistError(self.unread(self.peek()[2], "expected ',' or ')' after a connection"))
        self.take(")")
        self.take(";")
        netlist.cells.append((kind, name, pins, line))

    # An expression is kept as a list of items, each a name with an optional
    # bit range or a constant, and expanded once every vector is declared.
    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            items = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                items += self.expression()
            self.take("}")
            return items
        token = self.peek()
        if token[0] == "number":
            self.take()
            return [("constant", token[1], token[2])]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            return [("select", name, high, low, token[2])]
        return [("net", name, token[2])]


def expand(netlist, items, parser):
    bits = []
    for item in items:
        if item[0] == "constant":
            width = re.match(r"(\d*)'", item[1])
            count = int(width.group(1)) if width and width.group(1) else 1
            bits += [f"constant {item[1]}"] * count
        elif item[0] == "select":
            _, name, high, low, line = item
            if name not in netlist.vectors:
                raise NetlistError(parser.unread(line, f"bit select of {name}, which is not a declared vector"))
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            _, name, line = item
            if name in netlist.vectors:
                high, low = netlist.vectors[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
    return bits


# CONNECTIVITY
class Design:
    def __init__(self, netlist, parser):
        self.netlist = netlist
        self.cells = {}
        self.drivers = defaultdict(list)
        for name, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                for bit in expand(netlist, [("net", name, 0)], parser):
                    self.drivers[bit].append(("port", name, None))
        for kind, name, pins, line in netlist.cells:
            if not KIT_CELL.match(kind):
                raise NetlistError(parser.unread(line, f"cell {kind} is not from the kit"))
            if name in self.cells:
                raise NetlistError(parser.unread(line, f"instance {name} appears twice"))
            connections = {pin: expand(netlist, items, parser) for pin, items in pins.items()}
            self.cells[name] = (kind, connections)
            for pin, bits in connections.items():
                if pin in OUTPUT_PINS or (pin == "pad" and PAD_OUT.match(kind)):
                    for bit in bits:
                        if not bit.startswith("constant"):
                            self.drivers[bit].append(("cell", name, pin))
        for left, right, line in netlist.assigns:
            targets = expand(netlist, left, parser)
            sources = expand(netlist, right, parser)
            if len(targets) != len(sources):
                raise NetlistError(parser.unread(line, "the two sides of the assignment differ in width"))
            for target, source in zip(targets, sources):
                self.drivers[target].append(("assign", source, None))
        self.paths = {}
        self.open = set()

    def tied(self, bit):
        if bit.startswith("constant"):
            return True
        drivers = self.drivers.get(bit, [])
        return (len(drivers) == 1 and drivers[0][0] == "cell"
                and bool(TIE.match(self.cells[drivers[0][1]][0])))

    def input_bit(self, cell, pin):
        bits = self.cells[cell][1].get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError(f"{display(cell)} has no single net on {pin}")
        return bits[0]

    # Each path back from a clock pin ends at a root and lists the clock gates,
    # multiplexers and inversions on the way.
    def trace(self, bit):
        if bit in self.paths:
            return self.paths[bit]
        if bit in self.open:
            raise NetlistError(f"the clock net {display(bit)} is in a loop")
        if bit.startswith("constant"):
            raise NetlistError(f"the clock is tied to {bit.split()[1]}")
        drivers = self.drivers.get(bit, [])
        if not drivers:
            raise NetlistError(f"the clock net {display(bit)} has no driver")
        if len(drivers) > 1:
            raise NetlistError(f"the clock net {display(bit)} has {len(drivers)} drivers")
        self.open.add(bit)
        try:
            paths = self.follow(bit, *drivers[0])
        finally:
            self.open.discard(bit)
        self.paths[bit] = paths
        return paths

    def follow(self, bit, kind, name, pin):
        if kind == "port":
            paths = [(name, (), (), 0)]
        elif kind == "assign":
            paths = self.trace(name)
        else:
            cell = self.cells[name][0]
            if BUFFER.match(cell):
                paths = self.trace(self.input_bit(name, "A"))
            elif INVERTER.match(cell):
                paths = [(root, gates, muxes, 1 - inverted) for root, gates, muxes, inverted
                         in self.trace(self.input_bit(name, "A"))]
            elif PAD_IN.match(cell):
                paths = self.trace(self.input_bit(name, "pad"))
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                paths = [(root, (name,) + gates, muxes, inverted) for root, gates, muxes, inverted
                         in self.trace(self.input_bit(name, "CLK"))]
            elif MULTIPLEXER.match(cell):
                paths = [(root, gates, (name,) + muxes, inverted) for select in ("A0", "A1")
                         for root, gates, muxes, inverted in self.trace(self.input_bit(name, select))]
            elif REGISTER.match(cell) and pin in ("Q", "Q_N"):
                paths = [(f"register {display(register_name(name))}", (), (), int(pin == "Q_N"))]
            else:
                raise NetlistError(f"the clock net {display(bit)} is driven by {cell} {display(name)} pin {pin}, "
                                   "which is neither a buffer, an inverter, a multiplexer nor a clock gate")
        return paths


def display(name):
    return name[1:] if name.startswith("\\") else name


# NAMES
def register_name(instance):
    name = display(instance)
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\.u_cell$", "", name)


def unit_of(register):
    parts = register.split(".")
    if len(parts) == 1:
        return "top", re.sub(r"\d+", "*", register)
    depth = 2 if parts[0] == "u_core" and len(parts) > 2 else 1
    for index in range(depth, len(parts) - 1):
        if parts[index] in SUB_UNITS:
            depth = index + 1
    return pattern(".".join(parts[:depth])), ".".join(parts[depth:])


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"(\[\d+\])+$", "", name))


def source(paths):
    roots = []
    muxes = []
    for root, _, path_muxes, inverted in paths:
        label = f"{root} inverted" if inverted else root
        if label not in roots:
            roots.append(label)
        muxes += [register_name(mux) for mux in path_muxes if register_name(mux) not in muxes]
    return " or ".join(roots) + (f" by {', '.join(muxes)}" if muxes else "")


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Reports the share of registers behind a clock gate, by unit, "
                                                 "from a flat gate-level netlist.")
    parser.add_argument("netlist", metavar="NETLIST")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist, errors="replace") as handle:
            text = handle.read()
        reader = Parser(text)
        design = Design(reader.parse(), reader)
    except (OSError, NetlistError) as error:
        print(f"FAIL input: {error}")
        print("1 failed")
        return 1

    registers = {name: cell for name, cell in design.cells.items() if REGISTER.match(cell[0])}
    gate_count = sum(1 for kind, _ in design.cells.values() if CLOCK_GATE.match(kind))
    print(f"PASS input: module {design.netlist.module}, {len(design.cells)} cells, "
          f"{len(registers)} registers, {gate_count} clock gates")
    if not registers:
        print("FAIL registers: the netlist has no register")
        print("1 failed")
        return 1

    units = defaultdict(lambda: [0, 0])
    groups = defaultdict(lambda: [0, set()])
    untraced = []
    spares = []
    for instance, (kind, pins) in sorted(registers.items()):
        register = register_name(instance)
        clock_pins = [pin for pin in CLOCK_PINS if pin in pins]
        try:
            if len(clock_pins) != 1:
                raise NetlistError(f"{kind} has no single clock pin")
            clock_bit = design.input_bit(instance, clock_pins[0])
            if SPARE.match(register) and design.tied(clock_bit):
                spares.append(register)
                continue
            paths = design.trace(clock_bit)
        except NetlistError as error:
            untraced.append(f"{register}: {error}")
            continue
        gated = all(gates for _, gates, _, _ in paths)
        clock = source(paths)
        if not gated and any(gates for _, gates, _, _ in paths):
            clock += ", gated on some paths only"
        unit, rest = unit_of(register)
        units[unit][0] += 1
        units[unit][1] += int(gated)
        gate_names = {register_name(gate) for _, gates, _, _ in paths for gate in gates[:1]}
        group = groups[(unit, gated, pattern(rest), clock)]
        group[0] += 1
        group[1] |= gate_names

    if untraced:
        shown = "; ".join(untraced[:5])
        more = f" and {len(untraced) - 5} more" if len(untraced) > 5 else ""
        print(f"FAIL clocks: {len(untraced)} of {len(registers)} registers have a clock that cannot be traced: "
              f"{shown}{more}")
        print("1 failed")
        return 1
    print(f"PASS clocks: every one of {len(registers) - len(spares)} registers traced to its source")
    if spares:
        print(f"PASS spares: {len(spares)} spare registers with a tied clock, left out of the table "
              f"({', '.join(sorted(spares)[:3])}{' and more' if len(spares) > 3 else ''})")

    # TABLE
    width = max(len(unit) for unit in units) + 2
    print()
    print(f"{'unit':<{width}}{'registers':>10}{'gated':>8}{'share':>9}")
    for unit in sorted(units):
        total, gated = units[unit]
        print(f"{unit:<{width}}{total:>10}{gated:>8}{100.0 * gated / total:>8.1f}%")
    total = sum(count for count, _ in units.values())
    gated = sum(count for _, count in units.values())
    print(f"{'total':<{width}}{total:>10}{gated:>8}{100.0 * gated / total:>8.1f}%")

    # GROUPS
    print()
    for (unit, is_gated, name, clock), (count, gate_names) in sorted(groups.items()):
        if not is_gated:
            print(f"UNGATED {unit} {name}: {count} on {clock}")
    print()
    for (unit, is_gated, name, clock), (count, gate_names) in sorted(groups.items()):
        if is_gated:
            shown = ", ".join(sorted({pattern(gate.split(".", 2)[-1]) for gate in gate_names}))
            print(f"GATED {unit} {name}: {count} on {clock} through {shown}")
    print()
    print("all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
