# Reference model self-tests

import os
import unittest

import gen_cases
import rtb_model as rtb

ALL_LANES = range(rtb.MIN_LANES, rtb.MAX_LANES + 1)


def random_words(seed, count):
    generator = gen_cases.SplitMix(seed)
    return [generator.next() for _ in range(count)]


class RoundTrip(unittest.TestCase):

    def check_round_trip(self, words, lanes):
        chunk = rtb.compress_chunk(words, lanes)
        self.assertGreaterEqual(chunk.length, 1)
        self.assertLessEqual(chunk.length, rtb.MAX_CHUNK_BEATS)
        decoded = rtb.decompress_chunk(chunk.beats, chunk.length, lanes)
        self.assertFalse(decoded.format_error)
        self.assertFalse(decoded.undefined)
        self.assertEqual(decoded.words, words)
        return chunk

    def test_data_kinds_at_every_lane_count(self):
        repeated = [0x0123456789ABCDEF] * rtb.CHUNK_WORDS
        partial = [0x5A5A_0000_1111_0000 | (index * 37 & 0xFFFF) for index in range(rtb.CHUNK_WORDS)]
        kinds = {
            "random": random_words(1, rtb.CHUNK_WORDS),
            "zero": [0] * rtb.CHUNK_WORDS,
            "repeated": repeated,
            "partial": partial,
            "incompressible": gen_cases.literal_page(gen_cases.SplitMix(2))[:rtb.CHUNK_WORDS],
        }
        for lanes in ALL_LANES:
            for name, words in kinds.items():
                with self.subTest(lanes=lanes, data=name):
                    self.check_round_trip(words, lanes)

    def test_generated_pages_at_every_lane_count(self):
        pages = gen_cases.make_pages()
        for lanes in ALL_LANES:
            for number, words in enumerate(pages):
                chunks = rtb.compress_page(words, lanes)
                packed = [(chunk.beats, chunk.length, False) for chunk in chunks]
                with self.subTest(lanes=lanes, page=number):
                    result, error = rtb.decompress_page(packed, lanes)
                    self.assertFalse(error)
                    self.assertEqual(result, words)

    def test_zero_chunk_is_four_beats(self):
        for lanes in ALL_LANES:
            chunk = self.check_round_trip([0] * rtb.CHUNK_WORDS, lanes)
            self.assertEqual((chunk.bits, chunk.length), (1024, 4))

    def test_worst_chunk_is_132_beats(self):
        words = gen_cases.literal_page(gen_cases.SplitMix(3))[:rtb.CHUNK_WORDS]
        for lanes in ALL_LANES:
            with self.subTest(lanes=lanes):
                chunk = self.check_round_trip(words, lanes)
                self.assertEqual(chunk.bits, rtb.CHUNK_WORDS * 66)
                self.assertEqual(chunk.length, 132)
                self.assertEqual(set(chunk.tags), {rtb.TAG_LITERAL})

    def test_short_last_group(self):
        self.assertEqual(rtb.group_sizes(3)[-1], 2)
        self.assertEqual(len(rtb.group_sizes(3)), 171)
        self.assertEqual(rtb.group_sizes(5)[-1], 2)
        self.assertEqual(len(rtb.group_sizes(5)), 103)
        self.assertEqual(set(rtb.group_sizes(4)), {4})

    def test_lane_count_out_of_range(self):
        for lanes in (1, 6):
            with self.assertRaises(ValueError):
                rtb.compress_chunk([0] * rtb.CHUNK_WORDS, lanes)


