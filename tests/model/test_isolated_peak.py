"""Isolated-peak check: every generator of every pass brings a lone peak to T."""

import numpy as np
import pytest

import spec_reference as ref
from fawnmodel import cfr, path

# E = clamp((X - TK) >>> 1, 0, 262143) with X near 4 K |x| holds an excess
# |x| - T of at most 262143 / (2 K) LSB, so the check is defined up to there.
CORDIC_GAIN = 1.64676025787
EXCESS_LIMIT = int(262143 / (2 * CORDIC_GAIN))

FAULTS = [{"sample_offset": 1}, {"sample_offset": -1}, {"phase_steps": 1}, {"phase_steps": -1}]
FAULT_IDS = ["late", "early", "step_up", "step_down"]
PLANS = ["30", "20"]

# occupying peaks that keep the lower-numbered generators busy, placed so
# that their pulses end before the tested peak
OCCUPY_OFFSETS = (-190, -150)


def peaks_with_excess(rng, threshold, low, high, count):
    """Integer (I, Q) peaks with |x| - T in (low, high]."""
    chosen = []
    while len(chosen) < count:
        excess = rng.uniform(low, high)
        angle = rng.uniform(0, 2 * np.pi)
        i = int(round((threshold + excess) * np.cos(angle)))
        q = int(round((threshold + excess) * np.sin(angle)))
        if not (-131072 <= i < 131072 and -131072 <= q < 131072):
            continue
        if low < np.hypot(i, q) - threshold <= high:
            chosen.append((i, q))
    return chosen


def pass_stream(peaks, gen, threshold, spacing=600):
    """Zero stream holding each test peak, preceded by peaks that occupy
    generators 0 .. gen - 1."""
    n = spacing * (len(peaks) + 1)
    xi = np.zeros(n, dtype=np.int64)
    xq = np.zeros(n, dtype=np.int64)
    where = []
    for index, (i, q) in enumerate(peaks):
        n0 = spacing * (index + 1)
        for offset in OCCUPY_OFFSETS[:gen]:
            xi[n0 + offset] = threshold + 3000
        xi[n0], xq[n0] = i, q
        where.append(n0)
    return xi, xq, where


def pass_errors(peaks, gen, threshold, plan, weight, table, inject=None, spacing=600):
    xi, xq, where = pass_stream(peaks, gen, threshold, spacing)
    cfg = cfr.PassConfig(True, threshold, 8, weight)
    freq_a, freq_b = ref.plan_words(plan)
    yi, yq, info = cfr.run_pass(xi, xq, cfg, table, freq_a, freq_b, inject)
    owner = dict(info["allocations"])
    assert [owner.get(n0) for n0 in where] == [gen] * len(where)
    return np.hypot(yi[where], yq[where]) - threshold


# excess arithmetic

def test_cordic_excess_matches_specification():
    rng = np.random.default_rng(40)
    cases = [(131071, 131071, 0), (-131072, -131072, 0), (-131072, 131071, 57000), (0, -131072, 131071),
             (1, 0, 0), (-1, 0, 0), (57001, 0, 57000), (0, 0, 0), (-5, 3, 262143)]
    for _ in range(3000):
        cases.append((int(rng.integers(-131072, 131072)), int(rng.integers(-131072, 131072)),
                      int(rng.integers(0, 140000))))
    i, q, t = (np.array(col, dtype=np.int64) for col in zip(*cases))
    alpha_i, alpha_q = cfr.cordic_excess(i, q, t)
    expected = [ref.cordic_excess(*case[:2], case[2]) for case in cases]
    assert list(zip(alpha_i.tolist(), alpha_q.tolist())) == expected


def test_split_adds_back_to_alpha():
    rng = np.random.default_rng(41)
    alpha = rng.integers(-131072, 131072, (2, 500))
    for weight in (0, 1, 32768, 40000, 65535, 65536):
        a_i, a_q, b_i, b_q = cfr.split(alpha[0], alpha[1], weight)
        expected = [ref.split((int(x), int(y)), weight) for x, y in zip(*alpha)]
        assert list(zip(a_i.tolist(), a_q.tolist(), b_i.tolist(), b_q.tolist())) == expected
        assert np.array_equal(a_i + b_i, alpha[0]) and np.array_equal(a_q + b_q, alpha[1])


# tolerance over the range of the excess

def grid_peaks(threshold, high):
    """Integer peaks on a grid of excess and angle, denser near the top of
    the excess range where the gain errors add up."""
    excess = np.concatenate([np.linspace(1, high, 120), np.linspace(0.75 * high, high, 180)])
    angle = np.linspace(0, 2 * np.pi, 41)[:-1] + 0.01
    magnitude = threshold + excess[:, None]
    i = np.rint(magnitude * np.cos(angle)).ravel().astype(np.int64)
    q = np.rint(magnitude * np.sin(angle)).ravel().astype(np.int64)
    actual = np.hypot(i, q) - threshold
    keep = (i >= -131072) & (i < 131072) & (q >= -131072) & (q < 131072) & (actual > 0) & (actual <= high)
    return list(zip(i[keep].tolist(), q[keep].tolist()))


@pytest.mark.parametrize("threshold", [4096, 20000, 30000, 57000, 105000, 150000])
def test_isolated_peak_tolerance_over_excess_range(threshold, default_table):
    high = min(EXCESS_LIMIT, 185000 - threshold)
    peaks = grid_peaks(threshold, high)
    errors = pass_errors(peaks, 0, threshold, "30", 32768, default_table, spacing=210)
    worst = int(np.argmax(np.abs(errors)))
    assert abs(errors[worst]) <= cfr.PEAK_TOLERANCE, (
        f"peak {peaks[worst]} at T = {threshold} misses by {errors[worst]:.2f} LSB")


