"""Operating range: the host's gain and thresholds, and the composite gain in the path."""

import math

import numpy as np
import pytest

import spec_reference as ref
from signals import band_noise
from fawnmodel import cfr, fixed, host, path

P_REF = 2 * 10 ** -1.1
PLAN_NAMES = ("30", "20", "4c30", "4c20")
REFERENCE_THRESHOLDS = {
    "30": (57700, 57750, 57800),
    "20": (57700, 57750, 57800),
    "4c30": (57850, 57900, 57950),
    "4c20": (57750, 57800, 57850),
}
FOUR_CARRIER_SHARES = {"4c30": (3 / 4, 1 / 4), "4c20": (2 / 3, 1 / 3)}
RANGE_LEVELS = (-11.0, -12.5, -14.0, -15.0, -17.0, -18.0, -19.5, -20.0, -21.0)


def power(dbfs):
    return 10 ** (dbfs / 10)


def expected_gain(total):
    return max(g for g in (0, 1, 2) if g == 0 or 4 ** g * total <= P_REF)


def expected_thresholds(name, total, gain):
    scale = 2 ** gain * math.sqrt(total / P_REF)
    return tuple(math.floor(t * scale + 0.5) for t in REFERENCE_THRESHOLDS[name])


def band_off(plan, band):
    return tuple(c.name for c in plan.carriers if c.name[0] == band)


def range_points(name):
    plan = host.plan_by_name(name)
    points = [((a, b), ()) for a in RANGE_LEVELS for b in RANGE_LEVELS]
    for level in RANGE_LEVELS:
        points.append(((level, level), band_off(plan, "B")))
        points.append(((level, level), band_off(plan, "A")))
    if name.startswith("4c"):
        points += [((-11.0, -11.0), (c.name,)) for c in plan.carriers]
        points += [((-21.0, -21.0), (c.name,)) for c in plan.carriers]
    return points


# gain rule

OPERATING_POINTS = [
    ("4c20", -11.0, -11.0, (), -7.99, 0, (57750, 57800, 57850)),
    ("4c20", -21.0, -21.0, (), -17.99, 1, (36524, 36556, 36588)),
    ("4c20", -11.0, -21.0, (), -10.59, 0, (42829, 42866, 42903)),
    ("4c20", -11.0, -11.0, ("B1",), -8.78, 0, (52718, 52764, 52810)),
    ("4c30", -21.0, -21.0, ("B0", "B1"), -21.00, 2, (51743, 51787, 51832)),
    ("30", -21.0, -21.0, (), -17.99, 1, (36493, 36524, 36556)),
    ("20", -11.0, -11.0, ("B0",), -11.00, 0, (40800, 40835, 40871)),
]


@pytest.mark.parametrize("name, level_a, level_b, off, composite_dbfs, gain, thresholds", OPERATING_POINTS,
                         ids=[f"{p[0]}@{p[1]:g}/{p[2]:g}{''.join('-' + c for c in p[3])}" for p in OPERATING_POINTS])
def test_interface_operating_points(name, level_a, level_b, off, composite_dbfs, gain, thresholds):
    """Interface, Operating range: the table of operating points, exactly."""
    point = host.operating_point(name, level_a, level_b, off=off)
    assert round(10 * math.log10(sum(host.band_powers(point))), 2) == composite_dbfs
    assert host.composite_gain(point) == gain
    assert host.derived_thresholds(point) == thresholds
    values = host.registers(point)
    assert values["COMPOSITE_GAIN"] == gain
    assert tuple(values[f"PASS{n}_THRESHOLD"] for n in (1, 2, 3)) == thresholds


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_gain_rule_over_range(name):
    """Interface, Operating range: g is the largest of 0 to 2 with 4**g (P_A + P_B) <= P_ref."""
    for (level_a, level_b), off in range_points(name):
        point = host.operating_point(name, level_a, level_b, off=off)
        total = sum(host.band_powers(point))
        assert host.composite_gain(point) == expected_gain(total), (level_a, level_b, off)
        assert 4 ** host.composite_gain(point) * total <= P_REF * (1 + 1e-12)


