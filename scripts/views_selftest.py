#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

COMPARE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_views.py")

outcomes = []


def run(arguments, work, label):
    command = [sys.executable, COMPARE, *arguments, "--output", os.path.join(work, f"{label}.txt")]
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


# a bad input must fail the comparison with the named failure, the good one must pass it
def expect(label, arguments, work, failure=None):
    code, output = run(arguments, work, re.sub(r"\W+", "_", label))
    failed = [line for line in output.splitlines() if line.startswith("FAIL ")]
    faults = []
    if failure is None:
        if code != 0 or failed:
            faults.append(f"exit status {code}, {len(failed)} failures")
    else:
        if code == 0:
            faults.append("exit status 0")
        if not any(re.search(failure, line) for line in failed):
            faults.append(f"no failure matching '{failure}'")
    outcomes.append(not faults)
    print(f"{'views compare, ' + label + (': ' + '; '.join(faults) if faults else ''):<100} "
          f"{'PASS' if not faults else 'FAIL'}")
    for line in (failed if faults or failure else [])[:3]:
        print(f"     {line}")


def replaced(arguments, old, new):
    return [new if word == old else word for word in arguments]


def corner_files(arguments, corner):
    for word in arguments:
        if word.startswith(corner + "="):
            return word, word.split("=", 1)[1].split(",")
    raise SystemExit(f"no --corner {corner} among the comparison's arguments")


def option_value(arguments, option):
    return arguments[arguments.index(option) + 1]


def write_edit(source, target, pattern, change, count=1):
    with open(source) as handle:
        text = handle.read()
    edited, found = re.subn(pattern, change, text, count=count, flags=re.S)
    if found != count:
        raise SystemExit(f"{source}: '{pattern}' not found")
    with open(target, "w") as handle:
        handle.write(edited)


def shifted(step):
    return lambda match: f"{match.group(1)}{float(match.group(2)) + step:.6g}{match.group(3)}"


def main():
    parser = argparse.ArgumentParser(description="the views' comparison on altered copies of its inputs",
                                     allow_abbrev=False)
    parser.add_argument("--work", default="build/checks/views_selftest")
    parser.add_argument("--corner-name", default="slow_1p08V_125C", help="the corner whose inputs are altered")
    arguments, compare = parser.parse_known_args()
    work = arguments.work
    corner = arguments.corner_name
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    expect("good input", compare, work)

    word, (liberty, table, clocks) = corner_files(compare, corner)

    # minimum_period 30 ps longer
    path = os.path.join(work, "minimum_period.lib")
    write_edit(liberty, path,
               r'(timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\))', shifted(0.030))
    expect("minimum_period of clk 30 ps longer at the slow corner",
           replaced(compare, word, f"{corner}={path},{table},{clocks}"), work, r"minimum_period .* off")

    # carrier_ready's setup arc 30 ps larger
    path = os.path.join(work, "setup_arc.lib")

    def raise_tables(match):
        tables = re.sub(r"values\((.*?)\);", lambda values: re.sub(
            r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group(0)) + 0.030:.6g}", values.group(0)),
            match.group(2), flags=re.S)
        return match.group(1) + tables + match.group(3)

    write_edit(liberty, path, r'(pin\("carrier_ready"\).*?timing_type : setup_rising;)(.*?)(\n      \})', raise_tables)
    expect("carrier_ready's setup tables 30 ps higher at the slow corner",
           replaced(compare, word, f"{corner}={path},{table},{clocks}"), work,
           r"carrier_ready setup .* port slack check")

    # sign-off's worst setup slack 30 ps less
    signoff = option_value(compare, "--signoff")
    with open(signoff) as handle:
        report = json.load(handle)
    report["figures"][f"setup_slack_func_{corner}_ns"] -= 0.030
    path = os.path.join(work, "report.json")
    with open(path, "w") as handle:
        json.dump(report, handle)
    expect("sign-off's worst setup slack 30 ps less", replaced(compare, signoff, path), work,
           r"minimum_period .* off")

    # the port slack check's slack of one port 30 ps more
    ports = option_value(compare, "--port-table")
    path = os.path.join(work, "port_table.txt")
    write_edit(ports, path, r"(\ncarrier_ready +input +setup +slow +clk +)([-0-9.]+)( )", shifted(0.030))
    expect("carrier_ready's setup slack in the port slack check 30 ps more",
           replaced(compare, ports, path), work, r"carrier_ready setup .* port slack check")

    # stated window 30 ps later at its late end
    window = option_value(compare, "--window")
    document, revision = window.split(",")
    path = os.path.join(work, "integration.rst")
    write_edit(document, path, rf"(\n{revision} +{corner} +[-+0-9.]+ +)([-+0-9.]+)( )", shifted(0.030))
    expect("stated window's latest arrival 30 ps later", replaced(compare, window, f"{path},{revision}"),
           work, r"latest arrival .* stated")

    # an empty window: the hold slack from clk to reg_clk below the negated hold slack back
    path = os.path.join(work, "clocks.txt")
    write_edit(clocks, path, r"(\nbetween clk reg_clk min \S+ )([-0-9.]+)( )",
               lambda match: f"{match.group(1)}-2.000000 ")
    expect("hold slack from clk to reg_clk at -2 ns, which empties the window",
           replaced(compare, word, f"{corner}={liberty},{table},{path}"), work, r"window .* is empty")

    failed = outcomes.count(False)
    print(f"views selftest: {len(outcomes) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
