#!/usr/bin/env python3
"""Blocks, register settings and expected outputs for terrace_dft_reset_phase_tb."""

import argparse
import os
import random
import sys

from vector_files import VectorFolder
from terrace_dft_reset_vectors import KINDS, block_beats, beat_word

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import terrace_model as model  # noqa: E402

N = model.N
SEED = 31
ENABLE = 0x5
CONFIGURATION = (model.CONTROL, model.SCALE_FWD, model.SCALE_INV, model.EQ_CONFIG)
STATUS_WEIGHTS = 0x2

REGISTER, CORE, BOTH = "register", "core", "both"
LAST = -1
ABORTED_BEATS = 400

# Each group names its blocks, the reset that it takes, the first of its blocks
# that ends after a register reset (EVENTS and BLOCKS count from there), and the
# beat whose transfer times the reset, as a block and a beat of it. A block
# given with a beat count is cut short and aborted by the next first beat.
GROUPS = [
    (["cir", "body", "inverse"], REGISTER, 1, (1, LAST)),
    (["cir", "body"], REGISTER, 0, (0, 300)),
    (["cir", "body", "inverse"], None, 0, None),
    (["cir"], CORE, None, (0, 100)),
    (["inverse", "body", "cir", "body"], None, 0, None),
    (["cir", "body", "inverse"], REGISTER, 1, (1, LAST)),
    (["inverse"], REGISTER, 0, (0, LAST)),
    ([("inverse", ABORTED_BEATS), "inverse"], REGISTER, 1, (1, 0)),
    (["cir", "body"], BOTH, None, (1, LAST)),
    (["cir", "body", "inverse"], None, 0, None),
]

# The testbench writes the settings of a group before its first beat, those of
# group 3 while rst_n is asserted and those of group 9 after both resets, ahead
# of its first beat. Each value differs from the reset value and from the
# others, so that a block that takes the wrong configuration gives other
# outputs. A register reset returns the registers to their reset values, and
# the testbench writes ENABLE again after it.
SETTINGS = {
    0: [(model.SCALE_FWD, 0xA5A), (model.SCALE_INV, 0x95A), (model.EQ_CONFIG, 0x00050B0F),
        (model.CONTROL, ENABLE)],
    1: [(model.SCALE_FWD, 0x966), (model.EQ_CONFIG, 0x0004090F)],
    2: [(model.SCALE_INV, 0xA66)],
    3: [(model.SCALE_FWD, 0x96A)],
    5: [(model.SCALE_FWD, 0x65A), (model.SCALE_INV, 0x6A6), (model.EQ_CONFIG, 0x0005090F)],
    9: [(model.SCALE_FWD, 0x59A), (model.SCALE_INV, 0x69A), (model.EQ_CONFIG, 0x0004080F)],
}
SETTINGS_AFTER_RESET = (3, 9)


def carrier_words(block):
    real, imag, csi, _ = block.carriers
    return [((k == N - 1) << 40) | (int(csi[k]) << 32) | ((int(imag[k]) & 0xFFFF) << 16) | (int(real[k]) & 0xFFFF)
            for k in range(N)]


