#!/usr/bin/env python3
"""Stimulus and expected beats for radix_unit_tb.

The expected values follow the butterfly formulas of the specification
literally, with exact integer arithmetic, and share nothing with the RTL.
"""

import argparse
import math
import random

from vector_files import VectorFolder

LATENCY = 8
POINTS = {0: 4, 1: 3, 2: 3, 3: 3, 4: 5, 5: 7}
EXTREMES = (-32768, -32767, -16384, -1, 0, 1, 16383, 32767)


def coefficient(m, size):
    angle = 2 * math.pi * m / size
    real = math.floor(16384 * math.cos(angle) + 0.5)
    imag = math.floor(-16384 * math.sin(angle) + 0.5)
    return real, imag


TABLES = {size: [coefficient(m, size) for m in range(size)] for size in (3, 4, 5, 7, 27)}

# spot checks against the printed tables
assert TABLES[3][1] == (-8192, -14189)
assert TABLES[5][2] == (-13255, -9630)
assert TABLES[7][3] == (-14761, -7109)
assert TABLES[27][7] == (-953, -16356)
assert TABLES[27][13] == (-16273, -1902)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return min(max(value, -32768), 32767)


def butterfly(pass_index, shift, step, points):
    """Outputs y_k as (real, imag) and, for each, whether sat16 clipped."""
    size = POINTS[pass_index]
    table = TABLES[size]
    outputs = []
    clipped = []
    for k in range(size):
        real = 0
        imag = 0
        for i, (xr, xi) in enumerate(points):
            cr, ci = table[(i * k) % size]
            real += xr * cr - xi * ci
            imag += xr * ci + xi * cr
        br = rnd(real, 14)
        bi = rnd(imag, 14)
        if pass_index in (1, 2):
            cr, ci = TABLES[27][(k * step) % 27]
            wide_real = rnd(br * cr - bi * ci, 14 + shift)
            wide_imag = rnd(br * ci + bi * cr, 14 + shift)
        else:
            wide_real = rnd(br, shift)
            wide_imag = rnd(bi, shift)
        yr = sat16(wide_real)
        yi = sat16(wide_imag)
        clipped.append(yr != wide_real or yi != wide_imag)
        outputs.append((yr, yi))
    return outputs, clipped


def word(point):
    real, imag = point
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def beats_of(size, points, outputs, clipped, garbage):
    """Split points and outputs into beats of four lanes."""
    def lanes(values, count, fill):
        words = [word(v) for v in values[:count]]
        return words + fill[len(words):]

    first_in = lanes(points, 4, garbage[0:4])
    first_out = lanes(outputs, 4, [0, 0, 0, 0])
    if size <= 4:
        return [(first_in, first_out, any(clipped))]
    second_in = lanes(points[4:], 4, garbage[4:8])
    second_out = lanes(outputs[4:], 4, [0, 0, 0, 0])
    return [(first_in, first_out, any(clipped[:4])), (second_in, second_out, any(clipped[4:]))]


def component(rng, style):
    if style == "random":
        return rng.randint(-32768, 32767)
    if style == "extreme":
        return rng.choice(EXTREMES)
    if style == "small":
        return rng.randint(-64, 64)
    return rng.choice((-32768, 32767))


def make_points(rng, size, case):
    if case == "low":
        return [(-32768, -32768)] * size
    if case == "high":
        return [(32767, 32767)] * size
    if case == "mixed":
        return [(-32768, 32767) if i % 2 else (32767, -32768) for i in range(size)]
    if case == "impulse":
        hit = rng.randrange(size)
        return [(component(rng, "rail"), component(rng, "rail")) if i == hit else (0, 0)
                for i in range(size)]
    style = rng.choice(("random", "random", "extreme", "small", "rail"))
    return [(component(rng, style), component(rng, style)) for _ in range(size)]


def make_step(rng, pass_index):
    if pass_index == 1:
        # 3q + r in normal use; a few reach the rest of the table
        return rng.randrange(27) if rng.random() < 0.1 else rng.randrange(9)
    if pass_index == 2:
        return 3 * rng.randrange(3)
    return 0


def generate(seed, butterflies):
    rng = random.Random(seed)
    cycles = []

    def idle(count, pass_index, shift):
        for _ in range(count):
            lanes = [rng.getrandbits(32) for _ in range(4)]
            cycles.append(((0, 0, pass_index, shift, rng.getrandbits(5), lanes), None))

    corner_cases = ["low", "high", "mixed", "impulse", "impulse"]
    for pass_index in range(6):
        size = POINTS[pass_index]
        for shift in range(4):
            idle(2, pass_index, shift)
            cases = corner_cases + ["random"] * butterflies
            for case in cases:
                points = make_points(rng, size, case)
                step = make_step(rng, pass_index)
                outputs, clipped = butterfly(pass_index, shift, step, points)
                garbage = [rng.getrandbits(32) for _ in range(8)]
                beats = beats_of(size, points, outputs, clipped, garbage)
                for beat, (lanes_in, lanes_out, beat_clipped) in enumerate(beats):
                    stimulus = (1, beat, pass_index, shift, step, lanes_in)
                    cycles.append((stimulus, (beat, int(beat_clipped), lanes_out)))
                # back to back most of the time, sometimes a gap
                if rng.random() < 0.15:
                    idle(rng.randint(1, 3), pass_index, shift)
            # drain before the pass or shift changes
            idle(LATENCY + 2, pass_index, shift)
    idle(LATENCY + 2, 0, 0)
    return cycles


def write(cycles, folder):
    stimulus = []
    expected = []
    for (valid, second, pass_index, shift, step, lanes), result in cycles:
        value = 1 << 12 | valid << 11 | second << 10 | pass_index << 7 | shift << 5 | step
        for lane in reversed(lanes):
            value = value << 32 | lane
        stimulus.append(value)
        if result is None:
            value = 0
        else:
            beat, clipped, lanes_out = result
            value = 1 << 2 | beat << 1 | clipped
            for lane in reversed(lanes_out):
                value = value << 32 | lane
        expected.append(value)
    vectors = VectorFolder(folder)
    vectors.write("radix_unit_stimulus.hex", stimulus, 36)
    vectors.write("radix_unit_expected.hex", expected, 33)
    vectors.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/radix", help="folder for the .hex files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--butterflies", type=int, default=200,
                        help="random butterflies per pass and shift")
    arguments = parser.parse_args()
    cycles = generate(arguments.seed, arguments.butterflies)
    write(cycles, arguments.out)
    beats = sum(1 for _, expected in cycles if expected is not None)
    print(f"{len(cycles)} cycles, {beats} beats in {arguments.out}")


if __name__ == "__main__":
    main()
