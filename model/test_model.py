import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dcn_model as dcn
import make_cases


class InterpolationTest(unittest.TestCase):
    def test_weights_sum_to_sixteen(self):
        for frac_row in range(4):
            for frac_column in range(4):
                self.assertEqual(sum(dcn.bilinear_weights(frac_row, frac_column)), 16)

    def test_corners(self):
        self.assertEqual(dcn.interpolate(-128, 127, 127, 127, 0, 0), -128)
        self.assertEqual(dcn.interpolate(127, -128, -128, -128, 0, 0), 127)
        self.assertEqual(dcn.interpolate(-128, -128, -128, -128, 3, 3), -128)
        self.assertEqual(dcn.interpolate(127, 127, 127, 127, 3, 3), 127)
        self.assertEqual(dcn.interpolate(0, 0, 0, 100, 3, 3), 56)
        self.assertEqual(dcn.interpolate(0, 100, 0, 0, 0, 3), 75)
        self.assertEqual(dcn.interpolate(0, 0, 100, 0, 3, 0), 75)

    def test_round_half_up(self):
        self.assertEqual(dcn.interpolate(-1, 0, 0, 0, 0, 2), 0)
        self.assertEqual(dcn.interpolate(-3, -2, 0, 0, 0, 2), -2)
        self.assertEqual(dcn.interpolate(3, 2, 0, 0, 0, 2), 3)
        self.assertEqual(dcn.interpolate(-128, 127, 0, 0, 0, 2), 0)

    def test_wrapped_neighbour_has_no_weight(self):
        engine = dcn.DcnEngine(dcn.Config(dcn.make_shape(2, 1, 1)))
        engine.window[7][5] = [10] * dcn.CHANNELS
        engine.window[0][5] = [-99] * dcn.CHANNELS
        engine.window[7][6] = [-99] * dcn.CHANNELS
        for frac_column in range(4):
            self.assertEqual(engine.sample(7, 5, 0, frac_column)[0],
                             dcn.interpolate(10, -99, -99, -99, 0, frac_column))
        self.assertEqual(engine.sample(7, 5, 0, 0), [10] * dcn.CHANNELS)


class QuantizeTest(unittest.TestCase):
    def test_row_clamps(self):
        self.assertEqual(dcn.quantize(0, -100, 0, 4, 16)[0::2], (0, 0))
        self.assertEqual(dcn.quantize(8, 100, 0, 4, 16)[0::2], (7, 0))
        self.assertEqual(dcn.quantize(8, 12, 0, 4, 16)[0::2], (7, 0))
        self.assertEqual(dcn.quantize(8, 11, 0, 4, 16)[0::2], (6, 3))
        self.assertEqual(dcn.quantize(4, 1, 0, 4, 16)[0::2], (3, 1))

    def test_column_clamps(self):
        self.assertEqual(dcn.quantize(4, 0, 100, 10, 128)[1::2], (18, 0))
        self.assertEqual(dcn.quantize(4, 0, -100, 10, 128)[1::2], (2, 0))
        self.assertEqual(dcn.quantize(3, 0, -7, 0, 128)[1::2], (0, 0))
        self.assertEqual(dcn.quantize(5, 0, 3, 127, 128)[1::2], (127, 0))
        self.assertEqual(dcn.quantize(4, 0, -1, 127, 128)[1::2], (126, 3))
        self.assertEqual(dcn.quantize(5, 0, 0, 0, 1)[1::2], (0, 0))

    def test_tag_layout(self):
        self.assertEqual(dcn.make_tag(7, 127, 3, 3), 0x3FFF)
        self.assertEqual(dcn.make_tag(5, 0x2A, 1, 2), (5 << 11) | (0x2A << 4) | 6)

    def test_descriptor_fields(self):
        taps = [(tap - 4, 3 * tap - 512, 28 * tap + 3) for tap in range(9)]
        beat = dcn.encode_descriptor(taps)
        self.assertEqual(dcn.decode_descriptor(beat), taps)
        self.assertEqual(dcn.decode_descriptor(beat | (0xF << 252)), taps)
        self.assertEqual((beat >> 20) & 0xFF, 3)
        self.assertEqual(dcn.signed(beat, 10), -4)


