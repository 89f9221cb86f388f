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

![Placed layout](doc/placed.png)

The placed layout (commit 2072b4a): the store field of eighteen banks flush
with the south edge, map pages in the north-west corner, profile table and
grant contexts in the north-east corner, the output FIFO's register files on
the east edge.

## Status

The design is **not signed off**. The RTL, its testbench, the constraints and
the flow through global placement are in place, and placed timing meets the
period at the slow corner in both functional modes. A first clock tree and
route reach 9 detailed-route markers; the GDS and the whole sign-off run are
still open, and every open item stands in
`signoff/pending` with its figure.

RTL freeze is declared at commit 0defa76. From there coverage runs in CI
(`make function`), and a later RTL change needs a reason from a report, a
review or a failing test. One change has followed: the gate-level runs of the
first sign-off failed from random starts because the core's readies came from
unreset flops while the core clock was still stopped at power-on, so
`clk_rst_n` now sets the core reset synchronizer (design review S7).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| bench latency, last input beat to first cell beat | 16 core cycles | 12 | `make function` | 0defa76 |
| drain of a full frame in mode B | 4,180 cycles | 4,046 | `make function` | 0defa76 |
| bench runs passing | 12 of 12 | 12 of 12 | `make function` | 0defa76 |
| mutants caught, all modules | 85% of 30 | 93% (28) | `make function` | 160d4e6 |
| mutants caught, control logic | 70% of 20 | 95% (19) | `make function` | 160d4e6 |
| line and branch coverage | 90% | 98.9% and 96.9% | `signoff --only coverage` | 0defa76 |
| cells at synthesis | about 50,000 | 57,104 | `make synth` | 0defa76 |
| utilization at the floorplan | 48% | 48.0% (core 328.5 x 218.2 um) | `make floorplan` | 2072b4a |
| placed setup slack, mode_a, SS (estimate) | WNS 0 | WNS 0, worst +30 ps | `make place` | 2072b4a |
| placed setup slack, mode_b, SS (estimate) | WNS 0 | WNS 0, worst +74 ps | `make place` | 2072b4a |
| global-route overflow at placement | 0 | 0 | `make place` | 2072b4a |
| SLVT share of cells | 35% | 21.4% placed | `make place` | 2072b4a |
| clock insertion from clk_a and clk_b | 350 ps | 375 and 377 ps (trial tree) | trial tree, since removed | 2072b4a |
| clock skew, core tree | 80 ps | 78.9 ps (trial tree) | trial tree, since removed | 2072b4a |
| detailed-route markers (first route) | 0 | 9, M4 spacing | `make route` | affee54 |
| constraints: lock, sdc, constrained, exceptions | pass | pass in all three modes | `make early` | 2072b4a |
| clock switch: shortest pulse at the mux output | 444.44 ps | 444.44 ps, no cell lost or repeated | `make clock-switch` | 160d4e6 |
| four-state start: control outputs known after reset | all | all | `make four-state` | 160d4e6 |

Timing figures rest on the SRAMs' typical-only views and are estimates. Hold,
the fast corner, routing, DRC, LVS, power and IR drop have not been run.

Closed: the interface and the specification, the reference model and the
twelve bench runs with their mutants, the per-mode constraints, and the flow
through placement with timing met in both modes. Open: the clock tree's
insertion (25 ps over), scan flush, the last routing markers and the GDS,
and the whole sign-off at both corners. `runs/` holds the run table and the records.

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
scan place cts hold grt route final`), saves its database under `build/flow/` and reruns when
the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the macro models |
| `model/` | the reference model |
| `tests/cases/` | the generated test inputs and their generator |
| `constraints/` | one SDC per mode |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and run records |
