"""Self-checks of the reference model and the generated cases."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import nfe_model as nfe

VECTORS = os.path.join(gen_cases.CASES, "injector_vectors.hex")


def load_vectors():
    with open(VECTORS) as source:
        return [int(line, 16) for line in source if line.strip() and not line.startswith("//")]


class InjectorTest(unittest.TestCase):

    # Hand check of candidate 0 of lane 0 for seed 0, key 0, so a changed
    # constant in the model cannot also move the reference.
    def test_first_round_by_hand(self):
        value = 0x9E3779B97F4A7C15
        value = (value + ((value << 13 | value >> 51) & nfe.MASK64)) & nfe.MASK64
        value ^= 0x243F6A8885A308D3
        for amount, round_key in ((29, 0x13198A2E03707344), (41, 0xA4093822299F31D0),
                                  (7, 0x082EFA98EC4E6C89)):
            value = (value + ((value << amount | value >> (64 - amount)) & nfe.MASK64)) & nfe.MASK64
            value ^= round_key
        self.assertEqual(nfe.injector_random(0, 0) & nfe.MASK64, value)
        self.assertEqual(nfe.injector_candidates(0, 0)[0], (value & 0x3FFFFFF, (value >> 26) & 63))

    def test_vectors_file_matches_model(self):
        vectors = load_vectors()
        self.assertEqual(len(vectors), 64)
        self.assertEqual(gen_cases.injector_vectors(),
                         [f"{vector:064x}" for vector in vectors])
        for vector in vectors:
            seed = vector >> 192
            key = (vector >> 128) & nfe.MASK64
            rate = (vector >> 102) & nfe.RATE_MAX
            self.assertEqual((vector >> 64) & ((1 << 38) - 1), 0)
            self.assertEqual(key >> 37, 0)
            self.assertEqual(nfe.flip_mask(seed, key, rate), vector & nfe.MASK64)

    def test_vectors_cover_the_corners(self):
        vectors = load_vectors()
        rates = {(vector >> 102) & nfe.RATE_MAX for vector in vectors}
        types = {(vector >> 141) & 3 for vector in vectors}
        collisions = 0
        for vector in vectors:
            seed = vector >> 192
            key = (vector >> 128) & nfe.MASK64
            rate = (vector >> 102) & nfe.RATE_MAX
            flipped = [position for uniform, position in nfe.injector_candidates(seed, key)
                       if uniform < rate]
            collisions += len(flipped) != len(set(flipped))
        self.assertIn(0, rates)
        self.assertIn(nfe.RATE_MAX, rates)
        self.assertEqual(types, {0, 1, 2, 3})
        self.assertGreaterEqual(collisions, 4)

    def test_lower_rate_flips_a_subset(self):
        for beat in range(200):
            key = nfe.injector_key(2, 0x1234, beat)
            low = nfe.flip_mask(7, key, 0x0800000)
            high = nfe.flip_mask(7, key, 0x3000000)
            self.assertEqual(low & ~high, 0)

    def test_disabled_injector_flips_nothing(self):
        self.assertEqual(nfe.flip_mask(1, 2, nfe.RATE_MAX, enable=False), 0)


class AddressTest(unittest.TestCase):

    def test_die_is_part_of_the_address(self):
        config = nfe.Config(image_base=0x1000, page_stride=18592, rows_per_die=1 << 20)
        self.assertEqual(nfe.dram_address(config, 0, 5, 8), 0x1000 + 5 * 18592 + 8)
        self.assertEqual(nfe.dram_address(config, 1, 5, 0), 0x1000 + ((1 << 20) + 5) * 18592)

    def test_bursts_stay_inside_4k_and_the_page(self):
        config = nfe.Config()
        for page_row in range(8):
            bursts = nfe.read_bursts(config, 0, page_row, 3, config.page_bytes // 8)
            self.assertEqual(sum(beats for _, beats in bursts), config.page_bytes // 8 - 3)
            for address, beats in bursts:
                self.assertTrue(nfe.burst_is_legal(address, beats))


class StreamTest(unittest.TestCase):

    def test_halves_and_patterns(self):
        words = [0x11110000, 0x33332222]
        self.assertEqual(nfe.stream_words(words, 0, 5), [0x0000, 0x1111, 0x2222, 0x3333, 0xFFFF])
        self.assertEqual(nfe.stream_words(words, 2, 2), [0x1111, 0x2222])
        self.assertEqual(nfe.stream_words(words, 0, 4, delivered=1), [0x0000, 0x1111, 0xDEAD, 0xDEAD])

    def test_data_in_packing(self):
        self.assertEqual(nfe.pack_data_in([0x1234, 0x5678, 0x9ABC]), [0x56781234, 0xFFFF9ABC])


class CacheReadTest(unittest.TestCase):

    def test_first_31h_returns_page_n(self):
        channel = nfe.Channel()
        channel.page_read(0, 0x100)
        channel.settle()
        channel.read(100)
        channel.cache_read(0)
        self.assertEqual(channel.planes[0].output_row, 0x100)
        self.assertFalse(channel.restarts[-1].hit)
        channel.settle()
        channel.read(channel.config.page_bytes // 2)
        channel.cache_read(0)
        self.assertEqual(channel.planes[0].output_row, 0x101)
        self.assertTrue(channel.restarts[-1].hit)
        channel.settle()
        channel.cache_read(0, last=True)
        self.assertEqual(channel.planes[0].output_row, 0x102)

    def test_restart_where_reading_stopped_hits(self):
        channel = nfe.Channel()
        channel.page_read(0, 0x100)
        channel.settle()
        channel.read(3001)
        channel.change_column(6000)
        self.assertTrue(channel.restarts[-1].hit)
        channel.change_column(4000)
        self.assertFalse(channel.restarts[-1].hit)

    def test_restart_behind_consumed_position_misses(self):
        channel = nfe.Channel()
        channel.page_read(0, 0x100)
        channel.settle()
        channel.read(200)
        channel.change_column(8)
        self.assertFalse(channel.restarts[-1].hit)
        channel.read(200)
        channel.cache_read(0)
        self.assertFalse(channel.restarts[-1].hit)

    def test_next_page_after_a_read_past_the_end_misses(self):
        channel = nfe.Channel()
        channel.page_read(0, 0x100, channel.config.page_bytes + 2)
        channel.settle()
        channel.read(3)
        channel.page_read(0, 0x101)
        self.assertFalse(channel.restarts[-1].hit)

    def test_read_after_erase_refetches(self):
        channel = nfe.Channel()
        channel.page_read(1, 0x105)
        channel.settle()
        channel.read(40)
        channel.erase(1, 0x100)
        channel.erase_ack(2)
        channel.settle()
        channel.page_read(1, 0x105, 1556)
        self.assertFalse(channel.restarts[-1].hit)

    def test_read_after_register_write_refetches(self):
        channel = nfe.Channel()
        channel.page_read(2, 0x80)
        channel.settle()
        channel.read(40)
        channel.page_read(2, 0x80, 1556)
        self.assertTrue(channel.restarts[-1].hit)
        channel.settle()
        channel.write_registers(image_base=0x2000)
        channel.page_read(2, 0x80, 1600)
        self.assertFalse(channel.restarts[-1].hit)

    def test_page_bytes_write_keeping_the_length_hits(self):
        channel = nfe.Channel()
        channel.page_read(2, 0x80)
        channel.settle()
        channel.write_registers(page_bytes=channel.config.page_bytes)
        channel.page_read(2, 0x80, 1556)
        self.assertTrue(channel.restarts[-1].hit)
        channel.settle()
        channel.write_registers(page_bytes=channel.config.page_bytes - 512)
        channel.page_read(2, 0x80, 1600)
        self.assertFalse(channel.restarts[-1].hit)

    def test_erase_waits_for_acknowledge(self):
        channel = nfe.Channel()
        channel.erase(1, 0x80)
        channel.settle()
        self.assertEqual(channel.status(1) & 0x40, 0)
        channel.erase_ack(3)
        channel.settle()
        self.assertEqual(channel.status(1) & 0x60, 0x60)

    def test_sequences_file_is_current(self):
        path = os.path.join(gen_cases.CASES, "cache_read_sequences.txt")
        with open(path) as source:
            text = source.read()
        expected = gen_cases.CACHE_READ_HEADER + "".join(
            "\n" + case for case in gen_cases.cache_read_sequences())
        self.assertEqual(text, expected)


def preloaded(config, die, page_row, value):
    dram = nfe.Dram()
    for word in range(config.page_words):
        dram.write_word(nfe.dram_address(config, die, page_row, 4 * word), value)
    return dram


def row_words(config, dram, die, page_row):
    return [dram.read_word(nfe.dram_address(config, die, page_row, 4 * word))
            for word in range(config.page_words)]


def differing(words, expected):
    """Word indices where a row differs, which keeps a failure report short."""
    return [index for index, (word, wanted) in enumerate(zip(words, expected)) if word != wanted]


class StagingTest(unittest.TestCase):

    def setUp(self):
        self.config = nfe.Config(page_bytes=4096)
        self.channel = nfe.Channel(self.config)
        self.dram = preloaded(self.config, 1, 0x300, 0x5A5A5A5A)

    def test_staging_pages_follow_the_image(self):
        config = nfe.Config()
        self.assertEqual(nfe.staging_address(config, 3, 1), (4 * (1 << 20) + 7) * 18592)
        low, high = nfe.staging_range(config)
        self.assertEqual(high - low, 16 * 18592)
        self.assertEqual(low, nfe.dram_address(config, 3, (1 << 20) - 1, 0) + 18592)

    def test_row_written_only_at_the_confirm(self):
        self.channel.program_begin(1, 0x300, 0)
        self.channel.data_in(1, [0x1111, 0x2222])
        self.assertEqual(row_words(self.config, self.dram, 1, 0x300)[0], 0x5A5A5A5A)
        self.channel.program_confirm(1, self.dram)
        self.assertEqual(row_words(self.config, self.dram, 1, 0x300)[0], 0x22221111)

    def test_cut_programs_leave_the_row(self):
        for cut in ("reset", "core", "nand", "new_program"):
            channel = nfe.Channel(self.config)
            dram = preloaded(self.config, 1, 0x300, 0x5A5A5A5A)
            channel.program_begin(1, 0x300, 0)
            channel.data_in(1, list(range(100)))
            if cut == "reset":
                channel.reset_chip_enable(1)
            elif cut == "core":
                channel.core_reset()
            elif cut == "nand":
                channel.nand_reset()
            else:
                channel.program_begin(1, 0x300, 400)
                channel.data_in(1, [0xBEEF, 0xCAFE])
            channel.program_confirm(1, dram)
            words = row_words(self.config, dram, 1, 0x300)
            expected = [0x5A5A5A5A] * self.config.page_words
            if cut == "new_program":
                expected[100] = 0xCAFEBEEF
            self.assertEqual(differing(words, expected), [], cut)
            self.assertEqual(bool(channel.status(1) & 1), cut == "core", cut)

    def test_ninth_segment_fails_and_writes_nothing(self):
        self.channel.program_begin(1, 0x300, 0)
        self.channel.data_in(1, [1, 2])
        for segment in range(1, 9):
            self.channel.change_write_column(1, 400 * segment)
            self.channel.data_in(1, [segment, segment])
        self.channel.program_confirm(1, self.dram)
        self.assertEqual(differing(row_words(self.config, self.dram, 1, 0x300),
                                   [0x5A5A5A5A] * self.config.page_words), [])
        self.assertEqual(self.channel.status(1) & 1, 1)
        self.assertEqual(self.channel.log[-1][-1], True)

    def test_staging_page_moves_only_with_a_confirm(self):
        plane = self.channel.plane_index(1, 0x300)
        self.assertEqual(self.channel.staging_page(plane), 0)
        self.channel.program(1, 0x300, 0, [1, 2], self.dram, confirm=0x15)
        self.channel.settle()
        self.assertEqual(self.channel.staging_page(plane), 1)
        self.channel.program_begin(1, 0x301, 0)
        self.channel.data_in(1, [3, 4, 5])
        self.assertEqual(self.channel.staging_page(plane), 1)
        self.channel.program_begin(1, 0x302, 0)
        self.assertEqual(self.channel.open_program[1].staging, 1)
        self.channel.data_in(1, [6, 7])
        self.channel.program_confirm(1, self.dram)
        self.channel.settle()
        self.assertEqual(self.channel.staging_page(plane), 0)
        self.channel.program_begin(1, 0x303, 0)
        for segment in range(1, 9):
            self.channel.change_write_column(1, 400 * segment)
        self.channel.program_confirm(1, self.dram)
        self.channel.settle()
        self.assertEqual(self.channel.staging_page(plane), 0)

    def test_eight_segments_later_ones_win(self):
        segments = ((0, 400), (400, 300), (2000, 101), (2200, 20), (0, 10), (3000, 200),
                    (3100, 50), (4000, 48))
        self.channel.program_begin(1, 0x300, 0)
        expected = [0x5A5A5A5A] * self.config.page_words
        for index, (column, count) in enumerate(segments):
            if index:
                self.channel.change_write_column(1, column)
            half_words = [(index << 12) | word for word in range(count)]
            self.channel.data_in(1, half_words)
            for offset, word in enumerate(nfe.pack_data_in(half_words)):
                expected[column // 4 + offset] = word
        self.channel.program_confirm(1, self.dram)
        self.channel.settle()
        words = row_words(self.config, self.dram, 1, 0x300)
        self.assertEqual(differing(words, expected), [])
        self.assertEqual(words[0], 0x40014000)
        self.assertEqual(words[550], 0x30013000)
        self.assertEqual(self.channel.status(1) & 0x61, 0x60)

    def test_multi_plane_rows_wait_for_the_final_confirm(self):
        dram = preloaded(self.config, 1, 0x380, 0x5A5A5A5A)
        self.channel.program_begin(1, 0x300, 0)
        self.channel.data_in(1, [7, 7])
        self.channel.program_confirm(1, dram, 0x11)
        self.channel.settle()
        self.channel.program_begin(1, 0x380, 0)
        self.channel.data_in(1, [9, 9])
        self.assertEqual(dram.read_word(nfe.dram_address(self.config, 1, 0x300, 0)), 0xFFFFFFFF)
        self.channel.program_confirm(1, dram)
        self.assertEqual(dram.read_word(nfe.dram_address(self.config, 1, 0x300, 0)), 0x00070007)
        self.assertEqual(dram.read_word(nfe.dram_address(self.config, 1, 0x380, 0)), 0x00090009)


class ProgramTimingTest(unittest.TestCase):

    def test_short_tprog_waits_for_the_copy(self):
        self.assertEqual(nfe.program_done(1000, 100, 8000), 8000)
        self.assertEqual(nfe.program_done(1000, 16667, 8000), 17667)
        self.assertEqual(nfe.program_done(1000, 0, 0), 1001)

    def test_cache_programs_chain(self):
        ready, done = nfe.cache_program_chain([0, 9500, 19000], 16667, 250, [10000, 25000, 35000])
        self.assertEqual(done, [16667, 33334, 50001])
        self.assertEqual(ready, [250, 16667, 50001])
        ready, done = nfe.cache_program_chain([0, 9500, 19000], 100, 40, [10000, 20500, 24000])
        self.assertEqual(ready, [40, 10000, 24000])
        self.assertGreaterEqual(done[-1], 3 * 100)


class BusyRuleTest(unittest.TestCase):

    def test_second_cache_read_is_ignored(self):
        for second_last in (False, True):
            channel = nfe.Channel()
            channel.page_read(0, 0x100)
            channel.settle()
            self.assertTrue(channel.cache_read(0))
            self.assertFalse(channel.cache_read(0, last=second_last))
            channel.settle()
            self.assertEqual(channel.planes[0].output_row, 0x100)
            self.assertTrue(channel.cache_read(0, last=True))
            self.assertEqual(channel.planes[0].output_row, 0x101)

    def test_other_die_is_not_blocked(self):
        channel = nfe.Channel()
        channel.page_read(0, 0x100)
        channel.page_read(1, 0x200)
        channel.settle()
        self.assertTrue(channel.cache_read(0))
        self.assertTrue(channel.cache_read(1))

    def test_status_and_reset_still_answer(self):
        channel = nfe.Channel()
        channel.page_read(0, 0x100)
        self.assertFalse(channel.page_read(0, 0x104))
        self.assertEqual(channel.status(0) & 0x40, 0)
        channel.reset_chip_enable(0)
        self.assertEqual(channel.status(0) & 0x03, 0)


if __name__ == "__main__":
    unittest.main()
