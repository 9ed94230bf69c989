#!/usr/bin/env python3
"""Hand-checked values for the pieces of the model."""
import unittest

import numpy as np

import karajo_model as km
import signal_gen
from tables import L1_TABLE, L5_TABLE


def bits(text):
    return [int(c) for c in text]


class Codes(unittest.TestCase):
    def test_prn1_from_g2_taps(self):
        # PRN 1 selects G2 stages 2 and 6 in the phase-selector form.
        g1 = [1] * 10
        g2 = [1] * 10
        chips = []
        for _ in range(km.CA_LENGTH):
            chips.append(g1[9] ^ g2[1] ^ g2[5])
            g1 = [g1[2] ^ g1[9]] + g1[:9]
            g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
        self.assertEqual(chips[:16], bits("1100100000111001"))

        # The first ten G2 outputs are stages 10 down to 1, here 0011011111.
        self.assertEqual(list(km.ca_code(0b0011011111)), chips)

    def test_l5_short_cycle(self):
        # With XB all zeros the output is XA alone.
        chips = km.l5_code(0)
        self.assertEqual(list(chips[:13]), [1] * 13)
        self.assertEqual(chips[13], 0)
        self.assertEqual(list(chips[8190:8203]), [1] * 13)
        self.assertEqual(chips[8203], 0)

    def test_l5_first_chips(self):
        xb = 0b1000000000011
        chips = km.l5_code(xb)
        stages_13_to_1 = [(xb >> b) & 1 for b in range(12, -1, -1)]
        self.assertEqual(list(chips[:13]), [1 ^ s for s in stages_13_to_1])


class Capture(unittest.TestCase):
    def test_decimation(self):
        cap_words = 64
        raw = np.zeros(km.l1_epoch_samples(cap_words), dtype=np.int64)
        # I: +3 +3 +1 -1 sums to 6, magnitude set. Q: -3 -1 +1 +1 sums to -2.
        raw[:4] = [0b0111, 0b0110, 0b0000, 0b1000]
        words = km.pack_l1_capture(raw, cap_words)
        self.assertEqual(len(words), cap_words)
        self.assertEqual(words[0] & 0xF, 0b0110)
        self.assertEqual(words[-1] >> 16, 0)

    def test_l5_sign_packing(self):
        cap_words = 64
        raw = np.zeros(km.l5_capture_samples(cap_words), dtype=np.int64)
        raw[0] = 0b1000
        raw[1] = 0b0010
        words = km.pack_l5_capture(raw, cap_words)
        self.assertEqual(len(words), 159)
        self.assertEqual(words[0] & 0xF, 0b0110)

    def test_checksum_of_two_words(self):
        self.assertEqual(km.checksum([0x8000_0001, 0x0000_0010]), 0x0000_0013)


