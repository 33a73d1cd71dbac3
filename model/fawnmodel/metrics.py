"""Figures of merit of a path run: PAPR, EVM from CFR, gap and outer power, drops."""

import numpy as np

from . import path, stimulus

COMPOSITE_RATE = 122.88e6
OVERSAMPLE = 4
BAND_TO_COMPOSITE = 4
CCDF_PROBABILITY = 1e-4
CHANNEL_HALF_WIDTH = 10.0e6
OCCUPIED_HALF_WIDTH = 9.0e6
PSD_SIZE = 8192

# The output stage rounds half up, so the DAC words carry a DC offset of up to a
# quarter LSB that differs between the rounded reference and the output at g > 0.
# The gap at the DAC words is also given without the spectrum within these bins of DC.
DC_BINS = 2


def as_complex(stream):
    """Complex float samples from an (i, q) pair of integer arrays."""
    i, q = stream
    return np.asarray(i, dtype=np.float64) + 1j * np.asarray(q, dtype=np.float64)


def dac_scale(result):
    """Composite LSB per DAC LSB of each sample, 2**(1 + g) with the composite gain g."""
    gain = getattr(result, "gain", None)
    gain = np.zeros(len(result.dac_i), dtype=np.int64) if gain is None else gain
    return (np.int64(2) << gain).astype(np.float64)


def dac_stream(result):
    """DAC words in composite LSB (one DAC LSB is 2**(1 + g))."""
    return dac_scale(result) * as_complex((result.dac_i, result.dac_q))


def rounded_reference(result):
    """Uncorrected composite rounded to DAC words without saturation, in composite LSB."""
    gain = getattr(result, "gain", None)
    gain = np.zeros(len(result.x1[0]), dtype=np.int64) if gain is None else gain
    return dac_scale(result) * as_complex([path.round_gain(v, gain) for v in result.x1])


def frequency(word):
    """Signed frequency in Hz of a 32-bit NCO word."""
    word = int(word) % 2**32
    if word >= 2**31:
        word -= 2**32
    return word / 2**32 * COMPOSITE_RATE


# PAPR

def papr_db(samples, probability=CCDF_PROBABILITY):
    """Power exceeded by at most the given fraction of samples, over the mean power."""
    power = np.abs(samples) ** 2
    rank = int(np.floor(probability * len(power)))
    level = np.partition(power, len(power) - 1 - rank)[len(power) - 1 - rank]
    return 10 * np.log10(level / power.mean())


