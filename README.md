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

The routed layout (commit COMMIT_FINAL): the store field of eighteen banks
flush with the south edge in two rows 0.48 um apart, map pages in the
north-west corner, profile table and grant contexts in the north-east corner,
the output FIFO's register files on the east edge. M6 (orange) carries the
crossbar's east-west buses over the field; the 30 reserved M7 bands stay
empty.

## Status

The design is **not signed off**. The flow runs from the RTL to a routed,
filled database and GDS with no detailed-route marker, and `signoff run` has
run in full on it, in modes mode_a, mode_b and shift at the slow, typical and
fast corners. Every miss stands in `signoff/pending` with its figure.

RTL freeze is declared at commit 0defa76. From there coverage runs in CI
(`make function`), and a later RTL change needs a reason from a report, a
review or a failing test. One change has followed (commit bb776fb): the
gate-level runs of the first sign-off failed from random starts because the
core's readies came from unreset flops while the core clock was still stopped
at power-on, so `clk_rst_n` now sets the core reset synchronizer (design
review S7).

FIGURES_TABLE

Timing figures rest on the SRAMs' typical-only views and are estimates, as
are power and IR drop, which take the macros' power from the specification.

OPEN_CLOSED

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
