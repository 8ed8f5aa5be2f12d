#!/usr/bin/env python3
"""Vectors for the equalizer unit testbench."""

import argparse
import random
from pathlib import Path

from vector_files import VectorFolder

CARRIERS = 3780
MEMORIES = 4
WORDS = 512
DRAIN = 40


def trunc_div(numerator, divisor):
    quotient = abs(numerator) // divisor
    return quotient if numerator >= 0 else -quotient


def clip(value, low, high):
    return min(max(value, low), high), not low <= value <= high


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def weight(hi, hq, f, c):
    """Return (wi, wq, csi, clipped) for one channel carrier."""
    power = hi * hi + hq * hq
    csi = min(power >> c, 255)
    if power == 0:
        return 0, 0, csi, False
    wi, clip_i = clip(trunc_div(hi << f, power), -2048, 2047)
    wq, clip_q = clip(trunc_div(-hq << f, power), -2048, 2047)
    return wi, wq, csi, clip_i or clip_q


def carrier(zi, zq, wi, wq, g):
    """Return (ci, cq, clip_i, clip_q) for one body carrier."""
    ci, clip_i = clip(rnd(zi * wi - zq * wq, g), -32768, 32767)
    cq, clip_q = clip(rnd(zi * wq + zq * wi, g), -32768, 32767)
    return ci, cq, clip_i, clip_q


# carrier_csi by (I clipped, Q clipped), None standing for the stored CSI
CARRIER_CSI = {
    (False, False): None,
    (True, False): 0,
    (False, True): 0,
    (True, True): 0,
}


def carrier_csi(stored, clip_i, clip_q):
    value = CARRIER_CSI[(clip_i, clip_q)]
    return stored if value is None else value


CLIP_KINDS = ["neither", "I only", "Q only", "both"]


def half_word(wi, wq, csi):
    return (csi << 24) | ((wq & 0xFFF) << 12) | (wi & 0xFFF)


def signed16(value):
    return value - 65536 if value & 0x8000 else value


