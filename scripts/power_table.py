#!/usr/bin/env python3
"""Power of the workload run by unit and by kind, from sign-off's per-instance report."""

import argparse
import json
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

KINDS = ["flip-flops", "spare flip-flops", "clock tree", "combinational", "macros", "fill and spare"]

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
MACRO = re.compile(r"^RM_IHPSG13_")
FILL = re.compile(r"^sg13g2_(fill|decap|antenna|tiel|tieh)")
STANDARD = re.compile(r"^sg13g2_")

# clock buffers carry the name of the net that they were built for
CLOCK_BUFFER = re.compile(r"^(clkbuf|reg_clk_delay)")
SRAM_BRANCH = re.compile(r"^(.*)/u_sram_clock$")


class InputError(Exception):
    pass


def read_instances(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: figure not a number: {line.strip()}")
            figures = (internal, switching, leakage, total)
            # Liberty allows a slightly negative internal energy, so only undefined figures fail
            if not all(math.isfinite(value) for value in figures):
                raise InputError(f"{path}:{number}: undefined figure: {line.strip()}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise InputError(f"{path}:{number}: total {total} is not the sum of its parts")
            rows.append((fields[0], fields[1], total))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def kind_of(instance, cell):
    if MACRO.match(cell):
        return "macros"
    if not STANDARD.match(cell):
        raise InputError(f"instance {instance}: cell {cell} is neither a kit cell nor an SRAM macro")
    if FLOP.match(cell) or LATCH.match(cell):
        return "spare flip-flops" if instance.startswith("spare_") else "flip-flops"
    if CLOCK_GATE.match(cell) or CLOCK_BUFFER.match(instance) or SRAM_BRANCH.match(instance):
        return "clock tree"
    if FILL.match(cell) or instance.startswith("spare_"):
        return "fill and spare"
    return "combinational"


def unit_of(instance, kind=None):
    head = instance.split("/")[0]
    if kind == "spare flip-flops":
        return kind
    if head == instance:
        return "clock tree buffers" if kind == "clock tree" else "top level and repair"
    if re.match(r"^u_bank\[\d+\]\.u_memory$", head):
        return "bank wrappers"
    return head


def sub_unit_of(instance):
    parts = instance.split("/")
    if len(parts) > 2 and parts[1].startswith("u_"):
        return parts[1]
    return "(own)"


def read_clock_drivers(path):
    """Net driven by each clock buffer and gate of a netlist, the net at its clock input, and the
    pins on every net."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    cells = re.compile(r"^\s*((?:sg13g2_|RM_IHPSG13_)\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pins = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
    driver_of = {}
    inputs = {}
    loads = {}
    for cell, name, body in cells.findall(text):
        name = name.lstrip("\\")
        connections = {pin: net.lstrip("\\") for pin, net in pins.findall(body)}
        output = None
        if CLOCK_GATE.match(cell) and "GCLK" in connections:
            output = connections["GCLK"]
            inputs[name] = (connections.get("CLK"), "gate")
        elif re.match(r"^sg13g2_(buf|inv)_", cell) and "A" in connections:
            output = connections.get("X", connections.get("Y"))
            if output is not None:
                inputs[name] = (connections["A"], "buffer")
        if output is not None:
            driver_of[output] = name
        for pin, net in connections.items():
            if net != output:
                loads.setdefault(net, []).append((name, pin))
    if not inputs:
        raise InputError(f"{path}: no buffer or clock gate found")
    return driver_of, inputs, loads


def spare_shares(netlist):
    """Share of the clock pins below each clock buffer that belong to spare flip-flops, so that each
    clock pin takes an equal part of every buffer above it."""
    driver_of, inputs, loads = netlist
    output_of = {name: net for net, name in driver_of.items()}
    counts = {}

    def count(net, depth=0):
        if net in counts:
            return counts[net]
        if depth > 100:
            raise InputError(f"clock net {net}: no end after 100 levels")
        spare, pins = 0, 0
        for instance, pin in loads.get(net, []):
            if instance in inputs and pin in ("A", "CLK") and instance in output_of:
                below = count(output_of[instance], depth + 1)
                spare, pins = spare + below[0], pins + below[1]
            else:
                spare, pins = spare + instance.startswith("spare_"), pins + 1
        counts[net] = (spare, pins)
        return counts[net]

    shares = {}
    for name, net in output_of.items():
        if inputs[name][1] == "buffer":
            spare, pins = count(net)
            shares[name] = spare / pins if pins else 0.0
    return shares


def clock_root(instance, netlist):
    """Gate or clock port at the root of the subtree that a clock buffer belongs to."""
    driver_of, inputs, _ = netlist
    if instance not in inputs:
        raise InputError(f"clock buffer {instance} is not in the netlist")
    net = inputs[instance][0]
    for _ in range(100):
        source = driver_of.get(net)
        if source is None:
            break
        if inputs[source][1] == "gate":
            return f"gated, {unit_of(source)}"
        net = inputs[source][0]
    if net in ("clk", "reg_clk"):
        return f"{net}, ungated"
    raise InputError(f"clock buffer {instance}: its tree starts at net {net}, neither a gate nor a clock port")


def register_of(instance):
    name = instance.split("/")[-1]
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_reg$", "", name)
    return name


def summarize(rows, netlist):
    summary = {"kinds": {}, "units": {}, "parts": {}, "clock": {}, "registers": {}, "spare": {}, "total": 0.0}
    shares = spare_shares(netlist)

    def add(table, key, power, flop=False):
        entry = table.setdefault(key, [0, 0, 0.0])
        entry[0] += 1
        entry[1] += flop
        entry[2] += power

    for instance, cell, total in rows:
        kind = kind_of(instance, cell)
        unit = unit_of(instance, kind)
        flop = kind in ("flip-flops", "spare flip-flops")
        summary["total"] += total
        add(summary["kinds"], kind, total)
        add(summary["units"], unit, total, flop)
        part = sub_unit_of(instance)
        if part != "(own)" and not re.search(r"(_gate|u_reset_synchronizer)$", part):
            add(summary["parts"], f"{unit}, {part}", total, flop)
        if kind == "clock tree" and not CLOCK_GATE.match(cell):
            add(summary["clock"], clock_root(instance, netlist), total)
            share = shares.get(instance, 0.0)
            if share == 1.0:
                add(summary["spare"], "clock buffers for them alone", total)
            elif share > 0:
                add(summary["spare"], "share of the other clock buffers", total * share)
        if kind == "spare flip-flops":
            add(summary["spare"], "flip-flops", total)
        if flop:
            add(summary["registers"], (unit, part, register_of(instance)), total, flop)
    return summary


def table(headings, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headings, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(str(item).ljust(width) for item, width in zip(line, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def mw(value):
    return f"{value * 1e3:.2f}"


def side_by_side(title, runs, section, keys, counts):
    lines = []
    for key in keys:
        line = [key]
        if counts:
            line.append(f"{runs[0][1][section].get(key, [0, 0, 0.0])[counts]:,}")
        line.extend(mw(summary[section].get(key, [0, 0, 0.0])[2]) for _, summary in runs)
        lines.append(line)
    headings = [title] + (["flip-flops" if counts == 1 else "cells"] if counts else [])
    return table(headings + [label for label, _ in runs], lines)


def report(runs, registers_of):
    first = runs[0][1]
    for label, summary in runs:
        print(f"power of {label}: {summary['total'] * 1e3:.3f} mW")
    print()

    kinds = [kind for kind in KINDS if any(kind in summary["kinds"] for _, summary in runs)]
    lines = side_by_side("kind", runs, "kinds", kinds, 0).split("\n")
    totals = ["total"] + [mw(summary["total"]) for _, summary in runs]
    widths = [len(column) for column in lines[0].split("  ")]
    lines.insert(-1, "  ".join(item.ljust(width) for item, width in zip(totals, widths)).rstrip())
    print("\n".join(lines) + "\n")

    def by_power(section):
        names = set().union(*(summary[section] for _, summary in runs))
        return sorted(names, key=lambda name: -first[section].get(name, [0, 0, 0.0])[2])

    print(side_by_side("unit", runs, "units", by_power("units"), 1) + "\n")
    print(side_by_side("part", runs, "parts", by_power("parts"), 1) + "\n")
    print(side_by_side("clock tree buffers under", runs, "clock", by_power("clock"), 0) + "\n")

    if any(summary["spare"] for _, summary in runs):
        keys = ["flip-flops", "clock buffers for them alone", "share of the other clock buffers"]
        lines = side_by_side("spare flip-flops and their clock", runs, "spare", keys, 0).split("\n")
        totals = ["total"] + [mw(sum(entry[2] for entry in summary["spare"].values())) for _, summary in runs]
        widths = [len(column) for column in lines[0].split("  ")]
        lines.insert(-1, "  ".join(item.ljust(width) for item, width in zip(totals, widths)).rstrip())
        print("\n".join(lines) + "\n")

    for unit in registers_of:
        keys = [key for key in by_power("registers") if key[0] == unit]
        if not keys:
            raise InputError(f"unit {unit} has no flip-flops in the report")
        lines = [[key[1], key[2], f"{first['registers'].get(key, [0, 0, 0.0])[1]:,}"]
                 + [mw(summary["registers"].get(key, [0, 0, 0.0])[2]) for _, summary in runs] for key in keys]
        print(table([f"{unit}: part", "register", "flip-flops"] + [label for label, _ in runs], lines) + "\n")


def read_run(label, folder, netlist_path):
    figures_path = f"{folder}/report.json"
    try:
        with open(figures_path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        raise InputError(f"{figures_path}: {error}")
    if "power_mw" not in figures:
        raise InputError(f"{figures_path}: no power_mw figure")
    summary = summarize(read_instances(f"{folder}/power/instances.tsv"), read_clock_drivers(netlist_path))
    if not math.isclose(summary["total"] * 1e3, figures["power_mw"], rel_tol=1e-3):
        raise InputError(f"{label}: instances sum to {summary['total'] * 1e3:.3f} mW, the report gives "
                         f"{figures['power_mw']} mW")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "SIGNOFF", "NETLIST"),
                        help="a run's label, its sign-off folder (report.json, power/instances.tsv) and the "
                             "final netlist of its layout; runs are shown side by side, the first as the reference")
    parser.add_argument("--registers", action="append", default=[], metavar="UNIT",
                        help="list the flip-flop power of UNIT by register")
    args = parser.parse_args()

    try:
        runs = [(label, read_run(label, folder, netlist)) for label, folder, netlist in args.run]
        report(runs, args.registers)
    except InputError as error:
        print(f"power table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
