import cmath
import math
import random
import unittest

import cpr_model as m


def turns(value):
    return round(value * 65536) & 0xFFFF


def signed_turns(phase):
    return m.wrap(phase, 16) / 65536


class PilotTest(unittest.TestCase):
    def test_default_seed_x_first_pilots(self):
        # steps from 0x1ACE: 0x359C b=0, 0x6B39 b=1, 0x5672 b=0, 0x2CE5 b=1
        bits = m.pilot_bits(0x1ACE)
        self.assertEqual(bits[0], (0, 1))
        self.assertEqual(bits[1], (0, 1))

    def test_generator_period(self):
        state = seen = 0x6B35
        for step in range(1, 40000):
            b = ((state >> 14) ^ (state >> 13)) & 1
            state = ((state << 1) | b) & 0x7FFF
            if state == seen:
                break
        self.assertEqual(step, 32767)

    def test_strip_leaves_one_plus_j(self):
        for b1 in (0, 1):
            for b0 in (0, 1):
                i, q = m.pilot_point(b1, b0)
                self.assertEqual(m.strip_pilot(i, q, b1, b0), (1, 1))


class CordicTest(unittest.TestCase):
    def test_axes(self):
        self.assertLessEqual(abs(m.wrap(m.cordic(500, 500)[0], 16)), 1)
        self.assertLessEqual(abs(m.wrap(m.cordic(700, 0)[0] - turns(-0.125), 16)), 1)
        self.assertLessEqual(abs(m.wrap(m.cordic(-900, -900)[0] - turns(0.5), 16)), 1)

    def test_angles(self):
        rng = random.Random(5)
        for _ in range(2000):
            angle = rng.uniform(-0.5, 0.5)
            size = rng.uniform(200, 2000)
            i = round(size * math.cos(2 * math.pi * angle))
            q = round(size * math.sin(2 * math.pi * angle))
            phase, power = m.cordic(i, q)
            ideal = turns(math.atan2(q, i) / (2 * math.pi) - 0.125)
            # the shifted y loses bits at small sums, about 1600/size LSB
            self.assertLessEqual(abs(m.wrap(phase - ideal, 16)), 2 + 1600 / size)
            self.assertLessEqual(abs(power - 16 * 1.64676 * abs(complex(i, q)) / 512), 1.5)

    def test_extremes_fit_twenty_bits(self):
        for i, q in ((-2048, -2048), (2048, 2048), (-2048, 2048), (0, -2048), (-1, 0)):
            phase, power = m.cordic(i, q)
            self.assertTrue(0 <= phase < 65536 and 0 <= power < 256)


