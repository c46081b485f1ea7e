from dataclasses import dataclass, field

import numpy as np

# SIZES AND TIMING
TAPS = 3
BLOCK = 256
PICK_SPACING = 4
OUTPUT_LATENCY = 11          # port edges from the capture of a beat to its output
TAP_USE_OFFSET = 30          # taps of block b are used from beat 256(b+2) + 30 + 2N

DEFAULT_R2 = (512, 2560, 4608, 6144, 6144, 6144, 6144, 6144, 6144)
DEFAULT_EDGE = (1536, 3584, 5376, 6144, 6144, 6144, 6144, 6144)


@dataclass(frozen=True)
class RegisterSet:
    """The register values that an APPLY carries to the core."""
    adapt_en: int = 1
    reinit: int = 0
    fmt: int = 0                 # 0 for 16QAM, 1 for 64QAM
    band: int = 0x100
    weight: int = 0x80
    step_min: int = 0x40
    step_max: int = 0xFFFF
    step_init: int = 0x1000
    r2: tuple = DEFAULT_R2
    edge: tuple = DEFAULT_EDGE

    @property
    def rings(self):
        return 9 if self.fmt else 3


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return np.clip(value, low, high)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def initial_taps(taps=TAPS):
    """Taps as an array [polarization p, input polarization q, j, (I, Q)]."""
    h = np.zeros((2, 2, taps, 2), dtype=np.int64)
    h[0, 0, 1, 0] = 256
    h[1, 1, 1, 0] = 256
    return h


# BEAT PACKING
def unpack_beat(word):
    """256-bit input beat to samples [q, i, (I, Q)]."""
    samples = np.zeros((2, 8, 2), dtype=np.int64)
    for q in range(2):
        for i in range(8):
            sample = (word >> (128 * q + 16 * i)) & 0xFFFF
            samples[q, i, 0] = signed(sample & 0xFF, 8)
            samples[q, i, 1] = signed(sample >> 8, 8)
    return samples


def pack_beat(samples):
    word = 0
    for q in range(2):
        for i in range(8):
            sample = (int(samples[q, i, 0]) & 0xFF) | ((int(samples[q, i, 1]) & 0xFF) << 8)
            word |= sample << (128 * q + 16 * i)
    return word


def pack_output(y):
    """Symbols [lane k, polarization p, (I, Q)] to the 160-bit output word."""
    word = 0
    for p in range(2):
        for k in range(4):
            symbol = (int(y[k, p, 0]) & 0x3FF) | ((int(y[k, p, 1]) & 0x3FF) << 10)
            word |= symbol << (80 * p + 20 * k)
    return word


def tap_register(taps, t, n=TAPS):
    """Value of TAP[t] for taps [p, q, j, (I, Q)]."""
    p, s = divmod(t, 2 * n)
    q, j = divmod(s, n)
    tap_i = int(taps[p, q, j, 0]) & 0xFFFF
    tap_q = int(taps[p, q, j, 1]) & 0xFFFF
    return (tap_q << 16) | tap_i


# DATAPATH
def windows(samples, valid, taps=TAPS):
    """Lane windows [beat, lane k, q, j, (I, Q)] with the overlap from the last valid beat."""
    count = len(valid)
    previous = np.zeros((count, 2, 8, 2), dtype=np.int64)
    last = np.zeros((2, 8, 2), dtype=np.int64)
    for n in range(count):
        previous[n] = last
        if valid[n]:
            last = samples[n]
    window = np.zeros((count, 4, 2, taps, 2), dtype=np.int64)
    for k in range(4):
        for j in range(taps):
            index = 2 * k + 1 - j
            if index >= 0:
                window[:, k, :, j, :] = samples[:, :, index, :]
            else:
                window[:, k, :, j, :] = previous[:, :, 8 + index, :]
    return window


def fir(window, h):
    """Equalized symbols [beat, k, p, (I, Q)] for taps h [p, q, j, (I, Q)]."""
    xi = window[..., 0]
    xq = window[..., 1]
    hi = h[..., 0]
    hq = h[..., 1]
    acc_i = np.einsum('nkqj,pqj->nkp', xi, hi) - np.einsum('nkqj,pqj->nkp', xq, hq)
    acc_q = np.einsum('nkqj,pqj->nkp', xq, hi) + np.einsum('nkqj,pqj->nkp', xi, hq)
    y = np.stack([(acc_i + 64) >> 7, (acc_q + 64) >> 7], axis=-1)
    return sat(y, 10)


def weighted_error(y, regs):
    """Ring decision and weighted error e for symbols y [..., (I, Q)]."""
    yi = y[..., 0]
    yq = y[..., 1]
    power = (yi * yi + yq * yq) >> 4
    edges = np.array(regs.edge[:regs.rings - 1], dtype=np.int64)
    r2 = np.array(regs.r2, dtype=np.int64)
    ring = np.zeros_like(power)
    in_band = np.zeros(power.shape, dtype=bool)
    for edge in edges:
        ring += power >= edge
        in_band |= (power + regs.band > edge) & (power < edge + regs.band)
    distance = r2[ring] - power
    factor = np.where(in_band, regs.weight, 256)
    scaled = (distance * factor) >> 8
    e = np.stack([sat((yi * scaled + 128) >> 8, 16), sat((yq * scaled + 128) >> 8, 16)], axis=-1)
    return e, in_band


