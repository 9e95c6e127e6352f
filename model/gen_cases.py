#!/usr/bin/env python3
# Corer-SMX test case generator

import argparse
import random
import struct
import sys
from pathlib import Path

import smx_model as model


def bf16_of(value):
    """Truncate a float to BF16 bits, so values stay inside their range."""
    return struct.unpack("<I", struct.pack("<f", value))[0] >> 16


def random_value(rng, large):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice((0x0000, 0x8000))
    if pick < 0.05 + large:
        return bf16_of(rng.uniform(-200.0, 200.0))
    return bf16_of(rng.uniform(-8.0, 8.0))


def random_gradient(rng):
    if rng.random() < 0.05:
        return 0x0000
    return bf16_of(rng.uniform(-1.0, 1.0))


def make_window(rng, lengths, fill_padding=False, large=0.02):
    offsets = [0]
    for length in lengths:
        offsets.append(offsets[-1] + length)
    rows = offsets[-1]
    values = [random_value(rng, large) for _ in range(rows)]
    gradients = [random_gradient(rng) for _ in range(rows)]
    return model.Window(offsets, values, gradients, fill_padding)


def touched_counts(lengths):
    window = make_window(random.Random(0), lengths)
    return [len(segments) for segments in model.local_indices(window)]


# Case windows

def workload(rng):
    lengths = [rng.randint(4, 300) for _ in range(31)]

    # fill the last beat, so every data beat of the window is full
    lengths[-1] += -sum(lengths) % 16
    return [make_window(rng, lengths)]


def aligned_four(rng):
    return [make_window(rng, [4] * 256)]


def unaligned_four(rng):
    return [make_window(rng, [6] + [4] * 255)]


def one_block(rng):
    return [make_window(rng, [64], large=0.0)]


def blocks_4k1(rng):
    return [make_window(rng, [150, 4, 60, 300, 62])]


def long_segment(rng):
    return [make_window(rng, [2000], large=0.0)]


def odd_count(rng):
    while True:
        lengths = [rng.randint(4, 90) for _ in range(21)]
        if all(count % 2 for count in touched_counts(lengths)):
            return [make_window(rng, lengths)]


def cross_tiles(rng):
    return [make_window(rng, [40, 64, 24, 256, 129, 63, 1, 200])]


def empty_runs(rng):
    first = [0] * 40 + [rng.randint(4, 100) for _ in range(6)]
    first += [0] * 40 + [rng.randint(4, 100) for _ in range(5)]
    second = [1] + [0] * 40
    return [make_window(rng, first), make_window(rng, second)]


def short_segments(rng):
    return [make_window(rng, [rng.randint(1, 3) for _ in range(400)])]


def refill_1024(rng):
    return [make_window(rng, [5] * 1024)]


def refill_split_pair(rng):
    # Lead with a 20-row segment, which makes locals 262 and 263 of tile 2
    # segments 999 and 1000, the last of one header beat and the first of the next.
    lengths = [20] + [5] * 1023
    touched = model.local_indices(make_window(random.Random(0), lengths))[2]
    if touched[262:264] != [999, 1000]:
        raise AssertionError("refill_split_pair lost its split pair")
    return [make_window(rng, lengths)]


def last_empty(rng):
    return [make_window(rng, [256, 0])]


