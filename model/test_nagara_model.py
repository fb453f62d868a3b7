# =============================================================================
# test_nagara_model.py : self-tests of the reference model
# =============================================================================
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nagara_model as model  # noqa: E402


def bits(*strips):
    value = 0
    for strip in strips:
        value |= 1 << strip
    return value


def strip_range(first, last):
    return bits(*range(first, last + 1))


def word(first, last, rows, continuation):
    return model.Word(first, last, rows, continuation).value()


def nibble(low0=0, high0=0, low1=0, high1=0):
    return (high1 << 3) | (low1 << 2) | (high0 << 1) | low0


def one_row(low=0, high=0, west=0, east=0, row=1):
    """Window with hits in a single row (0, 1 or 2)."""
    rows = [model.Row(), model.Row(), model.Row()]
    rows[row] = model.Row(high=high, low=low, west=west, east=east)
    return rows


class ClusterRules(unittest.TestCase):

    def test_single_run_with_seed(self):
        rows = one_row(low=strip_range(70, 72), high=bits(71))
        self.assertEqual(model.event_clusters(rows), [word(70, 72, 0b010, 0)])

    def test_run_without_seed_is_dropped(self):
        self.assertEqual(model.event_clusters(one_row(low=strip_range(70, 72))), [])

    def test_rows_of_the_seeds(self):
        rows = [model.Row(low=bits(10), high=bits(10)), model.Row(low=bits(11)),
                model.Row(low=bits(12), high=bits(12))]
        self.assertEqual(model.event_clusters(rows), [word(10, 12, 0b101, 0)])

    def test_slice_edge_seed_east_end(self):
        rows = one_row(low=strip_range(60, 70), high=bits(68))
        self.assertEqual(model.event_clusters(rows), [word(60, 70, 0b010, 0)])

    def test_slice_edge_seed_west_end(self):
        rows = one_row(low=strip_range(60, 70), high=bits(61))
        self.assertEqual(model.event_clusters(rows), [word(60, 70, 0b010, 0)])

    def test_slice_edge_too_wide_to_join(self):
        rows = one_row(low=strip_range(60, 80), high=bits(61))
        expected = [word(60, 63, 0b010, 1), word(64, 79, 0, 1), word(80, 80, 0, 0)]
        self.assertEqual(model.event_clusters(rows), expected)

    def test_join_to_exactly_sixteen(self):
        rows = one_row(low=strip_range(120, 135), high=bits(135))
        self.assertEqual(model.event_clusters(rows), [word(120, 135, 0b010, 0)])

    def test_whole_slice(self):
        rows = one_row(low=strip_range(64, 127), high=bits(100))
        expected = [word(64, 79, 0, 1), word(80, 95, 0, 1), word(96, 111, 0b010, 1), word(112, 127, 0, 0)]
        self.assertEqual(model.event_clusters(rows), expected)

    def test_west_edge_open_ended(self):
        west = nibble(low0=1, low1=1)
        rows = one_row(low=strip_range(0, 5), west=west)
        self.assertEqual(model.event_clusters(rows), [word(2, 5, 0, 0)])

    def test_west_edge_closed_without_seed(self):
        rows = one_row(low=strip_range(0, 5), west=nibble(low0=1))
        self.assertEqual(model.event_clusters(rows), [])

    def test_west_edge_seed_in_neighbor(self):
        rows = one_row(low=strip_range(0, 5), west=nibble(low0=1, high0=1))
        self.assertEqual(model.event_clusters(rows), [word(2, 5, 0, 0)])

    def test_west_edge_short_run_is_neighbors(self):
        rows = one_row(low=strip_range(0, 1), high=bits(0), west=nibble(low0=1))
        self.assertEqual(model.event_clusters(rows), [])

    def test_east_edge_open_ended(self):
        rows = one_row(low=strip_range(250, 255), east=nibble(low0=1, low1=1))
        self.assertEqual(model.event_clusters(rows), [word(250, 257, 0, 1)])

    def test_east_edge_seed_in_view(self):
        rows = one_row(low=strip_range(250, 255), east=nibble(low0=1, high0=1))
        self.assertEqual(model.event_clusters(rows), [word(250, 256, 0b010, 0)])

    def test_east_edge_closed_without_seed(self):
        rows = one_row(low=strip_range(250, 255), east=nibble(low0=1))
        self.assertEqual(model.event_clusters(rows), [])

    def test_run_starting_at_256_is_neighbors(self):
        rows = one_row(east=nibble(low0=1, high0=1, low1=1))
        self.assertEqual(model.event_clusters(rows), [])

    def test_east_split_rule(self):
        rows = one_row(low=strip_range(240, 255), high=bits(240), east=nibble(low0=1, low1=1))
        expected = [word(240, 254, 0b010, 1), word(255, 257, 0, 1)]
        self.assertEqual(model.event_clusters(rows), expected)

    def test_east_split_rule_one_strip_over(self):
        rows = one_row(low=strip_range(241, 255), high=bits(241), east=nibble(low0=1, low1=1))
        expected = [word(241, 254, 0b010, 1), word(255, 257, 0, 1)]
        self.assertEqual(model.event_clusters(rows), expected)

    def test_masks_remove_seed_and_split_run(self):
        row = model.Row(high=bits(31), low=strip_range(28, 34))
        masked = row.masked(bits(31), bits(30))
        rows = [model.Row(), masked, model.Row()]
        self.assertEqual(model.event_clusters(rows), [])
        masked = row.masked(0, bits(30))
        rows = [model.Row(), masked, model.Row()]
        self.assertEqual(model.event_clusters(rows), [word(31, 34, 0b010, 0)])


