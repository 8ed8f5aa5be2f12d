#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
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
difference: model less block, worst of the group and largest of a single port (by port)
minimum period: the model's minimum_period of the clock against its period less sign-off's worst
  setup slack of the corner where that path runs between registers, else less the block's own worst
  setup slack between registers, with the clock uncertainty
port slack check: each port's slack with the model's arc in place of the block's, at the check's
  transitions of port and clock pin, against the check's own slack
clock window: where the later clock's edge may arrive at its pin after the reference clock's,
  from the worst slacks between the two with the clock uncertainty, against the stated window"""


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


def model_values(model, block, loads, derates, partial=False):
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
            if key not in block and partial:
                continue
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


def read_clocks(path):
    registers = {}
    between = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise CompareError(f"{path}: the timing session did not finish its clock table")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if len(words) == 8 and words[0] == "registers" and words[1] == words[2]:
                registers[words[1]] = (float(words[5]), words[6], words[7])
            elif len(words) == 8 and words[0] == "between" and words[3] in ("max", "min"):
                between[(words[1], words[2], words[3])] = (float(words[5]), words[4], words[6], words[7])
            else:
                raise ValueError
        except ValueError:
            raise CompareError(f"{path}:{number}: line not understood: {line}")
    return registers, between


def minimum_period(model, clock):
    arcs = [arc for arc in model.arcs if arc.pin == clock and arc.kind == "minimum_period"]
    if len(arcs) != 1:
        raise CompareError(f"{model.path}: {clock} has {len(arcs)} minimum_period arcs")
    return max(table.at({}) for table in arcs[0].tables.values())


# sign-off's worst setup slack of a corner in the main mode, and whether its path runs between registers
def signoff_setup(report, corner):
    figure = f"setup_slack_func_{corner}_ns"
    if figure not in report.get("figures", {}):
        raise CompareError(f"sign-off report has no {figure}")
    items = [item for check in report.get("checks", {}).values() for item in check.get("items", [])
             if item.get("name") == f"setup/func/{corner}"]
    match = re.search(r"\), (\S+) to (\S+)$", items[0]["text"]) if len(items) == 1 else None
    if not match:
        raise CompareError(f"sign-off report names no path for setup/func/{corner}")
    start, end = match.groups()
    return float(report["figures"][figure]), start, end, "/" in start and "/" in end


# each port's worst paths from the port slack check, as the arcs that they imply at the pins
def read_port_table(path):
    rows = {}
    untimed = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise CompareError(f"{path}: the port slack check did not finish its table")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if len(words) == 5 and words[4] == "-":
            untimed.add((words[0], words[2], words[3]))
            continue
        if len(words) != 12 or words[1] not in ("input", "output") or words[2] not in ("setup", "hold"):
            raise CompareError(f"{path}:{number}: line not understood: {line}")
        port, direction, check, role, clock = words[:5]
        try:
            slack, edge, clock_pin, clock_slew, port_time = (float(word) for word in words[5:10])
            port_slew = None if words[10] == "-" else float(words[10])
            uncertainty = None if words[11] == "-" else float(words[11])
        except ValueError:
            raise CompareError(f"{path}:{number}: value not understood: {line}")
        if direction == "input":
            arc = check
            if check == "setup":
                value = edge + clock_pin - port_time - slack + uncertainty
            else:
                value = port_time - slack - uncertainty - edge - clock_pin
        else:
            arc = "max" if check == "setup" else "min"
            value = port_time - edge - clock_pin
        rows.setdefault(role, {})[(port, clock, arc)] = (value, port_slew, clock_slew, slack)
    return rows, untimed


# the stated window of one revision by corner, from the table whose header names earliest and latest
def stated_windows(path, revision):
    with open(path) as handle:
        lines = handle.read().splitlines()
    headers = [index for index, line in enumerate(lines)
               if line.split()[:1] == ["revision"] and "earliest" in line and "latest" in line]
    if len(headers) != 1:
        raise CompareError(f"{path}: {len(headers)} window tables, one expected")
    rules = [index for index in range(headers[0], len(lines)) if lines[index].startswith("=")]
    windows = {}
    for line in lines[rules[0] + 1 if rules else len(lines):]:
        if line.startswith("="):
            break
        words = line.split()
        if len(words) >= 4 and words[0] == revision:
            try:
                windows[words[1]] = (float(words[2]), float(words[3]))
            except ValueError:
                raise CompareError(f"{path}: window not understood: {line}")
    if not windows:
        raise CompareError(f"{path}: no window stated for {revision}")
    return windows


def group_members(groups, ports):
    found = []
    for name, optional, patterns in groups:
        members = {port for port in ports if any(fnmatch.fnmatchcase(port, item) for item in patterns)}
        found.append((name, optional, members))
    return found


# the port slack check's slacks with the model's arcs in place of the block's, one corner's model
def port_check_rows(model, corner, table, untimed, groups, loads, derates, tolerance, failures):
    role = corner.split("_")[0]
    checked = table.get(role, {})
    if not checked:
        return []
    values = model_values(model, {key: value[:3] for key, value in checked.items()}, loads, derates, partial=True)
    missing = sorted(key for key in checked if key not in values)
    if missing:
        failures.append(f"{corner}: the port slack check has paths that the model lacks: "
                        + " ".join(f"{port}/{clock}/{arc}" for port, clock, arc in missing[:8]))
    modelled = set()
    for arc in model.arcs:
        if arc.pin in model.clocks:
            continue
        if arc.kind in CHECKS:
            modelled.add((arc.pin, CHECKS[arc.kind]))
        elif arc.kind == "rising_edge":
            modelled |= {(arc.pin, "setup"), (arc.pin, "hold")}
    for port, check, where in sorted(untimed):
        if where == role and (port, check) in modelled:
            failures.append(f"{corner}: {port} has {check} arcs in the model and no path in the port slack check")
    sign = {"setup": 1, "hold": 1, "max": 1, "min": -1}
    rows = []
    for name, _, members in group_members(groups, {key[0] for key in checked}):
        for direction, arcs in (("input", ("setup", "hold")), ("output", ("max", "min"))):
            for arc in arcs:
                keys = [key for key in values if key[0] in members and key[2] == arc
                        and model.pins.get(key[0]) == direction]
                if not keys:
                    continue
                model_slacks = {key: checked[key][3] - sign[arc] * (values[key] - checked[key][0]) for key in keys}
                by_port = max(keys, key=lambda key: abs(model_slacks[key] - checked[key][3]))
                difference = model_slacks[by_port] - checked[by_port][3]
                model_worst = min(model_slacks.values())
                check_worst = min(checked[key][3] for key in keys)
                rows.append((f"{name} {direction}s", arc, corner, len(keys), model_worst, check_worst,
                             model_worst - check_worst, difference, by_port[0]))
                if abs(difference) > tolerance:
                    failures.append(f"{by_port[0]} {arc} {corner}: the model's slack is {difference:+.4f} ns off the "
                                    f"port slack check's, over the tolerance of {tolerance:.3f} ns")
    return rows


def main():
    parser = argparse.ArgumentParser(description="the Liberty model of a block against the block's own timing")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIBERTY,TABLE,CLOCKS",
                        help="a corner's model, the block's own arcs and its clock table from the timing session")
    parser.add_argument("--sdc", required=True, help="functional constraints as the timer wrote them, for the loads")
    parser.add_argument("--group", action="append", required=True, metavar="NAME=PATTERN,...",
                        help="a port group; a name ending in ? may have no arcs")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ns")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json of the same layout")
    parser.add_argument("--port-table", required=True, help="each port's paths from the port slack check")
    parser.add_argument("--window", required=True, metavar="DOCUMENT,REVISION",
                        help="the document that states the clock window, and the revision's name in its table")
    parser.add_argument("--window-clocks", default="clk,reg_clk", metavar="REFERENCE,LATER")
    parser.add_argument("--signoff-tolerance", type=float, required=True,
                        help="largest difference allowed against sign-off, the port slack check and the window, in ns")
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    rows = []
    period_rows = []
    check_rows = []
    window_rows = []
    largest = (0.0, "")
    try:
        constraints = Constraints(args.sdc)
        loads = constraints.loads
        derates = {side: derate(constraints, side) for side in ("early", "late")}
        groups = []
        for item in args.group:
            name, _, patterns = item.partition("=")
            groups.append((name.rstrip("?"), name.endswith("?"), patterns.split(",")))
        document, _, revision = args.window.partition(",")
        reference, later = args.window_clocks.split(",")
        report, port_table, port_untimed, windows = None, {}, set(), {}
        try:
            with open(args.signoff) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            failures.append(f"sign-off report not read: {error}")
        try:
            port_table, port_untimed = read_port_table(args.port_table)
        except (CompareError, OSError) as error:
            failures.append(str(error))
        try:
            windows = stated_windows(document, revision)
        except (CompareError, OSError) as error:
            failures.append(str(error))
        for item in args.corner:
            corner, _, files = item.partition("=")
            liberty, table, clock_table = files.split(",")
            model = Model(liberty)
            block, untimed = read_block(table)
            registers, between = read_clocks(clock_table)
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
            for name, optional, members in group_members(groups, ports):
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

            # port slack check
            check_rows += port_check_rows(model, corner, port_table, port_untimed, groups, loads, derates,
                                          args.signoff_tolerance, failures)

            # clock window
            needed = [(reference, later, "max"), (reference, later, "min"), (later, reference, "max"),
                      (later, reference, "min")]
            absent = [" ".join(key) for key in needed if key not in between]
            if absent:
                raise CompareError(f"{corner}: no path between the clocks for {', '.join(absent)}")
            forward_setup, forward_hold, back_setup, back_hold = (between[key][0] for key in needed)
            earliest = max(-forward_setup, -back_hold)
            latest = min(forward_hold, back_setup)
            stated = windows.get(corner) if windows else None
            window_rows.append((corner, forward_setup, forward_hold, back_setup, back_hold, earliest, latest, stated))
            if earliest > latest:
                failures.append(f"{corner}: the window of {later} against {reference} is empty "
                                f"({earliest:+.4f} to {latest:+.4f} ns)")
            if stated is None:
                if windows:
                    failures.append(f"{corner}: no window stated for {revision} in {document}")
            else:
                if stated[0] > stated[1]:
                    failures.append(f"{corner}: the stated window {stated[0]:+.3f} to {stated[1]:+.3f} ns is empty")
                for label, value, given in (("earliest", earliest, stated[0]), ("latest", latest, stated[1])):
                    if abs(value - given) > args.signoff_tolerance:
                        failures.append(f"{corner}: {label} arrival {given:+.3f} ns stated, {value:+.4f} ns timed, "
                                        f"over the tolerance of {args.signoff_tolerance:.3f} ns")
            for key in needed:
                slack, role, start, end = between[key]
                lines.append(f"{corner}: {key[0]} to {key[1]} {role} {slack:+.4f} ns, {start} to {end}")

            # minimum period
            clock = constraints.clocks[reference]
            period = clock["period"]
            model_period = minimum_period(model, clock["sources"][0])
            if reference not in registers:
                raise CompareError(f"{corner}: the block has no setup path between registers of {reference}")
            block_slack = registers[reference][0]
            if report is None:
                continue
            slack, start, end, inside = signoff_setup(report, corner)
            judged = period - (slack if inside else block_slack)
            period_rows.append((corner, model_period, slack, period - slack, "registers" if inside else "port",
                                period - block_slack, "sign-off" if inside else "block", model_period - judged))
            if abs(model_period - judged) > args.signoff_tolerance:
                failures.append(f"{corner}: minimum_period {model_period:.4f} ns is {model_period - judged:+.4f} ns "
                                f"off {judged:.4f} ns, over the tolerance of {args.signoff_tolerance:.3f} ns")
    except (LibertyError, ConstraintError, CompareError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    def fixed(value):
        return round(value, 4) + 0.0

    header = "{:<16} {:<6} {:<16} {:>5} {:>9} {:>9} {:>10} {:>10}  {}"
    table = [header.format("group", "arc", "corner", "ports", "model", "block", "difference", "by port", "port")]
    for label, arc, corner, count, *values, port in rows:
        model_worst, block_worst, difference, port_difference = (fixed(value) for value in values)
        table.append(f"{label:<16} {arc:<6} {corner:<16} {count:>5} {model_worst:>9.4f} {block_worst:>9.4f} "
                     f"{difference:>10.4f} {port_difference:>10.4f}  {port}")
    if rows and abs(largest[0]) > args.tolerance:
        failures.append(f"largest difference {abs(largest[0]):.4f} ns ({largest[1]}) over the tolerance "
                        f"of {args.tolerance:.3f} ns")

    periods = ["{:<16} {:>9} {:>9} {:>15} {:>9} {:>12} {:>8} {:>10}".format(
        "corner", "minimum", "sign-off", "period less", "path", "block", "held to", "difference")]
    periods.append("{:<16} {:>9} {:>9} {:>15} {:>9} {:>12} {:>8} {:>10}".format(
        "", "period", "slack", "sign-off slack", "", "least period", "", ""))
    for corner, model_period, slack, signoff_period, path, block_period, judged, difference in period_rows:
        periods.append(f"{corner:<16} {fixed(model_period):>9.4f} {fixed(slack):>+9.4f} {fixed(signoff_period):>15.4f} "
                       f"{path:>9} {fixed(block_period):>12.4f} {judged:>8} {fixed(difference):>+10.4f}")

    checks = [header.format("group", "arc", "corner", "ports", "model", "check", "difference", "by port", "port")]
    for label, arc, corner, count, *values, port in check_rows:
        model_worst, check_worst, difference, port_difference = (fixed(value) for value in values)
        checks.append(f"{label:<16} {arc:<6} {corner:<16} {count:>5} {model_worst:>9.4f} {check_worst:>9.4f} "
                      f"{difference:>10.4f} {port_difference:>10.4f}  {port}")

    window_clocks = args.window_clocks.split(",")
    windows_table = ["{:<16} {:>19} {:>19} {:>19} {:>19}".format(
        "corner", "{} to {}".format(*window_clocks), "{1} to {0}".format(*window_clocks), "window", "stated")]
    windows_table.append("{:<16} {:>9} {:>9} {:>9} {:>9} {:>9} {:>9} {:>9} {:>9}".format(
        "", "setup", "hold", "setup", "hold", "earliest", "latest", "earliest", "latest"))
    for corner, forward_setup, forward_hold, back_setup, back_hold, earliest, latest, stated in window_rows:
        given = f"{stated[0]:>+9.3f} {stated[1]:>+9.3f}" if stated else f"{'none':>9} {'none':>9}"
        windows_table.append(f"{corner:<16} {fixed(forward_setup):>9.4f} {fixed(forward_hold):>9.4f} "
                             f"{fixed(back_setup):>9.4f} {fixed(back_hold):>9.4f} "
                             f"{fixed(earliest):>+9.4f} {fixed(latest):>+9.4f} {given}")

    summary = [f"largest difference {abs(largest[0]):.4f} ns ({largest[1] or 'none'}), "
               f"tolerance {args.tolerance:.3f} ns; against sign-off, the port slack check and the window "
               f"{args.signoff_tolerance:.3f} ns"]
    summary += [f"FAIL {failure}" for failure in failures]
    summary.append("views compare: " + ("FAIL" if failures else "PASS"))
    body = (table + ["", "minimum period of " + window_clocks[0]] + periods
            + ["", "port slack check, slack with the model's arcs against the check's own"] + checks
            + ["", f"window of {window_clocks[1]} against {window_clocks[0]} at the pins, ns"] + windows_table)
    text = ([args.title] if args.title else []) + [METHOD, ""] + body + [""] + lines + summary
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(body + summary))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
