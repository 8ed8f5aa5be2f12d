#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, ParseError, kit_files, read_lefs, turn_box

LAYER = "TopMetal2"
GDS_LAYER = (134, 0)
WIDE = 5.0
RUN = 50.0
SPACE = 5.0
SEARCH = 20.0

results = []


def report(rule, figure, passed):
    results.append(passed)
    print(f"{rule:<34} {figure:<80} {'PASS' if passed else 'FAIL'}")


def region_from_def(path):
    layout = Def(path)
    lef = read_lefs(kit_files()[0])
    scale = layout.units
    boxes = [box for _, layer, box in layout.special_shapes if layer == LAYER]
    for port in layout.ports.values():
        boxes.extend(box for layer, box in port.shapes if layer == LAYER)
    for component in layout.components.values():
        master = lef.masters.get(component.master)
        if master is None or component.status == "UNPLACED":
            continue
        for pin in master.pins.values():
            for layer, box in pin.rects:
                if layer != LAYER:
                    continue
                x0, y0, x1, y1 = turn_box(box, component.orientation)
                placed = layout.component_box(component, lef)
                shift_x = placed[0] - min(turn_box((0, 0, master.width, master.height), component.orientation)[0], 0)
                shift_y = placed[1] - min(turn_box((0, 0, master.width, master.height), component.orientation)[1], 0)
                boxes.append((x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y))
    signal = sorted(net.name for net in layout.nets.values() if LAYER in net.layers)
    region = kdb.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(kdb.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
    return region, 1.0 / scale, len(boxes), signal, layout.problems


def region_from_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    index = layout.find_layer(*GDS_LAYER)
    tops = layout.top_cells()
    if index is None or len(tops) != 1:
        raise ParseError(f"{path}: no {LAYER} layer {GDS_LAYER} or not one top cell")
    # copy the shapes out, because a region made from the iterator empties once the layout is gone
    region = kdb.Region()
    region.insert(tops[0].begin_shapes_rec(index))
    return region, layout.dbu, region.count(), [], []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or GDS of the routed or final block")
    arguments = parser.parse_args()

    try:
        if arguments.layout.endswith((".gds", ".gds.gz", ".gdsii")):
            region, dbu, shapes, signal, problems = region_from_gds(arguments.layout)
        else:
            region, dbu, shapes, signal, problems = region_from_def(arguments.layout)
    except (ParseError, OSError, RuntimeError, KeyError) as error:
        report("input", str(error), False)
        print("tm2 spacing: 0 passed, 1 failed")
        return 1

    def units(value):
        return round(value / dbu)

    region.merge()
    # the opening keeps only the parts of each line that are wider than 5 um, as the kit's deck does
    wide = region.sized(-units(WIDE / 2)).sized(units(WIDE / 2))
    report("input", f"{arguments.layout}, {shapes} {LAYER} shapes, {region.count()} merged, {wide.count()} wider "
                    f"than {WIDE:.0f} um" + (f"; {problems[0]}" if problems else ""),
           shapes > 0 and not problems)
    if signal:
        report("signal wires on TopMetal2", f"{len(signal)} nets, their wires are not measured ({signal[0]})", False)

    # shielding off, or a line hides its own neighbour where its wide part coincides with it
    pairs = region.separation_check(wide, units(SEARCH), False, kdb.Region.Projection, None,
                                    units(RUN) + 1, None, False)
    worst = None
    violations = set()
    for pair in pairs.each():
        distance = pair.distance() * dbu
        if distance < SPACE:
            ends = sorted(tuple(sorted([(edge.x1, edge.y1), (edge.x2, edge.y2)])) for edge in (pair.first, pair.second))
            violations.add(tuple(ends))
        if worst is None or distance < worst[0]:
            worst = (distance, pair)
    if worst is None:
        report("TM2.bR spacing", f"no pair closer than {SEARCH:.0f} um over {RUN:.0f} um of run", True)
    else:
        distance, pair = worst
        first = pair.first.transformed(kdb.CplxTrans(dbu))
        second = pair.second.transformed(kdb.CplxTrans(dbu))
        run = max(0.0, min(first.bbox().right, second.bbox().right) - max(first.bbox().left, second.bbox().left),
                  min(first.bbox().top, second.bbox().top) - max(first.bbox().bottom, second.bbox().bottom))
        report("TM2.bR spacing",
               f"worst {distance:.3f} um between {first} and {second} (run {run:.1f} um); "
               f"{len(violations)} pairs under {SPACE:.0f} um", not violations)

    failed = results.count(False)
    print(f"tm2 spacing: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
