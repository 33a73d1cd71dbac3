"""Host formula over the operating range."""

import functools
import itertools
import math

import numpy as np
import pytest

from fawnmodel import host

PLAN_NAMES = ("30", "20", "4c30", "4c20")
FOUR_CARRIER_PLANS = ("4c30", "4c20")
LIMIT_DB = 0.30
GRID = np.arange(257) / 256
TIE = 1e-9
ONE = 65536
RESET_THRESHOLDS = (57700, 57750, 57800)

# a row of the interface's emission constants (m both and alone, u, F, rho both and alone)
EMISSION_TABLE = {
    ("4c20", "gap"): (8.80e-4, 2.06e-4, 5.46e-9, 0.148, 0.0724, 0.0301),
}


def power(dbfs):
    return 10 ** (dbfs / 10)


def linear(rise_db):
    return 10 ** (rise_db / 10) - 1


def band_carriers(name, band):
    return tuple(c.name for c in host.plan_by_name(name).carriers if c.name[0] == band)


def range_corners(name):
    """The corners of the specification's Operating range table for one plan."""
    corners = [(-11.0, -11.0, (), (0.0, 0.0)), (-21.0, -21.0, (), (0.0, 0.0)),
               (-11.0, -21.0, (), (0.0, 0.0)), (-21.0, -11.0, (), (0.0, 0.0))]
    for band in "AB":
        other = "B" if band == "A" else "A"
        corners += [(level, level, band_carriers(name, other), (0.0, 0.0)) for level in (-11.0, -21.0)]
    if name in FOUR_CARRIER_PLANS:
        corners += [(-11.0, -11.0, (c.name,), (0.0, 0.0)) for c in host.plan_by_name(name).carriers]
        for band in (0, 1):
            for step in (3.0, -3.0):
                ratio = (step, 0.0) if band == 0 else (0.0, step)
                corners += [(level, level, (), ratio) for level in (-11.0, -21.0)]
    return corners


CORNERS = [(name,) + corner for name in PLAN_NAMES for corner in range_corners(name)]


def corner_id(corner):
    name, level_a, level_b, off, ratio = corner
    text = f"{name}@{level_a:g}/{level_b:g}"
    text += "".join("-" + c for c in off)
    if ratio != (0.0, 0.0):
        text += f",{ratio[0]:+g}/{ratio[1]:+g}dB"
    return text


@functools.lru_cache(maxsize=None)
def point_setting(name, level_a=-11.0, level_b=-11.0, off=(), ratio=(0.0, 0.0)):
    point = host.operating_point(name, level_a, level_b, off=off, ratio_db=ratio)
    return point, host.plan_setting(point)


def formula_inputs(point):
    allowance = {c.name: c.allowance for c in point.carriers}
    powers = host.formula_powers(point)
    target = {c: allowance[c] ** 2 * p for c, p in powers.items() if p > 0}
    return allowance, powers, target


def limited_setting(point, limit_db):
    """The host formula with the rise limit forced to limit_db."""
    allowance, powers, _ = formula_inputs(point)
    setting = host.plan_setting(point)
    return host.minimax_setting(allowance, powers, host.class_carrier_energy(point),
                                class1_passes=point.class1_passes, pass_fractions=setting.pass_fractions,
                                emission=host.emission_prediction(point, limit_db=limit_db),
                                coherence=host.band_coherence(point))


def band_factor(carrier, weight):
    return weight ** 2 if carrier[0] == "A" else (1 - weight) ** 2


def best_candidate(grid, share, value):
    """Least value, then the smallest s_1, then weights nearest 0.5, smaller w_0, smaller w_1."""
    value = np.where(np.isnan(share), np.inf, value)
    tied = value <= value.min() * (1 + TIE)
    least_share = share[tied].min()
    rows, cols, _ = np.nonzero(tied & (share <= least_share + 1e-12))
    pairs = sorted(set(zip(rows, cols)), key=lambda rc: (abs(grid[rc[0]] - 0.5) + abs(grid[rc[1]] - 0.5),
                                                         grid[rc[0]], grid[rc[1]]))
    row, col = pairs[0]
    return (float(grid[row]), float(grid[col])), float(least_share), float(value.min())