# each step sits where 4**g (P_A + P_B) crosses P_ref
GAIN_STEPS = [
    ("both bands, 0 to 1", (), -11.0 - 10 * math.log10(4), 0),
    ("band A alone, 0 to 1", ("B",), -11.0 + 10 * math.log10(2) - 10 * math.log10(4), 0),
    ("band A alone, 1 to 2", ("B",), -11.0 + 10 * math.log10(2) - 10 * math.log10(16), 1),
    ("band B alone, 1 to 2", ("A",), -11.0 + 10 * math.log10(2) - 10 * math.log10(16), 1),
]


@pytest.mark.parametrize("name", PLAN_NAMES)
@pytest.mark.parametrize("where, empty, edge_dbfs, below_gain", GAIN_STEPS, ids=[s[0] for s in GAIN_STEPS])
def test_gain_steps(name, where, empty, edge_dbfs, below_gain):
    """Interface, Operating range: g steps up exactly where 4**g (P_A + P_B) reaches P_ref."""
    plan = host.plan_by_name(name)
    off = sum((band_off(plan, band) for band in empty), ())
    for delta, gain in ((0.005, below_gain), (-0.005, below_gain + 1)):
        level = edge_dbfs + delta
        point = host.operating_point(name, level, level, off=off)
        assert host.composite_gain(point) == gain, level


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_gain_at_range_corners(name):
    """Interface, Operating range: both bands at -21 dBFS take g = 1, one band alone 0 at -11 and 2 at -21."""
    plan = host.plan_by_name(name)
    assert host.composite_gain(host.operating_point(name)) == 0
    assert host.composite_gain(host.operating_point(name, -21.0, -21.0)) == 1
    assert host.composite_gain(host.operating_point(name, -11.0, -21.0)) == 0
    assert host.composite_gain(host.operating_point(name, -21.0, -11.0)) == 0
    for band in "AB":
        off = band_off(plan, "B" if band == "A" else "A")
        assert host.composite_gain(host.operating_point(name, -11.0, -11.0, off=off)) == 0
        assert host.composite_gain(host.operating_point(name, -21.0, -21.0, off=off)) == 2


@pytest.mark.parametrize("off", ["A0", "B0"])
def test_gain_on_the_step(off):
    """Interface, Operating range: 4c30 at -21/-21 with a wide carrier off has 16 (P_A + P_B) = P_ref, so g = 2."""
    point = host.operating_point("4c30", -21.0, -21.0, off=(off,))
    assert 16 * sum(host.band_powers(point)) == pytest.approx(P_REF, rel=1e-12)
    assert host.composite_gain(point) == 2
    assert host.derived_thresholds(point) == REFERENCE_THRESHOLDS["4c30"]
    assert host.derived_thresholds(point, gain=0) == (14463, 14475, 14488)


def test_gain_never_above_two():
    """Interface, Register map and Operating range: g is at most 2 however low the bands are."""
    for name in PLAN_NAMES:
        assert host.composite_gain(host.operating_point(name, -30.0, -30.0)) == 2


# derived thresholds

@pytest.mark.parametrize("name", PLAN_NAMES)
def test_thresholds_at_reference(name):
    """Interface, Operating range and Four carriers: the reference gives exactly the plan's thresholds."""
    assert host.derived_thresholds(host.plan_by_name(name)) == REFERENCE_THRESHOLDS[name]
    point = host.operating_point(name)
    assert host.band_powers(point) == pytest.approx((power(-11.0), power(-11.0)), rel=1e-12)
    assert host.derived_thresholds(point) == REFERENCE_THRESHOLDS[name]


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_threshold_formula_over_range(name):
    """Interface, Operating range: T_n = round(rho_n 2**g sqrt(P_A + P_B)), rho_n = T_n,ref / sqrt(P_ref)."""
    for (level_a, level_b), off in range_points(name):
        point = host.operating_point(name, level_a, level_b, off=off)
        total = sum(host.band_powers(point))
        gain = expected_gain(total)
        assert host.derived_thresholds(point) == expected_thresholds(name, total, gain), (level_a, level_b, off)
        for forced in (0, 1, 2):
            assert host.derived_thresholds(point, gain=forced) == expected_thresholds(name, total, forced)


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_thresholds_follow_rms(name):
    """Interface, Operating range: at one gain the thresholds scale with the composite RMS."""
    reference = REFERENCE_THRESHOLDS[name]
    for level in RANGE_LEVELS:
        point = host.operating_point(name, level, level)
        scale = 10 ** ((level + 11.0) / 20)
        for t, t_ref in zip(host.derived_thresholds(point, gain=0), reference):
            assert abs(t - t_ref * scale) <= 0.5 + 1e-6

    # the scaled RMS stays within one step of g under the reference
    for (level_a, level_b), off in range_points(name):
        point = host.operating_point(name, level_a, level_b, off=off)
        if sum(host.band_powers(point)) == 0:
            continue
        for t, t_ref in zip(host.derived_thresholds(point), reference):
            assert t <= t_ref
            if host.composite_gain(point) < 2:
                assert t > t_ref / 2


