"""Tolerance of the isolated-peak check, its search and its detection scan."""

import argparse
import math

import numpy as np

from . import cfr
from .tables import load_pulse

T_MIN = cfr.T_CHECK_MIN
EXCESS_MAX = cfr.EXCESS_CHECK_MAX
RADIUS_MAX = math.hypot(131072, 131072)


def cordic_gain(first=0):
    return math.prod(math.sqrt(1 + 4.0 ** -j) for j in range(first, cfr.CORDIC_STEPS))


def bound_terms():
    """Worst-case magnitude error terms in composite LSB."""
    k16 = cordic_gain()
    k_hat = cfr.TK_GAIN / 2 ** 16
    g_z = cfr.Z_GAIN / 2 ** 17
    # a register error of one unit in X - TK reaches alpha with this weight
    chain = g_z * k16 / 8
    excess_max = cfr.E_MAX / (2 * k16)
    tail = [cordic_gain(i + 1) for i in range(cfr.CORDIC_STEPS)]

    terms = {}
    terms["vectoring truncation"] = chain * sum(tail[i] * (1 + 2.0 ** -i) for i in range(1, cfr.CORDIC_STEPS))
    terms["TK rounding"] = chain * 0.5
    terms["E truncation"] = chain * 1.0
    terms["Z rounding"] = k16 * 0.5 / 4
    terms["rotation truncation"] = math.sqrt(2) * sum(tail[1:]) / 4
    terms["alpha rounding"] = math.sqrt(2) * 0.5
    terms["generator rounding"] = math.sqrt(2) * (0.5 + 0.125 + 0.5)
    terms["centre gain"] = excess_max * (1 - (1 - 2.0 ** -17) ** 2)

    # gain constants: alpha = a * |x| - b * T instead of |x| - T
    a = g_z * k16 ** 2 / 2
    b = g_z * k16 * k_hat / 2
    corners = [(r, r - e) for r in (excess_max, RADIUS_MAX) for e in (0, min(excess_max, r))]
    terms["CORDIC gain constants"] = max(abs((a - 1) * r - (b - 1) * t) for r, t in corners)

    residual = math.atan(2.0 ** -15)
    radial = sum(terms.values())
    across = (terms["rotation truncation"] + residual * excess_max + terms["alpha rounding"]
              + terms["generator rounding"] + terms["centre gain"])
    terms["cross error at T_MIN"] = across ** 2 / (2 * T_MIN)
    return terms, radial + terms["cross error at T_MIN"]


def random_peaks(rng, count, uniform_excess=False):
    threshold = rng.integers(T_MIN, 180000, count)
    if uniform_excess:
        excess = rng.uniform(0, EXCESS_MAX, count)
    else:
        excess = np.exp(rng.uniform(0, math.log(EXCESS_MAX), count))
    angle = rng.uniform(-math.pi, math.pi, count)
    radius = threshold + excess
    i = np.rint(radius * np.cos(angle)).astype(np.int64)
    q = np.rint(radius * np.sin(angle)).astype(np.int64)
    keep = (np.abs(i) <= 131071) & (np.abs(q) <= 131071) & (i >= -131072)
    i, q, threshold = i[keep], q[keep], threshold[keep]
    magnitude = np.hypot(i, q)
    keep = (magnitude > threshold) & (magnitude - threshold <= EXCESS_MAX)
    return i[keep], q[keep], threshold[keep]


def edge_peaks():
    """Corners, axes and the ends of the excess range."""
    angles = np.concatenate([np.arange(8) * math.pi / 4, np.linspace(-math.pi, math.pi, 4001)])
    rows = []
    for threshold in (T_MIN, 20000, 45000, 65535, 100000, 150000, 185000):
        for excess in (0.6, 1, 2, 3, 10, 100, 1000, 30000, 79000, EXCESS_MAX):
            radius = threshold + excess
            i = np.rint(radius * np.cos(angles))
            q = np.rint(radius * np.sin(angles))
            rows.append(np.stack([i, q, np.full_like(i, threshold)], axis=1))
    table = np.concatenate(rows).astype(np.int64)
    i, q, threshold = table.T
    keep = (i >= -131072) & (i <= 131071) & (q >= -131072) & (q <= 131071)
    i, q, threshold = i[keep], q[keep], threshold[keep]
    magnitude = np.hypot(i, q)
    keep = (magnitude > threshold) & (magnitude - threshold <= EXCESS_MAX)
    return i[keep], q[keep], threshold[keep]


