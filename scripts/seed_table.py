#!/usr/bin/env python3
import argparse
import os
import re
import sys

EDGES = re.compile(r"GRT-9010\]\s+(\d+) gcell edges exceed the adjusted capacity")
SHORT = re.compile(r"(\d+) gcell edges have more wires than free tracks")
ROUTED = re.compile(r"LPN-0001\] global_route: wall")
REGION = re.compile(r"^(radix band|bank block|lower west|weight column)\s+\S+\s+\S+\s+([\d.]+)%\s*$")
# the weight column holds only the memories' wrappers and is not one of the plan's regions
LIMITED_REGIONS = ("radix band", "bank block", "lower west")

outcomes = []


def report(rule, figure, ok):
    outcomes.append(ok)
    print(f"{rule:<34} {figure:<70} {'PASS' if ok else 'FAIL'}")


def edge_counts(folder):
    """Gcell edges over the adjusted capacity after the first global route and after repair, as the log
    prints them for each route; None where a route or its congestion report is missing."""
    reports = [os.path.join(folder, "reports", f"5_global_route_congestion{suffix}.rpt") for suffix in ("_first", "")]
    log_path = os.path.join(folder, "logs", "5_global_route.log")
    if not all(os.path.exists(path) for path in reports + [log_path]):
        return None
    printed = []
    pending = 0
    with open(log_path) as handle:
        for line in handle:
            found = EDGES.search(line) or SHORT.search(line)
            if found:
                pending = max(pending, int(found.group(1)))
            elif ROUTED.search(line):
                printed.append(pending)
                pending = 0
    return [printed[0], printed[-1]] if len(printed) >= 2 else None


def regions(report_path):
    if not os.path.exists(report_path):
        return None
    found = {}
    with open(report_path) as handle:
        for line in handle:
            match = REGION.match(line.rstrip())
            if match:
                found[match.group(1)] = float(match.group(2))
    return found if all(name in found for name in LIMITED_REGIONS) else None


def main():
    parser = argparse.ArgumentParser(description="routing margin and region utilization by placer seed")
    parser.add_argument("--seed", action="append", required=True, help="SEED=BUILD_FOLDER")
    parser.add_argument("--edge-limit", type=int, required=True)
    parser.add_argument("--region-limit", type=float, required=True)
    parser.add_argument("--output")
    arguments = parser.parse_args()

    rows = []
    for entry in arguments.seed:
        seed, folder = entry.split("=", 1)
        counts = edge_counts(folder)
        guide = os.path.join(folder, "5_global_route.guide")
        utilization = regions(os.path.join(folder, "reports", "3_place_utilization.rpt"))
        if counts is None or not os.path.exists(guide):
            report(f"seed {seed} global route", f"no finished global route in {folder}", False)
        else:
            report(f"seed {seed} global route", f"{counts[-1]} edges over capacity (first route {counts[0]}), "
                   f"limit {arguments.edge_limit}", counts[-1] <= arguments.edge_limit)
        if utilization is None:
            report(f"seed {seed} regions", f"no region utilization in {folder}/reports", False)
        else:
            worst = max(LIMITED_REGIONS, key=lambda name: utilization[name])
            report(f"seed {seed} regions", f"{worst} {utilization[worst]:.1f}%, limit {arguments.region_limit:.1f}%",
                   utilization[worst] <= arguments.region_limit)
        rows.append((seed, counts, utilization))

    table = ["seed  first route  after repair  radix band  bank block  lower west"]
    for seed, counts, utilization in rows:
        first, last = (f"{counts[0]}", f"{counts[-1]}") if counts else ("-", "-")
        shares = [f"{utilization[name]:.1f}%" if utilization else "-" for name in LIMITED_REGIONS]
        table.append(f"{seed:<5} {first:>11}  {last:>12}  {shares[0]:>10}  {shares[1]:>10}  {shares[2]:>10}")
    print("\n".join(table))
    failed = outcomes.count(False)
    print(f"seed check: {len(outcomes) - failed} passed, {failed} failed")
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(table) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
