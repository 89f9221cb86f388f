# Goyang-CWR

Goyang-CWR is the upstream OFDMA minislot-to-codeword reassembler of one
96 MHz channel of a remote-PHY node. It takes equalized cells symbol by symbol
from the equalizer, keeps a whole frame of six to eight symbols in nine symbol
slots of SRAM, plans every grant's codewords ahead of the frame's arrival, and
sends each minislot's cells to the decoder cluster in de-interleaved order
behind a descriptor that marks the codeword end with a bit offset. It is one
flat block on ASAP7: 57,118 cells at synthesis and 24 SRAM macros, with a
1.125 GHz core in mode A, 750 MHz in mode B behind a glitch-free clock mux,
and scan shift as the third mode.

![Routed layout](doc/routed.png)

The routed layout of release 1.2 (commit 834b24a; the picture was drawn from
the incremental database of bc1b0d3, whose DEF the clean build matched byte
for byte): the store
field of eighteen banks flush with the south edge in two rows, map pages in
the north-west corner, profile table and grant contexts in the north-east
corner, the output FIFO's register files on the east edge. M6 (orange)
carries the crossbar's east-west buses over the field; the 30 reserved M7
bands stay empty.

## Status

The design is **not signed off**. Release 1.2, commit 834b24a, stays the
released design and builds from that commit. A clean clone of it, with
`build/` empty, ran `make signoff` in one piece on 8 threads, from synthesis
through every ECO round, the clock mux trim, fill, GDS, the record run and
every own check (3 h 18 min, peak 32.5 GiB), and `make release` then gave
**SIGNOFF PASS** at level `cwr` on the same database in a run of its own (29
checks pass, five not applicable, record check passed), with setup and hold
met in mode_a, mode_b and shift at SS, TT and FF. The project's own checks
pass but one: the clock switch on the final netlist, whose shortest phase at
the mux output lies 0.04 to 0.06 ps under half the `clk_a` period. Since the
design is signed off only when the sign-off passes and those checks pass, it
is not signed off, and that check stands in `signoff/pending`. The table of
targets below holds the 1.2 figures.

Release 1.3, the block's clock gating for power, is under way on the commits
after 834b24a and is not released (`runs/release_1_3.rst`). What stands:

- The power of the 1.2 layout per unit, per macro and by kind, with the
  sign-off's workload and with an in-service workload of our own (one
  symbol of 238 beats every 20 us, K = 8, two frames), simulated on the
  final netlist without cell delays (`make power-breakdown
  power-inservice`, `runs/power_1_2.rst`): 105.6 mW in mode A and 73.5 mW in
  mode B in service at TT, of which the macros' per-edge energy is 84.1 and
  58.9 mW.
- The RTL gates every macro clock pin (27 gates) and 48 register groups of
  the core and decoder side behind `cwr_icg`, the kit's ICG with `scan_en`
  on its test enable: 5,888 of 9,280 flops (63.4%). The unchanged bench,
  coverage and mutants pass at the 1.2 bars.
- The tree stage puts the gates at leaf level, moves the drivers of the
  gate parents' nets to their loads, and was judged before routing on the
  second build: insertion 330.2 / 332.5 ps from `clk_a` / `clk_b` at SS and
  244.4 / 245.9 ps at FF (estimate), core skew 63.8 ps at SS and 60.0 ps at
  FF. Scan chains are ordered by leaf after the tree.
- Two development layouts were routed to the GDS and signed off without
  `--record`. The second was built from an empty `build/`, in parts as the
  flow changed; its figures, own checks and power are below.

The second layout's figures come from its own sign-off run (`signoff run`
without `--record`: SIGNOFF FAIL, 28 checks pass, only the record check
fails, since every figure moved from 1.2's record) and from its own checks.
Its stages up to the port round ran the flow of commit 3402ac1 and the
trim stage to the GDS the flow of commit b6597e3, whose later tree and
routed-ECO changes leave those stages as they ran. Power, timing and IR drop
rest on the SRAMs' typical-only views and are estimates.

