#!/usr/bin/env python3
"""Gap-floor and rounding-noise sums for the chosen filters and pulse."""

import pathlib
import sys

import numpy as np

import defaults
import filters

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fawnmodel import stimulus, tables  # noqa: E402

RATE = filters.COMPOSITE_RATE
GRID = np.arange(-RATE / 2, RATE / 2, 5.0e3)
COMPOSITE_RMS = 65536 * 10 ** ((stimulus.DEFAULT_LEVEL_DBFS + 10 * np.log10(2)) / 20)
PLANS = ((-30.0e6, 30.0e6), (-20.0e6, 20.0e6))


def db(x):
    return 10 * np.log10(x)


def upsampler_gain(freq):
    """|G(f) / 4|**2 of the HB1, HB2 cascade at the composite rate, images included."""
    hb1 = tables.load_halfband("hb1") / 2**17
    hb2 = tables.load_halfband("hb2") / 2**17
    stuffed = np.zeros(2 * len(hb1) - 1)
    stuffed[::2] = hb1
    cascade = np.convolve(stuffed, hb2)
    return np.abs(filters.response(cascade, freq, RATE)) ** 2 / 16


def band_spectrum(freq):
    """Density of one band at 30.72 Msps (any frequency, periodic), composite LSB**2 per Hz.

    Signal flat over the occupied band with the stimulus roll-off, plus the
    16-bit rounding of the link payload (2 composite LSB steps).
    """
    folded = (freq + stimulus.BAND_RATE / 2) % stimulus.BAND_RATE - stimulus.BAND_RATE / 2
    band_power = COMPOSITE_RMS**2 / 2
    ramp = np.clip((np.abs(folded) - stimulus.SHAPE_PASS_HZ) / (stimulus.SHAPE_STOP_HZ - stimulus.SHAPE_PASS_HZ), 0, 1)
    shape = (0.5 * (1 + np.cos(np.pi * ramp))) ** 2
    signal = band_power / (2 * stimulus.SHAPE_PASS_HZ) * shape
    quantization = 2 * (4 / 12) / stimulus.BAND_RATE
    return signal, np.full(freq.shape, quantization)


def nco_spurs(freq_hz, length=1 << 16):
    """Phase-truncation spurs of the placement NCO: list of (offset Hz, dBc),
    power within 0.5 MHz of each spur summed, those above -90 dBc."""
    word = filters.frequency_word(freq_hz)
    phase = (np.arange(length, dtype=np.int64) * word) & 0xFFFFFFFF
    error = np.exp(2j * np.pi * ((phase >> 20) / 4096 - phase / 2**32)) - 1
    error -= error.mean()
    spectrum = np.abs(np.fft.fft(error) / length) ** 2
    offsets = np.fft.fftfreq(length, 1 / RATE)
    spurs = {}
    for k in np.flatnonzero(spectrum > 1e-12):
        key = round(offsets[k] / 1e6)
        spurs[key] = spurs.get(key, 0.0) + spectrum[k]
    return [(key * 1e6, db(power)) for key, power in sorted(spurs.items()) if power > 1e-9]


def main():
    gain = upsampler_gain(GRID)
    in_band_density = COMPOSITE_RMS**2 / 2 / (2 * defaults.HB_PASS_EDGE_HZ)
    print(f"composite RMS {COMPOSITE_RMS:.0f} LSB, in-band density {in_band_density:.3e} LSB^2/Hz")


    # half-band figures
    for name, rate in (("hb1", 2 * filters.BAND_RATE), ("hb2", 4 * filters.BAND_RATE)):
        h = tables.load_halfband(name)
        edge = defaults.HB_PASS_EDGE_HZ
        stop = np.linspace(rate / 2 - edge, rate / 2, 2000)
        passband = np.linspace(0, edge, 2000)
        a_stop = 20 * np.log10(np.abs(filters.response(h, stop, rate, 2**18)).max())
        ripple = np.ptp(20 * np.log10(np.abs(filters.response(h, passband, rate, 2**18))))
        print(f"{name}: {len(h)} taps, {defaults.HB1_TAPS_PER_SIDE if name == 'hb1' else defaults.HB2_TAPS_PER_SIDE} "
              f"distinct products, stopband peak {a_stop:.1f} dB, passband ripple {ripple:.5f} dB p-p")

    # floor per plan
    composite_rounding = 2 * 2 * (1 / 24 + 1 / 24 + 1 / 12)
    added = {
        "pass rounding, three passes at full duty": 3 * 2 * 0.078,
        "DAC word rounding": 2 * 0.25,
    }
    for plan in PLANS:
        width = plan[1] - plan[0] - 20e6
        gap = (GRID >= plan[0] + 10e6) & (GRID <= plan[1] - 10e6)
        images = np.zeros(GRID.shape)
        noise = np.zeros(GRID.shape)
        for centre in plan:
            signal, quantization = band_spectrum(GRID - centre)
            shifted_gain = upsampler_gain(GRID - centre)
            images += signal * shifted_gain
            noise += quantization * shifted_gain
        occupied = np.zeros(GRID.shape, dtype=bool)
        for centre in plan:
            occupied |= np.abs(GRID - centre) <= 9e6
        reference = images[occupied].mean()
        parts = {
            "upsampler images": images[gap].mean() / reference,
            "payload rounding": noise[gap].mean() / reference,
            "upsampler and NCO rounding": composite_rounding / RATE / reference,
        }
        floor = sum(parts.values())
        gap_power = floor * reference * width
        print(f"\nplan {plan[0] / 1e6:+.0f}/{plan[1] / 1e6:+.0f} MHz, gap {width / 1e6:.0f} MHz wide")
        for label, value in parts.items():
            print(f"  {label:44s} {db(value):7.1f} dB")
        print(f"  {'estimated floor':44s} {db(floor):7.1f} dB, gap power {gap_power:.2f} LSB^2")
        for label, variance in added.items():
            density = variance / RATE / reference
            share = variance * width / RATE
            print(f"  {label:44s} {db(density):7.1f} dB, adds {db(1 + share / gap_power):.3f} dB")
        dc = 2 * 0.25
        print(f"  {'DAC word rounding bias (DC)':44s} {'':7s}    adds {db(1 + dc / gap_power):.3f} dB")
        for centre in plan:
            for offset, level in nco_spurs(centre):
                where = centre + offset
                inside = plan[0] + 10e6 <= where <= plan[1] - 10e6
                print(f"  NCO spur of {centre / 1e6:+.0f} MHz at {where / 1e6:+.2f} MHz, {level:.1f} dBc, "
                      f"{'in the gap' if inside else 'outside the gap'}")

    # pulse
    tab = tables.load_pulse("default")
    taps = filters.pulse_taps(tab)
    power = np.abs(filters.response(taps, GRID, RATE)) ** 2
    occupied = np.abs(GRID) <= 9e6
    print(f"\npulse: energy {np.sum(taps**2):.3f} (centre 1), "
          f"-6 dB at {GRID[(GRID >= 0) & (power >= power[np.argmin(np.abs(GRID))] / 4)].max() / 1e6:.2f} MHz")
    for lo, hi in ((9e6, 10e6), (10e6, 11e6), (10e6, 30e6), (10e6, 50e6)):
        band = (GRID >= lo) & (GRID <= hi)
        print(f"  mean density {lo / 1e6:.0f} to {hi / 1e6:.0f} MHz from centre: "
              f"{db(power[band].mean() / power[occupied].mean()):.1f} dB against the occupied band")
    return 0


if __name__ == "__main__":
    sys.exit(main())
