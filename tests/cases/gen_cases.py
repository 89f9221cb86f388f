#!/usr/bin/env python3
import argparse
import os
import random
import sys
from dataclasses import dataclass

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cwr_model as cwr  # noqa: E402

HEADER = "// gen_cases.py made this file\n"
MASK32 = 0xFFFFFFFF

# REGISTER OPERATIONS
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_WAIT_PAGES = 3
OP_WAIT_FRAMES = 4
OP_WAIT_NS = 5
OP_WAIT_END = 6
OP_READ_FRAMES = 7
OP_SELECT = 8       # clk_sel moves to the data value with traffic paused

FLAG_REPLAY = 1     # written again by the bench after a register port reset
FLAG_SWITCH = 2     # the profile write whose old and new tables give the two variants

# WAITS BEFORE A BEAT IS OFFERED
WAIT_NONE = 0
WAIT_OPS = 1        # register operations done
WAIT_OUT = 2        # frames passed by the output checker
WAIT_TOKEN = 3      # tokens handed out by the reset scenario
WAIT_OPS_GAP = 4    # register operations done, and then the beat's gap in core cycles

# PARAMETER WORDS
PARAMS = ("reg_ops", "map_beats", "eq_beats", "exp_beats", "frames", "clk_sel",
          "ready_mode", "ready_percent", "scenario", "variants", "watchdog_us",
          "iterations", "stall_cycles", "figures", "seed",
          "cut_trials", "cut_word", "cut_bad_lo", "cut_bad_hi", "cut_good_lo", "cut_good_hi",
          "cut_release_ps", "cut_step_ps",
          "status_trials", "status_step_ps", "status_frame", "status_token")
PARAMS_ALWAYS = 23      # later words are left out of params.hex while they are 0, and read as 0

READY_HIGH = 0
READY_RANDOM = 1
READY_STALLS = 2

SCENARIO_NONE = 0
SCENARIO_CORE = 1
SCENARIO_DEC = 2
SCENARIO_REG = 3
SCENARIO_RANDOM = 4
SCENARIO_SWEEP = 5

VARIANTS_NONE = 0
VARIANTS_FRESH = 1      # variant 1: planned with every context closed, after a core reset
VARIANTS_SWITCH = 2     # variant 1: planned with the table after the FLAG_SWITCH write

FIGURE_LATENCY = 1
FIGURE_DRAIN = 2
FIGURE_BOUND = 4        # the bench fails a frame whose latency is above the specification's

NO_FRAME = 0xFFFF

# PILOT PATTERNS AND PROFILES
PILOTS = (
    0x00000000, 0x00000000,     # pattern 0: none
    0x00100001, 0x00100001,     # pattern 1: cell 0 in symbols 0 and 4, cell 4 in 2 and 6
    0x22222222, 0x22222222,     # pattern 2: cells 1 and 5 in every symbol
    0x080808FF, 0xFF080808,     # pattern 3: whole block in symbols 0 and 7, cell 3 elsewhere
)

CWSIZE = (0 << 0            # profile 0: 16,200
          | 1 << 2          # profile 1: 5,940
          | 2 << 4          # profile 2: 1,120
          | 0 << 6
          | 2 << 8
          | 1 << 10
          | 3 << 12         # profile 6: 1,120 through the second code
          | 1 << 14)

UNUSED_PROFILE = 15


def profile_library():
    table = cwr.ProfileTable()
    for block in range(256):
        table.set_code(0, block, 12)
        table.set_code(1, block, 10)
        table.set_code(2, block, 8)
        table.set_code(3, block, 6 + (block * 5) % 7)
        table.set_code(4, block, 2)
        table.set_code(5, block, (0, 4, 13, 4, 6, 15, 4, 14)[block % 8])
        table.set_code(6, block, 12)
        table.set_code(7, block, 1 + block % 12)
    return table


@dataclass
class Burst:
    grant: int
    profile: int
    starts: bool = True
    ends: bool = True


@dataclass
class Op:
    code: int
    address: int = 0
    data: int = 0
    mask: int = 0
    expect: int = 0
    flags: int = 0

    def word(self):
        return (self.code << 120 | self.flags << 112 | self.address << 96
                | (self.data & MASK32) << 64 | (self.mask & MASK32) << 32 | (self.expect & MASK32))


@dataclass
class MapRecord:
    beat: cwr.MapBeat
    settings: cwr.Settings
    frame_index: int = NO_FRAME
    wait_kind: int = WAIT_NONE
    wait_value: int = 0
    gap: int = 0

    def word(self):
        return (self.beat.data | int(self.beat.first) << 64 | int(self.beat.last) << 65
                | self.wait_kind << 72 | self.frame_index << 80 | self.wait_value << 96
                | self.gap << 112)


@dataclass
class EqRecord:
    beat: cwr.EqBeat
    frame_index: int = NO_FRAME
    frame_last: bool = False
    wait_kind: int = WAIT_NONE
    wait_value: int = 0
    gap: int = 0

    def word(self):
        beat = self.beat
        return (beat.data | int(beat.sos) << 256 | int(beat.eos) << 257 | int(beat.sof) << 258
                | beat.frame << 259 | int(self.frame_last) << 263 | self.frame_index << 264
                | self.gap << 280 | self.wait_kind << 296 | self.wait_value << 304)


def carries_data(entry, block, settings, table):
    if table.code(entry.profile, block) in cwr.UNUSED_CODES:
        return False
    return any(cwr.data_cells(entry, settings, symbol, 0xFFFFFFFF) for symbol in range(settings.k))


def allocate(rng, blocks, settings, table, bursts, unused=0.1, excluded=0.1,
             patterns=(0, 1, 2, 3), run=(1, 6)):
    """Map entries for one frame: runs of blocks handed to the bursts, interleaved."""
    for _ in range(200):
        owners = []
        while len(owners) < blocks:
            owner = None if rng.random() < unused else rng.choice(bursts)
            owners.extend([owner] * rng.randint(*run))
        owners = owners[:blocks]

        entries = []
        for block, owner in enumerate(owners):
            pilots = rng.choice(patterns)
            exclude = rng.choice((0x01, 0x80, 0x81, 0x0F, 0xFF, 0x3C)) if rng.random() < excluded else 0
            if owner is None:
                entries.append(cwr.Entry(grant=rng.randrange(64), profile=UNUSED_PROFILE,
                                         pilots=pilots, exclude=exclude))
            else:
                entries.append(cwr.Entry(grant=owner.grant, profile=owner.profile,
                                         pilots=pilots, exclude=exclude))

        if set_flags(entries, bursts, settings, table):
            return entries
    raise ValueError("no allocation gives every burst a data minislot")


