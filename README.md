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

The routed layout of release 1.1 (commit 7be3c2f, clean build): the store
field of eighteen banks flush with the south edge in two rows, map pages in
the north-west corner, profile table and grant contexts in the north-east
corner, the output FIFO's register files on the east edge. M6 (orange)
carries the crossbar's east-west buses over the field; the 30 reserved M7
bands stay empty.

## Status

The design is **not signed off**. Release 1.1 is commit 7be3c2f, the commit
of its release run (`signoff run --release` on the final layout of a clean
build). It gave **SIGNOFF PASS** at level `cwr` (29 checks pass,
five not applicable), with setup and hold met in mode_a, mode_b and shift at
SS, TT and FF. The project's own checks pass but one: the clock switch on the
final netlist, whose shortest phase at the mux output lies 1.1 ps under half
the `clk_a` period at SS. Since the design is signed off only when the
sign-off passes and those checks pass, it is not signed off, and that check
stands in `signoff/pending`.

Release 1.0 (commit 752b1fe) is the earlier release and is not signed off
either. Its release run gave SIGNOFF FAIL on hold in shift at FF (-4.2 ps on
`eq_data[207]` and `eq_data[213]`), and the clock switch on its netlist gave a
416.0 ps low phase at the mux output at SS. A later reading of that run's
shift sessions (`runs/shift_view.rst`) found that sign-off had clocked all
9,310 registers in shift, the core chains included; the statement in
`runs/first_signoff.rst` that the core tree was unclocked holds only for the
kit's own Liberty. The 18 ps offset of the port budgets came from the flow
reading the SDC before the SPEF.

What changed for 1.1, with the records in `runs/release_1_1.rst`:

- The clock mux's legs and merge are inverting stages in pairs: a latch and
  NAND2 per clk_a and clk_b leg, a NAND2 on `test_mode` for the scan leg, a
  NAND3 merge, and a root buffer beside it (design review C1 to C4). This is
  an RTL change after freeze, made for the failing switch check on the
  netlist.
- One shift view: `test_mode` at 1 in every session, flow and sign-off, and
  every session reads its parasitics before the SDC.
- A fast ECO round repairs hold at FF alone in shift, mode A and mode B.
- The Liberty views carry the SDC's derates.

The 1.1 build ran from a clean checkout with `build/` empty, but not in one
piece. The first ECO round stopped on a dont_touch mux cell (fixed in
7de959b, and `make` went on from the routed database); the fast round's
leftover hold repair (38372c0) came in before that stage ran; the record
run's IR check found the root buffer's supply pins open, so the final stage
was fixed (fe1f01b) and rebuilt; and the own checks ran by target with the
built databases held (`make -o`), because the fast round's hash list had
gained a file after the stage ran. Each step is in `runs/release_1_1.rst`.

The figures below come from that build: the record run (`signoff run
--record`, commit fe1f01b), whose figures the release run of 7be3c2f
matched (its record check passed), and the own checks on the same final
layout. Timing, power and IR drop rest
on the SRAMs' typical-only views and the macros' stated power, and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, mode_a, worst at SS / TT / FF | 0 | +41.4 / +149.8 / +181.9 ps | record run, 1.1 |
| setup, mode_b, worst at SS / TT / FF | 0 | +86.6 / +172.1 / +181.9 ps | record run, 1.1 |
| hold, mode_a, worst at SS / TT / FF | 0 | +20.0 / +10.0 / +3.0 ps | record run, 1.1 |
| hold, mode_b, worst at SS / TT / FF | 0 | +20.0 / +10.0 / +3.0 ps | record run, 1.1 |
| hold, shift, worst at SS / TT / FF | 0 | +10.4 / +10.0 / +3.0 ps | record run, 1.1 |
| static IR drop, worst rail | 3% | 1.29% (9.0 mV) | record run, 1.1 |
| clock-pin slew at TT | 60 ps | 54.1 ps | record run, 1.1 |
| clock insertion from clk_a / clk_b, SS | 350 ps | 319.1 / 321.2 ps | `make figures`, 1.1 |
| clock insertion from clk_a / clk_b, FF | 350 ps | 240.9 / 242.3 ps | `make figures`, 1.1 |
| clock skew, core / decoder / register tree, SS | 80 ps | 72.2 / 31.1 / 11.0 ps | `make figures`, 1.1 |
| clock skew, core / decoder / register tree, FF | 80 ps | 75.8 / 28.1 / 11.3 ps | `make figures`, 1.1 |
| SLVT share of standard cells | 35% | 21.0% | `make figures`, 1.1 |
| utilization (cells and macros, no fillers) | 48% at the floorplan | 50.1% | `make figures`, 1.1 |
| die area | 76,500 um2 | 76,459 um2 | record run, 1.1 |
| DRC, LVS, routing, grid, placement, macros, crossings, constraints | pass | pass (the kit has no antenna rules) | record run, 1.1 |
| gate-level bench, synthesized and final netlists | 12 of 12 from four starts | 24 of 24 | record run, 1.1 |
| equivalence, RTL to netlist to layout | pass | pass | record run, 1.1 |
| bench latency, last input beat to first cell beat | 16 core cycles | 12 | record run, 1.1 |
| drain of a full frame in mode B | 4,180 cycles | 4,046 | record run, 1.1 |
| mutants caught, all modules / control logic | 85% / 70% | 86.7% / 95% | record run, 1.1 |
| line and branch coverage | 90% | 98.7% and 96.7% | record run, 1.1 |
| cells at synthesis | about 50,000 | 57,118 | record run, 1.1 |
| hold cells (BUFx2, RVT) | none set | 2,860 (208.5 um2) | final layout, 1.1 |
| power, mode_a / mode_b / shift at TT | none set | 192.5 / 159.3 / 101.3 mW with the macros' stated power (estimates) | `make power`, 1.1 |
| scan flush, 8 chains through the final netlist | pass | pass | `make scan-flush`, 1.1 |
| clock switch on the RTL: shortest pulse at the mux output | 444.44 ps | 444.44 ps; 200 switches each way, 200 moves back, legs never on together, no cell lost or repeated | `make clock-switch`, 1.1 |
| clock switch on the final netlist: shortest high / low phase at the mux output, SS / TT / FF, 50% source | 444.44 ps | **443.34** / 445.54, **443.66** / 445.22, **444.05** / 444.83 ps; the same around each switch; no cell lost or repeated | `make clock-switch-layout`, 1.1 |
| rise-fall residual at the mux output, SS / FF | none set | +1.11 / +0.40 ps (1.0: 28.5 / 13.3 ps) | `make clock-switch-layout`, 1.1 |
| shift view: register clock pins with a rising scan_clk arrival, core / dec / reg / mux | all | 8,825 / 41 / 436 / 10 of the same, at SS and FF | `make shift-view`, 1.1 |
| four-state start; a source parked high shows the stated failure | pass | pass / pass | `make four-state parked-clock`, 1.1 |
| hand-off views written, derated and read back | all | all; functional Liberty views within 2.2 ps of our own derated port timing, derates up to 37.5 ps; shift views (1,866 arcs) bounded, not compared | `make handoff`, 1.1 |