def documented_search(point, limit_db=None):
    """The constrained minimax as the interface states it, over every pair of the grid:
    (weights, s_1, feasible, least value)."""
    _, _, target = formula_inputs(point)
    energy = host.class_carrier_energy(point)
    coherence = dict(zip("AB", host.band_coherence(point)))
    emission = host.emission_prediction(point, limit_db=limit_db)
    fractions = host.plan_setting(point).pass_fractions
    share_limit = sum(fractions[n - 1] for n in point.class1_passes)
    limit = linear(LIMIT_DB if limit_db is None else limit_db)

    # a band without a carrier takes no weight
    names = sorted(target)
    bands = {c[0] for c in names}
    grid = np.array([1.0]) if bands == {"A"} else np.array([0.0]) if bands == {"B"} else GRID
    w0, w1 = np.meshgrid(grid, grid, indexing="ij")
    low = np.stack([coherence[c[0]] * energy[0][c] * band_factor(c, w0) / target[c] for c in names], axis=-1)
    high = np.stack([coherence[c[0]] * energy[1][c] * band_factor(c, w1) / target[c] for c in names], axis=-1)

    # each region's rise at s_1 = 0 hangs on w_0 alone and at s_1 = 1 on w_1 alone
    start = {r: np.array([linear(host.predicted_rise_db(emission, (w, 0.5), 0.0)[r]) for w in grid])[:, None]
             * np.ones(w0.shape) for r in host.REGIONS}
    end = {r: np.array([linear(host.predicted_rise_db(emission, (0.5, w), 1.0)[r]) for w in grid])[None, :]
           * np.ones(w0.shape) for r in host.REGIONS}

    # what each region leaves of [0, S]
    lower = np.zeros(w0.shape)
    upper = np.full(w0.shape, share_limit)
    for region in start:
        a, b = start[region], end[region]
        with np.errstate(divide="ignore", invalid="ignore"):
            bound = (limit - a) / (b - a)
        upper = np.where(b > a, np.minimum(upper, bound), upper)
        lower = np.where(b < a, np.maximum(lower, bound), lower)
        upper = np.where((b == a) & (a > limit), -1.0, upper)
    feasible = lower <= upper

    if feasible.any():
        slope = high - low
        shares = [lower, upper]
        for i, j in itertools.combinations(range(len(names)), 2):
            with np.errstate(divide="ignore", invalid="ignore"):
                cross = (low[..., i] - low[..., j]) / (slope[..., j] - slope[..., i])
            shares.append(np.where((cross > lower) & (cross < upper), cross, np.nan))
        share = np.where(feasible[..., None], np.stack(shares, axis=-1), np.nan)
        value = np.max(low[..., None, :] + slope[..., None, :] * np.nan_to_num(share)[..., None], axis=-1)
    else:
        # least predicted rise, taken as the larger of the two regions
        a = np.stack([start[r] for r in host.REGIONS], axis=-1)
        slope = np.stack([end[r] for r in host.REGIONS], axis=-1) - a
        with np.errstate(divide="ignore", invalid="ignore"):
            cross = (a[..., 0] - a[..., 1]) / (slope[..., 1] - slope[..., 0])
        share = np.stack([np.zeros(w0.shape), np.full(w0.shape, share_limit),
                          np.where((cross > 0) & (cross < share_limit), cross, np.nan)], axis=-1)
        value = np.max(a[..., None, :] + slope[..., None, :] * np.nan_to_num(share)[..., None], axis=-1)

    weights, share1, least = best_candidate(grid, share, value)
    return weights, share1, bool(feasible.any()), least


def realised_setting(point, setting):
    """Weights and s_1 as the written registers give them."""
    values = host.registers(point)
    weights = (values["PASS1_WEIGHT_A"] / ONE, values["PASS1_WEIGHT_A1"] / ONE)
    share1 = sum(f * values[f"PASS{n}_SHARE1"] / ONE for n, f in zip((1, 2, 3), setting.pass_fractions))
    return weights, share1


def class_registers(values):
    return {k: v for k, v in values.items() if "WEIGHT" in k or "SHARE1" in k or k.startswith("OFFSET")}


# reference configurations

REFERENCE_SETTINGS = {
    "4c30": {"share1": 0.133873, "shares": (8822, 8822, 0), "worst": 12766.4, "rise": 0.118,
             "fractions": (0.9469, 0.0476, 0.0055), "limit": 0.9945},
    "4c20": {"share1": 0.0, "shares": (0, 0, 0), "worst": 8944.4, "rise": 0.176,
             "fractions": (0.9206, 0.0649, 0.0145), "limit": 0.9855},
}


@pytest.mark.parametrize("name", FOUR_CARRIER_PLANS)
def test_reference_four_carrier_settings(name):
    """Interface, Worked examples: the reference points of 4c30 and 4c20 keep release 2.1's setting."""
    doc = REFERENCE_SETTINGS[name]
    for point in (host.plan_by_name(name), host.operating_point(name)):
        setting = host.plan_setting(point)
        assert setting.weight == (0.5, 0.5)
        assert setting.weight_registers == (32768, 32768)
        assert round(setting.share1, 6) == doc["share1"]
        assert setting.share1_registers == doc["shares"]
        assert round(setting.worst, 1) == doc["worst"]
        assert tuple(round(f, 4) for f in setting.pass_fractions) == doc["fractions"]
        assert round(setting.share_limit, 4) == doc["limit"]
        assert not setting.outside_prediction


