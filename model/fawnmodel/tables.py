"""Sine, half-band and pulse tables."""

import os
from pathlib import Path

import numpy as np

SINE_AMPLITUDE = 131071


def coef_dir():
    override = os.environ.get("FAWN_COEF_DIR")
    if override:
        return Path(override)
    return Path(__file__).resolve().parent.parent / "coef"


def read_decimal(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        values.append(int(text))
    return np.asarray(values, dtype=np.int64)


def quarter_sine():
    # Float rounding is exact here because no entry lies within 0.001 of a tie.
    a = np.arange(1024)
    return np.rint(SINE_AMPLITUDE * np.sin(2 * np.pi * a / 4096)).astype(np.int64)


_QUARTER = None


def load_sine():
    global _QUARTER
    if _QUARTER is None:
        table = quarter_sine()
        path = coef_dir() / "sine_quarter.txt"
        if path.exists():
            stored = read_decimal(path)
            if not np.array_equal(stored, table):
                raise ValueError(f"{path} differs from the quarter-wave definition")
        _QUARTER = table
    return _QUARTER


def _full_wave(p):
    quarter = load_sine()
    quadrant = p >> 10
    a = p & 0x3FF
    rising = quarter[a]
    falling = np.where(a == 0, SINE_AMPLITUDE, quarter[(1024 - a) & 0x3FF])
    magnitude = np.where(quadrant & 1, falling, rising)
    return np.where(quadrant >= 2, -magnitude, magnitude)


_SINE = None


def sine(p):
    global _SINE
    if _SINE is None:
        _SINE = _full_wave(np.arange(4096))
    return _SINE[np.asarray(p, dtype=np.int64) & 0xFFF]


def cosine(p):
    return sine(np.asarray(p, dtype=np.int64) + 1024)


def phase12(ph):
    return (np.asarray(ph, dtype=np.int64) & 0xFFFFFFFF) >> 20


def load_halfband(name):
    if name not in ("hb1", "hb2"):
        raise ValueError(f"unknown half-band stage {name!r}")
    coef = read_decimal(coef_dir() / f"{name}.txt")
    centre = (len(coef) - 1) // 2
    if len(coef) % 2 != 1 or coef[centre] != 131072:
        raise ValueError(f"{name}: odd length with centre 131072 expected")
    return coef


def load_pulse(name="default"):
    tab = read_decimal(coef_dir() / f"pulse_{name}.txt")
    if len(tab) != 101:
        raise ValueError(f"pulse_{name}: 101 entries expected, found {len(tab)}")
    if np.any(tab < -(1 << 17)) or np.any(tab >= (1 << 17)):
        raise ValueError(f"pulse_{name}: entry outside 18 bits")
    if tab[0] != SINE_AMPLITUDE:
        raise ValueError(f"pulse_{name}: centre entry must be 131071")
    return tab
