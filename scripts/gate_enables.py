#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import ParseError, Def, buffer_sense, kit_files, read_lefs, read_liberty
from check_floorplan import Netlist

GATE_MASTER = "sg13g2_slgcp_1"
ENABLE_PIN = "GATE"


def centre(layout, lef, name):
    x0, y0, x1, y1 = layout.component_box(layout.components[name], lef)
    return (x0 + x1) / 2.0, (y0 + y1) / 2.0


# the cell that drives a net, through buffers and inverters, and the buffers passed on the way
def source_of(netlist, net_name):
    passed = []
    while True:
        driver = netlist.driver(net_name)
        if driver is None or driver[0] == "PIN":
            return driver, passed
        kind = netlist.kind(driver[0])
        if buffer_sense(kind) is None:
            return driver, passed
        passed.append(driver[0])
        net_name = netlist.net_of.get((driver[0], kind.inputs[0]))
        if net_name is None:
            return None, passed


# every load of a register's output, through buffers and inverters, except the next flop's scan input
def register_loads(netlist, inst, pin):
    found = []
    pending = [netlist.net_of.get((inst, pin))]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for load, load_pin in netlist.loads(current):
            kind = None if load == "PIN" else netlist.kind(load)
            if buffer_sense(kind) is not None:
                pending.append(netlist.net_of.get((load, kind.outputs[0])))
            elif not (kind and kind.flop and load_pin == "SCD"):
                found.append((load, load_pin))
    return found


def main():
    parser = argparse.ArgumentParser(description="distance of each clock gate from the register that drives "
                                                 "its enable")
    parser.add_argument("def_file")
    parser.add_argument("--all", action="store_true", help="print every gate, not only the summary")
    parser.add_argument("--timing", help="sign-off's timing facts (sta.tsv) of the functional mode at the slow "
                                         "corner, for the setup slack at each enable")
    arguments = parser.parse_args()

    slacks = {}
    if arguments.timing:
        try:
            with open(arguments.timing) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[:3] == ["slack", "max", "setup"] and fields[5].endswith("/" + ENABLE_PIN):
                        slacks[fields[5][:-len(ENABLE_PIN) - 1]] = float(fields[4])
        except (OSError, IndexError, ValueError) as error:
            print(f"gate enables: cannot read {arguments.timing}: {error}")
            return 1

    try:
        lefs, liberty = kit_files()
        lef = read_lefs(lefs)
        cells = read_liberty(liberty)
        layout = Def(arguments.def_file)
    except (ParseError, OSError, KeyError) as error:
        print(f"gate enables: {error}")
        return 1
    if layout.problems:
        print(f"gate enables: {len(layout.problems)} unparsed statements in {arguments.def_file} "
              f"({layout.problems[0]})")
        return 1
    unknown = sorted({item.master for item in layout.components.values() if item.master not in lef.masters})
    if unknown:
        print(f"gate enables: {len(unknown)} masters not in the LEF files ({unknown[0]})")
        return 1
    gates = sorted(name for name, item in layout.components.items() if item.master == GATE_MASTER)
    if not gates:
        print(f"gate enables: no {GATE_MASTER} in {arguments.def_file}")
        return 1

    netlist = Netlist(layout, lef, cells)
    rows = []
    faults = []
    for gate in gates:
        net = netlist.net_of.get((gate, ENABLE_PIN))
        source, buffers = source_of(netlist, net) if net else (None, [])
        if source is None:
            faults.append(f"{gate}: enable not driven")
            continue
        if source[0] == "PIN":
            faults.append(f"{gate}: enable driven by port {source[1]}")
            continue
        kind = netlist.kind(source[0])
        if kind is None:
            faults.append(f"{gate}: driver {source[0]} has no timing model")
            continue
        gx, gy = centre(layout, lef, gate)
        sx, sy = centre(layout, lef, source[0])
        distance = abs(gx - sx) + abs(gy - sy)
        if kind.flop:
            loads = register_loads(netlist, *source)
            gate_loads = sum(1 for load, pin in loads if load in gates and pin == ENABLE_PIN)
            sharing = "single" if len(loads) == 1 else "shared"
            detail = f"{gate_loads} gate and {len(loads) - gate_loads} other loads"
        else:
            sharing = "logic"
            detail = f"{kind.name}"
        slack = None
        if arguments.timing:
            slack = slacks.get(gate.replace("\\", ""))
            if slack is None:
                faults.append(f"{gate}: no setup slack at its enable in {arguments.timing}")
                continue
            if slack < 0:
                faults.append(f"{gate}: enable misses setup by {-slack:.3f} ns")
        rows.append((gate, source[0], sharing, distance, len(buffers), detail, slack))

    def slack_text(value):
        return f"{value:8.3f}" if value is not None else f"{'-':>8}"

    if arguments.all:
        print(f"{'gate':<64} {'driver':<64} {'kind':<6} {'um':>8} {'buffers':>7} {'slack ns':>8}  loads")
        for gate, source, sharing, distance, buffers, detail, slack in sorted(rows, key=lambda row: -row[3]):
            print(f"{gate:<64} {source:<64} {sharing:<6} {distance:8.1f} {buffers:7d} {slack_text(slack)}  {detail}")
        print()

    print(f"{'enable driver':<34} {'gates':>5} {'mean um':>8} {'max um':>8} {'min slack':>9}  farthest driver")
    labels = {"single": "register, this gate's enable only", "shared": "register with other loads",
              "logic": "combinational cell"}
    for sharing in ("single", "shared", "logic"):
        group = [row for row in rows if row[2] == sharing]
        if not group:
            print(f"{labels[sharing]:<34} {0:5d} {'-':>8} {'-':>8} {'-':>9}  -")
            continue
        farthest = max(group, key=lambda row: row[3])
        mean = sum(row[3] for row in group) / len(group)
        known = [row[6] for row in group if row[6] is not None]
        least = f"{min(known):9.3f}" if known else f"{'-':>9}"
        print(f"{labels[sharing]:<34} {len(group):5d} {mean:8.1f} {farthest[3]:8.1f} {least}  {farthest[1]}")
    for fault in faults:
        print(f"gate enables: {fault}")
    if faults:
        return 1
    print(f"gate enables: {len(rows)} gates in {os.path.basename(arguments.def_file)}, distances between cell "
          f"centres, Manhattan" + (f", setup slack from {arguments.timing}" if arguments.timing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
