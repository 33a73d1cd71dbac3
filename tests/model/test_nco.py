"""Sine table, placement NCO and generator NCO."""

import numpy as np
import pytest

import spec_reference as ref
from signals import band_noise
from fawnmodel import cfr, path, tables

ARBITRARY_WORDS = [0, 1, 0x00100000, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x12345679, 0xDEADBEEF]


def plan_ids():
    return [f"plan{name}" for name in ref.BAND_PLANS]


# sine table

def test_quarter_table_matches_definition():
    assert [int(v) for v in tables.load_sine()] == ref.QUARTER
    assert ref.QUARTER[0] == 0 and ref.QUARTER[1023] == 131071


def test_sine_and_cosine_quadrant_rules():
    p = np.arange(4096)
    assert [int(v) for v in tables.sine(p)] == [ref.sine(int(x)) for x in p]
    assert [int(v) for v in tables.cosine(p)] == [ref.cosine(int(x)) for x in p]


def test_sine_symmetry():
    p = np.arange(4096)
    s = tables.sine(p)
    c = tables.cosine(p)
    assert int(c[0]) == 131071 and int(s[0]) == 0
    assert int(s[1024]) == 131071 and int(s[3072]) == -131071
    assert np.array_equal(s[(p + 2048) % 4096], -s)
    assert np.array_equal(s[(2048 - p) % 4096], s)
    assert np.array_equal(c[(-p) % 4096], c)
    assert np.array_equal(c, s[(p + 1024) % 4096])


def test_phase_truncation():
    phases = np.array([0, 0xFFFFF, 0x100000, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF], dtype=np.int64)
    assert [int(v) for v in tables.phase12(phases)] == [0, 0, 1, 2047, 2048, 4095]


# generator NCO

@pytest.mark.parametrize("words", [ref.plan_words(n) for n in ref.BAND_PLANS] +
                         list(zip(ARBITRARY_WORDS, reversed(ARBITRARY_WORDS))),
                         ids=plan_ids() + [f"words{i}" for i in range(len(ARBITRARY_WORDS))])
def test_generator_phase_zero_at_peak(words, default_table):
    freq_a, freq_b = words
    rng = np.random.default_rng(freq_a ^ freq_b)
    parts = [tuple(int(v) for v in rng.integers(-60000, 60000, 4)) for _ in range(4)]
    parts.append((70000, 0, 0, 0))
    columns = [np.array(col) for col in zip(*parts)]
    c_i, c_q = cfr.pulses(*columns, freq_a, freq_b, default_table)
    for row, (a_i, a_q, b_i, b_q) in enumerate(parts):
        # at k = 100 both NCOs sit at phase zero, so C = 131071 and S = 0
        v_i = ref.sat(ref.round_s((a_i + b_i) * 131071, 17), 18)
        v_q = ref.sat(ref.round_s((a_q + b_q) * 131071, 17), 18)
        assert int(c_i[row, 100]) == ref.round_s(v_i * 131071, 15)
        assert int(c_q[row, 100]) == ref.round_s(v_q * 131071, 15)
        expected = ref.pulse((a_i, a_q, b_i, b_q), freq_a, freq_b, default_table)
        assert [int(v) for v in c_i[row]] == expected[0]
        assert [int(v) for v in c_q[row]] == expected[1]


# placement NCO

def placed_reference(result, words, clears):
    """Combiner output rebuilt from the model's upsampler outputs."""
    n = len(result.x1[0])
    out = []
    for band, word in zip((result.up_a, result.up_b), words):
        pieces_i, pieces_q = [], []
        bounds = list(clears) + [n]
        for start, stop in zip(bounds, bounds[1:]):
            pi, pq = ref.place(band[0][start:stop], band[1][start:stop], lambda m: word, 0)
            pieces_i += pi
            pieces_q += pq
        out.append((pieces_i, pieces_q))
    x_i = [ref.sat(a + b, 18) for a, b in zip(out[0][0], out[1][0])]
    x_q = [ref.sat(a + b, 18) for a, b in zip(out[0][1], out[1][1])]
    return x_i, x_q


@pytest.mark.parametrize("words", [ref.plan_words(n) for n in ref.BAND_PLANS] + [(0x0ABCDEF1, 0xF0000001)],
                         ids=plan_ids() + ["arbitrary"])
def test_placement_phase_zero_at_anchor(words, default_table):
    band_a = band_noise(256, seed=21)
    band_b = band_noise(256, seed=22)
    links = [path.LinkUp(3, resume_seq=3, last_seq=30, mute_index=400), path.LinkUp(40, resume_seq=40)]
    config = path.Config(*words, passes=(cfr.PassConfig(enable=False),) * 3)
    result = path.run_path(band_a, band_b, [(0, config)], (default_table, default_table), links)
    clears = [16 * up.k_anchor for up in links]

    # the phase restarts at 16 * k_anchor of each link-up
    x_i, x_q = placed_reference(result, words, [0] + clears)
    start = clears[0]
    assert [int(v) for v in result.x1[0][start:]] == x_i[start:]
    assert [int(v) for v in result.x1[1][start:]] == x_q[start:]

    # the stream after each clear is live, so the comparison above is not vacuous
    for clear in clears:
        for band in (result.up_a, result.up_b):
            assert np.count_nonzero(band[0][clear:clear + 64]) > 32
