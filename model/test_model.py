#!/usr/bin/env python3
"""Reference model self-test"""

import random
import sys
import unittest

import sma_model as sm


def hash_by_matrix(key):
    """The hash as a GF(2) matrix built from the three shift steps, one column per key bit."""
    mask = 0xFFFFFFFF

    def step(value, shift):
        return value ^ ((value << shift) & mask if shift > 0 else value >> -shift)

    columns = []
    for bit in range(32):
        columns.append(step(step(step(1 << bit, 13), -17), 5))
    out = 0
    for bit in range(32):
        if key >> bit & 1:
            out ^= columns[bit]
    return out


class HashTest(unittest.TestCase):

    def test_known_values(self):
        # Worked by hand: 1 -> 0x2001 -> 0x2001 -> 0x2001 ^ 0x40020 = 0x42021
        self.assertEqual(sm.key_hash(1), 0x42021)
        self.assertEqual(sm.key_hash(0), 0)
        self.assertEqual(sm.key_hash(0x80000000), 0x80004000 ^ (0x80004000 << 5 & 0xFFFFFFFF))

    def test_matches_matrix(self):
        rng = random.Random("hash matrix")
        for _ in range(2000):
            key = rng.getrandbits(32)
            self.assertEqual(sm.key_hash(key), hash_by_matrix(key))

    def test_inverse(self):
        rng = random.Random("hash inverse")
        for _ in range(2000):
            key = rng.getrandbits(32)
            self.assertEqual(sm.key_unhash(sm.key_hash(key)), key)
            self.assertEqual(sm.key_hash(sm.key_unhash(key)), key)

    def test_fields(self):
        key = sm.key_from(5, 33, 0x123456)
        self.assertEqual(sm.lane_of(key), 5)
        self.assertEqual(sm.set_of(key), 33)
        self.assertEqual(sm.tag_of(key), 0x123456)


class RecordTest(unittest.TestCase):

    def test_small_group(self):
        record = sm.Record()
        for x, y in ((3, -2), (-32768, 32767), (0xFFFF, 1)):
            record.add(x, y)
        self.assertEqual(record.fields(), (3, 3 - 32768 - 1, -2 + 32767 + 1,
                                           9 + 2 ** 30 + 1, 4 + 32767 ** 2 + 1,
                                           -6 - 32768 * 32767 - 1))

    def test_group_beat(self):
        record = sm.Record()
        record.add(-1, 2)
        record.add(-4, -7)
        beat = sm.group_beat(0xDEADBEEF, record)
        fields = sm.decode_group_beat(beat)
        self.assertEqual(fields["kind"], sm.KIND_GROUP)
        self.assertEqual(fields["key"], 0xDEADBEEF)
        self.assertEqual(fields["count"], 2)
        self.assertEqual((fields["sum_x"], fields["sum_y"]), (-5, -5))
        self.assertEqual((fields["sum_xx"], fields["sum_yy"], fields["sum_xy"]), (17, 53, 26))
        self.assertEqual(beat >> 279, 0)
        self.assertEqual((beat >> 189) & (2 ** 36 - 1), 2 ** 36 - 5)

    def test_total_beats(self):
        total = sm.Record()
        total.add(-32768, -32768)
        first, last = sm.total_beats(total)
        self.assertEqual(first >> 277, sm.KIND_TOTAL_FIRST)
        self.assertEqual((first >> 246) & (2 ** 31 - 1), 1)
        self.assertEqual((first >> 200) & (2 ** 46 - 1), 2 ** 46 - 32768)
        self.assertEqual((first >> 93) & (2 ** 61 - 1), 2 ** 30)
        self.assertEqual(first & (2 ** 93 - 1), 0)
        self.assertEqual(last >> 277, sm.KIND_TOTAL_LAST)
        self.assertEqual((last >> 216) & (2 ** 61 - 1), 2 ** 30)
        self.assertEqual((last >> 155) & (2 ** 61 - 1), 2 ** 30)
        self.assertEqual(last & (2 ** 155 - 1), 0)

    def test_extreme_widths(self):
        # The largest group: 2^20 - 1 rows of the most negative value
        record = sm.Record()
        rows = sm.COUNT_LIMIT
        record.count = rows
        record.sum_x = -32768 * rows
        record.sum_xx = 2 ** 30 * rows
        record.sum_xy = -32768 * 32767 * rows
        fields = sm.decode_group_beat(sm.group_beat(1, record))
        self.assertEqual(fields["sum_x"], -32768 * rows)
        self.assertEqual(fields["sum_xx"], 2 ** 30 * rows)
        self.assertEqual(fields["sum_xy"], -32768 * 32767 * rows)


