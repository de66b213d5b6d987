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

# Page index {die[3:0], slot[1:0], plane[1:0], page[1:0]}
DIES = 16
SLOTS = 3
PAGES_PER_GROUP = 16
GROUPS = DIES * SLOTS
PAGES = GROUPS * PAGES_PER_GROUP
INDEX_BITS = 10
INDEX_MASK = (1 << INDEX_BITS) - 1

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
HMB_BYTES = PAGES * PAGE_SLOT_BYTES
BASE_LOW_BITS = 25
BASE_ALIGN = 1 << BASE_LOW_BITS
AXI_ADDR_BITS = 40

# Descriptors, three to a row of both descriptor SRAMs
DESCRIPTOR_BITS = 42
DESCRIPTOR_MASK = (1 << DESCRIPTOR_BITS) - 1
DESCRIPTOR_ROWS = 256
ROW_BITS = 128
STATE_FREE = 0
STATE_SPILLED = 1
STATE_ERROR = 2
LENGTH_LOW = 8

# Header fields
KIND_PAGE = 0
KIND_RELEASE = 1
DEADLINE_MASK = 0xFFFF

# Interrupt status bits, also the kinds in FIRST_ERROR
EVENT_DROP = 0
EVENT_WRITE_ERROR = 1
EVENT_READ_ERROR = 2
EVENT_FORMAT_ERROR = 3
EVENT_INPUT_ABORT = 4
EVENT_FRAMING = 5
EVENT_INDEX_ERROR = 6
EVENTS = 7
GROUP_SEL_MASK = 0x3F
HMB_BASE_LO_MASK = 0xFE00_0000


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


# Page index and groups

def page_index(die, slot, plane, page):
    return ((die & 0xF) << 6) | ((slot & 3) << 4) | ((plane & 3) << 2) | (page & 3)


def index_fields(index):
    """Return (die, slot, plane, page) of a raw 10-bit index."""
    return (index >> 6) & 0xF, (index >> 4) & 3, (index >> 2) & 3, index & 3


def index_error(index, slots=SLOTS):
    return index_fields(index)[1] >= slots


def group_number(index, slots=SLOTS):
    die, slot, _, _ = index_fields(index)
    if slot >= slots:
        raise ValueError(f"index {index:#05x} has slot {slot}")
    return slots * die + slot


def group_index(group, member=0, slots=SLOTS):
    """Return the raw index of page `member` (4 x plane + page) of group g."""
    die, slot = divmod(group, slots)
    return page_index(die, slot, member >> 2, member & 3)


def hmb_page(index, slots=SLOTS):
    return PAGES_PER_GROUP * group_number(index, slots) + (index & 0xF)


def index_of_hmb_page(place, slots=SLOTS):
    group, member = divmod(place, PAGES_PER_GROUP)
    return group_index(group, member, slots)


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
    return (page & INDEX_MASK) | ((kind & 3) << 12) | ((deadline & DEADLINE_MASK) << 16)


def release_header(die, slot):
    return input_header(page_index(die, slot, 0, 0), 0, KIND_RELEASE)


def parse_input_header(data):
    die, slot, _, _ = index_fields(data & INDEX_MASK)
    return {
        "page": data & INDEX_MASK,
        "die": die,
        "slot": slot,
        "kind": (data >> 12) & 3,
        "deadline": (data >> 16) & DEADLINE_MASK,
    }


def output_header(page, deadline, write_error=False):
    return (page & INDEX_MASK) | (int(write_error) << 12) | ((deadline & DEADLINE_MASK) << 16)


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
    if base % BASE_ALIGN or base >> AXI_ADDR_BITS:
        raise ValueError(f"HMB base {base:#x} is not a 32 MB aligned 40-bit address")


def chunk_address(base, place, chunk):
    """Address of chunk `chunk` of HMB page `place` (0 to 767, see hmb_page)."""
    check_base(base)
    if not 0 <= place < PAGES:
        raise ValueError(f"HMB page {place} is outside 0 to {PAGES - 1}")
    offset = place * PAGE_SLOT_BYTES + chunk * CHUNK_SLOT_BYTES

    # join the base and the offset, as the AXI master does
    return base | offset