def lane_limit(rng):
    # Each window puts slices of one to three rows at the limit of the lane
    # work that the decoder lets wait in a tile, with three-row slices
    # starting on every row from 0 to 11 across the six windows
    lengths = [
        [2, 3, 4, 2, 5, 3, 3, 4, 1, 2, 1, 1, 3, 5, 5, 3, 1, 2, 1, 2, 5, 4],
        [2, 2, 3, 2, 6, 2, 3, 2, 1, 1, 2, 1, 2, 1, 2, 2, 3, 3, 6],
        [1, 1, 1, 2, 2, 4, 1, 2, 2, 6, 2, 2, 1, 6, 3, 3, 6, 3, 1, 2],
        [6, 2, 2, 4, 5, 1, 2, 2, 2, 5, 3, 1, 2, 1, 2, 5, 2, 4, 3, 5, 1],
        [6, 2, 2, 2, 1, 3, 2, 5, 3, 3, 2, 2, 2, 1, 1, 1, 2, 1, 5],
        [6, 3, 2, 2, 4, 2, 5, 6, 5, 3, 1, 2, 3, 2, 3, 1, 3, 2, 2, 2, 5, 1],
    ]
    return [make_window(rng, window) for window in lengths]


def header_tail(rng):
    # A full header beat ends in rows 96 to 103, where the first offsets of
    # the short last header beat lie too, so that one fold reads across both.
    # The five windows start that fold at offsets 5, 6 and 7 and reach one
    # or two offsets into a last beat of three or four offsets. Row 96 lies
    # more than four data beats on, so the last header is stored by then.
    lengths = [
        [1, 1, 1, 1, 93, 1, 1, 1, 1, 9],
        [1, 1, 1, 1, 1, 92, 1, 1, 1, 10],
        [1, 1, 1, 1, 1, 1, 91, 1, 1, 11],
        [1, 1, 1, 1, 1, 1, 91, 1, 1, 1, 10],
        [1, 1, 1, 1, 1, 92, 1, 1, 1, 1, 9],
    ]
    return [make_window(rng, window) for window in lengths]


def large_gradients(rng):
    # Gradients at the top of the BF16 range give dots with exponent field
    # 254 and, where the rounded sum passes the largest finite value, infinity
    lengths = [1] * 8 + [rng.randint(2, 40) for _ in range(12)]
    window = make_window(rng, lengths, large=0.0)
    for k in range(len(lengths)):
        pattern = k % 3
        for row in range(window.offsets[k], window.offsets[k + 1]):
            if pattern == 0:
                window.gradients[row] = 0x7F7F
            elif pattern == 1:
                window.gradients[row] = 0xFF7F
            else:
                window.gradients[row] = rng.choice((0x7F00, 0x7F40, 0xFF20, 0x7E7F)) | rng.randrange(0x40)
    return [window]


def idle_tile(rng):
    # Tile 1 takes only the last row of the first window and no row of the second
    return [make_window(rng, [40, 24, 1]), make_window(rng, [30, 20])]


def extreme_values(rng):
    # Rows 0 to 2 hold 118.5, 120.5 and 128.0, whose log-sum-exp rounds up
    # to exactly 128.0 with a carry out of the FP32 significand. The other
    # segments hold gradients of infinity and NaN, which count as the
    # largest finite value of their sign. Each segment keeps one sign, so
    # that g - dot stays inside the BF16 range.
    lengths = [3, 9, 14, 1, 2, 30, 5]
    window = make_window(rng, lengths, large=0.0)
    window.values[0:3] = [0x42ED, 0x42F1, 0x4300]
    for k in range(1, len(lengths)):
        sign = 0x8000 * (k % 2)
        for row in range(window.offsets[k], window.offsets[k + 1]):
            if rng.random() < 0.4:
                window.gradients[row] = sign | rng.choice((0x7F80, 0x7FC0, 0x7F81))
    return [window]


def empty_tail(rng):
    # The last results close the pair of an odd segment and two pairs of
    # empty segments in one group, and the first and third pair share a bank
    lengths = [[20, 20, 0, 0, 0], [70, 41, 0, 0, 0], [5, 60, 3, 1, 0, 0, 0]]
    return [make_window(rng, window) for window in lengths]


def crowded_tile(rng):
    # Thirty-two blocks of four-row segments in tile 0, each followed by a
    # 192-row segment over the other tiles, give tile 0 512 local indices,
    # twice the statistics cache
    lengths = []
    for block in range(32):
        lengths += [4] * 16
        if block < 31:
            lengths.append(192)
    return [make_window(rng, lengths)]


