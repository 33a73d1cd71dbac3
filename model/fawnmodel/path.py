"""Composite data path from band slots to DAC words."""

from dataclasses import dataclass

import numpy as np

from . import cfr
from .fixed import as_iq, epoch_values, round_shift, saturate
from .tables import cosine, load_halfband, load_pulse, phase12, sine

SEQ_MODULUS = 4096
WORD_MODULUS = 1 << 32


@dataclass(frozen=True)
class Config:
    freq_a: int = 0
    freq_b: int = 0
    table_bank: int = 0
    passes: tuple = (cfr.PassConfig(), cfr.PassConfig(), cfr.PassConfig())
    offsets: tuple = (0, 0, 0, 0)
    table_bank1: int = 0
    gain: int = 0

    def generator_words(self, cls):
        """(F_A,t, F_B,t) of class t; offsets are in the order A0, A1, B0, B1."""
        return ((self.freq_a + self.offsets[cls]) % WORD_MODULUS,
                (self.freq_b + self.offsets[2 + cls]) % WORD_MODULUS)


RESET_KEEP_FRAMES = 8


@dataclass
class LinkUp:
    k_anchor: int
    resume_seq: int = None
    last_seq: int = None
    mute_index: int = None
    k_last: int = None
    reset: bool = False

    def __post_init__(self):
        if self.k_last is None and self.mute_index is not None:
            if self.resume_seq is None or self.last_seq is None:
                raise ValueError("a loss needs RESUME_SEQ and LAST_SEQ, or k_last")
            span = (self.last_seq - self.resume_seq - (self.mute_index // 16 - self.k_anchor)) % SEQ_MODULUS
            self.k_last = self.mute_index // 16 + span
        if self.reset and self.mute_index is not None:
            # A composite reset clears the data path, so frames that were still
            # in it never reach the output or the filter history. Frames up to
            # RESET_KEEP_FRAMES past MUTE_INDEX are kept because outputs before
            # the mute look that far ahead.
            self.k_last = min(self.k_last, self.mute_index // 16 + RESET_KEEP_FRAMES)
        if self.k_last is not None and self.mute_index is None:
            raise ValueError("a link-up with a last frame needs its MUTE_INDEX")


@dataclass
class PathResult:
    up_a: tuple
    up_b: tuple
    x1: tuple
    passes: list
    info: list
    mute: np.ndarray
    dac_i: np.ndarray
    dac_q: np.ndarray
    gain: np.ndarray = None


def halfband(u, coef):
    """Interpolate by two: v(r) = sat18(round17(sum h[t] z(r - t))) with
    z the zero-stuffed input, done as two polyphase branches."""
    u = np.asarray(u, dtype=np.int64)
    v = np.empty(2 * len(u), dtype=np.int64)
    v[0::2] = np.convolve(u, coef[0::2])[:len(u)]
    v[1::2] = np.convolve(u, coef[1::2])[:len(u)]
    return saturate(round_shift(v, 17), 18)


def upsample(band_i, band_q, hb1, hb2):
    ui = halfband(halfband(np.asarray(band_i, dtype=np.int64) << 1, hb1), hb2)
    uq = halfband(halfband(np.asarray(band_q, dtype=np.int64) << 1, hb1), hb2)
    return ui, uq


def nco_phase(freq, clears):
    """phi(n + 1) = phi(n) + F(n), zero at n = 0 and at every clear index."""
    freq = np.asarray(freq, dtype=np.int64)
    n = len(freq)
    accumulated = np.concatenate([[0], np.cumsum(freq)[:-1]])
    base = np.zeros(n, dtype=np.int64)
    marks = np.zeros(n, dtype=bool)
    for c in clears:
        if 0 <= c < n:
            marks[c] = True
    last = np.maximum.accumulate(np.where(marks, np.arange(n), 0))
    base = accumulated[last]
    return (accumulated - base) & 0xFFFFFFFF


def place(ui, uq, phase):
    p = phase12(phase)
    c, s = cosine(p), sine(p)
    pi = saturate(round_shift(ui * c - uq * s, 17), 18)
    pq = saturate(round_shift(ui * s + uq * c, 17), 18)
    return pi, pq


def released_frames(links, num_frames, invalid=()):
    released = np.zeros(num_frames, dtype=bool)
    for up in links:
        stop = num_frames - 1 if up.k_last is None else min(up.k_last, num_frames - 1)
        if up.k_anchor < num_frames:
            released[up.k_anchor:stop + 1] = True
    for k in invalid:
        if 0 <= k < num_frames:
            released[k] = False
    return released


def mute_mask(links, num_samples):
    mute = np.ones(num_samples, dtype=bool)
    for up in links:
        start = 16 * up.k_anchor
        stop = num_samples if up.mute_index is None else up.mute_index
        if stop > start:
            mute[start:stop] = False
    return mute


def _bank_pairs(tables, epochs):
    if np.asarray(tables[0]).ndim == 2:
        if len(tables) != len(epochs):
            raise ValueError("one pair of banks per epoch expected")
        return tables
    return [tables] * len(epochs)


def anchor_clears(links):
    """First sample of every link-up: the credits clear there, after a loss
    with or without a composite reset."""
    return [16 * up.k_anchor for up in links]


def run_path(band_a, band_b, epochs, tables, links=None, invalid=(), tables1=None):
    """tables holds class 0's two banks, tables1 class 1's (the default pulse
    in both when not given), each one pair or one pair per epoch."""
    ai, aq = as_iq(band_a)
    bi, bq = as_iq(band_b)
    if len(ai) % 4 or len(ai) != len(bi):
        raise ValueError("bands must have equal length, a multiple of 4")
    num_frames = len(ai) // 4
    n = 4 * len(ai)
    links = [LinkUp(0)] if links is None else list(links)
    if any(start % 16 for start, _ in epochs):
        raise ValueError("a commit index must be a multiple of 16")

    # release
    keep = np.repeat(released_frames(links, num_frames, invalid), 4)
    ai, aq, bi, bq = (np.where(keep, v, 0) for v in (ai, aq, bi, bq))

    # upsamplers
    hb1, hb2 = load_halfband("hb1"), load_halfband("hb2")
    up_a = upsample(ai, aq, hb1, hb2)
    up_b = upsample(bi, bq, hb1, hb2)

    # placement and combiner
    index, configs = epoch_values(epochs, n)
    freq_a = np.array([c.freq_a for c in configs], dtype=np.int64)[index]
    freq_b = np.array([c.freq_b for c in configs], dtype=np.int64)[index]
    clears = [16 * up.k_anchor for up in links]
    pa = place(*up_a, nco_phase(freq_a, clears))
    pb = place(*up_b, nco_phase(freq_b, clears))
    gain = np.array([c.gain for c in configs], dtype=np.int64)[index]
    if np.any((gain < 0) | (gain > 2)):
        raise ValueError("the composite gain is 0, 1 or 2")
    x1 = (saturate((pa[0] + pb[0]) << gain, 18), saturate((pa[1] + pb[1]) << gain, 18))

    # banks and generator words of each class
    if tables1 is None:
        default = load_pulse("default")
        tables1 = (default, default)
    banks = _bank_pairs(tables, epochs)
    banks1 = _bank_pairs(tables1, epochs)
    table_epochs = [(start, np.asarray(pair[config.table_bank], dtype=np.int64))
                    for (start, config), pair in zip(epochs, banks)]
    table1_epochs = [(start, np.asarray(pair[config.table_bank1], dtype=np.int64))
                     for (start, config), pair in zip(epochs, banks1)]
    words = [[[(start, config.generator_words(cls)[band]) for start, config in epochs] for band in (0, 1)]
             for cls in (0, 1)]

    # passes
    stage = x1
    outputs, infos = [], []
    for p in range(3):
        cfg_epochs = [(start, config.passes[p]) for start, config in epochs]
        yi, yq, info = cfr.run_pass(stage[0], stage[1], cfg_epochs, table_epochs, *words[0],
                                    table1=table1_epochs, freq_a1=words[1][0], freq_b1=words[1][1],
                                    clears=anchor_clears(links))
        stage = (yi, yq)
        outputs.append(stage)
        infos.append(info)

    # output stage
    mute = mute_mask(links, n)
    dac_i = np.where(mute, 0, saturate(round_gain(stage[0], gain), 16)).astype(np.int16)
    dac_q = np.where(mute, 0, saturate(round_gain(stage[1], gain), 16)).astype(np.int16)
    return PathResult(up_a, up_b, x1, outputs, infos, mute, dac_i, dac_q, gain)


def round_gain(value, gain):
    """(y + 2**g) >> (1 + g), the output stage's rounding that undoes the composite gain."""
    value = np.asarray(value, dtype=np.int64)
    return (value + (np.int64(1) << gain)) >> (1 + gain)


def run_plain(band_a, band_b, config, table):
    return run_path(band_a, band_b, [(0, config)], (table, table))


def composite_bands(records, links, num_frames):
    """Band streams in composite frame order from deframer records: each
    link-up starts at the first valid record with its RESUME_SEQ and takes
    the records that follow, one per frame, up to its last frame."""
    slots = np.zeros((num_frames, 4, 4), dtype=np.int64)
    cursor = 0
    for up in links:
        while cursor < len(records) and not (records[cursor].valid and records[cursor].seq == up.resume_seq):
            cursor += 1
        if cursor == len(records):
            raise ValueError(f"no released frame with RESUME_SEQ {up.resume_seq:#x}")
        stop = num_frames - 1 if up.k_last is None else min(up.k_last, num_frames - 1)
        for k in range(up.k_anchor, stop + 1):
            if cursor == len(records):
                raise ValueError(f"records end before frame {k}")
            slots[k] = records[cursor].slots
            cursor += 1
    flat = slots.reshape(-1, 4)
    return (flat[:, 0], flat[:, 1]), (flat[:, 2], flat[:, 3])


def run_link(frames, epochs, tables, links, num_frames, offset=0):
    """Whole path from sender frames: deframer, release and composite path."""
    from .link import Deframer, lane_bits

    records = Deframer().feed(lane_bits(frames, offset))
    band_a, band_b = composite_bands(records, links, num_frames)
    return run_path(band_a, band_b, epochs, tables, links)
