#!/usr/bin/env python3
# =============================================================================
# test_model.py : hand-worked checks of the reference model
# =============================================================================

import collections
import random
import unittest

import gen_cases
import rar_model as model
from rar_model import Settings, echo_word, frame_end, group_end


def histogram_with(peaks):
    histogram = model.empty_histogram()
    for bin_number, per_train in peaks.items():
        for train, count in enumerate(per_train):
            histogram[train][bin_number] = count
    return histogram


def ranges(histogram, settings=Settings()):
    first, second = model.pick(histogram, settings)
    return (first and (first.bin, first.score)), (second and (second.bin, second.score))


# =============================================================================
# Unfold and counting
# =============================================================================

class Counting(unittest.TestCase):

    def test_unfold(self):
        self.assertEqual(model.unfold(100, 3840), [1, 61, 121, 181])
        self.assertEqual(model.unfold(4094, 4095), [63, 127, 191, 255])

    def test_interval_clamp(self):
        settings = Settings(intervals=(3600, 3936, 4032))
        self.assertEqual(settings.interval(0), 3712)
        self.assertEqual(model.unfold(10, settings.interval(0)), [0, 58, 116, 174])

    def test_range_check(self):
        drops  = [0, 0, 0, 0]
        echoes = [model.decode(echo_word(0x25, 1, 3936)), model.decode(echo_word(0x25, 1, 3935))]
        counts = model.count_group(echoes, Settings(), drops)
        self.assertEqual(drops, [0, 1, 0, 0])
        self.assertEqual([b for b in range(256) if counts[0x25][1][b]], [61, 122, 184, 245])

    def test_saturation(self):
        echoes = [model.decode(echo_word(3, 2, 100))] * 300
        counts = model.count_group(echoes, Settings(), [0] * 4)[3]
        self.assertEqual(counts[2][1], 255)
        word = model.result_word(3, counts, Settings())
        self.assertEqual(model.decode_result(word)["saturated"], 1)
        self.assertEqual(model.decode_result(word)["valid0"], 0)

    def test_result_word(self):
        histogram = histogram_with({41: (40, 40, 40), 150: (20, 20, 20), 10: (255, 0, 0)})
        self.assertEqual(model.result_word(1, histogram, Settings()), 0x00004072C1E4A478)


# =============================================================================
# Peak rule
# =============================================================================

class PeakRule(unittest.TestCase):

    def test_equal_neighbours_give_lower_bin(self):
        self.assertEqual(ranges(histogram_with({63: (25, 25, 25), 64: (25, 25, 25)})), ((63, 75), None))

    def test_stronger_neighbour_wins(self):
        self.assertEqual(ranges(histogram_with({127: (22, 22, 22), 128: (30, 30, 30)})), ((128, 90), None))

    def test_neighbour_under_floor_is_ignored(self):
        histogram = histogram_with({120: (25, 25, 25), 121: (40, 40, 3)})
        self.assertEqual(ranges(histogram), ((120, 75), None))

    def test_quadrant_keeps_two(self):
        histogram = histogram_with({1: (60, 60, 60), 63: (45, 45, 45), 30: (26, 26, 26), 200: (23, 23, 23)})
        self.assertEqual(ranges(histogram), ((1, 180), (200, 69)))

    def test_alias_window(self):
        for distance, kept in ((60, True), (61, False), (62, False), (63, True)):
            histogram = histogram_with({10: (50, 50, 50), 10 + distance: (30, 30, 30)})
            second    = (10 + distance, 90) if kept else None
            self.assertEqual(ranges(histogram), ((10, 150), second), distance)

    def test_equal_scores_lower_bin_first(self):
        histogram = histogram_with({170: (30, 30, 30), 90: (30, 30, 30)})
        self.assertEqual(ranges(histogram), ((90, 90), (170, 90)))

    def test_threshold(self):
        histogram = histogram_with({80: (8, 8, 7)})
        self.assertEqual(ranges(histogram), (None, None))
        self.assertEqual(ranges(histogram, Settings(threshold=23)), ((80, 23), None))


# =============================================================================
# Group tracker
# =============================================================================

def echo(group, low=0, train=0, time=100):
    return echo_word(group << 4 | low, train, time)