class Records(unittest.TestCase):

    def test_header_fields(self):
        header = model.header_word(0x7FF, 0xABC, 3, 4, 7)
        self.assertEqual(header >> 28, 0xA)
        self.assertEqual((header >> 22) & 0x3F, 0x3F)
        self.assertEqual((header >> 14) & 0xFF, 0xBC)
        self.assertEqual((header >> 6) & 0xFF, 3)
        self.assertEqual(header & 0x3F, (4 << 3) | 7)

    def test_link_round_trip(self):
        clusters = [0x1234, 0x5678, 0x9ABC]
        words = [model.IDLE_WORD] + model.event_words(5, 9, clusters) + [model.IDLE_WORD]
        events = model.decode_link(model.link_nibbles(words))
        self.assertEqual(len(events), 1)
        self.assertEqual(events[0][1], clusters)
        self.assertEqual(model.event_words(5, 9, clusters)[-1] & 0xFFFF, 0)

    def test_decoder_rejects_garbage(self):
        with self.assertRaises(ValueError):
            model.decode_link(model.link_nibbles([0x1234_5678]))

    def test_mismatch_is_caught(self):
        rows = one_row(low=strip_range(70, 72), high=bits(71))
        expected = model.Expected(0, 0, 100, 0, 0, clusters=model.event_clusters(rows))
        self.assertTrue(expected.allows(0, list(expected.clusters)))
        wrong = list(expected.clusters)
        wrong[0] ^= 1 << 8
        self.assertFalse(expected.allows(0, wrong))
        self.assertFalse(expected.allows(model.FLAG_EXPIRED, []))


