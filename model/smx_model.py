#!/usr/bin/env python3
# Corer-SMX reference model

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

LANES = 5
TILES = 4
BLOCK_ROWS = 64
MAX_SEGMENTS = 1024
HEADER_OFFSETS = 8
MAX_OUTSTANDING_HEADERS = 4

PASS_STATISTICS = 0
PASS_NORMALIZE = 1
PASS_BACKWARD = 2
PASS_GRADIENT = 3
PASS_NAMES = ("statistics", "normalize", "backward", "gradient")
ROWS_PER_BEAT = (16, 16, 8, 8)

LOG2E_Q15 = 47274
LOG2E_Q30 = 1549082005
LN2_Q24 = 11629080
ZERO_TERM = (-512, 0)
FRAGMENT_LIMIT = 1 << 28
FRAGMENT_EXPONENT_LIMIT = 1 << 10
TILE_SUM_LIMIT = 1 << 53
DI_LIMIT = 127

LSE_EMPTY = 0xFF800000
FP32_INFINITY = 0x7F800000
BF16_LARGEST = 0x7F7F

IN_BEAT_DIGITS = 72
OUT_BEAT_DIGITS = 68
RESULT_DIGITS = 16
COUNT_DIGITS = 8

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def round_half_up(value):
    return math.floor(value + 0.5)


# Build the interpolation tables
EXP2_TABLE = [round_half_up(2.0 ** (i / 64) * 32768) for i in range(65)]
LOG2_TABLE = [round_half_up(math.log2(1 + i / 64) * 65536) for i in range(65)]


def shift_right(value, count):
    if count >= 63:
        return -1 if value < 0 else 0
    return value >> count


def round_to_bits(magnitude, width):
    """Round a positive integer RNE to width significant bits.

    Returns the rounded significand, which has exactly width bits, and the
    position of its leading one after a rounding carry.
    """
    lead = magnitude.bit_length() - 1
    if lead <= width - 1:
        return magnitude << (width - 1 - lead), lead
    shift = lead - (width - 1)
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    if kept >> width:
        kept >>= 1
        lead += 1
    return kept, lead


# Number formats

def bf16_fields(bits):
    sign = bits >> 15 & 1
    exponent = bits >> 7 & 0xFF
    mantissa = bits & 0x7F
    if exponent == 255:
        exponent = 254
        mantissa = 127
    return sign, exponent, mantissa


def scale_to_base2(bits):
    sign, exponent, mantissa = bf16_fields(bits)
    if exponent == 0:
        return 0
    product = (128 + mantissa) * LOG2E_Q15
    if exponent - 127 >= 8:
        magnitude = (1 << 25) - 1
    elif exponent >= 133:
        magnitude = product << (exponent - 133)
    else:
        magnitude = shift_right(product, 133 - exponent)
    return -magnitude if sign else magnitude


def exp2frac(fraction):
    index = fraction >> 10
    remainder = fraction & 1023
    low = EXP2_TABLE[index]
    return low + (((EXP2_TABLE[index + 1] - low) * remainder) >> 10)


def log2frac(fraction):
    index = fraction >> 10
    remainder = fraction & 1023
    low = LOG2_TABLE[index]
    return low + (((LOG2_TABLE[index + 1] - low) * remainder) >> 10)


def combine(first, second):
    first_exponent, first_sum = first
    second_exponent, second_sum = second
    exponent = max(first_exponent, second_exponent)
    total = shift_right(first_sum, exponent - first_exponent)
    total += shift_right(second_sum, exponent - second_exponent)
    return exponent, total


def slice_sum(terms):
    exponent = max(term[0] for term in terms)
    total = sum(shift_right(term[1], exponent - term[0]) for term in terms)
    return exponent, total


def compress(partial):
    exponent, total = partial
    count = 0
    while not -FRAGMENT_LIMIT <= total >> count < FRAGMENT_LIMIT:
        count += 1
    fragment = (exponent + count, total >> count)
    if not -FRAGMENT_EXPONENT_LIMIT <= fragment[0] < FRAGMENT_EXPONENT_LIMIT:
        raise ValueError(f"fragment exponent {fragment[0]} outside 11 bits")
    return fragment


