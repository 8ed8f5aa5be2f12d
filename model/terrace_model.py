import itertools
import math
from dataclasses import dataclass, field

import numpy as np

N = 3780
SHAPE = (4, 3, 3, 3, 5, 7)
PASS_SIZES = SHAPE
BANK_WEIGHTS = (2, 1, 3, 1, 1, 3)
BANKS = 8
BANK_DEPTH = 512
LOOP_CYCLES = 13

# block kinds
CIR, BODY, INVERSE, RESERVED = range(4)
KIND_NAMES = ("cir", "body", "inverse", "reserved")

# register map
ID = 0x00
CONTROL = 0x04
SCALE_FWD = 0x08
SCALE_INV = 0x0C
EQ_CONFIG = 0x10
STATUS = 0x14
EVENTS = 0x18
BLOCKS = 0x1C
REGISTER_ADDRESSES = {
    "ID": ID,
    "CONTROL": CONTROL,
    "SCALE_FWD": SCALE_FWD,
    "SCALE_INV": SCALE_INV,
    "EQ_CONFIG": EQ_CONFIG,
    "STATUS": STATUS,
    "EVENTS": EVENTS,
    "BLOCKS": BLOCKS,
}
RESET_VALUES = {
    ID: 0x54444654,
    CONTROL: 0x00000004,
    SCALE_FWD: 0x00000A56,
    SCALE_INV: 0x00000A56,
    EQ_CONFIG: 0x00040A0F,
    STATUS: 0,
    EVENTS: 0,
    BLOCKS: 0,
}
WRITE_MASKS = {CONTROL: 0x7, SCALE_FWD: 0xFFF, SCALE_INV: 0xFFF, EQ_CONFIG: 0x1F1F1F}
HEADER_TAPS = (420, 595, 945, 945)

# event bits
EVENT_OVERFLOW = 0x3F
EVENT_WEIGHT_CLIP = 1 << 6
EVENT_CARRIER_CLIP = 1 << 7
EVENT_ABORT = 1 << 8
EVENT_NO_WEIGHTS = 1 << 9
EVENT_EXCESS = 1 << 10
EVENT_RESERVED = 1 << 11


# coefficient tables
def coefficient_table(size):
    table = []
    for m in range(size):
        angle = 2 * math.pi * m / size
        table.append((math.floor(16384 * math.cos(angle) + 0.5), math.floor(-16384 * math.sin(angle) + 0.5)))
    return table


SPEC_COEFFICIENTS = {
    3: [(16384, 0), (-8192, -14189), (-8192, 14189)],
    4: [(16384, 0), (0, -16384), (-16384, 0), (0, 16384)],
    5: [(16384, 0), (5063, -15582), (-13255, -9630), (-13255, 9630), (5063, 15582)],
    7: [(16384, 0), (10215, -12810), (-3646, -15973), (-14761, -7109), (-14761, 7109),
        (-3646, 15973), (10215, 12810)],
    27: [(16384, 0), (15942, -3778), (14641, -7353), (12551, -10531), (9784, -13142),
         (6489, -15044), (2845, -16135), (-953, -16356), (-4699, -15696), (-8192, -14189),
         (-11243, -11917), (-13689, -9003), (-15396, -5604), (-16273, -1902),
         (-16273, 1902), (-15396, 5604), (-13689, 9003), (-11243, 11917), (-8192, 14189),
         (-4699, 15696), (-953, 16356), (2845, 16135), (6489, 15044), (9784, 13142),
         (12551, 10531), (14641, 7353), (15942, 3778)],
}

COEFFICIENTS = {size: coefficient_table(size) for size in SPEC_COEFFICIENTS}
for _size, _table in SPEC_COEFFICIENTS.items():
    if COEFFICIENTS[_size] != _table:
        raise AssertionError(f"coefficient table C_{_size} does not follow from its formula")


