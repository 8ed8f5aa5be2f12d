#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import BANK, WEIGHT, ParseError, Def, buffer_sense, kit_files, read_lefs, read_liberty, \
    read_settings, turn_box

EDGE = 0.01
SCAN_CHAINS = 16
CHAIN_RATIO = 1.05
NORTH_PORTS = ("clk", "reg_clk", "rst_n", "reg_rst_n", "s_axi_*")
WEST_PORTS = ("sync_in_*", "sync_out_*", "scan_*", "test_mode")
CARRIER_EDGE = "east"
CARRIER_ORDER = ("carrier_valid", "carrier_ready", "carrier_i", "carrier_q", "carrier_csi", "carrier_last")
UPRIGHT = ("W", "E", "FW", "FE")
SPARE = "spare_"
DECAP = "sg13g2_decap_"
LIMITS = ("outline_width", "outline_height", "notch_x", "notch_y", "outline_frozen", "max_die_area",
          "aspect_min", "aspect_max", "notch_share_min", "notch_share_max", "notch_keepout", "macro_spacing",
          "macro_halo", "edge_margin_max", "pair_channel_min", "centre_offset_max", "start_utilization_min",
          "start_utilization_max", "region_utilization_max", "previous_width", "previous_height",
          "previous_notch_x", "previous_notch_y")

results = []
open_items = []
PENDING = "signoff/pending"


# a failure whose key (floorplan_ and the rule in words joined by _) stands in the pending list is open,
# printed as a failure but not counted in the exit status
def pending_keys():
    keys = set()
    if os.path.exists(PENDING):
        with open(PENDING) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def report(rule, figure, passed):
    key = "floorplan_" + "_".join(re.findall(r"[a-z0-9]+", rule.lower()))
    if not passed and key in pending_keys():
        open_items.append(key)
        print(f"{rule:<34} {figure:<70} FAIL (open: {key})")
        return
    results.append(passed)
    print(f"{rule:<34} {figure:<70} {'PASS' if passed else 'FAIL'}")