def base2_to_fp32(base2):
    """Turn a base-2 fixed-point log-sum-exp (16 fraction bits) into FP32."""
    product = abs(base2) * LN2_Q24
    if product == 0:
        return 0
    significand, lead = round_to_bits(product, 24)
    exponent = lead - 40 + 127
    sign = 1 if base2 < 0 else 0
    return sign << 31 | exponent << 23 | significand & 0x7FFFFF


def finalize_lse(joined):
    if joined is None:
        return LSE_EMPTY
    exponent, total = joined
    if total <= 0:
        raise ValueError(f"log-sum-exp sum {total} is not positive")
    lead = total.bit_length() - 1
    if lead >= 16:
        fraction = (total >> (lead - 16)) & 0xFFFF
    else:
        fraction = (total << (16 - lead)) & 0xFFFF
    base2 = (exponent - 24 + lead) * 65536 + log2frac(fraction)
    return base2_to_fp32(base2)


def finalize_dot(joined):
    if joined is None:
        return 0
    exponent, total = joined
    if total == 0:
        return 0
    significand, lead = round_to_bits(abs(total), 24)
    biased = lead + exponent - 24 + 127
    sign = 1 if total < 0 else 0
    if biased <= 0:
        return 0
    if biased >= 255:
        return sign << 31 | FP32_INFINITY
    return sign << 31 | biased << 23 | significand & 0x7FFFFF


def fp32_to_base2(bits):
    sign = bits >> 31 & 1
    field = bits >> 23 & 0xFF
    if field == 0 or field == 255:
        return 0
    significand = bits & 0x7FFFFF | 1 << 23
    count = 37 - (field - 127)
    product = significand * LOG2E_Q30
    if count >= 0:
        magnitude = shift_right(product, count)
    else:
        magnitude = product << -count
    return -magnitude if sign else magnitude


def fp32_dot_fields(bits):
    """Return (Ds, Dm, De) of a dot as the tile holds it."""
    sign = bits >> 31 & 1
    field = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 255:
        field = 254
        fraction = 0x7FFFFF
    if field == 0:
        return sign, 0, 0
    return sign, fraction | 1 << 23, field - 127


# Lane arithmetic

@dataclass
class Probability:
    di: int
    pv: int
    flushed: bool


def probability(value_bits, base2_lse):
    difference = scale_to_base2(value_bits) - base2_lse
    di = min(difference >> 16, DI_LIMIT)
    pv = exp2frac(difference & 0xFFFF)
    return Probability(di, pv, di < -126)


def statistics_term(value_bits):
    scaled = scale_to_base2(value_bits)
    return scaled >> 16, exp2frac(scaled & 0xFFFF) << 9


def backward_term(value_bits, gradient_bits, base2_lse):
    p = probability(value_bits, base2_lse)
    sign, field, mantissa = bf16_fields(gradient_bits)
    if p.flushed or field == 0:
        return ZERO_TERM
    product = (p.pv * (128 + mantissa)) << 2
    return p.di + field - 127, -product if sign else product


def normalize_output(value_bits, base2_lse):
    p = probability(value_bits, base2_lse)
    if p.flushed:
        return 0
    rounded, lead = round_to_bits(p.pv, 8)
    biased = 127 + p.di + lead - 15
    if biased >= 255:
        return BF16_LARGEST
    return biased << 7 | rounded & 0x7F


def gradient_operands(value_bits, gradient_bits, statistics):
    """Return p, emax and the aligned g - D of a pair, or None when p is flushed."""
    p = probability(value_bits, statistics.base2_lse)
    if p.flushed:
        return None

    # Align the gradient and the dot
    gradient_sign, gradient_field, gradient_mantissa = bf16_fields(gradient_bits)
    dot_sign, dot_significand, dot_exponent = statistics.fields
    gradient_zero = gradient_field == 0
    dot_zero = dot_significand == 0
    if gradient_zero and dot_zero:
        return p, 0, 0
    gradient_exponent = gradient_field - 127
    if gradient_zero:
        emax = dot_exponent
    elif dot_zero:
        emax = gradient_exponent
    else:
        emax = max(gradient_exponent, dot_exponent)
    aligned_gradient = 0
    if not gradient_zero:
        wide = (128 + gradient_mantissa) << 16
        aligned_gradient = wide >> min(emax - gradient_exponent, 31)
    aligned_dot = 0
    if not dot_zero:
        aligned_dot = dot_significand >> min(emax - dot_exponent, 31)

    # Subtract
    difference = -aligned_gradient if gradient_sign else aligned_gradient
    difference -= -aligned_dot if dot_sign else aligned_dot
    return p, emax, difference