# registers

DOCUMENTED_REGISTERS = {
    "30": {"FREQ_A": 0xC1800000, "FREQ_B": 0x3E800000, "offsets": (0, 0, 0, 0), "shares": (0, 0, 0)},
    "20": {"FREQ_A": 0xD6555555, "FREQ_B": 0x29AAAAAB, "offsets": (0, 0, 0, 0), "shares": (0, 0, 0)},
    "4c30": {"FREQ_A": 0xC1800000, "FREQ_B": 0x3E800000, "offsets": (0, 0x0FA00000, 0, 0xF0600000),
             "shares": (8822, 8822, 0), "thresholds": (57850, 57900, 57950)},
    "4c20": {"FREQ_A": 0xD6555555, "FREQ_B": 0x29AAAAAB, "offsets": (0, 0x0A6AAAAB, 0, 0xF5955555),
             "shares": (0, 0, 0), "thresholds": (57750, 57800, 57850)},
}


def documented_registers(name):
    doc = DOCUMENTED_REGISTERS[name]
    values = {"FREQ_A": doc["FREQ_A"], "FREQ_B": doc["FREQ_B"]}
    values.update(zip(("OFFSET_A0", "OFFSET_A1", "OFFSET_B0", "OFFSET_B1"), doc["offsets"]))
    for n in (1, 2, 3):
        values[f"PASS{n}_WEIGHT_A"] = 32768
        values[f"PASS{n}_WEIGHT_A1"] = 32768
        values[f"PASS{n}_SHARE1"] = doc["shares"][n - 1]
        if "thresholds" in doc:
            values[f"PASS{n}_THRESHOLD"] = doc["thresholds"][n - 1]
    return values


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_reference_plan_registers_unchanged(name):
    """Interface, Four carriers and Worked examples: a reference plan writes release 2.1's registers, no gain."""
    values = host.registers(host.plan_by_name(name))
    assert "COMPOSITE_GAIN" not in values
    assert values == documented_registers(name)


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_reference_operating_point_registers(name):
    """Interface, Operating range: at the reference the host writes release 2.1's values and g = 0."""
    values = host.registers(host.operating_point(name))
    expected = documented_registers(name)
    for n, t in zip((1, 2, 3), REFERENCE_THRESHOLDS[name]):
        expected[f"PASS{n}_THRESHOLD"] = t
    expected["COMPOSITE_GAIN"] = 0
    assert values == expected


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_operating_point_registers(name):
    """Interface, Operating range: an operating point writes COMPOSITE_GAIN and the derived thresholds."""
    plan = host.plan_by_name(name)
    points = [((-21.0, -21.0), ()), ((-11.0, -21.0), ()), ((-17.0, -17.0), ()), ((-21.0, -21.0), band_off(plan, "B")),
              ((-14.0, -14.0), band_off(plan, "A"))]
    if name.startswith("4c"):
        points.append(((-11.0, -11.0), ("A1",)))
    for (level_a, level_b), off in points:
        point = host.operating_point(name, level_a, level_b, off=off)
        values = host.registers(point)
        gain = expected_gain(sum(host.band_powers(point)))
        assert values["COMPOSITE_GAIN"] == gain
        assert 0 <= values["COMPOSITE_GAIN"] <= 2
        thresholds = expected_thresholds(name, sum(host.band_powers(point)), gain)
        assert tuple(values[f"PASS{n}_THRESHOLD"] for n in (1, 2, 3)) == thresholds
        assert all(0 < t < 2 ** 18 for t in thresholds)
        assert (values["FREQ_A"], values["FREQ_B"]) == (DOCUMENTED_REGISTERS[name]["FREQ_A"],
                                                        DOCUMENTED_REGISTERS[name]["FREQ_B"])


