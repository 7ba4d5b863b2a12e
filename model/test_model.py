"""Bobolink-MPE reference model tests"""

import glob
import os
import random
import struct
import sys
import unittest
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases
import mpe_model as model

ONE = 0x3C00
TWO_TO_MINUS_6 = 0x2400
TWO_TO_MINUS_12 = 0x0C00
SMALLEST = 0x0001
LARGEST = 0x7BFF
INFINITY16 = 0x7C00
NAN16 = 0x7E00


def fp16(a0, a1, w0, w1, acc, zero=0):
    return model.lane_fp16(a0, a1, w0, w1, acc, zero)


def naive_sum(a0, a1, w0, w1, acc):
    """Float64 sum in the order acc, p0, p1, then a cast to float32."""
    total = float(model.fp32_value(acc))
    total += float(model.fp16_value(a0) * model.fp16_value(w0))
    total += float(model.fp16_value(a1) * model.fp16_value(w1))
    return struct.unpack("<I", struct.pack("<f", total))[0]


class RoundingTest(unittest.TestCase):

    def test_ties_to_even(self):
        # 1 + 2^-24 is a tie, kept at the even 1.0
        self.assertEqual(fp16(TWO_TO_MINUS_12, 0, TWO_TO_MINUS_12, 0, 0x3F800000), 0x3F800000)
        # 1 + 2^-23 + 2^-24 rounds up to the even 1 + 2^-22
        self.assertEqual(fp16(TWO_TO_MINUS_12, 0, TWO_TO_MINUS_12, 0, 0x3F800001), 0x3F800002)
        # a sticky 2^-48 breaks the tie upward, a negative one downward
        self.assertEqual(fp16(TWO_TO_MINUS_12, SMALLEST, TWO_TO_MINUS_12, SMALLEST, 0x3F800000), 0x3F800001)
        self.assertEqual(fp16(TWO_TO_MINUS_12, SMALLEST, TWO_TO_MINUS_12, 0x8001, 0x3F800001), 0x3F800001)

    def test_subnormal_results(self):
        self.assertEqual(fp16(SMALLEST, SMALLEST, SMALLEST, 0x8001, 0x00000001), 0x00000001)
        self.assertEqual(fp16(0, 0, 0, 0, 0x807FFFFF), 0x807FFFFF)
        self.assertEqual(model.round_fp32(Fraction(3, 2) * Fraction(2) ** -149), 0x00000002)
        self.assertEqual(model.round_fp32(Fraction(5, 2) * Fraction(2) ** -149), 0x00000002)
        self.assertEqual(model.round_fp32((Fraction(2) ** 23 - Fraction(1, 2)) * Fraction(2) ** -149), 0x00800000)

    def test_subnormal_inputs(self):
        # 2^-24 * 2^-24 = 2^-48
        self.assertEqual(fp16(SMALLEST, 0, SMALLEST, 0, 0), 0x27800000)
        # (1023 * 2^-24) * 1.0
        self.assertEqual(fp16(0x03FF, 0, ONE, 0, 0), 0x387FC000)

    def test_overflow_to_infinity(self):
        threshold = Fraction(2) ** 128 - Fraction(2) ** 103
        self.assertEqual(model.round_fp32(threshold), 0x7F800000)
        self.assertEqual(model.round_fp32(-threshold), 0xFF800000)
        self.assertEqual(model.round_fp32(threshold - 1), 0x7F7FFFFF)
        # products below 2^33 cannot push the largest finite value over
        self.assertEqual(fp16(LARGEST, LARGEST, LARGEST, LARGEST, 0x7F7FFFFF), 0x7F7FFFFF)

    def test_nan_rules(self):
        self.assertEqual(fp16(NAN16, ONE, ONE, ONE, 0), 0x7FC00000)
        self.assertEqual(fp16(ONE, ONE, ONE, 0xFC01, 0), 0x7FC00000)
        self.assertEqual(fp16(ONE, ONE, ONE, ONE, 0xFF800001), 0x7FC00000)
        self.assertEqual(fp16(INFINITY16, ONE, 0x8000, ONE, 0), 0x7FC00000)
        self.assertEqual(fp16(INFINITY16, INFINITY16, ONE, 0xBC00, 0), 0x7FC00000)
        self.assertEqual(fp16(INFINITY16, ONE, ONE, ONE, 0xFF800000), 0x7FC00000)

    def test_infinities(self):
        self.assertEqual(fp16(INFINITY16, INFINITY16, 0xBC00, 0xBC00, 0), 0xFF800000)
        self.assertEqual(fp16(LARGEST, ONE, LARGEST, ONE, 0xFF800000), 0xFF800000)
        self.assertEqual(fp16(0, 0, 0, 0, 0x7F800000), 0x7F800000)

    def test_overwrite_ignores_accumulator(self):
        self.assertEqual(fp16(ONE, ONE, ONE, ONE, 0x7FC00000, 1), 0x40000000)
        self.assertEqual(fp16(ONE, ONE, ONE, ONE, 0xFF800000, 1), 0x40000000)
        self.assertEqual(fp16(0x8000, 0, 0, 0x8000, 0x00000000, 1), 0x80000000)

    def test_cancellation_sign(self):
        self.assertEqual(fp16(ONE, ONE, ONE, 0xBC00, 0x80000000), 0x00000000)
        self.assertEqual(fp16(ONE, 0, 0xBC00, 0, 0x3F800000), 0x00000000)
        self.assertEqual(fp16(0x8000, 0, ONE, 0x8000, 0x80000000), 0x80000000)
        self.assertEqual(fp16(0x8000, 0, ONE, 0x8000, 0x00000000), 0x00000000)
        self.assertEqual(fp16(0x8000, 0x8000, 0x8000, ONE, 0x80000000), 0x00000000)

    def test_exact_where_float_sum_double_rounds(self):
        # 4096 + 2^-12 + 2^-48 lies just above a tie
        case = (TWO_TO_MINUS_6, SMALLEST, TWO_TO_MINUS_6, SMALLEST, 0x45800000)
        self.assertEqual(fp16(*case), 0x45800001)
        self.assertEqual(naive_sum(*case), 0x45800000)

    def test_exact_where_products_cancel(self):
        # 2^-30 + 65504^2 - 65504^2
        case = (LARGEST, LARGEST, LARGEST, 0xFBFF, 0x30800000)
        self.assertEqual(fp16(*case), 0x30800000)
        self.assertEqual(naive_sum(*case), 0x00000000)

    def test_against_float32_where_float64_is_exact(self):
        generator = random.Random(7)
        checked = 0
        for _ in range(3000):
            a0, a1, w0, w1 = (generator.getrandbits(16) & 0xFBFF for _ in range(4))
            acc = generator.getrandbits(32) & 0xBFFFFFFF
            total = (model.fp16_value(a0) * model.fp16_value(w0) + model.fp16_value(a1) * model.fp16_value(w1)
                     + model.fp32_value(acc))
            if total == 0 or Fraction(float(total)) != total:
                continue
            expected = struct.unpack("<I", struct.pack("<f", float(total)))[0]
            self.assertEqual(fp16(a0, a1, w0, w1, acc), expected)
            checked += 1
        self.assertGreater(checked, 300)