def short_refills(rng):
    # The same with one-row segments over five blocks, 320 local indices in
    # tile 0
    lengths = []
    for block in range(5):
        lengths += [1] * 64
        if block < 4:
            lengths.append(192)
    return [make_window(rng, lengths)]


def random_small(rng):
    windows = []
    for _ in range(4):
        while True:
            lengths = [rng.randint(0, 200) if rng.random() < 0.8 else 0
                       for _ in range(rng.randint(1, 40))]
            if sum(lengths):
                break
        window = make_window(rng, lengths, fill_padding=True)

        # Add subnormal and negative zero inputs
        for _ in range(4):
            row = rng.randrange(window.row_count)
            window.values[row] = rng.choice((0x8000, 0x0001, 0x807F, 0x0040))
        windows.append(window)
    return windows


CASES = {
    "workload": (workload, 1, "31 segments of 4 to 300 rows behind four header beats, at full rate, ending on a full beat"),
    "aligned_four": (aligned_four, 2, "256 segments of four rows, 16 segments a block"),
    "unaligned_four": (unaligned_four, 3, "one six-row segment and 255 of four rows, 17 segments in "
                       "every block after the first"),
    "one_block": (one_block, 4, "one segment of 64 rows"),
    "blocks_4k1": (blocks_4k1, 5, "nine blocks, so tile 0 takes one block more than the others"),
    "long_segment": (long_segment, 6, "one segment of 2,000 rows over 32 blocks"),
    "odd_count": (odd_count, 7, "21 segments with an odd number of local indices in every tile"),
    "cross_tiles": (cross_tiles, 8, "segments that cross block and tile boundaries"),
    "empty_runs": (empty_runs, 9, "runs of 40 empty segments at the start and in the middle, "
                   "and a one-row segment followed by 40 empty ones"),
    "short_segments": (short_segments, 10, "400 segments of one to three rows"),
    "refill_1024": (refill_1024, 11, "1,024 segments of five rows, 272 local indices in every tile"),
    "refill_split_pair": (refill_split_pair, 12, "local indices 262 and 263 of tile 2 split across "
                          "two header beats"),
    "last_empty": (last_empty, 13, "one 256-row segment followed by an empty segment"),
    "lane_limit": (lane_limit, 15, "six windows of 19 to 22 segments of one to six rows, at the "
                   "lane-work limit of the statistics pass"),
    "header_tail": (header_tail, 16, "five windows whose last header beat holds three or four offsets "
                    "that share a data beat with the end of the full header beat before it"),
    "large_gradients": (large_gradients, 17, "20 segments with gradients at the top of the BF16 range, "
                        "eight of them one row long"),
    "idle_tile": (idle_tile, 18, "a window whose last row is the only row of tile 1, then a window "
                  "inside the first block"),
    "extreme_values": (extreme_values, 19, "a segment whose log-sum-exp rounds up to exactly 128.0, and "
                       "gradients of infinity and NaN"),
    "empty_tail": (empty_tail, 20, "three windows that end with empty segments after an odd segment, so "
                   "that the last results close three pairs"),
    "crowded_tile": (crowded_tile, 21, "512 four-row segments in the blocks of tile 0 between segments of "
                     "192 rows, 512 local indices in tile 0"),
    "short_refills": (short_refills, 22, "320 one-row segments in the blocks of tile 0 between segments of "
                      "192 rows, 320 local indices in tile 0"),
    "random_small": (random_small, 14, "four windows of random lengths from 0 to 200 rows, "
                     "with subnormal inputs and filler rows"),
}


# Case list

