import fnmatch


class ConstraintError(Exception):
    pass


# options of each command that the timer writes: those that take a value, then plain flags
COMMANDS = {
    "current_design": ((), (), 1),
    "create_clock": (("-name", "-period", "-waveform"), ("-add",), 1),
    "set_clock_uncertainty": ((), ("-setup", "-hold"), 2),
    "set_propagated_clock": ((), (), 1),
    "set_timing_derate": ((), ("-early", "-late", "-cell_delay", "-net_delay", "-data", "-clock"), 1),
    "set_input_delay": (("-clock", "-reference_pin"),
                        ("-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
                         "-source_latency_included", "-network_latency_included"), 2),
    "set_output_delay": (("-clock", "-reference_pin"),
                         ("-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
                          "-source_latency_included", "-network_latency_included"), 2),
    "set_case_analysis": ((), (), 2),
    "set_load": ((), ("-pin_load", "-wire_load", "-min", "-max", "-subtract_pin_load"), 2),
    "set_driving_cell": (("-lib_cell", "-library", "-pin", "-from_pin", "-input_transition_rise",
                          "-input_transition_fall"), ("-rise", "-fall", "-min", "-max", "-dont_scale",
                                                      "-no_design_rule"), 1),
}


def split_words(text, where):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        if text[position] in "{[":
            opening = text[position]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while position < len(text):
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == opening:
                    depth += 1
                elif text[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth != 0:
                raise ConstraintError(f"{where}: unbalanced {opening}")
            position += 1
        else:
            while position < len(text) and not text[position].isspace():
                if text[position] in "{}[]\"$;":
                    raise ConstraintError(f"{where}: cannot read the word at '{text[start:start + 30]}'")
                position += 1
        words.append(text[start:position])
    return words


# the objects of a word: {list}, [get_ports {names}], [list ...], or a plain value
def objects_of(word, where):
    if word.startswith("{"):
        return ("value", word[1:-1].split())
    if not word.startswith("["):
        return ("value", [word])
    inner = split_words(word[1:-1], where)
    if not inner:
        raise ConstraintError(f"{where}: empty command in {word}")
    if inner[0] == "list":
        kinds = set()
        names = []
        for item in inner[1:]:
            kind, values = objects_of(item, where)
            kinds.add(kind)
            names += values
        if len(kinds) != 1:
            raise ConstraintError(f"{where}: mixed objects in {word}")
        return (kinds.pop(), names)
    queries = {"get_ports": "port", "get_clocks": "clock", "get_pins": "pin", "get_lib_cells": "lib_cell"}
    if inner[0] not in queries or len(inner) != 2:
        raise ConstraintError(f"{where}: query not understood: {word}")
    kind, names = objects_of(inner[1], where)
    if kind != "value" or any("*" in name or "?" in name for name in names):
        raise ConstraintError(f"{where}: the timer wrote a pattern or a nested query: {word}")
    return (queries[inner[0]], names)


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise ConstraintError(f"{where}: not a number: {word}")


class Constraints:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.clocks = {}
        self.propagated = set()
        self.uncertainty = {}
        self.derates = []
        self.delays = {}
        self.cases = {}
        self.loads = {}
        self.drivers = {}
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line_number, line in enumerate(text.split("\n"), 1):
            line = line.strip()
            if line and not line.startswith("#"):
                self.command(line, f"{path}:{line_number}")

    def command(self, line, where):
        words = split_words(line, where)
        name = words[0]
        if name not in COMMANDS:
            raise ConstraintError(f"{where}: command not understood: {name}")
        valued, flags, count = COMMANDS[name]
        options = {}
        arguments = []
        index = 1
        while index < len(words):
            word = words[index]
            if word in valued:
                if index + 1 >= len(words):
                    raise ConstraintError(f"{where}: {word} without a value")
                options[word] = words[index + 1]
                index += 2
            elif word in flags:
                options[word] = True
                index += 1
            elif word.startswith("-") and len(word) > 1 and not word[1].isdigit() and word[1] != ".":
                raise ConstraintError(f"{where}: option {word} of {name} not understood")
            else:
                arguments.append(word)
                index += 1
        if len(arguments) != count:
            raise ConstraintError(f"{where}: {name} with {len(arguments)} arguments, {count} expected")
        getattr(self, name)(options, arguments, where)

    def current_design(self, options, arguments, where):
        self.design = arguments[0]

    def create_clock(self, options, arguments, where):
        kind, sources = objects_of(arguments[0], where)
        if kind != "port" or "-name" not in options or "-period" not in options:
            raise ConstraintError(f"{where}: a clock needs a name, a period and ports")
        self.clocks[options["-name"]] = {"period": number(options["-period"], where), "sources": sources}

    def set_clock_uncertainty(self, options, arguments, where):
        value = number(arguments[0], where)
        kind, clocks = objects_of(arguments[1], where)
        for clock in clocks:
            for side in ("-setup", "-hold"):
                if options.get(side) or not (options.get("-setup") or options.get("-hold")):
                    self.uncertainty.setdefault(clock, {})[side[1:]] = value

    def set_propagated_clock(self, options, arguments, where):
        kind, clocks = objects_of(arguments[0], where)
        if kind != "clock":
            raise ConstraintError(f"{where}: propagated clock on {kind} objects")
        self.propagated.update(clocks)

    def set_timing_derate(self, options, arguments, where):
        self.derates.append((sorted(key for key in options), number(arguments[0], where)))

    def delay(self, direction, options, arguments, where):
        kind, ports = objects_of(arguments[1], where)
        if kind != "port":
            raise ConstraintError(f"{where}: a delay on {kind} objects")
        clock = None
        if "-clock" in options:
            clock_kind, clocks = objects_of(options["-clock"], where)
            if clock_kind != "clock" or len(clocks) != 1:
                raise ConstraintError(f"{where}: -clock names no single clock")
            clock = clocks[0]
        sides = [side for side in ("max", "min") if options.get("-" + side)] or ["max", "min"]
        for port in ports:
            entry = self.delays.setdefault(port, {"direction": direction, "clocks": {}})
            if entry["direction"] != direction:
                raise ConstraintError(f"{where}: {port} has input and output delays")
            values = entry["clocks"].setdefault((clock, bool(options.get("-clock_fall"))), {})
            for side in sides:
                value = number(arguments[0], where)
                pick = max if side == "max" else min
                values[side] = pick(values[side], value) if side in values else value

    def set_input_delay(self, options, arguments, where):
        self.delay("input", options, arguments, where)

    def set_output_delay(self, options, arguments, where):
        self.delay("output", options, arguments, where)

    def set_case_analysis(self, options, arguments, where):
        kind, ports = objects_of(arguments[1], where)
        if arguments[0] not in ("0", "1", "zero", "one", "rising", "falling"):
            raise ConstraintError(f"{where}: case value {arguments[0]} not understood")
        for port in ports:
            self.cases[port] = arguments[0]

    def set_load(self, options, arguments, where):
        kind, ports = objects_of(arguments[1], where)
        for port in ports:
            self.loads[port] = number(arguments[0], where)

    def set_driving_cell(self, options, arguments, where):
        kind, ports = objects_of(arguments[0], where)
        cell_kind, cells = objects_of(options.get("-lib_cell", "{}"), where)
        pin_kind, pins = objects_of(options.get("-pin", "{}"), where)
        if len(cells) != 1 or len(pins) != 1:
            raise ConstraintError(f"{where}: a driving cell needs one cell and one pin")
        for port in ports:
            self.drivers[port] = (cells[0], pins[0])

    def clocks_of_port(self, port):
        return sorted(name for name, clock in self.clocks.items() if port in clock["sources"])


def port_modes(names, rules, default):
    modes = {}
    for name in names:
        modes[name] = default
        for pattern, mode in rules:
            if fnmatch.fnmatchcase(name, pattern):
                modes[name] = mode
    return modes
