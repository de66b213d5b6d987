#!/usr/bin/env python3
# Stream format vectors

import argparse
import os

import rtb_model as rtb

# Every random value comes from splitmix64 with a fixed seed per page, so the
# vectors do not depend on the Python version. Pages 2 and 6 are shaped at
# four lanes (the planned count): each lane's words are drawn against that
# lane's own dictionary, 30% zero, 20% full match, 20% partial match and 30%
# literal. At other lane counts the same words give a different mix.
SEED_LITERAL = 101
SEED_MIX = 102
SEED_SHARED_UPPER = 104
SEED_EVICTION = 105
SEED_MIX_OTHER = 106
MIX_LANES = 4
MIX_SHARES = (30, 20, 20, 30)
REPEATED_WORD = 0x0123_4567_89AB_CDEF
RAMP_BASE = 0x0F00_0000_0000_0000
RAMP_STEP = 0x30
EVICTION_POOL = 48
EVICTION_WINDOW = 24
EVICTION_SHIFT = 12


class SplitMix:

    def __init__(self, seed):
        self.state = seed & rtb.WORD_MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & rtb.WORD_MASK
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & rtb.WORD_MASK
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & rtb.WORD_MASK
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit


def distinct_uppers(generator, count):
    words = []
    uppers = set()
    while len(words) < count:
        word = generator.next()
        if word >> 16 and word >> 16 not in uppers:
            uppers.add(word >> 16)
            words.append(word)
    return words


def literal_page(generator):
    # Distinct upper 48 bits within a chunk keep every word a literal at any lane count.
    words = []
    for _ in range(rtb.CHUNKS_PER_PAGE):
        words.extend(distinct_uppers(generator, rtb.CHUNK_WORDS))
    return words


def fresh_literal(generator, dictionary):
    while True:
        word = generator.next()
        if word and dictionary.partial_match(word) is None:
            return word


def mix_word(generator, dictionary):
    draw = generator.below(100)
    valid = [index for index in range(rtb.DICT_ENTRIES) if dictionary.valid[index]]
    zero, full, partial, _ = MIX_SHARES

    if draw < zero:
        return 0

    # fall back to a literal while the lane dictionary is empty
    if draw < zero + full and valid:
        return dictionary.entries[valid[generator.below(len(valid))]]

    if draw < zero + full + partial and valid:
        entry = dictionary.entries[valid[generator.below(len(valid))]]
        while True:
            word = (entry & ~0xFFFF & rtb.WORD_MASK) | generator.below(0x10000)
            if word and dictionary.full_match(word) is None:
                return word

    return fresh_literal(generator, dictionary)


def mix_page(generator):
    words = []
    for _ in range(rtb.CHUNKS_PER_PAGE):
        dictionaries = [rtb.Dictionary() for _ in range(MIX_LANES)]
        for index in range(rtb.CHUNK_WORDS):
            dictionary = dictionaries[index % MIX_LANES]
            word = mix_word(generator, dictionary)
            rtb.encode_word(dictionary, word)
            words.append(word)
    return words


def shared_upper_page(generator):
    upper = distinct_uppers(generator, 1)[0] & ~0xFFFF
    return [upper | generator.below(0x10000) for _ in range(rtb.PAGE_WORDS)]


def eviction_page(generator):
    # A window of 24 words sliding over a pool of 48 holds more than a lane
    # dictionary, so entries are evicted and later sent again.
    pool = distinct_uppers(generator, EVICTION_POOL)
    words = []
    for index in range(rtb.PAGE_WORDS):
        slot = index // EVICTION_SHIFT + generator.below(EVICTION_WINDOW)
        words.append(pool[slot % EVICTION_POOL])
    return words


def ramp_page():
    # The low 16 bits wrap at word 1366, inside chunk 2.
    return [(RAMP_BASE + RAMP_STEP * index) & rtb.WORD_MASK for index in range(rtb.PAGE_WORDS)]


def make_pages():
    return [
        [0] * rtb.PAGE_WORDS,
        literal_page(SplitMix(SEED_LITERAL)),
        mix_page(SplitMix(SEED_MIX)),
        [REPEATED_WORD] * rtb.PAGE_WORDS,
        shared_upper_page(SplitMix(SEED_SHARED_UPPER)),
        eviction_page(SplitMix(SEED_EVICTION)),
        mix_page(SplitMix(SEED_MIX_OTHER)),
        ramp_page(),
    ]


def resends_evicted(words, lanes):
    """True when every chunk has a literal for a word its lane had pushed before."""
    for chunk in range(rtb.CHUNKS_PER_PAGE):
        chunk_words = rtb.chunk_of_page(words, chunk)
        dictionaries = [rtb.Dictionary() for _ in range(lanes)]
        seen = [set() for _ in range(lanes)]
        found = False
        for index, word in enumerate(chunk_words):
            lane = index % lanes
            tag, _ = rtb.encode_word(dictionaries[lane], word)
            if tag == rtb.TAG_LITERAL and word in seen[lane]:
                found = True
            seen[lane].add(word)
        if not found:
            return False
    return True


def make_files():
    pages = make_pages()
    files = {"pages.memh": [f"{word:016x}" for page in pages for word in page]}

    for lanes in range(rtb.MIN_LANES, rtb.MAX_LANES + 1):
        lengths = []
        beats = []
        for page in pages:
            for chunk in rtb.compress_page(page, lanes):
                lengths.append(f"{chunk.length:02x}")
                padded = chunk.beats + [0] * (rtb.MAX_CHUNK_BEATS - chunk.length)
                beats.extend(f"{beat:064x}" for beat in padded)
        files[f"lanes{lanes}_lengths.memh"] = lengths
        files[f"lanes{lanes}_chunks.memh"] = beats

    return files


def default_folder():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    return os.path.join(root, "tests", "cases", "format")


def main():
    parser = argparse.ArgumentParser(description="Write the stream format vectors.")
    parser.add_argument("--output", default=default_folder(), help="folder for the .memh files")
    arguments = parser.parse_args()

    # build every file before writing any
    print("gen_cases: compressing 8 pages at 2 to 5 lanes", flush=True)
    files = make_files()
    os.makedirs(arguments.output, exist_ok=True)

    # write and summarize
    for name, lines in files.items():
        path = os.path.join(arguments.output, name)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"gen_cases: wrote {path} ({len(lines)} lines)")
        if name.endswith("_lengths.memh"):
            lengths = [int(line, 16) for line in lines]
            per_page = [sum(lengths[4 * page:4 * page + 4]) for page in range(8)]
            print(f"gen_cases:   beats per page {per_page}")


if __name__ == "__main__":
    main()
