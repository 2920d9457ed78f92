import random
import unittest

from enschede_mf_model import (
    Beat, PassConfig, Record, beats_from_bytes, decode, pass_count, stream_bytes,
    stream_records, CHUNK_BYTES, PASS_BYTES, TILE_BYTES, TILES, WINDOW_BYTES)
from make_cases import cell_length


def random_without(generator, count, excluded):
    allowed = [value for value in range(256) if value not in excluded]
    return bytes(generator.choice(allowed) for _ in range(count))


def random_bytes(generator, count):
    return bytes(generator.randrange(256) for _ in range(count))


def direct_best(data, pass_index, block):
    """Longest match from the definition, without any shortcut."""
    rows = data[pass_index * PASS_BYTES:(pass_index + 1) * PASS_BYTES]
    first = pass_index * PASS_BYTES - WINDOW_BYTES
    stop = min(TILE_BYTES * (block + 2), PASS_BYTES, len(rows))
    best = None
    for row in range(TILE_BYTES * block, min(TILE_BYTES * (block + 1), len(rows))):
        for column in range(max(0, -first), WINDOW_BYTES):
            length = 0
            while (row + length < stop and column + length < WINDOW_BYTES
                   and rows[row + length] == data[first + column + length]):
                length += 1
            if length == 0:
                continue
            key = (length, -(WINDOW_BYTES + row - column), -(row - TILE_BYTES * block))
            if best is None or key > best:
                best = key
    if best is None:
        return None
    return (best[0], -best[1], -best[2])


def pass_slice(records, pass_index):
    return [record for record in records if record.pass_index == pass_index and not record.marker]


class RecordFormat(unittest.TestCase):
    def test_fields(self):
        record = Record(length=32, distance=4223, offset=15, block=7, end=True)
        self.assertEqual(record.word, 32 | (4223 << 6) | (15 << 19) | (7 << 24) | (1 << 27))
        back = decode(record.word)
        self.assertEqual((back.length, back.distance, back.offset, back.block, back.end),
                         (32, 4223, 15, 7, True))

    def test_marker_word(self):
        self.assertEqual(Record(end=True, marker=True).word, 0x18000000)


class ZeroPage(unittest.TestCase):
    def test_block_one_distance(self):
        data = bytes(WINDOW_BYTES + PASS_BYTES)
        records = stream_records(beats_from_bytes(data), PassConfig())
        last = pass_slice(records, 32)
        self.assertEqual((last[1].length, last[1].distance, last[1].offset), (32, 48, 0))
        self.assertEqual((last[0].length, last[0].distance, last[0].offset), (32, 32, 0))
        self.assertEqual((last[7].length, last[7].distance, last[7].offset), (16, 128, 0))
        self.assertTrue(last[7].end)

    def test_repeated_byte_stream(self):
        data = bytes([0x41]) * (WINDOW_BYTES + PASS_BYTES)
        records = stream_records(beats_from_bytes(data), PassConfig())
        last = pass_slice(records, 32)
        self.assertEqual([(r.length, r.distance) for r in last[:2]], [(32, 32), (32, 48)])

    def test_repeated_byte_in_random_window(self):
        generator = random.Random(11)
        history = bytearray(random_without(generator, WINDOW_BYTES, {0x41}))
        history[2000:2020] = bytes([0x41]) * 20
        data = bytes(history) + bytes([0x41]) * PASS_BYTES
        records = pass_slice(stream_records(beats_from_bytes(data), PassConfig()), 32)
        self.assertEqual((records[0].length, records[0].distance, records[0].offset), (20, 2096, 0))
        self.assertEqual((records[7].length, records[7].distance, records[7].offset), (16, 2204, 0))

    def test_first_pass_has_no_window(self):
        records = stream_records(beats_from_bytes(bytes(PASS_BYTES)), PassConfig())
        self.assertEqual([r.length for r in records], [0] * 8)


class LongMatch(unittest.TestCase):
    def test_forty_eight_bytes(self):
        generator = random.Random(5)
        history = random_bytes(generator, WINDOW_BYTES)
        rows = bytearray(random_bytes(generator, PASS_BYTES))
        rows[0:48] = history[1000:1048]
        rows[48] = history[1048] ^ 0xFF
        data = history + bytes(rows)
        records = pass_slice(stream_records(beats_from_bytes(data), PassConfig()), 32)
        self.assertEqual((records[0].length, records[0].distance, records[0].offset), (32, 3096, 0))
        self.assertEqual((records[1].length, records[1].distance, records[1].offset), (32, 3096, 0))
        self.assertEqual((records[2].length, records[2].distance, records[2].offset), (16, 3096, 0))

    def test_leads_at_window_end(self):
        generator = random.Random(6)
        history = random_bytes(generator, WINDOW_BYTES)
        rows = bytearray(random_bytes(generator, PASS_BYTES))
        rows[0:32] = history[4036:4068]
        rows[32] = history[4068] ^ 0xFF
        data = history + bytes(rows)
        records = pass_slice(stream_records(beats_from_bytes(data), PassConfig()), 32)
        self.assertEqual((records[0].length, records[0].distance, records[0].offset), (32, 60, 0))
        self.assertEqual((records[1].length, records[1].distance, records[1].offset), (16, 60, 0))

    def test_match_cut_by_window_end(self):
        generator = random.Random(7)
        history = random_bytes(generator, WINDOW_BYTES)
        rows = bytearray(random_bytes(generator, PASS_BYTES))
        rows[8:32] = history[4072:4096]
        data = history + bytes(rows)
        records = pass_slice(stream_records(beats_from_bytes(data), PassConfig()), 32)
        self.assertEqual((records[0].length, records[0].distance, records[0].offset), (24, 32, 8))


