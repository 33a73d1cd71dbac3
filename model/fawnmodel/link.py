"""Link framing, CRC-32 and the bit-level deframer."""

from dataclasses import dataclass, replace

import numpy as np

from .fixed import as_iq

SYNC_WORD = 0xF98A
FRAME_BITS = 64
LOCK_GOOD = 3
UNLOCK_BAD = 4


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
        table.append(crc & 0xFFFFFFFF)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in bytes(data):
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc ^ 0xFFFFFFFF


def header_word(seq, a_on, b_on):
    return (int(bool(a_on)) << 15) | (int(bool(b_on)) << 14) | (seq & 0xFFF)


def _slot_words(band_a, band_b):
    words = []
    for s in range(4):
        words.append([int(band_a[s][0]) & 0xFFFF, int(band_a[s][1]) & 0xFFFF,
                      int(band_b[s][0]) & 0xFFFF, int(band_b[s][1]) & 0xFFFF])
    return words


def _crc_bytes(header, words):
    data = bytearray(SYNC_WORD.to_bytes(2, "big") + header.to_bytes(2, "big"))
    for slot in words:
        for word in slot:
            data += word.to_bytes(2, "big")
    return bytes(data)


def frame_bytes(seq, a_on, b_on, band_a, band_b):
    return _crc_bytes(header_word(seq, a_on, b_on), _slot_words(band_a, band_b))


def build_frame(seq, band_a, band_b, a_on=True, b_on=True):
    header = header_word(seq, a_on, b_on)
    words = _slot_words(band_a, band_b)
    crc = crc32(_crc_bytes(header, words))
    lanes = []
    for lane in range(4):
        value = 0
        for s in range(4):
            value = (value << 16) | words[s][lane]
        lanes.append(value)
    lanes.append((SYNC_WORD << 48) | (header << 32) | crc)
    return lanes


@dataclass(frozen=True)
class Frame:
    k: int
    seq: int
    lanes: tuple = None