def unit_record(x, y):
    record = sm.Record()
    record.add(x, y)
    return record


class StoreTest(unittest.TestCase):

    def test_set_full(self):
        unit = sm.Unit()
        keys = [sm.key_from(3, 9, tag) for tag in (1, 2, 3)]
        self.assertIsNone(unit.accept(keys[0], 1, 1))
        self.assertIsNone(unit.accept(keys[1], 1, 1))
        self.assertEqual(unit.accept(keys[2], 1, 1), "set full")
        self.assertIsNone(unit.accept(keys[0], 2, 2))
        self.assertEqual(len(unit.overflow), 1)

    def test_count_limit(self):
        lane = sm.Lane()
        key = sm.key_from(0, 0, 7)
        lane.accept(key, 0, 0)
        lane.records[key].count = sm.COUNT_LIMIT - 1
        self.assertIsNone(lane.accept(key, 5, 5))
        self.assertEqual(lane.accept(key, 5, 5), "count limit")
        self.assertEqual(lane.records[key].count, sm.COUNT_LIMIT)

    def test_drain_order(self):
        unit = sm.Unit()
        keys = [sm.key_from(6, 1, 1), sm.key_from(0, 40, 1), sm.key_from(0, 2, 9),
                sm.key_from(0, 2, 4)]
        for key in keys:
            unit.accept(key, 1, 0)
        beats = unit.drain()
        order = [sm.decode_group_beat(beat)["key"] for beat in beats[:-2]]
        self.assertEqual(order, [keys[2], keys[3], keys[1], keys[0]])
        self.assertEqual(len(beats), 6)
        self.assertEqual(unit.drain()[0] >> 277 & 0x3, sm.KIND_TOTAL_FIRST)

    def test_first_mark(self):
        unit = sm.Unit()
        for tag in (3, 4, 5):
            unit.accept(sm.key_from(tag, 7, tag), tag, -tag)
        beats = unit.drain()
        self.assertEqual([beat >> 279 for beat in beats], [1, 0, 0, 0, 0])
        self.assertEqual(beats[0] & ~sm.FIRST_MARK,
                         sm.group_beat(sm.key_from(3, 7, 3), unit_record(3, -3)))

        # Check that an empty drain marks its first grand-total beat
        beats = unit.drain()
        self.assertEqual([beat >> 277 for beat in beats],
                         [0b100 | sm.KIND_TOTAL_FIRST, sm.KIND_TOTAL_LAST])
        self.assertEqual(beats[0] & ~sm.FIRST_MARK, sm.total_beats(sm.Record())[0])

    def test_epoch_outcome(self):
        set_keys = [sm.key_from(2, 5, tag) for tag in (10, 11, 12)]
        one_port = [(1, key, 1, 1) for key in set_keys]
        keys, total = sm.epoch_outcome(one_port)
        self.assertEqual([keys[key][2] for key in set_keys], [sm.STORED, sm.STORED, sm.OVERFLOWED])
        self.assertEqual(total.count, 2)
        two_ports = [(1, set_keys[0], 1, 1), (2, set_keys[1], 1, 1), (1, set_keys[2], 1, 1)]
        keys, total = sm.epoch_outcome(two_ports)
        self.assertEqual(keys[set_keys[0]][2], sm.STORED)
        self.assertEqual(keys[set_keys[1]][2], sm.EITHER)
        self.assertEqual(keys[set_keys[2]][2], sm.EITHER)
        self.assertIsNone(total)

    def test_allowed_pairs(self):
        # Port 1 sends A then B, port 2 sends C then D: D can never be stored
        pairs = sm.allowed_pairs([["A", "B"], ["C", "D"]])
        self.assertEqual(pairs, {frozenset("AB"), frozenset("CD"), frozenset("AC")})
        pairs = sm.allowed_pairs([["A", "B", "C"]])
        self.assertEqual(pairs, {frozenset("AB")})


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=2).result
    sys.exit(0 if result.wasSuccessful() else 1)