def gradient(window, e, valid):
    """Per-tile sums over the picked records of one block.

    window [picks, k, q, j, (I, Q)], e [picks, k, p, (I, Q)], valid [picks].
    Returns g [k, p, q, j, (I, Q)], energy [k, p] and count.
    """
    mask = valid.astype(np.int64)
    ei = e[..., 0] * mask[:, None, None]
    eq = e[..., 1] * mask[:, None, None]
    xi = window[..., 0]
    xq = window[..., 1]
    g_i = np.einsum('nkp,nkqj->kpqj', ei, xi) + np.einsum('nkp,nkqj->kpqj', eq, xq)
    g_q = np.einsum('nkp,nkqj->kpqj', eq, xi) - np.einsum('nkp,nkqj->kpqj', ei, xq)
    energy = (((ei * ei + eq * eq) >> 12)).sum(axis=0)
    assert np.all(np.abs(g_i) < 2 ** 31) and np.all(np.abs(g_q) < 2 ** 31)
    assert np.all(energy < 2 ** 26)
    return np.stack([g_i, g_q], axis=-1), energy, int(mask.sum())


# CORE
@dataclass
class BlockRecord:
    block: int
    energy: list = field(default_factory=list)     # Esum per polarization, None when no stream
    count: list = field(default_factory=list)
    used: list = field(default_factory=list)
    step: list = field(default_factory=list)       # step after the stream
    clamps: int = 0


class Core:
    """The core from one core reset on, beat by beat in blocks of 256."""

    def __init__(self, taps=TAPS):
        self.n = taps
        self.regs = RegisterSet()
        self.h = initial_taps(taps)
        self.acc = self.h << 14
        self.step = [RegisterSet().step_init] * 2
        self.reference = [None, None]
        self.clears = set()
        self.streams = {}
        self.stats = {'band': 0, 'fir_saturated': 0, 'error_saturated': 0, 'clamped': 0,
                      'rounded_to_limit': 0}

    def commit(self, regs, load_step):
        self.regs = regs
        if load_step or regs.reinit:
            self.step = [regs.step_init] * 2

    def reinitialize(self, block):
        self.h = initial_taps(self.n)
        self.acc = self.h << 14
        self.reference = [None, None]
        self.clears.add(block)

    def stream(self, block):
        """Tap update from the stream of block-2, taking effect later in block."""
        source = block - 2
        record = BlockRecord(block)
        if source < 0 or source not in self.streams:
            return record, None
        if (source + 1) in self.clears or (source + 2) in self.clears:
            return record, None
        g, energy, count = self.streams[source]
        new_h = self.h.copy()
        changed = False
        for p in range(2):
            e_sum = int(energy[:, p].sum())
            c_sum = 4 * count
            record.energy.append(e_sum)
            record.count.append(c_sum)
            used = bool(self.regs.adapt_en) and c_sum != 0
            record.used.append(used)
            if used and self.reference[p] is None:
                self.reference[p] = (e_sum, c_sum)
            elif used:
                e_ref, c_ref = self.reference[p]
                step = self.step[p]
                if e_sum * c_ref > e_ref * c_sum:
                    step = min(self.regs.step_max, step + (step >> 3) + 1)
                elif e_sum * c_ref < e_ref * c_sum:
                    step = max(self.regs.step_min, step - (step >> 3))
                self.step[p] = step
                self.reference[p] = (e_sum, c_sum)
                partial = g[:, p] >> 8
                assert np.all(np.abs(partial) < 2 ** 23)
                total = partial.sum(axis=0)
                delta = (total * step) >> 13
                raw = self.acc[p] + delta
                self.acc[p] = np.clip(raw, -2 ** 23, 2 ** 23 - 1)
                record.clamps += int(np.sum(raw != self.acc[p]))
                rounded = (self.acc[p] + 8192) >> 14
                self.stats['rounded_to_limit'] += int(np.sum(rounded > 511))
                new_h[p] = sat(rounded, 10)
                changed = True
            record.step.append(self.step[p])
        self.stats['clamped'] += record.clamps
        return record, (new_h if changed else None)

    def run(self, valid, samples, commits, blocks=None):
        """Runs one epoch.

        valid [beats], samples [beats, q, i, (I, Q)], commits {block: (RegisterSet, load_step)}.
        Returns y [beats, k, p, (I, Q)], the tap history [(first beat, taps)] and block records.
        """
        valid = np.asarray(valid, dtype=bool)
        count = len(valid)
        window = windows(samples, valid, self.n)
        y = np.zeros((count, 4, 2, 2), dtype=np.int64)
        history = [(0, self.h.copy())]
        records = []
        for block in range((count + BLOCK - 1) // BLOCK):
            start = block * BLOCK
            end = min(start + BLOCK, count)
            if block in commits:
                regs, load_step = commits[block]
                self.commit(regs, load_step)
                if regs.reinit:
                    self.reinitialize(block)
                    history.append((start, self.h.copy()))
            record, new_h = self.stream(block)
            records.append(record)
            change = start + TAP_USE_OFFSET + 2 * self.n
            if new_h is None or change >= end:
                y[start:end] = fir(window[start:end], self.h)
                if new_h is not None:
                    self.h = new_h
                    history.append((change, self.h.copy()))
            else:
                y[start:change] = fir(window[start:change], self.h)
                self.h = new_h
                history.append((change, self.h.copy()))
                y[change:end] = fir(window[change:end], self.h)
            e, in_band = weighted_error(y[start:end], self.regs)
            self.stats['band'] += int(np.sum(in_band & valid[start:end, None, None]))
            self.stats['fir_saturated'] += int(np.sum(np.abs(y[start:end]) >= 511))
            self.stats['error_saturated'] += int(np.sum(np.abs(e) >= 32767))
            if end - start == BLOCK:
                picks = np.arange(0, BLOCK, PICK_SPACING)
                self.streams[block] = gradient(window[start + picks], e[picks], valid[start + picks])
        return y, history, records


def taps_at(history, beat):
    current = history[0][1]
    for first, h in history:
        if first <= beat:
            current = h
    return current
