import copy
from dataclasses import dataclass, field

# CONSTANTS
CODEWORD_BITS = (16200, 5940, 1120, 1120)
UNUSED_CODES = (0, 13, 14, 15)
K_MIN = 6
K_MAX = 8
BLOCKS_MAX = 238
GRANTS = 64
CELLS_PER_BEAT = 4

# REGISTER ADDRESSES
CTRL = 0x00
CWSIZE = 0x01
PILOT0 = 0x02
PROF_ADDR = 0x0A
PROF_LO = 0x0B
PROF_HI = 0x0C
STATUS = 0x10
FRAMES = 0x11
ID = 0x3F
ID_VALUE = 0x43575231

# STATUS BITS
EQ_FRAMING = 1 << 0
MAP_FRAMING = 1 << 1
FRAME_DROPPED = 1 << 2
NO_FIRST = 1 << 3
CORE_RESET = 1 << 8
PROFILE_LOST = 1 << 9


def clamp_k(value):
    return min(max(value, K_MIN), K_MAX)


def ceil_div(value, divisor):
    return -(-value // divisor)


@dataclass(frozen=True)
class Settings:
    k: int = 8
    cwsize: int = 0
    pilots: tuple = (0,) * 8

    def pilot_byte(self, pattern, symbol):
        word = self.pilots[2 * pattern + symbol // 4]
        return (word >> (8 * (symbol % 4))) & 0xFF

    def size_code(self, profile):
        return (self.cwsize >> (2 * profile)) & 3

    def codeword_bits(self, profile):
        return CODEWORD_BITS[self.size_code(profile)]


class ProfileTable:
    def __init__(self, words=None):
        self.words = list(words) if words is not None else [0] * 256

    def code(self, profile, block):
        word = self.words[16 * profile + block // 16]
        return (word >> (4 * (block % 16))) & 0xF

    def set_code(self, profile, block, code):
        index = 16 * profile + block // 16
        shift = 4 * (block % 16)
        self.words[index] = (self.words[index] & ~(0xF << shift)) | (code << shift)

    def copy(self):
        return ProfileTable(self.words)


class Registers:
    """Host view of the register port. The profile table itself sits in the core."""

    def __init__(self, table=None):
        self.table = table if table is not None else ProfileTable()
        self.reset()

    def reset(self):
        self.enable = 0
        self.k = 8
        self.cwsize = 0
        self.pilots = [0] * 8
        self.prof_addr = 0
        self.prof_lo = 0
        self.prof_hi = 0

    def ctrl(self):
        return self.enable | (self.k << 4)

    def write(self, address, data):
        if address == CTRL:
            self.enable = data & 1
            self.k = clamp_k((data >> 4) & 0xF)
        elif address == CWSIZE:
            self.cwsize = data
        elif PILOT0 <= address < PILOT0 + 8:
            self.pilots[address - PILOT0] = data
        elif address == PROF_ADDR:
            self.prof_addr = data & 0xFF
        elif address == PROF_LO:
            self.prof_lo = data
        elif address == PROF_HI:
            self.prof_hi = data
            self.table.words[self.prof_addr] = (data << 32) | self.prof_lo
            self.prof_addr = (self.prof_addr + 1) & 0xFF

    def read(self, address):
        if address == CTRL:
            return self.ctrl()
        if address == CWSIZE:
            return self.cwsize
        if PILOT0 <= address < PILOT0 + 8:
            return self.pilots[address - PILOT0]
        if address == PROF_ADDR:
            return self.prof_addr
        if address == PROF_LO:
            return self.prof_lo
        if address == PROF_HI:
            return self.prof_hi
        if address == ID:
            return ID_VALUE
        return 0

    def settings(self):
        return Settings(self.k, self.cwsize, tuple(self.pilots))


@dataclass
class Entry:
    grant: int = 0
    profile: int = 0
    pilots: int = 0
    exclude: int = 0
    first: bool = False
    last: bool = False

    def encode(self):
        return (self.grant
                | self.profile << 6
                | self.pilots << 10
                | self.exclude << 12
                | int(self.first) << 20
                | int(self.last) << 21)

    @staticmethod
    def decode(word):
        return Entry(grant=word & 0x3F,
                     profile=(word >> 6) & 0xF,
                     pilots=(word >> 10) & 0x3,
                     exclude=(word >> 12) & 0xFF,
                     first=bool((word >> 20) & 1),
                     last=bool((word >> 21) & 1))


@dataclass
class MapBeat:
    data: int
    first: bool = False
    last: bool = False


@dataclass
class EqBeat:
    data: int
    sos: bool = False
    eos: bool = False
    sof: bool = False
    frame: int = 0


@dataclass
class Page:
    frame: int
    blocks: int
    entries: list
    settings: Settings = None

    def header(self):
        return self.blocks | (self.frame << 8)


@dataclass
class Status:
    bits: int = 0

    def set(self, mask):
        self.bits |= mask


def page_beats(page):
    """Map bus beats of a page, header first."""
    beats = [MapBeat(page.header(), first=True)]
    words = [entry.encode() for entry in page.entries]
    for index in range(ceil_div(page.blocks, 2)):
        low = words[2 * index]
        high = words[2 * index + 1] if 2 * index + 1 < page.blocks else 0
        beats.append(MapBeat(low | (high << 32)))
    beats[-1].last = True
    return beats


def frame_beats(page, cells, frame=None):
    """Equalizer beats of one frame; cells[k][b] holds eight 32-bit cells."""
    beats = []
    for symbol in range(page.settings.k):
        for block in range(page.blocks):
            data = 0
            for position, cell in enumerate(cells[symbol][block]):
                data |= (cell & 0xFFFFFFFF) << (32 * position)
            beats.append(EqBeat(data,
                                sos=block == 0,
                                eos=block == page.blocks - 1,
                                sof=symbol == 0 and block == 0,
                                frame=page.frame if frame is None else frame))
    return beats


# MAP PORT
class PageLoader:
    def __init__(self, status):
        self.status = status
        self.open = None
        self.beats = 0
        self.stray = False
        self.skipping = False

    def take(self, beat, settings):
        """One map beat. Returns the page that this beat completes, if any."""
        if beat.first:
            if self.open is not None:
                self.status.set(MAP_FRAMING)
                self.open = None
            self.stray = False
            self.skipping = False
            blocks = beat.data & 0xFF
            if blocks == 0 or blocks > BLOCKS_MAX:
                self.status.set(MAP_FRAMING)
                self.skipping = True
                return None
            self.open = Page(frame=(beat.data >> 8) & 0xF, blocks=blocks, entries=[None] * blocks)
            self.beats = 0
            if beat.last:
                return self.complete(settings)
            return None

        if self.open is None:
            if not self.stray and not self.skipping:
                self.status.set(MAP_FRAMING)
                self.stray = True
            return None

        for half in range(2):
            block = 2 * self.beats + half
            if block < self.open.blocks:
                self.open.entries[block] = Entry.decode((beat.data >> (32 * half)) & 0xFFFFFFFF)
        self.beats += 1
        if beat.last:
            return self.complete(settings)
        return None

    def complete(self, settings):
        page = self.open
        if self.beats != ceil_div(page.blocks, 2):
            self.status.set(MAP_FRAMING)
        page.settings = settings
        self.open = None
        return page


# EQUALIZER PORT
@dataclass
class StoredFrame:
    page: Page
    cells: list = field(default_factory=list)    # cells[k][b]: data cells, compacted

    def data_counts(self, block):
        return [len(self.cells[symbol][block]) for symbol in range(self.page.settings.k)]


def data_cells(entry, settings, symbol, data):
    mask = entry.exclude | settings.pilot_byte(entry.pilots, symbol)
    return [(data >> (32 * c)) & 0xFFFFFFFF for c in range(8) if not (mask >> c) & 1]


class Ingest:
    """Frames the equalizer stream by counting and pairs frames with pages."""

    def __init__(self, pages, status):
        self.pages = list(pages)
        self.status = status
        self.frame = None
        self.page = None
        self.count = 0
        self.total = 0
        self.stray = False
        self.dropping = False
        self.starts = []

    def take(self, beat):
        if self.page is None:
            if not beat.sof:
                if not self.stray and not self.dropping:
                    self.status.set(EQ_FRAMING)
                    self.stray = True
                return
            self.stray = False
            self.dropping = False
            if not self.start(beat):
                return

        page = self.page
        symbol, block = divmod(self.count, page.blocks)
        if (beat.sos != (block == 0)
                or beat.eos != (block == page.blocks - 1)
                or beat.sof != (self.count == 0)):
            self.status.set(EQ_FRAMING)
        entry = page.entries[block]
        self.frame.cells[symbol][block] = data_cells(entry, page.settings, symbol, beat.data)

        self.count += 1
        if self.count == self.total:
            self.starts.append(self.frame)
            self.page = None
            self.frame = None

    def start(self, beat):
        """Pairs a frame start with the oldest page. False when the frame is dropped."""
        while True:
            if not self.pages:
                raise ValueError("frame %d starts but no page is ever loaded for it" % beat.frame)
            page = self.pages[0]
            newer = (beat.frame - page.frame) % 16
            if newer == 0:
                self.pages.pop(0)
                if any(entry is None for entry in page.entries):
                    raise ValueError("frame %d uses a page with undefined entries" % page.frame)
                self.frame = StoredFrame(page, [[None] * page.blocks for _ in range(page.settings.k)])
                self.page = page
                self.count = 0
                self.total = page.settings.k * page.blocks
                return True
            self.status.set(FRAME_DROPPED)
            if newer <= 7:
                self.pages.pop(0)
                continue
            self.starts.append(None)
            self.dropping = True
            return False


# CODEWORDS
class Contexts:
    def __init__(self):
        self.open = [False] * GRANTS
        self.owed = [0] * GRANTS

    def copy(self):
        return copy.deepcopy(self)


@dataclass
class Minislot:
    block: int
    grant: int
    profile: int
    bpc: int
    cells: int
    first: bool
    last: bool
    end: bool
    end_bits: int
    owed: int
    size: int
    frame: int
    k: int
    data: list

    def descriptor(self):
        return (self.block
                | self.grant << 8
                | self.profile << 14
                | self.bpc << 18
                | self.cells << 22
                | int(self.first) << 29
                | int(self.last) << 30
                | int(self.end) << 31
                | self.end_bits << 32
                | self.owed << 42
                | self.size << 56
                | self.frame << 58
                | self.k << 62)


def deinterleave(frame, block):
    """Position major, symbol minor."""
    order = []
    for position in range(8):
        for symbol in range(frame.page.settings.k):
            column = frame.cells[symbol][block]
            if position < len(column):
                order.append(column[position])
    return order


def plan(frame, table, contexts, status):
    """Minislots of a stored frame in block order; contexts are updated in place."""
    page = frame.page
    settings = page.settings
    minislots = []
    for block in range(page.blocks):
        entry = page.entries[block]
        cells = sum(frame.data_counts(block))
        bpc = table.code(entry.profile, block)
        if cells == 0 or bpc in UNUSED_CODES:
            continue

        bits = cells * bpc
        size = settings.codeword_bits(entry.profile)
        grant = entry.grant
        if entry.first or not contexts.open[grant]:
            if not entry.first:
                status.set(NO_FIRST)
            owed_in = size
            starts = True
        else:
            owed_in = contexts.owed[grant]
            starts = False

        if bits >= owed_in:
            end, end_bits = True, owed_in
            owed = owed_in + size - bits
        else:
            end, end_bits = False, 0
            owed = owed_in - bits
        contexts.owed[grant] = owed
        contexts.open[grant] = not entry.last

        minislots.append(Minislot(block=block, grant=grant, profile=entry.profile, bpc=bpc,
                                  cells=cells, first=starts, last=entry.last, end=end,
                                  end_bits=end_bits, owed=owed,
                                  size=settings.size_code(entry.profile),
                                  frame=page.frame, k=settings.k,
                                  data=deinterleave(frame, block)))
    return minislots


# DECODER PORT
def decoder_beats(minislots):
    """(is_descriptor, 128-bit word) for each beat, in port order."""
    beats = []
    for minislot in minislots:
        beats.append((True, minislot.descriptor()))
        for start in range(0, minislot.cells, CELLS_PER_BEAT):
            word = 0
            for lane, cell in enumerate(minislot.data[start:start + CELLS_PER_BEAT]):
                word |= cell << (32 * lane)
            beats.append((False, word))
    return beats


class Model:
    """Whole block from the ports, for traffic without resets.

    Map beats come with the register settings in force when they are taken. Pages are
    queued ahead of ingest, which holds a frame start until its page is loaded, so the
    pairing does not depend on how map and equalizer beats interleave in time.
    """

    def __init__(self):
        self.status = Status()
        self.contexts = Contexts()
        self.loader = PageLoader(self.status)
        self.ingest = Ingest([], self.status)

    def take_map(self, beat, settings):
        page = self.loader.take(beat, settings)
        if page is not None:
            self.ingest.pages.append(page)

    def take_eq(self, beat):
        self.ingest.take(beat)

    def frames(self):
        """One entry per frame start: the stored frame, or None when it was dropped."""
        return self.ingest.starts

    def drain(self, frame, table):
        return decoder_beats(plan(frame, table, self.contexts, self.status))

    def read_status(self):
        bits = self.status.bits
        self.status.bits = 0
        return bits