def peak_errors(i, q, threshold, **fault):
    y_i, y_q = cfr.peak_residual(i, q, threshold, **fault)
    return np.hypot(y_i, y_q) - threshold


def search(count, seed=1, chunk=1 << 20):
    rng = np.random.default_rng(seed)
    low, high, tested = math.inf, -math.inf, 0
    for start in range(0, count, chunk):
        i, q, threshold = random_peaks(rng, min(chunk, count - start), uniform_excess=start % (2 * chunk) != 0)
        error = peak_errors(i, q, threshold)
        low, high, tested = min(low, error.min()), max(high, error.max()), tested + len(error)
    i, q, threshold = edge_peaks()
    error = peak_errors(i, q, threshold)
    low, high, tested = min(low, error.min()), max(high, error.max()), tested + len(error)
    return low, high, tested


BAND_PLANS = {"-30/+30 MHz": (-30e6, 30e6), "-20/+20 MHz": (-20e6, 20e6)}
FAULTS = [{"sample_offset": 1}, {"sample_offset": -1}, {"phase_steps": 1}, {"phase_steps": -1}]


def frequency_word(hertz):
    return int(round(hertz / 122.88e6 * 2 ** 32)) & 0xFFFFFFFF


def detection(excess, weights=(0, 32768, 65536), tab=None, count=20000, seed=2):
    """Fraction of peaks of the given excess for which each fault makes the
    check fail, per band plan, weight and fault."""
    tab = load_pulse("default") if tab is None else tab
    rng = np.random.default_rng(seed)
    threshold = rng.integers(T_MIN, 100000, count)
    angle = rng.uniform(-math.pi, math.pi, count)
    i = np.rint((threshold + excess) * np.cos(angle)).astype(np.int64)
    q = np.rint((threshold + excess) * np.sin(angle)).astype(np.int64)
    results = []
    for plan, (f_a, f_b) in BAND_PLANS.items():
        for weight in weights:
            for fault in FAULTS:
                error = np.abs(np.hypot(*cfr.peak_residual(
                    i, q, threshold, frequency_word(f_a), frequency_word(f_b), weight, tab, **fault)) - threshold)
                results.append((plan, weight, fault, float(np.mean(error > cfr.PEAK_TOLERANCE)), float(error.min())))
    return results


def smallest_detected_excess(plan, limit=256, **options):
    """Smallest excess from which every fault fires on every sampled peak."""
    for excess in range(2, limit + 1, 2):
        rows = [r for r in detection(excess, **options) if r[0] == plan]
        if all(fraction == 1.0 for _, _, _, fraction, _ in rows):
            return excess
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", type=int, default=1 << 24)
    args = parser.parse_args()

    terms, bound = bound_terms()
    for name, value in terms.items():
        print(f"{name:28s} {value:7.3f}")
    print(f"{'bound':28s} {bound:7.3f}  PEAK_TOLERANCE {cfr.PEAK_TOLERANCE}")
    failed = math.ceil(bound) != cfr.PEAK_TOLERANCE

    low, high, tested = search(args.points)
    print(f"search: {tested} peaks, error {low:.3f} .. {high:.3f}")
    failed |= max(-low, high) > cfr.PEAK_TOLERANCE

    for plan in BAND_PLANS:
        excess = smallest_detected_excess(plan)
        print(f"{plan}: every fault fires from an excess of {excess} LSB")
        failed |= excess is None or excess > 64
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
