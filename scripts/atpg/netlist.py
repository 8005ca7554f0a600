import re

TOKEN_RE = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S",
                      re.S)
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}   # pin name -> list of bits (net name, "1'b0", "1'b1" or None), MSB first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, bit names)
        self.buses = {}          # bus name -> range, declared MSB first
        self.instances = []
        self.assigns = []        # (target bit, source bit)


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "xxxx" for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return [None if bit in "xXzZ" else f"1'b{bit}" for bit in bits]


def read(path):
    with open(path) as netlist_file:
        text = netlist_file.read()
    stream = [token for token in TOKEN_RE.findall(text) if not token.startswith(("//", "/*"))]
    position = 0

    def peek(offset=0):
        return stream[position + offset] if position + offset < len(stream) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
        position += 1
        return token

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def declared_range():
        if peek() != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        if token == ")":
            nonlocal position
            position -= 1
            return []
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in module.buses:
            return [f"{name}[{bit}]" for bit in module.buses[name]]
        return [name]

    take("module")
    module = Module(identifier(take()))
    if peek() == "(":
        while take() != ")":
            pass
    take(";")
    while peek() is not None:
        token = take()
        if token == "endmodule":
            break
        if token in KEYWORDS:
            bits = declared_range()
            names = []
            while True:
                names.append(identifier(take()))
                if take() == ";":
                    break
            for name in names:
                if bits is not None:
                    module.buses[name] = bits
                if token in ("input", "output", "inout"):
                    module.ports.append((token, [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]))
            continue
        if token == "assign":
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)}")
            module.assigns.extend(zip(target, source))
            continue
        instance = Instance(token, identifier(take()))
        take("(")
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            instance.pins[pin] = expression()
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        module.instances.append(instance)
    else:
        raise NetlistError(f"{path}: no endmodule")
    return module
