"""Release 2.1 host formula and the correction energy that it predicts per carrier."""

import dataclasses
import itertools
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model" / "design"))

import defaults  # noqa: E402
from fawnmodel import host, metrics, path, stimulus, tables  # noqa: E402

ONE = 65536
RATE = 122.88e6
SPACING = 15e3
USED = {5.0e6: 300, 10.0e6: 600, 15.0e6: 900}
GRID = np.arange(257) / 256
TIE = 1e-9
E_MAX = 16_769_025

# correction share against its prediction, the tolerance of Verification (Model tests)
SHARE_TOLERANCE = 0.10
NAMES = ("A0", "A1", "B0", "B1")

# class 0 and class 1 of the reference plans: table, centre in band A, centre in band B
CLASSES = {
    "4c30": (("band_4c30", 0.0, 0.0), ("5mhz", 7.5e6, -7.5e6)),
    "4c20": (("band_4c20", 0.0, 0.0), ("5mhz_4c20", 5.0e6, -5.0e6)),
}

# carriers of the reference plans: offset from the band centre, width, share of the band power, allowance
CARRIERS = {
    "4c30": {"A0": (-2.5e6, 15e6, 3 / 4, 0.035), "A1": (7.5e6, 5e6, 1 / 4, 0.08),
             "B0": (2.5e6, 15e6, 3 / 4, 0.035), "B1": (-7.5e6, 5e6, 1 / 4, 0.08)},
    "4c20": {"A0": (-2.5e6, 10e6, 2 / 3, 0.035), "A1": (5.0e6, 5e6, 1 / 3, 0.035),
             "B0": (2.5e6, 10e6, 2 / 3, 0.035), "B1": (-5.0e6, 5e6, 1 / 3, 0.035)},
}


def factor(name, weight):
    return weight ** 2 if name[0] == "A" else (1 - weight) ** 2


def ratios(allowance, power, on_carrier, weights, share1):
    return {name: ((1 - share1) * on_carrier[0][name] * factor(name, weights[0])
                   + share1 * on_carrier[1][name] * factor(name, weights[1])) / (allowance[name] ** 2 * power[name])
            for name in power if power[name] > 0}


def grid_search(allowance, power, on_carrier, limit=1.0):
    """(w_0, w_1, s_1, worst) by the interface document's rules: end points and
    crossings for every pair of weights on the grid, then the tie order."""
    target = {name: allowance[name] ** 2 * power[name] for name in power if power[name] > 0}
    names = sorted(target)
    bands = {name[0] for name in names}
    grid = np.array([1.0]) if bands == {"A"} else np.array([0.0]) if bands == {"B"} else GRID
    w0, w1 = np.meshgrid(grid, grid, indexing="ij")
    low = np.stack([on_carrier[0][n] * factor(n, w0) / target[n] for n in names], axis=-1)
    high = np.stack([on_carrier[1][n] * factor(n, w1) / target[n] for n in names], axis=-1)
    slope = high - low

    # candidate shares per pair of weights
    points = [np.zeros(w0.shape), np.full(w0.shape, limit)]
    for i, j in itertools.combinations(range(len(names)), 2):
        with np.errstate(divide="ignore", invalid="ignore"):
            cross = (low[..., i] - low[..., j]) / (slope[..., j] - slope[..., i])
        points.append(np.where((cross > 0) & (cross < limit), cross, np.nan))
    share = np.stack(points, axis=-1)
    value = np.max(low[..., None, :] + slope[..., None, :] * np.nan_to_num(share)[..., None], axis=-1)
    value = np.where(np.isnan(share), np.inf, value)

    # least ratio, smallest share, weights nearest 0.5, smaller w_0, smaller w_1
    tied = value <= value.min() * (1 + TIE)
    least_share = share[tied].min()
    keep = tied & (share <= least_share + 1e-12)
    rows, cols, _ = np.nonzero(keep)
    distance = np.abs(grid[rows] - 0.5) + np.abs(grid[cols] - 0.5)
    best = np.lexsort((grid[cols], grid[rows], distance))[0]
    weights = (float(grid[rows[best]]), float(grid[cols[best]]))
    worst = max(ratios(allowance, power, on_carrier, weights, least_share).values())
    return weights[0], weights[1], float(least_share), worst


