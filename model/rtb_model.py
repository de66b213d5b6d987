# Ponderosa-RTB reference model

from dataclasses import dataclass, field

# Words, beats and pages
WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1
BEAT_BITS = 256
BEAT_MASK = (1 << BEAT_BITS) - 1
WORDS_PER_BEAT = 4
CHUNK_WORDS = 512
CHUNK_BEATS = 128
CHUNKS_PER_PAGE = 4
PAGE_WORDS = 2048
PAGE_BEATS = 512
PAGES = 512
GROUPS = 32
PAGES_PER_GROUP = 16

# Compression
MIN_LANES = 2
MAX_LANES = 5
DICT_ENTRIES = 16
MAX_CHUNK_BEATS = 132
TAG_ZERO = 0
TAG_FULL = 1
TAG_PARTIAL = 2
TAG_LITERAL = 3
PAYLOAD_BITS = {TAG_ZERO: 0, TAG_FULL: 4, TAG_PARTIAL: 20, TAG_LITERAL: 64}

# Host memory buffer
BEAT_BYTES = 32
BURST_BEATS = 16
BURST_BYTES = BURST_BEATS * BEAT_BYTES
CHUNK_SLOT_BYTES = 8192
PAGE_SLOT_BYTES = 32768
HMB_BYTES = 1 << 24
AXI_ADDR_BITS = 40

# Header fields
KIND_PAGE = 0
KIND_RELEASE = 1
DEADLINE_MASK = 0xFFFF


def check_lanes(lanes):
    if not MIN_LANES <= lanes <= MAX_LANES:
        raise ValueError(f"LANES must be {MIN_LANES} to {MAX_LANES}, not {lanes}")


def group_sizes(lanes):
    check_lanes(lanes)
    sizes = []
    first = 0
    while first < CHUNK_WORDS:
        sizes.append(min(lanes, CHUNK_WORDS - first))
        first += lanes
    return sizes


# Lane dictionary

class Dictionary:

    def __init__(self):
        self.entries = [0] * DICT_ENTRIES
        self.valid = [False] * DICT_ENTRIES
        self.known = [False] * DICT_ENTRIES
        self.pointer = 0

    def push(self, word, known=True):
        self.entries[self.pointer] = word
        self.valid[self.pointer] = True
        self.known[self.pointer] = known
        self.pointer = (self.pointer + 1) % DICT_ENTRIES

    def full_match(self, word):
        for index in range(DICT_ENTRIES):
            if self.valid[index] and self.entries[index] == word:
                return index
        return None

    def partial_match(self, word):
        for index in range(DICT_ENTRIES):
            if self.valid[index] and self.entries[index] >> 16 == word >> 16:
                return index
        return None


def encode_word(dictionary, word):
    """Return (tag, payload) for one word and update the dictionary."""
    if word == 0:
        return TAG_ZERO, 0

    index = dictionary.full_match(word)
    if index is not None:
        return TAG_FULL, index

    index = dictionary.partial_match(word)
    if index is not None:
        dictionary.push(word)
        return TAG_PARTIAL, ((word & 0xFFFF) << 4) | index

    dictionary.push(word)
    return TAG_LITERAL, word


# Chunk compression

@dataclass
class Chunk:
    beats: list
    length: int
    bits: int
    tags: list


