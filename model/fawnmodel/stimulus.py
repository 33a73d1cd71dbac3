"""Seeded LTE-like OFDM band streams at 30.72 Msps."""

from dataclasses import dataclass

import numpy as np

BAND_RATE = 30.72e6
FFT_SIZE = 2048
USED_SUBCARRIERS = 1200
SLOT_SAMPLES = 15360
CP_FIRST = 160
CP_OTHER = 144
SYMBOLS_PER_SLOT = 7
FULL_SCALE = 32768

# Each band at -11 dBFS gives a composite near -8 dBFS of DAC full scale.
DEFAULT_LEVEL_DBFS = -11.0

# The band stays flat up to one subcarrier beyond the outermost one and rolls off
# (raised cosine) to zero at SHAPE_STOP_HZ, so its own emission stays in the channel.
SHAPE_PASS_HZ = 9.015e6
SHAPE_STOP_HZ = 9.5e6
REDRAW_LIMIT = 8


@dataclass
class Band:
    """One band: 16-bit samples, the symbols on its subcarriers and the
    number of samples still saturated after the redraws (normally zero)."""

    i: np.ndarray
    q: np.ndarray
    symbols: np.ndarray
    clipped: int
    level_dbfs: float

    @property
    def samples(self):
        return self.i + 1j * self.q


def check_length(num_samples):
    """A record is a positive whole number of slots."""
    if num_samples <= 0 or num_samples % SLOT_SAMPLES:
        raise ValueError(f"num_samples must be a positive multiple of {SLOT_SAMPLES}")


def subcarriers():
    """Subcarrier indices in use, -600..-1 and 1..600 (DC unused)."""
    half = USED_SUBCARRIERS // 2
    return np.concatenate([np.arange(-half, 0), np.arange(1, half + 1)])


def symbol_layout(num_samples):
    """(start, cp) of every whole OFDM symbol in num_samples band samples."""
    layout = []
    start = 0
    symbol = 0
    while True:
        cp = CP_FIRST if symbol % SYMBOLS_PER_SLOT == 0 else CP_OTHER
        if start + cp + FFT_SIZE > num_samples:
            return layout
        layout.append((start, cp))
        start += cp + FFT_SIZE
        symbol += 1


def qam64(rng, shape):
    levels = np.array([-7, -5, -3, -1, 1, 3, 5, 7], dtype=float)
    return (levels[rng.integers(0, 8, shape)] + 1j * levels[rng.integers(0, 8, shape)]) / np.sqrt(42.0)


def shaping_mask(num_samples):
    freq = np.abs(np.fft.fftfreq(num_samples, 1.0 / BAND_RATE))
    ramp = np.clip((freq - SHAPE_PASS_HZ) / (SHAPE_STOP_HZ - SHAPE_PASS_HZ), 0.0, 1.0)
    return 0.5 * (1.0 + np.cos(np.pi * ramp))


def ofdm_band(num_samples, seed, band=0, level_dbfs=DEFAULT_LEVEL_DBFS):
    """One band of num_samples (a multiple of one slot, 15360) at 30.72 Msps.

    level_dbfs is the RMS of I + jQ against 32768. The record is shaped as a
    periodic signal, so it can be repeated without a seam in its spectrum.
    """
    check_length(num_samples)
    rng = np.random.default_rng(np.random.SeedSequence([int(seed), int(band)]))
    layout = symbol_layout(num_samples)
    used = subcarriers()
    symbols = qam64(rng, (len(layout), len(used)))
    mask = shaping_mask(num_samples)
    low, high = -FULL_SCALE, FULL_SCALE - 1
    starts = np.array([start for start, _ in layout])

    # A symbol that would saturate the 16-bit payload is drawn again, because
    # one clipped sample spreads into the gap and would mask the upsampler floor.
    for _ in range(REDRAW_LIMIT):
        i, q = _shaped(symbols, layout, used, mask, num_samples, level_dbfs)
        over = np.flatnonzero((i < low) | (i > high) | (q < low) | (q > high))
        if not len(over):
            return Band(i, q, symbols, 0, level_dbfs)
        for index in np.unique(np.searchsorted(starts, over, side="right") - 1):
            symbols[index] = qam64(rng, len(used))
    return Band(np.clip(i, low, high), np.clip(q, low, high), symbols, len(over), level_dbfs)