class Int8Test(unittest.TestCase):

    def test_wrap(self):
        self.assertEqual(model.lane_int8(0x80, 0x80, 0x80, 0x80, 0x7FFFFFFF, 0), 0x80007FFF)
        self.assertEqual(model.lane_int8(0x7F, 0x80, 0x80, 0x7F, 0x80000000, 0), 0x7FFF8100)

    def test_low_bytes_only(self):
        self.assertEqual(model.lane_int8(0xFF05, 0x3CFB, 0x7E02, 0x8003, 0x00000010, 0), 0x0000000B)

    def test_overwrite(self):
        self.assertEqual(model.lane_int8(0x02, 0x03, 0x04, 0x05, 0x12345678, 1), 23)


class EngineTest(unittest.TestCase):

    def setUp(self):
        self.engine = model.Engine(lanes=4)

    def load_all(self, codebook, entries):
        commands = []
        operands = []
        word = sum(entry << (16 * number) for number, entry in enumerate(entries))
        for partition in range(model.PARTITIONS):
            commands.append(model.encode_load(partition, codebook, 1))
            operands.append(word)
        return commands, operands

    def one_step(self, tile, overwrite, codebook=3, index=1, activation=ONE):
        index_beat = sum(index << (4 * position) for position in range(64))
        activation_beat = sum((activation | activation << 16) << (32 * r) for r in range(8))
        return [model.encode_acc(tile, 1, codebook, overwrite)], [index_beat] + [activation_beat] * 4

    def test_drain_layout_and_unwritten_tiles(self):
        commands, operands = self.load_all(3, [0, 0x4000] + [0] * 14)
        step_commands, step_operands = self.one_step(0, 0)
        results, done = self.engine.run(0, 0, commands + step_commands + [model.encode_drain(0), model.encode_drain(1)],
                                        operands + step_operands)
        self.assertEqual(done, [0])
        self.assertEqual(len(results), 2 * 32 * 4)
        self.assertEqual(results[0][0], int("40800000" * 8, 16))
        self.assertEqual([last for _, last in results].count(1), 2)
        self.assertEqual(results[127][1], 1)
        self.assertTrue(all(data == 0 for data, _ in results[128:]))

    def test_unwritten_tile_overwrites_first_step(self):
        commands, operands = self.load_all(3, [0, 0x4000] + [0] * 14)
        self.engine.tiles[1][0][0] = 0x7FC00000
        step_commands, step_operands = self.one_step(1, 0)
        results, _ = self.engine.run(0, 0, commands + step_commands + [model.encode_drain(1)], operands + step_operands)
        self.assertEqual(results[0][0] & 0xFFFFFFFF, 0x40800000)

    def test_two_bit_indices_share_a_beat(self):
        commands, operands = self.load_all(9, [1, 2, 3, 4] + [0] * 12)
        index_beat = sum(1 << (2 * position) for position in range(64)) | sum(3 << (128 + 2 * position) for position in range(64))
        activation_beat = sum((1 | 1 << 16) << (32 * r) for r in range(8))
        commands.append(model.encode_acc(0, 2, 9, 1))
        operands += [index_beat] + [activation_beat] * 8
        results, done = self.engine.run(1, 1, commands + [model.encode_drain(0)], operands)
        self.assertEqual(done, [0])
        self.assertEqual(results[0][0] & 0xFFFFFFFF, 2 * 2 + 2 * 4)

    def test_two_lanes(self):
        engine = model.Engine(lanes=2)
        results, _ = engine.run(0, 0, [model.encode_drain(0)], [])
        self.assertEqual(len(results), 64)
        self.assertEqual(results[63][1], 1)

    def test_short_stream_is_refused(self):
        commands, operands = self.load_all(3, [0] * 16)
        with self.assertRaises(ValueError):
            self.engine.run(0, 0, commands, operands[:-1])


