#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

from netlist import parse_function, read_liberty, read_netlist

INVERSE = {"and": "NAND", "or": "NOR", "xor": "XNOR"}
PLAIN = {"and": "AND", "or": "OR", "xor": "XOR"}
MACRO_PREFIX = "macro:"


class View:
    def __init__(self):
        self.inputs = []       # (bench name, origin kind, origin)
        self.outputs = []      # (bench name, origin kind, origin)
        self.gates = {}        # output name -> (operator, input names)
        self.cells = {}        # output net -> instance, for the cell-level view
        self.constants = {}    # net -> 0 or 1
        self.dropped = Counter()


def fail(message):
    sys.exit(f"export_view: {message}")


def base_pin(pin):
    return pin.split("[")[0]


def build_view(netlist, cells, holds, scan_patterns):
    view = View()
    names = {}

    def name(net):
        return names.get(net, net)

    for port, value in holds.items():
        if port not in netlist.inputs:
            fail(f"held port {port} is not an input of {netlist.name}")
        view.constants[port] = value
    view.constants["0"], view.constants["1"] = 0, 1

    # PORTS
    for port in netlist.inputs:
        if port not in holds:
            view.inputs.append((port, "port", port))
    for port in netlist.outputs:
        view.outputs.append((port, "port", port))

    # CELLS
    combinational = []
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            fail(f"no Liberty view for cell {instance.cell} ({instance.name})")
        if not instance.pins:
            view.dropped["no pins"] += 1
            continue
        scan_flop = any(fnmatch.fnmatch(cell.name, pattern) for pattern in scan_patterns)
        if scan_flop:
            if "Q" in instance.pins:
                names[instance.pins["Q"]] = f"{instance.name}/Q"
                view.inputs.append((f"{instance.name}/Q", "flop", instance.name))
            if "Q_N" in instance.pins:
                q = f"{instance.name}/Q"
                if "Q" not in instance.pins:
                    view.inputs.append((q, "flop", instance.name))
                view.gates[instance.pins["Q_N"]] = ("NOT", [q])
            view.outputs.append((instance.pins["D"], "flop", instance.name))
            view.dropped["scan flop"] += 1
        elif cell.sequential or not cell.functions:
            # Latches, clock gates and macros: outputs are free inputs, inputs
            # are not observed. A macro output is an unknown value when the
            # patterns are replayed, so it carries a prefix of its own.
            macro = not cell.sequential
            for pin, net in instance.pins.items():
                if cell.directions.get(base_pin(pin)) == "output":
                    if net in names:
                        fail(f"net {net} has a second driver in {instance.name}")
                    if macro:
                        names[net] = f"{MACRO_PREFIX}{instance.name}/{pin}"
                        view.inputs.append((names[net], "macro", instance.name))
                    else:
                        names[net] = f"{instance.name}/{pin}"
                        view.inputs.append((names[net], cell.name, instance.name))
            view.dropped[f"cut {cell.name}"] += 1
        else:
            combinational.append((instance, cell))

    for instance, cell in combinational:
        for pin, function in cell.functions.items():
            if cell.directions.get(pin) != "output" or pin not in instance.pins:
                continue
            net = instance.pins[pin]
            if net in view.gates or net in view.constants or net in names:
                fail(f"net {net} has a second driver in {instance.name}")
            add_function(view, instance, pin, parse_function(function), name)
            view.cells[net] = instance

    view.outputs = [(name(net), kind, origin) for net, kind, origin in view.outputs]
    check_drivers(view)
    return view, names


def check_drivers(view):
    driven = set(view.gates) | set(view.constants) | {net for net, _, _ in view.inputs}
    undriven = {}
    for target, (_, sources) in view.gates.items():
        for source in sources:
            if isinstance(source, str) and source not in driven:
                reader = view.cells[target].name if target in view.cells else target.split("~")[0].rsplit("/", 1)[0]
                undriven.setdefault(source, reader)
    for net, _, origin in view.outputs:
        if net not in driven:
            undriven.setdefault(net, origin)
    if undriven:
        net, reader = next(iter(undriven.items()))
        fail(f"nets without a driver: {len(undriven)}, first {net} (read by {reader})")


