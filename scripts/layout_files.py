import os
import re

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}

ROUTED_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
WIRE_OPTIONS = {"SHAPE", "MASK", "STYLE"}


class LayoutError(Exception):
    pass


def kit_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise LayoutError("PDK_ROOT is not set, so the kit's LEF files cannot be found")
    reference = os.path.join(root, "ihp-sg13g2", "libs.ref")
    paths = [
        os.path.join(reference, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(reference, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(reference, "sg13g2_io", "lef", "sg13g2_io.lef"),
        os.path.join(reference, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    ]
    # The bond pad cell comes with the flow's platform, not with the kit.
    bondpad = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef")
    if os.environ.get("FLOW_HOME") and os.path.isfile(bondpad):
        paths.append(bondpad)
    return paths


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith("#")]


# LEF

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.direction = None
        self.index = 0


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.directions = {}


class Library:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.sites = {}
        self.macros = {}
        self.grid = None

    def read(self, path):
        try:
            with open(path) as stream:
                tokens = tokens_of(stream.read())
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error}")
        try:
            self._parse(tokens)
        except (IndexError, ValueError) as error:
            raise LayoutError(f"cannot parse LEF {path}: {error}")

    def routing_index(self, name):
        layer = self.layers.get(name)
        return layer.index if layer else None

    def _parse(self, tokens):
        position = 0

        def statement():
            nonlocal position
            start = position
            while tokens[position] != ";":
                position += 1
            position += 1
            return tokens[start:position - 1]

        def skip_block(name):
            nonlocal position
            while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
                position += 1
            position += 2

        while position < len(tokens):
            keyword = tokens[position].upper()
            if keyword == "END" and tokens[position + 1].upper() == "LIBRARY":
                return
            if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                skip_block(tokens[position])
            elif keyword == "MANUFACTURINGGRID":
                self.grid = float(statement()[1])
            elif keyword == "LAYER":
                position = self._layer(tokens, position)
            elif keyword == "VIA":
                position = self._via(tokens, position)
            elif keyword == "SITE":
                position = self._site(tokens, position)
            elif keyword == "MACRO":
                position = self._macro(tokens, position)
            elif keyword in ("VIARULE", "NONDEFAULTRULE"):
                name = tokens[position + 1]
                position += 2
                skip_block(name)
            else:
                statement()

    def _layer(self, tokens, position):
        name = tokens[position + 1]
        layer = self.layers.get(name) or Layer(name)
        position += 2
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            start = position
            while tokens[position] != ";":
                position += 1
            words = tokens[start:position]
            position += 1
            if words[0].upper() == "TYPE":
                layer.kind = words[1]
            elif words[0].upper() == "WIDTH" and layer.width is None and len(words) == 2:
                layer.width = float(words[1])
            elif words[0].upper() == "DIRECTION":
                layer.direction = words[1]
        if name not in self.layers:
            self.layers[name] = layer
            self.layer_order.append(name)
            layer.index = len(self.layer_order)
        return position + 2

    def _via(self, tokens, position):
        name = tokens[position + 1]
        position += 2
        while tokens[position].upper() in ("DEFAULT", "GENERATED"):
            position += 1
        shapes = []
        layer = None
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            start = position
            while tokens[position] != ";":
                position += 1
            words = tokens[start:position]
            position += 1
            if words[0].upper() == "LAYER":
                layer = words[1]
            elif words[0].upper() == "RECT" and layer:
                values = [float(value) for value in words[1:] if value not in ("(", ")")]
                x0, y0, x1, y1 = values[-4:]
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        self.vias[name] = shapes
        return position + 2

    def _site(self, tokens, position):
        name = tokens[position + 1]
        site = {"class": None, "size": None}
        position += 2
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            start = position
            while tokens[position] != ";":
                position += 1
            words = tokens[start:position]
            position += 1
            if words[0].upper() == "CLASS":
                site["class"] = words[1]
            elif words[0].upper() == "SIZE":
                site["size"] = (float(words[1]), float(words[3]))
        self.sites[name] = site
        return position + 2

    def _macro(self, tokens, position):
        name = tokens[position + 1]
        macro = Macro(name)
        position += 2
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            keyword = tokens[position].upper()
            if keyword == "PIN":
                position = self._pin(tokens, position, macro)
                continue
            if keyword == "OBS":
                position += 1
                while tokens[position].upper() != "END":
                    while tokens[position] != ";":
                        position += 1
                    position += 1
                position += 1
                continue
            start = position
            while tokens[position] != ";":
                position += 1
            words = tokens[start:position]
            position += 1
            if words[0].upper() == "CLASS":
                macro.kind = " ".join(words[1:])
            elif words[0].upper() == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif words[0].upper() == "ORIGIN":
                macro.origin = (float(words[1]), float(words[2]))
        self.macros[name] = macro
        return position + 2

    def _pin(self, tokens, position, macro):
        name = tokens[position + 1]
        shapes = []
        position += 2
        while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
            if tokens[position].upper() == "PORT":
                position += 1
                layer = None
                while tokens[position].upper() != "END":
                    start = position
                    while tokens[position] != ";":
                        position += 1
                    words = tokens[start:position]
                    position += 1
                    if words[0].upper() == "LAYER":
                        layer = words[1]
                    elif words[0].upper() == "RECT" and layer:
                        values = [float(value) for value in words[1:] if value not in ("(", ")")]
                        if words[1] == "MASK":
                            values = values[1:]
                        x0, y0, x1, y1 = values[-4:]
                        shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                position += 1
                continue
            start = position
            while tokens[position] != ";":
                position += 1
            if tokens[start].upper() == "DIRECTION":
                macro.directions[name] = tokens[start + 1].upper()
            position += 1
        macro.pins[name] = shapes
        return position + 2


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    if not library.layers:
        raise LayoutError("no layers in the LEF files: the technology LEF is missing")
    return library


# DEF

def def_statements(path):
    """Token lists, one per statement; an END line comes as ['END', name]."""
    pending = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                if not pending and token == "END":
                    pending = ["END"]
                    continue
                if pending == ["END"]:
                    yield number, ["END", token]
                    pending = []
                    continue
                if token == ";":
                    yield number, pending
                    pending = []
                else:
                    pending.append(token)
    if pending:
        raise LayoutError(f"{path}: the file ends inside a statement")


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = self.y = None
        self.orient = "N"


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.pin_nets = {}
        self.connections = {}
        self.special = {}
        self.special_connections = {}
        self.signal_wires = []
        self.signal_vias = []
        self.on_wire = lambda net, layer, box: self.signal_wires.append((net, layer, box))
        self.on_via = lambda net, via, point: self.signal_vias.append((net, via, point))
        self.sections = set()

    def um(self, value):
        return value / self.dbu


def _points(words):
    """The numbers of '( x y )' groups, in DEF units."""
    values = [word for word in words if word not in ("(", ")")]
    return [(int(float(values[i])), int(float(values[i + 1]))) for i in range(0, len(values) - 1, 2)]


def read_design(path, library, keep_connections=None, special_geometry=True, signal_geometry=True,
                on_wire=None, on_via=None, design=None):
    """Reads a DEF. keep_connections(master) selects the components whose pin nets are kept;
    on_wire(net, layer, box) and on_via(net, via, point) take the signal routing."""
    design = design or Design()
    if on_wire is not None:
        design.on_wire = on_wire
    if on_via is not None:
        design.on_via = on_via
    section = None
    finished = False
    try:
        for number, words in def_statements(path):
            if not words:
                continue
            try:
                if words[0] == "END":
                    if words[1] == section:
                        section = None
                    elif words[1] == "DESIGN":
                        finished = True
                    continue
                if section is None:
                    head = words[0]
                    if head == "DESIGN":
                        design.name = words[1]
                    elif head == "UNITS":
                        design.dbu = int(float(words[3]))
                    elif head == "DIEAREA":
                        points = _points(words[1:])
                        xs = [p[0] for p in points]
                        ys = [p[1] for p in points]
                        design.die = (min(xs), min(ys), max(xs), max(ys))
                    elif head == "ROW":
                        _row(design, library, words)
                    elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "SCANCHAINS",
                                  "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES",
                                  "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS", "STYLES"):
                        section = head
                        design.sections.add(head)
                    continue
                if section == "VIAS":
                    _via(design, library, words)
                elif section == "COMPONENTS":
                    _component(design, words)
                elif section == "PINS":
                    _pin(design, words)
                elif section == "SPECIALNETS":
                    _special_net(design, library, words, keep_connections, special_geometry)
                elif section == "NETS":
                    _net(design, library, words, keep_connections, signal_geometry)
            except LayoutError as error:
                raise LayoutError(f"{path}:{number}: {error}")
            except (IndexError, ValueError, KeyError) as error:
                raise LayoutError(f"{path}:{number}: cannot parse statement starting '{' '.join(words[:4])}' ({error!r})")
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error}")
    if design.dbu is None or design.die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA statement")
    if not finished:
        raise LayoutError(f"{path}: no END DESIGN, so the file is cut short")
    return design


