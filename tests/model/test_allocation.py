"""Allocation of candidates to the three generators of a pass."""

import numpy as np
import pytest

import spec_reference as ref
from fawnmodel import cfr

L = 201


def test_fourth_candidate_within_pulse_is_dropped():
    taken, dropped = cfr.allocate([1000, 1010, 1100, 1200])
    assert taken == [(1000, 0), (1010, 1), (1100, 2)]
    assert dropped == [1200]


def test_generator_free_exactly_after_pulse_length():
    taken, dropped = cfr.allocate([0, 5, 9, L - 1, L])
    assert taken == [(0, 0), (5, 1), (9, 2), (L, 0)]
    assert dropped == [L - 1]


def test_lowest_numbered_free_generator():
    cands = [0, 10, 20, L, L + 29, 2 * L - 10, 2 * L - 5]
    taken, dropped = cfr.allocate(cands)

    # at L + 29 generators 1 and 2 are free and 1 takes it; at 2L - 10
    # only generator 2 is free
    assert taken == [(0, 0), (10, 1), (20, 2), (L, 0), (L + 29, 1), (2 * L - 10, 2)]
    assert dropped == [2 * L - 5]


def test_allocation_matches_sequential_rule_on_random_candidates():
    rng = np.random.default_rng(60)
    for _ in range(20):
        cands = np.cumsum(rng.integers(3, 120, 400)).tolist()
        assert cfr.allocate(cands) == ref.allocate(cands)


def spaced_peaks(positions, threshold, n=3000):
    xi = np.zeros(n, dtype=np.int64)
    for position in positions:
        xi[position] = threshold + 10000
    return xi, np.zeros(n, dtype=np.int64)


def short_table(table, half):
    short = np.array(table, dtype=np.int64)
    short[half + 1:] = 0
    return short


@pytest.mark.parametrize("half", [10, 50])
def test_table_change_keeps_pulse_length(half, default_table):
    """A shorter pulse, then the full one again: the busy time stays L."""
    positions = [300, 320, 340, 360, 300 + L - 1, 1300, 1320, 1340, 1300 + L, 2300, 2320, 2340, 2360, 2300 + L]
    xi, xq = spaced_peaks(positions, 40000)
    cfg = cfr.PassConfig(True, 40000, 8, 32768)
    tables = [(0, default_table), (1000, short_table(default_table, half)), (2000, default_table)]
    for table in (tables, default_table, short_table(default_table, half)):
        _, _, info = cfr.run_pass(xi, xq, cfg, table, *ref.plan_words("30"))
        assert info["allocations"] == [(300, 0), (320, 1), (340, 2), (1300, 0), (1320, 1), (1340, 2),
                                       (1300 + L, 0), (2300, 0), (2320, 1), (2340, 2), (2300 + L, 0)]
        assert info["dropped"] == [360, 300 + L - 1, 2360]


def test_dropped_peak_is_left_in_place(default_table):
    positions = [300, 320, 340, 360]
    xi, xq = spaced_peaks(positions, 40000, n=1000)
    cfg = cfr.PassConfig(True, 40000, 8, 32768)
    yi, yq, info = cfr.run_pass(xi, xq, cfg, default_table, *ref.plan_words("30"))
    assert info["dropped"] == [360]
    expected = ref.run_pass(xi.tolist(), xq.tolist(),
                            lambda n: (True, 40000, 8, 32768, *ref.plan_words("30"), default_table))
    assert yi.tolist() == expected[0] and yq.tolist() == expected[1]


@pytest.mark.parametrize("half", [10, 100])
def test_short_pulse_sits_in_the_middle(half, default_table):
    xi, xq = spaced_peaks([500], 40000, n=1000)
    cfg = cfr.PassConfig(True, 40000, 8, 32768)
    yi, yq, _ = cfr.run_pass(xi, xq, cfg, short_table(default_table, half), *ref.plan_words("30"))
    touched = np.flatnonzero((yi != xi) | (yq != xq))
    assert touched.min() >= 500 - half and touched.max() <= 500 + half
    assert 500 in touched
