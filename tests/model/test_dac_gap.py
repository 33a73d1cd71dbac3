"""Allocator options of the DAC-word gap study: preemption, reserve, generator count."""

import argparse
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))

import model_run  # noqa: E402
import long_pulse  # noqa: E402
import spec_reference as ref  # noqa: E402
from fawnmodel import cfr, path, stimulus  # noqa: E402

L = cfr.PULSE_LEN
H = cfr.H_MAX
T = 57800
PLAN = ref.plan_words("30")


def peaks(levels, n=1500):
    """Real peaks of |x| = T + excess at the given positions, nothing else."""
    xi = np.zeros(n, dtype=np.int64)
    for position, excess in levels.items():
        xi[position] = T + excess
    return xi, np.zeros(n, dtype=np.int64)


def power_of(levels):
    return [(T + excess) ** 2 for excess in levels.values()]


def one_pass(levels, **options):
    xi, xq = peaks(levels)
    return (xi, xq, *cfr.run_pass(xi, xq, cfr.PassConfig(True, T, 8, 32768), default_pulse(), *PLAN, **options))


def default_pulse():
    return cfr.load_pulse("default")


# defaults unchanged

def test_power_allocator_without_options_is_the_sequential_rule():
    rng = np.random.default_rng(61)
    for _ in range(20):
        cands = np.cumsum(rng.integers(3, 120, 400))
        power = rng.integers(T * T, 2 * T * T, len(cands))
        taken, dropped, cuts = cfr.allocate_by_power(cands, power)
        assert (taken, dropped) == ref.allocate(cands.tolist())
        assert cuts == []


def test_options_that_never_act_leave_the_pass_bit_exact():
    levels = {300: 500, 420: 9000, 700: 2000, 1000: 300}
    xi, xq, yi, yq, info = one_pass(levels)
    for options in ({"generators": 3}, {"preempt": cfr.Preemption()}, {"reserve": 0},
                    {"preempt": cfr.Preemption("oldest"), "reserve": 0}):
        _, _, oi, oq, other = one_pass(levels, **options)
        assert oi.tolist() == yi.tolist() and oq.tolist() == yq.tolist()
        assert other["allocations"] == info["allocations"]


def test_path_with_default_allocation_options_matches_run_plain():
    band_a, band_b = stimulus.band_pair(15360, 3, stimulus.DEFAULT_LEVEL_DBFS)
    args = argparse.Namespace(enable=[1, 1, 1], threshold=[57700, 57750, 57800], window=[8, 8, 8],
                              weight=[32768] * 3, preempt="none", preempt_enable=[0, 0, 1])
    config = model_run.build_config("30", args)
    table = default_pulse()
    plain = path.run_plain((band_a.i, band_a.q), (band_b.i, band_b.q), config, table)
    options = long_pulse.run_plain_span((band_a.i, band_a.q), (band_b.i, band_b.q), config, table,
                                        generators=[3, 3, 3], preempt=[None] * 3, reserve=[None] * 3)
    assert sum(len(info["allocations"]) for info in plain.info) > 20
    assert plain.dac_i.tolist() == options.dac_i.tolist()
    assert plain.dac_q.tolist() == options.dac_q.tolist()
    for ours, theirs in zip(plain.info, options.info):
        assert ours["allocations"] == theirs["allocations"] and ours["dropped"] == theirs["dropped"]


def namespace(**changes):
    base = dict(preempt="none", preempt_level=0, preempt_keep=False, preempt_passes=[1, 2, 3], reserve=None,
                generators=[3, 3, 3])
    base.update(changes)
    return argparse.Namespace(**base)


def test_model_run_takes_the_specified_path_without_options():
    assert model_run.allocation_options(namespace()) is None
    generators, preempt, reserve = model_run.allocation_options(namespace(preempt="peak", preempt_passes=[3]))
    assert generators == [3, 3, 3] and preempt[:2] == [None, None] and preempt[2] == cfr.Preemption("peak", 0, True)
    assert reserve == [None] * 3
    with pytest.raises(SystemExit):
        model_run.allocation_options(namespace(preempt_keep=True))


# preemption

CLUSTER = {300: 900, 330: 200, 360: 2500, 470: 15000}


def test_larger_peak_takes_the_generator_of_the_smallest():
    taken, dropped, cuts = cfr.allocate_by_power(list(CLUSTER), power_of(CLUSTER), preempt=cfr.Preemption())
    assert taken == [(300, 0), (330, 1), (360, 2), (470, 1)]
    assert dropped == []
    assert cuts == [(330, 1, 470 - 330)]


def test_without_preemption_the_cluster_loses_its_largest_peak():
    taken, dropped, _ = cfr.allocate_by_power(list(CLUSTER), power_of(CLUSTER))
    assert taken == [(300, 0), (330, 1), (360, 2)]
    assert dropped == [470]


def test_oldest_rule_takes_the_first_granted_generator():
    taken, _, cuts = cfr.allocate_by_power(list(CLUSTER), power_of(CLUSTER), preempt=cfr.Preemption("oldest"))
    assert taken[-1] == (470, 0) and cuts == [(300, 0, 170)]


