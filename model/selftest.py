#!/usr/bin/env python3
import sys
import time
from fractions import Fraction

import numpy as np

import generate_cases
import terrace_model as model

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)


# literal reference, one point at a time
def literal_rnd(value, shift):
    return value if shift == 0 else (value + 2 ** (shift - 1)) // 2 ** shift


def literal_sat16(value):
    return min(max(value, -32768), 32767)


def literal_transform(real, imag, scale):
    grid = {model.input_point(n): (int(real[n]), int(imag[n])) for n in range(model.N)}
    overflow = 0
    for pass_index, size in enumerate(model.SHAPE):
        shift = (scale >> (2 * pass_index)) & 3
        table = model.SPEC_COEFFICIENTS[size]
        result = {}
        for point in grid:
            if point[pass_index] != 0:
                continue
            group = []
            for i in range(size):
                member = list(point)
                member[pass_index] = i
                group.append(tuple(member))
            for k in range(size):
                sum_real = sum(grid[g][0] * table[i * k % size][0] - grid[g][1] * table[i * k % size][1]
                               for i, g in enumerate(group))
                sum_imag = sum(grid[g][0] * table[i * k % size][1] + grid[g][1] * table[i * k % size][0]
                               for i, g in enumerate(group))
                b_real, b_imag = literal_rnd(sum_real, 14), literal_rnd(sum_imag, 14)
                if pass_index in (1, 2):
                    q, r = point[2], point[3]
                    w = k * (3 * q + r) % 27 if pass_index == 1 else 3 * k * r % 27
                    c_real, c_imag = model.SPEC_COEFFICIENTS[27][w]
                    y_real = literal_rnd(b_real * c_real - b_imag * c_imag, 14 + shift)
                    y_imag = literal_rnd(b_real * c_imag + b_imag * c_real, 14 + shift)
                else:
                    y_real, y_imag = literal_rnd(b_real, shift), literal_rnd(b_imag, shift)
                if literal_sat16(y_real) != y_real or literal_sat16(y_imag) != y_imag:
                    overflow |= 1 << pass_index
                result[group[k]] = (literal_sat16(y_real), literal_sat16(y_imag))
        grid = result
    outputs = [grid[model.output_point(k)] for k in range(model.N)]
    return [o[0] for o in outputs], [o[1] for o in outputs], overflow