README_HEAD = """\
Test cases
==========

The files in this folder are generated by ``python3 model/gen_cases.py``,
which you run from the checkout root. Do not edit them by hand. You check a
case against the reference model and print its errors against double
precision with ``python3 model/smx_model.py --report NAME``.

Files
-----

Every value is a lower-case hexadecimal number without a prefix, one to a
line, most significant digit first.

================ ====== =======================================================
File             Digits Line
================ ====== =======================================================
``NAME.in.hex``  72     one input beat (``in_data[287:0]``) in the order that
                        the source sends it, all four passes of each window
``NAME.out.hex`` 68     one expected output beat (``out_data[271:0]``), the
                        normalize beats and then the gradient beats of each
                        window
``NAME.res.hex`` 16     ``{DOT[k], LSE[k]}`` of segment ``k`` as the result
                        banks hold it after the backward pass
``NAME.cnt.hex`` 8      the number of input beats, of output beats and of
                        segments, in that order
================ ====== =======================================================

A case with several windows lists them one after another in every file. The
segment count of each window is the number of offsets in its statistics
header beats minus one, and its results in ``NAME.res.hex`` are valid from
its backward pass until the statistics pass of the next window.

Source order
------------

A header beat holds eight offsets, except the last beat of a pass, which
holds the rest. In each pass the source sends, ahead of data beat ``j``, every
header beat ``h`` not yet sent for which ``h < 4`` or every offset of header
beat ``h - 4`` lies at or before the last row of data beat ``j``. An offset
equal to the end of the window counts as lying in the last data beat. This
sends each header beat as early as the four outstanding header beats allow,
and the testbench uses the same order.

Rows beyond the end of the window in the last data beat are zero, except in
``random_small``, where they hold filler that the engine must ignore.

Cases
-----

"""

README_ERRORS = """
Errors
------

The table gives the largest difference between the engine's results and
double-precision arithmetic on the same BF16 inputs. The log-sum-exp and dot
errors are absolute. The normalize error is in units in the last place (ULP)
of the exact result in BF16, with 2^-126 as the least unit because the
engine flushes smaller results to zero. The gradient error is in ULP of
``p * max(|g|, sum of p|g| over the segment)`` instead of the result,
because ``g - dot`` can cancel and leave a result far smaller than the error
of the dot. The last column gives the gradient error as an absolute value.

"""


def rst_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the Corer-SMX test cases")
    parser.add_argument("--out", type=Path, default=model.CASE_DIR, help="case folder")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    arguments.out.mkdir(parents=True, exist_ok=True)

    content_rows = []
    case_rows = []
    error_rows = []
    for name in names:
        builder, seed, content = CASES[name]
        windows = builder(random.Random(seed))

        # Write the case files
        counts = model.write_case(arguments.out, name, windows)
        touched = max(max(len(s) for s in model.local_indices(window)) for window in windows)
        rows = sum(window.row_count for window in windows)
        print(f"{name}: {len(windows)} window(s), {counts[2]} segments, {rows} rows, "
              f"{counts[0]} input beats, {counts[1]} output beats, {touched} local indices at most")
        content_rows.append((name, content))
        case_rows.append((name, len(windows), counts[2], rows, counts[0], counts[1], touched))

        # Measure errors
        report = model.error_report(windows)
        error_rows.append((name, f"{report.lse:.2e}", f"{report.dot:.2e}", f"{report.normalize:.2f}",
                           f"{report.gradient:.2f}", f"{report.gradient_absolute:.2e}"))

    # Write the case list
    if not arguments.names:
        text = README_HEAD
        text += rst_table(("Case", "Content"), content_rows)
        text += "\n"
        text += rst_table(("Case", "Windows", "Segments", "Rows", "Input beats", "Output beats",
                           "Most local indices"), case_rows)
        text += README_ERRORS
        text += rst_table(("Case", "LSE", "Dot", "Normalize (ULP)", "Gradient (ULP)", "Gradient (absolute)"), error_rows)
        (arguments.out / "README.rst").write_text(text)
        print(f"wrote {len(names)} cases and README.rst to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