# band powers

@pytest.mark.parametrize("name", PLAN_NAMES)
def test_band_powers_per_band(name):
    """Specification, Operating range: each band's power is set on its own and is the sum of its carriers."""
    for level_a in RANGE_LEVELS:
        for level_b in RANGE_LEVELS:
            point = host.operating_point(name, level_a, level_b)
            power_a, power_b = host.band_powers(point)
            assert (power_a, power_b) == pytest.approx((power(level_a), power(level_b)), rel=1e-12)
            carriers = host.carrier_powers(point)
            assert sum(v for c, v in carriers.items() if c[0] == "A") == pytest.approx(power_a, rel=1e-12)
            assert sum(v for c, v in carriers.items() if c[0] == "B") == pytest.approx(power_b, rel=1e-12)


@pytest.mark.parametrize("name", ["4c30", "4c20"])
def test_carrier_powers_at_reference(name):
    """Specification, Reference plans: each carrier takes its plan's part of the band power."""
    wide, narrow = FOUR_CARRIER_SHARES[name]
    expected = {"A0": wide, "A1": narrow, "B0": wide, "B1": narrow}
    carriers = host.carrier_powers(host.operating_point(name))
    assert set(carriers) == set(expected)
    for carrier, share in expected.items():
        assert carriers[carrier] == pytest.approx(share * power(-11.0), rel=1e-12)
    assert carriers["A0"] == pytest.approx(0.059575 if name == "4c30" else 0.052955, abs=5e-7)


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_carrier_off_removes_only_its_power(name):
    """Specification, Operating range: a carrier off takes out its own power, the others keep theirs."""
    plan = host.plan_by_name(name)
    for level_a, level_b in ((-11.0, -11.0), (-21.0, -21.0), (-11.0, -21.0)):
        full = host.operating_point(name, level_a, level_b)
        carriers = host.carrier_powers(full)
        for carrier in plan.carriers:
            point = host.operating_point(name, level_a, level_b, off=(carrier.name,))
            reduced = host.carrier_powers(point)
            assert reduced[carrier.name] == 0
            for other, value in carriers.items():
                if other != carrier.name:
                    assert reduced[other] == pytest.approx(value, rel=1e-12)
            power_a, power_b = host.band_powers(full)
            expected = (power_a - carriers[carrier.name], power_b) if carrier.name[0] == "A" else \
                (power_a, power_b - carriers[carrier.name])
            assert host.band_powers(point) == pytest.approx(expected, rel=1e-12, abs=1e-15)


@pytest.mark.parametrize("name", PLAN_NAMES)
def test_empty_band(name):
    """Specification, Operating range: a band with every carrier off is empty, whatever its level."""
    plan = host.plan_by_name(name)
    for level in (-11.0, -21.0):
        for level_other in (-11.0, -21.0):
            point = host.operating_point(name, level, level_other, off=band_off(plan, "B"))
            assert host.band_powers(point) == pytest.approx((power(level), 0.0), rel=1e-12, abs=0)
            assert host.band_powers(point)[1] == 0
            alone = host.operating_point(name, level_other, level, off=band_off(plan, "A"))
            assert host.band_powers(alone)[0] == 0
            assert host.band_powers(alone)[1] == pytest.approx(power(level), rel=1e-12)