class TagCacheTest(unittest.TestCase):
    def test_fifo_eviction(self):
        cache = dcn.TagCache()
        for index in range(16):
            self.assertEqual(cache.lookup(100 + index), (False, index))
        self.assertEqual(cache.lookup(105), (True, 5))
        self.assertEqual(cache.lookup(200), (False, 0))
        self.assertEqual(cache.lookup(201), (False, 1))
        self.assertEqual(cache.lookup(100), (False, 2))
        self.assertEqual(cache.lookup(100), (True, 2))
        self.assertEqual(cache.lookup(101), (False, 3))
        self.assertEqual((cache.hits, cache.misses), (2, 20))

    def test_hit_does_not_refresh(self):
        cache = dcn.TagCache()
        for index in range(16):
            cache.lookup(index)
        cache.lookup(0)
        self.assertEqual(cache.lookup(99), (False, 0))

    def test_first_match_is_oldest(self):
        cache = dcn.TagCache()
        cache.valid = [True] * 16
        cache.tags = list(range(16))
        cache.tags[3] = 77
        cache.tags[9] = 77
        cache.pointer = 5
        self.assertEqual(cache.lookup(77), (True, 9))
        cache.pointer = 2
        self.assertEqual(cache.lookup(77), (True, 3))

    def test_clear(self):
        cache = dcn.TagCache()
        for index in range(20):
            cache.lookup(index)
        cache.clear()
        self.assertEqual(cache.lookup(19), (False, 0))
        self.assertEqual(cache.lookup(3), (False, 1))


class RequantizeTest(unittest.TestCase):
    def test_rounding(self):
        self.assertEqual(dcn.requantize(5, 1, 0, 0), 5)
        self.assertEqual(dcn.requantize(1, 1, 1, 0), 1)
        self.assertEqual(dcn.requantize(-1, 1, 1, 0), 0)
        self.assertEqual(dcn.requantize(-3, 1, 1, 0), -1)
        self.assertEqual(dcn.requantize(-5, 3, 2, 0), -4)
        self.assertEqual(dcn.requantize(1023, 1, 10, 0), 1)
        self.assertEqual(dcn.requantize(511, 1, 10, 0), 0)
        self.assertEqual(dcn.requantize(512, 1, 10, 0), 1)
        self.assertEqual(dcn.requantize(-512, 1, 10, 0), 0)
        self.assertEqual(dcn.requantize(-513, 1, 10, 0), -1)

    def test_zero_point_and_clamp(self):
        self.assertEqual(dcn.requantize(100, 1, 0, 27), 127)
        self.assertEqual(dcn.requantize(100, 1, 0, 28), 127)
        self.assertEqual(dcn.requantize(-100, 1, 0, -28), -128)
        self.assertEqual(dcn.requantize(-100, 1, 0, -29), -128)
        self.assertEqual(dcn.requantize(-100, 1, 0, -27), -127)
        self.assertEqual(dcn.requantize(0, 65535, 0, -128), -128)

    def test_product_range(self):
        self.assertEqual(dcn.requantize(-(1 << 31), 65535, 31, 0), -128)
        self.assertEqual(dcn.requantize((1 << 31) - 1, 65535, 31, -128), 127)
        self.assertEqual(dcn.requantize((1 << 31) - 1, 1, 31, 0), 1)
        self.assertEqual(dcn.requantize((1 << 31) - 1, 1, 31, -1), 0)
        self.assertEqual(dcn.requantize(-(1 << 31), 1, 31, 0), -1)

    def test_register_fields(self):
        config = dcn.Config(dcn.make_shape(65, 3, 4096), dcn.make_requant(0xBEEF, 31, -128))
        self.assertEqual((config.width, config.passes, config.rows), (65, 3, 4096))
        self.assertEqual((config.scale, config.shift, config.zero_point), (0xBEEF, 31, -128))


class SaturationTest(unittest.TestCase):
    def test_pass_add(self):
        engine = dcn.DcnEngine(dcn.Config())
        top = (1 << 31) - 1
        self.assertEqual(engine.pass_add([1, -1, 5, 0], [top, -top - 1, top - 5, -top - 1]),
                         [top, -top - 1, top, -top - 1])
        self.assertEqual(engine.saturations, 2)
        self.assertEqual(engine.pass_add([-1] * 4, [top] * 4), [top - 1] * 4)
        self.assertEqual(engine.saturations, 2)

    def test_worst_case_widths(self):
        config = dcn.Config(dcn.make_shape(1, 1, 1), dcn.make_requant(1, 0, 0))
        words = [[dcn.pack_weight_word([[-128] * 8] * 4)] * 9 for _ in range(dcn.SLICES)]
        features = dcn.weight_words_to_beats(words) + [dcn.pack_bytes([-128] * 32)] * 8
        descriptor = dcn.encode_descriptor([(0, 0, 255)] * 9)
        results, engine = dcn.run_group(config, features, [descriptor])
        self.assertEqual(results, [0x7F7F7F7F])