def add_function(view, instance, pin, tree, name):
    count = 0

    def emit(term, target=None):
        nonlocal count
        if isinstance(term, int):
            if target:
                view.constants[target] = term
            return term
        if isinstance(term, str):
            if term not in instance.pins:
                fail(f"{instance.name}: pin {term} is not connected")
            net = name(instance.pins[term])
            if target:
                view.gates[target] = ("BUFF", [net])
            return net if not target else target
        if target is None:
            count += 1
            target = f"{instance.name}/{pin}~{count}"
        operator, operands = term
        if operator == "not":
            inner = operands[0]
            if isinstance(inner, tuple) and inner[0] != "not":
                view.gates[target] = (INVERSE[inner[0]], [emit(operand) for operand in inner[1]])
            else:
                view.gates[target] = ("NOT", [emit(inner)])
        else:
            view.gates[target] = (PLAIN[operator], [emit(operand) for operand in operands])
        return target

    emit(tree, instance.pins[pin])


# CONSTANTS AND SWEEP

def topological_order(gates, roots):
    order = []
    state = {}
    for root in roots:
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net) == 2 or net not in gates:
                continue
            if state.get(net) == 1:
                fail(f"combinational loop through {net}")
            state[net] = 1
            stack.append((net, True))
            stack.extend((source, False) for source in gates[net][1] if isinstance(source, str))
    return order


def simplify(operator, sources):
    inverted = operator in ("NAND", "NOR", "XNOR", "NOT")
    kind = {"NAND": "AND", "NOR": "OR", "XNOR": "XOR", "NOT": "BUFF"}.get(operator, operator)
    kept = []
    for source in sources:
        if not isinstance(source, int):
            kept.append(source)
        elif kind == "AND" and source == 0:
            return int(inverted)
        elif kind == "OR" and source == 1:
            return int(not inverted)
        elif kind in ("XOR", "BUFF") and source == 1:
            inverted = not inverted
    if not kept:
        return int(inverted) if kind in ("OR", "XOR", "BUFF") else int(not inverted)
    if len(kept) == 1:
        return ("NOT" if inverted else "BUFF", kept)
    return ({"AND": "NAND", "OR": "NOR", "XOR": "XNOR"}[kind] if inverted else kind, kept)


def propagate(view):
    roots = [net for net, _, _ in view.outputs]
    for net in topological_order(view.gates, roots):
        operator, sources = view.gates[net]
        sources = [view.constants.get(source, source) if isinstance(source, str) else source
                   for source in sources]
        result = simplify(operator, sources)
        if isinstance(result, int):
            view.constants[net] = result
            del view.gates[net]
        else:
            view.gates[net] = result
    live = set(topological_order(view.gates, [net for net in roots if net not in view.constants]))
    swept = len(view.gates) - len(live)
    view.gates = {net: gate for net, gate in view.gates.items() if net in live}
    return swept


# WRITERS

def write_bench(view, path):
    with open(path, "w") as bench:
        bench.write(f"# written by scripts/atpg_export/export_view.py\n")
        for net, _, _ in view.inputs:
            bench.write(f"INPUT({net})\n")
        for net in dict.fromkeys(net for net, _, _ in view.outputs if net not in view.constants):
            bench.write(f"OUTPUT({net})\n")
        for net in topological_order(view.gates, list(view.gates)):
            operator, sources = view.gates[net]
            bench.write(f"{net} = {operator}({', '.join(sources)})\n")


def verilog_name(name, used):
    base = re.sub(r"\W", "_", name)
    candidate = base
    suffix = 1
    while candidate in used:
        suffix += 1
        candidate = f"{base}_{suffix}"
    used.add(candidate)
    return candidate


