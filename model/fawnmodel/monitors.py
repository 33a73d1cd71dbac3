"""Capture buffer, CCDF histograms, gap power monitor and saturation counts."""

import math
from dataclasses import dataclass

import numpy as np

from .fixed import epoch_values, saturate
from .path import nco_phase, place, released_frames, round_gain

# Capture
CAPTURE_DEPTH = 16384
CAPTURE_BASE = 0x100000
CAPTURE_TAP_WORDS = 0x8000
TAP_POINTS = 5

# Histograms
HISTOGRAM_BINS = 256
COUNT_MAX = 2**32 - 1

# Saturation counters
CLIPS_MAX = 2**16 - 1

# Gap monitor
GAP_ITERATIONS = 16
GAP_ANGLE_BITS = 20
GAP_FRACTION = 8
GAP_SKIPPED = 4
GAP_BLOCK = 1024
CIC_BITS = 50


def wrap(value, bits):
    """Two's complement wrap of an int64 array to a signed word of the given width."""
    value = np.asarray(value, dtype=np.int64)
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((value & mask) ^ half) - half


# Capture

def tap_signals(result):
    """Signals of the five tap points, indexed by the aligned composite index."""
    return [result.x1, result.passes[0], result.passes[1], result.passes[2],
            (np.asarray(result.dac_i, dtype=np.int64), np.asarray(result.dac_q, dtype=np.int64))]


def kept_after(capture_ctrl):
    """Samples kept after the trigger, CAPTURE_CTRL bits 31:16, where 0 and any count
    above 16384 mean 16384."""
    count = (capture_ctrl >> 16) & 0xFFFF
    return CAPTURE_DEPTH if count == 0 or count > CAPTURE_DEPTH else count


def tap_point(capture_ctrl, tap):
    """Tap point of one tap; codes 5 to 7 select the pass 1 input like code 0."""
    code = (capture_ctrl >> (4 + 4 * tap)) & 0x7
    return code if code < TAP_POINTS else 0


def trigger_position(capture_ctrl):
    """Buffer index of the trigger sample, 16383 - N. It is -1 for N = 16384, so the
    trigger sample itself is then the last one not kept."""
    return CAPTURE_DEPTH - 1 - kept_after(capture_ctrl)


def capture_window(signal, newest):
    """The 16384 samples of one tap that end at aligned index newest, oldest first.
    Samples before index 0 read as zero."""
    values = []
    for part in signal:
        part = np.asarray(part, dtype=np.int64)
        index = np.arange(newest - CAPTURE_DEPTH + 1, newest + 1)
        inside = (index >= 0) & (index < len(part))
        values.append(np.where(inside, part[np.clip(index, 0, len(part) - 1)], 0))
    return values[0], values[1]


def capture(signal, trigger_index, capture_ctrl):
    """Buffer of one tap whose trigger sample has aligned index trigger_index."""
    newest = trigger_index + kept_after(capture_ctrl)
    return capture_window(signal, newest)


def threshold_trigger(signal, start, threshold):
    """First index from start on whose I or Q magnitude exceeds the threshold, or None."""
    part_i = np.abs(np.asarray(signal[0], dtype=np.int64)[start:])
    part_q = np.abs(np.asarray(signal[1], dtype=np.int64)[start:])
    above = np.flatnonzero((part_i > threshold) | (part_q > threshold))
    return None if len(above) == 0 else start + int(above[0])


def capture_words(buffer_i, buffer_q):
    """The 0x8000 words of one tap as the control port returns them: I at even
    addresses and Q at odd ones, 18 bits sign-extended to 32."""
    words = np.empty(2 * len(buffer_i), dtype=np.int64)
    words[0::2] = np.asarray(buffer_i, dtype=np.int64) & 0xFFFFFFFF
    words[1::2] = np.asarray(buffer_q, dtype=np.int64) & 0xFFFFFFFF
    return words


def capture_address(tap, index, quadrature=False):
    return CAPTURE_BASE + CAPTURE_TAP_WORDS * tap + 2 * index + (1 if quadrature else 0)


def words_to_samples(words):
    """Inverse of capture_words; a word that is not a sign-extended 18-bit value raises."""
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    signed = np.where(words & 0x80000000, words - (1 << 32), words)
    if np.any((signed < -(1 << 17)) | (signed >= (1 << 17))):
        raise ValueError("capture word is not an 18-bit value sign-extended to 32 bits")
    return signed[0::2], signed[1::2]


