#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_constraints import ConstraintError, Constraints, port_modes

COLUMNS = "{:<24} {:<9} {:<6} {:<10} {:>10} {:>10}  {:<6} {:<8} {:>7} {:>7} {:>7}  {}"


def read_shapes(path):
    shapes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 7:
                raise ConstraintError(f"{path}:{number}: expected name, direction, type, edge, layer, x and y")
            name, direction, kind, edge, layer, x, y = words
            try:
                shapes.append((name, direction, kind, edge, layer, float(x), float(y)))
            except ValueError:
                raise ConstraintError(f"{path}:{number}: position not understood")
    if not shapes:
        raise ConstraintError(f"{path}: no pins")
    return shapes


def timing_of(name, constraints):
    clocks = constraints.clocks_of_port(name)
    if clocks:
        periods = ",".join(f"{constraints.clocks[clock]['period']:.3f}" for clock in clocks)
        return ",".join(clocks), periods, "-", "-", "clock"
    note = f"case {constraints.cases[name]}" if name in constraints.cases else "-"
    entry = constraints.delays.get(name)
    if not entry:
        return "none", "-", "-", "-", note if note != "-" else "no delay"
    names, periods, budgets, holds = [], [], [], []
    for (clock, fall), values in sorted(entry["clocks"].items(), key=lambda item: str(item[0])):
        if clock is None:
            names.append("none")
            periods.append("-")
        else:
            names.append(clock + ("(fall)" if fall else ""))
            periods.append(f"{constraints.clocks[clock]['period']:.3f}")
        budgets.append(f"{values['max']:.3f}" if "max" in values else "-")
        holds.append(f"{values['min']:.3f}" if "min" in values else "-")
    return ",".join(names), ",".join(periods), ",".join(budgets), ",".join(holds), note


def main():
    parser = argparse.ArgumentParser(description="pin list of a block with the clock and budget of each port")
    parser.add_argument("shapes", help="pin shapes written by the views stage")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="constraints of a mode as the timer wrote them; the first mode is the default")
    parser.add_argument("--mode-of", action="append", default=[], metavar="PATTERN=MODE",
                        help="ports whose clock and budget come from another mode")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        modes = {}
        for item in args.sdc:
            mode, _, path = item.partition("=")
            modes[mode] = Constraints(path)
        rules = [tuple(item.split("=", 1)) for item in args.mode_of]
        for pattern, mode in rules:
            if mode not in modes:
                raise ConstraintError(f"no constraints given for mode {mode}")
        shapes = read_shapes(args.shapes)
        names = {shape[0] for shape in shapes}
        for mode, constraints in modes.items():
            unknown = (set(constraints.delays) | set(constraints.cases)) - names
            if unknown:
                raise ConstraintError(f"{constraints.path}: ports without a pin: {' '.join(sorted(unknown))}")
        mode_of = port_modes(names, rules, next(iter(modes)))
    except (ConstraintError, OSError) as error:
        sys.exit(f"pin list: {error}")

    lines = [COLUMNS.format("name", "direction", "edge", "layer", "x", "y", "mode", "clock", "period", "budget",
                            "min", "note")]
    for name, direction, kind, edge, layer, x, y in shapes:
        if kind in ("POWER", "GROUND"):
            mode, timing = "-", ("none", "-", "-", "-", "supply")
        else:
            mode = mode_of[name]
            timing = timing_of(name, modes[mode])
        lines.append(COLUMNS.format(name, direction, edge, layer, f"{x:.3f}", f"{y:.3f}", mode, *timing))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    unconstrained = [line.split()[0] for line in lines[1:] if line.endswith("no delay")]
    print(f"{args.output}: {len(lines) - 1} pin shapes, {len(unconstrained)} ports without delay"
          + (f" ({' '.join(unconstrained[:8])})" if unconstrained else ""))


if __name__ == "__main__":
    main()
