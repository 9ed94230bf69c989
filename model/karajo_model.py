"""Bit-exact model of the Karajo-ACQ acquisition function."""
from dataclasses import dataclass, field

import numpy as np

from tables import L1_TABLE, L5_TABLE

LANES = 24
L5_LANES_PER_GROUP = 10
L5_GROUPS = LANES // L5_LANES_PER_GROUP
L1_PHASES = 2046
L5_PHASES = 20460
CA_LENGTH = 1023
L5_LENGTH = 10230
LIST_SIZE = 512
WINDOW_SIZE = 1024
INTERVALS = 16
DECIDED = -128

L1_TABLE_ARRAY = np.array(L1_TABLE, dtype=np.int64)
L5_TABLE_ARRAY = np.array(L5_TABLE, dtype=np.int64)

OCTANT_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
OCTANT_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

DFT_COS = np.round(64 * np.cos(2 * np.pi * np.arange(16) / 16)).astype(np.int64)
DFT_SIN = np.round(64 * np.sin(2 * np.pi * np.arange(16) / 16)).astype(np.int64)
_dft_angle = np.outer(np.arange(16), np.arange(16)) % 16
DFT_COS_MATRIX = DFT_COS[_dft_angle]
DFT_SIN_MATRIX = DFT_SIN[_dft_angle]