def link_words(block):
    return [(int(m == N // 2 - 1) << 64) | word for m, word in enumerate(model.link_beats(*block.link))]


def weights_valid(blocks):
    valid = False
    for block in blocks:
        if block.kind == model.CIR:
            valid = not block.aborted
    return valid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/unitrun/terrace_dft_reset_phase")
    arguments = parser.parse_args()
    rng = random.Random(SEED)

    def samples(kind):
        count, amplitude = (945, 60) if kind == "cir" else (N, 600)
        return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(count)]

    def blocks_of(names):
        blocks = []
        for name in names:
            kind, beats = name if isinstance(name, tuple) else (name, None)
            block = block_beats(KINDS[kind], samples(kind))
            if beats is not None:
                block = block[:beats]
                block[-1].last = False
                block[-1].single = False
            blocks.append(block)
        return blocks

    groups = [blocks_of(names) for names, _, _, _ in GROUPS]

    # Runs of the model from one core reset to the next. A register reset is
    # written to the model as the reset values ahead of the next group, which
    # holds because no CIR starts between it and that group.
    registers = model.RegisterFile()
    runs = []
    run_groups = []
    beats = []
    writes = []
    for number, (_, reset, _, _) in enumerate(GROUPS):
        if number not in SETTINGS_AFTER_RESET:
            for address, data in SETTINGS.get(number, []):
                registers.write(address, data)
                writes.append((len(beats), address, data))
        beats += [beat for block in groups[number] for beat in block]
        run_groups.append(number)
        if reset == REGISTER:
            registers = model.RegisterFile()
            registers.write(model.CONTROL, ENABLE)
            writes += [(len(beats), address, registers.values[address]) for address in CONFIGURATION]
        if reset in (CORE, BOTH) or number == len(GROUPS) - 1:
            runs.append((model.simulate(beats, writes), run_groups))
            if reset == BOTH:
                registers = model.RegisterFile()
                registers.write(model.CONTROL, ENABLE)
            for address, data in SETTINGS.get(number + 1 if reset == BOTH else number, []):
                registers.write(address, data)
            beats = []
            writes = [(0, address, registers.values[address]) for address in CONFIGURATION]
            run_groups = []

    # BLOCKS counts on through a core reset, because the register file keeps
    # its contents
    group_lines = []
    beat_lines = []
    carrier_lines = []
    link_lines = []
    count = 0
    last_kind = 0
    for run, numbers in runs:
        ended_before = 0
        if numbers[0] > 0 and GROUPS[numbers[0] - 1][1] == BOTH:
            count = 0
            last_kind = 0
        for number in numbers:
            names, reset, counted_from, arm = GROUPS[number]
            blocks = groups[number]
            ended = run.blocks[ended_before:ended_before + len(blocks)]
            if reset in (CORE, BOTH):
                ended = ended[:len(blocks) - 1]
            ended_before += len(ended)

            carriers = []
            link = []
            for block in ended:
                if block.carriers is not None:
                    carriers += carrier_words(block)
                if block.link is not None:
                    link += link_words(block)
            for index, block in enumerate(blocks):
                processed = index < len(ended) and not ended[index].events & (model.EVENT_RESERVED
                                                                               | model.EVENT_NO_WEIGHTS)
                beat_lines += [beat_word(beat, processed) for beat in block]
            carrier_lines += carriers
            link_lines += link

            # registers at rest after the group, with EVENTS cleared after each check
            events = 0
            if reset == REGISTER:
                count = 0
                last_kind = 0
                ended = ended[counted_from:]
            for block in ended:
                events |= block.events
                if block.counted:
                    count += 1
                    last_kind = block.kind
            status = STATUS_WEIGHTS if weights_valid(run.blocks[:ended_before]) else 0
            blocks_register = (last_kind << 16) | count

            armed = 0
            if arm is not None:
                block_index, beat = arm
                armed = sum(len(block) for block in blocks[:block_index])
                armed += len(blocks[block_index]) - 1 if beat == LAST else beat
            group_lines.append((armed << 96) | (sum(len(block) for block in blocks) << 80) | (len(carriers) << 64)
                               | (len(link) << 48) | (status << 40) | (events << 24) | blocks_register)
            kinds = " ".join(name if isinstance(name, str) else f"{name[0]}[:{name[1]}]" for name in names)
            print(f"group {number}: {kinds:30s} {len(carriers):5d} carriers, {len(link):5d} link beats, "
                  f"reset {reset} at beat {armed}, STATUS {status:x} EVENTS {events:03x} BLOCKS {blocks_register:05x}")

    setting_lines = [(step << 40) | (address << 32) | data
                     for step, pairs in SETTINGS.items() for address, data in pairs]

    vectors = VectorFolder(arguments.out)
    vectors.write("groups.hex", group_lines, 28)
    vectors.write("settings.hex", setting_lines, 11)
    vectors.write("beats.hex", beat_lines, 14)
    vectors.write("carriers.hex", carrier_lines, 11)
    vectors.write("link.hex", link_lines, 17)
    vectors.close()


if __name__ == "__main__":
    main()