def _row(design, library, words):
    site = words[2]
    x, y = int(float(words[3])), int(float(words[4]))
    count_x, count_y, step_x, step_y = 1, 1, 0, 0
    if "DO" in words:
        at = words.index("DO")
        count_x, count_y = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = int(float(words[at + 1])), int(float(words[at + 2]))
    info = library.sites.get(site)
    if info is None or info["size"] is None:
        raise LayoutError(f"row {words[1]} uses site {site}, which no LEF defines")
    width, height = (round(v * design.dbu) for v in info["size"])
    orient = words[5]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x1 = x + (step_x * (count_x - 1) if count_x > 1 else 0) + width
    y1 = y + (step_y * (count_y - 1) if count_y > 1 else 0) + height
    design.rows.append((words[1], site, info["class"], (x, y, x1, y1)))


def _via(design, library, words):
    name = words[1]
    options = {}
    rects = []
    at = 2
    while at < len(words):
        if words[at] != "+":
            at += 1
            continue
        key = words[at + 1]
        at += 2
        values = []
        while at < len(words) and words[at] != "+":
            values.append(words[at])
            at += 1
        if key == "RECT":
            layer = values[0]
            rest = values[1:]
            if rest and rest[0] == "+":
                rest = rest[2:]
            if rest[0] == "MASK":
                rest = rest[2:]
            (x0, y0), (x1, y1) = _points(rest)
            rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key == "POLYGON":
            layer = values[0]
            points = _points([v for v in values[1:] if v != "MASK"])
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            options[key] = values
    if "VIARULE" in options:
        rects = _generated_via(options)
    design.vias[name] = rects