@pytest.mark.parametrize("name", ["30", "20"])
def test_reference_two_carrier_plans_keep_release1_registers(name):
    """Interface, Host formula: a plan of two carriers writes s_1 = 0 and weights of 32768, release 1.0's registers."""
    expected = {f"OFFSET_{c}": 0 for c in ("A0", "A1", "B0", "B1")}
    for n in (1, 2, 3):
        expected.update({f"PASS{n}_WEIGHT_A": 32768, f"PASS{n}_WEIGHT_A1": 32768, f"PASS{n}_SHARE1": 0})
    values = host.registers(host.plan_by_name(name))
    assert class_registers(values) == expected
    assert not any(k.endswith("THRESHOLD") for k in values)

    # the operating point adds the reset thresholds and g = 0, nothing else
    values = host.registers(host.operating_point(name))
    assert class_registers(values) == expected
    assert tuple(values[f"PASS{n}_THRESHOLD"] for n in (1, 2, 3)) == RESET_THRESHOLDS
    assert values["COMPOSITE_GAIN"] == 0
    setting = host.plan_setting(host.operating_point(name))
    assert (setting.weight, setting.share1) == ((0.5, 0.5), 0.0)


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_reference_rises_inside_the_limit(name):
    """Interface, Host formula over the range: the reference points lie inside +0.30 dB (4c30 +0.118, 4c20 +0.176)."""
    assert host.RISE_LIMIT_DB == LIMIT_DB
    for point in (host.plan_by_name(name), host.operating_point(name)):
        setting = host.plan_setting(point)
        assert setting.rise_limit_db == LIMIT_DB
        assert set(setting.rise_db) == {"gap", "outer"}
        assert max(setting.rise_db.values()) <= LIMIT_DB
        assert not setting.outside_prediction
        if name in REFERENCE_SETTINGS:
            assert round(setting.rise_db["gap"], 3) == REFERENCE_SETTINGS[name]["rise"]


# carrier off and empty band

@pytest.mark.parametrize("name", FOUR_CARRIER_PLANS)
@pytest.mark.parametrize("levels", [(-11.0, -11.0), (-21.0, -21.0), (-11.0, -21.0)], ids=lambda v: f"{v[0]:g}/{v[1]:g}")
def test_carrier_off_keeps_its_target(name, levels):
    """Interface, Host formula over the range: a carrier off keeps G_c = a_c**2 P_c at its band's level."""
    full = host.operating_point(name, *levels)
    reference = host.formula_powers(full)
    for carrier in host.plan_by_name(name).carriers:
        point = host.operating_point(name, *levels, off=(carrier.name,))
        assert host.carrier_powers(point)[carrier.name] == 0
        assert host.formula_powers(point) == pytest.approx(reference, rel=1e-12)
        _, _, target = formula_inputs(point)
        assert host.plan_setting(point).target == pytest.approx(target, rel=1e-12)
        assert set(target) == {"A0", "A1", "B0", "B1"}


@pytest.mark.parametrize("name", FOUR_CARRIER_PLANS)
@pytest.mark.parametrize("off", ["A0", "A1", "B0", "B1"])
@pytest.mark.parametrize("level", [-11.0, -21.0])
def test_carrier_off_takes_the_reference_setting(name, off, level):
    """Interface, Host formula over the range: a single carrier off gets its plan's reference shares and weights."""
    reference = host.registers(host.operating_point(name))
    _, setting = point_setting(name, level, level, (off,))
    point = host.operating_point(name, level, level, off=(off,))
    values = host.registers(point)
    assert set(values) == set(reference)
    changed = {k for k in values if values[k] != reference[k]}
    assert changed <= {"PASS1_THRESHOLD", "PASS2_THRESHOLD", "PASS3_THRESHOLD", "COMPOSITE_GAIN"}
    if level == -11.0:
        assert {"PASS1_THRESHOLD", "PASS2_THRESHOLD", "PASS3_THRESHOLD"} <= changed
    assert setting.weight == (0.5, 0.5)
    assert round(setting.share1, 6) == REFERENCE_SETTINGS[name]["share1"]