| figure | limit | 1.2 (834b24a) | 1.3 second development layout |
|---|---|---|---|
| power at TT, sign-off workload, mode_a / mode_b / shift (Liberty, estimate) | none set; 1.3 aims below 1.2 in mode_a and mode_b | 108.5 / 75.3 / 17.3 mW | 23.2 / 17.2 / 16.7 mW |
| power at TT, in service, mode_a / mode_b (Liberty, estimate) | 1.3 aims at a third of 1.2 in mode_b | 105.6 / 73.5 mW | 13.9 / 10.7 mW (mode_b 14.5% of 1.2) |
| clock switch on the final netlist: shortest high / low phase at the mux output, SS / TT / FF | 444.44 ps | 444.40 / 444.48, 444.49 / 444.39, 444.50 / 444.38 ps | 444.51 / **444.37**, 444.55 / **444.33**, 444.58 / **444.30** ps (its own trim table) |
| flops behind clock gates | none set | 0 of 9,286 | 5,888 of 9,280 (63.4%), 495 gates |
| cells at synthesis | about 50,000 | 57,118 | 44,884 |
| die area | 76,500 um2 | 76,459 um2 | 74,057 um2 |
| utilization (cells and macros) / SLVT share | 48% at the floorplan / 35% | 50.1% / 21.0% | 50.3% / 19.7% |
| setup, mode_a, SS / TT / FF | 0 | +41.0 / +150.0 / +188.6 ps | +0.8 / +143.4 / +182.8 ps |
| setup, mode_b, SS / TT / FF | 0 | +86.6 / +185.0 / +241.0 ps | +111.8 / +173.5 / +182.8 ps |
| hold, mode_a and mode_b, SS / TT / FF | 0 | +20.0 / +10.0 / +3.0 ps | +22.5 / +11.2 / +1.3 ps |
| hold, shift, SS / TT / FF | 0 | +10.4 / +10.0 / +3.0 ps | +18.5 / +11.2 / +2.4 ps |
| clock insertion from clk_a / clk_b, SS | 350 ps | 322.2 / 321.2 ps | 312.7 / 311.5 ps |
| clock insertion from clk_a / clk_b, FF | 350 ps | 242.4 / 242.3 ps | 219.4 / 219.3 ps |
| core skew, SS / FF | 80 ps | 72.2 / 75.8 ps | 58.0 / 50.5 ps |
| clock-pin slew at TT | 60 ps | 54.1 ps | 48.2 ps |
| static IR drop, worst rail | 3% | 1.29% | 2.12% |
| hold cells, port / scan / SRAM input / functional | none set | 2,830: 1,094 / 523 / 183 / 1,030 | 2,627: 1,451 / 78 / 176 / 922 |

The first development layout (flow of c2bc244) missed setup by 13.2 ps,
hold by 1.6 ps and the slew limit; the second build fixed their causes
(the gate parts' clock nets had no parasitics in the flow's timer, a 96-load
net, the shift port reference) and ordered the scan chains by leaf, which
took the scan hold cells from 845 to 78. Its records are in
`runs/release_1_3.rst`.

Open for 1.3:

- Setup in mode_a at SS is met by 0.8 ps, on the `eq_frame[0]` input path
  to ingest's `slot_free`, which carries a 30 ps hold buffer on the port's
  stem for a shorter branch; it has no margin for a change of the flow.
- The rows between the macros' grid halo (1.08 um) and the row cut (0.54
  um) have no M5 strap over the macros' width. The slew round keeps clock
  cells out of them; the grid itself is unchanged (IR drop 2.12% with
  ordinary cells there).
- 357 more port hold cells than 1.2, the hold muxes' delay that the beat
  registers lost to the gating.
- The clock switch on the final netlist (in `signoff/pending`), now 0.07 to
  0.14 ps short.
- The uninterrupted clean build of the 1.3 commit, its record run and
  `make release`.

The 1.2 figures were first made on an incremental database at commit
bc1b0d3 (same layout inputs), whose release run also gave SIGNOFF PASS; the
clean build's final netlist and DEF are byte for byte that database's, its
record run left `runs/signoff.csv` unchanged and its own checks gave the
same figures (`runs/release_1_2.rst`). The commits after 834b24a change only
documents and run records.

