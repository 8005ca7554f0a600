import os

from model import FREE_INPUTS, OBSERVED_OUTPUTS

VERSION = "nacre-scan-patterns 1"
SETUP = ("setup test_mode=1 scan_en=1 rst_n=1 spi_cs_n=1 spi_sclk=0 spi_mosi=0 vin_pclk=0 vin_lval=0 vin_fval=0 "
         "vin_data=00000000000000")
FORCED = ["scan_en", "rst_n", "spi_cs_n", "spi_mosi", "vin_lval", "vin_fval"]
MEASURED = ["stat_irq", "spi_miso", "vout_clk", "vout_de", "vout_lval", "vout_fval"]


class PatternError(Exception):
    pass


def kind(model, pattern):
    if pattern[model.inputs.index("rst_n")] == "0":
        return "reset"
    if pattern[model.inputs.index("scan_en")] == "1":
        return "shift"
    return "capture"


class Layout:
    def __init__(self, model):
        self.inputs = {name: index for index, name in enumerate(model.inputs)}
        self.chains = [(chain.index, len(chain.flops)) for chain in model.chains]
        observed = [entry for entry in model.observed if entry[1] != "sram"]
        self.outputs = {}
        self.flops = {}
        for position, (_, kind, label) in enumerate(observed):
            if kind == "output":
                self.outputs[label] = position
            else:
                self.flops[label] = position
        self.width = len(observed)
        self.model = model


