#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import terrace_model as model


def parse_weights(text):
    weights = tuple(int(value) for value in text.split(","))
    if len(weights) != 6:
        raise argparse.ArgumentTypeError("six weights are needed, for a, p, q, r, s and t")
    return weights


def check(weights, units):
    failures = []
    banks, addresses = model.bank_map(weights)

    def bank_of(point):
        return banks[np.ravel_multi_index(point, model.SHAPE)]

    # storage
    if addresses.max() >= model.BANK_DEPTH:
        failures.append(f"address {addresses.max()} beyond {model.BANK_DEPTH - 1}")
    locations = banks * model.BANK_DEPTH + addresses
    if len(np.unique(locations)) != model.N:
        failures.append(f"{model.N - len(np.unique(locations))} points share a bank word")

    # butterfly reads, every cycle of every pass
    cycles = 0
    for pass_index in range(6):
        for cycle, reads in enumerate(model.pass_schedule(pass_index, units)):
            cycles += 1
            read_banks = [int(bank_of(point)) for unit_points in reads for point in unit_points]
            if len(set(read_banks)) != len(read_banks):
                failures.append(f"pass {pass_index} cycle {cycle}: banks {read_banks}")

    # input mapper, samples n and n + 1
    input_banks = banks[model.INPUT_FLAT]
    for n in np.nonzero(input_banks[:-1] == input_banks[1:])[0]:
        failures.append(f"input samples {n} and {n + 1} in bank {input_banks[n]}")

    # link output, outputs 2m and 2m + 1
    output_banks = banks[model.OUTPUT_FLAT]
    for m in np.nonzero(output_banks[0::2] == output_banks[1::2])[0]:
        failures.append(f"outputs {2 * m} and {2 * m + 1} in bank {output_banks[2 * m]}")

    usage = sorted({len(np.unique(addresses[banks == bank])) for bank in range(model.BANKS)})
    return failures, cycles, usage


def main():
    parser = argparse.ArgumentParser(description="Check the bank map against its three conditions.")
    parser.add_argument("--weights", type=parse_weights, default=model.BANK_WEIGHTS,
                        help="bank weights of a, p, q, r, s and t (default 2,1,3,1,1,3)")
    parser.add_argument("--units", type=int, choices=(1, 2), default=2)
    parser.add_argument("--show", type=int, default=5, help="failures to list")
    arguments = parser.parse_args()

    failures, cycles, usage = check(arguments.weights, arguments.units)
    for line in failures[:arguments.show]:
        print(line, file=sys.stderr)

    weights = ",".join(str(weight) for weight in arguments.weights)
    verdict = "pass" if not failures else f"FAIL ({len(failures)} violations)"
    print(f"bank map {weights}, {arguments.units} unit(s): {cycles} read cycles, "
          f"{model.N - 1} input pairs, {model.N // 2} output pairs, "
          f"addresses per bank {'/'.join(str(u) for u in usage)}: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
