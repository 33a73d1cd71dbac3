"""Half-band, pulse and sine table design for the composite path."""

import numpy as np

COMPOSITE_RATE = 122.88e6
BAND_RATE = 30.72e6
COEF_SCALE = 2**17
TABLE_PEAK = 131071


def halfband_minimax(taps_per_side, pass_edge, rate, iterations=3000, grid=4000):
    """Equiripple half-band by Lawson's iteratively reweighted least squares.

    The response of a half-band is 1/2 + sum 2 c_i cos((2i - 1) w), and its
    symmetry about a quarter of the rate makes the passband ripple equal to the
    stopband ripple, so only the stopband is fitted.
    """
    pass_w = 2 * np.pi * pass_edge / rate
    w = np.linspace(np.pi - pass_w, np.pi, grid)
    basis = np.stack([2 * np.cos((2 * i - 1) * w) for i in range(1, taps_per_side + 1)], axis=1)
    target = np.full(w.shape, -0.5)
    weight = np.full(w.shape, 1.0 / grid)
    for _ in range(iterations):
        root = np.sqrt(weight)
        coef = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)[0]
        error = np.abs(basis @ coef - target)
        weight = weight * error
        weight /= weight.sum()
    return coef


def halfband_integer(taps_per_side, pass_edge, rate):
    """Full-length integer coefficients, gain 2 folded in, centre 131072."""
    coef = halfband_minimax(taps_per_side, pass_edge, rate)
    length = 4 * taps_per_side - 1
    centre = (length - 1) // 2
    h = np.zeros(length, dtype=np.int64)
    h[centre] = COEF_SCALE
    for i, c in enumerate(coef, start=1):
        value = int(np.round(2 * c * COEF_SCALE))
        h[centre + 2 * i - 1] = value
        h[centre - 2 * i + 1] = value
    return h


def response(h, freq, rate, scale=1.0):
    """Complex zero-phase response of a symmetric filter at freq (Hz)."""
    h = np.asarray(h, dtype=float) / scale
    n = np.arange(len(h)) - (len(h) - 1) // 2
    return np.exp(-2j * np.pi * np.outer(np.atleast_1d(freq) / rate, n)) @ h


def sine_quarter():
    a = np.arange(1024)
    exact = TABLE_PEAK * np.sin(2 * np.pi * a / 4096)
    frac = np.abs(exact - np.floor(exact) - 0.5)
    if np.any(frac < 1e-6):
        raise ValueError("sine table entry is a rounding tie")
    return np.round(exact).astype(np.int64)


def kaiser_pulse(half_length, cutoff, beta, support=100):
    """Windowed-sinc pulse tab(0..support), tab(0) = 131071.

    The pulse has 2 * half_length + 1 nonzero taps and entries beyond
    half_length are zero, so a short pulse sits inside the fixed window.
    """
    n = np.arange(-half_length, half_length + 1)
    shape = np.sinc(2 * cutoff / COMPOSITE_RATE * n) * np.kaiser(2 * half_length + 1, beta)
    shape = shape[half_length:] / shape[half_length]
    table = np.zeros(support + 1, dtype=np.int64)
    table[: half_length + 1] = np.round(TABLE_PEAK * shape).astype(np.int64)
    return table


def least_squares_pulse(edge_weight, gap_weight, half_length=100, support=100):
    """Pulse of least weighted energy with p(0) = 1, as tab(0..support).

    The energy within 9 MHz of the centre has weight 1, from 9 to 10 MHz
    edge_weight and beyond 10 MHz gap_weight.
    """
    n = np.arange(-half_length, half_length + 1)
    lag = n[:, None] - n[None, :]

    def band(low, high):
        def below(f):
            return 2 * f / COMPOSITE_RATE * np.sinc(2 * f / COMPOSITE_RATE * lag)
        return below(high) - below(low)

    energy = band(0, 9e6) + edge_weight * band(9e6, 10e6) + gap_weight * band(10e6, COMPOSITE_RATE / 2)
    unit = np.zeros(len(n))
    unit[half_length] = 1.0
    shape = np.linalg.solve(energy + 1e-12 * np.eye(len(n)), unit)
    shape = shape[half_length:] / shape[half_length]
    table = np.zeros(support + 1, dtype=np.int64)
    table[: half_length + 1] = np.round(TABLE_PEAK * shape).astype(np.int64)
    return table


def pulse_taps(table):
    """Full symmetric pulse p(-100..100) from tab(0..100), as floats of 1.0 at the centre."""
    table = np.asarray(table, dtype=float) / TABLE_PEAK
    return np.concatenate([table[:0:-1], table])


def frequency_word(freq):
    """32-bit NCO word for a frequency in Hz at the composite rate."""
    return int(np.round(freq / COMPOSITE_RATE * 2**32)) % 2**32
