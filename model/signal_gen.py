"""Testbench sample timing and synthetic front-end samples."""
from dataclasses import dataclass

import numpy as np

from karajo_model import ca_code, chip_sign, l1_epoch_samples, l5_code

# Testbench clocks in picoseconds
RESET_RELEASE_PS = 1_000_000
L1_EDGE_PS = 30_547
L1_PERIOD_PS = 61_095
L5_EDGE_PS = 31_438
L5_PERIOD_PS = 48_876

L1_RATE = 16.368e6
L5_RATE = 20.46e6
L1_CARRIER = 1575.42e6
HALF_CHIP_RATE = 2.046e6
L5_CODE_PERIOD = 20460

# L5 pilot secondary code, one bit per code period
NEUMAN_HOFMAN_20 = np.array([0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1, 1, 1, 0])

# Gives a magnitude bit on a third of the noise samples.
MAGNITUDE_THRESHOLD = 0.96742


def first_edge_after(time_ps, edge_ps, period_ps):
    return max(0, (time_ps - edge_ps) // period_ps + 1)


L1_FIRST_TAKEN = first_edge_after(RESET_RELEASE_PS, L1_EDGE_PS, L1_PERIOD_PS) + 2
L5_FIRST_TAKEN = first_edge_after(RESET_RELEASE_PS, L5_EDGE_PS, L5_PERIOD_PS) + 2


def l1_edge_ps(edge):
    return L1_EDGE_PS + L1_PERIOD_PS * edge


def l5_edge_ps(edge):
    return L5_EDGE_PS + L5_PERIOD_PS * edge


def l1_sample_ps(sample):
    return l1_edge_ps(L1_FIRST_TAKEN + np.asarray(sample, dtype=np.int64))


def l5_sample_ps(sample):
    return l5_edge_ps(L5_FIRST_TAKEN + np.asarray(sample, dtype=np.int64))


def l5_capture_start(epoch, cap_words, start_delay):
    """First L5 sample of the capture started by an L1 epoch boundary, and the
    margin in ps between the millisecond toggle and the nearest l5_clk edge."""
    first_edge = L1_FIRST_TAKEN + epoch * l1_epoch_samples(cap_words)
    toggle_ps = l1_edge_ps(first_edge + 1)
    e1 = first_edge_after(toggle_ps, L5_EDGE_PS, L5_PERIOD_PS)
    margin = min(l5_edge_ps(e1) - toggle_ps, toggle_ps - l5_edge_ps(e1 - 1))
    return e1 + 2 + start_delay - L5_FIRST_TAKEN, margin


@dataclass
class Satellite:
    """One satellite seen on both bands. half_chips is the L1 code phase, in
    half-chips, at the reference time; the L5 code phase in L5 half-chips is
    always ten times the L1 one, so both code periods start together."""
    ca_g2_init: int
    l5_xb_init: int
    half_chips: float
    doppler_hz: float
    cn0_l1: float
    cn0_l5: float
    secondary_offset: int = 0
    carrier_phase_l1: float = 0.0
    carrier_phase_l5: float = 0.0

    def l1_half_chips(self, seconds):
        return self.half_chips + seconds * HALF_CHIP_RATE * (1 + self.doppler_hz / L1_CARRIER)

    def l5_half_chips(self, seconds):
        return 10 * self.l1_half_chips(seconds)


def amplitude(cn0_dbhz, rate):
    # complex noise of unit variance per component
    return np.sqrt(2 * 10 ** (cn0_dbhz / 10) / rate)


def quantize(i_values, q_values):
    """Nibbles {i_sign, i_mag, q_sign, q_mag} of 2-bit sign-magnitude samples."""
    def code(x):
        return (x < 0).astype(np.uint8) * 2 + (np.abs(x) >= MAGNITUDE_THRESHOLD)
    return (code(i_values) * 4 + code(q_values)).astype(np.uint8)


def l1_samples(count, satellites, reference_ps, seed):
    rng = np.random.default_rng(seed)
    seconds = (l1_sample_ps(np.arange(count)) - reference_ps) * 1e-12
    signal = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    for sat in satellites:
        chips = chip_sign(ca_code(sat.ca_g2_init))
        code = chips[np.floor(sat.l1_half_chips(seconds) / 2).astype(np.int64) % chips.size]
        carrier = np.exp(1j * (2 * np.pi * sat.doppler_hz * seconds + sat.carrier_phase_l1))
        signal += amplitude(sat.cn0_l1, L1_RATE) * code * carrier
    return quantize(signal.real, signal.imag)


def l5_samples(count, satellites, reference_ps, seed):
    rng = np.random.default_rng(seed)
    seconds = (l5_sample_ps(np.arange(count)) - reference_ps) * 1e-12
    signal = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    for sat in satellites:
        chips = chip_sign(l5_code(sat.l5_xb_init))
        half_chips = sat.l5_half_chips(seconds)
        code = chips[np.floor(half_chips / 2).astype(np.int64) % chips.size]
        period = np.floor(half_chips / L5_CODE_PERIOD).astype(np.int64)
        secondary = 1 - 2 * NEUMAN_HOFMAN_20[(period + sat.secondary_offset) % 20]
        doppler = sat.doppler_hz * 115 / 154
        carrier = np.exp(1j * (2 * np.pi * doppler * seconds + sat.carrier_phase_l5))
        signal += amplitude(sat.cn0_l5, L5_RATE) * code * secondary * carrier
    return quantize(signal.real, signal.imag)
