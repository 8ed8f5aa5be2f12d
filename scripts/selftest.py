#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import klayout.db as kdb
import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import BANK, WEIGHT, Def, kit_files, read_lefs, read_liberty, read_settings
from check_floorplan import CARRIER_ORDER, NORTH_PORTS, Netlist, arm_boundary, bus_of, macro_frame, matches, \
    outline_of, standard_cell, utilization_regions
from check_spares import CLUSTER, NAME, REGIONS, Connections, region_label, region_of, spare_settings

# the floorplan check names the rule after the state of the recorded outline
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "outline.tcl")) as _outline:
    OUTLINE_RULE = ("outline within frozen outline" if re.search(r"^set outline_frozen 1", _outline.read(), re.M)
                    else "outline within recorded outline")

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
OPENROAD = os.environ.get("OPENROAD_EXE", "openroad")

outcomes = []


def escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def run(command, environment=None):
    merged = dict(os.environ, **(environment or {}))
    done = subprocess.run(command, capture_output=True, text=True, env=merged)
    return done.returncode, done.stdout + done.stderr


def status_of(output, rule):
    for line in output.splitlines():
        if line.startswith(rule + " ") and line.rstrip().endswith(("PASS", "FAIL", "WAIVED")):
            return line.rstrip().rsplit(None, 1)[1], line
    return "missing", ""


# a bad input must fail the named rules and the whole check, a good one must pass the named rules
def expect(label, command, rules, wanted, environment=None):
    code, output = run(command, environment)
    faults = []
    if wanted == "FAIL" and code == 0:
        faults.append("exit status 0")
    for rule in rules:
        status, line = status_of(output, rule)
        if status != wanted:
            faults.append(f"'{rule}' is {status}")
    outcomes.append(not faults)
    print(f"{label + (': ' + '; '.join(faults) if faults else ''):<100} {'PASS' if not faults else 'FAIL'}")
    if faults:
        tail = [line for line in output.splitlines() if line.rstrip().endswith("FAIL")][:5]
        for line in tail or output.splitlines()[-5:]:
            print(f"     {line}")
    return output


# def text edits

class DefText:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines))

    def section(self, name):
        start = next(i for i, line in enumerate(self.lines) if line.startswith(name + " "))
        end = next(i for i in range(start, len(self.lines)) if self.lines[i].startswith("END " + name))
        return start, end

    def component(self, name):
        start, end = self.section("COMPONENTS")
        token = f"- {escape(name)} "
        for i in range(start, end):
            if self.lines[i].lstrip().startswith(token):
                return i
        raise KeyError(name)

    def place(self, name, x, y, orientation=None):
        i = self.component(name)
        line = self.lines[i]
        line = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {round(x * 1000)} {round(y * 1000)} )", line, count=1)
        if orientation:
            line = re.sub(r"\)\s*(\w+)\s*;", f") {orientation} ;", line)
        self.lines[i] = line

    def set_die(self, points):
        i = next(i for i, line in enumerate(self.lines) if line.startswith("DIEAREA"))
        self.lines[i] = "DIEAREA " + " ".join(f"( {round(x * 1000)} {round(y * 1000)} )" for x, y in points) + " ;"

    def add_components(self, lines):
        _, end = self.section("COMPONENTS")
        self.lines[end:end] = lines

    def add_nets(self, lines):
        _, end = self.section("NETS")
        self.lines[end:end] = lines

    def pin_location(self, name):
        start, end = self.section("PINS")
        for i in range(start, end):
            if self.lines[i].lstrip().startswith(f"- {name} "):
                for j in range(i + 1, end):
                    if re.search(r"\+ (FIXED|PLACED) \(", self.lines[j]):
                        return j
        raise KeyError(name)

    def move_pin(self, name, x, y):
        i = self.pin_location(name)
        self.lines[i] = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {round(x * 1000)} {round(y * 1000)} )", self.lines[i],
                               count=1)

    def net_lines(self):
        start, end = self.section("NETS")
        statement = []
        for i in range(start + 1, end):
            statement.append(i)
            if self.lines[i].rstrip().endswith(";"):
                yield statement
                statement = []

    def find_connection(self, inst, pin):
        token = f"( {escape(inst)} {pin} )"
        for statement in self.net_lines():
            for i in statement:
                if token in self.lines[i]:
                    return i, token
        raise KeyError(f"{inst} {pin}")

    def disconnect(self, inst, pin):
        i, token = self.find_connection(inst, pin)
        self.lines[i] = self.lines[i].replace(" " + token, "").replace(token, "")

    def connect(self, net_of_inst, net_pin, inst, pin):
        i, token = self.find_connection(net_of_inst, net_pin)
        self.lines[i] = self.lines[i].replace(token, f"{token} ( {escape(inst)} {pin} )")

    # cells with their connections, and the named nets
    def remove_cells(self, names, nets=()):
        escaped = {escape(name) for name in names}
        tokens = re.compile(r" ?\( (" + "|".join(re.escape(name) for name in escaped) + r") \S+ \)")
        doomed = set()
        start, end = self.section("COMPONENTS")
        for i in range(start + 1, end):
            words = self.lines[i].split()
            if words[:1] == ["-"] and words[1] in escaped:
                doomed.add(i)
        for statement in self.net_lines():
            words = self.lines[statement[0]].split()
            if words[:1] == ["-"] and words[1] in nets:
                doomed.update(statement)
        for section in "NETS", "SPECIALNETS":
            start, end = self.section(section)
            for i in range(start + 1, end):
                if any(name in self.lines[i] for name in escaped):
                    self.lines[i] = tokens.sub("", self.lines[i])
        self.lines = [line for i, line in enumerate(self.lines) if i not in doomed]


# floorplan cases

def largest_cell(lef):
    cells = [master for master in lef.masters.values() if standard_cell(master)]
    return max(cells, key=lambda master: master.width * master.height)