def test_release21_formula_with_b1_absent():
    """Interface, Worked examples: with B1 taken as absent the formula writes 60416, 4352 and 65529."""
    point = host.operating_point("4c20", off=("B1",))
    allowance = {c.name: c.allowance for c in point.carriers}
    setting = host.minimax_setting(allowance, host.carrier_powers(point), host.class_carrier_energy(point),
                                   class1_passes=point.class1_passes,
                                   pass_fractions=host.plan_setting(point).pass_fractions)
    assert setting.weight_registers == (60416, 4352)
    assert setting.share1_registers[:2] == (65529, 65529)

    # the host itself charges the slot
    assert host.plan_setting(point).weight_registers == (32768, 32768)
    assert host.plan_setting(point).share1_registers == (0, 0, 0)


@pytest.mark.parametrize("name", PLAN_NAMES)
@pytest.mark.parametrize("empty", ["A", "B"])
@pytest.mark.parametrize("level", [-11.0, -16.0, -21.0])
def test_empty_band_gets_no_correction(name, empty, level):
    """Interface, Host formula and Host formula over the range: an empty band's weight goes to the other band."""
    off = band_carriers(name, empty)
    point, setting = point_setting(name, level, level, off)
    weight = 0.0 if empty == "A" else 1.0
    assert setting.weight == (weight, weight)
    assert setting.weight_registers == (round(ONE * weight),) * 2
    values = host.registers(point)
    for n in (1, 2, 3):
        assert values[f"PASS{n}_WEIGHT_A"] == values[f"PASS{n}_WEIGHT_A1"] == round(ONE * weight)
    powers = host.formula_powers(point)
    assert all(powers[c] == 0 for c in off)
    assert set(setting.target) == {c for c in powers if c[0] != empty}
    assert max(setting.rise_db.values()) <= LIMIT_DB


@pytest.mark.parametrize("empty", ["A", "B"])
def test_empty_band_worked_example_4c30(empty):
    """Interface, Worked examples: 4c30 with a band empty has ratios 58958.7 and 17201.9 at s_1 = 0, then 0.133873."""
    point, setting = point_setting("4c30", -11.0, -11.0, band_carriers("4c30", empty))
    energy = host.class_carrier_energy(point)
    kept = "B" if empty == "A" else "A"
    at_zero = [round(energy[0][kept + n] / setting.target[kept + n], 1) for n in "01"]
    assert at_zero == [58958.7, 17201.9]
    assert round(setting.share1, 6) == 0.133873
    assert setting.share1_registers == (8822, 8822, 0)
    assert setting.weight_registers == ((0, 0) if empty == "A" else (ONE, ONE))


# coherence factor

@pytest.mark.parametrize("name", PLAN_NAMES)
@pytest.mark.parametrize("levels", [(-11.0, -21.0), (-21.0, -11.0), (-11.0, -16.0), (-21.0, -16.0), (-13.5, -18.5)],
                         ids=lambda v: f"{v[0]:g}/{v[1]:g}")
def test_coherence_at_unequal_levels(name, levels):
    """Interface, Host formula over the range: c_b = (P_b / sqrt(P_A P_B)) ** 0.089 with the bands apart."""
    assert host.COHERENCE == 0.089
    power_a, power_b = power(levels[0]), power(levels[1])
    expected = tuple((p / math.sqrt(power_a * power_b)) ** 0.089 for p in (power_a, power_b))
    point = host.operating_point(name, *levels)
    assert host.band_coherence(point) == pytest.approx(expected, rel=1e-12)
    assert host.plan_setting(point).coherence == pytest.approx(expected, rel=1e-12)
    if abs(levels[0] - levels[1]) == 10.0:
        louder = 0 if levels[0] > levels[1] else 1
        assert round(host.band_coherence(point)[louder], 4) == 1.1079
        assert round(host.band_coherence(point)[1 - louder], 4) == 0.9026


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_coherence_is_one_at_one_level(name):
    """Interface, Host formula over the range: c_b is 1.0 with the bands at one level, whatever the carriers do."""
    ratios = [(0.0, 0.0)]
    offs = [()]
    if name in FOUR_CARRIER_PLANS:
        ratios += [(3.0, 0.0), (0.0, -3.0), (3.0, -3.0)]
        offs += [(c.name,) for c in host.plan_by_name(name).carriers]
    for level in (-11.0, -16.0, -21.0):
        for ratio in ratios:
            assert host.band_coherence(host.operating_point(name, level, level, ratio_db=ratio)) == (1.0, 1.0)

        # a carrier off at one configured level, though the band powers then differ
        for off in offs:
            point = host.operating_point(name, level, level, off=off)
            assert host.band_coherence(point) == (1.0, 1.0)
            assert host.plan_setting(point).coherence == (1.0, 1.0)


