"""CRC, frame layout and deframer."""

import numpy as np
import pytest

import spec_reference as ref
from fawnmodel import link


def random_slots(rng):
    return [[int(v) for v in rng.integers(-32768, 32768, 4)] for _ in range(4)]


def model_frame(seq, slots, a_on=True, b_on=True):
    band_a = [(row[0], row[1]) for row in slots]
    band_b = [(row[2], row[3]) for row in slots]
    return link.build_frame(seq, band_a, band_b, a_on, b_on)


def send(num_frames, seed=1, seq0=0):
    rng = np.random.default_rng(seed)
    band_a = rng.integers(-32768, 32768, (2, 4 * num_frames))
    band_b = rng.integers(-32768, 32768, (2, 4 * num_frames))
    frames = link.make_frames((band_a[0], band_a[1]), (band_b[0], band_b[1]), seq0=seq0)
    return frames, band_a, band_b


def feed_frames(deframer, frames, offset=0):
    return deframer.feed(link.lane_bits(frames, offset))


# CRC

def test_crc_check_value():
    assert ref.crc32_bitwise(b"123456789") == 0xFC891918
    assert link.crc32(b"123456789") == 0xFC891918


def test_crc_of_frames_against_bitwise_reference():
    rng = np.random.default_rng(7)
    for seq, a_on, b_on in [(0, True, True), (1, True, False), (2748, False, True), (4095, False, False)]:
        slots = random_slots(rng)
        expected_bytes = ref.crc_bytes(seq, a_on, b_on, slots)
        band_a = [(row[0], row[1]) for row in slots]
        band_b = [(row[2], row[3]) for row in slots]
        assert link.frame_bytes(seq, a_on, b_on, band_a, band_b) == expected_bytes
        assert link.crc32(expected_bytes) == ref.crc32_bitwise(expected_bytes)


# frame layout

def test_frame_lane_words():
    rng = np.random.default_rng(11)
    cases = [(0, [[-32768, 32767, -1, 1]] * 4, True, True)]
    cases += [(int(rng.integers(4096)), random_slots(rng), bool(a), bool(b)) for a in (0, 1) for b in (0, 1)]
    for seq, slots, a_on, b_on in cases:
        words = model_frame(seq, slots, a_on, b_on)
        assert [int(w) for w in words] == ref.lane_words(seq, a_on, b_on, slots)
        assert words[4] >> 48 == 0xF98A
        assert (words[4] >> 32) & 0xFFFF == (a_on << 15) | (b_on << 14) | seq


def test_wire_order_msb_first():
    frames, band_a, band_b = send(3, seed=3, seq0=4094)
    assert [f.seq for f in frames] == [4094, 4095, 0]
    bits = link.lane_bits(frames)
    for k, frame in enumerate(frames):
        slots = [[int(band_a[0][4 * k + s]), int(band_a[1][4 * k + s]),
                  int(band_b[0][4 * k + s]), int(band_b[1][4 * k + s])] for s in range(4)]
        expected = ref.lane_words(frame.seq, True, True, slots)
        for lane in range(5):
            sent = [int(b) for b in bits[lane][64 * k:64 * k + 64]]
            assert sent == ref.word_to_bits(expected[lane]), f"frame {k} lane {lane}"
    assert [int(b) for b in bits[4][:16]] == ref.word_to_bits(0xF98A, 16)


# deframer

SYNC_BITS = np.array(ref.word_to_bits(0xF98A, 16), dtype=np.uint8)


def sync_free_filler(rng, length, frame_start):
    """Random filler whose lane 4 holds no sync word that starts inside it."""
    while True:
        filler = rng.integers(0, 2, (5, length)).astype(np.uint8)
        if length == 0:
            return filler
        joined = np.concatenate([filler[4], frame_start])
        windows = np.lib.stride_tricks.sliding_window_view(joined[:length + 15], 16)
        if not (windows == SYNC_BITS).all(axis=1).any():
            return filler