# index maps
def input_point(n):
    m = 11 * n % 27
    return (n % 4, m // 9, m // 3 % 3, m % 3, n % 5, n % 7)


def output_point(k):
    u = k % 27
    return (k % 4, u % 3, u // 3 % 3, u // 9, k % 5, k % 7)


def linear_index(point):
    a, p, q, r, s, t = point
    return (((p * 3 + q) * 3 + r) * 5 + s) * 7 + t


def bank_address(point, weights=BANK_WEIGHTS):
    bank = sum(weight * coordinate for weight, coordinate in zip(weights, point)) % BANKS
    return bank, linear_index(point) // 2


INPUT_POINTS = np.array([input_point(n) for n in range(N)])
OUTPUT_POINTS = np.array([output_point(k) for k in range(N)])
INPUT_FLAT = np.ravel_multi_index(tuple(INPUT_POINTS.T), SHAPE)
OUTPUT_FLAT = np.ravel_multi_index(tuple(OUTPUT_POINTS.T), SHAPE)
ALL_POINTS = np.array(list(itertools.product(*(range(size) for size in SHAPE))))


def bank_map(weights=BANK_WEIGHTS):
    """Bank and address of every point, indexed like the flattened point grid."""
    banks = (ALL_POINTS @ np.array(weights)) % BANKS
    grid = ALL_POINTS[:, 1:]
    linear = ((((grid[:, 0] * 3 + grid[:, 1]) * 3 + grid[:, 2]) * 5 + grid[:, 3]) * 7 + grid[:, 4])
    return banks, linear // 2


# fixed-point primitives
def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    clipped = np.clip(value, low, high)
    return clipped, bool(np.any(clipped != value))


def butterfly_matrices(size):
    table = COEFFICIENTS[size]
    real = np.array([[table[i * k % size][0] for i in range(size)] for k in range(size)], dtype=np.int64)
    imag = np.array([[table[i * k % size][1] for i in range(size)] for k in range(size)], dtype=np.int64)
    return real.T.copy(), imag.T.copy()


MATRICES = {size: butterfly_matrices(size) for size in (3, 4, 5, 7)}
TWIDDLE_REAL = np.array([c[0] for c in COEFFICIENTS[27]], dtype=np.int64)
TWIDDLE_IMAG = np.array([c[1] for c in COEFFICIENTS[27]], dtype=np.int64)


def twiddle_index(pass_index):
    """Twiddle exponent per point, with the pass axis moved last (index k)."""
    k = np.arange(3)
    if pass_index == 1:
        # axes after the move: a, q, r, s, t, k
        q = np.arange(3).reshape(1, 3, 1, 1, 1, 1)
        r = np.arange(3).reshape(1, 1, 3, 1, 1, 1)
        return k * (3 * q + r) % 27
    # pass 2, axes: a, p, r, s, t, k
    r = np.arange(3).reshape(1, 1, 3, 1, 1, 1)
    return 3 * k * r % 27


TWIDDLES = {1: twiddle_index(1), 2: twiddle_index(2)}


def butterfly_sums(real, imag, pass_index):
    """B of every butterfly output, with the pass axis moved last (index k)."""
    matrix_real, matrix_imag = MATRICES[PASS_SIZES[pass_index]]
    x_real = np.moveaxis(real, pass_index, -1)
    x_imag = np.moveaxis(imag, pass_index, -1)
    return (rnd(x_real @ matrix_real - x_imag @ matrix_imag, 14),
            rnd(x_real @ matrix_imag + x_imag @ matrix_real, 14))


def twiddle_sums(b_real, b_imag, pass_index):
    """B C_27[w] before rounding, as rr - ii and ri + ir."""
    index = TWIDDLES[pass_index]
    c_real, c_imag = TWIDDLE_REAL[index], TWIDDLE_IMAG[index]
    return b_real * c_real - b_imag * c_imag, b_real * c_imag + b_imag * c_real


def run_pass(real, imag, pass_index, shift):
    b_real, b_imag = butterfly_sums(real, imag, pass_index)

    if pass_index in TWIDDLES:
        sum_real, sum_imag = twiddle_sums(b_real, b_imag, pass_index)
        y_real = rnd(sum_real, 14 + shift)
        y_imag = rnd(sum_imag, 14 + shift)
    else:
        y_real = rnd(b_real, shift)
        y_imag = rnd(b_imag, shift)

    y_real, clip_real = sat(y_real, 16)
    y_imag, clip_imag = sat(y_imag, 16)
    return (np.moveaxis(y_real, -1, pass_index), np.moveaxis(y_imag, -1, pass_index),
            clip_real or clip_imag)


def pass_shifts(scale):
    return [(scale >> (2 * i)) & 3 for i in range(6)]


def transform(real, imag, scale, trace=None):
    """Forward transform of 3780 stored samples in sample order.

    Returns the outputs in carrier order and the overflow bits (bit i for pass i).
    With a list as trace, the point grid after each pass is appended to it."""
    grid_real = np.zeros(N, dtype=np.int64)
    grid_imag = np.zeros(N, dtype=np.int64)
    grid_real[INPUT_FLAT] = real
    grid_imag[INPUT_FLAT] = imag
    grid_real = grid_real.reshape(SHAPE)
    grid_imag = grid_imag.reshape(SHAPE)

    overflow = 0
    for pass_index, shift in enumerate(pass_shifts(scale)):
        grid_real, grid_imag, clipped = run_pass(grid_real, grid_imag, pass_index, shift)
        if clipped:
            overflow |= 1 << pass_index
        if trace is not None:
            trace.append((grid_real.copy(), grid_imag.copy()))

    return grid_real.reshape(-1)[OUTPUT_FLAT], grid_imag.reshape(-1)[OUTPUT_FLAT], overflow


def inverse_transform(real, imag, scale, trace=None):
    # I and Q are swapped at the input mapper and again at the link output
    out_imag, out_real, overflow = transform(imag, real, scale, trace)
    return out_real, out_imag, overflow


# Booth rows of the twiddle products
# Each product is a sum of radix-4 Booth rows of the coefficient. An inverted row
# (digit -1 or -2) takes a 1 in the low slice, and without it rr, ri and ir come
# out one lower and the real sum, through - ii, one higher.
PRODUCTS = ("rr", "ii", "ri", "ir")
PRODUCT_SUMS = (0, 0, 1, 1)
PRODUCT_STEPS = (-1, 1, -1, -1)


def booth_digits(value):
    """Radix-4 Booth digits 0 .. 7 of a 16-bit two's complement value, each -2 .. 2."""
    padded = (value & 0xFFFF) << 1
    codes = [(padded >> (2 * k)) & 7 for k in range(8)]
    return [(code & 1) + ((code >> 1) & 1) - 2 * (code >> 2) for code in codes]


def inverted_rows():
    """[w, product, digit]: whether that row of a product with C_27[w] is inverted."""
    rows = np.zeros((27, len(PRODUCTS), 8), dtype=bool)
    for w, (cosine, sine) in enumerate(COEFFICIENTS[27]):
        cosine_rows = np.array(booth_digits(cosine)) < 0
        sine_rows = np.array(booth_digits(sine)) < 0
        rows[w] = (cosine_rows, sine_rows, sine_rows, cosine_rows)
    return rows


INVERTED_ROWS = inverted_rows()


def rounding_hits(real, imag, pass_index, shift, units=2):
    """Boundary hits of pass 1 or 2 on the point grid that enters it.

    Returns counts [unit, output, product, digit], output 0 and 1 standing for
    butterfly outputs 1 and 2. A hit is a twiddle sum whose result, after rounding
    and saturation, changes when that inverted row loses its 1."""
    b_real, b_imag = butterfly_sums(real, imag, pass_index)
    sums = twiddle_sums(b_real, b_imag, pass_index)
    index = np.broadcast_to(TWIDDLES[pass_index], b_real.shape)
    unit = np.broadcast_to(np.arange(4).reshape(4, 1, 1, 1, 1, 1) * units // 4, b_real.shape)

    def result(value):
        return np.clip(rnd(value, 14 + shift), -32768, 32767)

    hits = np.zeros((units, 2, len(PRODUCTS), 8), dtype=np.int64)
    for product, (which, step) in enumerate(zip(PRODUCT_SUMS, PRODUCT_STEPS)):
        moved = result(sums[which] + step) != result(sums[which])
        for output in (1, 2):
            rows = INVERTED_ROWS[index[..., output], product] & moved[..., output, None]
            for number in range(units):
                hits[number, output - 1, product] += rows[unit[..., output] == number].sum(axis=0)
    return hits


def transform_hits(trace, scale, units=2):
    """Boundary hits of a transform from its trace (the grid after each pass)."""
    shifts = pass_shifts(scale)
    return sum(rounding_hits(*trace[pass_index - 1], pass_index, shifts[pass_index], units)
               for pass_index in TWIDDLES)


def schedule_rows():
    """Rows that the schedule's twiddles invert, and those of them that some sum can
    show, each as [output, product, digit]. A sum one below a tie is odd, which no
    C_27[w] with both parts even can give."""
    inverted = np.zeros((2, len(PRODUCTS), 8), dtype=bool)
    shown = np.zeros_like(inverted)
    for index in TWIDDLES.values():
        for output in (1, 2):
            for w in np.unique(index[..., output]):
                odd = (COEFFICIENTS[27][w][0] | COEFFICIENTS[27][w][1]) & 1
                for product, step in enumerate(PRODUCT_STEPS):
                    inverted[output - 1, product] |= INVERTED_ROWS[w, product]
                    if step < 0 or odd:
                        shown[output - 1, product] |= INVERTED_ROWS[w, product]
    return inverted, shown


def bank_words(grid_real, grid_imag):
    """Image of the eight banks (512 words of Q << 16 | I) for a point grid."""
    banks, addresses = bank_map()
    image = np.zeros((BANKS, BANK_DEPTH), dtype=np.int64)
    words = (grid_real.reshape(-1) & 0xFFFF) | ((grid_imag.reshape(-1) & 0xFFFF) << 16)
    image[banks, addresses] = words
    return image


# equalizer
def truncating_divide(numerator, denominator):
    return np.sign(numerator) * (np.abs(numerator) // denominator)


def equalizer_weights(h_real, h_imag, f_shift, c_shift):
    h_real = np.asarray(h_real, dtype=np.int64)
    h_imag = np.asarray(h_imag, dtype=np.int64)
    power = h_real * h_real + h_imag * h_imag
    divisor = np.where(power == 0, 1, power)

    w_real = np.where(power == 0, 0, truncating_divide(h_real << f_shift, divisor))
    w_imag = np.where(power == 0, 0, truncating_divide(-h_imag << f_shift, divisor))
    w_real, clip_real = sat(w_real, 12)
    w_imag, clip_imag = sat(w_imag, 12)

    csi = np.minimum(power >> c_shift, 255)
    return w_real, w_imag, csi, clip_real or clip_imag


def equalize(z_real, z_imag, w_real, w_imag, g_shift):
    """Carriers and the clips of each, bit 0 for I and bit 1 for Q."""
    y_real = rnd(z_real * w_real - z_imag * w_imag, g_shift)
    y_imag = rnd(z_real * w_imag + z_imag * w_real, g_shift)
    carrier_real, _ = sat(y_real, 16)
    carrier_imag, _ = sat(y_imag, 16)
    clips = np.where(carrier_real != y_real, 1, 0) | np.where(carrier_imag != y_imag, 2, 0)
    return carrier_real, carrier_imag, clips


def weight_memories(w_real, w_imag, csi):
    """Contents of the four weight memories, 473 words of 64 bits each."""
    halves = (np.asarray(w_real) & 0xFFF) | ((np.asarray(w_imag) & 0xFFF) << 12) | (np.asarray(csi) << 24)
    memories = np.zeros((4, (N + 7) // 8), dtype=np.uint64)
    for k in range(N):
        shift = 0 if k % 2 == 0 else 32
        memories[k // 2 % 4, k // 8] |= np.uint64(int(halves[k]) << shift)
    return memories


# configuration copies
@dataclass(frozen=True)
class Configuration:
    control: int = RESET_VALUES[CONTROL]
    scale_forward: int = RESET_VALUES[SCALE_FWD]
    scale_inverse: int = RESET_VALUES[SCALE_INV]
    eq_config: int = RESET_VALUES[EQ_CONFIG]

    @classmethod
    def from_registers(cls, registers):
        return cls(registers[CONTROL], registers[SCALE_FWD], registers[SCALE_INV], registers[EQ_CONFIG])

    @property
    def taps(self):
        return HEADER_TAPS[(self.control >> 1) & 3]

    @property
    def f_shift(self):
        return self.eq_config & 0x1F

    @property
    def g_shift(self):
        return (self.eq_config >> 8) & 0x1F

    @property
    def c_shift(self):
        return (self.eq_config >> 16) & 0x1F


class RegisterFile:
    def __init__(self):
        self.values = dict(RESET_VALUES)

    def write(self, address, data):
        address &= 0xFC
        if address in WRITE_MASKS:
            self.values[address] = data & WRITE_MASKS[address]

    @property
    def enable(self):
        return self.values[CONTROL] & 1


# block-sequence model
@dataclass
class Beat:
    data: int
    first: bool = False
    last: bool = False
    single: bool = False
    kind: int = 0


def beat_samples(beat):
    def field12(shift):
        value = (beat.data >> shift) & 0xFFF
        return value - 0x1000 if value & 0x800 else value

    samples = [(field12(0), field12(12))]
    if not (beat.last and beat.single):
        samples.append((field12(24), field12(36)))
    return samples


@dataclass
class Block:
    kind: int
    first_beat: int
    configuration: Configuration
    samples: list = field(default_factory=list)
    beats: int = 0
    events: int = 0
    counted: bool = False
    aborted: bool = False
    carriers: tuple = None
    link: tuple = None
    hits: np.ndarray = None


@dataclass
class Sequence:
    blocks: list
    carriers: np.ndarray
    link: list
    events: int
    blocks_register: int
    open_block: Block = None
    clips: np.ndarray = None


class Demodulator:
    """Beat-level model of terrace_dft between two resets."""

    def __init__(self, count_hits=False):
        self.count_hits = count_hits
        self.registers = RegisterFile()
        self.configuration = Configuration()
        self.weights = None
        self.block = None
        self.blocks = []
        self.count = 0
        self.last_kind = 0

    def write(self, address, data):
        self.registers.write(address, data)

    def take(self, index, beat):
        if beat.first:
            if self.block is not None:
                self.abort(self.block)
            if beat.kind == CIR:
                self.configuration = Configuration.from_registers(self.registers.values)
            self.block = Block(beat.kind, index, self.configuration)

        if self.block is None:
            return

        self.block.beats += 1
        self.block.samples.extend(beat_samples(beat))
        if beat.last:
            block, self.block = self.block, None
            self.finish(block)

    def limit(self, block):
        return block.configuration.taps if block.kind == CIR else N

    def dropped_events(self, block):
        if block.kind == RESERVED:
            return EVENT_RESERVED
        if block.kind == BODY and self.weights is None:
            return EVENT_NO_WEIGHTS
        return 0

    def record(self, block):
        if block.counted:
            self.count = (self.count + 1) & 0xFFFF
            self.last_kind = block.kind
        self.blocks.append(block)

    def abort(self, block):
        block.aborted = True
        if block.kind == CIR:
            self.weights = None
        block.events = EVENT_ABORT | self.dropped_events(block)
        if not block.events & (EVENT_RESERVED | EVENT_NO_WEIGHTS):
            block.counted = True
            if len(block.samples) > self.limit(block):
                block.events |= EVENT_EXCESS
        self.record(block)

    def finish(self, block):
        block.events = self.dropped_events(block)
        if block.events:
            self.record(block)
            return

        block.counted = True
        limit = self.limit(block)
        if len(block.samples) > limit:
            block.events |= EVENT_EXCESS
        stored = np.zeros((N, 2), dtype=np.int64)
        kept = np.array(block.samples[:limit], dtype=np.int64).reshape(-1, 2)
        stored[:len(kept)] = 8 * kept

        configuration = block.configuration
        trace = [] if self.count_hits else None
        if block.kind == INVERSE:
            scale = configuration.scale_inverse
            out_real, out_imag, overflow = inverse_transform(stored[:, 0], stored[:, 1], scale, trace)
            block.link = (out_real, out_imag)
        else:
            scale = configuration.scale_forward
            out_real, out_imag, overflow = transform(stored[:, 0], stored[:, 1], scale, trace)
        block.events |= overflow
        if trace is not None:
            block.hits = transform_hits(trace, scale)

        if block.kind == CIR:
            w_real, w_imag, csi, clipped = equalizer_weights(out_real, out_imag, configuration.f_shift,
                                                             configuration.c_shift)
            self.weights = (w_real, w_imag, csi)
            if clipped:
                block.events |= EVENT_WEIGHT_CLIP
        elif block.kind == BODY:
            w_real, w_imag, csi = self.weights
            carrier_real, carrier_imag, clips = equalize(out_real, out_imag, w_real, w_imag,
                                                         configuration.g_shift)
            # a saturated carrier leaves with a CSI of zero, as an erasure
            block.carriers = (carrier_real, carrier_imag, np.where(clips != 0, 0, csi), clips)
            if clips.any():
                block.events |= EVENT_CARRIER_CLIP

        self.record(block)


def link_beats(real, imag):
    half = (np.asarray(real) & 0xFFFF) | ((np.asarray(imag) & 0xFFFF) << 16)
    return [int(half[2 * m]) | (int(half[2 * m + 1]) << 32) for m in range(N // 2)]


def simulate(beats, writes=(), count_hits=False):
    """Run a beat stream from reset.

    writes holds (beat index, address, data) and a write is made before the beat of
    that index is taken. Returns the blocks in order of their end, the expected
    carrier and link streams and the clips of every carrier. With count_hits, each
    transformed block also holds its boundary hits (rounding_hits)."""
    model = Demodulator(count_hits)
    pending = sorted(enumerate(writes), key=lambda item: (item[1][0], item[0]))
    position = 0

    for index, beat in enumerate(beats):
        while position < len(pending) and pending[position][1][0] <= index:
            _, (_, address, data) = pending[position]
            model.write(address, data)
            position += 1
        model.take(index, beat)

    carriers = []
    clips = []
    link = []
    for block in model.blocks:
        if block.carriers is not None:
            carrier_real, carrier_imag, csi, block_clips = block.carriers
            last = np.zeros(N, dtype=np.int64)
            last[-1] = 1
            carriers.append(np.stack([carrier_real, carrier_imag, csi, last], axis=1))
            clips.append(block_clips)
        if block.link is not None:
            words = link_beats(*block.link)
            link.extend((word, int(m == N // 2 - 1)) for m, word in enumerate(words))

    carriers = np.concatenate(carriers) if carriers else np.zeros((0, 4), dtype=np.int64)
    clips = np.concatenate(clips) if clips else np.zeros(0, dtype=np.int64)
    events = 0
    for block in model.blocks:
        events |= block.events
    return Sequence(model.blocks, carriers, link, events, model.count | (model.last_kind << 16),
                    model.block, clips)


# schedule and cycle budget
def butterfly_points(pass_index, base, a):
    points = []
    for i in range(PASS_SIZES[pass_index]):
        point = [a, *base]
        point[pass_index] = i
        points.append(tuple(point))
    return points


def read_parts(points):
    # 5- and 7-point butterflies read points 0-3 in one cycle and the rest in the next
    return [points[:4], points[4:]] if len(points) > 4 else [points]


def pass_schedule(pass_index, units=2):
    """Reads of one pass, one entry per cycle holding the points each unit reads."""
    cycles = []
    if pass_index == 0:
        groups = [[(a, *base) for a in range(4)] for base in itertools.product(*(range(s) for s in SHAPE[1:]))]
        for start in range(0, len(groups), units):
            cycles.append(groups[start:start + units])
        return cycles

    ranges = [range(s) for s in SHAPE[1:]]
    ranges[pass_index - 1] = range(1)
    order = ((0, 2), (1, 3)) if units == 2 else ((0,), (1,), (2,), (3,))
    for base in itertools.product(*ranges):
        for a_values in order:
            parts = [read_parts(butterfly_points(pass_index, base, a)) for a in a_values]
            for part in range(len(parts[0])):
                cycles.append([unit_parts[part] for unit_parts in parts])
    return cycles


def pass_cycles(units=2):
    return [len(pass_schedule(pass_index, units)) for pass_index in range(6)]


def transform_cycles(units=2):
    # a pass waits for its last write, 13 cycles after its last read
    return sum(pass_cycles(units)) + 6 * LOOP_CYCLES


def load_cycles(samples):
    return (samples + 1) // 2


def readout_cycles(kind):
    return {CIR: N, BODY: N, INVERSE: N // 2}[kind]


def frame_cycles(units=2, taps=945, inverse_blocks=2, latency=40):
    transform = transform_cycles(units)
    steps = {
        "loads": load_cycles(taps) + (inverse_blocks + 1) * load_cycles(N),
        "transforms": (inverse_blocks + 2) * transform,
        "weights": readout_cycles(CIR),
        "carriers": readout_cycles(BODY),
        "inverse readouts": inverse_blocks * readout_cycles(INVERSE),
        "latency": latency,
    }
    steps["frame"] = sum(steps.values())
    return steps


def main():
    for units in (2, 1):
        passes = pass_cycles(units)
        print(f"{units} unit(s): passes {passes}, drains {6 * LOOP_CYCLES}, transform {transform_cycles(units)}")
        for name, cycles in frame_cycles(units).items():
            print(f"  {name:<17} {cycles:>7}")


if __name__ == "__main__":
    main()
