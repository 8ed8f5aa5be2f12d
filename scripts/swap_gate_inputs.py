#!/usr/bin/env python3
"""Copy a gate-level netlist with the nets on two input pins of one cell swapped."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(?P<master>\w+)\s+(?P<name>\\\S+|\w+)\s*\((?P<pins>.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\((?P<net>[^()]*)\)")


def find_instance(text, master, prefix, name):
    for match in INSTANCE.finditer(text):
        instance = match.group("name").lstrip("\\")
        if name is not None:
            if instance == name:
                return match
        elif match.group("master") == master and instance.startswith(prefix):
            return match
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="cell to alter; default: the first MASTER under PREFIX")
    parser.add_argument("--master", default="sg13g2_a22oi_1")
    parser.add_argument("--prefix", default="u_register_file/")
    parser.add_argument("--pins", default="A1,B1")
    args = parser.parse_args()

    first, second = args.pins.split(",")
    with open(args.netlist) as handle:
        text = handle.read()

    match = find_instance(text, args.master, args.prefix, args.instance)
    if match is None:
        sys.exit(f"{args.netlist}: no cell {args.instance or args.master + ' under ' + args.prefix}")
    nets = {pin.group("pin"): pin.group("net") for pin in PIN.finditer(match.group("pins"))}
    if first not in nets or second not in nets:
        sys.exit(f"{match.group('name')} has no pins {first} and {second} connected")
    if nets[first].strip() == nets[second].strip():
        sys.exit(f"{match.group('name')} has the same net on {first} and {second}")

    def swap(pin):
        other = {first: second, second: first}.get(pin.group("pin"))
        if other is None:
            return pin.group(0)
        return f".{pin.group('pin')}({nets[other]})"

    pins = PIN.sub(swap, match.group("pins"))
    altered = text[:match.start("pins")] + pins + text[match.end("pins"):]
    with open(args.output, "w") as handle:
        handle.write(altered)
    print(f"{args.output}: {match.group('master')} {match.group('name').lstrip(chr(92))} "
          f"has {first} on {nets[second].strip()} and {second} on {nets[first].strip()}")


if __name__ == "__main__":
    main()
