# ============================================================================
# limestone_model.py  Reference model of the die-stamping engine
# ============================================================================

from dataclasses import dataclass

import numpy as np

ROW_PIXELS = 2048
ROW_WORDS = 256

# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------
KERNEL = np.array([
    [0, 128, 0, 0],
    [-4, 127, 5, 0],
    [-6, 123, 12, -1],
    [-8, 118, 20, -2],
    [-9, 111, 29, -3],
    [-9, 102, 39, -4],
    [-9, 93, 50, -6],
    [-9, 83, 61, -7],
    [-8, 72, 72, -8],
    [-7, 61, 83, -9],
    [-6, 50, 93, -9],
    [-4, 39, 102, -9],
    [-3, 29, 111, -9],
    [-2, 20, 118, -8],
    [-1, 12, 123, -6],
    [0, 5, 127, -4],
], dtype=np.int64)


def interpolate(taps, phase):
    """taps: four arrays P0..P3, phase: array of 0..15."""
    acc = sum(KERNEL[phase, t] * np.asarray(taps[t], dtype=np.int64) for t in range(4))
    return np.clip((acc + 64) >> 7, 0, 15)


def keys_kernel():
    """Rebuilds the coefficient table from the cubic convolution kernel."""
    def weight(d):
        d = abs(d)
        if d < 1:
            return 1.5 * d**3 - 2.5 * d**2 + 1
        if d < 2:
            return -0.5 * d**3 + 2.5 * d**2 - 4 * d + 2
        return 0.0

    table = []
    for f in range(16):
        t = f / 16
        row = [int(np.floor(weight(t - k) * 128 + 0.5)) for k in (-1, 0, 1, 2)]
        nearest = 1 if f < 8 else 2
        row[nearest] += 128 - sum(row)
        table.append(row)
    return np.array(table, dtype=np.int64)


# ----------------------------------------------------------------------------
# Die table entry
# ----------------------------------------------------------------------------
@dataclass
class Die:
    x0: int
    wm1: int
    y0: int
    hm1: int
    sx: int = 0
    sy: int = 0
    sh: int = 0
    sv: int = 0
    ol: int = 0
    orr: int = 0
    ot: int = 0
    ob: int = 0
    valid: int = 1

    @property
    def w(self):
        return self.wm1 + 1

    @property
    def h(self):
        return self.hm1 + 1

    def covers_row(self, r):
        return bool(self.valid) and self.y0 <= r < self.y0 + self.h

    def owns_row(self, y):
        return bool(self.valid) and self.y0 + self.ot <= y < self.y0 + self.h - self.ob

    def owned_columns(self):
        return 8 * self.x0 + self.ol, 8 * (self.x0 + self.w) - self.orr

    def words(self):
        return [
            self.x0 | self.wm1 << 8 | self.y0 << 16,
            self.hm1 | (self.sx & 63) << 12 | (self.sy & 15) << 18 | self.valid << 31,
            (self.sh & 0xFFF) | (self.sv & 0xFFF) << 16,
            self.ol | self.orr << 8 | self.ot << 16 | self.ob << 24,
        ]


BLANK_DIE = Die(0, 0, 0, 0, valid=0)
WORD_MASKS = (0xFFFFFFFF, 0x803FFFFF, 0x0FFF0FFF, 0x3F3F3F3F)


def table_words(dies):
    entries = list(dies) + [BLANK_DIE] * (16 - len(dies))
    return [word for die in entries for word in die.words()]


# ----------------------------------------------------------------------------
# Shear terms
# ----------------------------------------------------------------------------
def clamp(value, low, high):
    return np.minimum(high, np.maximum(low, value))


def shear_row(die, v):
    return (die.sh * (v - (die.h >> 1))) >> 16


def shear_columns(die):
    u = np.arange(8 * die.w, dtype=np.int64)
    return (die.sv * (u - 4 * die.w)) >> 16


def split(p):
    return p >> 4, p & 15