def test_isolated_peak_error_call(default_table):
    for plan in PLANS:
        error = cfr.isolated_peak_error(70000, -20000, 57000, *ref.plan_words(plan), table=default_table)
        assert abs(error) <= cfr.PEAK_TOLERANCE


# every generator of a pass

@pytest.mark.parametrize("plan", PLANS)
@pytest.mark.parametrize("weight", [0, 32768, 65536, 20000])
@pytest.mark.parametrize("gen", [0, 1, 2])
def test_isolated_peak_on_generator(gen, weight, plan, default_table):
    rng = np.random.default_rng(100 * gen + weight)
    peaks = peaks_with_excess(rng, 57000, 0, 60000, 40)
    errors = pass_errors(peaks, gen, 57000, plan, weight, default_table)
    assert np.abs(errors).max() <= cfr.PEAK_TOLERANCE


@pytest.mark.parametrize("fault", FAULTS, ids=FAULT_IDS)
@pytest.mark.parametrize("plan", PLANS)
@pytest.mark.parametrize("gen", [0, 1, 2])
def test_fault_on_generator_is_caught(gen, plan, fault, default_table):
    rng = np.random.default_rng(7 + gen)
    peaks = [peaks_with_excess(rng, 57000, low, low * 1.2, 1)[0] for low in (30, 100, 1000, 10000, 50000)]
    for weight in (0, 32768, 65536):
        errors = pass_errors(peaks, gen, 57000, plan, weight, default_table, dict(fault, gen=gen))
        assert np.abs(errors).min() > cfr.PEAK_TOLERANCE, f"weight {weight}: {errors}"

        # a fault in a generator that did not take the peak changes nothing
        other = (gen + 1) % 3
        errors = pass_errors(peaks, gen, 57000, plan, weight, default_table, dict(fault, gen=other))
        assert np.abs(errors).max() <= cfr.PEAK_TOLERANCE


# every generator of every pass, through the whole path

PATH_THRESHOLD = 30000
GROUP_SPACING = 152


def path_peaks(plan, pass_index, seed, inject=None, monkeypatch=None, table=None):
    """One run of the whole path in which only pass pass_index is enabled.
    Each group holds band impulses that occupy generators 0 .. g - 1 and then
    the tested dual-band impulse, for g = 0, 1, 2 in turn, twice."""
    rng = np.random.default_rng(seed)
    groups = [g for g in (0, 1, 2) for _ in range(2)]
    num = GROUP_SPACING * (len(groups) + 1)
    band_a = np.zeros(num, dtype=complex)
    band_b = np.zeros(num, dtype=complex)
    tested = []
    for index, gen in enumerate(groups):
        j = GROUP_SPACING * (index + 1)
        for offset in OCCUPY_OFFSETS[:gen]:
            band_a[j + offset // 4] = 20000
        amplitude = rng.uniform(12000, 20000, 2) * np.exp(2j * np.pi * rng.uniform(0, 1, 2))
        band_a[j], band_b[j] = np.round(amplitude[0]), np.round(amplitude[1])
        tested.append((4 * j, gen))

    passes = [cfr.PassConfig(enable=False)] * 3
    passes[pass_index] = cfr.PassConfig(True, PATH_THRESHOLD, 8, 32768)
    config = path.Config(*ref.plan_words(plan), passes=tuple(passes))

    if inject is not None:
        calls = []
        real = cfr.run_pass

        def faulty(*args, **kwargs):
            calls.append(1)
            if len(calls) == pass_index + 1:
                kwargs["inject"] = inject
            return real(*args, **kwargs)

        monkeypatch.setattr(cfr, "run_pass", faulty)
    result = path.run_path(band_a, band_b, [(0, config)], (table, table))
    info = result.info[pass_index]
    y_i, y_q = result.passes[pass_index]

    # one candidate per impulse, the tested one on the intended generator
    cands = [int(c) for c in info["candidates"]]
    owner = dict(info["allocations"])
    errors = []
    for start, gen in tested:
        near = [c for c in cands if 0 <= c - start < 40]
        assert len(near) == 1, f"candidates {near} near {start}"
        assert owner[near[0]] == gen
        errors.append(float(np.hypot(y_i[near[0]], y_q[near[0]])) - PATH_THRESHOLD)
    assert len(cands) == len(tested) + sum(groups)
    return np.array(errors)


@pytest.mark.parametrize("plan", PLANS)
@pytest.mark.parametrize("pass_index", [0, 1, 2], ids=["pass1", "pass2", "pass3"])
def test_isolated_peak_every_generator_of_every_pass(pass_index, plan, default_table):
    errors = path_peaks(plan, pass_index, seed=pass_index, table=default_table)
    assert np.abs(errors).max() <= cfr.PEAK_TOLERANCE


@pytest.mark.parametrize("fault", FAULTS, ids=FAULT_IDS)
@pytest.mark.parametrize("plan", PLANS)
@pytest.mark.parametrize("pass_index", [0, 1, 2], ids=["pass1", "pass2", "pass3"])
@pytest.mark.parametrize("gen", [0, 1, 2])
def test_path_fault_is_caught(gen, pass_index, plan, fault, monkeypatch, default_table):
    errors = path_peaks(plan, pass_index, seed=pass_index, inject=dict(fault, gen=gen),
                        monkeypatch=monkeypatch, table=default_table)
    groups = np.repeat([0, 1, 2], 2)
    assert np.abs(errors[groups == gen]).min() > cfr.PEAK_TOLERANCE
    assert np.abs(errors[groups != gen]).max() <= cfr.PEAK_TOLERANCE
