#!/usr/bin/env python3
"""Cinnamony-LDPC reference model."""

import sys

import numpy as np

import ldpc_code as code

WINDOW = 4
LANE = np.arange(code.LIFT)
INFO_COLUMNS = tuple(c for c in range(code.COLUMNS) if c not in code.PARITY_COLUMNS)
LLR_MIN = -32
LLR_MAX = 31
MESSAGE_MAX = 31
POSTERIOR_MAX = 127
DECODE_CYCLES = 60
SHIFT_CYCLES = 56
LLR_BEAT_LLRS = 16
LLR_BEATS = code.TRANSMITTED * code.LIFT // LLR_BEAT_LLRS
DEC_BEAT_BITS = 32
DEC_BEATS = code.TRANSMITTED * code.LIFT // DEC_BEAT_BITS

# Rows in read order as (column, lane index for each check, coupled)
ROW_EDGES = [[(column, (LANE + shift) % code.LIFT, coupled)
              for column, shift, coupled in code.row_edges(row)]
             for row in range(code.ROWS)]


def sat(values, limit):
    return np.clip(values, -limit, limit)


# GF(2) matrices

def parity_matrix():
    """Own columns (384 x 1536) and previous state columns (384 x 128)."""
    size = code.LIFT
    own = np.zeros((code.ROWS * size, code.COLUMNS * size), dtype=np.uint8)
    previous = np.zeros((code.ROWS * size, 2 * size), dtype=np.uint8)
    for row in range(code.ROWS):
        for column, lanes, coupled in ROW_EDGES[row]:
            checks = row * size + LANE
            if coupled:
                previous[checks, code.STATE.index(column) * size + lanes] = 1
            else:
                own[checks, column * size + lanes] = 1
    return own, previous


def gf2_inverse(matrix):
    size = matrix.shape[0]
    work = np.concatenate([matrix.astype(np.uint8), np.eye(size, dtype=np.uint8)], axis=1)
    for pivot in range(size):
        candidates = np.nonzero(work[pivot:, pivot])[0]
        if candidates.size == 0:
            raise ValueError("matrix is singular over GF(2)")
        found = pivot + candidates[0]
        if found != pivot:
            work[[pivot, found]] = work[[found, pivot]]
        others = np.nonzero(work[:, pivot])[0]
        others = others[others != pivot]
        work[others] ^= work[pivot]
    return work[:, size:]


def column_indices(columns):
    return np.concatenate([column * code.LIFT + LANE for column in columns])


class Encoder:
    """Encodes a stream of positions from zero state columns."""

    def __init__(self):
        own, previous = parity_matrix()
        self.own = own
        self.previous = previous
        self.parity_index = column_indices(code.PARITY_COLUMNS)
        self.info_index = column_indices(INFO_COLUMNS)
        self.parity_inverse = gf2_inverse(own[:, self.parity_index])
        self.state = np.zeros(2 * code.LIFT, dtype=np.uint8)

    def encode(self, info):
        """Codeword bits (24 x 64) of the next position for 1,152 information bits."""
        bits = np.zeros(code.COLUMNS * code.LIFT, dtype=np.uint8)
        bits[self.info_index] = info

        # solve the parity columns
        target = (self.own[:, self.info_index].astype(np.int64) @ info
                  + self.previous.astype(np.int64) @ self.state) % 2
        bits[self.parity_index] = (self.parity_inverse.astype(np.int64) @ target) % 2

        self.state = bits[column_indices(code.STATE)].copy()
        return bits.reshape(code.COLUMNS, code.LIFT)

    def syndrome(self, bits, previous_state):
        flat = bits.reshape(-1).astype(np.int64)
        return (self.own.astype(np.int64) @ flat
                + self.previous.astype(np.int64) @ previous_state) % 2


# Channel

def rate():
    return len(INFO_COLUMNS) / code.TRANSMITTED


def channel(bits, ebn0_db, rng, amplitude=24):
    """Quantized channel LLRs (22 x 64) of BPSK over AWGN.

    The demapper scales every LLR so that a noiseless symbol gives
    +-amplitude LSBs instead of 2y/sigma^2. Full-scale inputs make the
    specified posterior add lose the channel value, so 24 (6.0) is used.
    """
    symbols = 1.0 - 2.0 * bits[:code.TRANSMITTED].astype(float)
    sigma = np.sqrt(1.0 / (2.0 * rate() * 10.0 ** (ebn0_db / 10.0)))
    received = symbols + rng.normal(0.0, sigma, symbols.shape)
    scaled = np.floor(amplitude * received + 0.5)
    return np.clip(scaled, LLR_MIN, LLR_MAX).astype(np.int32)


# Check node