def literal_weight(h_real, h_imag, f_shift, c_shift):
    power = h_real * h_real + h_imag * h_imag
    if power == 0:
        return 0, 0, 0, False
    w_real = int(Fraction(h_real * 2 ** f_shift, power))
    w_imag = int(Fraction(-h_imag * 2 ** f_shift, power))
    clipped = not (-2048 <= w_real <= 2047 and -2048 <= w_imag <= 2047)
    w_real, w_imag = min(max(w_real, -2048), 2047), min(max(w_imag, -2048), 2047)
    return w_real, w_imag, min(power // 2 ** c_shift, 255), clipped


# index maps
def check_maps():
    for name, flat in (("input", model.INPUT_FLAT), ("output", model.OUTPUT_FLAT)):
        expect(len(np.unique(flat)) == model.N, f"{name} map is not a bijection")


# butterfly sum range
def check_butterfly_range():
    for size in (3, 4, 5, 7):
        table = model.SPEC_COEFFICIENTS[size]
        worst = max(sum(abs(table[i * k % size][0]) + abs(table[i * k % size][1]) for i in range(size))
                    for k in range(size))
        bound = literal_rnd(worst * 32768, 14)
        expect(bound < 2 ** 19, f"B of the {size}-point butterfly needs more than 20 bits ({bound})")


# fixed point against numpy, shifts 0
def check_against_numpy():
    generator = np.random.default_rng(7)
    # 3780 x 8 stays below 2^15, so no pass can saturate
    x = generator.integers(-8, 9, size=(model.N, 2))
    exact = np.fft.fft(x[:, 0] + 1j * x[:, 1])
    for name, function, reference in (("forward", model.transform, exact),
                                      ("inverse", model.inverse_transform,
                                       np.fft.ifft(x[:, 0] + 1j * x[:, 1]) * model.N)):
        real, imag, overflow = function(x[:, 0], x[:, 1], 0)
        error = np.abs(real + 1j * imag - reference)
        rms = np.sqrt(np.mean(error ** 2))
        signal = np.sqrt(np.mean(np.abs(reference) ** 2))
        # rounding noise of passes 1 to 5 grows with the later passes to about 12 rms
        expect(overflow == 0, f"{name}: overflow {overflow:#x} with shifts 0")
        expect(rms < 20 and error.max() < 100,
               f"{name}: error rms {rms:.1f} max {error.max():.1f} against signal rms {signal:.0f}")
        print(f"  {name} against numpy: error rms {rms:.2f}, max {error.max():.2f}, signal rms {signal:.0f}")


# fixed point against the literal reference
def check_bit_exact():
    generator = np.random.default_rng(11)
    vectors = [
        ("random, default shifts", 8 * generator.integers(-2048, 2048, size=(model.N, 2)), 0xA56, False),
        ("full scale dc, default shifts", np.full((model.N, 2), 8 * 2047), 0xA56, False),
        ("random, shifts 0", 8 * generator.integers(-2048, 2048, size=(model.N, 2)), 0x000, False),
        ("random, mixed shifts, inverse", 8 * generator.integers(-2048, 2048, size=(model.N, 2)), 0xE4B, True),
    ]
    for name, x, scale, inverse in vectors:
        if inverse:
            real, imag, overflow = model.inverse_transform(x[:, 0], x[:, 1], scale)
            ref_imag, ref_real, ref_overflow = literal_transform(x[:, 1], x[:, 0], scale)
        else:
            real, imag, overflow = model.transform(x[:, 0], x[:, 1], scale)
            ref_real, ref_imag, ref_overflow = literal_transform(x[:, 0], x[:, 1], scale)
        same = np.array_equal(real, ref_real) and np.array_equal(imag, ref_imag)
        expect(same and overflow == ref_overflow,
               f"{name}: model and literal reference differ (overflow {overflow:#x} and {ref_overflow:#x})")
        print(f"  {name}: bit exact {same}, overflow {overflow:06b}")


# boundary hits against the literal reference
def literal_inverted(value, digit):
    return ((value & 0xFFFF) << 1) >> (2 * digit) & 7 in (0b100, 0b101, 0b110)


def literal_hits(grid, pass_index, shift):
    table = model.SPEC_COEFFICIENTS[3]
    hits = np.zeros((2, 2, 4, 8), dtype=np.int64)
    for point in grid:
        if point[pass_index] != 0:
            continue
        group = [point[:pass_index] + (i,) + point[pass_index + 1:] for i in range(3)]
        q, r = point[2], point[3]
        for k in (1, 2):
            b_real = literal_rnd(sum(grid[g][0] * table[i * k % 3][0] - grid[g][1] * table[i * k % 3][1]
                                     for i, g in enumerate(group)), 14)
            b_imag = literal_rnd(sum(grid[g][0] * table[i * k % 3][1] + grid[g][1] * table[i * k % 3][0]
                                     for i, g in enumerate(group)), 14)
            w = k * (3 * q + r) % 27 if pass_index == 1 else 3 * k * r % 27
            c_real, c_imag = model.SPEC_COEFFICIENTS[27][w]
            sums = (b_real * c_real - b_imag * c_imag, b_real * c_imag + b_imag * c_real)
            # rr, ii, ri, ir: the sum each feeds, how a lost 1 moves it, the coefficient part
            for product, (which, step, part) in enumerate(((0, -1, c_real), (0, 1, c_imag), (1, -1, c_imag),
                                                           (1, -1, c_real))):
                before = literal_sat16(literal_rnd(sums[which], 14 + shift))
                after = literal_sat16(literal_rnd(sums[which] + step, 14 + shift))
                for digit in range(8):
                    if before != after and literal_inverted(part, digit):
                        hits[point[0] // 2, k - 1, product, digit] += 1
    return hits


def check_rounding_hits():
    for pass_index, seed in ((1, 5), (2, 6)):
        samples = generate_cases.rounding_samples(pass_index, seed, 768)
        trace = []
        model.transform(8 * samples[:, 0], 8 * samples[:, 1], generate_cases.ROUNDING_SCALE, trace)
        # four times the words puts the ties of a shift by 2 where those of a shift by 0 were
        for shift, factor in ((0, 1), (2, 4)):
            real, imag = (factor * part for part in trace[pass_index - 1])
            grid = {tuple(point): (int(real[tuple(point)]), int(imag[tuple(point)]))
                    for point in model.ALL_POINTS.tolist()}
            counted = model.rounding_hits(real, imag, pass_index, shift)
            same = np.array_equal(counted, literal_hits(grid, pass_index, shift))
            expect(same and counted.sum() > 0, f"pass {pass_index}, shift {shift}: boundary hits differ from the literal reference")
            print(f"  pass {pass_index}, shift {shift}: {counted.sum()} boundary hits, literal reference equal {same}")

    inverted, shown = model.schedule_rows()
    expect(not inverted[0, 0, 7] and not inverted[0, 3, 7], "digit 7 of the cosine is inverted for output 1")
    expect(inverted[:, 1, 5].all() and not shown[:, 1, 5].any(), "row ii 5 can be shown")
    expect(shown.sum() == 60, f"{shown.sum()} rows can be shown, not 60")


def check_equalizer():
    generator = np.random.default_rng(3)
    h = np.concatenate([generator.integers(-40000, 40000, size=(400, 2)) // (1 << generator.integers(0, 15, size=(400, 1))),
                        [[0, 0], [1, 0], [0, -1], [-32768, -32768], [32767, 0], [512, 0], [511, 0]]])
    h = np.clip(h, -32768, 32767)
    for f_shift, c_shift in ((20, 16), (31, 0), (0, 31), (11, 8)):
        w_real, w_imag, csi, clipped = model.equalizer_weights(h[:, 0], h[:, 1], f_shift, c_shift)
        reference = [literal_weight(int(a), int(b), f_shift, c_shift) for a, b in h]
        same = all((w_real[i], w_imag[i], csi[i]) == ref[:3] for i, ref in enumerate(reference))
        expect(same, f"weights differ from the literal reference at F {f_shift}, C {c_shift}")
        expect(clipped == any(ref[3] for ref in reference), f"weight clip differs at F {f_shift}")

    z = generator.integers(-32768, 32768, size=(500, 2))
    w = generator.integers(-2048, 2048, size=(500, 2))
    for g_shift in (0, 8, 14, 31):
        real, imag, clipped = model.equalize(z[:, 0], z[:, 1], w[:, 0], w[:, 1], g_shift)
        reference_real = [literal_sat16(literal_rnd(int(a) * int(c) - int(b) * int(d), g_shift))
                          for (a, b), (c, d) in zip(z, w)]
        reference_imag = [literal_sat16(literal_rnd(int(a) * int(d) + int(b) * int(c), g_shift))
                          for (a, b), (c, d) in zip(z, w)]
        expect(list(real) == reference_real and list(imag) == reference_imag,
               f"carriers differ from the literal reference at G {g_shift}")


# block rules
def run_case(blocks, config=None, writes=()):
    case = {"name": "selftest", "config": {"CONTROL": 5, **(config or {})}, "writes": list(writes), "blocks": blocks}
    stream = generate_cases.build(case)
    return stream, model.simulate(stream.beats, stream.writes)


def check_sequences():
    cir = {"kind": "cir", "source": {"type": "random", "seed": 1, "amplitude": 2047}}
    body = {"kind": "body", "source": {"type": "random", "seed": 2, "amplitude": 800}}
    inverse = {"kind": "inverse", "source": {"type": "random", "seed": 3, "amplitude": 1024}}

    _, result = run_case([body, cir, body])
    events = [block.events for block in result.blocks]
    expect(events[0] == model.EVENT_NO_WEIGHTS, "body before a CIR is not dropped with NO_WEIGHTS")
    expect(len(result.carriers) == model.N, "body before a CIR gave carriers")
    expect(result.blocks_register == (2 | model.BODY << 16), "dropped body was counted")

    _, result = run_case([{"kind": "reserved", "samples": 10}, cir, {**inverse, "extra_beats": 2}])
    expect([block.events & ~model.EVENT_OVERFLOW for block in result.blocks][0::2]
           == [model.EVENT_RESERVED, model.EVENT_EXCESS], "reserved or excess events missing")
    expect(len(result.link) == model.N // 2, "inverse block did not return 1,890 link beats")

    # a tap beyond the header limit is excess, and a single last beat carries one tap
    for taps, control, excess in ((945, 5, 0), (946, 5, model.EVENT_EXCESS), (420, 1, 0), (421, 1, model.EVENT_EXCESS),
                                  (595, 3, 0), (596, 3, model.EVENT_EXCESS)):
        _, result = run_case([{**cir, "samples": taps}], config={"CONTROL": control})
        expect(result.blocks[0].events & model.EVENT_EXCESS == excess, f"CIR of {taps} taps, CONTROL {control}")

    # the taps beyond the limit must not change the weights
    _, short = run_case([{**cir, "samples": 420}, body], config={"CONTROL": 1})
    _, long = run_case([{**cir, "samples": 945}, body], config={"CONTROL": 1})
    expect(np.array_equal(short.carriers, long.carriers), "taps beyond the PN420 limit reached the weights")

    # the ignored high half of a single beat must not reach the transform
    _, odd = run_case([{**inverse, "samples": 3779}])
    stream, _ = run_case([{**inverse, "samples": 3779}])
    stream.beats[-1].data &= 0xFFFFFF
    even = model.simulate(stream.beats, stream.writes)
    expect(odd.link == even.link, "the high half of a single beat was used")

    # abort, with dropped beats around it
    _, result = run_case([cir, {**inverse, "abort_after": 5}, {**inverse, "gap_beats": 0}, {**body, "gap_beats": 3}])
    kinds = [(model.KIND_NAMES[block.kind], block.events & ~model.EVENT_OVERFLOW) for block in result.blocks]
    expect(kinds == [("cir", kinds[0][1]), ("inverse", model.EVENT_ABORT), ("inverse", 0), ("body", 0)],
           f"abort sequence gave {kinds}")
    expect(len(result.link) == model.N // 2 and result.blocks_register == (4 | model.BODY << 16),
           "aborted inverse returned beats or was not counted")

    # configuration is copied only when a CIR starts
    frame = [cir, body]
    _, reference = run_case(frame)
    stream, _ = run_case(frame)
    body_start = next(i for i, beat in enumerate(stream.beats) if beat.first and beat.kind == model.BODY)
    late = model.simulate(stream.beats, stream.writes + [(body_start, model.EQ_CONFIG, 0x00040814),
                                                         (body_start, model.SCALE_FWD, 0)])
    expect(np.array_equal(late.carriers, reference.carriers), "a write after the CIR start changed the body")
    _, changed = run_case(frame, config={"EQ_CONFIG": 0x00040814})
    expect(not np.array_equal(changed.carriers, reference.carriers), "a write before the CIR start had no effect")
    expect(np.array_equal(changed.carriers[:, 2], reference.carriers[:, 2]), "G changed the CSI")


def check_debug_images():
    generator = np.random.default_rng(5)
    w = generator.integers(-2048, 2048, size=(model.N, 2))
    csi = generator.integers(0, 256, size=model.N)
    memories = model.weight_memories(w[:, 0], w[:, 1], csi)
    for k in map(int, generator.integers(0, model.N, size=50)):
        half = (int(memories[k // 2 % 4, k // 8]) >> (32 * (k % 2))) & 0xFFFFFFFF
        expect(half == (w[k, 0] & 0xFFF) | ((w[k, 1] & 0xFFF) << 12) | (csi[k] << 24),
               f"weight memory word of carrier {k}")

    x = generator.integers(-32768, 32768, size=(model.N, 2))
    grid_real = np.zeros(model.N, dtype=np.int64)
    grid_imag = np.zeros(model.N, dtype=np.int64)
    grid_real[model.INPUT_FLAT] = x[:, 0]
    grid_imag[model.INPUT_FLAT] = x[:, 1]
    image = model.bank_words(grid_real, grid_imag)
    for n in generator.integers(0, model.N, size=50):
        bank, address = model.bank_address(model.input_point(int(n)))
        expect(image[bank, address] == (x[n, 0] & 0xFFFF) | ((x[n, 1] & 0xFFFF) << 16), f"bank word of sample {n}")


def check_schedule():
    expect(model.transform_cycles(2) == 3737, f"transform takes {model.transform_cycles(2)} cycles with two units")
    for units in (1, 2):
        for pass_index in range(6):
            points = [point for cycle in model.pass_schedule(pass_index, units) for unit in cycle for point in unit]
            expect(sorted(points) == sorted(map(tuple, model.ALL_POINTS.tolist())),
                   f"pass {pass_index}, {units} unit(s): schedule does not read every point once")


def main():
    start = time.monotonic()
    for check in (check_maps, check_butterfly_range, check_against_numpy, check_bit_exact, check_rounding_hits,
                  check_equalizer, check_sequences, check_debug_images, check_schedule):
        print(check.__name__.replace("_", " "))
        check()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"selftest: {len(failures)} failures, {time.monotonic() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
