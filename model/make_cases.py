# ============================================================================
# make_cases.py  Writes the testbench cases into tests/cases
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

from limestone_model import (Die, ROW_WORDS, WORD_MASKS, pattern_beats, row_pace,
                             row_words, segments, stamp_frame, stream_rows,
                             table_faults, table_words)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
MAX_SHEAR = 1049

# Random set in tests/cases, frames kept short and inside the testbench's arrays
RANDOM_SEED = 17
RANDOM_FRAMES = 8
MAX_FRAME_ROWS = 64
MAX_BEATS = 8192


# ----------------------------------------------------------------------------
# Pattern
# ----------------------------------------------------------------------------
def make_pattern(rng, rows, beats):
    """Dark, full and random gray levels, so that both clamps are reached."""
    kind = rng.integers(0, 10, size=(rows, 16 * beats))
    gray = rng.integers(0, 16, size=(rows, 16 * beats))
    return np.where(kind < 3, 0, np.where(kind < 6, 15, gray))


def random_shift(rng, die):
    die.sx = int(rng.integers(-32, 32))
    die.sy = int(rng.integers(-8, 8))
    die.sh = int(rng.choice([-MAX_SHEAR, MAX_SHEAR, rng.integers(-MAX_SHEAR, MAX_SHEAR + 1)]))
    die.sv = int(rng.choice([-MAX_SHEAR, MAX_SHEAR, rng.integers(-MAX_SHEAR, MAX_SHEAR + 1)]))
    return die


# ----------------------------------------------------------------------------
# Panels
# ----------------------------------------------------------------------------
def die_rows(rng, columns, bands, height):
    """Columns hold (X0, W, OL, OR) and bands (Y0 choices, first and end owned row)."""
    dies = []
    for y0_choices, first_row, end_row in bands:
        for x0, width, ol, orr in columns:
            y0 = int(rng.choice(y0_choices))
            die = Die(x0=x0, wm1=width - 1, y0=y0, hm1=height - 1, ol=ol, orr=orr,
                      ot=first_row - y0, ob=y0 + height - end_row)
            dies.append(random_shift(rng, die))
    return dies


def workload(rng):
    # 66-word dies overlap by 4, 2 and 3 words, with seams at columns 512, 1013 and 1524
    columns = [(0, 66, 4, 16), (62, 66, 16, 11), (126, 66, 5, 12), (189, 66, 12, 4)]
    bands = [((3, 5), 5, 17), ((15, 17), 17, 30), ((37, 39), 39, 51)]
    dies = die_rows(rng, columns, bands, 16)

    # The last die row starts with a 36-word die, so its dies do not line up
    # with those above. Seams at columns 272, 764 and 1260.
    shifted = [(0, 36, 3, 16), (32, 66, 16, 20), (94, 66, 12, 20), (156, 66, 12, 5)]
    dies += die_rows(rng, shifted, [((49, 51), 51, 64)], 16)

    # entries whose rows overlap must stand in ascending X0
    dies = sorted(dies, key=lambda d: d.x0)
    return dies, 68, 33


def dense_row(rng):
    # 16 dies at a 128-pixel pitch overlapping by one word, seams 4 pixels into it
    dies = []
    for i in range(16):
        y0 = int(rng.choice((2, 3)))
        die = Die(x0=16 * i, wm1=16 if i < 15 else 15, y0=y0, hm1=9, ol=4 if i else 0,
                  orr=4 if i < 15 else 0, ot=4 - y0, ob=y0 - 2)
        dies.append(random_shift(rng, die))
    return dies, 16, 9