def random_case(rng, names=NAMES):
    allowance = {name: rng.uniform(0.02, 0.09) for name in names}
    power = {name: rng.uniform(0.01, 0.1) for name in names}
    on_carrier = tuple({name: rng.uniform(0.05, 1.0) for name in names} for _ in range(2))
    return allowance, power, on_carrier


# ties

def test_minimax_ties_go_to_the_smallest_share():
    """A0 falls as 2 (1 - s_1) and A1 stays at 1, so every s_1 from 0.5 to 1 gives the least ratio 1."""
    allowance = {"A0": 1.0, "A1": 1.0}
    power = {"A0": 1.0, "A1": 1.0}
    on_carrier = ({"A0": 2.0, "A1": 1.0}, {"A0": 0.0, "A1": 1.0})
    s = host.minimax_setting(allowance, power, on_carrier)
    assert s.share1 == pytest.approx(0.5, abs=1e-12)
    assert s.worst == pytest.approx(1.0, rel=1e-12)
    assert s.share1_registers == (32768, 32768, 32768)


@pytest.mark.parametrize("table1, expected", [(1.0, (0.25, 0.5, 0.0)), (10.0, (0.25, 0.5, 0.0)),
                                              (0.1, (0.5, 0.25, 1.0))],
                         ids=["same-table", "class1-dearer", "class1-cheaper"])
def test_minimax_ties_go_to_the_weight_nearest_one_half(table1, expected):
    """G_B0 = 9 G_A0 and E_t(A0) = E_t(B0): the class in use balances the
    bands at w = 1/4 (a grid point), the least ratio is E / (16 G_A0), and the
    weight of the class left unused is free and goes to 0.5."""
    allowance = {"A0": 0.01, "B0": 0.03}
    power = {"A0": 1.0, "B0": 1.0}
    on_carrier = ({"A0": 1.0, "B0": 1.0}, {"A0": table1, "B0": table1})
    s = host.minimax_setting(allowance, power, on_carrier)
    assert (s.weight[0], s.weight[1], s.share1) == pytest.approx(expected, abs=1e-12)
    assert s.worst == pytest.approx(min(1.0, table1) / 16 / 1e-4, rel=1e-9)
    assert s.weight_registers == tuple(round(ONE * w) for w in expected[:2])
    assert grid_search(allowance, power, on_carrier) == pytest.approx(expected + (s.worst,), rel=1e-9, abs=1e-12)


# empty bands and absent carriers

ONE_BAND = ({"A0": 1.0, "A1": 1.0}, {"A0": 1.0, "A1": 1.0}, ({"A0": 2.0, "A1": 1.0}, {"A0": 0.5, "A1": 3.0}))


def in_band(band, values):
    return {band + name[1]: value for name, value in values.items()}


@pytest.mark.parametrize("band", ["A", "B"])
def test_minimax_band_without_carriers_gets_no_correction(band):
    """A0 runs 2 - 1.5 s_1 and A1 1 + 2 s_1, which cross at s_1 = 2/7."""
    allowance, power = in_band(band, ONE_BAND[0]), in_band(band, ONE_BAND[1])
    on_carrier = tuple(in_band(band, d) for d in ONE_BAND[2])
    s = host.minimax_setting(allowance, power, on_carrier)
    full = 1.0 if band == "A" else 0.0
    assert s.weight == (full, full)
    assert s.weight_registers == (round(ONE * full),) * 2
    assert s.share1 == pytest.approx(2 / 7, abs=1e-12)
    assert s.worst == pytest.approx(11 / 7, rel=1e-12)
    assert set(s.binding) == {f"{band}0", f"{band}1"}