class Tracking(unittest.TestCase):

    def test_late_echo(self):
        lane0 = [frame_end(1), echo(5), group_end(5), echo(6), group_end(6), echo(7), echo(5), group_end(7),
                 frame_end(2)]
        lane1 = [frame_end(1), group_end(5), group_end(6), group_end(7), frame_end(2)]
        tracker = model.track(lane0, lane1)
        self.assertEqual(tracker.late_drops, 1)
        self.assertEqual([group for group, _ in tracker.closed], [5, 6, 7])
        self.assertEqual(tracker.state, "idle")

    def test_idle_takes_lower_group(self):
        lane0 = [frame_end(3), echo(9, 1), group_end(9), frame_end(4)]
        lane1 = [frame_end(3), echo(8, 2), group_end(8), group_end(9), frame_end(4)]
        tracker = model.track(lane0, lane1)
        self.assertEqual(tracker.late_drops, 0)
        self.assertEqual([(group, len(echoes)) for group, echoes in tracker.closed], [(8, 1), (9, 1)])

    def test_skipped_group(self):
        lane0 = [frame_end(0), echo(2), group_end(2), echo(4), group_end(4), frame_end(1)]
        lane1 = [frame_end(0), group_end(2), group_end(4), frame_end(1)]
        self.assertEqual([group for group, _ in model.track(lane0, lane1).closed], [2, 4])

    def test_frame_slip_across_wrap(self):
        lane0 = [echo(3), group_end(3), frame_end(0), echo(4), group_end(4), frame_end(1)]
        lane1 = [frame_end(255), echo(3), group_end(3), frame_end(0), echo(4), group_end(4), frame_end(1)]
        tracker = model.track(lane0, lane1)
        self.assertEqual(tracker.frame_slips, 1)
        self.assertEqual([group for group, _ in tracker.closed], [4])

    # The cases must not depend on when each lane presents its words
    def test_cases_ignore_lane_timing(self):
        for name, lanes, settings in gen_cases.all_cases():
            if name.startswith("workload"):
                continue
            steady = model.run(lanes[0], lanes[1], settings)
            for seed, lane_rates in ((7, (0.3, 0.7)), (8, (0.7, 0.3)), (9, (0.5, 0.5))):
                rng      = random.Random(seed)
                stalling = model.run(lanes[0], lanes[1], settings,
                                     presents=lambda lane: rng.random() < lane_rates[lane])
                self.assertEqual(steady, stalling, f"{name} with seed {seed}")


# =============================================================================
# Register flags
# =============================================================================

# Steps of the counter_flags run, each from the counters summed since rst_n,
# with TRACKER and the STATUS flags of partitions 0 to 3 after it
FLAG_STEPS = [
    ("flag_slip",  0x12, [0x00, 0x00, 0x00, 0x00]),
    ("flag_range", 0x12, [0x40, 0x00, 0x40, 0x00]),
    ("drops",      0x1A, [0x40, 0x40, 0x40, 0x40]),
]


class Flags(unittest.TestCase):

    def test_status_dropped(self):
        self.assertEqual([model.status_flags(count) for count in (0, 1, 255)], [0x00, 0x40, 0x40])

    def test_tracker_bits(self):
        self.assertEqual(model.tracker_register("resync", 0, 0), 0x01)
        self.assertEqual(model.tracker_register("idle", 1, 0), 0x0A)
        self.assertEqual(model.tracker_register("active", 0, 255), 0x14)
        self.assertEqual(model.tracker_register("idle", 12, 1), 0x1A)

    def test_range_drop_sets_its_partition(self):
        drops = [0, 0, 0, 0]
        model.count_group([model.decode(echo_word(0x29, 0, 3840))], Settings(), drops)
        self.assertEqual([model.status_flags(count) for count in drops], [0x00, 0x00, 0x40, 0x00])

    def test_late_echo_sets_late_dropped(self):
        lane0 = [frame_end(1), echo(5), group_end(5), echo(6), group_end(6), echo(7), echo(5), group_end(7),
                 frame_end(2)]
        lane1 = [frame_end(1), group_end(5), group_end(6), group_end(7), frame_end(2)]
        outcome = model.run(lane0, lane1, Settings())
        self.assertEqual(outcome.tracker_register(), 0x0A)
        self.assertEqual([outcome.status_flags(partition) for partition in range(4)], [0x00] * 4)

    def test_active_slip(self):
        lanes, settings = gen_cases.case_flag_slip()
        outcome = model.run(lanes[0], lanes[1], settings)
        self.assertEqual((outcome.late_drops, outcome.frame_slips, outcome.range_drops), (0, 1, [0, 0, 0, 0]))
        self.assertEqual(outcome.groups, [60, 61])
        self.assertEqual(outcome.tracker_register(), 0x12)

    def test_flag_steps(self):
        cases       = {"flag_slip":  gen_cases.case_flag_slip(),
                       "flag_range": gen_cases.case_flag_range(),
                       "drops":      gen_cases.case_drops()}
        late        = 0
        slips       = 0
        range_drops = [0, 0, 0, 0]
        for name, tracker, status in FLAG_STEPS:
            outcome     = model.run(*cases[name][0], cases[name][1])
            late        = min(late + outcome.late_drops, model.COUNTER_LIMIT)
            slips       = min(slips + outcome.frame_slips, model.COUNTER_LIMIT)
            range_drops = [min(total + count, model.COUNTER_LIMIT)
                           for total, count in zip(range_drops, outcome.range_drops)]
            self.assertEqual(model.tracker_register(outcome.state, late, slips), tracker, name)
            self.assertEqual([model.status_flags(count) for count in range_drops], status, name)


