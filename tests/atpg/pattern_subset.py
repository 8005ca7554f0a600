#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scan"))
import scan_chains  # noqa: E402

CHAIN_COUNT = scan_chains.CHAIN_COUNT
VERSIONS = {"nacre-scan-patterns 1": 1, "nacre-scan-patterns 2": 2}
KINDS = ("capture", "shift", "reset", "atspeed")
VERSION_KINDS = {1: KINDS[:3], 2: KINDS}

# Port widths, in the order the bench packs them
SETUP_PORTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "spi_cs_n": 1, "spi_sclk": 1, "spi_mosi": 1,
               "vin_pclk": 1, "vin_lval": 1, "vin_fval": 1, "vin_data": 14}
FORCE_PORTS = {"scan_en": 1, "rst_n": 1, "spi_cs_n": 1, "spi_mosi": 1, "vin_lval": 1, "vin_fval": 1,
               "vin_data": 14}
MEASURE_PORTS = {"stat_irq": 1, "spi_miso": 1, "vout_clk": 1, "vout_de": 1, "vout_lval": 1, "vout_fval": 1,
                 "vout_data": 8}

# Version 2 may repeat these in a force line, at their set-up values only, since the bench holds them there.
HELD_PORTS = {"test_mode": 1, "spi_sclk": 1, "vin_pclk": 1}

FORCE_WIDTH = sum(FORCE_PORTS.values())

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DECLARATION_RE = re.compile(r"^\s*(wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;")


class PatternError(Exception):
    pass


class Pattern:
    def __init__(self, number, kind, line):
        self.number = number
        self.kind = kind
        self.line = line
        self.loads = []
        self.forces = {}
        self.measures = {}
        self.pulse = None
        self.unloads = []


class PatternFile:
    def __init__(self):
        self.netlist = None
        self.sha256 = None
        self.lengths = []
        self.setup = {}
        self.patterns = []
        self.version = None


class Reader:
    def __init__(self, path):
        self.path = path
        self.lines = []
        with open(path) as pattern_file:
            for number, line in enumerate(pattern_file, 1):
                text = line.rstrip()
                if not text or text.lstrip().startswith("#"):
                    continue
                self.lines.append((number, text))
        self.index = 0

    def done(self):
        return self.index >= len(self.lines)

    def peek(self):
        return "" if self.done() else self.lines[self.index][1]

    def expect(self, pattern, what):
        if self.done():
            raise PatternError(f"{self.path}: file ends where {what} was expected")
        number, text = self.lines[self.index]
        self.index += 1
        match = re.fullmatch(pattern, text)
        if not match:
            raise PatternError(f"{self.path}:{number}: expected {what}, found {text!r}")
        return number, match

    def error(self, number, message):
        return PatternError(f"{self.path}:{number}: {message}")


def read_assignments(reader, number, text, ports, values):
    assignments = {}
    for token in text.split():
        match = re.fullmatch(r"(\w+)=(\S+)", token)
        if not match:
            raise reader.error(number, f"{token!r} is not port=value")
        port, value = match[1], match[2]
        if port not in ports:
            raise reader.error(number, f"port {port} is not allowed here")
        if port in assignments:
            raise reader.error(number, f"port {port} is given twice")
        if len(value) != ports[port] or not re.fullmatch(f"[{values}]+", value):
            raise reader.error(number, f"{port}={value} must be {ports[port]} characters of {values}")
        assignments[port] = value
    return assignments