class Record:
    """Compressed messages of one row: m1, m2, idx and signs for each check."""

    def __init__(self, m1, m2, index, sign):
        self.m1 = m1
        self.m2 = m2
        self.index = index
        self.sign = sign

    @classmethod
    def zero(cls):
        zeros = np.zeros(code.LIFT, dtype=np.int32)
        return cls(zeros, zeros.copy(), zeros.copy(),
                   np.zeros((code.EDGES_PER_ROW, code.LIFT), dtype=bool))

    def messages(self):
        edge = np.arange(code.EDGES_PER_ROW)[:, None]
        magnitude = np.where(edge == self.index[None, :], self.m2[None, :], self.m1[None, :])
        return np.where(self.sign, -magnitude, magnitude)

    def packed(self):
        word = self.m1 | (self.m2 << 5) | (self.index << 10)
        for edge in range(code.EDGES_PER_ROW):
            word = word | (self.sign[edge].astype(np.int64) << (13 + edge))
        return word


def check_row(posterior, c2v_old, empty_owner=False):
    """One row update over the 64 checks. Returns new posteriors and the record."""
    v2c = sat(posterior - c2v_old, MESSAGE_MAX)
    if empty_owner:
        v2c[-1] = 0

    # find min1, min2 and idx in read order
    magnitude = np.abs(v2c)
    min1 = np.full(v2c.shape[1], MESSAGE_MAX)
    min2 = np.full(v2c.shape[1], MESSAGE_MAX)
    index = np.zeros(v2c.shape[1], dtype=np.int32)
    for edge in range(v2c.shape[0]):
        below1 = magnitude[edge] < min1
        below2 = ~below1 & (magnitude[edge] < min2)
        min2 = np.where(below1, min1, np.where(below2, magnitude[edge], min2))
        min1 = np.where(below1, magnitude[edge], min1)
        index = np.where(below1, edge, index)

    # finalize with the offset
    negative = v2c < 0
    sign = negative ^ np.bitwise_xor.reduce(negative, axis=0)
    record = Record(np.maximum(min1 - code.OFFSET, 0), np.maximum(min2 - code.OFFSET, 0),
                    index, sign)

    updated = sat(v2c + record.messages(), POSTERIOR_MAX)
    return updated, record


# Window decoder

class Position:
    def __init__(self, llr, tag=None):
        self.tag = tag
        self.posterior = np.zeros((code.COLUMNS, code.LIFT), dtype=np.int32)
        self.posterior[:code.TRANSMITTED] = llr
        self.records = [Record.zero() for _ in range(code.ROWS)]
        self.passes = 0

    def decisions(self):
        return (self.posterior[:code.TRANSMITTED] < 0).astype(np.uint8)

    def update_row(self, row, owner):
        """Row update with the coupled column taken from owner (None when empty)."""
        edges = ROW_EDGES[row]
        rotated = np.empty((code.EDGES_PER_ROW, code.LIFT), dtype=np.int32)
        for edge, (column, lanes, coupled) in enumerate(edges):
            source = owner if coupled else self
            if source is None:
                rotated[edge] = 0
            else:
                rotated[edge] = source.posterior[column, lanes]

        empty_owner = edges[-1][2] and owner is None
        updated, record = check_row(rotated, self.records[row].messages(), empty_owner)
        self.records[row] = record

        # write back, except to an empty column owner
        for edge, (column, lanes, coupled) in enumerate(edges):
            target = owner if coupled else self
            if target is not None:
                target.posterior[column, lanes] = updated[edge]


class Window:
    """Four partitions, west (newest) to east, plus the departed position."""

    def __init__(self):
        self.slots = [None] * WINDOW
        self.departed = None
        self.cycle = 0

    def decode_pass(self):
        for row in range(code.ROWS):
            for place, position in enumerate(self.slots):
                if position is not None:
                    owner = self.slots[place + 1] if place + 1 < WINDOW else self.departed
                    position.update_row(row, owner)
        for position in self.slots:
            if position is not None:
                position.passes += 1
        self.cycle += DECODE_CYCLES

    def shift(self, entry):
        """Moves every position east; returns the departing position or None."""
        leaving = self.slots[-1]
        self.departed = leaving
        self.slots = [entry] + self.slots[:-1]
        self.cycle += SHIFT_CYCLES
        return leaving


def decode_stream(entries, passes=1):
    """Decodes entries (LLR arrays, None for an empty position) in window order.

    passes is the pass count of every slot, or a list with one count for each
    entry. Returns the departing valid positions in order; the last four
    entries stay in the window.
    """
    if isinstance(passes, int):
        passes = [passes] * len(entries)
    window = Window()
    departed = []
    for number, entry in enumerate(entries):
        position = None if entry is None else Position(entry, tag=number)
        leaving = window.shift(position)
        if leaving is not None:
            leaving.departure_cycle = window.cycle
            departed.append(leaving)
        for _ in range(passes[number]):
            window.decode_pass()
    return departed


