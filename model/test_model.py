#!/usr/bin/env python3
# Corer-SMX reference model checks

import argparse
import math
import random
import struct
import sys
import tempfile
import unittest
from decimal import Decimal, getcontext
from pathlib import Path

import smx_model as model

CASE_DIR = model.CASE_DIR


def bf16_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0] >> 16


def window_of(lengths, values, gradients=None):
    offsets = [0]
    for length in lengths:
        offsets.append(offsets[-1] + length)
    if gradients is None:
        gradients = [bf16_of(0.5)] * len(values)
    return model.Window(offsets, [bf16_of(v) for v in values], [bf16_of(g) for g in gradients])


def random_window(rng, lengths, span):
    rows = sum(lengths)
    values = [rng.uniform(-span, span) for _ in range(rows)]
    gradients = [rng.uniform(-1.0, 1.0) for _ in range(rows)]
    return window_of(lengths, values, gradients)


def exact_lse(values):
    peak = max(values)
    return peak + math.log(math.fsum(math.exp(v - peak) for v in values))


class Tables(unittest.TestCase):

    def test_tables_match_definition(self):
        getcontext().prec = 40
        ln2 = Decimal(2).ln()
        for i in range(65):
            exp2 = (Decimal(i) / 64 * ln2).exp() * 32768
            log2 = (1 + Decimal(i) / 64).ln() / ln2 * 65536
            for table, exact in ((model.EXP2_TABLE, exp2), (model.LOG2_TABLE, log2)):
                self.assertEqual(table[i], int((exact + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR")))
                self.assertGreater(abs(exact - int(exact) - Decimal("0.5")), Decimal("1e-6"), f"near tie at {i}")

    def test_interpolation_error(self):
        exp2_error = max(abs(model.exp2frac(f) / 32768 / 2.0 ** (f / 65536) - 1) for f in range(65536))
        log2_error = max(abs(model.log2frac(f) / 65536 - math.log2(1 + f / 65536)) for f in range(65536))
        print(f"\n  exp2frac {exp2_error * 2 ** 15:.2f} * 2^-15 relative, "
              f"log2 {log2_error * 2 ** 16:.2f} * 2^-16 absolute", end=" ")
        self.assertLess(exp2_error, 1.5 * 2.0 ** -15)
        self.assertLess(log2_error, 5 * 2.0 ** -16)

    def test_table_ends(self):
        self.assertEqual(model.EXP2_TABLE[0], 32768)
        self.assertEqual(model.EXP2_TABLE[64], 65536)
        self.assertEqual(model.LOG2_TABLE[0], 0)
        self.assertEqual(model.LOG2_TABLE[64], 65536)


class Formats(unittest.TestCase):

    def test_scaling(self):
        self.assertEqual(model.scale_to_base2(bf16_of(1.0)), 94548)
        self.assertEqual(model.scale_to_base2(bf16_of(-1.0)), -94548)
        self.assertEqual(model.scale_to_base2(0x0001), 0)
        self.assertEqual(model.scale_to_base2(bf16_of(300.0)), (1 << 25) - 1)
        self.assertEqual(model.scale_to_base2(0xFF80), -((1 << 25) - 1))

    def test_single_zero_row(self):
        window = window_of([1], [0.0])
        results = model.run_window(window)
        self.assertEqual(results.lse, [0])
        self.assertEqual(results.normalized, [0x3F80])

    def test_empty_segments(self):
        window = window_of([0, 3, 0], [1.0, 2.0, 3.0])
        results = model.run_window(window)
        self.assertEqual(results.lse[0], model.LSE_EMPTY)
        self.assertEqual(results.lse[2], model.LSE_EMPTY)
        self.assertEqual(results.dot[0], 0)
        self.assertEqual(results.dot[2], 0)

    def test_fragment_compression(self):
        self.assertEqual(model.compress((3, (1 << 28) - 1)), (3, (1 << 28) - 1))
        self.assertEqual(model.compress((3, 1 << 28)), (4, 1 << 27))
        self.assertEqual(model.compress((0, -(1 << 28))), (0, -(1 << 28)))
        self.assertEqual(model.compress((0, -(1 << 28) - 1)), (1, -(1 << 27) - 1))


class Accuracy(unittest.TestCase):

    def test_known_softmax_sums_to_one(self):
        values = [1.0, 2.0, 3.0, 4.0]
        results = model.run_window(window_of([4], values))
        outputs = [model.bf16_to_float(bits) for bits in results.normalized]
        print(f"\n  softmax of {values}: {outputs}", end=" ")
        self.assertAlmostEqual(sum(outputs), 1.0, delta=2.0 ** -7)
        for value, output in zip(values, outputs):
            exact = math.exp(value - exact_lse(values))
            self.assertLessEqual(abs(output - exact), model.bf16_ulp(exact))

    def test_random_softmax_sums_to_one(self):
        rng = random.Random(5)
        for length in (1, 7, 64, 300):
            window = random_window(rng, [length], 8.0)
            results = model.run_window(window)
            total = sum(model.bf16_to_float(bits) for bits in results.normalized)
            self.assertAlmostEqual(total, 1.0, delta=2.0 ** -7, msg=f"segment of {length} rows")

    def test_lse_against_math(self):
        rng = random.Random(6)
        for span, limit in ((8.0, 2.0 ** -12), (200.0, 2.0 ** -9)):
            lengths = [rng.randint(1, 200) for _ in range(40)]
            window = random_window(rng, lengths, span)
            results = model.run_window(window)
            xs = [model.bf16_to_float(bits) for bits in window.values]
            worst = 0.0
            for k in range(window.segment_count):
                rows = xs[window.offsets[k]:window.offsets[k + 1]]
                expected = math.log(math.fsum(math.exp(x) for x in rows))
                worst = max(worst, abs(model.fp32_to_float(results.lse[k]) - expected))
            print(f"\n  |x| < {span:g}: lse error {worst:.2e}, limit {limit:.2e}", end=" ")
            self.assertLess(worst, limit)

    def test_dot_against_math(self):
        rng = random.Random(7)
        window = random_window(rng, [rng.randint(1, 200) for _ in range(40)], 8.0)
        results = model.run_window(window)
        xs = [model.bf16_to_float(bits) for bits in window.values]
        gs = [model.bf16_to_float(bits) for bits in window.gradients]
        for k in range(window.segment_count):
            rows = range(window.offsets[k], window.offsets[k + 1])
            lse = exact_lse([xs[row] for row in rows])
            expected = math.fsum(math.exp(xs[row] - lse) * gs[row] for row in rows)
            self.assertLess(abs(model.fp32_to_float(results.dot[k]) - expected), 2.0 ** -12)


class Slices(unittest.TestCase):

    def test_unaligned_four_touches_17(self):
        window = window_of([6] + [4] * 63, [0.0] * 258)
        owner = window.segment_of_rows()
        touched = {owner[row] for row in range(64, 128)}
        self.assertEqual(len(touched), 17)
        lengths = [length for _, _, length in model.slices(window)]
        self.assertEqual(lengths, ([5] * 12 + [4]) * 4 + [2])

    def test_slice_rule(self):
        rng = random.Random(9)
        for _ in range(200):
            lengths = [rng.choice((0, 1, 2, 3, 4, 5, 7, 70)) for _ in range(rng.randint(1, 60))]
            window = window_of(lengths, [0.0] * sum(lengths))
            starts = window.start_rows()
            row = 0
            for tile, first, length in model.slices(window):
                inner = [r for r in range(first + 1, first + length) if r in starts]
                end = min(first - first % 64 + 64, window.row_count)
                self.assertEqual(first, row)
                self.assertEqual(tile, model.tile_of_row(first))
                self.assertLessEqual(first + length, end)
                self.assertLessEqual(len(inner), 1)
                self.assertTrue(1 <= length <= model.LANES)

                # Check that the slice takes every row it may
                longer = first + length
                if length < model.LANES and longer < end:
                    self.assertTrue(longer in starts and len(inner) == 1, f"slice at row {first} stops early")
                row += length
            self.assertEqual(row, window.row_count)

    def test_four_row_blocks_finish_in_time(self):
        rng = random.Random(10)
        for _ in range(50):
            lengths = [rng.randint(4, 40) for _ in range(60)]
            window = window_of(lengths, [0.0] * sum(lengths))
            per_block = {}
            for _, first, _ in model.slices(window):
                per_block[first // 64] = per_block.get(first // 64, 0) + 1
            self.assertLessEqual(max(per_block.values()), 16)

    def test_positional_slices(self):
        window = window_of([64] * 4, [0.0] * 256)
        for pass_index in (model.PASS_NORMALIZE, model.PASS_GRADIENT):
            captures = list(range(model.data_count(window, pass_index)))
            lengths = [length for _, _, length, _ in model.positional_slices(window, pass_index, captures)]
            self.assertEqual(lengths, ([5] * 12 + [4]) * 4)

        # A gap after the first beat ends the second slice at row 7
        captures = [0] + list(range(2, 33))
        lengths = [length for _, _, length, _ in model.positional_slices(window, model.PASS_GRADIENT, captures)]
        self.assertEqual(lengths[:4], [5, 3, 5, 5])

    def test_local_indices(self):
        window = window_of([40, 64, 200], [0.0] * 304)
        touched = model.local_indices(window)
        self.assertEqual(touched, [[0, 1, 2], [1, 2], [2], [2]])
        self.assertEqual(model.stream_order(window, 1), [0, 1])
        self.assertEqual(model.stream_order(window, 2), [1, 2, 3, 0])


class Beats(unittest.TestCase):

    def test_header_schedule_leads(self):
        window = window_of([5] * 31, [0.0] * 155)
        order = model.schedule_pass(window, model.PASS_STATISTICS)
        self.assertEqual(order[:5], [("header", h) for h in range(4)] + [("data", 0)])

    def test_empty_run_headers_precede_data(self):
        window = window_of([1] + [0] * 40, [1.0])
        order = model.schedule_pass(window, model.PASS_GRADIENT)
        self.assertEqual(order, [("header", h) for h in range(6)] + [("data", 0)])

    def test_outstanding_headers(self):
        window = window_of([5] * 1024, [0.0] * 5120)
        for pass_index in range(4):
            rows_per_beat = model.ROWS_PER_BEAT[pass_index]
            sent = 0
            for kind, index in model.schedule_pass(window, pass_index):
                if kind == "header":
                    sent += 1
                    continue
                beat_end = rows_per_beat * index + rows_per_beat - 1
                folded = sum(1 for h in range(sent)
                             if model.fold_row(window, model.last_offset(window, h)) <= beat_end)
                self.assertLessEqual(sent - folded, model.MAX_OUTSTANDING_HEADERS)

    def test_window_without_rows(self):
        empty = window_of([0] * 9, [])
        results = model.run_window(empty)
        self.assertEqual(results.lse, [model.LSE_EMPTY] * 9)
        self.assertEqual(results.dot, [0] * 9)
        for pass_index in range(4):
            self.assertEqual(model.schedule_pass(empty, pass_index), [("header", 0), ("header", 1)])
        self.assertEqual(model.output_beats(empty, results), [])

        # Check that a window of 1,024 empty segments sends its 129 header beats back to back
        longest = window_of([0] * 1024, [])
        self.assertEqual(model.schedule_pass(longest, model.PASS_STATISTICS), [("header", h) for h in range(129)])
        self.assertEqual(len(model.window_beats(longest)), 4 * 129)

        # Check that the next window parses after a window of header beats only
        after = window_of([3, 0, 70], [1.0] * 73)
        parsed = model.parse_beats(model.window_beats(empty) + model.window_beats(after))
        self.assertEqual([w.offsets for w in parsed], [empty.offsets, after.offsets])

    def test_repaired_offsets(self):
        self.assertEqual(model.repaired_offsets([2, 1, 5, 9]), [0, 1, 5, 9])
        self.assertEqual(model.repaired_offsets([1000, 15, 20]), [0, 15, 20])
        self.assertEqual(model.repaired_offsets([0, 200, 150, 170, 230]), [0, 200, 200, 200, 230])
        self.assertEqual(model.repaired_offsets([0, 210, 150, 160, 200, 250]), [0, 210, 210, 210, 210, 250])

    def test_repaired_window(self):
        sent = [0] + [10 * k for k in range(1, 21)] + [150, 170] + [10 * k for k in range(23, 31)]
        offsets = model.repaired_offsets(sent)
        window = model.Window(offsets, [bf16_of(1.0)] * offsets[-1], [bf16_of(0.5)] * offsets[-1],
                              sent_offsets=sent)
        self.assertNotEqual(window.header_offsets, window.offsets)

        # Check that the header beats carry the offsets as sent
        header = model.header_beat(window, model.PASS_STATISTICS, 2)
        self.assertEqual([header >> (32 * i) & 0xFFFFFFFF for i in range(8)], sent[16:24])

        # Check that the window parses back with both lists of offsets
        parsed = model.parse_beats(model.window_beats(window))
        self.assertEqual((parsed[0].offsets, parsed[0].header_offsets), (offsets, sent))
        results = model.run_window(window)
        self.assertEqual(results.lse[20:22], [model.LSE_EMPTY] * 2)
        with self.assertRaises(ValueError):
            model.Window(sent, window.values, window.gradients).check()

    def test_hex_round_trip(self):
        rng = random.Random(8)
        windows = [random_window(rng, [rng.randint(0, 90) for _ in range(n)] + [3], 8.0) for n in (1, 9, 40)]
        windows[1].fill_padding = True
        with tempfile.TemporaryDirectory() as scratch:
            directory = Path(scratch)
            model.write_case(directory, "round_trip", windows)
            beats = model.read_hex(directory / "round_trip.in.hex", model.IN_BEAT_DIGITS)
            parsed = model.parse_beats(beats)
            self.assertEqual([(w.offsets, w.values, w.gradients) for w in parsed],
                             [(w.offsets, w.values, w.gradients) for w in windows])
            self.assertEqual(model.report_case("round_trip", directory), 0)


class StoredCases(unittest.TestCase):

    def test_cases_match_model(self):
        names = sorted(path.name[:-len(".cnt.hex")] for path in CASE_DIR.glob("*.cnt.hex"))
        self.assertTrue(names, f"no cases in {CASE_DIR}")
        for name in names:
            inputs = model.read_hex(CASE_DIR / f"{name}.in.hex", model.IN_BEAT_DIGITS)
            built = model.build_case(model.parse_beats(inputs))
            files = (
                ("in", model.IN_BEAT_DIGITS, built[0]),
                ("out", model.OUT_BEAT_DIGITS, built[1]),
                ("res", model.RESULT_DIGITS, built[2]),
                ("cnt", model.COUNT_DIGITS, built[3]),
            )
            for suffix, digits, expected in files:
                stored = model.read_hex(CASE_DIR / f"{name}.{suffix}.hex", digits)
                if stored != expected:
                    line = next((i for i, pair in enumerate(zip(stored, expected)) if pair[0] != pair[1]),
                                min(len(stored), len(expected)))
                    self.fail(f"{name}.{suffix}.hex differs from the model at line {line + 1}")
            print(f"\n  {name}: {len(inputs)} input beats match", end=" ")


def main():
    global CASE_DIR
    parser = argparse.ArgumentParser(description="Check the Corer-SMX reference model")
    parser.add_argument("--cases", type=Path, default=CASE_DIR, help="case folder")
    arguments, rest = parser.parse_known_args()
    CASE_DIR = arguments.cases.resolve()
    program = unittest.main(argv=[sys.argv[0]] + rest, verbosity=2, exit=False)
    return 0 if program.result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
