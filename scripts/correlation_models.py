#!/usr/bin/env python3
"""Takes apart the difference between each stage's timing and sign-off's on one routed layout.

Each stage model's table (flow/stages/correlation.tcl, one session per model, all paths of the pairs
file) is set beside the final stage's tables of the same layout (one session per mode and corner,
the reference, whose slack is given beside sign-off's), path by path: the slack difference and its
parts, launch and capture clock arrival, cell and wire delay of the data path, common-path
pessimism removed, the rest of the check (library setup or hold time and uncertainty) and, as a
share of the others, the derates' part. A positive figure makes the model's slack larger than the
reference's. Shift-mode setup is left out: the flow's constraints time the functional clocks only.

    correlation_models.py --reference DIR --model NAME=TABLE ... --output FILE
    correlation_models.py --before TABLE --after TABLE --title TEXT --output FILE

The second form follows the paths of one stage from one timing to the next (global-route estimates
to the routed layout in the route stage, estimated to routed carrier nets in the ECO stage), after
less before, with the same parts.

DIR holds paths_MODE_CORNER.tsv of the final stage. A missing table, an unreadable line or a path
that a model did not find is an error.
"""
import argparse
import csv
import os
import sys

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"correlation models: no table {path}")
    rows = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if row.get("slack") == "missing":
                row = {name: (value if value is not None else "missing") for name, value in row.items()}
            if None in row or any(value is None for value in row.values()):
                sys.exit(f"correlation models: unreadable line in {path}")
            rows[(row["class"], row["mode"], row["corner"], row["check"], row["start"], row["end"])] = row
    return rows


def part(row, check):
    """slack and its parts, each signed as it adds to the slack"""
    value = {name: float(row[name]) for name in ("slack", "launch", "cell", "wire", "capture", "crpr",
                                                  "check_rest")}
    value["derate"] = 0.0 if row["derate"] == "-" else float(row["derate"])
    if check == "max":
        return [value["slack"], -value["launch"], -value["cell"], -value["wire"], value["capture"],
                value["crpr"], value["check_rest"], value["derate"]]
    return [value["slack"], value["launch"], value["cell"], value["wire"], -value["capture"],
            value["crpr"], -value["check_rest"], value["derate"]]


