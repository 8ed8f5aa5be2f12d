"""Stimulus and expected streams for terrace_dft_smoke_tb, from the reference model."""
import os
import random
import sys

import numpy as np

from vector_files import VectorFolder

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import terrace_model as model  # noqa: E402

N = model.N
SCALE = 0xA56
SEED = 5


def beat_word(beat):
    return ((int(beat.first) << 55) | (int(beat.last) << 54) | (int(beat.single) << 53)
            | (beat.kind << 51) | beat.data)


def field(sample):
    i, q = sample
    return (i & 0xFFF) | ((q & 0xFFF) << 12)


def block_beats(kind, samples, extra_beats=0):
    count = len(samples)
    total = (count + 1) // 2 + extra_beats
    padded = samples + [(0, 0)] * (2 * total - count)
    beats = []
    for j in range(total):
        last = j == total - 1
        single = last and extra_beats == 0 and count % 2 == 1
        data = field(padded[2 * j]) | (0 if single else field(padded[2 * j + 1]) << 24)
        beats.append(model.Beat(data, first=j == 0, last=last, single=single, kind=kind))
    return beats


def cut_block(kind, samples, beats):
    """The first beats of a block that a later first beat aborts."""
    return block_beats(kind, samples)[:beats]


def bank_words(real, imag):
    return [(int(i) & 0xFFFF) | ((int(q) & 0xFFFF) << 16) for i, q in zip(real, imag)]


def stored(samples, limit):
    kept = np.zeros((N, 2), dtype=np.int64)
    kept[:min(len(samples), limit)] = 8 * np.array(samples[:limit], dtype=np.int64)
    return kept


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/ctl/smoke"
    rng = random.Random(SEED)

    def random_samples(count, amplitude):
        return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(count)]

    cir = random_samples(945, 60)
    inverse = random_samples(N, 600)
    body = random_samples(N, 600)
    cir_short = random_samples(421, 60)
    body_long = random_samples(N, 600)

    # a stray beat, a reserved block and a body before any CIR are dropped
    beats = [model.Beat(0x123456)]
    beats += block_beats(model.RESERVED, random_samples(4, 2047))
    beats += block_beats(model.BODY, random_samples(6, 2047))
    beats += block_beats(model.CIR, cir)
    beats += block_beats(model.INVERSE, inverse)
    beats += block_beats(model.BODY, body)
    # the next first beat aborts these two
    beats += cut_block(model.INVERSE, random_samples(N, 2047), 300)
    beats += cut_block(model.RESERVED, random_samples(8, 2047), 2)
    beats += block_beats(model.CIR, cir_short)
    beats += block_beats(model.BODY, body_long + random_samples(4, 2047))

    # the equalizer inputs
    channel = []
    bodies = []
    for samples in (cir, cir_short):
        grid = stored(samples, 945)
        real, imag, _ = model.transform(grid[:, 0], grid[:, 1], SCALE)
        channel += bank_words(real, imag)
    for samples in (body, body_long):
        grid = stored(samples, N)
        real, imag, _ = model.transform(grid[:, 0], grid[:, 1], SCALE)
        bodies += bank_words(real, imag)

    result = model.simulate(beats, [(0, model.CONTROL, 0x5)])
    link = [(last << 64) | word for word, last in result.link]
    carriers = [(int(last) << 40) | (int(csi) << 32) | ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)
                for i, q, csi, last in result.carriers]

    vectors = VectorFolder(folder)
    vectors.write("beats.hex", [beat_word(beat) for beat in beats], 14)
    vectors.write("channel.hex", channel, 8)
    vectors.write("body.hex", bodies, 8)
    vectors.write("link.hex", link, 17)
    vectors.write("carriers.hex", carriers, 11)
    vectors.write("counts.hex", [len(beats), len(channel), len(bodies), len(link), len(carriers), 1,
                                 result.events, result.blocks_register], 8)
    vectors.close()
    print(f"{len(beats)} beats, events {result.events:03x}, blocks {result.blocks_register:05x}")


if __name__ == "__main__":
    main()