class BitLayout(unittest.TestCase):

    def test_single_literal(self):
        words = [0] * rtb.CHUNK_WORDS
        words[1] = 0x0123456789ABCDEF
        chunk = rtb.compress_chunk(words, 2)

        # group 0 is tags 00 (lane 0) and 11 (lane 1), then the literal at bit 4
        self.assertEqual(chunk.bits, 68 + 255 * 4)
        self.assertEqual(chunk.length, 5)
        self.assertEqual(chunk.beats[0], 0x0123456789ABCDEFC)
        self.assertEqual(chunk.beats[1:], [0, 0, 0, 0])

    def test_partial_and_full_payloads(self):
        first = 0xAAAA_BBBB_CCCC_1111
        second = 0xAAAA_BBBB_CCCC_2222
        words = [0] * rtb.CHUNK_WORDS
        words[0] = first
        words[2] = second
        words[4] = first
        words[6] = second
        chunk = rtb.compress_chunk(words, 2)

        # lane 0 codes literal, partial of entry 0, full of entry 0, full of entry 1
        expected = 0b0011
        expected |= first << 4
        expected |= 0b0010 << 68
        expected |= 0x22220 << 72
        expected |= 0b0001 << 92
        expected |= 0x0 << 96
        expected |= 0b0001 << 100
        expected |= 0x1 << 104
        self.assertEqual(chunk.bits, 108 + 252 * 4)
        self.assertEqual(chunk.length, 5)
        self.assertEqual(chunk.beats[0], expected)
        self.assertEqual(chunk.tags[:8], [3, 0, 2, 0, 1, 0, 1, 0])

    def test_group_crossing_a_beat(self):
        words = [0] * rtb.CHUNK_WORDS
        words[0] = 0x1111_2222_3333_4444
        words[3] = 0x5555_6666_7777_8888
        words[4] = 0x9999_AAAA_BBBB_CCCC
        words[5] = 0xDDDD_EEEE_FFFF_0001
        chunk = rtb.compress_chunk(words, 3)

        # group 0 takes bits 0 to 69, group 1 bits 70 to 267 across the first beat boundary
        stream = 0b000011 | (words[0] << 6)
        stream |= 0b111111 << 70
        stream |= words[3] << 76
        stream |= words[4] << 140
        stream |= words[5] << 204
        self.assertEqual(chunk.bits, 268 + 168 * 6 + 4)
        self.assertEqual(chunk.length, 5)
        self.assertEqual(chunk.beats[0], stream & rtb.BEAT_MASK)
        self.assertEqual(chunk.beats[1], words[5] >> 52)

    def test_round_robin_replacement(self):
        distinct = [((index + 1) << 16) | 0x00AB for index in range(17)]
        words = [0] * rtb.CHUNK_WORDS
        for index, value in enumerate(distinct + [distinct[0], distinct[2]]):
            words[2 * index] = value
        chunk = rtb.compress_chunk(words, 2)

        # the 17th word evicts the first, which then comes back as a literal into entry 1
        lane_tags = chunk.tags[0:38:2]
        self.assertEqual(lane_tags, [rtb.TAG_LITERAL] * 18 + [rtb.TAG_FULL])
        decoded = rtb.decompress_chunk(chunk.beats, chunk.length, 2)
        self.assertEqual(decoded.words, words)

    def test_zero_beats_priority_over_match(self):
        dictionary = rtb.Dictionary()
        dictionary.push(0)
        self.assertEqual(rtb.encode_word(dictionary, 0), (rtb.TAG_ZERO, 0))

    def test_lowest_index_wins(self):
        dictionary = rtb.Dictionary()
        dictionary.push(0x1234_0000_0000_0001)
        dictionary.push(0x1234_0000_0000_0002)
        self.assertEqual(rtb.encode_word(dictionary, 0x1234_0000_0000_0002), (rtb.TAG_FULL, 1))
        self.assertEqual(rtb.encode_word(dictionary, 0x1234_0000_0000_0003), (rtb.TAG_PARTIAL, 0x00030))


