#!/usr/bin/env python3
"""Self-check of the reference model."""

import dataclasses
import math
import random
import unittest

import numpy as np

import csm_model as model
import make_cases

FFT_TOLERANCE = 3
FFT2D_TOLERANCE = 5
STRAIN_TOLERANCE = 0.008
PEAK_TOLERANCE = 2


def random_samples(rng, count, complex_input):
    if not complex_input:
        return rng.integers(-16380, 16381, count), np.zeros(count, dtype=np.int64)
    radius = rng.uniform(0, 16380, count)
    phase = rng.uniform(0, 2 * math.pi, count)
    return (np.round(radius * np.cos(phase)).astype(np.int64),
            np.round(radius * np.sin(phase)).astype(np.int64))


def specified_fft64(x):
    """The specified transform, kept in its written form to hold the model to it bit for bit."""
    def twiddle(e):
        e %= 64
        c = 16384 * math.cos(2 * math.pi * e / 64)
        s = -16384 * math.sin(2 * math.pi * e / 64)
        r = lambda v: int(math.floor(abs(v) + 0.5)) * (1 if v >= 0 else -1)
        return (r(c), r(s))

    def cmul(a, w):
        return ((a[0] * w[0] - a[1] * w[1] + 8192) >> 14, (a[0] * w[1] + a[1] * w[0] + 8192) >> 14)

    def bf(p, r):
        return ((p[0] + r[0] + 1) >> 1, (p[1] + r[1] + 1) >> 1), ((p[0] - r[0] + 1) >> 1, (p[1] - r[1] + 1) >> 1)

    a = list(x)
    L = 64
    while L >= 4:
        h, q = L // 2, L // 4
        for base in range(0, 64, L):
            for n in range(h):
                a[base + n], a[base + n + h] = bf(a[base + n], a[base + n + h])
            for n in range(h + q, L):
                re, im = a[base + n]
                a[base + n] = (im, -re)
            for half in (0, h):
                for n in range(q):
                    a[base + half + n], a[base + half + n + q] = bf(a[base + half + n], a[base + half + n + q])
            if L > 4:
                for k1 in (0, 1):
                    for k2 in (0, 1):
                        for n3 in range(q):
                            pos = base + k1 * h + k2 * q + n3
                            a[pos] = cmul(a[pos], twiddle(n3 * (k1 + 2 * k2) * (64 // L)))
        L //= 4
    return a


def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def truncating_division(numerator, denominator):
    quotient = numerator // denominator
    if quotient < 0 and quotient * denominator != numerator:
        quotient += 1
    return quotient, numerator - quotient * denominator


class FftTest(unittest.TestCase):
    def test_twiddles_within_half_lsb(self):
        for exponent in range(64):
            re, im = model.twiddle(exponent)
            angle = -2 * math.pi * exponent / 64
            self.assertLessEqual(abs(re - 16384 * math.cos(angle)), 0.5)
            self.assertLessEqual(abs(im - 16384 * math.sin(angle)), 0.5)

    def test_fft64_bit_exact(self):
        rng = np.random.default_rng(6)
        for trial in range(100):
            re, im = random_samples(rng, 64, complex_input=trial % 2 == 1)
            samples = [(int(a), int(b)) for a, b in zip(re, im)]
            self.assertEqual(model.fft64(samples), specified_fft64(samples))

    def test_fft64_against_numpy(self):
        rng = np.random.default_rng(1)
        for trial in range(200):
            re, im = random_samples(rng, 64, complex_input=trial % 2 == 1)
            result = model.fft64_natural([(int(a), int(b)) for a, b in zip(re, im)])
            reference = np.fft.fft(re + 1j * im) / 64
            for (out_re, out_im), expected in zip(result, reference):
                self.assertLessEqual(abs(out_re - expected.real), FFT_TOLERANCE)
                self.assertLessEqual(abs(out_im - expected.imag), FFT_TOLERANCE)

    def test_outputs_in_bit_reversed_order(self):
        samples = [(int(16000 * math.cos(2 * math.pi * 5 * n / 64)), 0) for n in range(64)]
        scrambled = model.fft64(samples)
        peaks = sorted(range(64), key=lambda p: -abs(scrambled[p][0]))[:2]
        self.assertEqual(sorted(peaks), sorted([model.bit_reverse(5, 6), model.bit_reverse(59, 6)]))

    def test_vector_form_matches_scalar(self):
        rng = np.random.default_rng(2)
        re, im = random_samples(rng, (64, 16), complex_input=True)
        batch = model.fft64([(re[n], im[n]) for n in range(64)])
        for column in range(16):
            scalar = model.fft64([(int(re[n, column]), int(im[n, column])) for n in range(64)])
            for (batch_re, batch_im), (scalar_re, scalar_im) in zip(batch, scalar):
                self.assertEqual(int(batch_re[column]), scalar_re)
                self.assertEqual(int(batch_im[column]), scalar_im)

    def test_fft2d_against_numpy(self):
        rng = np.random.default_rng(3)
        for _ in range(10):
            samples = rng.integers(0, 16381, (64, 64))
            _, (real, imaginary) = model.fft2d(samples)
            reference = np.fft.fft2(samples) / 4096
            self.assertLessEqual(np.abs(real - reference.real).max(), FFT2D_TOLERANCE)
            self.assertLessEqual(np.abs(imaginary - reference.imag).max(), FFT2D_TOLERANCE)

    def test_impulse_spectrum_phase(self):
        samples = np.zeros((64, 64), dtype=np.int64)
        samples[22, 37] = 16380
        _, (real, imaginary) = model.fft2d(samples)
        v, u = np.mgrid[0:64, 0:64]
        expected = 16380 / 4096 * np.exp(-2j * math.pi * (u * 37 + v * 22) / 64)
        self.assertLessEqual(np.abs(real - expected.real).max(), 2)
        self.assertLessEqual(np.abs(imaginary - expected.imag).max(), 2)


class FrontEndTest(unittest.TestCase):
    def test_log_table(self):
        self.assertEqual(len(model.LOG_TABLE), 256)
        self.assertEqual(model.LOG_TABLE[0], 0)
        self.assertEqual(model.LOG_TABLE[128], 150)
        self.assertEqual(model.LOG_TABLE[255], 255)
        self.assertTrue(all(b >= a for a, b in zip(model.LOG_TABLE, model.LOG_TABLE[1:])))

    def test_log_value_against_log2(self):
        # the fraction keeps 8 bits below the leading one, so large counts read low by up to 1.44
        for count in range(1, 65536):
            error = model.log_value(count, 1) - 256 * math.log2(count)
            self.assertTrue(-2.0 <= error <= 0.5, f"count {count}: error {error}")
        self.assertEqual(model.log_value(2, 1), 256)
        self.assertEqual(model.log_value(3, 1), 406)
        self.assertEqual(model.log_value(0xFFFF, 1), 4095)

    def test_shared_log_matches_front_end_rule(self):
        for count in range(1, 65536):
            exponent = count.bit_length() - 1
            fraction = ((count << (15 - exponent)) >> 7) & 0xFF
            self.assertEqual(model.fixed_log2(count), 256 * exponent + model.LOG_TABLE[fraction])

    def test_power_log(self):
        self.assertEqual(model.power_log(0), 0)
        self.assertEqual(model.power_log(1), 0)
        self.assertEqual(model.power_log(3), 406)
        self.assertEqual(model.power_log((1 << 20) + (1 << 12) + 100), 5121)
        self.assertEqual(model.power_log((1 << 33) - 1), 8447)
        self.assertLess(model.power_log((1 << 33) - 1), 1 << 14)
        rng = random.Random(7)
        for _ in range(5000):
            power = rng.getrandbits(rng.randint(1, 33)) or 1
            error = model.power_log(power) - 256 * math.log2(power)
            self.assertTrue(-2.0 <= error <= 0.5, f"power {power}: error {error}")

    def test_dose_floor_clamp(self):
        self.assertEqual(model.log_value(0, 1), 0)
        self.assertEqual(model.log_value(0, 0), 0)
        self.assertEqual(model.log_value(5, 100), model.log_value(100, 1))
        self.assertEqual(model.log_value(300, 100), model.log_value(300, 1))

    def test_window_addressing(self):
        memory = [None] * 256
        for address in range(256):
            memory[address] = sum((address * 4 + lane) << (16 * lane) for lane in range(4))
        for x, y in ((0, 0), (31, 31), (32, 32), (63, 0), (37, 22), (5, 60)):
            qx = x - 32 if x >= 32 else 31 - x
            qy = y - 32 if y >= 32 else 31 - y
            expected = (8 * qy + qx // 4) * 4 + qx % 4
            self.assertEqual(model.window_coefficient(memory, x, y), expected)

    def test_frame_beats(self):
        counts = np.arange(4096).reshape(64, 64)
        beats = model.frame_beats(counts)
        self.assertEqual(len(beats), 2048)
        self.assertEqual(beats[0], (1 << 16) | 0)
        self.assertEqual(beats[33], (67 << 16) | 66)
        self.assertTrue((model.frame_from_beats(beats) == counts).all())

    def test_sample_scaling(self):
        counts = np.full((64, 64), 0xFFFF)
        samples = model.front_end(counts, 1, False, None)
        self.assertTrue((samples == 16380).all())


class DividerTest(unittest.TestCase):
    def check(self, numerator, denominator, width, signed):
        q, r = model.divide(numerator, denominator, width, signed)
        if signed:
            q, r = model.to_signed(q, width), model.to_signed(r, width)
            n, d = model.to_signed(numerator, width), model.to_signed(denominator, width)
        else:
            n, d = numerator & ((1 << width) - 1), denominator & ((1 << width) - 1)
        expected_q, expected_r = truncating_division(n, d)
        self.assertEqual((q, r), (expected_q, expected_r), f"{n} / {d}")

    def test_against_python_division(self):
        rng = random.Random(4)
        for _ in range(3000):
            width = rng.choice((8, 24))
            numerator = rng.getrandbits(width)
            denominator = rng.getrandbits(rng.randint(1, width)) or 1
            signed = rng.random() < 0.7
            if signed and model.to_signed(numerator, width) == -(1 << (width - 1)) \
                    and model.to_signed(denominator, width) == -1:
                continue
            self.check(numerator, denominator, width, signed)

    def test_corner_cases(self):
        for n in (-7, 7):
            for d in (-2, 2):
                self.check(n & 0xFFFFFF, d & 0xFFFFFF, 24, True)
        self.assertEqual(model.divide(1234, 0), (0xFFFFFF, 1234))
        self.assertEqual(model.divide(-1234 & 0xFFFFFF, 0), (0xFFFFFF, -1234 & 0xFFFFFF))
        self.assertEqual(model.divide(0x800000, 0xFFFFFF), (0x800000, 0))
        self.assertEqual(model.divide(0xFF, 0x10, 8, False), (0x0F, 0x0F))


class PeakTest(unittest.TestCase):
    def test_axis_offset(self):
        self.assertEqual(model.axis_offset(100, 200, 100), 0)
        self.assertEqual(model.axis_offset(0, 200, 200), 128)
        self.assertEqual(model.axis_offset(200, 200, 0), -128)
        self.assertEqual(model.axis_offset(100, 400, 200), 42)
        self.assertEqual(model.axis_offset(600, 1000, 800), 50)
        self.assertIsNone(model.axis_offset(0, 0, 0))
        self.assertIsNone(model.axis_offset(201, 200, 0))

    def test_validity_on_powers(self):
        # a neighbour above the maximum with the same log fails on the powers alone
        peak = 1 << 20
        self.assertEqual(model.power_log(peak + 1), model.power_log(peak))
        self.assertIsNone(model.axis_offset(peak + 1, peak, 0))
        self.assertIsNone(model.axis_offset(0, peak, peak + 1))

    def test_curvature_on_logs(self):
        # powers that curve down but share one log are flat to the fit
        base = (1 << 20) + (1 << 12)
        self.assertIsNone(model.axis_offset(base + 50, base + 100, base))
        self.assertIsNone(model.vertex_offset(5121, 5121, 5121))
        self.assertIsNone(model.vertex_offset(5000, 5100, 5200))
        self.assertEqual(model.vertex_offset(5119, 5120, 5119), 0)

    def test_wide_logs_are_scaled(self):
        peak = model.power_log((1 << 33) - 1)
        self.assertGreater((2 * (2 * peak - 500)).bit_length(), 15)
        offset = model.vertex_offset(0, peak, 500)
        exact = 500 / (2 * (2 * peak - 500)) * 256
        self.assertLessEqual(abs(offset - exact), 1)

        # the shifted numerator floors, so this one reads 2 where an unscaled divide gives 3
        self.assertEqual(model.vertex_offset(0, peak, 387), 2)

    def test_gaussian_peak_recovered(self):
        v, u = np.mgrid[0:64, 0:64]
        for center_u, center_v, sigma in ((20.3, 40.7, 1.0), (20.45, 40.6, 0.8), (33.2, 9.9, 1.5)):
            power = np.round(2e8 * np.exp(-((u - center_u) ** 2 + (v - center_v) ** 2)
                                          / (2 * sigma ** 2))).astype(np.int64)
            window = (round(center_u), round(center_v))
            result = model.refine_peak(power, window, 2)
            self.assertFalse(result.invalid)
            for found, exact in ((result.x, center_u), (result.y, center_v)):
                error = (found - exact * 256 + 8192) % 16384 - 8192
                self.assertLessEqual(abs(error), PEAK_TOLERANCE, f"peak at {center_u}, {center_v}")

    def test_first_maximum_wins(self):
        power = np.zeros((64, 64), dtype=np.int64)
        power[9, 11] = power[11, 9] = 50
        power[10, 9] = power[10, 11] = 10
        power[9, 10] = power[11, 10] = 10
        result = model.refine_peak(power, (10, 10), 2)
        self.assertEqual(model.center_of((result.x, result.y)), (11, 9))

    def test_edge_maximum_is_flagged(self):
        power = np.zeros((64, 64), dtype=np.int64)
        power[2, 61] = 1000
        power[2, 62] = 400
        result = model.refine_peak(power, (-1, 2), 1)
        self.assertTrue(result.invalid)
        self.assertEqual((result.x, result.y), (-2 * 256, 2 * 256))


class RecordTest(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(5)
        for _ in range(1000):
            fields = {name: rng.randrange(1 << width) for name, _, width in model.RECORD_FIELDS}
            fields = {name: value if name in model.UNSIGNED_FIELDS else model.to_signed(value, 14)
                      for name, value in fields.items()}
            record = model.pack_record(**fields)
            self.assertLess(record, 1 << 128)
            self.assertEqual(model.unpack_record(record), fields)

    def test_field_positions(self):
        zero = {name: 0 for name, _, _ in model.RECORD_FIELDS}
        self.assertEqual(model.pack_record(**{**zero, "position": 0xA5}), 0xA5)
        self.assertEqual(model.pack_record(**{**zero, "flags": 0x40}), 1 << 14)
        self.assertEqual(model.pack_record(**{**zero, "a_x": -1}), 0x3FFF << 16)
        self.assertEqual(model.pack_record(**{**zero, "a_y": 1}), 1 << 30)
        self.assertEqual(model.pack_record(**{**zero, "b_x": 1}), 1 << 44)
        self.assertEqual(model.pack_record(**{**zero, "b_y": 1}), 1 << 58)
        self.assertEqual(model.pack_record(**{**zero, "e_xx": 1}), 1 << 72)
        self.assertEqual(model.pack_record(**{**zero, "e_xy": 1}), 1 << 86)
        self.assertEqual(model.pack_record(**{**zero, "e_yx": 1}), 1 << 100)
        self.assertEqual(model.pack_record(**{**zero, "e_yy": -8192}), 1 << 127)


class RegisterTest(unittest.TestCase):
    def test_pending_and_active(self):
        engine = model.Engine()
        self.assertEqual(engine.read(model.ADDRESS_ID), 0x43534D01)
        self.assertEqual(engine.read(model.ADDRESS_PEAK_CONTROL), 1)
        engine.write(model.ADDRESS_DOSE_FLOOR, 0xABCD1234)
        engine.write(model.ADDRESS_START_A, 0xFFFFFFFF)
        self.assertEqual(engine.read(model.ADDRESS_DOSE_FLOOR), 0x1234)
        self.assertEqual(engine.read(model.ADDRESS_START_A), 0x3FFF3FFF)
        self.assertEqual(engine.registers.active[model.ADDRESS_DOSE_FLOOR], 1)
        engine.write(model.ADDRESS_CONTROL, model.CONTROL_COMMIT)
        self.assertEqual(engine.registers.active[model.ADDRESS_DOSE_FLOOR], 0x1234)
        self.assertEqual(engine.read(model.ADDRESS_CONTROL), 0)
        self.assertEqual(engine.read(0x03), 0)

    def test_window_writes(self):
        engine = model.Engine()
        engine.write(model.ADDRESS_WINDOW_ADDR, 0xFF)
        engine.write(model.ADDRESS_WINDOW_DATA_LO, 0x22221111)
        engine.write(model.ADDRESS_WINDOW_DATA_HI, 0x44443333)
        self.assertEqual(engine.window_memory[0xFF], 0x4444333322221111)
        self.assertEqual(engine.read(model.ADDRESS_WINDOW_ADDR), 0)


def track_result(x, y, invalid=False):
    return model.PeakResult(x, y, invalid)


class TrackerTest(unittest.TestCase):
    def descriptor(self, sol=False, scan_start=False):
        configuration = model.Configuration.from_registers(
            {**{a: v for a, (_, v) in model.PENDING_REGISTERS.items()},
             model.ADDRESS_START_A: (5 << 8) | ((-3 << 8) & 0x3FFF) << 16,
             model.ADDRESS_START_B: (2 << 8) | (7 << 24)})
        return model.Descriptor(configuration, sol, scan_start, False)

    def test_previous_line_prediction(self):
        tracker = model.Tracker()
        centers = tracker.prepare(self.descriptor(sol=True, scan_start=True))
        self.assertEqual(centers, ((5, -3), (2, 7)))
        previous_line = [(1280, -768), (1700, -700), (2100, -600)]
        for index, (x, y) in enumerate(previous_line):
            if index:
                tracker.prepare(self.descriptor())
            tracker.finish(self.descriptor(), centers, track_result(x, y), track_result(512, 1792))

        # second line, one step ahead of the first
        self.assertEqual(tracker.prepare(self.descriptor(sol=True))[0], (5, -3))
        tracker.finish(self.descriptor(), centers, track_result(1400, -768), track_result(512, 1792))
        self.assertEqual(tracker.prepare(self.descriptor())[0], (5 + 7 - 5, -3 - 3 + 3))
        tracker.finish(self.descriptor(), centers, track_result(1400, -768), track_result(512, 1792))
        self.assertEqual(tracker.prepare(self.descriptor())[0], (5 + 8 - 7, -3 - 2 + 3))
        tracker.finish(self.descriptor(), centers, track_result(1400, -768), track_result(512, 1792))
        self.assertEqual(tracker.prepare(self.descriptor())[0], (5, -3))

    def test_failed_vector_keeps_window(self):
        tracker = model.Tracker()
        centers = tracker.prepare(self.descriptor(sol=True, scan_start=True))
        tracker.finish(self.descriptor(), centers, track_result(3000, 3000, invalid=True),
                       track_result(512, 1792))
        self.assertEqual(tracker.prepare(self.descriptor()), ((5, -3), (2, 7)))

    def test_position_overflow(self):
        tracker = model.Tracker()
        flags = []
        for index in range(259):
            centers = tracker.prepare(self.descriptor(sol=index == 0, scan_start=index == 0))
            record = tracker.finish(self.descriptor(), centers, track_result(1280, -768),
                                    track_result(512, 1792))
            fields = model.unpack_record(record)
            flags.append((fields["position"], fields["flags"] >> model.FLAG_POSITION_OVERFLOW & 1))
        self.assertEqual(flags[255], (255, 0))
        self.assertEqual(flags[256], (0, 1))
        self.assertEqual(flags[258], (2, 1))
        self.assertEqual(tracker.current_length, 256)

    def test_deformation_saturates(self):
        configuration = self.descriptor().configuration
        configuration = dataclasses.replace(configuration, rinv_xx=0x7FFF)
        entries, saturated = model.deformation(track_result(2816, 512), track_result(-768, 2560),
                                               configuration)
        self.assertTrue(saturated)
        self.assertEqual(entries[0], 8191)


class StrainRecoveryTest(unittest.TestCase):
    """Synthetic lattices with vectors of 8 to 18 pixels and a known strain, seen through a Hann window."""

    LATTICES = (make_cases.REFERENCE,
                np.array([[8.0, 4.0], [-3.0, 9.0]]),
                np.array([[18.0, 2.0], [3.0, -17.0]]))
    STRAINS = (np.array([[0.05, 0.01], [-0.01, -0.04]]),
               np.array([[-0.04, 0.0], [0.02, 0.05]]))

    def test_known_strain(self):
        for lattice in self.LATTICES:
            for strain in self.STRAINS:
                case = make_cases.Case("strain", reference=lattice)
                case.write(*make_cases.window_writes(make_cases.hann_window_words()),
                           *make_cases.reference_writes(lattice), make_cases.WINDOW_ON,
                           make_cases.COMMIT)
                counts = make_cases.diffraction_pattern(make_cases.strained(strain, lattice), seed=1)
                case.play(case.add_frame(counts), sol=True)
                record = case.run()[0]
                self.assertEqual(model.unpack_record(record)["flags"] & 0x7, 0)
                error = np.abs(make_cases.recovered_strain(record) - strain).max()
                self.assertLessEqual(error, STRAIN_TOLERANCE, f"lattice {lattice.tolist()}")


class CaseFilesTest(unittest.TestCase):
    def test_expected_records_are_current(self):
        for builder in make_cases.CASE_BUILDERS:
            case = builder()
            path = make_cases.CASES / case.name / "expected.hex"
            self.assertTrue(path.exists(), f"{path} missing, run model/make_cases.py")
            self.assertEqual(read_hex(path), case.run(), f"{case.name} is stale, run model/make_cases.py")


if __name__ == "__main__":
    unittest.main()