def test_minimax_band_of_carriers_without_power_gets_no_correction():
    allowance, power, on_carrier = ONE_BAND
    allowance = dict(allowance, B0=0.035, B1=0.08)
    power = dict(power, B0=0.0, B1=0.0)
    on_carrier = tuple(dict(d, B0=5.0, B1=5.0) for d in on_carrier)
    s = host.minimax_setting(allowance, power, on_carrier)
    assert s.weight == (1.0, 1.0) and s.weight_registers == (ONE, ONE)
    assert s.share1 == pytest.approx(2 / 7, abs=1e-12)
    assert set(s.target) == {"A0", "A1"}


@pytest.mark.parametrize("absent", NAMES)
def test_minimax_carrier_without_power_is_absent(absent):
    rng = np.random.default_rng(5)
    allowance, power, on_carrier = random_case(rng)
    muted = host.minimax_setting(allowance, dict(power, **{absent: 0.0}), on_carrier)
    names = [name for name in NAMES if name != absent]
    left_out = host.minimax_setting({n: allowance[n] for n in names}, {n: power[n] for n in names},
                          tuple({n: d[n] for n in names} for d in on_carrier))
    assert set(muted.target) == set(names)
    for field in ("weight", "share1", "worst", "weight_registers", "share1_registers", "target", "ratio"):
        assert getattr(muted, field) == getattr(left_out, field), field
    assert (muted.weight[0], muted.weight[1], muted.share1) == pytest.approx(
        grid_search({n: allowance[n] for n in names}, {n: power[n] for n in names}, on_carrier)[:3], abs=1e-12)


def test_minimax_zero_allowance_with_power_is_rejected():
    rng = np.random.default_rng(6)
    allowance, power, on_carrier = random_case(rng)
    with pytest.raises(ValueError, match=r"A1.*zero.*allowance"):
        host.minimax_setting(dict(allowance, A1=0.0), power, on_carrier)
    plan = host.PLANS["4c30"]
    refused = dataclasses.replace(plan, carriers=tuple(dataclasses.replace(c, allowance=0.0) if c.name == "B0" else c
                                                       for c in plan.carriers))
    with pytest.raises(ValueError, match=r"B0.*zero.*allowance"):
        host.plan_setting(refused)

    # without power the carrier is absent, and its allowance does not matter
    quiet = host.minimax_setting(dict(allowance, A1=0.0), dict(power, A1=0.0), on_carrier)
    assert "A1" not in quiet.target


# unlike bands

def test_minimax_unlike_bands_take_the_best_grid_point():
    """A0 and B0 alone, G_B0 = 4 G_A0 and class 1 ten times dearer. The bands
    balance at w_0 = 1/3, between grid points 85 and 86. At 85 / 256 B0 binds,
    so the best adds a little class 1 placed mostly in band A, which lowers B0
    until A0 meets it, at the w_1 of the grid that lowers it most."""
    allowance = {"A0": 0.01, "B0": 0.02}
    power = {"A0": 1.0, "B0": 1.0}
    on_carrier = ({"A0": 1.0, "B0": 1.0}, {"A0": 10.0, "B0": 10.0})
    a0 = (85 / 256) ** 2 / 1e-4
    b0 = (171 / 256) ** 2 / 4e-4
    a1 = 10.0 * GRID ** 2 / 1e-4
    b1 = 10.0 * (1 - GRID) ** 2 / 4e-4
    meet = (b0 - a0) / (a1 - a0 - b1 + b0)
    value = np.where(b1 < b0, b0 + meet * (b1 - b0), b0)
    best = int(np.argmin(value))
    assert best == 244

    s = host.minimax_setting(allowance, power, on_carrier)
    assert s.weight == (85 / 256, GRID[best]) and s.weight_registers == (85 * 256, best * 256)
    assert s.share1 == pytest.approx(meet[best], rel=1e-9)
    assert s.worst == pytest.approx(value[best], rel=1e-12)
    assert s.ratio["A0"] == pytest.approx(s.ratio["B0"], rel=1e-12)
    assert s.worst < min(max(w ** 2 / 1e-4, (1 - w) ** 2 / 4e-4) for w in GRID)
    assert grid_search(allowance, power, on_carrier) == pytest.approx((85 / 256, GRID[best], meet[best], s.worst),
                                                                      rel=1e-9)