class FitTest(unittest.TestCase):
    def test_wrapped_first_block(self):
        # theta 0.49 and tau 0.01 give 0.46, 0.48, -0.50, -0.48
        phases = [[turns(0.49 + m.subcarrier_index(s) * 0.01)] * 2 for s in range(4)]
        self.assertEqual(phases[2][0], 0x8000)
        theta, tau_fine, tau = m.fit(phases)
        self.assertLessEqual(abs(m.wrap(theta - turns(0.49), 16)), 1)
        self.assertLessEqual(abs(m.wrap(tau_fine, 20) - round(0.01 * 2 ** 20)), 16)
        self.assertEqual(tau, (m.wrap(tau_fine, 20) + 8) >> 4 & 0xFFFF)

    def test_tau_scaling(self):
        phases = [[0, 0] for _ in range(4)]
        for s in range(4):
            for p in range(2):
                phases[s][p] = (1000 * m.subcarrier_index(s)) & 0xFFFF
        theta, tau_fine, tau = m.fit(phases)
        # u = 0, 2000, 4000, 6000 twice, S1 = 2*(0 - 2000 + 4000 + 18000)
        self.assertEqual(theta, (-3000 + ((2 * 12000 + 4) >> 3)) & 0xFFFF)
        self.assertEqual(tau_fine, (3277 * 40000 + 4096) >> 13)
        self.assertEqual(tau, 1000)

    def test_tracker(self):
        tracker = m.FreqTracker()
        self.assertEqual(tracker.update(100, 5000, True, 3), (100, 5000, 0))
        self.assertEqual(tracker.update(164, 5000, False, 3)[2], (1024 + 4) >> 3)
        self.assertEqual(tracker.update(228, 5000, False, 3)[2], 128 + ((1024 - 128 + 4) >> 3))
        self.assertEqual(tracker.update(0xFFF0, 5000, True, 3)[2], 0)
        self.assertEqual(tracker.update(0x0010, 5000, False, 0)[2], 16 * 32)

    def test_rounding_settles_on_the_step(self):
        # a step of 48 at gain 4 settles at 41, where the truncating loop stopped at 33
        tracker = m.FreqTracker()
        tracker.update(0, 0, True, 4)
        for k in range(1, 200):
            nu = tracker.update(3 * k & 0xFFFF, 0, False, 4)[2]
        self.assertEqual(nu, 41)
        tracker.update(0, 0, True, 4)
        for k in range(1, 200):
            nu = tracker.update(-3 * k & 0xFFFF, 0, False, 4)[2]
        self.assertEqual(m.wrap(nu, 20), -40)

    def test_slowest_gain_moves(self):
        # delta 16 * 1250 = 20000, and (20000 + 2^14) >>> 15 = 1
        tracker = m.FreqTracker()
        tracker.update(0, 0, True, 15)
        self.assertEqual(tracker.update(1250, 0, False, 15)[2], 1)
        self.assertEqual(tracker.update(2500, 0, False, 15)[2], 2)
        tracker.update(0, 0, True, 15)
        self.assertEqual(tracker.update(1023, 0, False, 15)[2], 0)

    def test_gain_zero_follows_the_step(self):
        tracker = m.FreqTracker()
        tracker.update(0, 0, True, 0)
        self.assertEqual(m.wrap(tracker.update(-700 & 0xFFFF, 0, False, 0)[2], 20), -11200)
        self.assertEqual(tracker.update(0, 0, False, 0)[2], 11200)

    def test_error_wraps_at_21_bits(self):
        # 524272 + 524288 + 16384 wraps to -1032208, and -1032208 >>> 15 = -32
        tracker = m.FreqTracker()
        tracker.update(0, 0, True, 15)
        tracker.nu = -(1 << 19)
        self.assertEqual(tracker.update(0x7FFF, 0, False, 15)[2], 0x7FFE0)

    def test_branch_followed_through_a_quarter_turn(self):
        # theta 0.1 with tau 0.2495, 0.2500, 0.2505: the fit flips to the other
        # branch at 0.25, and the tracker must keep theta' and nu smooth
        tracker = m.FreqTracker()
        taus, nus, thetas, fitted = [], [], [], []
        for k, tau in enumerate((0.2495, 0.2500, 0.2505, 0.2510)):
            phases = [[turns(0.1 + m.subcarrier_index(s) * tau)] * 2 for s in range(4)]
            theta, tau_fine, _ = m.fit(phases)
            fitted.append(m.wrap(tau_fine, 20) / 2 ** 20)
            theta_branch, tau_branch, nu = tracker.update(theta, tau_fine, k == 0, 3)
            thetas.append(signed_turns(theta_branch))
            taus.append(m.wrap(tau_branch, 20) / 2 ** 20)
            nus.append(m.wrap(nu, 20))
        self.assertTrue(fitted[2] < -0.249)
        self.assertTrue(all(abs(t - 0.1) < 0.0002 for t in thetas))
        for tau, expected in zip(taus, (0.2495, 0.2500, 0.2505, 0.2510)):
            self.assertLess(abs(tau - expected), 0.0001)
        self.assertTrue(all(abs(nu) < 64 for nu in nus))

    def test_branch_followed_through_minus_a_quarter_turn(self):
        tracker = m.FreqTracker()
        for k, tau in enumerate((-0.2490, -0.2500, -0.2510, -0.2490)):
            phases = [[turns(-0.3 + 0.002 * k + m.subcarrier_index(s) * tau)] * 2 for s in range(4)]
            theta, tau_fine, _ = m.fit(phases)
            theta_branch, tau_branch, nu = tracker.update(theta, tau_fine, k == 0, 0)
            self.assertLess(abs(m.wrap(tau_branch, 20) / 2 ** 20 - tau), 0.0001)
            self.assertLess(abs(signed_turns(theta_branch) - (-0.3 + 0.002 * k)), 0.0002)
            if k:
                self.assertLess(abs(m.wrap(nu, 20) - 16 * turns(0.002)), 32)