def _generated_via(options):
    cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
    bottom, cut, top = options["LAYERS"]
    space_x, space_y = (int(v) for v in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"])
    rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(v) for v in options.get("ORIGIN", ["0", "0"]))
    offsets = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
    if "PATTERN" in options:
        raise LayoutError("via PATTERN is not read by this script")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width // 2
    low = origin_y - height // 2
    rects = []
    for row in range(rows):
        for column in range(columns):
            x0 = left + column * (cut_x + space_x)
            y0 = low + row * (cut_y + space_y)
            rects.append((cut, (x0, y0, x0 + cut_x, y0 + cut_y)))
    rects.append((bottom, (left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                           left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1])))
    rects.append((top, (left - top_x + offsets[2], low - top_y + offsets[3],
                        left + width + top_x + offsets[2], low + height + top_y + offsets[3])))
    return rects


def via_shapes(design, library, name):
    """The via's rectangles in DEF units, centred on its origin."""
    if name in design.vias:
        return design.vias[name]
    if name in library.vias:
        shapes = [(layer, tuple(round(v * design.dbu) for v in box)) for layer, box in library.vias[name]]
        design.vias[name] = shapes
        return shapes
    raise LayoutError(f"via {name} is defined neither in the DEF nor in the LEF")


def _component(design, words):
    component = Component(words[1], words[2])
    at = 3
    while at < len(words):
        if words[at] == "+" and words[at + 1] in ("PLACED", "FIXED", "COVER"):
            component.status = words[at + 1]
            component.x = int(float(words[at + 3]))
            component.y = int(float(words[at + 4]))
            component.orient = words[at + 6]
            at += 7
        elif words[at] == "+" and words[at + 1] == "UNPLACED":
            component.status = "UNPLACED"
            at += 2
        else:
            at += 1
    design.components[component.name] = component


