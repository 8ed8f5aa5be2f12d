#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, Net, ParseError, buffer_sense, kit_files, read_lefs, read_liberty, read_settings, \
    tokens_of, unescape
from check_floorplan import arm_boundary, macro_frame, outline_of, spare, standard_cell, utilization_regions

CLUSTER = {
    "inv_0": "sg13g2_inv_2", "inv_1": "sg13g2_inv_2",
    "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1", "or2": "sg13g2_or2_1", "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1",
    "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "buf": "sg13g2_buf_4",
    "tie_0": "sg13g2_tielo", "tie_1": "sg13g2_tielo", "tie_2": "sg13g2_tielo", "tie_3": "sg13g2_tielo",
    "flop": "sg13g2_sdfrbpq_1",
}
FLOP = "flop"
NAME = re.compile(r"spare_(\d+)_(" + "|".join(CLUSTER) + ")")
REGIONS = ("bank_block", "radix_band", "lower_west", "weight_column")
TIE_LOADS = 7
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

results = []


def report(rule, figure, passed):
    results.append(passed)
    print(f"{rule:<34} {figure:<70} {'PASS' if passed else 'FAIL'}")


def finish():
    failed = results.count(False)
    print(f"spares: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def region_label(region):
    return region.replace("_", " ")


def first(items):
    return f" ({items[0]})" if items else ""


# Only the connections of each net are read. Skipping the routing takes the final DEF from about
# 13 s to 3 s.
class Connections(Def):
    def _nets(self, body):
        for statement in self._statements(body):
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            net = Net(unescape(tokens_of(head)[1]))
            net.connections = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]
            self.nets[net.name] = net