@pytest.mark.parametrize("offset", range(0, 80))
def test_hunt_at_every_bit_offset(offset):
    frames, band_a, band_b = send(8, seed=100 + offset)
    rng = np.random.default_rng(offset)
    bits = link.lane_bits(frames)
    filler = sync_free_filler(rng, offset, bits[4][:15])
    stream = [np.concatenate([filler[lane], bits[lane]]) for lane in range(5)]

    deframer = link.Deframer()
    records = deframer.feed(stream)
    assert deframer.locked
    assert [r.seq for r in records] == list(range(2, 8))
    for r in records:
        k = r.seq
        assert r.valid and r.bit == offset + 64 * k
        expected = np.stack([band_a[0][4 * k:4 * k + 4], band_a[1][4 * k:4 * k + 4],
                             band_b[0][4 * k:4 * k + 4], band_b[1][4 * k:4 * k + 4]], axis=1)
        assert np.array_equal(r.slots, expected)


def test_lock_after_three_good_frames():
    frames, _, _ = send(4)
    deframer = link.Deframer()
    assert feed_frames(deframer, frames[:2]) == [] and not deframer.locked
    written = feed_frames(deframer, frames[2:3])
    assert deframer.locked
    assert [r.seq for r in written] == [2]


def test_no_lock_after_two_good_frames():
    frames, _, _ = send(10)
    frames = link.flip_bit(frames, 2, 4, 0)
    deframer = link.Deframer()
    written = feed_frames(deframer, frames[:5])
    assert written == [] and not deframer.locked
    written = feed_frames(deframer, frames[5:])
    assert deframer.locked
    assert [r.seq for r in written] == [5, 6, 7, 8, 9]


@pytest.mark.parametrize("lane, bit", [(0, 63), (3, 0), (4, 60), (4, 40), (4, 5)])
def test_bad_frame_in_lock_released_as_invalid_zeros(lane, bit):
    frames, _, _ = send(10)
    frames = link.flip_bit(frames, 5, lane, bit)
    deframer = link.Deframer()
    written = feed_frames(deframer, frames)
    assert deframer.locked
    assert [r.seq for r in written] == [2, 3, 4, None, 6, 7, 8, 9]
    bad = written[3]
    assert not bad.valid and bad.bit == 64 * 5
    assert np.array_equal(bad.slots, np.zeros((4, 4)))


def test_three_bad_frames_keep_lock():
    frames, _, _ = send(14)
    for k in (4, 5, 6, 8, 9, 10):
        frames = link.flip_bit(frames, k, 1, 7)
    deframer = link.Deframer()
    written = feed_frames(deframer, frames)
    assert deframer.locked
    assert [r.valid for r in written] == [True] * 2 + [False] * 3 + [True] + [False] * 3 + [True] * 3


def test_unlock_after_four_bad_frames():
    frames, _, _ = send(20)
    for k in (5, 6, 7, 8):
        frames = link.flip_bit(frames, k, 2, 30)
    deframer = link.Deframer()
    written = feed_frames(deframer, frames[:8])
    assert deframer.locked
    written += feed_frames(deframer, frames[8:9])
    assert not deframer.locked

    # nothing is written out of lock, and lock returns after three good frames
    written += feed_frames(deframer, frames[9:])
    assert deframer.locked
    assert [r.seq for r in written] == [2, 3, 4, None, None, None, 11, 12, 13, 14, 15, 16, 17, 18, 19]


def test_cleared_band_flags_give_zero_slots():
    rng = np.random.default_rng(5)
    flags = [(True, True), (True, True), (True, True), (False, True), (True, False), (False, False)]
    rows = [random_slots(rng) for _ in flags]
    frames = [link.Frame(k, k, tuple(model_frame(k, rows[k], *flags[k]))) for k in range(len(flags))]
    deframer = link.Deframer()
    written = feed_frames(deframer, frames)
    assert [r.seq for r in written] == [2, 3, 4, 5]
    for r in written:
        a_on, b_on = flags[r.seq]
        expected = np.array(rows[r.seq], dtype=np.int64)
        expected[:, 0:2] *= a_on
        expected[:, 2:4] *= b_on
        assert (r.a_on, r.b_on) == (a_on, b_on)
        assert np.array_equal(r.slots, expected)