@pytest.mark.parametrize("seed", range(6))
def test_minimax_unlike_bands_match_a_search_of_the_grid(seed):
    rng = np.random.default_rng(100 + seed)
    allowance, power, on_carrier = random_case(rng)
    fractions = tuple(rng.dirichlet((8.0, 2.0, 1.0)))
    limit = fractions[0] + fractions[1]
    s = host.minimax_setting(allowance, power, on_carrier, class1_passes=(1, 2), pass_fractions=fractions)
    w0, w1, share1, worst = grid_search(allowance, power, on_carrier, limit)
    assert s.weight == (w0, w1)
    assert all(register % 256 == 0 for register in s.weight_registers)
    assert s.share1 == pytest.approx(share1, abs=1e-12)
    assert s.worst == pytest.approx(worst, rel=1e-12)


def test_minimax_mirrored_bands_match_a_search_of_the_grid():
    rng = np.random.default_rng(7)
    allowance, power, on_carrier = random_case(rng)
    for name in ("B0", "B1"):
        twin = "A" + name[1]
        allowance[name], power[name] = allowance[twin], power[twin]
        for d in on_carrier:
            d[name] = d[twin]
    s = host.minimax_setting(allowance, power, on_carrier)
    w0, w1, share1, worst = grid_search(allowance, power, on_carrier)
    assert s.weight == (w0, w1) == (0.5, 0.5)
    assert s.share1 == pytest.approx(share1, abs=1e-12) and s.worst == pytest.approx(worst, rel=1e-12)


# share for given weights

def test_minimax_share_is_the_best_of_a_dense_scan():
    rng = np.random.default_rng(8)
    kinds = set()
    for case in range(24):
        names = NAMES if case % 3 else ("A0", "A1")
        allowance, power, on_carrier = random_case(rng, names)
        fractions = tuple(rng.dirichlet((3.0, 1.0, 1.0)))
        s = host.minimax_setting(allowance, power, on_carrier, class1_passes=(1, 2), pass_fractions=fractions)
        limit = fractions[0] + fractions[1]
        assert s.share_limit == pytest.approx(limit, rel=1e-12)

        scan = np.linspace(0.0, limit, 200001)
        worst = np.max([((1 - scan) * on_carrier[0][n] * factor(n, s.weight[0])
                         + scan * on_carrier[1][n] * factor(n, s.weight[1])) / (allowance[n] ** 2 * power[n])
                        for n in names], axis=0)
        best = int(np.argmin(worst))
        assert s.worst <= worst[best] * (1 + 1e-12)
        assert worst[best] <= s.worst * (1 + 1e-4)
        assert abs(s.share1 - scan[best]) <= scan[1]
        assert s.worst == pytest.approx(max(ratios(allowance, power, on_carrier, s.weight, s.share1).values()),
                                        rel=1e-12)
        kinds.add("low" if s.share1 == 0 else "high" if s.share1 >= limit * (1 - 1e-12) else "crossing")
    assert kinds == {"low", "high", "crossing"}


# class 0 alone

@pytest.mark.parametrize("power", [{"A0": 3.0, "A1": 1.0, "B0": 3.0, "B1": 1.0},
                                   {"A0": 3.0, "A1": 1.0, "B0": 1.5, "B1": 0.5}], ids=["mirrored", "unlike"])
def test_minimax_class_zero_alone_meets_the_minimum(power):
    """Every allowance 3.5 % and E_0(c) proportional to P_c, so every ratio is
    equal at s_1 = 0 and w_0 = 0.5. Class 1 lands three times that on A1 and B1,
    whose mean ratio then rises with s_1 at any pair of weights."""
    allowance = dict.fromkeys(NAMES, 0.035)
    on_carrier = ({n: 0.7 * p for n, p in power.items()},
                  {n: (3.0 if n[1] == "1" else 0.2) * 0.7 * p for n, p in power.items()})
    s = host.minimax_setting(allowance, power, on_carrier)
    assert s.share1 == 0.0 and s.share1_registers == (0, 0, 0)
    assert s.weight == (0.5, 0.5) and s.weight_registers == (32768, 32768)
    assert max(s.ratio.values()) == pytest.approx(min(s.ratio.values()), rel=1e-12)