def read_patterns(path):
    reader = Reader(path)
    result = PatternFile()

    # HEADER
    _, match = reader.expect("|".join(re.escape(line) for line in VERSIONS), "the version line "
                             + " or ".join(repr(line) for line in VERSIONS))
    result.version = VERSIONS[match[0]]
    kinds = VERSION_KINDS[result.version]
    _, match = reader.expect(r"netlist (\S+) sha256 ([0-9a-f]{64})", "the netlist line")
    result.netlist, result.sha256 = match[1], match[2]
    number, match = reader.expect(r"chains (\d+)", "the chain count")
    if int(match[1]) != CHAIN_COUNT:
        raise reader.error(number, f"{match[1]} chains where {CHAIN_COUNT} were expected")
    for chain in range(CHAIN_COUNT):
        number, match = reader.expect(r"chain (\d+) length (\d+) in vin_data\[(\d+)\] out vout_data\[(\d+)\]",
                                      f"the line of chain {chain}")
        if (int(match[1]), int(match[3]), int(match[4])) != (chain, chain, chain):
            raise reader.error(number, f"chain {chain} must enter on vin_data[{chain}] and leave on "
                                       f"vout_data[{chain}]")
        if int(match[2]) < 1:
            raise reader.error(number, f"chain {chain} has no flops")
        result.lengths.append(int(match[2]))
    number, match = reader.expect(r"setup (.*)", "the setup line")
    result.setup = read_assignments(reader, number, match[1], SETUP_PORTS, "01")
    missing = sorted(set(SETUP_PORTS) - set(result.setup))
    if missing:
        raise reader.error(number, f"setup leaves out {', '.join(missing)}")
    if result.setup["test_mode"] != "1" or result.setup["scan_en"] != "1":
        raise reader.error(number, "setup must hold test_mode=1 and scan_en=1")

    # PATTERNS
    while not reader.done():
        expected = len(result.patterns)
        number, match = reader.expect(r"pattern (\d+) (\w+)", f"pattern {expected}")
        if int(match[1]) != expected:
            raise reader.error(number, f"pattern {match[1]} where pattern {expected} was expected")
        if match[2] not in kinds:
            raise reader.error(number, f"kind {match[2]} is not one of {', '.join(kinds)}")
        pattern = Pattern(expected, match[2], number)

        for chain in range(CHAIN_COUNT):
            number, match = reader.expect(r"load (\d+) ([01]+)", f"load {chain} of pattern {expected}")
            if int(match[1]) != chain:
                raise reader.error(number, f"load {match[1]} where load {chain} was expected")
            if len(match[2]) != result.lengths[chain]:
                raise reader.error(number, f"load {chain} has {len(match[2])} characters, "
                                           f"chain {chain} has {result.lengths[chain]} flops")
            pattern.loads.append(match[2])

        number, match = reader.expect(r"force (.*)", f"the force line of pattern {expected}")
        force_ports = FORCE_PORTS if result.version == 1 else {**FORCE_PORTS, **HELD_PORTS}
        pattern.forces = read_assignments(reader, number, match[1], force_ports, "01")
        for port in HELD_PORTS:
            if pattern.forces.get(port, result.setup[port]) != result.setup[port]:
                raise reader.error(number, f"{port} must stay at its set-up value {result.setup[port]}")
            pattern.forces.pop(port, None)
        scan_en = pattern.forces.get("scan_en")
        rst_n = pattern.forces.get("rst_n", result.setup["rst_n"])
        if scan_en is None:
            raise reader.error(number, "the force line must give scan_en")
        if pattern.kind == "capture" and (scan_en != "0" or rst_n != "1"):
            raise reader.error(number, "a capture pattern forces scan_en=0 and rst_n=1")
        if pattern.kind == "shift" and (scan_en != "1" or rst_n != "1"):
            raise reader.error(number, "a shift pattern forces scan_en=1 and rst_n=1")
        if pattern.kind == "reset" and rst_n != "0":
            raise reader.error(number, "a reset pattern forces rst_n=0")
        atspeed = pattern.kind == "atspeed"
        if atspeed and (scan_en != "0" or rst_n != "1"):
            raise reader.error(number, "an atspeed pattern forces scan_en=0 and rst_n=1")

        # An at-speed pattern strobes no output, so its measure line is optional and all X.
        if not (atspeed and reader.peek().startswith("pulse ")):
            number, match = reader.expect(r"measure( .*)?", f"the measure line of pattern {expected}")
            pattern.measures = read_assignments(reader, number, match[1] or "", MEASURE_PORTS, "01X")
            if atspeed and any(set(value) != {"X"} for value in pattern.measures.values()):
                raise reader.error(number, "an atspeed pattern measures no output")

        number, match = reader.expect(r"pulse (clk clk|clk|none)", f"the pulse line of pattern {expected}")
        pattern.pulse = match[1] != "none"
        if atspeed and match[1] != "clk clk":
            raise reader.error(number, "an atspeed pattern needs the launch and capture pulses (pulse clk clk)")
        if not atspeed and match[1] == "clk clk":
            raise reader.error(number, f"a {pattern.kind} pattern has one clk pulse")
        if pattern.kind != "reset" and not pattern.pulse:
            raise reader.error(number, f"a {pattern.kind} pattern needs one clk pulse")

        for chain in range(CHAIN_COUNT):
            number, match = reader.expect(r"unload (\d+) ([01X]+)", f"unload {chain} of pattern {expected}")
            if int(match[1]) != chain:
                raise reader.error(number, f"unload {match[1]} where unload {chain} was expected")
            if len(match[2]) != result.lengths[chain]:
                raise reader.error(number, f"unload {chain} has {len(match[2])} characters, "
                                           f"chain {chain} has {result.lengths[chain]} flops")
            pattern.unloads.append(match[2])

        reader.expect(r"end", f"the end of pattern {expected}")
        result.patterns.append(pattern)

    # FLUSH PATTERN
    # A version-2 file of at-speed patterns may go without it, since the stuck-at set tests the chains.
    if not result.patterns:
        raise PatternError(f"{path}: no patterns")
    flush = result.patterns[0]
    flush_loads = [("0011" * length)[:length] for length in result.lengths]
    needed = result.version == 1 or flush.kind == "shift"
    if needed and (flush.kind != "shift" or flush.loads != flush_loads):
        raise PatternError(f"{path}:{flush.line}: pattern 0 must be the shift pattern that loads 0011 repeated")
    return result


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as netlist:
        for block in iter(lambda: netlist.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def choose(total, first, extra, seed, wanted):
    chosen = set(range(min(first, total)))
    rest = list(range(min(first, total), total))
    chosen.update(random.Random(seed).sample(rest, min(extra, len(rest))))
    chosen.add(0)
    for number in wanted:
        if not 0 <= number < total:
            raise PatternError(f"pattern {number} is not in the file, which has {total}")
        chosen.add(number)
    return sorted(chosen)


def escaped(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


def read_declarations(netlist):
    nets = {}
    with open(netlist) as netlist_file:
        for line in netlist_file:
            match = DECLARATION_RE.match(line)
            if match:
                width = None if match[2] is None else (int(match[2]), int(match[3]))
                nets[match[4].lstrip("\\")] = width
    return nets


# A stuck-at site is either a net of the netlist or an instance pin written INSTANCE/PIN.
def fault_target(netlist, site):
    if "/" in site:
        instance, pin = site.rsplit("/", 1)
        if instance not in scan_chains.read_instances(netlist):
            raise PatternError(f"fault site {site}: no instance {instance} in {netlist}")
        if not SIMPLE_NAME.fullmatch(pin):
            raise PatternError(f"fault site {site}: {pin} is not a pin name")
        return f"dut.{escaped(instance)}.{pin}"
    nets = read_declarations(netlist)
    if site in nets and nets[site] is None:
        return f"dut.{escaped(site)}"
    match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", site)
    if match and nets.get(match[1]) is not None:
        high, low = nets[match[1]]
        if min(high, low) <= int(match[2]) <= max(high, low):
            return f"dut.{match[1]}[{match[2]}]"
    raise PatternError(f"fault site {site}: no such net in {netlist}")


def first_site(sites):
    with open(sites) as sites_file:
        for number, line in enumerate(sites_file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 2 or not re.fullmatch(r"(?i)(sa|stuck-at-|s@)?[01]", fields[1]):
                raise PatternError(f"{sites}:{number}: the net {fields[0]} must be followed by its stuck-at value "
                                   f"(0, 1, sa0 or sa1)")
            # The fourth field, where there is one, is the pattern that detects the fault.
            detecting = int(fields[3]) if len(fields) > 3 and fields[3].isdigit() else None
            return fields[0], fields[1][-1], detecting
    raise PatternError(f"{sites}: no fault site listed")


def bits(text, width, filler):
    # Character j of a chain string becomes bit j of the memory word.
    return (text.replace("X", "x") + filler * (width - len(text)))[::-1]


def write_run(args, patterns, chosen, folder):
    longest = max(patterns.lengths)
    selected = [patterns.patterns[index] for index in chosen]
    os.makedirs(folder, exist_ok=True)
    files = {name: os.path.abspath(os.path.join(folder, f"{name}.mem"))
             for name in ("loads", "unloads", "forces", "measures")}

    with open(files["loads"], "w") as loads, open(files["unloads"], "w") as unloads:
        for pattern in selected:
            for chain in range(CHAIN_COUNT):
                loads.write(bits(pattern.loads[chain], longest, "0") + "\n")
                unloads.write(bits(pattern.unloads[chain], longest, "x") + "\n")

    with open(files["forces"], "w") as forces, open(files["measures"], "w") as measures:
        for pattern in selected:
            values = {port: pattern.forces.get(port, patterns.setup[port]) for port in FORCE_PORTS}
            forces.write("".join(values[port] for port in FORCE_PORTS) + "\n")
            strobes = {port: pattern.measures.get(port, "X" * width) for port, width in MEASURE_PORTS.items()}
            measures.write("".join(strobes[port] for port in MEASURE_PORTS).replace("X", "x") + "\n")

    compared = sum(sum(text.count("0") + text.count("1") for text in pattern.unloads)
                   + sum(text.count("0") + text.count("1") for text in pattern.measures.values())
                   for pattern in selected)
    setup_force = "".join(patterns.setup[port] for port in FORCE_PORTS)

    def array(values):
        return "'{" + ", ".join(values) + "}"

    with open(os.path.join(folder, "patterns.svh"), "w") as include:
        include.write(f"// Written by tests/atpg/pattern_subset.py from {args.patterns}; do not edit.\n")
        include.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = {array(str(n) for n in patterns.lengths)};\n")
        include.write(f"localparam int LONGEST = {longest};\n")
        include.write(f"localparam int PATTERN_COUNT = {len(selected)};\n")
        include.write(f"localparam int PATTERN_TOTAL = {len(patterns.patterns)};\n")
        include.write("localparam int PATTERN_NUMBER [PATTERN_COUNT] = "
                      f"{array(str(pattern.number) for pattern in selected)};\n")
        kinds = array(f'"{pattern.kind}"' for pattern in selected)
        include.write(f"localparam string PATTERN_KIND [PATTERN_COUNT] = {kinds};\n")
        include.write("localparam bit PATTERN_PULSE [PATTERN_COUNT] = "
                      f"{array(str(int(pattern.pulse)) for pattern in selected)};\n")
        include.write("localparam bit PATTERN_ATSPEED [PATTERN_COUNT] = "
                      f"{array(str(int(pattern.kind == 'atspeed')) for pattern in selected)};\n")
        include.write(f"localparam int ATSPEED_COUNT = {sum(pattern.kind == 'atspeed' for pattern in selected)};\n")
        include.write(f"localparam int EXPECTED_COMPARES = {compared};\n")
        include.write(f"localparam logic [{FORCE_WIDTH - 1}:0] SETUP_FORCE = {FORCE_WIDTH}'b{setup_force};\n")
        for port in ("test_mode", "spi_sclk", "vin_pclk"):
            include.write(f"localparam logic SETUP_{port.upper()} = 1'b{patterns.setup[port]};\n")
        for name, path in files.items():
            include.write(f"localparam string {name.upper()}_FILE = \"{path}\";\n")

    # Load check
    chains = scan_chains.read_chains(args.chains)
    with open(os.path.join(folder, "probes.svh"), "w") as probes:
        probes.write(f"// Written by tests/atpg/pattern_subset.py from {args.chains}; do not edit.\n")
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                probes.write(f"assign probe[{chain.index}][{position}] = dut.{escaped(flop)}.Q;\n")

    # Fault
    with open(os.path.join(folder, "fault.svh"), "w") as fault:
        fault.write("// Written by tests/atpg/pattern_subset.py; do not edit.\n")
        if args.fault_target and not args.fault_off:
            fault.write(f"localparam string FAULT = \"{args.fault_site} stuck-at-{args.fault_value}\";\n")
            fault.write(f"initial force {args.fault_target} = 1'b{args.fault_value};\n")
        else:
            fault.write("localparam string FAULT = \"none\";\n")

    with open(os.path.join(folder, "subset.txt"), "w") as listing:
        listing.write(" ".join(str(index) for index in chosen) + "\n")
    return compared


def main():
    parser = argparse.ArgumentParser(description="Check a scan pattern file and write a subset for the "
                                                 "pad-level pattern bench.")
    parser.add_argument("patterns", help="pattern file")
    parser.add_argument("output", help="run folder")
    parser.add_argument("--chains", required=True, help="scan chain file of the netlist")
    parser.add_argument("--netlist", required=True, help="netlist the patterns were made for")
    parser.add_argument("--first", type=int, default=32, help="leading patterns taken (default 32)")
    parser.add_argument("--random", type=int, default=32, help="further patterns drawn (default 32)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the draw (default 1)")
    parser.add_argument("--check-only", action="store_true", help="check the file and write nothing")
    parser.add_argument("--fault-net", help="net, or INSTANCE/PIN, held at --fault-value")
    parser.add_argument("--fault-value", choices=("0", "1"))
    parser.add_argument("--fault-sites", help="site list whose first entry is used when --fault-net is not given")
    parser.add_argument("--fault-pattern", type=int, help="pattern added to the subset because it detects the "
                        "fault (default: the one the site list names)")
    parser.add_argument("--fault-off", action="store_true", help="choose the fault and its pattern but hold "
                        "nothing, for the reference run")
    args = parser.parse_args()

    try:
        if args.first < 0 or args.random < 0:
            raise PatternError("--first and --random take counts of zero or more")
        patterns = read_patterns(args.patterns)
        chains = scan_chains.read_chains(args.chains)
        lengths = [chain.length for chain in chains]
        if lengths != patterns.lengths:
            raise PatternError(f"{args.patterns}: chain lengths {patterns.lengths} differ from {args.chains} "
                               f"({lengths})")
        sha256 = sha256_of(args.netlist)
        if sha256 != patterns.sha256:
            raise PatternError(f"{args.patterns} was made for {patterns.netlist} with sha256 {patterns.sha256}, "
                               f"{args.netlist} has {sha256}")

        args.fault_site = args.fault_net
        if not args.fault_site and args.fault_sites:
            args.fault_site, site_value, detecting = first_site(args.fault_sites)
            args.fault_value = args.fault_value or site_value
            if args.fault_pattern is None:
                args.fault_pattern = detecting
        args.fault_target = None
        if args.fault_site:
            args.fault_site = scan_chains.netlist_name(args.fault_site)
            if args.fault_value is None:
                raise PatternError(f"fault site {args.fault_site} has no stuck-at value")
            args.fault_target = fault_target(args.netlist, args.fault_site)

        kinds = {kind: sum(pattern.kind == kind for pattern in patterns.patterns)
                 for kind in VERSION_KINDS[patterns.version]}
        print(f"pattern_subset: {args.patterns}: {len(patterns.patterns)} patterns "
              f"({', '.join(f'{count} {kind}' for kind, count in kinds.items())}), chains "
              f"{' '.join(str(length) for length in patterns.lengths)}")
        if args.check_only:
            return 0
        wanted = [] if args.fault_pattern is None else [args.fault_pattern]
        chosen = choose(len(patterns.patterns), args.first, args.random, args.seed, wanted)
        compared = write_run(args, patterns, chosen, args.output)
        print(f"pattern_subset: {len(chosen)} patterns written to {args.output} (first {args.first}, "
              f"{args.random} drawn with seed {args.seed}{''.join(f', and {number}' for number in wanted)}), "
              f"{compared} bits to compare")
        if args.fault_target:
            action = "chosen, not held" if args.fault_off else "held"
            print(f"pattern_subset: {args.fault_site} stuck-at-{args.fault_value} {action} ({args.fault_target})")
    except (PatternError, scan_chains.ChainError, OSError) as error:
        print(f"pattern_subset: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
