#!/usr/bin/env python3
import argparse
from collections import defaultdict

# routing directions of the signal layers
VERTICAL = ("Metal2", "Metal4", "TopMetal1")
HORIZONTAL = ("Metal3", "Metal5")


def read_guides(path):
    """Guide boxes of every net as (layer, x0, y0, x1, y1) in dbu."""
    guides = {}
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    index = 0
    while index < len(lines):
        name = lines[index]
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1] != "(":
            raise ValueError(f"{path}:{index + 1}: expected '(' after net '{name}'")
        boxes = []
        index += 2
        while index < len(lines) and lines[index] != ")":
            fields = lines[index].split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{index + 1}: unparsed guide line '{lines[index]}'")
            boxes.append((fields[4], *map(int, fields[:4])))
            index += 1
        if index >= len(lines):
            raise ValueError(f"{path}: net '{name}' has no closing ')'")
        guides[name] = boxes
        index += 1
    return guides


def edge_nets(guides, step):
    """Nets over each gcell edge: ('north', column, row) is the edge between row and row + 1, crossed by
    wires on vertical layers, and ('east', column, row) the one between column and column + 1."""
    nets = defaultdict(set)
    for name, boxes in guides.items():
        for layer, x0, y0, x1, y1 in boxes:
            columns = range(x0 // step, (x1 - 1) // step + 1)
            rows = range(y0 // step, (y1 - 1) // step + 1)
            if layer in VERTICAL:
                for column in columns:
                    for row in list(rows)[:-1]:
                        nets[("north", column, row)].add(name)
            elif layer in HORIZONTAL:
                for row in rows:
                    for column in list(columns)[:-1]:
                        nets[("east", column, row)].add(name)
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets over the gcell edges of a window, from route guides")
    parser.add_argument("guide")
    parser.add_argument("--step", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    parser.add_argument("--line", type=float, help="count only the north edges on this y (um)")
    parser.add_argument("--prefix", action="append", default=[],
                        help="also count the nets whose name or driver starts with this, per edge")
    arguments = parser.parse_args()

    step = round(arguments.step * 1000)
    guides = read_guides(arguments.guide)
    nets = edge_nets(guides, step)
    x0, y0, x1, y1 = (round(value * 1000) // step for value in arguments.window)
    row_of_line = None if arguments.line is None else round(arguments.line * 1000) // step - 1
    print(f"{len(guides)} nets in {arguments.guide}")
    total = set()
    for (side, column, row), names in sorted(nets.items(), key=lambda item: (item[0][2], item[0][1], item[0][0])):
        if not (x0 <= column <= x1 and y0 <= row <= y1):
            continue
        if row_of_line is not None and (side != "north" or row != row_of_line):
            continue
        total |= names
        shares = " ".join(f"{prefix}:{sum(1 for name in names if name.startswith(prefix))}"
                          for prefix in arguments.prefix)
        print(f"{side:<5} x {column * step / 1000:8.1f} y {row * step / 1000:8.1f}  {len(names):4d} nets  {shares}")
    print(f"{len(total)} nets in all over the edges listed")


if __name__ == "__main__":
    main()
