Final layout
============

One run of ``make final`` (8 threads) with the RTL of commit bb776fb, which
holds the core in reset from power-on, and the flow of commit 2ab5d48: the ECO
stage's mode A round and shift round after the route, then fill and GDS. The
decoder tree's new buffer was first written under its net's name, which the
netlist cannot hold; the built database had the instance renamed to the
name that the corrected script gives before the final stage ran again.

Flow
----

.. list-table::
   :header-rows: 1

   * - point
     - setup, mode_a (ps)
     - hold (ps)
     - note
   * - placement, SS estimate
     - +25.8
     - not judged
     - 0 overflow at the trial global route
   * - after the tree, SS estimate
     - insertion 266 to 333 ps, skew 67.3 ps
     -
     - 26 SRAM clock buffers
   * - hold stage, FF
     -
     - 1,753 buffers (mode_a), 6 (mode_b), 600 (shift)
     -
   * - global route, after repair
     - -17.1 (TNS -759)
     - -17.5
     - 0 overflow
   * - detailed route, extracted
     - +38.1
     - -12.4
     - 0 markers after 41.7 min, 642,209 um
   * - ECO, mode A round
     - +37.1
     - +2.85
     - 9 slew nets (10 buffers), 165 hold buffers, 4 distant decoder clock
       pins on a buffer of their own, 3 clock port buffers, 0 markers
   * - ECO, shift round
     -
     - -2.8 in the flow's shift view
     - 15 hold buffers, 0 markers

Sign-off
--------

``signoff run --record`` on the final layout (``build/signoff/cwr``, 12 jobs,
34 minutes), which wrote ``runs/signoff.csv``:

* pass: lock, size, structure, design, bench, equiv, coverage, placement,
  mutants, lvs, rtl, grid, drc, power (192.8 mW), parasitics, corners,
  macros, routing, sdc, constrained, exceptions, goals; electrical, clocks and
  gatesim (24 of 24 runs from four starts on both netlists) fail only on
  pending rows that this run made stale, since removed; antenna has no rules
  in the kit.
* slack: 59 of 60 items pass. Output hold in shift at FF misses by 1.9 ps on
  two outputs (``u_regs/port_rdata[31]`` to ``scan_out[7]``).
* ir: VDD 3.1526% (limit 3%), 22.1 mV at the east FIFO register file.
* crossings: the clock mux's select flops fail the reset scheme, by design.

Worst slack read from the sign-off timing tables (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - output hold
   * - mode_a
     - SS / TT / FF
     - +52.6 / +164.4 / +204.0
     - +15.7 / +10.0 / +2.9
     - +126.9 / +82.4 / +55.0
   * - mode_b
     - SS / TT / FF
     - +118.3 / +206.5 / +256.8
     - +15.7 / +10.0 / +2.9
     - +126.9 / +82.4 / +55.0
   * - shift
     - SS / TT / FF
     - +4,890.8 / +5,109.9 / +5,197.9
     - +21.4 / +10.0 / +3.0
     - +48.7 / +18.3 / -1.9

Own checks
----------

``make figures`` first failed on this layout, as it should: the route stage's
SPEF named the renamed buffer by its old name, and the extraction in the
session reached the timer only once written and read back as a SPEF, so 402
clock drivers had no parasitics. With the session's own extraction read back:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - core insertion (ps)
     - core skew (ps)
     - decoder skew (ps)
     - register skew (ps)
   * - SS, mode_a (from clk_a)
     - 304.3
     - 66.2
     - 21.9
     - 11.2
   * - SS, mode_b (from clk_b)
     - 306.1
     - 66.2
     - 21.9
     - 11.2
   * - FF, shift
     - 238.1 (from scan_clk)
     - 69.2
     - 17.7
     - 11.3

Utilization 50.1% without fillers, SLVT 20.9% of the standard cells, all 24
figures pass. The scan flush passes on the final netlist (8 chains). The clock
switch and four-state checks pass on the RTL of bb776fb.

Not run: ``make handoff``, and the shift ECO round's effect on the two shift
outputs that still miss output hold.