# ----------------------------------------------------------------------------
# Horizontal pass over one die row
# ----------------------------------------------------------------------------
def resample_row(source, offset, phase):
    """Reads columns u+offset-1 .. u+offset+2 of source, zero outside it."""
    width = len(source)
    padded = np.zeros(width + 16, dtype=np.int64)
    padded[8:8 + width] = source
    u = np.arange(width)
    taps = [padded[8 + u + offset - 1 + t] for t in range(4)]
    return interpolate(taps, np.full(width, phase))


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------
def pass_one(dies, frame_rows, pattern):
    """Ring rows r = -3 .. FRAME_ROWS+2, stored at index r+3."""
    ring = np.zeros((frame_rows + 6, ROW_PIXELS), dtype=np.int64)
    for r in range(-3, frame_rows + 3):
        for die in dies:
            if not die.covers_row(r):
                continue
            v = r - die.y0
            p1 = int(clamp(-(die.sx + shear_row(die, v)), -64, 63))
            offset, phase = split(p1)
            stamp = resample_row(pattern[v, :8 * die.w], offset, phase)
            left = 8 * die.x0
            span = slice(left, left + 8 * die.w)
            ring[r + 3, span] = np.maximum(ring[r + 3, span], stamp)
    return ring


def pass_two(die, ring, y):
    p2 = clamp(-(die.sy + shear_columns(die)), -32, 31)
    k, phase = split(p2)
    x = 8 * die.x0 + np.arange(8 * die.w)
    taps = [ring[y + k - 1 + t + 3, x] for t in range(4)]
    return interpolate(taps, phase)


def stamp_frame(dies, frame_rows, pattern):
    ring = pass_one(dies, frame_rows, pattern)
    out = np.zeros((frame_rows, ROW_PIXELS), dtype=np.int64)
    for y in range(frame_rows):
        for die in dies:
            if not die.owns_row(y):
                continue
            column = pass_two(die, ring, y)
            p3 = int(clamp(-shear_row(die, y - die.y0), -64, 63))
            offset, phase = split(p3)
            result = resample_row(column, offset, phase)
            first, end = die.owned_columns()
            left = 8 * die.x0
            out[y, first:end] = np.maximum(out[y, first:end], result[first - left:end - left])
    return out


def segments(dies, y):
    return sum(1 for die in dies if die.owns_row(y))


# ----------------------------------------------------------------------------
# Pattern stream order
# ----------------------------------------------------------------------------
def need(dies, r):
    return {r - die.y0 for die in dies if die.covers_row(r)}


def stream_rows(dies, frame_rows):
    order = []
    previous = set()
    for r in range(-3, frame_rows + 3):
        current = need(dies, r)
        order += sorted(current - previous)
        previous = current
    return order


# ----------------------------------------------------------------------------
# Pass-one schedule
# ----------------------------------------------------------------------------
def datapaths(row_segments):
    """Each segment, in table order, goes to the datapath that frees first
    (datapath 0 on a tie). Returns the datapath of each segment."""
    free = [0, 0]
    picks = []
    for d in row_segments:
        pick = int(free[1] < free[0])
        free[pick] = max(free[pick], d.x0 + d.w)
        picks.append(pick)
    return picks


def datapath_cover(dies, r):
    """Segments of ring row r on each word, per datapath."""
    row_segments = [d for d in dies if d.covers_row(r)]
    cover = np.zeros((2, ROW_WORDS), dtype=int)
    for d, pick in zip(row_segments, datapaths(row_segments)):
        cover[pick, d.x0:d.x0 + d.w] += 1
    return cover


def pass_one_cycles(dies, r):
    """Words of ring row r, plus one for each word that a datapath resamples
    for two segments, on the slower datapath."""
    return ROW_WORDS + int((datapath_cover(dies, r) > 1).sum(axis=1).max())


# ----------------------------------------------------------------------------
# Row pace
# ----------------------------------------------------------------------------
# Cycles of a ring row beyond its words and doubled words: one while the
# first segment moves into place, and three for reads lost on a shared cache
# macro while the datapaths are level and for a segment that arrives late
PASS_ONE_TURN = 4

# Cycles from the start of a ring row to the first beat of the next row set,
# and from its last beat to the start of the next ring row
INGEST_START = 6
INGEST_END = 4


def cache_reads(die):
    """Pattern beats that a datapath reads for one segment of the die."""
    return 1 + (die.w - 1) // 2


