#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import ParseError, buffer_sense, read_liberty
from liberty_model import LibertyError, Model
from port_constraints import ConstraintError, Constraints


class ReadbackError(Exception):
    pass


# ports

def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def netlist_ports(path, design):
    ports = []
    header = re.compile(r"\s*module\s+(\S+)\s*\(")
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;\s*$")
    in_module = False
    with open(path) as handle:
        for line in handle:
            match = header.match(line)
            if match:
                in_module = match.group(1) == design
                continue
            if not in_module:
                continue
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = (int(msb), int(lsb)) if msb is not None else None
                ports.append((name, direction, width))
            elif re.match(r"\s*(wire|assign|endmodule|\w+\s+\S+\s*\()", line) and ports:
                break
    if not ports:
        raise ReadbackError(f"{path}: no ports of module {design}")
    return ports


# outputs that the netlist ties to a constant, through buffers and inverters only
def constant_outputs(path, design, outputs, cells):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(design) + r"\b", text)
    if not start:
        raise ReadbackError(f"{path}: no module {design}")
    end = text.find("endmodule", start.end())
    drivers = {}
    connection = re.compile(r"\.([\w$]+)\s*\(\s*([^()]*?)\s*\)")
    for statement in text[start.end():end].split(";"):
        words = statement.split(None, 2)
        if len(words) == 3 and words[0] == "assign":
            target, _, source = statement.split(None, 1)[1].partition("=")
            drivers[target.strip()] = ("assign", source.strip())
        elif len(words) == 3 and words[0] in cells:
            cell = cells[words[0]]
            pins = dict(connection.findall(words[2]))
            for output in cell.outputs:
                if pins.get(output):
                    drivers[pins[output]] = (cell, pins)
    constants = {}
    for port in outputs:
        net, sense = port, 1
        while net in drivers:
            cell, pins = drivers[net]
            if cell == "assign":
                if pins in ("1'b0", "1'b1"):
                    constants[port] = int(pins[-1]) if sense == 1 else 1 - int(pins[-1])
                    break
                net = pins
                continue
            function = cell.functions.get(cell.outputs[0], "")
            if not cell.inputs and function in ("0", "1"):
                constants[port] = int(function) if sense == 1 else 1 - int(function)
                break
            step = buffer_sense(cell)
            if step is None:
                break
            net, sense = pins.get(cell.inputs[0], ""), sense * step
    return constants


def lef_macro(path, design):
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        lines = handle.read().replace(";", " ; ").splitlines()
    found = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[:2] == ["MACRO", design]:
            found = True
            section = "macro"
            continue
        if not found or section is None:
            continue
        where = f"{path}:{number}"
        if words[:2] == ["END", design]:
            section = None
            continue
        if section == "macro":
            if words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ReadbackError(f"{where}: SIZE not understood")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                section = "pin"
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                raise ReadbackError(f"{where}: statement not understood: {line.strip()}")
        elif section in ("pin", "port"):
            if words[:2] == ["END", pin["name"]]:
                macro["pins"][pin["name"]] = pin
                section = "macro"
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                section = "port"
            elif words[0] == "END" and section == "port":
                section = "pin"
            elif words[0] == "LAYER" and section == "port":
                layer = words[1]
            elif words[0] == "RECT" and section == "port":
                pin["rects"].append((layer, rect_of(words, where)))
            elif not words[0].startswith("ANTENNA") and words[0] not in ("SHAPE", "MUSTJOIN"):
                raise ReadbackError(f"{where}: pin statement not understood: {line.strip()}")
        elif section == "obstruction":
            if words == ["END"]:
                section = "macro"
                continue
            position = 0
            while position < len(words):
                if words[position] == "LAYER":
                    layer = words[position + 1]
                    position += 3
                elif words[position] == "RECT":
                    macro["obstructions"].append((layer, rect_of(words[position:position + 6], where)))
                    position += 6
                else:
                    raise ReadbackError(f"{where}: obstruction not understood: {line.strip()}")
    if not found or macro["size"] is None:
        raise ReadbackError(f"{path}: no macro {design} with a SIZE")
    return macro


def rect_of(words, where):
    if len(words) < 6 or words[0] != "RECT" or words[5] != ";":
        raise ReadbackError(f"{where}: RECT not understood: {' '.join(words)}")
    try:
        return tuple(float(value) for value in words[1:5])
    except ValueError:
        raise ReadbackError(f"{where}: RECT not understood: {' '.join(words)}")