# abutted copies of one cell over the whole region, so that their area alone is the region's
def crowd(text, region, master):
    lines = []
    columns = int((region[2] - region[0]) // master.width)
    rows = int((region[3] - region[1]) // master.height)
    for row in range(rows):
        for column in range(columns):
            x = region[0] + column * master.width
            y = region[1] + row * master.height
            lines.append(f"    - selftest_{row}_{column} {master.name} + PLACED "
                         f"( {round(x * 1000)} {round(y * 1000)} ) N ;")
    text.add_components(lines)


def floorplan_cases(source, settings, work):
    check = [sys.executable, os.path.join(SCRIPTS, "check_floorplan.py")]
    layout = Def(source)
    lef = read_lefs(kit_files()[0])
    cells = read_liberty(kit_files()[1])
    limits = read_settings(os.path.join(SCRIPTS, "outline.tcl"))
    box, notch = outline_of(layout)
    boundary, fault = arm_boundary(settings)
    if notch is None or boundary is None:
        print(f"{'floorplan, the good input: ' + (fault or 'outline not understood'):<100} FAIL")
        outcomes.append(False)
        return

    # The cases run against an empty pending list, so that a rule held open at sign-off still fails.
    # Each bad placed DEF goes with the good floorplan DEF, so only the edit can fail it.
    pending = os.path.join(work, "pending")
    open(pending, "w").close()
    start = os.path.join(os.path.dirname(source), "2_floorplan.def")
    options = ["--settings", settings, "--pending", pending]

    def bad(label, edit, rules, extra=(), base=source):
        text = DefText(base)
        edit(text)
        path = os.path.join(work, re.sub(r"\W+", "_", label) + ".def")
        text.write(path)
        arguments = [path, *options, "--start-def", start, *extra] if base == source else \
            [source, *options, "--start-def", path, *extra]
        expect(f"floorplan, {label}", check + arguments, rules, "FAIL")

    targeted = [OUTLINE_RULE, "outline aspect ratio", "notch share of the box", "die area", "bank orientation",
                "bank pairs", "pair channels", "bank block centred", "weight pairs", "macro spacing",
                "utilization, core", "utilization, bank block", "utilization, radix band", "utilization, lower west",
                "utilization, weight column", "starting utilization", "cells near the notch",
                "pins on the notch edges", "signal pins near the notch", "north pins in the centre gap",
                "west pins in the west arm", "carrier pins east above the notch", "carrier pin order",
                "maximum routing layer setting", "scan chains traced", "chain ends", "lockup latches",
                "flops on a chain", "scan chain balance"]
    expect("floorplan, good input", check + [source, *options, "--start-def", start], targeted, "PASS")

    # outline
    width = box[2] - box[0]
    height = box[3] - box[1]

    def outline(east, north, notch_x, notch_y):
        return lambda text: text.set_die([(0.0, 0.0), (0.0, north), (east, north), (east, notch_y),
                                          (notch_x, notch_y), (notch_x, 0.0)])
    tall = width / (limits["aspect_min"] - 0.05)
    bad(f"die raised to {tall:.0f} um, aspect ratio {limits['aspect_min'] - 0.05:.2f}",
        outline(box[2], tall, notch[0], notch[3]), ["outline aspect ratio"])
    notch_y = (limits["notch_share_max"] + 0.02) * width * height / (notch[2] - notch[0])
    bad(f"notch raised to {notch_y:.0f} um", outline(box[2], box[3], notch[0], notch_y), ["notch share of the box"])
    scale = 1.01 * (limits["max_die_area"] / (width * height)) ** 0.5
    bad(f"outline scaled by {scale:.3f}", outline(box[2] * scale, box[3] * scale, notch[0] * scale, notch[3] * scale),
        ["die area"])
    bad("die 20 um wider than recorded", outline(box[2] + 20.0, box[3], notch[0], notch[3]), [OUTLINE_RULE])
    # a notch edge 31 um lower than the frozen one reaches into release 2.0's notch at the chip top
    lowered = notch[3] - 31.0
    bad(f"notch edge lowered to {lowered:.0f} um", outline(box[2], box[3], notch[0], lowered), [OUTLINE_RULE])

    # banks, counted from the west
    order = sorted((name for name, item in layout.components.items() if item.master == BANK),
                   key=lambda name: layout.components[name].x)
    bank = [layout.components[name] for name in order]
    bank_box = [layout.component_box(component, lef) for component in bank]
    bad("bank 0 turned to R0", lambda text: text.place(order[0], bank[0].x, bank[0].y, "N"), ["bank orientation"])
    bad("bank 1 turned like bank 0", lambda text: text.place(order[1], bank[1].x, bank[1].y, bank[0].orientation),
        ["bank pairs"])
    bad("bank 1 1 um lower than bank 0", lambda text: text.place(order[1], bank[1].x, bank[1].y - 1.0),
        ["bank pairs"])
    drop = 2 * limits["edge_margin_max"]

    def lower_pair(text):
        for index in 6, 7:
            text.place(order[index], bank[index].x, bank[index].y - drop)
    bad(f"banks 6 and 7 {drop:.0f} um lower", lower_pair, ["bank pairs"])
    channel = limits["pair_channel_min"] - 5.0
    bad(f"channel of banks 0 and 1 {channel:.0f} um wide",
        lambda text: text.place(order[1], bank_box[0][2] + channel, bank[1].y), ["pair channels"])
    bad("bank 1 at 5 um from bank 0", lambda text: text.place(order[1], bank_box[0][2] + 5.0, bank[1].y),
        ["macro spacing"])
    shift = limits["centre_offset_max"] + 5.0

    def shift_banks(text):
        for name, component in zip(order, bank):
            text.place(name, component.x + shift, component.y)
    bad(f"banks {shift:.0f} um east", shift_banks, ["bank block centred"])

    # weight memories
    weights = sorted((name for name, item in layout.components.items() if item.master == WEIGHT),
                     key=lambda name: layout.components[name].y)
    lowest = layout.components[weights[0]]
    bad("weight memory turned away from its pair", lambda text: text.place(weights[0], lowest.x, lowest.y, "N"),
        ["weight pairs"])

    def pull_column(text):
        for name in weights:
            text.place(name, layout.components[name].x - 5.0, layout.components[name].y)
    bad("weight column 5 um west of the keep-out", pull_column, ["weight pairs"])

    # utilization
    master = largest_cell(lef)
    block = (bank_box[0][0], min(b[1] for b in bank_box), bank_box[-1][2], max(b[3] for b in bank_box))
    split = min(layout.component_box(layout.components[name], lef)[0] for name in weights) - limits["macro_halo"]
    regions = [("core", box), ("bank block", block), ("radix band", (box[0], boundary, box[2], block[1])),
               ("lower west", (box[0], box[1], split, boundary)),
               ("weight column", (split, box[1], notch[0], boundary))]
    for label, region in regions:
        bad(f"{label} filled with {master.name}", lambda text, region=region: crowd(text, region, master),
            [f"utilization, {label}"])

    decap = lef.masters["sg13g2_decap_8"]
    bad(f"lower west filled with {decap.name}", lambda text: crowd(text, regions[3][1], decap),
        ["utilization, lower west"])

    # starting utilization
    expect("floorplan, no floorplan DEF given", check + [source, *options], ["starting utilization"], "FAIL")
    inverter = lef.masters["sg13g2_inv_2"]
    bad("placed DEF with a tenth of the die's area in added spare cells",
        lambda text: text.add_components([f"    - spare_{index}_selftest {inverter.name} ;" for index in
                                          range(int(0.1 * width * height / (inverter.width * inverter.height)))]),
        ["starting utilization"])
    bad("floorplan DEF with a tenth of the die's area in added cells",
        lambda text: text.add_components([f"    - selftest_{index} {master.name} ;" for index in
                                          range(int(0.1 * width * height / (master.width * master.height)))]),
        ["starting utilization"], base=start)

    def thin(text):
        begin, end = text.section("COMPONENTS")
        cell_lines = [index for index in range(begin + 1, end)
                      if standard_cell(lef.masters.get((text.lines[index].split() + ["", "", ""])[2]))]
        for index in reversed(cell_lines[::10]):
            del text.lines[index]
    bad("floorplan DEF with every tenth cell removed", thin, ["starting utilization"], base=start)

    # keep-out
    cell = next(name for name, item in layout.components.items()
                if item.status == "PLACED" and standard_cell(lef.masters[item.master]))
    bad("cell placed 15 um west of the notch", lambda text: text.place(cell, notch[0] - 15.0, notch[3] / 2),
        ["cells near the notch"])
    bad("carrier_last on the notch's west edge", lambda text: text.move_pin("carrier_last", notch[0] - 0.36,
                                                                             notch[3] / 2),
        ["pins on the notch edges", "signal pins near the notch"])

    # pins
    def centre(name):
        x0, y0, x1, y1 = layout.ports[name].shapes[0][1]
        return (x0 + x1) / 2, (y0 + y1) / 2
    north = [name for name in layout.ports if matches(name, NORTH_PORTS)]
    bad("clk above bank 3", lambda text: text.move_pin("clk", bank_box[3][0] + 20.0, centre("clk")[1]),
        ["north pins in the centre gap"])

    def stack_north(text):
        for name in north:
            text.move_pin(name, bank_box[4][0] - 1.0, centre(name)[1])
    bad("north pins stacked at the east end of the gap", stack_north, ["north pins in the centre gap"])
    bad("scan_in[0] 20 um above the west arm", lambda text: text.move_pin("scan_in[0]", centre("scan_in[0]")[0],
                                                                          boundary + 20.0),
        ["west pins in the west arm"])
    keepout = limits["notch_keepout"]
    bad("carrier_valid in the notch's keep-out on the east edge",
        lambda text: text.move_pin("carrier_valid", centre("carrier_valid")[0], notch[3] + keepout / 2),
        ["carrier pins east above the notch"])

    def swap(text):
        first_line = text.pin_location("carrier_valid")
        last_line = text.pin_location("carrier_last")
        text.lines[first_line], text.lines[last_line] = text.lines[last_line], text.lines[first_line]
    bad("carrier_valid and carrier_last swapped", swap, ["carrier pin order"])

    # the revision with the carrier pins on the south edge, at its own pitch from the west arm's corner
    carrier = sorted((name for name in layout.ports if name.startswith("carrier_")),
                     key=lambda name: (CARRIER_ORDER.index(bus_of(name)[0]), bus_of(name)[1] or 0))
    half_height = (layout.ports[carrier[0]].shapes[0][1][3] - layout.ports[carrier[0]].shapes[0][1][1]) / 2

    def south(text, last_x=None):
        for index, name in enumerate(carrier):
            text.move_pin(name, 60.0 + 2.52 * index, half_height)
        if last_x is not None:
            text.move_pin(carrier[-1], last_x, half_height)
    text = DefText(source)
    south(text)
    path = os.path.join(work, "carrier_pins_south.def")
    text.write(path)
    expect("floorplan, carrier pins on the south edge of the west arm",
           check + [path, *options, "--start-def", start, "--carrier-edge", "south"],
           ["carrier pins south on the west arm", "carrier pin order"], "PASS")
    bad("carrier_last 5 um into the keep-out on the south edge",
        lambda text: south(text, notch[0] - keepout + 5.0), ["carrier pins south on the west arm"],
        ["--carrier-edge", "south"])

    # settings
    with open(os.path.join(SCRIPTS, "outline.tcl")) as handle:
        text = handle.read()
    outline_copy = os.path.join(work, "outline_without_pair_channel_min.tcl")
    with open(outline_copy, "w") as handle:
        handle.write(re.sub(r"^set pair_channel_min .*\n", "", text, flags=re.M))
    expect("floorplan, outline settings without pair_channel_min",
           check + [source, *options, "--start-def", start, "--outline", outline_copy], ["input"], "FAIL")

    with open(settings) as handle:
        text = handle.read()
    settings_copy = os.path.join(work, "setup_without_lower_west.tcl")
    with open(settings_copy, "w") as handle:
        handle.write(re.sub(r"^\s*set\s+lower_west\s.*\n", "", text, flags=re.M))
    expect("floorplan, settings without lower_west",
           check + [source, "--settings", settings_copy, "--pending", pending, "--start-def", start],
           ["utilization, radix band", "utilization, lower west", "utilization, weight column",
            "west pins in the west arm"], "FAIL")

    # routing layers
    settings_copy = os.path.join(work, "setup_top_tm2.tcl")
    with open(settings_copy, "w") as handle:
        handle.write(re.sub(r"(set\s+signal_layers\s+\S+-)TopMetal1", r"\1TopMetal2", text))
    expect("floorplan, routing up to TopMetal2 in the settings",
           check + [source, "--settings", settings_copy, "--pending", pending, "--start-def", start],
           ["maximum routing layer setting"], "FAIL")

    def wire_on_tm2(text):
        for statement in text.net_lines():
            line = text.lines[statement[-1]]
            if "( PIN clk )" not in line and "SCD" in line:
                text.lines[statement[-1]] = line.replace(" ;", " + ROUTED TopMetal2 ( 100000 100000 ) ( 200000 100000 ) ;")
                return
    bad("a signal wire on TopMetal2", wire_on_tm2, ["signal wires above TopMetal1"])

    # scan
    netlist = Netlist(layout, lef, cells)
    scd = [inst for inst, pin in (connection for net in layout.nets.values() for connection in net.connections)
           if pin == "SCD"]
    if not scd:
        print(f"{'floorplan, scan cases: the good input is not stitched':<100} FAIL")
        outcomes.append(False)
        return
    bad("scan input of one flop cut", lambda text: text.disconnect(scd[len(scd) // 2], "SCD"),
        ["scan chains traced", "flops on a chain"])

    def last_flop():
        net = layout.ports["scan_out[0]"].net
        while True:
            inst, pin = netlist.driver(net)
            kind = netlist.kind(inst)
            if kind.flop:
                return inst
            net = netlist.net_of[(inst, kind.inputs[0])]

    last = last_flop()

    def tie_end(text):
        text.disconnect(last, "D")
        text.add_components(["    - selftest_tie sg13g2_tiehi + PLACED ( 10000 10000 ) N ;"])
        text.add_nets([f"    - selftest_one ( selftest_tie L_HI ) ( {escape(last)} D ) + USE SIGNAL ;"])
    bad("chain 0 ends on a flop with its data tied high", tie_end, ["chain ends"])

    latches = sorted(name for name, item in layout.components.items()
                     if item.master in cells and cells[item.master].latch)
    if latches:
        latch = latches[0]
        following = [item for item in netlist.through_buffers(netlist.net_of[(latch, "Q")]) if item[1] == "SCD"]

        def bypass(text):
            text.disconnect(latch, "D")
            text.disconnect(following[0][0], "SCD")
            driver_net = netlist.net_of[(latch, "D")]
            source_inst, source_pin = netlist.driver(driver_net)
            text.connect(source_inst, source_pin, following[0][0], "SCD")
        bad("lockup latch bypassed", bypass, ["lockup latches"])

    def shorten(text):
        begin = layout.ports["scan_in[1]"].net
        order = [item for item in netlist.through_buffers(begin) if item[1] == "SCD"][:1]
        while len(order) < 31:
            order.append(netlist.through_buffers(netlist.net_of[(order[-1][0], "Q")])[0])
        text.disconnect(*order[-1])
        port_net = next(statement for statement in text.net_lines()
                        if "( PIN scan_out[1] )" in " ".join(text.lines[i] for i in statement))
        for i in port_net:
            text.lines[i] = text.lines[i].replace(" ( PIN scan_out[1] )", "")
        i, token = text.find_connection(order[-2][0], "Q")
        text.lines[i] = text.lines[i].replace(token, f"{token} ( PIN scan_out[1] )")
    bad("chain 1 cut after 30 flops", shorten, ["scan chain balance"])

    if os.path.exists(start):
        expect("floorplan, floorplan stage before stitching", check + [start, *options], ["scan"], "FAIL")
        expect("floorplan, same with --before-stitching", check + [start, *options, "--before-stitching"],
               ["scan"], "WAIVED")


# spare cases

def spare_cases(source, settings, work):
    check = [sys.executable, os.path.join(SCRIPTS, "check_spares.py")]
    options = ["--settings", settings]
    start = os.path.join(os.path.dirname(source), "2_floorplan.def")
    if os.path.exists(start):
        expect("spares, floorplan DEF from before the spares are made", check + [start, *options], ["spare cells"],
               "FAIL")

    layout = Connections(source)
    lef = read_lefs(kit_files()[0])
    cells = read_liberty(kit_files()[1])
    clusters = {}
    for name in layout.components:
        match = NAME.fullmatch(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
    if not clusters:
        print(f"{'spares, the good input has no spare clusters':<100} FAIL")
        outcomes.append(False)
        return
    rules = ["spare clusters complete", "spare cells fixed", "spare inputs tied", "tie net loads", "spare flops",
             "spare outputs open", "spare total"]
    rules += [f"{kind}, {region_label(region)}" for region in REGIONS
              for kind in ("spares", "spare reach", "spare flop reach")]
    expect("spares, good input", check + [source, *options], rules, "PASS")

    def bad(label_text, edit, rules, extra=()):
        text = DefText(source)
        edit(text)
        path = os.path.join(work, re.sub(r"\W+", "_", label_text) + ".def")
        text.write(path)
        expect(f"spares, {label_text}", check + [path, *options, *extra], rules, "FAIL")
        return path

    def tie_nets(number):
        return [f"spare_{number}_{function}_low" for function in CLUSTER if function.startswith("tie_")]

    # the cluster whose removal leaves a flip-flop furthest beyond its region's reach
    _, reach = spare_settings(settings)
    box, notch = outline_of(layout)
    block, column_west = macro_frame(layout, lef)
    boundary, fault = arm_boundary(settings)
    regions = utilization_regions(read_settings(os.path.join(SCRIPTS, "outline.tcl")), box, notch, block,
                                  column_west, boundary, fault)
    numbers = sorted(clusters)
    centres = []
    for number in numbers:
        boxes = [layout.component_box(layout.components[name], lef) for name in clusters[number]]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    flops = []
    for name, component in layout.components.items():
        if component.master in cells and cells[component.master].flop and not name.startswith("spare_"):
            x0, y0, x1, y1 = layout.component_box(component, lef)
            region = region_of(((x0 + x1) / 2, (y0 + y1) / 2), regions)
            if region:
                flops.append((name, (x0 + x1) / 2, (y0 + y1) / 2, region))
    points = numpy.array(centres)
    where = numpy.array([(x, y) for _, x, y, _ in flops])
    limits = numpy.array([reach[region] for _, _, _, region in flops])
    distances = numpy.hypot(where[:, None, 0] - points[None, :, 0], where[:, None, 1] - points[None, :, 1])
    order = numpy.argsort(distances, axis=1)
    rows = numpy.arange(len(flops))
    excess = distances[rows, order[:, 1]] - limits
    worst = int(excess.argmax())
    if excess[worst] > 0:
        removed = [numbers[order[worst, 0]]]
    else:
        # no single cluster matters, so every cluster within reach of the worst flip-flop goes
        removed = [numbers[index] for index in order[worst] if distances[worst, index] <= limits[worst]]
    flop, _, _, region = flops[worst]
    bad(f"{', '.join(f'spare_{number}' for number in removed)} removed, {flop} out of reach",
        lambda text: text.remove_cells([name for number in removed for name in clusters[number]],
                                       [net for number in removed for net in tie_nets(number)]),
        [f"spare reach, {region_label(region)}"])

    number = numbers[len(numbers) // 2]
    bad(f"spare_{number}_mux2 removed", lambda text: text.remove_cells([f"spare_{number}_mux2"]),
        ["spare clusters complete"])

    # the tie with most loads takes inputs from the cluster's other ties up to eight
    loads = {net: [item for item in layout.nets[net].connections if item[1] != "L_LO"] for net in tie_nets(number)}
    fullest = max(loads, key=lambda net: len(loads[net]))
    moved = [item for net in loads if net != fullest for item in loads[net]][:8 - len(loads[fullest])]

    def crowd_tie(text):
        for inst, pin in moved:
            text.disconnect(inst, pin)
            text.connect(fullest[:-len("_low")], "L_LO", inst, pin)
    bad(f"{fullest} with eight loads", crowd_tie, ["tie net loads"])

    # a spare buffer put in front of a flip-flop's data input, as a metal-only revision would
    target = flops[0][0]
    data = next(net.name for net in layout.nets.values() if (target, "D") in net.connections)
    buffer = f"spare_{number}_buf"

    def use_buffer(text):
        text.disconnect(buffer, "A")
        text.disconnect(target, "D")
        text.connect(*next(item for item in layout.nets[data].connections if item != (target, "D")), buffer, "A")
        text.add_nets([f"    - selftest_used ( {buffer} X ) ( {escape(target)} D ) + USE SIGNAL ;"])
    path = bad(f"{buffer} driving {target}", use_buffer, ["spare outputs open", "spare inputs tied"])
    expect("spares, same with --allow-used", check + [path, *options, "--allow-used"],
           ["spare outputs open", "spare inputs tied"], "PASS")

    # the spare flop: a tie in place of its own Q, a gated clock, and its Q read by logic
    flop = f"spare_{number}_flop"

    def tie_data(text):
        text.disconnect(flop, "D")
        text.connect(f"spare_{number}_tie_0", "L_LO", flop, "D")
    bad(f"{flop} D on a tie", tie_data, ["spare flops"])

    gate = next(name for name, component in layout.components.items() if cells.get(component.master)
                and cells[component.master].clock_gate)

    def gate_clock(text):
        text.disconnect(flop, "CLK")
        text.connect(gate, "GCLK", flop, "CLK")
    bad(f"{flop} behind {gate}", gate_clock, ["spare flops"])

    def read_flop(text):
        text.disconnect(target, "D")
        text.connect(flop, "Q", target, "D")
    bad(f"{flop} Q read by {target}", read_flop, ["spare outputs open"])


# tm2 cases

def tm2_cases(source, work):
    check = [sys.executable, os.path.join(SCRIPTS, "check_tm2_spacing.py")]
    expect("tm2, good input", check + [source], ["TM2.bR spacing"], "PASS")

    layout = Def(source)
    straps = [box for _, layer, box in layout.special_shapes
              if layer == "TopMetal2" and box[2] - box[0] > 100 and box[3] - box[1] > 5]
    if not straps:
        print(f"{'tm2, the good input has no TopMetal2 strap':<100} FAIL")
        outcomes.append(False)
        return
    strap = max(straps, key=lambda box: box[3])
    low = strap[3] + 3.0
    text = DefText(source)
    _, end = text.section("SPECIALNETS")
    text.lines[end:end] = [f"    - selftest_strap ( * VDD ) + USE POWER + ROUTED TopMetal2 8000 + SHAPE STRIPE "
                           f"( {round(strap[0] * 1000)} {round((low + 4) * 1000)} ) "
                           f"( {round(strap[2] * 1000)} {round((low + 4) * 1000)} ) ;"]
    path = os.path.join(work, "tm2_strap_at_3um.def")
    text.write(path)
    expect("tm2, added strap 3 um from a strap", check + [path], ["TM2.bR spacing"], "FAIL")

    cases = [
        ("two 8 um lines 3 um apart over 100 um", [(0, 0, 100, 8), (0, 11, 100, 19)], "FAIL"),
        ("two 8 um lines 6 um apart over 100 um", [(0, 0, 100, 8), (0, 14, 100, 22)], "PASS"),
        ("two 8 um lines 3 um apart over 40 um", [(0, 0, 40, 8), (0, 11, 40, 19)], "PASS"),
        ("two 4 um lines 3 um apart over 100 um", [(0, 0, 100, 4), (0, 7, 100, 11)], "PASS"),
        ("a 6 um and a 1 um line 3 um apart over 100 um", [(0, 0, 100, 6), (0, 9, 100, 10)], "FAIL"),
    ]
    for label, boxes, wanted in cases:
        gds = kdb.Layout()
        gds.dbu = 0.001
        top = gds.create_cell("selftest")
        layer = gds.layer(134, 0)
        for box in boxes:
            top.shapes(layer).insert(kdb.DBox(*box))
        path = os.path.join(work, re.sub(r"\W+", "_", label) + ".gds")
        gds.write(path)
        expect(f"tm2, gds, {label}", check + [path], ["TM2.bR spacing"], wanted)


# clock tree cases

# the stage ahead of the synthetic weight memory's dout leaf, which puts them inside the offset window
WEIGHT_READ_DELAY = "sg13g2_buf_1"


def clock_def(path, variant):
    components = []
    nets = {}
    pins = []

    def place(name, master, x, y, orientation="N", status="PLACED"):
        components.append(f"    - {name} {master} + {status} ( {round(x * 1000)} {round(y * 1000)} ) {orientation} ;")

    def connect(net, inst, pin):
        nets.setdefault(net, []).append(f"( {inst} {pin} )")

    def port(name, x, y, direction="INPUT"):
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + LAYER Metal5 ( -360 -360 ) ( 360 360 ) + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
        connect(name, "PIN", name)

    port("clk", 700, 1500)
    port("reg_clk", 760, 1500)
    place("bank", BANK, 60, 1200, status="FIXED")
    place("weight", WEIGHT, 825.52, 10, "FS", status="FIXED")

    place("root", "sg13g2_buf_16", 700, 700)
    connect("clk", "root", "A")
    trunk = "root_out"
    connect(trunk, "root", "X")

    leaf_sources = {}
    delays = {"insertion": 4, "skew": 1}.get(variant, 0)
    chain_net = trunk
    for index in range(delays):
        place(f"delay_{index}", "sg13g2_dlygate4sd3_1", 300 + 10 * index, 600)
        connect(chain_net, f"delay_{index}", "A")
        chain_net = f"delay_{index}_out"
        connect(chain_net, f"delay_{index}", "X")
    leaf_sources["west_0"] = chain_net

    # bank: clock pins on a leaf of their own, dout flops of port B behind a read delay stage
    read_delay = {"early": None, "late": "sg13g2_dlygate4sd3_1"}.get(variant, "sg13g2_dlygate4sd2_1")
    place("bank_pin_leaf", "sg13g2_buf_4", 400, 1140)
    connect(trunk, "bank_pin_leaf", "A")
    connect("bank_pin_leaf_out", "bank_pin_leaf", "X")
    connect("bank_pin_leaf_out", "bank", "A_CLK")
    connect("bank_pin_leaf_out", "bank", "B_CLK")
    place("bank_leaf", "sg13g2_buf_4", 400, 1150)
    if read_delay:
        place("read_delay", read_delay, 300, 1150)
        connect(trunk, "read_delay", "A")
        connect("read_delay_out", "read_delay", "X")
        connect("read_delay_out", "bank_leaf", "A")
    else:
        connect(trunk, "bank_leaf", "A")
    connect("bank_leaf_out", "bank_leaf", "X")
    for bit in range(6):
        flop = f"dout_{bit}"
        place(flop, "sg13g2_dfrbpq_1", 380 + 14 * bit, 1180)
        connect("bank_leaf_out", flop, "CLK")
        if variant == "dout" and bit == 0:
            place("dout_buffer", "sg13g2_buf_1", 380, 1190)
            connect("dout_0_data", "bank", f"B_DOUT[{bit}]")
            connect("dout_0_data", "dout_buffer", "A")
            connect("dout_0_buffered", "dout_buffer", "X")
            connect("dout_0_buffered", flop, "D")
        else:
            connect(f"dout_{bit}_data", "bank", f"B_DOUT[{bit}]")
            connect(f"dout_{bit}_data", flop, "D")

    # weight memory: clock pin on a leaf of its own, dout flops behind a short read delay stage; with
    # "weight_early" the clock pin shares the flops' leaf, as before release 3.2, and with "sram" it
    # stands behind a delay cell
    weight_delay = {"weight_early": None, "sram": None}.get(variant, WEIGHT_READ_DELAY)
    place("weight_leaf", "sg13g2_buf_4", 1150, 210)
    if weight_delay:
        place("weight_read_delay", weight_delay, 1120, 210)
        connect(trunk, "weight_read_delay", "A")
        connect("weight_read_delay_out", "weight_read_delay", "X")
        connect("weight_read_delay_out", "weight_leaf", "A")
    else:
        connect(trunk, "weight_leaf", "A")
    connect("weight_leaf_out", "weight_leaf", "X")
    if variant == "sram":
        place("sram_delay", "sg13g2_dlygate4sd3_1", 1130, 220)
        place("sram_leaf", "sg13g2_buf_4", 1140, 230)
        connect(trunk, "sram_delay", "A")
        connect("sram_delay_out", "sram_delay", "X")
        connect("sram_delay_out", "sram_leaf", "A")
        connect("sram_leaf_out", "sram_leaf", "X")
        connect("sram_leaf_out", "weight", "A_CLK")
    elif weight_delay:
        place("weight_pin_leaf", "sg13g2_buf_4", 1150, 220)
        connect(trunk, "weight_pin_leaf", "A")
        connect("weight_pin_leaf_out", "weight_pin_leaf", "X")
        connect("weight_pin_leaf_out", "weight", "A_CLK")
    else:
        connect("weight_leaf_out", "weight", "A_CLK")
    for bit in range(4):
        flop = f"weight_dout_{bit}"
        place(flop, "sg13g2_dfrbpq_1", 1130 + 14 * bit, 240)
        connect("weight_leaf_out", flop, "CLK")
        connect(f"weight_dout_{bit}_data", "weight", f"A_DOUT[{bit}]")
        connect(f"weight_dout_{bit}_data", flop, "D")

    # lower west leaves, two sinks each unless full
    sinks_per_leaf = 8 if variant == "full" else 2
    for leaf in range(8):
        name = f"west_{leaf}"
        x = 250 + 60 * leaf
        place(name, "sg13g2_buf_4", x, 500)
        connect(leaf_sources.get(name, trunk), name, "A")
        connect(f"{name}_out", name, "X")
        for sink in range(sinks_per_leaf):
            flop = f"{name}_flop_{sink}"
            place(flop, "sg13g2_dfrbpq_1", x + 14 * (sink % 4), 510 + 4 * (sink // 4))
            connect(f"{name}_out", flop, "CLK")

    # reg_clk
    # the register bus tree is padded at its port, as in the layout
    place("register_pad", "sg13g2_dlygate4sd2_1", 760, 1010)
    connect("reg_clk", "register_pad", "A")
    connect("register_pad_out", "register_pad", "X")
    place("register_root", "sg13g2_buf_16", 760, 1000)
    connect("register_pad_out", "register_root", "A")
    connect("register_root_out", "register_root", "X")
    place("register_leaf", "sg13g2_buf_4", 900, 1100)
    connect("register_root_out", "register_leaf", "A")
    connect("register_leaf_out", "register_leaf", "X")
    for sink in range(4):
        flop = f"register_{sink}"
        place(flop, "sg13g2_dfrbpq_1", 900 + 14 * sink, 1110)
        connect("register_leaf_out", flop, "CLK")

    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN selftest ;\n"
                     "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1500000 1500000 ) ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        handle.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for net, connections in nets.items():
            handle.write(f"    - {net} {' '.join(connections)} + USE {'CLOCK' if 'dout' not in net else 'SIGNAL'} ;\n")
        handle.write("END NETS\nEND DESIGN\n")


def clock_cases(work):
    sdc = os.path.join(work, "clock_selftest.sdc")
    with open(sdc, "w") as handle:
        handle.write("create_clock -name clk -period 7.5 [get_ports clk]\n"
                     "create_clock -name reg_clk -period 15.0 [get_ports reg_clk]\n")
    check = [OPENROAD, "-exit", "-no_splash", "-threads", "1", os.path.join(SCRIPTS, "check_clock_tree.tcl")]
    variants = [
        ("good", "tree meeting every limit", None,
         ["insertion delay, slow", "skew, slow", "skew, fast", "sram dout flops",
          "weight read offset, weight, slow", "weight read offset, weight, fast", "weight memories with a read offset",
          "bank read offset, bank, slow", "bank read offset, bank, fast",
          "banks with a read offset", "free leaf capacity, lower west"]),
        ("insertion", "four delay cells ahead of one leaf", "FAIL", ["insertion delay, slow"]),
        ("skew", "one delay cell ahead of one leaf", "FAIL", ["skew, slow"]),
        ("sram", "weight memory clock pins behind a delay cell", "FAIL", ["weight read offset, weight, slow"]),
        ("weight_early", "weight memory dout flops clocked with the weight memory", "FAIL",
         ["weight read offset, weight, slow"]),
        ("early", "bank dout flops clocked with the bank", "FAIL", ["bank read offset, bank, slow"]),
        ("late", "bank dout flops behind a long delay cell", "FAIL", ["bank read offset, bank, slow"]),
        ("dout", "buffer between B_DOUT[0] and its flop", "FAIL", ["sram dout flops"]),
        ("full", "lower west leaves loaded with 8 sinks", "FAIL", ["free leaf capacity, lower west"]),
    ]
    for variant, label, wanted, rules in variants:
        path = os.path.join(work, f"clock_{variant}.def")
        clock_def(path, variant)
        environment = {"CHECK_DEF": path, "CHECK_SDC": sdc, "CHECK_BANKS": "1", "CHECK_WEIGHTS": "1"}
        if wanted is None:
            code, output = run(check, environment)
            failing = [line for line in output.splitlines() if line.rstrip().endswith("FAIL")]
            ok = code == 0 and not failing and all(status_of(output, rule)[0] == "PASS" for rule in rules)
            outcomes.append(ok)
            print(f"{'clock tree, ' + label:<100} {'PASS' if ok else 'FAIL'}")
            for line in failing or ([] if ok else output.splitlines()[-8:]):
                print(f"     {line}")
        else:
            expect(f"clock tree, {label}", check, rules, wanted, environment)


# seed check: made-up global-route logs and utilization reports
def seed_cases(work):
    def folder(name, edges, bank_block):
        path = os.path.join(work, "seeds", name)
        os.makedirs(os.path.join(path, "logs"), exist_ok=True)
        os.makedirs(os.path.join(path, "reports"), exist_ok=True)
        with open(os.path.join(path, "logs", "5_global_route.log"), "w") as handle:
            for count in edges:
                handle.write(f"[INFO GRT-9010] {count} gcell edges exceed the adjusted capacity by {count} tracks; "
                             "all have free tracks.\n[INFO LPN-0001] global_route: wall 1.00 s, cpu 1.00 s\n")
        for suffix in ("_first", ""):
            open(os.path.join(path, "reports", f"5_global_route_congestion{suffix}.rpt"), "w").close()
        open(os.path.join(path, "5_global_route.guide"), "w").close()
        with open(os.path.join(path, "reports", "3_place_utilization.rpt"), "w") as handle:
            handle.write("region            cells mm2     rows mm2     util\n")
            for region, share in (("radix band", 66.1), ("bank block", bank_block), ("lower west", 66.6)):
                handle.write(f"{region:<16} 0.1000 0.1500 {share:.1f}%\n")
        return path

    command = [sys.executable, os.path.join(SCRIPTS, "seed_table.py"), "--edge-limit", "17", "--region-limit", "68.0"]
    expect("seed check: a seed within both limits", command + ["--seed", f"9={folder('good', (40, 17), 68.0)}"],
           ["seed 9 global route", "seed 9 regions"], "PASS")
    expect("seed check: 18 edges over capacity after repair", command + ["--seed", f"9={folder('edges', (6, 18), 66.0)}"],
           ["seed 9 global route"], "FAIL")
    expect("seed check: the bank block at 68.1%", command + ["--seed", f"9={folder('region', (6, 3), 68.1)}"],
           ["seed 9 regions"], "FAIL")
    unfinished = folder("unfinished", (6,), 66.0)
    expect("seed check: a global route that ended after its first pass", command + ["--seed", f"9={unfinished}"],
           ["seed 9 global route"], "FAIL")


def correlation_cases(work):
    corners = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
    start, end = "u_a/q_reg/Q", "u_b/d_reg/D"

    def folders(name, worst_off=0.0, path_off=0.0, input_off=0.0, drop=None):
        root = os.path.join(work, "correlation", name)
        signoff, sessions = os.path.join(root, "signoff"), os.path.join(root, "sessions")
        os.makedirs(sessions, exist_ok=True)
        header = "class\tmode\tcorner\tcheck\tstart\tend\tsignoff\tslack\tlaunch\tcell\twire\tcapture\tcrpr\tcheck_rest\tderate\tpoints\n"
        parts = "\t2.0\t3.0\t0.5\t9.6\t0.1\t-0.5\t-0.3\t9\n"
        for mode in ("func", "shift"):
            for corner in corners:
                folder = os.path.join(signoff, "timing", mode, corner)
                os.makedirs(folder, exist_ok=True)
                with open(os.path.join(folder, "sta.tsv"), "w") as handle:
                    handle.write("worst\tmax\t0.061551\nworst\tmin\t0.100000\n")
                    handle.write(f"slack\tmax\tsetup\t0\t0.061551\t{end}\t{start}\n")
                    handle.write(f"slack\tmin\thold\t0\t0.132086\t{end}\t{start}\n")
                    handle.write("slack\tmin\toutput hold\t1\t0.100000\tout_a\tu_a/q_reg/Q\n")
                with open(os.path.join(sessions, f"worst_{mode}_{corner}.tsv"), "w") as handle:
                    handle.write(f"max\t{0.0616 + worst_off:.4f}\nmin\t0.0050\n")
                with open(os.path.join(sessions, f"endpoints_{mode}_{corner}.tsv"), "w") as handle:
                    handle.write("check\tend\tstart\tslack\n")
                    handle.write(f"max\t{end}\t{start}\t{0.0616 + worst_off:.4f}\n")
                    handle.write(f"min\t{end}\t{start}\t0.1321\n")
                    # an output port path, which the layout tool reads 95 ps under sign-off, is tabled only
                    handle.write("min\tout_a\tu_a/q_reg/Q\t0.0050\n")
                with open(os.path.join(sessions, f"paths_{mode}_{corner}.tsv"), "w") as handle:
                    handle.write(header)
                    for check, slack in (("max", 0.3), ("min", 0.2)):
                        handle.write(f"listed\t{mode}\t{corner}\t{check}\t{start}\t{end}\t{slack:.4f}\t"
                                     f"{slack + path_off:.4f}" + parts)
                    handle.write(f"listed\t{mode}\t{corner}\tmin\tu_a/q_reg/Q\tout_a\t0.1000\t0.0050" + parts)
                    handle.write(f"listed\t{mode}\t{corner}\tmax\tin_a\t{end}\t0.4000\t{0.4 + input_off:.4f}" + parts)
        if drop:
            os.remove(os.path.join(sessions, drop))
        return ["--signoff", signoff, "--sessions", sessions]

    command = [sys.executable, os.path.join(SCRIPTS, "correlation.py"), "--name", "t",
               "--table", os.path.join(work, "correlation", "table.rst")]
    expect("correlation: the final stage within both limits, an output port path 95 ps under",
           command + folders("good", 0.004, 0.015), ["correlation t worst slacks", "correlation t listed paths"], "PASS")
    expect("correlation: a worst setup slack 12 ps from sign-off's", command + folders("worst", 0.012),
           ["correlation t worst slacks"], "FAIL")
    expect("correlation: a listed path 25 ps from sign-off's", command + folders("path", 0.0, -0.025),
           ["correlation t listed paths"], "FAIL")
    expect("correlation: a path from an input port 25 ps from sign-off's", command + folders("input", input_off=0.025),
           ["correlation t listed paths"], "FAIL")
    expect("correlation: a session that wrote no endpoint table",
           command + folders("missing", drop="endpoints_shift_typ_1p20V_25C.tsv"), ["correlation t inputs"], "FAIL")


def hold_cases(work):
    folder = os.path.join(work, "holds")
    os.makedirs(folder, exist_ok=True)

    def report(name, text):
        path = os.path.join(folder, f"{name}.rpt")
        with open(path, "w") as handle:
            handle.write(text)
        return path

    pending_file = os.path.join(folder, "pending")
    with open(pending_file, "w") as handle:
        handle.write("# none open\n")
    command = [sys.executable, os.path.join(SCRIPTS, "ci_flow_gate.py"), "--holds-only", "--pending", pending_file]
    good = report("good", "worst slack min 0.128\n")
    expect("fast hold: both modes at +0.128 ns", command + ["--hold-report", f"t:func:{good}",
           "--hold-report", f"t:shift:{good}"], ["fast hold t func", "fast hold t shift"], "PASS")
    negative = report("negative", "worst slack min -0.004\n")
    expect("fast hold: shift mode at -0.004 ns", command + ["--hold-report", f"t:func:{good}",
           "--hold-report", f"t:shift:{negative}"], ["fast hold t shift"], "FAIL")
    empty = report("empty", "Error: no paths\n")
    expect("fast hold: a report without its worst slack", command + ["--hold-report", f"t:func:{empty}"],
           ["fast hold t func"], "FAIL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def", help="placed and stitched DEF used as the good input")
    parser.add_argument("--settings", default="flow/terrace_dft/setup.tcl")
    parser.add_argument("--work", default="build/checks/selftest")
    parser.add_argument("--only", choices=["floorplan", "spares", "tm2", "clock", "seeds", "correlation", "holds"])
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    for needed in arguments.placed_def, arguments.settings:
        if not os.path.exists(needed):
            print(f"{'missing ' + needed:<100} FAIL")
            print("selftest: 0 passed, 1 failed")
            return 1

    if arguments.only in (None, "floorplan"):
        floorplan_cases(arguments.placed_def, arguments.settings, arguments.work)
    if arguments.only in (None, "spares"):
        spare_cases(arguments.placed_def, arguments.settings, arguments.work)
    if arguments.only in (None, "tm2"):
        tm2_cases(arguments.placed_def, arguments.work)
    if arguments.only in (None, "clock"):
        clock_cases(arguments.work)
    if arguments.only in (None, "seeds"):
        seed_cases(arguments.work)
    if arguments.only in (None, "correlation"):
        correlation_cases(arguments.work)
    if arguments.only in (None, "holds"):
        hold_cases(arguments.work)

    failed = outcomes.count(False)
    print(f"selftest: {len(outcomes) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
