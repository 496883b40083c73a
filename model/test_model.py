#!/usr/bin/env python3
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from huningue_model import (ACTIVATION, COLUMNS, ROWS, WEIGHT, gather, requantize, signed8, simulate)
from gen_cases import Stimulus, no_gap


def single_layer(k, passes, shift, tiles, relu=False, channel_map=None, seed=1):
    stimulus = Stimulus(seed)
    stimulus.reset()
    stimulus.layer(k, passes, shift, tiles, no_gap, relu=relu, channel_map=channel_map)
    stimulus.end()
    return stimulus


class Requantization(unittest.TestCase):
    def test_rounding_clamp_relu(self):
        cases = [
            (3, 1, False, 2),             # 1.5 rounds up
            (-3, 1, False, -1),           # -1.5 rounds up to -1
            (-1, 1, False, 0),
            (5, 2, False, 1),             # 1.25
            (6, 2, False, 2),             # 1.5
            (-6, 2, False, -1),           # -1.5
            (127, 0, False, 127),
            (128, 0, False, 127),
            (-128, 0, False, -128),
            (-129, 0, False, -128),
            (255, 1, False, 127),         # 127.5 rounds to 128, then clamps
            (-257, 1, False, -128),
            (-259, 1, False, -128),
            (1 << 21, 0, False, 127),
            (-(1 << 21), 0, False, -128),
            (1 << 21, 24, False, 0),
            (-(1 << 21), 31, False, 0),
            (-5, 0, True, 0),
            (-300, 3, True, 0),
            (300, 3, True, 38),           # 37.5
        ]
        for total, shift, relu, expected in cases:
            with self.subTest(total=total, shift=shift, relu=relu):
                self.assertEqual(requantize(total, shift, relu), expected)

    def test_map_gather(self):
        lanes = [10, -1, 127, -128, 0, 5, 6, 7]
        data = gather(lanes, (3, 3, 0, 7, 2, 1, 1, 4))
        self.assertEqual([signed8(data >> (8 * byte)) for byte in range(COLUMNS)], [-128, -128, 10, 7, 127, -1, -1, 0])


class Schedule(unittest.TestCase):
    def test_first_word_reaches_array_at_a_plus_3(self):
        stimulus = single_layer(6, 1, 8, 1)
        first_tile_beat = next(i for i, record in enumerate(r for r in stimulus.records if r.kind == "beat")
                               if record.beat.type == ACTIVATION)
        trace = simulate(stimulus.records, [0], log=True)
        accept = trace.accepts[first_tile_beat]
        events = trace.model.log
        self.assertIn((accept + 1, "activation write", 0, 0), events)
        first_read = min(edge for edge, event, row, _ in events if event == "activation read" and row == 0)
        first_operand = min(edge for edge, event, _, _ in events if event == "operand")
        self.assertEqual(first_read, accept + 2)
        self.assertEqual(first_operand, accept + 3)

        last_word_of_row0 = first_tile_beat + 3 * (6 - 1)
        self.assertEqual(trace.cycles[0], trace.accepts[last_word_of_row0] + 17)

    def test_full_rate_at_k6(self):
        trace = simulate(single_layer(6, 4, 7, 6).records, [0])
        self.assertEqual(len(trace.cycles), 6 * 6 * 4)
        gaps = {later - earlier for earlier, later in zip(trace.cycles, trace.cycles[1:])}
        self.assertEqual(gaps, {1})

    def test_missing_credit_return_stalls_array(self):
        trace = simulate(single_layer(6, 4, 7, 4).records, [0xFFFF], last_cycle=3000)
        model = trace.model
        self.assertEqual(len(trace.cycles), 8)
        self.assertEqual(model.advance, 0)
        self.assertEqual(model.credit_counter, 0)
        self.assertTrue(model.reorder_beat(model.drain))

    def test_surplus_credit_is_dropped(self):
        stimulus = Stimulus(2)
        stimulus.reset()
        for _ in range(4):
            stimulus.credit()
        stimulus.layer(6, 4, 7, 4, no_gap)
        stimulus.end()
        trace = simulate(stimulus.records, [0xFFFF], last_cycle=3000)
        self.assertEqual(trace.model.credits_dropped, 2)    # the first two come before the release edge
        self.assertEqual(len(trace.cycles), 8)
        self.assertEqual(trace.model.credit_counter, 0)

    def test_credit_in_drought_sends_one_beat(self):
        stimulus = Stimulus(2)
        stimulus.reset()
        stimulus.layer(6, 4, 7, 2, no_gap)
        stimulus.credit(gap=200)
        stimulus.end()
        trace = simulate(stimulus.records, [0xFFFF], last_cycle=3000)
        self.assertEqual(len(trace.cycles), 9)
        self.assertEqual(trace.model.credits_dropped, 0)

    def test_configuration_waits_for_last_beat(self):
        stimulus = Stimulus(5)
        stimulus.reset()
        stimulus.layer(8, 2, 9, 2, no_gap)
        stimulus.layer(6, 1, 7, 1, no_gap)
        stimulus.end()
        trace = simulate(stimulus.records, [0], log=True)
        configurations = [edge for edge, event, _, _ in trace.model.log if event == "configuration"]
        last_beat_of_first_layer = trace.cycles[2 * 2 * ROWS - 1]
        self.assertEqual(configurations[1], last_beat_of_first_layer + 1)


class Data(unittest.TestCase):
    def test_beats_match_direct_sum(self):
        k, passes, shift, channel_map = 7, 2, 9, (2, 0, 7, 7, 1, 5, 3, 6)
        stimulus = single_layer(k, passes, shift, 2, relu=True, channel_map=channel_map, seed=9)
        beats = [record.beat for record in stimulus.records if record.kind == "beat"]
        weight_beats = [beat.data for beat in beats if beat.type == WEIGHT][1:]
        steps = [(weight_beats[2 * n], weight_beats[2 * n + 1]) for n in range(passes * k)]
        tile_beats = [beat.data for beat in beats if beat.type == ACTIVATION]

        expected = []
        for tile in range(2):
            words = tile_beats[3 * k * tile:3 * k * (tile + 1)]
            for pass_index in range(passes):
                for row in range(ROWS):
                    lanes = []
                    for column in range(COLUMNS):
                        total = 0
                        for group in range(k):
                            word = words[3 * group + row // 2] >> (32 * (row % 2))
                            weights, indices = steps[pass_index * k + group]
                            channel = (indices >> (2 * column)) & 3
                            total += signed8(word >> (8 * channel)) * signed8(weights >> (8 * column))
                        lanes.append(requantize(total, shift, True))
                    expected.append(gather(lanes, channel_map))

        trace = simulate(stimulus.records, [0, 3])
        self.assertEqual(trace.data, expected)


if __name__ == "__main__":
    unittest.main()
