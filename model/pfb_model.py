import cmath
import math
from dataclasses import dataclass

POINTS = 64
TAPS = 4
WINDOW = POINTS * TAPS
ADVANCE = 54
LANES = 4
SUPPRESSED_BLOCKS = 4
SWEEP_CYCLES = 64
FFT_WIDTH = 14
COEF_BITS = 12
OUTPUT_BITS = 8
TWIDDLE_ONE = 1024


# INTEGER HELPERS

def clamp(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high), not low <= value <= high


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def reverse_bits(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# SAMPLE SCHEDULE

def block_ends(valid, first_sample=0):
    """Return (n, cycle) for every block whose last sample is in the stream."""
    ends = []
    sample = first_sample
    for cycle, bit in enumerate(valid):
        if not bit:
            continue
        if (sample + 1) % ADVANCE == 0:
            ends.append(((sample + 1) // ADVANCE, cycle))
        sample += 1
    return ends


def apply_overrun(ends):
    """Return (n, cycle, computed) after the skipped-sweep rule."""
    blocks = []
    last_sweep = None
    for number, cycle in ends:
        computed = last_sweep is None or cycle - last_sweep >= SWEEP_CYCLES
        if computed:
            last_sweep = cycle
        blocks.append((number, cycle, computed))
    return blocks


# FILTER

def circular_shift(number):
    return ADVANCE * number % POINTS


def fold(samples, coefs, number):
    """Exact filter sums for FFT input positions 0..63 of block n.

    samples is indexed by the sample index s and holds (I, Q) pairs.
    """
    last = ADVANCE * number - 1
    shift = circular_shift(number)
    sums = []
    for position in range(POINTS):
        branch = (position - shift) % POINTS
        real = 0
        imag = 0
        for tap in range(TAPS):
            k = branch + POINTS * tap
            sample = samples[last - WINDOW + 1 + k]
            real += int(coefs[k]) * int(sample[0])
            imag += int(coefs[k]) * int(sample[1])
        sums.append((real, imag))
    return sums


def round_filter(sums, width=FFT_WIDTH):
    """Round the exact sums to the FFT width; also report a clamp."""
    shift = 19 - width
    values = []
    saturated = False
    for pair in sums:
        rounded = []
        for value in pair:
            result, clamped = clamp((value + (1 << (shift - 1))) >> shift, width)
            rounded.append(result)
            saturated |= clamped
        values.append(tuple(rounded))
    return values, saturated


# FFT

def twiddle(exponent, length):
    angle = 2 * math.pi * exponent / length
    real = round_half_away(TWIDDLE_ONE * math.cos(angle))
    imag = round_half_away(-TWIDDLE_ONE * math.sin(angle))
    return real, imag


class FixedArithmetic:
    """Values are (I, Q) integer pairs held at the FFT width."""

    def __init__(self, width=FFT_WIDTH):
        self.width = width
        self.saturated = False
        self.butterfly_clamped = False

    def half(self, value):
        rounded = (value + 1) >> 1
        # A sum of 2^W - 1 rounds to 2^(W-1), one past the W-bit range. It is
        # clamped and counts as an FFT saturation.
        result, clamped = clamp(rounded, self.width)
        self.saturated |= clamped
        self.butterfly_clamped |= clamped
        return result

    def butterfly(self, upper, lower):
        total = tuple(self.half(a + b) for a, b in zip(upper, lower))
        difference = tuple(self.half(a - b) for a, b in zip(upper, lower))
        return total, difference

    def minus_j(self, value):
        return value[1], -value[0]

    def rotate(self, value, exponent, length):
        cos_part, sin_part = twiddle(exponent, length)
        real = (value[0] * cos_part - value[1] * sin_part + 512) >> 10
        imag = (value[0] * sin_part + value[1] * cos_part + 512) >> 10
        real, real_clamped = clamp(real, self.width)
        imag, imag_clamped = clamp(imag, self.width)
        self.saturated |= real_clamped or imag_clamped
        return real, imag


class FloatArithmetic:
    """Values are Python complex numbers, with no rounding."""

    def butterfly(self, upper, lower):
        return (upper + lower) / 2, (upper - lower) / 2

    def minus_j(self, value):
        return -1j * value

    def rotate(self, value, exponent, length):
        return value * cmath.exp(-2j * math.pi * exponent / length)


GROUP_EXPONENT = (0, 2, 1, 3)


def fft(values, arithmetic):
    """Radix-2^2 DIF transform; result position j holds channel rev6(j)."""
    data = list(values)
    for pair in range(3):
        length = POINTS >> (2 * pair)
        quarter = length // 4
        for base in range(0, POINTS, length):

            # first butterfly
            for i in range(length // 2):
                upper = base + i
                lower = upper + length // 2
                data[upper], data[lower] = arithmetic.butterfly(data[upper], data[lower])

            # second butterfly
            for half in range(2):
                for i in range(quarter):
                    upper = base + half * length // 2 + i
                    lower = upper + quarter
                    operand = arithmetic.minus_j(data[lower]) if half else data[lower]
                    data[upper], data[lower] = arithmetic.butterfly(data[upper], operand)

            # twiddle
            if pair < 2:
                for group in range(4):
                    for m in range(quarter):
                        index = base + group * quarter + m
                        exponent = m * GROUP_EXPONENT[group]
                        data[index] = arithmetic.rotate(data[index], exponent, length)
    return data


def natural_order(outputs):
    return [outputs[reverse_bits(channel, 6)] for channel in range(POINTS)]


# REQUANTIZATION

def requantize(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return clamp(value, OUTPUT_BITS)


# BLOCK

@dataclass
class PartitionResult:
    channels: list
    filter_sat: bool
    fft_sat: bool
    butterfly_clamped: bool


def partition_block(samples, coefs, number, width=FFT_WIDTH, mute=False):
    """One partition's block: channels 0..63 in natural order at the FFT width."""
    values, filter_sat = round_filter(fold(samples, coefs, number), width)
    if mute:
        values = [(0, 0)] * POINTS
    arithmetic = FixedArithmetic(width)
    outputs = fft(values, arithmetic)
    return PartitionResult(natural_order(outputs), filter_sat, arithmetic.saturated, arithmetic.butterfly_clamped)


@dataclass
class BlockResult:
    number: int
    cycle: int
    words: list
    saturation: bool
    filter_sat: int
    fft_sat: int
    butterfly_clamped: bool
    mute_clamped: bool
    clamps: list            # by channel, bit i set when the requantization clamped lane i's I or Q

    @property
    def input_saturation(self):
        mask = 0
        for lanes in self.clamps:
            mask |= lanes
        return mask


def pack_lane(real, imag):
    return ((real & 0xFF) << 8) | (imag & 0xFF)


def output_block(samples, coefs, number, cycle, requant_shift, lane_mute, width=FFT_WIDTH):
    """Compute every lane of block n and frame it as 64 output words.

    samples has shape (count, LANES, 2): I and Q of every lane by sample index.
    """
    words = [0] * POINTS
    clamps = [0] * POINTS
    filter_sat = 0
    fft_sat = 0
    butterfly_clamped = False
    mute_clamped = False
    for lane in range(LANES):
        mute = bool(lane_mute >> lane & 1)
        result = partition_block(samples[:, lane, :], coefs, number, width, mute)
        filter_sat |= result.filter_sat << lane
        fft_sat |= result.fft_sat << lane
        butterfly_clamped |= result.butterfly_clamped
        mute_clamped |= mute and result.filter_sat
        for channel, (real, imag) in enumerate(result.channels):
            real, real_clamped = requantize(real, requant_shift)
            imag, imag_clamped = requantize(imag, requant_shift)
            clamps[channel] |= (real_clamped or imag_clamped) << lane
            words[channel] |= pack_lane(real, imag) << (16 * lane)
    saturation = any(clamps)
    return BlockResult(number, cycle, words, saturation, filter_sat, fft_sat, butterfly_clamped, mute_clamped, clamps)


# STREAM

@dataclass
class SegmentResult:
    blocks: list
    overrun: bool
    skipped: list

    @property
    def saturation(self):
        return any(block.saturation for block in self.blocks)

    @property
    def input_saturation(self):
        mask = 0
        for block in self.blocks:
            mask |= block.input_saturation
        return mask

    @property
    def filter_sat(self):
        mask = 0
        for block in self.blocks:
            mask |= block.filter_sat
        return mask

    @property
    def fft_sat(self):
        mask = 0
        for block in self.blocks:
            mask |= block.fft_sat
        return mask


def run_segment(valid, samples, first_sample, coefs, requant_shift=FFT_WIDTH - 8, lane_mute=0, width=FFT_WIDTH):
    """Output blocks of one stream segment.

    samples holds every sample since the last restart, this segment's
    included, and first_sample is the index of this segment's first sample.
    Blocks 1 to 4 after a restart are computed by the hardware but not
    output, and their windows reach into history that is not modelled.
    """
    blocks = []
    skipped = []
    for number, cycle, computed in apply_overrun(block_ends(valid, first_sample)):
        if not computed:
            skipped.append(number)
        elif number > SUPPRESSED_BLOCKS:
            blocks.append(output_block(samples, coefs, number, cycle, requant_shift, lane_mute, width))
    return SegmentResult(blocks, bool(skipped), skipped)


# COEFFICIENT STORE

def coefficient_words(coefs):
    words = []
    for q in range(POINTS):
        word = 0
        for tap in range(TAPS):
            word |= (int(coefs[q + POINTS * tap]) & 0xFFF) << (COEF_BITS * tap)
        words.append(word)
    return words
