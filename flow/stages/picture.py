#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_files import BANK, WEIGHT, Def, kit_files, read_lefs

# layer, fill colour, frame colour, dither pattern
STYLE = {
    "outline": (1, 0x000000, 0xc0c0c0, 1),
    "cells": (2, 0x9db4d6, 0x9db4d6, 0),
    "macros": (3, 0xd9c27a, 0x8a7440, 0),
    "keepout": (4, 0x7a3b3b, 0x7a3b3b, 2),
    "north": (5, 0xf0e040, 0xf0e040, 0),
    "west": (6, 0x40d040, 0x40d040, 0),
    "carrier": (7, 0xff5080, 0xff5080, 0),
    "labels": (8, 0x000000, 0x000000, 1),
    "spares": (9, 0x202060, 0x202060, 0),
    "used_spares": (10, 0xe02020, 0xe02020, 0),
}
PIN_SIZE = 14.0
# a cluster is 23 um wide, a few pixels at the README's width, so it is drawn as a larger square
SPARE_SIZE = 30.0


def pin_group(name):
    if name.startswith("carrier_"):
        return "carrier"
    if name.startswith(("sync_", "scan_", "test_mode")):
        return "west"
    return "north"


def label_of(name, master):
    index = re.search(r"\[(\d+)\]", name)
    if index is None:
        return None
    return ("B" if master == BANK else "W") + index.group(1)


# A spare flop keeps its clock, reset and scan pins, and is unused while its D holds its own Q and
# that Q reaches only scan inputs, directly or through the buffers of hold repair.
def unused_flop_pin(layout_def, net, instance, pin):
    if pin in ("CLK", "RESET_B", "SCE", "SCD"):
        return True
    if (instance, "Q") not in net.connections or (instance, "D") not in net.connections:
        return False
    for other, other_pin in net.connections:
        if other == instance:
            continue
        master = layout_def.components[other].master if other in layout_def.components else ""
        # a lockup latch between two clocks of a chain is on the scan path as well
        scan_input = other_pin == "SCD" or (other_pin == "D" and master == "sg13g2_dllrq_1")
        if not scan_input and not re.match(r"sg13g2_(buf|dlygate)", master):
            return False
    return True


def draw(layout_def, lef, keepout):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {name: layout.layer(number, 0) for name, (number, _, _, _) in STYLE.items()}

    def box(x0, y0, x1, y1):
        return kdb.DBox(x0, y0, x1, y1)

    die = kdb.DPolygon([kdb.DPoint(x, y) for x, y in layout_def.die])
    top.shapes(layers["outline"]).insert(die)
    xs = [x for x, _ in layout_def.die]
    width = max(xs) - min(xs)
    notch_x = max(x for x, y in layout_def.die if y == min(y for _, y in layout_def.die) and x < max(xs))
    notch_y = min(y for x, y in layout_def.die if x == max(xs) and y > 0)
    for strip in ((notch_x - keepout, 0, notch_x, notch_y + keepout), (notch_x, notch_y, max(xs), notch_y + keepout)):
        top.shapes(layers["keepout"]).insert(box(*strip))

    cells = kdb.Region()
    for component in layout_def.components.values():
        master = lef.masters.get(component.master)
        if master is None or component.status == "UNPLACED":
            continue
        x0, y0, x1, y1 = layout_def.component_box(component, lef)
        if master.kind.startswith("BLOCK"):
            top.shapes(layers["macros"]).insert(box(x0, y0, x1, y1))
            label = label_of(component.name, component.master)
            if label:
                text = kdb.DText(label, kdb.DTrans((x0 + x1) / 2, (y0 + y1) / 2))
                text.halign = kdb.HAlign.HAlignCenter
                text.valign = kdb.VAlign.VAlignCenter
                top.shapes(layers["labels"]).insert(text)
        elif master.kind != "CORE SPACER":
            cells.insert(kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
    top.shapes(layers["cells"]).insert(cells.merged())

    # spare clusters, in red where a change has connected any of their outputs
    clusters = {}
    for component in layout_def.components.values():
        match = re.match(r"spare_(\d+)_", component.name)
        if match and component.master in lef.masters:
            clusters.setdefault(match.group(1), []).append(layout_def.component_box(component, lef))
    used = set()
    for net in layout_def.nets.values():
        if re.match(r"spare_\d+_tie_\d+_low$", net.name):
            continue
        for instance, pin in net.connections:
            match = re.match(r"spare_(\d+)_", instance)
            if match and not (instance.endswith("_flop") and unused_flop_pin(layout_def, net, instance, pin)):
                used.add(match.group(1))
    half = SPARE_SIZE / 2
    for index, boxes in clusters.items():
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        layer = layers["used_spares" if index in used else "spares"]
        top.shapes(layer).insert(box(x - half, y - half, x + half, y + half))

    half = PIN_SIZE / 2
    for name, port in layout_def.ports.items():
        if port.use in ("POWER", "GROUND") or not port.shapes:
            continue
        x0, y0, x1, y1 = port.shapes[0][1]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(layers[pin_group(name)]).insert(box(x - half, y - half, x + half, y + half))
    return layout, width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--keepout", type=float, default=20.0)
    arguments = parser.parse_args()

    lefs, _ = kit_files()
    layout, width = draw(Def(arguments.def_file), read_lefs(lefs), arguments.keepout)
    with tempfile.TemporaryDirectory() as work:
        path = os.path.join(work, "picture.oas")
        layout.write(path)
        view = klay.LayoutView()
        view.load_layout(path, False)
        view.clear_layers()
        for name, (number, fill, frame, dither) in STYLE.items():
            properties = klay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-text-size", str(width / 40))
        view.set_config("text-color", "#000000")
        view.set_config("text-font", "0")
        view.max_hier()
        view.zoom_fit()
        ratio = layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width()
        view.save_image(arguments.picture, arguments.width, round(arguments.width * ratio) + 8)
    print(f"picture: {arguments.picture}")


if __name__ == "__main__":
    main()