@pytest.mark.parametrize("name", PLAN_NAMES)
@pytest.mark.parametrize("levels", [(-11.0, -11.0), (-11.0, -21.0), (-21.0, -11.0)], ids=lambda v: f"{v[0]:g}/{v[1]:g}")
@pytest.mark.parametrize("empty", ["A", "B"])
def test_coherence_without_effect_with_a_band_empty(name, levels, empty):
    """Interface, Host formula over the range: with a band empty the factor has no effect."""
    point, setting = point_setting(name, *levels, band_carriers(name, empty))
    assert host.band_coherence(point) == (1.0, 1.0)
    allowance, powers, _ = formula_inputs(point)
    plain = host.minimax_setting(allowance, powers, host.class_carrier_energy(point),
                                 class1_passes=point.class1_passes, pass_fractions=setting.pass_fractions,
                                 emission=host.emission_prediction(point), coherence=(1.0, 1.0))
    assert (plain.weight, plain.share1) == (setting.weight, setting.share1)


def test_coherence_moves_only_unequal_corners():
    """Interface, Host formula over the range: only the corners with unequal band levels see c_b other than 1.0."""
    moved = []
    for corner in CORNERS:
        point, setting = point_setting(*corner)
        coherence = host.band_coherence(point)
        assert setting.coherence == coherence
        if coherence == (1.0, 1.0):
            continue
        moved.append(corner_id(corner))
        name, level_a, level_b, off, ratio = corner
        assert level_a != level_b and not off

        # each ratio carries its band's factor
        energy = host.class_carrier_energy(point)
        factor = dict(zip("AB", coherence))
        s, (w0, w1) = setting.share1, setting.weight
        for c, g in setting.target.items():
            load = (1 - s) * energy[0][c] * band_factor(c, w0) + s * energy[1][c] * band_factor(c, w1)
            assert setting.ratio[c] == pytest.approx(factor[c[0]] * load / g, rel=1e-9)

        # and the setting differs from the one without it
        allowance, powers, _ = formula_inputs(point)
        plain = host.minimax_setting(allowance, powers, energy, class1_passes=point.class1_passes,
                                     pass_fractions=setting.pass_fractions, emission=host.emission_prediction(point),
                                     coherence=(1.0, 1.0))
        assert (plain.weight, plain.share1) != (setting.weight, setting.share1)
    assert sorted(moved) == sorted(f"{name}@{a}/{b}" for name in PLAN_NAMES for a, b in (("-11", "-21"), ("-21", "-11")))


# gap and outer constraint

@pytest.mark.parametrize("name", PLAN_NAMES)
def test_rise_is_linear_in_share(name):
    """Interface, Host formula over the range: each rise is 10 log10(1 + x), x a line in s_1 and h_t(w) quadratic."""
    for point in (host.operating_point(name), host.operating_point(name, -11.0, -21.0)):
        emission = host.emission_prediction(point)
        for weights in ((0.5, 0.5), (0.25, 0.875), (1.0, 0.0)):
            rise = {s: host.predicted_rise_db(emission, weights, s) for s in (0.0, 0.3, 1.0)}
            for region in host.REGIONS:
                expected = 0.7 * linear(rise[0.0][region]) + 0.3 * linear(rise[1.0][region])
                assert linear(rise[0.3][region]) == pytest.approx(expected, rel=1e-9)

        # a quadratic in w_0 through three weights gives every other
        for region in host.REGIONS:
            samples = [(w, linear(host.predicted_rise_db(emission, (w, 0.5), 0.0)[region]))
                       for w in (0.0, 0.2, 0.5, 0.7, 1.0)]
            fit = np.polyfit([w for w, _ in samples[::2]], [x for _, x in samples[::2]], 2)
            for w, x in samples[1::2]:
                assert np.polyval(fit, w) == pytest.approx(x, rel=1e-9)


def range_points(name):
    points = [(a, b, (), (0.0, 0.0)) for a in (-11.0, -16.0, -21.0) for b in (-11.0, -16.0, -21.0)]
    for level in (-11.0, -16.0, -21.0):
        points += [(level, level, band_carriers(name, band), (0.0, 0.0)) for band in "AB"]
        if name in FOUR_CARRIER_PLANS:
            points += [(level, level, (c.name,), (0.0, 0.0)) for c in host.plan_by_name(name).carriers]
            points += [(level, level, (), ratio) for ratio in ((3.0, -3.0), (-3.0, 3.0), (1.5, 0.0))]
    return points


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_every_written_setting_inside_the_limit(name):
    """Interface, Host formula over the range: every setting the host takes predicts at most +0.30 dB."""
    for corner in set(range_points(name)) | {c[1:] for c in CORNERS if c[0] == name}:
        point, setting = point_setting(name, *corner)
        emission = host.emission_prediction(point)
        assert not setting.outside_prediction, corner
        assert setting.rise_db == pytest.approx(host.predicted_rise_db(emission, setting.weight, setting.share1),
                                                rel=1e-12)
        assert max(setting.rise_db.values()) <= LIMIT_DB, corner