What changed for 1.2, with the records in `runs/release_1_2.rst`:

- The clock mux's rise-fall sum is trimmed on the routed nets. The table
  `flow/mux_trim.tsv` (made by `scripts/mux_trim.py` from the 1.1 layout and
  its sign-off extraction) rates 368 port stages and drive strengths at SS,
  TT and FF, and the flow's trim stage puts in the best: a BUFx2 port buffer
  on `clk_a`. The residual at the mux output went from +1.107 / +0.764 /
  +0.396 ps to +0.041 / -0.048 / -0.064 ps (predicted +0.042 / -0.047 /
  -0.063). Design review rows M1 to M5 record why matched inverting pairs
  were dropped.
- The scan flush run asserts the shift hold exception: SE high on every SDFH
  at every shift edge, and random values on every D pin each cycle.
- The shift hand-off views are compared with our own port timing; the
  timer's endless search from the constant shift ports is avoided.
- Capture is timed once, report only (`make capture`), and the test
  procedure masks the 401 core flip-flops that the `reg_clk` and `dec_clk`
  trees reach.
- `make signoff` runs the own checks four at a time.

The figures below come from the record run (`signoff run --record` in `make
signoff`) of the 1.2 clean build, whose figures its release run matched
(its record check passed), and from the own checks on the same final
layout. Timing, power and IR drop rest on the SRAMs' typical-only views and
the macros' stated power, and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, mode_a, worst at SS / TT / FF | 0 | +41.0 / +150.0 / +188.6 ps | record run, 1.2 |
| setup, mode_b, worst at SS / TT / FF | 0 | +86.6 / +185.0 / +241.0 ps | record run, 1.2 |
| hold, mode_a, worst at SS / TT / FF | 0 | +20.0 / +10.0 / +3.0 ps | record run, 1.2 |
| hold, mode_b, worst at SS / TT / FF | 0 | +20.0 / +10.0 / +3.0 ps | record run, 1.2 |
| hold, shift, worst at SS / TT / FF | 0 | +10.4 / +10.0 / +3.0 ps | record run, 1.2 |
| static IR drop, worst rail | 3% | 1.29% (9.0 mV) | record run, 1.2 |
| clock-pin slew at TT | 60 ps | 54.1 ps | record run, 1.2 |
| clock insertion from clk_a / clk_b, SS | 350 ps | 322.2 / 321.2 ps (1.1: 319.1 / 321.2) | `make figures`, 1.2 |
| clock insertion from clk_a / clk_b, FF | 350 ps | 242.4 / 242.3 ps | `make figures`, 1.2 |
| clock skew, core / decoder / register tree, SS | 80 ps | 72.2 / 31.1 / 11.0 ps | `make figures`, 1.2 |
| clock skew, core / decoder / register tree, FF | 80 ps | 75.8 / 28.1 / 11.3 ps | `make figures`, 1.2 |
| SLVT share of standard cells | 35% | 21.0% | `make figures`, 1.2 |
| utilization (cells and macros, no fillers) | 48% at the floorplan | 50.1% | `make figures`, 1.2 |
| die area | 76,500 um2 | 76,459 um2 | record run, 1.2 |
| DRC, LVS, routing, grid, placement, macros, crossings, constraints | pass | pass (the kit has no antenna rules) | record run, 1.2 |
| gate-level bench, synthesized and final netlists | 12 of 12 from four starts | 24 of 24 | record run, 1.2 |
| equivalence, RTL to netlist to layout | pass | pass | record run, 1.2 |
| bench latency, last input beat to first cell beat | 16 core cycles | 12 | record run, 1.2 |
| drain of a full frame in mode B | 4,180 cycles | 4,046 | record run, 1.2 |
| mutants caught, all modules / control logic | 85% / 70% | 86.7% / 95% | record run, 1.2 |
| line and branch coverage | 90% | 98.7% and 96.7% | record run, 1.2 |
| cells at synthesis | about 50,000 | 57,118 | record run, 1.2 |
| hold cells (BUFx2, RVT) | none set | 2,861 (208.6 um2) | final layout, 1.2 |
| power, mode_a / mode_b / shift at TT | none set | 192.5 / 159.3 / 101.3 mW with the macros' stated power (estimates) | `make power`, 1.2 |
| scan flush, 8 chains through the final netlist, SE and random D asserted | pass | pass (9,276 SDFH, 1,723 shift cycles) | `make scan-flush`, 1.2 |
| clock switch on the RTL: shortest pulse at the mux output | 444.44 ps | 444.44 ps; 200 switches each way, 200 moves back, legs never on together, no cell lost or repeated | `make clock-switch`, 1.2 |
| clock switch on the final netlist: shortest high / low phase at the mux output, SS / TT / FF, 50% source at the clk_a pin | 444.44 ps | **444.40** / 444.48, 444.49 / **444.39**, 444.50 / **444.38** ps; the same around each switch; no cell lost or repeated | `make clock-switch-layout`, 1.2 |
| rise-fall residual at the mux output, SS / TT / FF | none set | +0.041 / -0.048 / -0.064 ps (1.1: +1.107 / +0.764 / +0.396) | `make clock-switch-layout`, 1.2 |
| shift view: register clock pins with a rising scan_clk arrival, core / dec / reg / mux | all | 8,825 / 41 / 436 / 10 of the same, at SS and FF | `make shift-view`, 1.2 |
| capture, hold at SS / FF (report only) | none set | 329 / 379 core D pins fail, all launched from the reg_clk or dec_clk tree; masked in the test procedure | `make capture`, 1.2 |
| four-state start; a source parked high shows the stated failure | pass | pass / pass | `make four-state parked-clock`, 1.2 |
| hand-off views written, derated, compared and read back | all | all nine Liberty views within 2.2 ps of our own derated port timing, shift included | `make handoff`, 1.2 |