class HeaderQueue(unittest.TestCase):

    def test_latency_480_burst_expires(self):
        accepts = list(range(1000, 1010))
        flags = model.queue_flags(accepts, lambda accept: 480, model.QUEUE_BOUNDS[0])
        self.assertEqual(flags, [0] * 8 + [model.FLAG_EXPIRED] * 2)
        flags = model.queue_flags(accepts, lambda accept: 480, model.QUEUE_BOUNDS[-1])
        self.assertEqual(flags[:3], [0, 0, 0])
        self.assertEqual(flags[3], model.FLAG_EXPIRED)

    def test_latency_8_burst_fills_window_queue(self):
        accepts = list(range(1000, 1014))
        flags = model.queue_flags(accepts, lambda accept: 8, model.QUEUE_BOUNDS[0])
        self.assertEqual(flags[:9], [0] * 9)
        self.assertIn(model.FLAG_QUEUE_FULL, flags)
        self.assertNotIn(model.FLAG_EXPIRED, flags)

    def test_latency_at_window_start(self):
        accepts = list(range(1000, 1010))

        def latency_of(crossing):
            return 30 if crossing < 1020 else 480

        flags, turns = model.queue_schedule(accepts, latency_of, model.QUEUE_BOUNDS[0])
        self.assertEqual(flags[:4], [0, 0, 0, 0])
        self.assertEqual(turns[:4], [1001, 1006, 1011, 1016])
        self.assertIn(model.FLAG_EXPIRED, flags[4:])
        self.assertNotIn(model.FLAG_EXPIRED, model.queue_flags(accepts, lambda crossing: 30, model.QUEUE_BOUNDS[0]))

    def test_expiry_in_each_slot(self):
        accept = 1000
        for latency in (8, 200, 480):
            last_age = {0: 510 - latency, 1: 509 - latency, 2: 509 - latency}
            for slot, age in last_age.items():
                self.assertFalse(model.freed_expired(accept + age, slot, accept, latency), (latency, slot))
                self.assertTrue(model.freed_expired(accept + age + 1, slot, accept, latency), (latency, slot))
        self.assertEqual(model.expiry_crossing(accept, 480), 1030)
        self.assertEqual(model.window_start(1029, 2), (1030, 0))
        self.assertFalse(model.expired(1030, accept, 480, 0))
        self.assertTrue(model.expired(1030, accept, 480, 1))

    def test_expiry_margin(self):
        # Row a-L-1 is overwritten from slot 0 of a-L+513, so a window may start
        # up to a-L+512 and still read it
        accept = 1000
        for latency in (8, 200, 480):
            overwrite = accept - latency - 1 + model.RING_ROWS + 2
            last_start = model.expiry_crossing(accept, latency)
            self.assertFalse(model.expired(last_start, accept, latency, 0))
            self.assertTrue(model.expired(last_start + 1, accept, latency, 0))
            self.assertEqual(overwrite - 1 - last_start, 2)

    def test_start_slot_at_the_limit(self):
        accepts = list(range(1000, 1008))
        bounds = model.QueueBounds(2, 5)
        late, turns = model.queue_schedule(accepts, lambda crossing: 480, bounds, slot=1)
        early = model.queue_flags(accepts, lambda crossing: 480, bounds, slot=0)
        self.assertEqual(turns[7] - accepts[7], 30)
        self.assertEqual(late[7], model.FLAG_EXPIRED)
        self.assertEqual(early[7], 0)

    def test_restart_zone(self):
        restarts = [(1000, False)]
        flagged = [oldest for oldest in range(985, 1010)
                   if model.restart_flagged(oldest + 25, 24, restarts)]
        self.assertEqual(flagged, list(range(994, 1003)))

    def test_second_restart(self):
        restarts = [(1000, False), (1300, False)]
        self.assertTrue(model.restart_flagged(1305, 24, restarts))
        self.assertTrue(model.restart_flagged(1327, 24, restarts))
        self.assertFalse(model.restart_flagged(1328, 24, restarts))
        far = [(1000, False), (1600, False)]
        self.assertFalse(model.restart_flagged(1605, 24, far))
        self.assertTrue(model.restart_flagged(1619, 24, far))

    def test_reset_forgets_restarts(self):
        restarts = [(1000, False), (1100, True), (1300, False)]
        self.assertFalse(model.restart_flagged(1305, 24, restarts))
        self.assertTrue(model.restart_flagged(1320, 24, restarts))

    def test_rows_written(self):
        self.assertFalse(model.rows_written(200, 100, 100))
        self.assertTrue(model.rows_written(201, 100, 100))
        self.assertFalse(model.rows_written(500, 100, None))

    def test_edge_nibble(self):
        row = model.Row(high=bits(1, 254), low=bits(0, 1, 255))
        self.assertEqual(model.edge_nibble(row.high, row.low, 0, 1), 0b1101)
        self.assertEqual(model.edge_nibble(row.high, row.low, 255, 254), 0b1001)

    def test_latency_clamp(self):
        self.assertEqual(model.clamp_latency(3), 8)
        self.assertEqual(model.clamp_latency(500), 480)
        self.assertEqual(model.clamp_latency(200), 200)

    def test_latency_clamp_whole_word(self):
        for value in (512, 600, 0x1FF, 0x2008, 0xFFFF):
            self.assertEqual(model.clamp_latency(value), 480, value)
        self.assertEqual(model.clamp_latency(0x10000 + 3), 8)


