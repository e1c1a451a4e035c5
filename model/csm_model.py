"""Bit-accurate record-level reference model of the csm cepstral strain mapper."""

import math
from dataclasses import dataclass

import numpy as np

FRAME_SIZE = 64
TRACK_DEPTH = 256
DIVIDER_WIDTH = 24

# register addresses
ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_STATUS = 0x02
ADDRESS_DOSE_FLOOR = 0x04
ADDRESS_PEAK_CONTROL = 0x05
ADDRESS_RINV_XX = 0x08
ADDRESS_RINV_XY = 0x09
ADDRESS_RINV_YX = 0x0A
ADDRESS_RINV_YY = 0x0B
ADDRESS_START_A = 0x0C
ADDRESS_START_B = 0x0D
ADDRESS_WINDOW_ADDR = 0x10
ADDRESS_WINDOW_DATA_LO = 0x11
ADDRESS_WINDOW_DATA_HI = 0x12

ID_VALUE = 0x43534D01
CONTROL_COMMIT = 0x1
CONTROL_SCAN_START = 0x2

# pending registers: writable bits and reset value
PENDING_REGISTERS = {
    ADDRESS_DOSE_FLOOR: (0x0000FFFF, 1),
    ADDRESS_PEAK_CONTROL: (0x00000003, 0x1),
    ADDRESS_RINV_XX: (0x0000FFFF, 0),
    ADDRESS_RINV_XY: (0x0000FFFF, 0),
    ADDRESS_RINV_YX: (0x0000FFFF, 0),
    ADDRESS_RINV_YY: (0x0000FFFF, 0),
    ADDRESS_START_A: (0x3FFF3FFF, 0),
    ADDRESS_START_B: (0x3FFF3FFF, 0),
}

# record flag bits, counted from bit 8 of the record
FLAG_A_INVALID = 0
FLAG_B_INVALID = 1
FLAG_DEFORMATION_SATURATED = 2
FLAG_LINE_START = 3
FLAG_SCAN_START = 4
FLAG_POSITION_OVERFLOW = 5
FLAG_FRAMING_ERROR = 6

# record layout: name, lowest bit, width
RECORD_FIELDS = (
    ("position", 0, 8),
    ("flags", 8, 8),
    ("a_x", 16, 14),
    ("a_y", 30, 14),
    ("b_x", 44, 14),
    ("b_y", 58, 14),
    ("e_xx", 72, 14),
    ("e_xy", 86, 14),
    ("e_yx", 100, 14),
    ("e_yy", 114, 14),
)
UNSIGNED_FIELDS = ("position", "flags")


# integer helpers
def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def check_range(values, bits, what):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if np.min(values) < low or np.max(values) > high:
        raise OverflowError(f"{what} leaves {bits}-bit signed range")


# front end
LOG_TABLE = [int(math.floor(256 * math.log2(1 + i / 256) + 0.5)) for i in range(256)]
WINDOW_UNITY = 0x8000


def fixed_log2(value):
    """256 log2(value) from the leading one and the 8 bits below it, for value >= 1."""
    exponent = value.bit_length() - 1
    if exponent >= 8:
        fraction = (value >> (exponent - 8)) & 0xFF
    else:
        fraction = (value << (8 - exponent)) & 0xFF
    return 256 * exponent + LOG_TABLE[fraction]


def log_value(count, dose_floor):
    return fixed_log2(max(count, dose_floor, 1))


def quadrant_index(coordinate):
    return coordinate - 32 if coordinate >= 32 else 31 - coordinate


def window_coefficient(window_memory, x, y):
    qx, qy = quadrant_index(x), quadrant_index(y)
    word = window_memory[8 * qy + (qx >> 2)]
    if word is None:
        raise ValueError(f"window memory word {8 * qy + (qx >> 2)} read before it was written")
    return (word >> (16 * (qx & 3))) & 0xFFFF


def window_weights(window_memory, window_enable):
    weights = np.full((FRAME_SIZE, FRAME_SIZE), WINDOW_UNITY, dtype=np.int64)
    if window_enable:
        for y in range(FRAME_SIZE):
            for x in range(FRAME_SIZE):
                weights[y, x] = min(window_coefficient(window_memory, x, y), WINDOW_UNITY)
    return weights