def overlap(first, second):
    x0 = max(first[0], second[0])
    y0 = max(first[1], second[1])
    x1 = min(first[2], second[2])
    y1 = min(first[3], second[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return (x0, y0, x1, y1)


def area(box):
    return 0.0 if box is None else (box[2] - box[0]) * (box[3] - box[1])


def covered_area(region, boxes):
    pieces = [piece for piece in (overlap(region, box) for box in boxes) if piece]
    if not pieces:
        return 0.0
    xs = sorted({value for piece in pieces for value in (piece[0], piece[2])})
    ys = sorted({value for piece in pieces for value in (piece[1], piece[3])})
    covered = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for x0, y0, x1, y1 in pieces:
        covered[xs.index(x0):xs.index(x1), ys.index(y0):ys.index(y1)] = True
    widths = numpy.diff(xs)
    heights = numpy.diff(ys)
    return float(widths @ covered @ heights)


def bounding_box(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# the top of the lower west region is the boundary between the west arm and the radix band
def arm_boundary(settings_path):
    if not os.path.exists(settings_path):
        return None, f"{settings_path} not found"
    with open(settings_path) as handle:
        match = re.search(r"^\s*set\s+lower_west\s+\{([^}]*)\}", handle.read(), re.M)
    values = match.group(1).split() if match else []
    try:
        if len(values) == 4:
            return float(values[3]), None
    except ValueError:
        pass
    return None, f"no lower_west {{x0 y0 x1 y1}} in {settings_path}"


# outline

def outline_of(layout):
    points = layout.die
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    corners = {(box[0], box[1]), (box[0], box[3]), (box[2], box[3]), (box[2], box[1])}
    missing = corners - set(points)
    manhattan = all(a[0] == b[0] or a[1] == b[1] for a, b in zip(points, points[1:] + points[:1]))
    if len(points) != 6 or not manhattan or missing != {(box[2], box[1])}:
        return box, None
    notch_x = max((x for x, y in points if y == box[1] and x < box[2]), default=box[0])
    notch_y = min((y for x, y in points if x == box[2] and y > box[1]), default=box[3])
    if (notch_x, notch_y) not in points or not box[0] < notch_x < box[2] or not box[1] < notch_y < box[3]:
        return box, None
    return box, (notch_x, box[1], box[2], notch_y)


# inner and outer as (width, height, notch x, notch y), the notch's top measured from the north edge
def within(inner, outer):
    return (inner[0] <= outer[0] + EDGE and inner[1] <= outer[1] + EDGE and inner[2] <= outer[2] + EDGE
            and inner[1] - inner[3] <= outer[1] - outer[3] + EDGE)


def check_outline(layout, outline):
    box, notch = outline_of(layout)
    report("outline shape", f"{len(layout.die)} vertices, " + ("notch at the south-east corner" if notch else
                                                               "not a box with its south-east corner notched"),
           notch is not None)
    if notch is None:
        return box, None

    width = box[2] - box[0]
    height = box[3] - box[1]
    ratio = width / height
    report("outline aspect ratio", f"{ratio:.3f} ({width:.1f} x {height:.1f} um), "
                                   f"{outline['aspect_min']:g} to {outline['aspect_max']:g}",
           outline["aspect_min"] <= ratio <= outline["aspect_max"])
    share = area(notch) / area(box)
    report("notch share of the box", f"{share:.3f} ({notch[2] - notch[0]:.1f} x {notch[3] - notch[1]:.1f} um), "
                                     f"{outline['notch_share_min']:g} to {outline['notch_share_max']:g}",
           outline["notch_share_min"] <= share <= outline["notch_share_max"])
    report("die area", f"{area(box):,.0f} um2, at most {outline['max_die_area']:,.0f}",
           area(box) <= outline["max_die_area"])

    # Outlines are compared aligned at their north and west edges, where the chip top holds the block,
    # so that a lower notch edge counts as reaching into the notch even when the box is smaller.
    shape = (width, height, notch[0] - box[0], notch[3] - box[1])
    recorded = tuple(outline[name] for name in ("outline_width", "outline_height", "notch_x", "notch_y"))
    previous = tuple(outline[name] for name in ("previous_width", "previous_height", "previous_notch_x",
                                                "previous_notch_y"))
    kind = "frozen" if outline["outline_frozen"] else "recorded"
    report(f"outline within {kind} outline",
           f"box {width:.0f} x {height:.0f}, notch from ({shape[2]:.0f}, {shape[3]:.0f}); {kind} "
           f"{recorded[0]:.0f} x {recorded[1]:.0f}, ({recorded[2]:.0f}, {recorded[3]:.0f}), inside it "
           f"{'yes' if within(shape, recorded) else 'no'}; release 2.0 {previous[0]:.0f} x {previous[1]:.0f}, "
           f"({previous[2]:.0f}, {previous[3]:.0f}), layout inside it {'yes' if within(shape, previous) else 'no'}, "
           f"{kind} inside it {'yes' if within(recorded, previous) else 'no'}; aligned north-west",
           within(shape, recorded) and within(shape, previous) and within(recorded, previous))
    return box, notch


# macros

def pin_edge(master):
    counts = defaultdict(int)
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin.rects:
            if y0 <= EDGE:
                counts["south"] += 1
            elif y1 >= master.height - EDGE:
                counts["north"] += 1
            elif x0 <= EDGE:
                counts["west"] += 1
            elif x1 >= master.width - EDGE:
                counts["east"] += 1
    if not counts:
        return None
    edge = max(counts, key=counts.get)
    return edge if counts[edge] >= 0.9 * sum(counts.values()) else None


DIRECTIONS = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}


def placed_edge(edge, orientation):
    x, y = DIRECTIONS[edge]
    box = turn_box((0, 0, x, y), orientation)
    vector = (box[0] + box[2], box[1] + box[3])
    for name, direction in DIRECTIONS.items():
        if direction == vector:
            return name
    return None


def check_banks(outline, box, banks, edges):
    turned = sorted(name for name, (component, _) in banks.items() if component.orientation not in UPRIGHT)
    report("bank orientation", f"{len(banks) - len(turned)} of {len(banks)} upright" +
           (f" ({turned[0]} is {banks[turned[0]][0].orientation})" if turned else ""), bool(banks) and not turned)

    order = sorted(banks, key=lambda name: banks[name][1][0])
    if len(order) != 8:
        for rule in "bank pairs", "pair channels":
            report(rule, f"{len(order)} banks, four pairs need 8", False)
    else:
        pairs = [(order[index], order[index + 1]) for index in range(0, 8, 2)]
        faults = []
        for number, (west, east) in enumerate(pairs, 1):
            west_box = banks[west][1]
            east_box = banks[east][1]
            if edges[west] != "east" or edges[east] != "west":
                faults.append(f"pair {number} has its pins facing {edges[west]} and {edges[east]}")
            if abs(west_box[1] - east_box[1]) > EDGE:
                faults.append(f"pair {number} stands at y {west_box[1]:.2f} and {east_box[1]:.2f}")
        margins = [box[3] - banks[name][1][3] for name in order]
        if max(margins) > outline["edge_margin_max"] + EDGE:
            low = order[margins.index(max(margins))]
            faults.append(f"{low} is {max(margins):.1f} um under the north edge, at most "
                          f"{outline['edge_margin_max']:.0f}")
        report("bank pairs", faults[0] if faults else
               f"4 facing pairs, {min(margins):.1f} to {max(margins):.1f} um under the north edge", not faults)

        channels = [banks[east][1][0] - banks[west][1][2] for west, east in pairs]
        backs = [banks[pairs[index + 1][0]][1][0] - banks[pairs[index][1]][1][2] for index in (0, 2)]
        pin_gap = banks[order[4]][1][0] - banks[order[3]][1][2]
        report("pair channels", ", ".join(f"{width:.1f}" for width in channels) +
               f" um, at least {outline['pair_channel_min']:.0f}; backs " +
               " and ".join(f"{width:.1f}" for width in backs) + f", pin gap {pin_gap:.1f}",
               min(channels) >= outline["pair_channel_min"] - EDGE)

    if not banks:
        report("bank block centred", "no banks", False)
        return order, None
    block = bounding_box([macro_box for _, macro_box in banks.values()])
    offset = (block[0] + block[2]) / 2 - (box[0] + box[2]) / 2
    report("bank block centred", f"x {block[0]:.1f} to {block[2]:.1f}, {offset:+.1f} um from the die's centre, "
                                 f"at most {outline['centre_offset_max']:.0f}",
           abs(offset) <= outline["centre_offset_max"] + EDGE)
    return order, block


def check_macros(layout, lef, outline, box, notch):
    macros = {}
    for component in layout.components.values():
        master = lef.masters.get(component.master)
        if master and master.kind.startswith("BLOCK"):
            macros[component.name] = (component, layout.component_box(component, lef))
    banks = {name: item for name, item in macros.items() if item[0].master == BANK}
    weights = {name: item for name, item in macros.items() if item[0].master == WEIGHT}
    others = len(macros) - len(banks) - len(weights)
    report("macro count", f"{len(banks)} banks, {len(weights)} weight memories, {others} other",
           len(banks) == 8 and len(weights) == 4 and others == 0)
    placed = all(item[0].status in ("PLACED", "FIXED") for item in macros.values())
    if not placed:
        report("macro placement", "some macros are unplaced", False)
        return None

    edges = {}
    for name, (component, _) in macros.items():
        edge = pin_edge(lef.masters[component.master])
        edges[name] = placed_edge(edge, component.orientation) if edge else None
    unknown = [name for name, edge in edges.items() if edge is None]
    if unknown:
        report("macro pin edges", f"no single pin edge found in the LEF of {unknown[0]}", False)

    order, _ = check_banks(outline, box, banks, edges)

    columns = defaultdict(list)
    for name, (_, macro_box) in weights.items():
        columns[round(macro_box[0], 1)].append(name)
    column_ok = len(columns) == 1 and len(weights) == 4
    report("weight column", f"{len(columns)} column(s) of {[len(names) for names in columns.values()]}", column_ok)
    if column_ok:
        back_line = notch[0] - outline["notch_keepout"]
        stack = sorted(weights, key=lambda name: weights[name][1][1])
        faults = []
        for lower, upper in (stack[0], stack[1]), (stack[2], stack[3]):
            if edges[lower] != "north" or edges[upper] != "south":
                faults.append(f"{lower} {edges[lower]} / {upper} {edges[upper]}")
                continue
            low_box = weights[lower][1]
            up_box = weights[upper][1]
            channel = (0.0, low_box[3], low_box[0], up_box[1])
            blocked = [name for name, (_, macro_box) in macros.items() if overlap(channel, macro_box)]
            if blocked:
                faults.append(f"channel above {lower} blocked to the west by {blocked[0]}")
            for name in lower, upper:
                if abs(weights[name][1][2] - back_line) > 1.0:
                    faults.append(f"{name} ends at x {weights[name][1][2]:.1f}, off the keep-out at {back_line:.1f}")
        report("weight pairs", faults[0] if faults else
               f"two facing pairs, channels open to the west, backs on the keep-out at x {back_line:.1f}",
               not faults)
    else:
        report("weight pairs", "no single column of four", False)

    worst = None
    for first in sorted(macros):
        for second in sorted(macros):
            if first < second:
                distance = gap(macros[first][1], macros[second][1])
                if worst is None or distance < worst[0]:
                    worst = (distance, first, second)
    if worst:
        report("macro spacing", f"{worst[0]:.2f} um ({worst[1]}, {worst[2]}), at least {outline['macro_spacing']:.0f}",
               worst[0] >= outline["macro_spacing"] - EDGE)

    outside = [name for name, (_, macro_box) in macros.items()
               if macro_box[0] < box[0] - EDGE or macro_box[1] < box[1] - EDGE or macro_box[2] > box[2] + EDGE
               or macro_box[3] > box[3] + EDGE or overlap(macro_box, notch)]
    report("macros inside the core", f"{len(outside)} outside" + (f" ({outside[0]})" if outside else ""),
           not outside)
    block, column_west = macro_frame(layout, lef)
    return {"macros": macros, "banks": banks, "order": order, "block": block, "column_west": column_west}


# utilization

def standard_cell(master):
    return master is not None and master.kind.split()[:1] == ["CORE"] and \
        master.kind not in ("CORE SPACER", "CORE WELLTAP")


# decoupling cells are spacers in the LEF, but they take area that the plain fillers would leave free
def decap(master):
    return master is not None and master.name.startswith(DECAP)


def utilized(master):
    return standard_cell(master) or decap(master)


def spare(name):
    return name.startswith(SPARE)


# the notch, the macros with their halo and the keep-out strips along the notch's west and north edges
def blocked_boxes(outline, notch, macro_boxes):
    halo = outline["macro_halo"]
    keepout = outline["notch_keepout"]
    strips = [(notch[0] - keepout, notch[1], notch[0], notch[3] + keepout),
              (notch[0] - keepout, notch[3], notch[2], notch[3] + keepout)]
    return [notch] + strips + [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macro_boxes]


def free_area(region, box, blocked):
    inside = overlap(region, box)
    return 0.0 if inside is None else area(inside) - covered_area(inside, blocked)


# The regions as {label: (box, box taken out of it, fault)}. The radix band is the box north of the
# arm boundary less the bank block, and the weight column starts at the column's halo.
def utilization_regions(outline, box, notch, block, column_west, boundary, boundary_fault):
    regions = {"bank block": (block, None, None if block else "no banks")}
    if boundary is None:
        for label in "radix band", "lower west", "weight column":
            regions[label] = (None, None, boundary_fault)
        return regions
    north = (box[0], boundary, box[2], box[3])
    regions["radix band"] = (north, overlap(north, block) if block else None, None)
    if column_west is None:
        for label in "lower west", "weight column":
            regions[label] = (None, None, "weight column not found")
    else:
        split = column_west - outline["macro_halo"]
        regions["lower west"] = ((box[0], box[1], split, boundary), None, None)
        regions["weight column"] = ((split, box[1], notch[0], boundary), None, None)
    return regions


# the bank block and the weight column's west edge, as the macro rules find them, without their reports
def macro_frame(layout, lef):
    banks = []
    weights = []
    for component in layout.components.values():
        if component.status == "UNPLACED" or component.master not in (BANK, WEIGHT):
            continue
        (banks if component.master == BANK else weights).append(layout.component_box(component, lef))
    block = bounding_box(banks) if banks else None
    column = len(weights) == 4 and len({round(weight[0], 1) for weight in weights}) == 1
    return block, min(weight[0] for weight in weights) if column else None


def check_utilization(layout, lef, outline, box, notch, placement, boundary, boundary_fault):
    cells = []
    kinds = []
    unplaced = 0
    for component in layout.components.values():
        master = lef.masters.get(component.master)
        if not utilized(master):
            continue
        if component.status == "UNPLACED":
            unplaced += 1
            continue
        cells.append(layout.component_box(component, lef))
        kinds.append((spare(component.name), decap(master)))
    report("placed standard cells", f"{len(cells)} placed, {unplaced} unplaced", unplaced == 0 and len(cells) > 0)
    if not cells or placement is None:
        return

    blocked = blocked_boxes(outline, notch, [macro_box for _, macro_box in placement["macros"].values()])
    boxes = numpy.array(cells)
    spares, decaps = numpy.array(kinds, dtype=bool).T

    def measure(region, cut=None):
        clipped_x = numpy.clip(numpy.minimum(boxes[:, 2], region[2]) - numpy.maximum(boxes[:, 0], region[0]), 0, None)
        clipped_y = numpy.clip(numpy.minimum(boxes[:, 3], region[3]) - numpy.maximum(boxes[:, 1], region[1]), 0, None)
        inside = clipped_x * clipped_y
        figures = numpy.array([numpy.sum(inside), free_area(region, box, blocked),
                               numpy.count_nonzero(spares & (inside > 0)), numpy.count_nonzero(decaps & (inside > 0))])
        return figures - measure(cut) if cut else figures

    regions = {"core": (box, None, None)}
    regions.update(utilization_regions(outline, box, notch, placement["block"], placement["column_west"],
                                       boundary, boundary_fault))
    limit = outline["region_utilization_max"]
    for label, (region, cut, fault) in regions.items():
        figures = None if fault else measure(region, cut)
        if figures is None or figures[1] <= 0:
            report(f"utilization, {label}", fault or "no free area", False)
            continue
        cell_area, free, spare_count, decap_count = figures
        percent = 100.0 * cell_area / free
        report(f"utilization, {label}", f"{percent:.1f}% ({cell_area / 1e6:.3f} of {free / 1e6:.3f} mm2, "
                                        f"{spare_count:.0f} spare and {decap_count:.0f} decap cells), "
                                        f"at most {limit:.0f}%", percent <= limit)


# The floorplan-stage DEF holds the whole netlist unplaced and no placement buffers, so its cell area
# over the core's free area is the utilization that placement starts from. The spare cells are made
# after global placement, so their area is taken from the placed DEF.
def check_start(path, lef, outline, placed):
    rule = "starting utilization"
    if not path:
        report(rule, "no floorplan DEF given", False)
        return
    if placed is None:
        report(rule, "no placed DEF to take the spare cells from", False)
        return
    try:
        start = Def(path)
    except (ParseError, OSError) as error:
        report(rule, str(error), False)
        return
    box, notch = outline_of(start)
    unknown = sorted({component.master for component in start.components.values()
                      if component.master not in lef.masters})
    macros = [component for component in start.components.values()
              if lef.masters.get(component.master) and lef.masters[component.master].kind.startswith("BLOCK")]
    unplaced = [component.name for component in macros if component.status == "UNPLACED"]
    fault = (f"{len(start.problems)} unparsed statements in {path}" if start.problems else
             f"outline of {path} not understood" if notch is None else
             f"{len(unknown)} masters not in the LEF files ({unknown[0]})" if unknown else
             f"{len(macros)} macros in {path}, 12 expected" if len(macros) != 12 else
             f"{unplaced[0]} is unplaced in {path}" if unplaced else None)
    if fault:
        report(rule, fault, False)
        return

    cells = [lef.masters[component.master] for component in start.components.values()
             if utilized(lef.masters[component.master]) and not spare(component.name)]
    decaps = sum(1 for master in cells if decap(master))
    spares = [lef.masters.get(component.master) for component in placed.components.values()
              if spare(component.name)]
    if None in spares:
        report(rule, f"a spare cell of {placed.path} has a master in no LEF file", False)
        return
    cell_area = sum(master.width * master.height for master in cells + spares)
    blocked = blocked_boxes(outline, notch, [start.component_box(component, lef) for component in macros])
    free = free_area(box, box, blocked)
    percent = 100.0 * cell_area / free
    low = outline["start_utilization_min"]
    high = outline["start_utilization_max"]
    report(rule, f"{percent:.1f}% ({len(cells)} cells, {decaps} of them decap, and {len(spares)} spare cells from "
                 f"{os.path.basename(placed.path)}, {cell_area / 1e6:.3f} of {free / 1e6:.3f} mm2), "
                 f"{low:.0f} to {high:.0f}%", low <= percent <= high)


# keep-out and pins

def signal_ports(layout):
    return {name: port for name, port in layout.ports.items() if port.use not in ("POWER", "GROUND")}


def check_keepout(layout, lef, outline, box, notch):
    keepout = outline["notch_keepout"]
    zone = (notch[0] - keepout, notch[1] - keepout, notch[2] + keepout, notch[3] + keepout)
    inside = []
    for component in layout.components.values():
        master = lef.masters.get(component.master)
        if master is None or master.kind.startswith("BLOCK") or component.status == "UNPLACED":
            continue
        if overlap(layout.component_box(component, lef), zone):
            inside.append(component.name)
    report("cells near the notch", f"{len(inside)} within {keepout:.0f} um" + (f" ({inside[0]})" if inside else ""),
           not inside)

    for label, supply in ("signal pins near the notch", False), ("supply pins near the notch", True):
        near = [name for name, port in layout.ports.items()
                if (port.use in ("POWER", "GROUND")) == supply
                and any(overlap(shape, zone) for _, shape in port.shapes)]
        report(label, f"{len(near)} within {keepout:.0f} um" + (f" ({near[0]})" if near else ""), not near)

    on_edge = []
    for name, port in layout.ports.items():
        for _, (x0, y0, x1, y1) in port.shapes:
            on_west = abs(x1 - notch[0]) <= EDGE and y0 < notch[3]
            on_north = abs(y0 - notch[3]) <= EDGE and x1 > notch[0]
            if on_west or on_north:
                on_edge.append(name)
                break
    report("pins on the notch edges", f"{len(on_edge)}" + (f" ({on_edge[0]})" if on_edge else ""), not on_edge)


def edge_of(shape, box):
    x0, y0, x1, y1 = shape
    if abs(y1 - box[3]) <= EDGE:
        return "north"
    if abs(x0 - box[0]) <= EDGE:
        return "west"
    if abs(x1 - box[2]) <= EDGE:
        return "east"
    if abs(y0 - box[1]) <= EDGE:
        return "south"
    return None


def check_pins(layout, outline, box, notch, placement, boundary, boundary_fault):
    ports = signal_ports(layout)
    unplaced = sorted(name for name, port in ports.items() if not port.shapes)
    report("pins placed", f"{len(ports) - len(unplaced)} of {len(ports)}" +
           (f" ({unplaced[0]} has no shape)" if unplaced else ""), not unplaced and bool(ports))

    def shape(name):
        return ports[name].shapes[0][1]

    placed = {name for name in ports if ports[name].shapes}
    north = sorted(name for name in placed if matches(name, NORTH_PORTS))
    west = sorted(name for name in placed if matches(name, WEST_PORTS))
    carrier = sorted(name for name in placed if name.startswith("carrier_"))
    others = sorted(placed - set(north) - set(west) - set(carrier))
    report("pins without a side rule", f"{len(others)}" + (f" ({others[0]})" if others else ""), not others)

    # north pins between the middle pairs
    order = placement["order"] if placement else []
    if len(order) == 8:
        banks = placement["banks"]
        gap_low = banks[order[3]][1][2]
        gap_high = banks[order[4]][1][0]
        centre = (box[0] + box[2]) / 2
        wrong = [name for name in north if edge_of(shape(name), box) != "north"
                 or shape(name)[0] < gap_low - EDGE or shape(name)[2] > gap_high + EDGE]
        offset = sum((shape(name)[0] + shape(name)[2]) / 2 for name in north) / len(north) - centre if north else 0.0
        tolerance = outline["centre_offset_max"]
        report("north pins in the centre gap",
               f"{len(north)} pins, {len(wrong)} outside x {gap_low:.1f}-{gap_high:.1f}, mean {offset:+.1f} um "
               f"from the centre, at most {tolerance:.0f}" + (f" ({wrong[0]})" if wrong else ""),
               bool(north) and not wrong and abs(offset) <= tolerance + EDGE)
    else:
        report("north pins in the centre gap", "the eight banks were not found", False)

    if boundary is None:
        report("west pins in the west arm", boundary_fault, False)
    else:
        wrong = [name for name in west if edge_of(shape(name), box) != "west" or shape(name)[3] > boundary + EDGE]
        report("west pins in the west arm", f"{len(west)} pins, {len(wrong)} not on the west edge below y "
                                            f"{boundary:.1f}" + (f" ({wrong[0]})" if wrong else ""),
               bool(west) and not wrong)

    # the late change moves the carrier pins to the south edge of the west arm
    keepout = outline["notch_keepout"]
    if CARRIER_EDGE == "south":
        limit = notch[0] - keepout
        wrong = [name for name in carrier if edge_of(shape(name), box) != "south" or shape(name)[0] > limit + EDGE]
        report("carrier pins south on the west arm", f"{len(carrier)} pins, {len(wrong)} not on the south edge "
                                                     f"west of x {limit:.1f}" + (f" ({wrong[0]})" if wrong else ""),
               len(carrier) == 43 and not wrong)
        along = sorted(carrier, key=lambda name: shape(name)[0])
    else:
        limit = notch[3] + keepout
        wrong = [name for name in carrier if edge_of(shape(name), box) != "east" or shape(name)[1] < limit - EDGE]
        report("carrier pins east above the notch", f"{len(carrier)} pins, {len(wrong)} not on the east edge "
                                                    f"above y {limit:.1f}" + (f" ({wrong[0]})" if wrong else ""),
               len(carrier) == 43 and not wrong)
        along = sorted(carrier, key=lambda name: shape(name)[1])
    groups = []
    bits = defaultdict(list)
    for name in along:
        bus, bit = bus_of(name)
        if not groups or groups[-1] != bus:
            groups.append(bus)
        if bit is not None:
            bits[bus].append(bit)
    in_order = all(values in (sorted(values), sorted(values, reverse=True)) for values in bits.values())
    directions = {values[1] > values[0] for values in bits.values() if len(values) > 1}
    ordered = tuple(groups) in (CARRIER_ORDER, CARRIER_ORDER[::-1]) and in_order and len(directions) == 1
    report("carrier pin order", " ".join(groups) if groups else "no carrier pins", ordered)


# routing layers

def check_routing(layout, lef, settings_path):
    setting = None
    if os.path.exists(settings_path):
        with open(settings_path) as handle:
            text = handle.read()
        match = re.search(r"^\s*set\s+signal_layers\s+\S+-(\S+)\s*$", text, re.M) or \
            re.search(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
        setting = match.group(1) if match else None
    report("maximum routing layer setting", f"{setting or 'not found'} in {settings_path}", setting == "TopMetal1")

    routed = [net for net in layout.nets.values() if net.layers]
    if not routed:
        return
    layers = lef.routing_layers()
    top = layers.index("TopMetal1")
    above = set(layers[top + 1:])
    offenders = []
    for net in routed:
        used = set(net.layers)
        for via in net.vias:
            if via in layout.vias:
                used.update(layout.vias[via]["layers"])
            elif via in lef.vias:
                used.update(layer for layer, _ in lef.vias[via])
        if used & above:
            offenders.append(net.name)
    report("signal wires above TopMetal1", f"{len(offenders)} of {len(routed)} routed nets" +
           (f" ({offenders[0]})" if offenders else ""), not offenders)


# scan

class Netlist:
    def __init__(self, layout, lef, cells):
        self.layout = layout
        self.lef = lef
        self.cells = cells
        self.net_of = {}
        for net in layout.nets.values():
            for inst, pin in net.connections:
                self.net_of[(inst, pin)] = net.name
        self.root_cache = {}

    def kind(self, inst):
        return self.cells.get(self.layout.components[inst].master)

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.layout.ports.get(pin)
            return "OUTPUT" if port and port.direction == "INPUT" else "INPUT"
        master = self.lef.masters.get(self.layout.components[inst].master)
        return master.pins[pin].direction if master and pin in master.pins else ""

    def driver(self, net_name):
        net = self.layout.nets.get(net_name)
        if net is None:
            return None
        for inst, pin in net.connections:
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net_name):
        net = self.layout.nets.get(net_name)
        return [] if net is None else [(inst, pin) for inst, pin in net.connections
                                       if self.direction(inst, pin) != "OUTPUT"]

    def through_buffers(self, net_name):
        found = []
        seen = set()
        pending = [net_name]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                kind = self.kind(inst)
                if kind and kind.flop and pin == "SCD":
                    found.append((inst, pin))
                elif kind and kind.latch and pin == "D":
                    found.append((inst, pin))
                elif buffer_sense(kind):
                    output = self.net_of.get((inst, kind.outputs[0]))
                    if output:
                        pending.append(output)
        return found

    def constant(self, net_name, depth=0):
        source = self.driver(net_name)
        if source is None or source[0] == "PIN" or depth > 20:
            return None
        kind = self.kind(source[0])
        if kind is None:
            return None
        if not kind.inputs and kind.functions.get(source[1]) in ("0", "1"):
            return int(kind.functions[source[1]])
        sense = buffer_sense(kind)
        if sense:
            value = self.constant(self.net_of.get((source[0], kind.inputs[0])), depth + 1)
            return None if value is None else (value if sense > 0 else 1 - value)
        return None

    def clock_root(self, net_name):
        trail = []
        root = None
        while net_name is not None:
            if net_name in self.root_cache:
                root = self.root_cache[net_name]
                break
            trail.append(net_name)
            source = self.driver(net_name)
            if source is None:
                break
            inst, _ = source
            if inst == "PIN":
                root = source[1]
                break
            kind = self.kind(inst)
            if kind and kind.clock_gate:
                clock_pins = [pin for pin in kind.inputs if pin in ("CLK", "CK", "GCLK_IN")]
                net_name = self.net_of.get((inst, clock_pins[0])) if clock_pins else None
            elif buffer_sense(kind):
                net_name = self.net_of.get((inst, kind.inputs[0]))
            else:
                break
            if len(trail) > 200:
                break
        for name in trail:
            self.root_cache[name] = root
        return root


def check_scan(layout, lef, cells, before_stitching):
    netlist = Netlist(layout, lef, cells)
    flops = {name for name, component in layout.components.items()
             if component.master in cells and cells[component.master].flop}
    scan_ins = sorted((name for name in layout.ports if re.fullmatch(r"scan_in\[\d+\]", name)), key=lambda n: bus_of(n)[1])
    stitched = any(item[1] == "SCD" for name in scan_ins for item in netlist.through_buffers(layout.ports[name].net))
    if not stitched:
        if before_stitching:
            print(f"{'scan':<34} {'not stitched yet, waived before stitching':<70} WAIVED")
        else:
            report("scan", "not stitched yet", False)
        return

    chains = []
    problems = []
    for port in scan_ins:
        index = bus_of(port)[1]
        chain = []
        net_name = layout.ports[port].net
        visited = set()
        while True:
            following = netlist.through_buffers(net_name)
            if len(following) != 1:
                problems.append(f"chain {index} " + ("breaks" if not following else "branches") +
                                f" after {chain[-1] if chain else port}")
                break
            inst, pin = following[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if inst in visited:
                problems.append(f"chain {index} loops at {inst}")
                break
            visited.add(inst)
            chain.append(inst)
            net_name = netlist.net_of.get((inst, "Q"))
            if net_name is None:
                problems.append(f"chain {index}: {inst} has no Q net")
                break
        chains.append(chain)
    report("scan chains traced", f"{len(chains)} from scan_in to scan_out" +
           (f"; {len(problems)} faults ({problems[0]})" if problems else ""),
           len(chains) == SCAN_CHAINS and not problems)

    lengths = [sum(1 for inst in chain if inst in flops) for chain in chains]
    if lengths and min(lengths) > 0:
        ratio = max(lengths) / min(lengths)
        report("scan chain balance", f"{min(lengths)} to {max(lengths)} flops, ratio {ratio:.3f}, "
                                     f"at most {CHAIN_RATIO}", ratio <= CHAIN_RATIO)
    else:
        report("scan chain balance", "an empty chain", False)

    on_chain = {inst for chain in chains for inst in chain}
    off = sorted(flops - on_chain)
    report("flops on a chain", f"{len(flops) - len(off)} of {len(flops)}" + (f" ({off[0]} is not)" if off else ""),
           not off)

    ending = []
    for chain in chains:
        last = next((inst for inst in reversed(chain) if inst in flops), None)
        if last is None:
            continue
        constant_one = netlist.constant(netlist.net_of.get((last, "D"))) == 1
        named = re.search(r"reset.*/(first_stage|stage1)\b", last) is not None
        if constant_one or named:
            ending.append(last)
    report("chain ends", f"{len(ending)} chains end on a reset synchronizer's first stage" +
           (f" ({ending[0]})" if ending else ""), not ending)

    crossings = 0
    missing = []
    unknown = set()
    for chain in chains:
        previous = None
        latch_between = False
        for inst in chain:
            if inst not in flops:
                latch_between = True
                continue
            root = netlist.clock_root(netlist.net_of.get((inst, "CLK")))
            if root is None:
                unknown.add(inst)
            if previous is not None and root != previous:
                crossings += 1
                if not latch_between:
                    missing.append(inst)
            previous = root
            latch_between = False
    report("lockup latches", f"{crossings} clock changes, {len(missing)} without a latch, "
                             f"{len(unknown)} flops with no clock port" + (f" ({missing[0]})" if missing else ""),
           not missing and not unknown)


def main():
    global CARRIER_EDGE, PENDING
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--outline", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "outline.tcl"))
    parser.add_argument("--settings", default="flow/terrace_dft/setup.tcl")
    parser.add_argument("--start-def", help="floorplan-stage DEF for the starting utilization")
    parser.add_argument("--placed-def", help="placement-stage DEF whose cells the region utilization counts; "
                                             "the checked DEF when not given")
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--before-stitching", action="store_true")
    parser.add_argument("--carrier-edge", choices=("east", "south"), default="east")
    arguments = parser.parse_args()
    CARRIER_EDGE = arguments.carrier_edge
    PENDING = arguments.pending

    try:
        outline = read_settings(arguments.outline)
        lefs, liberty = kit_files()
        lef = read_lefs(lefs)
        cells = read_liberty(liberty)
        layout = Def(arguments.def_file)
    except (ParseError, OSError, KeyError, ValueError) as error:
        report("input", str(error), False)
        print("floorplan: 0 passed, 1 failed")
        return 1

    missing = [name for name in LIMITS if not isinstance(outline.get(name), float)]
    if missing:
        report("input", f"{arguments.outline} sets no number for {', '.join(missing)}", False)
        print("floorplan: 0 passed, 1 failed")
        return 1

    report("input", f"{arguments.def_file}, {len(layout.components)} components, {len(layout.ports)} pins, "
                    f"{len(layout.problems)} unparsed" + (f" ({layout.problems[0]})" if layout.problems else ""),
           not layout.problems)
    unknown = sorted({component.master for component in layout.components.values()
                      if component.master not in lef.masters})
    if unknown:
        report("masters", f"{len(unknown)} not in the LEF files ({unknown[0]})", False)

    boundary, boundary_fault = arm_boundary(arguments.settings)
    box, notch = check_outline(layout, outline)
    # the regions are held to their limit after placement, before the clock tree and hold repair
    placed = layout
    if arguments.placed_def and os.path.abspath(arguments.placed_def) != os.path.abspath(arguments.def_file):
        try:
            placed = Def(arguments.placed_def)
        except (ParseError, OSError) as error:
            report("placed input", str(error), False)
            placed = None
        if placed is not None:
            report("placed input", f"{arguments.placed_def}, {len(placed.components)} components, "
                                   f"{len(placed.problems)} unparsed", not placed.problems)
    if notch is None:
        report("floorplan rules", "outline not understood, the remaining rules are not run", False)
    else:
        placement = check_macros(layout, lef, outline, box, notch)
        if placed is not None:
            check_utilization(placed, lef, outline, box, notch, placement, boundary, boundary_fault)
        check_keepout(layout, lef, outline, box, notch)
        check_pins(layout, outline, box, notch, placement, boundary, boundary_fault)
    check_start(arguments.start_def, lef, outline, placed)
    check_routing(layout, lef, arguments.settings)
    check_scan(layout, lef, cells, arguments.before_stitching)

    failed = results.count(False)
    if open_items:
        print(f"open: {', '.join(open_items)} ({PENDING})")
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