def chunk_bursts(base, place, chunk, beats):
    """Return (address, beats) for each burst of a chunk, in issue order."""
    start = chunk_address(base, place, chunk)
    bursts = []
    for first in range(0, beats, BURST_BEATS):
        bursts.append((start + first * BEAT_BYTES, min(BURST_BEATS, beats - first)))
    return bursts


# Descriptors

def descriptor_row(index):
    die, _, plane, page = index_fields(index)
    return (die << 4) | (plane << 2) | page


def pack_descriptor(state, lengths):
    value = state & 3
    for chunk, length in enumerate(lengths):
        value |= (length & 0xFF) << (LENGTH_LOW + 8 * chunk)
    return value


def unpack_descriptor(value):
    lengths = [(value >> (LENGTH_LOW + 8 * chunk)) & 0xFF for chunk in range(CHUNKS_PER_PAGE)]
    return value & 3, lengths


def merge_descriptor(row, slot, descriptor):
    shift = DESCRIPTOR_BITS * slot
    return (row & ~(DESCRIPTOR_MASK << shift)) | ((descriptor & DESCRIPTOR_MASK) << shift)


def row_descriptor(row, slot):
    return (row >> (DESCRIPTOR_BITS * slot)) & DESCRIPTOR_MASK


class DescriptorMemory:
    """The two descriptor SRAMs as one 128-bit row per address, {odd, even}."""

    def __init__(self):
        self.rows = [0] * DESCRIPTOR_ROWS
        self.reads = 0
        self.writes = 0

    def read(self, row):
        self.reads += 1
        return self.rows[row]

    def write(self, row, value):
        self.writes += 1
        self.rows[row] = value & ((1 << ROW_BITS) - 1)

    def store(self, index, descriptor):
        # The SRAMs have no write mask, so the row is read, merged and written back.
        row = descriptor_row(index)
        slot = index_fields(index)[1]
        self.write(row, merge_descriptor(self.read(row), slot, descriptor))

    def load(self, index):
        return row_descriptor(self.read(descriptor_row(index)), index_fields(index)[1])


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
INDEX_ERROR = "index error"