class Model:
    """Stream state: carrier counters, weight memories and the pending half."""

    def __init__(self):
        self.memory = [dict() for _ in range(MEMORIES)]
        self.channel_count = 0
        self.body_count = 0
        self.even_half = None

    def reset(self):
        self.channel_count = 0
        self.body_count = 0
        self.even_half = None

    def channel(self, data, f, c):
        hi = signed16(data & 0xFFFF)
        hq = signed16(data >> 16)
        wi, wq, csi, clipped = weight(hi, hq, f, c)
        k = self.channel_count
        half = half_word(wi, wq, csi)
        if k % 2 == 0:
            self.even_half = half
        else:
            self.memory[(k // 2) % 4][k // 8] = (half << 32) | self.even_half
        last = k == CARRIERS - 1
        self.channel_count = 0 if last else k + 1
        return clipped, last

    def body(self, data, g):
        zi = signed16(data & 0xFFFF)
        zq = signed16(data >> 16)
        k = self.body_count
        word = self.memory[(k // 2) % 4][k // 8]
        half = (word >> 32) if k % 2 else word & 0xFFFFFFFF
        wi = ((half & 0xFFF) ^ 0x800) - 0x800
        wq = (((half >> 12) & 0xFFF) ^ 0x800) - 0x800
        stored = half >> 24
        ci, cq, clip_i, clip_q = carrier(zi, zq, wi, wq, g)
        last = k == CARRIERS - 1
        self.body_count = 0 if last else k + 1
        return ci, cq, stored, carrier_csi(stored, clip_i, clip_q), clip_i, clip_q, last


def pack(hi, hq):
    return ((hq & 0xFFFF) << 16) | (hi & 0xFFFF)


def channel_sample(rng, f, style):
    """One channel carrier, drawn to reach the corners of the weight formula."""
    if style == "random":
        return pack(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    pick = rng.random()
    if pick < 0.05:
        return 0
    if pick < 0.12:
        extremes = [-32768, -32767, 32767, 0, 1, -1]
        return pack(rng.choice(extremes), rng.choice(extremes))
    if pick < 0.22:
        return pack(rng.randint(-4, 4), rng.randint(-4, 4))
    if pick < 0.55:
        # one component at a weight near a clipping threshold
        target = rng.choice([2046, 2047, 2048, 2049, 2050, 4095, 4096, 4097])
        magnitude = max(1, min(32768, round((1 << f) / target) + rng.randint(-1, 1)))
        value = magnitude if rng.random() < 0.5 else -magnitude
        value = max(-32768, min(32767, value))
        other = rng.choice([0, 0, rng.randint(-3, 3)])
        return pack(value, other) if rng.random() < 0.5 else pack(other, value)
    bits = rng.randint(0, 15)
    span = 1 << bits
    return pack(rng.randint(-span, span - 1), rng.randint(-span, span - 1))


def body_sample(rng):
    pick = rng.random()
    if pick < 0.1:
        extremes = [-32768, 32767, -32767, 0, 1, -1]
        return pack(rng.choice(extremes), rng.choice(extremes))
    bits = rng.randint(0, 15)
    span = 1 << bits
    return pack(rng.randint(-span, span - 1), rng.randint(-span, span - 1))


class Schedule:
    """Cycle-by-cycle stimulus with the expected results in stream order."""

    def __init__(self):
        self.model = Model()
        self.cycles = []
        self.weights = []
        self.carriers = []
        self.images = []
        self.shifts = (0, 0, 0)
        self.statistics = {
            "weight clips": 0,
            "weights at -2048 unclipped": 0,
            "weights at 2047 unclipped": 0,
            "zero power": 0,
            "power 2^31": 0,
            "csi 255": 0,
            "carriers at -32768 or 32767 unclipped": 0,
        }
        self.clip_kinds = {kind: [0, 0] for kind in CLIP_KINDS}

    def cycle(self, reset=False, enable=False, channel=None, body=None):
        f, c, g = self.shifts
        self.cycles.append((reset, enable, channel, body, f, c, g))

    def idle(self, count, enable=False):
        for _ in range(count):
            self.cycle(enable=enable)

    def scramble(self, rng):
        """Shifts that change after carrier 0, which the equalizer must ignore."""
        self.shifts = (rng.randint(0, 31), rng.randint(0, 31), rng.randint(0, 31))

    def reset(self, count=3):
        for _ in range(count):
            self.cycle(reset=True)
        self.model.reset()

    def gap(self, rng, probability, burst):
        """Number of idle cycles before the next sample."""
        if rng.random() < burst:
            return rng.randint(5, 60)
        count = 0
        while rng.random() > probability:
            count += 1
        return count

    def channel_stream(self, rng, count, probability, style, burst=0.0, scramble=False):
        start = self.shifts
        f, c, _ = start
        self.cycle(enable=True)
        for _ in range(count):
            # carrier 1 right behind carrier 0 when the shifts change after it
            if not (scramble and self.model.channel_count == 1):
                self.idle(self.gap(rng, probability, burst), enable=True)
            if scramble and self.model.channel_count > 0:
                self.scramble(rng)
            if self.model.channel_count == 0:
                f, c, _ = self.shifts
            data = channel_sample(rng, f, style)
            hi = signed16(data & 0xFFFF)
            hq = signed16(data >> 16)
            clipped, last = self.model.channel(data, f, c)
            power = hi * hi + hq * hq
            raw = [trunc_div(hi << f, power), trunc_div(-hq << f, power)] if power else []
            self.statistics["weight clips"] += clipped
            self.statistics["weights at -2048 unclipped"] += raw.count(-2048)
            self.statistics["weights at 2047 unclipped"] += raw.count(2047)
            self.statistics["zero power"] += power == 0
            self.statistics["power 2^31"] += power == 1 << 31
            self.statistics["csi 255"] += min(power >> c, 255) == 255
            self.weights.append((clipped, last))
            self.cycle(enable=True, channel=data)
            if last:
                self.images.append([dict(image) for image in self.model.memory])
                self.scramble(rng)
        self.idle(DRAIN, enable=True)
        self.shifts = start

    def body_stream(self, rng, count, probability, burst=0.0, scramble=False):
        start = self.shifts
        g = start[2]
        self.cycle(enable=True)
        for _ in range(count):
            if not (scramble and self.model.body_count == 1):
                self.idle(self.gap(rng, probability, burst), enable=True)
            if scramble and self.model.body_count > 0:
                self.scramble(rng)
            data = body_sample(rng)
            if self.model.body_count == 0:
                g = self.shifts[2]
            result = self.model.body(data, g)
            ci, cq, stored, _, clip_i, clip_q, last = result
            counts = self.clip_kinds[CLIP_KINDS[clip_i + 2 * clip_q]]
            counts[0] += 1
            counts[1] += stored > 0
            self.statistics["carriers at -32768 or 32767 unclipped"] += (
                not clip_i and ci in (-32768, 32767)) or (not clip_q and cq in (-32768, 32767))
            self.carriers.append(result)
            self.cycle(enable=True, body=data)
            if last:
                self.scramble(rng)
        self.idle(DRAIN, enable=True)
        self.shifts = start

    def write(self, folder):
        stimulus = []
        for reset, enable, channel, body, f, c, g in self.cycles:
            control = (
                (0 if reset else 8)
                | (4 if enable else 0)
                | (2 if channel is not None else 0)
                | (1 if body is not None else 0)
            )
            shifts = (f << 10) | (c << 5) | g
            stimulus.append(control << 80 | shifts << 64 | (channel or 0) << 32 | (body or 0))
        carriers = []
        for ci, cq, stored, csi, clip_i, clip_q, last in self.carriers:
            flags = int(clip_q) * 4 + int(clip_i) * 2 + int(last)
            carriers.append(flags << 48 | stored << 40 | csi << 32 | (cq & 0xFFFF) << 16 | (ci & 0xFFFF))
        memory = []
        for image in self.images:
            for contents in image:
                for address in range(WORDS):
                    word = contents.get(address)
                    memory.append(0 if word is None else 1 << 64 | word)

        vectors = VectorFolder(folder)
        vectors.write("stimulus.hex", stimulus, 21)
        vectors.write("weights.hex", [int(last) * 2 + int(clipped) for clipped, last in self.weights], 1)
        vectors.write("carriers.hex", carriers, 13)
        vectors.write("memory.hex", memory, 17)
        vectors.write("counts.hex", [len(self.cycles), len(self.weights), len(self.carriers), len(self.images)], 8)
        vectors.close()


def build(seed):
    rng = random.Random(seed)
    schedule = Schedule()
    schedule.reset(5)
    schedule.idle(4)

    # runs of (F, C, G, valid probability, channel style, burst share, shifts changed mid-stream)
    runs = [
        (13, 10, 11, 1.0, "mixed", 0.0, False),
        (0, 0, 0, 0.6, "mixed", 0.02, False),
        (31, 31, 31, 0.8, "mixed", 0.0, False),
        (20, 16, 5, 0.7, "random", 0.01, True),
        (16, 0, 0, 0.9, "mixed", 0.0, False),
        (rng.randint(1, 30), rng.randint(1, 30), rng.randint(1, 30), 0.5, "mixed", 0.01, True),
        (11, 31, 30, 1.0, "mixed", 0.0, False),
    ]
    for f, c, g, probability, style, burst, scramble in runs:
        schedule.shifts = (f, c, g)
        schedule.idle(3)
        schedule.channel_stream(rng, CARRIERS, probability, style, burst, scramble)
        schedule.idle(3)
        schedule.body_stream(rng, CARRIERS, probability, burst, scramble)

    # reset in mid-stream, on both streams
    schedule.shifts = (18, 8, 9)
    schedule.idle(3)
    schedule.channel_stream(rng, 1234, 0.9, "mixed")
    schedule.reset(2)
    schedule.idle(3)
    schedule.channel_stream(rng, 5, 1.0, "mixed")
    schedule.reset(1)
    schedule.channel_stream(rng, CARRIERS, 0.9, "mixed")
    schedule.body_stream(rng, 2000, 0.9)
    schedule.reset(2)
    schedule.shifts = (18, 8, 3)
    schedule.body_stream(rng, CARRIERS, 0.9)
    schedule.body_stream(rng, 100, 1.0)
    schedule.idle(10)
    return schedule


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=Path, default=Path("build/equalizer/vectors"))
    arguments = parser.parse_args()
    schedule = build(arguments.seed)
    schedule.write(arguments.output)
    print(
        f"{len(schedule.cycles)} cycles, {len(schedule.weights)} channel and "
        f"{len(schedule.carriers)} body carriers, {len(schedule.images)} memory images"
    )
    for name, count in schedule.statistics.items():
        print(f"{name}: {count}")
    for kind, (count, stored) in schedule.clip_kinds.items():
        print(f"carriers clipped in {kind}: {count}, {stored} of them with a stored CSI above 0")


if __name__ == "__main__":
    main()