# L5 bin below the scaled Doppler of each L1 bin
L5_LOW_BIN = np.array([(115 * (b if b < 8 else b - 16)) // 154 % 16 for b in range(16)])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Configuration

REGISTER_RESET = {
    0x03: 0x0400_0000,
    0x04: 0x0000_0000,
    0x05: 0x0000_03FF,
    0x06: 0x0224_E064,
    0x07: 0x0800_0200,
    0x08: 0x0001_0000,
}


@dataclass
class Config:
    win_start: int
    win_len: int
    doppler: int
    ca_g2_init: int
    l5_xb_init: int
    accept_th: int
    dismiss_th: int
    l5_passes: int
    psum_shift_l1: int
    psum_shift_l5: int
    cap_words: int
    l5_start_delay: int
    max_dwells: int
    l5_phase_adj: int
    l5_enable: bool

    @classmethod
    def from_registers(cls, writes):
        regs = dict(REGISTER_RESET)
        regs.update(writes)
        window, doppler, code, test, capture, l5 = (regs[a] for a in range(0x03, 0x09))

        win_len = (window >> 16) & 0x7FF
        cap_words = (capture & 0x3FF) // 16 * 16
        return cls(
            win_start=(window & 0x7FF) % L1_PHASES,
            win_len=WINDOW_SIZE if win_len == 0 or win_len > WINDOW_SIZE else win_len,
            doppler=signed(doppler, 32),
            ca_g2_init=code & 0x3FF,
            l5_xb_init=(code >> 16) & 0x1FFF,
            accept_th=signed(test, 8),
            dismiss_th=signed(test >> 8, 8),
            l5_passes=min(11, (test >> 16) & 0xF),
            psum_shift_l1=(test >> 20) & 0x7,
            psum_shift_l5=(test >> 24) & 0x7,
            cap_words=min(512, max(64, cap_words)),
            l5_start_delay=(capture >> 16) & 0xFF,
            max_dwells=max(1, (capture >> 24) & 0xFF),
            l5_phase_adj=(l5 & 0x7FFF) % L5_PHASES,
            l5_enable=bool((l5 >> 16) & 1),
        )


# Capture

def l1_epoch_samples(cap_words):
    return 32 * cap_words - 16


def l5_capture_samples(cap_words):
    return 40 * cap_words - 20


def l5_capture_words(cap_words):
    return -(-l5_capture_samples(cap_words) // 16)


def sample_value(code):
    """Value of a 2-bit sign-magnitude sample (sign in bit 1, magnitude in bit 0)."""
    code = np.asarray(code, dtype=np.int64)
    return np.where(code & 2, -1, 1) * np.where(code & 1, 3, 1)


def pack_l1_capture(raw, cap_words):
    """Decimate one epoch of raw L1 nibbles {i_sign, i_mag, q_sign, q_mag} into words."""
    raw = np.asarray(raw, dtype=np.int64)
    assert raw.size == l1_epoch_samples(cap_words)
    codes = []
    for shift in (2, 0):
        total = sample_value(raw >> shift).reshape(-1, 4).sum(axis=1)
        codes.append((total < 0).astype(np.int64) * 2 + (np.abs(total) >= 6))
    nibbles = np.zeros(8 * cap_words, dtype=np.int64)
    nibbles[:codes[0].size] = codes[0] * 4 + codes[1]
    return [int(w) for w in (nibbles.reshape(-1, 8) << (4 * np.arange(8))).sum(axis=1)]


def pack_l5_capture(raw, cap_words):
    """Keep the sign bits of one capture of raw L5 nibbles."""
    raw = np.asarray(raw, dtype=np.int64)
    assert raw.size == l5_capture_samples(cap_words)
    pairs = np.zeros(16 * l5_capture_words(cap_words), dtype=np.int64)
    pairs[:raw.size] = ((raw >> 3) & 1) * 2 + ((raw >> 1) & 1)
    return [int(w) for w in (pairs.reshape(-1, 16) << (2 * np.arange(16))).sum(axis=1)]


def checksum(words):
    value = 0
    for word in words:
        value = (((value << 1) | (value >> 31)) & 0xFFFF_FFFF) ^ word
    return value


# Replay and carrier

def unpack_l1(words, cap_words):
    words = np.asarray(words, dtype=np.int64)
    nibbles = ((words[:, None] >> (4 * np.arange(8))) & 0xF).ravel()[:8 * cap_words - 4]
    return sample_value(nibbles >> 2), sample_value(nibbles & 3)


def unpack_l5(words, cap_words):
    words = np.asarray(words, dtype=np.int64)
    pairs = ((words[:, None] >> (2 * np.arange(16))) & 3).ravel()[:l5_capture_samples(cap_words)]
    return 1 - 2 * ((pairs >> 1) & 1), 1 - 2 * (pairs & 1)


def l5_doppler_word(doppler):
    return (doppler * 39151) >> 18


def wipe(i_samples, q_samples, word):
    n = np.arange(i_samples.size, dtype=np.uint64)
    phase = (n * np.uint64(word & 0xFFFF_FFFF)) & np.uint64(0xFFFF_FFFF)
    octant = (phase >> np.uint64(29)).astype(np.int64)
    cos = OCTANT_COS[octant]
    sin = OCTANT_SIN[octant]
    return i_samples * cos + q_samples * sin, q_samples * cos - i_samples * sin


# Code generators

def ca_code(g2_init):
    """C/A chip bits 0 to 1022 for a G2 start state."""
    g1 = 0x3FF
    g2 = g2_init & 0x3FF
    chips = np.zeros(CA_LENGTH, dtype=np.int64)
    for c in range(CA_LENGTH):
        chips[c] = ((g1 >> 9) ^ (g2 >> 9)) & 1
        g1_feedback = ((g1 >> 2) ^ (g1 >> 9)) & 1
        g2_feedback = ((g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)) & 1
        g1 = ((g1 << 1) | g1_feedback) & 0x3FF
        g2 = ((g2 << 1) | g2_feedback) & 0x3FF
    return chips


def l5_code(xb_init):
    """L5 pilot chip bits 0 to 10229 for an XB start state."""
    xa = 0x1FFF
    xb = xb_init & 0x1FFF
    chips = np.zeros(L5_LENGTH, dtype=np.int64)
    for c in range(L5_LENGTH):
        if c == 8190:
            xa = 0x1FFF
        chips[c] = ((xa >> 12) ^ (xb >> 12)) & 1
        xa_feedback = ((xa >> 8) ^ (xa >> 9) ^ (xa >> 11) ^ (xa >> 12)) & 1
        xb_feedback = ((xb >> 0) ^ (xb >> 2) ^ (xb >> 3) ^ (xb >> 5) ^ (xb >> 6)
                       ^ (xb >> 7) ^ (xb >> 11) ^ (xb >> 12)) & 1
        xa = ((xa << 1) | xa_feedback) & 0x1FFF
        xb = ((xb << 1) | xb_feedback) & 0x1FFF
    return chips


def chip_sign(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


# Partial sums

def saturate_psums(acc, shift):
    return np.clip(acc >> shift, -128, 127)


def interval_sums(products, interval):
    lanes, length = products.shape
    padded = np.zeros((lanes, INTERVALS * interval), dtype=np.int64)
    padded[:, :length] = products
    return padded.reshape(lanes, INTERVALS, interval).sum(axis=2)


def l1_partial_sums(i_wiped, q_wiped, chip_signs, phases, cap_words, shift):
    """Partial sums (lanes x 16, I and Q) of L1 lanes at half-chip phases."""
    # Both samples of a cycle share a chip, so pairs are summed first.
    i_pairs = i_wiped[0::2] + i_wiped[1::2]
    q_pairs = q_wiped[0::2] + q_wiped[1::2]
    m = np.arange(i_pairs.size)
    chips = chip_signs[((m[None, :] + np.asarray(phases)[:, None]) // 2) % CA_LENGTH]
    interval = cap_words // 4
    acc_i = interval_sums(chips * i_pairs, interval)
    acc_q = interval_sums(chips * q_pairs, interval)
    return saturate_psums(acc_i, shift), saturate_psums(acc_q, shift)


def l5_partial_sums(i_wiped, q_wiped, chip_signs, phases, cap_words, shift):
    """Partial sums (lanes x 16, I and Q) of L5 lanes at L5 half-chip phases."""
    n = np.arange(i_wiped.size)
    chips = chip_signs[((n[None, :] + np.asarray(phases)[:, None]) // 2) % L5_LENGTH]
    interval = 5 * cap_words // 2
    acc_i = interval_sums(chips * i_wiped, interval)
    acc_q = interval_sums(chips * q_wiped, interval)
    return saturate_psums(acc_i, shift), saturate_psums(acc_q, shift)


def l5_epoch_interval(phases, cap_words):
    """Interval holding the first sample of L5 chip 0, or 15 when it starts outside the capture."""
    start = (-np.asarray(phases)) % L5_PHASES
    inside = start < l5_capture_samples(cap_words)
    return np.where(inside, start // (5 * cap_words // 2), INTERVALS - 1)


# Doppler power and noise

def dft(psum_i, psum_q):
    real = psum_i @ DFT_COS_MATRIX + psum_q @ DFT_SIN_MATRIX
    imag = psum_q @ DFT_COS_MATRIX - psum_i @ DFT_SIN_MATRIX
    return real, imag


def power(psum_i, psum_q):
    real, imag = dft(psum_i, psum_q)
    return (real >> 6) ** 2 + (imag >> 6) ** 2


def noise_scale(powers):
    """Scale M of a pass from the first-sweep powers of its valid lanes."""
    total = int(powers.sum())
    return min(65535, (powers.shape[0] << 26) // max(total, 1))


def table_index(powers, scale):
    return np.minimum(63, (powers * scale) >> 20)


def report_word(band, phase, doppler_bin, value, dwell):
    return ((band << 31) | (phase << 20) | (doppler_bin << 16)
            | ((value & 0xFF) << 8) | min(dwell, 255))


# Sequencer

@dataclass
class PassRecord:
    dwell: int
    band: int
    index: int
    valid_lanes: int
    noise_sum: int
    scale: int
    reports: list
    window_indices: np.ndarray
    increments: np.ndarray
    increments_as_read: np.ndarray = None


@dataclass
class Result:
    reports: list
    dwells: int
    list_length: int
    list_mode: bool
    done: bool
    passes: list = field(default_factory=list)
    llr_after_l1: list = field(default_factory=list)
    llr_after_dwell: list = field(default_factory=list)
    list_after_dwell: list = field(default_factory=list)
    l5_phases: list = field(default_factory=list)

    def expect_words(self):
        flags = int(self.list_mode) | (int(self.done) << 1)
        return [len(self.reports), *self.reports, self.dwells, self.list_length, flags]


class Acquisition:
    """One acquisition from START to the fall of BUSY, without stops or back-pressure."""

    def __init__(self, cfg, l1_words, l5_words):
        # l1_words(dwell) and l5_words(dwell) return the capture words a dwell replays
        self.cfg = cfg
        self.l1_words = l1_words
        self.l5_words = l5_words
        self.ca_signs = chip_sign(ca_code(cfg.ca_g2_init))
        self.l5_signs = chip_sign(l5_code(cfg.l5_xb_init))
        self.llr = np.zeros((WINDOW_SIZE, INTERVALS), dtype=np.int64)
        self.entries = []
        self.list_mode = False
        self.dwell = 0
        self.result = Result([], 0, 0, False, False)

    def phase_of(self, window_index):
        return (self.cfg.win_start + np.asarray(window_index)) % L1_PHASES

    def masks(self, window_indices):
        undecided = (self.llr[window_indices] != DECIDED).astype(np.int64)
        return (undecided << np.arange(INTERVALS)).sum(axis=1)

    def update(self, window_indices, increments, band):
        old = self.llr[window_indices]
        live = old != DECIDED
        value = np.clip(old + increments, -127, 127)
        accept = live & (value >= self.cfg.accept_th)
        dismiss = live & ~accept & (value <= self.cfg.dismiss_th)
        new = np.where(live, value, old)
        new[accept | dismiss] = DECIDED
        self.llr[window_indices] = new

        reports = []
        for lane, doppler_bin in zip(*np.nonzero(accept)):
            phase = int(self.phase_of(window_indices[lane]))
            reports.append(report_word(band, phase, int(doppler_bin),
                                       int(value[lane, doppler_bin]), self.dwell))
        self.result.reports.extend(reports)
        return reports

    def l1_replay(self):
        cfg = self.cfg
        i_samples, q_samples = unpack_l1(self.l1_words(self.dwell), cfg.cap_words)
        return wipe(i_samples, q_samples, cfg.doppler)

    def l1_pass(self, index, window_indices, wiped):
        cfg = self.cfg
        psum_i, psum_q = l1_partial_sums(*wiped, self.ca_signs, self.phase_of(window_indices),
                                         cfg.cap_words, cfg.psum_shift_l1)
        powers = power(psum_i, psum_q)
        scale = noise_scale(powers)
        increments = L1_TABLE_ARRAY[table_index(powers, scale)]
        reports = self.update(window_indices, increments, 0)
        self.result.passes.append(PassRecord(self.dwell, 0, index, len(window_indices),
                                             int(powers.sum()), scale, reports,
                                             window_indices, increments))

    def full_window_dwell(self):
        wiped = self.l1_replay()
        survivors = []
        for index, start in enumerate(range(0, self.cfg.win_len, LANES)):
            window_indices = np.arange(start, min(start + LANES, self.cfg.win_len))
            self.l1_pass(index, window_indices, wiped)
            masks = self.masks(window_indices)
            survivors.extend(int(w) for w, m in zip(window_indices, masks) if m)
        self.result.llr_after_l1.append(self.llr.copy())

        if len(survivors) <= LIST_SIZE:
            self.entries = survivors
            self.list_mode = True

    def list_dwell(self):
        wiped = self.l1_replay()
        for index, start in enumerate(range(0, len(self.entries), LANES)):
            window_indices = np.array(self.entries[start:start + LANES])
            self.l1_pass(index, window_indices, wiped)
        self.result.llr_after_l1.append(self.llr.copy())

        if self.cfg.l5_enable and self.cfg.l5_passes > 0:
            self.l5_evidence()

        self.entries = [w for w in self.entries if self.masks([w])[0]]

    def l5_candidates(self):
        candidates = []
        for order, w in enumerate(self.entries):
            row = self.llr[w]
            undecided = row[row != DECIDED]
            if undecided.size:
                candidates.append((-int(undecided.max()), order, w))
        candidates.sort()
        return [w for _, _, w in candidates[:L5_GROUPS * self.cfg.l5_passes]]

    def l5_evidence(self):
        cfg = self.cfg
        selected = self.l5_candidates()
        self.result.l5_phases.append((self.dwell, [int(self.phase_of(w)) for w in selected]))
        if not selected:
            return

        i_samples, q_samples = unpack_l5(self.l5_words(self.dwell), cfg.cap_words)
        wiped = wipe(i_samples, q_samples, l5_doppler_word(cfg.doppler))
        offsets = np.arange(L5_LANES_PER_GROUP) - 5
        low_bins = L5_LOW_BIN
        high_bins = (L5_LOW_BIN + 1) % 16

        for index, start in enumerate(range(0, len(selected), L5_GROUPS)):
            window_indices = np.array(selected[start:start + L5_GROUPS])
            groups = window_indices.size
            l1_phases = self.phase_of(window_indices)
            phases = ((10 * l1_phases[:, None] + cfg.l5_phase_adj + offsets[None, :])
                      % L5_PHASES).ravel()

            psum_i, psum_q = l5_partial_sums(*wiped, self.l5_signs, phases,
                                             cfg.cap_words, cfg.psum_shift_l5)
            as_read = power(psum_i, psum_q)
            scale = noise_scale(as_read)

            after_epoch = (np.arange(INTERVALS)[None, :]
                           > l5_epoch_interval(phases, cfg.cap_words)[:, None])
            sign = np.where(after_epoch, -1, 1)
            flipped = power(psum_i * sign, psum_q * sign)

            def evidence(lane_powers):
                best = lane_powers.reshape(groups, L5_LANES_PER_GROUP, INTERVALS).max(axis=1)
                z5 = np.maximum(best[:, low_bins], best[:, high_bins])
                return L5_TABLE_ARRAY[table_index(z5, scale)]

            increments = evidence(np.maximum(as_read, flipped))
            reports = self.update(window_indices, increments, 1)
            self.result.passes.append(PassRecord(self.dwell, 1, index, 10 * groups,
                                                 int(as_read.sum()), scale, reports,
                                                 window_indices, increments, evidence(as_read)))

    def run(self):
        cfg = self.cfg
        while True:
            if self.list_mode:
                self.list_dwell()
            else:
                self.full_window_dwell()
            self.result.llr_after_dwell.append(self.llr.copy())
            self.result.list_after_dwell.append(list(self.entries) if self.list_mode else None)

            self.dwell += 1
            if (self.list_mode and not self.entries) or self.dwell >= cfg.max_dwells:
                break

        result = self.result
        result.dwells = min(self.dwell, 255)
        result.list_length = len(self.entries) if self.list_mode else 0
        result.list_mode = self.list_mode
        result.done = True
        return result
