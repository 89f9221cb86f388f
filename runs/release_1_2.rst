Release 1.2
===========

Release 1.1 (commit 7be3c2f) gave SIGNOFF PASS, and one own check missed:
the clock switch on the final netlist, whose shortest phase at the mux output
was 443.34 ps at SS against half the ``clk_a`` period, 444.44 ps. This record
covers the third attempt at that limit, the cover of the shift hold
exception, the shift hand-off views, capture timing, and the build that made
the 1.2 figures.

Clock switch, third attempt
---------------------------

The phase at the mux output is the signed sum of every stage's rise-fall
difference on the ``clk_a`` path, port stage included, and each inversion
swaps the sign of what comes before it. On the 1.1 layout the sum was
+1.107 / +0.764 / +0.396 ps at SS / TT / FF. The design review's rows M1 to
M5 show why matched inverting pairs do not cancel it, so we trimmed it on the
routed nets instead.

``scripts/mux_trim.py`` opens the 1.1 final layout with the sign-off
extraction, one OpenROAD session a corner, in the switch run's environment
(the SDC's BUFx4_R driver at the port, no derate, a 50% source). It holds the
enables so that one leg is open, swaps cells with ``replace_cell`` and reads
the rise and fall arrivals at the port stage, the leg NAND2 and the merge
NAND3. The candidates are 11 SLVT buffers and 81 SLVT inverter pairs at the
port, NAND2x1 and NAND2x2 for the leg and NAND3x1 and NAND3x2 for the merge,
368 in all. A pair keeps the port net's extracted wire and gets 0.05 fF
between its inverters. The session reproduced the switch run's +1.107 ps at
SS for the cells as laid out. The extracted loads were 1.24 to 1.48 fF on the
port net, 2.17 to 2.75 fF on the leg's input net and 2.04 to 2.65 fF on the
merge output, with 16.0 / 16.9 ps (rise / fall) of slew at the port buffer's
input at SS. The table is ``flow/mux_trim.tsv``. The best rows, worst corner
first (ps)::

    port stage     leg      merge    SS       TT       FF      insertion from clk_a at SS
    BUFx2          NAND2x2  NAND3x1  +0.042   -0.047   -0.063   +2.9
    INVx3+INVx11   NAND2x2  NAND3x2  -0.214   +0.191   +0.060   +0.7
    INVx2+INVx4    NAND2x2  NAND3x2  -0.115   +0.095   -0.236   -3.8
    BUFx4f         NAND2x2  NAND3x1  +1.107   +0.764   +0.396    0  (as laid out in 1.1)

The generator failed as it should on a missing extraction and on a file
that is no SPEF::

    MUX TRIM FAIL: <build>/none/SS.spef is missing
    MUX TRIM FAIL: the SS session failed (log ...); the TT session failed (log ...); the FF session failed (log ...)

The chosen row only changes the port buffer, so nothing is added on either
path, the ``clk_b`` path is untouched and no stage stands between a leg
latch's clock and its gate. ``flow/mux_trim.tcl`` puts the row marked in the
table in after the port ECO round, and the fast round's detailed route takes
its two nets.

The switch run on the 1.2 final netlist (``make clock-switch-layout``,
sign-off's extraction) gave, per stage::

    stage                         SS rise-fall  cumulated   TT rise-fall  cumulated   FF rise-fall  cumulated
    clk_a_buffer     BUFx2           -1.243       -1.243       -0.515       -0.515       -0.142       -0.142
    u_gate_a/u_nand  NAND2x2         +5.811       +7.054       +4.170       +4.685       +2.916       +3.058
    u_merge          NAND3x1         +7.095       +0.041       +4.637       -0.048       +2.994       -0.064
    clkbuf_core_root BUFx16f         +0.758       +0.799       +0.390       +0.342       -0.231       -0.295

.. list-table::
   :header-rows: 1

   * - at the mux output (ps)
     - SS
     - TT
     - FF
   * - residual, table's prediction
     - +0.042
     - -0.047
     - -0.063
   * - residual, measured
     - +0.041
     - -0.048
     - -0.064
   * - shortest high / low phase
     - 444.40 / 444.48
     - 444.49 / 444.39
     - 444.50 / 444.38
   * - 1.1, shortest high / low phase
     - 443.34 / 445.54
     - 443.66 / 445.22
     - 444.05 / 444.83

At a leaf the shortest phases are 433.57 ps low at SS, 430.91 ps at TT and
432.50 ps at FF, as at 1.1 give or take a picosecond. The phases around every
``clk_sel`` move equal the steady ones, and the run without delays checked 80
switches with frames and found no cell lost or repeated. The check still
fails, by 0.04 ps at SS, 0.05 ps at TT and 0.06 ps at FF::

    CLOCK SWITCH NETLIST FAIL: FF delays: SWITCH FAIL at 5109.020 ns: short phases:
      mux output low 444.380 ps in steady running, under the 444.440 ps limit

This is the third well-founded attempt, and the limit cannot be met by a
choice of discrete cells: the sum changes sign between SS and TT, so no row
makes it zero at all three corners, and any residual makes one phase shorter
than half the period of an exactly 50% source. The miss stays in
``signoff/pending``. The external BUFx4 driver's own rise-fall difference
(about 6 ps at SS in the design review's model) is a hundred times larger,
and it belongs to the chip.

Insertion (``make figures``) is 322.2 ps from ``clk_a`` and 321.2 ps from
``clk_b`` at SS (1.1: 319.1 / 321.2), 242.4 / 242.3 ps at FF (240.9 / 242.3).
Core skew is unchanged at 72.2 ps (SS) and 75.8 ps (FF).

Shift hold exception
--------------------

Sign-off's sdc check names the false path inside ``scan_clk`` at
``constraints/shift.sdc`` (no hold check into SDFH D pins and SRAM inputs) as
needing the project's proof or assertion. The scan flush run on the final
netlist now asserts it. At every rising ``scan_clk`` edge of shift the SE pin
of every SDFH must be 1 (X and Z fail), and a quarter period after each edge
every D pin is forced to a new random value, while every chain must still
flush exactly. Icarus joins a module port with the net outside it, so each D
and SE pin gets a net of its own in the simulated copy, and a force reaches
one cell only. On the 1.2 layout the run covered 9,276 SDFH cells over 1,723
shift cycles and passed. On the 1.1 netlist, with SE of chain 2 forced low
for one cycle (``--drop-se 2``), it failed as it should::

    error at 9115.000 ns: SE of u_context/in_ms[10]$_DFFE_PP_ is 0 at a rising edge of scan_clk,
      and 1467 SDFH SE pins in all are not 1
    chain 2  length  1467  parity 1  bits compared   256  FAIL
    scan flush: FAIL chain 2 did not flush; BENCH FAIL: 1 errors

The SRAM inputs are not forced, since shift leaves the macros' contents
undefined. The added cost is about 5 to 9% of the run's time.

Shift hand-off views
--------------------

The report from a single shift port never ended for ``test_mode``, ``clk_a``
and ``clk_b``, and every other port ended in about 0.1 s. The stack was in
``Search::findFilteredArrivals``. With ``set_debug search 2`` the first
arrival pass revisited 23,491 vertices about 409 times each, among them every
register clock pin and ``u_store/bank_q[578]$_DFFE_PP_/CLK``, the port
budgets' reference pin: the search from a constant port runs through the
clock muxes into the trees and reaches that pin, and each visit puts every
input back on the search. A copy of the SDC without the reference pin ended
in 0.6 s, which confirmed the cause but changes the budgets, so it is not the
fix. ``scripts/port_timing.tcl`` now skips every port under case analysis,
which starts no path and gets no arc from ``write_timing_model``, and every
hand-off session runs under a 20-minute limit. ``make handoff`` on the 1.2
layout compares the shift views like the functional ones::

    shift slow: 1866 arcs within 5 ps or 2% of the derated own timing (worst 2.2 ps, output reg_rdata[6] rise)
    shift typical: 1866 arcs within 5 ps or 2% of the derated own timing (worst 1.7 ps, output reg_rdata[6] rise)
    shift fast: 1866 arcs within 5 ps or 2% of the derated own timing (worst 1.4 ps, output reg_rdata[6] rise)

The own checks of ``make signoff`` ran while the port timing script was
being finished, so ``make handoff`` ran again on the same database with the
committed scripts (37 minutes, sessions one at a time) and gave the same
figures and HANDOFF CHECK PASS, and ``make check-handoff-fails`` passed its
seven doctored views on the 1.2 views. On the 1.1 layout the old bound had been 1.5 to 26.6 ps pessimistic and never
optimistic. A doctored shift view with one hold arc raised by 20 ps fails the
self-test (``make check-handoff-fails``), and passes it wrongly when shift is
left out of the compared modes.

Capture
-------

``make capture`` times capture once at SS and FF (shift constraints,
``scan_en`` at 0, the D and SRAM paths in), report only. Setup passes on
every pair of trees. Hold fails on 329 endpoints at SS and 379 at FF, every
one a core D pin launched from the ``reg_clk`` tree (worst -53.7 / -75.9 ps)
or the ``dec_clk`` tree (-71.9 / -62.9 ps), since the core tree's insertion
from ``scan_clk`` is 140 to 170 ps later. The integration notes give the
table and the test procedure, which masks the 401 core flip-flops that those
trees reach. The script failed as it should on a missing SPEF and on an SDC
copy that leaves the decoder tree unclocked (41 unclocked pins).

The build
---------

The 1.2 figures were first made by an incremental build. The
stages up to the port ECO round were the 1.1 clean build's databases, whose
inputs' content is unchanged (their hash lists were checked file by file).
The only hand step was the new cover comment in ``constraints/shift.sdc``:
its stamp was renewed in the hold and port round stamps without rerunning
those stages, since the comment changes no command. ``make final`` then ran
the trim stage, the fast round and the final stage, and ``make signoff`` and
``make release`` followed on that database, 8 threads throughout.

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - trim stage, fast round with its detailed route, final stage
     - 26 min (detailed route 19 min 39 s, peak 27.7 GB)
   * - record run (``signoff run --record``)
     - 29 min
   * - own checks, four at a time
     - 34 min (the hand-off views take most of it)
   * - release run (``make release``, commit bc1b0d3)
     - 30 min, SIGNOFF PASS, 29 checks, record check passed

The record run gave SIGNOFF PASS (28 checks, six not applicable). Worst slack
in ps, SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - mode
     - setup
     - hold
   * - mode_a
     - +41.0 / +150.0 / +188.6
     - +20.0 / +10.0 / +3.0
   * - mode_b
     - +86.6 / +185.0 / +241.0
     - +20.0 / +10.0 / +3.0
   * - shift
     - +4837.6 / +5079.0 / +5194.0
     - +10.4 / +10.0 / +3.0

IR drop 1.29% (VDD), clock-pin slew 54.1 ps at TT, 2,861 hold cells. Every
own check passed but the clock switch on the final netlist. CI (``.ci/run``
on a clean clone with an empty HOME) passed at 2167b16 in 18 minutes.

The clean build
---------------

Release 1.2 is commit 834b24a. Its layout inputs equal those of bc1b0d3;
the commits between change only the hand-off scripts (the shift views),
documents and run records. A clean clone of 834b24a, with ``build/`` an
empty folder, ran ``make signoff`` and then ``make release``, 8 threads
throughout, with no hand step, no stop and no ``-o``. The flow ran from
synthesis through every ECO round, the trim, fill and GDS; then the record
run, the drop maps and every own check, four at a time.

.. list-table::
   :header-rows: 1

   * - part
     - finished at
     - wall time
   * - synthesis to placement
     - 3_place
     - 10 min 47 s
   * - clock tree, hold, global route
     - 5_1_grt
     - 9 min 13 s
   * - detailed route
     - 5_route
     - 36 min 38 s
   * - ECO round, port round
     - 5_3_eco_port
     - 52 min 8 s
   * - trim, fast round, final stage (fill, GDS)
     - 6_final
     - 29 min 18 s
   * - record run (``signoff run --record``) and drop maps
     - SIGNOFF PASS, 28 checks, six not applicable
     - 29 min 44 s
   * - own checks, four at a time
     - all pass but the clock switch on the final netlist
     - 30 min 50 s
   * - ``make signoff`` in all
     - exit status 2, from the clock switch on the final netlist alone
     - 3 h 18 min 38 s
   * - ``make release`` (``signoff run --release``), a run of its own
     - SIGNOFF PASS, 29 checks, five not applicable, record check 17 of 17
     - 29 min 46 s

The flow took 2 h 18 min. Peak memory was 33,244 MiB (32.5 GiB), read as
the machine's used memory every 5 s while the build ran alone, at 04:49 in
the ECO round's detailed route.

The final netlist and DEF are byte for byte those of the incremental
database that the first release run (bc1b0d3) judged, and those of the
earlier clean clone of 2167b16. The trim stage made the same change
(``clk_a_buffer`` to BUFx2, two nets routed again). The record run left
``runs/signoff.csv`` unchanged, so every figure in the tables above stands
for the clean build too. The own checks gave the same figures as on the
incremental database:

- clock switch on the final netlist: shortest phase at the mux output high /
  low 444.40 / 444.48 ps at SS, 444.49 / 444.39 ps at TT, 444.50 / 444.38 ps
  at FF (limit 444.44 ps), the only failing check;
- clock switch on the RTL, four-state start and parked clock: pass;
- scan flush with SE and random D asserted: pass, 1,723 shift cycles;
- figures: 24 of 24 pass; core skew 72.2 ps at SS and 75.8 ps at FF,
  insertion from ``clk_a`` / ``clk_b`` 322.2 / 321.2 ps at SS and
  242.4 / 242.3 ps at FF, SLVT share 21.0%, utilization 50.1%;
- power at TT: 108.5 / 75.3 / 17.3 mW from Liberty in mode_a / mode_b /
  shift, 192.5 / 159.3 / 101.3 mW with the macros' stated power
  (estimates);
- capture: 329 failing endpoint checks at SS and 379 at FF;
- hand-off: all nine Liberty views within 2.2 ps of our own derated port
  timing (shift 2.2 / 1.7 / 1.4 ps at slow / typical / fast), HANDOFF CHECK
  PASS.

What is still open
------------------

The clock switch on the final netlist misses by 0.04 to 0.06 ps after three
attempts (``signoff/pending``), so 1.2 is not signed off. The build itself
is complete on record.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at 8592c53, the
commit that records this build, in 18 min 32 s.