def front_end(counts, dose_floor, window_enable, window_memory):
    """Samples s[y][x] of one frame of 16-bit counts[y][x]."""
    log_values = np.array([[log_value(int(c), dose_floor) for c in row] for row in counts],
                          dtype=np.int64)
    weights = window_weights(window_memory, window_enable)
    return (log_values * weights + 4096) >> 13


# fft64 arithmetic
# Every function here also takes numpy vectors, which run one transform per element.
def twiddle(exponent):
    exponent %= 64
    cosine = 16384 * math.cos(2 * math.pi * exponent / 64)
    sine = -16384 * math.sin(2 * math.pi * exponent / 64)

    def round_away(value):
        return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)

    return (round_away(cosine), round_away(sine))


def complex_multiply(a, w):
    return ((a[0] * w[0] - a[1] * w[1] + 8192) >> 14,
            (a[0] * w[1] + a[1] * w[0] + 8192) >> 14)


def butterfly(p, r):
    return (((p[0] + r[0] + 1) >> 1, (p[1] + r[1] + 1) >> 1),
            ((p[0] - r[0] + 1) >> 1, (p[1] - r[1] + 1) >> 1))


def fft64(samples):
    """Radix-2^2 DIF transform of 64 (re, im) samples, result at bit-reversed positions."""
    a = list(samples)
    length = 64
    while length >= 4:
        half, quarter = length // 2, length // 4
        for base in range(0, 64, length):
            for n in range(half):
                a[base + n], a[base + n + half] = butterfly(a[base + n], a[base + n + half])

            for n in range(half + quarter, length):
                re, im = a[base + n]
                a[base + n] = (im, -re)

            for offset in (0, half):
                for n in range(quarter):
                    first, second = base + offset + n, base + offset + n + quarter
                    a[first], a[second] = butterfly(a[first], a[second])

            if length > 4:
                for k1 in (0, 1):
                    for k2 in (0, 1):
                        for n3 in range(quarter):
                            position = base + k1 * half + k2 * quarter + n3
                            exponent = n3 * (k1 + 2 * k2) * (64 // length)
                            a[position] = complex_multiply(a[position], twiddle(exponent))
        length //= 4
    return a


def fft64_natural(samples):
    """fft64 with its outputs moved to frequency order."""
    scrambled = fft64(samples)
    return [scrambled[bit_reverse(k, 6)] for k in range(64)]


def transform_pass(real, imaginary):
    """One pass over the first axis of two 64x64 arrays, giving (re, im) indexed [frequency][other axis]."""
    samples = [(real[n], imaginary[n]) for n in range(64)]
    spectrum = fft64_natural(samples)
    out_real = np.array([value[0] for value in spectrum], dtype=np.int64)
    out_imaginary = np.array([value[1] for value in spectrum], dtype=np.int64)
    return out_real, out_imaginary


def fft2d(samples):
    """Row pass [y][k] and column pass [v][u] of a frame, each as (re, im)."""
    samples = np.asarray(samples, dtype=np.int64)
    check_range(samples, 16, "front end output")

    # row pass, transforms over x for every row at once
    row_real, row_imaginary = transform_pass(samples.T, np.zeros_like(samples))
    row_real, row_imaginary = row_real.T, row_imaginary.T
    check_range(row_real, 16, "row pass")
    check_range(row_imaginary, 16, "row pass")

    # column pass over y for every column k
    column_real, column_imaginary = transform_pass(row_real, row_imaginary)
    check_range(column_real, 16, "column pass")
    check_range(column_imaginary, 16, "column pass")
    return (row_real, row_imaginary), (column_real, column_imaginary)


def power_spectrum(spectrum):
    real, imaginary = spectrum
    return real * real + imaginary * imaginary


# divider
def divide(dividend, divisor, width=DIVIDER_WIDTH, signed=True):
    """Restoring divider with width-bit patterns in and out."""
    mask = (1 << width) - 1
    dividend &= mask
    divisor &= mask
    if divisor == 0:
        return mask, dividend

    negative_dividend = signed and (dividend >> (width - 1)) == 1
    negative_divisor = signed and (divisor >> (width - 1)) == 1
    magnitude_n = (-dividend) & mask if negative_dividend else dividend
    magnitude_d = (-divisor) & mask if negative_divisor else divisor

    # one quotient bit per step
    remainder = 0
    quotient = 0
    for bit in range(width - 1, -1, -1):
        remainder = (remainder << 1) | ((magnitude_n >> bit) & 1)
        trial = remainder - magnitude_d
        if trial >= 0:
            remainder = trial
            quotient |= 1 << bit
        else:
            quotient &= ~(1 << bit)

    if negative_dividend != negative_divisor:
        quotient = -quotient
    if negative_dividend:
        remainder = -remainder
    return quotient & mask, remainder & mask


# peak unit
CAPTURE_REACH = 3


def capture_window(power, center_u, center_v):
    """7x7 powers indexed [dv + 3][du + 3] around a window center."""
    rows = [(center_v + dv) % 64 for dv in range(-CAPTURE_REACH, CAPTURE_REACH + 1)]
    columns = [(center_u + du) % 64 for du in range(-CAPTURE_REACH, CAPTURE_REACH + 1)]
    return [[int(power[v][u]) for u in columns] for v in rows]


def find_maximum(window, radius):
    best = None
    best_u = best_v = 0
    for dv in range(-radius, radius + 1):
        for du in range(-radius, radius + 1):
            value = window[dv + CAPTURE_REACH][du + CAPTURE_REACH]
            if best is None or value > best:
                best, best_u, best_v = value, du, dv
    return best_u, best_v


def power_log(power):
    return fixed_log2(max(power, 1))


def axis_offset(minus, peak, plus):
    """Offset in 1/256 pixel from the powers along one axis, or None when the axis is not valid."""
    if minus > peak or plus > peak:
        return None
    return vertex_offset(power_log(minus), power_log(peak), power_log(plus))


def vertex_offset(minus, peak, plus):
    """Parabola vertex through three log powers, or None when they do not curve down."""
    if minus - 2 * peak + plus >= 0:
        return None
    numerator = plus - minus
    denominator = 2 * (2 * peak - minus - plus)
    shift = max(0, denominator.bit_length() - 15)
    numerator_scaled = (numerator >> shift) * 256
    quotient, _ = divide(numerator_scaled, denominator >> shift)
    return min(max(to_signed(quotient, DIVIDER_WIDTH), -128), 128)


@dataclass
class PeakResult:
    x: int
    y: int
    invalid: bool


def refine_peak(power, center, radius):
    center_u, center_v = center
    window = capture_window(power, center_u, center_v)
    mu, mv = find_maximum(window, radius)

    def power_at(du, dv):
        return window[dv + CAPTURE_REACH][du + CAPTURE_REACH]

    offset_u = axis_offset(power_at(mu - 1, mv), power_at(mu, mv), power_at(mu + 1, mv))
    offset_v = axis_offset(power_at(mu, mv - 1), power_at(mu, mv), power_at(mu, mv + 1))
    x = to_signed((center_u + mu) * 256 + (offset_u or 0), 14)
    y = to_signed((center_v + mv) * 256 + (offset_v or 0), 14)
    return PeakResult(x, y, offset_u is None or offset_v is None)


# registers and configuration
@dataclass(frozen=True)
class Configuration:
    dose_floor: int
    window_enable: bool
    search_radius_two: bool
    rinv_xx: int
    rinv_xy: int
    rinv_yx: int
    rinv_yy: int
    start_a: tuple
    start_b: tuple

    @classmethod
    def from_registers(cls, registers):
        def vector(value):
            return (to_signed(value, 14), to_signed(value >> 16, 14))

        peak_control = registers[ADDRESS_PEAK_CONTROL]
        return cls(
            dose_floor=registers[ADDRESS_DOSE_FLOOR],
            window_enable=bool(peak_control & 0x2),
            search_radius_two=bool(peak_control & 0x1),
            rinv_xx=to_signed(registers[ADDRESS_RINV_XX], 16),
            rinv_xy=to_signed(registers[ADDRESS_RINV_XY], 16),
            rinv_yx=to_signed(registers[ADDRESS_RINV_YX], 16),
            rinv_yy=to_signed(registers[ADDRESS_RINV_YY], 16),
            start_a=vector(registers[ADDRESS_START_A]),
            start_b=vector(registers[ADDRESS_START_B]),
        )


@dataclass(frozen=True)
class Descriptor:
    configuration: Configuration
    sol: bool
    scan_start: bool
    framing_error: bool


class RegisterBank:
    def __init__(self, window_memory):
        self.window_memory = window_memory
        self.reset()

    def reset(self):
        self.pending = {address: value for address, (_, value) in PENDING_REGISTERS.items()}
        self.active = dict(self.pending)
        self.scan_start_pending = True
        self.window_address = 0
        self.window_data_lo = 0
        self.window_data_hi = 0
        self.records_sent = 0
        self.framing_error_seen = False

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address in PENDING_REGISTERS:
            self.pending[address] = data & PENDING_REGISTERS[address][0]
        elif address == ADDRESS_CONTROL:
            if data & CONTROL_COMMIT:
                self.active = dict(self.pending)
            if data & CONTROL_SCAN_START:
                self.scan_start_pending = True
        elif address == ADDRESS_WINDOW_ADDR:
            self.window_address = data & 0xFF
        elif address == ADDRESS_WINDOW_DATA_LO:
            self.window_data_lo = data
        elif address == ADDRESS_WINDOW_DATA_HI:
            self.window_data_hi = data
            self.window_memory[self.window_address] = (data << 32) | self.window_data_lo
            self.window_address = (self.window_address + 1) & 0xFF

    def read(self, address):
        if address in PENDING_REGISTERS:
            return self.pending[address]
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_STATUS:
            return (self.records_sent & 0xFFFF) | (int(self.framing_error_seen) << 17)
        if address == ADDRESS_WINDOW_ADDR:
            return self.window_address
        if address == ADDRESS_WINDOW_DATA_LO:
            return self.window_data_lo
        if address == ADDRESS_WINDOW_DATA_HI:
            return self.window_data_hi
        return 0

    def take_descriptor(self, sol, framing_error):
        """Snapshot taken when row 0 is issued, which consumes the scan-start flag."""
        descriptor = Descriptor(Configuration.from_registers(self.active), sol,
                                self.scan_start_pending, framing_error)
        self.scan_start_pending = False
        return descriptor


# tracker
def round_center(value):
    return to_signed((value + 128) >> 8, 6)


def center_of(vector):
    return (round_center(vector[0]), round_center(vector[1]))


def predicted_center(last, entry, previous):
    """Last center moved by the previous line's step between the same two positions."""
    return tuple(to_signed(last[axis] + entry[axis] - previous[axis], 6) for axis in (0, 1))


def track_value(result, center):
    if result.invalid:
        return (to_signed(center[0] * 256, 14), to_signed(center[1] * 256, 14))
    return (result.x, result.y)


def pack_track_entry(track_a, track_b):
    components = (track_a[0], track_a[1], track_b[0], track_b[1])
    return sum(to_unsigned(value, 16) << (16 * i) for i, value in enumerate(components))


def unpack_track_entry(word):
    components = [to_signed(word >> (16 * i), 16) for i in range(4)]
    return (components[0], components[1]), (components[2], components[3])


def deformation(result_a, result_b, configuration):
    """M * G - I in Q.13 as (e_xx, e_xy, e_yx, e_yy), and whether any entry saturated."""
    c = configuration
    full = (
        result_a.x * c.rinv_xx + result_b.x * c.rinv_yx - (1 << 24),
        result_a.x * c.rinv_xy + result_b.x * c.rinv_yy,
        result_a.y * c.rinv_xx + result_b.y * c.rinv_yx,
        result_a.y * c.rinv_xy + result_b.y * c.rinv_yy - (1 << 24),
    )
    entries = []
    saturated = False
    for value in full:
        scaled = (value + 1024) >> 11
        clipped = min(max(scaled, -8192), 8191)
        saturated |= clipped != scaled
        entries.append(clipped)
    return tuple(entries), saturated


class Tracker:
    def __init__(self):
        self.memory = [None] * TRACK_DEPTH
        self.reset()

    def reset(self):
        self.previous_length = 0
        self.current_length = 0
        self.index = 0
        self.position = 0
        self.previous_current = None
        self.track_last = None
        self.line_start = False

    def read_entry(self, address):
        if self.memory[address] is None:
            raise ValueError(f"previous-line entry {address} read before it was written")
        return unpack_track_entry(self.memory[address])

    def prepare(self, descriptor):
        """Window centers (a, b) for the next frame."""
        configuration = descriptor.configuration
        self.line_start = descriptor.sol or descriptor.scan_start
        if self.line_start:
            self.previous_length = 0 if descriptor.scan_start else self.current_length
            self.current_length = 0
            self.index = 0
            self.position = 0
            if self.previous_length > 0:
                entry = self.read_entry(0)
                self.previous_current = entry
                return tuple(center_of(vector) for vector in entry)
            return center_of(configuration.start_a), center_of(configuration.start_b)

        self.index = min(self.index + 1, TRACK_DEPTH)
        self.position = (self.position + 1) & 0xFF
        last_centers = [center_of(vector) for vector in self.track_last]
        if self.index < self.previous_length:
            entry = self.read_entry(self.index)
            centers = tuple(
                predicted_center(last_centers[i], center_of(entry[i]),
                                 center_of(self.previous_current[i]))
                for i in (0, 1))
            self.previous_current = entry
            return centers
        return tuple(last_centers)

    def finish(self, descriptor, centers, result_a, result_b):
        track_a = track_value(result_a, centers[0])
        track_b = track_value(result_b, centers[1])
        entries, saturated = deformation(result_a, result_b, descriptor.configuration)
        flags = (
            (result_a.invalid << FLAG_A_INVALID)
            | (result_b.invalid << FLAG_B_INVALID)
            | (saturated << FLAG_DEFORMATION_SATURATED)
            | (self.line_start << FLAG_LINE_START)
            | (descriptor.scan_start << FLAG_SCAN_START)
            | ((self.index == TRACK_DEPTH) << FLAG_POSITION_OVERFLOW)
            | (descriptor.framing_error << FLAG_FRAMING_ERROR)
        )
        record = pack_record(
            position=self.position, flags=flags,
            a_x=result_a.x, a_y=result_a.y, b_x=result_b.x, b_y=result_b.y,
            e_xx=entries[0], e_xy=entries[1], e_yx=entries[2], e_yy=entries[3],
        )

        if self.index < TRACK_DEPTH:
            self.memory[self.index] = pack_track_entry(track_a, track_b)
            self.current_length = self.index + 1
        self.track_last = (track_a, track_b)
        return record


# record packing
def pack_record(**fields):
    record = 0
    for name, low, width in RECORD_FIELDS:
        record |= to_unsigned(fields[name], width) << low
    return record


def unpack_record(record):
    fields = {}
    for name, low, width in RECORD_FIELDS:
        raw = (record >> low) & ((1 << width) - 1)
        fields[name] = raw if name in UNSIGNED_FIELDS else to_signed(raw, width)
    return fields


# engine
class Engine:
    """The block at record level: register writes between frames, one record per frame."""

    def __init__(self):
        self.window_memory = [None] * 256
        self.registers = RegisterBank(self.window_memory)
        self.tracker = Tracker()

    def reset(self):
        # rst_n leaves both memories as they are
        self.registers.reset()
        self.tracker.reset()

    def write(self, address, data):
        self.registers.write(address, data)

    def read(self, address):
        return self.registers.read(address)

    def power(self, counts, configuration):
        samples = front_end(counts, configuration.dose_floor, configuration.window_enable,
                            self.window_memory)
        _, column_pass = fft2d(samples)
        return power_spectrum(column_pass)

    def frame(self, counts, sol=False, framing_error=False):
        counts = np.asarray(counts, dtype=np.int64)
        if counts.shape != (FRAME_SIZE, FRAME_SIZE) or counts.min() < 0 or counts.max() > 0xFFFF:
            raise ValueError("a frame is 64x64 counts of 16 bits")

        descriptor = self.registers.take_descriptor(sol, framing_error)
        configuration = descriptor.configuration
        power = self.power(counts, configuration)

        centers = self.tracker.prepare(descriptor)
        radius = 2 if configuration.search_radius_two else 1
        result_a = refine_peak(power, centers[0], radius)
        result_b = refine_peak(power, centers[1], radius)
        record = self.tracker.finish(descriptor, centers, result_a, result_b)

        self.registers.records_sent += 1
        self.registers.framing_error_seen |= framing_error
        return record


# stream packing
def frame_beats(counts):
    """2,048 beats of 32 bits: pixel x in [15:0], x + 1 in [31:16]."""
    counts = np.asarray(counts, dtype=np.int64)
    beats = []
    for y in range(FRAME_SIZE):
        for x in range(0, FRAME_SIZE, 2):
            beats.append(int(counts[y, x]) | (int(counts[y, x + 1]) << 16))
    return beats


def frame_from_beats(beats):
    counts = np.zeros((FRAME_SIZE, FRAME_SIZE), dtype=np.int64)
    for index, beat in enumerate(beats):
        y, x = divmod(2 * index, FRAME_SIZE)
        counts[y, x] = beat & 0xFFFF
        counts[y, x + 1] = beat >> 16
    return counts
