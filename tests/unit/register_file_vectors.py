#!/usr/bin/env python3
"""Register operations for register_file_tb, with the responses that the register map gives."""

import argparse
import pathlib
import random

from vector_files import VectorFolder

WRITE, READ, EVENT, STATUS, REGISTER_RESET, CORE_RESET = range(6)
OKAY, SLVERR = 0, 2

IDENTIFICATION = 0x54444654
RESET_VALUES = {0x04: 0x00000004, 0x08: 0x00000a56, 0x0C: 0x00000a56, 0x10: 0x00040A0F}
NO_WEIGHTS = 1 << 9
RESERVED = 1 << 11
WRITE_MASKS = {0x04: 0x00000007, 0x08: 0x00000FFF, 0x0C: 0x00000FFF, 0x10: 0x001F1F1F}
EVENTS_MASK = 0x00000FFF


class RegisterMap:
    def __init__(self):
        self.busy = 0
        self.weights = 0
        self.core_reset = 0
        self.reset()

    def reset(self):
        self.config = dict(RESET_VALUES)
        self.events = 0
        self.count = 0
        self.last_kind = 0

    def write(self, address, data, strobes):
        word = address & 0xFC
        if word >= 0x20:
            return SLVERR
        lanes = sum(0xFF << (8 * lane) for lane in range(4) if strobes >> lane & 1)
        if word in self.config:
            mask = WRITE_MASKS[word] & lanes
            self.config[word] = (self.config[word] & ~mask) | (data & mask)
        elif word == 0x18:
            self.events &= ~(data & lanes & EVENTS_MASK)
        return OKAY

    def read(self, address):
        word = address & 0xFC
        if word >= 0x20:
            return 0, SLVERR
        if word == 0x00:
            return IDENTIFICATION, OKAY
        if word in self.config:
            return self.config[word], OKAY
        if word == 0x14:
            return self.busy | self.weights << 1 | self.core_reset << 2, OKAY
        if word == 0x18:
            return self.events, OKAY
        return self.count | self.last_kind << 16, OKAY

    def event(self, bits, kind):
        if self.core_reset:
            return
        self.events |= bits
        if not bits & (NO_WEIGHTS | RESERVED):
            self.count = (self.count + 1) & 0xFFFF
            self.last_kind = kind


def operations(rng, count):
    model = RegisterMap()
    rows = []

    def emit(kind, address=0, data=0, strobes=0, expect=0, response=0):
        rows.append((kind, address, strobes, response, data, expect))

    def read(address):
        value, response = model.read(address)
        emit(READ, address, expect=value, response=response)

    for address in range(0, 0x20, 4):
        read(address)
    for _ in range(count):
        choice = rng.random()
        address = rng.choice([0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C]) | rng.randrange(4)
        if rng.random() < 0.05:
            address = rng.randrange(0x20, 0x100)
        if choice < 0.35:
            data = rng.getrandbits(32)
            strobes = rng.getrandbits(4) if rng.random() < 0.5 else 0xF
            emit(WRITE, address, data, strobes, response=model.write(address, data, strobes))
        elif choice < 0.75:
            read(address)
        elif choice < 0.88:
            bits = rng.getrandbits(12) & rng.getrandbits(12)
            kind = rng.randrange(4)
            model.event(bits, kind)
            emit(EVENT, data=bits | kind << 12)
        elif choice < 0.96:
            model.busy = rng.getrandbits(1)
            model.weights = rng.getrandbits(1)
            emit(STATUS, data=model.busy | model.weights << 1)
        elif choice < 0.98:
            model.reset()
            emit(REGISTER_RESET)
        else:
            model.core_reset = 1
            emit(CORE_RESET, data=1)
            for _ in range(rng.randint(1, 4)):
                bits = rng.getrandbits(12)
                model.event(bits, 1)
                emit(EVENT, data=bits | 1 << 12)
            read(0x14)
            model.core_reset = 0
            emit(CORE_RESET, data=0)
        if rng.random() < 0.1:
            read(rng.choice([0x14, 0x18, 0x1C]))
    for address in range(0, 0x20, 4):
        read(address)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/regs"))
    args = parser.parse_args()
    rows = operations(random.Random(args.seed), args.count)
    # one line: kind, address, strobes, response, data, expected read data
    lines = [kind << 80 | address << 72 | strobes << 68 | response << 64 | data << 32 | expect
             for kind, address, strobes, response, data, expect in rows]
    vectors = VectorFolder(args.out)
    vectors.write("register_operations.hex", lines, 21)
    vectors.write("register_length.hex", [len(rows)], 8)
    vectors.close()


if __name__ == "__main__":
    main()