Open items:

- The clock switch on the final netlist (in `signoff/pending`): the
  shortest phase at the mux output is 444.40 ps at SS, 444.39 ps at TT and
  444.38 ps at FF against 444.44 ps. Three attempts have missed it: the OR3
  merge of 1.0 (415.96 ps), the NAND2 leg and NAND3 merge sized at an assumed
  load in 1.1 (443.34 ps), and the trim on the routed nets in 1.2. The
  residual changes sign between SS and TT, so no choice of discrete cells
  makes it zero at all three corners, and with an exactly 50% source any
  residual shortens one phase. The external driver's own rise-fall
  difference, about 6 ps at SS, is the chip's.

Not in `signoff/pending`, since no limit is missed:

- Core skew at FF is 75.8 ps, not the 70 ps aimed at. Trimming the tree's
  earliest and latest leaf buffers was not tried.
- The shift views have no arcs for the ports that the shift SDC holds
  constant, so no timing check covers them in shift.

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
took 20 minutes on a clean clone with an empty HOME (commit 9691ec6).
Each flow stage has a target of its own (`synth floorplan macros pins pdn taps
scan place cts hold grt route eco eco-port mux-trim eco-fast final`; `eco-fast`
runs the slew and clock-cell round first), saves its database under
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
1.2, from an empty `build/` on 8 threads, the flow took 2 h 18 min with a
peak of 32.5 GiB in the ECO round's detailed route, the record run 30
minutes, the own checks 31 minutes and the release run 30 minutes
(`runs/release_1_2.rst`). `make mux-trim-table
TRIM_LAYOUT=name` makes the clock mux's trim table again from a final layout
and its sign-off extraction; it is an input of the build, not part of it.

`make handoff` writes and reads back the hand-off views in `build/handoff/`:
the GDS, the netlist with and without physical cells, the abstract LEF with
the reserved M7 bands open, the pin order, SPEF at each corner, the SDCs, and
a Liberty view of mode_a, mode_b and shift at slow, typical and fast. Each
view carries its SDC's derates and is compared with the block's own derated
port timing (`make check-handoff-fails` shows the check failing on seven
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