class FormatTest(unittest.TestCase):
    def test_weight_beats(self):
        rng = random.Random(1)
        words = [[rng.getrandbits(256) for _ in range(18)] for _ in range(dcn.SLICES)]
        beats = dcn.weight_words_to_beats(words)
        self.assertEqual(len(beats), 72)
        self.assertEqual(beats[5] & ((1 << 64) - 1), (words[0][1] >> 64) & ((1 << 64) - 1))
        self.assertEqual(beats[5] >> 192, (words[3][1] >> 64) & ((1 << 64) - 1))
        engine = dcn.DcnEngine(dcn.Config())
        engine.load_weights(beats)
        for slice_index in range(dcn.SLICES):
            self.assertEqual(engine.weights[slice_index][:18], words[slice_index])

    def test_three_output_channels(self):
        config = dcn.Config(dcn.make_shape(3, 1, 1), dcn.make_requant(1, 0, -128))
        rng = random.Random(2)
        words = [[rng.getrandbits(256) for _ in range(9)] for _ in range(dcn.SLICES)]
        features = dcn.weight_words_to_beats(words) + make_cases.random_features(rng, 24)
        descriptors = [make_cases.random_offsets(rng) for _ in range(3)]
        three, _ = dcn.run_group(config, features, descriptors, out_channels=3)
        four, _ = dcn.run_group(config, features, descriptors, out_channels=4)
        for word3, word4 in zip(three, four):
            self.assertEqual(word3 >> 24, 0)
            self.assertEqual(word3, word4 & 0xFFFFFF)

    def test_registers(self):
        registers = dcn.Registers()
        self.assertEqual(registers.read(dcn.REGISTER_SHAPE), (True, 0x100))
        self.assertFalse(registers.write(dcn.REGISTER_SHAPE, 0x0000F07F))
        self.assertTrue(registers.write(dcn.REGISTER_SHAPE, 0xFFFFFFFF))
        self.assertEqual(registers.read(dcn.REGISTER_SHAPE), (True, 0x0FFF077F))
        self.assertTrue(registers.write(dcn.REGISTER_REQUANT, 0xFFFFFFFF))
        self.assertEqual(registers.read(dcn.REGISTER_REQUANT), (True, 0xFF1FFFFF))
        self.assertFalse(registers.write(dcn.REGISTER_STATUS, 0))
        self.assertFalse(registers.write(0x020, 0))
        self.assertFalse(registers.write(dcn.REGISTER_BIAS[0], 1, size=1))
        self.assertFalse(registers.write(dcn.REGISTER_BIAS[0] + 2, 1))
        self.assertTrue(registers.write(dcn.REGISTER_CTRL, 1))
        self.assertFalse(registers.write(dcn.REGISTER_CTRL, 2))
        self.assertTrue(registers.write(dcn.REGISTER_CTRL, 0))
        self.assertEqual(registers.read(dcn.REGISTER_STATUS), (True, 1))
        self.assertEqual(registers.acknowledge()["config"].width, 128)
        self.assertTrue(registers.write(dcn.REGISTER_CTRL, 2))

    def test_case_files_match_generator(self):
        for name, build in make_cases.CASES:
            config, features, descriptors = build()
            results, _ = dcn.run_group(config, features, descriptors)
            path = os.path.join(make_cases.OUTPUT_DIRECTORY, name + "_result.hex")
            with open(path) as handle:
                lines = handle.read().split("\n")
            self.assertEqual(lines[0], make_cases.NOTICE)
            self.assertEqual([int(line, 16) for line in lines[1:] if line], results, name)


class WindowFlowTest(unittest.TestCase):
    def test_gates_hold_with_random_gaps(self):
        for width in (1, 8, 9, 10, 64, 65, 128):
            rows = max(1, 600 // (2 * width))
            rng = random.Random(width)
            flow = dcn.WindowFlow(width, 2, rows)
            flow.run(lambda edge: rng.random() < 0.8, lambda edge: rng.random() < 0.3)
            faults, _ = flow.check()
            self.assertEqual(faults, [], "W = %d" % width)

    def test_one_descriptor_every_nine_cycles(self):
        for width in (1, 2, 8, 64, 65, 127, 128):
            flow = dcn.WindowFlow(width, 2, max(1, 1500 // (2 * width)))
            flow.run(lambda edge: True, lambda edge: True)
            edges = flow.pixel_edges
            self.assertEqual(edges[-1] - edges[0], 9 * (len(edges) - 1), "W = %d" % width)
            self.assertEqual(flow.check()[0], [], "W = %d" % width)

    def test_check_finds_short_read_age(self):
        # with both streams valid the beat gate binds after about 1100 columns at W = 1
        flow = dcn.WindowFlow(1, 1, 2000, read_age=14)
        flow.run(lambda edge: True, lambda edge: True)
        faults, _ = flow.check()
        self.assertTrue(faults)
        self.assertEqual(faults[0][0], "overwritten")

    def test_check_finds_short_margin(self):
        flow = dcn.WindowFlow(64, 2, 2, margin=8)
        flow.run(lambda edge: True, lambda edge: True)
        faults, _ = flow.check()
        self.assertTrue(faults)
        self.assertEqual(faults[0][0], "unwritten")


if __name__ == "__main__":
    unittest.main()
