#!/usr/bin/env python3
"""Segments of blocks for terrace_dft_reset_tb, each cut by a core reset, with the outputs from the model."""

import argparse
import os
import random
import sys
from typing import NamedTuple

from vector_files import VectorFolder

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import terrace_model as model  # noqa: E402

N = model.N
CONTROL = 0x5

# events that time a reset, as the testbench numbers them
PASS_START, PASS_DRAIN, READOUT_START, READOUT_END, LOAD, CLEAR = 1, 2, 3, 4, 5, 6

# phase of the edge before a reset: either, reg_clk rising, reg_clk falling
EITHER, RISING, FALLING = 0, 1, 2

KINDS = {"cir": model.CIR, "body": model.BODY, "inverse": model.INVERSE}


class Cut(NamedTuple):
    event: int
    offset: int
    pass_index: int = 0
    beat: int = 0
    stall: int = 0
    phase: int = EITHER


# Every segment but the last ends in the block that the reset cuts. The reset
# comes offset edges after an event of that block: the start of a pass or a
# readout, the last read of a pass, the end of a readout, or the transfer of
# the block's beat with the given index. A clear cut comes offset edges after
# the release of the reset before it, so its blocks are offered and never taken.
# A stall drops both output readies from that edge after the readout start.
SETS = {
    "transforms": (21, [
        (["cir", "body", "cir"], Cut(PASS_START, 20, 0)),
        (["cir", "body", "inverse"], Cut(PASS_START, 300, 2)),
        (["body", "cir", "body", "body"], Cut(PASS_START, 2, 4)),
        (["cir", "inverse", "body", "body"], Cut(PASS_DRAIN, 5, 3)),
        (["cir", "body", "cir"], Cut(PASS_START, 270, 5)),
        (["cir", "body", "cir"], Cut(READOUT_START, 3)),
        (["cir", "body", "cir"], Cut(READOUT_START, 1900)),
        (["body", "cir", "body", "cir"], Cut(READOUT_START, 3804)),
        (["body", "cir", "body", "cir"], Cut(READOUT_END, 4)),
        (["body", "cir", "body", "body"], Cut(READOUT_START, 1000)),
        (["cir", "body", "inverse"], Cut(READOUT_START, 600)),
        (["body", "cir", "inverse", "body"], None),
    ]),
    "loads": (22, [
        (["cir"], Cut(LOAD, 0, beat=0, phase=RISING)),
        (["cir", "body", "cir"], Cut(LOAD, 0, beat=200, phase=FALLING)),
        (["cir", "inverse", "body"], Cut(LOAD, 3, beat=1000, phase=RISING)),
        (["body"], Cut(LOAD, 0, beat=500, phase=FALLING)),
        (["cir", "body", "inverse"], Cut(LOAD, 0, beat=1889, phase=FALLING)),
        (["cir", "body"], Cut(LOAD, 0, beat=1, phase=RISING)),
        (["cir", "body", "inverse"], None),
    ]),
    "clears": (23, [
        (["cir", "body", "inverse"], Cut(PASS_START, 100, 3)),
        (["cir", "body"], Cut(CLEAR, 3)),
        (["cir", "body", "inverse"], Cut(PASS_START, 300, 2)),
        (["inverse"], Cut(CLEAR, 200)),
        (["cir", "body"], Cut(PASS_START, 100, 5)),
        (["body"], Cut(CLEAR, 513)),
        (["cir", "body", "inverse"], Cut(PASS_START, 50, 4)),
        (["cir"], Cut(CLEAR, 516)),
        (["cir", "inverse"], Cut(PASS_START, 10, 1)),
        (["cir", "body"], Cut(CLEAR, 517)),
        (["cir", "body", "inverse"], None),
    ]),
    "pressure": (24, [
        (["cir", "body"], Cut(READOUT_START, 1200, stall=1, phase=RISING)),
        (["cir", "inverse"], Cut(READOUT_START, 900, stall=300, phase=FALLING)),
        (["cir", "body", "body"], Cut(READOUT_START, 3000, stall=2500, phase=FALLING)),
        (["cir", "body", "inverse"], Cut(READOUT_START, 1900, stall=1880, phase=RISING)),
        (["body", "cir", "body", "inverse"], None),
    ]),
}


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


# 16-bit fields from the top: beats, carriers, link beats, armed beat, stall,
# then event, pass, phase and partial in four bits each, and the offset
def segment_word(beats, carriers, link, cut, armed, partial):
    if cut is None:
        cut = Cut(0, 0)
    return ((beats << 96) | (carriers << 80) | (link << 64) | (armed << 48) | (cut.stall << 32)
            | (cut.event << 28) | (cut.pass_index << 24) | (cut.phase << 20) | (int(partial) << 16) | cut.offset)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/unitrun/terrace_dft_reset/transforms")
    parser.add_argument("--set", choices=sorted(SETS), default="transforms")
    arguments = parser.parse_args()
    seed, segments = SETS[arguments.set]
    rng = random.Random(seed)

    def samples(kind):
        count, amplitude = (945, 60) if kind == "cir" else (N, 600)
        return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(count)]

    beat_lines = []
    segment_lines = []
    carrier_lines = []
    link_lines = []
    writes = [(0, model.CONTROL, CONTROL)]
    for kinds, cut in segments:
        blocks = [block_beats(KINDS[kind], samples(kind)) for kind in kinds]
        beats = [beat for block in blocks for beat in block]
        event = cut.event if cut is not None else 0

        # the cut block is processed but gives no output before the reset
        whole = model.simulate(beats, writes)
        dropped = [block.events & (model.EVENT_RESERVED | model.EVENT_NO_WEIGHTS) != 0 for block in whole.blocks]
        if event not in (0, LOAD, CLEAR) and dropped[-1]:
            raise ValueError(f"segment {kinds}: the reset would cut a dropped block")
        if event == LOAD and not 0 <= cut.beat < len(blocks[-1]):
            raise ValueError(f"segment {kinds}: block of {len(blocks[-1])} beats has no beat {cut.beat}")
        partial = event in (READOUT_START, READOUT_END) and kinds[-1] != "cir"
        if event == CLEAR:
            done = []
        elif event == 0 or partial:
            done = blocks
        else:
            done = blocks[:-1]
        carriers, link = output_words(model.simulate([beat for block in done for beat in block], writes))

        # a block that the model drops carries no role, so it opens no gate
        for index, block in enumerate(blocks):
            drop = dropped[index] if index < len(dropped) else True
            beat_lines += [beat_word(beat, not drop) for beat in block]
        carrier_lines += carriers
        link_lines += link
        armed = len(beats) - len(blocks[-1]) + cut.beat if event == LOAD else len(beats) - 1
        segment_lines.append(segment_word(len(beats), len(carriers), len(link), cut, armed, partial))
        print(f"{' '.join(kinds):28s} {len(beats):5d} beats, {len(carriers):5d} carriers, {len(link):5d} link "
              f"beats, cut {tuple(cut) if cut is not None else None}")

    vectors = VectorFolder(arguments.out)
    vectors.write("segments.hex", segment_lines, 28)
    vectors.write("beats.hex", beat_lines, 14)
    vectors.write("carriers.hex", carrier_lines, 11)
    vectors.write("link.hex", link_lines, 17)
    vectors.close()


if __name__ == "__main__":
    main()