class StreamEnd(unittest.TestCase):
    def test_empty_beat_after_whole_passes(self):
        records = stream_records(beats_from_bytes(bytes(range(256)), empty_last=True), PassConfig())
        self.assertEqual(len(records), 17)
        self.assertTrue(records[-1].marker and records[-1].end)
        self.assertFalse(any(record.end for record in records[:-1]))

    def test_empty_beat_after_partial_pass(self):
        data = bytes(range(136))
        records = stream_records(beats_from_bytes(data, empty_last=True), PassConfig())
        self.assertEqual(len(records), 9)
        self.assertFalse(any(record.marker for record in records))
        self.assertTrue(records[-1].end)
        self.assertEqual(records[-1].block, 0)

    def test_empty_stream(self):
        records = stream_records([Beat(bytes(8), keep=0, last=True)], PassConfig())
        self.assertEqual([record.word for record in records], [0x18000000])

    def test_full_last_beat_on_pass_edge(self):
        records = stream_records(beats_from_bytes(bytes(range(128))), PassConfig())
        self.assertEqual(len(records), 8)
        self.assertTrue(records[7].end and not records[7].marker)

    def test_keep_counts_leading_ones(self):
        beats = [Beat(bytes(range(8))), Beat(bytes(range(8, 16)), keep=0b1011, last=True)]
        self.assertEqual(len(stream_bytes(beats)), 10)
        self.assertEqual(len(stream_records(beats, PassConfig())), 1)

    def test_keep_ignored_before_last(self):
        beats = [Beat(bytes(range(8)), keep=0), Beat(bytes(8), keep=0, last=True)]
        self.assertEqual(len(stream_bytes(beats)), 8)


class Configuration(unittest.TestCase):
    def setUp(self):
        generator = random.Random(9)
        history = random_bytes(generator, 512)
        rows = bytearray(random_bytes(generator, PASS_BYTES))
        rows[3:7] = history[200:204]
        self.data = history + bytes(rows)

    def test_min_len_per_stream(self):
        first = stream_records(beats_from_bytes(self.data), PassConfig(min_len=3))
        second = stream_records(beats_from_bytes(self.data), PassConfig(min_len=6))
        self.assertEqual(pass_slice(first, 4)[0].length, 4)
        self.assertEqual(pass_slice(second, 4)[0].word & 0xFFFFFF, 0)

    def test_min_len_per_pass(self):
        configs = [PassConfig(min_len=6)] * 4 + [PassConfig(min_len=4)]
        records = stream_records(beats_from_bytes(self.data), configs)
        self.assertEqual(pass_slice(records, 4)[0].length, 4)

    def test_disable(self):
        records = stream_records(beats_from_bytes(self.data), PassConfig(enable=False))
        self.assertTrue(all(record.word & 0xFFFFFF == 0 for record in records))

    def test_pass_count(self):
        self.assertEqual(pass_count(beats_from_bytes(self.data)), 5)
        self.assertEqual(pass_count(beats_from_bytes(bytes(256), empty_last=True)), 2)


class AgainstDefinition(unittest.TestCase):
    def check(self, data, pass_index):
        records = pass_slice(stream_records(beats_from_bytes(data), PassConfig(min_len=1)), pass_index)
        for record in records:
            expected = direct_best(data, pass_index, record.block)
            seen = (record.length, record.distance, record.offset) if record.length else None
            self.assertEqual(seen, expected, "block %d" % record.block)

    def test_small_alphabet_partial_window(self):
        generator = random.Random(21)
        data = bytes(generator.randrange(3) for _ in range(4 * PASS_BYTES + 77))
        self.check(data, 3)
        self.check(data, 4)

    def test_small_alphabet_full_window(self):
        generator = random.Random(22)
        data = bytes(generator.randrange(4) for _ in range(WINDOW_BYTES + PASS_BYTES))
        self.check(data, 32)


class CellSweep(unittest.TestCase):
    def test_lengths_fit_the_block(self):
        for block in range(TILES):
            for end_row in range(2, TILE_BYTES):
                for column in range(CHUNK_BYTES):
                    length = cell_length(block, end_row, column)
                    self.assertGreaterEqual(length, 3)
                    self.assertLessEqual(length, end_row + 1)

    def test_wrapped_cells_take_the_add(self):
        for block in range(TILES):
            for end_row in range(2, TILE_BYTES):
                for column in range(end_row):
                    self.assertGreater(cell_length(block, end_row, column), column)


if __name__ == "__main__":
    unittest.main()
