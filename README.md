# Goyang-CWR

Goyang-CWR is the upstream OFDMA minislot-to-codeword reassembler of one
96 MHz channel of a remote-PHY node. It takes equalized cells symbol by symbol
from the equalizer, keeps a whole frame of six to eight symbols in nine symbol
slots of SRAM, plans every grant's codewords ahead of the frame's arrival, and
sends each minislot's cells to the decoder cluster in de-interleaved order
behind a descriptor that marks the codeword end with a bit offset. It is one
flat block on ASAP7: 45,187 cells at synthesis and 24 SRAM macros, with a
1.125 GHz core in mode A, 750 MHz in mode B behind a glitch-free clock mux,
and scan shift as the third mode.

![Routed layout](doc/routed.png)

The routed layout of commit f2e6d4f, from its clean build (`make
routed-picture`; the floorplan is that of release 1.2): the store field of
eighteen banks flush with the south edge, map pages in
the north-west corner, profile table and grant contexts in the north-east
corner, the output FIFO's register files on the east edge. M6 (orange)
carries the crossbar's east-west buses over the field; the 30 reserved M7
bands stay empty.

## Status

The design is **not signed off**. Release 1.2, commit 834b24a, stays the
released design and builds from that commit (its record is
`runs/release_1_2.rst`).

Main carries the clock gating of release 1.3, whose power job is deferred
and which is not released (`runs/release_1_3.rst`), and the following
(`runs/port_mends.rst`, `runs/write_latency.rst`):

- A frame's plan does not wait for the frame's first beat. Grant lookup
  streams the oldest loaded page as soon as the previous page's end record
  is taken, and the plan pass holds those records ahead of the context read
  until ingest accepts the page.
- A profile table write waits until the page in the stream has read its
  last block's profile word. That page keeps the words it read, and the
  next page reads the new table. Only a page of more than eight blocks that
  the plan pass holds before that read streams again after the write.
- A `STATUS` read cut by `reg_rst_n` does not lose the sticky bits it
  cleared. The core keeps them until the register side confirms that the
  host took them.
- The hand-off views give every output an early figure: an early Liberty
  view per mode and corner, compared with the block's own earliest derated
  arrival.
- `reg_rst_n` is bounded by the core period in mode A and mode B, since it
  also enters a synchronizer on the core clock.

The bench's `frame_b` run fails any frame above 16 core cycles, among them
frames whose first beat meets a profile write, and `reset_reg` cuts `STATUS`
reads and profile writes with `reg_rst_n`.