class RegisterTest(unittest.TestCase):

    def registers(self, revision, ctrl, lanes=4):
        registers = model.Registers(revision, lanes)
        registers.ctrl = ctrl
        return registers

    def test_identity_of_each_revision(self):
        self.assertEqual(model.Registers(0, 4).identity(), 0x4D500004)
        self.assertEqual(model.Registers(1, 4).identity(), 0x4D500104)
        self.assertEqual(model.Registers(1, 2).identity(), 0x4D500102)
        with self.assertRaises(ValueError):
            model.Registers(2, 4)

    def test_idle_writes_take_effect_at_both_revisions(self):
        for revision in model.REVISIONS:
            registers = self.registers(revision, 0x1)
            self.assertFalse(registers.write(model.CTRL_ADDRESS, 0xFFFFFFFE, busy=False))
            self.assertEqual(registers.ctrl, 0x6)

    def test_busy_writes_fail_at_revision_0(self):
        for value in (0x3, 0x2, 0x1, 0x7):
            registers = self.registers(0, 0x3)
            self.assertTrue(registers.write(model.CTRL_ADDRESS, value, busy=True))
            self.assertEqual(registers.ctrl, 0x3)

    def test_busy_writes_that_keep_format_and_width_at_revision_1(self):
        registers = self.registers(1, 0x3)
        self.assertFalse(registers.write(model.CTRL_ADDRESS, 0x2, busy=True))
        self.assertFalse(registers.enabled())
        self.assertFalse(registers.write(model.CTRL_ADDRESS, 0xFFFFFFFB, busy=True))
        self.assertEqual(registers.ctrl, 0x3)
        self.assertFalse(registers.write(model.CTRL_ADDRESS, 0x3, busy=True))

    def test_busy_writes_that_change_format_or_width_fail_at_revision_1(self):
        for value in (0x1, 0x7, 0x0, 0x6, 0x5):
            registers = self.registers(1, 0x3)
            self.assertTrue(registers.write(model.CTRL_ADDRESS, value, busy=True), hex(value))
            self.assertEqual(registers.ctrl, 0x3)

    def test_other_addresses(self):
        registers = self.registers(1, 0x5)
        self.assertFalse(registers.write(model.ID_ADDRESS, 0, busy=True))
        self.assertFalse(registers.write(model.STATUS_ADDRESS, 0xF, busy=False))
        self.assertTrue(registers.write(0x00C, 0, busy=False))
        self.assertEqual(registers.read(0x001), (0, True))
        self.assertEqual(registers.read(model.ID_ADDRESS), (0x4D500104, False))
        self.assertEqual(registers.read(model.CTRL_ADDRESS), (0x5, False))
        registers.reset()
        self.assertEqual(registers.read(model.CTRL_ADDRESS), (0, False))


class ScenarioFileTest(unittest.TestCase):

    def test_committed_scenarios_match_the_model(self):
        paths = [path for path in sorted(glob.glob(os.path.join(HERE, "..", "tests", "cases", "*.txt")))
                 if not os.path.basename(path).startswith("lane_") and os.path.basename(path) != "registers.txt"]
        self.assertTrue(paths, "no scenario files in tests/cases")
        for path in paths:
            scenarios, mismatches = model.check_scenario_file(path)
            print("  %s: %d scenarios, %d mismatched" % (os.path.basename(path), scenarios, mismatches))
            self.assertEqual(mismatches, 0, path)

    def test_committed_register_table_matches_the_model(self):
        with open(os.path.join(HERE, "..", "tests", "cases", "registers.txt")) as table:
            committed = table.read()
        self.assertEqual(committed, gen_cases.HEADER + "".join(gen_cases.register_lines(model.read_lanes())))

    def test_committed_lane_cases_match_the_model(self):
        for name in ("lane_fp16.txt", "lane_int8.txt"):
            path = os.path.join(HERE, "..", "tests", "cases", name)
            count = 0
            with open(path) as cases:
                for line in cases:
                    if line.startswith("#"):
                        continue
                    values = [int(word, 16) for word in line.split()]
                    self.assertEqual(model.lane(*values[:7]), values[7], line)
                    count += 1
            self.assertGreater(count, 400)


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=2).result
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    sys.exit(1 if failed else 0)
