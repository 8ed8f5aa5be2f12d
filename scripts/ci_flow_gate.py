#!/usr/bin/env python3
"""Judge the reports and the database of the last layout stage for CI."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

results = []


def report(name, figure, passed):
    results.append(passed)
    print(f"{name:<34} {figure:<60} {'PASS' if passed else 'FAIL'}")


def note(text):
    print(f"note: {text}")


def read_pending(path):
    keys = []
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


# rows are NAME:CHECK or NAME:CHECK:ITEM, with * in NAME and ITEM
def pending(keys, design, check, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) not in (2, 3) or parts[1] != check or not fnmatch.fnmatchcase(design, parts[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None


def read_timing(path):
    """wns and tns of setup and the worst hold slack, as the flow's report_placed_timing writes them"""
    patterns = {
        "wns": r"^wns max (\S+)$",
        "tns": r"^tns max (\S+)$",
        "hold": r"^worst slack min (\S+)$",
    }
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"no '{pattern[1:-7]}' line")
        figures[name] = float(match.group(1))
    return figures


def count_drc(path):
    with open(path) as handle:
        text = handle.read()
    markers = len(re.findall(r"^violation type:", text, re.M))
    if text.strip() and not markers:
        raise ValueError("no 'violation type' line in a non-empty report")
    return markers


def judge_reports(args, keys):
    reports = args.reports
    stage = args.stage

    # timing in the functional view, test pins held low as in sign-off's func mode
    path = os.path.join(reports, f"{stage}_timing.rpt")
    try:
        figures = read_timing(path)
    except (OSError, ValueError) as error:
        report("timing func", f"{path}: {error}", False)
    else:
        for check, figure in (("setup", figures["wns"]), ("hold", figures["hold"])):
            waived = pending(keys, args.design, "slack", f"{check}/func/{args.corner}")
            text = f"{figure:+.3f} ns" + (f", listed as {waived}" if waived and figure < 0 else "")
            report(f"timing func {check}", text, figure >= 0 or waived is not None)
        if figures["tns"] < 0:
            note(f"func TNS {figures['tns']:.3f} ns")

    # the flow's view leaves the test pins free, so scan_en is timed as a functional input there
    path = os.path.join(reports, f"{stage}_timing_flow.rpt")
    try:
        figures = read_timing(path)
    except (OSError, ValueError) as error:
        report("timing flow", f"{path}: {error}", False)
    else:
        waived = pending(keys, args.design, "slack", f"hold/func/{args.corner}")
        text = f"{figures['hold']:+.3f} ns" + (f", listed as {waived}" if waived and figures["hold"] < 0 else "")
        report("timing flow hold", text, figures["hold"] >= 0 or waived is not None)
        note(f"flow view setup WNS {figures['wns']:+.3f} ns, TNS {figures['tns']:.3f} ns "
             "(scan_en free, not judged)")

    path = os.path.join(reports, f"{stage}_drc.rpt")
    try:
        markers = count_drc(path)
    except (OSError, ValueError) as error:
        report("router drc", f"{path}: {error}", False)
    else:
        report("router drc", f"{markers} violations", markers == 0)

    # the final stage sums up its own checks of the routed database
    path = os.path.join(reports, f"{stage}_layout.rpt")
    if stage.startswith("6_") or os.path.exists(path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            report("layout summary", str(error), False)
            return
        for name in ("router violations", "antenna violations", "wiring faults"):
            match = re.search(rf"^{name} (\d+)$", text, re.M)
            if not match:
                report(name, f"no '{name}' line in {path}", False)
            else:
                report(name, match.group(1), int(match.group(1)) == 0)


def judge_fast_holds(args, keys):
    """hold at the fast corner, one report a revision and mode, each from the mode's own session"""
    for entry in args.hold_report:
        design, mode, path = entry.split(":", 2)
        name = f"fast hold {design} {mode}"
        try:
            with open(path) as handle:
                match = re.search(r"^worst slack min (\S+)$", handle.read(), re.M)
            if not match:
                raise ValueError("no 'worst slack min' line")
            figure = float(match.group(1))
        except (OSError, ValueError) as error:
            report(name, f"{path}: {error}", False)
            continue
        waived = pending(keys, design, "slack", f"hold/{mode}/{args.fast_corner}")
        text = f"{figure:+.3f} ns" + (f", listed as {waived}" if waived and figure < 0 else "")
        report(name, text, figure >= 0 or waived is not None)


def run_session(args, mode, sdc, layout):
    log = os.path.join(args.work, f"flow_gate_{mode}.log")
    environment = dict(os.environ, GATE_DEF=args.def_file, GATE_SDC=sdc, GATE_LAYOUT=str(int(layout)))
    command = [args.openroad, "-exit", "-no_splash", "-threads", str(args.threads),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "ci_flow_gate.tcl")]
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    return process, log