class DerotationTest(unittest.TestCase):
    def test_table_ends(self):
        table = m.sine_table(10)
        self.assertEqual((len(table), table[0], table[255], table[256], table[511]), (512, 1, 361, 362, 511))

    def test_quadrants(self):
        table = m.sine_table(10)
        self.assertEqual(m.sincos(0, 10, table), (1, 511))
        self.assertEqual(m.sincos(0x4000, 10, table), (511, -1))
        self.assertEqual(m.sincos(0x8000, 10, table), (-1, -511))
        self.assertEqual(m.sincos(0xC000, 10, table), (-511, 1))

    def test_rounding_and_saturation(self):
        table = m.sine_table(10)
        self.assertEqual(m.derotate(100, 0, *m.sincos(0, 10, table), 10), (100, 0))
        self.assertEqual(m.derotate(127, 127, *m.sincos(0x2000, 10, table), 10), (127, 0))
        self.assertEqual(m.derotate(-128, -128, *m.sincos(0x2000, 10, table), 10), (-128, 0))

    def test_interpolation_keeps_fraction(self):
        # a 300 LSB step over a segment ends 300 LSB later, not 0
        self.assertEqual(m.interpolate(100, 300, 511), 399)
        self.assertEqual(m.interpolate(0xFFFF, 1, 256), 0)
        self.assertEqual(m.interpolate(5, -512, 1), 4)


def qpsk_stream(cycles, theta, tau, seeds=(m.SEED_X_DEFAULT, m.SEED_Y_DEFAULT), start=1):
    rng = random.Random(7)
    valid, block, reset, data = [], [], [], []
    truth = []
    for c in range(cycles):
        pos = (c - start) % 128
        active = c >= start
        word = 0
        symbols = {}
        for lane in range(4):
            for s in range(4):
                rotation = cmath.exp(2j * math.pi * (theta + m.subcarrier_index(s) * tau))
                for p in range(2):
                    if active and lane == 0 and pos % 8 == 0:
                        point = complex(*m.pilot_point(*m.pilot_bits(seeds[p])[pos // 8]))
                    else:
                        point = complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
                    symbols[s, p, lane] = point
                    r = 60 * point * rotation
                    word |= m.pack_symbol(round(r.real), round(r.imag)) << m.symbol_slot(s, p, lane)
        valid.append(1 if active else 0)
        block.append(1 if active and pos == 0 else 0)
        reset.append(0)
        data.append(word)
        truth.append(symbols)
    return valid, block, reset, data, truth


class GroupTest(unittest.TestCase):
    def test_latency_and_derotation(self):
        cycles = 1 + 3 * 128 + 250
        valid, block, reset, data, truth = qpsk_stream(cycles, 0.49, 0.01)
        valid[1 + 3 * 128:] = [0] * (cycles - 1 - 3 * 128)
        result = m.CprGroupModel(10).run(valid, block, reset, data)
        self.assertEqual(result.accepted, 384)
        self.assertEqual([c for c in range(cycles) if result.out_valid[c]], list(range(241, 241 + 384)))
        for c in range(241, 241 + 384):
            self.assertEqual(result.out_pilot[c], 1 if (c - 241) % 8 == 0 else 0)
            for (s, p, lane), point in truth[c - 240].items():
                i, q = m.unpack_symbol(result.out_data[c], s, p, lane)
                self.assertLess(abs(complex(i, q) / 60 - point), 0.15)
        thetas = [signed_turns(e.theta) for e in result.estimates]
        self.assertTrue(all(abs(abs(t) - 0.49) < 0.002 for t in thetas))

    def test_acceptance(self):
        cycles = 700
        valid, block, reset, data, _ = qpsk_stream(cycles, 0.1, 0.0, start=5)
        # a missing marker, a new assignment at 200, then an early marker at its pos 61
        block[133] = 0
        block[200] = 1
        result = m.CprGroupModel(10).run(valid, block, reset, data)
        epoch = result.epochs[0]
        self.assertEqual(epoch["errors"], [133, 261])
        self.assertEqual(epoch["assignments"], [5, 200, 261])
        accepted = [b.cycle for b in epoch["beats"]]
        self.assertEqual(accepted[:128], list(range(5, 133)))
        self.assertEqual(accepted[128], 200)
        self.assertEqual(accepted[128:190], list(range(200, 261)) + [261])
        self.assertTrue(all(not result.out_valid[c] for c in range(373, 440)))

    def test_core_reset_edges(self):
        cycles = 800
        valid, block, reset, data, _ = qpsk_stream(cycles, 0.1, 0.0, start=0)
        for c in range(330, 350):
            reset[c] = 1
        block[350] = 1
        result = m.CprGroupModel(10).run(valid, block, reset, data)
        self.assertEqual([e["start"] for e in result.epochs], [0, 350])
        self.assertEqual(result.epochs[1]["beats"][0].pos, 0)
        self.assertTrue(all(not result.out_valid[c] for c in range(330, 590)))
        self.assertTrue(result.out_valid[590])


if __name__ == "__main__":
    unittest.main()
