#!/usr/bin/env python3
"""Compares the total capacitance of each net in two SPEF files of one layout.

    spef_compare.py REFERENCE OTHER [--least-pf 0.003]

Prints, over the nets that both files hold with at least the given total capacitance in the
reference, the median, tenth and ninetieth percentile, least and largest of OTHER over REFERENCE,
each total taken in the file's own capacitance unit. A file without nets or a net line that cannot
be read is an error. Used for the record "Timing correlation" of release 3.2.
"""
import argparse
import re
import sys


def totals(path):
    names = {}
    found = {}
    unit = None
    with open(path) as source:
        in_map = False
        for line in source:
            if unit is None:
                match = re.match(r"^\*C_UNIT\s+(\S+)\s+(\S+)", line)
                if match:
                    scale = {"PF": 1.0, "FF": 1e-3}.get(match.group(2).upper())
                    if scale is None:
                        sys.exit(f"spef compare: unknown capacitance unit in {path}: {line.strip()}")
                    unit = float(match.group(1)) * scale
                    continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if line.startswith(("*PORTS", "*POWER", "*GROUND")):
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef compare: unreadable net line in {path}: {line.strip()}")
                found[names.get(fields[1], fields[1])] = float(fields[2])
    if unit is None or not found:
        sys.exit(f"spef compare: no capacitance unit or no nets in {path}")
    return {name: value * unit for name, value in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--least-pf", type=float, default=0.003)
    args = parser.parse_args()
    reference, other = totals(args.reference), totals(args.other)
    ratios = sorted(other[name] / value for name, value in reference.items()
                    if name in other and value >= args.least_pf)
    if not ratios:
        sys.exit("spef compare: no common net above the threshold")
    count = len(ratios)
    print(f"spef compare: {count} nets of {args.least_pf} pF or more, other over reference: median "
          f"{ratios[count // 2]:.4f}, tenth {ratios[count // 10]:.4f}, ninetieth {ratios[(9 * count) // 10]:.4f}, "
          f"least {ratios[0]:.4f}, largest {ratios[-1]:.4f}")


if __name__ == "__main__":
    main()