def _ofdm(symbols, layout, used, num_samples):
    grid = np.zeros((len(layout), FFT_SIZE), dtype=complex)
    grid[:, used % FFT_SIZE] = symbols
    body = np.fft.ifft(grid, axis=1)
    wave = np.zeros(num_samples, dtype=complex)
    for (start, cp), samples in zip(layout, body):
        wave[start:start + cp] = samples[-cp:]
        wave[start + cp:start + cp + FFT_SIZE] = samples
    return wave


def _shaped(symbols, layout, used, mask, num_samples, level_dbfs):
    wave = _ofdm(symbols, layout, used, num_samples)

    # channel shaping, level and 16-bit rounding
    wave = np.fft.ifft(np.fft.fft(wave) * mask)
    wave *= FULL_SCALE * 10 ** (level_dbfs / 20) / np.sqrt(np.mean(np.abs(wave) ** 2))
    return np.rint(wave.real).astype(np.int64), np.rint(wave.imag).astype(np.int64)


def empty_band(num_samples):
    """A band without signal: zero samples and no symbols."""
    check_length(num_samples)
    zeros = np.zeros(num_samples, dtype=np.int64)
    return Band(zeros, zeros.copy(), np.zeros((len(symbol_layout(num_samples)), 0), dtype=complex), 0, None)


def band_pair(num_samples, seed, level_dbfs=DEFAULT_LEVEL_DBFS):
    """Bands A and B with independent symbols from one seed. level_dbfs is
    both bands' level or a pair (A, B), in which None leaves that band empty."""
    levels = tuple(level_dbfs) if np.ndim(level_dbfs) else (level_dbfs, level_dbfs)
    if len(levels) != 2:
        raise ValueError("one level, or one per band")
    return tuple(empty_band(num_samples) if level is None else ofdm_band(num_samples, seed, band, level)
                 for band, level in enumerate(levels))


# carriers of their own width inside a band

SUBCARRIER_SPACING = 15.0e3
CARRIER_SUBCARRIERS = {5.0e6: 300, 10.0e6: 600, 15.0e6: 900, 20.0e6: 1200}
COMPOSITE_PER_BAND = 4


@dataclass(frozen=True)
class Carrier:
    """One carrier: its band (0 for A, 1 for B), channel width, offset from
    the band centre as a 32-bit word at the composite rate and level in dBFS."""

    name: str
    band: int
    width_hz: float
    offset: int
    level_dbfs: float

    @property
    def used(self):
        return CARRIER_SUBCARRIERS[self.width_hz]


@dataclass
class CarrierBand:
    """One band of carriers: 16-bit samples, each carrier's symbols (in the
    order of carriers) and the samples still saturated after the redraws."""

    i: np.ndarray
    q: np.ndarray
    carriers: tuple
    symbols: list
    clipped: int

    @property
    def samples(self):
        return self.i + 1j * self.q


def carrier_subcarriers(used):
    """Subcarrier indices of a carrier with this many in use, DC unused."""
    half = used // 2
    return np.concatenate([np.arange(-half, 0), np.arange(1, half + 1)])


