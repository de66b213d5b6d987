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
        self.assertEqual(rtb.input_header(0x3A5, 0xBEEF), 0xBEEF_03A5)
        self.assertEqual(rtb.release_header(12, 1), 0x0000_1310)
        fields = rtb.parse_input_header(0xBEEF_3DA5)
        self.assertEqual((fields["kind"], fields["page"]), (3, 0x1A5))
        self.assertEqual((fields["die"], fields["slot"]), (6, 2))
        self.assertEqual(rtb.output_header(0x3A5, 0x1234, True), 0x1234_13A5)

    def test_ignored_header_bits(self):
        # bits [11:10] and [15:14] take no part in the index or the kind
        fields = rtb.parse_input_header(0x0042_CC25)
        self.assertEqual((fields["page"], fields["kind"], fields["deadline"]), (0x025, 0, 0x42))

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
        base = 0x12_3400_0000 & ~(rtb.BASE_ALIGN - 1)
        self.assertEqual(rtb.chunk_address(base, 0, 0), base)
        self.assertEqual(rtb.chunk_address(base, 511, 3), base + 0xFFE000)
        self.assertEqual(rtb.chunk_address(base, 767, 3), base + 0x17FE000)
        with self.assertRaises(ValueError):
            rtb.chunk_address(base + 0x1000, 0, 0)
        with self.assertRaises(ValueError):
            rtb.chunk_address(base, 768, 0)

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


class WindowT1(unittest.TestCase):

    TOP = 0xFF_FE00_0000
    BIT25 = 1 << 25
    SAMPLES = (0, 256, 511, 512, 767)

    def test_sample_pages(self):
        expected = {
            self.TOP: [0xFF_FE00_0000, 0xFF_FE80_0000, 0xFF_FEFF_8000, 0xFF_FF00_0000, 0xFF_FF7F_8000],
            self.BIT25: [0x00_0200_0000, 0x00_0280_0000, 0x00_02FF_8000, 0x00_0300_0000, 0x00_037F_8000],
        }
        for base, addresses in expected.items():
            for place, address in zip(self.SAMPLES, addresses):
                with self.subTest(base=hex(base), page=place):
                    self.assertEqual(rtb.chunk_address(base, place, 0), address)

    def test_bases_off_32_mb_refused(self):
        # bit 23 alone, bit 24 alone and the old highest base of 0xFF_FF00_0000
        for base in (0x00_0080_0000, 0x00_0100_0000, 0xFF_FF00_0000, 1 << 40):
            with self.subTest(base=hex(base)):
                with self.assertRaises(ValueError):
                    rtb.check_base(base)
        for base in (0, self.BIT25, self.TOP):
            rtb.check_base(base)

    def test_every_burst_in_window(self):
        for base in (self.TOP, self.BIT25):
            starts = set()
            for place in range(rtb.PAGES):
                for chunk in range(rtb.CHUNKS_PER_PAGE):
                    for address, beats in rtb.chunk_bursts(base, place, chunk, rtb.MAX_CHUNK_BEATS):
                        last = address + beats * rtb.BEAT_BYTES - 1
                        self.assertEqual(address & 0x1FF, 0)
                        self.assertGreaterEqual(address, base)
                        self.assertLess(last, base + rtb.HMB_BYTES)
                        self.assertEqual(address >> 25, base >> 25)
                        starts.add(address)
            with self.subTest(base=hex(base)):
                self.assertEqual(len(starts), rtb.PAGES * rtb.CHUNKS_PER_PAGE * 9)

    def test_no_two_pages_share_an_address(self):
        # every page's 32 KB slot, taken through its raw index
        places = [rtb.hmb_page(index) for index in range(1 << rtb.INDEX_BITS) if not rtb.index_error(index)]
        self.assertEqual(sorted(places), list(range(rtb.PAGES)))
        addresses = {rtb.chunk_address(self.TOP, place, 0) for place in places}
        self.assertEqual(len(addresses), rtb.PAGES)

    def test_window_size(self):
        self.assertEqual(rtb.HMB_BYTES, 24 << 20)
        last = rtb.chunk_address(self.TOP, 767, 3) + rtb.MAX_CHUNK_BEATS * rtb.BEAT_BYTES - 1
        self.assertEqual(last, self.TOP + 0x17F_F07F)
        self.assertLess(last, 1 << rtb.AXI_ADDR_BITS)

    def test_base_register(self):
        registers = rtb.Registers()
        registers.write_hmb_base(0xFFFF_FFFF, 0xFF)
        self.assertEqual(registers.hmb_base(), self.TOP)
        registers.write_hmb_base(0x0200_0000, 0)
        self.assertEqual(registers.hmb_base(), self.BIT25)
        registers.write_hmb_base(0x0180_0000, 0)
        self.assertEqual(registers.hmb_base_lo, 0)