class LongRing(unittest.TestCase):

    def test_limits(self):
        self.assertEqual(model.RELEASED.latency_max, 480)
        self.assertEqual(model.LONG.latency_max, 992)
        self.assertEqual(model.LONG.zone_retire, 1012)
        self.assertEqual(model.LONG.written_limit, 1024)
        self.assertEqual(model.LONG.expiry_limit_base - 992, 29)
        self.assertEqual(model.RELEASED.expiry_limit_base - 480, 29)

    def test_latency_clamp(self):
        written = (7, 8, 480, 512, 992, 993, 1023, 1024, 1100, 0xFFFF)
        read = [model.clamp_latency(value, model.LONG) for value in written]
        self.assertEqual(read, [8, 8, 480, 512, 992, 992, 992, 992, 992, 992])

    def test_expiry_at_the_top(self):
        accept = 3000
        self.assertEqual(model.expiry_crossing(accept, 992, model.LONG), 3030)
        self.assertFalse(model.expired(3030, accept, 992, 0, model.LONG))
        self.assertTrue(model.expired(3030, accept, 992, 1, model.LONG))
        self.assertFalse(model.expired(3030, accept, 480, 1, model.LONG))
        accepts = list(range(3000, 3010))
        flags = model.queue_flags(accepts, lambda crossing: 992, model.QUEUE_BOUNDS[0], variant=model.LONG)
        self.assertEqual(flags, [0] * 8 + [model.FLAG_EXPIRED] * 2)
        flags = model.queue_flags(accepts, lambda crossing: 480, model.QUEUE_BOUNDS[0], variant=model.LONG)
        self.assertNotIn(model.FLAG_EXPIRED, flags)

    def test_second_restart_within_the_zone(self):
        restarts = [(1000, False), (2000, False)]
        self.assertTrue(model.restart_flagged(2010, 24, restarts, model.LONG))
        self.assertFalse(model.restart_flagged(2010, 24, restarts))
        far = [(1000, False), (2013, False)]
        self.assertFalse(model.restart_flagged(2023, 24, far, model.LONG))

    def test_written_count(self):
        for variant in (model.RELEASED, model.LONG):
            self.assertEqual(model.written_count(5000, 100, variant), variant.written_limit)
            self.assertGreater(variant.written_limit, variant.latency_max + 1)
        self.assertFalse(model.rows_written(1100 + 992, 992, 1100, model.LONG))
        self.assertTrue(model.rows_written(1100 + 993, 992, 1100, model.LONG))
        self.assertTrue(model.rows_written(1100 + 5000, 992, 1100, model.LONG))


class FastCommands(unittest.TestCase):

    def test_command_codes(self):
        for variant in (model.RELEASED, model.LONG):
            resets = {code: model.command_resets(code, variant) for code in range(8)}
            self.assertEqual(resets[0b001], (True, False))
            self.assertEqual(resets[0b010], (False, True))
            self.assertEqual(resets[0b011], (True, True))
            for code in (0b000, 0b100, 0b101, 0b110, 0b111):
                self.assertEqual(resets[code], (False, False))

    def test_release_1_5_ignores_011(self):
        release_1_5 = model.Variant(combined_command=False)
        self.assertEqual(model.command_resets(0b011, release_1_5), (False, False))
        self.assertEqual(model.command_resets(0b001, release_1_5), (True, False))
        self.assertEqual(model.command_resets(0b010, release_1_5), (False, True))

    def test_last_bit_keeps_old_numbers(self):
        accepts = [50, 103, 104, 105]
        for code in (model.COMMAND_BCR, model.COMMAND_ECR, model.COMMAND_BCR_ECR):
            bunch, event = model.command_resets(code, model.LONG)
            numbers = model.command_numbering(accepts, [(10, model.COMMAND_BCR_ECR), (100, code)], model.LONG)
            self.assertEqual([number[0] for number in numbers], [0, 1, 0, 1] if event else [0, 1, 2, 3])
            self.assertEqual([number[2] for number in numbers], [36, 89, 0, 1] if bunch else [36, 89, 90, 91])

    def test_back_to_back(self):
        commands = [(100, model.COMMAND_BCR_ECR), (104, model.COMMAND_BCR_ECR), (108, model.COMMAND_ECR)]
        numbers = model.command_numbering([103, 104, 107, 108, 111, 112], commands, model.LONG)
        self.assertEqual([number[0] for number in numbers], [0, 0, 1, 0, 1, 0])
        self.assertEqual([number[2] for number in numbers], [None, 0, 3, 0, 3, 4])
        self.assertEqual([number[1] for number in numbers], [None, 100, 100, 104, 104, 108])

    def test_ignored_codes(self):
        commands = [(100, model.COMMAND_BCR_ECR), (200, 0b111), (300, 0b110), (400, 0b101)]
        numbers = model.command_numbering([150, 250, 350, 450], commands, model.LONG)
        self.assertEqual(numbers, [(0, 100, 46, 100), (1, 100, 146, 100), (2, 100, 246, 100), (3, 100, 346, 100)])


if __name__ == "__main__":
    unittest.main()
