#!/usr/bin/env python3
"""Stimulus for stream_output_tb: port words and per-cycle ready and issue patterns."""

import argparse
import pathlib
import random

from vector_files import VectorFolder

CARRIER_WIDTH = 41
LINK_WIDTH = 65


def phase(rng, cycles, ready, attempt, full_rate=False, reset=False):
    """Yield per-cycle flags for both ports; ready and attempt are probabilities."""
    for _ in range(cycles):
        flags = 0
        for port in range(2):
            if rng.random() < ready:
                flags |= 1 << (2 * port)
            if rng.random() < attempt:
                flags |= 2 << (2 * port)
        if full_rate:
            flags |= 1 << 4
        if reset:
            flags |= 1 << 5
        yield flags


def patterns(rng):
    cycles = []
    cycles += phase(rng, 2000, 1.0, 1.0, full_rate=True)
    cycles += phase(rng, 3000, 0.5, 1.0)
    cycles += phase(rng, 300, 0.0, 1.0)
    cycles += phase(rng, 600, 1.0, 1.0)
    cycles += phase(rng, 2000, 0.9, 0.7)
    cycles += phase(rng, 2000, 0.1, 0.9)
    cycles += phase(rng, 20, 0.5, 1.0, reset=True)
    for _ in range(40):
        burst = rng.randint(1, 60)
        cycles += phase(rng, burst, rng.choice([0.0, 1.0, 0.3]), rng.choice([1.0, 0.5]))
    cycles += phase(rng, 3000, 0.7, 0.7)
    cycles += phase(rng, 400, 1.0, 0.0)
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/regs"))
    args = parser.parse_args()
    rng = random.Random(args.seed)
    folder = VectorFolder(args.out)

    cycles = patterns(rng)
    # every cycle can push at most one word per port
    words = len(cycles)
    folder.write("stream_cycles.hex", cycles, 2)
    folder.write("stream_carrier_words.hex", [rng.getrandbits(CARRIER_WIDTH) for _ in range(words)], 11)
    folder.write("stream_link_words.hex", [rng.getrandbits(LINK_WIDTH) for _ in range(words)], 17)
    folder.write("stream_length.hex", [len(cycles)], 8)
    folder.close()


if __name__ == "__main__":
    main()
