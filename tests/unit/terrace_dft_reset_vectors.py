#!/usr/bin/env python3
"""Segments of blocks for terrace_dft_reset_tb, each cut by a core reset, with the outputs from the model."""

import argparse
import os
import random
import sys

from vector_files import VectorFolder

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import terrace_model as model  # noqa: E402

N = model.N
CONTROL = 0x5
SEED = 21

# events that time a reset, as the testbench numbers them
PASS_START, PASS_DRAIN, READOUT_START, READOUT_END = 1, 2, 3, 4

KINDS = {"cir": model.CIR, "body": model.BODY, "inverse": model.INVERSE}

# Every segment but the last ends in the block that the reset cuts, timed by
# an event of that block and the edges after it. The blocks before it must
# give their outputs, and a body right after a reset must be dropped. A body or
# inverse block cut in its readout has sent part of its outputs.
SEGMENTS = [
    (["cir", "body", "cir"], (PASS_START, 0, 20)),
    (["cir", "body", "inverse"], (PASS_START, 2, 300)),
    (["body", "cir", "body", "body"], (PASS_START, 4, 2)),
    (["cir", "inverse", "body", "body"], (PASS_DRAIN, 3, 5)),
    (["cir", "body", "cir"], (PASS_START, 5, 270)),
    (["cir", "body", "cir"], (READOUT_START, 0, 3)),
    (["cir", "body", "cir"], (READOUT_START, 0, 1900)),
    (["body", "cir", "body", "cir"], (READOUT_START, 0, 3804)),
    (["body", "cir", "body", "cir"], (READOUT_END, 0, 4)),
    (["body", "cir", "body", "body"], (READOUT_START, 0, 1000)),
    (["cir", "body", "inverse"], (READOUT_START, 0, 600)),
    (["body", "cir", "inverse", "body"], None),
]


def field(sample):
    i, q = sample
    return (i & 0xFFF) | ((q & 0xFFF) << 12)


def block_beats(kind, samples):
    count = len(samples)
    total = (count + 1) // 2
    padded = samples + [(0, 0)] * (2 * total - count)
    beats = []
    for j in range(total):
        last = j == total - 1
        single = last and count % 2 == 1
        data = field(padded[2 * j]) | (0 if single else field(padded[2 * j + 1]) << 24)
        beats.append(model.Beat(data, first=j == 0, last=last, single=single, kind=kind))
    return beats


# 55 first, 54 last, 53 single, 52:51 kind, 50 ends a processed inverse block,
# 49 a processed body, 48 a processed CIR, 47:0 sync_in_data
def beat_word(beat, processed):
    role = 0
    if beat.last and processed:
        role = {model.CIR: 1, model.BODY: 2, model.INVERSE: 4}[beat.kind]
    return ((int(beat.first) << 55) | (int(beat.last) << 54) | (int(beat.single) << 53)
            | (beat.kind << 51) | (role << 48) | beat.data)


def output_words(sequence):
    carriers = [(int(last) << 40) | (int(csi) << 32) | ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)
                for i, q, csi, last in sequence.carriers]
    link = [(last << 64) | word for word, last in sequence.link]
    return carriers, link


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/unitrun/terrace_dft_reset")
    arguments = parser.parse_args()
    rng = random.Random(SEED)

    def samples(kind):
        count, amplitude = (945, 60) if kind == "cir" else (N, 600)
        return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(count)]

    beat_lines = []
    segment_lines = []
    carrier_lines = []
    link_lines = []
    writes = [(0, model.CONTROL, CONTROL)]
    for kinds, cut in SEGMENTS:
        blocks = [block_beats(KINDS[kind], samples(kind)) for kind in kinds]
        beats = [beat for block in blocks for beat in block]

        # the cut block is processed but gives no output before the reset
        whole = model.simulate(beats, writes)
        dropped = [block.events & (model.EVENT_RESERVED | model.EVENT_NO_WEIGHTS) != 0 for block in whole.blocks]
        if cut is not None and dropped[-1]:
            raise ValueError(f"segment {kinds}: the reset would cut a dropped block")
        partial = cut is not None and cut[0] in (READOUT_START, READOUT_END) and kinds[-1] != "cir"
        done = blocks if cut is None or partial else blocks[:-1]
        carriers, link = output_words(model.simulate([beat for block in done for beat in block], writes))

        for block, drop in zip(blocks, dropped):
            beat_lines += [beat_word(beat, not drop) for beat in block]
        carrier_lines += carriers
        link_lines += link
        event, pass_index, offset = cut if cut is not None else (0, 0, 0)
        segment_lines.append((len(beats) << 64) | (len(carriers) << 48) | (len(link) << 32) | (event << 28)
                             | (pass_index << 24) | (int(partial) << 20) | offset)
        print(f"{' '.join(kinds):28s} {len(beats):5d} beats, {len(carriers):5d} carriers, {len(link):5d} link "
              f"beats, cut {cut}")

    vectors = VectorFolder(arguments.out)
    vectors.write("segments.hex", segment_lines, 20)
    vectors.write("beats.hex", beat_lines, 14)
    vectors.write("carriers.hex", carrier_lines, 11)
    vectors.write("link.hex", link_lines, 17)
    vectors.close()


if __name__ == "__main__":
    main()
