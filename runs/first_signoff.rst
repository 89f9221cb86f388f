First full pass to GDS and sign-off
===================================

Run at commit 966a1c6 (flow through routing) with the shift hold exception of
that commit, on 8 threads. The final stage then ran from the route without an
ECO, and ``signoff run`` checked the result in full (``build/signoff/cwr_first``,
6 jobs, 42 minutes).

Floorplan and routing
---------------------

The nine M4 spacing markers of the first route lay between the lowest pin of
each bank 0 (``rd_out[0]``, 48 nm above its edge) and the M4 obstruction of the
bank 1 below it, which is wide metal and needs 72 nm. The rows now stand
0.48 um apart, and the floorplan check fails abutted banks. The power grid
stage also places the 30 reserved M7 bands as obstructions.

.. list-table::
   :header-rows: 1

   * - point
     - first route (affee54)
     - this run
   * - detailed-route markers
     - 9 after 27 iterations, never saved
     - 0 after 8 iterations (39.6 min)
   * - wire length
     - 637,431 um
     - 637,733 um
   * - M7 use at global route
     - 0.5%
     - 1.0% of the capacity left beside the bands
   * - global-route overflow
     - 0
     - 0

Clock tree
----------

With the SRAM clock pins on the leaves, the macros were the latest sinks. Five
trees on the placed database, at SS with the placement estimate:

.. list-table::
   :header-rows: 1

   * - buffers
     - core insertion (ps)
     - core skew (ps)
   * - BUFx8 to BUFx24, root BUFx24 (first route)
     - 296 to 375
     - 78.9
   * - same, automatic clustering
     - 294 to 364
     - 69.5
   * - BUFx12 alone
     - 297 to 365
     - 67.6
   * - BUFx16f alone
     - 276 to 349
     - 72.9
   * - BUFx12f alone
     - 269 to 343
     - 74.3
   * - BUFx12f alone, each SRAM clock pin on a buffer of its own
     - 266 to 336
     - 69.9

Buffers 120 um apart, or clusters of 20 within 40 um, raised the skew to 92
and 96 ps. On the routed layout, with the extraction, the own clock check
(``scripts/figures.py``) read:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - core insertion (ps)
     - core skew (ps)
     - decoder skew (ps)
     - register skew (ps)
   * - SS, mode_a (from clk_a)
     - 290.4
     - 65.1
     - 22.1
     - 9.6
   * - SS, mode_b (from clk_b)
     - 292.2
     - 65.1
     - 22.1
     - 9.6
   * - FF, mode_a
     - 220.3
     - 68.6
     - 23.5
     - 9.6
   * - FF, mode_b
     - 221.5
     - 68.6
     - 23.5
     - 9.6

Utilization 50.0% without fillers, SLVT 21.2% of the standard cells.

Hold
----

Hold is repaired at both corners in one session per mode. In shift, the kit's
``SDFH`` has a D hold check with no condition, so shift timed the D paths
between the three trees and repair put 5,286 buffers on them. The shift SDC
now cuts hold from registers to D pins and SRAM inputs (see the specification,
Modes). A version that cut hold from every start point left 372 ports with
setup and no hold, which ``constrained`` failed, and was replaced.

In the flow's shift sessions a second effect showed: with ``test_mode`` at 1
the timer passes no rising edge through the scan leg's gate, the core tree is
unclocked, and ``at_mean_arrival`` took its reference on the register tree
(166 ps against 307). Core port registers then looked 115 ps short of hold and
took 3,343 buffers, which left mode A 270 ps short at global route. The flow
now sets ``scan_leg_open``, under which the shift SDC holds the mux pins
instead of ``test_mode`` (commit f238971); sign-off reads the SDC without it.

Sign-off
--------

Passed: lock, size, design, bench, coverage, mutants, equiv, rtl, structure,
lvs (metal traced to cell pins, no LVS deck for the kit), placement, antenna
(the kit has no rules), power, parasitics, corners, grid, macros, drc (on 157
of 782 windows, the stock classes aside), sdc, constrained, exceptions, and
setup in every mode at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause and next step
   * - gatesim
     - 6 runs fail from one random start each (synthesized and final
       netlists); all-ones and the reset runs pass
     - state that a reset does not clear; being traced
   * - slack
     - hold at FF, mode A and B: -16.3 ps, 146 endpoints; shift: -11.2 ps
       (115) and output hold -21.5 ps (31)
     - no ECO in this run; the ECO stage repairs hold in mode A and shift
   * - electrical
     - 14 slew misses up to 417 ps (320) on the crossbar's wires over the
       store field; clk_a, clk_b and scan_clk without a port buffer
     - ECO: repair_design on the routed extraction, buffers on the clock ports
   * - clocks
     - clock-pin slew 76.6 ps at TT (60) on 4 decoder-side reset
       synchronizers, 95 um from their leaf buffer
     - ECO: a buffer of their own from the leaf's parent
   * - ir
     - VDD 3.15% (3%), 22.1 mV at the east FIFO register file
     - needs more grid at the east edge; a power grid change reruns the flow
   * - crossings
     - the clock mux's select flops fail the reset scheme (stage 1 feeds the
       other leg)
     - by design; listed, covered by the clock switch simulation

Scan flush on the final netlist: 8 chains, 1,724 shift cycles, pass (213 s).
