#!/usr/bin/env python3
"""Class 0 band tables of the four-carrier plans, designed for the host's minimax."""

import pathlib
import sys

import numpy as np

import carrier_tables
import defaults
import filters

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fawnmodel import host, stimulus, tables  # noqa: E402

RATE = filters.COMPOSITE_RATE
HALF = defaults.PULSE_HALF_LENGTH
GRID_STEP_HZ = 2.5e3

# carriers of band A by name, then the spectrum that no carrier uses
KINDS = ("A0", "A1", "free", "gap", "outside")

# Energy on free spectrum costs no EVM, but the cheaper it is made the longer the pulse
# rings, and the regrowth then reaches the PAPR. Half the dearer carrier's weight took
# 4c20 from 3.54 % to 3.05 % at 6.989 dB, and a third of it lifted the PAPR to 7.02 dB.
FREE_LEVEL = 0.3

# A1's weight against A0's is searched as 10**-level
LEVEL_STEP = 0.02
LEVEL_MIN = -1.0
LEVEL_MAX = 2.0


def kind_of(plan, offset):
    """Region index (into KINDS) of each offset from band A's centre, where
    class 0 is centred. Band B's copy sees the mirror image at both plans."""
    freq = carrier_tables.wrap(plan.band_hz[0] + offset)
    kind = np.full(freq.shape, KINDS.index("outside"))
    channel, gap = carrier_tables.band_regions(plan, freq)
    kind[channel] = KINDS.index("free")
    kind[gap] = KINDS.index("gap")
    for carrier in plan.carriers:
        if carrier.band == 0:
            span_low, span_high = host.used_span_hz(carrier)
            distance = freq - carrier.centre_hz
            inside = (distance >= span_low) & (distance <= span_high)
            inside &= np.abs(distance) > stimulus.SUBCARRIER_SPACING / 2
            kind[inside] = KINDS.index(carrier.name)
    return kind


_GRAMS = {}


def grams(plan_name):
    """Energy matrices of the regions for p(0..100) as the unknowns, so that
    p @ G @ p is the energy in a region in units of p(0)**2 and the five add
    to K / tab(0)**2."""
    if plan_name not in _GRAMS:
        plan = host.PLANS[plan_name]
        freq = np.arange(-RATE / 2, RATE / 2, GRID_STEP_HZ)
        h = np.arange(HALF + 1)
        basis = np.where(h == 0, 1.0, 2.0)[None, :] * np.cos(2 * np.pi * np.outer(freq, h) / RATE)
        kind = kind_of(plan, freq)
        _GRAMS[plan_name] = [GRID_STEP_HZ / RATE * basis[kind == k].T @ basis[kind == k]
                             for k in range(len(KINDS))]
    return _GRAMS[plan_name]


def design(plan_name, spill_exponent, level):
    """Table of least weighted energy with p(0) = 1. A0's subcarriers weigh
    1, A1's 10**-level, the gap and outside the bands 10**spill_exponent.

    Free spectrum weighs 10**-FREE_LEVEL of the dearer carrier."""
    carrier = (1.0, 10.0 ** -level)
    weights = carrier + (max(carrier) * 10.0 ** -FREE_LEVEL, 10.0 ** spill_exponent, 10.0 ** spill_exponent)
    matrix = sum(w * g for w, g in zip(weights, grams(plan_name)))
    unit = np.zeros(HALF + 1)
    unit[0] = 1.0
    shape = np.linalg.solve(matrix, unit)
    return np.round(filters.TABLE_PEAK * shape / shape[0]).astype(np.int64)


def region_energy(plan_name, table):
    """Energy of the table in each region by name, in units of tab(0)**2."""
    taps = np.asarray(table, dtype=float) / filters.TABLE_PEAK
    return {name: float(taps @ g @ taps) for name, g in zip(KINDS, grams(plan_name))}


def class1_table(plan_name):
    return tables.load_pulse(host.table_name(host.PLANS[plan_name], 1))


def host_setting(plan_name, table):
    """The host's minimax with table as class 0 and the plan's class 1 table."""
    plan = host.PLANS[plan_name]
    allowance = {c.name: c.allowance for c in plan.carriers}
    on_carrier = host.class_carrier_energy(plan, (table, class1_table(plan_name)))
    return host.minimax_setting(allowance, host.carrier_powers(plan), on_carrier, plan.class1_passes,
                                plan.pass_fractions)