def write(path, model, patterns, responses, netlist_path, netlist_sha, comment):
    layout = Layout(model)
    lines = [VERSION, f"# {comment}", f"netlist {os.path.basename(netlist_path)} sha256 {netlist_sha}",
             f"chains {len(layout.chains)}"]
    for (index, length), (scan_in, scan_out) in zip(layout.chains, model.chain_ports):
        lines.append(f"chain {index} length {length} in {scan_in} out {scan_out}")
    lines.append(SETUP)
    for number, (pattern, response) in enumerate(zip(patterns, responses)):
        pattern_kind = kind(model, pattern)
        lines.append(f"pattern {number} {pattern_kind}")
        for index, length in layout.chains:
            lines.append(f"load {index} " + "".join(pattern[layout.inputs[f'load {index} {position}']]
                                                     for position in range(length)))
        forces = [f"{name}={pattern[layout.inputs[name]]}" for name in FORCED]
        forces.append("vin_data=" + "".join(pattern[layout.inputs[f"vin_data[{bit}]"]] for bit in range(13, -1, -1)))
        lines.append("force " + " ".join(forces))
        measures = [f"{name}={response[layout.outputs[name]]}" for name in MEASURED]
        measures.append("vout_data=" + "".join(response[layout.outputs[f"vout_data[{bit}]"]]
                                               for bit in range(7, -1, -1)))
        lines.append("measure " + " ".join(measures))
        lines.append("pulse " + ("clk" if pattern[layout.inputs["pulse"]] == "1" else "none"))
        for index, length in layout.chains:
            lines.append(f"unload {index} " + "".join(response[layout.flops[(index, position)]]
                                                       for position in range(length)))
        lines.append("end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# READER
# Returns the pattern strings and the expected responses (X where masked), in the simulator's order.
def read(path, model):
    layout = Layout(model)
    patterns, expected, kinds = [], [], []
    current = response = None
    with open(path) as pattern_file:
        lines = [line.rstrip("\n") for line in pattern_file]
    if not lines or lines[0] != VERSION:
        raise PatternError(f"{path}: first line is not {VERSION!r}")
    chain_lengths = dict(layout.chains)
    for number, line in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        words = line.split()
        head = words[0]
        if head in ("netlist", "chains", "setup"):
            continue
        if head == "chain":
            if int(words[3]) != chain_lengths.get(int(words[1])):
                raise PatternError(f"{where}: chain {words[1]} length {words[3]} does not match the netlist")
            continue
        if head == "pattern":
            if current is not None:
                raise PatternError(f"{where}: pattern {words[1]} starts before the last one ended")
            current = ["0"] * len(model.inputs)
            response = ["X"] * layout.width
            kinds.append(words[2])
            continue
        if current is None:
            raise PatternError(f"{where}: line outside a pattern: {line!r}")
        if head in ("load", "unload"):
            index, bits = int(words[1]), words[2]
            if len(bits) != chain_lengths[index]:
                raise PatternError(f"{where}: {len(bits)} characters for chain {index}")
            for position, bit in enumerate(bits):
                if head == "load":
                    current[layout.inputs[f"load {index} {position}"]] = bit
                else:
                    response[layout.flops[(index, position)]] = bit
        elif head == "force":
            for item in words[1:]:
                name, value = item.split("=")
                if name == "vin_data":
                    for offset, bit in enumerate(value):
                        current[layout.inputs[f"vin_data[{13 - offset}]"]] = bit
                elif name in layout.inputs and name in FREE_INPUTS:
                    current[layout.inputs[name]] = value
                else:
                    raise PatternError(f"{where}: unknown force {name}")
        elif head == "measure":
            for item in words[1:]:
                name, value = item.split("=")
                if name == "vout_data":
                    for offset, bit in enumerate(value):
                        response[layout.outputs[f"vout_data[{7 - offset}]"]] = bit
                elif name in OBSERVED_OUTPUTS:
                    response[layout.outputs[name]] = value
                else:
                    raise PatternError(f"{where}: unknown measure {name}")
        elif head == "pulse":
            current[layout.inputs["pulse"]] = "1" if words[1] == "clk" else "0"
        elif head == "end":
            patterns.append("".join(current))
            expected.append("".join(response))
            current = None
        else:
            raise PatternError(f"{where}: line not understood: {line!r}")
    if current is not None:
        raise PatternError(f"{path}: last pattern has no end line")
    if not patterns:
        raise PatternError(f"{path}: no patterns")
    return patterns, expected, kinds


def mismatches(expected, actual):
    count = 0
    for want, got in zip(expected, actual):
        for bit_want, bit_got in zip(want, got):
            if bit_want != "X" and bit_want != bit_got:
                count += 1
    return count


# AT-SPEED PATTERNS
# Launch on capture: two clk pulses with the inputs held, no output strobed, the unload compared.
ATSPEED_VERSION = "nacre-scan-patterns 2"
ATSPEED_HELD = {"test_mode": "1", "scan_en": "0", "rst_n": "1", "vin_pclk": "0", "spi_sclk": "0"}
ATSPEED_FORCED = ["spi_cs_n", "spi_mosi", "vin_lval", "vin_fval"]


def atspeed_layout(model):
    inputs = {name: index for index, name in enumerate(model.inputs)}
    chains = [(chain.index, len(chain.flops)) for chain in model.chains]
    flops = {}
    for position, (_, kind, label) in enumerate(entry for entry in model.observed if entry[1] == "flop"):
        flops[label] = position
    return inputs, chains, flops


def write_atspeed(path, model, patterns, responses, netlist_path, netlist_sha, comment):
    inputs, chains, flops = atspeed_layout(model)
    lines = [ATSPEED_VERSION, f"# {comment}", f"netlist {os.path.basename(netlist_path)} sha256 {netlist_sha}",
             f"chains {len(chains)}"]
    for (index, length), (scan_in, scan_out) in zip(chains, model.chain_ports):
        lines.append(f"chain {index} length {length} in {scan_in} out {scan_out}")
    lines.append(SETUP)
    held = " ".join(f"{name}={value}" for name, value in ATSPEED_HELD.items())
    for number, (pattern, response) in enumerate(zip(patterns, responses)):
        lines.append(f"pattern {number} atspeed")
        for index, length in chains:
            lines.append(f"load {index} " + "".join(pattern[inputs[f'load {index} {position}']]
                                                     for position in range(length)))
        forces = [f"{name}={pattern[inputs[name]]}" for name in ATSPEED_FORCED]
        forces.append("vin_data=" + "".join(pattern[inputs[f"vin_data[{bit}]"]] for bit in range(13, -1, -1)))
        lines.append(f"force {held} " + " ".join(forces))
        lines.append("pulse clk clk")
        for index, length in chains:
            lines.append(f"unload {index} " + "".join(response[flops[(index, position)]]
                                                       if (index, position) in flops else "X"
                                                       for position in range(length)))
        lines.append("end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_atspeed(path, model):
    inputs, chains, flops = atspeed_layout(model)
    chain_lengths = dict(chains)
    patterns, expected = [], []
    current = response = None
    with open(path) as pattern_file:
        lines = [line.rstrip("\n") for line in pattern_file]
    if not lines or lines[0] != ATSPEED_VERSION:
        raise PatternError(f"{path}: first line is not {ATSPEED_VERSION!r}")
    for number, line in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        words = line.split()
        head = words[0]
        if head in ("netlist", "chains", "setup"):
            continue
        if head == "chain":
            if int(words[3]) != chain_lengths.get(int(words[1])):
                raise PatternError(f"{where}: chain {words[1]} length {words[3]} does not match the netlist")
            continue
        if head == "pattern":
            if current is not None:
                raise PatternError(f"{where}: pattern {words[1]} starts before the last one ended")
            if words[2:] != ["atspeed"]:
                raise PatternError(f"{where}: pattern kind {' '.join(words[2:])} is not atspeed")
            current = ["0"] * len(model.inputs)
            for name, value in (("rst_n", "1"), ("scan_en", "0"), ("pulse", "1")):
                current[inputs[name]] = value
            response = ["X"] * len(flops)
            forced = set()
            pulsed = False
            continue
        if current is None:
            raise PatternError(f"{where}: line outside a pattern: {line!r}")
        if head in ("load", "unload"):
            index, bits = int(words[1]), words[2]
            if len(bits) != chain_lengths[index]:
                raise PatternError(f"{where}: {len(bits)} characters for chain {index}")
            for position, bit in enumerate(bits):
                if head == "load":
                    current[inputs[f"load {index} {position}"]] = bit
                elif (index, position) in flops:
                    response[flops[(index, position)]] = bit
                elif bit != "X":
                    raise PatternError(f"{where}: masked flop {position} of chain {index} is compared")
        elif head == "force":
            for item in words[1:]:
                name, value = item.split("=")
                forced.add(name)
                if name in ATSPEED_HELD:
                    if value != ATSPEED_HELD[name]:
                        raise PatternError(f"{where}: {name}={value} breaks the at-speed set-up")
                elif name == "vin_data":
                    for offset, bit in enumerate(value):
                        current[inputs[f"vin_data[{13 - offset}]"]] = bit
                elif name in ATSPEED_FORCED:
                    current[inputs[name]] = value
                else:
                    raise PatternError(f"{where}: unknown force {name}")
        elif head == "measure":
            if any(not item.endswith("X") or item.split("=")[1].strip("X") for item in words[1:]):
                raise PatternError(f"{where}: an at-speed pattern strobes no output")
        elif head == "pulse":
            if words[1:] != ["clk", "clk"]:
                raise PatternError(f"{where}: an at-speed pattern pulses clk twice")
            pulsed = True
        elif head == "end":
            missing = set(ATSPEED_HELD) | set(ATSPEED_FORCED) | {"vin_data"}
            if missing - forced:
                raise PatternError(f"{where}: no force for {sorted(missing - forced)}")
            if not pulsed:
                raise PatternError(f"{where}: no pulse line")
            patterns.append("".join(current))
            expected.append("".join(response))
            current = None
        else:
            raise PatternError(f"{where}: line not understood: {line!r}")
    if current is not None:
        raise PatternError(f"{path}: last pattern has no end line")
    if not patterns:
        raise PatternError(f"{path}: no patterns")
    return patterns, expected