def basics(rng):
    dies = []

    # band of 14 dies, one pass-one phase each, offsets -2 to 1
    for i in range(14):
        offset = (0, -1, 1, -2)[i % 4]
        p1 = i + 16 * offset
        f2 = 0 if i == 0 else (5 * i + 3) % 16
        p2 = f2 if f2 <= 8 else f2 - 16
        die = Die(x0=18 * i, wm1=17, y0=2 + i % 2, hm1=11, sx=-p1, sy=-p2)
        if i:
            die.ol, die.orr = int(rng.integers(0, 8)), int(rng.integers(0, 8))
            die.ot, die.ob = int(rng.integers(0, 3)), int(rng.integers(0, 3))
        if i % 3 == 2:
            die.sv = int(rng.choice([-MAX_SHEAR, MAX_SHEAR]))
        if i % 5 == 4:
            die.sh = int(rng.choice([-MAX_SHEAR, MAX_SHEAR]))
        dies.append(die)

    # Vertical offset -2 at phase 15 on the right edge of the wide die, where
    # the next segment starts four words left of its end.
    dies.append(Die(x0=0, wm1=159, y0=17, hm1=11, sx=-14, sy=7, sh=-MAX_SHEAR,
                    sv=MAX_SHEAR, orr=4))
    dies.append(Die(x0=156, wm1=99, y0=18, hm1=11, sx=-15, sy=-8, sh=MAX_SHEAR,
                    sv=-MAX_SHEAR, ol=28, ot=1))
    return dies, 32, 80


def edges(rng):
    # Boxes and owned windows reach the frame's first and last rows and both
    # ends of the row, with the largest shifts.
    dies = [
        Die(x0=0, wm1=39, y0=0, hm1=11, sx=31, sy=-8, sh=MAX_SHEAR, sv=-MAX_SHEAR),
        Die(x0=100, wm1=59, y0=2, hm1=9, sx=-17, sy=-5, sh=-MAX_SHEAR, sv=MAX_SHEAR),
        Die(x0=216, wm1=39, y0=0, hm1=11, sx=-32, sy=7, sh=MAX_SHEAR, sv=MAX_SHEAR),
    ]
    return dies, 12, 30


def seam(rng):
    # Both dies turn by +1 mrad, so the left one's right edge and the right
    # one's left edge meet at vertical shifts of +15/16 and -15/16. A
    # one-row line in the right die crosses the seam at column 1014.
    rotation = dict(sh=-524, sv=MAX_SHEAR)
    dies = [
        Die(x0=0, wm1=127, y0=3, hm1=9, sx=int(rng.integers(-32, 32)), sy=7, orr=10, **rotation),
        Die(x0=124, wm1=127, y0=3, hm1=9, sx=int(rng.integers(-32, 32)), sy=-7, ol=22, **rotation),
    ]
    pattern = np.zeros((10, 1024), dtype=np.int64)
    pattern[4, 8:300] = 15
    return dies, 16, 64, pattern


def stacked(rng):
    # Die rows of 40 rows overlap by 16 rows, with the owners' seam at the
    # middle. The dies do not line up, so the two lower dies come between
    # the first two upper ones in table order. The upper row ends in a 4-word
    # die inside its neighbour's guard band, so three segments reach word 255
    # and two of them fall to pass-one datapath 0.
    upper = [(184, 35, 0, 16), (216, 39, 16, 16), (252, 3, 16, 0)]
    lower = [(184, 27, 0, 16), (208, 47, 16, 0)]
    dies = []
    for y0, ot, ob, row in ((2, 0, 8, upper), (26, 8, 0, lower)):
        for x0, wm1, ol, orr in row:
            die = Die(x0=x0, wm1=wm1, y0=y0, hm1=39, ol=ol, orr=orr, ot=ot, ob=ob)
            dies.append(random_shift(rng, die))
    return sorted(dies, key=lambda d: d.x0), 66, 24


def tall(rng):
    # 130-row dies at the largest horizontal shear reach pass-three offsets
    # -1 to 2, that is phases 15, 0, 1 and 2.
    dies = []
    for x0, sh in ((100, -MAX_SHEAR), (140, MAX_SHEAR)):
        die = random_shift(rng, Die(x0=x0, wm1=3, y0=1, hm1=129, ot=1, ob=1))
        die.sh = sh
        dies.append(die)
    return dies, 132, 2


def small(rng):
    # 86-word dies overlap by 2 words, with seams at columns 680 and 1349
    columns = [(0, 86, 3, 8), (84, 86, 8, 11), (168, 86, 5, 7)]
    bands = [((2, 3), 3, 12), ((9, 11), 12, 20)]
    dies = sorted(die_rows(rng, columns, bands, 10), key=lambda d: d.x0)
    return dies, 24, 43