# release 1.0 plans

RELEASE1_WORDS = {"30": (0xC1800000, 0x3E800000), "20": (0xD6555555, 0x29AAAAAB)}


@pytest.mark.parametrize("plan", ["30", "20"])
def test_minimax_release1_plans_give_release1_registers(plan):
    expected = {"FREQ_A": RELEASE1_WORDS[plan][0], "FREQ_B": RELEASE1_WORDS[plan][1]}
    expected.update({f"OFFSET_{name}": 0 for name in NAMES})
    for n in (1, 2, 3):
        expected.update({f"PASS{n}_WEIGHT_A": 32768, f"PASS{n}_WEIGHT_A1": 32768, f"PASS{n}_SHARE1": 0})
    assert host.registers(host.PLANS[plan]) == expected
    assert host.table_name(host.PLANS[plan], 0) == host.table_name(host.PLANS[plan], 1)
    s = host.plan_setting(host.PLANS[plan])
    assert (s.share1, s.weight) == (0.0, (0.5, 0.5))


# shares per pass

@pytest.mark.parametrize("plan", ["4c30", "4c20"])
def test_minimax_pass_shares_at_the_plans(plan):
    s = host.plan_setting(host.PLANS[plan])
    values = host.registers(host.PLANS[plan])
    fractions = np.asarray(host.PLANS[plan].pass_fractions) / sum(host.PLANS[plan].pass_fractions)
    limit = fractions[0] + fractions[1]
    assert s.share_limit == pytest.approx(limit, rel=1e-12)
    assert 0 <= s.share1 <= limit
    share = min(int(np.floor(ONE * s.share1 / limit + 0.5)), ONE)
    assert [values[f"PASS{n}_SHARE1"] for n in (1, 2, 3)] == [share, share, 0]
    realised = sum(f * values[f"PASS{n}_SHARE1"] / ONE for n, f in enumerate(fractions, start=1))
    assert s.realised_share1 == pytest.approx(realised, rel=1e-12)
    assert abs(realised - s.share1) <= 0.5 / ONE * limit


@pytest.mark.parametrize("passes, fractions, expected", [
    ((1, 2), (0.5, 0.3, 0.2), (23406, 23406, 0)),
    ((1, 2, 3), None, (18725, 18725, 18725)),
    ((1, 2, 3), (0.5, 0.3, 0.2), (18725, 18725, 18725)),
    ((1, 3), (0.5, 0.3, 0.2), (26749, 0, 26749)),
], ids=["passes-1-2", "all-passes", "all-passes-measured", "passes-1-3"])
def test_minimax_pass_shares_by_hand(passes, fractions, expected):
    """s_1 = 2/7 (the crossing of ONE_BAND) written as round(65536 s_1 / S)."""
    s = host.minimax_setting(*ONE_BAND, class1_passes=passes, pass_fractions=fractions)
    assert s.share1 == pytest.approx(2 / 7, abs=1e-12)
    assert s.share1_registers == expected
    f = (1 / 3,) * 3 if fractions is None else fractions
    assert s.realised_share1 == pytest.approx(sum(fi * r / ONE for fi, r in zip(f, expected)), rel=1e-12)


def test_minimax_pass_share_is_capped():
    """Class 1 is cheaper on both carriers, so the best s_1 would be 1, above
    S = 0.8: s_1 stops at S and passes 1 and 2 write 1.0."""
    allowance, power, _ = ONE_BAND
    on_carrier = ({"A0": 2.0, "A1": 3.0}, {"A0": 1.0, "A1": 1.0})
    for fractions in ((0.5, 0.3, 0.2), (0.7, 0.1, 0.2), (0.6, 0.3, 0.1)):
        s = host.minimax_setting(allowance, power, on_carrier, class1_passes=(1, 2), pass_fractions=fractions)
        assert s.share1 == pytest.approx(fractions[0] + fractions[1], rel=1e-12)
        assert s.share1_registers == (ONE, ONE, 0)
        assert max(s.pass_share1) <= 1.0