def cycles_per_position(departed):
    """Mean spacing of departures in clk_core cycles."""
    if len(departed) < 2:
        return None
    span = departed[-1].departure_cycle - departed[0].departure_cycle
    return span / (len(departed) - 1)


# Stream formats

def llr_beats(llr):
    """88 LLR words of 96 bits, bit n of the position in beat n/16."""
    flat = llr.reshape(-1).astype(np.int64) & 0x3F
    beats = []
    for beat in range(LLR_BEATS):
        word = 0
        for lane in range(LLR_BEAT_LLRS):
            word |= int(flat[beat * LLR_BEAT_LLRS + lane]) << (6 * lane)
        beats.append(word)
    return beats


def decision_beats(bits):
    """44 decision words of 32 bits."""
    flat = bits[:code.TRANSMITTED].reshape(-1)
    beats = []
    for beat in range(DEC_BEATS):
        word = 0
        for lane in range(DEC_BEAT_BITS):
            word |= int(flat[beat * DEC_BEAT_BITS + lane]) << lane
        beats.append(word)
    return beats


# Self-test

def test_row_update():
    posterior = np.array([40, -30, 60, 25, -50, 33, 18])[:, None]
    c2v_old = np.array([2, -3, 5, 0, -6, 1, 4])[:, None]
    updated, record = check_row(posterior, c2v_old)
    assert updated[:, 0].tolist() == [40, -36, 40, 34, -40, 40, 34], updated[:, 0]
    assert (record.m1[0], record.m2[0], record.index[0]) == (9, 20, 6)
    assert record.packed()[0] == 0x25A89

    # equal magnitudes keep the earlier edge, odd sign parity
    posterior = np.array([40, -30, 60, 25, -50, 15, -10])[:, None]
    updated, record = check_row(posterior, c2v_old)
    assert updated[:, 0].tolist() == [22, -18, 22, 16, -22, 5, -5], updated[:, 0]
    assert (record.m1[0], record.m2[0], record.index[0]) == (9, 9, 5)
    assert record.packed()[0] == 374057

    # empty column owner
    updated, record = check_row(posterior, c2v_old, empty_owner=True)
    assert record.m1[0] == 0 and record.index[0] == 6
    assert updated[:6, 0].tolist() == [31, -27, 31, 25, -31, 14]


def test_encoder(rng):
    encoder = Encoder()
    previous = np.zeros(2 * code.LIFT, dtype=np.uint8)
    for _ in range(6):
        bits = encoder.encode(rng.integers(0, 2, len(INFO_COLUMNS) * code.LIFT, dtype=np.uint8))
        assert not encoder.syndrome(bits, previous).any()

        # flip one bit to show that the check can fail
        broken = bits.copy()
        broken[7, 11] ^= 1
        assert encoder.syndrome(broken, previous).any()
        previous = bits[list(code.STATE)].reshape(-1)


def test_noiseless(rng):
    encoder = Encoder()
    codewords = [encoder.encode(rng.integers(0, 2, len(INFO_COLUMNS) * code.LIFT, dtype=np.uint8))
                 for _ in range(10)]
    entries = [np.where(bits[:code.TRANSMITTED] == 0, 24, -24) for bits in codewords]
    departed = decode_stream(entries)
    assert len(departed) == len(entries) - WINDOW
    for position in departed:
        assert position.passes == WINDOW
        assert np.array_equal(position.decisions(), codewords[position.tag][:code.TRANSMITTED])
    assert cycles_per_position(departed) == DECODE_CYCLES + SHIFT_CYCLES


def test_formats():
    llr = np.arange(code.TRANSMITTED * code.LIFT).reshape(code.TRANSMITTED, code.LIFT) % 64 - 32
    beats = llr_beats(llr)
    assert len(beats) == LLR_BEATS
    assert beats[0] & 0x3F == (-32 & 0x3F)
    assert (beats[1] >> 6) & 0x3F == (llr.reshape(-1)[17] & 0x3F)
    bits = np.zeros((code.TRANSMITTED, code.LIFT), dtype=np.uint8)
    bits[1, 3] = 1
    assert decision_beats(bits)[2] == 1 << 3


def self_test():
    rng = np.random.default_rng(1)
    code.check_tables()
    print("row update: hand-worked cases")
    test_row_update()
    print("encoder: parity checks")
    test_encoder(rng)
    print("window: noiseless stream")
    test_noiseless(rng)
    print("stream formats")
    test_formats()
    print("model self-test pass")


if __name__ == "__main__":
    if sys.argv[1:] not in ([], ["--test"]):
        sys.exit("usage: ldpc_model.py [--test]")
    self_test()