REGISTER_ROUNDING = ("the constraint holds s_1 itself, and at 4c20 -16/-16 dBFS with carrier 1 of band A at -3 dB "
                     "and of band B at +3 dB, PASSn_SHARE1 = round(65536 s_1 / S) realises a share that predicts "
                     "+0.3000004 dB")


@pytest.mark.parametrize("name", [pytest.param(n, marks=pytest.mark.xfail(strict=True, reason=REGISTER_ROUNDING))
                                  if n == "4c20" else n for n in PLAN_NAMES])
def test_written_registers_inside_the_limit(name):
    """Interface, Host formula over the range: the registers as written also predict at most +0.30 dB."""
    for corner in set(range_points(name)) | {c[1:] for c in CORNERS if c[0] == name}:
        point, setting = point_setting(name, *corner)
        weights, share1 = realised_setting(point, setting)
        rise = host.predicted_rise_db(host.emission_prediction(point), weights, share1)
        assert max(rise.values()) <= LIMIT_DB, corner


# both bands near -17.02 dBFS, where g steps from 0 to 1
GAIN_STEP_POINTS = [(-16.5, -16.5), (-17.0, -17.0), (-16.5, -17.5), (-17.5, -16.5)]
GAIN_STEP_MISS = ("4c20 at g = 0 just above the gain step predicts +0.302 to +0.326 dB (-17/-17 dBFS the most) "
                  "with the reference setting, so the host marks it outside its prediction; the 56 corners miss it")


@pytest.mark.parametrize("name", [pytest.param(n, marks=pytest.mark.xfail(strict=True, reason=GAIN_STEP_MISS))
                                  if n == "4c20" else n for n in PLAN_NAMES])
def test_range_between_the_corners_inside_the_limit(name):
    """Specification, Operating range and Interface, Host formula over the range: no band level is outside."""
    for levels in GAIN_STEP_POINTS:
        point, setting = point_setting(name, *levels)
        assert host.composite_gain(point) == 0
        assert not setting.outside_prediction, levels
        assert max(setting.rise_db.values()) <= LIMIT_DB, levels


@pytest.mark.parametrize("corner", CORNERS, ids=[corner_id(c) for c in CORNERS])
def test_host_setting_is_the_constrained_minimax(corner):
    """Interface, Host formula and Host formula over the range: the host's setting is the documented minimax."""
    point, setting = point_setting(*corner)
    weights, share1, feasible, least = documented_search(point)
    assert feasible
    assert setting.weight == weights
    assert setting.share1 == pytest.approx(share1, rel=1e-9, abs=1e-12)
    assert setting.worst == pytest.approx(least, rel=1e-9)


# lowered limits that some setting still meets
FEASIBLE_LIMITS = [
    ("4c30", -11.0, -11.0, (), (0.0, 0.0), 0.118),
    ("4c30", -11.0, -11.0, (), (0.0, 0.0), 0.10),
    ("4c30", -11.0, -11.0, (), (3.0, 0.0), 0.12),
    ("4c20", -11.0, -21.0, (), (0.0, 0.0), 0.11),
    ("4c20", -11.0, -11.0, (), (3.0, 0.0), 0.18),
    ("4c20", -11.0, -11.0, (), (0.0, 3.0), 0.19),
    ("30", -11.0, -21.0, (), (0.0, 0.0), 0.065),
    ("20", -21.0, -11.0, (), (0.0, 0.0), 0.088),
]


@pytest.mark.parametrize("case", FEASIBLE_LIMITS, ids=[f"{corner_id(c[:5])}<{c[5]:g}dB" for c in FEASIBLE_LIMITS])
def test_lowered_limit_takes_a_setting_inside(case):
    """Interface, Host formula over the range: with a lower limit the minimax keeps to it while a setting fits."""
    *corner, limit_db = case
    point, reference = point_setting(*corner)
    assert max(reference.rise_db.values()) > limit_db
    setting = limited_setting(point, limit_db)
    assert not setting.outside_prediction
    assert setting.rise_limit_db == limit_db
    assert max(setting.rise_db.values()) <= limit_db * (1 + 1e-9)
    assert setting.worst >= reference.worst

    weights, share1, feasible, least = documented_search(point, limit_db)
    assert feasible
    assert setting.weight == weights
    assert setting.share1 == pytest.approx(share1, rel=1e-9, abs=1e-12)
    assert setting.worst == pytest.approx(least, rel=1e-9)