def class_energy(plan_name, table, setting):
    """Class 0's correction energy over the composite power when the worst
    carrier is at its allowance."""
    plan = host.PLANS[plan_name]
    total = sum(host.carrier_powers(plan).values())
    w = setting.weight[0]
    energy = host.table_energy(table) / tables.SINE_AMPLITUDE ** 2
    return (1 - setting.share1) * energy * (w ** 2 + (1 - w) ** 2) / (setting.worst * total)


def spill_limit(plan_name, table, setting):
    """Share of the table's energy that may lie in the gap, and again outside the bands."""
    room = 10 ** (carrier_tables.GAP_TARGET_DB / 10) - 10 ** (carrier_tables.ARITHMETIC_RISE_DB[plan_name] / 10)
    budget = carrier_tables.BUDGET_SHARE * room * carrier_tables.gap_power(plan_name)
    return budget / (carrier_tables.ENERGY_MARGIN * class_energy(plan_name, table, setting))


def shares(plan_name, table):
    energy = region_energy(plan_name, table)
    total = sum(energy.values())
    return {name: value / total for name, value in energy.items()}


def meets(plan_name, table):
    setting = host_setting(plan_name, table)
    share = shares(plan_name, table)
    return max(share["gap"], share["outside"]) <= spill_limit(plan_name, table, setting)


def search_spill(plan_name, level):
    """Least spill exponent on the grid that keeps the gap and the outside within the limit."""
    return carrier_tables.least_exponent(lambda g: meets(plan_name, design(plan_name, g, level)))


def search(plan_name):
    """(spill exponent, level) of the table whose minimax ratio is least,
    the level on a grid of LEVEL_STEP."""
    best = None
    for step in range(round(LEVEL_MIN / LEVEL_STEP), round(LEVEL_MAX / LEVEL_STEP) + 1):
        level = round(step * LEVEL_STEP, 2)
        spill = search_spill(plan_name, level)
        if spill is None:
            continue
        worst = host_setting(plan_name, design(plan_name, spill, level)).worst
        if best is None or worst < best[0]:
            best = (worst, spill, level)
    if best is None:
        raise ValueError(f"no band table of plan {plan_name} meets the spill limits")
    return best[1], best[2]


def band_table(name):
    plan_name, spill, level = defaults.BAND_PULSES[name]
    return design(plan_name, spill, level)


def db(value):
    return 10 * np.log10(max(value, 1e-30))


def describe(plan_name, table):
    setting = host_setting(plan_name, table)
    share = shares(plan_name, table)
    return setting, share, spill_limit(plan_name, table, setting)


def main():
    print("class 0 band tables: weighted least energy with p(0) = 1, gap and outside each within release 2.0's "
          f"budget ({carrier_tables.BUDGET_SHARE:g} of the room at {carrier_tables.ENERGY_MARGIN:g} times class 0's "
          "energy at the allowances)")
    head = (f"{'table':12s}{'plan':>6s}{'K':>8s}" + "".join(f"{'E_0(' + name + ')':>9s}" for name in host.CARRIER_NAMES)
            + f"{'free':>8s}{'limit':>9s}{'gap':>9s}{'outside':>9s}{'s_1':>8s}{'largest':>9s}")
    print(head)
    print("-" * len(head))
    for name, (plan_name, spill, level) in defaults.BAND_PULSES.items():
        table = band_table(name)
        setting, share, limit = describe(plan_name, table)
        energy = region_energy(plan_name, table)
        print(f"{name:12s}{plan_name:>6s}{host.table_energy(table) / tables.SINE_AMPLITUDE ** 2:>8.3f}"
              + "".join(f"{setting.on_carrier[0][c]:>9.3f}" for c in host.CARRIER_NAMES)
              + f"{energy['free']:>8.3f}{db(limit):>7.1f}dB{db(share['gap']):>7.1f}dB{db(share['outside']):>7.1f}dB"
              f"{setting.share1:>8.4f}{setting.worst:>9.1f}")
    print("K and E_0 in units of tab(0)^2, E_0 at band weight 1; gap and outside are shares of the table's energy "
          "(band A's copy), limit is the largest share allowed; largest is the host's least largest load/G_c")
    return 0


if __name__ == "__main__":
    sys.exit(main())
