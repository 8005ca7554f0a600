#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

PORTS = {
    "A": ("A_CLK", ("A_MEN", "A_WEN", "A_REN")),
    "BIST": ("A_BIST_CLK", ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")),
}
COMBINATIONS = ("000", "001", "010", "011", "100", "101", "110", "111")
READ = "101"
WRITE = "110"
UNITS_PF = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}
UNITS_V = {"1mV": 1e-3, "10mV": 1e-2, "100mV": 0.1, "1V": 1.0}


class Failure(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\n|[ \t\r\f]+|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"Liberty: cannot read the text at character {position}")
        position = match.end()
        token = match.group()
        if token == "\n" or not (token.isspace() or token == "\\\n"):
            yield token


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    # A simple attribute ends at its semicolon or, as the kit writes some, at the end of its line.
    stream = list(tokens(text))
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(stream) and stream[position] == "\n":
            position += 1

    def expect(token):
        nonlocal position
        skip_lines()
        if position >= len(stream) or stream[position] != token:
            found = stream[position] if position < len(stream) else "the end of the file"
            raise Failure(f"Liberty: expected '{token}', found '{found}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(stream) and stream[position] != ")":
            if stream[position] not in (",", "\n"):
                values.append(unquote(stream[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        skip_lines()
        while position < len(stream) and stream[position] != "}":
            name = stream[position]
            position += 1
            skip_lines()
            if position >= len(stream):
                raise Failure(f"Liberty: the file ends after '{name}'")
            if stream[position] == ":":
                position += 1
                value = []
                while position < len(stream) and stream[position] not in (";", "\n", "}"):
                    value.append(unquote(stream[position]))
                    position += 1
                if position < len(stream) and stream[position] in (";", "\n"):
                    position += 1
                group.attributes[name] = " ".join(value)
            elif stream[position] == "(":
                values = arguments()
                skip_lines()
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.children.append(child)
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                raise Failure(f"Liberty: cannot read the statement that begins '{name} {stream[position]}'")
            skip_lines()

    top = Group("file", [])
    body(top)
    if position != len(stream):
        raise Failure("Liberty: unbalanced '}'")
    return top


def condition(text, names):
    # Liberty's boolean syntax: ! and ' negate, & * or a space join, | + ^ combine.
    words = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    if "".join(words) != re.sub(r"\s+", "", text):
        raise Failure(f"Liberty: cannot read the condition '{text}'")
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def either():
        nonlocal position
        value = both()
        while peek() in ("|", "+", "^"):
            operator = words[position]
            position += 1
            right = both()
            value = (lambda a, b, op: lambda bits: (a(bits) ^ b(bits)) if op == "^" else (a(bits) or b(bits)))(value, right, operator)
        return value

    def both():
        nonlocal position
        value = single()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                position += 1
            right = single()
            value = (lambda a, b: lambda bits: a(bits) and b(bits))(value, right)
        return value

    def single():
        nonlocal position
        token = peek()
        if token is None:
            raise Failure(f"Liberty: the condition '{text}' ends early")
        position += 1
        if token == "!":
            inner = single()
            value = lambda bits: not inner(bits)
        elif token == "(":
            value = either()
            if peek() != ")":
                raise Failure(f"Liberty: unbalanced parenthesis in '{text}'")
            position += 1
        elif token in ("0", "1"):
            value = (lambda constant: lambda bits: constant)(token == "1")
        elif token in names:
            value = (lambda index: lambda bits: bits[index] == "1")(names.index(token))
        else:
            raise Failure(f"Liberty: the condition '{text}' names {token}, not one of {', '.join(names)}")
        while peek() == "'":
            position += 1
            value = (lambda inner: lambda bits: not inner(bits))(value)
        return value

    value = either()
    if position != len(words):
        raise Failure(f"Liberty: cannot read the condition '{text}'")
    return value


def scalar(group, kind):
    tables = group.groups(kind)
    if not tables:
        return 0.0
    if len(tables) != 1 or tables[0].arguments != ["scalar"]:
        raise Failure(f"Liberty: {kind} is not one scalar value")
    values = tables[0].attributes.get("values")
    try:
        return float(values[0])
    except (TypeError, IndexError, ValueError):
        raise Failure(f"Liberty: cannot read the values of {kind}")


def energies(path, cell_name):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the Liberty {path}: {error.strerror}")
    libraries = parse_liberty(text).groups("library")
    if len(libraries) != 1:
        raise Failure(f"Liberty: {path} holds {len(libraries)} libraries, not one")
    library = libraries[0]

    # Energy unit
    load_unit = library.attributes.get("capacitive_load_unit")
    volt_unit = library.attributes.get("voltage_unit")
    if not load_unit or len(load_unit) != 2 or load_unit[1].lower() not in UNITS_PF or volt_unit not in UNITS_V:
        raise Failure(f"Liberty: cannot read capacitive_load_unit {load_unit} and voltage_unit {volt_unit}")
    picojoule = float(load_unit[0]) * UNITS_PF[load_unit[1].lower()] * UNITS_V[volt_unit] ** 2

    cells = [cell for cell in library.groups("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise Failure(f"Liberty: {path} has no cell {cell_name}")
    pins = {}
    for group in cells[0].groups("pin") + [pin for bus in cells[0].groups("bus") for pin in bus.groups("pin")]:
        for name in group.arguments:
            pins[name] = group

    # Energy of each enable combination at a rising clock edge
    table = {"corner": library.arguments[0] if library.arguments else Path(path).name}
    for port, (clock, enables) in PORTS.items():
        if clock not in pins:
            raise Failure(f"Liberty: cell {cell_name} has no pin {clock}")
        groups = pins[clock].groups("internal_power")
        if not groups:
            raise Failure(f"Liberty: pin {clock} has no internal_power")
        port_table = {}
        for group in groups:
            when = group.attributes.get("when")
            if when is None:
                raise Failure(f"Liberty: an internal_power of {clock} has no condition")
            test = condition(when, enables)
            energy = (scalar(group, "rise_power") + scalar(group, "fall_power")) * picojoule
            for bits in COMBINATIONS:
                if test(bits):
                    if bits in port_table:
                        raise Failure(f"Liberty: two conditions of {clock} hold for {bits}")
                    port_table[bits] = (energy, when)
        missing = [" ".join(f"{name}={bit}" for name, bit in zip(enables, bits))
                   for bits in COMBINATIONS if bits not in port_table]
        if missing:
            raise Failure(f"Liberty: no condition of {clock} holds for {', '.join(missing)}")
        if port_table["000"][0] != 0.0:
            raise Failure(f"Liberty: {clock} charges an idle edge, which the count does not hold")
        table[port] = port_table
    return table


# SIMULATION LOG
MONITOR = re.compile(r"SRAM_MONITOR (\S+)$")
ACCESS = re.compile(r"SRAM_ACCESS (\d+(?:\.\d+)?) (\S+) (A|BIST) ([01]{3})$")
FIGURE = re.compile(r"FIGURE (power_start_ns|power_end_ns) (\d+)$")


def sram_name(path):
    parts = path.split(".")
    if len(parts) < 4:
        raise Failure(f"log: the monitor path {path} is too short")
    return ".".join(parts[2:-1])


def accesses(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the simulation log {path}: {error.strerror}")

    window = {}
    monitors = set()
    events = []
    own_lines = []
    for number, line in enumerate(lines, 1):
        if line.startswith("SRAM_MONITOR"):
            match = MONITOR.match(line)
            if not match:
                raise Failure(f"log: cannot read line {number}: {line}")
            monitors.add(sram_name(match.group(1)))
        elif line.startswith("SRAM_ACCESS"):
            match = ACCESS.match(line)
            if not match:
                raise Failure(f"log: cannot read line {number}: {line}")
            events.append((float(match.group(1)), sram_name(match.group(2)), match.group(3), match.group(4)))
        elif line.startswith("FIGURE power_"):
            match = FIGURE.match(line)
            if not match:
                raise Failure(f"log: cannot read line {number}: {line}")
            name, value = match.group(1), int(match.group(2))
            if window.get(name, value) != value:
                raise Failure(f"log: {name} is given twice, as {window[name]} and {value}")
            window[name] = value
        elif not line.startswith("- "):
            own_lines.append(line)

    if any("BENCH FAIL" in line for line in own_lines) or not own_lines or own_lines[-1] != "BENCH PASS":
        raise Failure("log: the bench run did not end with BENCH PASS")
    for name in ("power_start_ns", "power_end_ns"):
        if name not in window:
            raise Failure(f"log: the bench printed no {name}")
    start, end = window["power_start_ns"], window["power_end_ns"]
    if end <= start:
        raise Failure(f"log: the power window {start} to {end} ns is empty")
    if not monitors:
        raise Failure("log: no SRAM_MONITOR line, so the monitor was not bound")

    counts = {sram: Counter() for sram in monitors}
    for time, sram, port, bits in events:
        if sram not in counts:
            raise Failure(f"log: {sram} has accesses but no SRAM_MONITOR line")
        if start <= time < end:
            counts[sram][port, bits] += 1
    return start, end, counts


# REPORT
def report(log, lib, cell):
    table = energies(lib, cell)
    start, end, counts = accesses(log)
    window = end - start
    read_energy, read_when = table["A"][READ]
    write_energy, write_when = table["A"][WRITE]

    print(f"SRAM access power of {cell}, Liberty library {table['corner']}")
    print(f"window {start} to {end} ns ({window} ns)")
    print(f"read {read_energy:.4f} pJ when {read_when}, write {write_energy:.4f} pJ when {write_when}")
    print()
    print(f"{'SRAM':<16} {'reads':>8} {'writes':>8} {'other':>6} {'window_ns':>10} "
          f"{'read_pJ':>8} {'write_pJ':>8} {'power_mW':>9}")

    powers = {}
    for sram in sorted(counts):
        count = counts[sram]
        energy = sum(number * table[port][bits][0] for (port, bits), number in count.items())
        reads = sum(number for (port, bits), number in count.items() if bits == READ)
        writes = sum(number for (port, bits), number in count.items() if bits == WRITE)
        other = sum(count.values()) - reads - writes
        powers[sram] = energy / window
        print(f"{sram:<16} {reads:>8} {writes:>8} {other:>6} {window:>10} "
              f"{read_energy:>8.4f} {write_energy:>8.4f} {powers[sram]:>9.4f}")

    total = sum(powers.values())
    busiest = max(powers, key=powers.get)
    figure = math.ceil(powers[busiest] * 100) / 100
    print(f"{'total':<16} {'':>8} {'':>8} {'':>6} {'':>10} {'':>8} {'':>8} {total:>9.4f}")
    print()
    print(f"busiest {busiest}: {powers[busiest]:.4f} mW")
    print(f"[power] macro_mw.{cell} = {figure:.2f}")
    print(f"at {figure:.2f} mW for each of the {len(powers)} SRAMs the figure adds {figure * len(powers):.2f} mW "
          f"against {total:.2f} mW counted, {figure * len(powers) - total:.2f} mW more")


def main():
    parser = argparse.ArgumentParser(description="Access power of the SRAMs over the bench's power window")
    parser.add_argument("log", help="simulation log of the workload run with the SRAM access monitor")
    parser.add_argument("--lib", required=True, help="Liberty of the SRAM")
    parser.add_argument("--cell", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    arguments = parser.parse_args()
    try:
        report(arguments.log, arguments.lib, arguments.cell)
    except Failure as failure:
        print(f"sram_power: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
