#!/usr/bin/env python3
"""Chooses the paths that the timing correlation follows, from a sign-off run's endpoint slacks.

For each mode and each of setup at the slow corner and hold at the fast corner, the worst endpoint
of every path class is taken from the run's timing facts (timing/MODE/CORNER/sta.tsv, one line a
timed endpoint with its worst path's start pin), with sign-off's slack. Every path that
sign-off's reports list (timing/MODE/CORNER/setup.rpt and hold.rpt, at every corner) is added as
class "listed", with its start and end pins found among the endpoint lines by the report's
startpoint, endpoint and slack. Named extra paths (--extra CLASS:START:END, repeatable) are added
for every mode and check with sign-off's slack at that endpoint when their start matches. Writes
the pairs file that flow/lib/paths.tcl reads.

A run folder without a mode's or corner's facts or reports, a facts file without endpoint lines, a
report path that no endpoint line matches, or a class that no endpoint matches in the functional
mode is an error.
"""
import argparse
import os
import re
import sys

CORNERS = {"max": "slow_1p08V_125C", "min": "fast_1p32V_m40C"}
ALL_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
REPORTS = {"max": "setup.rpt", "min": "hold.rpt"}
CHECK_ROLES = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}
RESET_ROLES = {"max": ("recovery",), "min": ("removal",)}
MODES = ("func", "shift")

SRAM = r"/u_sram/"
# each class: (name, test on start and end pins, required in the functional mode)
CLASSES = [
    ("weight memory read", lambda s, e: "u_weight[" in s and SRAM in s, True),
    ("bank read", lambda s, e: "u_bank[" in s and SRAM in s, True),
    ("SRAM input", lambda s, e: SRAM in e, True),
    ("wide butterfly", lambda s, e: "/u_wide_butterfly/" in e and SRAM not in s, True),
    ("twiddle engine", lambda s, e: "/u_twiddle_engine/" in e and SRAM not in s, True),
    ("equalizer", lambda s, e: e.startswith("u_equalizer/") and SRAM not in s and SRAM not in e, True),
    ("link port", lambda s, e: s.startswith("sync_") or e.startswith("sync_"), True),
    ("carrier port", lambda s, e: s.startswith("carrier_") or e.startswith("carrier_"), True),
    ("carrier_ready", lambda s, e: s == "carrier_ready", False),
    ("bus port", lambda s, e: s.startswith("s_axi_") or e.startswith("s_axi_"), True),
    ("reg_rst_n", lambda s, e: s == "reg_rst_n", False),
    ("scan port", lambda s, e: s.startswith("scan_in") or e.startswith("scan_out"), False),
]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def read_facts(path):
    if not os.path.isfile(path):
        sys.exit(f"correlation paths: no timing facts {path}")
    slacks = []
    clocks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) < 7:
                    sys.exit(f"correlation paths: unreadable endpoint line in {path}: {line.strip()}")
                side, role, port, slack, end, start = fields[1:7]
                slacks.append((side, role, float(slack), end, start))
            elif fields[0] == "sink" and len(fields) >= 4:
                clocks[instance(fields[2])] = fields[1]
    if not slacks:
        sys.exit(f"correlation paths: no endpoint lines in {path}")
    return slacks, clocks


def report_paths(path):
    """(startpoint, endpoint, slack) of each path in a timing report"""
    if not os.path.isfile(path):
        sys.exit(f"correlation paths: no report {path}")
    found = []
    start = end = None
    with open(path) as source:
        for line in source:
            match = re.match(r"^Startpoint: (\S+)", line)
            if match:
                start, end = match.group(1), None
                continue
            match = re.match(r"^Endpoint: (\S+)", line)
            if match:
                end = match.group(1)
                continue
            match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    sys.exit(f"correlation paths: a slack without its start and end in {path}")
                found.append((start, end, float(match.group(1))))
                start = end = None
    if not found:
        sys.exit(f"correlation paths: no path in {path}")
    return found


def listed_pins(slacks, side, start, end, slack, report):
    """the endpoint line that a report's path stands for"""
    best = None
    for side_, role, value, end_pin, start_pin in slacks:
        if side_ != side:
            continue
        if end_pin != end and instance(end_pin) != end:
            continue
        if start_pin != start and instance(start_pin) != start:
            continue
        if best is None or abs(value - slack) < abs(best[2] - slack):
            best = (start_pin, end_pin, value)
    if best is None or abs(best[2] - slack) > 0.0005:
        sys.exit(f"correlation paths: no endpoint line for {start} to {end} ({slack}) of {report}")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off output folder of one revision")
    parser.add_argument("pairs", help="pairs file to write")
    parser.add_argument("--extra", action="append", default=[], help="CLASS:START:END, underscores in CLASS standing for spaces")
    args = parser.parse_args()

    rows = []
    for mode in MODES:
        for side, corner in CORNERS.items():
            slacks, clocks = read_facts(os.path.join(args.run, "timing", mode, corner, "sta.tsv"))
            data = [s for s in slacks if s[0] == side and s[1] in CHECK_ROLES[side]]
            resets = [s for s in slacks if s[0] == side and s[1] in RESET_ROLES[side]]
            chosen = []
            if data:
                chosen.append(("worst", min(data, key=lambda s: s[2])))
            for name, test, required in CLASSES:
                matched = [s for s in data if test(s[4], s[3])]
                if matched:
                    chosen.append((name, min(matched, key=lambda s: s[2])))
                elif required and mode == "func":
                    sys.exit(f"correlation paths: no {mode} {side} endpoint of class {name}")
            for first, second in (("clk", "reg_clk"), ("reg_clk", "clk")):
                matched = [s for s in data
                           if clocks.get(instance(s[4])) == first and clocks.get(instance(s[3])) == second]
                if matched:
                    chosen.append((f"{first} to {second}", min(matched, key=lambda s: s[2])))
            if resets:
                chosen.append(("reset", min(resets, key=lambda s: s[2])))
            for extra in args.extra:
                parts = extra.split(":")
                if len(parts) != 3:
                    sys.exit(f"correlation paths: --extra wants CLASS:START:END, not {extra}")
                name, start, end = parts
                name = name.replace("_", " ")
                matched = [s for s in data if s[3] == end]
                if not matched:
                    sys.exit(f"correlation paths: no {mode} {side} endpoint {end}")
                signoff = matched[0][2] if matched[0][4] == start else None
                chosen.append((name, (side, "", signoff, end, start)))
            seen = set()
            for name, (side_, role, slack, end, start) in chosen:
                key = (name, end)
                if key in seen:
                    continue
                seen.add(key)
                figure = "-" if slack is None else f"{slack:.4f}"
                rows.append("\t".join([name, mode, corner, side, start, end, figure]))

    for mode in MODES:
        for corner in ALL_CORNERS:
            slacks, _ = read_facts(os.path.join(args.run, "timing", mode, corner, "sta.tsv"))
            for side, report in REPORTS.items():
                path = os.path.join(args.run, "timing", mode, corner, report)
                for start, end, slack in report_paths(path):
                    start_pin, end_pin, value = listed_pins(slacks, side, start, end, slack, path)
                    rows.append("\t".join(["listed", mode, corner, side, start_pin, end_pin, f"{value:.4f}"]))

    with open(args.pairs + ".new", "w") as sink:
        sink.write("# class, mode, corner, check, start, end, sign-off slack (ns); written by "
                   "scripts/correlation_paths.py\n")
        sink.write("\n".join(rows) + "\n")
    os.replace(args.pairs + ".new", args.pairs)
    print(f"correlation paths: {len(rows)} paths from {args.run}")


if __name__ == "__main__":
    main()
