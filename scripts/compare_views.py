#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_model import LibertyError, Model
from port_constraints import ConstraintError, Constraints

CHECKS = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}
WORST = {"setup": max, "hold": max, "max": max, "min": min}
METHOD = """\
block: the netlist with the corner's SPEF and the functional constraints without driving cells or
  clock uncertainty; setup is the capture edge less the time required at the port, hold the time
  required at the port less the capture edge, clock-to-output the arrival at the port
model: each table at the block's transitions of port and clock; outputs at the constraints' load
  plus the pin's own capacitance, delays derated as the constraints derate cells
difference: model less block, worst of the group and largest of a single port (by port)"""


class CompareError(Exception):
    pass


def read_block(path):
    values = {}
    untimed = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise CompareError(f"{path}: the timing session did not finish its table")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if len(words) == 4 and words[2:] == ["-", "none"]:
            untimed.add(words[0])
            continue
        if len(words) != 7 or words[3] not in WORST:
            raise CompareError(f"{path}:{number}: line not understood: {line}")
        port, direction, clock, arc, value, port_slew, clock_slew = words
        try:
            values[(port, clock, arc)] = (float(value), None if port_slew == "-" else float(port_slew),
                                          float(clock_slew))
        except ValueError:
            raise CompareError(f"{path}:{number}: value not understood: {line}")
    return values, untimed


# the derate that the timer puts on a cell's delay on a data path
def derate(constraints, side):
    value = 1.0
    for options, factor in constraints.derates:
        if f"-{side}" not in options:
            continue
        if "-net_delay" in options and "-cell_delay" not in options:
            continue
        if "-clock" in options and "-data" not in options:
            continue
        value = factor
    return value


def model_values(model, block, loads, derates):
    values = {}
    for arc in model.arcs:
        if arc.pin in model.clocks:
            continue
        if arc.kind in CHECKS:
            names = [CHECKS[arc.kind]]
            tables = [arc.tables.get(kind) for kind in ("rise_constraint", "fall_constraint")]
        elif arc.kind == "rising_edge":
            if arc.early and not model.early_by_condition:
                raise CompareError(f"{model.path}: {arc.pin} has a conditional arc and no word on early arcs")
            names = ["min"] if arc.early else ["max"] if model.early_by_condition else ["max", "min"]
            tables = [arc.tables.get(kind) for kind in ("cell_rise", "cell_fall")]
        else:
            raise CompareError(f"{model.path}: {arc.pin} has a {arc.kind} arc, which is not compared")
        tables = [table for table in tables if table is not None]
        if not tables:
            raise CompareError(f"{model.path}: {arc.pin} {arc.kind} has no tables")
        for name in names:
            key = (arc.pin, arc.related, name)
            if key not in block:
                raise CompareError(f"{model.path}: {arc.pin} has a {name} arc from {arc.related} that the block lacks")
            _, port_slew, clock_slew = block[key]
            point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew}
            factor = 1.0
            if port_slew is not None:
                point["constrained_pin_transition"] = port_slew
            else:
                if arc.pin not in loads:
                    raise CompareError(f"{model.path}: {arc.pin} has no load in the constraints")
                load = loads[arc.pin] + model.capacitance[arc.pin]
                point["total_output_net_capacitance"] = load / model.load_unit
                factor = derates["early" if name == "min" else "late"]
            value = WORST[name](table.at(point) for table in tables) * factor
            values[key] = WORST[name](value, values[key]) if key in values else value
    return values