def test_minimax_pass_shares_never_exceed_one():
    rng = np.random.default_rng(9)
    for _ in range(10):
        fractions = tuple(rng.dirichlet((2.0, 1.0, 1.0)))
        s = host.minimax_setting(*random_case(rng), class1_passes=(1, 2), pass_fractions=fractions)
        assert max(s.share1_registers) <= ONE and s.share1_registers[2] == 0


# k(t, c) against an FFT of the placed pulse

FFT_SIZE = 48 * 8192


def placed_spectrum(tab, centre_hz):
    """(frequency, |P(f)|^2) of p(h) = tab(|h|) / tab(0) moved to centre_hz,
    on 312.5 Hz bins, so that every edge of a used span falls on a bin."""
    h = np.arange(-100, 101)
    taps = np.asarray(tab, dtype=float)[np.abs(h)] / float(tab[0])
    spectrum = np.abs(np.fft.fft(taps * np.exp(2j * np.pi * centre_hz * h / RATE), FFT_SIZE)) ** 2
    freq = np.fft.fftfreq(FFT_SIZE, 1.0 / RATE)
    order = np.argsort(freq)
    return freq[order], spectrum[order]


def fft_energy(freq, spectrum, low, high):
    """Energy between low and high by the trapezoid rule, in units of the pulse's energy per tab(0)^2."""
    inside = (freq >= low - 1e-3) & (freq <= high + 1e-3)
    values = spectrum[inside]
    return (values.sum() - (values[0] + values[-1]) / 2) / FFT_SIZE


def fft_carrier_energy(tab, centre_hz, offset_hz, width_hz):
    freq, spectrum = placed_spectrum(tab, centre_hz)
    edge = (USED[width_hz] / 2 + 0.5) * SPACING
    dc = SPACING / 2
    return (fft_energy(freq, spectrum, offset_hz - edge, offset_hz - dc)
            + fft_energy(freq, spectrum, offset_hz + dc, offset_hz + edge))


def fft_class_energy(plan):
    """(E_0(c), E_1(c)) of a reference plan from the interface document's tables and centres."""
    result = []
    for table, centre_a, centre_b in CLASSES[plan]:
        tab = tables.load_pulse(table)
        result.append({name: fft_carrier_energy(tab, centre_a if name[0] == "A" else centre_b, offset, width)
                       for name, (offset, width, _, _) in CARRIERS[plan].items()})
    return tuple(result)


@pytest.mark.parametrize("table", ["default", "15mhz", "10mhz", "5mhz", "5mhz_4c20", "band_4c30", "band_4c20"])
def test_correction_energy_spectrum_matches_an_fft(table):
    tab = tables.load_pulse(table)
    total = (int(tab[0]) ** 2 + 2 * sum(int(v) ** 2 for v in tab[1:])) / float(tab[0]) ** 2
    assert host.spectrum_energy(tab, -RATE / 2, RATE / 2) == pytest.approx(total, rel=1e-12)
    freq, spectrum = placed_spectrum(tab, 0.0)
    rng = np.random.default_rng(10)
    for _ in range(20):
        low, high = np.sort(rng.integers(-64000, 64000, 2)) * 312.5
        assert host.spectrum_energy(tab, low, high) == pytest.approx(fft_energy(freq, spectrum, low, high),
                                                                     rel=1e-6, abs=1e-9 * total)