def write_wrapper(args):
    lines = []
    failures = []
    ports = netlist_ports(args.netlist, args.design)
    lef = lef_macro(args.lef, args.design)
    netlist_bits = {}
    for name, direction, width in ports:
        for bit in bits(name, width):
            netlist_bits[bit] = direction
    lef_bits = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"
                or pin["use"] == "CLOCK"}
    for path in args.liberty:
        model = Model(path, args.design)
        differ = sorted(set(model.pins) ^ set(netlist_bits))
        wrong = sorted(name for name in set(model.pins) & set(netlist_bits) if model.pins[name] != netlist_bits[name])
        if differ or wrong:
            failures.append(f"{os.path.basename(path)} and the netlist differ: {' '.join((differ + wrong)[:8])}")
    differ = sorted(set(lef_bits) ^ set(netlist_bits))
    wrong = sorted(name for name in set(lef_bits) & set(netlist_bits) if lef_bits[name] != netlist_bits[name])
    if differ or wrong:
        failures.append(f"the LEF and the netlist differ: {' '.join((differ + wrong)[:8])}")
    lines.append(f"ports: {len(ports)} in the netlist, {len(netlist_bits)} bits, {len(lef_bits)} signal pins "
                 f"in the LEF, {len(args.liberty)} Liberty models compared")
    outputs = [name for name, direction in netlist_bits.items() if direction == "output"]
    constants = constant_outputs(args.netlist, args.design, outputs, read_liberty(args.cells))
    with open(args.constants, "w") as handle:
        handle.write("".join(f"{port} {value}\n" for port, value in sorted(constants.items())))
    lines.append(f"constant outputs in the netlist: {len(constants)} ({' '.join(sorted(constants))})")
    missing = [path for path in args.view if not os.path.isfile(path) or os.path.getsize(path) == 0]
    failures += [f"view missing or empty: {path}" for path in missing]
    lines.append(f"hand-off views present: {len(args.view) - len(missing)} of {len(args.view)}")

    declarations = []
    connections = []
    for name, direction, width in ports:
        span = f" [{width[0]}:{width[1]}]" if width else ""
        declarations.append(f"    {direction}{span} {name}")
        connections.append(f"        .{name}({name})")
    verilog = ["module chip_wrapper (", ",\n".join(declarations), ");", "",
               f"    {args.design} u_terrace (", ",\n".join(connections), "    );", "", "endmodule", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(verilog))
    lines.append(f"wrapper: {args.output}, chip_wrapper with {args.design} as u_terrace")
    return lines, failures


# constraints of the wrapper

def clock_insertion(model, clock_port):
    delays = {}
    for arc in model.arcs:
        if arc.pin == clock_port and arc.kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [table.at({"input_net_transition": 0.0}) for table in arc.tables.values()]
            delays[arc.kind] = (min if arc.kind.startswith("min") else max)(values)
    if len(delays) != 2:
        raise ReadbackError(f"{model.path}: {clock_port} has no clock tree path arcs")
    return (delays["min_clock_tree_path"] + delays["max_clock_tree_path"]) / 2


def write_constraints(args):
    lines = []
    constraints = Constraints(args.sdc)
    model = Model(args.liberty, args.design)
    text = []

    # Clocks. A clock on several ports (the scan clock) is given its insertion from the ports that the
    # model times it from, since the model relates all of its arcs to the first of them.
    insertion = {}
    for name, clock in constraints.clocks.items():
        timed = [port for port in clock["sources"] if port in model.clocks]
        if not timed:
            raise ReadbackError(f"{model.path}: no clock pin of {name} ({' '.join(clock['sources'])})")
        insertion[name] = sum(clock_insertion(model, port) for port in timed) / len(timed)
        text.append(f"create_clock -name {name} -period {clock['period']:.4f} "
                    f"[get_ports {{{' '.join(clock['sources'])}}}]")
        lines.append(f"clock {name}: period {clock['period']:.3f} ns, insertion in the model {insertion[name]:.3f} ns "
                     f"({', '.join(timed)})")
    for name in sorted(constraints.propagated):
        text.append(f"set_propagated_clock [get_clocks {{{name}}}]")
    for name, sides in sorted(constraints.uncertainty.items()):
        for side, value in sorted(sides.items()):
            text.append(f"set_clock_uncertainty -{side} {value:.4f} [get_clocks {{{name}}}]")
    for options, value in constraints.derates:
        text.append(f"set_timing_derate {' '.join(options)} {value:.4f}")

    # mode
    for port, value in sorted(constraints.cases.items()):
        text.append(f"set_case_analysis {value} [get_ports {{{port}}}]")

    # drivers and loads; the chip's tree drives the clock ports, so they get no driving cell
    clock_ports = {port for clock in constraints.clocks.values() for port in clock["sources"]}
    for port, (cell, pin) in sorted(constraints.drivers.items()):
        if port in clock_ports:
            continue
        text.append(f"set_driving_cell -lib_cell {cell} -pin {pin} [get_ports {{{port}}}]")
    for port, value in sorted(constraints.loads.items()):
        text.append(f"set_load {value:.4f} [get_ports {{{port}}}]")

    # The block's budgets count from the mean clock arrival at its registers. Here they count from
    # the clock's edge at the wrapper's port, later by the block's insertion delay for inputs and
    # earlier for outputs, as a chip tree balanced to the block would deliver them.
    for port, entry in sorted(constraints.delays.items()):
        command = "set_input_delay" if entry["direction"] == "input" else "set_output_delay"
        for (clock, fall), values in sorted(entry["clocks"].items(), key=lambda item: str(item)):
            if clock is None:
                raise ReadbackError(f"{args.sdc}: {port} has a delay without a clock")
            shift = insertion[clock] if entry["direction"] == "input" else -insertion[clock]
            for side, value in sorted(values.items()):
                text.append(f"{command} {value + shift:.4f} -clock [get_clocks {{{clock}}}]"
                            f"{' -clock_fall' if fall else ''} -{side} -add_delay [get_ports {{{port}}}]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    lines.append(f"constraints: {args.output}, {len(constraints.delays)} ports with budgets, "
                 f"{len(constraints.cases)} held by case analysis")
    return lines, []