class Arithmetic(unittest.TestCase):
    def test_l5_doppler_word_floors(self):
        self.assertEqual(km.l5_doppler_word(-1), -1)
        self.assertEqual(km.l5_doppler_word(1 << 18), 39151)
        self.assertEqual(km.l5_doppler_word(2099202), 313514)

    def test_wipe_octants(self):
        word = 1 << 29
        i_out, q_out = km.wipe(np.ones(8, dtype=np.int64), np.zeros(8, dtype=np.int64), word)
        self.assertEqual(list(i_out), [2, 1, -1, -2, -2, -1, 1, 2])
        self.assertEqual(list(q_out), [-1, -2, -2, -1, 1, 2, 2, 1])

    def test_shift_and_saturate(self):
        self.assertEqual(list(km.saturate_psums(np.array([-5, 1000, -1000, 7]), 1)),
                         [-3, 127, -128, 3])

    def test_dft_of_impulse(self):
        psum_i = np.zeros((1, 16), dtype=np.int64)
        psum_q = np.zeros((1, 16), dtype=np.int64)
        psum_i[0, 0] = 5
        psum_q[0, 0] = -7
        real, imag = km.dft(psum_i, psum_q)
        self.assertTrue((real == 320).all() and (imag == -448).all())
        self.assertTrue((km.power(psum_i, psum_q) == 74).all())

        psum_i[0, 0] = 0
        psum_q[0, 0] = 0
        psum_i[0, 1] = 1
        real, imag = km.dft(psum_i, psum_q)
        self.assertEqual(list(real[0]), list(km.DFT_COS))
        self.assertEqual(list(imag[0]), list(-km.DFT_SIN))

    def test_dft_tables(self):
        self.assertEqual(list(km.DFT_COS), [64, 59, 45, 24, 0, -24, -45, -59,
                                            -64, -59, -45, -24, 0, 24, 45, 59])
        self.assertEqual(list(km.DFT_SIN), [0, 24, 45, 59, 64, 59, 45, 24,
                                            0, -24, -45, -59, -64, -59, -45, -24])

    def test_tone_lands_in_its_bin(self):
        n = np.arange(16)
        psum_i = np.round(100 * np.cos(2 * np.pi * 3 * n / 16)).astype(np.int64)[None, :]
        psum_q = np.round(100 * np.sin(2 * np.pi * 3 * n / 16)).astype(np.int64)[None, :]
        self.assertEqual(int(np.argmax(km.power(psum_i, psum_q))), 3)

    def test_noise_scale_and_index(self):
        powers = np.full((1, 16), 1 << 18, dtype=np.int64)
        self.assertEqual(km.noise_scale(powers), 16)
        self.assertEqual(int(km.table_index(np.array([1 << 16]), 16)[0]), 1)
        self.assertEqual(int(km.table_index(np.array([1 << 30]), 16)[0]), 63)
        self.assertEqual(km.noise_scale(np.zeros((2, 16), dtype=np.int64)), 65535)

    def test_l5_epoch_interval(self):
        self.assertEqual(list(km.l5_epoch_interval([0, 1, 19180], 512)), [0, 15, 1])
        self.assertEqual(list(km.l5_epoch_interval([1, 20460 - 2539], 64)), [15, 15])