def _pin(design, words):
    name = words[1]
    net = None
    if "NET" in words:
        net = words[words.index("NET") + 1]
    design.pins[name] = net
    if net is not None:
        design.pin_nets.setdefault(net, []).append(name)


def _connections(words):
    pairs = []
    at = 2
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        inside = words[at + 1:close]
        if len(inside) >= 2:
            pairs.append((inside[0], inside[1]))
        at = close + 1
    return pairs, at


def _keep(design, net, pairs, keep_connections):
    for instance, pin in pairs:
        component = design.components.get(instance)
        if component is not None and keep_connections(component.master):
            design.connections.setdefault(instance, {})[pin] = net


def _special_net(design, library, words, keep_connections, geometry):
    name = words[1]
    pairs, at = _connections(words)
    design.special_connections.setdefault(name, []).extend(pairs)
    if keep_connections is not None:
        _keep(design, name, pairs, keep_connections)
    shapes = design.special.setdefault(name, {"wires": [], "vias": []})
    if not geometry:
        return
    while at < len(words):
        if words[at] != "+":
            at += 1
            continue
        key = words[at + 1]
        at += 2
        if key in ROUTED_KEYWORDS:
            if key == "SHIELD":
                at += 1
            at = _special_wiring(design, library, words, at, shapes)
        elif key == "RECT":
            layer = words[at]
            if words[at + 1] == "+" and words[at + 2] == "MASK":
                at += 3
            else:
                at += 1
            (x0, y0), (x1, y1) = _points(words[at:at + 8])
            shapes["wires"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "RECT"))
            at += 8
        elif key == "POLYGON":
            layer = words[at]
            at += 1
            end = at
            while end < len(words) and words[end] != "+":
                end += 1
            points = _points([w for w in words[at:end] if w != "MASK"])
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            shapes["wires"].append((layer, (min(xs), min(ys), max(xs), max(ys)), "POLYGON"))
            at = end
        elif key == "VIA":
            via = words[at]
            at += 1
            if words[at] in ORIENTATIONS:
                at += 1
            end = at
            while end < len(words) and words[end] != "+":
                end += 1
            for point in _points(words[at:end]):
                shapes["vias"].append((via, point))
            at = end


def _special_wiring(design, library, words, at, shapes):
    while at < len(words):
        layer = words[at]
        width = int(float(words[at + 1]))
        at += 2
        shape = ""
        while at < len(words) and words[at] == "+" and words[at + 1] in WIRE_OPTIONS:
            if words[at + 1] == "SHAPE":
                shape = words[at + 2]
            at += 3
        previous = None
        while at < len(words) and words[at] not in ("NEW", "+"):
            if words[at] == "(":
                close = words.index(")", at)
                inside = words[at + 1:close]
                x = previous[0] if inside[0] == "*" else int(float(inside[0]))
                y = previous[1] if inside[1] == "*" else int(float(inside[1]))
                extension = int(float(inside[2])) if len(inside) > 2 else 0
                point = (x, y)
                if previous is not None and point != previous:
                    shapes["wires"].append((layer, _segment_box(previous, point, width, extension), shape))
                previous = point
                at = close + 1
            elif words[at] == "MASK":
                at += 2
            else:
                via = words[at]
                at += 1
                count = (1, 1)
                step = (0, 0)
                if at < len(words) and words[at] == "DO":
                    count = (int(words[at + 1]), int(words[at + 3]))
                    step = (int(float(words[at + 5])), int(float(words[at + 6])))
                    at += 7
                for i in range(count[0]):
                    for j in range(count[1]):
                        shapes["vias"].append((via, (previous[0] + i * step[0], previous[1] + j * step[1])))
        if at < len(words) and words[at] == "NEW":
            at += 1
            continue
        return at
    return at


def _segment_box(start, end, width, extension):
    half = width // 2
    x0, x1 = sorted((start[0], end[0]))
    y0, y1 = sorted((start[1], end[1]))
    if y0 == y1:
        return (x0 - extension, y0 - half, x1 + extension, y1 + half)
    if x0 == x1:
        return (x0 - half, y0 - extension, x1 + half, y1 + extension)
    return (x0 - half, y0 - half, x1 + half, y1 + half)


