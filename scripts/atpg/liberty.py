import re

TOKEN_RE = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for token in TOKEN_RE.findall(text):
        if token.startswith(("/*", "//")) or token == "\\\n":
            continue
        yield token


def parse(text):
    stream = list(tokens(text))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            value = []
            position += 2
            while position < len(stream) and stream[position] not in (";", "}"):
                if value and stream[position + 1:position + 2] in ([":"], ["("]):
                    break
                value.append(stream[position])
                position += 1
            stack[-1].attributes[name] = " ".join(value).strip('"')
        elif following == "(":
            close = stream.index(")", position)
            args = [item.strip('"') for item in "".join(stream[position + 2:close]).split(",") if item]
            position = close + 1
            if position < len(stream) and stream[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
        else:
            raise LibertyError(f"unexpected token {token!r} near token {position}")
    if len(stack) != 1:
        raise LibertyError("unbalanced braces")
    libraries = root.find("library")
    if not libraries:
        raise LibertyError("no library group")
    return libraries[0]


class Pin:
    def __init__(self, name, direction, function):
        self.name = name
        self.direction = direction
        self.function = function


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.buses = {}

    @property
    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    @property
    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ("output", "inout")]


def bus_range(text):
    match = re.search(r"\[(\d+):(\d+)\]", text)
    if match:
        high, low = int(match[1]), int(match[2])
        return range(low, high + 1)
    match = re.search(r"\[(\d+)\]", text)
    if match:
        return range(int(match[1]), int(match[1]) + 1)
    return None


def read_cells(path):
    with open(path) as liberty_file:
        library = parse(liberty_file.read())
    cells = {}
    for group in library.find("cell"):
        cell = Cell(group.args[0])
        cell.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable"))
        for pin in group.find("pin"):
            cell.pins[pin.args[0]] = Pin(pin.args[0], pin.attributes.get("direction", "").strip('"'),
                                         pin.attributes.get("function"))
        for bus in group.find("bus"):
            direction = bus.attributes.get("direction", "").strip('"')
            bits = None
            for member in bus.find("pin"):
                bits = bus_range(member.args[0]) or bits
                direction = member.attributes.get("direction", direction).strip('"')
            if bits is None:
                raise LibertyError(f"{cell.name}: bus {bus.args[0]} has no width")
            cell.buses[bus.args[0]] = (bits, direction)
            for bit in bits:
                name = f"{bus.args[0]}[{bit}]"
                cell.pins[name] = Pin(name, direction, None)
        cells[cell.name] = cell
    return cells


# FUNCTION EXPRESSIONS
# Parsed into nested tuples: ("pin", name), ("const", 0|1), ("not", e), ("and", a, b), ("or", a, b), ("xor", a, b).

def parse_function(text):
    items = [item for item in re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", text)]
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise LibertyError(f"cannot read function {text!r}")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token in ("(", "!") or re.match(r"[A-Za-z_01]", token)):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(items):
        raise LibertyError(f"trailing text in function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right