def compress_chunk(words, lanes):
    if len(words) != CHUNK_WORDS:
        raise ValueError(f"a chunk has {CHUNK_WORDS} words, not {len(words)}")
    dictionaries = [Dictionary() for _ in range(lanes)]
    stream = 0
    position = 0
    tags = []

    for group, size in enumerate(group_sizes(lanes)):
        first = group * lanes
        codes = []
        for lane in range(size):
            word = words[first + lane] & WORD_MASK
            codes.append(encode_word(dictionaries[lane], word))

        # tag field, lane 0 lowest
        for lane, (tag, _) in enumerate(codes):
            stream |= tag << (position + 2 * lane)
            tags.append(tag)
        position += 2 * size

        # payloads in lane order
        for tag, payload in codes:
            stream |= payload << position
            position += PAYLOAD_BITS[tag]

    length = -(-position // BEAT_BITS)
    beats = [(stream >> (BEAT_BITS * beat)) & BEAT_MASK for beat in range(length)]
    return Chunk(beats=beats, length=length, bits=position, tags=tags)


# Chunk decompression

@dataclass
class Decoded:
    words: list
    format_error: bool = False
    error_word: int = CHUNK_WORDS
    consumed: int = 0
    undefined: set = field(default_factory=set)


def decompress_chunk(beats, length, lanes):
    """Decode exactly `length` beats. Words from a failing group on are zero.

    A code that names an entry not written earlier in the chunk cannot come
    from the packer. Its word is listed in `undefined`, because the hardware
    returns whatever the entry holds.
    """
    check_lanes(lanes)
    result = Decoded(words=[0] * CHUNK_WORDS, consumed=length)
    if length == 0 or length > MAX_CHUNK_BEATS:
        result.format_error = True
        result.error_word = 0
        return result

    stream = 0
    for beat in range(length):
        stream |= (beats[beat] & BEAT_MASK) << (BEAT_BITS * beat)
    limit = length * BEAT_BITS
    dictionaries = [Dictionary() for _ in range(lanes)]
    position = 0

    for group, size in enumerate(group_sizes(lanes)):
        first = group * lanes

        # check the group fits the stored length
        if position + 2 * size > limit:
            result.format_error = True
            result.error_word = first
            return result
        tags = [(stream >> (position + 2 * lane)) & 3 for lane in range(size)]
        group_bits = 2 * size + sum(PAYLOAD_BITS[tag] for tag in tags)
        if position + group_bits > limit:
            result.format_error = True
            result.error_word = first
            return result
        position += 2 * size

        # rebuild each lane's word
        for lane, tag in enumerate(tags):
            payload = (stream >> position) & ((1 << PAYLOAD_BITS[tag]) - 1)
            position += PAYLOAD_BITS[tag]
            dictionary = dictionaries[lane]
            word_index = first + lane
            if tag == TAG_ZERO:
                word = 0
            elif tag == TAG_FULL:
                word = dictionary.entries[payload]
                if not (dictionary.valid[payload] and dictionary.known[payload]):
                    result.undefined.add(word_index)
            elif tag == TAG_PARTIAL:
                index = payload & 0xF
                word = (dictionary.entries[index] & ~0xFFFF & WORD_MASK) | (payload >> 4)
                known = dictionary.valid[index] and dictionary.known[index]
                if not known:
                    result.undefined.add(word_index)
                dictionary.push(word, known)
            else:
                word = payload
                dictionary.push(word)
            result.words[word_index] = word

    return result


# Page framing

def page_to_beats(words):
    if len(words) != PAGE_WORDS:
        raise ValueError(f"a page has {PAGE_WORDS} words, not {len(words)}")
    beats = []
    for beat in range(PAGE_BEATS):
        data = 0
        for slot in range(WORDS_PER_BEAT):
            data |= (words[WORDS_PER_BEAT * beat + slot] & WORD_MASK) << (WORD_BITS * slot)
        beats.append(data)
    return beats


def beats_to_words(beats):
    words = []
    for data in beats:
        for slot in range(WORDS_PER_BEAT):
            words.append((data >> (WORD_BITS * slot)) & WORD_MASK)
    return words


def chunk_of_page(words, chunk):
    return words[CHUNK_WORDS * chunk:CHUNK_WORDS * (chunk + 1)]


def input_header(page, deadline=0, kind=KIND_PAGE):
    return (page & 0x1FF) | ((kind & 3) << 12) | ((deadline & DEADLINE_MASK) << 16)


def release_header(group):
    return input_header(group << 4, 0, KIND_RELEASE)


def parse_input_header(data):
    return {
        "page": data & 0x1FF,
        "group": (data >> 4) & 0x1F,
        "kind": (data >> 12) & 3,
        "deadline": (data >> 16) & DEADLINE_MASK,
    }


def output_header(page, deadline, write_error=False):
    return (page & 0x1FF) | (int(write_error) << 12) | ((deadline & DEADLINE_MASK) << 16)


def compress_page(words, lanes):
    return [compress_chunk(chunk_of_page(words, chunk), lanes) for chunk in range(CHUNKS_PER_PAGE)]


def decompress_page(chunks, lanes):
    """Decode four (beats, length, read_error) chunks into words and the page error."""
    words = []
    error = False
    for beats, length, read_error in chunks:
        decoded = decompress_chunk(beats, length, lanes)
        words.extend(decoded.words)
        error = error or read_error or decoded.format_error
    return words, error


def output_page(page, deadline, words=None, write_error=False, error=False):
    """Return the (sop, data, error) beats that wp_out shows for one page."""
    if write_error:
        words = [0] * PAGE_WORDS
    beats = [(1, output_header(page, deadline, write_error), 0)]
    data = page_to_beats(words)
    for index, value in enumerate(data):
        last = index == PAGE_BEATS - 1
        beats.append((0, value, int(error and last and not write_error)))
    return beats


# Host memory layout

def check_base(base):
    if base % HMB_BYTES or base >> AXI_ADDR_BITS:
        raise ValueError(f"HMB base {base:#x} is not a 16 MB aligned 40-bit address")


def chunk_address(base, page, chunk):
    check_base(base)
    return base + page * PAGE_SLOT_BYTES + chunk * CHUNK_SLOT_BYTES


def chunk_bursts(base, page, chunk, beats):
    """Return (address, beats) for each burst of a chunk, in issue order."""
    start = chunk_address(base, page, chunk)
    bursts = []
    for first in range(0, beats, BURST_BEATS):
        bursts.append((start + first * BEAT_BYTES, min(BURST_BEATS, beats - first)))
    return bursts


# Deadline order

def deadline_before(first, second):
    return ((first - second) & DEADLINE_MASK) >= 0x8000


def earliest_group(deadlines):
    """Pick from {group: deadline}, scanning up from the lowest group.

    The order is only defined while every two deadlines differ by less than
    2^15 modulo 2^16.
    """
    best = None
    for group in sorted(deadlines):
        if best is None or deadline_before(deadlines[group], deadlines[best]):
            best = group
    return best


# Scheduler

FREE = "free"
SPILLING = "spilling"
SPILLED = "spilled"
FILLING = "filling"

ACCEPT = "accept"
DROP = "drop"
WAIT = "wait"


@dataclass
class FillPage:
    page: int
    deadline: int
    write_error: bool


class Group:

    def __init__(self):
        self.deadline = 0
        self.deadline_valid = False
        self.released = False
        self.chosen = False
        self.next_index = 0
        self.pushed = 0
        self.read = 0


class Scheduler:

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.state = [FREE] * PAGES
        self.write_error = [False] * PAGES
        self.aborted = [False] * PAGES
        self.groups = [Group() for _ in range(GROUPS)]
        self.chosen = []
        self.spilled = 0
        self.delivered = 0
        self.dropped = 0
        self.write_errors = 0

    def pages_of(self, group):
        return range(group * PAGES_PER_GROUP, (group + 1) * PAGES_PER_GROUP)

    def present(self, page):
        return self.state[page] in (SPILLED, FILLING)

    def complete(self, group):
        return all(self.present(page) for page in self.pages_of(group))

    def ready(self, group):
        record = self.groups[group]
        return record.released and not record.chosen and self.complete(group)

    def transitional(self, page):
        record = self.groups[page >> 4]
        draining = record.chosen and record.pushed == PAGES_PER_GROUP
        return self.aborted[page] or draining

    def pages_held(self):
        return sum(state != FREE for state in self.state)

    def group_status(self, group):
        record = self.groups[group]
        present = 0
        for bit, page in enumerate(self.pages_of(group)):
            present |= int(self.present(page)) << bit
        return {
            "present": present,
            "released": record.released,
            "filling": record.chosen,
            "deadline_valid": record.deadline_valid,
            "deadline": record.deadline,
        }

    # Spill side

    def header(self, page, deadline):
        if self.transitional(page):
            return WAIT
        if self.state[page] != FREE:
            self.dropped += 1
            return DROP

        record = self.groups[page >> 4]
        if not record.deadline_valid:
            record.deadline = deadline & DEADLINE_MASK
            record.deadline_valid = True
        self.state[page] = SPILLING
        return ACCEPT

    def abort(self, page):
        if self.state[page] == SPILLING:
            self.aborted[page] = True

    def spill_done(self, page, write_error=False):
        if self.state[page] != SPILLING:
            raise RuntimeError(f"page {page} acknowledged while {self.state[page]}")

        if write_error:
            self.write_errors += 1
        else:
            self.spilled += 1

        # Count an aborted page's responses like any other, then free it, because its
        # zero-filled data is never delivered.
        if self.aborted[page]:
            self.aborted[page] = False
            self.state[page] = FREE
            self.forget_empty_group(page >> 4)
            return

        self.state[page] = SPILLED
        self.write_error[page] = write_error

    def release(self, group):
        self.groups[group].released = True

    def forget_empty_group(self, group):
        if all(self.state[page] == FREE for page in self.pages_of(group)):
            self.groups[group].deadline_valid = False

    # Fill side

    def next_fill(self):
        """Return the next page to fill, or None while no group is ready."""
        for group in self.chosen:
            record = self.groups[group]
            if record.next_index < PAGES_PER_GROUP:
                return self.start_fill(group)

        ready = {group: self.groups[group].deadline for group in range(GROUPS) if self.ready(group)}
        if not ready:
            return None
        group = earliest_group(ready)
        self.groups[group].chosen = True
        self.chosen.append(group)
        return self.start_fill(group)

    def start_fill(self, group):
        record = self.groups[group]
        page = group * PAGES_PER_GROUP + record.next_index
        record.next_index += 1
        self.state[page] = FILLING
        return FillPage(page=page, deadline=record.deadline, write_error=self.write_error[page])

    def pushed(self, page):
        record = self.groups[page >> 4]
        if page != (page >> 4) * PAGES_PER_GROUP + record.pushed:
            raise RuntimeError(f"page {page} pushed out of order")
        record.pushed += 1

    def read_out(self, page):
        group = page >> 4
        record = self.groups[group]
        if record.read >= record.pushed:
            raise RuntimeError(f"page {page} read before it was pushed")
        record.read += 1
        self.delivered += 1
        if record.read < PAGES_PER_GROUP:
            return

        # free the whole group together
        for member in self.pages_of(group):
            self.state[member] = FREE
            self.write_error[member] = False
        self.groups[group] = Group()
        self.chosen.remove(group)

    def nfi_reset(self):
        """Forget pages not yet read at wp_out and rewind their groups."""
        for group in self.chosen:
            record = self.groups[group]
            for index in range(record.read, PAGES_PER_GROUP):
                page = group * PAGES_PER_GROUP + index
                if self.state[page] == FILLING:
                    self.state[page] = SPILLED
            record.next_index = record.read
            record.pushed = record.read
