import bisect
import re


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        if values is None:
            return default
        return values[0]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = tokens_of(handle.read(), path)
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LibertyError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}', found '{word}'")
        self.position += 1
        return word

    def arguments(self):
        self.take("(")
        values = []
        while self.peek() != ")":
            word = self.take()
            if word in "{}:;(":
                self.fail(f"unexpected '{word}' in an argument list")
            values.append(unquote(word))
            if self.peek() == ",":
                self.take()
        self.take(")")
        return values

    def statements(self, group):
        while self.peek() != "}":
            name = self.take()
            if name in "(){}:;,":
                self.fail(f"unexpected '{name}'")
            if self.peek() == ":":
                self.take()
                value = self.take()
                if value in "(){}:;,":
                    self.fail(f"attribute {name} has no value")
                group.attributes.setdefault(name, []).append(unquote(value))
                if self.peek() == ";":
                    self.take()
                elif self.peek() != "}":
                    self.fail(f"attribute {name} holds more than one value")
            elif self.peek() == "(":
                values = self.arguments()
                if self.peek() == "{":
                    self.take()
                    child = Group(name, values)
                    self.statements(child)
                    self.take("}")
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, []).append(values)
                    if self.peek() == ";":
                        self.take()
            else:
                self.fail(f"'{name}' is neither an attribute nor a group")

    def library(self):
        if self.take() != "library":
            self.fail("the file does not start with a library group")
        root = Group("library", self.arguments())
        self.take("{")
        self.statements(root)
        self.take("}")
        if self.position != len(self.tokens):
            self.fail("text after the end of the library")
        return root


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{where}: not a list of numbers: {text}")


def unit_value(text, units, where):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2) not in units:
        raise LibertyError(f"{where}: unit {text} not understood")
    return float(match.group(1)) * units[match.group(2)]


class Table:
    def __init__(self, variables, indexes, values, where):
        self.variables = variables
        self.indexes = indexes
        self.values = values
        self.where = where

    def at(self, point):
        for name in self.variables:
            if name not in point:
                raise LibertyError(f"{self.where}: no value given for {name}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values[0], point[self.variables[0]])
        row = [interpolate(self.indexes[1], values, point[self.variables[1]]) for values in self.values]
        return interpolate(self.indexes[0], row, point[self.variables[0]])


# linear between the two neighbouring indexes, extrapolated from the outer two
def interpolate(index, values, x):
    if len(index) != len(values):
        raise LibertyError(f"an index of {len(index)} points against {len(values)} values")
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Arc:
    def __init__(self, pin, related, kind, early, tables):
        self.pin = pin
        self.related = related
        self.kind = kind
        self.early = early
        self.tables = tables


class Model:
    def __init__(self, path, cell_name=None):
        root = Reader(path).library()
        self.path = path
        self.name = root.arguments[0] if root.arguments else ""
        self.time_unit = unit_value(root.attribute("time_unit", "1ns"), {"ns": 1.0, "ps": 1e-3}, path)
        load = root.attribute("capacitive_load_unit")
        if not load or len(load) != 2:
            raise LibertyError(f"{path}: no capacitive_load_unit")
        self.load_unit = float(load[0]) * {"pf": 1.0, "ff": 1e-3}.get(load[1].lower(), 0.0)
        if not self.load_unit:
            raise LibertyError(f"{path}: load unit {load[1]} not understood")
        # the timer marks its early arcs with an sdf_cond and says so in the header
        with open(path) as handle:
            self.early_by_condition = "Early times stand in the groups with an sdf_cond" in handle.read(4000)

        self.templates = {}
        for template in root.children("lu_table_template"):
            name = template.arguments[0]
            variables = [template.attribute(f"variable_{n}") for n in (1, 2, 3) if template.attribute(f"variable_{n}")]
            indexes = [numbers(template.attribute(f"index_{n}")[0], f"{path}: template {name}")
                       for n in range(1, len(variables) + 1)]
            self.templates[name] = (variables, indexes)

        cells = root.children("cell")
        if cell_name is not None:
            cells = [cell for cell in cells if cell.arguments[0] == cell_name]
        if len(cells) != 1:
            raise LibertyError(f"{path}: expected one cell{' ' + cell_name if cell_name else ''}, found {len(cells)}")
        self.cell = cells[0]
        self.cell_name = self.cell.arguments[0]
        self.pins = {}
        self.capacitance = {}
        self.clocks = set()
        self.arcs = []
        members = [(pin, None) for pin in self.cell.children("pin")]
        for bus in self.cell.children("bus"):
            members += [(pin, bus) for pin in bus.children("pin")]
            if bus.children("timing"):
                raise LibertyError(f"{path}: bus {bus.arguments[0]} holds arcs of its own")
        if self.cell.children("bundle"):
            raise LibertyError(f"{path}: bundles are not read")
        for pin, bus in members:
            name = pin.arguments[0]
            direction = pin.attribute("direction", bus.attribute("direction") if bus else None)
            if direction not in ("input", "output", "inout"):
                raise LibertyError(f"{path}: pin {name} has direction {direction}")
            self.pins[name] = direction
            values = [pin.attribute(kind) for kind in ("rise_capacitance", "fall_capacitance", "capacitance")]
            self.capacitance[name] = max([float(value) for value in values[:2] if value is not None]
                                         or [float(values[2] or 0.0)]) * self.load_unit
            if pin.attribute("clock") == "true":
                self.clocks.add(name)
            for timing in pin.children("timing"):
                self.arcs.append(self.arc(name, timing))

    def arc(self, pin, timing):
        where = f"{self.path}: pin {pin}"
        kind = timing.attribute("timing_type", "combinational")
        tables = {}
        for table in timing.groups:
            if table.arguments[0] == "scalar":
                variables, indexes = [], []
            elif table.arguments[0] in self.templates:
                variables, indexes = self.templates[table.arguments[0]]
            else:
                raise LibertyError(f"{where}: template {table.arguments[0]} not defined")
            indexes = list(indexes)
            for n in range(len(variables)):
                given = table.attribute(f"index_{n + 1}")
                if given:
                    indexes[n] = numbers(given[0], where)
            rows = table.attribute("values")
            if rows is None:
                raise LibertyError(f"{where}: table {table.kind} has no values")
            values = [[value * self.time_unit for value in numbers(row, where)] for row in rows]
            if len(variables) < 2 and len(values) > 1:
                values = [[row[0] for row in values]]
            tables[table.kind] = Table(variables, indexes, values, f"{where} {kind} {table.kind}")
        return Arc(pin, timing.attribute("related_pin", ""), kind, timing.attribute("sdf_cond") is not None, tables)