class FormatError(unittest.TestCase):

    def setUp(self):
        self.words = gen_cases.make_pages()[2][:rtb.CHUNK_WORDS]

    def test_corrupted_stream(self):
        for lanes in ALL_LANES:
            chunk = rtb.compress_chunk(self.words, lanes)
            self.assertLess(chunk.length, rtb.MAX_CHUNK_BEATS)
            corrupted = [rtb.BEAT_MASK] * chunk.length
            decoded = rtb.decompress_chunk(corrupted, chunk.length, lanes)
            with self.subTest(lanes=lanes):
                self.assertTrue(decoded.format_error)
                self.assertEqual(decoded.consumed, chunk.length)
                first = decoded.error_word
                self.assertEqual(first % lanes, 0)
                self.assertTrue(all(word == 0 for word in decoded.words[first:]))
                self.assertTrue(all(word == rtb.WORD_MASK for word in decoded.words[:first]))

    def test_short_stored_length(self):
        for lanes in ALL_LANES:
            chunk = rtb.compress_chunk(self.words, lanes)
            decoded = rtb.decompress_chunk(chunk.beats, chunk.length - 1, lanes)
            with self.subTest(lanes=lanes):
                self.assertTrue(decoded.format_error)
                first = decoded.error_word
                self.assertEqual(decoded.words[:first], self.words[:first])
                self.assertTrue(all(word == 0 for word in decoded.words[first:]))

    def test_illegal_stored_length(self):
        chunk = rtb.compress_chunk(self.words, 4)
        for length in (0, 133, 255):
            decoded = rtb.decompress_chunk(chunk.beats + [0] * 200, length, 4)
            self.assertTrue(decoded.format_error)
            self.assertEqual(decoded.error_word, 0)
            self.assertEqual(decoded.words, [0] * rtb.CHUNK_WORDS)

    def test_longer_stored_length_is_legal(self):
        chunk = rtb.compress_chunk(self.words, 4)
        decoded = rtb.decompress_chunk(chunk.beats + [rtb.BEAT_MASK], chunk.length + 1, 4)
        self.assertFalse(decoded.format_error)
        self.assertEqual(decoded.words, self.words)

    def test_page_error_flag(self):
        chunks = rtb.compress_page(gen_cases.make_pages()[2], 4)
        packed = [(chunk.beats, chunk.length, False) for chunk in chunks]
        packed[3] = ([rtb.BEAT_MASK] * chunks[3].length, chunks[3].length, False)
        _, error = rtb.decompress_page(packed, 4)
        self.assertTrue(error)
        packed[3] = (chunks[3].beats, chunks[3].length, True)
        words, error = rtb.decompress_page(packed, 4)
        self.assertTrue(error)
        self.assertEqual(words, gen_cases.make_pages()[2])


class Framing(unittest.TestCase):

    def test_page_beats(self):
        words = list(range(rtb.PAGE_WORDS))
        beats = rtb.page_to_beats(words)
        self.assertEqual(beats[1], 4 | (5 << 64) | (6 << 128) | (7 << 192))
        self.assertEqual(rtb.beats_to_words(beats), words)

    def test_headers(self):
        self.assertEqual(rtb.input_header(0x1A5, 0xBEEF), 0xBEEF_01A5)
        self.assertEqual(rtb.release_header(7), 0x0000_1070)
        fields = rtb.parse_input_header(0xBEEF_31A5)
        self.assertEqual((fields["kind"], fields["page"], fields["group"]), (3, 0x1A5, 0x1A))
        self.assertEqual(rtb.output_header(0x1A5, 0x1234, True), 0x1234_11A5)

    def test_output_page(self):
        beats = rtb.output_page(9, 0x55, [7] * rtb.PAGE_WORDS, error=True)
        self.assertEqual(len(beats), 513)
        self.assertEqual(beats[0], (1, 0x0055_0009, 0))
        self.assertEqual([error for _, _, error in beats].count(1), 1)
        self.assertEqual(beats[-1][2], 1)
        zero = rtb.output_page(9, 0x55, write_error=True)
        self.assertEqual(zero[0][1], 0x0055_1009)
        self.assertTrue(all(data == 0 and error == 0 for _, data, error in zero[1:]))