@pytest.mark.parametrize("plan", ["4c30", "4c20"])
def test_correction_energy_of_each_carrier_matches_an_fft(plan):
    expected = fft_class_energy(plan)
    measured = host.class_carrier_energy(host.PLANS[plan])
    for cls in (0, 1):
        tab = tables.load_pulse(CLASSES[plan][cls][0])
        for carrier in host.PLANS[plan].carriers:
            assert host.used_span_hz(carrier) == pytest.approx((-(USED[carrier.width_hz] / 2 + 0.5) * SPACING,
                                                                (USED[carrier.width_hz] / 2 + 0.5) * SPACING))
            one = host.carrier_spectrum_energy(host.PLANS[plan], tab, cls, carrier)
            assert one == pytest.approx(expected[cls][carrier.name], rel=1e-6, abs=1e-9)
            assert measured[cls][carrier.name] == pytest.approx(expected[cls][carrier.name], rel=1e-6, abs=1e-9)


@pytest.mark.parametrize("plan", ["4c30", "4c20"])
def test_correction_energy_off_the_used_subcarriers_is_not_charged(plan):
    energy = host.class_carrier_energy(host.PLANS[plan])
    for cls, (table, centre_a, centre_b) in enumerate(CLASSES[plan]):
        tab = tables.load_pulse(table)
        for band, centre in (("A", centre_a), ("B", centre_b)):
            freq, spectrum = placed_spectrum(tab, centre)
            used = 0.0
            for name in (band + "0", band + "1"):
                offset, width, _, _ = CARRIERS[plan][name]
                channel = fft_energy(freq, spectrum, offset - width / 2, offset + width / 2)
                guard = channel - fft_carrier_energy(tab, centre, offset, width)
                assert guard > 1e-4 * channel
                assert energy[cls][name] == pytest.approx(channel - guard, rel=1e-6, abs=1e-9)
                used += energy[cls][name]
            assert used < fft_energy(freq, spectrum, -RATE / 2, RATE / 2) - 1e-3

    # taking a carrier out leaves the others' energies as they were
    for gone in NAMES:
        reduced = dataclasses.replace(host.PLANS[plan], carriers=tuple(
            c for c in host.PLANS[plan].carriers if c.name != gone))
        left = host.class_carrier_energy(reduced)
        for cls in (0, 1):
            assert gone not in left[cls]
            assert left[cls] == {name: value for name, value in energy[cls].items() if name != gone}


@pytest.mark.parametrize("plan", ["4c30", "4c20"])
def test_minimax_plans_match_a_search_of_the_grid(plan):
    """The plan's registers from E_t(c) of an FFT, the powers and allowances of
    the specification and the plan's pass fractions."""
    on_carrier = fft_class_energy(plan)
    allowance = {name: value[3] for name, value in CARRIERS[plan].items()}
    power = {name: value[2] for name, value in CARRIERS[plan].items()}
    fractions = np.asarray(host.PLANS[plan].pass_fractions) / sum(host.PLANS[plan].pass_fractions)
    limit = fractions[0] + fractions[1]
    w0, w1, share1, worst = grid_search(allowance, power, on_carrier, limit)
    s = host.plan_setting(host.PLANS[plan])
    values = host.registers(host.PLANS[plan])
    assert s.weight == (w0, w1)
    assert (values["PASS1_WEIGHT_A"], values["PASS1_WEIGHT_A1"]) == (round(ONE * w0), round(ONE * w1))
    assert s.share1 == pytest.approx(share1, rel=1e-5, abs=1e-9)
    assert abs(values["PASS1_SHARE1"] - ONE * share1 / limit) <= 0.5 + 1e-3
    scale = 10 ** (host.PLANS[plan].level_dbfs / 10)
    assert s.worst * scale == pytest.approx(worst, rel=1e-5)
    for cls in (0, 1):
        for name in NAMES:
            assert s.energy[cls][name] == pytest.approx(factor(name, s.weight[cls]) * on_carrier[cls][name],
                                                        rel=1e-6, abs=1e-9)


# correction energy of a model run

RUN_SLOTS = 4


def bands_of(plan, num_samples, seed):
    """Both bands of a plan's stimulus as (i, q), a band without carriers as zeros."""
    return [(b.i, b.q) for b in stimulus.carrier_pair(num_samples, seed, host.stimulus_carriers(plan))]


