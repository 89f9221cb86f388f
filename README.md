# Goyang-CWR

Goyang-CWR is the upstream OFDMA minislot-to-codeword reassembler of one
96 MHz channel of a remote-PHY node. It takes equalized cells symbol by symbol
from the equalizer, keeps a whole frame of six to eight symbols in nine symbol
slots of SRAM, plans every grant's codewords ahead of the frame's arrival, and
sends each minislot's cells to the decoder cluster in de-interleaved order
behind a descriptor that marks the codeword end with a bit offset. It is one
flat block on ASAP7: 57,117 cells at synthesis and 24 SRAM macros, with a 1.125 GHz core in
mode A, 750 MHz in mode B behind a glitch-free clock mux, and scan shift as the
third mode.

![Routed layout](doc/routed.png)

The routed layout of the clean run (commit 752b1fe): the store field of eighteen banks
flush with the south edge in two rows 0.48 um apart, map pages in the
north-west corner, profile table and grant contexts in the north-east corner,
the output FIFO's register files on the east edge. M6 (orange) carries the
crossbar's east-west buses over the field; the 30 reserved M7 bands stay
empty.

## Status

The design is **not signed off**. The release run of the sign-off (`signoff
run --release` on the final layout of commit 752b1fe, built from a clean
checkout) gave **SIGNOFF FAIL**: 28 checks pass, and slack fails on hold in
shift at FF, by 4.2 ps on two equalizer inputs. The own checks pass but for
the clock switch on the final netlist, whose shortest low phase at the mux
output lies below half the `clk_a` period. Release 1.0 is commit 752b1fe,
the commit of that release run, and it is not signed off.

The block was rebuilt from a clean checkout with `build/` empty: the flow from
synthesis through the route, two ECO rounds (mode A, then shift), two more
ECO rounds that the clean run's sign-off called for (a port and slow-leaf
round, and a shift hold round at FF alone), fill and GDS, all from `make`
with no hand step. The closure runs, their causes and fixes are in
`runs/closure.rst`.

RTL freeze is declared at commit 0defa76. Two changes have followed, each
with its reason from a report: commit bb776fb sets the core reset
synchronizer at power-on (design review S7, gate-level runs from random
starts), and commit a861cf9 releases the clock mux's power-on reset through a
two-flop synchronizer on each leg (design review S8, the sign-off crossing
check).

The figures below come from the clean run: the flow of commit 752b1fe and
the sign-off run named in each row. Timing, power and IR drop rest on the
SRAMs' typical-only views and the macros' stated power, and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, mode_a, worst at SS / TT / FF | 0 | +34.1 / +166.1 / +208.5 ps | release run, 752b1fe |
| setup, mode_b, worst at SS / TT / FF | 0 | +97.3 / +197.6 / +250.9 ps | release run, 752b1fe |
| hold, mode_a, worst at SS / TT / FF | 0 | +20.1 / +9.8 / +1.0 ps | release run, 752b1fe |
| hold, mode_b, worst at SS / TT / FF | 0 | +20.1 / +9.8 / +1.2 ps | release run, 752b1fe |
| hold, shift, worst at SS / TT / FF | 0 | +20.1 / +9.8 / **-4.2 ps** (2 of 10,100 endpoints) | release run, 752b1fe |
| output hold, mode_a / shift at FF | 0 | +52.2 / +26.9 ps | release run, 752b1fe |
| static IR drop, VDD / VSS | 3% | 1.26% / 1.24% | release run, 752b1fe |
| clock-pin slew at TT | 60 ps | 50.9 ps | release run, 752b1fe |
| clock insertion from clk_a / clk_b, SS | 350 ps | 313.4 / 314.1 ps | `make figures`, final layout |
| clock skew, core / decoder / register tree, SS | 80 ps | 74.2 / 29.3 / 10.1 ps | `make figures`, final layout |
| clock skew, core / decoder / register tree, FF | 80 ps | 78.0 / 26.3 / 9.7 ps | `make figures`, final layout |
| SLVT share of standard cells | 35% | 21.0% | `make figures`, final layout |
| utilization (cells and macros, no fillers) | 48% at the floorplan | 50.1% | `make figures`, final layout |
| die area | 76,500 um2 | 76,459 um2 | release run, 752b1fe |
| DRC, LVS, routing, grid, placement, macros, crossings | pass | pass (the kit has no antenna rules) | release run, 752b1fe |
| gate-level bench, synthesized and final netlists | 12 of 12 from four starts | 24 of 24 | release run, 752b1fe |
| equivalence, RTL to netlist to layout | pass | pass | release run, 752b1fe |
| bench latency, last input beat to first cell beat | 16 core cycles | 12 | release run, 752b1fe |
| drain of a full frame in mode B | 4,180 cycles | 4,046 | release run, 752b1fe |
| mutants caught, all modules / control logic | 85% / 70% | 90% / 95% | release run, 752b1fe |
| line and branch coverage | 90% | 98.7% and 96.7% | release run, 752b1fe |
| cells at synthesis | about 50,000 | 57,117 | release run, 752b1fe |
| hold cells | none set | 2,822 (205.7 um2), from 2,981 | `runs/closure.rst` |
| power, mode_a workload at TT | none set | 192.7 mW (estimate) | release run, 752b1fe |
| scan flush, 8 chains through the final netlist | pass | pass | `make scan-flush`, final layout |
| clock switch on the RTL: shortest pulse at the mux output | 444.44 ps | 444.44 ps, no cell lost or repeated | `make clock-switch`, 752b1fe |
| clock switch on the final netlist: shortest low phase at the mux output, SS / FF | 444.44 ps | **416.0 / 431.2 ps**, the same in steady running; no cell lost or repeated | `make clock-switch-layout`, final layout |
| four-state start: control outputs known after reset | all | all | `make four-state`, 752b1fe |
| hand-off views written and read back | all | all; functional Liberty views within 2.4 ps of our own port timing (no OCV in the views) | `make handoff`, final layout |