def main():
    parser = argparse.ArgumentParser(description="the Liberty model of a block against the block's own timing")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIBERTY,TABLE",
                        help="a corner's model and the block's own arcs from the timing session")
    parser.add_argument("--sdc", required=True, help="functional constraints as the timer wrote them, for the loads")
    parser.add_argument("--group", action="append", required=True, metavar="NAME=PATTERN,...",
                        help="a port group; a name ending in ? may have no arcs")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ns")
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    rows = []
    largest = (0.0, "")
    try:
        constraints = Constraints(args.sdc)
        loads = constraints.loads
        derates = {side: derate(constraints, side) for side in ("early", "late")}
        groups = []
        for item in args.group:
            name, _, patterns = item.partition("=")
            groups.append((name.rstrip("?"), name.endswith("?"), patterns.split(",")))
        for item in args.corner:
            corner, _, files = item.partition("=")
            liberty, table = files.split(",")
            model = Model(liberty)
            block, untimed = read_block(table)
            values = model_values(model, block, loads, derates)
            missing = sorted(set(block) - set(values))
            if missing:
                raise CompareError(f"{corner}: the block has arcs that the model lacks: "
                                   + " ".join(f"{port}/{clock}/{arc}" for port, clock, arc in missing[:8]))
            ports = {name: direction for name, direction in model.pins.items() if name not in model.clocks}
            timed = {key[0] for key in block}
            if set(ports) != timed | untimed:
                raise CompareError(f"{corner}: ports of the model and of the block differ: "
                                   + " ".join(sorted(set(ports) ^ (timed | untimed))[:8]))
            grouped = set()
            for name, optional, patterns in groups:
                members = {port for port in ports if any(fnmatch.fnmatchcase(port, item) for item in patterns)}
                grouped |= members
                for direction in ("input", "output"):
                    subset = {port for port in members if ports[port] == direction}
                    arcs = ("setup", "hold") if direction == "input" else ("max", "min")
                    label = f"{name} {direction}s"
                    if not subset & timed:
                        if subset and not optional:
                            failures.append(f"{label}: no port of the group has arcs at {corner}")
                        continue
                    for arc in arcs:
                        keys = [key for key in block if key[0] in subset and key[2] == arc]
                        if not keys:
                            failures.append(f"{label}: no {arc} arc at {corner}")
                            continue
                        model_worst = WORST[arc](values[key] for key in keys)
                        block_worst = WORST[arc](block[key][0] for key in keys)
                        by_port = max(keys, key=lambda key: abs(values[key] - block[key][0]))
                        port_difference = values[by_port] - block[by_port][0]
                        rows.append((label, arc, corner, len({key[0] for key in keys}), model_worst, block_worst,
                                     model_worst - block_worst, port_difference, by_port[0]))
                        for difference, where in ((model_worst - block_worst, f"{label} {arc} {corner}"),
                                                  (port_difference, f"{by_port[0]} {arc} {corner}")):
                            if abs(difference) > abs(largest[0]):
                                largest = (difference, where)
            ungrouped = sorted(set(ports) - grouped)
            if ungrouped:
                failures.append(f"ports in no group: {' '.join(ungrouped[:8])}")
            if untimed:
                lines.append(f"{corner}: no arcs in the model and no paths in the block: {' '.join(sorted(untimed))}")
    except (LibertyError, ConstraintError, CompareError, OSError, ValueError) as error:
        failures.append(str(error))

    header = "{:<16} {:<6} {:<16} {:>5} {:>9} {:>9} {:>10} {:>10}  {}"
    table = [header.format("group", "arc", "corner", "ports", "model", "block", "difference", "by port", "port")]
    for label, arc, corner, count, *values, port in rows:
        model_worst, block_worst, difference, port_difference = (round(value, 4) + 0.0 for value in values)
        table.append(f"{label:<16} {arc:<6} {corner:<16} {count:>5} {model_worst:>9.4f} {block_worst:>9.4f} "
                     f"{difference:>10.4f} {port_difference:>10.4f}  {port}")
    if rows and abs(largest[0]) > args.tolerance:
        failures.append(f"largest difference {abs(largest[0]):.4f} ns ({largest[1]}) over the tolerance "
                        f"of {args.tolerance:.3f} ns")
    summary = [f"largest difference {abs(largest[0]):.4f} ns ({largest[1] or 'none'}), "
               f"tolerance {args.tolerance:.3f} ns"]
    summary += [f"FAIL {failure}" for failure in failures]
    summary.append("views compare: " + ("FAIL" if failures else "PASS"))
    text = ([args.title] if args.title else []) + [METHOD, ""] + table + [""] + lines + summary
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(table + summary))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