def ring_row_cycles(dies, r, pat_beats):
    """Cycles that pass one spends on ring row r, and cycles from its start
    to the earliest start of ring row r+1 that ingest allows (0 without
    fresh rows)."""
    cover = datapath_cover(dies, r)
    doubled = int((cover > 1).sum(axis=1).max())
    pass_one = ROW_WORDS + doubled + PASS_ONE_TURN
    fresh = len(need(dies, r + 1) - need(dies, r))
    if not fresh:
        return pass_one, 0

    # Each read may cost a write a cycle. Datapaths that read one segment at
    # a time leave at least one write every second cycle while they read.
    beats = fresh * pat_beats
    row_segments = [d for d in dies if d.covers_row(r)]
    if doubled:
        lost = sum(cache_reads(d) for d in row_segments)
    else:
        read_cycles = int((cover.sum(axis=0) > 0).sum())
        lost = min(beats, read_cycles // 2 + len(row_segments))
    return pass_one, INGEST_START + beats + fresh - 1 + lost + INGEST_END


# Pass-two words of a row that the merge's hold covers
STREAM_WORDS = 252


def pass_two_words(dies, y):
    """Owned words of output row y, and two margin words for each segment."""
    words = 0
    for die in dies:
        if die.owns_row(y):
            first = die.x0 + die.ol // 8
            last = die.x0 + die.w - 1 - die.orr // 8
            words += last - first + 3
    return words


def row_pace(dies, y, pat_beats):
    """Largest interval from the first beat of output row y-1 to that of
    row y that pass one and ingest allow. Row y waits for ring row y+3, which
    starts once ingest has filled its row set during ring row y+2. A row of
    more pass-two words than the hold covers starts later by the excess."""
    pass_one, ingest = ring_row_cycles(dies, y + 2, pat_beats)
    following, _ = ring_row_cycles(dies, y + 3, pat_beats)
    excess = max(0, pass_two_words(dies, y) - STREAM_WORDS)
    return following + max(0, ingest - pass_one) + excess


# ----------------------------------------------------------------------------
# Table rules
# ----------------------------------------------------------------------------
# Beats of fresh pattern rows that a ring row may take outside stacked overlaps
FRESH_BEATS = 128


def stacked_overlap(dies, r):
    """Ring row r has two dies taking part, one of which owns only rows above
    every row that the other owns."""
    part = [d for d in dies if d.covers_row(r)]
    return any(d is not e and d.y0 + d.h - d.ob <= e.y0 + e.ot for d in part for e in part)


def table_faults(dies, frame_rows, pat_beats):
    """pat_beats is the number of beats in a pattern row."""
    faults = []
    valid = [(i, d) for i, d in enumerate(dies) if d.valid]
    for i, d in valid:
        if d.x0 + d.w > 256 or d.y0 + d.h > frame_rows:
            faults.append(f"entry {i}: box leaves the frame")
        if 8 * d.w > 16 * pat_beats:
            faults.append(f"entry {i}: wider than the pattern row")
        if d.ol + d.orr >= 8 * d.w or d.ot + d.ob >= d.h:
            faults.append(f"entry {i}: trims leave no owned window")
        if not (abs(d.sh) <= 1049 and abs(d.sv) <= 1049):
            faults.append(f"entry {i}: shear beyond 1 mrad")

    for a, (i, d) in enumerate(valid):
        for j, e in valid[a + 1:]:
            rows = d.y0 < e.y0 + e.h and e.y0 < d.y0 + d.h
            if rows and e.x0 < d.x0:
                faults.append(f"entries {i}, {j}: overlapping rows out of X0 order")

    for r in range(-3, frame_rows + 3):
        cover = datapath_cover([d for _, d in valid], r)
        if cover.sum(axis=0).max() > 4:
            faults.append(f"row {r}: more than four segments on a word")
        if cover.max() > 2:
            faults.append(f"row {r}: three segments of one datapath on a word")
        if len(need(dies, r)) > 4:
            faults.append(f"row {r}: more than four pattern rows")
        fresh = len(need(dies, r) - need(dies, r - 1))
        if fresh * pat_beats > FRESH_BEATS and not stacked_overlap([d for _, d in valid], r):
            faults.append(f"row {r}: {fresh} fresh pattern rows of {pat_beats} beats")
    return faults


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------
def pack(levels, per_word):
    levels = np.asarray(levels, dtype=np.uint64).reshape(-1, per_word)
    shifts = np.arange(per_word, dtype=np.uint64) * np.uint64(4)
    return [int(w) for w in np.bitwise_or.reduce(levels << shifts, axis=1)]


def row_words(levels):
    return pack(levels, 8)


def pattern_beats(pattern_row):
    return pack(pattern_row, 16)


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------
def self_check():
    assert (keys_kernel() == KERNEL).all()
    assert (KERNEL.sum(axis=1) == 128).all()

    rng = np.random.default_rng(1)
    pattern = rng.integers(0, 16, size=(12, 256))
    pattern[:, :16] = 15
    die = Die(x0=4, wm1=31, y0=3, hm1=11, ol=3, orr=5, ot=1, ob=2)
    out = stamp_frame([die], 20, pattern)
    first, end = die.owned_columns()
    assert (out[4:13, first:end] == pattern[1:10, first - 32:end - 32]).all()
    assert out[:4].sum() == 0 and out[13:].sum() == 0
    assert out[:, :first].sum() == 0 and out[:, end:].sum() == 0

    # mirror symmetry of pass one and pass three
    flat = np.full(64, 9)
    assert (resample_row(flat, 0, 8)[2:-2] == 9).all()
    ramp = np.arange(32) % 16
    assert (resample_row(ramp, 1, 0)[:-1] == ramp[1:]).all()
    assert (resample_row(ramp, -1, 0)[1:] == ramp[:-1]).all()

    assert stream_rows([Die(0, 3, 2, 4), Die(8, 3, 4, 4)], 10) == [0, 1, 0, 2, 1, 3, 2, 4, 3, 4]
    assert not table_faults([die], 20, 16)

    # Stacked dies that do not line up: only the words under three segments
    # cost a cycle. Taking the segments in turn gave datapath 0 words 16 to
    # 39 twice.
    stacked = [Die(0, 39, 0, 9), Die(0, 19, 8, 9), Die(16, 23, 8, 9), Die(36, 39, 0, 9)]
    assert datapaths(stacked) == [0, 1, 1, 0]
    assert pass_one_cycles(stacked, 8) == ROW_WORDS + 4

    # Two 192-word dies stacked over 8 rows: ingest writes two 96-beat rows
    # for each ring row of the overlap while both datapaths read.
    tall_pair = [Die(0, 191, 0, 15, ob=4), Die(0, 191, 8, 15, ot=4)]
    assert ring_row_cycles(tall_pair, 10, 96) == (ROW_WORDS + 4, 6 + 192 + 1 + 96 + 2 + 4)
    assert row_pace(tall_pair, 8, 96) == 301
    assert not table_faults(tall_pair, 24, 96)

    # Two 127-word dies side by side, two rows apart, fetch a fresh row of
    # each in every ring row: 256 beats at 128 beats a row (383 cycles a
    # row), 128 at 64.
    side_by_side = [Die(0, 126, 2, 19), Die(128, 126, 4, 19)]
    assert "row 4: 2 fresh pattern rows of 128 beats" in table_faults(side_by_side, 28, 128)
    assert not table_faults(side_by_side, 28, 64)

    # A 20-word die over a full-width one: ingest of the 128-beat rows sets
    # 266 cycles, and the wide rows walk 258 words in pass two, 6 more than
    # the hold covers.
    narrow_full = [Die(100, 19, 2, 9), Die(0, 255, 12, 9)]
    assert pass_two_words(narrow_full, 12) == 258
    assert row_pace(narrow_full, 11, 128) == 266
    assert row_pace(narrow_full, 12, 128) == 266 + 6

    # three nested segments of one datapath break the last table rule
    nested = [Die(0, 63, 0, 9), Die(1, 7, 0, 9), Die(2, 40, 0, 9), Die(3, 7, 0, 9), Die(4, 7, 0, 9)]
    assert any("three segments of one datapath" in fault for fault in table_faults(nested, 20, 128))
    print("model self-check passed")


if __name__ == "__main__":
    self_check()