Open items, each in `signoff/pending` with its figure and cause:

- Hold in shift at FF, -4.2 ps on `eq_data[207]` and `eq_data[213]` into the
  ingest beat register. The flow's shift sessions count the port budgets from
  a reference register 18 ps later than sign-off's, so their repair passes
  these two inputs; three ECO rounds closed the other shift inputs.
- The clock switch on the final netlist: 416.0 ps (SS) and 431.2 ps (FF) of
  low phase at the mux output against 444.44 ps, from the merge OR's unequal
  rise and fall. Switching adds no shorter pulse, and the sign-off's
  pulse-width checks pass. A path with any rise-fall difference cannot keep a
  50% source at exactly half a period, so the target needs a reading from the
  customer as well as a balanced merge.
- The Liberty views carry no OCV derate (write_timing_model leaves the SDC's
  derates out), up to 34.2 ps optimistic at slow against our own timing.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator and Icarus Verilog, as they are installed on the build
machine. Nothing is copied from the kit into the repository.

## Use

The test command, which CI runs, is

    make ci

It runs, six jobs side by side, the bench, mutants and coverage (`make
function`), the clock switch and four-state checks (`make clock-switch
four-state`), the flow from synthesis through global placement, the flow
checks on the placed database in every mode (`make flow-checks`), `signoff
--early` on it (`make early`), the goals on the placed database (`make
goals`) and the floorplan and scan check (`make check-floorplan`). It took
19 minutes on a clean clone with an empty HOME.
Each flow stage has a target of its own (`synth floorplan macros pins pdn taps
scan place cts hold grt route eco eco-port eco-fast final`), saves its database under
`build/flow/` and reruns when the content of its inputs changes.

`make signoff` builds every stage to the GDS and runs `signoff run` in full
(`SIGNOFF_FLAGS` may add `--record` or `--release`, not both), the drop maps
of both rails, the power per mode (`make power`), the scan flush simulation on
the final netlist (`make scan-flush`), the clock, utilization and SLVT
figures at each corner and mode (`make figures`), the clock switch and
four-state checks, the clock switch on the final netlist with the routed
clock path's delays (`make clock-switch-layout`) and the floorplan check, and
fails at the end if any of them failed. The flow takes about three hours on 8
threads and about 28 GB of memory in detailed routing, the sign-off run about
30 minutes. `make handoff` writes and reads back the hand-off views in
`build/handoff/`: the GDS, the netlist with and without physical cells, the
abstract LEF with the reserved M7 bands open, the pin order, SPEF at each
corner, the SDCs, and a Liberty view of mode_a, mode_b and shift at slow,
typical and fast, each functional view compared with the block's own port
timing (`make check-handoff-fails` shows the check failing on five doctored
views). The views carry no OCV derate, since write_timing_model leaves the
SDC's derates out; the check prints the gap (about 34 ps at most).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the macro models |
| `model/` | the reference model |
| `tests/cases/` | the generated test inputs and their generator |
| `constraints/` | one SDC per mode |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | the floorplan and scan check, the clock, utilization and SLVT figures, the drop map, power per mode and the hand-off check |
| `tests/scan_flush/` | the scan shift simulation of the final netlist |
| `tests/clock_switch/`, `tests/clock_switch_netlist/`, `tests/four_state/` | the clock switch on the RTL and on the final netlist, and the four-state start |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and run records |
