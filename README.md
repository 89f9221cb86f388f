# Goyang-CWR

Goyang-CWR is the upstream OFDMA minislot-to-codeword reassembler of one
96 MHz channel of a remote-PHY node. It takes equalized cells symbol by symbol
from the equalizer, keeps a whole frame of six to eight symbols in nine symbol
slots of SRAM, plans every grant's codewords ahead of the frame's arrival, and
sends each minislot's cells to the decoder cluster in de-interleaved order
behind a descriptor that marks the codeword end with a bit offset. It is one
flat block on ASAP7: 57,104 cells and 24 SRAM macros, with a 1.125 GHz core in
mode A, 750 MHz in mode B behind a glitch-free clock mux, and scan shift as the
third mode.

![Routed layout](doc/routed.png)

The routed layout (commit 2ab5d48): the store field of eighteen banks
flush with the south edge in two rows 0.48 um apart, map pages in the
north-west corner, profile table and grant contexts in the north-east corner,
the output FIFO's register files on the east edge. M6 (orange) carries the
crossbar's east-west buses over the field; the 30 reserved M7 bands stay
empty.

## Status

The design is **not signed off**. The flow runs from the RTL to a routed,
filled database and GDS with no detailed-route marker, and `signoff run` has
run in full on it (with `--record`, which wrote `runs/signoff.csv`), in modes
mode_a, mode_b and shift at the slow, typical and fast corners. Three misses
remain, each in `signoff/pending` with its figure: the VDD drop (3.15% against
3%), 1.9 ps of output hold at two shift outputs at FF, and the clock mux's
reset crossing, which fails the reset scheme by design.

RTL freeze is declared at commit 0defa76. From there coverage runs in CI
(`make function`), and a later RTL change needs a reason from a report, a
review or a failing test. One change has followed (commit bb776fb): the
gate-level runs of the first sign-off failed from random starts because the
core's readies came from unreset flops while the core clock was still stopped
at power-on, so `clk_rst_n` now sets the core reset synchronizer (design
review S7).

Figures of the final layout come from one run of `make final` with the flow
of commit 2ab5d48 and the RTL of commit bb776fb, checked by `signoff run` and
by the own checks of the commit that adds this table.

| target | limit | measured | from |
|---|---|---|---|
| setup, mode_a, worst at SS / TT / FF | 0 | +52.6 / +164.4 / +204.0 ps | `signoff run` |
| setup, mode_b, worst at SS / TT / FF | 0 | +118.3 / +206.5 / +256.8 ps | `signoff run` |
| hold, mode_a and mode_b, worst at SS / TT / FF | 0 | +15.7 / +10.0 / +2.9 ps | `signoff run` |
| hold, shift, worst at SS / TT / FF | 0 | +21.4 / +10.0 / +3.0 ps | `signoff run` |
| output hold, shift, at FF | 0 | -1.9 ps on 2 of 173 outputs | `signoff run` |
| clock insertion from clk_a / clk_b, SS | 350 ps | 304.3 / 306.1 ps | `make figures` |
| clock skew, core / decoder / register tree, SS | 80 ps | 66.2 / 21.9 / 11.2 ps | `make figures` |
| clock skew, core tree, FF | 80 ps | 69.2 ps | `make figures` |
| SLVT share of standard cells | 35% | 20.9% | `make figures` |
| utilization (cells and macros, no fillers) | 48% at the floorplan | 50.1% | `make figures` |
| static IR drop, VDD | 3% | 3.15% | `signoff run` |
| detailed-route markers | 0 | 0 | `make route` |
| DRC, LVS, antenna, grid, placement, macros | pass | pass (the kit has no antenna rules or LVS deck) | `signoff run` |
| gate-level bench, synthesized and final netlists | 12 of 12 from four starts | 24 of 24 | `signoff run` |
| equivalence, RTL to netlist to layout | pass | pass | `signoff run` |
| bench latency, last input beat to first cell beat | 16 core cycles | 12 | `make function` |
| drain of a full frame in mode B | 4,180 cycles | 4,046 | `make function` |
| mutants caught, all modules / control logic | 85% / 70% | 93% / 95% | `make function` |
| line and branch coverage | 90% | 98.7% and 96.7% | `make function` |
| cells at synthesis | about 50,000 | 57,104 (first synthesis) | `make synth` |
| scan flush, 8 chains through the final netlist | pass | pass | `make scan-flush` |
| clock switch: shortest pulse at the mux output | 444.44 ps | 444.44 ps, no cell lost or repeated | `make clock-switch` |
| four-state start: control outputs known after reset | all | all | `make four-state` |

Die 337.122 x 226.800 um, core 328.482 x 218.160 um. Routing, clocks
(clock-pin slew and port skew), sdc, constrained and exceptions pass as well;
sign-off power is 192.8 mW (an estimate, from the macros' stated power).

Timing figures rest on the SRAMs' typical-only views and are estimates, as
are power and IR drop, which take the macros' power from the specification.

Closed: the specification and the reference model, the RTL and its bench,
constraints for the three modes, the flow from synthesis to GDS with its
ECO stage, setup in every mode and corner, hold everywhere but two shift
outputs, the clock targets, the reserved M7 bands, the gate-level runs, scan
and the own checks. Open: the VDD drop (3.15% against 3%), 1.9 ps of output
hold at two shift outputs, the clock mux's reset crossing (by design, listed),
and the hand-off views (`make handoff` has not been run). `runs/` holds the
run table and the records.

## Tools
## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator and Icarus Verilog, as they are installed on the build
machine. Nothing is copied from the kit into the repository.

## Use

The test command, which CI runs, is

    make ci

It runs the bench, mutants and goals (`make function`), the clock switch
and four-state checks (`make clock-switch four-state`), the flow from synthesis
through global placement (`make place`), the flow checks on the placed
database in every mode (`make flow-checks`), `signoff --early` on it
(`make early`) and the floorplan and scan check (`make check-floorplan`).
Each flow stage has a target of its own (`synth floorplan macros pins pdn taps
scan place cts hold grt route eco final`), saves its database under
`build/flow/` and reruns when the content of its inputs changes.

`make signoff` builds every stage to the GDS and runs `signoff run` in full,
the scan flush simulation on the final netlist (`make scan-flush`), the clock,
utilization and SLVT figures at each corner and mode (`make figures`), the
clock switch and four-state checks and the floorplan check on the final
database, and fails at the end if any of them failed. It takes about four
hours on 8 threads and about 30 GB of memory in detailed routing. `make
handoff` writes the hand-off views (GDS, netlist, SPEF, the abstract with the
reserved M7 bands open, a Liberty view per functional mode and corner, and the
SDCs) to `build/handoff/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the macro models |
| `model/` | the reference model |
| `tests/cases/` | the generated test inputs and their generator |
| `constraints/` | one SDC per mode |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | the floorplan and scan check, and the clock, utilization and SLVT figures |
| `tests/scan_flush/` | the scan shift simulation of the final netlist |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and run records |
