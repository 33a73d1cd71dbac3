#!/usr/bin/env python3
"""Pulse tables of the four-carrier classes, designed against the gap budget.

Each table is the pulse of least energy, 201 taps with p(0) = 1, whose spill
stays inside what the targets allow. Energy in the gap and outside the two
bands is held to a share of the gap budget, energy on the other class's used
subcarriers to OTHER_LIMIT, and the rest of the spectrum costs its energy,
which is what the host formula charges a class for.
"""

import pathlib
import sys

import numpy as np

import defaults
import filters

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fawnmodel import host, stimulus  # noqa: E402

RATE = filters.COMPOSITE_RATE
HALF = defaults.PULSE_HALF_LENGTH
CHANNEL_HALF_WIDTH = 10.0e6

# Uncorrected gap floor of each plan, and the rise that the passes' arithmetic and
# cut pulses gave with the first tables (which put under 2e-8 of their energy into
# the gap), worst of seeds 1 to 5 in the run record "Model run: EVM at the
# four-carrier plans".
GAP_FLOOR_DB = {"4c30": -79.1, "4c20": -81.0}
ARITHMETIC_RISE_DB = {"4c30": 0.134, "4c20": 0.265}
GAP_TARGET_DB = 0.5

# Each class table may take a quarter of what the arithmetic leaves of the gap
# budget, with its class at twice its target energy (EVM up to 1.41 times the
# allowance), and as much again outside the bands.
BUDGET_SHARE = 0.25
ENERGY_MARGIN = 2.0
OTHER_LIMIT = 0.01

# keep-out weights are searched as powers of ten in steps of 0.02
EXPONENT_STEP = 0.02
EXPONENT_MAX = 14.0
GRID_STEP_HZ = 2.5e3

KINDS = ("own", "free", "other", "gap", "outside")


def table_energy(table):
    """tab(0)^2 + 2 * sum(tab(h)^2), in units of tab(0)^2."""
    table = np.asarray(table, dtype=float)
    return (table[0] ** 2 + 2 * np.sum(table[1:] ** 2)) / filters.TABLE_PEAK ** 2


def used_half_width(width_hz):
    return stimulus.CARRIER_SUBCARRIERS[width_hz] // 2 * stimulus.SUBCARRIER_SPACING


def wrap(freq):
    return (freq + RATE / 2) % RATE - RATE / 2


def band_regions(plan, freq):
    """Masks of the frequencies inside band A's channel and inside the gap."""
    low, high = sorted(plan.band_hz)
    return (np.abs(freq - plan.band_hz[0]) <= CHANNEL_HALF_WIDTH,
            (freq > low + CHANNEL_HALF_WIDTH) & (freq < high - CHANNEL_HALF_WIDTH))


def kind_of(plan, cls, offset):
    """Region index (into KINDS) of each offset from class cls's carrier in
    band A. Band B's copy of the pulse sees the mirror image at both plans."""
    centre = plan.carrier(f"A{cls}").centre_hz
    freq = wrap(centre + offset)
    kind = np.full(freq.shape, KINDS.index("outside"))
    channel, gap = band_regions(plan, freq)
    kind[channel] = KINDS.index("free")
    kind[gap] = KINDS.index("gap")
    for carrier in plan.carriers:
        if carrier.band == 0:
            inside = np.abs(freq - carrier.centre_hz) <= used_half_width(carrier.width_hz)
            kind[inside] = KINDS.index("own" if carrier.cls == cls else "other")
    return kind


_GRAMS = {}


def grams(plan_name, cls):
    """Energy matrices of the five regions for tab(0..100) as the unknowns,
    a symmetric pulse seeing each |f| half on either side of its centre."""
    key = (plan_name, cls)
    if key not in _GRAMS:
        plan = host.PLANS[plan_name]
        freq = np.arange(0.0, RATE / 2 + GRID_STEP_HZ / 2, GRID_STEP_HZ)
        h = np.arange(HALF + 1)
        basis = np.where(h == 0, 1.0, 2.0)[None, :] * np.cos(2 * np.pi * np.outer(freq, h) / RATE)
        above, below = kind_of(plan, cls, freq), kind_of(plan, cls, -freq)
        _GRAMS[key] = [basis.T @ ((0.5 * (above == k) + 0.5 * (below == k))[:, None] * basis)
                       for k in range(len(KINDS))]
    return _GRAMS[key]


def design(plan_name, cls, gap_exponent, other_exponent):
    """Table of least weighted energy with p(0) = 1. Own carrier and free
    spectrum weigh 1, the gap and outside the bands 10**gap_exponent and the
    other class's carriers 10**other_exponent."""
    weights = (1.0, 1.0, 10.0 ** other_exponent, 10.0 ** gap_exponent, 10.0 ** gap_exponent)
    matrix = sum(w * g for w, g in zip(weights, grams(plan_name, cls)))
    unit = np.zeros(HALF + 1)
    unit[0] = 1.0
    shape = np.linalg.solve(matrix, unit)
    return np.round(filters.TABLE_PEAK * shape / shape[0]).astype(np.int64)