def spare_settings(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in "spare_clusters", "spare_reach":
        match = re.search(r"^\s*set\s+" + name + r"\s+\{([^}]*)\}", text, re.M)
        words = match.group(1).split() if match else []
        if not words or len(words) % 2 or sorted(words[0::2]) != sorted(REGIONS):
            raise ParseError(f"no {name} {{region value ...}} for the four regions in {path}")
        found[name] = {region: float(value) for region, value in zip(words[0::2], words[1::2])}
    return found["spare_clusters"], found["spare_reach"]


# the ports that a spare flop's clock and scan enable come from
def flop_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for pin, name in ("CLK", "spare_flop_clock"), ("SCE", "spare_flop_enable"):
        match = re.search(r"^\s*set\s+" + name + r"\s+(\S+)", text, re.M)
        if not match:
            raise ParseError(f"no {name} in {path}")
        ports[pin] = match.group(1)
    return ports


def inside(point, region, cut):
    x, y = point
    if not (region[0] <= x < region[2] and region[1] <= y < region[3]):
        return False
    return cut is None or not (cut[0] <= x < cut[2] and cut[1] <= y < cut[3])


def region_of(point, regions):
    for region in REGIONS:
        box, cut, _ = regions[region_label(region)]
        if box is not None and inside(point, box, cut):
            return region
    return None


class Wiring:
    def __init__(self, layout, lef, cells):
        self.layout = layout
        self.lef = lef
        self.cells = cells
        self.net_of = {}
        for net in layout.nets.values():
            for inst, pin in net.connections:
                self.net_of[(inst, pin)] = net
        self.sources = {}

    def sense(self, inst):
        component = self.layout.components.get(inst)
        return buffer_sense(self.cells.get(component.master)) if component else None

    # The first driver behind a net that is neither a buffer nor an inverter, with the parity of
    # the inverters on the way; None where a net has no driver.
    def source(self, net):
        if net.name in self.sources:
            return self.sources[net.name]
        passed = []
        inverted = False
        found = None
        while net is not None and net.name not in passed:
            passed.append(net.name)
            driver = self.driver(net)
            if driver is None:
                break
            sense = self.sense(driver[0]) if driver[0] != "PIN" else None
            if sense is None:
                found = driver
                break
            inverted ^= sense < 0
            kind = self.cells[self.layout.components[driver[0]].master]
            net = self.net_of.get((driver[0], kind.inputs[0]))
        result = (found, inverted)
        self.sources[passed[0]] = result
        return result

    # the pins that a net reaches through buffers and inverters
    def reached(self, net, leave_out=()):
        pins = []
        nets = [net]
        while nets:
            current = nets.pop()
            for inst, pin in current.connections:
                if (inst, pin) in leave_out or self.direction(inst, pin) == "OUTPUT":
                    continue
                sense = self.sense(inst) if inst != "PIN" else None
                if sense is None:
                    pins.append((inst, pin))
                    continue
                kind = self.cells[self.layout.components[inst].master]
                following = self.net_of.get((inst, kind.outputs[0]))
                if following is not None:
                    nets.append(following)
        return pins

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.layout.ports.get(pin)
            return "OUTPUT" if port and port.direction == "INPUT" else "INPUT"
        component = self.layout.components.get(inst)
        master = self.lef.masters.get(component.master) if component else None
        return master.pins[pin].direction if master and pin in master.pins else ""

    def driver(self, net):
        return next(((inst, pin) for inst, pin in net.connections if self.direction(inst, pin) == "OUTPUT"), None)

    def loads(self, net, inst, pin):
        return [item for item in net.connections if item != (inst, pin)]


# the scan input of the next flop of a chain, or a lockup latch where the chain changes clock
def scan_load(layout, cells, inst, pin):
    kind = cells.get(layout.components[inst].master) if inst in layout.components else None
    return kind is not None and ((kind.flop and pin == "SCD") or (kind.latch and pin == "D"))


def signal_pins(master, direction):
    return sorted(name for name, pin in master.pins.items()
                  if pin.direction == direction and pin.use not in ("POWER", "GROUND"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/terrace_dft/setup.tcl")
    parser.add_argument("--outline", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "outline.tcl"))
    parser.add_argument("--allow-used", action="store_true",
                        help="count spares whose output drives logic instead of failing them")
    arguments = parser.parse_args()
    began = time.time()

    try:
        outline = read_settings(arguments.outline)
        lefs, liberty = kit_files()
        lef = read_lefs(lefs)
        cells = read_liberty(liberty)
        layout = Connections(arguments.def_file)
        wanted, reach = spare_settings(arguments.settings)
        ports = flop_ports(arguments.settings)
        if not isinstance(outline.get("macro_halo"), float):
            raise ParseError(f"{arguments.outline} sets no number for macro_halo")
    except (ParseError, OSError, KeyError, ValueError) as error:
        report("input", str(error), False)
        return finish()

    report("input", f"{arguments.def_file}, {len(layout.components)} components, {len(layout.nets)} nets, "
                    f"{len(layout.problems)} unparsed" + first(layout.problems), not layout.problems)
    unknown = sorted({component.master for component in layout.components.values()
                      if component.master not in lef.masters})
    report("masters", f"{len(unknown)} not in the LEF files" + first(unknown), not unknown)

    names = sorted(name for name in layout.components if spare(name))
    if not names:
        report("spare cells", f"no spare_ instance in {arguments.def_file}", False)
        return finish()

    # clusters
    clusters = defaultdict(dict)
    faults = []
    for name in names:
        match = NAME.fullmatch(name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = layout.components[name]
        else:
            faults.append(f"{name} is not spare_<cluster>_<function>")
    for number in sorted(clusters):
        members = clusters[number]
        missing = [function for function in CLUSTER if function not in members]
        wrong = [f"spare_{number}_{function} is {component.master}" for function, component in members.items()
                 if component.master != CLUSTER[function]]
        if missing:
            faults.append(f"spare_{number} lacks {', '.join(missing)}")
        faults.extend(wrong)
    report("spare clusters complete", f"{len(clusters)} clusters of {len(CLUSTER)} cells, {len(faults)} faults" +
           first(faults), not faults)

    loose = [name for name in names if layout.components[name].status != "FIXED"]
    report("spare cells fixed", f"{len(names) - len(loose)} of {len(names)} FIXED" +
           (f" ({loose[0]} is {layout.components[loose[0]].status})" if loose else ""), not loose)

    # connections
    wiring = Wiring(layout, lef, cells)
    used = []
    loops = []
    open_outputs = 0
    for number in sorted(clusters):
        for function, component in sorted(clusters[number].items()):
            master = lef.masters.get(component.master)
            if master is None or function.startswith("tie_"):
                continue
            if function == FLOP:
                # Q holds its own D and feeds the chain, which functional mode does not observe
                net = wiring.net_of.get((component.name, "Q"))
                loads = wiring.reached(net, [(component.name, "Q"), (component.name, "D")]) if net else []
                data = wiring.net_of.get((component.name, "D"))
                if data is None or data is not net:
                    (used if arguments.allow_used else loops).append(
                        (component.name, f"D on {data.name}, not on its own Q" if data else "D open"))
                others = [item for item in loads if not scan_load(layout, cells, *item)]
                if others:
                    used.append((component.name, f"Q drives {others[0][0]} {others[0][1]}"))
                else:
                    open_outputs += 1
                continue
            for pin in signal_pins(master, "OUTPUT"):
                net = wiring.net_of.get((component.name, pin))
                if net is None or not wiring.loads(net, component.name, pin):
                    open_outputs += 1
                else:
                    used.append((component.name, f"{pin} drives {net.name}"))
    used_cells = {name for name, _ in used}

    tie_loads = []
    tied = 0
    untied = []
    for number in sorted(clusters):
        for function, component in sorted(clusters[number].items()):
            master = lef.masters.get(component.master)
            if master is None:
                continue
            if function.startswith("tie_"):
                for pin in signal_pins(master, "OUTPUT"):
                    net = wiring.net_of.get((component.name, pin))
                    loads = wiring.loads(net, component.name, pin) if net else []
                    tie_loads.append((len(loads), component.name, net.name if net else "no net"))
                    strangers = [inst for inst, _ in loads if NAME.fullmatch(inst) is None
                                 or int(NAME.fullmatch(inst).group(1)) != number]
                    if strangers:
                        used.append((component.name, f"{pin} drives {strangers[0]} on {net.name}"))
                        used_cells.add(component.name)
                continue
            if (component.name in used_cells and arguments.allow_used) or function == FLOP:
                continue
            for pin in signal_pins(master, "INPUT"):
                net = wiring.net_of.get((component.name, pin))
                source = wiring.driver(net) if net else None
                match = NAME.fullmatch(source[0]) if source else None
                if match and int(match.group(1)) == number and match.group(2).startswith("tie_"):
                    tied += 1
                else:
                    where = "open" if net is None else f"on {net.name}"
                    untied.append(f"{component.name} {pin} {where}")
    report("spare inputs tied", f"{tied + len(untied)} inputs, {len(untied)} not on a tie of their own cluster" +
           first(untied), not untied and tied > 0)

    most = max(tie_loads) if tie_loads else (0, "", "no tie cells")
    over = [item for item in tie_loads if item[0] > TIE_LOADS]
    report("tie net loads", f"{len(tie_loads)} ties, at most {most[0]} loads ({most[2]}), {len(over)} over "
                            f"{TIE_LOADS}", bool(tie_loads) and not over)

    # A spare flop is clocked ungated from the clock port, reset by the synchronized reset that the
    # most registers on that clock take, and shifted with scan_en, whether it is used or not.
    ungated = []
    resets = Counter()
    for component in layout.components.values():
        kind = cells.get(component.master)
        net = wiring.net_of.get((component.name, "CLK"))
        if kind is None or not kind.flop or spare(component.name) or net is None:
            continue
        if wiring.source(net)[0] == ("PIN", ports["CLK"]):
            ungated.append(component.name)
            reset = wiring.net_of.get((component.name, "RESET_B"))
            found, inverted = wiring.source(reset) if reset else (None, False)
            if found and found[0] != "PIN" and not layout.components[found[0]].master.startswith("sg13g2_tie"):
                resets[(found, inverted)] += 1
    reference = resets.most_common(1)[0][0] if resets else None
    flop_faults = []
    flops_checked = 0
    for number in sorted(clusters):
        component = clusters[number].get(FLOP)
        if component is None:
            continue
        flops_checked += 1
        for pin, wanted_source, label in (("CLK", (("PIN", ports["CLK"]), False), f"{ports['CLK']} ungated"),
                                          ("RESET_B", reference, "the synchronized reset"),
                                          ("SCE", (("PIN", ports["SCE"]), False), ports["SCE"])):
            net = wiring.net_of.get((component.name, pin))
            if net is None or wanted_source is None or wiring.source(net) != wanted_source:
                found = wiring.source(net)[0] if net else None
                flop_faults.append(f"{component.name} {pin} not on {label}"
                                   + (f" (from {found[0]} {found[1]})" if found else ""))
    flop_faults += [f"{name} {what}" for name, what in loops]
    source = f"{reference[0][0]} {reference[0][1]}" if reference else "none found"
    report("spare flops", f"{flops_checked} on ungated {ports['CLK']} leaves, reset from {source} as "
                          f"{resets[reference] if reference else 0} of {len(ungated)} registers there, "
                          f"{len(flop_faults)} faults" + first(flop_faults),
           flops_checked == len(clusters) and not flop_faults and reference is not None)

    used.sort()
    if arguments.allow_used:
        report("spare outputs open", f"{open_outputs} open, {len(used_cells)} spares used" +
               (f" ({used[0][0]} {used[0][1]})" if used else ""), True)
        for name, what in used:
            print(f"used: {name} {what}")
    else:
        report("spare outputs open", f"{open_outputs} open, {len(used)} connected" +
               (f" ({used[0][0]} {used[0][1]})" if used else ""), not used)

    # regions
    box, notch = outline_of(layout)
    if notch is None:
        report("spare regions", "outline not understood, the region rules are not run", False)
        return finish()
    block, column_west = macro_frame(layout, lef)
    boundary, boundary_fault = arm_boundary(arguments.settings)
    regions = utilization_regions(outline, box, notch, block, column_west, boundary, boundary_fault)

    numbers = []
    centres = []
    for number in sorted(clusters):
        placed = [layout.component_box(component, lef) for component in clusters[number].values()
                  if component.status != "UNPLACED" and component.master in lef.masters]
        if placed:
            numbers.append(number)
            centres.append(((min(b[0] for b in placed) + max(b[2] for b in placed)) / 2,
                            (min(b[1] for b in placed) + max(b[3] for b in placed)) / 2))
    home = {number: region_of(centre, regions) for number, centre in zip(numbers, centres)}
    stray = sorted(f"spare_{number}" for number, region in home.items() if region is None)
    if stray:
        report("clusters outside the regions", f"{len(stray)}" + first(stray), False)

    flops = defaultdict(list)
    for component in layout.components.values():
        kind = cells.get(component.master)
        if kind is None or not kind.flop or component.status == "UNPLACED" or spare(component.name):
            continue
        x0, y0, x1, y1 = layout.component_box(component, lef)
        flops[region_of(((x0 + x1) / 2, (y0 + y1) / 2), regions)].append((component.name, (x0 + x1) / 2,
                                                                          (y0 + y1) / 2))
    if flops[None]:
        report("flip-flops outside the regions", f"{len(flops[None])}" + first([name for name, _, _ in flops[None]]),
               False)

    points = numpy.array(centres)
    spare_flops = [clusters[number][FLOP] for number in numbers if FLOP in clusters[number]]
    flop_points = numpy.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]
                               for box in (layout.component_box(component, lef) for component in spare_flops)])
    for region in REGIONS:
        fault = regions[region_label(region)][2]
        if fault:
            report(f"spares, {region_label(region)}", fault, False)
            report(f"spare reach, {region_label(region)}", fault, False)
            continue
        members = [number for number in numbers if home[number] == region]
        count = Counter(component.master for number in members for component in clusters[number].values())
        expected = Counter(CLUSTER.values())
        masters = ", ".join(f"{master.removeprefix('sg13g2_')} {count[master]}" for master in expected)
        report(f"spares, {region_label(region)}", f"{len(members)} clusters, at least {wanted[region]:.0f}; {masters}",
               len(members) >= wanted[region] and all(count[master] == expected[master] * len(members)
                                                       for master in expected))

        group = flops[region]
        if not group or not len(points):
            report(f"spare reach, {region_label(region)}", "no flip-flops" if not group else "no placed cluster", False)
            continue
        where = numpy.array([(x, y) for _, x, y in group])
        distances = numpy.hypot(where[:, None, 0] - points[None, :, 0], where[:, None, 1] - points[None, :, 1])
        nearest = distances.argmin(axis=1)
        spans = distances[numpy.arange(len(group)), nearest]
        worst = int(spans.argmax())
        report(f"spare reach, {region_label(region)}",
               f"{len(group)} flip-flops, farthest {group[worst][0]} at {spans[worst]:.1f} um from "
               f"spare_{numbers[nearest[worst]]}, at most {reach[region]:g}", spans[worst] <= reach[region])
        if not len(flop_points):
            report(f"spare flop reach, {region_label(region)}", "no spare flop", False)
            continue
        distances = numpy.hypot(where[:, None, 0] - flop_points[None, :, 0], where[:, None, 1] - flop_points[None, :, 1])
        nearest = distances.argmin(axis=1)
        spans = distances[numpy.arange(len(group)), nearest]
        worst = int(spans.argmax())
        report(f"spare flop reach, {region_label(region)}",
               f"farthest {group[worst][0]} at {spans[worst]:.1f} um from {spare_flops[nearest[worst]].name}, "
               f"at most {reach[region]:g}", spans[worst] <= reach[region])

    # total
    spare_area = sum(lef.masters[layout.components[name].master].width *
                     lef.masters[layout.components[name].master].height
                     for name in names if layout.components[name].master in lef.masters)
    base = sum(master.width * master.height for master in
               (lef.masters.get(component.master) for component in layout.components.values()
                if not spare(component.name)) if standard_cell(master))
    complete = len(names) == len(CLUSTER) * len(clusters)
    share = 100.0 * spare_area / base if base else float("inf")
    report("spare total", f"{len(clusters)} clusters, {len(names)} cells ({len(spare_flops)} flops), "
                          f"{spare_area:,.0f} um2, {share:.2f}% of "
                          f"the {base / 1e6:.3f} mm2 of other standard cells (no fill, decap or tap), "
                          f"at least {sum(wanted.values()):.0f} clusters",
           complete and len(clusters) >= sum(wanted.values()))
    print(f"read and checked in {time.time() - began:.1f} s")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