def fft_plan_energy(plan, classes):
    """E_t(c) by FFT of a plan's carriers with the given tables and centres."""
    result = []
    for table, centre_a, centre_b in classes:
        tab = tables.load_pulse(table)
        result.append({c.name: fft_carrier_energy(tab, centre_a if c.band == 0 else centre_b,
                                                  c.centre_hz - plan.band_hz[c.band], c.width_hz)
                       for c in plan.carriers})
    return tuple(result)


# The reference plans and the formula's examples with band B empty and with B1 at zero
# power. With band B empty the composite crosses the thresholds only 4 to 8 times in
# four slots at -11 dBFS, so that example runs 2 dB higher, which leaves its registers
# as they are.
RUN_PLANS = {"4c30": (host.PLANS["4c30"], "4c30"), "4c20": (host.PLANS["4c20"], "4c20"),
             "4c30-band-b-empty": (dataclasses.replace(host.EXAMPLE_PLANS["4c30-band-b-empty"], level_dbfs=-9.0),
                                   "4c30"),
             "4c20-b1-muted": (host.EXAMPLE_PLANS["4c20-b1-muted"], "4c20")}


# With B1 at zero power release 2.1's minimax set w_1 = 4352, so class 1 put most of its
# energy on B1's empty channel and A1 took 26 to 39 % more of the correction than the
# formula predicted. The host now charges a switched-off carrier's slot while its band
# still carries the other carrier, which gives the reference's shares here.
RUN_NAMES = list(RUN_PLANS)


@pytest.mark.parametrize("seed", [1, 2])
@pytest.mark.parametrize("name", RUN_NAMES)
def test_correction_energy_follows_the_prediction(name, seed):
    """Each carrier's share of the correction energy at the pass 3 output
    against ((1 - s_1) k(0, c) + s_1 k(1, c)) normalised over the carriers,
    with s_1 the share of e that the run's grants gave class 1."""
    plan, base = RUN_PLANS[name]
    n = RUN_SLOTS * stimulus.SLOT_SAMPLES
    band_a, band_b = bands_of(plan, n, seed)
    config = host.path_config(plan, host.pass_thresholds(plan, defaults.PASS_THRESHOLD), defaults.PASS_WINDOW,
                              defaults.PASS_ENABLE, defaults.PASS_PREEMPT)
    table0, table1 = (tables.load_pulse(CLASSES[base][t][0]) for t in (0, 1))
    result = path.run_path(band_a, band_b, [(0, config)], (table0, table0), tables1=(table1, table1))
    carriers = host.stimulus_carriers(plan)
    figures = metrics.carrier_figures(metrics.as_complex(result.passes[2]), metrics.as_complex(result.x1), config,
                                      carriers, n)

    # each pass holds its register share of e within e_max / 2
    values = host.registers(plan)
    class1, total = 0.0, 0.0
    for p, info in enumerate(result.info, start=1):
        energy = np.asarray(info["energy"], dtype=float)
        classes = np.asarray(info["classes"])
        share = values[f"PASS{p}_SHARE1"]
        assert abs(energy[classes == 1].sum() - share / ONE * energy.sum()) <= E_MAX / 2
        if share == 0:
            assert not np.any(classes == 1)
        class1 += energy[classes == 1].sum()
        total += energy.sum()
    assert sum(len(info["classes"]) for info in result.info) >= 100
    realised = class1 / total

    weights = (values["PASS1_WEIGHT_A"] / ONE, values["PASS1_WEIGHT_A1"] / ONE)
    on_carrier = fft_plan_energy(plan, CLASSES[base])
    load = {c.name: (1 - realised) * on_carrier[0][c.name] * factor(c.name, weights[0])
            + realised * on_carrier[1][c.name] * factor(c.name, weights[1]) for c in carriers}
    errors = {c.name: figures[f"correction_share_{c.name}"] / (load[c.name] / sum(load.values())) - 1
              for c in carriers}
    assert max(abs(e) for e in errors.values()) <= SHARE_TOLERANCE, errors