def corner_tie(rng):
    # Three 32-word dies over one 32-word die under two of their overlaps.
    # Datapath 0 takes the lower die and, on a tie, the third upper die, so
    # it resamples 8 words twice. Rows owned by the lower die alone have one
    # segment, and the overlap of 40 rows outlasts the slack of pass two.
    upper = [(0, 32, 0, 16), (28, 32, 16, 16), (56, 32, 16, 0)]
    dies = die_rows(rng, upper, [((2,), 2, 30)], 48)
    dies += die_rows(rng, [(28, 32, 0, 0)], [((10,), 30, 58)], 48)
    return sorted(dies, key=lambda d: d.x0), 58, 16


def overlap_wide(rng):
    # Four 16-word dies that overlap by 4 words stand over a 56-word die that
    # comes first in the table. Datapath 1 takes all four and resamples 12
    # words twice, and rows owned by the wide die have one segment.
    upper = [(4 + 12 * i, 16, 16 if i else 0, 16 if i < 3 else 0) for i in range(4)]
    dies = die_rows(rng, [(0, 56, 0, 0)], [((10,), 18, 34)], 24)
    dies += die_rows(rng, upper, [((2,), 2, 18)], 24)
    return sorted(dies, key=lambda d: d.x0), 34, 28


def spaced(rng, count):
    # Dies of 16 words with 4-word gaps stand over one die as wide as all of
    # them. The wide die's datapath holds it alone, and every other segment
    # of the row goes to the other datapath ahead of the row's end marker.
    upper = [(20 * i, 16, 0, 0) for i in range(count)]
    dies = die_rows(rng, upper, [((2,), 2, 18)], 24)
    dies += die_rows(rng, [(0, 20 * count - 4, 0, 0)], [((10,), 18, 34)], 24)
    return sorted(dies, key=lambda d: d.x0), 34, 10 * count - 2


def spaced_five(rng):
    return spaced(rng, 5)


def spaced_six(rng):
    return spaced(rng, 6)


def wide_stack(rng):
    # Two 192-word dies, one over the other, overlap by 8 rows. Each ring row
    # of the overlap needs two fresh 96-beat pattern rows.
    dies = die_rows(rng, [(0, 192, 0, 0)], [((2,), 2, 14)], 16)
    dies += die_rows(rng, [(0, 192, 0, 0)], [((10,), 14, 26)], 16)
    return dies, 26, 96


def narrow_wide(rng):
    # Two 8-word dies stand over one 160-word die, which stands over one
    # 8-word die. Each stacked overlap is 8 rows with the owners' seam at its
    # middle, so pass two goes from 16 words to 160 at row 18 and back to 8
    # at row 30, while the rows keep one or two segments.
    upper = [(40, 8, 8, 8), (120, 8, 8, 8)]
    dies = die_rows(rng, upper, [((2,), 2, 18)], 20)
    dies += die_rows(rng, [(16, 160, 16, 16)], [((14,), 18, 30)], 20)
    dies += die_rows(rng, [(60, 8, 8, 8)], [((26,), 30, 46)], 20)
    return sorted(dies, key=lambda d: d.x0), 48, 80


def unowned_16(rng):
    # A 120-word die owns rows 2 to 17 of its 32-row box, so rows 18 to 33
    # belong to no die while their ring rows still hold its segments. A
    # 2-word die owns rows 34 to 43.
    dies = [Die(x0=0, wm1=119, y0=2, hm1=31, ob=16), Die(x0=130, wm1=1, y0=34, hm1=9)]
    return dies, 46, 60


def unowned_top(rng):
    # The 2-word die's box starts at row 12 and its owned rows at row 22, so
    # rows 12 to 21 belong to no die after the 120-word die's last row.
    dies = [Die(x0=0, wm1=119, y0=2, hm1=9), Die(x0=130, wm1=1, y0=12, hm1=19, ot=10)]
    return dies, 34, 60


def walk_gap4(rng):
    # A 1-word die joins a 247-word die at row 10. The four 1-word dies of
    # the lower die row stand between them in the table, so pass two walks
    # four entries before it reaches the wide segment of rows 10 to 17.
    lower = [Die(x0=16 * i + 1, wm1=0, y0=30, hm1=9) for i in range(4)]
    dies = [Die(x0=0, wm1=0, y0=2, hm1=15, ot=8)] + lower + [Die(x0=8, wm1=246, y0=2, hm1=15)]
    return dies, 42, 124