class IndexFieldsT2(unittest.TestCase):

    def test_group_numbers(self):
        seen = {}
        for die in range(rtb.DIES):
            for slot in range(rtb.SLOTS):
                index = rtb.page_index(die, slot, 3, 2)
                group = rtb.group_number(index)
                self.assertEqual(group, 3 * die + slot)
                self.assertEqual(rtb.hmb_page(index), 48 * die + 16 * slot + 14)
                self.assertEqual(rtb.index_of_hmb_page(rtb.hmb_page(index)), index)
                seen[group] = (die, slot)
        self.assertEqual(sorted(seen), list(range(rtb.GROUPS)))
        self.assertEqual(seen[47], (15, 2))

    def test_slot_3_is_an_index_error(self):
        for die in (0, 9, 15):
            index = rtb.page_index(die, 3, 1, 2)
            self.assertTrue(rtb.index_error(index))
            with self.assertRaises(ValueError):
                rtb.group_number(index)
            scheduler = rtb.Scheduler()
            self.assertEqual(scheduler.header(index, 5), rtb.INDEX_ERROR)
            self.assertEqual((scheduler.pages_held(), scheduler.dropped), (0, 0))

    def test_slot_3_header_and_its_beats(self):
        print("model: slot-3 header with 512 beats, then a good page", flush=True)
        scheduler = rtb.Scheduler()
        registers = rtb.Registers()
        ingress = rtb.Ingress(scheduler, registers)
        bad = rtb.page_index(9, 3, 0, 1)
        self.assertEqual(ingress.beat(1, rtb.input_header(bad, 7)), rtb.INDEX_ERROR)
        outcomes = {ingress.beat(0, beat) for beat in range(rtb.PAGE_BEATS)}
        self.assertEqual(outcomes, {"discard"})

        good = rtb.page_index(9, 1, 0, 1)
        self.assertEqual(ingress.beat(1, rtb.input_header(good, 7)), rtb.ACCEPT)
        data = [beat * 3 + 1 for beat in range(rtb.PAGE_BEATS)]
        for value in data:
            ingress.beat(0, value)
        self.assertEqual(ingress.pages, [(good, data)])
        self.assertEqual(registers.irq_status, 1 << rtb.EVENT_INDEX_ERROR)
        self.assertEqual((registers.count_errors, registers.count_dropped), (1, 0))
        self.assertEqual(registers.first_error(), 0x8006_0000 | bad)

    def test_header_ends_a_slot_3_discard(self):
        scheduler = rtb.Scheduler()
        registers = rtb.Registers()
        ingress = rtb.Ingress(scheduler, registers)
        ingress.beat(1, rtb.input_header(rtb.page_index(2, 3, 0, 0)))
        for beat in range(100):
            ingress.beat(0, beat)
        self.assertEqual(ingress.beat(1, rtb.input_header(rtb.page_index(2, 0, 0, 0))), rtb.ACCEPT)
        self.assertEqual(registers.irq_status, 1 << rtb.EVENT_INDEX_ERROR)

        # a slot-3 header inside an accepted page cuts that page short
        self.assertEqual(ingress.beat(1, rtb.input_header(rtb.page_index(2, 3, 0, 1))), rtb.INDEX_ERROR)
        self.assertEqual(ingress.cut, [rtb.page_index(2, 0, 0, 0)])
        self.assertEqual(registers.irq_status, (1 << rtb.EVENT_INDEX_ERROR) | (1 << rtb.EVENT_INPUT_ABORT))
        self.assertEqual(registers.count_errors, 3)

    def test_slot_3_release(self):
        scheduler = rtb.Scheduler()
        registers = rtb.Registers()
        ingress = rtb.Ingress(scheduler, registers)
        self.assertEqual(ingress.beat(1, rtb.release_header(4, 3)), rtb.INDEX_ERROR)
        self.assertFalse(any(group.released for group in scheduler.groups))
        self.assertEqual(registers.first_error(), 0x8006_0000 | 0x130)
        self.assertEqual(ingress.beat(0, 0), "framing")

    def test_release_names_its_own_group(self):
        # die 12 slot 1 and die 4 slot 1 differ only in index bit 9
        scheduler = rtb.Scheduler()
        registers = rtb.Registers()
        ingress = rtb.Ingress(scheduler, registers)
        twin = scheduler.group_of(rtb.page_index(4, 1, 0, 0))
        spill_group(scheduler, twin, 10, release=False)
        self.assertEqual(ingress.beat(1, rtb.release_header(12, 1)), "release")
        self.assertTrue(scheduler.groups[37].released)
        self.assertFalse(scheduler.groups[twin].released)
        self.assertIsNone(scheduler.next_fill())

    def test_first_error_keeps_ten_bits(self):
        # die 9 slot 1 plane 2 page 3 would read as die 1 in nine bits
        registers = rtb.Registers()
        registers.event(rtb.EVENT_WRITE_ERROR, 0x25B)
        self.assertEqual(registers.first_error(), 0x8001_025B)

        # page 15 of every group
        for group in range(rtb.GROUPS):
            registers.cycle(clear=(1 << rtb.EVENTS) - 1)
            self.assertEqual(registers.first_error(), 0)
            page = rtb.group_index(group, 15)
            registers.event(rtb.EVENT_WRITE_ERROR, page)
            with self.subTest(group=group):
                self.assertEqual(registers.first_error(), 0x8001_0000 | page)
        self.assertEqual(registers.count_errors, 1 + rtb.GROUPS)

    def test_lower_kind_wins(self):
        registers = rtb.Registers()
        registers.cycle([(rtb.EVENT_INDEX_ERROR, 0x3F0), (rtb.EVENT_DROP, 0x2A5)])
        self.assertEqual(registers.first_error(), 0x8000_02A5)
        self.assertEqual((registers.count_dropped, registers.count_errors), (1, 1))

    def test_group_select(self):
        registers = rtb.Registers()
        for group in range(rtb.GROUPS):
            self.assertFalse(registers.write_group_sel(group))
            self.assertEqual(registers.group_sel, group)
        for value in range(rtb.GROUPS, 64):
            with self.subTest(value=value):
                self.assertTrue(registers.write_group_sel(value))
                self.assertEqual(registers.group_sel, 47)
        self.assertFalse(registers.write_group_sel(0x3F, strobe=0xE))
        self.assertFalse(registers.write_group_sel(0x45))
        self.assertEqual(registers.group_sel, 5)