@dataclass
class FillPage:
    page: int
    deadline: int
    write_error: bool
    lengths: list = field(default_factory=lambda: [0] * CHUNKS_PER_PAGE)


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
    """Page and group state, keyed by raw page index at every call.

    `slots` is the number of wordline slots a die. The block has three, and
    other values serve only to show what a different count would do.
    """

    def __init__(self, slots=SLOTS):
        self.slots = slots
        self.group_count = DIES * slots
        self.page_count = self.group_count * PAGES_PER_GROUP
        self.core_reset()

    def core_reset(self):
        self.state = [FREE] * self.page_count
        self.write_error = [False] * self.page_count
        self.aborted = [False] * self.page_count
        self.groups = [Group() for _ in range(self.group_count)]
        self.descriptors = DescriptorMemory()
        self.chosen = []
        self.spilled = 0
        self.delivered = 0
        self.dropped = 0
        self.write_errors = 0

    def place(self, page):
        return hmb_page(page, self.slots)

    def group_of(self, page):
        return group_number(page, self.slots)

    def pages_of(self, group):
        return [group_index(group, member, self.slots) for member in range(PAGES_PER_GROUP)]

    def present(self, page):
        return self.state[self.place(page)] in (SPILLED, FILLING)

    def complete(self, group):
        return all(self.present(page) for page in self.pages_of(group))

    def ready(self, group):
        record = self.groups[group]
        return record.released and not record.chosen and self.complete(group)

    def transitional(self, page):
        record = self.groups[self.group_of(page)]
        draining = record.chosen and record.pushed == PAGES_PER_GROUP
        return self.aborted[self.place(page)] or draining

    def pages_held(self):
        return sum(state != FREE for state in self.state)

    def group_held(self, group):
        return any(self.state[self.place(page)] != FREE for page in self.pages_of(group))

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
        if index_error(page, self.slots):
            return INDEX_ERROR
        if self.transitional(page):
            return WAIT
        place = self.place(page)
        if self.state[place] != FREE:
            self.dropped += 1
            return DROP

        record = self.groups[self.group_of(page)]
        if not record.deadline_valid:
            record.deadline = deadline & DEADLINE_MASK
            record.deadline_valid = True
        self.state[place] = SPILLING
        return ACCEPT

    def abort(self, page):
        place = self.place(page)
        if self.state[place] == SPILLING:
            self.aborted[place] = True

    def spill_done(self, page, write_error=False, lengths=(0, 0, 0, 0)):
        place = self.place(page)
        if self.state[place] != SPILLING:
            raise RuntimeError(f"page {page:#05x} acknowledged while {self.state[place]}")

        if write_error:
            self.write_errors += 1
        else:
            self.spilled += 1

        # record the descriptor of every finished page
        state = STATE_ERROR if write_error else STATE_SPILLED
        if self.aborted[place]:
            state = STATE_FREE
        self.descriptors.store(page, pack_descriptor(state, lengths))

        # Count an aborted page's responses like any other, then free it, because its
        # zero-filled data is never delivered.
        if self.aborted[place]:
            self.aborted[place] = False
            self.state[place] = FREE
            self.forget_empty_group(self.group_of(page))
            return

        self.state[place] = SPILLED
        self.write_error[place] = write_error

    def release(self, group):
        self.groups[group].released = True

    def forget_empty_group(self, group):
        if not self.group_held(group):
            self.groups[group].deadline_valid = False

    # Fill side

    def next_fill(self):
        """Return the next page to fill, or None while no group is ready."""
        for group in self.chosen:
            record = self.groups[group]
            if record.next_index < PAGES_PER_GROUP:
                return self.start_fill(group)

        ready = {group: self.groups[group].deadline for group in range(self.group_count) if self.ready(group)}
        if not ready:
            return None
        group = earliest_group(ready)
        self.groups[group].chosen = True
        self.chosen.append(group)
        return self.start_fill(group)

    def start_fill(self, group):
        record = self.groups[group]
        page = group_index(group, record.next_index, self.slots)
        place = self.place(page)
        record.next_index += 1
        self.state[place] = FILLING
        _, lengths = unpack_descriptor(self.descriptors.load(page))
        return FillPage(page=page, deadline=record.deadline, write_error=self.write_error[place], lengths=lengths)

    def pushed(self, page):
        group = self.group_of(page)
        record = self.groups[group]
        if page != group_index(group, record.pushed, self.slots):
            raise RuntimeError(f"page {page:#05x} pushed out of order")
        record.pushed += 1

    def read_out(self, page):
        group = self.group_of(page)
        record = self.groups[group]
        if record.read >= record.pushed:
            raise RuntimeError(f"page {page:#05x} read before it was pushed")
        record.read += 1
        self.delivered += 1
        if record.read < PAGES_PER_GROUP:
            return

        # free the whole group in flops, with no descriptor write
        for member in self.pages_of(group):
            self.state[self.place(member)] = FREE
            self.write_error[self.place(member)] = False
        self.groups[group] = Group()
        self.chosen.remove(group)

    def nfi_reset(self):
        """Forget pages not yet read at wp_out and rewind their groups."""
        for group in self.chosen:
            record = self.groups[group]
            for index in range(record.read, PAGES_PER_GROUP):
                place = self.place(group_index(group, index, self.slots))
                if self.state[place] == FILLING:
                    self.state[place] = SPILLED
            record.next_index = record.read
            record.pushed = record.read


# Registers

