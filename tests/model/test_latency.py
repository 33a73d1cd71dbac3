"""Latency across dropouts, relinks and resets: sender bits to DAC words."""

from dataclasses import dataclass, field

import numpy as np
import pytest

import spec_reference as ref
from signals import band_noise
from fawnmodel import cfr, link, path

NUM_FRAMES = 260
ANCHOR = 142

# The loss of frame k is latched at the latest index the model allows: the
# pass 3 output at n needs the combiner output up to n + 3 (H_max + W_max).
LOOKAHEAD = 3 * (ref.H_MAX + 8)

# The pass 3 output at n also reaches back 3 (H_max + W_max) samples, and the
# two half-band stages hold 46 more.
LOOKBACK = LOOKAHEAD + 46


@dataclass
class Segment:
    """Sender frames first .. stop - 1 seen after a link-domain reset, behind
    offset filler bits. Frames in zero are driven low, frames in corrupt
    carry one flipped bit, and frames in flushed are written to the FIFO but
    dropped by the composite side while it is held in reset."""
    first: int
    stop: int
    offset: int
    zero: tuple = ()
    corrupt: tuple = ()
    flushed: tuple = ()


@dataclass
class History:
    segments: list
    records: list = field(default_factory=list)
    frame_of: list = field(default_factory=list)
    flushed: set = field(default_factory=set)


HISTORIES = {
    "uninterrupted": [Segment(0, NUM_FRAMES, 13)],
    "clock_stop_and_relink": [Segment(0, 100, 5), Segment(140, NUM_FRAMES, 37)],
    "lanes_low_in_lock": [Segment(0, NUM_FRAMES, 21, zero=tuple(range(85, 140)))],
    "link_reset_and_bad_frame": [Segment(0, 70, 0), Segment(139, NUM_FRAMES, 63, corrupt=(139,))],
    "crc_errors_then_clock_stop": [Segment(0, 90, 9, corrupt=(10, 11)),
                                   Segment(137, NUM_FRAMES, 2, corrupt=(139,))],
    "composite_reset": [Segment(0, NUM_FRAMES, 44, flushed=tuple(range(95, ANCHOR)))],
}


def sender(seq0):
    band_a = band_noise(4 * NUM_FRAMES, seed=71)
    band_b = band_noise(4 * NUM_FRAMES, seed=72)
    return band_a, band_b, link.make_frames(band_a, band_b, seq0=seq0)


