import re

# LIBERTY

GROUP_RE = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE_RE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(path, cells=None):
    cells = {} if cells is None else cells
    stack = []
    cell = None
    with open(path) as liberty:
        for line in liberty:
            line = line.split("/*")[0]
            if match := GROUP_RE.match(line):
                kind, name = match[1], match[2].strip().strip('"')
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif cell and kind in ("ff", "latch", "statetable"):
                    cell.sequential = True
                stack.append((kind, name))
                if "}" in line[match.end():]:
                    stack.pop()
                continue
            if "}" in line:
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                if not any(kind == "cell" for kind, _ in stack):
                    cell = None
                continue
            match = ATTRIBUTE_RE.match(line)
            if not match or cell is None or len(stack) < 2:
                continue
            # Only pins and buses directly inside the cell count: the test_cell
            # of a scan flop repeats its pins with other functions.
            kind, pin = stack[-1]
            if stack[-2][0] != "cell" or kind not in ("pin", "bus"):
                continue
            if match[1] == "direction":
                cell.directions[pin] = match[2].strip()
            elif match[1] == "function":
                cell.functions[pin] = match[2].strip()
    return cells


# FUNCTIONS
# A parsed function is a variable name, 0, 1, or a tuple (operator, operands)
# with the operators not, and, or, xor.

TOKEN_RE = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise ValueError(f"function {text!r}: cannot read at {text[position:]!r}")
        tokens.append(match[1])
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def operand_starts(token):
        return token is not None and (token == "(" or token == "!" or token in "01" or token[0].isalpha() or token[0] == "_")

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or operand_starts(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_not()]
        while peek() == "^":
            take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", [parse_not()])
        term = parse_atom()
        while peek() == "'":
            take()
            term = ("not", [term])
        return term

    def parse_atom():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise ValueError(f"function {text!r}: unbalanced parentheses")
            return term
        if token in ("0", "1"):
            return int(token)
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            raise ValueError(f"function {text!r}: unexpected {token!r}")
        return token

    term = parse_or()
    if peek() is not None:
        raise ValueError(f"function {text!r}: trailing {peek()!r}")
    return term


# NETLIST

NETLIST_TOKEN_RE = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bB][01xXzZ]+)|(\d+)|(//[^\n]*)|(\S)")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = []


def tokenize(text):
    for match in NETLIST_TOKEN_RE.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        yield escaped or word or constant or number or symbol


def read_netlist(path):
    with open(path) as netlist_file:
        tokens = list(tokenize(netlist_file.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token!r} (token {position})")
        return token

    def net():
        name = take()
        if name == "{":
            bits = []
            while True:
                bits.extend(net())
                if take() == "}":
                    return bits
        if tokens[position] == "[":
            take()
            name += f"[{take()}]"
            take("]")
        if "'" in name:
            width, value = name.split("'")
            return [value[1:].rjust(int(width), "0")[index] for index in range(int(width))]
        return [name]

    def declaration():
        msb = lsb = None
        if tokens[position] == "[":
            take()
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
        names = [take()]
        while take() == ",":
            names.append(take())
        if msb is None:
            return names
        step = 1 if lsb >= msb else -1
        return [f"{name}[{bit}]" for name in names for bit in range(msb, lsb + step, step)]

    take("module")
    netlist = Netlist(take())
    while take() != ";":
        pass
    buses = {}
    while (keyword := take()) != "endmodule":
        if keyword in ("input", "output"):
            names = declaration()
            getattr(netlist, keyword + "s").extend(names)
            for name in names:
                if "[" in name:
                    buses.setdefault(name.split("[")[0], []).append(name)
        elif keyword in ("wire", "inout"):
            declaration()
        else:
            instance = Instance(keyword, take())
            take("(")
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                bits = net() if tokens[position] != ")" else []
                take(")")
                if len(bits) == 1 and bits[0] in buses:
                    bits = buses[bits[0]]
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if tokens[position] == ",":
                    take()
            take(")")
            take(";")
            netlist.instances.append(instance)
    return netlist