def between(lines, begin, end):
    try:
        first = lines.index(begin)
        last = lines.index(end, first)
    except ValueError:
        return None
    return lines[first + 1:last]


def judge_session(mode, process, log, layout):
    status = process.wait()
    with open(log) as handle:
        lines = handle.read().splitlines()

    read = between(lines, "gate: sdc begin", "gate: sdc end")
    if read is None:
        report(f"constraints {mode}", f"not read, see {log}", False)
        return
    faults = [line for line in read if re.search(r"not found|no valid objects|^Error|\[ERROR", line)]
    report(f"constraints {mode} matched", f"{len(faults)} unmatched" + (f": {faults[0]}" if faults else ""),
           not faults)

    setup = between(lines, "gate: setup begin", "gate: setup end")
    if setup is None:
        report(f"endpoints {mode}", f"check_setup did not finish, see {log}", False)
        return
    unconstrained = 0
    for line in setup:
        match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", line)
        if match:
            unconstrained = int(match.group(1))
    example = next((line.strip() for line in setup if line.startswith("  ")), "")
    report(f"endpoints {mode} constrained", f"{unconstrained} unconstrained"
           + (f", such as {example}" if example else ""), unconstrained == 0)

    if not layout:
        return
    items = {}
    for line in lines:
        if line.startswith("gate: ") and not line.endswith((" begin", " end")):
            words = line.split()
            if len(words) >= 3 and words[2].isdigit():
                items[words[1]] = (int(words[2]), " ".join(words[3:]))
    expected = ["macros", "macro_faults", "placement_faults", "supply_pins_unconnected", "supply_nets",
                "routed_nets", "unrouted_nets"]
    missing = [name for name in expected if name not in items]
    if missing or status != 0:
        report("layout database", f"session ended with {status}, missing {', '.join(missing) or 'nothing'}, "
               f"see {log}", False)
        return

    count, example = items["macro_faults"]
    report("macros legal", f"{items['macros'][0]} macros, {count} faults {example}".strip(),
           count == 0 and items["macros"][0] > 0)
    count, example = items["placement_faults"]
    report("placement legal", "check_placement clean" if count == 0 else example[:60], count == 0)
    count, example = items["supply_pins_unconnected"]
    report("supply pins connected", f"{count} unconnected {example}".strip(), count == 0)
    grid = {name.split(":", 1)[1]: value for name, value in items.items() if name.startswith("supply_net_faults:")}
    for net, (count, example) in sorted(grid.items()):
        report(f"supply net {net}", "connected" if count == 0 else example[:60], count == 0)
    if items["supply_nets"][0] == 0:
        report("supply nets", "none found", False)
    count, example = items["unrouted_nets"]
    report("nets routed", f"{items['routed_nets'][0]} routed, {count} unrouted {example}".strip(), count == 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="terrace_dft")
    parser.add_argument("--stage", default="5_route")
    parser.add_argument("--reports", default="build/terrace_dft/reports")
    parser.add_argument("--def", dest="def_file", default="build/terrace_dft/5_route.def")
    parser.add_argument("--config", default="signoff/terrace_dft.toml")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--work", default="build/ci")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fast-corner", default="fast_1p32V_m40C")
    parser.add_argument("--hold-report", action="append", default=[], metavar="DESIGN:MODE:PATH",
                        help="a fast-corner hold report of one revision and mode")
    parser.add_argument("--holds-only", action="store_true",
                        help="judge only the fast-corner hold reports")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    keys = read_pending(args.pending)
    if keys:
        note(f"{args.pending} lists {len(keys)} open item{'s' if len(keys) > 1 else ''}")

    if args.holds_only:
        judge_fast_holds(args, keys)
        failed = results.count(False)
        print(f"flow gate: {len(results) - failed} passed, {failed} failed")
        sys.exit(1 if failed or not results else 0)

    with open(args.config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes:
        sys.exit(f"{args.config}: no [[mode]]")

    sessions = []
    unset = [name for name in ("TECH_LEF", "CELL_LEF", "MACRO_LEFS", "SLOW_LIB", "MACRO_SLOW_LIBS")
             if not os.environ.get(name)]
    if unset:
        report("layout database", f"{', '.join(unset)} not set (run it as make flow-gate)", False)
    elif not os.path.exists(args.def_file):
        report("layout database", f"{args.def_file} missing", False)
    else:
        for index, mode in enumerate(modes):
            for sdc in mode["sdc"]:
                layout = index == 0 and sdc == mode["sdc"][0]
                sessions.append((mode["name"], *run_session(args, mode["name"], sdc, layout), layout))

    judge_reports(args, keys)
    judge_fast_holds(args, keys)
    for mode, process, log, layout in sessions:
        judge_session(mode, process, log, layout)

    failed = results.count(False)
    print(f"flow gate: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