def receive(frames, segments):
    """Deframer records with the sender frame of each record."""
    history = History(segments)
    deframer = link.Deframer()
    for segment in segments:
        deframer.reset()
        part = [f for f in frames if segment.first <= f.k < segment.stop]
        part = link.drop_frames(part, min(segment.zero), max(segment.zero) + 1, "zero") if segment.zero else part
        for k in segment.corrupt:
            part = link.flip_bit(part, k, 1, 17)
        driven = [f.k for f in part if f.lanes is not None]
        history.flushed.update(segment.flushed)
        rng = np.random.default_rng(segment.offset)
        filler = rng.integers(0, 2, segment.offset).astype(np.uint8)
        bits = [np.concatenate([filler, b[segment.offset:]]) for b in link.lane_bits(part, segment.offset)]
        for record in deframer.feed(bits):
            history.records.append(record)
            history.frame_of.append(driven[(record.bit - segment.offset) // 64])
    return history


def composite_events(history):
    """LinkUp list and invalid frames as the composite side would latch
    them: a run of consecutive frames is one link-up, and the loss is seen at
    the release slot after its last frame."""
    kept = [(k, r) for k, r in zip(history.frame_of, history.records) if k not in history.flushed]
    runs = []
    for k, _ in kept:
        if runs and k == runs[-1][-1] + 1:
            runs[-1].append(k)
        else:
            runs.append([k])
    links, invalid, start = [], [], 0
    for number, run in enumerate(runs):
        records = [r for _, r in kept[start:start + len(run)]]
        start += len(run)
        assert records[0].valid
        invalid += [k for k, r in zip(run, records) if not r.valid]
        if number == len(runs) - 1 and run[-1] == NUM_FRAMES - 1:
            links.append(path.LinkUp(run[0], resume_seq=records[0].seq))
        else:
            last_seq = [r.seq for r in records if r.valid][-1]
            links.append(path.LinkUp(run[0], resume_seq=records[0].seq, last_seq=last_seq,
                                     mute_index=16 * (run[-1] + 1) - LOOKAHEAD))
    return links, invalid


def config():
    passes = (cfr.PassConfig(True, 45000, 4), cfr.PassConfig(True, 42000, 4), cfr.PassConfig(True, 40000, 4))
    return path.Config(*ref.plan_words("30"), passes=passes)


def run_history(name, table, seq0=0):
    band_a, band_b, frames = sender(seq0)
    history = receive(frames, HISTORIES[name])
    links, invalid = composite_events(history)
    bands = path.composite_bands(history.records, links, NUM_FRAMES)
    result = path.run_path(*bands, [(0, config())], (table, table), links, invalid)
    return result, links, invalid, (band_a, band_b)


# the second sender wraps seq from 4095 to 0 at frame 66, inside the first
# link-up of every history
@pytest.fixture(scope="module", params=[0, 4030], ids=["seq0", "seq_wrap"])
def outcomes(request, default_table):
    runs = {name: run_history(name, default_table, request.param) for name in HISTORIES}

    # power-up with the first frame released at the common anchor
    band_a, band_b, _ = sender(request.param)
    links = [path.LinkUp(ANCHOR, resume_seq=(request.param + ANCHOR) % 4096)]
    result = path.run_path(band_a, band_b, [(0, config())], (default_table, default_table), links)
    runs["power_up_at_anchor"] = (result, links, [], (band_a, band_b))
    return runs


def test_histories_resume_on_the_same_frame(outcomes):
    for name in HISTORIES:
        result, links = outcomes[name][:2]
        assert links[0].k_anchor == 2 and links[-1].k_anchor == (2 if name == "uninterrupted" else ANCHOR)
        assert int(np.flatnonzero(~result.mute)[0]) == 32


def released_valid(links, invalid):
    released = np.zeros(NUM_FRAMES, bool)
    for up in links:
        released[up.k_anchor:(NUM_FRAMES if up.k_last is None else up.k_last + 1)] = True
    released[list(invalid)] = False
    return released


def last_anchor(links):
    anchor = np.full(16 * NUM_FRAMES, -1)
    for up in links:
        anchor[16 * up.k_anchor:] = up.k_anchor
    return anchor


def comparable(first, second):
    """Samples that both histories send and that depend only on frames both
    released, under the same anchor."""
    differ = released_valid(*first[1:3]) != released_valid(*second[1:3])
    count = np.concatenate([[0], np.cumsum(differ)])
    n = np.arange(16 * NUM_FRAMES)
    low = np.clip((n - LOOKBACK) // 16, 0, NUM_FRAMES)
    high = np.clip((n + LOOKAHEAD) // 16 + 1, 0, NUM_FRAMES)
    same_frames = count[high] == count[low]
    same_anchor = last_anchor(first[1]) == last_anchor(second[1])
    return same_frames & same_anchor & ~first[0].mute & ~second[0].mute


# the uninterrupted run and the power-up at the anchor share no anchor
NAMES = list(HISTORIES) + ["power_up_at_anchor"]
PAIRS = [(a, b) for a in NAMES for b in NAMES if a < b and {a, b} != {"uninterrupted", "power_up_at_anchor"}]


@pytest.mark.parametrize("first, second", PAIRS)
def test_identical_dac_words_outside_mute(first, second, outcomes):
    one, two = outcomes[first], outcomes[second]
    mask = comparable(one, two)
    before = mask & (np.arange(16 * NUM_FRAMES) < 16 * ANCHOR)
    after = mask & (np.arange(16 * NUM_FRAMES) >= 16 * ANCHOR)
    if "power_up_at_anchor" not in (first, second):
        assert np.count_nonzero(before) > 200
    if "uninterrupted" not in (first, second):
        assert np.count_nonzero(after) > 1500
    assert np.array_equal(one[0].dac_i[mask], two[0].dac_i[mask])
    assert np.array_equal(one[0].dac_q[mask], two[0].dac_q[mask])
    assert np.count_nonzero(one[0].dac_i[mask]) > 0.9 * np.count_nonzero(mask)


@pytest.mark.parametrize("name", list(HISTORIES))
def test_output_is_function_of_released_frames(name, outcomes, default_table):
    result, links, invalid, (band_a, band_b) = outcomes[name]

    # the sender's own band samples, released frames only
    direct = path.run_path(band_a, band_b, [(0, config())], (default_table, default_table), links, invalid)
    assert np.array_equal(result.dac_i, direct.dac_i) and np.array_equal(result.dac_q, direct.dac_q)

    # other payload in frames that were never released changes nothing
    released = released_valid(links, invalid)
    changed = np.arange(4 * NUM_FRAMES) % 3 == 0
    other_a = tuple(np.where(changed & ~np.repeat(released, 4), -v, v) for v in band_a)
    again = path.run_path(other_a, band_b, [(0, config())], (default_table, default_table), links, invalid)
    assert np.array_equal(result.dac_i, again.dac_i) and np.array_equal(result.dac_q, again.dac_q)
    assert (~released).any()