def gradient_output(value_bits, gradient_bits, statistics):
    operands = gradient_operands(value_bits, gradient_bits, statistics)
    if operands is None:
        return 0
    p, emax, difference = operands
    if difference == 0:
        return 0

    # Scale by p and round
    rounded, lead = round_to_bits(p.pv * abs(difference), 8)
    biased = lead + p.di + emax - 38 + 127
    sign = 1 if difference < 0 else 0
    if biased <= 0:
        return 0
    if biased >= 255:
        return sign << 15 | BF16_LARGEST
    return sign << 15 | biased << 7 | rounded & 0x7F


@dataclass
class SegmentStatistics:
    base2_lse: int
    fields: tuple


# Windows and slices

def repaired_offsets(sent):
    """Return the offsets that the engine uses for the offsets as sent.

    Offset 0 is taken as 0, and an offset below the one before it as
    repaired is replaced by that offset, so the repaired offsets never
    decrease.
    """
    repaired = [0]
    for offset in sent[1:]:
        repaired.append(max(offset, repaired[-1]))
    return repaired


@dataclass
class Window:
    offsets: list
    values: list
    gradients: list
    fill_padding: bool = False
    sent_offsets: list = None

    @property
    def header_offsets(self):
        return self.offsets if self.sent_offsets is None else self.sent_offsets

    @property
    def segment_count(self):
        return len(self.offsets) - 1

    @property
    def row_count(self):
        return self.offsets[-1]

    def check(self):
        if not 1 <= self.segment_count <= MAX_SEGMENTS:
            raise ValueError(f"window of {self.segment_count} segments")
        if self.offsets[0] != 0:
            raise ValueError("offset 0 is not 0")
        if any(b < a for a, b in zip(self.offsets, self.offsets[1:])):
            raise ValueError("offsets decrease")
        if len(self.values) != self.row_count or len(self.gradients) != self.row_count:
            raise ValueError("row data does not match the offsets")
        if repaired_offsets(self.header_offsets) != self.offsets:
            raise ValueError("offsets as sent do not repair to the offsets of the window")

    def segment_of_rows(self):
        owner = [0] * self.row_count
        for segment in range(self.segment_count):
            for row in range(self.offsets[segment], self.offsets[segment + 1]):
                owner[row] = segment
        return owner

    def start_rows(self):
        return {self.offsets[k] for k in range(self.segment_count)
                if self.offsets[k + 1] > self.offsets[k]}