The figures below come from one clean clone of main with `build/` empty,
built on 8 threads. The flow stages through the fast round ran at commit
75c7065 (2 h 35 min; the machine's memory in use peaked at
30.6 GiB during the first detailed route, with a CI run beside it). The
setup round of threshold swaps (`make eco-setup`), the final stage, `make
signoff` and `make release` ran at f2e6d4f, which changes no input of the
earlier stages; the later commits change only documents and run records.
The record run (`signoff run --record`)
gave **SIGNOFF PASS** at level `cwr`, 27 checks pass and seven not
applicable: lock (the clone lies outside the project's folder, and `signoff
lock` in the checkout gives LOCK PASS), frozen, antenna, rebuilt, levels,
faults and record, which that run writes. The release run (`signoff run
--release`, in a run of its own on the same database) gave **SIGNOFF
PASS**, 28 checks pass with its record check, six not applicable. The own
checks pass but one: the clock switch on the final netlist, whose
shortest phase at the mux output lies 0.01 to 0.13 ps under half the `clk_a`
period; it stands in `signoff/pending`, so the design is not signed off.
Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates.

| target | limit | layout of f2e6d4f | release 1.2 (834b24a) | run |
|---|---|---|---|---|
| setup, mode_a, worst at SS / TT / FF | 0 | +19.4 / +150.8 / +180.1 ps | +41.0 / +150.0 / +188.6 ps | record run |
| setup, mode_b, worst at SS / TT / FF | 0 | +77.8 / +171.0 / +180.1 ps | +86.6 / +185.0 / +241.0 ps | record run |
| hold, mode_a, worst at SS / TT / FF | 0 | +23.8 / +10.3 / +0.4 ps | +20.0 / +10.0 / +3.0 ps | record run |
| hold, mode_b, worst at SS / TT / FF | 0 | +23.8 / +10.3 / +0.4 ps | +20.0 / +10.0 / +3.0 ps | record run |
| hold, shift, worst at SS / TT / FF | 0 | +16.5 / +10.3 / +0.4 ps | +10.4 / +10.0 / +3.0 ps | record run |
| static IR drop, worst rail | 3% | 1.68% (11.7 mV) | 1.29% (9.0 mV) | record run |
| clock-pin slew at TT | 60 ps | 40.4 ps | 54.1 ps | record run |
| clock insertion from clk_a / clk_b, SS | 350 ps | 329.6 / 328.9 ps | 322.2 / 321.2 ps | `make figures` |
| clock insertion from clk_a / clk_b, FF | 350 ps | 233.0 / 233.1 ps | 242.4 / 242.3 ps | `make figures` |
| clock skew, core / decoder / register tree, SS | 80 ps | 74.7 / 19.6 / 8.9 ps | 72.2 / 31.1 / 11.0 ps | `make figures` |
| clock skew, core / decoder / register tree, FF | 80 ps | 61.0 / 14.8 / 9.2 ps | 75.8 / 28.1 / 11.3 ps | `make figures` |
| SLVT share of standard cells | 35% | 27.4% | 21.0% | `make figures` |
| utilization (cells and macros, no fillers) | 48% at the floorplan | 50.4% | 50.1% | `make figures` |
| die area | 76,500 um2 | 74,069 um2 | 76,459 um2 | record run |
| DRC, LVS, routing, grid, placement, macros, crossings, constraints | pass | pass (the kit has no antenna rules) | pass | record run |
| gate-level bench, synthesized and final netlists | 12 of 12 from four starts | 24 of 24 | 24 of 24 | record run |
| equivalence, RTL to netlist to layout | pass | pass | pass | record run |
| bench latency, last input beat to first cell beat, workload run / worst run | 16 core cycles | 12 / 13; `frame_b` fails any frame above 16 | 12 (workload run) | record run |
| drain of a full frame in mode B | 4,180 cycles | 4,046 | 4,046 | record run |
| mutants caught, all modules / control logic | 85% / 70% | 90% / 95% | 86.7% / 95% | record run |
| line and branch coverage | 90% | 98.8% and 96.4% | 98.7% and 96.7% | record run |
| cells at synthesis | about 50,000 | 45,187 | 57,118 | record run |
| flops behind clock gates | none set | 6,138 of 9,299 (66.0%), 520 gates | 0 of 9,286 | `make gated-flops` |
| hold cells, port / scan / SRAM input / functional | none set | 3,244: 1,588 / 89 / 195 / 1,372 | 2,861 in all | `make hold-cells` |
| power at TT, sign-off workload, mode_a / mode_b / shift (Liberty; with the macros' stated power) | none set | 22.9 / 17.0 / 16.8 mW; 106.9 / 101.0 / 100.8 mW | 108.5 / 75.3 / 17.3 mW; 192.5 / 159.3 / 101.3 mW | `make power` |
| scan flush, 8 chains through the final netlist, SE and random D asserted | pass | pass (9,289 SDFH, 1,725 shift cycles) | pass (9,276 SDFH, 1,723 shift cycles) | `make scan-flush` |
| clock switch on the RTL: shortest pulse at the mux output | 444.44 ps | 444.44 ps; 200 switches each way, 200 moves back, legs never on together, no cell lost or repeated | the same | `make clock-switch` |
| clock switch on the final netlist: shortest high / low phase at the mux output, SS / TT / FF, 50% source at the clk_a pin | 444.44 ps | **444.31** / 444.57, **444.43** / 444.45, 444.48 / **444.40** ps | **444.40** / 444.48, 444.49 / **444.39**, 444.50 / **444.38** ps | `make clock-switch-layout` |
| rise-fall residual at the mux output, SS / TT / FF | none set | +0.108 / +0.012 / -0.033 ps | +0.041 / -0.048 / -0.064 ps | `make clock-switch-layout` |
| shift view: register clock pins with a rising scan_clk arrival, core / dec / reg / mux | all | 8,835 / 41 / 439 / 10 of the same, at SS and FF | 8,825 / 41 / 436 / 10 | `make shift-view` |
| capture, hold at SS / FF (report only) | none set | 380 / 404 core D pins fail, all launched from the reg_clk or dec_clk tree; masked in the test procedure | 329 / 379 | `make capture` |
| four-state start; a source parked high shows the stated failure | pass | pass / pass | pass / pass | `make four-state parked-clock` |
| hand-off views written, derated, compared and read back | all | all eighteen Liberty views (late and early) within 2.3 ps of our own derated port timing, shift included; early outputs exact at the SDC's load | all nine Liberty views within 2.2 ps | `make handoff` |

Open items:

- The clock switch on the final netlist (in `signoff/pending`): the
  shortest high phase at the mux output is 444.31 ps at SS and 444.43 ps at TT,
  and the shortest low phase 444.40 ps at FF, against 444.44 ps.
  Three attempts have missed it: the
  OR3 merge of 1.0 (415.96 ps), the NAND2 leg and NAND3 merge sized at an
  assumed load in 1.1 (443.34 ps), and the trim on the routed nets in 1.2.
  The residual changes sign between corners, so no choice of discrete cells
  makes it zero at all three, and with an exactly 50% source any residual
  shortens one phase. The external driver's own rise-fall difference, about
  6 ps at SS, is the chip's.
- A frame whose page completes less than 12 core cycles before its first
  beat, or whose page becomes the oldest when ingest discards an older page
  at the frame's first beat, cannot be planned ahead. Its first cell beat is
  written into the FIFO at most 12 core cycles after its last beat, 13 when
  a profile write holds back the page's stream, and is on `dec_data` at
  most 16.6 or 17.6 core cycles after it in mode A (15.0 or 16.0 in mode
  B), as the interface specification states. The requirement's bound of 16
  core cycles to the first cell in the FIFO holds. Scratch runs outside the
  bench saw FIFO writes 12 and 13 cycles after the last beat; no bench run
  holds back a page that way.
- Hold at FF has 0.4 ps of margin in every mode, on a scan path in the
  drain (`u_drain/build_pairs[42]` to the scan input of
  `u_drain/walk_start[8]`).
- The setup round swaps cells to SLVT by their hold slack before the swap;
  the hold after it is judged only by the sign-off run.
- The access that follows a `STATUS` read waits about 50 ns for the core's
  confirmation.
- The early hand-off views are compared with the block's own earliest
  arrival at the SDC's load; the table's slope over load is not checked.
- The rows between the macros' grid halo (1.08 um) and the row cut (0.54
  um) have no M5 strap over the macros' width; clock cells are kept out of
  them.
- Release 1.3's power job (the before-and-after power, its clean build and
  its release run) is deferred; `runs/release_1_3.rst` holds what was done.

Not in `signoff/pending`, since no limit is missed: the shift views have no
arcs for the ports that the shift SDC holds constant, so no timing check
covers them in shift.

The figures of release 1.2 come from the record run of its clean build,
whose release run matched them, and from its own checks
(`runs/release_1_2.rst`).

What changed for 1.2: the clock mux's rise-fall sum is trimmed on the routed
nets (`flow/mux_trim.tsv`, a BUFx2 port buffer on `clk_a`), the scan flush
run asserts the shift hold exception, the shift hand-off views are compared
with our own port timing, capture is timed once as a report, and `make
signoff` runs the own checks four at a time.

Earlier releases, neither signed off: 1.1 (commit 7be3c2f) gave SIGNOFF PASS
and missed the clock switch by 1.1 ps at SS (`runs/release_1_1.rst`); 1.0
(commit 752b1fe) gave SIGNOFF FAIL on hold in shift at FF (-4.2 ps) and a
416.0 ps phase at the mux output.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator and Icarus Verilog, as they are installed on the build
machine. Nothing is copied from the kit into the repository.

## Use

The test command, which CI runs, is

    make ci

It runs, six jobs side by side, the bench, mutants and coverage (`make
function`), the clock switch, four-state and parked-clock checks (`make
clock-switch four-state parked-clock`), the flow from synthesis through
global placement, the flow checks on the placed database in every mode
(`make flow-checks`, which also fail on a register with two clocks or none),
`signoff --early` on it (`make early`), the goals on the placed database
(`make goals`) and the floorplan and scan check (`make check-floorplan`). It
took 17 minutes on a clean clone with an empty HOME (commit d692d32).
Each flow stage has a target of its own (`synth floorplan macros pins pdn taps
scan place cts hold grt route eco eco-port mux-trim eco-fast eco-setup final`;
`eco-fast` runs the slew and clock-cell round first, and `eco-setup` swaps
cells on paths short of setup to SLVT, which moves no wire), saves its database under
`build/flow/` and reruns when the content of its inputs changes.

`make signoff` builds every stage to the GDS and runs `signoff run --record`
in full and the drop maps of both rails. It then runs the own checks four at
a time: the power per mode (`make power`), the scan flush simulation on the
final netlist (`make scan-flush`), the clock, utilization and SLVT figures at
each corner and mode (`make figures`), the clock switch, four-state and
parked-clock checks, the clock switch on the final netlist at SS, TT and FF
(`make clock-switch-layout`), the shift view (`make shift-view`), the capture
report (`make capture`), the floorplan check and the hand-off views (`make
handoff`). It fails at the end if any of them failed. `make release` then
runs `signoff run --release` on the same database, in a run of its own. For
the layout of f2e6d4f, from an empty `build/` on 8 threads, the flow took 2 h
35 min through the fast round and 5 min for the setup round and the final
stage, with a peak of 30.6 GiB in use during the first detailed route, the
record run 35 minutes, the own checks 42 minutes and the release run
36 minutes beside them (`runs/write_latency.rst`); for 1.2 the flow
took 2 h 18 min (`runs/release_1_2.rst`). `make mux-trim-table
TRIM_LAYOUT=name` makes the clock mux's trim table again from a final layout
and its sign-off extraction; it is an input of the build, not part of it or
of CI. The table in `flow/mux_trim.tsv` was made at commit 094b3f6 from the
1.3 development layout, and every later layout uses it.

`make handoff` writes and reads back the hand-off views in `build/handoff/`:
the GDS, the netlist with and without physical cells, the abstract LEF with
the reserved M7 bands open, the pin order, SPEF at each corner, the SDCs, and
a late and an early Liberty view of mode_a, mode_b and shift at slow,
typical and fast. Each view carries its SDC's derates and is compared with
the block's own derated port timing, the early view's outputs with their
earliest arrival (`make check-handoff-fails` shows the check failing on nine
doctored views).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the macro models |
| `model/` | the reference model |
| `tests/cases/` | the generated test inputs and their generator |
| `constraints/` | one SDC per mode |
| `flow/` | synthesis settings, the Tcl stages, the clock mux's trim table and the views' derating |
| `scripts/` | the floorplan and scan check, the clock, utilization and SLVT figures, the shift view, the capture report, the clock mux's trim table, the drop map, power per mode and the hand-off check |
| `tests/scan_flush/` | the scan shift simulation of the final netlist |
| `tests/clock_switch/`, `tests/clock_switch_netlist/`, `tests/four_state/` | the clock switch on the RTL and on the final netlist, the four-state start and the parked clock |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and run records |