def interpolator(factor=OVERSAMPLE, taps_per_phase=48, beta=9.0):
    n = np.arange(-factor * taps_per_phase // 2, factor * taps_per_phase // 2 + 1)
    return np.sinc(n / factor) * np.kaiser(len(n), beta)


def fft_convolve(x, h, block=1 << 16):
    """Full linear convolution by overlap-add."""
    size = 1 << int(np.ceil(np.log2(block + len(h) - 1)))
    spectrum = np.fft.fft(h, size)
    out = np.zeros(len(x) + len(h) - 1, dtype=complex)
    for start in range(0, len(x), block):
        piece = x[start:start + block]
        full = np.fft.ifft(np.fft.fft(piece, size) * spectrum)[:len(piece) + len(h) - 1]
        out[start:start + len(full)] += full
    return out


def interpolate(samples, factor=OVERSAMPLE):
    """Band-limited interpolation by factor, edges of one filter length dropped."""
    h = interpolator(factor)
    stuffed = np.zeros(len(samples) * factor, dtype=complex)
    stuffed[::factor] = samples
    full = fft_convolve(stuffed, h)
    delay = (len(h) - 1) // 2
    return full[delay + len(h):delay + len(stuffed) - len(h)]


# EVM from CFR

def demodulate(samples, word, num_band_samples):
    """Subcarrier values of one band, shape (symbols, 1200).

    The band is mixed to DC with the exact phase n * F / 2**32 and each symbol
    is taken as 8192 composite samples starting in the middle of its cyclic
    prefix, which leaves room for the upsampler delay.
    """
    return _subcarrier_values(samples, word, stimulus.subcarriers(), num_band_samples)


def _subcarrier_values(samples, word, subcarriers, num_band_samples):
    n = np.arange(len(samples))
    phase = (n * (int(word) % 2**32)) % 2**32
    mixed = samples * np.exp(-2j * np.pi * phase / 2**32)
    size = BAND_TO_COMPOSITE * stimulus.FFT_SIZE
    bins = subcarriers % size
    values = []
    for start, cp in stimulus.symbol_layout(num_band_samples):
        first = BAND_TO_COMPOSITE * (start + cp // 2)
        if first + size > len(samples):
            break
        values.append(np.fft.fft(mixed[first:first + size])[bins])
    if not values:
        raise ValueError("no whole OFDM symbol in the record")
    return np.array(values)


def evm_percent(output, reference, word, num_band_samples):
    """RMS of the subcarrier error over the RMS of the uncorrected subcarriers."""
    out = demodulate(output, word, num_band_samples)
    ref = demodulate(reference, word, num_band_samples)
    return 100 * np.sqrt(np.sum(np.abs(out - ref) ** 2) / np.sum(np.abs(ref) ** 2))


# EVM per carrier

def carrier_word(config, carrier):
    """Mixing word of a carrier, its band's FREQ word plus its offset."""
    band_word = (config.freq_a, config.freq_b)[carrier.band]
    return (int(band_word) + int(carrier.offset)) % 2**32


def carrier_demodulate(samples, config, carrier, num_band_samples):
    """Subcarrier values of one carrier, shape (symbols, used).

    Mixing by the band's word and then by the carrier's offset is one mix by
    their sum modulo 2**32, which is what is done here. The symbols are cut
    as in demodulate, since every carrier keeps the band's symbol timing.
    """
    return _subcarrier_values(samples, carrier_word(config, carrier),
                              stimulus.carrier_subcarriers(carrier.used), num_band_samples)


def carrier_errors(output, reference, config, carriers, num_band_samples):
    """Per carrier name: (error energy, reference energy) on its used subcarriers."""
    energies = {}
    for carrier in carriers:
        out = carrier_demodulate(output, config, carrier, num_band_samples)
        ref = carrier_demodulate(reference, config, carrier, num_band_samples)
        energies[carrier.name] = (float(np.sum(np.abs(out - ref) ** 2)), float(np.sum(np.abs(ref) ** 2)))
    return energies


def carrier_figures(output, reference, config, carriers, num_band_samples):
    """EVM in percent, correction energy and its fraction of the carrier's
    power, and its share of all carriers' correction energy, per carrier."""
    energies = carrier_errors(output, reference, config, carriers, num_band_samples)
    total = sum(error for error, _ in energies.values())
    figures = {}
    for name, (error, power) in energies.items():
        figures[f"evm_{name}"] = 100 * np.sqrt(error / power)
        figures[f"correction_{name}"] = error
        figures[f"correction_fraction_{name}"] = error / power
        figures[f"correction_share_{name}"] = error / total if total else 0.0
    return figures


# Spectrum and gap

def psd(samples, size=PSD_SIZE):
    """Welch estimate, Hann window, half overlap, frequencies in Hz."""
    window = np.hanning(size)
    step = size // 2
    count = (len(samples) - size) // step + 1
    if count < 1:
        raise ValueError(f"a spectrum needs at least {size} samples")
    total = np.zeros(size)
    for s in range(count):
        total += np.abs(np.fft.fft(samples[s * step:s * step + size] * window)) ** 2
    freq = np.fft.fftfreq(size, 1.0 / COMPOSITE_RATE)
    return freq, total / (count * np.sum(window ** 2))


def regions(freq, centres):
    """Masks of the occupied bands and of the gap between the inner channel edges."""
    low, high = sorted(centres)
    occupied = np.zeros(freq.shape, dtype=bool)
    for c in centres:
        occupied |= np.abs(freq - c) <= OCCUPIED_HALF_WIDTH
    gap = (freq >= low + CHANNEL_HALF_WIDTH) & (freq <= high - CHANNEL_HALF_WIDTH)
    return occupied, gap


def outer_region(freq, centres):
    """Mask of the spectrum beyond the outer channel edges of the two bands,
    which is one span through the wrap at half the composite rate."""
    low, high = sorted(centres)
    return (freq < low - CHANNEL_HALF_WIDTH) | (freq > high + CHANNEL_HALF_WIDTH)


def carrier_regions(freq, config, carriers):
    """Masks of the carriers' used subcarriers and of the gap. The gap is
    release 1.0's, between the inner channel edges of the two bands, wherever
    the carriers sit inside them."""
    occupied = np.zeros(freq.shape, dtype=bool)
    for c in carriers:
        centre = frequency(carrier_word(config, c))
        occupied |= np.abs(freq - centre) <= c.used // 2 * stimulus.SUBCARRIER_SPACING
    _, gap = regions(freq, (frequency(config.freq_a), frequency(config.freq_b)))
    return occupied, gap


def gap_floor_db(samples, centres, masks=None):
    """Mean power density in the gap over the mean density in the occupied
    bands. masks, a function of the frequencies returning (occupied, gap),
    replaces the regions of the band centres."""
    freq, density = psd(samples)
    occupied, gap = regions(freq, centres) if masks is None else masks(freq)
    return 10 * np.log10(density[gap].mean() / density[occupied].mean())


def power_ratio_db(density, reference_density, mask):
    """Power of one spectrum over another's in the bins of a mask, in dB."""
    return 10 * np.log10(density[mask].sum() / reference_density[mask].sum())


def gap_change_db(output, reference, centres, masks=None):
    """Gap power of the output over that of the reference."""
    freq, out = psd(output)
    _, ref = psd(reference)
    _, gap = regions(freq, centres) if masks is None else masks(freq)
    return power_ratio_db(out, ref, gap)


def outer_change_db(output, reference, centres):
    """Power beyond the outer channel edges of the output over that of the reference."""
    freq, out = psd(output)
    _, ref = psd(reference)
    return power_ratio_db(out, ref, outer_region(freq, centres))


def live_bands(result):
    """Whether each band carries any signal after its upsampler."""
    return tuple(bool(np.any(up[0]) or np.any(up[1])) for up in (result.up_a, result.up_b))


# One run

def evaluate(result, config, num_band_samples, carriers=None):
    """Every figure of one run_path result, in a flat dict.

    The reference is the uncorrected composite x1 and the corrected stream is
    the pass 3 output, both 18 bits. The uncorrected composite exceeds DAC
    full scale at its peaks, so the DAC words are compared with x1 rounded
    like a DAC word but not saturated, which leaves the output stage's
    saturation as the only difference besides the correction.

    With carriers (stimulus.Carrier) the figures of carrier_figures are
    added, and the occupied bands of the gap floor are the carriers' used
    subcarriers. The gap is the same as without them.
    evm_a and evm_b stay the figures of the band's 1200 subcarriers, which
    do not line up with a carrier at an offset. An empty band has neither its
    EVM nor a part in the occupied spectrum of the floors.

    The outer region, beyond both bands' outer channel edges, is measured
    like the gap at the pass 3 output and at the DAC words.
    """
    reference = as_complex(result.x1)
    corrected = as_complex(result.passes[2])
    dac = dac_stream(result)
    centres = (frequency(config.freq_a), frequency(config.freq_b))
    live = live_bands(result)
    masks = None
    if carriers:
        def masks(freq):
            return carrier_regions(freq, config, carriers)
    elif not all(live):
        def masks(freq):
            _, gap = regions(freq, centres)
            occupied = np.zeros(freq.shape, dtype=bool)
            for centre, on in zip(centres, live):
                occupied |= on & (np.abs(freq - centre) <= OCCUPIED_HALF_WIDTH)
            return occupied, gap

    # spectra
    freq, reference_density = psd(reference)
    _, corrected_density = psd(corrected)
    _, dac_density = psd(dac)
    _, rounded_density = psd(rounded_reference(result))
    occupied, gap = regions(freq, centres) if masks is None else masks(freq)
    outer = outer_region(freq, centres)
    in_band = reference_density[occupied].mean()
    gap_ac = gap & (np.abs(freq) > DC_BINS * COMPOSITE_RATE / PSD_SIZE)

    figures = {
        "rms_dbfs": 10 * np.log10(np.mean(np.abs(reference) ** 2) / 65536.0 ** 2),
        "rms_dac_dbfs": 10 * np.log10(np.mean(np.abs(dac) ** 2 / dac_scale(result) ** 2) / 32768.0 ** 2),
        "papr_in": papr_db(reference),
        "papr_out": papr_db(dac),
        "papr_out_x4": papr_db(interpolate(dac)),
        "papr_in_x4": papr_db(interpolate(reference)),
    }
    for key, word, on in (("evm_a", config.freq_a, live[0]), ("evm_b", config.freq_b, live[1])):
        if on:
            figures[key] = evm_percent(corrected, reference, word, num_band_samples)
    figures.update({
        "gap_change": power_ratio_db(corrected_density, reference_density, gap),
        "gap_change_dac": power_ratio_db(dac_density, rounded_density, gap),
        "gap_change_dac_ac": power_ratio_db(dac_density, rounded_density, gap_ac),
        "gap_floor": 10 * np.log10(reference_density[gap].mean() / in_band),
        "outer_change": power_ratio_db(corrected_density, reference_density, outer),
        "outer_change_dac": power_ratio_db(dac_density, rounded_density, outer),
        "outer_floor": 10 * np.log10(reference_density[outer].mean() / in_band),
    })
    for p, info in enumerate(result.info, start=1):
        figures[f"candidates_{p}"] = len(info["candidates"])
        figures[f"dropped_{p}"] = len(info["dropped"])
    if carriers:
        figures.update(carrier_figures(corrected, reference, config, carriers, num_band_samples))
    return figures


def spread(values):
    """(mean, min, max) of a list of figures."""
    values = np.asarray(values, dtype=float)
    return values.mean(), values.min(), values.max()
