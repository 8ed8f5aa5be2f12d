#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from edge_nets import edge_nets, read_guides
from layout_files import Def, kit_files, read_lefs

# nets over the busier edge of a gcell, as shades from light to dark; the adjusted capacity of a
# vertical edge in the open rows is about 22
BINS = (8, 12, 16, 20)
STYLE = [
    ("outline", 0x000000, 0xc0c0c0, 1),
    ("nets_8", 0xd8e4f4, 0xd8e4f4, 0),
    ("nets_12", 0x9db4d6, 0x9db4d6, 0),
    ("nets_16", 0x5a7fb8, 0x5a7fb8, 0),
    ("nets_20", 0x1f3f7a, 0x1f3f7a, 0),
    ("macros", 0xd9c27a, 0x8a7440, 0),
    ("overflow", 0xe02020, 0xe02020, 0),
    ("labels", 0x000000, 0x000000, 1),
]
REPORT_BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description="nets per gcell and the edges over capacity, as a picture")
    parser.add_argument("def_file")
    parser.add_argument("guide")
    parser.add_argument("congestion_report")
    parser.add_argument("picture")
    parser.add_argument("--step", type=float, default=7.2)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    step = round(arguments.step * 1000)
    nets = edge_nets(read_guides(arguments.guide), step)
    busiest = {}
    for (side, column, row), names in nets.items():
        busiest[(column, row)] = max(busiest.get((column, row), 0), len(names))

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {name: layout.layer(number, 0) for number, (name, _, _, _) in enumerate(STYLE, 1)}

    layout_def = Def(arguments.def_file)
    lefs, _ = kit_files()
    lef = read_lefs(lefs)
    top.shapes(layers["outline"]).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in layout_def.die]))

    shades = {threshold: kdb.Region() for threshold in BINS}
    for (column, row), count in busiest.items():
        chosen = [threshold for threshold in BINS if count >= threshold]
        if chosen:
            shades[chosen[-1]].insert(kdb.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))
    for threshold, region in shades.items():
        top.shapes(layers[f"nets_{threshold}"]).insert(region.merged())

    for component in layout_def.components.values():
        master = lef.masters.get(component.master)
        if master is not None and master.kind.startswith("BLOCK"):
            x0, y0, x1, y1 = layout_def.component_box(component, lef)
            top.shapes(layers["macros"]).insert(kdb.DBox(x0, y0, x1, y1))

    overflow = 0
    with open(arguments.congestion_report) as handle:
        for match in REPORT_BOX.finditer(handle.read()):
            x0, y0, x1, y1 = map(float, match.groups())
            top.shapes(layers["overflow"]).insert(kdb.DBox(x0 - 3, y0 - 3, x1 + 3, y1 + 3))
            overflow += 1

    width = max(x for x, _ in layout_def.die)
    if arguments.title:
        text = kdb.DText(arguments.title, kdb.DTrans(20.0, -60.0))
        top.shapes(layers["labels"]).insert(text)

    with tempfile.TemporaryDirectory() as work:
        path = os.path.join(work, "congestion.oas")
        layout.write(path)
        view = klay.LayoutView()
        view.load_layout(path, False)
        view.clear_layers()
        for number, (name, fill, frame, dither) in enumerate(STYLE, 1):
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
        view.set_config("default-text-size", str(width / 45))
        view.set_config("text-color", "#000000")
        view.max_hier()
        view.zoom_fit()
        box = layout.top_cell().dbbox()
        view.save_image(arguments.picture, arguments.width, round(arguments.width * box.height() / box.width()) + 8)
    print(f"picture: {arguments.picture} ({overflow} report entries over capacity)")


if __name__ == "__main__":
    main()