def _net(design, library, words, keep_connections, geometry):
    name = words[1]
    pairs, at = _connections(words)
    if keep_connections is not None:
        _keep(design, name, pairs, keep_connections)
    if not geometry:
        return
    while at < len(words):
        if words[at] == "+" and words[at + 1] in ROUTED_KEYWORDS:
            at += 3 if words[at + 1] == "SHIELD" else 2
            at = _signal_wiring(design, library, name, words, at)
        else:
            at += 1


def _signal_wiring(design, library, net, words, at):
    while at < len(words):
        layer = words[at]
        at += 1
        while at < len(words) and words[at] in ("TAPER", "TAPERRULE", "STYLE"):
            at += 1 if words[at] == "TAPER" else 2
        info = library.layers.get(layer)
        if info is None:
            raise LayoutError(f"net {net} is routed on layer {layer}, which the LEF lacks")
        width = round((info.width or 0) * design.dbu)
        previous = None
        while at < len(words) and words[at] not in ("NEW", "+"):
            token = words[at]
            if token == "(":
                close = words.index(")", at)
                inside = words[at + 1:close]
                x = previous[0] if inside[0] == "*" else int(float(inside[0]))
                y = previous[1] if inside[1] == "*" else int(float(inside[1]))
                extension = int(float(inside[2])) if len(inside) > 2 else width // 2
                point = (x, y)
                if previous is not None:
                    design.on_wire(net, layer, _segment_box(previous, point, width, extension))
                previous = point
                at = close + 1
            elif token == "MASK":
                at += 2
            elif token == "VIRTUAL":
                close = words.index(")", at)
                inside = words[at + 2:close]
                previous = (int(float(inside[0])), int(float(inside[1])))
                at = close + 1
            elif token == "RECT":
                close = words.index(")", at)
                dx0, dy0, dx1, dy1 = (int(float(v)) for v in words[at + 2:close])
                design.on_wire(net, layer, (previous[0] + dx0, previous[1] + dy0,
                                            previous[0] + dx1, previous[1] + dy1))
                at = close + 1
            else:
                via = token
                at += 1
                if at < len(words) and words[at] in ORIENTATIONS:
                    at += 1
                design.on_via(net, via, previous)
                shapes = via_shapes(design, library, via)
                routing = [l for l, _ in shapes if library.layers.get(l) and library.layers[l].kind == "ROUTING"]
                others = [l for l in routing if l != layer]
                if others:
                    layer = others[0]
                    info = library.layers[layer]
                    width = round((info.width or 0) * design.dbu)
        if at < len(words) and words[at] == "NEW":
            at += 1
            continue
        return at
    return at


# GEOMETRY

def placed_box(component, macro, dbu):
    """The component's bounding box in DEF units."""
    width = round(macro.size[0] * dbu)
    height = round(macro.size[1] * dbu)
    turn = ORIENTATIONS[component.orient]
    corners = [turn(x, y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    low_x = min(c[0] for c in corners)
    low_y = min(c[1] for c in corners)
    high_x = max(c[0] for c in corners)
    high_y = max(c[1] for c in corners)
    return (component.x, component.y, component.x + high_x - low_x, component.y + high_y - low_y)


def placed_rect(component, macro, rect, dbu):
    """A rectangle of the macro, in microns, moved to where the component sits (DEF units)."""
    width = round(macro.size[0] * dbu)
    height = round(macro.size[1] * dbu)
    turn = ORIENTATIONS[component.orient]
    corners = [turn(x, y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    shift_x = component.x - min(c[0] for c in corners)
    shift_y = component.y - min(c[1] for c in corners)
    x0, y0, x1, y1 = (round((v + o) * dbu) for v, o in zip(rect, macro.origin * 2))
    points = [turn(x0, y0), turn(x1, y1)]
    return (min(p[0] for p in points) + shift_x, min(p[1] for p in points) + shift_y,
            max(p[0] for p in points) + shift_x, max(p[1] for p in points) + shift_y)


def overlap(a, b):
    """True where the two boxes share area, not just an edge."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_settings(path):
    settings = {}
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise LayoutError(f"cannot read settings {path}: {error}")
    for line in text.replace("\\\n", " ").splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$", line)
        if not match or line.lstrip().startswith("#"):
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            settings[name] = settings[name] + " " + value
        else:
            settings[name] = value
    return settings