# CCDF histograms

def magnitude_bins(values_i, values_q):
    """Histogram bin of every sample: 8-iteration CORDIC magnitude in 18-bit
    arithmetic from (|I| >> 2, |Q| >> 2), then 32 bins per octave from bit 9 up."""
    x = np.abs(np.asarray(values_i, dtype=np.int64)) >> 2
    y = np.abs(np.asarray(values_q, dtype=np.int64)) >> 2
    for i in range(8):
        up = y >= 0
        x, y = (np.where(up, x + (y >> i), x - (y >> i)),
                np.where(up, y - (x >> i), y + (x >> i)))
        x, y = wrap(x, 18), wrap(y, 18)
    magnitude = x
    if np.any(magnitude < 0):
        raise ValueError("CORDIC magnitude left the 18-bit range")
    lead = np.full(magnitude.shape, -1, dtype=np.int64)
    for bit in range(18):
        lead += (magnitude >> bit) > 0
    fraction = (magnitude >> np.maximum(lead - 5, 0)) & 0x1F
    return np.where(lead >= 9, 32 * (lead - 9) + fraction, 0)


def histogram(values_i, values_q, live):
    """Counts per bin of the live samples, saturating at 2**32 - 1."""
    live = np.asarray(live, dtype=bool)
    bins = magnitude_bins(np.asarray(values_i)[live], np.asarray(values_q)[live])
    counts = np.bincount(bins, minlength=HISTOGRAM_BINS).astype(np.int64)
    return np.minimum(counts, COUNT_MAX)