@pytest.mark.parametrize("name", ["4c30", "4c20"])
@pytest.mark.parametrize("band", [0, 1], ids=["A", "B"])
@pytest.mark.parametrize("step_db", [3.0, -3.0, 1.5])
@pytest.mark.parametrize("level", [-11.0, -21.0])
def test_ratio_keeps_band_power(name, band, step_db, level):
    """Specification, Operating range: carrier 1 moves against the plan's ratio by the step, the band's power kept."""
    wide, narrow = FOUR_CARRIER_SHARES[name]
    ratio = (step_db, 0.0) if band == 0 else (0.0, step_db)
    point = host.operating_point(name, level, level, ratio_db=ratio)
    carriers = host.carrier_powers(point)
    moved, kept = "AB"[band], "BA"[band]
    assert host.band_powers(point) == pytest.approx((power(level), power(level)), rel=1e-12)
    assert carriers[moved + "0"] + carriers[moved + "1"] == pytest.approx(power(level), rel=1e-12)
    assert carriers[moved + "1"] / carriers[moved + "0"] == pytest.approx(narrow / wide * 10 ** (step_db / 10),
                                                                          rel=1e-12)
    assert carriers[kept + "0"] == pytest.approx(wide * power(level), rel=1e-12)
    assert carriers[kept + "1"] == pytest.approx(narrow * power(level), rel=1e-12)

    # the power is unchanged, so are the gain and thresholds
    reference = host.operating_point(name, level, level)
    assert host.composite_gain(point) == host.composite_gain(reference)
    assert host.derived_thresholds(point) == host.derived_thresholds(reference)


# composite gain in the path

NUM_FRAMES = 64
N = 16 * NUM_FRAMES
WORDS = ref.plan_words("30")
DISABLED = (cfr.PassConfig(False, 57700, 8), cfr.PassConfig(False, 57750, 8), cfr.PassConfig(False, 57800, 8))


def config(gain=None, passes=DISABLED):
    if gain is None:
        return path.Config(WORDS[0], WORDS[1], 0, passes)
    return path.Config(WORDS[0], WORDS[1], 0, passes, gain=gain)


def bands(level, seed):
    return band_noise(4 * NUM_FRAMES, seed=seed, level=level), band_noise(4 * NUM_FRAMES, seed=seed + 1, level=level)


def placed_sum(result):
    """P_A + P_B from the result's upsampler outputs by the specification's placement."""
    placed = [ref.place(u[0].tolist(), u[1].tolist(), lambda n, word=word: word, 0)
              for u, word in zip((result.up_a, result.up_b), WORDS)]
    return (np.array(placed[0][0], dtype=np.int64) + np.array(placed[1][0], dtype=np.int64),
            np.array(placed[0][1], dtype=np.int64) + np.array(placed[1][1], dtype=np.int64))


def gain_per_sample(epochs):
    gain = np.zeros(N, dtype=np.int64)
    for start, cfg in epochs:
        gain[start:] = cfg.gain
    return gain


def spec_x1(total, gain):
    return tuple(np.clip(part * (1 << gain), -(1 << 17), (1 << 17) - 1) for part in total)


def spec_dac(y, gain, mute):
    words = []
    for part in y:
        part = np.asarray(part, dtype=np.int64)
        shift = 1 + np.asarray(gain, dtype=np.int64)
        rounded = (part + (np.int64(1) << (shift - 1))) >> shift
        words.append(np.where(mute, 0, np.clip(rounded, -(1 << 15), (1 << 15) - 1)))
    return words


def check_dac(result, y, gain):
    expected = spec_dac(y, gain, result.mute)
    assert np.array_equal(np.asarray(result.dac_i, dtype=np.int64), expected[0])
    assert np.array_equal(np.asarray(result.dac_q, dtype=np.int64), expected[1])


@pytest.fixture(scope="module")
def default_banks(default_table):
    return (default_table, default_table)


@pytest.fixture(scope="module")
def loud_runs(default_banks):
    """Both bands near -7 dBFS, so the sum passes 2**16 often and 2**17 now and then."""
    band_a, band_b = bands(0.45, seed=301)
    runs = {g: path.run_path(band_a, band_b, [(0, config(g))], default_banks) for g in (0, 1, 2)}
    return runs, placed_sum(runs[0])