class Registers:
    """Interrupt status, first error, counters and the group select."""

    def __init__(self):
        self.irq_status = 0
        self.first_valid = False
        self.first_kind = 0
        self.first_page = 0
        self.count_dropped = 0
        self.count_errors = 0
        self.group_sel = 0
        self.hmb_base_lo = 0
        self.hmb_base_hi = 0

    def cycle(self, events=(), clear=0):
        """Apply one core cycle of (kind, page) events and an IRQ_STATUS clear mask."""
        bits = 0
        for kind, _ in events:
            bits |= 1 << kind
        following = (self.irq_status & ~clear) | bits

        # the lowest kind wins when the status was all zero
        if self.irq_status == 0 and bits:
            kind, page = min(events)
            self.first_valid = True
            self.first_kind = kind
            self.first_page = 0 if kind == EVENT_FRAMING else page & INDEX_MASK
        elif following == 0:
            self.first_valid = False
            self.first_kind = 0
            self.first_page = 0

        self.irq_status = following
        self.count_dropped += bits & 1
        self.count_errors += bin(bits >> 1).count("1")

    def event(self, kind, page=0):
        self.cycle([(kind, page)])

    def first_error(self):
        return (int(self.first_valid) << 31) | (self.first_kind << 16) | self.first_page

    def write_group_sel(self, data, strobe=0xF):
        """Write GROUP_SEL and return True when the write is refused (PSLVERR)."""
        if not strobe & 1:
            return False
        value = data & GROUP_SEL_MASK
        if value >= GROUPS:
            return True
        self.group_sel = value
        return False

    def write_hmb_base(self, low, high):
        self.hmb_base_lo = low & HMB_BASE_LO_MASK
        self.hmb_base_hi = high & 0xFF

    def hmb_base(self):
        return (self.hmb_base_hi << 32) | self.hmb_base_lo


# Ingress

class Ingress:
    """Header and data beats at wp_in, judged against a scheduler."""

    def __init__(self, scheduler, registers):
        self.scheduler = scheduler
        self.registers = registers
        self.remaining = 0
        self.keep = False
        self.page = 0
        self.beats = []
        self.pages = []
        self.cut = []

    def beat(self, sop, data):
        """Take one beat and return what became of it. WAIT leaves the header unread."""
        if not sop:
            return self.data_beat(data)

        # a header ends the page under way
        if self.remaining and self.keep:
            self.registers.event(EVENT_INPUT_ABORT, self.page)
            self.scheduler.abort(self.page)
            self.cut.append(self.page)
        self.remaining = 0

        fields = parse_input_header(data)
        page = fields["page"]
        if fields["kind"] > KIND_RELEASE:
            self.registers.event(EVENT_FRAMING)
            return "framing"
        if index_error(page, self.scheduler.slots):
            self.registers.event(EVENT_INDEX_ERROR, page)
            if fields["kind"] == KIND_PAGE:
                self.start(page, keep=False)
            return INDEX_ERROR
        if fields["kind"] == KIND_RELEASE:
            self.scheduler.release(self.scheduler.group_of(page))
            return "release"

        outcome = self.scheduler.header(page, fields["deadline"])
        if outcome == DROP:
            self.registers.event(EVENT_DROP, page)
        if outcome != WAIT:
            self.start(page, keep=outcome == ACCEPT)
        return outcome

    def start(self, page, keep):
        self.page = page
        self.keep = keep
        self.remaining = PAGE_BEATS
        self.beats = []

    def data_beat(self, data):
        if not self.remaining:
            self.registers.event(EVENT_FRAMING)
            return "framing"
        self.remaining -= 1
        if not self.keep:
            return "discard"
        self.beats.append(data)
        if not self.remaining:
            self.pages.append((self.page, self.beats))
        return "data"


# Run control

IDLE = "idle"
RUNNING = "running"
STOPPING = "stopping"
STOPPED = "stopped"

STATUS_RUNNING = 1 << 0
STATUS_STOPPED = 1 << 1
STATUS_IDLE = 1 << 2
STATUS_HELD_LOW = 16
STATUS_BITS = {IDLE: STATUS_IDLE, RUNNING: STATUS_RUNNING, STOPPING: STATUS_RUNNING, STOPPED: STATUS_STOPPED}