def pair(args):
    before, after = read(args.before), read(args.after)
    header = ["class", "mode", "corner", "check", "before", "after", "slack", "launch", "cell", "wire",
              "capture", "crpr", "check rest"]
    table = []
    for key, row in before.items():
        path_class, mode, corner, check, start, end = key
        if path_class == "listed" or (mode == "shift" and check == "max") or row["slack"] == "missing":
            continue
        other = after.get(key)
        if other is None or other["slack"] == "missing":
            sys.exit(f"correlation models: {args.after} has no {start} to {end}")
        first, second = part(row, check), part(other, check)
        table.append([path_class, mode, corner.split("_")[0], "setup" if check == "max" else "hold",
                      f"{first[0]:+.3f}", f"{second[0]:+.3f}"]
                     + [f"{(b - a) * 1000:+.0f}" for a, b in zip(first[:-1], second[:-1])])
    widths = [max(len(cell) for cell in column) for column in zip(header, *table)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"{args.title} (ns, and after less before in ps; written by scripts/correlation_models.py)", "",
             rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines += [rule, ""]
    with open(args.output, "w") as sink:
        sink.write("\n".join(lines))
    print(f"correlation models: {len(table)} rows into {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference")
    parser.add_argument("--model", action="append", help="NAME=TABLE")
    parser.add_argument("--before")
    parser.add_argument("--after")
    parser.add_argument("--title", default="")
    parser.add_argument("--signoff", help="sign-off run: adds each model's error over all endpoints near the bars")
    parser.add_argument("--classes", default="", help="comma-separated classes to table; default all")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.before or args.after:
        if not (args.before and args.after):
            sys.exit("correlation models: --before and --after go together")
        pair(args)
        return
    if not args.reference or not args.model:
        sys.exit("correlation models: --reference and --model, or --before and --after")

    reference = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            reference.update(read(os.path.join(args.reference, f"paths_{mode}_{corner}.tsv")))
    models = []
    for entry in args.model:
        name, _, path = entry.partition("=")
        if not path:
            sys.exit(f"correlation models: --model wants NAME=TABLE, not {entry}")
        models.append((name, read(path)))
    wanted = [name for name in args.classes.split(",") if name]

    header = ["class", "mode", "check", "model", "slack", "launch", "cell", "wire", "capture", "crpr",
              "check rest", "of which derate"]
    lines = ["Stage timing against the final stage, ps (model less final; written by "
             "scripts/correlation_models.py)", ""]
    table = []
    for key, row in reference.items():
        path_class, mode, corner, check, start, end = key
        if path_class == "listed" or (wanted and path_class not in wanted):
            continue
        if mode == "shift" and check == "max":
            continue
        if row["slack"] == "missing":
            sys.exit(f"correlation models: the final stage did not find {start} to {end}")
        base = part(row, check)
        label = [path_class, mode, "setup" if check == "max" else "hold"]
        signoff = "-" if row["signoff"] == "-" else f"{(base[0] - float(row['signoff'])) * 1000:+.0f}"
        table.append([path_class, mode, "setup" if check == "max" else "hold", "final less sign-off", signoff]
                     + ["-"] * 7)
        label = [path_class, mode, "setup" if check == "max" else "hold"]
        table.append(label + ["final (ns)", f"{base[0]:+.3f}"] + ["-"] * 7)
        for name, rows in models:
            other = rows.get(key)
            if other is None and not any(k[2] == corner for k in rows):
                table.append(label + [name] + ["-"] * 8)
                continue
            if other is None or other["slack"] == "missing":
                sys.exit(f"correlation models: model {name} has no {start} to {end}")
            figures = part(other, check)
            table.append(label + [name] + [f"{(a - b) * 1000:+.0f}" for a, b in zip(figures, base)])
    widths = [max(len(cell) for cell in column) for column in zip(header, *table)]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    if args.signoff:
        lines += endpoint_errors(args.signoff, models, [entry.partition("=")[2] for entry in args.model])
    with open(args.output, "w") as sink:
        sink.write("\n".join(lines))
    print(f"correlation models: {len(table)} rows into {args.output}")


def signoff_slacks(path, side):
    if not os.path.isfile(path):
        sys.exit(f"correlation models: no sign-off timing facts {path}")
    found = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side and fields[3] == "0":
                found[fields[5]] = float(fields[4])
    return found


def endpoint_errors(run, models, tables):
    """each model's slack less sign-off's over the register endpoints near the bars, in ns"""
    limits = {"max": ("slow_1p08V_125C", 1.0), "min": ("fast_1p32V_m40C", 0.3)}
    header = ["model", "check", "endpoints", "median", "tenth", "ninetieth", "most optimistic"]
    rows = []
    for (name, rows_of_model), table in zip(models, tables):
        path = table[:-len(".tsv")] + ".endpoints.tsv"
        if not os.path.isfile(path):
            sys.exit(f"correlation models: no endpoint table {path}")
        ours = {}
        with open(path) as source:
            source.readline()
            for line in source:
                check, end, start, slack = line.rstrip("\n").split("\t")
                ours[(check, end)] = float(slack)
        for side, (corner, limit) in limits.items():
            # a session without the fast corner, such as placement's, times hold at the slow one
            if not any(key[0] == side for key in ours) or not any(key[2] == corner for key in rows_of_model):
                continue
            reference = signoff_slacks(os.path.join(run, "timing", "func", corner, "sta.tsv"), side)
            errors = sorted(ours[(side, end)] - slack for end, slack in reference.items()
                            if slack < limit and (side, end) in ours)
            if not errors:
                continue
            count = len(errors)
            rows.append([name, "setup" if side == "max" else "hold", str(count), f"{errors[count // 2]:+.3f}",
                         f"{errors[count // 10]:+.3f}", f"{errors[(9 * count) // 10]:+.3f}", f"{errors[-1]:+.3f}"])
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Each model against sign-off over the register endpoints with sign-off's setup slack under 1.0 ns "
             "at the slow corner or hold slack under 0.3 ns at the fast corner, functional mode, ns", "",
             rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


if __name__ == "__main__":
    main()
