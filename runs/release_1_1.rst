Release 1.1
===========

Release 1.0 (commit 752b1fe) missed two targets. Hold in shift at FF failed
by 4.2 ps on two equalizer inputs, and the clock switch on the final netlist
gave a 416.0 ps low phase at the mux output at SS against 444.44 ps. Its
Liberty views also carried no OCV. This record covers the causes, the fixes
and the clean run that built release 1.1.

Clock mux duty
--------------

The switch run on the 1.0 netlist (``make clock-switch-layout``, now at SS, TT
and FF from sign-off's extraction) split the clk_a path into stages. The OR3x4
merge gave almost all of the distortion, and the tree roughly doubled it by the
leaf (rise minus fall of each stage, ps)::

    stage                      SS       TT       FF
    clk_a_buffer  BUFx4f     -1.59    -0.77    -0.24
    u_gate_a      ICGx2      -0.59    -0.23    -0.02
    u_merge       OR3x4     -26.30   -17.30   -12.99
    mux output, low phase   415.96   426.15   431.19 ps
    leaf, low phase         402.38   412.05   419.61 ps

The merge drove 109 um of wire to a root buffer in the die's centre (13 fF),
and an OR3 falls through three series PMOS. The legs and merge are now built
from inverting stages in pairs (design review C1 to C4): a DLLx1 latch, open
while the leg's select clock is low, and a NAND2x2 per clk_a and clk_b leg; a
NAND2x2 on ``test_mode`` for the scan leg; a NAND3x1 merge with clk_a on pin
A. The sizes come from the kit's tables at SS and FF: with a 2.8 fF load the
port buffer, NAND2x2 and NAND3x1 balance to within 0.3 ps at both corners,
while a NAND3x2 or a longer wire leaves 0.5 to 3 ps. The tree stage puts a
BUFx16f root buffer 2.3 um from the merge, so that the merge sees that load,
and the mux cells are dont_touch so that repair keeps their sizes.

On the routed database, before the ECO put a buffer on the clock port, the
timer gave the merge output's rising and falling arrivals from a 50% clk_a as
34.80 and 34.63 ps at SS, 19.53 and 19.57 ps at FF (no derate).

The switch run on the 1.1 netlist (``make clock-switch-layout``, sign-off's
extraction, derates off) gave these stages on the clk_a path. A stage's rise
and fall are its output's delays, so each inversion swaps them, and
"cumulated" is what a 50% source has at that output::

    stage                          SS rise-fall  cumulated   FF rise-fall  cumulated
    clk_a_buffer   BUFx4f             -1.53        -1.53        -0.16        -0.16
    u_gate_a/u_nand NAND2x2           +4.69        +6.22        +2.27        +2.42
    u_merge        NAND3x1            +7.33        +1.11        +2.82        +0.40
    clkbuf_core_root BUFx16f          +0.76        +1.87        -0.24        +0.16
    five tree stages BUFx12f          -0.6 to -3.0  -9.80       -2.2 to -2.6  -11.54

.. list-table::
   :header-rows: 1

   * - shortest phase (ps)
     - 1.0, SS / TT / FF
     - 1.1, SS / TT / FF
   * - mux output, low
     - 415.96 / 426.15 / 431.19
     - 445.54 / 445.22 / 444.83
   * - mux output, high
     - 472.92 / 462.73 / 457.69
     - **443.34 / 443.66 / 444.05**
   * - leaf, low
     - 402.38 / 412.05 / 419.61
     - 434.63 / 431.74 / 432.94

The residual at the mux output fell from 28.5 to 1.1 ps at SS, but its sign
is now the other way, so the high phase is the short one, and it misses the
444.44 ps limit by 1.10 ps at SS, 0.78 ps at TT and 0.39 ps at FF. Around
every ``clk_sel`` move the phases equal the steady ones at both probes, so
switching adds no shorter pulse. The port buffer was chosen from the same
tables (BUFx4f balanced within 0.3 ps of the leg and merge at a 0.5 to 2 fF
load), but on the routed port net it gives -1.53 ps at SS, and that is most
of the miss. A port buffer sized for the routed net, or a NAND2 one step
smaller, would cut it further, at the cost of one more ECO round; it stays in
``signoff/pending`` with these figures. The leaf phases are not held to the
limit: the tree's BUFx12f stages fall about 2.5 ps slower than they rise.

One shift view
--------------

``runs/shift_view.rst`` settles the 1.0 question. Sign-off's shift timing did
clock all 9,310 registers, core chains included, at SS and FF. The 18 ps
offset between the flow's reference register and sign-off's came from the
order of reading: the flow's sessions read the SDC before the SPEF, so
``at_mean_arrival`` took the register nearest a mean measured without wires.
Every flow session and the hand-off sessions now read or estimate their
parasitics first (commit abcf1f4), and the shift SDC has one form: ``test_mode``
at 1, ``clk_a`` and ``clk_b`` held at 0. With the scan leg's NAND2 on
``test_mode`` directly, ``scan_clk`` reaches the core tree in every session.
The latches take their clock from the legs' select clocks, which turn to
``scan_clk`` in test, so ``check_setup`` is clean in all three modes (design
review C2); ``make flow-checks`` now fails on a register with two clocks or
none, and was seen to fail on mode_a without the idle leg's disabled arc.

The shift view of 1.1 (``make shift-view``, sign-off's extraction) clocks
every register from ``scan_clk`` in the one form of the SDC that flow and
sign-off now share. SS and FF give the same counts:

.. list-table::
   :header-rows: 1

   * - tree
     - clock pins
     - rising scan_clk arrival
     - no clock
   * - core (chains 0 to 5, SRAMs)
     - 8,825
     - 8,825
     - 0
   * - dec_clk tree (decoder chain)
     - 41
     - 41
     - 0
   * - reg_clk tree (register chain)
     - 436
     - 436
     - 0
   * - clock mux select, reset and latch
     - 10
     - 10
     - 0

.. list-table::
   :header-rows: 1

   * - endpoint
     - core / dec / reg pins
     - setup
     - hold
   * - SI
     - 8,801 / 39 / 436
     - all
     - all
   * - SE
     - 8,801 / 39 / 436
     - 0
     - 0 (scan_en held at 1)
   * - port into a register
     - 397 / 18 / 411
     - all
     - all
   * - output
     - 8 / 131 / 34
     - all
     - all

Eight inputs reach no register (the two test muxes' functional clock pins and
six gates of the register port, which case values stop). The mean that the
port budgets count from is 268.4 ps at SS and 185.0 ps at FF over 9,288
registers, and the SDC took ``u_store/bank_q[578]`` (SS, 243.2 ps early) and
``u_store/bank_q[909]`` (FF, 169.1 ps early), the registers nearest that mean
with the wires read; at FF that is the register the script finds nearest
now, and at SS one 0.3 ps away.

Hold at FF
----------

The ECO now runs mode A at both corners, then shift at both corners, then a
fast round: one session a mode at FF alone (shift, mode A, mode B), as
sign-off loads it, each asking every port for 6 ps more hold than its budget,
and one detailed route of all their changes. In the clean run the port
round's ``repair_timing -hold`` stopped with RSZ-0064 and left
``u_store/bank_q[1112]/SI`` at -15.9 ps at FF, worse than it found it: a hold
buffer on the launching flop's functional branch unloaded its QN. The fast
round now gives each endpoint still short of the margin a buffer at its own
pin (``flow/hold_leftovers.tcl``), which took that input from -15.9 to +3.0 ps
with one buffer in a trial and buffered one endpoint in the clean run.

.. list-table::
   :header-rows: 1

   * - session
     - worst hold before (ps)
     - buffers
     - worst hold after, estimate (ps)
   * - mode A, both corners
     - -9.03
     - 300
     - -0.42
   * - shift, both corners
     - -3.77
     - 0 (RSZ-0064)
     - -7.74 after routing
   * - shift, FF alone
     - -7.87
     - 0, then 1 at the leftover pin
     - +3.04
   * - mode A, FF alone
     - -3.78
     - 11
     - +3.02
   * - mode B, FF alone
     - +3.02
     - 0
     - +3.02

The record run then gave hold in shift at FF +3.0 ps (against -4.2 ps at
1.0), in mode A +3.0 ps (+1.0 at 1.0) and in mode B +3.0 ps (+1.2), all at the
fast round's 3 ps margin. The hold cells are 2,860 BUFx2 (208.5 um2), against
2,822 at 1.0.

Core skew
---------

No clock leaf reached 60 ps of slew at SS in this build, so the port round
split none, and the split buffers that raised 1.0's skew are not there. Core
skew is 72.2 ps at SS and 75.8 ps at FF (74.2 and 78.0 at 1.0), and insertion
from clk_a 319.1 ps at SS (313.4 at 1.0), of which the root buffer beside the
merge takes about 24 ps. At FF after the route the earliest leaves
(``clkbuf_leaf_95`` and four others near the map pages, 155.6 to 158.2 ps)
and the latest (``clkbuf_leaf_221`` to ``226`` over the drain, 230.6 to
231.4 ps) set the spread. Trimming those leaf buffers (larger ones over the
drain) was not tried in this build, so core skew at FF stays near 76 ps, not
the 70 ps aimed at.

Timing views with OCV
---------------------

``flow/derate_views.py`` adds to each arc of ``write_timing_model``'s view the
difference between the timer's derated and underated figure at that port, late
for setup and clock-to-output, early for hold, and scales the clock-tree arcs.
``scripts/check_handoff.py`` compares each functional view with our own derated
port timing within 5 ps or 2% and fails on an underated view
(``tests/cases/handoff/underated_view.case``). On the 1.0 database the views
came within 2.4 ps (an output's own error in ``write_timing_model``), and the
derate they now carry is 28.2 to 34.6 ps.

On the 1.1 layout ``make handoff`` wrote every view and passed its check;
the figures are in the table below. The shift ports still cannot be reported
one by one: after a full search, the first report from a port had not ended
after eight minutes, so the shift views carry the bound and are not compared
(integration notes, Hand-off views).

.. list-table::
   :header-rows: 1

   * - view
     - arcs
     - worst difference from own derated timing
     - largest derate carried
   * - mode_a / mode_b, slow
     - 1,884
     - 2.2 ps (output ``reg_rdata[6]``)
     - 37.5 ps (setup ``reg_addr[3]``)
   * - mode_a / mode_b, typical
     - 1,884
     - 1.6 ps
     - 29.3 ps
   * - mode_a / mode_b, fast
     - 1,884
     - 1.4 ps
     - 28.2 ps
   * - shift, each corner
     - 1,866 (502 at 1.0, whose core tree the kit's Liberty left unclocked)
     - not compared
     - the bound

The 1.4 to 2.2 ps at outputs is ``write_timing_model``'s own, as at 1.0.

The clean run
-------------

The build ran on a clean clone with ``build/`` empty, 8
threads, at commit ae9fbb5. It did not run in one piece:

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - wall time
     - what happened
   * - synthesis to detailed route
     - ae9fbb5
     - 1 h 12 min (route 43 min)
     - setup +42.3 ps, hold -11.7 ps before the ECO, 0 DRC markers
   * - first ECO round
     - ae9fbb5
     - 6 min
     - stopped with ODB-0370: the clk_a port buffer could not take the leg
       gate's pin, which is dont_touch. Fixed in 7de959b; ``make signoff``
       went on from the routed database
   * - ECO rounds, fill, GDS
     - 7de959b, then 38372c0
     - 1 h 25 min (detailed routes of 25, 22 and 24 min)
     - the leftover hold fix (38372c0) was pulled before the fast round
       started
   * - record run, first try
     - 38372c0
     - stopped after 12 min
     - the IR check could not count ``clkbuf_core_root``, whose supply pins
       global_connect had passed over; the structure check wanted the two
       leg latches listed. Fixed in fe1f01b; the final stage ran again
   * - record run (``signoff run --record``)
     - fe1f01b
     - 37 min
     - 27 checks pass; slack fails only on the pending row of the shift
       hold, which nothing failed any more (removed in 6cd9f94)
   * - own checks
     - 6cd9f94
     - 50 min, of which the hand-off views 29 min
     - run by target with ``make -o`` on the built databases: after the
       record run, the sub-make of ``make power`` began the fast round again,
       because that stage's hash list had gained ``flow/hold_leftovers.tcl``
       after it ran (the file's content had not changed). It was stopped
       before it wrote a database
   * - release run (``make release``)
     - 7be3c2f
     - 32 min
     - **SIGNOFF PASS**: 29 checks pass, five not applicable; its record check matched the record run

Peak memory was 32.6 GB, in the first ECO round's detailed route.

What went unchecked
-------------------

* The build is not one piece: three stops and fixes are listed above, and
  the fast round's intermediate databases were written a second time by the
  sub-make that was stopped (the final database is from the first pass).
* The switch run on the netlist simulates the clock path with SDF delays and
  no derate; the runt of design review C1 is shown only on a doctored RTL
  copy with delays, not on the netlist.
* Core skew trimming was not tried. The port buffer's size was not chosen on
  the routed net.
* The shift Liberty views are bounded, not compared.
* The tables rest on the SRAMs' typical-only views and are estimates.
