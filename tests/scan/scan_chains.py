#!/usr/bin/env python3
import argparse
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
LATCHES = re.compile(r"sg13g2_dl[lh]")
SCAN_FLOPS = re.compile(r"sg13g2_sdf")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CONTROL_OUTPUTS = ("sync_in_ready", "sync_out_valid", "sync_out_last", "carrier_valid", "carrier_last",
                   "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid")

STATEMENT = re.compile(r"[^;]*;")
INSTANCE = re.compile(r"\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.S)


class TraceError(Exception):
    pass


class Instance:
    def __init__(self, name, master, pins, span):
        self.name = name
        self.master = master
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            self.text = stream.read()
        self.instances = {}
        self.driver = {}
        self.assigned = {}
        body = self.text.find(");")
        if body < 0:
            raise TraceError(f"{path}: no module header")
        for match in STATEMENT.finditer(self.text, body + 2):
            statement = match.group(0)
            head = statement.lstrip().split(None, 1)[0] if statement.strip() else ""
            if head in ("input", "output", "inout", "wire", "endmodule"):
                continue
            if head == "assign":
                found = ASSIGN.match(statement)
                if found:
                    self.assigned[found.group(1)] = found.group(2)
                continue
            found = INSTANCE.match(statement)
            if not found:
                continue
            master, name = found.group(1), found.group(2)
            pins = {pin: net for pin, net in PIN.findall(found.group(3))}
            instance = Instance(name, master, pins, match.span())
            self.instances[name] = instance
            if master.startswith("sg13g2_"):
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS and net:
                        self.driver[net] = (instance, pin)

    def scan_flops(self):
        return [instance for instance in self.instances.values() if SCAN_FLOPS.match(instance.master)]

    def source_of(self, net):
        seen = set()
        while net in self.assigned and net not in seen:
            seen.add(net)
            net = self.assigned[net]
        return net

    def edited(self, instance, pin, net):
        start, end = instance.span
        statement = self.text[start:end]
        changed, count = re.subn(r"\.%s\s*\(\s*(\\\S+|[^\s()]*)\s*\)" % pin, f".{pin}({net})", statement)
        if count != 1:
            raise TraceError(f"{instance.name}: no pin {pin}")
        return self.text[:start] + changed + self.text[end:]


def trace_chain(netlist, chain):
    net = f"scan_out[{chain}]"
    flops = []
    latches = []
    inverted = 0
    visited = set()
    while True:
        net = netlist.source_of(net)
        if net == f"scan_in[{chain}]":
            break
        if net.startswith("scan_in["):
            raise TraceError(f"reaches {net}")
        if net in visited:
            raise TraceError(f"loops at net {net}")
        visited.add(net)
        if net not in netlist.driver:
            raise TraceError(f"net {net or '(open)'} has no driver, after {len(flops)} flops from scan_out")
        instance, pin = netlist.driver[net]
        master = instance.master
        if pin == "Q_N":
            inverted ^= 1
        if BUFFERS.match(master):
            net = instance.pins.get("A", "")
        elif INVERTERS.match(master):
            inverted ^= 1
            net = instance.pins.get("A", "")
        elif LATCHES.match(master):
            latches.append(instance.name)
            net = instance.pins.get("D", "")
        elif SCAN_FLOPS.match(master):
            flops.append(instance.name)
            net = instance.pins.get("SCD", "")
        else:
            raise TraceError(f"runs into {master} {instance.name}, after {len(flops)} flops from scan_out")
    flops.reverse()
    latches.reverse()
    return flops, latches, inverted


def trace(arguments):
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, TraceError) as error:
        print(f"trace netlist  {error}  FAIL")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    chains = []
    on_chain = {}
    for chain in range(arguments.chains):
        try:
            flops, latches, inverted = trace_chain(netlist, chain)
        except TraceError as error:
            print(f"trace chain {chain:<3} scan_in[{chain}] to scan_out[{chain}]: {error}  FAIL")
            failed += 1
            continue
        for flop in flops:
            on_chain.setdefault(flop, []).append(chain)
        chains.append((chain, flops, latches, inverted))
        sense = "inverted" if inverted else "true"
        latch_count = f"{len(latches)} lockup latch" + ("" if len(latches) == 1 else "es")
        print(f"trace chain {chain:<3} {len(flops):>5} flops  {latch_count}  {sense}  PASS")
        passed += 1

    all_flops = netlist.scan_flops()
    missing = [flop.name for flop in all_flops if flop.name not in on_chain]
    shared = [name for name, found in on_chain.items() if len(found) > 1]
    figure = f"{len(all_flops)} scan flops, {len(missing)} on no chain, {len(shared)} on two"
    if missing or shared or not all_flops:
        print(f"trace every flop on one chain  {figure}  FAIL")
        for name in (missing + shared)[:10]:
            print(f"  {name}")
        failed += 1
    else:
        print(f"trace every flop on one chain  {figure}  PASS")
        passed += 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as stream:
            stream.write(f"+chains={arguments.chains}\n")
            for chain, flops, latches, inverted in chains:
                stream.write(f"+length{chain}={len(flops)} +latches{chain}={len(latches)} +inverted{chain}={inverted}\n")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            for chain, flops, latches, inverted in chains:
                stream.write(f"chain {chain}: {len(flops)} flops, lockup latches {' '.join(latches) or 'none'}\n")
                for flop in flops:
                    stream.write(f"  {flop}\n")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def cut_scan_data(arguments):
    netlist = Netlist(arguments.netlist)
    flops, _, _ = trace_chain(netlist, arguments.chain)
    position = len(flops) // 2
    flop = netlist.instances[flops[position]]
    with open(arguments.output, "w") as stream:
        stream.write(netlist.edited(flop, "SCD", ""))
    print(f"chain {arguments.chain}: SCD of {flop.name} (flop {position + 1} of {len(flops)} from scan_in) left open")
    return 0


def output_register(netlist, port):
    net = netlist.source_of(port)
    while net in netlist.driver:
        instance, _ = netlist.driver[net]
        if SCAN_FLOPS.match(instance.master) or instance.master.startswith("sg13g2_dfr"):
            return instance
        if not (BUFFERS.match(instance.master) or INVERTERS.match(instance.master)):
            break
        net = netlist.source_of(instance.pins.get("A", ""))
    raise TraceError(f"{port} is not driven by a flop through buffers")


def drop_reset(arguments):
    netlist = Netlist(arguments.netlist)
    register = output_register(netlist, arguments.port)
    with open(arguments.output, "w") as stream:
        stream.write(netlist.edited(register, "RESET_B", "1'b1"))
    print(f"{arguments.port}: RESET_B of {register.name} tied high")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("netlist")
    command.add_argument("--chains", type=int, default=16)
    command.add_argument("--plusargs")
    command.add_argument("--report")
    command.set_defaults(run=trace)

    command = commands.add_parser("cut-scd")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--chain", type=int, default=5)
    command.set_defaults(run=cut_scan_data)

    command = commands.add_parser("drop-reset")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--port", default="s_axi_bvalid", choices=CONTROL_OUTPUTS)
    command.set_defaults(run=drop_reset)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, TraceError) as error:
        print(f"{arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