# limits under the least rise, 0 dB being under every rounding-only rise
INFEASIBLE_LIMITS = [(name,) + corner + (0.0,) for name in PLAN_NAMES
                     for corner in ((-11.0, -11.0, (), (0.0, 0.0)), (-11.0, -21.0, (), (0.0, 0.0)))]
INFEASIBLE_LIMITS += [("4c20", -11.0, -11.0, ("B1",), (0.0, 0.0), 0.0), ("4c30", -21.0, -21.0, (), (3.0, 0.0), 0.0),
                      ("4c20", -11.0, -11.0, ("B0", "B1"), (0.0, 0.0), 0.0),
                      ("4c20", -11.0, -11.0, (), (0.0, 0.0), 0.17), ("4c30", -11.0, -11.0, (), (0.0, 0.0), 0.09)]


@pytest.mark.parametrize("case", INFEASIBLE_LIMITS, ids=[f"{corner_id(c[:5])}<{c[5]:g}dB" for c in INFEASIBLE_LIMITS])
def test_infeasible_limit_takes_the_least_rise(case):
    """Interface, Host formula over the range: with no setting inside, the least rise, marked outside its prediction."""
    *corner, limit_db = case
    point, reference = point_setting(*corner)
    assert not reference.outside_prediction
    setting = limited_setting(point, limit_db)
    assert setting.outside_prediction
    assert max(setting.rise_db.values()) > limit_db

    weights, share1, feasible, least = documented_search(point, limit_db)
    assert not feasible
    assert setting.weight == weights
    assert setting.share1 == pytest.approx(share1, rel=1e-9, abs=1e-12)
    assert linear(max(setting.rise_db.values())) == pytest.approx(least, rel=1e-9)

    # no setting of the grid predicts less, a band without a carrier keeping its weight
    emission = host.emission_prediction(point, limit_db=limit_db)
    bands = {c[0] for c in setting.target}
    grid = [1.0] if bands == {"A"} else [0.0] if bands == {"B"} else GRID[::16]
    for w0, w1 in itertools.product(grid, grid):
        for s in (0.0, 0.5 * setting.share_limit, setting.share_limit):
            rise = max(host.predicted_rise_db(emission, (w0, w1), s).values())
            assert rise >= max(setting.rise_db.values()) * (1 - 1e-9)


@pytest.mark.parametrize("name, levels", [("30", (-11.0, -21.0)), ("20", (-21.0, -11.0)), ("4c20", (-11.0, -11.0)),
                                          ("4c30", (-11.0, -11.0))],
                         ids=["30@-11/-21", "20@-21/-11", "4c20@-11/-11", "4c30@-11/-11"])
def test_infeasible_ties_take_smallest_share_then_half(name, levels):
    """Interface, Host formula: ties go to the smallest s_1, then to the weights nearest 0.5."""
    point, reference = point_setting(name, *levels)
    setting = limited_setting(point, 0.0)
    assert setting.outside_prediction
    assert (setting.weight, setting.share1) == ((0.5, 0.5), 0.0)
    assert setting.share1_registers == (0, 0, 0)
    assert setting.weight_registers == (32768, 32768)

    # at s_1 = 0 every w_1 ties, and at the plans of two carriers every s_1 ties at w_0 = w_1
    emission = host.emission_prediction(point)
    rises = [host.predicted_rise_db(emission, (0.5, w), 0.0) for w in (0.0, 0.5, 1.0)]
    assert all(r == pytest.approx(rises[0], rel=1e-12) for r in rises)
    if name in ("30", "20"):
        rises = [host.predicted_rise_db(emission, (0.5, 0.5), s) for s in (0.0, 0.5, 1.0)]
        assert all(r == pytest.approx(rises[0], rel=1e-9) for r in rises)
        assert reference.share1 > 0


# worked example and the corners

def documented_terms(name, region, point, balance):
    """M, N and U of the interface's table of terms at g = 0."""
    m_both, m_alone, u, floor, rho_both, rho_alone = EMISSION_TABLE[(name, region)]
    total = sum(host.band_powers(point))
    bands = sum(1 for p in host.band_powers(point) if p > 0)
    measure = (m_alone + balance * (m_both - m_alone)) * total
    rounding = (rho_alone + balance * (rho_both - rho_alone)) / ONE ** 2
    uncorrected = u * total + bands * floor / ONE ** 2
    return measure, rounding, uncorrected