def make_frames(band_a, band_b, seq0=0, a_on=True, b_on=True):
    ai, aq = as_iq(band_a)
    bi, bq = as_iq(band_b)
    if len(ai) % 4 or len(ai) != len(bi):
        raise ValueError("bands must have equal length, a multiple of 4")
    frames = []
    for k in range(len(ai) // 4):
        cut = slice(4 * k, 4 * k + 4)
        slots_a = list(zip(ai[cut], aq[cut]))
        slots_b = list(zip(bi[cut], bq[cut]))
        seq = (seq0 + k) & 0xFFF
        frames.append(Frame(k, seq, tuple(build_frame(seq, slots_a, slots_b, a_on, b_on))))
    return frames


def flip_bit(frames, k, lane, bit):
    out = list(frames)
    position = [f.k for f in out].index(k)
    lanes = list(out[position].lanes)
    lanes[lane] ^= 1 << bit
    out[position] = replace(out[position], lanes=tuple(lanes))
    return out


def drop_frames(frames, k_start, k_stop, mode):
    if mode not in ("off", "zero"):
        raise ValueError("mode is 'off' or 'zero'")
    blank = None if mode == "off" else (0, 0, 0, 0, 0)
    return [replace(f, lanes=blank) if k_start <= f.k < k_stop else f for f in frames]


def _word_bits(words):
    raw = np.array(words, dtype=">u8").view(np.uint8)
    return np.unpackbits(raw)


def lane_bits(frames, offset=0):
    driven = [f for f in frames if f.lanes is not None]
    filler = np.zeros(offset, dtype=np.uint8)
    out = []
    for lane in range(5):
        bits = _word_bits([f.lanes[lane] for f in driven]) if driven else np.zeros(0, np.uint8)
        out.append(np.concatenate([filler, bits]))
    return out


@dataclass
class FrameRecord:
    seq: object
    valid: bool
    a_on: bool
    b_on: bool
    slots: np.ndarray
    bit: int


def _signed16(word):
    return word - 0x10000 if word & 0x8000 else word


class Deframer:
    """Hunts on lane 4 at every bit offset, checks each 64-bit frame and
    writes records while in lock. The bits of a frame that has been checked
    are never searched again, so after a failed frame the hunt resumes at
    its end."""

    def __init__(self):
        self.reset()
        self.stats = {"good": 0, "bad": 0, "locks": 0, "unlocks": 0}

    def reset(self):
        self.bits = [np.zeros(0, np.uint8) for _ in range(5)]
        self.base = 0
        self.pos = 0
        self.state = "hunt"
        self.good = 0
        self.bad = 0

    @property
    def locked(self):
        return self.state == "lock"

    def _word(self, lane, start):
        chunk = self.bits[lane][start - self.base:start - self.base + FRAME_BITS]
        return int.from_bytes(np.packbits(chunk).tobytes(), "big")

    def _check(self, start):
        lanes = [self._word(lane, start) for lane in range(5)]
        sync = lanes[4] >> 48
        header = (lanes[4] >> 32) & 0xFFFF
        words = [[(lanes[lane] >> (48 - 16 * s)) & 0xFFFF for lane in range(4)] for s in range(4)]
        good = sync == SYNC_WORD and crc32(_crc_bytes(header, words)) == lanes[4] & 0xFFFFFFFF
        return good, header, words

    def _record(self, start, good, header, words):
        slots = np.zeros((4, 4), dtype=np.int64)
        a_on = bool(header >> 15 & 1) if good else False
        b_on = bool(header >> 14 & 1) if good else False
        if good:
            for s in range(4):
                if a_on:
                    slots[s, 0:2] = [_signed16(words[s][0]), _signed16(words[s][1])]
                if b_on:
                    slots[s, 2:4] = [_signed16(words[s][2]), _signed16(words[s][3])]
        return FrameRecord(header & 0xFFF if good else None, good, a_on, b_on, slots, start)

    def _find_sync(self, end):
        lane4 = self.bits[4]
        first = self.pos - self.base
        last = end - self.base - FRAME_BITS
        if last < first:
            return None
        span = lane4[first:last + 16]
        pattern = np.array([(SYNC_WORD >> (15 - b)) & 1 for b in range(16)], dtype=np.uint8)
        windows = np.lib.stride_tricks.sliding_window_view(span, 16)
        hits = np.flatnonzero((windows == pattern).all(axis=1))
        if len(hits) == 0:
            self.pos = last + 1 + self.base
            return None
        return int(hits[0]) + first + self.base

    def feed(self, bits):
        if len({len(b) for b in bits}) != 1 or len(bits) != 5:
            raise ValueError("five lanes of equal length expected")
        self.bits = [np.concatenate([old, np.asarray(new, dtype=np.uint8)])
                     for old, new in zip(self.bits, bits)]
        end = self.base + len(self.bits[0])
        written = []
        while True:
            if self.state == "hunt":
                start = self._find_sync(end)
                if start is None:
                    break
            else:
                start = self.pos
                if start + FRAME_BITS > end:
                    break
            good, header, words = self._check(start)
            self.stats["good" if good else "bad"] += 1
            self.pos = start + FRAME_BITS
            if self.state == "lock":
                if good:
                    self.bad = 0
                else:
                    self.bad += 1
                if self.bad == UNLOCK_BAD:
                    self.state = "hunt"
                    self.stats["unlocks"] += 1
                else:
                    written.append(self._record(start, good, header, words))
            elif good:
                self.good = self.good + 1 if self.state == "verify" else 1
                self.state = "verify"
                if self.good == LOCK_GOOD:
                    self.state = "lock"
                    self.bad = 0
                    self.stats["locks"] += 1
                    written.append(self._record(start, good, header, words))
            else:
                self.state = "hunt"
                self.good = 0
        keep = max(0, min(self.pos, end) - self.base)
        self.bits = [b[keep:] for b in self.bits]
        self.base += keep
        return written