def set_flags(entries, bursts, settings, table):
    """First and last on each burst's first and last minislot that carries data."""
    for entry in entries:
        entry.first = entry.last = False
    for burst in bursts:
        live = [block for block, entry in enumerate(entries)
                if entry.grant == burst.grant and entry.profile == burst.profile
                and carries_data(entry, block, settings, table)]
        if not live:
            return False
        entries[live[0]].first = burst.starts
        entries[live[-1]].last = burst.ends
    return True


def sparse(blocks, granted, burst, pilots=0):
    """Every block unused except the granted ones, which form one burst."""
    entries = [cwr.Entry(grant=63, profile=UNUSED_PROFILE, pilots=pilots) for _ in range(blocks)]
    for block in granted:
        entries[block] = cwr.Entry(grant=burst.grant, profile=burst.profile, pilots=pilots)
    entries[granted[0]].first = burst.starts
    entries[granted[-1]].last = burst.ends
    return entries


def words_used(entries_list):
    words = set()
    for entries in entries_list:
        for block, entry in enumerate(entries):
            words.add(16 * entry.profile + block // 16)
    return words


class Case:
    def __init__(self, name, seed, clk_sel=0, **params):
        self.name = name
        self.rng = random.Random(seed)
        self.library = profile_library()
        self.table = cwr.ProfileTable()
        self.registers = cwr.Registers(self.table)
        self.ops = []
        self.map = []
        self.eq = []
        self.frames = []
        self.gate = 0
        self.pending = {"map": 0, "eq": 0}
        self.chain = {}
        self.plan_table = None
        self.switch_table = None
        self.model = cwr.Model()
        self.map_done = 0
        self.eq_done = 0
        self.planned = 0
        self.outcomes = []
        self.params = dict.fromkeys(PARAMS, 0)
        self.params.update(clk_sel=clk_sel, watchdog_us=200, ready_percent=100, seed=seed)
        self.params.update(params)

    # REGISTER PORT
    def write(self, address, data, replay=False, switch=False):
        self.registers.write(address, data)
        flags = (FLAG_REPLAY if replay else 0) | (FLAG_SWITCH if switch else 0)
        self.ops.append(Op(OP_WRITE, address, data, flags=flags))
        if address in (cwr.CTRL, cwr.CWSIZE, cwr.PROF_HI) or cwr.PILOT0 <= address < cwr.PILOT0 + 8:
            self.gate = len(self.ops)

    def read(self, address, expect=None, mask=MASK32):
        if expect is None:
            expect = self.registers.read(address)
        self.ops.append(Op(OP_READ, address, mask=mask, expect=expect & mask))

    def wait(self, code, value=0):
        self.ops.append(Op(code, data=value))

    def configure(self, k, words, cwsize=CWSIZE, pilots=PILOTS, enable=1):
        self.write(cwr.CWSIZE, cwsize, replay=True)
        for index, value in enumerate(pilots):
            self.write(cwr.PILOT0 + index, value, replay=True)
        self.load_profiles(words)
        self.write(cwr.CTRL, enable | k << 4, replay=True)
        self.plan_table = self.table.copy()

    def load_profiles(self, words, source=None):
        source = source or self.library
        address = None
        for index in sorted(words):
            if index != address:
                self.write(cwr.PROF_ADDR, index)
            value = source.words[index]
            self.write(cwr.PROF_LO, value & MASK32)
            self.write(cwr.PROF_HI, value >> 32)
            address = index + 1

    def settings(self):
        return self.registers.settings()

    # TRAFFIC
    def take_gate(self, stream):
        gate, self.pending[stream] = self.pending[stream], 0
        return (WAIT_OPS, gate) if gate else (WAIT_NONE, 0)

    def add_page(self, page, frame_index, header_wait=(WAIT_NONE, 0), gap=lambda rng: 0,
                 last_early=False, last_late=False):
        if page.settings is None:
            page.settings = self.settings()
        beats = cwr.page_beats(page)
        if last_early:
            beats = beats[:-1]
            beats[-1].last = True
        if last_late:
            beats[-1].last = False
            beats.append(cwr.MapBeat(0, last=True))
        pending = self.take_gate("map")
        for index, beat in enumerate(beats):
            record = MapRecord(beat, self.settings(), gap=gap(self.rng))
            if index == 0:
                record.frame_index = frame_index
                record.wait_kind, record.wait_value = header_wait
                if pending[1]:
                    record.wait_kind, record.wait_value = pending
            if beat.last and self.gate:
                record.wait_kind, record.wait_value = WAIT_OPS, self.gate
            self.map.append(record)

    def add_eq(self, beats, frame_index, first_wait=(WAIT_NONE, 0), last_wait=(WAIT_NONE, 0),
               gap=lambda rng: 0):
        pending = self.take_gate("eq")
        for index, beat in enumerate(beats):
            record = EqRecord(beat, frame_index, gap=gap(self.rng))
            if index == 0:
                record.wait_kind, record.wait_value = first_wait
                if pending[1]:
                    record.wait_kind, record.wait_value = pending
            if index == len(beats) - 1 and frame_index != NO_FRAME:
                record.frame_last = True
                if last_wait[0] != WAIT_NONE:
                    record.wait_kind, record.wait_value = last_wait
            self.eq.append(record)

    def random_cells(self, k, blocks):
        return [[[self.rng.getrandbits(32) for _ in range(8)] for _ in range(blocks)] for _ in range(k)]

    def add_frame(self, blocks, entries, number=None, page=True, eq=True, k=None,
                  header_wait=(WAIT_NONE, 0), first_wait=(WAIT_NONE, 0), last_wait=(WAIT_NONE, 0),
                  eq_gap=lambda rng: 0, map_gap=lambda rng: 0, drain_figure=False,
                  last_early=False, last_late=False, flags=None, idle=False):
        """One frame: its page on the map bus and its beats on the equalizer port."""
        index = len(self.frames)
        if number is None:
            number = index % 16
        settings = self.settings()
        new_page = cwr.Page(frame=number, blocks=blocks, entries=entries, settings=settings)
        if page:
            self.add_page(new_page, index if eq else NO_FRAME, header_wait, map_gap,
                          last_early, last_late)
        if not eq:
            return None
        k = settings.k if k is None else k
        beats = cwr.frame_beats(cwr.Page(number, blocks, entries, cwr.Settings(k=k)),
                                self.random_cells(k, blocks))
        if flags:
            flags(beats)
        self.add_eq(beats, index, first_wait, last_wait, eq_gap)
        self.frames.append(dict(number=number, drain_figure=drain_figure, idle=idle))
        return index

    def frame_eq(self, number, entries):
        k = self.settings().k
        page = cwr.Page(number, len(entries), entries, cwr.Settings(k=k))
        return cwr.frame_beats(page, self.random_cells(k, len(entries)))

    def add_orphan_index(self, number):
        self.frames.append(dict(number=number, drain_figure=False))
        return len(self.frames) - 1

    def add_orphan(self, number, blocks):
        """Equalizer beats of a frame that has no page of its own."""
        entries = [cwr.Entry() for _ in range(blocks)]
        self.add_eq(self.frame_eq(number, entries), self.add_orphan_index(number))

    def stray_eq(self, count):
        beats = [cwr.EqBeat(self.rng.getrandbits(256)) for _ in range(count)]
        self.add_eq(beats, NO_FRAME)

    def raw_map(self, beats):
        """Map beats that belong to no frame."""
        pending = self.take_gate("map")
        for index, beat in enumerate(beats):
            record = MapRecord(beat, self.settings())
            if index == 0 and pending[1]:
                record.wait_kind, record.wait_value = pending
            self.map.append(record)

    def stray_map(self, count):
        pending = self.take_gate("map")
        for index in range(count):
            record = MapRecord(cwr.MapBeat(self.rng.getrandbits(64)), self.settings())
            if index == 0 and pending[1]:
                record.wait_kind, record.wait_value = pending
            self.map.append(record)

    # MODEL
    def sync(self):
        """Runs the model over the records added so far and plans the completed frames."""
        for record in self.map[self.map_done:]:
            self.model.take_map(record.beat, record.settings)
        self.map_done = len(self.map)
        for record in self.eq[self.eq_done:]:
            self.model.take_eq(record.beat)
        self.eq_done = len(self.eq)

        starts = self.model.frames()
        while self.planned < len(starts):
            frame = starts[self.planned]
            self.outcomes.append(self.plan_variants(frame))
            self.planned += 1

    def plan_variants(self, frame):
        if frame is None:
            return None
        policy = self.params["variants"]
        contexts = self.model.contexts.copy()
        normal = self.model.drain(frame, self.plan_table)
        other = normal
        if policy == VARIANTS_FRESH:
            other = cwr.decoder_beats(cwr.plan(frame, self.plan_table, cwr.Contexts(), cwr.Status()))
        elif policy == VARIANTS_SWITCH:
            other = cwr.decoder_beats(cwr.plan(frame, self.switch_table, contexts, cwr.Status()))
            assert open_codewords(contexts) == open_codewords(self.model.contexts), \
                "both profile tables must leave the same codewords open, or later frames have no single expectation"
        if policy == VARIANTS_SWITCH and other != normal and normal and other:
            assert normal[0] != other[0], "variants must differ at their first beat"
        check_codewords(normal, self.chain)
        return normal, other

    def checkpoint(self, status_mask=0x20F):
        """Waits for every frame so far, checks STATUS twice, and holds later traffic until then."""
        self.sync()
        self.wait(OP_WAIT_FRAMES, len(self.frames))
        self.read(cwr.STATUS, expect=self.model.read_status(), mask=status_mask)
        self.read(cwr.STATUS, expect=0, mask=status_mask)
        self.pending = {"map": len(self.ops), "eq": len(self.ops)}

    def finish(self, status_mask=0x20F):
        self.sync()
        self.wait(OP_WAIT_END)
        self.read(cwr.STATUS, expect=self.model.read_status(), mask=status_mask)
        self.read(cwr.STATUS, expect=0, mask=status_mask)
        self.ops.append(Op(OP_READ_FRAMES, cwr.FRAMES, mask=0xFFFF))
        self.ops.append(Op(OP_END))
        assert len(self.outcomes) == len(self.frames), "every frame needs an outcome"

    # FILES
    def write_files(self, directory):
        os.makedirs(directory, exist_ok=True)
        expected = []
        table = []
        for index, outcome in enumerate(self.outcomes):
            info = self.frames[index]
            if outcome is None:
                table.append(1 << 76 | info["number"] << 72)
                continue
            normal, other = outcome
            normal_start = len(expected)
            expected.extend(normal)
            other_start = normal_start
            if other != normal:
                other_start = len(expected)
                expected.extend(other)
            table.append(normal_start | len(normal) << 20 | other_start << 36 | len(other) << 56
                         | info["number"] << 72 | int(info["drain_figure"]) << 77
                         | int(info.get("idle", False)) << 78)

        self.params.update(reg_ops=len(self.ops), map_beats=len(self.map), eq_beats=len(self.eq),
                           exp_beats=len(expected), frames=len(self.frames))
        words = [self.params[name] for name in PARAMS]
        while len(words) > PARAMS_ALWAYS and words[-1] == 0:
            words.pop()
        write_hex(directory, "params.hex", words, 8)
        write_hex(directory, "regs.hex", [op.word() for op in self.ops], 32)
        write_hex(directory, "map.hex", [record.word() for record in self.map], 32)
        write_hex(directory, "eq.hex", [record.word() for record in self.eq], 80)
        write_hex(directory, "exp.hex", [int(flag) << 128 | word for flag, word in expected], 33)
        write_hex(directory, "frames.hex", table, 32)
        return len(expected)


def open_codewords(contexts):
    return {grant: contexts.owed[grant] for grant in range(cwr.GRANTS) if contexts.open[grant]}


def write_hex(directory, name, words, digits):
    with open(os.path.join(directory, name), "w") as out:
        out.write(HEADER)
        for word in words:
            out.write("%0*x\n" % (digits, word))


def check_codewords(beats, position):
    """Codeword ends again, from the bits each grant has put into its open codeword."""
    descriptors = [word for flag, word in beats if flag]
    for word in descriptors:
        grant = (word >> 8) & 0x3F
        bits = ((word >> 18) & 0xF) * ((word >> 22) & 0x7F)
        size = cwr.CODEWORD_BITS[(word >> 56) & 3]
        first = (word >> 29) & 1
        if first or grant not in position:
            position[grant] = (0, size)
        start, codeword = position[grant]
        end = (word >> 31) & 1
        end_bits = (word >> 32) & 0x3FF
        expected_end = codeword - start <= bits
        assert end == expected_end, "codeword end disagrees with the bit count"
        if end:
            assert end_bits == codeword - start
            start, codeword = bits - end_bits, size
        else:
            start += bits
        assert (word >> 42) & 0x3FFF == codeword - start, "owed disagrees with the bit count"
        position[grant] = (start, codeword)
        if (word >> 30) & 1:
            del position[grant]


def self_check():
    """Worked examples for the model, checked before any case is written."""
    table = cwr.ProfileTable()
    table.set_code(0, 0, 12)
    table.set_code(0, 1, 12)
    settings = cwr.Settings(8, 0, (0,) * 8)
    cells = [[list(range(8 * symbol, 8 * symbol + 8))] * 2 for symbol in range(8)]

    # 300 bits owed to a 16,200-bit codeword, then a full minislot at 12 bits a cell
    page = cwr.Page(3, 2, [cwr.Entry(grant=7), cwr.Entry(grant=7, first=True, last=True)], settings)
    contexts = cwr.Contexts()
    contexts.open[7] = True
    contexts.owed[7] = 300
    status = cwr.Status()
    wrap, reuse = cwr.plan(cwr.StoredFrame(page, cells), table, contexts, status)
    assert (wrap.end, wrap.end_bits, wrap.owed, wrap.first) == (True, 300, 300 + 16200 - 768, False)

    # First restarts the context of a reused grant, and last closes it
    assert (reuse.first, reuse.end, reuse.owed, reuse.last) == (True, False, 16200 - 768, True)
    assert not contexts.open[7] and status.bits == 0

    # Position major, symbol minor, four cells a beat
    assert wrap.data[:3] == [0, 8, 16] and wrap.data[8] == 1
    beats = cwr.decoder_beats([wrap])
    assert len(beats) == 17 and beats[1] == (False, 0 | 8 << 32 | 16 << 64 | 24 << 96)

    # Excluded and pilot cells are dropped and the rest move down
    pilots = (0, 0, 0x00000400, 0, 0, 0, 0, 0)
    entry = cwr.Entry(pilots=1, exclude=0x81)
    data = sum(cell << (32 * cell) for cell in range(8))
    assert cwr.data_cells(entry, cwr.Settings(8, 0, pilots), 1, data) == [1, 3, 4, 5, 6]
    assert cwr.data_cells(entry, cwr.Settings(8, 0, pilots), 0, data) == [1, 2, 3, 4, 5, 6]

    # A minislot without first on a closed context starts a codeword and is reported
    page = cwr.Page(3, 1, [cwr.Entry(grant=9, profile=0)], settings)
    status = cwr.Status()
    alone, = cwr.plan(cwr.StoredFrame(page, cells), table, cwr.Contexts(), status)
    assert alone.first and status.bits == cwr.NO_FIRST

    # An unused code skips the minislot
    page = cwr.Page(3, 1, [cwr.Entry(grant=9, profile=1, first=True)], settings)
    assert cwr.plan(cwr.StoredFrame(page, cells), table, cwr.Contexts(), cwr.Status()) == []


# CASES
def gaps(probability, longest):
    return lambda rng: rng.randint(1, longest) if rng.random() < probability else 0


def case_workload():
    case = Case("workload", seed=11, clk_sel=0, variants=VARIANTS_SWITCH, watchdog_us=200,
                figures=FIGURE_LATENCY)
    rng = case.rng
    plans = [(8, 64), (8, 80), (8, 48), (7, 64), (7, 56), (6, 48), (6, 40), (6, 40)]
    switch_word = 16 * 3

    settings = {k: cwr.Settings(k, CWSIZE, PILOTS) for k in (6, 7, 8)}
    entries = []
    for index, (k, blocks) in enumerate(plans):
        if index == 6:
            entries.append(sparse(blocks, [0], Burst(9, 3)))
            continue
        if index == 7:
            entries.append(sparse(blocks, [blocks - 1], Burst(10, 0)))
            continue
        bursts = [Burst(rng.randrange(64), rng.choice((0, 0, 1, 1, 2, 3, 4, 5, 6, 7)))
                  for _ in range(rng.randint(4, 8))]
        bursts = list({burst.grant: burst for burst in bursts}.values())
        leader = Burst(rng.choice([number for number in range(64)
                                   if number not in [burst.grant for burst in bursts]]), 3)
        while True:
            frame_entries = allocate(rng, blocks, settings[k], case.library, bursts + [leader])
            frame_entries[0] = cwr.Entry(leader.grant, 3, 0, 0)
            if set_flags(frame_entries, bursts + [leader], settings[k], case.library):
                break
        entries.append(frame_entries)

    # Every frame opens with profile 3 at block 0, whose bits per cell the switch changes
    new_word = 0
    for block in range(16):
        new_word |= (12 - (block % 5)) << (4 * block)
    assert new_word & 0xF != case.library.words[switch_word] & 0xF

    case.configure(8, words_used(entries) | {switch_word})
    case.read(cwr.ID, cwr.ID_VALUE)
    case.switch_table = case.plan_table.copy()
    case.switch_table.words[switch_word] = new_word

    for index, (k, blocks) in enumerate(plans):
        if index == 3:
            case.wait(OP_WAIT_PAGES, 3)
            case.write(cwr.CTRL, 1 | 7 << 4, replay=True)
        if index == 4:
            case.wait(OP_WAIT_PAGES, 4)
            case.write(cwr.PROF_ADDR, switch_word)
            case.write(cwr.PROF_LO, new_word & MASK32)
            case.write(cwr.PROF_HI, new_word >> 32, switch=True)
        if index == 5:
            case.wait(OP_WAIT_PAGES, 5)
            case.write(cwr.CTRL, 1 | 6 << 4, replay=True)
        last_wait = (WAIT_OUT, index) if index % 2 == 0 or index >= 6 else (WAIT_NONE, 0)
        case.add_frame(blocks, entries[index], last_wait=last_wait, eq_gap=gaps(0.05, 3),
                       map_gap=gaps(0.1, 4))
    case.finish()
    return case


def case_frame_b():
    case = Case("frame_b", seed=12, clk_sel=1, variants=VARIANTS_SWITCH, watchdog_us=120,
                figures=FIGURE_LATENCY | FIGURE_DRAIN | FIGURE_BOUND)
    rng = case.rng
    flat = tuple([0] * 8)
    settings = cwr.Settings(8, CWSIZE, flat)
    bursts = [Burst(grant, profile) for grant, profile in
              ((3, 0), (17, 0), (22, 0), (40, 0), (41, 0), (8, 1), (50, 2), (63, 6))]
    full = allocate(rng, 238, settings, case.library, bursts, unused=0, excluded=0,
                    patterns=(0,), run=(1, 12))
    first_block = sparse(16, [0], Burst(12, 0))
    last_block = sparse(16, [15], Burst(13, 0))

    case.configure(8, words_used([full, first_block, last_block]), pilots=flat)
    case.switch_table = case.plan_table     # the profile switch comes with the latency frames
    case.add_frame(238, full, drain_figure=True)
    case.add_frame(16, first_block, last_wait=(WAIT_OUT, 1))
    case.add_frame(16, last_block, last_wait=(WAIT_OUT, 2))
    case.checkpoint()

    # Latency of short frames in both modes
    add_latency(case)
    case.finish()
    return case


def alternating_frames(case, count, k, block_range, pilots=PILOTS):
    """Frames in pairs: the first leaves some bursts open, the second carries them on and closes all."""
    rng = case.rng
    settings = cwr.Settings(k, CWSIZE, pilots)
    patterns = tuple(pattern for pattern in range(4) if pilots[2 * pattern] or pilots[2 * pattern + 1]) + (0,)
    entries = []
    opening_count = 1 if block_range[0] <= 3 else 2 if block_range[0] <= 6 else 4
    fresh_count = 1 if block_range[0] <= 6 else 2
    for index in range(count // 2):
        grants = rng.sample(range(64), opening_count + fresh_count)
        opening = [Burst(grant, rng.choice((0, 1, 2, 3, 6)), ends=rng.random() < 0.4)
                   for grant in grants[:opening_count]]
        carried = [Burst(burst.grant, burst.profile, starts=False) for burst in opening if not burst.ends]
        fresh = [Burst(grant, rng.choice((0, 2, 4))) for grant in grants[opening_count:]]
        for bursts in (opening, carried + fresh):
            blocks = rng.randint(*block_range)
            entries.append(allocate(rng, blocks, settings, case.library, bursts,
                                    unused=0.05, excluded=0.05, patterns=patterns, run=(1, 2)))
    return entries


def reset_case(name, seed, scenario, clk_sel, count, k, block_range, iterations, tokens=False,
               watchdog_us=150, ready_mode=READY_HIGH, ready_percent=100, pilots=PILOTS, cut_trials=0,
               status_offsets=0):
    case = Case(name, seed=seed, clk_sel=clk_sel, scenario=scenario, variants=VARIANTS_FRESH,
                iterations=iterations, watchdog_us=watchdog_us, ready_mode=ready_mode,
                ready_percent=ready_percent)
    entries = alternating_frames(case, count, k, block_range, pilots)
    cut_entries = profile_cut_entries(cut_trials)
    case.configure(k, words_used(entries + cut_entries), pilots=pilots)
    for index, frame_entries in enumerate(entries):
        wait = (WAIT_TOKEN, index + 1) if tokens else (WAIT_NONE, 0)
        case.add_frame(len(frame_entries), frame_entries, header_wait=wait, first_wait=wait)
    if cut_trials:
        add_profile_cut(case, cut_entries)
    if status_offsets:
        add_status_cut(case, status_offsets)
    case.finish(status_mask=0)
    return case


# PROFILE WRITE CUT BY A REGISTER RESET
# Each trial frame holds its plan pass, and with it a PROF_HI write of a wrong word, until the
# bench releases the frame's last beat. A register reset cuts that write, and the bench then
# writes the right word again so that its request meets the cut write's late completion. The
# release moves by cut_step_ps a trial across about ten core cycles. Every trial frame and the
# closing frame read the word, so it must hold the right value once the second write is done.
# With 19 blocks the stream stops short of the last blocks' profile reads until the drain frees
# queue entries, so the write is applied about 55 ns after the release, where the new request
# arrives. With 14 it is applied at once and the two never meet.
CUT_PROFILE = 1
CUT_BLOCKS = 19
CUT_GRANT = 60


def profile_cut_entries(trials):
    frames = []
    for _ in range(trials + 1 if trials else 0):
        entries = [cwr.Entry(grant=CUT_GRANT, profile=CUT_PROFILE) for _ in range(CUT_BLOCKS)]
        entries[0].first = True
        entries[-1].last = True
        frames.append(entries)
    return frames


def add_profile_cut(case, frames):
    word = 16 * CUT_PROFILE
    good = case.library.words[word]
    bad = 0x1111111111111111
    assert bad != good
    trials = len(frames) - 1
    case.params.update(cut_trials=trials, cut_word=word, cut_bad_lo=bad & MASK32, cut_bad_hi=bad >> 32,
                       cut_good_lo=good & MASK32, cut_good_hi=good >> 32,
                       cut_release_ps=5300, cut_step_ps=300)
    for trial, entries in enumerate(frames):
        start = (WAIT_TOKEN, 2 * trial + 1)
        last = (WAIT_TOKEN, 2 * trial + 2) if trial < trials else (WAIT_NONE, 0)
        case.add_frame(len(entries), entries, header_wait=start, first_wait=start, last_wait=last)


# STATUS READ CUT BY A REGISTER PORT RESET
# The trials follow every earlier frame of the run. Each trial's traffic, released by a token
# after the bench's core reset, sets every core-kept sticky bit: a stray equalizer run, a stray map
# run, a page discarded by a newer frame, and a minislot without first on a closed context. The
# trials draw from their own seed, so the earlier content of the run leaves their traffic as it is.
CUT_OFFSETS = 41
STATUS_SEED = 81


def status_trial(case, trial, first_token):
    rng = case.rng
    token = (WAIT_TOKEN, first_token + trial + 1)
    number = (2 * trial) % 16
    grants = rng.sample(range(64), 3)
    discarded = [cwr.Entry(grant=grant, profile=0, first=True, last=True) for grant in grants]
    entries = [cwr.Entry(grant=grants[0], profile=0, last=True),
               cwr.Entry(grant=grants[1], profile=0, first=True, last=True),
               cwr.Entry(grant=grants[2], profile=0, first=True, last=True)]
    map_from = len(case.map)
    eq_from = len(case.eq)

    for index in range(2):
        case.eq.append(EqRecord(cwr.EqBeat(rng.getrandbits(256)), wait_kind=token[0] if index == 0 else WAIT_NONE,
                                wait_value=token[1] if index == 0 else 0))
        case.map.append(MapRecord(cwr.MapBeat(rng.getrandbits(64)), case.settings(),
                                  wait_kind=token[0] if index == 0 else WAIT_NONE,
                                  wait_value=token[1] if index == 0 else 0))
    case.add_frame(3, discarded, number=number, eq=False)
    case.add_frame(3, entries, number=(number + 1) % 16, first_wait=token)

    model = cwr.Model()
    for record in case.map[map_from:]:
        model.take_map(record.beat, record.settings)
    for record in case.eq[eq_from:]:
        model.take_eq(record.beat)
    for frame in model.frames():
        model.drain(frame, case.plan_table)
    assert model.read_status() == cwr.EQ_FRAMING | cwr.MAP_FRAMING | cwr.FRAME_DROPPED | cwr.NO_FIRST


def add_status_cut(case, offsets):
    """Trials in mode A and then in mode B, with tokens after those of the profile write cut."""
    first_token = 2 * case.params["cut_trials"] + 1 if case.params["cut_trials"] else 0
    case.params.update(status_trials=offsets, status_step_ps=2000, status_frame=len(case.frames),
                       status_token=first_token)
    case.rng = random.Random(STATUS_SEED)
    for trial in range(2 * offsets):
        status_trial(case, trial, first_token)


def case_reset_core():
    return reset_case("reset_core", 21, SCENARIO_CORE, 0, 36, 6, (6, 10), 6)


def case_reset_core_b():
    return reset_case("reset_core_b", 22, SCENARIO_CORE, 1, 36, 6, (6, 10), 6)


def case_reset_dec():
    return reset_case("reset_dec", 23, SCENARIO_DEC, 0, 22, 7, (8, 12), 6)


def case_reset_reg():
    return reset_case("reset_reg", 24, SCENARIO_REG, 0, 56, 6, (4, 8), 10, cut_trials=24,
                      status_offsets=CUT_OFFSETS, watchdog_us=300)


def case_reset_random():
    return reset_case("reset_random", 25, SCENARIO_RANDOM, 0, 150, 6, (2, 5), 21, watchdog_us=250)


def case_reset_sweep():
    return reset_case("reset_sweep", 26, SCENARIO_SWEEP, 0, 250, 6, (2, 2), 0, tokens=True,
                      pilots=PILOTS[:4] + (0,) * 4,
                      watchdog_us=300)


def case_backpressure():
    case = Case("backpressure", seed=31, clk_sel=0, ready_mode=READY_STALLS, ready_percent=45,
                stall_cycles=1500, watchdog_us=200)
    rng = case.rng
    settings = cwr.Settings(8, CWSIZE, PILOTS)
    grants = rng.sample(range(64), 10)
    entries = []
    open_bursts = {}
    for index in range(6):
        bursts = []
        for grant in grants:
            if rng.random() < 0.7 or grant in open_bursts:
                profile = open_bursts.get(grant, rng.choice((0, 0, 1, 2, 3, 6)))
                ends = rng.random() < 0.3 or index == 5
                bursts.append(Burst(grant, profile, starts=grant not in open_bursts, ends=ends))
        open_bursts = {burst.grant: burst.profile for burst in bursts if not burst.ends}
        entries.append(allocate(rng, rng.randint(36, 64), settings, case.library, bursts))
    case.configure(8, words_used(entries))
    for frame_entries in entries:
        case.add_frame(len(frame_entries), frame_entries, eq_gap=gaps(0.02, 2))
    case.finish()
    return case


def case_small():
    case = Case("small", seed=41, clk_sel=0, ready_mode=READY_RANDOM, ready_percent=70,
                watchdog_us=150)
    rng = case.rng
    settings6 = cwr.Settings(6, CWSIZE, PILOTS)
    settings8 = cwr.Settings(8, CWSIZE, PILOTS)

    tiny = []
    for index in range(10):
        entry = cwr.Entry(grant=rng.randrange(64), profile=rng.choice((0, 1, 2, 3, 4, 6, 7)),
                          pilots=rng.randrange(4), exclude=rng.choice((0, 0, 0x81, 0x10)),
                          first=True, last=True)
        tiny.append([entry])
    sparse_frames = []
    for index in range(4):
        blocks = rng.randint(20, 40)
        granted = sorted(rng.sample(range(blocks), rng.randint(1, 3)))
        sparse_frames.append(sparse(blocks, granted, Burst(rng.randrange(64), rng.choice((0, 2, 3))),
                                    pilots=rng.randrange(4)))
    large_k = []
    for index in range(4):
        blocks = rng.randint(1, 3)
        large_k.append(allocate(rng, blocks, settings8, case.library,
                                [Burst(rng.randrange(64), rng.choice((0, 1, 3)))], unused=0, excluded=0))
    assert all(carries_data(entries[0], 0, settings6, case.library) for entries in tiny)

    # Register port checks, with K written below its range
    words = words_used(tiny + sparse_frames + large_k)
    case.configure(3, words)
    case.read(cwr.CTRL, 0x61)
    case.read(cwr.ID)
    case.read(cwr.CWSIZE)
    case.read(cwr.PILOT0 + 7)
    case.read(cwr.PROF_ADDR)
    case.read(cwr.PROF_LO)
    case.read(cwr.PROF_HI)
    case.write(0x20, 0x12345678)
    case.read(0x20, 0)
    case.read(0x3E, 0)
    case.write(cwr.PROF_ADDR, 0xFF)
    case.write(cwr.PROF_LO, 0)
    case.write(cwr.PROF_HI, 0)
    case.read(cwr.PROF_ADDR, 0)

    # Smallest frames and sparse grants, maps taken as soon as map_ready allows
    for entries in tiny:
        case.add_frame(1, entries, eq_gap=gaps(0.3, 12))
    for entries in sparse_frames:
        case.add_frame(len(entries), entries, eq_gap=gaps(0.2, 20))

    # K written above its range
    case.wait(OP_WAIT_PAGES, len(case.frames))
    case.write(cwr.CTRL, 1 | 15 << 4, replay=True)
    case.read(cwr.CTRL, 0x81)
    for entries in large_k:
        case.add_frame(len(entries), entries, eq_gap=gaps(0.3, 6))
    case.wait(OP_WAIT_PAGES, len(case.frames))
    case.write(cwr.CTRL, 1 | 7 << 4, replay=True)
    case.read(cwr.CTRL, 0x71)
    case.finish()
    return case


def case_grant_reuse():
    case = Case("grant_reuse", seed=51, clk_sel=0, watchdog_us=200)
    rng = case.rng
    settings = cwr.Settings(8, CWSIZE, PILOTS)

    # Grant 5 opens a 5,940-bit codeword in the last block, 5,300 bits owed, and the next frame
    # gives the number to a new burst; grants 20 to 22 carry 16,200-bit codewords at 12 bits a cell
    long_bursts = [Burst(grant, 0, ends=False) for grant in (20, 21, 22)]
    frames = []
    first = allocate(rng, 48, settings, case.library, long_bursts + [Burst(30, 2)], unused=0.05,
                     excluded=0.05, patterns=(0, 1))
    first[47] = cwr.Entry(grant=5, profile=1, pilots=0, first=True)
    frames.append(first)
    carried = [Burst(grant, 0, starts=False, ends=False) for grant in (20, 21, 22)]
    second = allocate(rng, 48, settings, case.library, carried + [Burst(31, 3)], unused=0.05,
                      excluded=0.05, patterns=(0, 2))
    second[0] = cwr.Entry(grant=5, profile=2, pilots=0, first=True, last=True)
    frames.append(second)
    third = allocate(rng, 56, settings, case.library,
                     [Burst(20, 0, starts=False), Burst(21, 0, starts=False),
                      Burst(22, 0, starts=False, ends=False), Burst(5, 6)],
                     unused=0.05, excluded=0.05)
    frames.append(third)

    # A minislot without first on a closed context, and grant 22 reused with first
    fourth = allocate(rng, 40, settings, case.library,
                      [Burst(33, 1, starts=False), Burst(22, 0), Burst(20, 2)], unused=0, excluded=0)
    frames.append(fourth)

    # Codeword size of profile 2 changed while grant 40 holds a codeword of it open
    fifth = allocate(rng, 40, settings, case.library, [Burst(40, 2, ends=False), Burst(41, 0)])
    sixth = allocate(rng, 40, settings, case.library, [Burst(40, 2, starts=False), Burst(42, 2)])
    frames.extend([fifth, sixth])

    case.configure(8, words_used(frames))
    for index, entries in enumerate(frames):
        if index == 5:
            case.wait(OP_WAIT_PAGES, 5)
            case.write(cwr.CWSIZE, CWSIZE & ~(3 << 4) | 1 << 4, replay=True)
        case.add_frame(len(entries), entries, eq_gap=gaps(0.05, 4))
    case.finish()
    return case


def case_errors():
    case = Case("errors", seed=61, clk_sel=0, watchdog_us=150)
    rng = case.rng
    settings = cwr.Settings(6, CWSIZE, PILOTS)

    def frame_entries(blocks):
        return allocate(rng, blocks, settings, case.library,
                        [Burst(rng.randrange(64), rng.choice((0, 1, 2)))], unused=0.1, excluded=0.1)

    plans = [frame_entries(rng.randint(3, 9)) for _ in range(14)]
    case.configure(6, words_used(plans))

    # Stray beats, wrong symbol flags and map framing
    case.stray_eq(3)
    case.add_frame(len(plans[0]), plans[0], number=13)

    def bad_flags(beats):
        beats[1].sos = True
        beats[len(beats) // 2].eos = not beats[len(beats) // 2].eos
        beats[-1].sof = True

    case.add_frame(len(plans[1]), plans[1], number=14, flags=bad_flags)
    case.stray_map(2)
    case.add_frame(len(plans[2]), plans[2], number=15, last_late=True)
    case.checkpoint()

    # A page without its frame, and a page cut short: both are discarded
    case.add_frame(len(plans[3]), plans[3], number=0, eq=False)
    case.add_frame(len(plans[4]), plans[4], number=1, eq=False, last_early=True)
    case.add_frame(len(plans[5]), plans[5], number=2)
    case.checkpoint()

    # A frame whose page never came is dropped up to the next frame start
    blocks = len(plans[6])
    case.add_page(cwr.Page(4, blocks, plans[6]), len(case.frames) + 1)
    case.add_orphan(3, blocks + 3)
    case.add_eq(case.frame_eq(4, plans[6]), case.add_orphan_index(4))
    case.checkpoint()

    # Page older by seven frames, and a frame older by eight
    case.add_frame(len(plans[7]), plans[7], number=5, eq=False)
    case.add_frame(len(plans[8]), plans[8], number=12)
    blocks = len(plans[9])
    case.add_page(cwr.Page(13, blocks, plans[9]), len(case.frames) + 1)
    case.add_orphan(5, 1)
    case.add_eq(case.frame_eq(13, plans[9]), case.add_orphan_index(13))
    case.checkpoint()

    # Headers with 0 or 239 blocks are dropped with their beats, and a header restarts an open page
    case.raw_map([cwr.MapBeat(0 | 14 << 8, first=True)] + [cwr.MapBeat(rng.getrandbits(64)) for _ in range(2)])
    case.raw_map([cwr.MapBeat(239 | 14 << 8, first=True)] + [cwr.MapBeat(rng.getrandbits(64)) for _ in range(3)])
    cut = cwr.page_beats(cwr.Page(14, len(plans[10]), plans[10]))[:2]
    cut[-1].last = False
    case.raw_map(cut)
    case.add_frame(len(plans[11]), plans[11], number=14)
    case.checkpoint()

    # A burst without first on a closed context
    entries = plans[12]
    for entry in entries:
        entry.first = False
    case.add_frame(len(entries), entries, number=15)
    case.add_frame(len(plans[13]), plans[13], number=0)
    case.finish()
    return case


# LATENCY OF SHORT FRAMES
# Every idle frame is held until the frames before it have left, so the drain is idle when its
# last beat is taken. The frames after it follow back to back with one minislot each, so that
# the longer ones find the drain idle as well. The first frame in each mode is the smallest
# one: K = 6, B = 1, its page loaded 100 ns ahead.
LATENCY_BLOCKS = (1, 2, 3, 5, 16)
LATENCY_RUN = 3
LATENCY_SEED = 71
SWITCH_PROFILE = 9


def latency_library():
    table = profile_library()
    for block in range(256):
        table.set_code(0, block, 4)
        table.set_code(SWITCH_PROFILE, block, 1 + (block * 7) % 12)
    return table


class Numbers:
    def __init__(self):
        self.next = 0

    def take(self):
        number, self.next = self.next, (self.next + 1) % 16
        return number


def pages_loaded(case):
    return sum(1 for record in case.map if record.beat.last)


def hold_after_frames(case):
    """Waits for every frame so far; the waits that follow replace any checkpoint gate."""
    case.pending = {"map": 0, "eq": 0}
    start = len(case.ops)
    case.wait(OP_WAIT_FRAMES, len(case.frames))
    return start


def latency_entries(rng, k, blocks, library, alone=None):
    """A few bursts over the whole frame, or one minislot alone in block alone."""
    grant = rng.randrange(64)
    if alone is not None:
        return sparse(blocks, [alone], Burst(grant, rng.choice((0, 1, 2))), pilots=rng.randrange(4))
    settings = cwr.Settings(k, CWSIZE, PILOTS)
    grants = rng.sample(range(64), min(blocks, rng.randint(1, 3)))
    bursts = [Burst(grant, rng.choice((0, 1, 2, 3))) for grant in grants]
    return allocate(rng, blocks, settings, library, bursts, unused=0.1, excluded=0.1, run=(1, 3))


def smallest_frame(case, numbers):
    start = hold_after_frames(case)
    case.wait(OP_WAIT_PAGES, pages_loaded(case) + 1)
    case.wait(OP_WAIT_NS, 100)
    entries = [cwr.Entry(grant=0, profile=0, first=True, last=True)]
    assert entries[0].encode() == 0x00300000
    numbers.next = 3
    case.add_frame(1, entries, number=numbers.take(), header_wait=(WAIT_OPS, start + 1),
                   first_wait=(WAIT_OPS, start + 3), idle=True)


def latency_groups(case, numbers, k_values):
    rng = case.rng
    for k in k_values:
        if case.settings().k != k:
            case.wait(OP_WAIT_PAGES, pages_loaded(case))
            case.write(cwr.CTRL, 1 | k << 4, replay=True)
        for blocks in LATENCY_BLOCKS:
            for position in range(1 + LATENCY_RUN):
                alone = None if position == 0 else blocks - 1 if position % 2 else 0
                entries = latency_entries(rng, k, blocks, case.library, alone)
                idle = position == 0
                first_wait = (WAIT_OUT, len(case.frames)) if idle else (WAIT_NONE, 0)
                case.add_frame(blocks, entries, number=numbers.take(), first_wait=first_wait, idle=idle)


def switch_word(old):
    word = 0
    for block in range(16):
        word |= (13 - ((old >> (4 * block)) & 0xF)) << (4 * block)
    return word


def profile_switch(case, numbers):
    """A PROF_HI write after the frame's page is loaded and before its first beat."""
    rng = case.rng
    word = 16 * SWITCH_PROFILE
    new = switch_word(case.library.words[word])
    case.switch_table = case.plan_table.copy()
    case.switch_table.words[word] = new
    grant = rng.randrange(64)
    entries = [cwr.Entry(grant=grant, profile=SWITCH_PROFILE, pilots=rng.randrange(4)) for _ in range(8)]
    entries[0].first = True
    entries[-1].last = True

    start = hold_after_frames(case)
    case.add_frame(8, entries, number=numbers.take(), header_wait=(WAIT_OPS, start + 1),
                   first_wait=(WAIT_OPS, start + 6), idle=True)
    case.wait(OP_WAIT_PAGES, pages_loaded(case))
    case.wait(OP_WAIT_NS, 200)
    case.write(cwr.PROF_ADDR, word)
    case.write(cwr.PROF_LO, new & MASK32)
    case.write(cwr.PROF_HI, new >> 32, switch=True)
    assert len(case.ops) == start + 6

    # A page completed after the acknowledge must take the new word
    later = [cwr.Entry(grant=grant, profile=SWITCH_PROFILE, first=True), cwr.Entry(grant=grant, profile=0, last=True)]
    case.add_frame(2, later, number=numbers.take())


def write_meets_frame(case, numbers, k, blocks, gaps):
    """A PROF_HI write whose request rises just before or after the first beat of a frame whose page is loaded.

    The first beat comes a gap of core cycles after the PROF_LO write is done, and the sequencer raises
    the PROF_HI request within a reg_clk period of that. The write carries the word that the table
    already holds, so the frame's plan does not depend on the order."""
    if case.settings().k != k:
        case.wait(OP_WAIT_PAGES, pages_loaded(case))
        case.write(cwr.CTRL, 1 | k << 4, replay=True)
    for gap in gaps:
        entries = sparse(blocks, [0], Burst(case.rng.randrange(64), 0))
        start = hold_after_frames(case)
        first = len(case.eq)
        case.add_frame(blocks, entries, number=numbers.take(), header_wait=(WAIT_OPS, start + 1),
                       first_wait=(WAIT_OPS_GAP, start + 5), idle=True)
        case.eq[first].gap = gap
        case.wait(OP_WAIT_PAGES, pages_loaded(case))
        case.wait(OP_WAIT_NS, 200)
        case.write(cwr.PROF_ADDR, 0)
        case.write(cwr.PROF_LO, case.table.words[0] & MASK32)
        case.write(cwr.PROF_HI, case.table.words[0] >> 32)
        assert len(case.ops) == start + 6


def discard(case, numbers, page_first):
    """A page discarded by a newer frame, between frames that carry the same grants' codewords.

    With page_first the newer frame's page is loaded with the discarded one before the frame
    arrives; otherwise the frame arrives first and waits for its page."""
    grants = case.rng.sample(range(64), 2)
    opening = [cwr.Entry(grant=grants[0], profile=0, first=True), cwr.Entry(grant=grants[1], profile=1, first=True),
               cwr.Entry(grant=grants[0], profile=0)]
    skipped = [cwr.Entry(grant=grants[0], profile=0, last=True), cwr.Entry(grant=grants[1], profile=2, first=True),
               cwr.Entry(grant=grants[1], profile=1, last=True)]
    carried = [cwr.Entry(grant=grants[1], profile=1), cwr.Entry(grant=grants[0], profile=0),
               cwr.Entry(grant=grants[0], profile=0, last=True), cwr.Entry(grant=grants[1], profile=1, last=True)]

    start = hold_after_frames(case)
    case.add_frame(3, opening, number=numbers.take(), header_wait=(WAIT_OPS, start + 1),
                   first_wait=(WAIT_OPS, start + 1), idle=True)
    case.add_frame(3, skipped, number=numbers.take(), eq=False)

    start = hold_after_frames(case)
    if page_first:
        case.add_frame(4, carried, number=numbers.take(), first_wait=(WAIT_OPS, start + 3), idle=True)
        case.wait(OP_WAIT_PAGES, pages_loaded(case))
        case.wait(OP_WAIT_NS, 200)
    else:
        case.wait(OP_WAIT_PAGES, pages_loaded(case))
        case.wait(OP_WAIT_NS, 200)
        case.add_frame(4, carried, number=numbers.take(), header_wait=(WAIT_OPS, start + 4),
                       first_wait=(WAIT_OPS, start + 3), idle=True)
        case.wait(OP_WAIT_NS, 300)
    case.add_frame(2, [cwr.Entry(grant=grants[0], profile=0, first=True, last=True),
                       cwr.Entry(grant=grants[1], profile=2, first=True, last=True)], number=numbers.take())
    case.checkpoint()


def add_latency(case):
    """Short frames in mode A and then in mode B, after every earlier frame of the run has left.

    The frames draw from their own seed and profile table, which is loaded over the earlier one."""
    case.rng = random.Random(LATENCY_SEED)
    case.library = latency_library()
    numbers = Numbers()
    case.wait(OP_WAIT_FRAMES, len(case.frames))
    case.wait(OP_SELECT, 0)
    case.configure(6, {16 * profile for profile in (0, 1, 2, 3, SWITCH_PROFILE, UNUSED_PROFILE)})
    case.switch_table = case.plan_table

    # Mode A
    smallest_frame(case, numbers)
    latency_groups(case, numbers, (6, 7, 8))
    profile_switch(case, numbers)
    discard(case, numbers, page_first=True)
    write_meets_frame(case, numbers, 6, 1, range(0, 62, 2))
    write_meets_frame(case, numbers, 6, 3, range(22, 42, 4))
    write_meets_frame(case, numbers, 6, 9, range(22, 42, 4))
    write_meets_frame(case, numbers, 8, 1, range(20, 44, 2))
    write_meets_frame(case, numbers, 8, 2, range(22, 42, 4))

    # Mode B
    case.wait(OP_WAIT_FRAMES, len(case.frames))
    case.wait(OP_SELECT, 1)
    case.write(cwr.CTRL, 0x61, replay=True)
    smallest_frame(case, numbers)
    latency_groups(case, numbers, (6, 7, 8))
    discard(case, numbers, page_first=False)
    write_meets_frame(case, numbers, 6, 1, range(0, 46, 2))
    write_meets_frame(case, numbers, 6, 5, range(14, 34, 4))
    write_meets_frame(case, numbers, 7, 1, range(14, 34, 2))


CASES = {
    "workload": case_workload,
    "frame_b": case_frame_b,
    "reset_core": case_reset_core,
    "reset_core_b": case_reset_core_b,
    "reset_dec": case_reset_dec,
    "reset_reg": case_reset_reg,
    "reset_random": case_reset_random,
    "reset_sweep": case_reset_sweep,
    "backpressure": case_backpressure,
    "small": case_small,
    "grant_reuse": case_grant_reuse,
    "errors": case_errors,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's case files under tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    directory = os.path.dirname(os.path.abspath(__file__))
    self_check()
    for name in arguments.names or CASES:
        case = CASES[name]()
        beats = case.write_files(os.path.join(directory, name))
        print("%-14s %3d frames %5d eq beats %4d map beats %5d expected beats %3d register operations"
              % (name, len(case.frames), len(case.eq), len(case.map), beats, len(case.ops)))


if __name__ == "__main__":
    main()
