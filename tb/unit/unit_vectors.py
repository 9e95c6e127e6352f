#!/usr/bin/env python3
"""Write the tile datapath unit-test vectors from the reference model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import smx_model as model  # noqa: E402


def pack(fields):
    word = 0
    for value, width in fields:
        word = word << width | (value & ((1 << width) - 1))
    return word


# Lane vectors

def random_bf16(rng):
    sign = rng.getrandbits(1)
    mantissa = rng.getrandbits(7)
    draw = rng.random()
    if draw < 0.03:
        field = 0
    elif draw < 0.05:
        field = 255
    elif draw < 0.10:
        field = rng.randint(128, 254)
    elif draw < 0.15:
        field = rng.randint(1, 100)
    else:
        field = rng.randint(110, 135)
    return sign << 15 | field << 7 | mantissa


def random_dot(rng, gradient):
    # Take the gradient's own value now and then, so that g - D cancels.
    if rng.random() < 0.3:
        dot = (gradient >> 15) << 31 | (gradient >> 7 & 0xFF) << 23 | (gradient & 0x7F) << 16
        if rng.random() < 0.5:
            dot |= rng.getrandbits(16)
        if rng.random() < 0.3:
            dot ^= rng.getrandbits(3) << 23
        return dot
    sign = rng.getrandbits(1)
    draw = rng.random()
    if draw < 0.1:
        field = 0
    elif draw < 0.15:
        field = 255
    elif draw < 0.3:
        field = rng.randint(1, 254)
    else:
        field = rng.randint(100, 150)
    return sign << 31 | field << 23 | rng.getrandbits(23)


def random_lse(rng, value):
    limit = 1 << 26
    scaled = model.scale_to_base2(value)
    draw = rng.random()
    if draw < 0.5:
        lse = scaled + rng.randint(-8 << 16, 16 << 16)
    elif draw < 0.7:
        lse = scaled + rng.randint(-200 << 16, 200 << 16)
    else:
        lse = rng.randint(-limit, limit - 1)
    return max(-limit, min(limit - 1, lse))


def lane_vectors(directory, count, rng):
    with open(directory / "lane.hex", "w") as out:
        for _ in range(count):
            pass_index = rng.randrange(4)
            value = random_bf16(rng)
            gradient = random_bf16(rng)
            lse = random_lse(rng, value)
            dot_sign, dot_mant, dot_exp = model.fp32_dot_fields(random_dot(rng, gradient))
            result, term_exp, term_sum = 0, 0, 0
            if pass_index == model.PASS_STATISTICS:
                term_exp, term_sum = model.statistics_term(value)
            elif pass_index == model.PASS_NORMALIZE:
                result = model.normalize_output(value, lse)
            elif pass_index == model.PASS_BACKWARD:
                term_exp, term_sum = model.backward_term(value, gradient, lse)
            else:
                statistics = model.SegmentStatistics(lse, (dot_sign, dot_mant, dot_exp))
                result = model.gradient_output(value, gradient, statistics)
            word = pack(((pass_index, 2), (value, 16), (gradient, 16), (lse, 27), (dot_sign, 1),
                         (dot_mant, 24), (dot_exp, 9), (result, 16), (term_exp, 10), (term_sum, 27)))
            out.write(f"{word:040x}\n")
    return count


# Conversion vectors

def convert_vectors(directory, count, rng):
    with open(directory / "convert.hex", "w") as out:
        for _ in range(count):
            draw = rng.random()
            if draw < 0.6:
                field = rng.randint(100, 135)
            elif draw < 0.7:
                field = rng.choice([0, 255])
            else:
                field = rng.randint(0, 135)
            lse = rng.getrandbits(1) << 31 | field << 23 | rng.getrandbits(23)
            dot = rng.getrandbits(32)
            if rng.random() < 0.2:
                dot = dot & 0x807FFFFF | rng.choice([0, 255]) << 23
            dot_sign, dot_mant, dot_exp = model.fp32_dot_fields(dot)
            word = pack(((lse, 32), (dot, 32), (model.fp32_to_base2(lse), 27), (dot_sign, 1),
                         (dot_mant, 24), (dot_exp, 9)))
            out.write(f"{word:032x}\n")
    return count


# exp2 table

def exp2_vectors(directory):
    with open(directory / "exp2.hex", "w") as out:
        for fraction in range(1 << 16):
            out.write(f"{model.exp2frac(fraction):04x}\n")
    return 1 << 16


# Slice stream for the reduction and the fragment store

def segment_offsets(rng):
    if rng.random() < 0.25:
        lengths = [rng.randint(3, 6) for _ in range(model.MAX_SEGMENTS)]
    else:
        target = rng.choice([200, 2000, 6000])
        lengths = []
        while sum(lengths) < target and len(lengths) < model.MAX_SEGMENTS:
            draw = rng.random()
            if draw < 0.05:
                lengths.append(0)
            elif draw < 0.5:
                lengths.append(rng.randint(1, 6))
            elif draw < 0.9:
                lengths.append(rng.randint(4, 40))
            else:
                lengths.append(rng.randint(40, 400))
        if sum(lengths) == 0:
            lengths[-1] = 1
    offsets = [0]
    for length in lengths:
        offsets.append(offsets[-1] + length)
    return offsets


def random_term(rng, statistics):
    if statistics:
        return rng.randint(-40, 40), rng.randint(1 << 24, (1 << 25) - 1)
    draw = rng.random()
    if draw < 0.1:
        return model.ZERO_TERM
    exponent = rng.randint(-300, 300) if draw < 0.2 else rng.randint(-20, 20)
    return exponent, rng.randint(-(1 << 26) + 1, (1 << 26) - 1)


def slice_entry(pass_index, local_a, first_a, final_a, has_b, final_b, lanes):
    return dict(pass_index=pass_index, local_a=local_a & 255, first_a=int(first_a), final_a=int(final_a),
                has_b=int(has_b), local_b=(local_a + 1) & 255, final_b=int(final_b), lanes=lanes)


def tile_stream(rng, offsets, tile, statistics, cycles, expected):
    """Append one tile's slices of one pass and the fragments it must send."""
    rows = offsets[-1]
    owner = [0] * rows
    for segment in range(len(offsets) - 1):
        for row in range(offsets[segment], offsets[segment + 1]):
            owner[row] = segment
    pass_index = model.PASS_STATISTICS if statistics else model.PASS_BACKWARD
    terms = [random_term(rng, statistics) for _ in range(rows)]
    window = model.Window(offsets, [0] * rows, [0] * rows)
    slices = [(first, length) for where, first, length in model.slices(window)
              if where == tile]
    if not slices:
        return
    last_row = {}
    for first, length in slices:
        for row in range(first, first + length):
            last_row[owner[row]] = row
    local = {}
    partial = {}
    pending = None

    def flush(segment):
        cycles.extend([None] * rng.choice([0, 0, 1, 2, 3, 5]))
        cycles.append(slice_entry(pass_index, local[segment], False, True, False, False, []))
        expected.append(model.compress(partial[segment]))

    for first, length in slices:
        segments = []
        for row in range(first, first + length):
            if owner[row] not in segments:
                segments.append(owner[row])
        segment_a = segments[0]
        segment_b = segments[1] if len(segments) > 1 else None
        if pending is not None and pending != segment_a:
            flush(pending)
            pending = None
        first_a = segment_a not in local
        if first_a:
            local[segment_a] = len(local)
        if segment_b is not None:
            local[segment_b] = len(local)

        # sum each segment's terms as the slice does
        lanes = []
        groups = {}
        for row in range(first, first + length):
            lanes.append((owner[row] == segment_b, terms[row]))
            groups.setdefault(owner[row], []).append(terms[row])
        for segment, members in groups.items():
            total = model.slice_sum(members)
            partial[segment] = model.combine(partial[segment], total) if segment in partial else total

        # Mark an ended segment final at once or flush it later.
        ended_a = last_row[segment_a] < first + length
        final_a = segment_b is not None or (ended_a and rng.random() < 0.5)
        ended_b = segment_b is not None and last_row[segment_b] < first + length
        final_b = ended_b and rng.random() < 0.5
        cycles.extend([None] * rng.choice([0, 0, 0, 0, 1, 1, 2, 3, 8]))
        cycles.append(slice_entry(pass_index, local[segment_a], first_a, final_a, segment_b is not None,
                                  final_b, lanes))
        if final_a:
            expected.append(model.compress(partial[segment_a]))
        if final_b:
            expected.append(model.compress(partial[segment_b]))
        if segment_b is not None:
            pending = segment_b if ended_b and not final_b else None
        else:
            pending = segment_a if ended_a and not final_a else None

    # close the pass with the open segment
    if pending is not None:
        flush(pending)


