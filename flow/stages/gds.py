import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("output")
    args = parser.parse_args()

    # The reader looks for LEF files from the DEF's folder, so every path is made absolute. Each
    # master is left as an empty cell, which the libraries' GDS then fills by name.
    options = db.LoadLayoutOptions()
    options.warn_level = 1
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    for path in args.gds:
        layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} gives no cell {args.top}")

    # every placed master must come from the libraries' GDS, not from its LEF
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_ghost_cell() or child.bbox().empty():
            empty.append(child.name)
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    # no dates in the library and structure headers, so that a rebuild gives the same GDS byte for byte
    save.gds2_write_timestamps = False
    top.write(args.output, save)
    print(f"{args.output}: {top.name}, {len(list(top.each_child_cell()))} masters, "
          f"{top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")


if __name__ == "__main__":
    main()
