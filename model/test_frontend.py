# ============================================================================
# test_frontend.py
# Unit tests of the front-end model
# ============================================================================

import cmath
import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frontend as fe  # noqa: E402

GAIN = 1.6467602581 / 2


def config(modulation, freq_enable=1, phase_mode=0):
    return {"modulation": modulation, "bm_shift": 2,
            "freq_enable": freq_enable, "phase_mode": phase_mode}


class Constellation(unittest.TestCase):

    def test_apsk_radii(self):
        points = fe.constellation(1)
        for idx, (i, q) in enumerate(points):
            radius = 100 if idx % 4 == 0 else 256
            self.assertLess(abs(math.hypot(i, q) - radius), 1.0)

    def test_apsk_quarter_turns(self):
        # The table writer rotates four base points by multiples of 90 degrees
        points = set(fe.constellation(1))
        for i, q in points:
            self.assertIn((-q, i), points)

    def test_qpsk_layout(self):
        points = fe.constellation(0)
        self.assertEqual(points[0], (181, 181))
        self.assertEqual(points[5], (0, 256))
        self.assertEqual(points[8:], [(0, 0)] * 8)

    def test_pilot_symbols(self):
        for k in range(512):
            if not fe.is_pilot(k):
                continue
            for modulation in (0, 1):
                idx = fe.pilot_symbol(k, modulation)
                point = fe.POINTS[modulation][idx]
                self.assertEqual(round(math.hypot(*point)), 256)
                if modulation == 0:
                    self.assertEqual(idx >> 2, k & 1)
        self.assertFalse(fe.is_pilot(18))
        self.assertTrue(fe.is_pilot(35))
        self.assertFalse(fe.is_pilot(36))
        self.assertRaises(ValueError, fe.pilot_symbol, 20, 0)


class Preamble(unittest.TestCase):

    def gram(self, modulation):
        points = [complex(*fe.POINTS[modulation][fe.pilot_symbol(k, modulation)])
                  for k in range(fe.PREAMBLE)]
        columns = [[points[k - t] for k in range(2, fe.PREAMBLE)] for t in range(3)]
        return [[sum(a.conjugate() * b for a, b in zip(columns[r], columns[c]))
                 for c in range(3)] for r in range(3)]

    def test_orthogonal(self):
        for modulation in (0, 1):
            g = self.gram(modulation)
            for r in range(3):
                for c in range(3):
                    if r != c:
                        self.assertEqual(g[r][c], 0)
                self.assertLess(abs(g[r][r].real - (1 << 20)) / (1 << 20), 2.2e-4)

    def test_blocks_repeat_preamble_start(self):
        for k in range(32, 512):
            if fe.is_pilot(k):
                self.assertEqual(fe.pilot_q(k), fe.PILOT_Q[k % 32])


class Cordic(unittest.TestCase):

    def test_rotation(self):
        for degrees in range(-180, 180, 7):
            sample = (1500, -700)
            angle = round(degrees / 360 * 65536)
            y = fe.derotate(sample, angle)
            want = complex(*sample) * cmath.exp(1j * math.radians(degrees)) * GAIN
            self.assertLess(abs(complex(*y) - want), 2.0, degrees)

    def test_vectoring(self):
        for degrees in range(-179, 180, 11):
            v = 6000 * cmath.exp(1j * math.radians(degrees))
            _, _, z = fe.cordic(fe.VECTOR, round(v.real), round(v.imag), 0)
            want = degrees / 360 * (65536 << fe.ANGLE_FRACTION)
            error = (z - want + (1 << 17)) % (1 << 18) - (1 << 17)
            self.assertLessEqual(abs(error), 24, degrees)

    def test_corner_sample_fits(self):
        for sample in ((-2048, -2048), (2047, -2048), (-2048, 2047)):
            for angle in (0, 8192, 16384, 24576, -24576):
                fe.derotate(sample, angle)


class Burst(unittest.TestCase):

    def run_burst(self, n, modulation, taps, freq, phase, **kwargs):
        samples = fe.make_burst(n, modulation, taps, freq, 0.0, 11, phase)
        return fe.run_frontend(samples, len(samples), config(modulation, **kwargs))

    def test_clean_channel(self):
        taps = (700 + 300j, -200j, 60)
        for modulation in (0, 1):
            for phase in (0, 1):
                result = self.run_burst(512, modulation, taps, 0.013, phase)
                self.assertEqual(result["phase"], phase)
                self.assertLessEqual(abs(result["freq_word"] - 0.013 * 65536 / (2 * math.pi)), 1)
                if phase == 0:
                    for h, want in zip(result["taps"], taps):
                        self.assertLess(abs(complex(*h) - want * GAIN), 3.0)

    def test_tables(self):
        result = self.run_burst(100, 1, (900, 250, -90j), -0.004, 0)
        for t in range(3):
            h = complex(*result["taps"][t])
            for idx, p in enumerate(fe.POINTS[1]):
                want = h * complex(*p) / 256
                got = complex(*result["tables"][t][idx])
                self.assertLessEqual(abs(got - want), 0.75)

    def test_qpsk_upper_table_zero(self):
        result = self.run_burst(64, 0, (900, 100, 50), 0.0, 0)
        for t in range(3):
            self.assertEqual(result["tables"][t][8:], [(0, 0)] * 8)

    def test_symbols(self):
        result = self.run_burst(257, 1, (900, 0, 0), 0.02, 0)
        self.assertEqual(len(result["symbols"]), 257)
        for k in (0, 100, 256):
            if fe.is_pilot(k):
                want = complex(*fe.POINTS[1][fe.pilot_symbol(k, 1)]) / 256 * 900 * GAIN
                self.assertLess(abs(complex(*result["symbols"][k]) - want), 8.0)

    def test_controls(self):
        result = self.run_burst(64, 0, (900, 0, 0), 0.02, 1, freq_enable=0, phase_mode=1)
        self.assertEqual(result["phase"], 0)
        self.assertEqual(result["freq_word"], 0)

    def test_short_burst_has_no_frequency(self):
        result = self.run_burst(34, 1, (900, 0, 0), 0.02, 0)
        self.assertEqual(result["freq_word"], 0)
        result = self.run_burst(35, 1, (900, 0, 0), 0.02, 0)
        self.assertNotEqual(result["freq_word"], 0)

    def test_odd_count(self):
        samples = fe.make_burst(40, 0, (900, 0, 0), 0.0, 0.0, 3, 0, odd=True)
        result = fe.run_frontend(samples, len(samples), config(0))
        self.assertEqual(len(result["symbols"]), 40)

    def test_ranges(self):
        for case in fe.UNIT_CASES:
            n, modulation, taps, freq, noise, seed, phase, odd, freq_enable, phase_mode = case
            samples = fe.make_burst(n, modulation, taps, freq, noise, seed, phase, odd)
            result = fe.run_frontend(samples, len(samples),
                                     config(modulation, freq_enable, phase_mode))
            values = [v for y in result["symbols"] for v in y]
            values += [v for row in result["tables"] for e in row for v in e]
            self.assertTrue(all(-2048 <= v <= 2047 for v in values))
            self.assertTrue(-32768 <= result["freq_word"] <= 32767)


if __name__ == "__main__":
    unittest.main()
