"""Commit epochs: every stage switches at the commit index, pulses keep the
configuration of their peak sample."""

import numpy as np
import pytest

import spec_reference as ref
from signals import band_noise
from fawnmodel import cfr, path

NUM_FRAMES = 96
N = 16 * NUM_FRAMES
COMMIT = 16 * 45
RETUNE_HZ = 5.0e6


def short_table(table, half):
    short = np.array(table, dtype=np.int64)
    short[half + 1:] = 0
    return short


def epochs_for(change):
    passes = (cfr.PassConfig(True, 45000, 4), cfr.PassConfig(True, 42000, 3), cfr.PassConfig(True, 40000, 5))
    freq_a, freq_b = ref.plan_words("30")
    before = path.Config(freq_a, freq_b, 0, passes)
    if change == "retune_b":
        after = path.Config(freq_a, ref.freq_word(30.0e6 + RETUNE_HZ), 0, passes)
    elif change == "weight_threshold_window":
        after = path.Config(freq_a, freq_b, 0, (cfr.PassConfig(True, 38000, 8, 50000),
                                                 cfr.PassConfig(True, 47000, 2, 10000),
                                                 cfr.PassConfig(False, 40000, 5)))
    else:
        after = path.Config(freq_a, freq_b, 1, passes)
    return [(0, before), (COMMIT, after)]


def at_factory(epochs, tables, pass_index):
    def at(n):
        config = epochs[1][1] if n >= epochs[1][0] else epochs[0][1]
        p = config.passes[pass_index]
        return p.enable, p.threshold, p.window, p.weight_a, config.freq_a, config.freq_b, tables[config.table_bank]
    return at


@pytest.fixture(scope="module")
def runs(default_table):
    band_a = band_noise(4 * NUM_FRAMES, seed=91)
    band_b = band_noise(4 * NUM_FRAMES, seed=92)
    tables = (default_table, short_table(default_table, 30))
    out = {}
    for change in ("retune_b", "weight_threshold_window", "table_bank"):
        epochs = epochs_for(change)
        out[change] = (epochs, tables, path.run_path(band_a, band_b, epochs, tables))
    return out


@pytest.mark.parametrize("change", ["retune_b", "weight_threshold_window", "table_bank"])
@pytest.mark.parametrize("pass_index", [0, 1, 2], ids=["pass1", "pass2", "pass3"])
def test_pass_switches_at_commit_index(change, pass_index, runs):
    epochs, tables, result = runs[change]
    stage = result.x1 if pass_index == 0 else result.passes[pass_index - 1]
    y_i, y_q, cands, taken, dropped = ref.run_pass(stage[0].tolist(), stage[1].tolist(),
                                                    at_factory(epochs, tables, pass_index))
    info = result.info[pass_index]
    assert info["candidates"].tolist() == cands
    assert info["allocations"] == taken and info["dropped"] == dropped
    assert result.passes[pass_index][0].tolist() == y_i
    assert result.passes[pass_index][1].tolist() == y_q


@pytest.mark.parametrize("pass_index", [0, 1, 2], ids=["pass1", "pass2", "pass3"])
def test_retune_straddles_commit_in_every_pass(pass_index, runs):
    """Pulses on both sides of the commit overlap it, so a pass that picked
    its words by output sample instead of by peak sample would differ."""
    epochs, tables, result = runs["retune_b"]
    peaks = [n0 for n0, _ in result.info[pass_index]["allocations"]]
    assert any(COMMIT - 100 <= n0 < COMMIT for n0 in peaks)
    assert any(COMMIT <= n0 < COMMIT + 100 for n0 in peaks)

    stage = result.x1 if pass_index == 0 else result.passes[pass_index - 1]
    before, after = epochs[0][1], epochs[1][1]
    wrong = ref.run_pass(stage[0].tolist(), stage[1].tolist(),
                         lambda n: (True, before.passes[pass_index].threshold, before.passes[pass_index].window,
                                    32768, before.freq_a, before.freq_b, tables[0]))
    assert result.passes[pass_index][0].tolist() != wrong[0]


def test_placement_retune_keeps_phase_continuous(runs):
    epochs, _, result = runs["retune_b"]
    words = [(c.freq_a, c.freq_b) for _, c in epochs]

    def word(band):
        return lambda n: words[1][band] if n >= COMMIT else words[0][band]

    placed = [ref.place(u[0].tolist(), u[1].tolist(), word(b), 0) for b, u in enumerate((result.up_a, result.up_b))]
    x_i = [ref.sat(a + b, 18) for a, b in zip(placed[0][0], placed[1][0])]
    x_q = [ref.sat(a + b, 18) for a, b in zip(placed[0][1], placed[1][1])]
    assert result.x1[0].tolist() == x_i and result.x1[1].tolist() == x_q


def isolated_run(n0, threshold_before, threshold_after, default_table):
    xi = np.zeros(1200, dtype=np.int64)
    xq = np.zeros(1200, dtype=np.int64)
    xi[n0], xq[n0] = 52000, -30000
    commit = 600
    cfg = [(0, cfr.PassConfig(True, threshold_before, 4, 65536)), (commit, cfr.PassConfig(True, threshold_after, 4, 0))]
    table = [(0, default_table), (commit, short_table(default_table, 20))]
    words = ref.plan_words("30")
    freq_b = [(0, words[1]), (commit, ref.freq_word(35.0e6))]
    return cfr.run_pass(xi, xq, cfg, table, words[0], freq_b)


@pytest.mark.parametrize("n0", [599, 600])
def test_pulse_uses_configuration_of_its_peak(n0, default_table):
    y_i, y_q, info = isolated_run(n0, 40000, 40000, default_table)
    assert [a[0] for a in info["allocations"]] == [n0]
    old = n0 < 600
    words = ref.plan_words("30")
    freq_b = words[1] if old else ref.freq_word(35.0e6)
    weight = 65536 if old else 0
    tab = default_table if old else short_table(default_table, 20)
    alpha = ref.cordic_excess(52000, -30000, 40000)
    c_i, c_q = ref.pulse(ref.split(alpha, weight), words[0], freq_b, tab)
    expected_i = [-ref.round_s(c, 2) for c in c_i]
    expected_q = [-ref.round_s(c, 2) for c in c_q]
    expected_i[100] += 52000
    expected_q[100] += -30000
    assert y_i[n0 - 100:n0 + 101].tolist() == expected_i
    assert y_q[n0 - 100:n0 + 101].tolist() == expected_q


@pytest.mark.parametrize("n0, expected", [(599, []), (600, [600])])
def test_threshold_of_tested_sample(n0, expected, default_table):
    _, _, info = isolated_run(n0, 70000, 50000, default_table)
    assert info["candidates"].tolist() == expected