@pytest.mark.parametrize("gain", [0, 1, 2])
def test_combiner_scales_and_saturates(gain, loud_runs):
    """Specification, Combiner: x_1 = sat18((P_A + P_B) * 2**g)."""
    runs, total = loud_runs
    result = runs[gain]
    assert not result.mute.any()
    x1 = spec_x1(total, gain)
    assert np.array_equal(result.x1[0], x1[0]) and np.array_equal(result.x1[1], x1[1])
    assert np.array_equal(np.asarray(result.gain), np.full(N, gain))
    if gain > 0:
        assert np.any(np.abs(total[0] << gain) >= 1 << 17)


@pytest.mark.parametrize("gain", [0, 1, 2])
def test_output_stage_undoes_gain(gain, loud_runs):
    """Specification, Output stage: dac = sat16(round_(1+g)(y_3)), and y_3 = x_1 with every pass off."""
    result = loud_runs[0][gain]
    for n in range(3):
        assert np.array_equal(result.passes[n][0], result.x1[0]) and np.array_equal(result.passes[n][1], result.x1[1])
    check_dac(result, result.x1, np.full(N, gain))


@pytest.mark.parametrize("gain, limit", [(1, 131070), (2, None)])
def test_output_saturation_bounds(gain, limit, loud_runs):
    """Specification, Output stage: at g = 1 only y >= 131070 saturates, and at g = 2 nothing does."""
    result = loud_runs[0][gain]
    for part, words in zip(result.x1, (result.dac_i, result.dac_q)):
        part = np.asarray(part, dtype=np.int64)
        unclamped = fixed.round_shift(part, 1 + gain)
        clipped = (unclamped > 32767) | (unclamped < -32768)
        if limit is None:
            assert not clipped.any()
        else:
            assert np.array_equal(clipped, part >= limit)
            assert clipped.any()
        assert (part == (1 << 17) - 1).any() and (part == -(1 << 17)).any()
        assert np.array_equal(np.asarray(words, dtype=np.int64), fixed.saturate(unclamped, 16))

    # every 18-bit y, not only those of the run
    y = np.arange(-(1 << 17), 1 << 17, dtype=np.int64)
    full = ref.round_s(y, 1 + gain)
    over = (full > 32767) | (full < -32768)
    if limit is None:
        assert not over.any()
    else:
        assert np.array_equal(over, y >= limit)


def test_dac_words_kept_where_nothing_saturates(loud_runs):
    """Specification, Operating range: the gain leaves the DAC words where they were, every pass off."""
    runs, _ = loud_runs
    for gain in (1, 2):
        for n in range(2):
            inside = np.abs(np.asarray(runs[0].x1[n], dtype=np.int64) << gain) < (1 << 17) - 1
            words = (runs[gain].dac_i, runs[gain].dac_q)[n]
            unscaled = (runs[0].dac_i, runs[0].dac_q)[n]
            assert inside.sum() > N // 2
            assert np.array_equal(np.asarray(words)[inside], np.asarray(unscaled)[inside])


@pytest.fixture(scope="module")
def busy_bands():
    return bands(0.25, seed=311)


BUSY = (cfr.PassConfig(True, 40000, 4), cfr.PassConfig(True, 41000, 3), cfr.PassConfig(True, 42000, 5, 32768, True))


def test_gain_zero_is_release1(busy_bands, default_banks):
    """Specification, Combiner and Output stage: g = 0 gives the DAC words of a run without the gain."""
    band_a, band_b = busy_bands
    without = path.run_path(band_a, band_b, [(0, config(None, BUSY))], default_banks)
    with_zero = path.run_path(band_a, band_b, [(0, config(0, BUSY))], default_banks)
    assert sum(len(info["allocations"]) for info in without.info) > 0
    assert np.array_equal(without.dac_i, with_zero.dac_i) and np.array_equal(without.dac_q, with_zero.dac_q)
    for n in range(3):
        assert np.array_equal(without.passes[n][0], with_zero.passes[n][0])

    # release 1.0's output stage, sat16(round1(y3))
    total = placed_sum(with_zero)
    x1 = spec_x1(total, 0)
    assert np.array_equal(with_zero.x1[0], x1[0]) and np.array_equal(with_zero.x1[1], x1[1])
    check_dac(with_zero, with_zero.passes[2], np.zeros(N, dtype=np.int64))