class Lanes(unittest.TestCase):
    def direct_sums(self, i_values, q_values, chip_of, interval, shift):
        acc_i = [0] * 16
        acc_q = [0] * 16
        for n in range(len(i_values)):
            acc_i[n // interval] += chip_of(n) * int(i_values[n])
            acc_q[n // interval] += chip_of(n) * int(q_values[n])
        return ([max(-128, min(127, a >> shift)) for a in acc_i],
                [max(-128, min(127, a >> shift)) for a in acc_q])

    def test_l1_lane(self):
        cap_words = 64
        rng = np.random.default_rng(5)
        i_values = rng.integers(-9, 10, 8 * cap_words - 4)
        q_values = rng.integers(-9, 10, 8 * cap_words - 4)
        signs = km.chip_sign(km.ca_code(0x155))
        psum_i, psum_q = km.l1_partial_sums(i_values, q_values, signs, [0, 7, 2045],
                                           cap_words, 1)
        for lane, p in enumerate((0, 7, 2045)):
            expected = self.direct_sums(i_values, q_values,
                                        lambda n: signs[((n // 2 + p) // 2) % 1023],
                                        cap_words // 2, 1)
            self.assertEqual((list(psum_i[lane]), list(psum_q[lane])), expected)

    def test_l5_lane(self):
        cap_words = 64
        rng = np.random.default_rng(6)
        i_values = rng.integers(-3, 4, 40 * cap_words - 20)
        q_values = rng.integers(-3, 4, 40 * cap_words - 20)
        signs = km.chip_sign(km.l5_code(0x1ACE))
        phases = [0, 1, 20459, 19000]
        psum_i, psum_q = km.l5_partial_sums(i_values, q_values, signs, phases, cap_words, 0)
        for lane, q in enumerate(phases):
            expected = self.direct_sums(i_values, q_values,
                                        lambda n: signs[((n + q) // 2) % 10230],
                                        5 * cap_words // 2, 0)
            self.assertEqual((list(psum_i[lane]), list(psum_q[lane])), expected)


class Tables(unittest.TestCase):
    def test_increment_tables(self):
        self.assertEqual(L1_TABLE[:10], (-28, -23, -18, -14, -11, -8, -5, -2, 0, 3))
        self.assertEqual(L1_TABLE[-3:], (75, 76, 82))
        self.assertEqual(L5_TABLE[:10], (-28, -25, -23, -21, -19, -17, -15, -14, -12, -11))
        self.assertEqual(L5_TABLE[-3:], (46, 47, 52))

    def test_l5_low_bins(self):
        self.assertEqual(list(km.L5_LOW_BIN), [0, 0, 1, 2, 2, 3, 4, 5, 10, 10, 11, 12, 13, 13, 14, 15])


class Registers(unittest.TestCase):
    def test_reset_values(self):
        cfg = km.Config.from_registers({})
        self.assertEqual((cfg.win_start, cfg.win_len, cfg.cap_words, cfg.max_dwells), (0, 1024, 512, 8))
        self.assertEqual((cfg.accept_th, cfg.dismiss_th, cfg.l5_passes), (100, -32, 4))
        self.assertEqual((cfg.psum_shift_l1, cfg.psum_shift_l5, cfg.l5_enable), (2, 2, True))

    def test_out_of_range_fields(self):
        cfg = km.Config.from_registers({0x03: 2047 | (1500 << 16), 0x06: 0x000F_0000,
                                        0x07: 0x0000_03FF, 0x08: 20460})
        self.assertEqual((cfg.win_start, cfg.win_len), (1, 1024))
        self.assertEqual((cfg.l5_passes, cfg.cap_words, cfg.max_dwells), (11, 512, 1))
        self.assertEqual(cfg.l5_phase_adj, 0)
        self.assertEqual(km.Config.from_registers({0x07: 20}).cap_words, 64)


class Test(unittest.TestCase):
    def acquisition(self, accept, dismiss):
        registers = {0x03: 4 << 16, 0x06: (accept & 0xFF) | ((dismiss & 0xFF) << 8)}
        return km.Acquisition(km.Config.from_registers(registers), None, None)

    def test_accept_dismiss_and_decided(self):
        acq = self.acquisition(20, -20)
        increments = np.zeros((2, 16), dtype=np.int64)
        increments[0, 3] = 25
        increments[1, 7] = -21
        increments[1, 9] = 19
        acq.update(np.array([0, 1]), increments, 0)
        self.assertEqual(acq.llr[0, 3], km.DECIDED)
        self.assertEqual(acq.llr[1, 7], km.DECIDED)
        self.assertEqual(acq.llr[1, 9], 19)
        self.assertEqual(acq.result.reports, [(3 << 16) | (25 << 8)])

        acq.update(np.array([0]), np.full((1, 16), 100), 1)
        self.assertEqual(acq.llr[0, 3], km.DECIDED)
        self.assertEqual(len(acq.result.reports), 16)
        self.assertEqual(acq.result.reports[1], (1 << 31) | (100 << 8))
        self.assertEqual(list(acq.masks([0, 1])), [0, 0xFFFF & ~(1 << 7)])

    def test_saturation(self):
        acq = self.acquisition(127, -128)
        acq.update(np.array([2]), np.full((1, 16), -100), 0)
        acq.update(np.array([2]), np.full((1, 16), -100), 0)
        self.assertTrue((acq.llr[2] == -127).all())
        acq.update(np.array([2]), np.full((1, 16), 127), 0)
        acq.update(np.array([2]), np.full((1, 16), 127), 0)
        self.assertTrue((acq.llr[2] == km.DECIDED).all())
        self.assertEqual([r >> 8 & 0xFF for r in acq.result.reports], [127] * 16)

    def test_signed_thresholds(self):
        cfg = km.Config.from_registers({0x06: 0x0000_80F0})
        self.assertEqual((cfg.accept_th, cfg.dismiss_th), (-16, -128))


class Timing(unittest.TestCase):
    def test_first_taken_samples(self):
        self.assertEqual(signal_gen.l1_sample_ps(0), 30_547 + 18 * 61_095)
        self.assertEqual(signal_gen.l5_sample_ps(0), 31_438 + 22 * 48_876)

    def test_l5_start_rule(self):
        # Epoch 1 at 64 words starts at L1 edge 18 + 2032; the toggle is one edge later.
        toggle = 30_547 + (18 + 2032 + 1) * 61_095
        e1 = (toggle - 31_438) // 48_876 + 1
        start, _ = signal_gen.l5_capture_start(1, 64, 3)
        self.assertEqual(start, e1 + 2 + 3 - 22)


if __name__ == "__main__":
    unittest.main()