def trim_stack(rng):
    # Two 192-word dies stacked over 8 rows. The upper die owns rows 0 to 11
    # and the lower rows 16 to 31, so rows 12 to 15 belong to no die while
    # every ring row fetches a row of each.
    dies = [Die(x0=0, wm1=191, y0=0, hm1=19, ob=8), Die(x0=0, wm1=191, y0=12, hm1=19, ot=4)]
    return dies, 34, 96


def street(k, x0=0, width=256):
    dies = [Die(x0=x0, wm1=width - 1, y0=0, hm1=15), Die(x0=x0, wm1=width - 1, y0=16 + k, hm1=15)]
    return dies, 36 + k, 128


def street_4(rng):
    # A 4-row street between two dies as wide as the row
    return street(4)


def street_8(rng):
    return street(8)


def street_narrow(rng):
    # A 3-row street between 249-word dies, with the pattern row of 128 beats
    return street(3, x0=5, width=249)


# ----------------------------------------------------------------------------
# Random frames
# ----------------------------------------------------------------------------
def random_columns(rng, count):
    """X0, W, OL and OR of the dies of one die row, left to right. Neighbours
    overlap by 1 to 4 words with the owners' seam anywhere in the overlap, or
    stand up to 24 words apart."""
    widths = [int(rng.integers(2, 17) if rng.random() < 0.5 else rng.integers(17, 193))
              for _ in range(count)]

    # an overlap leaves each die at least one word of its own
    steps = []
    room = widths[0] - 1
    for width in widths[1:]:
        most = min(4, room, width - 1)
        if most >= 1 and rng.random() < 0.5:
            steps.append(-int(rng.integers(1, most + 1)))
        else:
            steps.append(int(rng.integers(0, 25)))
        room = width - 1 - max(0, -steps[-1])
    span = sum(widths) + sum(steps)
    if span > ROW_WORDS:
        return None

    x0 = [int(rng.integers(0, ROW_WORDS - span + 1))]
    for width, step in zip(widths, steps):
        x0.append(x0[-1] + width + step)
    trims = [[int(rng.integers(0, min(17, 4 * width))) for _ in range(2)] for width in widths]
    for i, step in enumerate(steps):
        if step < 0:
            trims[i][1] = int(rng.integers(0, -8 * step + 1))
            trims[i + 1][0] = -8 * step - trims[i][1]
    return [(x, width, *trim) for x, width, trim in zip(x0, widths, trims)]