def live_samples(links, num_samples, invalid=()):
    """Live marker per aligned index: the sample's frame was released."""
    released = released_frames(links, -(-num_samples // 16), invalid)
    return np.repeat(released, 16)[:num_samples]


# Gap power monitor

def gap_atan():
    """atan(2**-i) in units of 2**-20 turn, rounded."""
    return [int(round(math.atan(2.0**-i) / (2 * math.pi) * 2**GAP_ANGLE_BITS)) for i in range(GAP_ITERATIONS)]


def gap_mix(values_i, values_q, phase):
    """Turn every sample by minus its 32-bit phase: quarter turns from bits 31:30,
    then 16 micro-rotations on 22-bit values against -phase[29:12], then >> 2."""
    values_i = np.asarray(values_i, dtype=np.int64) << 2
    values_q = np.asarray(values_q, dtype=np.int64) << 2
    phase = np.asarray(phase, dtype=np.int64) & 0xFFFFFFFF
    quarter = phase >> 30
    x = np.select([quarter == 0, quarter == 1, quarter == 2], [values_i, values_q, -values_i], -values_q)
    y = np.select([quarter == 0, quarter == 1, quarter == 2], [values_q, -values_i, -values_q], values_i)
    angle = -((phase >> 12) & 0x3FFFF)
    for i, step in enumerate(gap_atan()):
        forward = angle >= 0
        x, y = (np.where(forward, x - (y >> i), x + (y >> i)),
                np.where(forward, y + (x >> i), y - (x >> i)))
        x, y = wrap(x, 22), wrap(y, 22)
        angle = np.where(forward, angle - step, angle + step)
    return x >> 2, y >> 2


def cic(values, rate, last_inputs):
    """Third-order CIC of rate R at the outputs whose newest input has the given
    indices, in 50-bit modulo arithmetic (inputs before index 0 are zero)."""
    values = np.asarray(values, dtype=np.int64)
    # int64 wraps modulo 2**64, and the true output fits 50 bits, so the wrapped sums are exact
    with np.errstate(over="ignore"):
        integral = np.cumsum(np.cumsum(np.cumsum(values)))
        padded = np.concatenate([np.zeros(3 * rate, dtype=np.int64), integral])
        at = np.asarray(last_inputs, dtype=np.int64) + 3 * rate
        output = padded[at] - 3 * padded[at - rate] + 3 * padded[at - 2 * rate] - padded[at - 3 * rate]
    return wrap(output, CIC_BITS)


def gap_rate_log2(monitor_ctrl):
    code = (monitor_ctrl >> 8) & 0xF
    return min(max(code, 6), 10)


@dataclass
class GapBlock:
    first_input: int
    last_input: int
    power: int


def gap_power(values_i, values_q, gap_freq, monitor_ctrl, origin, first_output, blocks=None):
    """GAP_POWER of each whole block after a start.

    origin is the aligned index of the sample turned by phase zero, and the phase
    advances by gap_freq every sample from there. first_output is the index of the
    newest input of the first CIC output after the start; the first four outputs are
    skipped and every following 1024 outputs make one block."""
    width = gap_rate_log2(monitor_ctrl)
    rate = 1 << width
    length = len(values_i)
    start = max(origin, 0)
    index = np.arange(start, length)
    phase = ((index - origin) * (gap_freq & 0xFFFFFFFF)) & 0xFFFFFFFF
    mixed_i = np.zeros(length, dtype=np.int64)
    mixed_q = np.zeros(length, dtype=np.int64)
    mixed_i[start:], mixed_q[start:] = gap_mix(np.asarray(values_i)[start:], np.asarray(values_q)[start:], phase)
    counted = first_output + rate * GAP_SKIPPED
    available = (length - 1 - counted) // rate + 1
    whole = available // GAP_BLOCK if blocks is None else min(blocks, available // GAP_BLOCK)
    if whole <= 0:
        return []
    outputs = counted + rate * np.arange(whole * GAP_BLOCK)
    scaled_i = cic(mixed_i, rate, outputs) >> (3 * width - GAP_FRACTION)
    scaled_q = cic(mixed_q, rate, outputs) >> (3 * width - GAP_FRACTION)
    result = []
    for block in range(whole):
        part = slice(block * GAP_BLOCK, (block + 1) * GAP_BLOCK)
        total = sum(int(v) * int(v) for v in scaled_i[part]) + sum(int(v) * int(v) for v in scaled_q[part])
        result.append(GapBlock(int(outputs[part.start]) - 3 * (rate - 1), int(outputs[part.stop - 1]),
                               min(total // GAP_BLOCK, COUNT_MAX)))
    return result


def gap_power_db(power, reference):
    """Ratio of two GAP_POWER values in dB."""
    return 10 * math.log10(power / reference)


# Saturation

def combiner_sums(result, epochs, links):
    """Placed bands scaled by the composite gain before the combiner's saturation, as the path builds them."""
    n = len(result.x1[0])
    index, configs = epoch_values(epochs, n)
    freq_a = np.array([c.freq_a for c in configs], dtype=np.int64)[index]
    freq_b = np.array([c.freq_b for c in configs], dtype=np.int64)[index]
    gain = np.array([c.gain for c in configs], dtype=np.int64)[index]
    clears = [16 * up.k_anchor for up in links]
    pa = place(*result.up_a, nco_phase(freq_a, clears))
    pb = place(*result.up_b, nco_phase(freq_b, clears))
    return (pa[0] + pb[0]) << gain, (pa[1] + pb[1]) << gain


def clipped(values_i, values_q, bits):
    """Samples whose I or Q lies outside a signed word of the given width."""
    values_i = np.asarray(values_i, dtype=np.int64)
    values_q = np.asarray(values_q, dtype=np.int64)
    return (saturate(values_i, bits) != values_i) | (saturate(values_q, bits) != values_q)


def combiner_saturation(result, epochs, links):
    """Per sample: the combiner clipped I or Q."""
    sum_i, sum_q = combiner_sums(result, epochs, links)
    return clipped(sum_i, sum_q, 18)


def output_saturation(result):
    """Per sample: the output stage clipped an unmuted word."""
    y_i, y_q = result.passes[2]
    gain = getattr(result, "gain", None)
    gain = np.zeros(len(y_i), dtype=np.int64) if gain is None else gain
    return clipped(round_gain(y_i, gain), round_gain(y_q, gain), 16) & ~np.asarray(result.mute, dtype=bool)


def clip_count(flags, upto=None):
    """COMBINER_CLIPS or OUTPUT_CLIPS from per-sample flags: the flagged samples with an
    aligned index below upto (all of them if None), stopping at 65535."""
    flags = np.asarray(flags, dtype=bool)
    stop = len(flags) if upto is None else int(np.clip(upto, 0, len(flags)))
    return min(int(np.count_nonzero(flags[:stop])), CLIPS_MAX)


def combiner_clips(result, epochs, links, upto=None):
    return clip_count(combiner_saturation(result, epochs, links), upto)


def output_clips(result, upto=None):
    return clip_count(output_saturation(result), upto)
