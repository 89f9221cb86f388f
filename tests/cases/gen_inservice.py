#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases as cases  # noqa: E402
from gen_cases import Burst, Case, allocate, cwr, set_flags, words_used  # noqa: E402

HEADER = "// gen_inservice.py made this file\n"
K = 8
BLOCKS = 238
FRAMES = 2
SYMBOL_PERIOD_NS = 20000
MAP_AHEAD = 6           # a page goes out this many symbols before its frame starts
NO_GATE = 0xFFFF

PARAMS = ("reg_writes", "map_beats", "eq_beats", "exp_beats", "descriptors", "frames",
          "symbols", "blocks", "symbol_period_ns", "window_ns")


# Each frame carries ten modems' bursts. Two bursts of the first frame stay open into the
# second, and the page after the last frame is loaded ahead too, as in service.
def frame_plans(case):
    rng = case.rng
    settings = cwr.Settings(K, cases.CWSIZE, cases.PILOTS)
    grants = rng.sample(range(64), 30)
    profiles = (0, 0, 1, 1, 2, 3, 6)
    opening = [Burst(grant, rng.choice(profiles), ends=index >= 2) for index, grant in enumerate(grants[:10])]
    carried = [Burst(burst.grant, burst.profile, starts=False) for burst in opening if not burst.ends]
    second = carried + [Burst(grant, rng.choice(profiles)) for grant in grants[10:18]]
    following = [Burst(grant, rng.choice(profiles)) for grant in grants[18:28]]
    plans = []
    for bursts in (opening, second, following):
        while True:
            entries = allocate(rng, BLOCKS, settings, case.library, bursts, unused=0.04, excluded=0.02,
                               patterns=(0, 1, 1, 2), run=(4, 20))
            if set_flags(entries, bursts, settings, case.library):
                break
        plans.append(entries)
    return plans


def build(seed):
    case = Case("inservice", seed=seed, clk_sel=0)
    plans = frame_plans(case)
    case.configure(K, words_used(plans))
    for index, entries in enumerate(plans):
        case.add_frame(BLOCKS, entries, eq=index < FRAMES)
    case.finish()
    return case


def write_hex(directory, name, words, digits):
    with open(os.path.join(directory, name), "w") as out:
        out.write(HEADER)
        for word in words:
            out.write("%0*x\n" % (digits, word))


def write_files(case, directory):
    os.makedirs(directory, exist_ok=True)

    # REGISTER WRITES
    writes = [op for op in case.ops if op.code == cases.OP_WRITE]
    reg_words = [op.address << 32 | op.data & cases.MASK32 for op in writes]

    # MAP BEATS
    # Bits 81:66 give the symbol from whose start a beat may go out. The first page is loaded
    # before the measured window opens.
    map_words = []
    page = -1
    for record in case.map:
        beat = record.beat
        if beat.first:
            page += 1
        gate = 0 if page == 0 else page * K - MAP_AHEAD
        map_words.append(beat.data | int(beat.first) << 64 | int(beat.last) << 65 | gate << 66)

    # EQUALIZER BEATS
    eq_words = []
    for record in case.eq:
        beat = record.beat
        eq_words.append(beat.data | int(beat.sos) << 256 | int(beat.eos) << 257 | int(beat.sof) << 258
                        | beat.frame << 259)

    # EXPECTED DECODER BEATS
    expected = []
    for outcome in case.outcomes:
        normal, _ = outcome
        expected.extend(normal)
    exp_words = [int(flag) << 128 | word for flag, word in expected]
    descriptors = sum(1 for flag, _ in expected if flag)

    symbols = FRAMES * K
    params = dict(reg_writes=len(reg_words), map_beats=len(map_words), eq_beats=len(eq_words),
                  exp_beats=len(exp_words), descriptors=descriptors, frames=FRAMES, symbols=symbols,
                  blocks=BLOCKS, symbol_period_ns=SYMBOL_PERIOD_NS, window_ns=symbols * SYMBOL_PERIOD_NS)
    if len(eq_words) != symbols * BLOCKS:
        raise ValueError("%d equalizer beats where %d symbols of %d blocks are due" % (
            len(eq_words), symbols, BLOCKS))
    write_hex(directory, "params.hex", [params[name] for name in PARAMS], 8)
    write_hex(directory, "regs.hex", reg_words, 10)
    write_hex(directory, "map.hex", map_words, 21)
    write_hex(directory, "eq.hex", eq_words, 66)
    write_hex(directory, "exp.hex", exp_words, 33)
    return params


def main():
    parser = argparse.ArgumentParser(description="Writes the in-service workload under tests/cases/inservice.")
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--out", default=os.path.join(HERE, "inservice"))
    arguments = parser.parse_args()
    case = build(arguments.seed)
    params = write_files(case, arguments.out)
    print("inservice: %d frames of %d symbols x %d beats, %d register writes, %d map beats, "
          "%d decoder beats with %d descriptors" % (
              params["frames"], K, BLOCKS, params["reg_writes"], params["map_beats"],
              params["exp_beats"], params["descriptors"]))


if __name__ == "__main__":
    main()