class HostMemory(unittest.TestCase):

    def test_chunk_addresses(self):
        base = 0x12_3400_0000 & ~(rtb.HMB_BYTES - 1)
        self.assertEqual(rtb.chunk_address(base, 0, 0), base)
        self.assertEqual(rtb.chunk_address(base, 511, 3), base + 0xFFE000)
        with self.assertRaises(ValueError):
            rtb.chunk_address(base + 0x1000, 0, 0)

    def test_burst_split(self):
        base = 0x01_0000_0000
        bursts = rtb.chunk_bursts(base, 3, 2, 132)
        self.assertEqual(len(bursts), 9)
        self.assertEqual(bursts[0], (base + 3 * 32768 + 2 * 8192, 16))
        self.assertEqual(bursts[-1], (base + 3 * 32768 + 2 * 8192 + 8 * 512, 4))
        for address, beats in bursts:
            self.assertEqual(address % 512, 0)
            self.assertEqual(address // 4096, (address + 32 * beats - 1) // 4096)
        self.assertEqual(rtb.chunk_bursts(base, 0, 0, 16), [(base, 16)])
        self.assertEqual(len(rtb.chunk_bursts(base, 0, 0, 17)), 2)


def fill_all(scheduler):
    order = []
    while True:
        item = scheduler.next_fill()
        if item is None:
            return order
        scheduler.pushed(item.page)
        scheduler.read_out(item.page)
        order.append(item)


def spill_group(scheduler, group, deadline, release=True, error_page=None):
    for page in scheduler.pages_of(group):
        assert scheduler.header(page, deadline) == rtb.ACCEPT
        scheduler.spill_done(page, write_error=page == error_page)
    if release:
        scheduler.release(group)


class DeadlineOrder(unittest.TestCase):

    def test_wrap_and_ties(self):
        scheduler = rtb.Scheduler()
        spill_group(scheduler, 3, 0xFFF0)
        spill_group(scheduler, 1, 0x0005)
        spill_group(scheduler, 2, 0xFFF0)
        spill_group(scheduler, 9, 0x0100)
        order = fill_all(scheduler)

        # 0xFFF0 comes before 0x0005 modulo 2^16, and group 2 wins the tie with group 3
        groups = [item.page >> 4 for item in order[::16]]
        self.assertEqual(groups, [2, 3, 1, 9])
        self.assertEqual([item.page for item in order[:16]], list(range(32, 48)))
        self.assertEqual(scheduler.pages_held(), 0)
        self.assertEqual(scheduler.delivered, 64)

    def test_compare(self):
        self.assertTrue(rtb.deadline_before(0xFFFF, 0x0000))
        self.assertFalse(rtb.deadline_before(0x0000, 0xFFFF))
        self.assertFalse(rtb.deadline_before(5, 5))
        self.assertTrue(rtb.deadline_before(0x0001, 0x8000))
        self.assertEqual(rtb.earliest_group({4: 10, 2: 10, 7: 9}), 7)

    def test_release_gates_fill(self):
        scheduler = rtb.Scheduler()
        spill_group(scheduler, 0, 100, release=False)
        spill_group(scheduler, 5, 200)
        self.assertEqual(scheduler.next_fill().page, 80)
        self.assertEqual(scheduler.group_status(0)["present"], 0xFFFF)
        self.assertFalse(scheduler.group_status(0)["released"])

    def test_release_before_complete(self):
        scheduler = rtb.Scheduler()
        scheduler.release(4)
        for page in range(64, 79):
            scheduler.header(page, 10)
            scheduler.spill_done(page)
        self.assertIsNone(scheduler.next_fill())
        scheduler.header(79, 10)
        scheduler.spill_done(79)
        self.assertEqual(scheduler.next_fill().page, 64)

    def test_chosen_group_finishes_first(self):
        scheduler = rtb.Scheduler()
        spill_group(scheduler, 6, 500)
        first = scheduler.next_fill()
        scheduler.pushed(first.page)
        scheduler.read_out(first.page)
        spill_group(scheduler, 7, 100)
        order = [first] + fill_all(scheduler)
        self.assertEqual([item.page >> 4 for item in order[:17]], [6] * 16 + [7])

    def test_deadline_from_first_page(self):
        scheduler = rtb.Scheduler()
        scheduler.header(16, 300)
        scheduler.header(17, 900)
        self.assertEqual(scheduler.group_status(1)["deadline"], 300)


class Admission(unittest.TestCase):

    def test_drop_non_free_page(self):
        scheduler = rtb.Scheduler()
        spill_group(scheduler, 2, 40)
        self.assertEqual(scheduler.header(33, 99), rtb.DROP)
        self.assertEqual(scheduler.dropped, 1)
        item = scheduler.next_fill()
        self.assertEqual(scheduler.header(item.page, 99), rtb.DROP)
        self.assertEqual(scheduler.group_status(2)["deadline"], 40)

    def test_wait_while_group_drains(self):
        scheduler = rtb.Scheduler()
        spill_group(scheduler, 0, 1)
        for _ in range(16):
            item = scheduler.next_fill()
            scheduler.pushed(item.page)
        scheduler.read_out(0)
        self.assertEqual(scheduler.header(0, 7), rtb.WAIT)
        for page in range(1, 16):
            scheduler.read_out(page)
        self.assertEqual(scheduler.header(0, 7), rtb.ACCEPT)
        self.assertEqual(scheduler.group_status(0)["deadline"], 7)
        self.assertFalse(scheduler.group_status(0)["released"])

    def test_write_error_page(self):
        scheduler = rtb.Scheduler()
        spill_group(scheduler, 1, 8, error_page=21)
        order = fill_all(scheduler)
        self.assertEqual([item.page for item in order], list(range(16, 32)))
        self.assertEqual([item.page for item in order if item.write_error], [21])
        self.assertEqual((scheduler.spilled, scheduler.write_errors), (15, 1))
        self.assertEqual(scheduler.header(21, 9), rtb.ACCEPT)

    def test_aborted_page(self):
        scheduler = rtb.Scheduler()
        scheduler.release(3)
        for page in range(48, 64):
            scheduler.header(page, 60)
        scheduler.abort(50)
        self.assertEqual(scheduler.header(50, 61), rtb.WAIT)
        for page in range(48, 64):
            scheduler.spill_done(page)
        self.assertEqual(scheduler.group_status(3)["present"], 0xFFFF & ~(1 << 2))
        self.assertIsNone(scheduler.next_fill())
        self.assertEqual(scheduler.spilled, 16)
        self.assertEqual(scheduler.header(50, 61), rtb.ACCEPT)
        scheduler.spill_done(50)
        self.assertEqual(len(fill_all(scheduler)), 16)

    def test_aborted_only_page_clears_deadline(self):
        scheduler = rtb.Scheduler()
        scheduler.header(100, 11)
        scheduler.abort(100)
        scheduler.spill_done(100)
        self.assertFalse(scheduler.group_status(6)["deadline_valid"])
        scheduler.header(101, 12)
        self.assertEqual(scheduler.group_status(6)["deadline"], 12)


class NfiReset(unittest.TestCase):

    def test_rewind(self):
        scheduler = rtb.Scheduler()
        spill_group(scheduler, 0, 5)
        spill_group(scheduler, 1, 6)
        items = [scheduler.next_fill() for _ in range(18)]
        for item in items[:17]:
            scheduler.pushed(item.page)
        for item in items[:14]:
            scheduler.read_out(item.page)
        scheduler.nfi_reset()

        # pages 14 and 15 of group 0 come again before group 1 restarts
        order = fill_all(scheduler)
        self.assertEqual([item.page for item in order], list(range(14, 32)))
        self.assertEqual(scheduler.delivered, 32)
        self.assertEqual(scheduler.pages_held(), 0)


class CommittedCases(unittest.TestCase):

    def test_files_match_generator(self):
        folder = gen_cases.default_folder()
        if not os.path.isdir(folder):
            self.skipTest("no generated cases")
        for name, lines in gen_cases.make_files().items():
            with self.subTest(file=name):
                with open(os.path.join(folder, name)) as handle:
                    self.assertEqual(handle.read(), "\n".join(lines) + "\n")

    def test_page_mix(self):
        pages = gen_cases.make_pages()
        for lanes in ALL_LANES:
            tags = [tag for chunk in rtb.compress_page(pages[5], lanes) for tag in chunk.tags]
            with self.subTest(lanes=lanes):
                self.assertGreater(tags.count(rtb.TAG_FULL), 200)
                self.assertTrue(gen_cases.resends_evicted(pages[5], lanes))

        # the mix pages hold the planned shares at four lanes
        for number in (2, 6):
            tags = [tag for chunk in rtb.compress_page(pages[number], 4) for tag in chunk.tags]
            shares = [tags.count(tag) / rtb.PAGE_WORDS for tag in range(4)]
            with self.subTest(page=number):
                for share, planned in zip(shares, (0.30, 0.20, 0.20, 0.30)):
                    self.assertAlmostEqual(share, planned, delta=0.04)


if __name__ == "__main__":
    unittest.main(verbosity=2)