# layout

def layer_map(path):
    pins = {}
    names = {}
    outline = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                raise ReadbackError(f"{path}:{number}: line not understood")
            name, purposes, layer, datatype = words
            key = (int(layer), int(datatype))
            purposes = set(purposes.split(","))
            if name == "NAME":
                names[key] = purposes.pop().split("/")[0]
            elif name == "DIEAREA":
                outline = key
            elif "PIN" in purposes and "NET" not in purposes:
                pins[key] = name
    if outline is None or not pins or not names:
        raise ReadbackError(f"{path}: no pin, label or outline layers")
    return pins, names, outline


def check_layout(args):
    import klayout.db as db

    lines = []
    failures = []
    pin_layers, label_layers, outline_layer = layer_map(args.map)
    lef = lef_macro(args.lef, args.design)
    layout = db.Layout()
    layout.read(args.gds)
    unit = layout.dbu
    top = layout.cell(args.design)
    if top is None:
        raise ReadbackError(f"{args.gds}: no cell {args.design}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        failures.append(f"top cells of the GDS: {' '.join(tops)}")

    def database(rect):
        return tuple(round(value / unit) for value in rect)

    def region_of(rects):
        region = db.Region()
        for rect in rects:
            region.insert(db.Box(*database(rect)))
        return region.merged()

    # outline
    index = layout.find_layer(*outline_layer)
    die = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
    if die.is_empty():
        raise ReadbackError(f"{args.gds}: nothing on the outline layer {outline_layer[0]}/{outline_layer[1]}")
    width, height = lef["size"]
    size = db.Box(0, 0, round(width / unit), round(height / unit))
    corners = [(point.x, point.y) for polygon in die.each() for point in polygon.each_point_hull()]
    lines.append(f"outline: {len(corners)} corners, box {die.bbox().width() * unit:.3f} x "
                 f"{die.bbox().height() * unit:.3f} um; LEF SIZE {width:.3f} x {height:.3f} um")
    if any(abs(a - b) > 1 for a, b in zip((die.bbox().left, die.bbox().bottom, die.bbox().right, die.bbox().top),
                                          (size.left, size.bottom, size.right, size.top))):
        failures.append(f"the GDS outline box {die.bbox()} is not the LEF SIZE {size}")
    obstruction_layers = {}
    for layer, rect in lef["obstructions"]:
        obstruction_layers.setdefault(layer, []).append(rect)
    for layer, rects in sorted(obstruction_layers.items()):
        difference = region_of(rects) ^ die
        if not difference.sized(-1).is_empty():
            box = difference.bbox()
            failures.append(f"OBS on {layer} differs from the GDS outline by {difference.area() * unit * unit:.3f} um2 "
                            f"within {box.left * unit:.3f} {box.bottom * unit:.3f} {box.right * unit:.3f} "
                            f"{box.top * unit:.3f}")
    lines.append(f"obstructions: {len(obstruction_layers)} layers compared with the outline")
    outside = []
    for index in layout.layer_indexes():
        box = top.bbox(index)
        if box.empty() or layout.get_info(index).layer == outline_layer[0]:
            continue
        beyond = max(size.left - box.left, size.bottom - box.bottom, box.right - size.right, box.top - size.top)
        if beyond > 0:
            outside.append((beyond, str(layout.get_info(index))))
    if outside:
        beyond, layer = max(outside)
        lines.append(f"drawn beyond the outline: {len(outside)} layers, at most {beyond * unit:.3f} um ({layer})")

    # pins
    lef_shapes = {}
    for name, pin in lef["pins"].items():
        for layer, rect in pin["rects"]:
            lef_shapes.setdefault((name, layer), []).append(database(rect))
    gds_shapes = {}
    for key, layer in pin_layers.items():
        index = layout.find_layer(*key)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            name = shape.property(1)
            if name is None:
                failures.append(f"pin shape without a net name on {layer} at {shape.bbox()}")
                continue
            box = shape.bbox()
            gds_shapes.setdefault((str(name), layer), []).append((box.left, box.bottom, box.right, box.top))

    def near(box, others):
        return any(all(abs(a - b) <= 1 for a, b in zip(box, other)) for other in others)

    mismatches = 0
    for (name, layer), boxes in sorted(lef_shapes.items()):
        for box in boxes:
            if not near(box, gds_shapes.get((name, layer), [])):
                mismatches += 1
                others = gds_shapes.get((name, layer)) or [b for (n, _), bs in gds_shapes.items() if n == name for b in bs]
                nearest = min(others, key=lambda other: sum(abs(a - b) for a, b in zip(box, other)), default=None)
                failures.append(f"{name}: LEF {layer} {tuple(v * unit for v in box)} has no GDS pin shape"
                                + (f", nearest {tuple(v * unit for v in nearest)}" if nearest else ""))
    for (name, layer), boxes in sorted(gds_shapes.items()):
        for box in boxes:
            if not near(box, lef_shapes.get((name, layer), [])):
                mismatches += 1
                failures.append(f"{name}: GDS pin shape on {layer} {tuple(v * unit for v in box)} is not in the LEF")
    lines.append(f"pin shapes: {sum(len(boxes) for boxes in lef_shapes.values())} in the LEF, "
                 f"{sum(len(boxes) for boxes in gds_shapes.values())} in the GDS, {mismatches} differ")

    labelled = set()
    labels = 0
    for key, layer in label_layers.items():
        index = layout.find_layer(*key)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            labels += 1
            name = shape.text.string
            point = (shape.text.x, shape.text.y)
            centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in lef_shapes.get((name, layer), [])]
            if not centres:
                failures.append(f"label {name} on {layer} at {point[0] * unit:.3f} {point[1] * unit:.3f}: "
                                f"the LEF has no {name} pin on {layer}")
            elif min(max(abs(point[0] - x), abs(point[1] - y)) for x, y in centres) > 1:
                failures.append(f"label {name} on {layer} at {point[0] * unit:.3f} {point[1] * unit:.3f} "
                                f"stands off the centre of its LEF pin shapes")
            else:
                labelled.add(name)
    unlabelled = sorted(set(lef["pins"]) - labelled)
    if unlabelled:
        failures.append(f"pins without a label at a shape's centre: {' '.join(unlabelled[:8])}")
    lines.append(f"labels: {labels} in the GDS, {len(labelled)} of {len(lef['pins'])} LEF pins labelled "
                 f"on their layer at a shape's centre")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="the hand-off views read back as a chip top would")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="chip_wrapper with the block as one instance")
    wrapper.add_argument("--design", required=True)
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--lef", required=True)
    wrapper.add_argument("--liberty", action="append", required=True)
    wrapper.add_argument("--view", action="append", default=[], help="a hand-off view that must be there")
    wrapper.add_argument("--cells", required=True, help="the cells' Liberty, for their functions")
    wrapper.add_argument("--constants", required=True, help="list of the outputs tied to a constant")
    wrapper.add_argument("--output", required=True)
    constraints = commands.add_parser("constraints", help="the wrapper's constraints from the block's budgets")
    constraints.add_argument("--design", required=True)
    constraints.add_argument("--sdc", required=True)
    constraints.add_argument("--liberty", required=True)
    constraints.add_argument("--output", required=True)
    layout = commands.add_parser("layout", help="the GDS held to the abstract LEF")
    layout.add_argument("--design", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--lef", required=True)
    layout.add_argument("--map", required=True, help="the layer map that the GDS was written with")
    args = parser.parse_args()

    try:
        lines, failures = {"wrapper": write_wrapper, "constraints": write_constraints,
                           "layout": check_layout}[args.command](args)
    except (ReadbackError, LibertyError, ConstraintError, ParseError, OSError, ValueError) as error:
        lines, failures = [], [str(error)]
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