GAIN_EPOCHS = [(0, 0), (16 * 16, 1), (16 * 32, 2), (16 * 48, 0)]


@pytest.mark.parametrize("passes", ["off", "busy"])
def test_gain_change_at_commit(passes, busy_bands, default_banks):
    """Specification, Combiner and Output stage: a new g applies from the commit's sample at both ends."""
    band_a, band_b = busy_bands
    epochs = [(start, config(g, DISABLED if passes == "off" else BUSY)) for start, g in GAIN_EPOCHS]
    result = path.run_path(band_a, band_b, epochs, default_banks)
    gain = gain_per_sample(epochs)
    assert np.array_equal(np.asarray(result.gain), gain)

    total = placed_sum(result)
    for n in range(2):
        expected = np.clip(total[n] << gain, -(1 << 17), (1 << 17) - 1)
        assert np.array_equal(result.x1[n], expected)
    check_dac(result, result.passes[2], gain)

    # samples on either side of each commit, with the other end's gain giving another word
    for start, _ in epochs[1:]:
        for k in (start - 2, start - 1, start, start + 1):
            assert int(result.x1[0][k]) == int(np.clip(int(total[0][k]) << int(gain[k]), -(1 << 17), (1 << 17) - 1))
            right = spec_dac(([result.passes[2][0][k]], [result.passes[2][1][k]]), [gain[k]], [False])
            assert (int(result.dac_i[k]), int(result.dac_q[k])) == (int(right[0][0]), int(right[1][0]))
        old, new = int(gain[start - 1]), int(gain[start])
        y = int(result.passes[2][0][start])
        assert y != 0
        assert ref.sat(ref.round_s(y, 1 + old), 16) != ref.sat(ref.round_s(y, 1 + new), 16)


# pass 1 sees the scaled composite

@pytest.fixture(scope="module")
def quiet_runs(default_banks):
    """Bands at -21 dBFS, with the host's g = 1 and with g = 0."""
    band_a, band_b = bands(10 ** (-21.0 / 20), seed=321)
    runs = {}
    for gain in (0, 1):
        passes = (cfr.PassConfig(True, 14000 * 2 ** gain, 8), cfr.PassConfig(False, 57750, 8),
                  cfr.PassConfig(False, 57800, 8))
        runs[gain] = path.run_path(band_a, band_b, [(0, config(gain, passes))], default_banks)
    return runs


def test_x1_is_scaled_composite(quiet_runs, loud_runs):
    """Interface, Operating range: the pass 1 input is the composite scaled by 2**g."""
    for n in range(2):
        assert np.array_equal(np.asarray(quiet_runs[1].x1[n], dtype=np.int64), 2 * np.asarray(quiet_runs[0].x1[n]))
        assert np.abs(quiet_runs[0].x1[n]).max() > 1000

    # the loud run saturates at g = 1 and matches twice the g = 0 composite elsewhere
    runs, _ = loud_runs
    for n in range(2):
        unscaled = np.asarray(runs[0].x1[n], dtype=np.int64)
        inside = np.abs(2 * unscaled) < (1 << 17) - 1
        assert np.array_equal(np.asarray(runs[1].x1[n])[inside], 2 * unscaled[inside])
        saturated = np.clip(2 * unscaled[~inside], -(1 << 17), (1 << 17) - 1)
        assert np.array_equal(np.asarray(runs[1].x1[n])[~inside], saturated)


def test_pass1_threshold_sees_scaled_composite(quiet_runs):
    """Interface, Operating range: the pass thresholds compare with the scaled composite."""
    found = {}
    for gain, result in quiet_runs.items():
        threshold = 14000 * 2 ** gain
        spec = ref.candidates(result.x1[0], result.x1[1], lambda n, t=threshold: t, lambda n: 8)
        assert list(result.info[0]["candidates"]) == spec
        found[gain] = spec
    assert len(found[0]) > 3
    assert found[1] == found[0]
