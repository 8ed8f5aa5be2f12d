#!/usr/bin/env python3
"""Copy a flat gate-level netlist with some ports of its top module turned into plain wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"no port {', '.join(missing)} on {top}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise ValueError(f"module {top} has no end")
    body = text[body_start:body_end]

    # the declaration stays as a wire, so that the cells that drove the port keep their net
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\]\s*)?%s\s*;"
                                 % re.escape(port), re.M)
        body, count = declaration.subn(
            lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", body)
        if count != 1:
            raise ValueError(f"port {port} is declared {count} times")

    port_list = ",\n    ".join(kept)
    module = text[header.start():header.start(1)] + port_list + ");"
    return text[:header.start()] + module + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port to remove (repeatable)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = remove_ports(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"{args.netlist}: {error}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.output}: {', '.join(args.port)} removed from {args.top}")


if __name__ == "__main__":
    main()