def tile_of_row(row):
    return (row // BLOCK_ROWS) % TILES


def slices(window):
    """Yield (tile, first row, row count) for every statistics and backward slice.

    A slice takes up to five rows from the tile's next row, with at most one
    segment start after its first row, and may span two beats of its block.
    """
    starts = window.start_rows()
    row_count = window.row_count
    for block_start in range(0, row_count, BLOCK_ROWS):
        limit = min(block_start + BLOCK_ROWS, row_count)
        row = block_start
        while row < limit:
            length = 1
            inner_starts = 0
            while length < LANES and row + length < limit:
                if row + length in starts:
                    if inner_starts == 1:
                        break
                    inner_starts += 1
                length += 1
            yield tile_of_row(row), row, length
            row += length


def positional_slices(window, pass_index, captures):
    """Yield (tile, first row, row count, edge) for every normalize or gradient slice.

    captures[j] is the edge at which data beat j is captured, or any count
    with the same spacing. The slice that enters S1 at edge e takes up to
    five rows of beats captured at e - 1 or earlier, so a gap between two
    beats of a block ends a slice at the beat boundary. The statistics are
    taken as ready in time.
    """
    rows_per_beat = ROWS_PER_BEAT[pass_index]
    row_count = window.row_count
    last_edge = [None] * TILES
    for block_start in range(0, row_count, BLOCK_ROWS):
        limit = min(block_start + BLOCK_ROWS, row_count)
        tile = tile_of_row(block_start)
        row = block_start
        while row < limit:
            edge = captures[row // rows_per_beat] + 1
            if last_edge[tile] is not None:
                edge = max(edge, last_edge[tile] + 1)
            last_edge[tile] = edge
            length = 1
            while (length < LANES and row + length < limit
                   and captures[(row + length) // rows_per_beat] < edge):
                length += 1
            yield tile, row, length, edge
            row += length


def local_indices(window):
    """Return, for each tile, its touched segments in local index order."""
    owner = window.segment_of_rows()
    touched = [[] for _ in range(TILES)]
    for row in range(window.row_count):
        tile = tile_of_row(row)
        if not touched[tile] or touched[tile][-1] != owner[row]:
            touched[tile].append(owner[row])
    return touched


def stream_order(window, segment):
    first_block = window.offsets[segment] // BLOCK_ROWS
    last_block = (window.offsets[segment + 1] - 1) // BLOCK_ROWS
    count = min(TILES, last_block - first_block + 1)
    return [(first_block + i) % TILES for i in range(count)]


def reduce_pass(window, terms, fragment_of=compress):
    """Return the joined (E, S) of every segment, or None when it is empty.

    fragment_of turns a tile's partial sum into its fragment, compress
    unless a test case asks what another compression would give.
    """
    owner = window.segment_of_rows()
    partials = {}

    # Combine slices per tile in row order
    for tile, first, length in slices(window):
        groups = {}
        for row in range(first, first + length):
            groups.setdefault(owner[row], []).append(terms[row])
        if len(groups) > 2:
            raise AssertionError(f"slice at row {first} touches {len(groups)} segments")
        for segment, members in groups.items():
            total = slice_sum(members)
            key = (tile, segment)
            if key in partials:
                total = combine(partials[key], total)
            if abs(total[1]) >= TILE_SUM_LIMIT:
                raise ValueError(f"tile sum of segment {segment} exceeds 54 bits")
            partials[key] = total

    # Merge fragments in stream order
    joined = [None] * window.segment_count
    for segment in range(window.segment_count):
        if window.offsets[segment + 1] == window.offsets[segment]:
            continue
        order = stream_order(window, segment)
        touching = sorted(tile for tile, owned in partials if owned == segment)
        if sorted(order) != touching:
            raise AssertionError(f"segment {segment} stream order {order} misses tiles {touching}")
        for tile in order:
            fragment = fragment_of(partials[(tile, segment)])
            joined[segment] = fragment if joined[segment] is None else combine(joined[segment], fragment)
    return joined


@dataclass
class WindowResults:
    lse: list
    dot: list
    normalized: list
    gradients: list
    largest_di: int


def run_window(window):
    window.check()
    owner = window.segment_of_rows()

    # Run the statistics pass
    terms = [statistics_term(value) for value in window.values]
    lse = [finalize_lse(sum_) for sum_ in reduce_pass(window, terms)]
    base2 = [fp32_to_base2(bits) for bits in lse]

    # Run the normalize pass
    normalized = [normalize_output(value, base2[owner[row]])
                  for row, value in enumerate(window.values)]
    largest_di = max(((scale_to_base2(value) - base2[owner[row]]) >> 16
                      for row, value in enumerate(window.values)), default=-(1 << 30))

    # Run the backward pass
    terms = [backward_term(value, gradient, base2[owner[row]])
             for row, (value, gradient) in enumerate(zip(window.values, window.gradients))]
    dot = [finalize_dot(sum_) for sum_ in reduce_pass(window, terms)]

    # Run the gradient pass
    statistics = [SegmentStatistics(base2[k], fp32_dot_fields(dot[k])) for k in range(window.segment_count)]
    gradients = [gradient_output(value, gradient, statistics[owner[row]])
                 for row, (value, gradient) in enumerate(zip(window.values, window.gradients))]
    return WindowResults(lse, dot, normalized, gradients, largest_di)


# Beats

def padding_word(pass_index, position):
    """Return the filler of a data word beyond the end of the window."""
    return (0x9E37 * (position + 1) + 0x7F01 * pass_index) & 0xFFFF


def header_count(window):
    return -(-len(window.offsets) // HEADER_OFFSETS)


def data_count(window, pass_index):
    return -(-window.row_count // ROWS_PER_BEAT[pass_index])


def header_beat(window, pass_index, header):
    offsets = window.header_offsets[HEADER_OFFSETS * header:HEADER_OFFSETS * (header + 1)]
    last = 1 if header == header_count(window) - 1 else 0
    beat = 1 << 256 | pass_index << 257 | last << 259 | (len(offsets) - 1) << 260
    for i, offset in enumerate(offsets):
        beat |= offset << (32 * i)
    return beat


def data_beat(window, pass_index, index):
    rows_per_beat = ROWS_PER_BEAT[pass_index]
    paired = rows_per_beat == 8
    beat = pass_index << 257
    for lane in range(rows_per_beat):
        row = rows_per_beat * index + lane
        if row < window.row_count:
            if paired:
                words = (window.values[row], window.gradients[row])
            else:
                words = (window.values[row],)
        else:
            width = 2 if paired else 1
            words = tuple(padding_word(pass_index, width * lane + i) if window.fill_padding else 0
                          for i in range(width))
        for i, word in enumerate(words):
            beat |= word << (16 * (len(words) * lane + i))
    return beat


def last_offset(window, header):
    return window.offsets[min(HEADER_OFFSETS * header + HEADER_OFFSETS - 1, window.segment_count)]


def fold_row(window, offset):
    """Return the row at which the decoder folds an offset.

    An offset at the end of the window falls in the last data beat.
    """
    return min(offset, window.row_count - 1)


def schedule_pass(window, pass_index):
    """Return the source order of one pass as ("header", h) and ("data", j).

    Header beat h goes out as soon as fewer than four headers are
    outstanding, that is for h < 4 at once and otherwise once every offset of
    header h - 4 lies at or before the last row of the next data beat. The
    decoder folds those offsets before that beat arrives. The offsets are
    taken as repaired.

    A window without rows sends its header beats only, back to back. Each of
    them holds only offsets of 0, which no data beat has to wait for, so
    none of them is outstanding.
    """
    rows_per_beat = ROWS_PER_BEAT[pass_index]
    headers = header_count(window)
    beats = data_count(window, pass_index)
    if beats == 0:
        return [("header", h) for h in range(headers)]
    order = []
    sent = 0
    for index in range(beats):
        beat_end = rows_per_beat * index + rows_per_beat - 1

        # Send every header the outstanding limit allows
        while sent < headers:
            if sent >= MAX_OUTSTANDING_HEADERS:
                if fold_row(window, last_offset(window, sent - MAX_OUTSTANDING_HEADERS)) > beat_end:
                    break
            order.append(("header", sent))
            sent += 1

        # Check the arrival rule
        for header in range(sent, headers):
            first = fold_row(window, window.offsets[HEADER_OFFSETS * header])
            if first <= beat_end or index == beats - 1:
                raise AssertionError(f"header {header} cannot reach data beat {index} in time")

        order.append(("data", index))
    return order


def full_rate_captures(window, pass_index):
    """Return the cycle of every data beat when the source sends one beat a cycle."""
    return [cycle for cycle, (kind, _) in enumerate(schedule_pass(window, pass_index)) if kind == "data"]


def window_beats(window):
    beats = []
    for pass_index in range(4):
        for kind, index in schedule_pass(window, pass_index):
            if kind == "header":
                beats.append(header_beat(window, pass_index, index))
            else:
                beats.append(data_beat(window, pass_index, index))
    return beats


def output_beats(window, results):
    beats = []
    for pass_index, outputs in ((PASS_NORMALIZE, results.normalized), (PASS_GRADIENT, results.gradients)):
        rows_per_beat = ROWS_PER_BEAT[pass_index]
        for index in range(data_count(window, pass_index)):
            beat = 0
            for lane in range(rows_per_beat):
                row = rows_per_beat * index + lane
                if row < window.row_count:
                    beat |= outputs[row] << (16 * lane)
                    beat |= 1 << (256 + lane)
            beats.append(beat)
    return beats


def result_words(results):
    return [dot << 32 | lse for lse, dot in zip(results.lse, results.dot)]


# Case files

def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def read_hex(path, digits):
    words = []
    for line in path.read_text().split():
        if len(line) != digits:
            raise ValueError(f"{path.name}: line '{line}' is not {digits} digits")
        words.append(int(line, 16))
    return words


def parse_beats(beats):
    """Rebuild the windows of a case from its input beats."""
    windows = []
    position = 0
    while position < len(beats):
        passes = []
        for pass_index in range(4):
            offsets = []
            last_seen = False
            data = []
            pass_start = position
            while True:
                if position >= len(beats):
                    raise ValueError(f"input ends inside {PASS_NAMES[pass_index]} pass")
                beat = beats[position]
                position += 1
                if beat >> 257 & 3 != pass_index:
                    raise ValueError(f"beat {position - 1} belongs to pass {beat >> 257 & 3}")
                if beat >> 256 & 1:
                    count = (beat >> 260 & 7) + 1
                    offsets.extend(beat >> (32 * i) & 0xFFFFFFFF for i in range(count))
                    last_seen = bool(beat >> 259 & 1)
                    if last_seen and repaired_offsets(offsets)[-1] == 0:
                        break
                else:
                    data.append(beat & ((1 << 256) - 1))
                    rows = ROWS_PER_BEAT[pass_index] * len(data)
                    if last_seen and rows >= repaired_offsets(offsets)[-1]:
                        break
            passes.append((offsets, data, beats[pass_start:position]))

        # Recover rows from the statistics and backward passes
        sent_offsets = passes[PASS_STATISTICS][0]
        offsets = repaired_offsets(sent_offsets)
        row_count = offsets[-1]
        values = []
        for word in passes[PASS_STATISTICS][1]:
            values.extend(word >> (16 * lane) & 0xFFFF for lane in range(16))
        gradients = []
        for word in passes[PASS_BACKWARD][1]:
            gradients.extend(word >> (32 * lane + 16) & 0xFFFF for lane in range(8))
        padded = any(values[row_count:])
        window = Window(offsets, values[:row_count], gradients[:row_count], padded,
                        None if sent_offsets == offsets else sent_offsets)
        window.check()

        # Check that every pass repeats the window in source order
        for pass_index in range(4):
            if passes[pass_index][0] != sent_offsets:
                raise ValueError(f"window {len(windows)}: offsets differ in pass {pass_index}")
        expected = window_beats(window)
        sent = [beat for _, _, pass_beats in passes for beat in pass_beats]
        if sent != expected:
            mismatch = next(i for i, (a, b) in enumerate(zip(sent, expected)) if a != b)
            raise ValueError(f"window {len(windows)}: beat {mismatch} differs from the model's source order")
        windows.append(window)
    return windows


def build_case(windows):
    inputs = []
    outputs = []
    results = []
    segments = 0
    for window in windows:
        window_results = run_window(window)
        inputs.extend(window_beats(window))
        outputs.extend(output_beats(window, window_results))
        results.extend(result_words(window_results))
        segments += window.segment_count
    counts = [len(inputs), len(outputs), segments]
    return inputs, outputs, results, counts


def write_case(directory, name, windows):
    inputs, outputs, results, counts = build_case(windows)
    (directory / f"{name}.in.hex").write_text(hex_lines(inputs, IN_BEAT_DIGITS))
    (directory / f"{name}.out.hex").write_text(hex_lines(outputs, OUT_BEAT_DIGITS))
    (directory / f"{name}.res.hex").write_text(hex_lines(results, RESULT_DIGITS))
    (directory / f"{name}.cnt.hex").write_text(hex_lines(counts, COUNT_DIGITS))
    return counts


# Double-precision reference

def bf16_to_float(bits):
    sign, exponent, mantissa = bf16_fields(bits)
    if exponent == 0:
        return 0.0
    magnitude = (128 + mantissa) * 2.0 ** (exponent - 134)
    return -magnitude if sign else magnitude


def fp32_to_float(bits):
    sign = -1.0 if bits >> 31 else 1.0
    field = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 255:
        return sign * math.inf if fraction == 0 else math.nan
    if field == 0:
        return sign * fraction * 2.0 ** -149
    return sign * (fraction | 1 << 23) * 2.0 ** (field - 150)


def bf16_ulp(value):
    """Return the BF16 unit in the last place, at least 2^-126.

    Results under 2^-126 are flushed, so no unit is finer than the step to zero.
    """
    magnitude = abs(value)
    if magnitude < 2.0 ** -119:
        return 2.0 ** -126
    return 2.0 ** (math.floor(math.log2(magnitude)) - 7)


@dataclass
class ErrorReport:
    lse: float = 0.0
    dot: float = 0.0
    normalize: float = 0.0
    gradient: float = 0.0
    gradient_absolute: float = 0.0
    largest_di: int = -(1 << 30)

    def update(self, window, results):
        owner = window.segment_of_rows()
        xs = [bf16_to_float(bits) for bits in window.values]
        gs = [bf16_to_float(bits) for bits in window.gradients]
        self.largest_di = max(self.largest_di, results.largest_di)

        # Compare segment results
        exact_lse = []
        exact_dot = []
        dot_scale = []
        for segment in range(window.segment_count):
            rows = range(window.offsets[segment], window.offsets[segment + 1])
            if not rows:
                exact_lse.append(-math.inf)
                exact_dot.append(0.0)
                dot_scale.append(0.0)
                if results.lse[segment] != LSE_EMPTY or results.dot[segment] != 0:
                    raise AssertionError(f"empty segment {segment} has results")
                continue
            peak = max(xs[row] for row in rows)
            lse = peak + math.log(math.fsum(math.exp(xs[row] - peak) for row in rows))
            dot = math.fsum(math.exp(xs[row] - lse) * gs[row] for row in rows)
            exact_lse.append(lse)
            exact_dot.append(dot)
            dot_scale.append(math.fsum(math.exp(xs[row] - lse) * abs(gs[row]) for row in rows))
            self.lse = max(self.lse, abs(fp32_to_float(results.lse[segment]) - lse))
            self.dot = max(self.dot, abs(fp32_to_float(results.dot[segment]) - dot))

        # Compare row outputs
        for row in range(window.row_count):
            segment = owner[row]
            p = math.exp(xs[row] - exact_lse[segment])
            error = abs(bf16_to_float(results.normalized[row]) - p)
            self.normalize = max(self.normalize, error / bf16_ulp(p))
            exact = p * (gs[row] - exact_dot[segment])
            error = abs(bf16_to_float(results.gradients[row]) - exact)
            scale = p * max(abs(gs[row]), dot_scale[segment])
            self.gradient = max(self.gradient, error / bf16_ulp(scale))
            self.gradient_absolute = max(self.gradient_absolute, error)


def error_report(windows):
    report = ErrorReport()
    for window in windows:
        report.update(window, run_window(window))
    return report


def report_case(name, directory=CASE_DIR):
    print(f"case {name}: reading {directory}")
    beats = read_hex(directory / f"{name}.in.hex", IN_BEAT_DIGITS)
    windows = parse_beats(beats)
    print(f"case {name}: {len(windows)} window(s), {len(beats)} input beats")

    # Check the stored outputs bit for bit
    inputs, outputs, results, counts = build_case(windows)
    checks = (
        ("out", outputs, read_hex(directory / f"{name}.out.hex", OUT_BEAT_DIGITS)),
        ("res", results, read_hex(directory / f"{name}.res.hex", RESULT_DIGITS)),
        ("cnt", counts, read_hex(directory / f"{name}.cnt.hex", COUNT_DIGITS)),
    )
    failures = 0
    for suffix, expected, stored in checks:
        if expected == stored:
            print(f"case {name}: {suffix}.hex matches the model ({len(stored)} lines)")
        else:
            failures += 1
            print(f"case {name}: {suffix}.hex differs from the model")

    # Print the errors against double precision
    report = error_report(windows)
    print(f"case {name}: segments {counts[2]}, output beats {counts[1]}")
    for window_number, window in enumerate(windows):
        touched = [len(segments) for segments in local_indices(window)]
        print(f"case {name}: window {window_number} has {window.segment_count} segments, "
              f"{window.row_count} rows, local indices per tile {touched}")
    print(f"case {name}: lse max abs error {report.lse:.3e}")
    print(f"case {name}: dot max abs error {report.dot:.3e}")
    print(f"case {name}: normalize max error {report.normalize:.3f} ulp")
    print(f"case {name}: gradient max error {report.gradient:.3f} ulp of p * max(|g|, sum of p|g|), "
          f"{report.gradient_absolute:.3e} absolute")
    print(f"case {name}: largest d >> 16 {report.largest_di}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Corer-SMX reference model")
    parser.add_argument("--report", metavar="CASE", nargs="+", help="check a case and print its errors")
    parser.add_argument("--cases", type=Path, default=CASE_DIR, help="case folder")
    arguments = parser.parse_args()
    if not arguments.report:
        parser.print_help()
        return 0
    failures = sum(report_case(name, arguments.cases) for name in arguments.report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