class Descriptors(unittest.TestCase):

    def test_three_to_a_row(self):
        fields = set()
        for index in range(1 << rtb.INDEX_BITS):
            if not rtb.index_error(index):
                fields.add((rtb.descriptor_row(index), rtb.index_fields(index)[1]))
        self.assertEqual(len(fields), rtb.PAGES)
        self.assertEqual({row for row, _ in fields}, set(range(rtb.DESCRIPTOR_ROWS)))
        self.assertLessEqual(rtb.SLOTS * rtb.DESCRIPTOR_BITS, rtb.ROW_BITS)

    def test_merge_keeps_neighbours(self):
        memory = rtb.DescriptorMemory()
        pages = [rtb.page_index(7, slot, 2, 1) for slot in range(rtb.SLOTS)]
        values = [rtb.pack_descriptor(rtb.STATE_SPILLED, [slot + 1, 132, 4, 0x80]) for slot in range(rtb.SLOTS)]
        for page, value in zip(pages, values):
            memory.store(page, value)
        memory.store(pages[1], rtb.pack_descriptor(rtb.STATE_ERROR, [9, 9, 9, 9]))
        self.assertEqual(memory.load(pages[0]), values[0])
        self.assertEqual(memory.load(pages[2]), values[2])
        self.assertEqual(rtb.unpack_descriptor(memory.load(pages[1])), (rtb.STATE_ERROR, [9, 9, 9, 9]))
        self.assertEqual(memory.rows[rtb.descriptor_row(pages[0])] >> 126, 0)

    def test_three_accesses_a_page(self):
        scheduler = rtb.Scheduler()
        group = 29
        for member, page in enumerate(scheduler.pages_of(group)):
            scheduler.header(page, 3)
            scheduler.spill_done(page, lengths=[member, 4, 132, 17])
        scheduler.release(group)
        order = fill_all(scheduler)
        self.assertEqual([item.lengths[0] for item in order], list(range(16)))
        memory = scheduler.descriptors
        self.assertEqual((memory.reads, memory.writes), (32, 16))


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
        groups = [scheduler.group_of(item.page) for item in order[::16]]
        self.assertEqual(groups, [2, 3, 1, 9])
        self.assertEqual([item.page for item in order[:16]], list(range(32, 48)))
        self.assertEqual(scheduler.pages_held(), 0)
        self.assertEqual(scheduler.delivered, 64)

    def test_all_48_groups(self):
        print("model: earliest deadline over 48 groups with wrap", flush=True)
        scheduler = rtb.Scheduler()
        deadlines = {}
        for group in range(rtb.GROUPS):
            deadlines[group] = (0xFFE0 + 3 * ((group * 29 % rtb.GROUPS) // 2)) & 0xFFFF
            spill_group(scheduler, group, deadlines[group])
        self.assertEqual(scheduler.pages_held(), rtb.PAGES)
        order = [scheduler.group_of(item.page) for item in fill_all(scheduler)[::16]]
        expected = sorted(range(rtb.GROUPS), key=lambda group: ((deadlines[group] - 0xFFE0) & 0xFFFF, group))
        self.assertEqual(order, expected)
        self.assertEqual(scheduler.delivered, rtb.PAGES)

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
        self.assertEqual(scheduler.next_fill().page, 0x060)
        self.assertEqual(scheduler.group_status(0)["present"], 0xFFFF)
        self.assertFalse(scheduler.group_status(0)["released"])

    def test_release_before_complete(self):
        scheduler = rtb.Scheduler()
        scheduler.release(4)
        pages = scheduler.pages_of(4)
        for page in pages[:15]:
            scheduler.header(page, 10)
            scheduler.spill_done(page)
        self.assertIsNone(scheduler.next_fill())
        scheduler.header(pages[15], 10)
        scheduler.spill_done(pages[15])
        self.assertEqual(scheduler.next_fill().page, 0x050)

    def test_chosen_group_finishes_first(self):
        scheduler = rtb.Scheduler()
        spill_group(scheduler, 6, 500)
        first = scheduler.next_fill()
        scheduler.pushed(first.page)
        scheduler.read_out(first.page)
        spill_group(scheduler, 7, 100)
        order = [first] + fill_all(scheduler)
        self.assertEqual([scheduler.group_of(item.page) for item in order[:17]], [6] * 16 + [7])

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
        pages = scheduler.pages_of(3)
        for page in pages:
            scheduler.header(page, 60)
        scheduler.abort(pages[2])
        self.assertEqual(scheduler.header(pages[2], 61), rtb.WAIT)
        for page in pages:
            scheduler.spill_done(page)
        self.assertEqual(scheduler.group_status(3)["present"], 0xFFFF & ~(1 << 2))
        self.assertIsNone(scheduler.next_fill())
        self.assertEqual(scheduler.spilled, 16)
        self.assertEqual(scheduler.header(pages[2], 61), rtb.ACCEPT)
        scheduler.spill_done(pages[2])
        self.assertEqual(len(fill_all(scheduler)), 16)

    def test_aborted_only_page_clears_deadline(self):
        scheduler = rtb.Scheduler()
        scheduler.header(0x064, 11)
        scheduler.abort(0x064)
        scheduler.spill_done(0x064)
        self.assertFalse(scheduler.group_status(5)["deadline_valid"])
        scheduler.header(0x065, 12)
        self.assertEqual(scheduler.group_status(5)["deadline"], 12)


class Sequencer:
    """Foggy and fine passes of the write-path sequencer, wordline by wordline."""

    def __init__(self, scheduler):
        self.scheduler = scheduler
        self.slots = scheduler.slots
        self.released = set()
        self.drops = []
        self.most_groups = 0

    def foggy(self, die, wordline, deadline):
        for member in range(rtb.PAGES_PER_GROUP):
            page = rtb.page_index(die, wordline % self.slots, member >> 2, member & 3)
            outcome = self.scheduler.header(page, deadline)
            if outcome == rtb.ACCEPT:
                self.scheduler.spill_done(page)
            else:
                self.drops.append((die, wordline, outcome))
        self.note_groups(die)

        # wordline n may be filled once foggy n+2 has been sent
        if wordline >= 2:
            self.release(die, wordline - 2)

    def release(self, die, wordline):
        if (die, wordline) not in self.released:
            self.released.add((die, wordline))
            self.scheduler.release(self.slots * die + wordline % self.slots)

    def fine(self):
        """Fill and read out the next group, and return its number."""
        group = None
        for _ in range(rtb.PAGES_PER_GROUP):
            item = self.scheduler.next_fill()
            if item is None:
                return None
            group = self.scheduler.group_of(item.page)
            self.scheduler.pushed(item.page)
            self.scheduler.read_out(item.page)
        return group

    def note_groups(self, die):
        held = sum(self.scheduler.group_held(self.slots * die + slot) for slot in range(self.slots))
        self.most_groups = max(self.most_groups, held)


def program_order(wordlines):
    """Return one die's passes: foggy 0, foggy 1, foggy 2, fine 0, foggy 3, fine 1, ..."""
    steps = [("foggy", 0), ("foggy", 1)]
    for wordline in range(2, wordlines):
        steps += [("foggy", wordline), ("fine", wordline - 2)]
    return steps + [("fine", wordlines - 2), ("fine", wordlines - 1)]


class SlotRule(unittest.TestCase):

    WORDLINES = 7

    def run_one_die(self, scheduler):
        sequencer = Sequencer(scheduler)
        filled = []
        for kind, wordline in program_order(self.WORDLINES):
            if kind == "foggy":
                sequencer.foggy(5, wordline, 0x100 * wordline)
                continue
            sequencer.release(5, wordline)
            filled.append(sequencer.fine())
            if sequencer.drops:
                break
        return sequencer, filled

    def test_one_die_three_slots(self):
        print("model: one die through seven wordlines, three slots", flush=True)
        scheduler = rtb.Scheduler()
        sequencer, filled = self.run_one_die(scheduler)
        self.assertEqual(sequencer.drops, [])
        self.assertEqual(sequencer.most_groups, 3)
        self.assertEqual(filled, [15 + wordline % 3 for wordline in range(self.WORDLINES)])
        self.assertEqual(scheduler.delivered, 16 * self.WORDLINES)
        self.assertEqual(scheduler.pages_held(), 0)

    def test_one_die_two_slots_drops_foggy_2(self):
        print("model: the same order with two slots a die", flush=True)
        sequencer, _ = self.run_one_die(rtb.Scheduler(slots=2))
        self.assertEqual(sequencer.drops[0], (5, 2, rtb.DROP))
        self.assertEqual(len(sequencer.drops), rtb.PAGES_PER_GROUP)

    def test_sixteen_dies_interleaved(self):
        print("model: 16 dies interleaved through seven wordlines", flush=True)
        scheduler = rtb.Scheduler()
        sequencer = Sequencer(scheduler)

        # deadlines wrap modulo 2^16 and do not follow the group numbers
        def deadline(die, wordline):
            return (0xFF00 + 64 * wordline + 4 * (die * 7 % rtb.DIES)) & 0xFFFF

        for kind, wordline in program_order(self.WORDLINES):
            if kind == "foggy":
                for die in range(rtb.DIES):
                    sequencer.foggy(die, wordline, deadline(die, wordline))
                if wordline == 2:
                    self.assertEqual(scheduler.pages_held(), rtb.PAGES)
                continue
            for die in range(rtb.DIES):
                sequencer.release(die, wordline)
            groups = [sequencer.fine() for _ in range(rtb.DIES)]
            dies = sorted(range(rtb.DIES), key=lambda die: (deadline(die, wordline) - 0xFF00) & 0xFFFF)
            with self.subTest(wordline=wordline):
                self.assertEqual(groups, [3 * die + wordline % 3 for die in dies])

        self.assertEqual(sequencer.drops, [])
        self.assertEqual(sequencer.most_groups, 3)
        self.assertEqual(scheduler.delivered, rtb.DIES * 16 * self.WORDLINES)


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


def started(base=0x13_CE00_0000, **options):
    control = rtb.RunControl(**options)
    assert not control.write_config(hmb_base=base)
    control.command(start=True)
    return control


def spill_through(control, group, deadline, release=True):
    for page in control.scheduler.pages_of(group):
        control.send_header(page, deadline)
        control.page_written(page)
    if release:
        control.send_release(group)


def partly_filled(release=True):
    """Group 12 filling, with pages 0 to 5 pushed and 0 to 4 read, and group 30 behind it."""
    control = started()
    spill_through(control, 12, 0x010)
    spill_through(control, 30, 0x020, release=release)
    items = [control.next_fill() for _ in range(7)]
    for item in items[:6]:
        control.page_pushed(item.page)
    for item in items[:5]:
        control.page_read(item.page)
    return control, items


def drain(control):
    """Fill and read every page that the block fills, then let both paths rest."""
    order = []
    while True:
        item = control.next_fill()
        if item is None:
            break
        control.page_pushed(item.page)
        control.page_read(item.page)
        order.append(item.page)
    control.paths_idle()
    return order


def run_bits(control):
    return control.status() & 0x7


class RunControlRules(unittest.TestCase):

    def pages(self, group, first=0):
        return [rtb.group_index(group, member) for member in range(first, rtb.PAGES_PER_GROUP)]

    def test_fill_enable_by_state(self):
        control = rtb.RunControl()
        control.send_header(0x000, 1)
        self.assertEqual(control.taken, [])
        seen = {}
        for step in ("idle", "start", "stop", "rest"):
            if step == "start":
                control.command(start=True)
            elif step == "stop":
                control.command(stop=True)
            elif step == "rest":
                control.page_written(0x000)
                control.paths_idle()
            seen[control.state] = (control.fill_enabled(), control.takes_header())
        self.assertEqual(seen, {
            rtb.IDLE: (False, False),
            rtb.RUNNING: (True, True),
            rtb.STOPPING: (True, False),
            rtb.STOPPED: (True, False),
        })

    def test_drain_to_idle_without_start(self):
        print("model: STOP drains released groups to IDLE", flush=True)
        control = started()
        spill_through(control, 3, 0x200)
        spill_through(control, 9, 0x100)
        first = control.next_fill()
        control.page_pushed(first.page)
        control.page_read(first.page)

        control.command(stop=True)
        self.assertEqual(run_bits(control), rtb.STATUS_RUNNING)
        order = drain(control)
        self.assertEqual([first.page] + order, self.pages(9) + self.pages(3))
        self.assertEqual(control.status(), rtb.STATUS_IDLE)
        self.assertEqual(control.scheduler.delivered, 32)

    def test_stop_in_middle_of_fill(self):
        control, items = partly_filled()

        # page 5 is part way out at wp_out and page 6 is being filled
        control.command(stop=True)
        control.page_read(items[5].page)
        control.page_pushed(items[6].page)
        control.page_read(items[6].page)
        order = drain(control)
        self.assertEqual(order, self.pages(12, 7) + self.pages(30))
        self.assertEqual(control.status(), rtb.STATUS_IDLE)

    def test_unreleased_group_keeps_stopped(self):
        control = started()
        spill_through(control, 20, 0x300, release=False)
        control.command(stop=True)
        for _ in range(3):
            self.assertEqual(drain(control), [])
            self.assertEqual(control.status(), rtb.STATUS_STOPPED | (16 << 16))
        status = control.scheduler.group_status(20)
        self.assertEqual((status["present"], status["released"]), (0xFFFF, False))
        self.assertTrue(control.write_config(spill_beats=144))

    def test_release_while_stopped(self):
        print("model: STOPPED part way through a drain, then IDLE", flush=True)
        control = started()
        spill_through(control, 3, 0x050)
        spill_through(control, 9, 0x040, release=False)
        control.command(stop=True)
        statuses = [control.status()]

        self.assertEqual(drain(control), self.pages(3))
        statuses.append(control.status())

        # the release arrives while STOPPED, and the fill goes on without START
        control.send_release(9)
        self.assertEqual(drain(control), self.pages(9))
        statuses.append(control.status())
        self.assertEqual(statuses, [
            rtb.STATUS_RUNNING | (32 << 16),
            rtb.STATUS_STOPPED | (16 << 16),
            rtb.STATUS_IDLE,
        ])

    def test_release_while_stopping(self):
        control = started()
        spill_through(control, 40, 0x070, release=False)
        control.command(stop=True)
        control.send_release(40)
        self.assertEqual(drain(control), self.pages(40))
        self.assertEqual(control.status(), rtb.STATUS_IDLE)

    def test_header_after_stop_holds_release(self):
        control = started()
        spill_through(control, 7, 0x080, release=False)
        control.command(stop=True)
        drain(control)

        # page 0x0A0 waits at the head of the input FIFO, and the release of group 7 behind it
        control.send_header(0x0A0, 0x090)
        control.send_release(7)
        self.assertFalse(control.scheduler.group_status(7)["released"])
        self.assertEqual(drain(control), [])
        self.assertEqual(control.status(), rtb.STATUS_STOPPED | (16 << 16))
        self.assertEqual(len(control.waiting), 2)

        control.command(start=True)
        self.assertEqual(control.waiting, [])
        self.assertEqual(control.taken[-2:], [(rtb.KIND_PAGE, 0x0A0, rtb.ACCEPT), (rtb.KIND_RELEASE, 7, "release")])
        control.page_written(0x0A0)
        self.assertEqual(drain(control), self.pages(7))

    def test_start_during_drain(self):
        print("model: START during a drain", flush=True)
        control = started()
        spill_through(control, 4, 0x100)
        spill_through(control, 5, 0x110, release=False)
        first = control.next_fill()
        control.page_pushed(first.page)
        control.command(stop=True)

        # START is ignored while STATUS shows RUNNING
        control.command(start=True)
        self.assertEqual(control.state, rtb.STOPPING)
        self.assertEqual(run_bits(control), rtb.STATUS_RUNNING)
        self.assertFalse(control.takes_header())
        control.page_read(first.page)
        order = [first.page] + drain(control)
        self.assertEqual(control.state, rtb.STOPPED)

        # START from STOPPED in the middle of a group keeps the active copy
        control.send_release(5)
        item = control.next_fill()
        control.page_pushed(item.page)
        control.apb_reset()
        control.command(start=True)
        self.assertEqual(control.state, rtb.RUNNING)
        self.assertEqual(control.active_base, 0x13_CE00_0000)
        control.send_header(rtb.group_index(6, 0), 0x120)
        self.assertEqual(control.taken[-1], (rtb.KIND_PAGE, rtb.group_index(6, 0), rtb.ACCEPT))
        control.page_written(rtb.group_index(6, 0))
        control.page_read(item.page)
        order += [item.page] + drain(control)
        self.assertEqual(order, self.pages(4) + self.pages(5))
        self.assertEqual(control.scheduler.delivered, 32)

    def test_configuration_refused_until_idle(self):
        control = started(base=0x02_0000_0000)
        spill_through(control, 1, 0x010, release=False)
        refused = [control.write_config(hmb_base=0x04_0000_0000)]
        control.command(stop=True)
        refused.append(control.write_config(hmb_base=0x04_0000_0000))
        control.paths_idle()
        refused.append(control.write_config(hmb_base=0x04_0000_0000))
        control.send_release(1)
        drain(control)
        refused.append(control.write_config(hmb_base=0x04_0000_0000))
        self.assertEqual(refused, [True, True, True, False])

        control.command(start=True)
        self.assertEqual(control.active_base, 0x04_0000_0000)

    def test_nfi_reset_during_drain(self):
        print("model: nfi reset during a drain", flush=True)
        control, items = partly_filled(release=False)
        control.command(stop=True)

        # The release of group 30 is still in the input FIFO and is flushed.
        control.nfi_reset()
        control.paths_idle()
        self.assertEqual(control.state, rtb.STOPPED)
        self.assertEqual(drain(control), self.pages(12, 5))
        self.assertEqual(control.status(), rtb.STATUS_STOPPED | (16 << 16))

        control.send_release(30)
        self.assertEqual(drain(control), self.pages(30))
        self.assertEqual(control.status(), rtb.STATUS_IDLE)
        self.assertEqual(control.scheduler.delivered, 32)

    def test_core_reset_during_drain(self):
        control = started()
        spill_through(control, 12, 0x010)
        spill_through(control, 13, 0x020)
        for _ in range(5):
            item = control.next_fill()
            control.page_pushed(item.page)
            control.page_read(item.page)
        control.command(stop=True)
        control.core_reset()

        self.assertEqual(control.status(), rtb.STATUS_IDLE)
        self.assertFalse(control.fill_enabled() or control.takes_header())
        self.assertEqual(control.active_base, 0)
        self.assertEqual(control.hmb_base, 0x13_CE00_0000)
        self.assertFalse(control.write_config(spill_beats=160))
        control.command(start=True)
        self.assertEqual((control.active_base, control.active_spill_beats), (0x13_CE00_0000, 160))

    def test_release_twice(self):
        control = started()
        spill_through(control, 12, 0x010)
        first = control.next_fill()
        control.send_release(12)
        control.page_pushed(first.page)
        control.page_read(first.page)
        drain(control)
        self.assertEqual(control.scheduler.delivered, 16)

        # the next wordline in the slot still needs its own release
        spill_through(control, 12, 0x040, release=False)
        self.assertEqual(drain(control), [])

        # a release that reaches the group after it was freed is kept for the next wordline
        control.send_release(12)
        self.assertEqual(drain(control), self.pages(12))
        control.send_release(12)
        spill_through(control, 12, 0x070, release=False)
        self.assertEqual(drain(control), self.pages(12))

    def test_releases_again_after_nfi_reset(self):
        control = started()
        spill_through(control, 12, 0x010)
        spill_through(control, 14, 0x020, release=False)
        for _ in range(3):
            item = control.next_fill()
            control.page_pushed(item.page)
            control.page_read(item.page)

        # the release of group 14 was flushed, and both are sent again first
        control.nfi_reset()
        control.send_release(12)
        control.send_release(14)
        control.command(stop=True)
        self.assertEqual(drain(control), self.pages(12, 3) + self.pages(14))
        self.assertEqual(control.status(), rtb.STATUS_IDLE)
        self.assertEqual(control.scheduler.delivered, 32)

        # neither release carries over to the next wordline of the slot
        control.command(start=True)
        spill_through(control, 12, 0x040, release=False)
        self.assertEqual(drain(control), [])

    def test_stop_ignored_unless_running(self):
        control = rtb.RunControl()
        control.command(stop=True)
        self.assertEqual(control.state, rtb.IDLE)
        control.command(start=True)
        spill_through(control, 2, 0x010, release=False)
        control.command(stop=True)
        control.command(stop=True)
        self.assertEqual(control.state, rtb.STOPPING)
        control.paths_idle()
        control.command(stop=True)
        self.assertEqual(control.state, rtb.STOPPED)

        # START and STOP in one write act on the state before it
        control.command(start=True, stop=True)
        self.assertEqual(control.state, rtb.RUNNING)
        control.command(start=True, stop=True)
        self.assertEqual(control.state, rtb.STOPPING)

    def test_release_1_0_waits_for_start(self):
        control = started(fill_after_stop=False)
        spill_through(control, 3, 0x200)
        spill_through(control, 9, 0x100)
        first = control.next_fill()
        control.command(stop=True)
        control.page_pushed(first.page)
        control.page_read(first.page)
        self.assertEqual(drain(control), [])
        self.assertEqual(control.status(), rtb.STATUS_STOPPED | (32 << 16))

        control.command(start=True)
        self.assertEqual(drain(control), self.pages(9, 1) + self.pages(3))
        control.command(stop=True)
        control.paths_idle()
        self.assertEqual(control.status(), rtb.STATUS_IDLE)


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
