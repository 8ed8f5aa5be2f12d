import os
import re


class ParseError(Exception):
    pass


def kit_files():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    lefs = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ]
    for master in BANK, WEIGHT:
        lefs.append(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    return lefs, liberty


BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
WEIGHT = "RM_IHPSG13_1P_512x64_c2_bm_bist"


# the plain set commands of a tcl file
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if not match:
                raise ParseError(f"{path}:{number}: not a plain set command: {line}")
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = [float(item) for item in value[1:-1].split()]
            else:
                try:
                    settings[name] = float(value)
                except ValueError:
                    settings[name] = value
    return settings


# lef

class Layer:
    def __init__(self, name, kind, index):
        self.name = name
        self.kind = kind
        self.index = index
        self.width = 0.0


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []


class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.masters = {}

    def routing_layers(self):
        ordered = sorted(self.layers.values(), key=lambda layer: layer.index)
        return [layer.name for layer in ordered if layer.kind == "ROUTING"]

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        position = 0
        while position < len(lines):
            words = lines[position].split()
            position += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                position = self._layer(lines, position, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                position = self._via(lines, position, words[1])
            elif words[0] == "MACRO" and len(words) == 2:
                position = self._macro(lines, position, words[1])

    def _layer(self, lines, position, name):
        layer = Layer(name, "", len(self.layers))
        while position < len(lines):
            words = lines[position].replace(";", " ").split()
            position += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["TYPE"]:
                layer.kind = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 2:
                layer.width = float(words[1])
        self.layers[name] = layer
        return position

    def _via(self, lines, position, name):
        rects = []
        layer = None
        while position < len(lines):
            words = lines[position].replace(";", " ").split()
            position += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                rects.append((layer, tuple(float(value) for value in words[-4:])))
        self.vias[name] = rects
        return position

    def _macro(self, lines, position, name):
        master = Master(name)
        pin = None
        layer = None
        in_obstruction = False
        while position < len(lines):
            words = lines[position].replace(";", " ").split()
            position += 1
            if not words:
                continue
            if words[:2] == ["END", name]:
                break
            if pin is None and not in_obstruction:
                if words[0] == "CLASS":
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = Pin(words[1])
                elif words[0] == "OBS":
                    in_obstruction = True
                continue
            if in_obstruction:
                if words == ["END"]:
                    in_obstruction = False
                continue
            if words[:2] == ["END", pin.name]:
                master.pins[pin.name] = pin
                pin = None
                layer = None
            elif words[0] == "DIRECTION":
                pin.direction = words[1]
            elif words[0] == "USE":
                pin.use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                pin.rects.append((layer, tuple(float(value) for value in words[-4:])))
        self.masters[name] = master
        return position


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        if not os.path.exists(path):
            raise ParseError(f"missing LEF {path}")
        lef.read(path)
    return lef


# liberty

class CellKind:
    def __init__(self, name):
        self.name = name
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.inputs = []
        self.outputs = []
        self.functions = {}


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match and depth == 1:
                cell = CellKind(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                pin_match = re.match(r"pin\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if pin_match and depth == cell_depth + 1:
                    pin = pin_match.group(1)
                    pin_depth = depth
                elif re.match(r"ff\s*\(", text) and depth == cell_depth + 1:
                    cell.flop = True
                elif re.match(r"latch\s*\(", text) and depth == cell_depth + 1:
                    cell.latch = True
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
                elif pin is not None and depth == pin_depth + 1:
                    direction = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    function = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if direction:
                        (cell.inputs if direction.group(1) == "input" else cell.outputs).append(pin)
                    elif function:
                        cell.functions[pin] = function.group(1).replace(" ", "")
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
            if pin is not None and depth <= pin_depth:
                pin = None
    if not cells:
        raise ParseError(f"no cells in {path}")
    for cell in cells.values():
        if cell.clock_gate:
            cell.latch = False
    return cells


# 1 for a buffer, -1 for an inverter
def buffer_sense(cell):
    if cell is None or cell.flop or cell.latch or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = re.sub(r"[()]", "", cell.functions.get(cell.outputs[0], ""))
    source = cell.inputs[0]
    if function == source:
        return 1
    if function in ("!" + source, source + "'"):
        return -1
    return None


# def

ORIENTATIONS = {
    # (x, y) of a point in the master, turned as placed
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def turn_box(box, orientation):
    x0, y0, x1, y1 = box
    turn = ORIENTATIONS[orientation]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = [point[0] for point in corners]
    ys = [point[1] for point in corners]
    return (min(xs), min(ys), max(xs), max(ys))


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orientation")

    def __init__(self, name, master, status, x, y, orientation):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation


class Port:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []


class Net:
    __slots__ = ("name", "connections", "layers", "vias", "use")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.layers = set()
        self.vias = set()
        self.use = "SIGNAL"


def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.special_shapes = []
        self.vias = {}
        self.blockages = []
        self.problems = []
        self._read()

    def _read(self):
        if not os.path.exists(self.path):
            raise ParseError(f"missing DEF {self.path}")
        with open(self.path) as handle:
            text = handle.read()
        sections = {}
        for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1",
                                 text, re.S | re.M):
            sections[match.group(1)] = match.group(2)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
        if not die:
            raise ParseError("no DIEAREA")
        numbers = [float(value) / self.units for value in re.findall(r"-?\d+", die.group(1))]
        self.die = list(zip(numbers[0::2], numbers[1::2]))
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        for name in "COMPONENTS", "PINS", "NETS":
            if name not in sections:
                raise ParseError(f"no {name} section")
        self._vias(sections.get("VIAS", ""))
        self._components(sections["COMPONENTS"])
        self._pins(sections["PINS"])
        self._nets(sections["NETS"])
        self._special(sections.get("SPECIALNETS", ""))
        self._blockages(sections.get("BLOCKAGES", ""))

    def _statements(self, body):
        for statement in body.split(";"):
            statement = statement.strip()
            if statement:
                if not statement.startswith("-"):
                    self.problems.append(f"unparsed statement: {statement[:80]}")
                    continue
                yield statement

    def _vias(self, body):
        for statement in self._statements(body):
            words = tokens_of(statement)
            name = words[1]
            via = {"layers": [], "rects": []}
            if "+ VIARULE" in statement:
                params = {}
                position = 2
                while position < len(words):
                    if words[position] == "+":
                        key = words[position + 1]
                        values = []
                        position += 2
                        while position < len(words) and words[position] != "+":
                            values.append(words[position])
                            position += 1
                        params[key] = values
                    else:
                        position += 1
                bottom, _, top = params["LAYERS"]
                cut_x, cut_y = (float(value) / self.units for value in params["CUTSIZE"])
                space_x, space_y = (float(value) / self.units for value in params["CUTSPACING"])
                rows, columns = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
                enclosure = [float(value) / self.units for value in params["ENCLOSURE"]]
                array_x = columns * cut_x + (columns - 1) * space_x
                array_y = rows * cut_y + (rows - 1) * space_y
                for layer, ex, ey in (bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3]):
                    half_x = array_x / 2 + ex
                    half_y = array_y / 2 + ey
                    via["rects"].append((layer, (-half_x, -half_y, half_x, half_y)))
                via["layers"] = [bottom, top]
            else:
                for match in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         statement):
                    layer = match.group(1)
                    box = tuple(float(value) / self.units for value in match.groups()[1:])
                    via["rects"].append((layer, box))
                    via["layers"].append(layer)
            self.vias[name] = via

    def _components(self, body):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s*(PLACED|FIXED|COVER|UNPLACED)"
                             r"(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?)?", re.S)
        for statement in self._statements(body):
            match = pattern.match(statement)
            if not match:
                self.problems.append(f"unparsed component: {statement[:80]}")
                continue
            name, master, status, x, y, orientation = match.groups()
            status = status or "UNPLACED"
            if status != "UNPLACED" and x is None:
                self.problems.append(f"component without location: {statement[:80]}")
                continue
            location = (0.0, 0.0) if x is None else (float(x) / self.units, float(y) / self.units)
            self.components[unescape(name)] = Component(unescape(name), master, status, location[0],
                                                        location[1], orientation or "N")

    def _pins(self, body):
        for statement in self._statements(body):
            words = tokens_of(statement)
            port = Port(unescape(words[1]))
            pending = []
            position = 2
            while position < len(words):
                word = words[position]
                if word != "+":
                    position += 1
                    continue
                key = words[position + 1]
                if key == "NET":
                    port.net = unescape(words[position + 2])
                elif key == "SPECIAL":
                    port.special = True
                elif key == "DIRECTION":
                    port.direction = words[position + 2]
                elif key == "USE":
                    port.use = words[position + 2]
                elif key == "LAYER":
                    layer = words[position + 2]
                    numbers = [word for word in words[position + 3:position + 20] if re.fullmatch(r"-?\d+", word)][:4]
                    pending.append((layer, tuple(float(value) / self.units for value in numbers)))
                elif key in ("PLACED", "FIXED", "COVER"):
                    x = float(words[position + 3]) / self.units
                    y = float(words[position + 4]) / self.units
                    orientation = words[position + 6]
                    for layer, box in pending:
                        x0, y0, x1, y1 = turn_box(box, orientation)
                        port.shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
                    pending = []
                elif key in ("POLYGON", "VIA"):
                    self.problems.append(f"pin {port.name}: {key} shapes are not read")
                position += 2
            if pending:
                self.problems.append(f"pin {port.name} has shapes but no location")
            self.ports[port.name] = port

    def _nets(self, body):
        for statement in self._statements(body):
            words = tokens_of(statement)
            net = Net(unescape(words[1]))
            position = 2
            while position < len(words) and words[position] == "(":
                net.connections.append((unescape(words[position + 1]), words[position + 2]))
                position += 4
            routing = False
            previous = ""
            for word in words[position:]:
                if previous in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                    net.layers.add(word)
                    routing = True
                elif previous == "USE":
                    net.use = word
                elif routing and word in self.vias:
                    net.vias.add(word)
                elif routing and not re.fullmatch(r"[-\d*()+]+|[A-Z]+", word):
                    net.vias.add(word)
                previous = word
            self.nets[net.name] = net

    def _special(self, body):
        for statement in self._statements(body):
            words = tokens_of(statement)
            name = unescape(words[1])
            position = 2
            while position < len(words):
                word = words[position]
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                    position = self._special_path(words, position + 1, name)
                elif word == "RECT" or word == "POLYGON":
                    if word == "POLYGON":
                        self.problems.append(f"special net {name}: POLYGON shapes are not read")
                        position += 1
                        continue
                    layer = words[position + 1]
                    numbers = [float(value) / self.units for value in words[position + 2:position + 10]
                               if re.fullmatch(r"-?\d+", value)][:4]
                    self.special_shapes.append((name, layer, self._box(*numbers)))
                    position += 9
                else:
                    position += 1

    def _special_path(self, words, position, name):
        if words[position] == "SHIELD":
            position += 2
        layer = words[position]
        width = float(words[position + 1]) / self.units
        position += 2
        points = []
        while position < len(words) and words[position] not in ("NEW", ";"):
            word = words[position]
            if word == "+":
                if words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                    continue
                break
            if word == "(":
                x = words[position + 1]
                y = words[position + 2]
                last = points[-1] if points else (0.0, 0.0)
                point = (last[0] if x == "*" else float(x) / self.units,
                         last[1] if y == "*" else float(y) / self.units)
                end = words.index(")", position)
                points.append(point)
                position = end + 1
                continue
            if word in self.vias and points:
                x, y = points[-1]
                for via_layer, (x0, y0, x1, y1) in self.vias[word]["rects"]:
                    self.special_shapes.append((name, via_layer, (x + x0, y + y0, x + x1, y + y1)))
                position += 1
                continue
            if re.fullmatch(r"[A-Za-z]\S*", word) and points:
                self.problems.append(f"special net {name}: unknown via {word}")
            position += 1
        half = width / 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            if ya == yb:
                self.special_shapes.append((name, layer, (min(xa, xb), ya - half, max(xa, xb), ya + half)))
            elif xa == xb:
                self.special_shapes.append((name, layer, (xa - half, min(ya, yb), xa + half, max(ya, yb))))
            else:
                self.problems.append(f"special net {name}: diagonal segment on {layer}")
        return position

    def _blockages(self, body):
        for statement in self._statements(body):
            for match in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                numbers = [float(value) / self.units for value in match.groups()]
                self.blockages.append((statement.split()[1], self._box(*numbers)))

    @staticmethod
    def _box(x0, y0, x1, y1):
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def component_box(self, component, lef):
        master = lef.masters[component.master]
        width, height = master.width, master.height
        if component.orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)