SPILL_BEATS_RESET = 256
SPILL_BEATS_LEGAL = range(144, 369, 16)


class RunControl:
    """Run state, configuration copy and input FIFO order around a scheduler.

    `fill_after_stop` is the 1.1 rule, fill in every state but IDLE. Release
    1.0 filled only while RUNNING, which `fill_after_stop=False` gives.
    """

    def __init__(self, scheduler=None, fill_after_stop=True):
        self.scheduler = scheduler or Scheduler()
        self.fill_after_stop = fill_after_stop
        self.apb_reset()
        self.core_reset()

    def apb_reset(self):
        self.hmb_base = 0
        self.spill_beats = SPILL_BEATS_RESET

    def core_reset(self):
        self.state = IDLE
        self.active_base = 0
        self.active_spill_beats = SPILL_BEATS_RESET
        self.waiting = []
        self.taken = []
        self.scheduler.core_reset()

    # CTRL, STATUS and configuration

    def command(self, start=False, stop=False):
        before = self.state
        if before == IDLE and start:
            self.active_base = self.hmb_base
            self.active_spill_beats = self.spill_beats
            self.state = RUNNING
        elif before == STOPPED and start:
            self.state = RUNNING
        elif before == RUNNING and stop:
            self.state = STOPPING
        self.take_input()

    def status(self):
        return STATUS_BITS[self.state] | (self.scheduler.pages_held() << STATUS_HELD_LOW)

    def write_config(self, hmb_base=None, spill_beats=None):
        """Write the pclk configuration and return True when it is refused (PSLVERR)."""
        if self.state != IDLE:
            return True
        if spill_beats is not None and spill_beats not in SPILL_BEATS_LEGAL:
            return True
        if hmb_base is not None:
            self.hmb_base = hmb_base & ((0xFF << 32) | HMB_BASE_LO_MASK)
        if spill_beats is not None:
            self.spill_beats = spill_beats
        return False

    def takes_header(self):
        return self.state == RUNNING

    def fill_enabled(self):
        if self.fill_after_stop:
            return self.state != IDLE
        return self.state == RUNNING

    # Input FIFO

    def send_header(self, page, deadline):
        self.waiting.append((KIND_PAGE, page, deadline))
        self.take_input()

    def send_release(self, group):
        self.waiting.append((KIND_RELEASE, group, 0))
        self.take_input()

    def take_input(self):
        # The FIFO is read only at its head, so a page header that waits holds back
        # every beat behind it, release beats included.
        while self.waiting:
            kind, number, deadline = self.waiting[0]
            if kind == KIND_RELEASE:
                self.scheduler.release(number)
                outcome = "release"
            else:
                if not self.takes_header():
                    return
                outcome = self.scheduler.header(number, deadline)
                if outcome == WAIT:
                    return
            self.taken.append((kind, number, outcome))
            self.waiting.pop(0)

    # Spill and fill events

    def page_written(self, page, write_error=False):
        self.scheduler.spill_done(page, write_error)

    def next_fill(self):
        if not self.fill_enabled():
            return None
        return self.scheduler.next_fill()

    def page_pushed(self, page):
        self.scheduler.pushed(page)

    def page_read(self, page):
        self.scheduler.read_out(page)
        self.take_input()

    def paths_idle(self):
        """Both paths have been idle for two core cycles in a row."""
        busy = [group for group in self.scheduler.chosen
                if self.scheduler.groups[group].next_index > self.scheduler.groups[group].pushed]
        if busy or SPILLING in self.scheduler.state:
            raise RuntimeError("paths reported idle while a page is spilled or filled")

        held = self.scheduler.pages_held()
        if self.state == STOPPING:
            self.state = STOPPED if held else IDLE
        elif self.state == STOPPED and not held:
            self.state = IDLE

    # Resets

    def nfi_reset(self, cut_page=None):
        """Flush both FIFOs, cut the page at wp_in and rewind every chosen group."""
        self.waiting = []
        if cut_page is not None:
            self.scheduler.abort(cut_page)
        self.scheduler.nfi_reset()