def fractions(plan_name, cls, table):
    """Share of the table's energy in each region, by name."""
    taps = np.asarray(table, dtype=float) / filters.TABLE_PEAK
    energy = np.array([taps @ g @ taps for g in grams(plan_name, cls)])
    return dict(zip(KINDS, energy / energy.sum()))


def gap_power(plan_name):
    """Uncorrected gap power over the composite power."""
    plan = host.PLANS[plan_name]
    low, high = sorted(plan.band_hz)
    gap = high - low - 2 * CHANNEL_HALF_WIDTH
    used = sum(stimulus.CARRIER_SUBCARRIERS[c.width_hz] for c in plan.carriers) * stimulus.SUBCARRIER_SPACING
    return 10 ** (GAP_FLOOR_DB[plan_name] / 10) * gap / used


def class_target(plan, cls):
    """sum of a_c^2 P_c over the class's carriers, P_c over the composite power."""
    power = {c.name: 10 ** (host.carrier_level_dbfs(plan, c) / 10) for c in plan.carriers}
    total = sum(power.values())
    return sum(c.allowance ** 2 * power[c.name] / total for c in plan.carriers if c.cls == cls)


def spill_limit(plan_name, cls):
    """Share of table cls's energy that may lie in the gap, and again outside the bands."""
    room = 10 ** (GAP_TARGET_DB / 10) - 10 ** (ARITHMETIC_RISE_DB[plan_name] / 10)
    budget = BUDGET_SHARE * room * gap_power(plan_name)
    return budget / (ENERGY_MARGIN * class_target(host.PLANS[plan_name], cls))


def meets(plan_name, cls, table, limit):
    share = fractions(plan_name, cls, table)
    return max(share["gap"], share["outside"]) <= limit, share["other"] <= OTHER_LIMIT


def least_exponent(test):
    """Smallest exponent on the grid for which test(exponent) holds (test is
    monotonic), or None."""
    steps = round(EXPONENT_MAX / EXPONENT_STEP)
    if not test(steps * EXPONENT_STEP):
        return None
    low, high = -1, steps
    while high - low > 1:
        mid = (low + high) // 2
        if test(mid * EXPONENT_STEP):
            high = mid
        else:
            low = mid
    return round(high * EXPONENT_STEP, 2)


def search_gap(plan_name, cls, other):
    """Least gap exponent that keeps the gap and the outside within the limit."""
    limit = spill_limit(plan_name, cls)
    return least_exponent(lambda gap: meets(plan_name, cls, design(plan_name, cls, gap, other), limit)[0])


def search(plan_name, cls):
    """(gap exponent, other exponent) of the least-energy table within the limits."""
    limit = spill_limit(plan_name, cls)

    def other_ok(other):
        gap = search_gap(plan_name, cls, other)
        return gap is not None and meets(plan_name, cls, design(plan_name, cls, gap, other), limit)[1]

    other = least_exponent(other_ok)
    if other is None:
        raise ValueError(f"no table of class {cls} meets the limits of plan {plan_name}")
    return search_gap(plan_name, cls, other), other


def carrier_table(name):
    plan_name, cls, gap, other = defaults.CARRIER_PULSES[name]
    return design(plan_name, cls, gap, other)


def db(value):
    return 10 * np.log10(max(value, 1e-30))


def main():
    status = 0
    print(f"gap budget: +{GAP_TARGET_DB} dB less the arithmetic's rise, {BUDGET_SHARE:g} of it per table at "
          f"{ENERGY_MARGIN:g} times the class target energy; at most {OTHER_LIMIT:g} on the other class")
    head = (f"{'table':12s}{'plan':>6s}{'class':>6s}{'limit':>9s}{'K':>8s}{'own':>8s}{'free':>8s}"
            f"{'other':>8s}{'gap':>9s}{'outside':>9s}")
    print(head)
    print("-" * len(head))
    for name, (plan_name, cls, gap, other) in defaults.CARRIER_PULSES.items():
        found = search(plan_name, cls)
        if found != (gap, other):
            print(f"{name}: defaults.py has exponents {(gap, other)}, the search gives {found}", file=sys.stderr)
            status = 1
        table = carrier_table(name)
        share = fractions(plan_name, cls, table)
        print(f"{name:12s}{plan_name:>6s}{cls:>6d}{db(spill_limit(plan_name, cls)):>7.1f}dB{table_energy(table):>8.2f}"
              f"{share['own']:>8.3f}{share['free']:>8.3f}{share['other']:>8.4f}{db(share['gap']):>7.1f}dB"
              f"{db(share['outside']):>7.1f}dB")
    print("K in units of tab(0)^2; gap, outside and the limit are shares of the table's energy on one side")
    return status


if __name__ == "__main__":
    sys.exit(main())