def store_vectors(directory, windows, rng):
    cycles = []
    expected = []
    for _ in range(windows):
        tile_stream(rng, segment_offsets(rng), rng.randrange(model.TILES), rng.random() < 0.5, cycles, expected)
        # a normalize slice that the store must ignore
        cycles.append(slice_entry(model.PASS_NORMALIZE, 0, True, True, False, False, [(False, (3, 5))]))
        cycles.extend([None] * 6)
    with open(directory / "stream.hex", "w") as out:
        for entry in cycles:
            if entry is None:
                out.write("0" * 55 + "\n")
                continue
            valid, in_b, exponents, sums = 0, 0, 0, 0
            for lane, (is_b, (exponent, total)) in enumerate(entry["lanes"]):
                valid |= 1 << lane
                in_b |= int(is_b) << lane
                exponents |= (exponent & 0x3FF) << (10 * lane)
                sums |= (total & ((1 << 27) - 1)) << (27 * lane)
            word = pack(((1, 1), (entry["pass_index"], 2), (entry["local_a"], 8), (entry["first_a"], 1),
                         (entry["final_a"], 1), (entry["has_b"], 1), (entry["local_b"], 8),
                         (entry["final_b"], 1), (valid, 5), (in_b, 5), (exponents, 50), (sums, 135)))
            out.write(f"{word:055x}\n")
    with open(directory / "fragments.hex", "w") as out:
        for exponent, total in expected:
            out.write(f"{pack(((exponent, 11), (total, 29))):010x}\n")
    return len(cycles), len(expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lane", type=int, default=200000, help="lane vectors")
    parser.add_argument("--convert", type=int, default=100000, help="conversion vectors")
    parser.add_argument("--windows", type=int, default=24, help="windows in the slice stream")
    args = parser.parse_args()
    args.directory.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    print(f"unit_vectors: seed {args.seed}")
    print(f"unit_vectors: {exp2_vectors(args.directory)} exp2 fractions")
    print(f"unit_vectors: {convert_vectors(args.directory, args.convert, rng)} conversion vectors")
    print(f"unit_vectors: {lane_vectors(args.directory, args.lane, rng)} lane vectors")
    cycles, fragments = store_vectors(args.directory, args.windows, rng)
    print(f"unit_vectors: {cycles} slice cycles, {fragments} fragments")
    (args.directory / "counts.svh").write_text(
        f"`define LANE_COUNT {args.lane}\n`define CONVERT_COUNT {args.convert}\n"
        f"`define STREAM_CYCLES {cycles}\n`define FRAGMENT_COUNT {fragments}\n")


if __name__ == "__main__":
    main()
