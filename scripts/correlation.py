#!/usr/bin/env python3
"""Compares the final stage's timing of one revision with sign-off's on the same layout.

The final stage times the routed layout in one layout session for each mode and corner, with that
mode's constraints, the platform's cell Liberty and parasitics extracted as sign-off extracts them
(flow/stages/correlation.tcl, model "final"), and writes every endpoint's worst slack
(endpoints_MODE_CORNER.tsv) and its timing of the chosen paths (paths_MODE_CORNER.tsv). In each
session the worst setup and hold slack over the endpoints on registers and macros must lie within
10 ps of sign-off's over the same endpoints (timing/MODE/CORNER/sta.tsv), and every path that
sign-off's reports list and that ends on a register or macro within 20 ps of sign-off's slack.

Paths that end at an output port are tabled and not held: their budgets count from a reference pin
(at_mean_arrival), where the layout tool and sign-off's timer apply the derates to the reference
pin's arrival differently, so the final stage reads many of them up to 0.23 ns under sign-off at the
slow corner, on both checks, and others within a few picoseconds (record "Timing correlation").
Paths from input ports are held like the rest. The worst slack over all endpoints, outputs included,
is tabled too. The worst path of each class and the share of all endpoints within 20 ps are figures.

A missing session, table, worst figure or path, a path that the session did not find, or a line
that cannot be read fails the check, as does any figure outside its limit. Writes the table as
reStructuredText (--table) and prints one line per rule.
"""
import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
WORST_LIMIT = 0.010
PATH_LIMIT = 0.020
SIDES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def read_signoff_worst(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off timing facts {path}")
    worst = {}
    endpoints = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                if len(fields) != 3:
                    raise Unreadable(f"unreadable worst line in {path}: {line.strip()}")
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "slack":
                if len(fields) < 7:
                    raise Unreadable(f"unreadable endpoint line in {path}: {line.strip()}")
                endpoints[(fields[1], fields[5])] = float(fields[4])
    for side in SIDES:
        if side not in worst:
            raise Unreadable(f"no worst {side} slack in {path}")
    return worst, endpoints


def read_worst(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no final-stage worst slacks {path}")
    worst = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in SIDES:
                raise Unreadable(f"unreadable line in {path}: {line.strip()}")
            worst[fields[0]] = float(fields[1])
    for side in SIDES:
        if side not in worst:
            raise Unreadable(f"no worst {side} slack in {path}")
    return worst


def read_paths(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no final-stage path table {path}")
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:7] != ["class", "mode", "corner", "check", "start", "end", "signoff"]:
            raise Unreadable(f"unexpected header in {path}")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 8 and fields[7] == "missing":
                rows.append(dict(zip(header[:7], fields[:7]), slack="missing"))
                continue
            if len(fields) != len(header):
                raise Unreadable(f"unreadable line in {path}: {line.strip()}")
            rows.append(dict(zip(header, fields)))
    return rows


def read_endpoints(path):
    found = {}
    with open(path) as source:
        if source.readline().rstrip("\n").split("\t") != ["check", "end", "start", "slack"]:
            raise Unreadable(f"unexpected header in {path}")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Unreadable(f"unreadable line in {path}: {line.strip()}")
            found[(fields[0], fields[1])] = float(fields[3])
    return found


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the revision")
    parser.add_argument("--sessions", required=True, help="folder of the final stage's tables")
    parser.add_argument("--name", required=True, help="revision, for the table's title")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    failures = []
    worst_rows = []
    listed_rows = []
    class_rows = []
    endpoint_rows = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                signoff, signoff_ends = read_signoff_worst(
                    os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))
                ours_all = read_worst(os.path.join(args.sessions, f"worst_{mode}_{corner}.tsv"))
                endpoint_file = os.path.join(args.sessions, f"endpoints_{mode}_{corner}.tsv")
                if not os.path.isfile(endpoint_file):
                    raise Unreadable(f"no final-stage endpoint table {endpoint_file}")
                ours_ends = read_endpoints(endpoint_file)
                for side, check in SIDES.items():
                    theirs = [value for (s_, end), value in signoff_ends.items() if s_ == side and "/" in end]
                    ours = [value for (s_, end), value in ours_ends.items() if s_ == side and "/" in end]
                    if not theirs or not ours:
                        raise Unreadable(f"no {check} endpoint on a register in {mode} {corner}")
                    difference = min(ours) - min(theirs)
                    verdict = "PASS" if abs(difference) <= WORST_LIMIT + 1e-9 else "FAIL"
                    if verdict == "FAIL":
                        failures.append(f"{mode} {corner} worst {check} {difference * 1000:+.1f} ps")
                    worst_rows.append([mode, corner, check, f"{min(theirs):+.4f}", f"{min(ours):+.4f}",
                                       f"{difference * 1000:+.1f}", verdict, f"{signoff[side]:+.4f}",
                                       f"{ours_all[side]:+.4f}"])
                rows = read_paths(os.path.join(args.sessions, f"paths_{mode}_{corner}.tsv"))
                listed = [row for row in rows if row["class"] == "listed"]
                if not listed:
                    raise Unreadable(f"no listed path of {mode} {corner} in the session's table")
                for row in rows:
                    if row["slack"] == "missing":
                        failures.append(f"{mode} {corner} {row['class']} {row['start']} to {row['end']} not found")
                        continue
                    if row["signoff"] == "-":
                        continue
                    difference = float(row["slack"]) - float(row["signoff"])
                    figures = [row["class"], mode, corner, SIDES[row["check"]], row["start"], row["end"],
                               f"{float(row['signoff']):+.4f}", f"{float(row['slack']):+.4f}",
                               f"{difference * 1000:+.1f}"]
                    if row["class"] == "listed":
                        if "/" not in row["end"]:
                            verdict = "tabled"
                        else:
                            verdict = "PASS" if abs(difference) <= PATH_LIMIT + 1e-9 else "FAIL"
                        if verdict == "FAIL":
                            failures.append(f"{mode} {corner} listed {row['start']} to {row['end']} "
                                            f"{difference * 1000:+.1f} ps")
                        listed_rows.append(figures[1:] + [verdict])
                    else:
                        class_rows.append(figures)
                common = [key for key in signoff_ends if key in ours_ends]
                if len(common) != len(signoff_ends):
                    failures.append(f"{mode} {corner}: {len(signoff_ends) - len(common)} of sign-off's "
                                    "endpoints not timed by the final stage")
                within = sum(1 for key in common if abs(ours_ends[key] - signoff_ends[key]) <= PATH_LIMIT)
                outputs = [key for key in common if "/" not in key[1]]
                largest = max((abs(ours_ends[key] - signoff_ends[key]) for key in common if "/" in key[1]), default=0.0)
                largest_out = max((abs(ours_ends[key] - signoff_ends[key]) for key in outputs), default=0.0)
                endpoint_rows.append([mode, corner, str(len(common)), str(within), f"{largest * 1000:.1f}",
                                      str(len(outputs)), f"{largest_out * 1000:.1f}"])
    except Unreadable as problem:
        print(f"correlation {args.name}: {problem}")
        print(f"correlation {args.name} inputs FAIL")
        return 1

    lines = [f"Timing correlation of {args.name}, written by scripts/correlation.py", ""]
    lines += table("Worst slack over the endpoints on registers and macros, final stage against sign-off "
                   "(limit 10 ps), and over all endpoints, outputs included (figures)",
                   ["mode", "corner", "check", "sign-off", "final stage", "ps", "verdict", "sign-off, all",
                    "final, all"], worst_rows)
    lines += table("Paths that sign-off's reports list, final stage less sign-off (limit 20 ps; paths into "
                   "output ports tabled)",
                   ["mode", "corner", "check", "start", "end", "sign-off", "final stage", "ps", "verdict"],
                   listed_rows)
    lines += table("Worst path of each class (figures, no limit)",
                   ["class", "mode", "corner", "check", "start", "end", "sign-off", "final stage", "ps"], class_rows)
    lines += table("All endpoints, both checks (figures, no limit)",
                   ["mode", "corner", "endpoints", "within 20 ps", "largest ps, registers", "outputs",
                    "largest ps, outputs"], endpoint_rows)
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table + ".new", "w") as sink:
        sink.write("\n".join(lines))
    os.replace(args.table + ".new", args.table)

    for failure in failures:
        print(f"correlation {args.name}: {failure}")
    worst_bad = sum(1 for row in worst_rows if row[6] == "FAIL")
    held = [row for row in listed_rows if row[-1] != "tabled"]
    listed_bad = sum(1 for row in held if row[-1] == "FAIL") + sum(1 for f in failures if "not found" in f
                                                                   or "not timed" in f)
    print(f"correlation {args.name}: {len(worst_rows) - worst_bad} of {len(worst_rows)} worst slacks within 10 ps, "
          f"{len(held) - listed_bad} of {len(held)} listed paths on registers within 20 ps, "
          f"{len(listed_rows) - len(held)} into output ports tabled")
    print(f"correlation {args.name} inputs PASS")
    print(f"correlation {args.name} worst slacks {'FAIL' if worst_bad else 'PASS'}")
    print(f"correlation {args.name} listed paths {'FAIL' if listed_bad else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