def random_frame(rng):
    """One to three die rows of one to four dies each. Die rows overlap by 2
    to 16 rows with the owners' seam anywhere in the overlap, abut, or leave
    a street of blank rows."""
    bands = int(rng.integers(1, 4))
    heights = [int(rng.integers(8, 25)) for _ in range(bands)]
    tops = [int(rng.integers(0, 4))]
    starts = [tops[0] + int(rng.integers(0, 3))]
    ends = []
    for b in range(1, bands):
        end = tops[-1] + heights[b - 1]
        limit = min(16, heights[b - 1] // 2, heights[b] // 2)
        kind = rng.random()
        if kind < 0.6 and limit >= 2:
            overlap = int(rng.integers(2, limit + 1))
            tops.append(end - overlap)
            seam = tops[-1] + int(rng.integers(0, overlap + 1))
            ends.append(seam)
            starts.append(seam)
        else:
            street = 0 if kind < 0.8 else int(rng.integers(1, 6))
            tops.append(end + street)
            ends.append(end - int(rng.integers(0, 3)))
            starts.append(tops[-1] + int(rng.integers(0, 3)))
    ends.append(tops[-1] + heights[-1] - int(rng.integers(0, 3)))

    dies = []
    for b in range(bands):
        columns = None
        while columns is None:
            columns = random_columns(rng, int(rng.integers(1, 5)))
        y0_choices = (tops[b],) if rng.random() < 0.7 else (tops[b], tops[b] + 1)
        dies += die_rows(rng, columns, [(y0_choices, starts[b], ends[b])], heights[b])

    frame_rows = tops[-1] + heights[-1] + 1 + int(rng.integers(0, 3))
    widest = max(d.w for d in dies)
    beats = min(128, (widest + 1) // 2 + int(rng.integers(0, 9)))
    return sorted(dies, key=lambda d: d.x0), frame_rows, beats


def random_cases(count, seed):
    """Draws count valid tables, frame i from seed and i, and writes them as
    random_00 upwards. A draw that breaks a table rule or a testbench limit
    is drawn again from the same generator."""
    for old in CASES.glob("random_*"):
        old.unlink()
    for i in range(count):
        rng = np.random.default_rng([seed, i])
        while True:
            dies, frame_rows, beats = random_frame(rng)
            if frame_rows > MAX_FRAME_ROWS or min(d.ot for d in dies) < 0 or \
                    min(d.ob for d in dies) < 0:
                continue
            if table_faults(dies, frame_rows, beats):
                continue
            if len(stream_rows(dies, frame_rows)) * beats <= MAX_BEATS:
                break
        pattern = make_pattern(rng, max(d.h for d in dies), beats)
        write_case(f"random_{i:02d}", dies, frame_rows, beats, seed, pattern)
    write_hex(CASES / "random_frames.hex",
              "Random frame count and seed, generated by model/make_cases.py",
              [f"{count:08x}", f"{seed:08x}"])


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_hex(path, description, lines):
    ruler = "// " + "=" * 76
    header = [ruler, f"// {path.name}  {description}", ruler]
    path.write_text("\n".join(header + lines) + "\n")


def write_case(name, dies, frame_rows, beats, seed, pattern=None):
    rng = np.random.default_rng(seed + 1000)
    faults = table_faults(dies, frame_rows, beats)
    if faults:
        sys.exit(f"{name}: " + "; ".join(faults))

    height = max(d.h for d in dies if d.valid)
    if pattern is None:
        pattern = make_pattern(rng, height, beats)
    out = stamp_frame(dies, frame_rows, pattern)
    order = stream_rows(dies, frame_rows)

    table = [f"{w & m:08x}" for w, m in zip(table_words(dies), WORD_MASKS * 16)]
    write_hex(CASES / f"{name}_table.hex", "Die table, generated by model/make_cases.py", table)

    stream = []
    for n, v in enumerate(order):
        for b, data in enumerate(pattern_beats(pattern[v])):
            user = int(n == 0 and b == 0)
            last = int(b == beats - 1)
            stream.append(f"{user << 1 | last:01x}{data:016x}")
    write_hex(CASES / f"{name}_pattern.hex", "Pattern beats, generated by model/make_cases.py", stream)

    # Runs of non-zero words only, as the testbench clears the rest
    pixels = []
    for y in range(frame_rows):
        words = row_words(out[y])
        previous = -2
        for x, word in enumerate(words):
            if word == 0:
                continue
            if x != previous + 1:
                pixels.append(f"@{y * ROW_WORDS + x:x}")
            pixels.append(f"{word:08x}")
            previous = x
    write_hex(CASES / f"{name}_pixels.hex", "Expected pixel words, generated by model/make_cases.py", pixels)

    # Segments of each output row, then the pace that pass one and ingest allow
    run = [frame_rows, beats - 1, len(stream), len(order)]
    run += [segments(dies, y) for y in range(frame_rows)]
    run += [row_pace(dies, y, beats) for y in range(frame_rows)]
    write_hex(CASES / f"{name}_run.hex", "Run parameters, generated by model/make_cases.py",
              [f"{w:08x}" for w in run])
    print(f"{name}: {len(dies)} dies, {frame_rows} rows, {len(order)} pattern rows, "
          f"{len(stream)} beats")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, metavar="N",
                        help="write only the random set, N frames")
    parser.add_argument("--seed", type=int, default=RANDOM_SEED)
    args = parser.parse_args()

    CASES.mkdir(parents=True, exist_ok=True)
    if args.random is not None:
        random_cases(args.random, args.seed)
        return

    builds = (workload, basics, small, dense_row, edges, seam, stacked, tall, corner_tie,
              overlap_wide, spaced_five, spaced_six, wide_stack, narrow_wide, unowned_16,
              unowned_top, walk_gap4, trim_stack, street_4, street_8, street_narrow)
    for seed, build in enumerate(builds):
        dies, frame_rows, beats, *pattern = build(np.random.default_rng(seed))
        write_case(build.__name__, dies, frame_rows, beats, seed, *pattern)
    random_cases(RANDOM_FRAMES, args.seed)


if __name__ == "__main__":
    main()
