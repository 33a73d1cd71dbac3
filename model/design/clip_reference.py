#!/usr/bin/env python3
"""Floating-point clip-and-filter reference: the per-band EVM that iterative
clipping costs when the correction is confined to a given width per band."""

import argparse
import pathlib
import sys

import numpy as np

import filters

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fawnmodel import cfr, metrics, path, stimulus, tables  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=40 * stimulus.SLOT_SAMPLES)
    parser.add_argument("--plan", type=float, default=30.0, help="band centres at +- this many MHz")
    parser.add_argument("--clip-db", type=float, default=6.9, help="clipping level over the input RMS")
    parser.add_argument("--iterations", type=int, default=12)
    args = parser.parse_args()

    # uncorrected composite from the bit-exact path, passes off
    band_a, band_b = stimulus.band_pair(args.samples, args.seed)
    off = tuple(cfr.PassConfig(False, 0, 8, 32768) for _ in range(3))
    centres = (-args.plan * 1e6, args.plan * 1e6)
    config = path.Config(filters.frequency_word(centres[0]), filters.frequency_word(centres[1]), 0, off)
    result = path.run_plain((band_a.i, band_a.q), (band_b.i, band_b.q), config, tables.load_pulse())
    x = metrics.as_complex(result.x1)

    freq = np.fft.fftfreq(len(x), 1 / filters.COMPOSITE_RATE)
    occupied = np.zeros(len(x), dtype=bool)
    for c in centres:
        occupied |= np.abs(freq - c) <= 9e6
    level = np.sqrt(np.mean(np.abs(x) ** 2)) * 10 ** (args.clip_db / 20)
    print(f"seed {args.seed}, {len(x)} composite samples, centres +-{args.plan:.0f} MHz, "
          f"clip at {args.clip_db} dB over the input RMS, {args.iterations} iterations")

    for width in (9e6, 10e6):
        keep = np.zeros(len(x), dtype=bool)
        for c in centres:
            keep |= np.abs(freq - c) <= width
        y = x.copy()
        for _ in range(args.iterations):
            magnitude = np.abs(y)
            excess = np.where(magnitude > level, y * (1 - level / np.maximum(magnitude, 1)), 0)
            spectrum = np.fft.fft(excess)
            spectrum[~keep] = 0
            y = y - np.fft.ifft(spectrum)
        error = np.fft.fft(y - x)[occupied]
        signal = np.fft.fft(x)[occupied]
        evm = 100 * np.sqrt(np.sum(np.abs(error) ** 2) / np.sum(np.abs(signal) ** 2))
        print(f"  correction within +-{width / 1e6:.0f} MHz of each centre: PAPR {metrics.papr_db(y):.2f} dB, "
              f"EVM on the occupied band {evm:.2f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
