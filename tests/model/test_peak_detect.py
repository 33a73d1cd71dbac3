"""Peak test: window, beating two-band peaks and the tie rule."""

import numpy as np
import pytest

import spec_reference as ref
from fawnmodel import cfr, path

WINDOWS = range(2, 9)


def beating_peak(plan, centre, amplitudes, width=4.0, length=400):
    """Both bands' tones under one Gaussian envelope centred at a possibly
    fractional sample, as the composite of a dual-band peak."""
    theta_a, theta_b = (2 * np.pi * hz / ref.COMPOSITE_RATE for hz in ref.BAND_PLANS[plan])
    n = np.arange(length)
    envelope = np.exp(-0.5 * ((n - centre) / width) ** 2)
    wave = envelope * (amplitudes[0] * np.exp(1j * theta_a * (n - centre))
                       + amplitudes[1] * np.exp(1j * theta_b * (n - centre)))
    return np.rint(wave.real).astype(np.int64), np.rint(wave.imag).astype(np.int64)


def reference_candidates(i, q, threshold, window):
    return ref.candidates(i, q, lambda n: threshold, lambda n: window)


# The -30/+30 MHz plan beats every 2.05 samples, so W = 2 already spans a
# beat. The -20/+20 MHz plan beats every 3.07 samples and needs W >= 3.
SMALLEST_WINDOW = {"30": 2, "20": 3}
CENTRES = [200.0, 200.2, 200.3, 200.5, 200.77, 200.9]


def check_one_candidate(plan, centre, ratio, width):
    i, q = beating_peak(plan, centre, (60000, 60000 * ratio), width)
    power = i * i + q * q
    threshold = int(np.sqrt(power.max() * 0.3))
    for window in range(SMALLEST_WINDOW[plan], 9):
        found = cfr.candidates(i, q, threshold, window).tolist()
        assert found == reference_candidates(i, q, threshold, window)
        assert len(found) == 1, f"W = {window}: {found}"
        assert abs(found[0] - centre) <= 1.5


BEATING_CASES = [("30", 2.5), ("30", 4.0), ("20", 4.0)]


@pytest.mark.parametrize("plan, width", BEATING_CASES)
@pytest.mark.parametrize("ratio", [1.0, 0.6, 0.3])
def test_beating_stimulus_splits_three_sample_test(plan, width, ratio):
    splits = []
    for centre in CENTRES:
        i, q = beating_peak(plan, centre, (60000, 60000 * ratio), width)
        threshold = int(np.sqrt((i * i + q * q).max() * 0.3))
        splits.append(len(reference_candidates(i, q, threshold, 1)))
    assert max(splits) > 1, splits


@pytest.mark.parametrize("plan, width", BEATING_CASES)
@pytest.mark.parametrize("centre", CENTRES)
@pytest.mark.parametrize("ratio", [1.0, 0.6, 0.3])
def test_beating_peak_gives_one_candidate(plan, width, centre, ratio):
    check_one_candidate(plan, centre, ratio, width)


# Known miss: with the envelope maximum half-way between samples, W = 2 to 4
# finds two equal candidates five samples apart. Listed in the README.
WIDE_CENTRES = [pytest.param(c, marks=pytest.mark.xfail(strict=True, reason="known miss: W <= 4 splits a wide peak"))
                if c == 200.5 else c for c in CENTRES]


@pytest.mark.parametrize("centre", WIDE_CENTRES)
def test_wide_beating_peak_gives_one_candidate(centre):
    """A peak of a narrow carrier: the envelope is twice as wide as that of a
    20 MHz band."""
    check_one_candidate("30", centre, 1.0, 8.0)


def test_beating_peak_through_path_gives_one_candidate(default_table):
    """Impulses in both bands at the same band sample make one dual-band
    peak on the composite; pass 1 sees one candidate for every W."""
    band_a = np.zeros(128, dtype=complex)
    band_b = np.zeros(128, dtype=complex)
    band_a[40], band_b[40] = 25000, 25000j
    band_a[90], band_b[90] = -18000 + 9000j, 21000
    for window in WINDOWS:
        passes = (cfr.PassConfig(True, 20000, window),) + (cfr.PassConfig(enable=False),) * 2
        config = path.Config(*ref.plan_words("30"), passes=passes)
        result = path.run_path(band_a, band_b, [(0, config)], (default_table, default_table))
        x_i, x_q = result.x1
        assert len(reference_candidates(x_i, x_q, 20000, 1)) > 2
        found = result.info[0]["candidates"].tolist()
        assert len(found) == 2 and 160 <= found[0] < 200 and 360 <= found[1] < 400, f"W = {window}: {found}"


@pytest.mark.parametrize("window", WINDOWS)
def test_candidates_in_random_data(window):
    rng = np.random.default_rng(window)
    i = rng.integers(-131072, 131072, 6000)
    q = rng.integers(-131072, 131072, 6000)
    for threshold in (0, 60000, 120000):
        found = cfr.candidates(i, q, threshold, window).tolist()
        assert found == reference_candidates(i, q, threshold, window)
        assert len(found) > 20
        assert np.diff(found).min() >= window + 1


def test_per_sample_threshold_window_and_enable():
    rng = np.random.default_rng(3)
    i = rng.integers(-100000, 100000, 3000)
    q = rng.integers(-100000, 100000, 3000)
    threshold = np.where(np.arange(3000) < 1500, 50000, 90000)
    window = np.where(np.arange(3000) % 1000 < 500, 2, 7)
    enable = np.arange(3000) < 2500
    found = cfr.candidates(i, q, threshold, window, enable).tolist()
    expected = ref.candidates(i, q, lambda n: int(threshold[n]), lambda n: int(window[n]),
                              lambda n: bool(enable[n]))
    assert found == expected and max(found) < 2500


def test_tie_goes_to_earlier_sample():
    i = np.zeros(60, dtype=np.int64)
    q = np.zeros(60, dtype=np.int64)

    # equal powers two samples apart, a flat top, and an equal pair in I and Q
    i[10], i[12] = 40000, 40000
    i[25], i[26], i[27] = 35000, 40000, 40000
    i[40], q[42] = 30000, -30000
    for window in WINDOWS:
        assert cfr.candidates(i, q, 1000, window).tolist() == [10, 26, 40]

    # a later, equal sample within W is not a candidate, one beyond W is
    j = np.zeros(40, dtype=np.int64)
    j[5], j[5 + 4] = 50000, 50000
    assert cfr.candidates(j, j * 0, 1000, 3).tolist() == [5, 9]
    assert cfr.candidates(j, j * 0, 1000, 4).tolist() == [5]


def test_threshold_is_strict():
    i = np.zeros(30, dtype=np.int64)
    i[5], i[15], i[25] = 57000, 57001, -57001
    assert cfr.candidates(i, i * 0, 57000, 2).tolist() == [15, 25]