def test_no_preemption_on_an_equal_key_or_below_the_level():
    equal = {300: 900, 330: 200, 360: 2500, 470: 200}
    taken, dropped, cuts = cfr.allocate_by_power(list(equal), power_of(equal), preempt=cfr.Preemption())
    assert dropped == [470] and cuts == []

    # 2 LSB of |x| near T can fall within one step of the 18-bit key
    close = {300: 900, 330: 201, 360: 2500, 470: 203}
    assert (T + 203) ** 2 >> cfr.PREEMPT_KEY_SHIFT == (T + 201) ** 2 >> cfr.PREEMPT_KEY_SHIFT
    _, dropped, _ = cfr.allocate_by_power(list(close), power_of(close), preempt=cfr.Preemption())
    assert dropped == [470]

    level = cfr.Preemption(level=T + 15000)
    _, dropped, _ = cfr.allocate_by_power(list(CLUSTER), power_of(CLUSTER), preempt=level)
    assert dropped == [470]
    _, dropped, _ = cfr.allocate_by_power(list(CLUSTER), power_of(CLUSTER), preempt=cfr.Preemption(level=T + 14999))
    assert dropped == []


def test_preempting_peak_frees_its_generator_a_whole_pulse_later():
    cands = [0, 10, 20, 100, 100 + L - 1, 100 + L]
    levels = [T + 100, T + 50, T + 200, T + 9000, T + 9000, T + 9000]
    power = [v * v for v in levels]
    taken, dropped, cuts = cfr.allocate_by_power(cands, power, preempt=cfr.Preemption())
    assert taken[:4] == [(0, 0), (10, 1), (20, 2), (100, 1)]
    assert cuts[0] == (10, 1, 90)

    # at 100 + L - 1 generators 0 and 2 are free again and generator 1 is not
    assert taken[4:] == [(100 + L - 1, 0), (100 + L, 1)]
    assert dropped == []


def test_cut_pulse_keeps_exactly_its_taps_before_the_new_pulse():
    # a large victim, so that its tail is well above the rounding
    cluster = {300: 6000, 330: 4000, 360: 8000, 470: 15000}
    xi, xq, cut_i, cut_q, info = one_pass(cluster, preempt=cfr.Preemption())
    _, _, keep_i, keep_q, kept = one_pass(cluster, preempt=cfr.Preemption(cut=False))
    assert info["preempted"] == kept["preempted"] == [(330, 1, 140)]

    # the two runs differ only where the cut tail of the pulse at 330 lay
    differ = np.flatnonzero((cut_i != keep_i) | (cut_q != keep_q))
    assert differ.min() >= 470 - H and differ.max() <= 330 + H
    assert len(differ) > 40

    # and the difference there is the tail of that pulse
    alone_i, alone_q = peaks({330: 4000})
    _, _, one_i, one_q, _ = one_pass({330: 4000})
    tail = np.arange(470 - H, 330 + H + 1)
    pulse_i = (alone_i - one_i)[tail]
    pulse_q = (alone_q - one_q)[tail]
    assert np.max(np.abs((cut_i - keep_i)[tail] - pulse_i)) <= 1
    assert np.max(np.abs((cut_q - keep_q)[tail] - pulse_q)) <= 1


def test_preempting_peak_is_brought_to_the_threshold():
    xi, xq, yi, yq, info = one_pass(CLUSTER, preempt=cfr.Preemption())
    assert info["dropped"] == []
    assert abs(np.hypot(yi[470], yq[470]) - T) <= cfr.PEAK_TOLERANCE

    _, _, plain_i, plain_q, _ = one_pass(CLUSTER)
    assert np.hypot(plain_i[470], plain_q[470]) > T + 14000


def test_unknown_rule_is_refused():
    with pytest.raises(ValueError):
        cfr.allocate_by_power([0], [T * T], preempt=cfr.Preemption("newest"))


# reserve and generator count

def test_reserve_keeps_the_last_generator_for_a_larger_peak():
    small = {300: 900, 330: 200, 360: 150, 470: 15000}
    taken, dropped, _ = cfr.allocate_by_power(list(small), power_of(small), reserve=T + 200)
    assert taken == [(300, 0), (330, 1), (470, 2)]
    assert dropped == [360]

    # only the last free generator is held back, and only at or below the level
    small_power = [(T + 100) ** 2] * 3
    taken, dropped, _ = cfr.allocate_by_power([300, 330, 360], small_power, reserve=T + 100)
    assert taken == [(300, 0), (330, 1)] and dropped == [360]
    taken, dropped, _ = cfr.allocate_by_power([300, 330, 360], small_power, reserve=T + 99)
    assert taken == [(300, 0), (330, 1), (360, 2)] and dropped == []


def test_fourth_generator_takes_the_fourth_peak():
    xi, xq, yi, yq, info = one_pass(CLUSTER, generators=4)
    assert info["allocations"] == [(300, 0), (330, 1), (360, 2), (470, 3)]
    assert info["dropped"] == []
    assert abs(np.hypot(yi[470], yq[470]) - T) <= cfr.PEAK_TOLERANCE