def write_verilog(view, names, cells, fixed, module, path, extra_inputs):
    inputs = [net for net, _, _ in view.inputs] + extra_inputs
    outputs = list(dict.fromkeys(net for net, _, _ in view.outputs if net not in fixed))
    live = []
    seen = set()
    stack = list(outputs)
    while stack:
        net = stack.pop()
        instance = view.cells.get(net)
        if net in fixed or instance is None or instance.name in seen:
            continue
        seen.add(instance.name)
        live.append(instance)
        cell = cells[instance.cell]
        for pin, source in instance.pins.items():
            if cell.directions.get(base_pin(pin)) != "output":
                stack.append(names.get(source, source))

    used = set()
    ports = {net: verilog_name(net, used) for net in inputs}
    drivers = set(inputs)
    wires = {}
    # Constants reach the cells through wires, since the pad models take their
    # pad pin as an inout.
    ties = set()

    def connect(net):
        net = names.get(net, net)
        if net in fixed:
            net = f"tie_{fixed[net]}"
            ties.add(net)
        if net in ports:
            return ports[net]
        if net not in wires:
            wires[net] = verilog_name(net, used)
        return wires[net]

    body = []
    for instance in sorted(live, key=lambda instance: instance.name):
        cell = cells[instance.cell]
        pins = ", ".join(f".{pin}({connect(net)})" for pin, net in instance.pins.items())
        drivers.update(instance.pins[pin] for pin in cell.outputs() if pin in instance.pins)
        body.append(f"  {instance.cell} {verilog_name(instance.name, used)} ({pins});\n")

    # An output that is also an input gets a port of its own.
    output_ports = {}
    assigns = []
    for net in outputs:
        if net in ports:
            output_ports[net] = verilog_name(net + "_out", used)
            assigns.append(f"  assign {output_ports[net]} = {ports[net]};\n")
        else:
            output_ports[net] = connect(net)
            del wires[net]
            if net not in drivers:
                fail(f"output {net} of the cell view has no driver")

    drivers.update(ties)
    undriven = [net for net in wires if net not in drivers]
    if undriven:
        fail(f"{len(undriven)} nets of the cell view have no driver, first {undriven[0]}")

    with open(path, "w") as verilog:
        verilog.write("// written by scripts/atpg_export/export_view.py\n")
        verilog.write(f"module {module} ({', '.join([ports[net] for net in inputs] + list(output_ports.values()))});\n")
        for net in inputs:
            verilog.write(f"  input {ports[net]};\n")
        for port in output_ports.values():
            verilog.write(f"  output {port};\n")
        for wire in wires.values():
            verilog.write(f"  wire {wire};\n")
        verilog.writelines(f"  assign {wires[tie]} = 1'b{tie[-1]};\n" for tie in sorted(ties))
        verilog.writelines(assigns)
        verilog.writelines(body)
        verilog.write("endmodule\n")
    return {"input": ports, "output": output_ports}, len(live)


def write_map(view, ports, holds, path):
    with open(path, "w") as map_file:
        map_file.write("# written by scripts/atpg_export/export_view.py\n")
        map_file.write("# role\tbench_name\tverilog_name\tkind\torigin\n")
        map_file.write("# constant_0 and constant_1 are outputs at a constant, held gives the value as origin\n")
        for role, rows in (("input", view.inputs), ("output", view.outputs)):
            for net, kind, origin in rows:
                if net in view.constants and net not in view.gates and role == "output":
                    role_here = f"constant_{view.constants[net]}"
                else:
                    role_here = role
                map_file.write(f"{role_here}\t{net}\t{ports.get(role, {}).get(net, '-')}\t{kind}\t{origin}\n")
        for port, value in holds.items():
            map_file.write(f"held\t{port}\t-\tport\t{value}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the full-scan combinational view of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--scan-cell", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--verilog")
    parser.add_argument("--map", required=True)
    parser.add_argument("--verilog-clock", action="append", default=[], metavar="PORT",
                        help="unconnected input added to the Verilog view for tools that want a clock")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    netlist = read_netlist(args.netlist)
    holds = {}
    for hold in args.hold:
        port, _, value = hold.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {hold}: value must be 0 or 1")
        holds[port] = int(value)

    view, names = build_view(netlist, cells, holds, args.scan_cell or ["sg13g2_sdf*"])
    gates_before = len(view.gates)
    fixed = dict(view.constants)
    swept = propagate(view)
    used = {source for _, sources in view.gates.values() for source in sources}
    used.update(net for net, _, _ in view.outputs)
    # Macro outputs stay, since the cell view keeps the cells that read them.
    unused = [row for row in view.inputs if row[1] not in ("port", "flop", "macro") and row[0] not in used]
    view.inputs = [row for row in view.inputs if row not in unused]
    write_bench(view, args.bench)
    ports, live_cells = {}, 0
    if args.verilog:
        ports, live_cells = write_verilog(view, names, cells, fixed, netlist.name + "_scan_view", args.verilog,
                                          args.verilog_clock)
    write_map(view, ports, holds, args.map)

    kinds = Counter(kind for _, kind, _ in view.inputs)
    print(f"instances {len(netlist.instances)}")
    for reason, count in sorted(view.dropped.items()):
        print(f"  {reason}: {count}")
    print(f"inputs {len(view.inputs)}, {len(unused)} unused cut-cell outputs left out "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
    macros = [net for net, kind, _ in view.inputs if kind == "macro"]
    print(f"macro outputs {len(macros)}, {sum(1 for net in macros if net in used)} read by kept gates")
    print(f"outputs {len(view.outputs)} ({sum(1 for net, _, _ in view.outputs if net in view.constants and net not in view.gates)} constant)")
    print(f"gates {gates_before} before constants, {len(view.gates)} kept, "
          f"{gates_before - len(view.gates) - swept} constant, {swept} unobserved")
    if args.verilog:
        print(f"verilog view cells {live_cells}")


if __name__ == "__main__":
    main()