def carrier_shape_edges(width_hz):
    """(flat edge, stop edge) of a carrier's shaping in Hz from its centre.

    The carrier is flat to one subcarrier beyond its outermost one and rolls
    off to zero halfway from there to its channel edge, which also fits the
    quarter-megahertz guard of a 5 MHz carrier.
    """
    flat = (CARRIER_SUBCARRIERS[width_hz] // 2 + 1) * SUBCARRIER_SPACING
    return flat, flat + (width_hz / 2 - flat) / 2


def carrier_mask(num_samples, width_hz):
    flat, stop = carrier_shape_edges(width_hz)
    freq = np.abs(np.fft.fftfreq(num_samples, 1.0 / BAND_RATE))
    ramp = np.clip((freq - flat) / (stop - flat), 0.0, 1.0)
    return 0.5 * (1.0 + np.cos(np.pi * ramp))


def offset_rotation(num_samples, offset):
    """exp(j 2 pi n 4 F / 2**32) at the band rate, so the carrier lands on
    the composite exactly F / 2**32 cycles per sample from its band centre."""
    step = (COMPOSITE_PER_BAND * (int(offset) % 2**32)) % 2**32
    phase = (np.arange(num_samples, dtype=np.int64) * step) % 2**32
    return np.exp(2j * np.pi * phase / 2**32)


def _carrier_wave(symbols, layout, carrier, num_samples):
    wave = _ofdm(symbols, layout, carrier_subcarriers(carrier.used), num_samples)
    wave = np.fft.ifft(np.fft.fft(wave) * carrier_mask(num_samples, carrier.width_hz))
    wave *= FULL_SCALE * 10 ** (carrier.level_dbfs / 20) / np.sqrt(np.mean(np.abs(wave) ** 2))
    return wave * offset_rotation(num_samples, carrier.offset)


def carrier_band(num_samples, seed, band, carriers):
    """One band holding the given carriers of that band, each an OFDM signal
    of its own width, symbols and level, shifted to its offset and summed.

    Every carrier has the symbol timing of ofdm_band and carries 64QAM,
    whatever EVM allowance its plan gives it. Its level is set on its own
    before the sum, so the band level is the power sum of the carriers'
    levels to within their small correlation.
    """
    check_length(num_samples)
    carriers = tuple(c for c in carriers if c.band == band)
    if not carriers:
        raise ValueError(f"no carrier in band {band}")
    rngs = [np.random.default_rng(np.random.SeedSequence([int(seed), int(band), 1 + index]))
            for index in range(len(carriers))]
    layout = symbol_layout(num_samples)
    symbols = [qam64(rng, (len(layout), c.used)) for rng, c in zip(rngs, carriers)]
    low, high = -FULL_SCALE, FULL_SCALE - 1
    starts = np.array([start for start, _ in layout])

    # saturated symbols are drawn again in every carrier, as in ofdm_band
    for _ in range(REDRAW_LIMIT):
        wave = sum(_carrier_wave(s, layout, c, num_samples) for s, c in zip(symbols, carriers))
        i, q = np.rint(wave.real).astype(np.int64), np.rint(wave.imag).astype(np.int64)
        over = np.flatnonzero((i < low) | (i > high) | (q < low) | (q > high))
        if not len(over):
            return CarrierBand(i, q, carriers, symbols, 0)
        for index in np.unique(np.searchsorted(starts, over, side="right") - 1):
            for rng, s, c in zip(rngs, symbols, carriers):
                s[index] = qam64(rng, c.used)
    return CarrierBand(np.clip(i, low, high), np.clip(q, low, high), carriers, symbols, len(over))


def carrier_pair(num_samples, seed, carriers):
    """Bands A and B of a plan's carriers with independent symbols from one
    seed. A band without a carrier is all zero samples."""
    if not carriers:
        raise ValueError("no carrier in either band")
    return tuple(carrier_band(num_samples, seed, band, carriers) if any(c.band == band for c in carriers)
                 else empty_carrier_band(num_samples) for band in (0, 1))


def empty_carrier_band(num_samples):
    check_length(num_samples)
    zeros = np.zeros(num_samples, dtype=np.int64)
    return CarrierBand(zeros, zeros.copy(), (), [], 0)
