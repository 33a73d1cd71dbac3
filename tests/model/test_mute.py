"""Mute at power-up, at a loss and after a second loss."""

import numpy as np

import spec_reference as ref
from signals import band_noise
from fawnmodel import cfr, path, tables

NUM_FRAMES = 160
N = 16 * NUM_FRAMES

# A loss at 3 us after a link-up: 3 us is 23 frames of 130.2 ns.
RELOSS_GAP_FRAMES = 23

# the model's look-ahead from the combiner to the pass 3 output
LOOKAHEAD = 3 * (ref.H_MAX + 8)

# Lag from a frame's release slot to the output stage, about 35 frames
# (upsamplers, three passes of D = 164, output stage and pad). The loss of
# frame k is latched at MUTE_INDEX = 16 k - OUTPUT_LAG.
OUTPUT_LAG = 16 * 35


def run(links, default_table, level=0.25, enable=True):
    band_a = band_noise(4 * NUM_FRAMES, seed=81, level=level)
    band_b = band_noise(4 * NUM_FRAMES, seed=82, level=level)
    passes = (cfr.PassConfig(enable, 45000, 4),) * 3
    config = path.Config(*ref.plan_words("30"), passes=passes)
    return path.run_path(band_a, band_b, [(0, config)], (default_table, default_table), links)


def expected_dac(result, mute):
    y_i, y_q = result.passes[2]
    dac_i = np.where(mute, 0, np.clip((y_i + 1) >> 1, -32768, 32767))
    dac_q = np.where(mute, 0, np.clip((y_q + 1) >> 1, -32768, 32767))
    return dac_i, dac_q


def assert_muted_exactly(result, muted):
    assert np.array_equal(result.mute, muted)
    dac_i, dac_q = expected_dac(result, muted)
    assert np.array_equal(result.dac_i, dac_i) and np.array_equal(result.dac_q, dac_q)
    assert np.count_nonzero(result.dac_i[~muted]) > 0.9 * np.count_nonzero(~muted)


def test_power_up_muted_until_first_anchor(default_table):
    result = run([path.LinkUp(5, resume_seq=5)], default_table)
    muted = np.arange(N) < 16 * 5
    assert_muted_exactly(result, muted)


def test_muted_from_mute_index_to_next_anchor(default_table):
    k_lost = 60
    mute_index = 16 * k_lost - LOOKAHEAD
    links = [path.LinkUp(0, resume_seq=0, last_seq=k_lost - 1, mute_index=mute_index),
             path.LinkUp(100, resume_seq=100)]
    result = run(links, default_table)
    n = np.arange(N)
    muted = (n >= mute_index) & (n < 16 * 100)
    assert_muted_exactly(result, muted)

    # the unreleased frames enter the upsamplers as zeros: the last released
    # band sample 4 k_lost - 1 leaves the half-band stages after their memory
    memory = 2 * (len(tables.load_halfband("hb1")) - 1) + len(tables.load_halfband("hb2")) - 1
    last = 4 * (4 * k_lost - 1) + memory
    assert np.any(result.up_a[0][16 * k_lost - 64:16 * k_lost])
    assert not np.any(result.up_a[0][last + 1:16 * 100]) and not np.any(result.up_a[1][last + 1:16 * 100])


def test_second_loss_discards_earlier_resume(default_table):
    """The link comes back at frame 50 and is lost again 3 us later. The loss
    is declared while the anchor's resume marker is still in the pipeline,
    so the output stays muted until the data of the next link-up."""
    k_second_loss = 50 + RELOSS_GAP_FRAMES
    second_mute = 16 * k_second_loss - OUTPUT_LAG
    assert second_mute < 16 * 50
    links = [path.LinkUp(0, resume_seq=0, last_seq=29, mute_index=16 * 30 - LOOKAHEAD),
             path.LinkUp(50, resume_seq=50, last_seq=k_second_loss - 1, mute_index=second_mute),
             path.LinkUp(120, resume_seq=120)]
    result = run(links, default_table)
    n = np.arange(N)
    muted = (n >= 16 * 30 - LOOKAHEAD) & (n < 16 * 120)
    assert_muted_exactly(result, muted)


def test_second_loss_after_resume_reached_output(default_table):
    links = [path.LinkUp(0, resume_seq=0, last_seq=29, mute_index=16 * 30 - LOOKAHEAD),
             path.LinkUp(50, resume_seq=50, last_seq=99, mute_index=16 * 100 - LOOKAHEAD),
             path.LinkUp(120, resume_seq=120)]
    result = run(links, default_table)
    n = np.arange(N)
    muted = ((n >= 16 * 30 - LOOKAHEAD) & (n < 16 * 50)) | ((n >= 16 * 100 - LOOKAHEAD) & (n < 16 * 120))
    assert_muted_exactly(result, muted)


def test_output_stage_rounds_and_saturates(default_table):
    links = [path.LinkUp(0)]
    result = run(links, default_table, level=0.6, enable=False)
    y_i = result.passes[2][0]
    assert np.count_nonzero(y_i >= 65535) > 10 and np.count_nonzero(y_i < -65536) > 10
    dac_i, dac_q = expected_dac(result, np.zeros(N, bool))
    assert np.array_equal(result.dac_i, dac_i) and np.array_equal(result.dac_q, dac_q)
    assert result.dac_i.dtype == np.int16