def test_worked_example_b1_off():
    """Interface, Host formula over the range: 4c20 with B1 off predicts +0.163 dB of gap rise."""
    point, setting = point_setting("4c20", -11.0, -11.0, ("B1",))
    values = host.registers(point)
    assert host.composite_gain(point) == 0
    assert tuple(values[f"PASS{n}_THRESHOLD"] for n in (1, 2, 3)) == (52718, 52764, 52810)
    assert round(host.formula_powers(point)["B1"], 6) == 0.026478
    assert (setting.weight, setting.share1) == ((0.5, 0.5), 0.0)
    assert round(setting.rise_db["gap"], 3) == 0.163
    assert not setting.outside_prediction

    # the document's own arithmetic
    power_a, power_b = host.band_powers(point)
    balance = 2 * min(power_a, power_b) / (power_a + power_b)
    assert round(balance, 6) == 0.8
    measure, rounding, uncorrected = documented_terms("4c20", "gap", point, balance)
    assert round(sum(host.band_powers(point)), 6) == 0.132388
    assert f"{measure:.3e}" == "9.866e-05"
    assert f"{rounding:.3e}" == "1.489e-11"
    assert f"{uncorrected:.3e}" == "7.918e-10"
    assert f"{measure * 1.564e-7:.3e}" == "1.543e-11"
    assert round(10 * math.log10(1 + (measure * 1.564e-7 + rounding) / uncorrected), 3) == 0.163

    # h_0(0.5) from the host's rise
    spill = (linear(setting.rise_db["gap"]) * uncorrected - rounding) / measure
    assert f"{spill:.3e}" == "1.564e-07"


def test_worked_example_band_b_empty():
    """Interface, Host formula over the range: 4c20 with band B empty predicts +0.106 dB, h_0(1) = 2.767e-7."""
    point, setting = point_setting("4c20", -11.0, -11.0, ("B0", "B1"))
    assert host.composite_gain(point) == 0
    assert setting.weight == (1.0, 1.0)
    assert setting.share1 == 0.0
    assert round(setting.rise_db["gap"], 3) == 0.106
    assert not setting.outside_prediction

    measure, rounding, uncorrected = documented_terms("4c20", "gap", point, 0.0)
    assert round(10 * math.log10(1 + (measure * 2.767e-7 + rounding) / uncorrected), 3) == 0.106
    spill = (linear(setting.rise_db["gap"]) * uncorrected - rounding) / measure
    assert f"{spill:.3e}" == "2.767e-07"


def test_corner_list_is_the_specification_table():
    """Specification, Operating range: 8 corners at plans 30 and 20, 20 at 4c30 and 4c20, 56 in all."""
    counts = {name: sum(1 for c in CORNERS if c[0] == name) for name in PLAN_NAMES}
    assert counts == {"30": 8, "20": 8, "4c30": 20, "4c20": 20}
    assert len(set(CORNERS)) == 56
    for name, level_a, level_b, off, ratio in CORNERS:
        assert {level_a, level_b} <= {-11.0, -21.0}
        assert all(abs(r) in (0.0, 3.0) for r in ratio)
        point = host.operating_point(name, level_a, level_b, off=off, ratio_db=ratio)
        assert sum(1 for p in host.band_powers(point) if p > 0) >= 1


@pytest.mark.parametrize("corner", CORNERS, ids=[corner_id(c) for c in CORNERS])
def test_no_corner_outside_its_prediction(corner):
    """Interface, Host formula over the range: no corner of the operating range is outside its prediction."""
    _, setting = point_setting(*corner)
    assert not setting.outside_prediction
    assert max(setting.rise_db.values()) <= LIMIT_DB


def test_largest_rise_over_the_corners():
    """Interface, Host formula over the range: the largest predicted rise is +0.195 dB, 4c20 with carrier 1 at +3 dB."""
    rises = {corner_id(c): max(point_setting(*c)[1].rise_db.values()) for c in CORNERS}
    largest = max(rises.values())
    assert round(largest, 3) == 0.195
    assert sorted(k for k, v in rises.items() if round(v, 3) == 0.195) == ["4c20@-11/-11,+0/+3dB", "4c20@-11/-11,+3/+0dB"]


def test_second_largest_rise_over_the_corners():
    """Interface, Host formula over the range: after the +3 dB corners of 4c20 at -11/-11 dBFS the largest
    predicted rise is +0.186 dB, the same corners at -21/-21 dBFS."""
    rises = {c: max(point_setting(*c)[1].rise_db.values()) for c in CORNERS}
    first = [c for c in CORNERS if c[0] == "4c20" and c[1] == -11.0 and c[4] in ((3.0, 0.0), (0.0, 3.0))]
    rest = {c: v for c, v in rises.items() if c not in first}
    second = max(rest.values())
    assert round(second, 3) == 0.186
    assert all(c[0] == "4c20" and c[1] == -21.0 and c[4] in ((3.0, 0.0), (0.0, 3.0))
               for c, v in rest.items() if round(v, 3) == 0.186)