# =============================================================================
# Targets case, worked by hand
# =============================================================================

TARGET_RANGES = [
    ((60, 240),  (100, 66)),
    ((100, 180), (160, 140)),
    ((41, 120),  (150, 60)),
    ((81, 105),  None),
    ((63, 75),   None),
    ((120, 75),  None),
    ((128, 90),  None),
    (None,       None),
    ((70, 765),  (170, 90)),
    (None,       None),
    ((1, 180),   (200, 69)),
    ((90, 90),   (170, 90)),
    ((200, 120), None),
    ((0, 90),    (239, 75)),
    ((190, 210), (30, 63)),
    ((50, 150),  (220, 75)),
]
TARGET_SATURATED = {8, 9}


def target_results():
    lanes, settings = gen_cases.case_targets()
    outcome = model.run(lanes[0], lanes[1], settings)
    results = {}
    for word in (word for partition in outcome.results for word in partition):
        fields = model.decode_result(word)
        first  = (fields["range0"], fields["score0"]) if fields["valid0"] else None
        second = (fields["range1"], fields["score1"]) if fields["valid1"] else None
        results[fields["pixel"]] = (first, second, fields["saturated"])
    return results, settings


class Targets(unittest.TestCase):

    def test_ranges(self):
        results, _ = target_results()
        for low in range(16):
            first, second, saturated = results[gen_cases.TARGET_GROUP << 4 | low]
            self.assertEqual((first, second), TARGET_RANGES[low], f"pixel {low}")
            self.assertEqual(saturated, low in TARGET_SATURATED, f"pixel {low}")

    # The ranges of the order groups follow from their scenes alone
    def test_order_groups(self):
        results, settings = target_results()
        groups = gen_cases.order_groups(settings)
        self.assertEqual(len(results), 16 * (1 + len(groups)))
        for group, _, _, _, scenes in groups:
            for pixel, _, first, second in scenes:
                self.assertEqual(results[pixel], (first, second, 0), f"pixel {pixel}")

    # Every peak unit of every partition meets each ordering, and a floor
    # miss on every train in every quadrant
    def test_order_groups_cover_every_unit(self):
        orderings = collections.Counter()
        misses    = collections.Counter()
        for group, _, _, bursts, scenes in gen_cases.order_groups(Settings(floor=20)):
            burst_pixels = {pixel for pixel, _ in bursts}
            for pixel, targets, first, second in scenes:
                if pixel in burst_pixels:
                    continue
                unit = (pixel >> 2 & 3, pixel & 1)
                for bin_number, per_train in targets:
                    if min(per_train) < 20:
                        misses[unit + (bin_number >> 6, per_train.index(min(per_train)))] += 1
                if second is not None:
                    orderings[unit + (first[0] >> 6,)] += 1
        self.assertEqual(set(orderings.values()), {3})
        self.assertEqual(len(orderings), 32)
        self.assertEqual(set(misses.values()), {2})
        self.assertEqual(len(misses), 96)


if __name__ == "__main__":
    unittest.main()