Open items, each in `signoff/pending` with its figure and cause:

- The clock switch on the final netlist: the shortest phase at the mux
  output is 443.34 ps at SS, 443.66 ps at TT and 444.05 ps at FF against
  444.44 ps, from a residual rise-fall difference of 1.1 ps (SS) that the
  inverting stages leave; 1.0's merge left 28.5 ps. Switching adds no
  shorter pulse. Most of the residual is the clock port buffer's on its
  routed net, which was not sized on that net.

Not in `signoff/pending`, since no limit is missed:

- Core skew at FF is 75.8 ps (78.0 at 1.0), not the 70 ps aimed at. No
  leaf was split in this build; the spread is the tree's own, and trimming
  its earliest and latest leaf buffers was not tried.
- The shift Liberty views carry a bound for the derates and are not
  compared with our own port timing, because the timer's search from a
  single shift port does not end.
- The 1.1 build was not one piece (see above).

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
scan place cts hold grt route eco eco-port eco-fast final`), saves its
database under `build/flow/` and reruns when the content of its inputs
changes.

`make signoff` builds every stage to the GDS and runs `signoff run --record`
in full, the drop maps of both rails, the power per mode (`make power`), the
scan flush simulation on the final netlist (`make scan-flush`), the clock,
utilization and SLVT figures at each corner and mode (`make figures`), the
clock switch, four-state and parked-clock checks, the clock switch on the
final netlist at SS, TT and FF (`make clock-switch-layout`), the shift view
(`make shift-view`), the floorplan check and the hand-off views (`make
handoff`), and fails at the end if any of them failed. `make release` then
runs `signoff run --release` on the same database, in a run of its own. The
flow took about 2 h 40 min on 8 threads and up to 32.6 GB of memory in
detailed routing, the record run 37 minutes. `make handoff` writes and reads back the hand-off
views in `build/handoff/`: the GDS, the netlist with and without physical
cells, the abstract LEF with the reserved M7 bands open, the pin order, SPEF
at each corner, the SDCs, and a Liberty view of mode_a, mode_b and shift at
slow, typical and fast. Each view carries its SDC's derates; each functional
view is compared with the block's own derated port timing (`make
check-handoff-fails` shows the check failing on six doctored views).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the macro models |
| `model/` | the reference model |
| `tests/cases/` | the generated test inputs and their generator |
| `constraints/` | one SDC per mode |
| `flow/` | synthesis settings, the Tcl stages and the views' derating |
| `scripts/` | the floorplan and scan check, the clock, utilization and SLVT figures, the shift view, the drop map, power per mode and the hand-off check |
| `tests/scan_flush/` | the scan shift simulation of the final netlist |
| `tests/clock_switch/`, `tests/clock_switch_netlist/`, `tests/four_state/` | the clock switch on the RTL and on the final netlist, the four-state start and the parked clock |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and run records |
